// =============================================================================
// nmc_top_arbiter.sv : four-of-sixteen round-robin lane grant
// =============================================================================
module nmc_top_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      request,
  input  logic [3:0]       limit,
  output logic [15:0]      grant,
  output logic [15:0][1:0] lane,
  output logic [3:0]       granted
);

  // Counts are thermometer codes saturating at four: bit k is set when the
  // count is at least k+1. Saturating sums and minimums then reduce to a few
  // AND-OR gates, which keeps the prefix network shallow.
  function automatic logic [3:0] sum(input logic [3:0] a, input logic [3:0] b);
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  logic [15:0]       after_q;
  logic [15:0]       upper;
  logic [15:0][3:0]  upper_prefix;
  logic [15:0][3:0]  all_prefix;
  logic [15:0][3:0]  rank;
  logic [3:0]        upper_total;
  logic [3:0]        granted_is;
  logic [15:0]       last;
  logic [15:0]       after_next;

  // Upper part of the circle
  // after_q marks the units at or above the pointer, which are served first.
  assign upper = request & after_q;

  // Inclusive prefix counts, four levels
  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int SPAN = 1 << level;

    logic [15:0][3:0] upper_in;
    logic [15:0][3:0] all_in;
    logic [15:0][3:0] upper_out;
    logic [15:0][3:0] all_out;

    if (level == 0) begin : g_first
      for (genvar unit = 0; unit < 16; unit++) begin : g_unit
        assign upper_in[unit] = {3'b000, upper[unit]};
        assign all_in[unit]   = {3'b000, request[unit]};
      end
    end else begin : g_next
      assign upper_in = g_level[level-1].upper_out;
      assign all_in   = g_level[level-1].all_out;
    end

    for (genvar unit = 0; unit < 16; unit++) begin : g_unit
      if (unit >= SPAN) begin : g_add
        assign upper_out[unit] = sum(upper_in[unit], upper_in[unit-SPAN]);
        assign all_out[unit]   = sum(all_in[unit], all_in[unit-SPAN]);
      end else begin : g_pass
        assign upper_out[unit] = upper_in[unit];
        assign all_out[unit]   = all_in[unit];
      end
    end
  end

  assign upper_prefix = g_level[3].upper_out;
  assign all_prefix   = g_level[3].all_out;
  assign upper_total  = upper_prefix[15];

  // Rank in circular order
  // A unit below the pointer comes after every upper request and after the
  // requests below it.
  assign rank[0] = after_q[0] ? 4'b0000 : upper_total;

  for (genvar unit = 1; unit < 16; unit++) begin : g_rank
    assign rank[unit] = after_q[unit] ? upper_prefix[unit-1] : sum(upper_total, all_prefix[unit-1]);
  end

  // Grants within the credit limit
  for (genvar unit = 0; unit < 16; unit++) begin : g_grant
    assign grant[unit]   = request[unit] & |(limit & ~rank[unit]);
    assign lane[unit][1] = rank[unit][1];
    assign lane[unit][0] = (rank[unit][0] & ~rank[unit][1]) | rank[unit][2];
  end

  // Grant count, also a thermometer code
  assign granted = limit & all_prefix[15];

  // Pointer past the last grant
  // The last grant is the one whose rank is one below the grant count, which
  // is known as early as the grants themselves.
  assign granted_is[0] = granted[0] & ~granted[1];
  assign granted_is[1] = granted[1] & ~granted[2];
  assign granted_is[2] = granted[2] & ~granted[3];
  assign granted_is[3] = granted[3];

  for (genvar unit = 0; unit < 16; unit++) begin : g_last
    assign last[unit] = request[unit] & ((granted_is[0] & ~rank[unit][0])
                                       | (granted_is[1] & rank[unit][0] & ~rank[unit][1])
                                       | (granted_is[2] & rank[unit][1] & ~rank[unit][2])
                                       | (granted_is[3] & rank[unit][2] & ~rank[unit][3]));
  end

  for (genvar unit = 0; unit < 16; unit++) begin : g_after
    assign after_next[unit] = ~|last[15:unit];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q <= '1;
    end else if (|request && limit[0]) begin
      after_q <= after_next;
    end
  end

endmodule
