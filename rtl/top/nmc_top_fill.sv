// =============================================================================
// nmc_top_fill.sv : fill port and fill bus to the banks
// =============================================================================
module nmc_top_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic [15:0]  mask,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [9:0]   fill_node,
  input  logic [511:0] fill_data,
  input  logic [3:0]   bank_ready,
  output logic [3:0]   bus_valid,
  output logic [7:0]   bus_addr,
  output logic [511:0] bus_data,
  output logic         idle
);

  logic [3:0]        bank_ready_q;
  logic              banks_ready;
  logic              head_valid;
  logic [521:0]      head;
  logic              advance;
  logic [1:0]        head_bank;
  logic              bus_clk;
  logic              unused_head;
  logic              unused_read_slot;
  logic [1:0][521:0] unused_slot_data;

  // Bank readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready_q <= '0;
    end else begin
      bank_ready_q <= bank_ready;
    end
  end

  assign banks_ready = &bank_ready_q;

  // Port buffer, edge 0
  nmc_top_skid #(
    .WIDTH (522),
    .GATED (1'b1)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open & banks_ready),
    .in_valid  (fill_valid),
    .in_ready  (fill_ready),
    .in_data   ({fill_data, fill_node}),
    .out_valid (head_valid),
    .out_data  (head),
    .out_head  (unused_head),
    .out_take  (advance),
    .read_slot (unused_read_slot),
    .slot_data (unused_slot_data)
  );

  assign advance = head_valid & banks_ready;

  nmc_top_hash u_hash (
    .node (head[9:0]),
    .mask (mask),
    .bank (head_bank)
  );

  // Fill bus, edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bus_valid[bank] <= advance & (head_bank == bank[1:0]);
      end
    end
  end

  nmc_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .clk_gated (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_addr <= head[9:2];
    bus_data <= head[521:10];
  end

  // Drain state
  assign idle = ~head_valid & ~|bus_valid;

endmodule
