// =============================================================================
// nmc_top_spill.sv : spill stacks of four units on one SRAM
// =============================================================================
module nmc_top_spill
  import nmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    open,
  input  logic                    clear,
  input  logic [3:0]              spill_valid,
  output logic [3:0]              spill_ready,
  input  logic [3:0]              spill_pop,
  input  logic [4*SPILL_BITS-1:0] spill_wdata,
  output logic [3:0]              spill_rvalid,
  output logic [4*SPILL_BITS-1:0] spill_rdata,
  output logic [3:0]              spill_rerror,
  input  logic                    bist_active,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic [7:0]              bist_addr,
  input  logic [SPILL_BITS-1:0]   bist_wdata,
  output logic [SPILL_BITS-1:0]   sram_rdata,
  output logic                    idle
);

  localparam int POINTER_BITS = $clog2(SPILL_ENTRIES);
  localparam int DEPTH_BITS   = POINTER_BITS + 1;
  localparam int COMMAND      = SPILL_BITS + 1;

  logic [3:0]                     head_valid;
  logic [3:0][COMMAND-1:0]        head;
  logic [3:0]                     take;
  logic [3:0]                     unused_head;
  logic [3:0]                     unused_read_slot;
  logic [3:0][1:0][COMMAND-1:0]   unused_slot_data;

  logic [1:0]                     turn_q;
  logic                           pick_valid;
  logic [1:0]                     pick;
  logic [3:0]                     unit_pop;
  logic [3:0]                     unit_error;
  logic [3:0][DEPTH_BITS-1:0]     unit_next;
  logic                           pick_pop;
  logic                           pick_error;
  logic                           pick_access;
  logic [POINTER_BITS-1:0]        pick_pointer;

  logic [3:0][DEPTH_BITS-1:0]     depth_q;

  logic                           sram_enable_q;
  logic                           sram_write_q;
  logic [7:0]                     sram_addr_q;
  logic [SPILL_BITS-1:0]          sram_wdata_q;
  logic                           wdata_load;
  logic                           wdata_clk;

  logic                           command_valid_q;
  logic [1:0]                     command_unit_q;
  logic                           command_read_q;
  logic                           command_error_q;
  logic                           read_valid_q;
  logic [1:0]                     read_unit_q;
  logic                           read_data_q;
  logic                           read_error_q;

  // ===========================================================================
  // Port buffers, edge 0
  // ===========================================================================

  for (genvar unit = 0; unit < 4; unit++) begin : g_port
    nmc_top_skid #(
      .WIDTH (COMMAND),
      .GATED (1'b1)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open      (open),
      .in_valid  (spill_valid[unit]),
      .in_ready  (spill_ready[unit]),
      .in_data   ({spill_pop[unit], spill_wdata[SPILL_BITS*unit +: SPILL_BITS]}),
      .out_valid (head_valid[unit]),
      .out_data  (head[unit]),
      .out_head  (unused_head[unit]),
      .out_take  (take[unit]),
      .read_slot (unused_read_slot[unit]),
      .slot_data (unused_slot_data[unit])
    );
  end

  // ===========================================================================
  // Round robin and stack check, edge 1
  // ===========================================================================

  always_comb begin
    pick_valid = 1'b0;
    pick       = turn_q;
    for (int offset = 3; offset >= 0; offset--) begin
      if (head_valid[turn_q + offset[1:0]]) begin
        pick_valid = 1'b1;
        pick       = turn_q + offset[1:0];
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      take[unit] = pick_valid & (pick == unit[1:0]);
    end
  end

  // Stack check, per unit ahead of the pick
  // Full at SPILL_ENTRIES, which is the top bit of the depth.
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      unit_pop[unit]   = head[unit][SPILL_BITS];
      unit_error[unit] = unit_pop[unit] ? (depth_q[unit] == '0) : depth_q[unit][POINTER_BITS];
      unit_next[unit]  = unit_pop[unit] ? (depth_q[unit] - 1'b1) : (depth_q[unit] + 1'b1);
    end
  end

  assign pick_pop     = unit_pop[pick];
  assign pick_error   = unit_error[pick];
  assign pick_access  = pick_valid & ~pick_error;
  assign pick_pointer = pick_pop ? unit_next[pick][POINTER_BITS-1:0] : depth_q[pick][POINTER_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
    end else if (pick_valid) begin
      turn_q <= pick + 2'd1;
    end
  end

  // Stack pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      depth_q <= '0;
    end else begin
      for (int unit = 0; unit < 4; unit++) begin
        if (take[unit] && !unit_error[unit]) begin
          depth_q[unit] <= unit_next[unit];
        end
      end
    end
  end

  // SRAM input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
    end else begin
      sram_enable_q <= bist_active ? bist_enable : pick_access;
    end
  end

  always_ff @(posedge clk) begin
    sram_write_q <= bist_active ? bist_write : ~pick_pop;
    sram_addr_q  <= bist_active ? bist_addr : {pick, pick_pointer};
  end

  assign wdata_load = bist_active | (pick_access & ~pick_pop);

  nmc_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (wdata_load),
    .scan_en   (scan_en),
    .clk_gated (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata_q <= bist_active ? bist_wdata : head[pick][SPILL_BITS-1:0];
  end

  // Command in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_unit_q  <= pick;
    command_read_q  <= pick_pop & ~pick_error;
    command_error_q <= pick_error;
  end

  // ===========================================================================
  // SRAM read, edge 2
  // ===========================================================================

  nmc_sram_256x32 u_sram (
    .clk    (clk),
    .enable (sram_enable_q),
    .write  (sram_write_q),
    .addr   (sram_addr_q),
    .wdata  (sram_wdata_q),
    .rdata  (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= command_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_unit_q  <= command_unit_q;
    read_data_q  <= command_read_q;
    read_error_q <= command_error_q;
  end

  // ===========================================================================
  // Responses, edge 3
  // ===========================================================================

  for (genvar unit = 0; unit < 4; unit++) begin : g_response
    logic                  respond;
    logic                  data_clk;
    logic [SPILL_BITS-1:0] data_q;

    assign respond = read_valid_q & (read_unit_q == unit);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spill_rvalid[unit] <= 1'b0;
        spill_rerror[unit] <= 1'b0;
      end else begin
        spill_rvalid[unit] <= respond;
        spill_rerror[unit] <= respond & read_error_q;
      end
    end

    // A push or an error answers zero
    nmc_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (respond),
      .scan_en   (scan_en),
      .clk_gated (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= read_data_q ? sram_rdata : '0;
    end

    assign spill_rdata[SPILL_BITS*unit +: SPILL_BITS] = data_q;
  end

  // ===========================================================================
  // Drain state
  // ===========================================================================

  assign idle = ~|head_valid & ~command_valid_q & ~read_valid_q;

endmodule
