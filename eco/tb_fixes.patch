diff -ruN a/tb/nmc_ref_model.sv b/tb/nmc_ref_model.sv
--- a/tb/nmc_ref_model.sv
+++ b/tb/nmc_ref_model.sv
@@ -348,11 +348,22 @@
       ring_rw_open[0] = 1'b0;
     endfunction
 
-    // Whole-block start taken by the clk side, which loads the ring copy
+    // Whole-block start at its bank start, after the drain. The working copy
+    // is loaded from the ring copy that the start carried.
     function void block_start();
       set_hash(ring_rw[0]);
     endfunction
 
+    // Power-up reset decided by one level alone, which clears both copies
+    // of its read-write register
+    function void level_power_up(int node);
+      ring_rw[node]      = '0;
+      ring_rw_alt[node]  = '0;
+      ring_rw_open[node] = 1'b0;
+      if (node == 0) set_hash('0);
+      else inject[node - 1] = '0;
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/nmc_tb.sv b/tb/nmc_tb.sv
--- a/tb/nmc_tb.sv
+++ b/tb/nmc_tb.sv
@@ -247,6 +247,14 @@
   bit     withdraw_requests = 1'b0;
   bit     withdraw_spills   = 1'b0;
 
+  // A whole-block start loads the ring copy of HASH_MASK at the bank start,
+  // which follows the drain. The bench applies it once every port is closed
+  // and every request taken before the close has been answered.
+  bit     block_start_due   = 1'b0;
+
+  // Set while no BIST and no reset may close the fill or spill ports
+  bit     ports_held_open   = 1'b0;
+
   // ===========================================================================
   // Scoreboard
   // ===========================================================================
@@ -424,6 +432,7 @@
     for (int u = 0; u < UNITS; u++) spill_q[u].delete();
     spill_waiting = 0;
     model.clk_reset();
+    block_start_due = 1'b0;
     foreach (fill_log[i])
       if (fill_log[i].accepted >= rst_fall_edge - FILL_SHADOW) begin
         model.invalidate(fill_log[i].node);
@@ -468,6 +477,21 @@
     end
   endfunction
 
+  function automatic void watch_block_start();
+    if (!block_start_due || rst_active || any_ready() || outstanding != 0) return;
+    model.block_start();
+    block_start_due = 1'b0;
+  endfunction
+
+  function automatic void check_open_ports();
+    if (!ports_held_open) return;
+    if (fill_ready !== 1'b1 || spill_ready !== '1) begin
+      fail($sformatf("fill_ready %0b and spill_ready %04h with no BIST started and no reset", fill_ready,
+                     spill_ready));
+      ports_held_open = 1'b0;
+    end
+  endfunction
+
   // The monitor starts once the power-up reset has reached every flop.
   bit monitor_on = 1'b0;
 
@@ -485,6 +509,8 @@
       check_timeouts();
       check_reset_window();
       check_bist_window();
+      watch_block_start();
+      check_open_ports();
     end
     if (errors >= ABORT_ERRORS) -> abort_run;
   end
@@ -1752,11 +1778,7 @@
   // Ports must shut soon after the transfer and stay shut while any engine
   // is busy.
   task automatic run_bist();
-    bit [15:0] value;
-    bit        done [RING_NODES];
-    bit        all_done;
-    longint    busy_seen;
-    longint    start;
+    longint start;
     fill_mode        = GEN_OFF;
     start            = cycle;
     bist_close_edge  = start + 150;
@@ -1764,9 +1786,19 @@
     bist_wiped       = 1'b0;
     bist_reopen_edge = -1;
     bist_phase       = BIST_RUNNING;
+    block_start_due  = 1'b1;
     ring_write(0, 2, 16'h1);
     spill_mode = GEN_OFF;
+    await_bist(start);
+  endtask
 
+  // Polls every node until its BIST is done. Start is the clk cycle of the
+  // BIST_CTRL write.
+  task automatic await_bist(input longint start);
+    bit [15:0] value;
+    bit        done [RING_NODES];
+    bit        all_done;
+    longint    busy_seen;
     busy_seen = -1;
     foreach (done[k]) done[k] = 1'b0;
     all_done = 1'b0;
@@ -2608,10 +2640,9 @@
     settle();
     request_sample(64);
 
-    // A whole-block start that is taken loads the ring copy
+    // A whole-block start that is taken loads the ring copy at the bank start
     expect_bist('{default: '0});
     run_bist();
-    model.block_start();
     settle();
     fill_all();
     probe_hash(96);
@@ -3080,6 +3111,809 @@
     check_abandoned("both resets");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Ring streams
+  // ---------------------------------------------------------------------------
+  // Reads in one stream of frames, one every four ring edges. Landings give
+  // the edge at which byte 1 passed each node.
+  task automatic read_stream(input int nodes [$], input int addresses [$], output bit [15:0] values [$],
+                             output longint landings [$]);
+    bit [63:0] bytes;
+    bit [63:0] mask;
+    int        ids [$];
+    int        id;
+    int        count;
+    mask       = '1;
+    mask[23:8] = '0;
+    foreach (nodes[i]) begin
+      bytes = frame_bytes(1'b0, nodes[i], addresses[i], 16'h0);
+      ring.launch(3, bytes, bytes, mask, MUST_APPEAR, 1, id);
+      ids.push_back(id);
+    end
+    values.delete();
+    landings.delete();
+    foreach (ids[i]) begin
+      ring.collect(ids[i], bytes, count);
+      values.push_back(bytes[23:8]);
+      landings.push_back(ring.start_edge(ids[i]) + 1 + ring_position(nodes[i]));
+    end
+  endtask
+
+  // Writes in one stream of frames, then waits out the longest time a
+  // transfer may stay pending.
+  task automatic write_stream(input int nodes [$], input int addresses [$], input bit [15:0] values [$]);
+    bit [63:0] bytes;
+    longint    land;
+    longint    last_land;
+    int        ids [$];
+    int        id;
+    int        count;
+    last_land = 0;
+    foreach (nodes[i]) begin
+      bytes = frame_bytes(1'b1, nodes[i], addresses[i], values[i]);
+      ring.launch(3, bytes, bytes, '1, MUST_APPEAR, 1, id);
+      ids.push_back(id);
+      land = ring.start_edge(id) + 2 + ring_position(nodes[i]);
+      if (pend_hold[nodes[i]] || land <= pend_uncertain_until[nodes[i]])
+        fail($sformatf("bench: write to node %0d while a transfer may be pending", nodes[i]));
+      model.ring_write(nodes[i], addresses[i], values[i], WRITE_ACCEPTED);
+      transfers[nodes[i]]++;
+      pend_certain_until[nodes[i]]   = land;
+      pend_uncertain_until[nodes[i]] = land + PEND_WINDOW;
+      if (land > last_land) last_land = land;
+    end
+    foreach (ids[i]) ring.collect(ids[i], bytes, count);
+    while (ring.edge_count <= last_land + PEND_WINDOW) @(negedge ring_clk);
+  endtask
+
+  // One request for every node that the model holds
+  task automatic request_all();
+    int count;
+    count = 0;
+    for (int n = 0; n < NODES; n++)
+      if (model.node_valid(n)) begin
+        request_at(count % UNITS, n, 0);
+        count++;
+      end
+    settle();
+  endtask
+
+  // Fills a few nodes of every bank and reads each back once
+  task automatic probe_banks(input int per_bank);
+    int nodes [$];
+    int all   [$];
+    for (int b = 0; b < BANKS; b++) begin
+      distinct_nodes(per_bank, nodes, b);
+      foreach (nodes[i]) all.push_back(nodes[i]);
+    end
+    foreach (all[i]) fill_random(all[i]);
+    settle();
+    foreach (all[i]) request_at(i % UNITS, all[i], cycle + 2);
+    settle();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // block_start_hash
+  // ---------------------------------------------------------------------------
+  localparam int CLOSE_LIMIT = 400;   // clk edges from the BIST_CTRL write to closed ports
+
+  // Every request port asks in every cycle, fills come at about 0.7 a cycle
+  task automatic dense_traffic();
+    pool_all();
+    fill_pool     = req_pool;
+    bank_affinity = 1'b0;
+    req_percent   = 100;
+    req_mode      = GEN_RANDOM;
+    fill_percent  = 70;
+    fill_mode     = GEN_RANDOM;
+  endtask
+
+  // Writes BIST_CTRL = 1 under traffic and returns the last edge at which a
+  // port could take a transfer, or -1. With a delay of zero or more, rst_n
+  // is asserted that many edges after the close.
+  task automatic write_block_start(input int delay, output longint last_open);
+    longint start;
+    start     = cycle;
+    last_open = -1;
+    log_on    = 1'b1;
+    answer_log.delete();
+    block_start_due = 1'b1;
+    fork
+      ring_write(0, 2, 16'h0001);
+      begin
+        while (any_ready() && cycle - start < CLOSE_LIMIT) @(negedge clk);
+        if (!any_ready()) last_open = cycle;
+        if (last_open >= 0 && delay >= 0) reset_in_drain(last_open, delay);
+      end
+    join
+    if (last_open < 0) fail("ports do not close after a BIST_CTRL write of 1");
+  endtask
+
+  // rst_n at its minimum length, which must take hold while requests taken
+  // before the close are still open, so that no bank has started.
+  task automatic reset_in_drain(input longint last_open, input int delay);
+    int fills;
+    fills = fills_near(last_open);
+    while (cycle < last_open + delay) @(negedge clk);
+    clk_reset_begin();
+    repeat (2) @(posedge clk);
+    @(negedge clk);
+    if (outstanding == 0)
+      fail($sformatf("bench: drain over before rst_n took hold, %0d edges after the close", delay));
+    $display("INFO rst_n %0d edges after the close: %0d requests open, %0d of the last open edge answered, %0d fills at it",
+             delay, outstanding, taken_at(last_open), fills);
+    repeat (14) @(posedge clk);
+    clk_reset_end();
+    bist_phase = BIST_NONE;
+  endtask
+
+  function automatic int taken_at(longint edge_at);
+    int count;
+    count = 0;
+    foreach (answer_log[i]) if (answer_log[i].accepted == edge_at) count++;
+    return count;
+  endfunction
+
+  function automatic int fills_near(longint edge_at);
+    int count;
+    count = 0;
+    foreach (fill_log[i]) if (fill_log[i].accepted >= edge_at - 1 && fill_log[i].accepted <= edge_at) count++;
+    return count;
+  endfunction
+
+  // rst_n delay clk edges after the close abandons the start during its
+  // drain, so the hash in force must stay and HASH_MASK reads the ring copy.
+  task automatic abandon_block_start(input int delay);
+    bit [15:0] value;
+    longint    last_open;
+    dense_traffic();
+    wait_cycles(100 + rng.below(40));
+    write_block_start(delay, last_open);
+    wait_cycles(OPEN_LIMIT + 200);
+    ring_read(0, 1, value);
+    ring_read(0, 3, value);
+    stop_traffic();
+    settle();
+    log_on = 1'b0;
+    request_all();
+  endtask
+
+  // A start that runs loads the ring copy at the bank start, after every
+  // request taken before the close was answered under the old hash.
+  task automatic complete_block_start();
+    bit [15:0] value;
+    longint    last_open;
+    longint    start;
+    longint    last_answer;
+    int        at_close;
+    int        fills;
+    dense_traffic();
+    wait_cycles(100 + rng.below(40));
+    expect_bist('{default: '0});
+    bist_phase = BIST_RUNNING;
+    start      = cycle;
+    write_block_start(-1, last_open);
+    stop_traffic();
+    if (last_open < 0) begin
+      settle();
+      return;
+    end
+    bist_close_edge  = last_open + 1;
+    bist_wiped       = 1'b0;
+    bist_reopen_edge = -1;
+    bist_watch       = 1'b1;
+    await_bist(start);
+    settle();
+    log_on      = 1'b0;
+    at_close    = taken_at(last_open);
+    fills       = fills_near(last_open);
+    last_answer = last_open;
+    foreach (answer_log[i])
+      if (answer_log[i].accepted <= last_open && answer_log[i].seen > last_answer) last_answer = answer_log[i].seen;
+    $display("INFO whole-block start: %0d requests of the last open edge answered, %0d fills at it, drain %0d edges",
+             at_close, fills, last_answer - last_open);
+    if (at_close == 0) fail("bench: no request taken at the last open edge");
+    if (block_start_due) fail("bench: drain of the whole-block start not seen");
+    fill_all();
+    request_all();
+    ring_read(0, 1, value);
+  endtask
+
+  task automatic test_block_start_hash();
+    bit [15:0] value;
+    bit [15:0] ring_copy;
+    init_block();
+    set_units(1'b0);
+    fill_all();
+    for (int round = 0; round < 2; round++) begin
+      // Ring copy made to differ from the hash in force
+      do ring_copy = 16'(rng.next()) | 16'h0101; while (ring_copy == model.hash);
+      bist_phase = BIST_NONE;
+      drop_hash_write(ring_copy);
+      ring_read(0, 1, value);
+      $display("INFO HASH_MASK in force %04h, ring copy %04h", model.hash, ring_copy);
+      request_all();
+
+      // rst_n at points through the drain, after a first start that runs
+      if (round > 0)
+        for (int point = 0; point < 8; point++) abandon_block_start(4 * point);
+
+      complete_block_start();
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // inject_ring_reset
+  // ---------------------------------------------------------------------------
+  // Lead is the time from the ring_rst_n fall to the ring edge at which the
+  // bank's node takes the last byte of the frame. Quarter steps keep every
+  // fall clear of a ring edge.
+  localparam real LEAD_FIRST = 4.25;
+  localparam real LEAD_STEP  = 0.5;
+  localparam int  LEAD_STEPS = 41;
+
+  // ERR_INJECT write to a bank with ring_rst_n falling lead ns before the
+  // last byte reaches the bank's node. Returns the value read back afterwards.
+  task automatic cut_inject_write(input int bank, input bit [15:0] value, input real lead,
+                                  output bit [15:0] read_value);
+    bit [63:0] bytes;
+    longint    land;
+    real       fall_at;
+    int        id;
+    int        drop_id;
+    int        count;
+    @(negedge ring_clk);
+    while (ring.edge_count - ring.last_valid_edge < 2) @(negedge ring_clk);
+    land    = ring.edge_count + 3 + ring_position(bank + 1);
+    fall_at = $realtime + 5.0 + 10.0 * real'(land - ring.edge_count - 1) - lead;
+    model.ring_write(bank + 1, 2, value, WRITE_UNCERTAIN);
+    transfers[bank + 1]++;
+    pend_certain_until[bank + 1]   = -1;
+    pend_uncertain_until[bank + 1] = land + PEND_WINDOW;
+    bytes = frame_bytes(1'b1, bank + 1, 2, value);
+    fork
+      ring.launch(3, bytes, bytes, '1, MAY_DROP, -1, id);
+      begin
+        #(fall_at - $realtime);
+        ring_reset_begin();
+        #(80.0);
+        @(negedge ring_clk);
+        ring_reset_end(1'b0);
+        // The frame that starts with the release is dropped whole
+        ring.launch(3, frame_bytes(1'b0, 0, 0, 16'h0), '0, '0, MUST_DROP, -1, drop_id);
+      end
+    join
+    ring.collect(id, bytes, count);
+    ring.collect(drop_id, bytes, count);
+    wait_transfer(bank + 1);
+    wait_ring(2);
+    ring_read(bank + 1, 2, read_value);
+  endtask
+
+  // ERR_INJECT write that rst_n drops, then a capture. Frames reach a node
+  // at most once every four ring edges, so STATUS bit 0 is polled at one
+  // edge per repetition of the case, which runs the same way every time.
+  // Edges count from the landing of the ERR_INJECT write. A capture at
+  // edge c lands one edge before a read landing at c, so the node takes it
+  // in the cycle whose state that read returns.
+  localparam real DROP_LEAD_FIRST = 1.5;   // ns from the rst_n fall to the edge of the transfer start
+  localparam real DROP_LEAD_STEP  = 4.0;
+  localparam int  DROP_LEADS      = 4;
+  localparam int  POLL_FIRST      = 3;     // earliest read after the write frame
+  localparam int  POLL_LAST       = 10;
+  localparam int  CAPTURE_FIRST   = 5;     // earliest CONTROL frame after the write frame
+  localparam int  CAPTURE_STEPS   = 4;
+
+  // A node per bank that holds a line filled with ERR_INJECT 1
+  int capture_marker [BANKS];
+
+  // rst_n falls lead ns before the edge at which the transfer starts, which
+  // drops the write. A STATUS read lands at edge read_at, or a capture is
+  // taken at edge capture_at.
+  task automatic drop_inject_write(input int bank, input bit [15:0] value, input real lead, input int read_at,
+                                   input int capture_at, output bit [15:0] status);
+    bit [63:0] bytes;
+    bit [63:0] read_mask;
+    longint    land;
+    longint    start;
+    real       fall_at;
+    int        node;
+    int        id;
+    int        next_id;
+    int        count;
+    node      = bank + 1;
+    next_id   = -1;
+    status    = '0;
+    read_mask = '1;
+    read_mask[23:8] = '0;
+    @(negedge ring_clk);
+    while (ring.edge_count - ring.last_valid_edge < 2) @(negedge ring_clk);
+    land    = ring.edge_count + 3 + ring_position(node);
+    fall_at = clear_of_edges($realtime + 5.0 + 10.0 * real'(land - ring.edge_count) - lead);
+    model.ring_write(node, 2, value, WRITE_UNCERTAIN);
+    transfers[node]++;
+    pend_certain_until[node]   = land;
+    pend_uncertain_until[node] = land + PEND_WINDOW;
+    bytes = frame_bytes(1'b1, node, 2, value);
+    fork
+      begin
+        ring.launch(3, bytes, bytes, '1, MUST_APPEAR, -1, id);
+        start = ((read_at >= 0) ? land + read_at - 1 : land + capture_at - 3) - ring_position(node);
+        if (read_at >= 0 || capture_at >= 0) begin
+          if (start < ring.last_valid_edge + 2)
+            fail($sformatf("bench: frame %0d edges after the ERR_INJECT write cannot be placed",
+                           (read_at >= 0) ? read_at : capture_at));
+          while (ring.edge_count < start - 1) @(negedge ring_clk);
+        end
+        if (read_at >= 0) begin
+          bytes = frame_bytes(1'b0, node, 3, 16'h0);
+          ring.launch(3, bytes, bytes, read_mask, MUST_APPEAR, -1, next_id);
+        end else if (capture_at >= 0) begin
+          bytes = frame_bytes(1'b1, node, 1, 16'h1);
+          ring.launch(3, bytes, bytes, '1, MUST_APPEAR, -1, next_id);
+          transfers[node]++;
+          pend_certain_until[node]   = land + capture_at - 1;
+          pend_uncertain_until[node] = land + capture_at - 1 + PEND_WINDOW;
+        end
+      end
+      begin
+        #(fall_at - $realtime);
+        rst_n         = 1'b0;
+        rst_active    = 1'b1;
+        rst_fall_edge = cycle;
+        rst_purge_due = 1'b1;
+        repeat (16) @(posedge clk);
+        clk_reset_end();
+      end
+    join
+    ring.collect(id, bytes, count);
+    if (next_id >= 0) begin
+      ring.collect(next_id, bytes, count);
+      if (read_at >= 0) begin
+        status = bytes[23:8];
+        check_status(node, status, land + read_at);
+      end
+    end
+    wait_transfer(node);
+    wait_ring(2);
+  endtask
+
+  // One repetition with the capture taken at edge capture_at. A corrected
+  // read is captured first, so that the counts held before differ from
+  // those of the capture, which finds the counters cleared by rst_n.
+  task automatic capture_after_drop(input int bank, input bit [15:0] old_value, input bit [15:0] new_value,
+                                    input real lead, input int capture_at);
+    bit [15:0] status;
+    bit [15:0] read_value;
+    bit [15:0] value;
+    int        corrected;
+    int        uncorrectable;
+    int        node;
+    request_at(capture_at % UNITS, capture_marker[bank], cycle + 2);
+    settle();
+    capture_counters(bank, corrected, uncorrectable);
+    if (corrected != model.tally[bank][CORRECTED] || uncorrectable != model.tally[bank][UNCORRECTABLE])
+      fail($sformatf("bank %0d counts %0d and %0d before the ERR_INJECT write, expected %0d and %0d", bank,
+                     corrected, uncorrectable, model.tally[bank][CORRECTED], model.tally[bank][UNCORRECTABLE]));
+    if (corrected == 0) fail($sformatf("bench: bank %0d holds no corrected read before the capture", bank));
+    for (int k = 0; k < 3; k++) model.tally[bank][k] = 0;
+    ring_write_wait(bank + 1, 2, old_value);
+
+    drop_inject_write(bank, new_value, lead, -1, capture_at, status);
+    ring_read(bank + 1, 2, read_value);
+    if (read_value != old_value)
+      fail($sformatf("bank %0d ERR_INJECT reads %0d after a capture at edge %0d, %0d before a write of %0d that rst_n dropped %0.2f ns ahead",
+                     bank, read_value, capture_at, old_value, new_value, lead));
+    ring_read(bank + 1, 4, value);
+    corrected = value;
+    ring_read(bank + 1, 5, value);
+    uncorrectable = value;
+    if (corrected != model.tally[bank][CORRECTED] || uncorrectable != model.tally[bank][UNCORRECTABLE])
+      fail($sformatf("bank %0d counts %0d and %0d after a capture at edge %0d, expected %0d and %0d", bank,
+                     corrected, uncorrectable, capture_at, model.tally[bank][CORRECTED],
+                     model.tally[bank][UNCORRECTABLE]));
+    for (int k = 0; k < 3; k++) model.tally[bank][k] = 0;
+    if (trace) $display("TRACE bank %0d capture at edge %0d after %0d dropped over %0d: ERR_INJECT reads %0d",
+                        bank, capture_at, new_value, old_value, read_value);
+
+    // Value in force, seen at the ports
+    do node = node_in_bank(bank); while (node == capture_marker[bank]);
+    fill_random(node);
+    settle();
+    request_at(capture_at % UNITS, node, cycle + 2);
+    settle();
+  endtask
+
+  task automatic test_inject_ring_reset();
+    bit [15:0] read_value;
+    bit [15:0] old_value;
+    bit [15:0] new_value;
+    real       lead;
+    real       last_through [2];
+    real       first_cut    [2];
+    int        through      [2];
+    int        cut          [2];
+    bit [15:0] status;
+    int        bank;
+    int        node;
+    int        clear_at;
+    int        first_capture;
+    init_block();
+    set_units(1'b0);
+    for (int d = 0; d < 2; d++) begin
+      last_through[d] = -1.0;
+      first_cut[d]    = 1000.0;
+      through[d]      = 0;
+      cut[d]          = 0;
+    end
+
+    // Direction 0 writes 0 over 3, direction 1 writes 3 over 0
+    for (int step = 0; step < LEAD_STEPS; step++) begin
+      lead = LEAD_FIRST + LEAD_STEP * real'(step);
+      bank = (seed + step) % BANKS;
+      for (int d = 0; d < 2; d++) begin
+        old_value = (d == 0) ? 16'h3 : 16'h0;
+        new_value = 16'h3 - old_value;
+        ring_write_wait(bank + 1, 2, old_value);
+        cut_inject_write(bank, new_value, lead, read_value);
+        model.inject[bank] = read_value[1:0];
+
+        // A line written afterwards shows the injection in force
+        node = node_in_bank(bank);
+        fill_random(node);
+        settle();
+        request_at(step % UNITS, node, cycle + 2);
+        settle();
+
+        if (read_value == new_value) begin
+          through[d]++;
+          if (lead > last_through[d]) last_through[d] = lead;
+        end else begin
+          cut[d]++;
+          if (lead < first_cut[d]) first_cut[d] = lead;
+        end
+        if (trace) $display("TRACE bank %0d ERR_INJECT %0d over %0d, ring_rst_n %0.2f ns ahead: reads %0d",
+                            bank, new_value, old_value, lead, read_value);
+      end
+    end
+
+    for (int d = 0; d < 2; d++) begin
+      $display("INFO ERR_INJECT %0d over %0d: %0d writes through up to %0.2f ns, %0d cut from %0.2f ns",
+               (d == 0) ? 0 : 3, (d == 0) ? 3 : 0, through[d], last_through[d], cut[d], first_cut[d]);
+      if (through[d] == 0 || cut[d] == 0)
+        fail($sformatf("ERR_INJECT sweep %0d: %0d writes through and %0d cut, both expected", d, through[d], cut[d]));
+      else if (last_through[d] > first_cut[d])
+        fail($sformatf("ERR_INJECT sweep %0d: write through at %0.2f ns after one cut at %0.2f ns", d,
+                       last_through[d], first_cut[d]));
+    end
+
+    // ERR_INJECT write that rst_n drops, then a capture at the first edge
+    // at which STATUS bit 0 reads 0 and at the next ones. Direction 0 drops
+    // 3 over 0, direction 1 drops 0 over 3.
+    for (int b = 0; b < BANKS; b++) begin
+      capture_marker[b] = node_in_bank(b);
+      ring_write_wait(b + 1, 2, 16'h1);
+      fill_random(capture_marker[b]);
+      settle();
+    end
+    for (int point = 0; point < DROP_LEADS; point++) begin
+      lead = DROP_LEAD_FIRST + DROP_LEAD_STEP * real'(point);
+      for (int d = 0; d < 2; d++) begin
+        bank      = (seed + point + d) % BANKS;
+        old_value = (d == 0) ? 16'h0 : 16'h3;
+        new_value = 16'h3 - old_value;
+
+        // Poll, one edge per repetition
+        clear_at = -1;
+        for (int at = POLL_FIRST; at <= POLL_LAST && clear_at < 0; at++) begin
+          ring_write_wait(bank + 1, 2, old_value);
+          drop_inject_write(bank, new_value, lead, at, -1, status);
+          ring_read(bank + 1, 2, read_value);
+          if (read_value != old_value)
+            fail($sformatf("bank %0d ERR_INJECT reads %0d after a write of %0d that rst_n dropped %0.2f ns ahead, %0d before",
+                           bank, read_value, new_value, lead, old_value));
+          if (status[0]) continue;
+          if (at == POLL_FIRST) fail($sformatf("bench: bank %0d STATUS bit 0 reads 0 at the first poll", bank));
+          clear_at = at;
+        end
+        if (clear_at < 0) begin
+          fail($sformatf("bank %0d STATUS bit 0 still high %0d edges after an ERR_INJECT write", bank, POLL_LAST));
+          continue;
+        end
+
+        // Captures from the first edge that reads 0
+        first_capture = (clear_at > CAPTURE_FIRST) ? clear_at : CAPTURE_FIRST;
+        for (int step = 0; step < CAPTURE_STEPS; step++)
+          capture_after_drop(bank, old_value, new_value, lead, first_capture + step);
+        $display("INFO bank %0d ERR_INJECT %0d dropped over %0d, rst_n %0.2f ns ahead: STATUS bit 0 reads 0 from edge %0d, captures at edges %0d to %0d",
+                 bank, new_value, old_value, lead, clear_at, first_capture, first_capture + CAPTURE_STEPS - 1);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // reset_overlap
+  // ---------------------------------------------------------------------------
+  localparam real RING_RESET_NS = 150.0;
+  localparam real OVERLAP_SURE  = 3.0;    // ns of overlap, or of gap, that decides the outcome
+  localparam int  PROBE_NODES   = 6;      // per bank
+
+  // Last command of the top before the resets
+  localparam int LAST_HASH  = 0;
+  localparam int LAST_SPILL = 1;
+  localparam int LAST_BLOCK = 2;
+
+  bit [15:0] overlap_hash;
+  int        captured_expect [BANKS];
+  int        joint_tops = 0;
+
+  // Moves a reset edge clear of every clk and ring_clk edge
+  function automatic real clear_of_edges(real at);
+    for (int tries = 0; tries < 20; tries++) begin
+      real clk_phase;
+      real ring_phase;
+      clk_phase  = at / (period_ns / 2.0) - $floor(at / (period_ns / 2.0));
+      ring_phase = (at - ring_offset_ns) / 5.0 - $floor((at - ring_offset_ns) / 5.0);
+      if (clk_phase > 0.2 && clk_phase < 0.8 && ring_phase > 0.04 && ring_phase < 0.96) return at;
+      at += 0.13;
+    end
+    return at;
+  endfunction
+
+  // Waits until a frame crosses every ring node again
+  task automatic wait_ring_open();
+    bit [63:0] bytes;
+    int        id;
+    int        count;
+    for (int tries = 0; tries < 20; tries++) begin
+      ring.launch(3, frame_bytes(1'b0, 0, 0, 16'h0), frame_bytes(1'b0, 0, 0, TOP_ID), '1, MAY_DROP, 1, id);
+      ring.collect(id, bytes, count);
+      if (count == 3) return;
+    end
+    fail("ring passes no frame after the resets");
+  endtask
+
+  // Writes that set every register back: HASH_MASK to the sweep's mask and
+  // ERR_INJECT to 3. Each ERR_INJECT write answers the captured counts,
+  // which must not move.
+  task automatic restore_registers(input bit [15:0] counts [BANKS]);
+    int        nodes     [$];
+    int        addresses [$];
+    bit [15:0] values    [$];
+    longint    landings  [$];
+    nodes     = '{0};
+    addresses = '{1};
+    values    = '{overlap_hash};
+    for (int b = 0; b < BANKS; b++) begin
+      nodes.push_back(b + 1);
+      addresses.push_back(2);
+      values.push_back(16'h3);
+    end
+    write_stream(nodes, addresses, values);
+    nodes.delete();
+    addresses.delete();
+    for (int b = 0; b < BANKS; b++) begin
+      nodes.push_back(b + 1);
+      addresses.push_back(5);
+    end
+    read_stream(nodes, addresses, values, landings);
+    for (int b = 0; b < BANKS; b++)
+      if (values[b] != counts[b])
+        fail($sformatf("bank %0d ECC_UNCORRECTABLE moves from %0d to %0d on an ERR_INJECT write", b, counts[b],
+                       values[b]));
+  endtask
+
+  // Last commands: a capture or an ERR_INJECT write in each bank, and a
+  // HASH_MASK write, a spill start or a whole-block BIST in the top. Odd
+  // leaves every request toggle at 1 after its last command.
+  task automatic last_commands(input int top_last, input bit odd, input int index);
+    int        nodes     [$];
+    int        addresses [$];
+    bit [15:0] values    [$];
+    bit        capture   [BANKS];
+    for (int b = 0; b < BANKS; b++) capture[b] = ((b + index) % 2 == 0);
+
+    // One more write where the toggle would end on the wrong value
+    if ((transfers[0] % 2 == 0) != odd) begin
+      nodes.push_back(0);
+      addresses.push_back(1);
+      values.push_back(overlap_hash);
+    end
+    for (int b = 0; b < BANKS; b++)
+      if ((transfers[b + 1] % 2 == 0) != odd) begin
+        nodes.push_back(b + 1);
+        addresses.push_back(2);
+        values.push_back(16'h3);
+      end
+    if (nodes.size() > 0) write_stream(nodes, addresses, values);
+
+    nodes.delete();
+    addresses.delete();
+    values.delete();
+    for (int b = 0; b < BANKS; b++) begin
+      nodes.push_back(b + 1);
+      addresses.push_back(capture[b] ? 1 : 2);
+      values.push_back(capture[b] ? 16'h1 : 16'h3);
+      if (capture[b]) begin
+        captured_expect[b] = model.tally[b][UNCORRECTABLE];
+        for (int k = 0; k < 3; k++) model.tally[b][k] = 0;
+      end
+    end
+    if (top_last != LAST_BLOCK) begin
+      nodes.push_back(0);
+      addresses.push_back((top_last == LAST_HASH) ? 1 : 2);
+      values.push_back((top_last == LAST_HASH) ? overlap_hash : 16'h3);
+      if (top_last == LAST_SPILL) bist_phase = BIST_UNKNOWN;
+    end
+    write_stream(nodes, addresses, values);
+    if (top_last == LAST_BLOCK) begin
+      expect_bist('{default: '0});
+      run_bist();
+      fill_all();
+    end
+  endtask
+
+  // ring_rst_n for 150 ns, and rst_n offset ns after its fall for length ns
+  task automatic overlap_point(input real offset, input real length, input int top_last, input bit odd,
+                               input int index);
+    int        nodes     [$];
+    int        addresses [$];
+    bit [15:0] values    [$];
+    bit [15:0] counts    [BANKS];
+    longint    landings  [$];
+    real       ring_fall;
+    real       ring_rise;
+    real       rst_fall;
+    real       rst_rise;
+    real       overlap;
+    bit        sure_joint;
+    bit        sure_apart;
+    bit        joint;
+    int        wait_edges;
+    string     what;
+
+    ports_held_open = 1'b0;
+    probe_banks(PROBE_NODES);
+    last_commands(top_last, odd, index);
+
+    // Reset edges clear of the clocks, with a phase that moves from point to point
+    @(negedge ring_clk);
+    ring_fall = $realtime + 60.0 + 0.3 + 0.41 * real'(index % 11);
+    ring_rise = ring_fall + RING_RESET_NS;
+    rst_fall  = clear_of_edges(ring_fall + offset);
+    rst_rise  = clear_of_edges(rst_fall + length);
+    overlap   = ((ring_rise < rst_rise) ? ring_rise : rst_rise) - ((ring_fall > rst_fall) ? ring_fall : rst_fall);
+    sure_joint = (overlap >= OVERLAP_SURE);
+    sure_apart = (overlap <= -OVERLAP_SURE);
+    what = $sformatf("rst_n %0.2f ns long at %0.2f ns of ring_rst_n (overlap %0.2f ns)", rst_rise - rst_fall,
+                     rst_fall - ring_fall, overlap);
+    fork
+      begin
+        #(ring_fall - $realtime);
+        ring_reset_begin();
+        #(ring_rise - $realtime);
+        ring_reset_end(1'b1);
+      end
+      begin
+        #(rst_fall - $realtime);
+        rst_n         = 1'b0;
+        rst_active    = 1'b1;
+        rst_fall_edge = cycle;
+        rst_purge_due = 1'b1;
+        #(rst_rise - $realtime);
+        rst_n         = 1'b1;
+        rst_active    = 1'b0;
+        rst_rise_edge = cycle;
+      end
+    join
+    bist_phase = BIST_NONE;
+
+    // No BIST may start
+    wait_edges = 0;
+    while (!(fill_ready === 1'b1 && spill_ready === '1 && req_ready === '1) && wait_edges < 300) begin
+      @(negedge clk);
+      wait_edges++;
+    end
+    if (wait_edges >= 300) begin
+      // A BIST that nobody started: wait for its end and go on without the nodes
+      fail($sformatf("ports closed 300 clk cycles after %s", what));
+      while (!(fill_ready === 1'b1 && spill_ready === '1) && wait_edges < BIST_MIN_CYCLES + 2000) begin
+        @(negedge clk);
+        wait_edges++;
+      end
+      model.invalidate_all();
+    end
+    ports_held_open = 1'b1;
+    wait_ring_open();
+
+    nodes     = '{0};
+    addresses = '{1};
+    for (int b = 0; b < BANKS; b++) begin
+      nodes.push_back(b + 1);
+      addresses.push_back(2);
+    end
+    for (int b = 0; b < BANKS; b++) begin
+      nodes.push_back(b + 1);
+      addresses.push_back(5);
+    end
+    for (int k = 0; k < RING_NODES; k++) begin
+      nodes.push_back(k);
+      addresses.push_back(3);
+    end
+    read_stream(nodes, addresses, values, landings);
+    for (int k = 0; k < RING_NODES; k++) check_status(k, values[1 + 2 * BANKS + k], landings[1 + 2 * BANKS + k]);
+
+    // Top: both copies of HASH_MASK cleared, or both kept
+    joint = (values[0] == 16'h0);
+    if (values[0] != 16'h0 && values[0] != overlap_hash)
+      fail($sformatf("HASH_MASK reads %04h after %s, written %04h", values[0], what, overlap_hash));
+    if (sure_joint && !joint) fail($sformatf("HASH_MASK reads %04h after %s, a power-up reset", values[0], what));
+    if (sure_apart && joint) fail($sformatf("HASH_MASK reads 0000 after %s, two separate resets", what));
+    if (joint) begin
+      model.level_power_up(0);
+      transfers[0] = 0;
+    end
+
+    // Banks: ERR_INJECT and the captured counts cleared, or all kept
+    for (int b = 0; b < BANKS; b++) begin
+      bit [15:0] inject;
+      inject = values[1 + b];
+      counts[b] = values[1 + BANKS + b];
+      joint = (inject == 16'h0);
+      if (inject != 16'h0 && inject != 16'h3)
+        fail($sformatf("bank %0d ERR_INJECT reads %04h after %s, written 3", b, inject, what));
+      if (sure_joint && !joint)
+        fail($sformatf("bank %0d ERR_INJECT reads %04h after %s, a power-up reset", b, inject, what));
+      if (sure_apart && joint) fail($sformatf("bank %0d ERR_INJECT reads 0 after %s, two separate resets", b, what));
+      if (joint) begin
+        model.level_power_up(b + 1);
+        transfers[b + 1]   = 0;
+        captured_expect[b] = 0;
+      end
+      if (counts[b] != captured_expect[b])
+        fail($sformatf("bank %0d ECC_UNCORRECTABLE reads %0d after %s, %0d captured last (ERR_INJECT %0d)", b,
+                       counts[b], what, captured_expect[b], inject));
+    end
+    if (values[0] == 16'h0) joint_tops++;
+    if (trace) $display("TRACE %s: HASH_MASK %04h, ERR_INJECT %0d %0d %0d %0d", what, values[0], values[1], values[2],
+                        values[3], values[4]);
+
+    // Values in force, seen at the ports
+    probe_banks(PROBE_NODES);
+    restore_registers(counts);
+  endtask
+
+  task automatic test_reset_overlap();
+    int  index;
+    real offsets [$];
+    real lengths [$];
+    init_block();
+    set_units(1'b0);
+    overlap_hash = 16'(rng.next()) | 16'h0101;
+    for (int b = 0; b < BANKS; b++) captured_expect[b] = 0;
+    restore_registers('{default: 16'h0});
+
+    // rst_n of 18 ns across both edges of ring_rst_n and inside it, then a
+    // long rst_n that ring_rst_n starts in its last 26 ns
+    for (int o = -24; o <= -10; o++) begin offsets.push_back(real'(o)); lengths.push_back(18.0); end
+    offsets.push_back(-6.0);  lengths.push_back(18.0);
+    offsets.push_back(20.0);  lengths.push_back(18.0);
+    offsets.push_back(50.0);  lengths.push_back(18.0);
+    offsets.push_back(110.0); lengths.push_back(18.0);
+    offsets.push_back(134.0); lengths.push_back(18.0);
+    for (int o = 142; o <= 156; o++) begin offsets.push_back(real'(o)); lengths.push_back(18.0); end
+    for (int s = -4; s <= 26; s += 3) begin offsets.push_back(real'(s) - 48.0); lengths.push_back(48.0); end
+
+    // The first point follows a whole-block BIST that ran to its end
+    overlap_point(76.0, 18.0, LAST_BLOCK, 1'b1, 0);
+    foreach (offsets[i]) begin
+      index = i + 1;
+      overlap_point(offsets[i], lengths[i], (index % 2 == 0) ? LAST_HASH : LAST_SPILL, (index % 4) != 3, index);
+    end
+    ports_held_open = 1'b0;
+    $display("INFO %0d pairs of resets, %0d taken by the top as a power-up reset", offsets.size() + 1, joint_tops);
+  endtask
+
   // ===========================================================================
   // Run
   // ===========================================================================
@@ -3113,7 +3947,8 @@
     $display("INFO test %s seed %0d clk period %0.3f ns ring offset %0.3f ns", test_name, seed, period_ns, ring_offset_ns);
     if (!(test_name inside {"workload", "fill_rate", "latency", "merge", "credits", "fill_order", "spill", "ecc",
                             "ring", "mbist", "reset_clk", "reset_ring", "spill_bist", "spill_hash",
-                            "spill_start", "spill_reset"})) begin
+                            "spill_start", "spill_reset", "block_start_hash", "inject_ring_reset",
+                            "reset_overlap"})) begin
       fail($sformatf("unknown test %s", test_name));
       end_run();
     end
@@ -3136,6 +3971,9 @@
   initial begin wait (options_ready); if (test_name == "spill_hash")  begin test_spill_hash();  end_run(); end end
   initial begin wait (options_ready); if (test_name == "spill_start") begin test_spill_start(); end_run(); end end
   initial begin wait (options_ready); if (test_name == "spill_reset") begin test_spill_reset(); end_run(); end end
+  initial begin wait (options_ready); if (test_name == "block_start_hash")  begin test_block_start_hash();  end_run(); end end
+  initial begin wait (options_ready); if (test_name == "inject_ring_reset") begin test_inject_ring_reset(); end_run(); end end
+  initial begin wait (options_ready); if (test_name == "reset_overlap")     begin test_reset_overlap();     end_run(); end end
 
   // Clocks
   always begin
