// =============================================================================
// nmc_top_request.sv : request ports, lane grant and bank lanes
// =============================================================================
module nmc_top_request
  import nmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  open,
  input  logic [15:0]           mask,
  input  logic [15:0]           req_valid,
  output logic [15:0]           req_ready,
  input  logic [159:0]          req_node,
  input  logic [63:0]           req_unit,
  output logic [3:0][3:0]       lane_valid,
  output logic [3:0][39:0]      lane_node,
  output logic [3:0][15:0]      lane_unit,
  input  logic [3:0][2:0]       lane_credit,
  output logic                  idle
);

  // Entry: one-hot bank, unit, node
  localparam int ENTRY = 18;

  logic [15:0][1:0]             port_bank;
  logic [15:0][3:0]             port_select;
  logic [15:0]                  head_valid;
  logic [15:0][ENTRY-1:0]       unused_head;
  logic [15:0][3:0]             head_request;
  logic [15:0]                  read_slot;
  logic [15:0][1:0][ENTRY-1:0]  slot;
  logic [15:0]                  take;

  logic [3:0][15:0]             request;
  logic [3:0][3:0]              limit;
  logic [3:0][15:0]             bank_grant;
  logic [3:0][15:0][1:0]        bank_lane;
  logic [3:0][3:0]              bank_granted;
  logic [15:0][1:0]             unit_lane;

  logic [15:0]                  granted_q;
  logic [15:0][1:0]             granted_lane_q;
  logic [15:0][3:0]             granted_bank_q;
  logic [15:0]                  granted_slot_q;
  logic [15:0][13:0]            granted_entry;

  logic [3:0][3:0][15:0]        select;
  logic [3:0][3:0]              lane_load;
  logic [3:0][3:0][13:0]        lane_entry;

  logic [3:0][2:0]              credit_return_q;
  logic [3:0][CREDIT_BITS-1:0]  credits_q;
  logic [3:0][CREDIT_BITS-1:0]  credits_next;
  logic [3:0]                   credits_full;

  // ===========================================================================
  // Port buffers, edge 0
  // ===========================================================================

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_port
    nmc_top_hash u_hash (
      .node (req_node[10*unit +: 10]),
      .mask (mask),
      .bank (port_bank[unit])
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
      assign port_select[unit][bank] = (port_bank[unit] == bank);
    end

    nmc_top_skid #(
      .WIDTH     (ENTRY),
      .HEAD_BITS (4),
      .GATED     (1'b0)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .open      (open),
      .in_valid  (req_valid[unit]),
      .in_ready  (req_ready[unit]),
      .in_data   ({port_select[unit], req_unit[4*unit +: 4], req_node[10*unit +: 10]}),
      .out_valid (head_valid[unit]),
      .out_data  (unused_head[unit]),
      .out_head  (head_request[unit]),
      .out_take  (take[unit]),
      .read_slot (read_slot[unit]),
      .slot_data (slot[unit])
    );
  end

  // ===========================================================================
  // Lane grant, edge 1
  // ===========================================================================

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        request[bank][unit] = head_request[unit][bank];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    // Credit limit as a thermometer code
    assign limit[bank][3] = |credits_q[bank][CREDIT_BITS-1:2];
    assign limit[bank][2] = limit[bank][3] | (&credits_q[bank][1:0]);
    assign limit[bank][1] = limit[bank][3] | credits_q[bank][1];
    assign limit[bank][0] = |credits_q[bank];

    nmc_top_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[bank]),
      .limit   (limit[bank]),
      .grant   (bank_grant[bank]),
      .lane    (bank_lane[bank]),
      .granted (bank_granted[bank])
    );
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      take[unit]      = 1'b0;
      unit_lane[unit] = 2'd0;
      for (int bank = 0; bank < BANKS; bank++) begin
        take[unit]      = take[unit] | bank_grant[bank][unit];
        unit_lane[unit] = unit_lane[unit] | ({2{bank_grant[bank][unit]}} & bank_lane[bank][unit]);
      end
    end
  end

  // Granted entries stay in their slot for one more cycle, because a freed
  // slot is written at the next edge at the earliest. The lane stage reads
  // them there instead of copying them out of the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= '0;
    end else begin
      granted_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      granted_lane_q[unit] <= unit_lane[unit];
      granted_bank_q[unit] <= head_request[unit];
      granted_slot_q[unit] <= read_slot[unit];
    end
  end

  // ===========================================================================
  // Lane multiplexer, edge 2
  // ===========================================================================

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      granted_entry[unit] = slot[unit][granted_slot_q[unit]][13:0];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_entry[bank][lane] = '0;
        for (int unit = 0; unit < UNITS; unit++) begin
          select[bank][lane][unit] = granted_q[unit] & granted_bank_q[unit][bank]
                                   & (granted_lane_q[unit] == lane[1:0]);
          lane_entry[bank][lane] = lane_entry[bank][lane]
                                 | ({14{select[bank][lane][unit]}} & granted_entry[unit]);
        end
        lane_load[bank][lane] = |select[bank][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_load;
    end
  end

  // Lane payload
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic        lane_clk;
      logic [13:0] payload_q;

      nmc_clock_gate u_gate (
        .clk       (clk),
        .enable    (lane_load[bank][lane]),
        .scan_en   (scan_en),
        .clk_gated (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        payload_q <= lane_entry[bank][lane];
      end

      assign lane_node[bank][10*lane +: 10] = payload_q[9:0];
      assign lane_unit[bank][4*lane +: 4]   = payload_q[13:10];
    end
  end

  // ===========================================================================
  // Credits
  // ===========================================================================

  // The five possible results are formed from registers, and the grant
  // count only selects one, because it arrives at the end of the cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [CREDIT_BITS-1:0] base;

      base = credits_q[bank] + CREDIT_BITS'(credit_return_q[bank]);
      credits_next[bank] = base;
      for (int used = 1; used <= LANES; used++) begin
        if (bank_granted[bank][used-1]) begin
          credits_next[bank] = base - CREDIT_BITS'(used);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      credits_q       <= {4{CREDIT_BITS'(CREDITS)}};
    end else begin
      credit_return_q <= lane_credit;
      credits_q       <= credits_next;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credits_full[bank] = (credits_q[bank] == CREDIT_BITS'(CREDITS));
    end
  end

  // ===========================================================================
  // Drain state
  // ===========================================================================

  assign idle = ~|head_valid & ~|granted_q & ~|lane_valid & (&credits_full) & ~|credit_return_q;

endmodule
