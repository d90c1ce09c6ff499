// =============================================================================
// nmc_bank_registers.sv : ring node, bank registers and ECC counters
// =============================================================================
module nmc_bank_registers (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_por_n,
  input  logic       clk,
  input  logic       clk_rst_n,
  input  logic       clk_por_n,
  input  logic [1:0] bank_id,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic       corrected_event,
  input  logic       uncorrectable_event,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic [4:0] bist_fail,
  output logic [1:0] err_inject
);

  localparam logic [3:0]  REG_ID                = 4'h0;
  localparam logic [3:0]  REG_CONTROL           = 4'h1;
  localparam logic [3:0]  REG_ERR_INJECT        = 4'h2;
  localparam logic [3:0]  REG_STATUS            = 4'h3;
  localparam logic [3:0]  REG_ECC_CORRECTED     = 4'h4;
  localparam logic [3:0]  REG_ECC_UNCORRECTABLE = 4'h5;

  localparam logic [15:0] ID_BASE               = 16'h4E01;

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [2:0]  node_id;

  assign node_id = {1'b0, bank_id} + 3'd1;

  nmc_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (node_id),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Commands to clk
  // ---------------------------------------------------------------------------

  logic        transfer_busy;
  logic        write_control;
  logic        write_inject;
  logic        send;
  logic [2:0]  send_data;
  logic [1:0]  inject_value;
  logic        answer_valid;
  logic [33:0] answer_data;

  logic        recv_valid;
  logic [2:0]  recv_data;
  logic        capture;
  logic [33:0] answer_in;

  assign write_control = reg_write & (reg_addr == REG_CONTROL);
  assign write_inject  = reg_write & (reg_addr == REG_ERR_INJECT);
  assign send          = (write_control | write_inject) & ~transfer_busy;

  // Command bits: capture, then the injection value
  assign send_data = {write_control & reg_wdata[0], write_inject ? reg_wdata[1:0] : inject_value};

  // The ring copy reads back at once and is then set to the value that the
  // clk side answers, which differs only when a clk reset dropped the write.
  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      inject_value <= '0;
    end else if (send && write_inject) begin
      inject_value <= reg_wdata[1:0];
    end else if (answer_valid && !transfer_busy) begin
      inject_value <= answer_data[33:32];
    end
  end

  nmc_cdc_command #(
    .WIDTH        (3),
    .ANSWER_WIDTH (34)
  ) u_command (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_por_n   (ring_por_n),
    .send         (send),
    .send_data    (send_data),
    .busy         (transfer_busy),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .clk          (clk),
    .clk_rst_n    (clk_rst_n),
    .clk_por_n    (clk_por_n),
    .recv_valid   (recv_valid),
    .recv_data    (recv_data),
    .answer_in    (answer_in)
  );

  // ---------------------------------------------------------------------------
  // Injection and ECC counters (clk)
  // ---------------------------------------------------------------------------

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [31:0] captured;

  assign capture = recv_valid & recv_data[2];

  always_ff @(posedge clk) begin
    if (!clk_por_n) begin
      err_inject <= '0;
    end else if (recv_valid) begin
      err_inject <= recv_data[1:0];
    end
  end

  // An event in the capture cycle starts the cleared counter at one
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      corrected_count <= '0;
    end else if (capture) begin
      corrected_count <= 16'(corrected_event);
    end else if (corrected_event && !(&corrected_count)) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      uncorrectable_count <= '0;
    end else if (capture) begin
      uncorrectable_count <= 16'(uncorrectable_event);
    end else if (uncorrectable_event && !(&uncorrectable_count)) begin
      uncorrectable_count <= uncorrectable_count + 16'd1;
    end
  end

  // Every command loads the held answer, so an ERR_INJECT write answers
  // the last captured values to leave the ECC registers unchanged.
  always_ff @(posedge clk) begin
    if (!clk_por_n) begin
      captured <= '0;
    end else if (capture) begin
      captured <= {uncorrectable_count, corrected_count};
    end
  end

  // Answer bits: injection value, uncorrectable count, corrected count
  assign answer_in = {recv_data[1:0], capture ? {uncorrectable_count, corrected_count} : captured};

  // ---------------------------------------------------------------------------
  // BIST status (ring_clk)
  // ---------------------------------------------------------------------------

  logic       busy_sync;
  logic       done_sync;
  logic [4:0] fail_sync;
  logic [4:0] fail_shown;

  nmc_sync u_busy_sync (
    .clk     (ring_clk),
    .d_async (bist_busy),
    .q       (busy_sync)
  );

  nmc_sync u_done_sync (
    .clk     (ring_clk),
    .d_async (bist_done),
    .q       (done_sync)
  );

  // Fail bits are stable while done is high
  for (genvar sram = 0; sram < 5; sram++) begin : g_fail_sync
    nmc_sync u_fail_sync (
      .clk     (ring_clk),
      .d_async (bist_fail[sram]),
      .q       (fail_sync[sram])
    );
  end

  assign fail_shown = fail_sync & {5{done_sync}};

  // ---------------------------------------------------------------------------
  // Read values
  // ---------------------------------------------------------------------------

  always_comb begin
    case (reg_addr)
      REG_ID:                reg_rdata = ID_BASE + 16'(bank_id);
      REG_ERR_INJECT:        reg_rdata = {14'd0, inject_value};
      REG_STATUS:            reg_rdata = {7'd0, fail_shown, |fail_shown, done_sync, busy_sync, transfer_busy};
      REG_ECC_CORRECTED:     reg_rdata = answer_data[15:0];
      REG_ECC_UNCORRECTABLE: reg_rdata = answer_data[31:16];
      default:               reg_rdata = '0;
    endcase
  end

endmodule
