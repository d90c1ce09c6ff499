// =============================================================================
// nmc_ring_agent.sv : register ring driver and byte-exact monitor
// =============================================================================
`timescale 1ns/1ps

module nmc_ring_agent #(
  parameter int RING_DELAY = 5
) (
  input  logic       ring_clk,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  localparam int MAX_BYTES = 8;

  // Frame handling
  localparam int MUST_APPEAR = 0;
  localparam int MAY_DROP    = 1;
  localparam int MUST_DROP   = 2;

  typedef struct {
    bit [7:0] value;
    bit [7:0] mask;
    bit       optional;
    int       frame;
    int       index;
  } expect_t;

  longint  edge_count      = 0;
  longint  last_valid_edge = -10;
  bit      checking        = 1'b0;
  int      errors          = 0;
  int      frames          = 0;

  expect_t expected     [longint];
  bit [63:0] result     [int];
  int        seen       [int];
  longint    frame_end  [int];
  longint    frame_start[int];

  initial begin
    in_valid = 1'b0;
    in_data  = '0;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("ERROR ring @%0t edge %0d: %s", $time, edge_count, text);
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================
  always @(posedge ring_clk) begin
    expect_t item;
    edge_count++;
    if (checking && $isunknown(out_valid)) report("ring_out_valid is unknown");
    if (expected.exists(edge_count)) begin
      item = expected[edge_count];
      expected.delete(edge_count);
      if (out_valid === 1'b1) begin
        if (((out_data ^ item.value) & item.mask) != 8'h00)
          report($sformatf("frame %0d byte %0d: seen %02h, expected %02h (mask %02h)",
                           item.frame, item.index, out_data, item.value, item.mask));
        result[item.frame][8*item.index +: 8] = out_data;
        seen[item.frame]++;
      end else if (!item.optional) begin
        report($sformatf("frame %0d byte %0d missing", item.frame, item.index));
      end
    end else if (checking && out_valid === 1'b1) begin
      report($sformatf("unexpected byte %02h", out_data));
    end
  end

  // ===========================================================================
  // Driver
  // ===========================================================================
  // Bytes are driven after the falling edge. The first one is sampled at
  // edge_count + 1 and leaves RING_DELAY edges later. A negative gap drives
  // the first byte at once, for a caller that already stands at a falling
  // edge.
  task automatic launch(input int length, input bit [63:0] bytes, input bit [63:0] expect_bytes,
                        input bit [63:0] expect_mask, input int mode, input int gap,
                        output int id);
    longint start;
    expect_t item;
    if (gap >= 0) begin
      @(negedge ring_clk);
      while (edge_count + 1 - last_valid_edge <= gap) @(negedge ring_clk);
    end
    id    = frames++;
    start = edge_count + 1;
    frame_start[id] = start;
    frame_end[id]   = start + length - 1 + RING_DELAY;
    result[id]      = '0;
    seen[id]        = 0;
    for (int i = 0; i < length; i++) begin
      if (mode != MUST_DROP) begin
        item.value    = expect_bytes[8*i +: 8];
        item.mask     = expect_mask[8*i +: 8];
        item.optional = (mode == MAY_DROP);
        item.frame    = id;
        item.index    = i;
        expected[start + i + RING_DELAY] = item;
      end
      in_valid = 1'b1;
      in_data  = bytes[8*i +: 8];
      if (i < length - 1) @(negedge ring_clk);
    end
    last_valid_edge = start + length - 1;
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data  = '0;
  endtask

  task automatic collect(input int id, output bit [63:0] bytes, output int count);
    while (edge_count < frame_end[id]) @(negedge ring_clk);
    bytes = result[id];
    count = seen[id];
    result.delete(id);
    seen.delete(id);
  endtask

  // Every byte still on its way may be lost to a ring reset.
  function automatic void reset_asserted();
    foreach (expected[key]) expected[key].optional = 1'b1;
  endfunction

  function automatic longint start_edge(int id);
    return frame_start[id];
  endfunction

endmodule
