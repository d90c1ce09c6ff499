// =============================================================================
// nmc_tb.sv : self-checking testbench of nmc_top
// =============================================================================
`timescale 1ns/1ps

module nmc_tb;
  import nmc_ref_model_pkg::*;

  // ===========================================================================
  // Limits and conventions
  // ===========================================================================
  localparam int REQUEST_LATENCY = 8;      // uncontested, edges
  localparam int POP_LATENCY     = 3;
  localparam int COMPARE_EDGE    = 4;      // lane reaches the pending table
  localparam int REQ_TIMEOUT     = 1500;
  localparam int SPILL_TIMEOUT   = 200;
  localparam int PEND_WINDOW     = 10;     // ring edges a transfer may stay pending
  localparam int BIST_MIN_CYCLES = 2 * 10 * 256;  // March C-, two backgrounds, 256 words
  localparam int RESET_SETTLE    = 4;      // clk edges from rst_n low to a quiet block
  localparam int READY_HOLD      = 6;      // clk edges after rst_n rises with every ready low
  localparam int FILL_SHADOW     = 20;     // fills this close to a reset may be lost
  localparam int SATURATE_READS  = 65600;  // reads between captures past the 16-bit counters
  localparam int MAX_REPORTS     = 30;
  localparam int ABORT_ERRORS    = 200;

  localparam int MUST_APPEAR = 0;
  localparam int MAY_DROP    = 1;
  localparam int MUST_DROP   = 2;

  localparam int BIST_NONE     = 0;
  localparam int BIST_RUNNING  = 1;
  localparam int BIST_FINISHED = 2;
  localparam int BIST_UNKNOWN  = 3;

  localparam int GEN_OFF      = 0;
  localparam int GEN_RANDOM   = 1;
  localparam int GEN_LOCKSTEP = 2;

  // ===========================================================================
  // Options and clocks
  // ===========================================================================
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_offset_ns;

  bit          trace = 1'b0;

  logic        clk         = 1'b0;
  logic        ring_clk    = 1'b0;
  bit          clk_enable  = 1'b1;
  bit          ring_enable = 1'b1;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic                 rst_n       = 1'b0;
  logic                 ring_rst_n  = 1'b0;
  logic [UNITS-1:0]     req_valid   = '0;
  logic [UNITS-1:0]     req_ready;
  logic [10*UNITS-1:0]  req_node    = '0;
  logic [4*UNITS-1:0]   req_unit    = '0;
  logic [BANKS-1:0]     bc_valid;
  logic [10*BANKS-1:0]  bc_node;
  logic [16*BANKS-1:0]  bc_mask;
  logic [512*BANKS-1:0] bc_data;
  logic [BANKS-1:0]     bc_error;
  logic [UNITS-1:0]     spill_valid = '0;
  logic [UNITS-1:0]     spill_ready;
  logic [UNITS-1:0]     spill_pop   = '0;
  logic [32*UNITS-1:0]  spill_wdata = '0;
  logic [UNITS-1:0]     spill_rvalid;
  logic [32*UNITS-1:0]  spill_rdata;
  logic [UNITS-1:0]     spill_rerror;
  logic                 fill_valid  = 1'b0;
  logic                 fill_ready;
  logic [9:0]           fill_node   = '0;
  logic [511:0]         fill_data   = '0;
  logic                 ring_in_valid;
  logic [7:0]           ring_in_data;
  logic                 ring_out_valid;
  logic [7:0]           ring_out_data;
  logic                 test_mode   = 1'b0;
  logic                 scan_en     = 1'b0;
  logic [7:0]           scan_in     = '0;
  logic [7:0]           scan_out;
  logic                 shift_clk_top  = 1'b0;
  logic [BANKS-1:0]     shift_clk_bank = '0;

  nmc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_node       (req_node),
    .req_unit       (req_unit),
    .bc_valid       (bc_valid),
    .bc_node        (bc_node),
    .bc_mask        (bc_mask),
    .bc_data        (bc_data),
    .bc_error       (bc_error),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_pop      (spill_pop),
    .spill_wdata    (spill_wdata),
    .spill_rvalid   (spill_rvalid),
    .spill_rdata    (spill_rdata),
    .spill_rerror   (spill_rerror),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_node      (fill_node),
    .fill_data      (fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .shift_clk_top  (shift_clk_top),
    .shift_clk_b0   (shift_clk_bank[0]),
    .shift_clk_b1   (shift_clk_bank[1]),
    .shift_clk_b2   (shift_clk_bank[2]),
    .shift_clk_b3   (shift_clk_bank[3])
  );

  nmc_ring_agent #(.RING_DELAY(5)) ring (
    .ring_clk  (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ===========================================================================
  // Model and bookkeeping
  // ===========================================================================
  nmc_ref_model model = new();
  nmc_random    rng;

  longint cycle     = 0;
  int     errors    = 0;
  bit     checks_on = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR @%0t clk %0d: %s", $time, cycle, text);
  endfunction

  // Requests accepted and not yet answered, by unit ID and node
  typedef struct {
    int     unit;
    int     node;
    longint accepted;
  } pending_t;

  bit       out_valid   [UNITS][NODES];
  longint   out_edge    [UNITS][NODES];
  int       out_version [UNITS][NODES];
  pending_t pending_q   [$];
  int       outstanding = 0;

  // Spill commands not yet answered, per unit
  typedef struct {
    bit            pop;
    bit [31:0]     wdata;
    spill_answer_t answer;
    longint        accepted;
  } spill_t;

  spill_t spill_q [UNITS][$];
  int     spill_waiting = 0;

  // Logs for the tests that look at timing
  typedef struct {
    int     unit;
    int     node;
    int     bank;
    longint accepted;
    longint seen;
  } answer_t;

  typedef struct {
    longint    seen;
    int        bank;
    int        node;
    bit [15:0] mask;
  } broadcast_t;

  typedef struct {
    int     unit;
    bit     pop;
    bit     rerror;
    longint accepted;
    longint seen;
  } spill_log_t;

  typedef struct {
    int     node;
    longint accepted;
  } fill_log_t;

  bit         log_on = 1'b0;
  answer_t    answer_log [$];
  broadcast_t bc_log     [$];
  spill_log_t spill_log  [$];
  fill_log_t  fill_log   [$];

  // Counters
  longint bc_total       [BANKS];
  longint ecc_reads      [BANKS][3];
  longint req_accepted   = 0;
  longint req_answered   = 0;
  longint spill_accepted = 0;
  longint spill_answered = 0;
  longint fills_accepted = 0;

  // Handshake results for the generators
  bit req_fire   [UNITS];
  bit spill_fire [UNITS];
  bit fill_fire;

  int   fill_lost [$];
  event abort_run;

  // ===========================================================================
  // Reset and BIST windows
  // ===========================================================================
  bit     rst_active       = 1'b0;
  longint rst_fall_edge    = -100;
  longint rst_rise_edge    = -100;
  bit     rst_purge_due    = 1'b0;

  bit     bist_watch       = 1'b0;
  longint bist_close_edge  = 0;
  bit     bist_wiped       = 1'b0;
  longint bist_reopen_edge = -1;
  int     bist_phase       = BIST_NONE;

  // Failing SRAMs of the current and of the previous BIST run
  bit [4:0] bist_failing [RING_NODES] = '{default: '0};
  bit [4:0] bist_failed  [RING_NODES] = '{default: '0};

  bit     withdraw_requests = 1'b0;
  bit     withdraw_spills   = 1'b0;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  function automatic void check_unknowns();
    if ($isunknown(req_ready))    fail("req_ready is unknown");
    if ($isunknown(bc_valid))     fail("bc_valid is unknown");
    if ($isunknown(spill_ready))  fail("spill_ready is unknown");
    if ($isunknown(spill_rvalid)) fail("spill_rvalid is unknown");
    if ($isunknown(fill_ready))   fail("fill_ready is unknown");
    for (int b = 0; b < BANKS; b++)
      if (bc_valid[b] === 1'b1 && ($isunknown(bc_node[10*b +: 10]) || $isunknown(bc_mask[16*b +: 16]) ||
                                   $isunknown(bc_error[b])))
        fail($sformatf("bank %0d broadcast with unknown node, mask or error", b));
    for (int u = 0; u < UNITS; u++)
      if (spill_rvalid[u] === 1'b1 && ($isunknown(spill_rerror[u]) || $isunknown(spill_rdata[32*u +: 32])))
        fail($sformatf("unit %0d spill answer with unknown data", u));
  endfunction

  function automatic int first_difference(bit [511:0] a, bit [511:0] b);
    for (int i = 0; i < 512; i++) if (a[i] != b[i]) return i;
    return -1;
  endfunction

  function automatic void check_broadcasts();
    for (int b = 0; b < BANKS; b++) begin
      int         node;
      bit [15:0]  mask;
      bit [511:0] data;
      bit         error;
      int         kind;
      int         read_kind;
      if (bc_valid[b] !== 1'b1) continue;
      node  = int'(bc_node[10*b +: 10]);
      mask  = bc_mask[16*b +: 16];
      data  = bc_data[512*b +: 512];
      error = bc_error[b];
      bc_total[b]++;
      if (log_on) bc_log.push_back('{cycle, b, node, mask});
      if (!model.bank_allowed(node, b))
        fail($sformatf("node %0d broadcast by bank %0d, hash gives bank %0d", node, b, model.bank_of(node)));
      if (mask == 16'h0000)
        fail($sformatf("bank %0d broadcasts node %0d with an empty mask", b, node));
      read_kind = -1;
      for (int u = 0; u < UNITS; u++) begin
        if (!mask[u]) continue;
        if (!out_valid[u][node]) begin
          fail($sformatf("bank %0d broadcasts node %0d to unit %0d, which has no request for it", b, node, u));
          continue;
        end
        if (cycle - out_edge[u][node] < COMPARE_EDGE + 1)
          fail($sformatf("unit %0d node %0d answered %0d edges after acceptance", u, node,
                         cycle - 1 - out_edge[u][node]));
        kind = model.match(node, out_version[u][node], data, error);
        if (kind == -2) begin
          fail($sformatf("node %0d changed too often to check unit %0d", node, u));
        end else if (kind < 0) begin
          bit [511:0] latest;
          latest = model.current_data(node);
          fail($sformatf("node %0d data to unit %0d (accepted at %0d) matches no allowed line: error %0b, word0 %016h, latest word0 %016h, first differing bit %0d",
                         node, u, out_edge[u][node], error, data[63:0], latest[63:0], first_difference(data, latest)));
        end else if (read_kind < 0) begin
          read_kind = kind;
        end
        if (log_on) answer_log.push_back('{u, node, b, out_edge[u][node], cycle});
        out_valid[u][node] = 1'b0;
        outstanding--;
        req_answered++;
      end
      if (read_kind >= 0) begin
        model.count_read(b, read_kind);
        ecc_reads[b][read_kind]++;
      end
    end
  endfunction

  function automatic void take_requests();
    for (int p = 0; p < UNITS; p++) begin
      int unit;
      int node;
      req_fire[p] = 1'b0;
      if (req_valid[p] !== 1'b1 || req_ready[p] !== 1'b1) continue;
      unit = int'(req_unit[4*p +: 4]);
      node = int'(req_node[10*p +: 10]);
      req_fire[p] = 1'b1;
      req_accepted++;
      if (out_valid[unit][node]) begin
        fail($sformatf("bench: unit %0d asked twice for node %0d", unit, node));
        continue;
      end
      if (!model.node_valid(node)) fail($sformatf("bench: request for node %0d, which holds no line", node));
      out_valid[unit][node]   = 1'b1;
      out_edge[unit][node]    = cycle;
      out_version[unit][node] = model.current_version(node);
      pending_q.push_back('{unit, node, cycle});
      outstanding++;
    end
  endfunction

  function automatic void check_spill_answers();
    for (int u = 0; u < UNITS; u++) begin
      spill_t command;
      if (spill_rvalid[u] !== 1'b1) continue;
      if (spill_q[u].size() == 0) begin
        fail($sformatf("unit %0d spill answer without a command", u));
        continue;
      end
      command = spill_q[u].pop_front();
      spill_waiting--;
      spill_answered++;
      if (command.pop && cycle - command.accepted < POP_LATENCY + 1)
        fail($sformatf("unit %0d pop answered %0d edges after acceptance", u, cycle - 1 - command.accepted));
      if (spill_rerror[u] !== command.answer.rerror || spill_rdata[32*u +: 32] !== command.answer.rdata)
        fail($sformatf("unit %0d %s accepted at %0d: rerror %0b rdata %08h, expected rerror %0b rdata %08h",
                       u, command.pop ? "pop" : "push", command.accepted, spill_rerror[u],
                       spill_rdata[32*u +: 32], command.answer.rerror, command.answer.rdata));
      if (log_on) spill_log.push_back('{u, command.pop, command.answer.rerror, command.accepted, cycle});
    end
  endfunction

  function automatic void take_spill_commands();
    for (int u = 0; u < UNITS; u++) begin
      spill_t command;
      spill_fire[u] = 1'b0;
      if (spill_valid[u] !== 1'b1 || spill_ready[u] !== 1'b1) continue;
      spill_fire[u]    = 1'b1;
      command.pop      = spill_pop[u];
      command.wdata    = spill_wdata[32*u +: 32];
      command.answer   = model.spill(u, command.pop, command.wdata);
      command.accepted = cycle;
      spill_q[u].push_back(command);
      spill_waiting++;
      spill_accepted++;
    end
  endfunction

  function automatic void take_fill();
    fill_fire = 1'b0;
    if (fill_valid !== 1'b1 || fill_ready !== 1'b1) return;
    fill_fire = 1'b1;
    fills_accepted++;
    model.fill(int'(fill_node), fill_data);
    fill_log.push_back('{int'(fill_node), cycle});
    if (fill_log.size() > 64) void'(fill_log.pop_front());
  endfunction

  function automatic void check_timeouts();
    while (pending_q.size() > 0) begin
      pending_t head;
      head = pending_q[0];
      if (!out_valid[head.unit][head.node] || out_edge[head.unit][head.node] != head.accepted) begin
        void'(pending_q.pop_front());
        continue;
      end
      if (cycle - head.accepted <= REQ_TIMEOUT) break;
      fail($sformatf("unit %0d node %0d accepted at %0d is not answered", head.unit, head.node, head.accepted));
      out_valid[head.unit][head.node] = 1'b0;
      outstanding--;
      void'(pending_q.pop_front());
    end
    for (int u = 0; u < UNITS; u++)
      if (spill_q[u].size() > 0 && cycle - spill_q[u][0].accepted > SPILL_TIMEOUT) begin
        fail($sformatf("unit %0d spill command accepted at %0d is not answered", u, spill_q[u][0].accepted));
        void'(spill_q[u].pop_front());
        spill_waiting--;
      end
  endfunction

  // Everything in flight when the reset took hold is dropped, and fills
  // close to it may or may not have been written.
  function automatic void purge_after_reset();
    for (int u = 0; u < UNITS; u++)
      for (int n = 0; n < NODES; n++) out_valid[u][n] = 1'b0;
    pending_q.delete();
    outstanding = 0;
    for (int u = 0; u < UNITS; u++) spill_q[u].delete();
    spill_waiting = 0;
    model.clk_reset();
    foreach (fill_log[i])
      if (fill_log[i].accepted >= rst_fall_edge - FILL_SHADOW) begin
        model.invalidate(fill_log[i].node);
        fill_lost.push_back(fill_log[i].node);
      end
    withdraw_requests = 1'b1;
  endfunction

  function automatic bit any_ready();
    return (req_ready != '0) || (spill_ready != '0) || (fill_ready == 1'b1);
  endfunction

  function automatic void check_reset_window();
    if (rst_purge_due && cycle >= rst_fall_edge + RESET_SETTLE) begin
      purge_after_reset();
      rst_purge_due = 1'b0;
    end
    if ((rst_active && cycle >= rst_fall_edge + RESET_SETTLE) ||
        (!rst_active && cycle > rst_rise_edge && cycle <= rst_rise_edge + READY_HOLD)) begin
      if (req_ready != '0)   fail($sformatf("req_ready %04h in reset", req_ready));
      if (spill_ready != '0) fail($sformatf("spill_ready %04h in reset", spill_ready));
      if (fill_ready)        fail("fill_ready in reset");
    end
    if (rst_active && cycle >= rst_fall_edge + RESET_SETTLE) begin
      if (bc_valid != '0)     fail($sformatf("bc_valid %0h in reset", bc_valid));
      if (spill_rvalid != '0) fail($sformatf("spill_rvalid %04h in reset", spill_rvalid));
    end
  endfunction

  function automatic void check_bist_window();
    if (!bist_watch || cycle < bist_close_edge) return;
    if (!bist_wiped) begin
      model.invalidate_all();
      model.wipe_stacks();
      bist_wiped        = 1'b1;
      withdraw_requests = 1'b1;
      withdraw_spills   = 1'b1;
    end
    if (any_ready()) begin
      bist_reopen_edge = cycle;
      bist_watch       = 1'b0;
    end
  endfunction

  // The monitor starts once the power-up reset has reached every flop.
  bit monitor_on = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cycle >= 8) monitor_on = 1'b1;
    if (monitor_on) begin
      if (checks_on) check_unknowns();
      check_broadcasts();
      check_spill_answers();
      take_requests();
      take_spill_commands();
      take_fill();
      check_timeouts();
      check_reset_window();
      check_bist_window();
    end
    if (errors >= ABORT_ERRORS) -> abort_run;
  end

  // ===========================================================================
  // Traffic generators
  // ===========================================================================
  typedef struct {
    int     node;
    int     unit;
    longint not_before;
  } request_item_t;

  typedef struct {
    bit        pop;
    bit [31:0] wdata;
    longint    not_before;
  } spill_item_t;

  typedef struct {
    int         node;
    bit [511:0] data;
    bit         random_data;
    longint     not_before;
  } fill_item_t;

  request_item_t req_script   [UNITS][$];
  spill_item_t   spill_script [UNITS][$];
  fill_item_t    fill_script  [$];

  bit  req_hold       [UNITS];
  bit  spill_hold     [UNITS];
  bit  fill_hold      = 1'b0;

  int  unit_of_port   [UNITS];
  int  req_mode       = GEN_OFF;
  int  req_percent    = 100;
  int  req_pool       [$];
  bit  bank_affinity  = 1'b0;
  int  lockstep_pool  [$];
  int  lockstep_round = 0;
  int  spill_mode     = GEN_OFF;
  int  spill_percent  = 100;
  int  fill_mode      = GEN_OFF;
  int  fill_percent   = 0;
  int  fill_pool      [$];

  // With bank affinity, port p asks only for nodes of bank p mod 4, so that
  // no port waits behind a request for a busier bank.
  function automatic int pick_node(int port, int unit);
    for (int tries = 0; tries < 12; tries++) begin
      int node;
      node = req_pool[rng.below(req_pool.size())];
      if (bank_affinity && model.bank_of(node) != port % BANKS) continue;
      if (!model.node_valid(node) || out_valid[unit][node]) continue;
      return node;
    end
    return -1;
  endfunction

  function automatic void present_request(int p, int unit, int node);
    req_hold[p]          = 1'b1;
    req_valid[p]         = 1'b1;
    req_unit[4*p +: 4]   = 4'(unit);
    req_node[10*p +: 10] = 10'(node);
  endfunction

  function automatic void drive_requests();
    bit idle;
    for (int p = 0; p < UNITS; p++) begin
      if (req_fire[p] || withdraw_requests) req_hold[p] = 1'b0;
      req_fire[p] = 1'b0;
    end
    withdraw_requests = 1'b0;
    for (int p = 0; p < UNITS; p++) begin
      if (req_hold[p]) continue;
      req_valid[p] = 1'b0;
      if (req_script[p].size() > 0) begin
        if (req_script[p][0].not_before <= cycle + 1) begin
          request_item_t item;
          item = req_script[p].pop_front();
          present_request(p, item.unit, item.node);
        end
      end else if (req_mode == GEN_RANDOM && req_pool.size() > 0 && rng.chance(req_percent)) begin
        int node;
        node = pick_node(p, unit_of_port[p]);
        if (node >= 0) present_request(p, unit_of_port[p], node);
      end
    end
    if (req_mode == GEN_LOCKSTEP && lockstep_pool.size() > 0) begin
      idle = 1'b1;
      for (int p = 0; p < UNITS; p++) if (req_hold[p] || req_script[p].size() > 0) idle = 1'b0;
      if (idle) begin
        int node;
        node = lockstep_pool[lockstep_round % lockstep_pool.size()];
        lockstep_round++;
        if (model.node_valid(node))
          for (int p = 0; p < UNITS; p++)
            if (!out_valid[unit_of_port[p]][node]) present_request(p, unit_of_port[p], node);
      end
    end
  endfunction

  function automatic void present_spill(int u, bit pop, bit [31:0] wdata);
    spill_hold[u]           = 1'b1;
    spill_valid[u]          = 1'b1;
    spill_pop[u]            = pop;
    spill_wdata[32*u +: 32] = wdata;
  endfunction

  function automatic void drive_spills();
    for (int u = 0; u < UNITS; u++) begin
      if (spill_fire[u] || withdraw_spills) spill_hold[u] = 1'b0;
      spill_fire[u] = 1'b0;
    end
    withdraw_spills = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      if (spill_hold[u]) continue;
      spill_valid[u] = 1'b0;
      if (spill_script[u].size() > 0) begin
        if (spill_script[u][0].not_before <= cycle + 1) begin
          spill_item_t item;
          item = spill_script[u].pop_front();
          present_spill(u, item.pop, item.wdata);
        end
      end else if (spill_mode == GEN_RANDOM && rng.chance(spill_percent)) begin
        int depth;
        int pop_percent;
        depth = model.depth[u];
        pop_percent = (depth == 0) ? 15 : (depth >= SPILL_DEPTH) ? 85 : (depth < 8) ? 35 : (depth > 56) ? 65 : 50;
        present_spill(u, rng.chance(pop_percent), rng.next());
      end
    end
  endfunction

  function automatic void drive_fill();
    if (fill_fire) fill_hold = 1'b0;
    fill_fire = 1'b0;
    if (fill_hold) return;
    fill_valid = 1'b0;
    if (fill_script.size() > 0) begin
      if (fill_script[0].not_before <= cycle + 1) begin
        fill_item_t item;
        item = fill_script.pop_front();
        fill_hold  = 1'b1;
        fill_valid = 1'b1;
        fill_node  = 10'(item.node);
        fill_data  = item.random_data ? rng.line() : item.data;
      end
    end else if (fill_mode == GEN_RANDOM && fill_pool.size() > 0 && rng.chance(fill_percent)) begin
      fill_hold  = 1'b1;
      fill_valid = 1'b1;
      fill_node  = 10'(fill_pool[rng.below(fill_pool.size())]);
      fill_data  = rng.line();
    end
  endfunction

  always @(negedge clk) begin
    while (fill_lost.size() > 0) fill_script.push_back('{fill_lost.pop_front(), '0, 1'b1, 0});
    drive_requests();
    drive_spills();
    drive_fill();
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic void request_at(int port, int node, longint edge_at);
    req_script[port].push_back('{node, unit_of_port[port], edge_at});
  endfunction

  function automatic void spill_at(int unit, bit pop, bit [31:0] wdata, longint edge_at);
    spill_script[unit].push_back('{pop, wdata, edge_at});
  endfunction

  function automatic void fill_at(int node, bit [511:0] data, longint edge_at);
    fill_script.push_back('{node, data, 1'b0, edge_at});
  endfunction

  function automatic void fill_random(int node);
    fill_script.push_back('{node, '0, 1'b1, 0});
  endfunction

  function automatic void set_units(bit permuted);
    for (int p = 0; p < UNITS; p++) unit_of_port[p] = permuted ? (p * 5 + 3) % UNITS : p;
  endfunction

  function automatic void stop_traffic();
    bank_affinity = 1'b0;
    req_mode   = GEN_OFF;
    spill_mode = GEN_OFF;
    fill_mode  = GEN_OFF;
  endfunction

  function automatic bit scripts_empty();
    if (fill_script.size() > 0 || fill_hold) return 1'b0;
    for (int p = 0; p < UNITS; p++)
      if (req_script[p].size() > 0 || req_hold[p] || spill_script[p].size() > 0 || spill_hold[p]) return 1'b0;
    return 1'b1;
  endfunction

  // Waits until every script has run and every answer has come back.
  task automatic settle(int limit = 4000);
    longint start;
    start = cycle;
    while (!(scripts_empty() && outstanding == 0 && spill_waiting == 0)) begin
      if (cycle - start > limit) begin
        fail($sformatf("block does not settle: %0d requests and %0d spill commands open", outstanding, spill_waiting));
        return;
      end
      @(negedge clk);
    end
    wait_cycles(12);
    if (bc_valid != '0 || spill_rvalid != '0) fail("answers after the block settled");
  endtask

  task automatic fill_all();
    for (int n = 0; n < NODES; n++) fill_random(n);
    settle(NODES + 500);
  endtask

  function automatic int node_in_bank(int bank);
    for (int tries = 0; tries < 4096; tries++) begin
      int node;
      node = rng.below(NODES);
      if (model.bank_of(node) == bank) return node;
    end
    return bank;
  endfunction

  function automatic void distinct_nodes(int count, output int nodes [$], input int bank = -1);
    bit taken [NODES];
    nodes.delete();
    while (nodes.size() < count) begin
      int node;
      node = rng.below(NODES);
      if (taken[node] || (bank >= 0 && model.bank_of(node) != bank)) continue;
      taken[node] = 1'b1;
      nodes.push_back(node);
    end
  endfunction

  function automatic void pool_all();
    req_pool.delete();
    for (int n = 0; n < NODES; n++) req_pool.push_back(n);
  endfunction

  function automatic void pool_bank(int bank, int count);
    req_pool.delete();
    for (int n = 0; n < NODES && req_pool.size() < count; n++)
      if (model.bank_of(n) == bank) req_pool.push_back(n);
  endfunction

  function automatic longint total_broadcasts();
    return bc_total[0] + bc_total[1] + bc_total[2] + bc_total[3];
  endfunction

  // ===========================================================================
  // Register ring access
  // ===========================================================================
  longint pend_certain_until   [RING_NODES];
  longint pend_uncertain_until [RING_NODES];
  bit     pend_hold            [RING_NODES];
  int     transfers            [RING_NODES];

  function automatic bit [63:0] frame_bytes(bit write, int node, int address, bit [15:0] value);
    return {40'h0, value[15:8], value[7:0], write, 3'(node), 4'(address)};
  endfunction

  function automatic void check_status(int node, bit [15:0] value, longint landing);
    bit [4:0] failing;
    failing = (node == 0) ? {1'b0, value[7:4]} : value[8:4];
    if (pend_hold[node] || landing <= pend_certain_until[node]) begin
      if (!value[0]) fail($sformatf("node %0d STATUS %04h: pending low during a transfer", node, value));
    end else if (landing > pend_uncertain_until[node]) begin
      if (value[0]) fail($sformatf("node %0d STATUS %04h: pending high without a transfer", node, value));
    end
    if (value[3] != (failing != '0))
      fail($sformatf("node %0d STATUS %04h: failed flag is not the OR of the failing SRAMs", node, value));
    if (!value[2] && failing != '0)
      fail($sformatf("node %0d STATUS %04h: failing SRAMs shown before BIST is done", node, value));
    if (value[1] && value[2]) fail($sformatf("node %0d STATUS %04h: BIST busy and done at once", node, value));
    case (bist_phase)
      BIST_NONE:
        if (value[2:1] != 2'b00) fail($sformatf("node %0d STATUS %04h: BIST busy or done without a run", node, value));
      BIST_FINISHED: begin
        if (value[2:1] != 2'b10) fail($sformatf("node %0d STATUS %04h: BIST not done", node, value));
        if (failing != bist_failing[node])
          fail($sformatf("node %0d STATUS %04h: failing SRAMs %05b, expected %05b", node, value, failing,
                         bist_failing[node]));
      end
      default:
        if ((failing & ~(bist_failing[node] | bist_failed[node])) != '0)
          fail($sformatf("node %0d STATUS %04h: failing SRAMs %05b, no fault planted there", node, value, failing));
    endcase
  endfunction

  // One frame. For reads, data returns the register value and landing the
  // ring edge at which byte 1 passed the node. Frames are run by one server
  // process, so that the frame code is elaborated once.
  typedef struct {
    bit        write;
    int        node;
    int        address;
    bit [15:0] value;
    int        mode;
    int        gap;
    int        extra;
  } ring_job_t;

  // Class methods are not inlined, which keeps the many call sites small.
  class ring_port;
    ring_job_t jobs [$];
    int        posted   = 0;
    int        finished = 0;
    bit [15:0] data    [int];
    longint    landing [int];
    event      progress;

    task frame(input ring_job_t job, output bit [15:0] value, output longint edge_at);
      int id;
      id = posted++;
      jobs.push_back(job);
      while (finished <= id) @(progress);
      value   = data[id];
      edge_at = landing[id];
      data.delete(id);
      landing.delete(id);
    endtask
  endclass

  ring_port ring_jobs = new();

  task automatic ring_frame(input bit write, input int node, input int address, input bit [15:0] value,
                            output bit [15:0] data, output longint landing,
                            input int mode = MUST_APPEAR, input int gap = 1, input int extra = 0);
    ring_jobs.frame('{write, node, address, value, mode, gap, extra}, data, landing);
  endtask

  initial begin : ring_server
    ring_job_t job;
    bit [63:0] bytes;
    bit [63:0] expect_bytes;
    bit [63:0] expect_mask;
    bit [63:0] seen_bytes;
    bit [15:0] expected;
    bit [15:0] data;
    bit        known;
    int        id;
    int        count;
    int        outcome;
    longint    start;
    longint    landing;
    longint    land;
    forever begin
      while (ring_jobs.jobs.size() == 0) @(negedge ring_clk);
      job   = ring_jobs.jobs.pop_front();
      bytes = frame_bytes(job.write, job.node, job.address, job.value);
      for (int i = 0; i < job.extra; i++) bytes[8*(3+i) +: 8] = 8'(rng.next());
      expect_bytes = bytes;
      expect_mask  = '1;
      known        = 1'b1;
      if (!job.write && job.node < RING_NODES) begin
        expected = model.ring_value(job.node, job.address, known);
        expect_bytes[23:8] = expected;
        if (!known) expect_mask[23:8] = '0;
      end
      ring.launch(3 + job.extra, bytes, expect_bytes, expect_mask, job.mode, job.gap, id);
      start   = ring.start_edge(id);
      landing = start + 1 + ((job.node < RING_NODES) ? ring_position(job.node) : 0);
      if (job.write && job.mode != MUST_DROP && model.is_transfer_register(job.node, job.address)) begin
        land = start + 2 + ring_position(job.node);
        if (pend_hold[job.node] || land <= pend_certain_until[job.node]) outcome = WRITE_IGNORED;
        else if (land <= pend_uncertain_until[job.node]) outcome = WRITE_UNCERTAIN;
        else outcome = WRITE_ACCEPTED;
        model.ring_write(job.node, job.address, job.value, outcome);
        if (outcome != WRITE_IGNORED) begin
          transfers[job.node]++;
          pend_certain_until[job.node]   = land;
          pend_uncertain_until[job.node] = land + PEND_WINDOW;
          if (!clk_enable) pend_hold[job.node] = 1'b1;
        end
      end
      ring.collect(id, seen_bytes, count);
      data = seen_bytes[23:8];
      if (trace)
        $display("TRACE ring frame %0d at edge %0d: %s node %0d register %0d value %04h, read %04h (%0d bytes back)",
                 id, start, job.write ? "write" : "read", job.node, job.address, job.value, data, count);
      if (!job.write && job.node < RING_NODES && count >= 3 && !known) begin
        if (model.is_rw_register(job.node, job.address)) begin
          if (!model.ring_learn(job.node, job.address, data))
            fail($sformatf("node %0d register %0d reads %04h, neither of the values written", job.node, job.address, data));
        end else if (job.address == 3) begin
          check_status(job.node, data, landing);
        end
      end
      ring_jobs.data[ring_jobs.finished]    = data;
      ring_jobs.landing[ring_jobs.finished] = landing;
      ring_jobs.finished++;
      -> ring_jobs.progress;
    end
  end

  task automatic ring_read(input int node, input int address, output bit [15:0] data);
    longint landing;
    ring_frame(1'b0, node, address, 16'h0, data, landing);
  endtask

  task automatic ring_write(input int node, input int address, input bit [15:0] value);
    bit [15:0] data;
    longint    landing;
    ring_frame(1'b1, node, address, value, data, landing);
  endtask

  // Polls STATUS until the node has no transfer pending.
  task automatic wait_transfer(input int node);
    bit [15:0] value;
    longint    landing;
    for (int tries = 0; tries < 30; tries++) begin
      ring_frame(1'b0, node, 3, 16'h0, value, landing);
      if (!value[0]) begin
        pend_certain_until[node]   = -1;
        pend_uncertain_until[node] = landing;
        return;
      end
    end
    fail($sformatf("transfer of ring node %0d never completes", node));
  endtask

  task automatic ring_write_wait(input int node, input int address, input bit [15:0] value);
    ring_write(node, address, value);
    wait_transfer(node);
    wait_ring(2);
  endtask

  task automatic capture_counters(input int bank, output int corrected, output int uncorrectable);
    bit [15:0] value;
    ring_write_wait(bank + 1, 1, 16'h0001);
    ring_read(bank + 1, 4, value);
    corrected = value;
    ring_read(bank + 1, 5, value);
    uncorrectable = value;
  endtask

  // Stops clk after a low phase, so transfers into the clk domain stay pending.
  task automatic stop_clk();
    @(negedge clk);
    clk_enable = 1'b0;
    #(period_ns);
  endtask

  task automatic start_clk();
    clk_enable = 1'b1;
    for (int k = 0; k < RING_NODES; k++)
      if (pend_hold[k]) begin
        pend_hold[k]               = 1'b0;
        pend_certain_until[k]      = ring.edge_count;
        pend_uncertain_until[k]    = ring.edge_count + PEND_WINDOW;
      end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic clk_reset_begin();
    @(negedge clk);
    #(period_ns * 0.23);
    rst_n         = 1'b0;
    rst_active    = 1'b1;
    rst_fall_edge = cycle;
    rst_purge_due = 1'b1;
  endtask

  task automatic clk_reset_end();
    #(period_ns * 0.18);
    rst_n         = 1'b1;
    rst_active    = 1'b0;
    rst_rise_edge = cycle;
  endtask

  // rst_n low for the minimum of 16 clk cycles
  task automatic pulse_clk_reset();
    clk_reset_begin();
    repeat (16) @(posedge clk);
    clk_reset_end();
    bist_phase = BIST_UNKNOWN;
  endtask

  // Called at a falling edge of ring_clk. Pending transfers may take longer
  // to finish after a ring reset.
  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring.reset_asserted();
  endtask

  function automatic void ring_reset_end(bit transfers_cleared);
    ring_rst_n = 1'b1;
    for (int k = 0; k < RING_NODES; k++) begin
      if (transfers_cleared) begin
        pend_hold[k]            = 1'b0;
        pend_certain_until[k]   = -1;
        pend_uncertain_until[k] = ring.edge_count + PEND_WINDOW;
      end else if (pend_uncertain_until[k] >= ring.edge_count - 12) begin
        pend_uncertain_until[k] = ring.edge_count + 2 * PEND_WINDOW;
      end
    end
  endfunction

  task automatic init_block();
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    rst_active    = 1'b1;
    rst_fall_edge = 0;
    wait_ring(10);
    @(negedge ring_clk);
    ring_rst_n    = 1'b1;
    rst_n         = 1'b1;
    rst_active    = 1'b0;
    rst_rise_edge = cycle;
    for (int k = 0; k < RING_NODES; k++) begin
      pend_certain_until[k]   = -1;
      pend_uncertain_until[k] = -1;
      pend_hold[k]            = 1'b0;
      transfers[k]            = 0;
    end
    model.power_up();
    wait_cycles(4);
    checks_on = 1'b1;
    wait_ring(3);
    ring.checking = 1'b1;
    for (int tries = 0; tries < 100 && !(req_ready == '1 && fill_ready === 1'b1 && spill_ready == '1); tries++)
      @(negedge clk);
    if (!(req_ready == '1 && fill_ready === 1'b1 && spill_ready == '1))
      fail("ports do not open after the power-up reset");
  endtask

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Pulses the shift clock of one level three times at 5 ns, where level
  // BANKS is the top. While a bank's shift clock is high its lockup latches
  // are closed, so scan_out must hold whatever scan_in does, as long as
  // every other shift clock is low and its latches pass.
  task automatic shift_pulses(input int level);
    logic [7:0] held;
    for (int pulse = 0; pulse < 3; pulse++) begin
      if (level < BANKS) shift_clk_bank[level] = 1'b1;
      else shift_clk_top = 1'b1;
      #(0.25);
      held = scan_out;
      for (int step = 0; step < 8; step++) begin
        scan_in = (step % 2 == 0) ? ~scan_in : 8'(rng.next());
        #(0.25);
        if (level < BANKS && scan_out !== held)
          fail($sformatf("scan_out %02h moves to %02h while shift_clk_b%0d is high", held, scan_out, level));
      end
      #(0.25);
      if (level < BANKS) shift_clk_bank[level] = 1'b0;
      else shift_clk_top = 1'b0;
      #(2.5);
    end
  endtask

  // Runs before the power-up reset with clk and ring_clk stopped low, since
  // scan_en may change only while every clock is low. The shift clocks
  // clock every register, so the block must be reset afterwards.
  task automatic check_scan_hold();
    clk_enable  = 1'b0;
    ring_enable = 1'b0;
    wait (clk === 1'b0 && ring_clk === 1'b0);
    test_mode = 1'b1;
    #(1.0);
    scan_en = 1'b1;
    #(1.0);
    for (int level = 0; level <= BANKS; level++) shift_pulses(level);
    scan_en = 1'b0;
    #(1.0);
    test_mode = 1'b0;
    scan_in   = '0;
    #(1.0);
    clk_enable  = 1'b1;
    ring_enable = 1'b1;
  endtask

  // ===========================================================================
  // Rate measurement
  // ===========================================================================
  task automatic measure_broadcasts(input int window, output int per_kcycle);
    longint first;
    first = total_broadcasts();
    wait_cycles(window);
    per_kcycle = int'((total_broadcasts() - first) * 1000 / window);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  task automatic test_workload();
    int        per_kcycle;
    longint    spill_first;
    bit [15:0] value;
    init_block();
    fill_all();
    set_units(1'b0);
    pool_all();
    bank_affinity = 1'b1;
    req_mode      = GEN_RANDOM;
    spill_mode    = GEN_RANDOM;
    wait_cycles(500);
    spill_first = spill_answered;
    measure_broadcasts(4000, per_kcycle);
    $display("FIGURE nodes_per_kcycle %0d", per_kcycle);
    $display("INFO spill answers per kcycle %0d", int'((spill_answered - spill_first) * 1000 / 4000));
    for (int b = 0; b < BANKS; b++) $display("INFO bank %0d broadcasts %0d", b, bc_total[b]);
    ring_read(0, 0, value);
    wait_cycles(1000);
    stop_traffic();
    settle();
  endtask

  task automatic test_fill_rate();
    longint first;
    int     sample [$];
    init_block();
    set_units(1'b0);
    for (int round = 0; round < 2; round++)
      for (int n = 0; n < NODES; n++) fill_random(n);
    wait_cycles(200);
    first = fills_accepted;
    wait_cycles(1000);
    $display("FIGURE fills_per_kcycle %0d", int'(fills_accepted - first));
    settle(3000);
    // Read back a sample, then fill and read together
    for (int i = 0; i < 256; i++) request_at(i % UNITS, (i * 389 + seed) % NODES, 0);
    settle();
    pool_all();
    req_mode     = GEN_RANDOM;
    req_percent  = 50;
    fill_pool    = req_pool;
    fill_mode    = GEN_RANDOM;
    fill_percent = 100;
    wait_cycles(2000);
    stop_traffic();
    settle();
    distinct_nodes(128, sample);
    foreach (sample[i]) request_at(i % UNITS, sample[i], 0);
    settle();
  endtask

  task automatic test_latency();
    int     request_worst = 0;
    int     request_best  = 1000;
    int     pop_worst     = 0;
    int     pop_best      = 1000;
    int     push_worst    = 0;
    longint start;
    init_block();
    fill_all();
    set_units(1'b1);
    log_on = 1'b1;
    for (int i = 0; i < 16; i++) begin
      int port;
      int node;
      answer_t answer;
      port = (i * 7) % UNITS;
      node = node_in_bank(i % BANKS);
      answer_log.delete();
      request_at(port, node, cycle + 3);
      settle();
      if (answer_log.size() != 1) begin
        fail($sformatf("latency request %0d: %0d answers", i, answer_log.size()));
        continue;
      end
      answer = answer_log[0];
      if (answer.seen - 1 - answer.accepted > request_worst) request_worst = int'(answer.seen - 1 - answer.accepted);
      if (answer.seen - 1 - answer.accepted < request_best) request_best = int'(answer.seen - 1 - answer.accepted);
    end
    for (int u = 0; u < UNITS; u++) begin
      spill_log.delete();
      spill_at(u, 1'b0, rng.next(), cycle + 3);
      settle();
      spill_at(u, 1'b1, 32'h0, cycle + 3);
      settle();
      if (spill_log.size() != 2) begin
        fail($sformatf("latency spill unit %0d: %0d answers", u, spill_log.size()));
        continue;
      end
      if (spill_log[0].seen - 1 - spill_log[0].accepted > push_worst)
        push_worst = int'(spill_log[0].seen - 1 - spill_log[0].accepted);
      if (spill_log[1].seen - 1 - spill_log[1].accepted > pop_worst)
        pop_worst = int'(spill_log[1].seen - 1 - spill_log[1].accepted);
      if (spill_log[1].seen - 1 - spill_log[1].accepted < pop_best)
        pop_best = int'(spill_log[1].seen - 1 - spill_log[1].accepted);
    end
    $display("FIGURE request_latency_cycles %0d", request_worst);
    $display("FIGURE pop_latency_cycles %0d", pop_worst);
    $display("INFO push latency %0d cycles", push_worst);
    if (request_worst != REQUEST_LATENCY || request_best != REQUEST_LATENCY)
      fail($sformatf("uncontested request latency %0d to %0d, expected %0d", request_best, request_worst, REQUEST_LATENCY));
    if (pop_worst != POP_LATENCY || pop_best != POP_LATENCY)
      fail($sformatf("uncontested pop latency %0d to %0d, expected %0d", pop_best, pop_worst, POP_LATENCY));
    log_on = 1'b0;
  endtask

  // Broadcasts of one node seen since the log was cleared
  function automatic int broadcasts_of(int node, output bit [15:0] masks [$]);
    masks.delete();
    foreach (bc_log[i]) if (bc_log[i].node == node) masks.push_back(bc_log[i].mask);
    return masks.size();
  endfunction

  task automatic test_merge();
    bit [15:0] masks [$];
    init_block();
    fill_all();
    set_units(1'b1);
    log_on = 1'b1;

    // Lanes of one cycle share one entry
    for (int group = 1; group <= 4; group++)
      for (int rep = 0; rep < 4; rep++) begin
        int        node;
        int        first;
        bit [15:0] expected;
        longint    at;
        node     = node_in_bank(rep);
        first    = rng.below(UNITS);
        expected = '0;
        at       = cycle + 4;
        bc_log.delete();
        for (int k = 0; k < group; k++) begin
          int port;
          port = (first + 5 * k) % UNITS;
          request_at(port, node, at);
          expected[unit_of_port[port]] = 1'b1;
        end
        settle();
        if (broadcasts_of(node, masks) != 1 || masks[0] != expected)
          fail($sformatf("%0d lanes for node %0d in one cycle: %0d broadcasts, first mask %04h, expected one with %04h",
                         group, node, masks.size(), masks.size() > 0 ? masks[0] : 16'h0, expected));
      end

    // Second request swept around the broadcast of the first
    for (int rep = 0; rep < 2; rep++)
      for (int offset = -7; offset <= 7; offset++) begin
        int        node;
        int        first_port;
        int        second_port;
        bit [15:0] first_bit;
        bit [15:0] second_bit;
        longint    at;
        node        = node_in_bank(rng.below(BANKS));
        first_port  = rng.below(UNITS);
        second_port = (first_port + 1 + rng.below(UNITS - 1)) % UNITS;
        first_bit   = 16'h1 << unit_of_port[first_port];
        second_bit  = 16'h1 << unit_of_port[second_port];
        at          = cycle + 10;
        bc_log.delete();
        answer_log.delete();
        request_at(first_port, node, at);
        request_at(second_port, node, at + offset);
        settle();
        foreach (answer_log[i])
          if (answer_log[i].accepted != at && answer_log[i].accepted != at + offset)
            fail($sformatf("merge sweep: request accepted at %0d, driven for %0d", answer_log[i].accepted, at));
        void'(broadcasts_of(node, masks));
        if (offset >= -(REQUEST_LATENCY - COMPARE_EDGE) && offset <= REQUEST_LATENCY - COMPARE_EDGE) begin
          if (masks.size() != 1 || masks[0] != (first_bit | second_bit))
            fail($sformatf("second request at offset %0d: %0d broadcasts, expected one joined broadcast", offset, masks.size()));
        end else begin
          if (masks.size() != 2 || (masks[0] | masks[1]) != (first_bit | second_bit) || masks[0] == masks[1])
            fail($sformatf("second request at offset %0d: %0d broadcasts, expected two", offset, masks.size()));
        end
      end

    // All units on one node at once
    for (int rep = 0; rep < 4; rep++) begin
      int     node;
      longint at;
      node = node_in_bank(rep);
      at   = cycle + 4;
      for (int p = 0; p < UNITS; p++) request_at(p, node, at);
      settle();
    end

    // Heavy joining on a few nodes, with fills of other nodes
    log_on = 1'b0;
    req_pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      req_pool.push_back(node_in_bank(b));
      req_pool.push_back(node_in_bank(b));
    end
    req_mode = GEN_RANDOM;
    wait_cycles(2000);
    for (int i = 0; i < 8; i++) req_pool.push_back(rng.below(NODES));
    fill_pool.delete();
    for (int i = 0; i < 64; i++) fill_pool.push_back(rng.below(NODES));
    fill_mode    = GEN_RANDOM;
    fill_percent = 20;
    wait_cycles(2000);
    stop_traffic();
    settle();
  endtask

  // After a reset the table is empty and its reads start at entry 0. A
  // stream of fills to other nodes of the bank holds the reads back while
  // 43 requests for new nodes fill the table from both ends. A gap in the
  // fills lets a few reads through, and eight more requests then land
  // four lanes at a time on the lowest entries and on the one left free.
  task automatic held_table(input int bank, input int gap);
    int     nodes [$];
    longint at;
    settle();
    pulse_clk_reset();
    wait_cycles(20);
    distinct_nodes(55, nodes, bank);
    at = cycle + 4;
    for (int i = 0; i < 40; i++) fill_at(nodes[51 + i % 4], rng.line(), at + i);
    for (int i = 0; i < 40; i++) fill_at(nodes[51 + i % 4], rng.line(), at + 40 + gap + i);
    for (int i = 0; i < 43; i++) request_at(i % UNITS, nodes[i], at + 4);
    for (int i = 43; i < 51; i++) request_at(i % UNITS, nodes[i], at + 60);
    settle();
  endtask

  task automatic test_credits();
    int baseline;
    int recovered;
    int per_kcycle;
    longint first;
    init_block();
    fill_all();
    set_units(1'b0);
    pool_all();
    bank_affinity = 1'b1;
    req_mode      = GEN_RANDOM;
    wait_cycles(500);
    measure_broadcasts(1500, baseline);
    stop_traffic();
    bank_affinity = 1'b0;
    settle();

    // Lockstep on a few nodes of one bank
    set_units(1'b1);
    lockstep_pool.delete();
    for (int i = 0; i < 4; i++) lockstep_pool.push_back(node_in_bank(1));
    req_mode = GEN_LOCKSTEP;
    wait_cycles(1500);
    stop_traffic();
    settle();

    // Far more distinct nodes of one bank than credits
    pool_bank(2, 64);
    req_mode = GEN_RANDOM;
    wait_cycles(300);
    first = bc_total[2];
    wait_cycles(2500);
    per_kcycle = int'((bc_total[2] - first) * 1000 / 2500);
    $display("INFO bank 2 alone: %0d broadcasts per kcycle", per_kcycle);
    if (per_kcycle < 900) fail($sformatf("bank 2 with a full table broadcasts %0d per kcycle", per_kcycle));

    // Many nodes of one bank and a few of another, then everything
    pool_bank(0, 40);
    for (int i = 0; i < 3; i++) req_pool.push_back(node_in_bank(3));
    wait_cycles(1500);
    stop_traffic();
    settle();

    // Table filled while fills hold the reads back, then a gap in the fills
    // of a few reads, which frees the lowest entries, and more requests
    for (int gap = 2; gap <= 13; gap++) held_table(gap % BANKS, gap);
    settle();

    set_units(1'b0);
    pool_all();
    bank_affinity = 1'b1;
    req_mode      = GEN_RANDOM;
    wait_cycles(500);
    measure_broadcasts(1500, recovered);
    $display("INFO broadcasts per kcycle before %0d, after %0d", baseline, recovered);
    if (recovered * 100 < baseline * 99)
      fail($sformatf("throughput does not recover: %0d per kcycle before, %0d after", baseline, recovered));
    stop_traffic();
    settle();
  endtask

  task automatic test_fill_order();
    init_block();
    fill_all();
    set_units(1'b1);
    for (int variant = 0; variant < 3; variant++)
      for (int offset = -12; offset <= 12; offset++) begin
        int         node;
        int         bank;
        int         port;
        longint     at;
        bit [511:0] line;
        int         others [$];
        node = rng.below(NODES);
        bank = model.bank_of(node);
        port = rng.below(UNITS);
        at   = cycle + 20;
        line = rng.line();
        fill_at(node, line, at);
        request_at(port, node, at + offset);
        if (variant >= 1) begin
          // Other units keep the bank's read scheduler busy
          distinct_nodes(18, others, bank);
          for (int k = 1; k <= 3; k++)
            for (int i = 0; i < 6; i++)
              if (others[6*(k-1)+i] != node) request_at((port + k) % UNITS, others[6*(k-1)+i], at - 8 + 3 * i);
        end
        if (variant == 2) begin
          // More units join across the fill, and a second fill follows
          fill_at(node, rng.line(), at + 1);
          for (int k = 4; k < 10; k++) request_at((port + k) % UNITS, node, at + offset - 3 + k);
        end
        settle();
      end
    // Fills and requests of the same few nodes at random
    req_pool.delete();
    for (int i = 0; i < 6; i++) req_pool.push_back(rng.below(NODES));
    fill_pool = req_pool;
    req_mode     = GEN_RANDOM;
    req_percent  = 60;
    fill_mode    = GEN_RANDOM;
    fill_percent = 30;
    wait_cycles(3000);
    stop_traffic();
    settle();
  endtask

  task automatic test_spill();
    longint at;
    longint first;
    int     errors_seen;
    init_block();
    log_on = 1'b1;

    // Every stack to full and one more, then empty and one more
    at = cycle + 4;
    for (int u = 0; u < UNITS; u++) begin
      for (int i = 0; i <= SPILL_DEPTH; i++) spill_at(u, 1'b0, rng.next(), at);
      for (int i = 0; i <= SPILL_DEPTH; i++) spill_at(u, 1'b1, 32'h0, at);
    end
    settle();
    errors_seen = 0;
    foreach (spill_log[i]) errors_seen += spill_log[i].rerror;
    if (errors_seen != 2 * UNITS) fail($sformatf("%0d spill errors, expected %0d", errors_seen, 2 * UNITS));

    // Push then pop back to back, one unit of each SRAM at a time
    for (int slot = 0; slot < 4; slot++) begin
      spill_log.delete();
      at = cycle + 4;
      for (int s = 0; s < 4; s++) begin
        spill_at(4 * s + slot, 1'b0, rng.next(), at);
        spill_at(4 * s + slot, 1'b1, 32'h0, at + 1);
      end
      settle();
      foreach (spill_log[i])
        if (spill_log[i].accepted != at + spill_log[i].pop)
          fail($sformatf("unit %0d back-to-back command accepted at %0d", spill_log[i].unit, spill_log[i].accepted));
    end

    // The four units of one SRAM in the same cycles
    for (int s = 0; s < 4; s++) begin
      at = cycle + 4;
      first = spill_answered;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 40; i++) spill_at(4 * s + k, rng.chance(40), rng.next(), at);
      settle();
      if (cycle - at > 160 + 40) fail($sformatf("SRAM %0d took %0d cycles for 160 commands", s, cycle - at));
    end

    // Random commands at full rate
    log_on     = 1'b0;
    spill_mode = GEN_RANDOM;
    wait_cycles(3000);
    spill_percent = 30;
    wait_cycles(1000);
    stop_traffic();
    settle();
  endtask

  function automatic void check_ecc_total(int bank, longint captured, longint reads);
    $display("INFO bank %0d: %0d correctable reads, %0d captured", bank, reads, captured);
    if (captured != reads)
      fail($sformatf("bank %0d: captured corrected reads add up to %0d, expected %0d", bank, captured, reads));
  endfunction

  task automatic test_ecc();
    int        bank;
    int        other;
    int        corrected;
    int        uncorrectable;
    int        nodes [$];
    bit [15:0] value;
    longint    reads_before [BANKS];
    longint    total [BANKS];
    longint    unc_before;
    init_block();
    fill_all();
    set_units(1'b1);
    bank  = seed % BANKS;
    other = (bank + 2) % BANKS;
    for (int b = 0; b < BANKS; b++) begin
      capture_counters(b, corrected, uncorrectable);
      if (corrected != 0 || uncorrectable != 0)
        fail($sformatf("bank %0d counters %0d and %0d after clean fills", b, corrected, uncorrectable));
    end
    model.clear_tally();

    for (int injection = 1; injection <= 3; injection++) begin
      ring_write_wait(bank + 1, 2, 16'(injection));
      ring_read(bank + 1, 2, value);
      distinct_nodes(12, nodes, bank);
      foreach (nodes[i]) fill_random(nodes[i]);
      settle();
      ring_write_wait(bank + 1, 2, 16'h0);
      for (int rep = 0; rep < 3; rep++) begin
        foreach (nodes[i]) request_at((i + rep) % UNITS, nodes[i], cycle + 2 + i);
        settle();
      end
      capture_counters(bank, corrected, uncorrectable);
      if (corrected != model.tally[bank][CORRECTED] || uncorrectable != model.tally[bank][UNCORRECTABLE])
        fail($sformatf("ERR_INJECT %0d: counters %0d and %0d, expected %0d and %0d", injection, corrected,
                       uncorrectable, model.tally[bank][CORRECTED], model.tally[bank][UNCORRECTABLE]));
      if (model.tally[bank][injection == 3 ? UNCORRECTABLE : CORRECTED] == 0)
        fail($sformatf("ERR_INJECT %0d: no read of an injected line seen", injection));
      model.tally[bank][CORRECTED]     = 0;
      model.tally[bank][UNCORRECTABLE] = 0;
    end
    capture_counters(other, corrected, uncorrectable);
    if (corrected != 0 || uncorrectable != 0)
      fail($sformatf("bank %0d counts %0d and %0d without injection", other, corrected, uncorrectable));

    // Counter saturation, with one read per bank and cycle
    // Bank other holds uncorrectable lines and the rest correctable ones.
    // No bank is captured for more than 65,535 reads.
    for (int b = 0; b < BANKS; b++) ring_write(b + 1, 2, (b == other) ? 16'h3 : 16'h1);
    for (int b = 0; b < BANKS; b++) wait_transfer(b + 1);
    fill_all();
    for (int b = 0; b < BANKS; b++) ring_write(b + 1, 2, 16'h0);
    for (int b = 0; b < BANKS; b++) wait_transfer(b + 1);
    wait_ring(2);
    for (int b = 0; b < BANKS; b++) begin
      capture_counters(b, corrected, uncorrectable);
      reads_before[b] = ecc_reads[b][CORRECTED];
      total[b]        = 0;
    end
    unc_before = ecc_reads[other][UNCORRECTABLE];

    pool_all();
    bank_affinity = 1'b1;
    req_mode      = GEN_RANDOM;
    while (ecc_reads[other][UNCORRECTABLE] - unc_before < SATURATE_READS) wait_ring(20);
    for (int b = 0; b < BANKS; b++)
      while (b != other && ecc_reads[b][CORRECTED] - reads_before[b] < SATURATE_READS) wait_ring(20);
    stop_traffic();
    settle();
    for (int b = 0; b < BANKS; b++)
      if (b == other)
        $display("INFO bank %0d: %0d uncorrectable reads between two captures", b, ecc_reads[b][UNCORRECTABLE] - unc_before);
      else
        $display("INFO bank %0d: %0d correctable reads between two captures", b, ecc_reads[b][CORRECTED] - reads_before[b]);
    for (int b = 0; b < BANKS; b++) begin
      capture_counters(b, corrected, uncorrectable);
      if (b == other) begin
        if (corrected != 0 || uncorrectable != 16'hFFFF)
          fail($sformatf("bank %0d counters %04h and %04h, expected 0000 and FFFF", b, corrected, uncorrectable));
      end else begin
        if (corrected != 16'hFFFF || uncorrectable != 0)
          fail($sformatf("bank %0d counters %04h and %04h, expected FFFF and 0000", b, corrected, uncorrectable));
      end
    end

    // Captures during reads in every bank
    ring_write_wait(other + 1, 2, 16'h1);
    for (int n = 0; n < NODES; n++) if (model.bank_of(n) == other) fill_random(n);
    settle();
    ring_write_wait(other + 1, 2, 16'h0);
    for (int b = 0; b < BANKS; b++) begin
      capture_counters(b, corrected, uncorrectable);
      reads_before[b] = ecc_reads[b][CORRECTED];
      total[b]        = 0;
    end
    req_mode = GEN_RANDOM;
    wait_cycles(100);
    repeat (4)
      for (int b = 0; b < BANKS; b++) begin
        capture_counters(b, corrected, uncorrectable);
        total[b] += corrected;
        if (uncorrectable != 0) fail($sformatf("bank %0d: %0d uncorrectable reads counted", b, uncorrectable));
      end
    stop_traffic();
    settle();
    for (int b = 0; b < BANKS; b++) begin
      capture_counters(b, corrected, uncorrectable);
      total[b] += corrected;
      check_ecc_total(b, total[b], ecc_reads[b][CORRECTED] - reads_before[b]);
    end
  endtask

  task automatic probe_hash(int count);
    int nodes [$];
    distinct_nodes(count, nodes);
    foreach (nodes[i]) fill_random(nodes[i]);
    settle();
    foreach (nodes[i]) request_at(i % UNITS, nodes[i], cycle + 2);
    settle();
  endtask

  // Writes a read-write register and reads it back in a stream of frames
  // that starts gap ring edges after the write and runs past the
  // acknowledge. Every read must return the written value, also in the
  // cycles in which the clk side's answer arrives.
  task automatic read_back_stream(input int node, input bit [15:0] value, input int gap);
    bit [63:0] bytes;
    bit [63:0] expect_bytes;
    longint    land;
    int        address;
    int        ids [$];
    int        id;
    int        count;
    address = (node == 0) ? 1 : 2;
    bytes   = frame_bytes(1'b1, node, address, value);
    ring.launch(3, bytes, bytes, '1, MUST_APPEAR, 1, id);
    ids.push_back(id);
    land = ring.start_edge(id) + 2 + ring_position(node);
    model.ring_write(node, address, value, WRITE_ACCEPTED);
    transfers[node]++;
    pend_certain_until[node]   = land;
    pend_uncertain_until[node] = land + PEND_WINDOW;
    bytes        = frame_bytes(1'b0, node, address, 16'h0);
    expect_bytes = frame_bytes(1'b0, node, address, value);
    for (int i = 0; i < 4; i++) begin
      ring.launch(3, bytes, expect_bytes, '1, MUST_APPEAR, (i == 0) ? gap : 1, id);
      ids.push_back(id);
    end
    foreach (ids[i]) ring.collect(ids[i], bytes, count);
    wait_transfer(node);
    wait_ring(2);
  endtask

  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] first;
    bit [15:0] second;
    longint    landing;
    init_block();
    set_units(1'b1);

    // Identification, unknown registers, read-only registers, foreign nodes
    for (int node = 0; node < RING_NODES; node++) begin
      ring_read(node, 0, value);
      ring_read(node, 3, value);
      for (int address = (node == 0) ? 4 : 6; address < 16; address += 3) begin
        ring_write(node, address, 16'(rng.next()));
        ring_read(node, address, value);
      end
      ring_write(node, 0, 16'hFFFF);
      ring_read(node, 0, value);
    end
    for (int node = 5; node < 8; node++) begin
      ring_read(node, rng.below(16), value);
      ring_write(node, 1, 16'(rng.next()));
    end
    for (int node = 0; node < RING_NODES; node++)
      ring_frame(1'b0, node, 0, 16'h0, value, landing, MUST_APPEAR, 1, 1 + rng.below(3));
    ring_frame(1'b0, 2, 2, 16'h0, value, landing, MUST_APPEAR, 3, 2);

    // Hash programming, checked by the broadcasting bank
    for (int rep = 0; rep < 3; rep++) begin
      ring_write_wait(0, 1, 16'(rng.next()));
      ring_read(0, 1, value);
      probe_hash(96);
    end

    // With clk stopped the acknowledge cannot return, so the transfer stays
    // pending and a second write is ignored.
    first  = 16'(rng.next());
    second = ~first;
    stop_clk();
    ring_write(0, 1, first);
    ring_read(0, 3, value);
    ring_write(0, 1, second);
    ring_read(0, 1, value);
    ring_write(2, 2, 16'h1);
    ring_read(2, 3, value);
    ring_write(2, 2, 16'h2);
    ring_read(2, 2, value);
    wait_ring(6);
    start_clk();
    wait_transfer(0);
    wait_transfer(2);
    ring_read(0, 1, value);
    ring_read(2, 2, value);
    probe_hash(96);
    ring_write_wait(2, 2, 16'h0);

    // Read-write registers read back in every ring cycle around the
    // acknowledge, with a value that differs from the last two answers
    for (int node = 0; node < RING_NODES; node++)
      for (int gap = 1; gap <= 4; gap++)
        read_back_stream(node, (node == 0) ? 16'(rng.next()) : 16'(1 + gap % 3), gap);
    for (int node = 1; node < RING_NODES; node++) ring_write_wait(node, 2, 16'h0);

    // Ring traffic during full request and spill traffic
    ring_write_wait(0, 1, 16'h0);
    fill_all();
    for (int b = 0; b < BANKS; b++) begin
      int corrected;
      int uncorrectable;
      capture_counters(b, corrected, uncorrectable);
    end
    pool_all();
    req_mode   = GEN_RANDOM;
    spill_mode = GEN_RANDOM;
    for (int i = 0; i < 30; i++) begin
      int node;
      node = rng.below(RING_NODES);
      case (rng.below(5))
        0: ring_read(node, 0, value);
        1: ring_read(node, 3, value);
        2: ring_read(node, 1 + rng.below(15), value);
        3: if (node > 0) ring_write_wait(node, 2, 16'h0); else ring_read(node, 1, value);
        default: ring_write(node, 6 + rng.below(10), 16'(rng.next()));
      endcase
    end
    for (int b = 0; b < BANKS; b++) begin
      int corrected;
      int uncorrectable;
      capture_counters(b, corrected, uncorrectable);
      if (uncorrectable != 0 || corrected != 0)
        fail($sformatf("bank %0d counts %0d and %0d without injection", b, corrected, uncorrectable));
    end
    stop_traffic();
    settle();
  endtask

  // A stuck bit line in the SRAMs whose instance path holds both parts
  function automatic void plant_fault(string level, string macro, int bit_index, bit value);
    fakeram_faults::faults.push_back('{level, macro, bit_index, value});
    fakeram_faults::revision++;
  endfunction

  function automatic void clear_faults();
    fakeram_faults::faults.delete();
    fakeram_faults::revision++;
  endfunction

  function automatic void expect_bist(bit [4:0] failing [RING_NODES]);
    bist_failed  = bist_failing;
    bist_failing = failing;
  endfunction

  // Starts the BIST over the ring and polls every node until it is done.
  // Ports must shut soon after the transfer and stay shut while any engine
  // is busy.
  task automatic run_bist();
    bit [15:0] value;
    bit        done [RING_NODES];
    bit        all_done;
    longint    busy_seen;
    longint    start;
    fill_mode        = GEN_OFF;
    start            = cycle;
    bist_close_edge  = start + 150;
    bist_watch       = 1'b1;
    bist_wiped       = 1'b0;
    bist_reopen_edge = -1;
    bist_phase       = BIST_RUNNING;
    ring_write(0, 2, 16'h1);
    spill_mode = GEN_OFF;

    busy_seen = -1;
    foreach (done[k]) done[k] = 1'b0;
    all_done = 1'b0;
    while (!all_done) begin
      if (cycle - start > 400000) begin
        fail("BIST does not finish");
        break;
      end
      wait_ring(20);
      all_done = 1'b1;
      for (int node = 0; node < RING_NODES; node++) begin
        if (done[node]) continue;
        ring_read(node, 3, value);
        if (value[1]) busy_seen = cycle;
        if (value[2] && !value[1]) begin
          done[node] = 1'b1;
          if (cycle - start < BIST_MIN_CYCLES)
            fail($sformatf("node %0d BIST done after %0d clk cycles, a full March C- takes %0d", node,
                           cycle - start, BIST_MIN_CYCLES));
        end else begin
          all_done = 1'b0;
        end
      end
    end
    $display("INFO BIST took about %0d clk cycles", cycle - start);
    if (busy_seen < 0) fail("BIST busy never seen");
    if (bist_reopen_edge < 0) begin
      wait_cycles(50);
      if (bist_reopen_edge < 0 && any_ready()) bist_reopen_edge = cycle;
      if (bist_reopen_edge < 0) fail("ports stay shut after BIST");
    end
    if (bist_reopen_edge >= 0 && bist_reopen_edge < busy_seen - 150)
      fail($sformatf("a port opened at %0d, BIST still busy at %0d", bist_reopen_edge, busy_seen));
    bist_watch = 1'b0;
    bist_phase = BIST_FINISHED;
    for (int node = 0; node < RING_NODES; node++) ring_read(node, 3, value);
  endtask

  task automatic test_mbist();
    bit [15:0] value;
    int        per_kcycle;
    check_scan_hold();
    init_block();
    fill_all();
    set_units(1'b0);
    for (int node = 0; node < RING_NODES; node++) ring_read(node, 3, value);

    // First run under full traffic
    pool_all();
    fill_pool    = req_pool;
    req_mode     = GEN_RANDOM;
    spill_mode   = GEN_RANDOM;
    fill_mode    = GEN_RANDOM;
    fill_percent = 20;
    wait_cycles(600);
    run_bist();

    // Empty stacks, refill, and normal operation again
    stop_traffic();
    settle();
    for (int u = 0; u < UNITS; u++) spill_at(u, 1'b1, 32'h0, 0);
    settle();
    fill_all();
    pool_all();
    bank_affinity = 1'b1;
    req_mode      = GEN_RANDOM;
    spill_mode    = GEN_RANDOM;
    wait_cycles(300);
    measure_broadcasts(1000, per_kcycle);
    $display("INFO broadcasts per kcycle after BIST %0d", per_kcycle);
    if (per_kcycle < 3950) fail($sformatf("only %0d broadcasts per kcycle after BIST", per_kcycle));
    stop_traffic();
    settle();

    // Second run from an idle block, which must clear done while busy,
    // with a stuck bit line planted in one SRAM of each level. Every node
    // must report its own SRAM alone.
    for (int u = 0; u < UNITS; u++) spill_at(u, 1'b0, rng.next(), 0);
    settle();
    plant_fault("g_spill[2]", "u_macro", 17, 1'b1);
    plant_fault("u_bank0", "g_data[3]", 0, 1'b0);
    plant_fault("u_bank1", "u_check", 35, 1'b1);
    plant_fault("u_bank2", "g_data[0]", 96, 1'b0);
    plant_fault("u_bank3", "g_data[1]", 127, 1'b1);
    expect_bist('{5'b00100, 5'b01000, 5'b10000, 5'b00001, 5'b00010});
    run_bist();
    settle();
    clear_faults();

    // Third run without faults, which must clear every result
    expect_bist('{default: '0});
    run_bist();
    settle();
    for (int u = 0; u < UNITS; u++) spill_at(u, 1'b1, 32'h0, 0);
    probe_hash(64);
  endtask

  task automatic test_reset_clk();
    bit [15:0] hash;
    bit [15:0] value;
    bit [15:0] injected;
    int        sample [$];
    int        bank;
    int        dropped;
    int        taken;
    init_block();
    set_units(1'b1);
    hash = 16'(rng.next()) | 16'h0101;
    ring_write_wait(0, 1, hash);
    fill_all();
    pool_all();
    fill_pool    = req_pool;
    req_mode     = GEN_RANDOM;
    spill_mode   = GEN_RANDOM;
    fill_mode    = GEN_RANDOM;
    fill_percent = 10;
    for (int rep = 0; rep < 4; rep++) begin
      wait_cycles(300 + rng.below(400));
      fork
        pulse_clk_reset();
        begin
          ring_read(0, 0, value);
          ring_read(0, 1, value);
          ring_read(3, 0, value);
        end
      join
      wait_cycles(200);
    end
    stop_traffic();
    settle();
    ring_read(0, 1, value);
    for (int node = 0; node < RING_NODES; node++) ring_read(node, 0, value);
    distinct_nodes(192, sample);
    foreach (sample[i]) request_at(i % UNITS, sample[i], 0);
    settle();

    // ERR_INJECT write hit by rst_n alone, in each bank
    // The read-back must give the injection in force, which a line filled
    // afterwards shows in the corrected count of one read.
    for (int index = 0; index < BANKS; index++) begin
      bank    = (seed + index) % BANKS;
      dropped = 0;
      taken   = 0;
      ring_write_wait(bank + 1, 2, 16'h0);

      // Every clk cycle around the point where the clk side takes the
      // write, then sparser up to the acknowledge in the first bank
      for (int offset = 0; offset < ((index == 0) ? 40 : 8); offset += (offset < 8) ? 1 : 6) begin
        bit [63:0] bytes;
        longint    land;
        int        id;
        int        count;
        int        node;
        bytes = frame_bytes(1'b1, bank + 1, 2, 16'h1);
        ring.launch(3, bytes, bytes, '1, MUST_APPEAR, 1, id);
        land = ring.start_edge(id) + 2 + ring_position(bank + 1);
        // The model accepts either value back, and the counter decides
        model.ring_write(bank + 1, 2, 16'h1, WRITE_UNCERTAIN);
        transfers[bank + 1]++;
        pend_certain_until[bank + 1]   = land;
        pend_uncertain_until[bank + 1] = land + PEND_WINDOW;
        while (ring.edge_count < land) @(negedge ring_clk);
        wait_cycles(offset);
        pulse_clk_reset();
        ring.collect(id, bytes, count);
        wait_transfer(bank + 1);
        wait_ring(2);
        ring_read(bank + 1, 2, injected);
        model.inject[bank] = injected[1:0];

        node = node_in_bank(bank);
        fill_random(node);
        settle();
        request_at(offset % UNITS, node, cycle + 2);
        settle();
        ring_write_wait(bank + 1, 1, 16'h1);
        ring_read(bank + 1, 4, value);
        if (value != ((injected == 16'h1) ? 16'h1 : 16'h0))
          fail($sformatf("bank %0d, rst_n %0d clk cycles into an ERR_INJECT transfer: reads %04h, one read counted %0d corrected",
                         bank, offset, injected, value));
        if (trace) $display("TRACE ERR_INJECT write, rst_n %0d clk cycles after it lands: reads %04h, %0d corrected",
                            offset, injected, value);
        if (value != 16'h0) taken++;
        else dropped++;
        if (injected != 16'h0 || value != 16'h0) ring_write_wait(bank + 1, 2, 16'h0);
      end
      if (dropped == 0 || taken == 0)
        fail($sformatf("bank %0d ERR_INJECT writes under rst_n: %0d dropped and %0d taken, both expected", bank,
                       dropped, taken));
      $display("INFO bank %0d ERR_INJECT writes under rst_n: %0d dropped, %0d taken", bank, dropped, taken);
    end
  endtask

  // A transfer write hit by a ring reset the given number of edges after
  // it lands, then the frame after the release
  task automatic ring_reset_during(input int node, input int address, input bit [15:0] value, input int offset);
    bit [15:0] data;
    bit [63:0] bytes;
    longint    landing;
    longint    land;
    int        id;
    int        count;
    bytes = frame_bytes(1'b1, node, address, value);
    ring.launch(3, bytes, bytes, '1, MAY_DROP, 1, id);
    land = ring.start_edge(id) + 2 + ring_position(node);
    model.ring_write(node, address, value, WRITE_ACCEPTED);
    transfers[node]++;
    pend_certain_until[node]   = land;
    pend_uncertain_until[node] = land + PEND_WINDOW;
    while (ring.edge_count < land + offset) @(negedge ring_clk);
    ring_reset_begin();
    wait_ring(8);
    ring_reset_end(1'b0);
    // The first frame after the release is dropped whole
    ring.launch(3, frame_bytes(1'b0, 0, 0, 16'h0), '0, '0, MUST_DROP, -1, id);
    ring.collect(id, bytes, count);
    ring_read(0, 0, data);
  endtask

  task automatic test_reset_ring();
    bit [15:0] value;
    bit [15:0] old_hash;
    bit [15:0] new_hash;
    int        bank;
    int        probe;
    int        corrected;
    int        uncorrectable;
    init_block();
    set_units(1'b1);
    fill_all();

    // HASH_MASK transfer hit by a ring reset in each of its cycles
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset < 6; offset++) begin
        if (transfers[0] % 2 != parity) ring_write_wait(0, 1, model.ring_rw[0]);
        new_hash = 16'(rng.next());
        ring_reset_during(0, 1, new_hash, offset);
        ring_read(0, 1, value);
        if (value != new_hash) fail($sformatf("HASH_MASK reads %04h after a ring reset, written %04h", value, new_hash));
        wait_transfer(0);
        probe_hash(24);
      end
    ring_write_wait(0, 1, 16'h0);
    fill_all();

    // Counter capture hit by a ring reset in each of its cycles
    bank  = seed % BANKS;
    probe = node_in_bank(bank);
    ring_write_wait(bank + 1, 2, 16'h1);
    fill_random(probe);
    settle();
    ring_write_wait(bank + 1, 2, 16'h0);
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset < 6; offset++) begin
        int reads;
        capture_counters(bank, corrected, uncorrectable);
        if (transfers[bank + 1] % 2 != parity) ring_write_wait(bank + 1, 2, 16'h0);
        reads = 3 + offset + 2 * parity;
        for (int i = 0; i < reads; i++) begin
          request_at(i % UNITS, probe, cycle + 2);
          settle();
        end
        ring_reset_during(bank + 1, 1, 16'h1, offset);
        wait_transfer(bank + 1);
        wait_ring(2);
        ring_read(bank + 1, 4, value);
        if (value != reads) fail($sformatf("capture hit by a ring reset at offset %0d holds %0d, expected %0d", offset, value, reads));
        ring_read(bank + 1, 5, value);
        if (value != 0) fail($sformatf("%0d uncorrectable reads captured", value));
      end

    // ERR_INJECT write hit by a ring reset in each of its cycles, read back
    // and checked by a line written after it
    for (int offset = 0; offset < 6; offset++) begin
      int node;
      ring_reset_during(bank + 1, 2, 16'(1 + offset % 3), offset);
      wait_transfer(bank + 1);
      wait_ring(2);
      ring_read(bank + 1, 2, value);
      node = node_in_bank(bank);
      fill_random(node);
      settle();
      request_at(offset, node, cycle + 2);
      settle();
      ring_write_wait(bank + 1, 2, 16'h0);
    end

    // rst_n alone in each cycle of a HASH_MASK transfer
    for (int offset = 0; offset < 48; offset += 3) begin
      bit [63:0] bytes;
      longint    land;
      int        id;
      int        count;
      settle();
      old_hash = model.hash;
      new_hash = 16'(rng.next());
      bytes = frame_bytes(1'b1, 0, 1, new_hash);
      ring.launch(3, bytes, bytes, '1, MUST_APPEAR, 1, id);
      land = ring.start_edge(id) + 2;
      model.ring_write(0, 1, new_hash, WRITE_ACCEPTED);
      transfers[0]++;
      pend_certain_until[0]   = land;
      pend_uncertain_until[0] = land + PEND_WINDOW;
      while (ring.edge_count < land) @(negedge ring_clk);
      wait_cycles(offset);
      pulse_clk_reset();
      if (offset < 12) model.hash_either(new_hash, old_hash);
      ring.collect(id, bytes, count);
      wait_cycles(8);
      wait_transfer(0);
      ring_read(0, 1, value);
      probe_hash(16);
      // Nothing replayed: a later write takes over for good
      new_hash = 16'(rng.next());
      ring_write_wait(0, 1, new_hash);
      wait_cycles(40);
      probe_hash(16);
    end

    // Both resets together from a busy state
    ring_write_wait(0, 1, 16'(rng.next()));
    fill_all();
    pool_all();
    fill_pool    = req_pool;
    req_mode     = GEN_RANDOM;
    spill_mode   = GEN_RANDOM;
    fill_mode    = GEN_RANDOM;
    fill_percent = 10;
    wait_cycles(200 + rng.below(500));
    @(negedge ring_clk);
    #(rng.below(9000) * 0.001);
    rst_n         = 1'b0;
    rst_active    = 1'b1;
    rst_fall_edge = cycle;
    rst_purge_due = 1'b1;
    ring_reset_begin();
    wait_ring(8);
    #(0.3);
    rst_n         = 1'b1;
    rst_active    = 1'b0;
    rst_rise_edge = cycle;
    ring_reset_end(1'b1);
    model.power_up();
    model.invalidate_all();
    withdraw_requests = 1'b1;
    bist_phase = BIST_NONE;
    wait_ring(2);
    ring_read(0, 1, value);
    for (int k = 1; k < RING_NODES; k++) ring_read(k, 2, value);
    for (int k = 0; k < RING_NODES; k++) ring_read(k, 3, value);
    wait_cycles(100);
    stop_traffic();
    settle();
    fill_all();
    req_mode   = GEN_RANDOM;
    spill_mode = GEN_RANDOM;
    wait_cycles(1000);
    stop_traffic();
    settle();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  task automatic end_run();
    int total;
    total = errors + ring.errors;
    $display("INFO %s seed %0d: %0d clk cycles, %0d requests, %0d answered, %0d spill commands, %0d fills, %0d ring frames",
             test_name, seed, cycle, req_accepted, req_answered, spill_accepted, fills_accepted, ring.frames);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", total);
    end
    $finish;
  endtask

  bit options_ready = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    trace = $test$plusargs("trace");
    ring_offset_ns = 2.037 + 0.731 * real'(seed % 11);
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    set_units(1'b0);
    foreach (bc_total[b]) bc_total[b] = 0;
    foreach (ecc_reads[b, k]) ecc_reads[b][k] = 0;
    options_ready = 1'b1;
    $display("INFO test %s seed %0d clk period %0.3f ns ring offset %0.3f ns", test_name, seed, period_ns, ring_offset_ns);
    if (!(test_name inside {"workload", "fill_rate", "latency", "merge", "credits", "fill_order", "spill", "ecc",
                            "ring", "mbist", "reset_clk", "reset_ring"})) begin
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
  end

  // One process per test keeps each elaborated process small
  initial begin wait (options_ready); if (test_name == "workload")   begin test_workload();   end_run(); end end
  initial begin wait (options_ready); if (test_name == "fill_rate")  begin test_fill_rate();  end_run(); end end
  initial begin wait (options_ready); if (test_name == "latency")    begin test_latency();    end_run(); end end
  initial begin wait (options_ready); if (test_name == "merge")      begin test_merge();      end_run(); end end
  initial begin wait (options_ready); if (test_name == "credits")    begin test_credits();    end_run(); end end
  initial begin wait (options_ready); if (test_name == "fill_order") begin test_fill_order(); end_run(); end end
  initial begin wait (options_ready); if (test_name == "spill")      begin test_spill();      end_run(); end end
  initial begin wait (options_ready); if (test_name == "ecc")        begin test_ecc();        end_run(); end end
  initial begin wait (options_ready); if (test_name == "ring")       begin test_ring();       end_run(); end end
  initial begin wait (options_ready); if (test_name == "mbist")      begin test_mbist();      end_run(); end end
  initial begin wait (options_ready); if (test_name == "reset_clk")  begin test_reset_clk();  end_run(); end end
  initial begin wait (options_ready); if (test_name == "reset_ring") begin test_reset_ring(); end_run(); end end

  // Clocks
  always begin
    wait (options_ready);
    #(period_ns / 2.0);
    if (clk_enable || clk) clk = ~clk;
  end

  initial begin
    wait (options_ready);
    #(ring_offset_ns);
    forever #5.0 if (ring_enable || ring_clk) ring_clk = ~ring_clk;
  end

  // Watchdog and error limit
  initial begin
    wait (options_ready);
    #((test_name == "mbist") ? 600000.0 : 200000.0);
    fail("watchdog: run does not finish");
    end_run();
  end

  always @(abort_run) begin
    $display("INFO too many errors, run stopped");
    end_run();
  end

endmodule
