// =============================================================================
// nmc_ref_model.sv : reference model of the node memory cluster
// =============================================================================
`timescale 1ns/1ps

package nmc_ref_model_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================
  localparam int UNITS        = 16;
  localparam int BANKS        = 4;
  localparam int NODES        = 1024;
  localparam int LINE_BITS    = 512;
  localparam int SPILL_BITS   = 32;
  localparam int SPILL_DEPTH  = 64;
  localparam int HISTORY      = 16;
  localparam int RING_NODES   = 5;

  localparam bit [15:0] TOP_ID  = 16'h4E00;
  localparam bit [15:0] BANK_ID = 16'h4E01;

  // ECC outcome of a line read
  localparam int CLEAN         = 0;
  localparam int CORRECTED     = 1;
  localparam int UNCORRECTABLE = 2;

  // Outcome of a ring write to a transfer register
  localparam int WRITE_IGNORED   = 0;
  localparam int WRITE_ACCEPTED  = 1;
  localparam int WRITE_UNCERTAIN = 2;

  typedef struct packed {
    bit                 valid;
    bit                 error;
    bit [1:0]           kind;
    bit [LINE_BITS-1:0] data;
  } line_t;

  typedef struct packed {
    bit                  rerror;
    bit [SPILL_BITS-1:0] rdata;
  } spill_answer_t;

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // Own xorshift generator, so that both simulators see the same stimulus
  // for one seed.
  class nmc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [LINE_BITS-1:0] line();
      bit [LINE_BITS-1:0] value;
      for (int i = 0; i < LINE_BITS / 32; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // ===========================================================================
  // Bank hash
  // ===========================================================================
  function automatic int hash_bank(int node, bit [15:0] masks);
    bit [9:0] index;
    bit [1:0] bank;
    index   = node[9:0];
    bank[1] = index[1] ^ (^(index[9:2] & masks[15:8]));
    bank[0] = index[0] ^ (^(index[9:2] & masks[7:0]));
    return int'(bank);
  endfunction

  // Ring position of a node: the top first, then banks 3 down to 0
  function automatic int ring_position(int node);
    if (node == 0) return 0;
    return 5 - node;
  endfunction

  // ===========================================================================
  // Block model
  // ===========================================================================
  class nmc_ref_model;

    // Node store with a short history of versions per node
    line_t     history [NODES][HISTORY];
    int        version [NODES];

    // Settings in the clk domain
    bit [15:0] hash;
    bit [15:0] hash_alt;
    bit        hash_open;
    bit [1:0]  inject [BANKS];

    // Spill stacks
    bit [SPILL_BITS-1:0] stack [UNITS][SPILL_DEPTH];
    int                  depth [UNITS];

    // ECC reads since the last capture, per bank and outcome
    int        tally [BANKS][3];

    // Ring-side values of the read-write registers (top HASH_MASK, bank ERR_INJECT)
    bit [15:0] ring_rw      [RING_NODES];
    bit [15:0] ring_rw_alt  [RING_NODES];
    bit        ring_rw_open [RING_NODES];

    function new();
      for (int n = 0; n < NODES; n++) begin
        version[n] = 0;
        for (int h = 0; h < HISTORY; h++) history[n][h] = '0;
      end
      power_up();
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    function void power_up();
      hash      = '0;
      hash_alt  = '0;
      hash_open = 1'b0;
      for (int b = 0; b < BANKS; b++) inject[b] = '0;
      for (int k = 0; k < RING_NODES; k++) begin
        ring_rw[k]      = '0;
        ring_rw_alt[k]  = '0;
        ring_rw_open[k] = 1'b0;
      end
      clk_reset();
    endfunction

    function void clk_reset();
      for (int u = 0; u < UNITS; u++) depth[u] = 0;
      clear_tally();
    endfunction

    function void clear_tally();
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 3; k++) tally[b][k] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Node store
    // -------------------------------------------------------------------------
    function int bank_of(int node);
      return hash_bank(node, hash);
    endfunction

    // A broadcast bank is legal when one of the possible hash values gives it.
    // Once a node tells the two candidates apart, the other one is dropped.
    function bit bank_allowed(int node, int bank);
      bit main_ok;
      bit alt_ok;
      main_ok = (hash_bank(node, hash) == bank);
      if (!hash_open) return main_ok;
      alt_ok = (hash_bank(node, hash_alt) == bank);
      if (main_ok && !alt_ok) hash_open = 1'b0;
      if (alt_ok && !main_ok) begin
        hash      = hash_alt;
        hash_open = 1'b0;
      end
      return main_ok || alt_ok;
    endfunction

    function void set_hash(bit [15:0] value);
      hash      = value;
      hash_open = 1'b0;
      invalidate_all();
    endfunction

    function void hash_either(bit [15:0] first, bit [15:0] second);
      hash      = first;
      hash_alt  = second;
      hash_open = (first != second);
      invalidate_all();
    endfunction

    function int current_version(int node);
      return version[node];
    endfunction

    function bit node_valid(int node);
      return history[node][version[node] % HISTORY].valid;
    endfunction

    function void fill(int node, bit [LINE_BITS-1:0] data);
      line_t line;
      bit [1:0] flips;
      flips      = inject[bank_of(node)];
      line.valid = 1'b1;
      line.data  = data;
      line.error = 1'b0;
      line.kind  = 2'(CLEAN);
      if (flips == 2'd3) begin
        line.data[1:0] = data[1:0] ^ 2'b11;
        line.error     = 1'b1;
        line.kind      = 2'(UNCORRECTABLE);
      end else if (flips != 2'd0) begin
        line.kind = 2'(CORRECTED);
      end
      version[node]++;
      history[node][version[node] % HISTORY] = line;
    endfunction

    function void invalidate(int node);
      version[node]++;
      history[node][version[node] % HISTORY] = '0;
    endfunction

    function void invalidate_all();
      for (int n = 0; n < NODES; n++) invalidate(n);
    endfunction

    function bit [LINE_BITS-1:0] current_data(int node);
      return history[node][version[node] % HISTORY].data;
    endfunction

    // A request sees the version current at its acceptance or any later one.
    // Returns the ECC outcome of the matching version, or -1 for no match and
    // -2 when the history no longer reaches back to the request.
    function int match(int node, int first_version, bit [LINE_BITS-1:0] data, bit error);
      line_t line;
      if (version[node] - first_version >= HISTORY) return -2;
      for (int v = first_version; v <= version[node]; v++) begin
        line = history[node][v % HISTORY];
        if (line.valid && line.data == data && line.error == error) return int'(line.kind);
      end
      return -1;
    endfunction

    function void count_read(int bank, int kind);
      tally[bank][kind]++;
    endfunction

    // -------------------------------------------------------------------------
    // Spill stacks
    // -------------------------------------------------------------------------
    function spill_answer_t spill(int unit, bit pop, bit [SPILL_BITS-1:0] wdata);
      spill_answer_t answer;
      answer = '0;
      if (pop) begin
        if (depth[unit] == 0) begin
          answer.rerror = 1'b1;
        end else begin
          depth[unit]--;
          answer.rdata = stack[unit][depth[unit]];
        end
      end else begin
        if (depth[unit] == SPILL_DEPTH) begin
          answer.rerror = 1'b1;
        end else begin
          stack[unit][depth[unit]] = wdata;
          depth[unit]++;
        end
      end
      return answer;
    endfunction

    function void wipe_stacks();
      for (int u = 0; u < UNITS; u++) depth[u] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------
    function bit is_transfer_register(int node, int address);
      if (node == 0) return (address == 1 || address == 2);
      if (node < RING_NODES) return (address == 1 || address == 2);
      return 1'b0;
    endfunction

    function bit is_rw_register(int node, int address);
      if (node == 0) return (address == 1);
      if (node < RING_NODES) return (address == 2);
      return 1'b0;
    endfunction

    // Value a read frame returns. Known is low for registers whose value
    // moves on its own (STATUS, ECC counters), for write-only registers and
    // for a read-write value that is still one of two.
    function bit [15:0] ring_value(int node, int address, output bit known);
      known = 1'b1;
      if (node == 0) begin
        case (address)
          0:       return TOP_ID;
          1:       begin known = !ring_rw_open[0]; return ring_rw[0]; end
          2, 3:    begin known = 1'b0; return '0; end
          default: return '0;
        endcase
      end
      case (address)
        0:          return BANK_ID + 16'(node - 1);
        2:          begin known = !ring_rw_open[node]; return ring_rw[node]; end
        1, 3, 4, 5: begin known = 1'b0; return '0; end
        default:    return '0;
      endcase
    endfunction

    // A read of an open read-write value settles it.
    function bit ring_learn(int node, int address, bit [15:0] value);
      if (!is_rw_register(node, address) || !ring_rw_open[node]) return 1'b1;
      if (value != ring_rw[node] && value != ring_rw_alt[node]) return 1'b0;
      ring_rw[node]      = value;
      ring_rw_open[node] = 1'b0;
      return 1'b1;
    endfunction

    function void ring_write(int node, int address, bit [15:0] value, int outcome);
      if (node >= RING_NODES || !is_transfer_register(node, address)) return;
      if (outcome == WRITE_IGNORED) return;
      if (!is_rw_register(node, address)) return;
      if (outcome == WRITE_UNCERTAIN && value != ring_rw[node]) begin
        ring_rw_alt[node]  = ring_rw[node];
        ring_rw[node]      = value;
        ring_rw_open[node] = 1'b1;
        if (node == 0) hash_either(value, ring_rw_alt[node]);
        return;
      end
      ring_rw[node]      = value;
      ring_rw_open[node] = 1'b0;
      if (node == 0) set_hash(value);
      else inject[node - 1] = value[1:0];
    endfunction

  endclass

endpackage
