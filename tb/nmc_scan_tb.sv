// =============================================================================
// nmc_scan_tb.sv : scan shift through every chain of the netlists
// =============================================================================
`timescale 1ns/1ps

module nmc_scan_tb;

  // ===========================================================================
  // Shift timing, in ps
  // ===========================================================================
  localparam int     CHAINS       = 8;
  localparam int     CLOCKS       = 5;
  localparam longint PERIOD       = 5000;
  localparam longint HALF         = PERIOD / 2;
  localparam longint START        = 10000;
  localparam longint INPUT_DELAY  = 2000;
  localparam longint OUTPUT_DELAY = 2000;

  // Rising edges of shift_clk_b0 .. shift_clk_b3 and shift_clk_top
  localparam longint RISE [CLOCKS] = '{0, 500, 1000, 1500, 2000};

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic           test_mode = 1'b0;
  logic           scan_en   = 1'b0;
  logic [7:0]     scan_in   = '0;
  logic [7:0]     scan_out;
  logic           shift_clock [CLOCKS];

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    initial begin
      shift_clock[index] = 1'b0;
      #((START + RISE[index]) / 1000.0);
      forever begin
        shift_clock[index] = 1'b1;
        #(HALF / 1000.0);
        shift_clock[index] = 1'b0;
        #(HALF / 1000.0);
      end
    end
  end

`ifdef SCAN_BANK

  nmc_bank dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .bank_id        (2'd0),
    .lane_valid     ('0),
    .lane_node      ('0),
    .lane_unit      ('0),
    .lane_credit    (),
    .bc_valid       (),
    .bc_node        (),
    .bc_mask        (),
    .bc_data        (),
    .bc_error       (),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_addr      ('0),
    .fill_data      ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .bist_start     (1'b0),
    .bist_busy      (),
    .shift_clk      (shift_clock[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`else

  nmc_top dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .req_valid      ('0),
    .req_ready      (),
    .req_node       ('0),
    .req_unit       ('0),
    .bc_valid       (),
    .bc_node        (),
    .bc_mask        (),
    .bc_data        (),
    .bc_error       (),
    .spill_valid    ('0),
    .spill_ready    (),
    .spill_pop      ('0),
    .spill_wdata    ('0),
    .spill_rvalid   (),
    .spill_rdata    (),
    .spill_rerror   (),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_node      ('0),
    .fill_data      ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .shift_clk_b0   (shift_clock[0]),
    .shift_clk_b1   (shift_clock[1]),
    .shift_clk_b2   (shift_clock[2]),
    .shift_clk_b3   (shift_clock[3]),
    .shift_clk_top  (shift_clock[4])
  );

`endif

  // ===========================================================================
  // Chain table
  // ===========================================================================
  typedef struct {
    string  name;
    string  clock;
    int     length;
    int     inverting;
    string  lockup;
  } segment_t;

  segment_t segments [CHAINS][$];
  int       chain_length [CHAINS];
  bit       polarity [CHAINS];
  int       latency [CHAINS];
  int       errors;

  function automatic int clock_index(string clock);
    string port = clock.len() > 0 && clock[0] == "~" ? clock.substr(1, clock.len() - 1) : clock;
    case (port)
      "shift_clk", "shift_clk_b0": return 0;
      "shift_clk_b1":              return 1;
      "shift_clk_b2":              return 2;
      "shift_clk_b3":              return 3;
      "shift_clk_top":             return 4;
      default: begin
        $display("ERROR unknown shift clock %s in the chain table", clock);
        errors++;
        return 0;
      end
    endcase
  endfunction

  // A clock written ~NAME reaches its pins inverted
  function automatic longint rise_of(string clock);
    longint rise = RISE[clock_index(clock)];
    return clock.len() > 0 && clock[0] == "~" ? (rise + HALF) % PERIOD : rise;
  endfunction

  task automatic read_table(string file);
    int    channel;
    string line;
    int    chain;
    segment_t segment;
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $display("ERROR chain table %s cannot be read", file);
      errors++;
      return;
    end
    while ($fgets(line, channel)) begin
      string first;
      if ($sscanf(line, "%s", first) != 1 || first[0] == "#") continue;
      if ($sscanf(line, "%d %s %s %d %d %s", chain, segment.name, segment.clock,
                  segment.length, segment.inverting, segment.lockup) == 6
          && chain >= 0 && chain < CHAINS) begin
        segments[chain].push_back(segment);
      end else begin
        $display("ERROR chain table line not understood: %s", line);
        errors++;
      end
    end
    $fclose(channel);
  endtask

  // ===========================================================================
  // Expected latency
  // ===========================================================================

  // First edge at offset within the period that comes strictly after time
  function automatic longint edge_after(longint time_ps, longint offset);
    longint count = time_ps < offset ? 0 : (time_ps - offset) / PERIOD + 1;
    return count * PERIOD + offset;
  endfunction

  // The time at which bit 0 leaves each segment is walked from the edges of
  // its clock. A lockup latch passes its input at once while its clock is
  // low and otherwise at the next falling edge. Data that changes at the
  // very edge that is to capture it would be a race, and is an error.
  task automatic derive_latency(int chain, longint drive, longint strobe, bit verbose);
    longint arrival = drive;
    string  source  = "scan_in";
    for (int index = 0; index < segments[chain].size(); index++) begin
      segment_t segment = segments[chain][index];
      if (segment.length > 0) begin
        longint rise    = rise_of(segment.clock);
        longint capture = edge_after(arrival, rise);
        if ((arrival - rise) % PERIOD == 0) begin
          $display("ERROR chain %0d: %s changes on the capture edge of %s", chain, source, segment.name);
          errors++;
        end
        if (verbose)
          $display("TIMING %s -> %s: data at %0.3f ns, setup %0.3f ns, hold %0.3f ns",
                   source, segment.name, (arrival % PERIOD) / 1000.0,
                   (capture - arrival) / 1000.0, (arrival - capture + PERIOD) / 1000.0);
        arrival = capture + (segment.length - 1) * PERIOD;
      end
      if (segment.lockup != "-") begin
        longint open_edge = (rise_of(segment.lockup) + HALF) % PERIOD;
        longint phase     = ((arrival - open_edge) % PERIOD + PERIOD) % PERIOD;
        if (phase >= HALF)
          arrival = edge_after(arrival, open_edge);
      end
      source = segment.name;
    end
    if ((arrival - strobe) % PERIOD == 0) begin
      $display("ERROR chain %0d: scan_out changes at the strobe", chain);
      errors++;
    end
    if (verbose)
      $display("TIMING %s -> %s: data at %0.3f ns, strobe %0.3f ns later",
               source, "scan_out", (arrival % PERIOD) / 1000.0,
               (edge_after(arrival, strobe % PERIOD) - arrival) / 1000.0);
    latency[chain] = int'((edge_after(arrival, strobe % PERIOD) - strobe) / PERIOD);
  endtask

  // ===========================================================================
  // Lockup latches
  // ===========================================================================

`ifdef SCAN_BANK
  localparam int BANKS = 1;
  wire [7:0] bank_out [BANKS];
  assign bank_out[0] = dut.scan_out;
`else
  localparam int BANKS = 4;
  wire [7:0] bank_out [BANKS];
  assign bank_out[0] = dut.u_bank0.scan_out;
  assign bank_out[1] = dut.u_bank1.scan_out;
  assign bank_out[2] = dut.u_bank2.scan_out;
  assign bank_out[3] = dut.u_bank3.scan_out;
`endif

  int     latch_clock [BANKS];
  bit     latch_open_high [BANKS];
  string  latch_name [BANKS];
  bit     shifting;
  int     latch_errors;
  int     latch_chain;
  string  latch_bank;
  realtime latch_time;

  task automatic find_latches();
    for (int bank = 0; bank < BANKS; bank++)
      latch_clock[bank] = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < segments[chain].size(); index++) begin
        int bank = 0;
        segment_t segment = segments[chain][index];
        if (segment.lockup == "-") continue;
        if (segment.name != "nmc_bank" && $sscanf(segment.name, "u_bank%d", bank) != 1) continue;
        if (bank < 0 || bank >= BANKS) continue;
        latch_clock[bank]     = clock_index(segment.lockup);
        latch_open_high[bank] = segment.lockup[0] == "~";
        latch_name[bank]      = segment.name;
      end
    end
  endtask

  // A bank's scan_out must change only while its latch is open. The latency
  // cannot show a latch that passes data at its closing edge, except at the
  // last bank, whose successor captures 0.5 ns after that edge.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_latch
    logic [7:0] last = 'x;
    always @(bank_out[bank]) begin
      if (shifting && latch_clock[bank] >= 0
          && shift_clock[latch_clock[bank]] !== latch_open_high[bank]) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (bank_out[bank][chain] !== last[chain]) begin
            if (latch_errors == 0) begin
              latch_bank  = latch_name[bank];
              latch_chain = chain;
              latch_time  = $realtime;
            end
            latch_errors++;
          end
        end
      end
      last = bank_out[bank];
    end
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  bit   sent     [CHAINS][];
  logic observed [CHAINS][];

  // Offset and polarity at which most of the first pattern is seen
  task automatic diagnose(int chain, int pattern);
    int best_offset = 0;
    int best_match  = -1;
    bit best_invert = 0;
    for (int offset = latency[chain] - 16; offset <= latency[chain] + 16; offset++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int match = 0;
        for (int bit_index = 0; bit_index < pattern; bit_index++)
          if (bit_index + offset >= 0 && bit_index + offset < observed[chain].size()
              && observed[chain][bit_index + offset] === (sent[chain][bit_index] ^ invert[0]))
            match++;
        if (match > best_match) begin
          best_match  = match;
          best_offset = offset;
          best_invert = invert[0];
        end
      end
    end
    $display("chain %0d: best fit is %0d of %0d bits after %0d cycles with %s polarity",
             chain, best_match, pattern, best_offset, best_invert ? "inverted" : "true");
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================
  task automatic wait_until(longint time_ps);
    longint now_ps = longint'($realtime * 1000.0);
    if (time_ps > now_ps)
      #((time_ps - now_ps) / 1000.0);
  endtask

  initial begin
    string  table_file;
    string  vcd_file;
    int     seed;
    int     margin;
    int     flip_chain;
    int     vcd_cycles;
    int     pattern;
    int     cycles;
    int     longest;
    longint drive;
    longint strobe;
    int     first_chain;
    int     first_bit;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", table_file)) table_file = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    if (!$value$plusargs("flip_polarity=%d", flip_chain)) flip_chain = -1;
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";
    if (!$value$plusargs("vcd_cycles=%d", vcd_cycles)) vcd_cycles = 200;

    read_table(table_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (segments[chain].size() == 0) begin
        $display("ERROR chain %0d is missing from the chain table", chain);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("SCAN FAIL chain table");
      $error("%0d errors", errors);
      $finish;
    end
    find_latches();

    // scan_in changes one input budget after the first flops' edge, and
    // scan_out is strobed one output budget before the last flops' next
    // edge, as a tester would.
    drive  = -1;
    strobe = -1;
    for (int index = 0; index < segments[0].size(); index++) begin
      if (segments[0][index].length == 0) continue;
      if (drive < 0) drive = rise_of(segments[0][index].clock) + INPUT_DELAY;
      strobe = rise_of(segments[0][index].clock) + PERIOD - OUTPUT_DELAY;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    inverting = 0;
      automatic string parts     = "";
      chain_length[chain] = 0;
      for (int index = 0; index < segments[chain].size(); index++) begin
        chain_length[chain] += segments[chain][index].length;
        inverting += segments[chain][index].inverting;
        parts = {parts, index == 0 ? "" : ", ",
                 $sformatf("%s %0d", segments[chain][index].name, segments[chain][index].length)};
      end
      polarity[chain] = inverting[0] ^ (chain == flip_chain);
      derive_latency(chain, drive, strobe, chain == 0);
      if (chain_length[chain] > longest) longest = chain_length[chain];
      if (latency[chain] > longest) longest = latency[chain];
      $display("chain %0d: length %0d (%s), inverting stages %0d, latency %0d cycles, %s polarity",
               chain, chain_length[chain], parts, inverting, latency[chain],
               polarity[chain] ? "inverted" : "true");
    end
    if (errors != 0) begin
      $display("SCAN FAIL chain table");
      $error("%0d errors", errors);
      $finish;
    end

    // Two patterns back to back, so the second pushes the first out. Each
    // is longer than the longest chain and the longest latency.
    pattern = longest + margin;
    cycles  = 2 * pattern;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain]     = new[cycles];
      observed[chain] = new[cycles];
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);
      if (state == 0) state = 32'h1;
      for (int index = 0; index < cycles; index++) begin
        state = xorshift(state);
        sent[chain][index] = state[0];
      end
    end
    $display("shift: %0d cycles, two patterns of %0d bits, scan_in at %0.3f ns, strobe at %0.3f ns",
             cycles, pattern, drive / 1000.0, strobe / 1000.0);

    test_mode = 1'b1;
    scan_en   = 1'b1;
    shifting  = 1'b1;

    fork
      for (int cycle = 0; cycle < cycles; cycle++) begin
        wait_until(START + cycle * PERIOD + drive);
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = sent[chain][cycle];
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        wait_until(START + cycle * PERIOD + strobe);
        for (int chain = 0; chain < CHAINS; chain++)
          observed[chain][cycle] = scan_out[chain];
      end

      // Activity over the last cycles, when every flop holds pattern data
      if (vcd_file != "") begin
        wait_until(START + (cycles - vcd_cycles) * PERIOD);
        $display("activity: %s from %0.1f ns to %0.1f ns, %0d cycles", vcd_file,
                 $realtime, (START + cycles * PERIOD) / 1000.0, vcd_cycles);
        $dumpfile(vcd_file);
`ifdef SCAN_BANK
        $dumpvars(1, dut);
`else
        $dumpvars(1, dut);
        $dumpvars(1, dut.u_bank0, dut.u_bank1, dut.u_bank2, dut.u_bank3);
`endif
      end
    join
    wait_until(START + cycles * PERIOD);

    // Every bit from the first strobe that can hold pattern data
    first_chain = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = latency[chain]; cycle < cycles; cycle++) begin
        automatic logic expected = sent[chain][cycle - latency[chain]] ^ polarity[chain];
        if (observed[chain][cycle] !== expected) begin
          if (errors == 0) begin
            first_chain = chain;
            first_bit   = cycle - latency[chain];
          end
          errors++;
        end
      end
      $display("FIGURE scan_chain%0d_length %0d", chain, chain_length[chain]);
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);

    if (latch_errors != 0)
      $display("ERROR %s scan_out[%0d] changed at %0.3f ns while its lockup latch was closed, %0d such changes",
               latch_bank, latch_chain, latch_time, latch_errors);

    if (errors == 0 && latch_errors == 0) begin
      $display("SCAN PASS");
    end else if (errors != 0) begin
      $display("chain %0d bit %0d: expected %b, seen %b at cycle %0d", first_chain, first_bit,
               sent[first_chain][first_bit] ^ polarity[first_chain],
               observed[first_chain][first_bit + latency[first_chain]], first_bit + latency[first_chain]);
      diagnose(first_chain, pattern);
      $display("SCAN FAIL chain %0d bit %0d", first_chain, first_bit);
      $error("%0d mismatches, %0d lockup changes", errors, latch_errors);
    end else begin
      $display("SCAN FAIL chain %0d lockup %s", latch_chain, latch_bank);
      $error("%0d lockup changes", latch_errors);
    end
    $finish;
  end

endmodule
