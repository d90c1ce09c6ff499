// =============================================================================
// nmc_bank_tb.sv : self-checking testbench of one bank at its ports
// =============================================================================
`timescale 1ns/1ps

module nmc_bank_tb;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================
  localparam int LANES         = 4;
  localparam int UNITS         = 16;
  localparam int ADDRESSES     = 256;
  localparam int CREDITS       = 44;
  localparam int MAX_CREDIT    = 5;

  localparam int ANSWER_EDGES  = 5;      // lane register (edge 3) to broadcast (edge 8)
  localparam int CREDIT_EDGES  = 1;      // lane register to lane_credit (edge 4)
  localparam int REQ_TIMEOUT   = 600;
  localparam int RESET_SETTLE  = 4;      // clk edges from rst_n low to a quiet bank
  localparam int READY_WITHIN  = 8;      // clk edges from rst_n high to fill_ready
  localparam int BIST_CYCLES   = 5120;   // March C-, two backgrounds, 256 words
  localparam int BIST_TIMEOUT  = 8000;
  localparam int MAX_REPORTS   = 30;

  localparam int REG_ID            = 0;
  localparam int REG_CONTROL       = 1;
  localparam int REG_ERR_INJECT    = 2;
  localparam int REG_STATUS        = 3;
  localparam int REG_CORRECTED     = 4;
  localparam int REG_UNCORRECTABLE = 5;

  localparam int CLEAN         = 0;
  localparam int CORRECTED     = 1;
  localparam int UNCORRECTABLE = 2;

  localparam int MUST_APPEAR   = 0;
  localparam int MUST_DROP     = 2;

  // ===========================================================================
  // Options and clocks
  // ===========================================================================
  string       test_name;
  int unsigned seed;
  int          bank;
  real         period_ns;
  real         ring_offset_ns;
  bit          options_ready = 1'b0;

  logic        clk      = 1'b0;
  logic        ring_clk = 1'b0;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [1:0]   bank_id       = '0;
  logic [3:0]   lane_valid    = '0;
  logic [39:0]  lane_node     = '0;
  logic [15:0]  lane_unit     = '0;
  logic [2:0]   lane_credit;
  logic         bc_valid;
  logic [9:0]   bc_node;
  logic [15:0]  bc_mask;
  logic [511:0] bc_data;
  logic         bc_error;
  logic         fill_valid    = 1'b0;
  logic         fill_ready;
  logic [7:0]   fill_addr     = '0;
  logic [511:0] fill_data     = '0;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         bist_start    = 1'b0;
  logic         bist_busy;
  logic         shift_clk     = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  nmc_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (bank_id),
    .lane_valid     (lane_valid),
    .lane_node      (lane_node),
    .lane_unit      (lane_unit),
    .lane_credit    (lane_credit),
    .bc_valid       (bc_valid),
    .bc_node        (bc_node),
    .bc_mask        (bc_mask),
    .bc_data        (bc_data),
    .bc_error       (bc_error),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .shift_clk      (shift_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // One node on the ring, so a byte leaves one ring_clk edge after it enters
  nmc_ring_agent #(.RING_DELAY(1)) ring (
    .ring_clk  (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================
  nmc_ref_model_pkg::nmc_random rng;

  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR @%0t clk %0d: %s", $time, cycle, text);
  endfunction

  // Stored lines
  bit [511:0] line_data  [ADDRESSES];
  bit         line_valid [ADDRESSES];
  int         line_kind  [ADDRESSES];
  longint     fill_edge  [ADDRESSES];
  int         fill_queued [ADDRESSES];
  bit [1:0]   inject = '0;

  // Open requests by unit and address
  bit     open_req    [UNITS][ADDRESSES];
  longint open_edge   [UNITS][ADDRESSES];
  longint answer_edge [UNITS][ADDRESSES];
  int     open_count  [ADDRESSES];
  int     outstanding = 0;
  int     credits     = CREDITS;

  typedef struct {
    int     unit;
    int     addr;
    longint edge_at;
  } pending_t;

  pending_t pending_q [$];

  // Lanes by lane register edge
  typedef struct {
    bit [3:0] valid;
    int       addr [LANES];
    int       unit [LANES];
  } lanes_t;

  lanes_t lane_log [longint];
  lanes_t lane_script [$];

  typedef struct {
    int         addr;
    bit [511:0] data;
  } fill_item_t;

  fill_item_t fill_script [$];
  int         hot_pool    [$];
  int         cold_pool   [$];

  // Windows
  longint rst_fall_edge      = 0;
  longint rst_rise_edge      = -100;
  bit     purge_due          = 1'b1;
  bit     credit_exact       = 1'b0;
  bit     bist_running       = 1'b0;
  longint bist_edge          = 0;

  // Counts
  longint broadcasts         = 0;
  longint broadcasts_at_rise = 0;
  longint fills              = 0;
  longint lanes_sent         = 0;
  int     tally [3]          = '{0, 0, 0};
  bit     fill_fire          = 1'b0;

  function automatic int node_of(int addr);
    return addr * 4 + bank;
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================
  function automatic void purge();
    foreach (open_req[u, a]) open_req[u][a] = 1'b0;
    foreach (open_count[a]) open_count[a] = 0;
    pending_q.delete();
    lane_log.delete();
    lane_script.delete();
    outstanding = 0;
    credits     = CREDITS;
    tally       = '{0, 0, 0};
    purge_due   = 1'b0;
  endfunction

  // Ports closed in reset (interface document, section 9)
  function automatic void check_reset_window();
    if (rst_n !== 1'b0 || cycle < rst_fall_edge + RESET_SETTLE) return;
    if (purge_due) purge();
    if (fill_ready !== 1'b0)   fail("fill_ready is not low while rst_n is asserted");
    if (bc_valid !== 1'b0)     fail("broadcast while rst_n is asserted");
    if (lane_credit !== 3'd0)  fail($sformatf("lane_credit %0d while rst_n is asserted", lane_credit));
    if (bist_busy !== 1'b0)    fail("bist_busy while rst_n is asserted");
  endfunction

  // Fill port closed in BIST (interface document, sections 5 and 8)
  function automatic void check_bist_window();
    if (bist_busy === 1'b1 && !bist_running) fail("bist_busy without a start");
    if (bist_busy === 1'b1 && fill_ready !== 1'b0) fail("fill_ready high during BIST");
    if (bist_busy === 1'b1 && bc_valid !== 1'b0) fail("broadcast during BIST with an empty table");
  endfunction

  // Credits (interface document, section 4.4)
  //
  // A lane registered at edge E joins when an older request for its node
  // is still open before the broadcasts sampled at E + 2 are taken, since
  // an entry stays joinable up to and including its broadcast cycle.
  function automatic void check_credits();
    longint lane_edge;
    int     expected;
    if ($isunknown(lane_credit)) begin
      fail("lane_credit is unknown");
      return;
    end
    if (int'(lane_credit) > MAX_CREDIT) fail($sformatf("lane_credit %0d", lane_credit));
    lane_edge = cycle - 1 - CREDIT_EDGES;
    if (credit_exact) begin
      expected = int'(bc_valid === 1'b1);
      if (lane_log.exists(lane_edge)) begin
        lanes_t lanes;
        lanes = lane_log[lane_edge];
        for (int lane = 0; lane < LANES; lane++) begin
          bit keep;
          if (!lanes.valid[lane]) continue;
          keep = 1'b0;
          for (int other = 0; other < lane; other++)
            if (lanes.valid[other] && lanes.addr[other] == lanes.addr[lane]) keep = 1'b1;
          for (int u = 0; u < UNITS; u++)
            if (open_req[u][lanes.addr[lane]] && open_edge[u][lanes.addr[lane]] < lane_edge) keep = 1'b1;
          expected += keep;
        end
      end
      if (int'(lane_credit) != expected)
        fail($sformatf("lane_credit %0d, expected %0d", lane_credit, expected));
    end
    lane_log.delete(lane_edge);
    credits += int'(lane_credit);
    if (credits > CREDITS) fail($sformatf("%0d credits returned beyond the %0d sent", credits - CREDITS, CREDITS));
  endfunction

  function automatic void check_broadcast();
    int         addr;
    bit [511:0] expected;
    if ($isunknown(bc_valid)) begin
      fail("bc_valid is unknown");
      return;
    end
    if (bc_valid !== 1'b1) return;
    broadcasts++;
    if ($isunknown({bc_node, bc_mask, bc_error})) begin
      fail("broadcast with unknown node, mask or error");
      return;
    end
    addr = int'(bc_node[9:2]);
    if (bc_mask == '0) fail($sformatf("node %0d broadcast with an empty mask", bc_node));
    if (int'(bc_node[1:0]) != bank) fail($sformatf("node %0d broadcast, which belongs to no request", bc_node));
    for (int u = 0; u < UNITS; u++) begin
      if (!bc_mask[u]) continue;
      if (!open_req[u][addr]) begin
        fail($sformatf("node %0d broadcast to unit %0d, which has no request for it", bc_node, u));
        continue;
      end
      if (cycle - 1 - open_edge[u][addr] < CREDIT_EDGES)
        fail($sformatf("unit %0d node %0d answered %0d edges after its lane", u, bc_node, cycle - 1 - open_edge[u][addr]));
      // One entry per node and cycle (interface document, section 4.3)
      for (int v = 0; v < UNITS; v++)
        if (open_req[v][addr] && !bc_mask[v] && open_edge[v][addr] == open_edge[u][addr])
          fail($sformatf("units %0d and %0d asked for node %0d in one cycle and are answered apart", u, v, bc_node));
    end
    for (int u = 0; u < UNITS; u++)
      if (bc_mask[u] && open_req[u][addr]) begin
        open_req[u][addr]    = 1'b0;
        answer_edge[u][addr] = cycle;
        open_count[addr]--;
        outstanding--;
      end
    if (!line_valid[addr]) begin
      fail($sformatf("node %0d broadcast, which was never filled", bc_node));
      return;
    end
    expected = line_data[addr];
    if (line_kind[addr] == UNCORRECTABLE) expected[1:0] = ~expected[1:0];
    if (bc_data !== expected || bc_error !== (line_kind[addr] == UNCORRECTABLE))
      fail($sformatf("node %0d: error %b word0 %016h, expected error %b word0 %016h", bc_node, bc_error,
                     bc_data[63:0], line_kind[addr] == UNCORRECTABLE, expected[63:0]));
    tally[line_kind[addr]]++;
  endfunction

  function automatic void take_fill();
    int addr;
    fill_fire = 1'b0;
    if (fill_valid !== 1'b1 || fill_ready !== 1'b1) return;
    addr             = int'(fill_addr);
    fill_fire        = 1'b1;
    line_data[addr]  = fill_data;
    line_valid[addr] = 1'b1;
    line_kind[addr]  = (inject == 2'd3) ? UNCORRECTABLE : (inject != 2'd0) ? CORRECTED : CLEAN;
    fill_edge[addr]  = cycle;
    fills++;
  endfunction

  function automatic void check_timeouts();
    while (pending_q.size() > 0) begin
      pending_t head;
      head = pending_q[0];
      if (!open_req[head.unit][head.addr] || open_edge[head.unit][head.addr] != head.edge_at) begin
        void'(pending_q.pop_front());
        continue;
      end
      if (cycle - head.edge_at <= REQ_TIMEOUT) break;
      fail($sformatf("unit %0d node %0d from edge %0d is not answered", head.unit, node_of(head.addr), head.edge_at));
      open_req[head.unit][head.addr] = 1'b0;
      open_count[head.addr]--;
      outstanding--;
      void'(pending_q.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle >= RESET_SETTLE) begin
      check_reset_window();
      check_bist_window();
      check_credits();
      check_broadcast();
      take_fill();
      check_timeouts();
    end
  end

  // ===========================================================================
  // Drivers
  // ===========================================================================
  bit fill_hold    = 1'b0;
  bit lanes_on     = 1'b0;
  bit lane_noise   = 1'b0;
  int lane_percent = 0;
  int fill_percent = 0;
  bit bist_pulse   = 1'b0;

  // One open request per unit and node (specification, section 2.6)
  function automatic bit may_request(int unit, int addr, longint edge_at);
    if (open_req[unit][addr] || fill_queued[addr] > 0 || !line_valid[addr]) return 1'b0;
    return edge_at >= fill_edge[addr] + 2;
  endfunction

  function automatic int noise_node();
    if (hot_pool.size() > 0 && rng.chance(75)) return node_of(hot_pool[rng.below(hot_pool.size())]);
    return rng.below(1024);
  endfunction

  function automatic void register_lanes(lanes_t lanes, longint edge_at);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes.valid[lane]) continue;
      open_req[lanes.unit[lane]][lanes.addr[lane]]  = 1'b1;
      open_edge[lanes.unit[lane]][lanes.addr[lane]] = edge_at;
      open_count[lanes.addr[lane]]++;
      pending_q.push_back('{lanes.unit[lane], lanes.addr[lane], edge_at});
      outstanding++;
      credits--;
      lanes_sent++;
    end
    lane_log[edge_at] = lanes;
  endfunction

  function automatic lanes_t random_lanes(longint edge_at);
    lanes_t lanes;
    int     left;
    lanes.valid = '0;
    left = credits;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes.addr[lane] = 0;
      lanes.unit[lane] = 0;
      if (left == 0 || !rng.chance(lane_percent)) continue;
      for (int tries = 0; tries < 6; tries++) begin
        int  addr;
        int  unit;
        bit  taken;
        addr = (cold_pool.size() > 0 && rng.chance(20)) ? cold_pool[rng.below(cold_pool.size())]
                                                         : hot_pool[rng.below(hot_pool.size())];
        unit = rng.below(UNITS);
        taken = 1'b0;
        for (int other = 0; other < lane; other++)
          if (lanes.valid[other] && lanes.addr[other] == addr && lanes.unit[other] == unit) taken = 1'b1;
        if (taken || !may_request(unit, addr, edge_at)) continue;
        lanes.valid[lane] = 1'b1;
        lanes.addr[lane]  = addr;
        lanes.unit[lane]  = unit;
        left--;
        break;
      end
    end
    return lanes;
  endfunction

  function automatic void drive_lanes();
    lanes_t lanes;
    longint edge_at;
    edge_at     = cycle + 1;
    lanes.valid = '0;
    if (lanes_on) begin
      if (lane_script.size() > 0) begin
        if (credits >= $countones(lane_script[0].valid)) lanes = lane_script.pop_front();
      end else if (lane_percent > 0) begin
        lanes = random_lanes(edge_at);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes.valid[lane]) begin
        lane_node[10*lane +: 10] = 10'(node_of(lanes.addr[lane]));
        lane_unit[4*lane +: 4]   = 4'(lanes.unit[lane]);
      end else begin
        lane_node[10*lane +: 10] = 10'(noise_node());
        lane_unit[4*lane +: 4]   = 4'(rng.below(UNITS));
      end
    end
    if (lanes.valid != '0) register_lanes(lanes, edge_at);
    lane_valid = lanes.valid;
    if (lane_noise) lane_valid = 4'(rng.next());
  endfunction

  function automatic void queue_fill(int addr, bit [511:0] data);
    fill_script.push_back('{addr, data});
    fill_queued[addr]++;
  endfunction

  function automatic void drive_fill();
    if (fill_fire) begin
      fill_hold = 1'b0;
      fill_queued[int'(fill_addr)]--;
    end
    fill_fire = 1'b0;
    if (fill_hold) return;
    if (fill_script.size() == 0 && fill_percent > 0 && cold_pool.size() > 0 && rng.chance(fill_percent)) begin
      int addr;
      addr = cold_pool[rng.below(cold_pool.size())];
      if (open_count[addr] == 0) queue_fill(addr, rng.line());
    end
    if (fill_script.size() > 0) begin
      fill_item_t item;
      item       = fill_script.pop_front();
      fill_hold  = 1'b1;
      fill_valid = 1'b1;
      fill_addr  = 8'(item.addr);
      fill_data  = item.data;
    end else begin
      fill_valid = 1'b0;
      fill_addr  = 8'(rng.next());
      fill_data  = rng.line();
    end
  endfunction

  always @(negedge clk) begin
    if (options_ready) begin
      drive_fill();
      drive_lanes();
      bist_start = bist_pulse;
      bist_pulse = 1'b0;
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Quiet bank
  task automatic settle(int limit = 3000);
    longint start;
    start = cycle;
    while (fill_script.size() > 0 || fill_hold || lane_script.size() > 0 || outstanding > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("bank does not settle: %0d requests open, %0d fills queued", outstanding, fill_script.size()));
        return;
      end
      @(negedge clk);
    end
    wait_cycles(12);
    if (credits != CREDITS) fail($sformatf("%0d of %0d credits home after the bank settled", credits, CREDITS));
  endtask

  task automatic ask(int addr, int unit);
    lanes_t lanes;
    lanes.valid = 4'b0001 << rng.below(LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes.addr[lane] = addr;
      lanes.unit[lane] = unit;
    end
    lane_script.push_back(lanes);
  endtask

  task automatic fill_lines(int first, int count);
    for (int addr = first; addr < first + count; addr++) queue_fill(addr, rng.line());
    settle();
  endtask

  // Power-up reset
  task automatic power_up(int fill_at = -1);
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    rst_fall_edge = cycle;
    purge_due     = 1'b1;
    credit_exact  = 1'b0;
    if (fill_at >= 0) queue_fill(fill_at, rng.line());
    lanes_on   = 1'b0;
    lane_noise = 1'b1;
    wait_ring(10);
    lane_noise = 1'b0;
    @(negedge ring_clk);
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    rst_rise_edge = cycle;
    wait_ready();
    credit_exact  = 1'b1;
    lanes_on      = 1'b1;
    wait_ring(3);
    ring.checking = 1'b1;
  endtask

  task automatic wait_ready();
    while (fill_ready !== 1'b1 && cycle <= rst_rise_edge + READY_WITHIN) @(negedge clk);
    if (fill_ready !== 1'b1) fail($sformatf("fill_ready is not high %0d cycles after rst_n rose", READY_WITHIN));
  endtask

  // ===========================================================================
  // Register ring
  // ===========================================================================
  task automatic ring_access(input bit write, input int address, input bit [15:0] value, output bit [15:0] data);
    bit [63:0] bytes;
    bit [63:0] seen;
    int        id;
    int        count;
    bytes = {40'h0, value, write, 3'(bank + 1), 4'(address)};
    ring.launch(3, bytes, bytes, write ? 64'hFF_FFFF : 64'h00_00FF, MUST_APPEAR, 1, id);
    ring.collect(id, seen, count);
    if (count != 3) fail($sformatf("ring frame for register %0d: %0d of 3 bytes back", address, count));
    data = seen[23:8];
  endtask

  task automatic ring_read(input int address, output bit [15:0] data);
    ring_access(1'b0, address, 16'h0, data);
  endtask

  task automatic ring_expect(input int address, input bit [15:0] expected);
    bit [15:0] data;
    ring_read(address, data);
    if (data != expected) fail($sformatf("register %0d reads %04h, expected %04h", address, data, expected));
  endtask

  // Transfer to clk (interface document, section 7.4)
  task automatic ring_write(input int address, input bit [15:0] value);
    bit [15:0] data;
    ring_access(1'b1, address, value, data);
    for (int tries = 0; tries < 20; tries++) begin
      ring_read(REG_STATUS, data);
      if (!data[0]) begin
        wait_ring(2);
        return;
      end
    end
    fail($sformatf("write of register %0d never completes", address));
  endtask

  task automatic set_inject(bit [1:0] value);
    ring_write(REG_ERR_INJECT, 16'(value));
    inject = value;
    ring_expect(REG_ERR_INJECT, 16'(value));
  endtask

  task automatic capture(output int corrected, output int uncorrectable);
    bit [15:0] data;
    ring_write(REG_CONTROL, 16'h0001);
    ring_read(REG_CORRECTED, data);
    corrected = data;
    ring_read(REG_UNCORRECTABLE, data);
    uncorrectable = data;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Resets (interface document, section 9)
  task automatic test_reset();
    int        kept_addr;
    int        rise_addr;
    int        id;

    // Power-up with a fill held and a frame on the ring
    fork
      power_up(7);
      begin
        wait_ring(5);
        ring.launch(3, {40'h0, 16'h1234, 1'b0, 3'(bank + 1), 4'(REG_ID)}, '0, '0, MUST_DROP, -1, id);
      end
    join
    if (!line_valid[7] || fill_edge[7] > rst_rise_edge + READY_WITHIN)
      fail("fill offered through the power-up reset is not taken when fill_ready rises");
    ring_expect(REG_ID, 16'h4E01 + 16'(bank));
    ring_expect(REG_STATUS, 16'h0000);
    ring_expect(4'hC, 16'h0000);
    fill_lines(16, 8);
    for (int addr = 16; addr < 24; addr++) ask(addr, addr % UNITS);
    ask(7, 3);
    settle();

    // Reset of clk alone
    kept_addr = 18;
    rise_addr = 19;
    for (int addr = 16; addr < 20; addr++) ask(addr, 5);
    wait_cycles(1);
    @(negedge clk);
    #(period_ns * 0.23);
    rst_n         = 1'b0;
    rst_fall_edge = cycle;
    purge_due     = 1'b1;
    credit_exact  = 1'b0;
    lanes_on      = 1'b0;
    wait_cycles(RESET_SETTLE + 1);
    fill_valid = 1'b1;
    fill_hold  = 1'b1;
    fill_addr  = 8'(kept_addr);
    fill_data  = ~line_data[kept_addr];
    lane_noise = 1'b1;
    wait_cycles(10);
    fill_valid = 1'b0;
    fill_hold  = 1'b0;
    lane_noise = 1'b0;
    wait_cycles(2);
    #(period_ns * 0.18);
    rst_n              = 1'b1;
    rst_rise_edge      = cycle;
    broadcasts_at_rise = broadcasts;
    queue_fill(rise_addr, rng.line());
    wait_ready();
    credit_exact = 1'b1;
    lanes_on     = 1'b1;
    wait_cycles(20);
    if (fill_edge[rise_addr] < rst_rise_edge || fill_edge[rise_addr] > rst_rise_edge + READY_WITHIN)
      fail("fill offered as rst_n rose is not taken when fill_ready rises");
    if (broadcasts != broadcasts_at_rise) fail("broadcast after the reset without a request");
    for (int addr = 16; addr < 24; addr++) ask(addr, (addr + 1) % UNITS);
    settle();

    // Reset of the ring alone
    set_inject(2'd2);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring.reset_asserted();
    wait_ring(3);
    ring.launch(3, {40'h0, 16'h0, 1'b0, 3'(bank + 1), 4'(REG_ID)}, '0, '0, MUST_DROP, -1, id);
    wait_ring(6);
    ring_rst_n = 1'b1;
    wait_ring(3);
    ring_expect(REG_ERR_INJECT, 16'h0002);
    ring_expect(REG_ID, 16'h4E01 + 16'(bank));
    set_inject(2'd0);
  endtask

  // Lanes, joins and credits
  task automatic test_traffic();
    lanes_t lanes;
    int     order [ADDRESSES];
    power_up();
    foreach (order[i]) order[i] = i;
    for (int i = ADDRESSES - 1; i > 0; i--) begin
      int j;
      int held;
      j        = rng.below(i + 1);
      held     = order[i];
      order[i] = order[j];
      order[j] = held;
    end
    foreach (order[i]) begin
      if (i < 12) hot_pool.push_back(order[i]);
      else cold_pool.push_back(order[i]);
      queue_fill(order[i], rng.line());
    end
    settle();

    // Uncontested requests (interface document, section 4.2)
    for (int rep = 0; rep < 4; rep++) begin
      int unit;
      int addr;
      unit = rng.below(UNITS);
      addr = hot_pool[rep];
      ask(addr, unit);
      settle();
      if (answer_edge[unit][addr] - 1 - open_edge[unit][addr] != ANSWER_EDGES)
        fail($sformatf("uncontested request answered %0d edges after its lane register, expected %0d",
                       answer_edge[unit][addr] - 1 - open_edge[unit][addr], ANSWER_EDGES));
    end

    // Four lanes on one node
    lanes.valid = 4'b1111;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes.addr[lane] = hot_pool[4];
      lanes.unit[lane] = 4 * lane + 1;
    end
    lane_script.push_back(lanes);
    settle();

    // Second request near the first broadcast
    for (int offset = 0; offset <= 7; offset++) begin
      ask(hot_pool[5], 2);
      repeat (offset) begin
        lanes.valid = '0;
        lane_script.push_back(lanes);
      end
      ask(hot_pool[5], 9);
      settle();
    end

    // Fills hold the reads back while new nodes take every entry that the
    // credits allow (interface document, section 5)
    for (int rep = 0; rep < 3; rep++) begin
      int first;
      first = 12 + rep * 80;
      for (int i = 0; i < 48; i++) queue_fill(order[(first + 44 + i) % ADDRESSES], rng.line());
      wait_cycles(2);
      for (int i = 0; i < CREDITS; i += LANES) begin
        lanes.valid = 4'b1111;
        for (int lane = 0; lane < LANES; lane++) begin
          lanes.addr[lane] = order[first + i + lane];
          lanes.unit[lane] = rng.below(UNITS);
        end
        lane_script.push_back(lanes);
      end
      settle();
    end

    lane_percent = 60;
    fill_percent = 25;
    wait_cycles(2500);
    lane_percent = 0;
    fill_percent = 0;
    settle();
  endtask

  // Error injection and counters (interface document, section 7.3)
  task automatic test_ecc();
    int corrected;
    int uncorrectable;
    power_up();
    ring_expect(REG_ERR_INJECT, 16'h0000);
    set_inject(2'd1);
    fill_lines(0, 6);
    set_inject(2'd2);
    fill_lines(6, 6);
    set_inject(2'd3);
    fill_lines(12, 4);
    set_inject(2'd0);
    fill_lines(16, 4);
    capture(corrected, uncorrectable);
    if (corrected != 0 || uncorrectable != 0)
      fail($sformatf("counters %0d and %0d after reset with no read", corrected, uncorrectable));
    tally = '{0, 0, 0};
    for (int rep = 0; rep < 3; rep++) begin
      for (int addr = 0; addr < 20; addr++) ask(addr, (addr + rep) % UNITS);
      settle();
    end
    for (int addr = 0; addr < 20; addr += 2) ask(addr, 15);
    settle();
    capture(corrected, uncorrectable);
    if (corrected != tally[CORRECTED] || uncorrectable != tally[UNCORRECTABLE])
      fail($sformatf("ECC counts %0d corrected and %0d uncorrectable, expected %0d and %0d", corrected,
                     uncorrectable, tally[CORRECTED], tally[UNCORRECTABLE]));
    tally = '{0, 0, 0};
    capture(corrected, uncorrectable);
    if (corrected != 0 || uncorrectable != 0)
      fail($sformatf("counters %0d and %0d after a capture with no read", corrected, uncorrectable));
  endtask

  // Memory BIST (interface document, section 8)
  task automatic test_mbist();
    bit [15:0] data;
    longint    busy_end;
    power_up();
    fill_lines(0, 16);
    for (int addr = 0; addr < 16; addr++) ask(addr, addr);
    settle();
    ring_expect(REG_STATUS, 16'h0000);

    bist_running = 1'b1;
    bist_pulse   = 1'b1;
    wait_cycles(2);
    bist_edge = cycle;
    if (bist_busy !== 1'b1) fail("bist_busy does not rise after bist_start");
    foreach (line_valid[addr]) line_valid[addr] = 1'b0;
    queue_fill(40, rng.line());
    wait_ring(2);
    ring_read(REG_STATUS, data);
    if (data[2:1] != 2'b01 || data[8:3] != '0) fail($sformatf("STATUS %04h during BIST", data));
    while (bist_busy === 1'b1 && cycle < bist_edge + BIST_TIMEOUT) @(negedge clk);
    busy_end = cycle;
    if (bist_busy !== 1'b0) fail("BIST does not finish");
    if (busy_end - bist_edge < BIST_CYCLES) fail($sformatf("BIST finished after %0d cycles", busy_end - bist_edge));
    settle();
    bist_running = 1'b0;
    if (fill_edge[40] <= busy_end) fail("fill taken while bist_busy was high");
    ring_expect(REG_STATUS, 16'h0004);

    fill_lines(0, 16);
    for (int addr = 0; addr < 16; addr++) ask(addr, 15 - addr);
    ask(40, 0);
    settle();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  task automatic end_run();
    int total;
    total = errors + ring.errors;
    $display("INFO %s seed %0d bank %0d: %0d clk cycles, %0d lanes, %0d broadcasts, %0d fills, %0d ring frames",
             test_name, seed, bank, cycle, lanes_sent, broadcasts, fills, ring.frames);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", total);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bank=%d", bank)) bank = (test_name == "reset") ? 0 : (test_name == "ecc") ? 1 :
                                                  (test_name == "traffic") ? 2 : 3;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    bank           = bank % 4;
    bank_id        = 2'(bank);
    ring_offset_ns = 2.037 + 0.731 * real'(seed % 11);
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    foreach (fill_edge[addr]) fill_edge[addr] = -100;
    options_ready = 1'b1;
    $display("INFO test %s seed %0d bank %0d clk period %0.3f ns", test_name, seed, bank, period_ns);
    case (test_name)
      "reset":   test_reset();
      "traffic": test_traffic();
      "ecc":     test_ecc();
      "mbist":   test_mbist();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

  // ===========================================================================
  // Clocks and watchdog
  // ===========================================================================
  always begin
    wait (options_ready);
    #(period_ns / 2.0);
    clk = ~clk;
  end

  initial begin
    wait (options_ready);
    #(ring_offset_ns);
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    wait (options_ready);
    #(100000.0);
    fail("watchdog: run does not finish");
    end_run();
  end

endmodule
