diff -ruN a/tb/nmc_ref_model.sv b/tb/nmc_ref_model.sv
--- a/tb/nmc_ref_model.sv
+++ b/tb/nmc_ref_model.sv
@@ -342,6 +342,17 @@
       else inject[node - 1] = value[1:0];
     endfunction
 
+    // HASH_MASK write whose transfer a reset of the clk domain alone dropped
+    function void ring_copy_only(bit [15:0] value);
+      ring_rw[0]      = value;
+      ring_rw_open[0] = 1'b0;
+    endfunction
+
+    // Whole-block start taken by the clk side, which loads the ring copy
+    function void block_start();
+      set_hash(ring_rw[0]);
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/nmc_tb.sv b/tb/nmc_tb.sv
--- a/tb/nmc_tb.sv
+++ b/tb/nmc_tb.sv
@@ -479,6 +479,7 @@
       check_broadcasts();
       check_spill_answers();
       take_requests();
+      watch_spill_ports();
       take_spill_commands();
       take_fill();
       check_timeouts();
@@ -2128,6 +2129,958 @@
   endtask
 
   // ===========================================================================
+  // Spill BIST
+  // ===========================================================================
+  localparam int SPILL_MARCH  = 2 * 10 * 256;  // March C- on the spill SRAMs
+  localparam int SPILL_EXTRA  = 10;            // start and finish
+  localparam int SPILL_SLACK  = 10;
+  localparam int DRAIN_LIMIT  = 16;            // edges from the close to the last answer
+  localparam int SHUT_STRETCH = 16;            // edges with every spill_ready low
+  localparam int OPEN_LIMIT   = 20;            // edges after rst_n rises
+  localparam int STREAM_TAIL  = 200;
+
+  typedef bit [15:0] bank_words_t [BANKS];
+
+  // Clk cycle at each ring edge, numbered as the ring agent counts them
+  bit     ring_clock_log = 1'b0;
+  longint ring_edges     = 0;
+  longint cycle_at_ring  [longint];
+
+  always @(posedge ring_clk) begin
+    ring_edges++;
+    if (ring_clock_log) cycle_at_ring[ring_edges] = cycle;
+  end
+
+  // Spill ports count as closed after SHUT_STRETCH edges with every ready
+  // low, because contention alone never holds them all low that long.
+  bit     spill_watch       = 1'b0;
+  longint spill_low_from    = -1;
+  longint spill_close_edge  = -1;
+  longint spill_open_edge   = -1;
+  longint spill_last_answer = -1;
+  longint spill_write_land  = -1;
+  bit     close_fire [UNITS];
+  bit     close_pop  [UNITS];
+  bit     open_fire  [UNITS];
+  bit     open_pop   [UNITS];
+  int     depth_kept [UNITS];
+
+  function automatic void arm_spill_watch();
+    spill_watch       = 1'b1;
+    spill_low_from    = -1;
+    spill_close_edge  = -1;
+    spill_open_edge   = -1;
+    spill_last_answer = -1;
+  endfunction
+
+  // Runs before the commands of the edge are taken, so the model empties
+  // the stacks between the last command before the close and the first
+  // one after the open.
+  function automatic void watch_spill_ports();
+    if (!spill_watch || spill_open_edge >= 0) return;
+    if (spill_rvalid != '0) begin
+      if (spill_close_edge >= 0 && cycle - spill_close_edge > DRAIN_LIMIT)
+        fail($sformatf("spill answer %04h %0d edges after the spill ports closed", spill_rvalid,
+                       cycle - spill_close_edge));
+      spill_last_answer = cycle;
+    end
+    if (spill_close_edge < 0) begin
+      if (spill_ready != '0) begin
+        spill_low_from = -1;
+        for (int u = 0; u < UNITS; u++) begin
+          close_fire[u] = (spill_valid[u] === 1'b1 && spill_ready[u] === 1'b1);
+          close_pop[u]  = spill_pop[u];
+        end
+      end else begin
+        if (spill_low_from < 0) spill_low_from = cycle;
+        if (cycle - spill_low_from + 1 >= SHUT_STRETCH) spill_close_edge = spill_low_from;
+      end
+      return;
+    end
+    if (spill_ready == '0) begin
+      if (!rst_active && fill_ready !== 1'b1) fail("fill_ready low during a spill BIST");
+      return;
+    end
+    spill_open_edge = cycle;
+    for (int u = 0; u < UNITS; u++) begin
+      open_fire[u]  = (spill_valid[u] === 1'b1 && spill_ready[u] === 1'b1);
+      open_pop[u]   = spill_pop[u];
+      depth_kept[u] = model.depth[u];
+    end
+    model.wipe_stacks();
+  endfunction
+
+  // Writes BIST_CTRL and waits until the spill ports have closed.
+  task automatic start_spill_bist(input bit [15:0] value = 16'h0003);
+    bit [15:0] data;
+    longint    landing;
+    longint    start;
+    arm_spill_watch();
+    bist_phase = BIST_UNKNOWN;
+    start      = cycle;
+    ring_frame(1'b1, 0, 2, value, data, landing);
+    spill_write_land = landing + 1;
+    while (spill_close_edge < 0 && cycle - start < 2000) @(negedge clk);
+    if (spill_close_edge < 0) fail($sformatf("spill ports do not close after BIST_CTRL %04h", value));
+  endtask
+
+  function automatic void check_spill_length();
+    int closed;
+    int drain;
+    closed = int'(spill_open_edge - spill_close_edge);
+    drain  = (spill_last_answer > spill_close_edge) ? int'(spill_last_answer - spill_close_edge) : 0;
+    $display("INFO spill ports closed at %0d for %0d clk cycles, last answer %0d cycles after the close",
+             spill_close_edge, closed, drain);
+    if (closed - drain < SPILL_MARCH || closed - drain > SPILL_MARCH + SPILL_EXTRA + SPILL_SLACK)
+      fail($sformatf("spill ports closed for %0d cycles with a drain of %0d, expected about %0d plus the drain",
+                     closed, drain, SPILL_MARCH + SPILL_EXTRA));
+  endfunction
+
+  task automatic finish_spill_bist();
+    while (spill_open_edge < 0) begin
+      if (spill_close_edge < 0 || cycle - spill_close_edge > SPILL_MARCH + 2000) break;
+      @(negedge clk);
+    end
+    spill_watch = 1'b0;
+    if (spill_open_edge < 0) begin
+      fail("spill ports do not open again after the spill BIST");
+      return;
+    end
+    check_spill_length();
+  endtask
+
+  // Bit 0 aside, as the transfer state is checked with every read
+  function automatic void expect_top_status(bit [15:0] value, bit busy, bit done, bit [3:0] failing, string when);
+    bit [15:0] expected;
+    expected = {8'h00, done ? failing : 4'h0, done && failing != 4'h0, done, busy, 1'b0};
+    if (value[15:1] != expected[15:1])
+      fail($sformatf("top STATUS %04h %s, expected %04h apart from bit 0", value, when, expected));
+  endfunction
+
+  task automatic read_bank_status(output bank_words_t values);
+    for (int b = 0; b < BANKS; b++) ring_read(b + 1, 3, values[b]);
+  endtask
+
+  function automatic void compare_bank_status(bank_words_t earlier, bank_words_t later, string when);
+    for (int b = 0; b < BANKS; b++)
+      if (earlier[b][15:1] != later[b][15:1])
+        fail($sformatf("bank %0d STATUS %04h %s, %04h before", b, later[b], when, earlier[b]));
+  endfunction
+
+  task automatic wait_top_idle(output bit [15:0] value);
+    for (int tries = 0; tries < 100; tries++) begin
+      ring_read(0, 3, value);
+      if (!value[1]) return;
+    end
+    fail("top STATUS bit 1 does not fall");
+  endtask
+
+  task automatic request_sample(input int count);
+    int nodes [$];
+    distinct_nodes(count, nodes);
+    foreach (nodes[i]) request_at(i % UNITS, nodes[i], cycle + 2);
+    settle();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Accesses at the first ready edge after a reset
+  // ---------------------------------------------------------------------------
+  int first_nodes [UNITS];
+  int first_fill_node;
+
+  // Called during the reset, after the monitor has dropped what was in
+  // flight. Every port gets one access that waits for its ready.
+  function automatic void present_first_accesses();
+    int nodes [$];
+    req_mode          = GEN_OFF;
+    spill_mode        = GEN_OFF;
+    fill_mode         = GEN_OFF;
+    withdraw_requests = 1'b1;
+    for (int u = 0; u < UNITS; u++) begin
+      spill_hold[u] = 1'b0;
+      spill_script[u].delete();
+      req_script[u].delete();
+    end
+    distinct_nodes(UNITS + 1, nodes);
+    for (int p = 0; p < UNITS; p++) begin
+      first_nodes[p] = nodes[p];
+      request_at(p, nodes[p], 0);
+      spill_at(p, p != UNITS - 1, rng.next(), 0);
+    end
+    first_fill_node = nodes[UNITS];
+    fill_at(first_fill_node, rng.line(), 0);
+    answer_log.delete();
+    spill_log.delete();
+    log_on = 1'b1;
+  endfunction
+
+  task automatic check_first_accesses(input string what);
+    longint req_edge   [UNITS];
+    longint spill_edge [UNITS];
+    longint fill_edge;
+    bit     found;
+    fill_edge = -1;
+    for (int u = 0; u < UNITS; u++) begin
+      req_edge[u]   = -1;
+      spill_edge[u] = -1;
+    end
+    // Outputs seen after a falling edge are sampled at the next rising one
+    for (int i = 0; i < OPEN_LIMIT; i++) begin
+      @(negedge clk);
+      for (int u = 0; u < UNITS; u++) begin
+        if (req_edge[u] < 0 && req_ready[u] === 1'b1) req_edge[u] = cycle + 1;
+        if (spill_edge[u] < 0 && spill_ready[u] === 1'b1) spill_edge[u] = cycle + 1;
+      end
+      if (fill_edge < 0 && fill_ready === 1'b1) fill_edge = cycle + 1;
+    end
+    settle();
+    log_on = 1'b0;
+    if (fill_edge < 0) fail($sformatf("fill_ready not high %0d edges after %s", OPEN_LIMIT, what));
+    found = 1'b0;
+    foreach (fill_log[i])
+      if (fill_log[i].node == first_fill_node && fill_log[i].accepted >= rst_rise_edge) begin
+        found = 1'b1;
+        if (fill_log[i].accepted != fill_edge)
+          fail($sformatf("fill presented during %s taken at %0d, fill_ready first high at %0d", what,
+                         fill_log[i].accepted, fill_edge));
+      end
+    if (!found) fail($sformatf("fill presented during %s never taken", what));
+    for (int p = 0; p < UNITS; p++) begin
+      if (req_edge[p] < 0) fail($sformatf("req_ready[%0d] not high %0d edges after %s", p, OPEN_LIMIT, what));
+      if (spill_edge[p] < 0) fail($sformatf("spill_ready[%0d] not high %0d edges after %s", p, OPEN_LIMIT, what));
+      found = 1'b0;
+      foreach (answer_log[i])
+        if (answer_log[i].unit == unit_of_port[p] && answer_log[i].node == first_nodes[p]) begin
+          found = 1'b1;
+          if (answer_log[i].accepted != req_edge[p])
+            fail($sformatf("port %0d request presented during %s taken at %0d, req_ready first high at %0d", p,
+                           what, answer_log[i].accepted, req_edge[p]));
+        end
+      if (!found) fail($sformatf("port %0d request presented during %s not answered", p, what));
+      found = 1'b0;
+      foreach (spill_log[i])
+        if (!found && spill_log[i].unit == p) begin
+          found = 1'b1;
+          if (spill_log[i].accepted != spill_edge[p])
+            fail($sformatf("unit %0d spill command presented during %s taken at %0d, spill_ready first high at %0d",
+                           p, what, spill_log[i].accepted, spill_edge[p]));
+          if (spill_log[i].pop && !spill_log[i].rerror)
+            fail($sformatf("bench: unit %0d pop after %s expected without spill_rerror", p, what));
+        end
+      if (!found) fail($sformatf("unit %0d spill command presented during %s not answered", p, what));
+    end
+    $display("INFO after %s: req_ready at +%0d, spill_ready at +%0d, fill_ready at +%0d edges", what,
+             req_edge[0] - rst_rise_edge, spill_edge[0] - rst_rise_edge, fill_edge - rst_rise_edge);
+    request_at(0, first_fill_node, cycle + 2);
+    settle();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // spill_bist
+  // ---------------------------------------------------------------------------
+  task automatic test_spill_bist();
+    bank_words_t banks_before;
+    bank_words_t banks_after;
+    bit [15:0]   value;
+    int          per_kcycle;
+    int          filled;
+    int          pusher;
+    int          popper;
+    int          kept;
+    longint      first;
+    longint      at;
+    init_block();
+    ring_clock_log = 1'b1;
+    set_units(1'b0);
+    ring_write_wait(0, 1, 16'(rng.next()) | 16'h0101);
+    fill_all();
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b0, 1'b0, 4'h0, "after the power-up reset");
+    read_bank_status(banks_before);
+
+    // Full traffic
+    pool_all();
+    fill_pool     = req_pool;
+    bank_affinity = 1'b1;
+    req_mode      = GEN_RANDOM;
+    spill_mode    = GEN_RANDOM;
+    fill_mode     = GEN_RANDOM;
+    fill_percent  = 20;
+    wait_cycles(500);
+
+    // Units 0 and 4 alone on their SRAMs, one pushing and the other popping
+    // in every cycle. The other units of those SRAMs keep three words each.
+    at = cycle + 400;
+    for (int u = 0; u < 8; u++) begin
+      for (int i = 0; i <= SPILL_DEPTH + 1; i++) spill_at(u, 1'b1, 32'h0, 0);
+      if (u == 4) spill_at(u, 1'b0, rng.next(), 0);
+      if (u % 4 != 0) begin
+        for (int i = 0; i < 3; i++) spill_at(u, 1'b0, rng.next(), 0);
+        spill_at(u, 1'b1, 32'h0, 64'h7FFF_FFFF_FFFF);
+      end
+    end
+    for (int i = 0; i < 600; i++) begin
+      spill_at(0, i % 2 == 1, rng.next(), (i == 0) ? at : 0);
+      spill_at(4, i % 2 == 0, rng.next(), (i == 0) ? at : 0);
+    end
+    while (cycle < at + 50) @(negedge clk);
+    answer_log.delete();
+    spill_log.delete();
+    log_on = 1'b1;
+    start_spill_bist();
+    wait_cycles(84);
+    plant_fault("g_spill[2]", "u_macro", 9, 1'b1);
+    expect_bist('{5'b00100, 5'b0, 5'b0, 5'b0, 5'b0});
+
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b1, 1'b0, 4'h0, "during a spill BIST");
+    read_bank_status(banks_after);
+    compare_bank_status(banks_before, banks_after, "during a spill BIST");
+
+    // Broadcasts with no fill, then a fill in every cycle
+    fill_mode = GEN_OFF;
+    wait_cycles(20);
+    first = total_broadcasts();
+    measure_broadcasts(2000, per_kcycle);
+    $display("INFO broadcasts per kcycle during the spill BIST %0d", per_kcycle);
+    if (per_kcycle < 4000) fail($sformatf("%0d broadcasts per kcycle during a spill BIST, expected 4000", per_kcycle));
+    fill_mode    = GEN_RANDOM;
+    fill_percent = 100;
+    wait_cycles(20);
+    first = fills_accepted;
+    wait_cycles(1000);
+    filled = int'(fills_accepted - first);
+    $display("INFO fills per kcycle during the spill BIST %0d", filled);
+    if (filled < 1000) fail($sformatf("%0d fills per kcycle during a spill BIST, expected 1000", filled));
+    fill_percent = 20;
+
+    // The fault must be gone before the ports open, and the March reads
+    // every word after it was planted.
+    while (cycle < spill_close_edge + 4500) @(negedge clk);
+    if (cycle > spill_close_edge + 4600 || spill_open_edge >= 0) fail("bench: fault cleared too late");
+    clear_faults();
+
+    // First command of every other unit after the open is a pop
+    spill_mode = GEN_OFF;
+    for (int u = 1; u < UNITS; u++) begin
+      if (u == 4) continue;
+      spill_script[u].delete();
+      spill_hold[u] = 1'b0;
+    end
+    wait_cycles(2);
+    for (int u = 1; u < UNITS; u++) if (u != 4) spill_at(u, 1'b1, 32'h0, 0);
+    finish_spill_bist();
+
+    wait_cycles(400);
+    stop_traffic();
+    settle();
+    log_on = 1'b0;
+
+    // Last edge before the close and first edge after the open
+    pusher = close_pop[0] ? 4 : 0;
+    popper = 4 - pusher;
+    if (!close_fire[0] || !close_fire[4] || close_pop[0] == close_pop[4])
+      fail($sformatf("units 0 and 4 at the last edge before the close: taken %0b %0b, pop %0b %0b", close_fire[0],
+                     close_fire[4], close_pop[0], close_pop[4]));
+    if (!open_fire[0] || !open_fire[4] || !open_pop[pusher] || open_pop[popper])
+      fail($sformatf("units 0 and 4 at the first edge after the open: taken %0b %0b, pop %0b %0b", open_fire[0],
+                     open_fire[4], open_pop[0], open_pop[4]));
+    foreach (spill_log[i]) begin
+      if (spill_log[i].accepted == spill_close_edge - 1 && spill_log[i].seen > spill_close_edge + DRAIN_LIMIT)
+        fail($sformatf("unit %0d command of the last edge before the close answered at %0d", spill_log[i].unit,
+                       spill_log[i].seen));
+      if (spill_log[i].accepted == spill_open_edge && spill_log[i].pop && !spill_log[i].rerror)
+        fail($sformatf("bench: unit %0d pop at the open expected without spill_rerror", spill_log[i].unit));
+    end
+    kept = 0;
+    for (int u = 0; u < UNITS; u++) begin
+      if (u == popper) continue;
+      if (depth_kept[u] > 0) kept++;
+      else if (u < 8) fail($sformatf("bench: unit %0d held no spill entry when the ports closed", u));
+      if (!open_fire[u] || !open_pop[u]) fail($sformatf("unit %0d: no pop at the first edge after the open", u));
+    end
+    $display("INFO spill BIST: close at %0d, open at %0d, %0d stacks held entries and were popped empty",
+             spill_close_edge, spill_open_edge, kept);
+
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b0, 1'b1, 4'b0100, "after a spill BIST with a fault in spill SRAM 2");
+    read_bank_status(banks_after);
+    compare_bank_status(banks_before, banks_after, "after a spill BIST");
+    ring_read(0, 1, value);
+
+    // Normal operation afterwards
+    bank_affinity = 1'b1;
+    req_mode      = GEN_RANDOM;
+    spill_mode    = GEN_RANDOM;
+    fill_mode     = GEN_RANDOM;
+    measure_broadcasts(1000, per_kcycle);
+    $display("INFO broadcasts per kcycle after the spill BIST %0d", per_kcycle);
+    stop_traffic();
+    settle();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // spill_hash
+  // ---------------------------------------------------------------------------
+  // The write is made while rst_n is low, so the clk side drops it.
+  task automatic drop_hash_write(input bit [15:0] value);
+    bit [63:0] bytes;
+    longint    land;
+    int        id;
+    int        count;
+    settle();
+    wait_cycles(FILL_SHADOW + 10);
+    clk_reset_begin();
+    wait_cycles(RESET_SETTLE + 4);
+    bytes = frame_bytes(1'b1, 0, 1, value);
+    ring.launch(3, bytes, bytes, '1, MUST_APPEAR, 1, id);
+    land = ring.start_edge(id) + 2;
+    model.ring_copy_only(value);
+    transfers[0]++;
+    pend_certain_until[0]   = land;
+    pend_uncertain_until[0] = land + PEND_WINDOW;
+    ring.collect(id, bytes, count);
+    wait_transfer(0);
+    clk_reset_end();
+    wait_cycles(OPEN_LIMIT);
+  endtask
+
+  task automatic test_spill_hash();
+    bank_words_t banks_before;
+    bank_words_t banks_after;
+    bit [15:0]   working;
+    bit [15:0]   ring_copy;
+    bit [15:0]   value;
+    bit [15:0]   writes [4];
+    longint      first;
+    init_block();
+    ring_clock_log = 1'b1;
+    set_units(1'b0);
+    working   = 16'(rng.next()) | 16'h0101;
+    ring_copy = working ^ (16'(rng.next()) | 16'h0101);
+    ring_write_wait(0, 1, working);
+    fill_all();
+
+    // Ring copy and working copy made to differ
+    drop_hash_write(ring_copy);
+    ring_read(0, 1, value);
+    $display("INFO HASH_MASK working copy %04h, ring copy %04h", working, ring_copy);
+    request_sample(64);
+    read_bank_status(banks_before);
+
+    // BIST_CTRL writes of 0, 2, 1 and 3 during a spill BIST under traffic
+    pool_all();
+    fill_pool     = req_pool;
+    bank_affinity = 1'b1;
+    req_mode      = GEN_RANDOM;
+    spill_mode    = GEN_RANDOM;
+    fill_mode     = GEN_RANDOM;
+    fill_percent  = 10;
+    wait_cycles(300);
+    start_spill_bist();
+    first  = total_broadcasts();
+    writes = '{16'hFFFC, 16'h5556, 16'hAAA9, 16'h0F0F};
+    foreach (writes[i]) begin
+      ring_write_wait(0, 2, writes[i]);
+      wait_cycles(150);
+    end
+    ring_read(0, 1, value);
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b1, 1'b0, 4'h0, "after BIST_CTRL writes during a spill BIST");
+    if (spill_open_edge >= 0) fail("bench: spill BIST over before the BIST_CTRL writes were made");
+    $display("INFO %0d broadcasts during the BIST_CTRL writes", total_broadcasts() - first);
+    if (total_broadcasts() - first < 1000) fail("requests stall during a spill BIST");
+    finish_spill_bist();
+    wait_cycles(200);
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b0, 1'b1, 4'h0, "after the spill BIST");
+    read_bank_status(banks_after);
+    compare_bank_status(banks_before, banks_after, "after the spill BIST");
+
+    // Writes of 0 and 2 while idle
+    ring_write_wait(0, 2, 16'h0000);
+    wait_cycles(100);
+    ring_write_wait(0, 2, 16'h0002);
+    wait_cycles(200);
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b0, 1'b1, 4'h0, "after BIST_CTRL writes of 0 and 2");
+    stop_traffic();
+    settle();
+    request_sample(64);
+
+    // A whole-block start that is taken loads the ring copy
+    expect_bist('{default: '0});
+    run_bist();
+    model.block_start();
+    settle();
+    fill_all();
+    probe_hash(96);
+    ring_read(0, 1, value);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // spill_start
+  // ---------------------------------------------------------------------------
+  // Ports of every spill BIST without spill traffic open a fixed number of
+  // clk cycles after the ring edge at which its start lands.
+  longint    reference_close = -1;
+  longint    reference_open  = -1;
+  bit [15:0] status_trace [longint];
+
+  function automatic void check_spill_timing(longint land, string what);
+    longint base;
+    if (!cycle_at_ring.exists(land) || spill_open_edge < 0) begin
+      fail($sformatf("bench: no timing for %s", what));
+      return;
+    end
+    base = cycle_at_ring[land];
+    if (reference_open < 0) begin
+      reference_close = spill_close_edge - base;
+      reference_open  = spill_open_edge - base;
+      $display("INFO spill ports close %0d and open %0d clk cycles after the start lands", reference_close,
+               reference_open);
+    end else if (spill_close_edge - base != reference_close || spill_open_edge - base != reference_open) begin
+      fail($sformatf("%s: spill ports close %0d and open %0d cycles after the start, %0d and %0d before", what,
+                     spill_close_edge - base, spill_open_edge - base, reference_close, reference_open));
+    end
+  endfunction
+
+  // A spill start, then reads of the top's STATUS every four ring edges,
+  // the first one gap edges after the write, until the ports have opened.
+  // Samples are kept by their ring edge after the landing of the start.
+  task automatic status_stream(input int gap);
+    bit [63:0] bytes;
+    bit [63:0] read_bytes;
+    bit [63:0] read_mask;
+    longint    land;
+    longint    start;
+    int        write_id;
+    int        id;
+    int        count;
+    int        ids [$];
+    read_bytes = frame_bytes(1'b0, 0, 3, 16'h0);
+    read_mask  = '1;
+    read_mask[23:8] = '0;
+    bytes = frame_bytes(1'b1, 0, 2, 16'h0003);
+    arm_spill_watch();
+    start = cycle;
+    ring.launch(3, bytes, bytes, '1, MUST_APPEAR, 1, write_id);
+    land = ring.start_edge(write_id) + 2;
+    transfers[0]++;
+    pend_certain_until[0]   = land;
+    pend_uncertain_until[0] = land + PEND_WINDOW;
+    do begin
+      ring.launch(3, read_bytes, read_bytes, read_mask, MUST_APPEAR, (ids.size() == 0) ? gap : 1, id);
+      ids.push_back(id);
+    end while (!(spill_open_edge >= 0 && cycle > spill_open_edge + STREAM_TAIL) &&
+               cycle - start < SPILL_MARCH + 3000);
+    spill_watch = 1'b0;
+    ring.collect(write_id, bytes, count);
+    foreach (ids[i]) begin
+      longint landing;
+      ring.collect(ids[i], bytes, count);
+      landing = ring.start_edge(ids[i]) + 1;
+      check_status(0, bytes[23:8], landing);
+      status_trace[landing - land] = bytes[23:8];
+    end
+    if (spill_open_edge < 0) begin
+      fail("spill ports do not open again during the STATUS stream");
+      return;
+    end
+    check_spill_length();
+    check_spill_timing(land, $sformatf("STATUS stream %0d", gap));
+  endtask
+
+  // Checks the merged samples, one per ring edge, against the edges of
+  // section 7.2: busy rises and done falls together, busy falls as done
+  // rises, each bit at most one ring edge from the other.
+  function automatic void check_status_trace(bit [3:0] failing);
+    longint first_key;
+    longint last_key;
+    longint clear_at;
+    longint busy_at;
+    longint undone_at;
+    longint idle_at;
+    longint done_at;
+    clear_at  = -1;
+    busy_at   = -1;
+    undone_at = -1;
+    idle_at   = -1;
+    done_at   = -1;
+    if (!status_trace.first(first_key)) begin
+      fail("no STATUS samples");
+      return;
+    end
+    last_key = first_key;
+    while (status_trace.exists(last_key + 1)) last_key++;
+    for (longint r = first_key; r <= last_key; r++) begin
+      bit [15:0] value;
+      value = status_trace[r];
+      if (clear_at < 0 && !value[0]) clear_at = r;
+      if (busy_at < 0 && value[1]) busy_at = r;
+      if (undone_at < 0 && !value[2]) undone_at = r;
+      if (busy_at >= 0 && idle_at < 0 && !value[1]) idle_at = r;
+      if (undone_at >= 0 && done_at < 0 && value[2]) done_at = r;
+      if (value[2] && value[7:3] != {failing, failing != 4'h0})
+        fail($sformatf("STATUS %04h at ring edge %0d of the start: result moves while done is high", value, r));
+      if (busy_at >= 0 && idle_at < 0 && !value[1] && r > busy_at)
+        fail($sformatf("STATUS %04h at ring edge %0d: busy drops during the spill BIST", value, r));
+      if (idle_at >= 0 && value[1])
+        fail($sformatf("STATUS %04h at ring edge %0d: busy again after the end", value, r));
+      if (done_at >= 0 && !value[2])
+        fail($sformatf("STATUS %04h at ring edge %0d: done drops after the end", value, r));
+    end
+    $display("INFO STATUS per ring edge from %0d to %0d: pending clear at %0d, busy %0d to %0d, done low %0d to %0d",
+             first_key, last_key, clear_at, busy_at, idle_at, undone_at, done_at);
+    if (clear_at < 0 || busy_at < 0 || undone_at < 0 || idle_at < 0 || done_at < 0 || last_key < done_at + 4) begin
+      fail("STATUS samples do not show the whole spill BIST");
+      return;
+    end
+    if (busy_at > clear_at + 1)
+      fail($sformatf("busy high %0d ring edges after bit 0 cleared", busy_at - clear_at));
+    if (undone_at < busy_at - 1 || undone_at > busy_at + 1)
+      fail($sformatf("done falls at ring edge %0d, busy rises at %0d", undone_at, busy_at));
+    if (done_at < idle_at || done_at > idle_at + 1)
+      fail($sformatf("done rises at ring edge %0d, busy falls at %0d", done_at, idle_at));
+  endfunction
+
+  // Spill starts landing in each ring edge around the end of a spill BIST.
+  // A start is taken when it reaches the clk side while the sequencer is
+  // idle, seen at the ports as a second close. The write takes effect at
+  // the landing edge or the next one, and the synchronizer adds two or
+  // three clk edges, so only starts clear of that window are judged.
+  localparam int SYNC_EARLY = 2;
+  localparam int SYNC_LATE  = 3;
+  localparam int READY_LAG  = 3;              // idle sequencer to the first open edge
+
+  task automatic sweep_end_starts(input bit [3:0] failing);
+    bit [63:0] bytes;
+    bit [15:0] value;
+    string     outcome;
+    longint    base_land;
+    longint    target;
+    longint    land;
+    longint    arrival;
+    longint    latest;
+    longint    ended;
+    bit        running;
+    bit        taken;
+    int        id;
+    int        count;
+    int        taken_count;
+    int        ignored_count;
+    running       = 1'b0;
+    taken_count   = 0;
+    ignored_count = 0;
+    for (int k = -3; k <= 1; k++) begin
+      if (!running) begin
+        start_spill_bist();
+        base_land = spill_write_land;
+      end
+      target = base_land + longint'(real'(reference_open) * period_ns / 10.0) + k;
+      if (ring.edge_count > target - 3) begin
+        fail("bench: sweep start cannot be placed");
+        return;
+      end
+      while (ring.edge_count < target - 3) @(negedge ring_clk);
+      bytes = frame_bytes(1'b1, 0, 2, 16'h0003);
+      ring.launch(3, bytes, bytes, '1, MUST_APPEAR, -1, id);
+      land = ring.start_edge(id) + 2;
+      transfers[0]++;
+      pend_certain_until[0]   = land;
+      pend_uncertain_until[0] = land + PEND_WINDOW;
+      finish_spill_bist();
+      check_spill_timing(base_land, $sformatf("sweep point %0d", k));
+      ended = spill_open_edge;
+      arm_spill_watch();
+      ring.collect(id, bytes, count);
+      arrival = cycle_at_ring[land];
+      latest  = cycle_at_ring[land + 1];
+      for (int tries = 0; tries < 30; tries++) begin
+        ring_read(0, 3, value);
+        if (!value[0]) break;
+      end
+      ring_read(0, 3, value);
+      while (cycle < ended + 300 && spill_close_edge < 0) @(negedge clk);
+      taken = (spill_close_edge >= 0);
+      outcome = taken ? "taken" : "ignored";
+      $display("INFO spill start landing %0d clk cycles from the open: %s", arrival - ended, outcome);
+      if (taken) begin
+        taken_count++;
+        expect_top_status(value, 1'b1, 1'b0, failing, "after a start taken at the end of a spill BIST");
+        if (latest + SYNC_LATE < ended - READY_LAG)
+          fail($sformatf("start landing %0d cycles before the open was taken", ended - arrival));
+        running   = 1'b1;
+        base_land = land;
+      end else begin
+        ignored_count++;
+        spill_watch = 1'b0;
+        expect_top_status(value, 1'b0, 1'b1, failing, "after a start ignored at the end of a spill BIST");
+        if (arrival + SYNC_EARLY > ended)
+          fail($sformatf("start landing %0d cycles after the open was ignored", arrival - ended));
+        running = 1'b0;
+      end
+    end
+    if (running) begin
+      finish_spill_bist();
+      check_spill_timing(base_land, "last sweep point");
+    end
+    if (taken_count == 0 || ignored_count == 0)
+      fail($sformatf("sweep gives %0d taken and %0d ignored starts, both expected", taken_count, ignored_count));
+  endtask
+
+  // A pop taken alone at the last edge before the close must still read
+  // its own word, because the drain has to wait for a command accepted
+  // while the ready outputs were high. A pop presented at the close edge
+  // waits for the open and finds an empty stack.
+  // Waits for the spill commands alone, while requests go on
+  task automatic settle_spills();
+    longint start;
+    bit     busy;
+    start = cycle;
+    do begin
+      @(negedge clk);
+      busy = (spill_waiting != 0);
+      for (int u = 0; u < UNITS; u++) if (spill_script[u].size() > 0 || spill_hold[u]) busy = 1'b1;
+    end while (busy && cycle - start < 1000);
+    if (busy) fail($sformatf("%0d spill commands still open", spill_waiting));
+  endtask
+
+  task automatic lone_pop_at_close();
+    bit [63:0] bytes;
+    longint    land;
+    longint    base;
+    int        id;
+    int        count;
+    spill_at(0, 1'b0, rng.next(), 0);
+    spill_at(12, 1'b0, rng.next(), 0);
+    settle_spills();
+    bytes = frame_bytes(1'b1, 0, 2, 16'h0003);
+    arm_spill_watch();
+    ring.launch(3, bytes, bytes, '1, MUST_APPEAR, 1, id);
+    land = ring.start_edge(id) + 2;
+    transfers[0]++;
+    pend_certain_until[0]   = land;
+    pend_uncertain_until[0] = land + PEND_WINDOW;
+    base = cycle_at_ring[land];
+    if (cycle + 1 >= base + reference_close - 1) fail("bench: lone pop cannot be placed");
+    spill_at(0, 1'b1, 32'h0, base + reference_close - 1);
+    spill_at(12, 1'b1, 32'h0, base + reference_close);
+    ring.collect(id, bytes, count);
+    finish_spill_bist();
+    if (spill_close_edge - base != reference_close)
+      fail($sformatf("spill ports close %0d cycles after the start, %0d before", spill_close_edge - base,
+                     reference_close));
+    if (!close_fire[0] || !close_pop[0]) fail("bench: lone pop not taken at the last edge before the close");
+    if (!open_fire[12] || !open_pop[12]) fail("bench: pop held at the close not taken at the open");
+    settle_spills();
+  endtask
+
+  task automatic test_spill_start();
+    bank_words_t banks_before;
+    bank_words_t banks_after;
+    bit [15:0]   value;
+    bit [3:0]    failing;
+    init_block();
+    ring_clock_log = 1'b1;
+    set_units(1'b0);
+    fill_all();
+    read_bank_status(banks_before);
+    pool_all();
+    fill_pool    = req_pool;
+    req_mode     = GEN_RANDOM;
+    req_percent  = 10;
+    fill_mode    = GEN_RANDOM;
+    fill_percent = 5;
+    failing      = 4'b1000;
+    plant_fault("g_spill[3]", "u_macro", 30, 1'b0);
+    expect_bist('{{1'b0, failing}, 5'b0, 5'b0, 5'b0, 5'b0});
+
+    // Starts of either kind while a spill BIST is busy
+    start_spill_bist();
+    ring_write_wait(0, 2, 16'h0001);
+    wait_cycles(100);
+    ring_write_wait(0, 2, 16'h0003);
+    wait_cycles(100);
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b1, 1'b0, 4'h0, "after starts written during a spill BIST");
+    finish_spill_bist();
+    check_spill_timing(spill_write_land, "spill BIST with starts written while busy");
+    for (int i = 0; i < 400; i++) begin
+      @(negedge clk);
+      if (fill_ready !== 1'b1 || spill_ready != '1) begin
+        fail("a port closes after a spill BIST whose starts were ignored");
+        break;
+      end
+    end
+    wait_top_idle(value);
+    expect_top_status(value, 1'b0, 1'b1, failing, "after a spill BIST with a fault in spill SRAM 3");
+    read_bank_status(banks_after);
+    compare_bank_status(banks_before, banks_after, "after starts written during a spill BIST");
+
+    // STATUS in every ring edge around a start and an end
+    status_trace.delete();
+    for (int gap = 1; gap <= 4; gap++) status_stream(gap);
+    check_status_trace(failing);
+
+    sweep_end_starts(failing);
+    clear_faults();
+    lone_pop_at_close();
+    read_bank_status(banks_after);
+    compare_bank_status(banks_before, banks_after, "after the spill BISTs");
+
+    // Whole-block BIST as soon as bit 1 is low
+    wait_top_idle(value);
+    expect_top_status(value, 1'b0, 1'b1, 4'h0, "after the last spill BIST");
+    expect_bist('{default: '0});
+    run_bist();
+    stop_traffic();
+    settle();
+    fill_all();
+    for (int u = 0; u < UNITS; u++) spill_at(u, 1'b1, 32'h0, 0);
+    settle();
+    probe_hash(64);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // spill_reset
+  // ---------------------------------------------------------------------------
+  task automatic full_traffic();
+    pool_all();
+    fill_pool    = req_pool;
+    req_mode     = GEN_RANDOM;
+    spill_mode   = GEN_RANDOM;
+    fill_mode    = GEN_RANDOM;
+    fill_percent = 20;
+  endtask
+
+  // Spill BIST running for a while, with no fill close to the reset that
+  // follows, so that every node stays as the model holds it.
+  task automatic spill_bist_before_reset();
+    full_traffic();
+    wait_cycles(300);
+    start_spill_bist();
+    wait_cycles(800);
+    fill_mode = GEN_OFF;
+    wait_cycles(FILL_SHADOW + 20);
+    spill_watch = 1'b0;
+  endtask
+
+  task automatic check_abandoned(input string what);
+    bit [15:0] value;
+    longint    ended;
+    ended = spill_close_edge + SPILL_MARCH + SPILL_EXTRA + 100;
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b0, 1'b0, 4'h0, {"after ", what, " in a spill BIST"});
+    request_sample(128);
+    full_traffic();
+    arm_spill_watch();
+    while (cycle < ended) @(negedge clk);
+    if (spill_close_edge >= 0) fail($sformatf("spill ports close at %0d after %s", spill_close_edge, what));
+    spill_watch = 1'b0;
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b0, 1'b0, 4'h0, {"past the end of a spill BIST abandoned by ", what});
+    stop_traffic();
+    settle();
+  endtask
+
+  task automatic test_spill_reset();
+    bit [15:0] value;
+    bit [63:0] bytes;
+    longint    first;
+    longint    since;
+    int        id;
+    int        count;
+    init_block();
+    ring_clock_log = 1'b1;
+    set_units(1'b0);
+    ring_write_wait(0, 1, 16'(rng.next()) | 16'h0101);
+    fill_all();
+
+    // rst_n alone at its minimum length
+    spill_bist_before_reset();
+    clk_reset_begin();
+    wait_cycles(RESET_SETTLE + 2);
+    present_first_accesses();
+    repeat (16 - RESET_SETTLE - 2) @(posedge clk);
+    clk_reset_end();
+    bist_phase = BIST_UNKNOWN;
+    check_first_accesses("rst_n alone");
+    ring_read(0, 1, value);
+    check_abandoned("rst_n alone");
+
+    // ring_rst_n alone at its minimum length, with a fill in every cycle
+    full_traffic();
+    fill_percent = 100;
+    wait_cycles(300);
+    start_spill_bist();
+    wait_cycles(100);
+    plant_fault("g_spill[1]", "u_macro", 3, 1'b1);
+    expect_bist('{5'b00010, 5'b0, 5'b0, 5'b0, 5'b0});
+    wait_cycles(400);
+    @(negedge ring_clk);
+    first = fills_accepted;
+    since = cycle;
+    ring_reset_begin();
+    wait_ring(8);
+    ring_reset_end(1'b0);
+    // The frame that starts with the release is dropped whole
+    ring.launch(3, frame_bytes(1'b0, 0, 0, 16'h0), '0, '0, MUST_DROP, -1, id);
+    ring.collect(id, bytes, count);
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b1, 1'b0, 4'h0, "after ring_rst_n alone in a spill BIST");
+    $display("INFO %0d fills in the %0d clk cycles around ring_rst_n", fills_accepted - first, cycle - since);
+    if (fills_accepted - first < cycle - since - 1)
+      fail($sformatf("%0d fills in %0d cycles around ring_rst_n alone", fills_accepted - first, cycle - since));
+    ring_read(0, 1, value);
+    fill_percent = 20;
+    while (cycle < spill_close_edge + 4500) @(negedge clk);
+    clear_faults();
+    finish_spill_bist();
+    wait_cycles(100);
+    ring_read(0, 3, value);
+    expect_top_status(value, 1'b0, 1'b1, 4'b0010, "after a spill BIST that ring_rst_n hit");
+    stop_traffic();
+    settle();
+
+    // Both together, with the hash at its reset value so no node moves
+    ring_write_wait(0, 1, 16'h0);
+    fill_all();
+    spill_bist_before_reset();
+    @(negedge ring_clk);
+    #(0.3);
+    rst_n         = 1'b0;
+    rst_active    = 1'b1;
+    rst_fall_edge = cycle;
+    rst_purge_due = 1'b1;
+    ring_reset_begin();
+    fork
+      begin
+        wait_ring(8);
+        #(0.3);
+        rst_n         = 1'b1;
+        rst_active    = 1'b0;
+        rst_rise_edge = cycle;
+        ring_reset_end(1'b1);
+        model.power_up();
+        bist_phase = BIST_NONE;
+        ring.launch(3, frame_bytes(1'b0, 0, 0, 16'h0), '0, '0, MUST_DROP, -1, id);
+        ring.collect(id, bytes, count);
+        ring_read(0, 3, value);
+        expect_top_status(value, 1'b0, 1'b0, 4'h0, "after both resets in a spill BIST");
+        ring_read(0, 1, value);
+      end
+      begin
+        wait_cycles(RESET_SETTLE + 2);
+        present_first_accesses();
+        wait (rst_n === 1'b1);
+        check_first_accesses("both resets");
+      end
+    join
+    check_abandoned("both resets");
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
   task automatic end_run();
@@ -2159,7 +3112,8 @@
     options_ready = 1'b1;
     $display("INFO test %s seed %0d clk period %0.3f ns ring offset %0.3f ns", test_name, seed, period_ns, ring_offset_ns);
     if (!(test_name inside {"workload", "fill_rate", "latency", "merge", "credits", "fill_order", "spill", "ecc",
-                            "ring", "mbist", "reset_clk", "reset_ring"})) begin
+                            "ring", "mbist", "reset_clk", "reset_ring", "spill_bist", "spill_hash",
+                            "spill_start", "spill_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       end_run();
     end
@@ -2178,6 +3132,10 @@
   initial begin wait (options_ready); if (test_name == "mbist")      begin test_mbist();      end_run(); end end
   initial begin wait (options_ready); if (test_name == "reset_clk")  begin test_reset_clk();  end_run(); end end
   initial begin wait (options_ready); if (test_name == "reset_ring") begin test_reset_ring(); end_run(); end end
+  initial begin wait (options_ready); if (test_name == "spill_bist")  begin test_spill_bist();  end_run(); end end
+  initial begin wait (options_ready); if (test_name == "spill_hash")  begin test_spill_hash();  end_run(); end end
+  initial begin wait (options_ready); if (test_name == "spill_start") begin test_spill_start(); end_run(); end end
+  initial begin wait (options_ready); if (test_name == "spill_reset") begin test_spill_reset(); end_run(); end end
 
   // Clocks
   always begin
