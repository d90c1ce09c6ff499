// =============================================================================
// nmc_bank_table.sv : pending table, read scheduler and broadcast tag
// =============================================================================
module nmc_bank_table
  import nmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [LANES-1:0]           lane_valid,
  input  logic [LANES*NODE_BITS-1:0] lane_node,
  input  logic [LANES*UNIT_BITS-1:0] lane_unit,
  output logic [2:0]                 lane_credit,

  input  logic                       fill_accept,
  input  logic [ADDR_BITS-1:0]       fill_addr,
  input  logic                       fill_pending,

  input  logic                       read_enable,
  output logic                       read_request,
  output logic [ADDR_BITS-1:0]       read_addr,
  output logic                       sram_valid,
  output logic                       raw_valid,

  output logic                       bc_valid,
  output logic [NODE_BITS-1:0]       bc_node,
  output logic [UNITS-1:0]           bc_mask
);

  localparam int DEPTH      = PENDING_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Bit e is the OR of bits below e, in log depth
  function automatic logic [DEPTH-1:0] any_below(input logic [DEPTH-1:0] value);
    logic [DEPTH-1:0] spread;
    spread = value;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread << 1;
  endfunction

  // Bit e is the OR of bits above e, in log depth
  function automatic logic [DEPTH-1:0] any_above(input logic [DEPTH-1:0] value);
    logic [DEPTH-1:0] spread;
    spread = value;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      spread = spread | (spread >> step);
    end
    return spread >> 1;
  endfunction

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] value);
    return value & ~any_below(value);
  endfunction

  function automatic logic [DEPTH-1:0] highest_one(input logic [DEPTH-1:0] value);
    return value & ~any_above(value);
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [DEPTH-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      index = index | ({INDEX_BITS{one_hot[entry]}} & INDEX_BITS'(entry));
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane register (edge 3)
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]                valid_q;
  logic [LANES-1:0][NODE_BITS-1:0] node_q;
  logic [LANES-1:0][UNIT_BITS-1:0] unit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_q <= lane_node;
    unit_q <= lane_unit;
  end

  logic [LANES-1:0][UNITS-1:0] unit_bit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      unit_bit[lane] = UNITS'(1) << unit_q[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Table state
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]                 waiting;
  logic [DEPTH-1:0]                 issued;
  logic [DEPTH-1:0]                 closed;
  logic [DEPTH-1:0][NODE_BITS-1:0]  entry_node;
  logic [DEPTH-1:0][UNITS-1:0]      entry_mask;

  logic [LANES-1:0][DEPTH-1:0]      slot;
  logic [DEPTH-1:0]                 reserved;

  always_comb begin
    reserved = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      reserved = reserved | slot[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Fill closure
  // ---------------------------------------------------------------------------

  // A fill in the north register is written into the SRAM input register at
  // the coming edge, so issued entries of its address stop taking lanes in
  // this cycle. The address compare is made a cycle early against the fill
  // port to keep it off the lane compare. Entries whose node is written at
  // that edge are free or waiting, and none of them can be issued before the
  // fill is written, so the early compare covers every issued entry.
  logic [DEPTH-1:0] close;
  logic [DEPTH-1:0] joinable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        close[entry] <= fill_accept & (entry_node[entry][NODE_BITS-1:2] == fill_addr);
      end
    end
  end

  assign joinable = waiting | (issued & ~close);

  // ---------------------------------------------------------------------------
  // Compare (edge 4)
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][DEPTH-1:0] match;
  logic [LANES-1:0]            match_any;
  logic [LANES-1:0][LANES-1:0] same_node;
  logic [LANES-1:0]            lower_same;
  logic [LANES-1:0]            allocate;
  logic [LANES-1:0]            keep_credit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        match[lane][entry] = (node_q[lane] == entry_node[entry]) & joinable[entry];
      end
      match_any[lane] = |match[lane];
    end
  end

  // Lane pairs of the same cycle, in parallel with the table compare
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_node[lane][other] = valid_q[other] & (node_q[lane] == node_q[other]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lower_same[lane] = 1'b0;
      for (int other = 0; other < lane; other++) begin
        lower_same[lane] = lower_same[lane] | same_node[lane][other];
      end
      allocate[lane]    = valid_q[lane] & ~match_any[lane] & ~lower_same[lane];
      keep_credit[lane] = valid_q[lane] & (match_any[lane] | lower_same[lane]);
    end
  end

  // Join masks
  logic [DEPTH-1:0][UNITS-1:0] join_bits;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      join_bits[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        join_bits[entry] = join_bits[entry] | ({UNITS{valid_q[lane] & match[lane][entry]}} & unit_bit[lane]);
      end
    end
  end

  // Mask of a new entry, with the unit bits of the lanes that share it
  logic [LANES-1:0][UNITS-1:0] share_mask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      share_mask[lane] = unit_bit[lane];
      for (int other = lane + 1; other < LANES; other++) begin
        share_mask[lane] = share_mask[lane] | ({UNITS{same_node[lane][other]}} & unit_bit[other]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free entry pick
  // ---------------------------------------------------------------------------

  // Lane k allocates into slot k. Every valid lane takes a new slot whether
  // or not it allocated, which keeps the compare out of the refill. The
  // credits leave at least as many free, unreserved entries as valid lanes.
  logic [DEPTH-1:0]            available;
  logic [LANES-1:0][DEPTH-1:0] candidate;
  logic [DEPTH-1:0]            first_low;
  logic [DEPTH-1:0]            first_high;
  logic [DEPTH-1:0]            second_low;
  logic [DEPTH-1:0]            second_high;
  logic [LANES-1:0][1:0]       rank;

  assign available = ~(waiting | issued | closed | reserved);

  // Two candidates from each end halve the search depth. With fewer than
  // four free entries the second pair repeats one, but then fewer lanes
  // are valid and the repeated candidate is never taken.
  assign first_low   = lowest_one(available);
  assign first_high  = highest_one(available);
  assign second_low  = lowest_one(available & ~first_low);
  assign second_high = highest_one(available & ~first_high);
  assign candidate   = {second_high, second_low, first_high, first_low};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        rank[lane] = rank[lane] + 2'(valid_q[other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot[lane] <= DEPTH'(1) << lane;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid_q[lane]) begin
          slot[lane] <= candidate[rank[lane]];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read scheduler (edge 5)
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:1]     rotate_mask;
  logic [DEPTH-1:0]     waiting_above;
  logic [DEPTH-1:1]     pick_below;
  logic [DEPTH-1:0]     pick;
  logic [DEPTH-1:0]     issue;
  logic [NODE_BITS-1:0] pick_node;

  // Round robin from the entry after the last one issued. The next mask is
  // taken from the searched vector, in parallel with the pick.
  assign waiting_above = waiting & {rotate_mask, 1'b0};
  assign pick_below    = (DEPTH-1)'(((|waiting_above) ? any_below(waiting_above) : any_below(waiting)) >> 1);
  assign pick          = (|waiting_above) ? lowest_one(waiting_above) : lowest_one(waiting);
  assign read_request  = (|waiting) & read_enable & ~fill_pending;
  assign issue         = pick & {DEPTH{read_request}};

  always_comb begin
    pick_node = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pick_node = pick_node | ({NODE_BITS{pick[entry]}} & entry_node[entry]);
    end
  end

  assign read_addr = pick_node[NODE_BITS-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_mask <= '0;
    end else if (read_request) begin
      rotate_mask <= pick_below;
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags (edges 5 to 7)
  // ---------------------------------------------------------------------------

  logic                  issue_valid;
  logic [INDEX_BITS-1:0] issue_index;
  logic [NODE_BITS-1:0]  issue_node;
  logic [INDEX_BITS-1:0] sram_index;
  logic [NODE_BITS-1:0]  sram_node;
  logic [DEPTH-1:0]      raw_entry;
  logic [NODE_BITS-1:0]  raw_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      sram_valid  <= 1'b0;
      raw_valid   <= 1'b0;
    end else begin
      issue_valid <= read_request;
      sram_valid  <= issue_valid;
      raw_valid   <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= encode(pick);
    issue_node  <= pick_node;
    sram_index  <= issue_index;
    sram_node   <= issue_node;
    raw_entry   <= DEPTH'(1) << sram_index;
    raw_node    <= sram_node;
  end

  // Entry retired by the broadcast registered at the coming edge
  logic [DEPTH-1:0] retire;

  assign retire = raw_entry & {DEPTH{raw_valid}};

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------

  // Node and mask are written into every reserved entry, because a free
  // entry holds no state, so only the waiting bit depends on the compare.
  logic [DEPTH-1:0]                allocate_entry;
  logic [DEPTH-1:0]                node_enable;
  logic [DEPTH-1:0][NODE_BITS-1:0] slot_node;
  logic [DEPTH-1:0][UNITS-1:0]     slot_mask;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      allocate_entry[entry] = 1'b0;
      node_enable[entry]    = 1'b0;
      slot_node[entry]      = '0;
      slot_mask[entry]      = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        allocate_entry[entry] = allocate_entry[entry] | (slot[lane][entry] & allocate[lane]);
        node_enable[entry]    = node_enable[entry] | (slot[lane][entry] & valid_q[lane]);
        slot_node[entry]      = slot_node[entry] | ({NODE_BITS{slot[lane][entry]}} & node_q[lane]);
        slot_mask[entry]      = slot_mask[entry] | ({UNITS{slot[lane][entry]}} & share_mask[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      issued  <= '0;
      closed  <= '0;
    end else begin
      waiting <= (waiting & ~issue) | allocate_entry;
      issued  <= (issued & ~close & ~retire) | issue;
      closed  <= (closed | (issued & close)) & ~retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (reserved[entry]) begin
        entry_mask[entry] <= slot_mask[entry];
      end else begin
        entry_mask[entry] <= entry_mask[entry] | join_bits[entry];
      end
    end
  end

  // Node fields change only when a lane lands on a reserved entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_node
    logic                 node_clk;
    logic [NODE_BITS-1:0] node_value;

    nmc_clock_gate u_node_gate (
      .clk       (clk),
      .enable    (node_enable[entry]),
      .scan_en   (scan_en),
      .clk_gated (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node_value <= slot_node[entry];
    end

    assign entry_node[entry] = node_value;
  end

  // ---------------------------------------------------------------------------
  // Credits and broadcast tag (edges 4 and 8)
  // ---------------------------------------------------------------------------

  logic [2:0]       credit_sum;
  logic [UNITS-1:0] raw_mask;
  logic             raw_joinable;
  logic [UNITS-1:0] bypass_bits;

  // One per lane without a new entry, one per retired entry
  always_comb begin
    credit_sum = 3'(raw_valid);
    for (int lane = 0; lane < LANES; lane++) begin
      credit_sum = credit_sum + 3'(keep_credit[lane]);
    end
  end

  // Lanes that join the broadcasting entry in its last cycle are compared
  // with the registered node directly, to stay off the table compare.
  always_comb begin
    raw_mask     = '0;
    raw_joinable = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      raw_mask     = raw_mask | ({UNITS{raw_entry[entry]}} & entry_mask[entry]);
      raw_joinable = raw_joinable | (raw_entry[entry] & issued[entry] & ~close[entry]);
    end
    bypass_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bypass_bits = bypass_bits | ({UNITS{valid_q[lane] & (node_q[lane] == raw_node)}} & unit_bit[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
      bc_valid    <= 1'b0;
    end else begin
      lane_credit <= credit_sum;
      bc_valid    <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_node <= raw_node;
    bc_mask <= raw_mask | ({UNITS{raw_joinable}} & bypass_bits);
  end

endmodule
