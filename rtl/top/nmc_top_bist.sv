// =============================================================================
// nmc_top_bist.sv : port closing, block BIST sequence and spill engine
// =============================================================================
module nmc_top_bist (
  input  logic             clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic            drained,
  output logic            port_open,
  input  logic [3:0]      bank_busy,
  output logic            bank_start,
  output logic            active,
  output logic            mem_enable,
  output logic            mem_write,
  output logic [7:0]      mem_addr,
  output logic [31:0]     mem_wdata,
  input  logic [3:0][31:0] sram_rdata,
  output logic            clear,
  output logic            busy,
  output logic            done,
  output logic            fail,
  output logic [3:0]      fail_mask
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FINISH
  } state_t;

  // Ready outputs stay low this many cycles after reset, which covers the
  // banks' own reset synchronizers releasing a cycle after the top's.
  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  state_t      state;
  state_t      state_next;
  logic [2:0]  hold_q;
  logic        live;
  logic [3:0]  bank_busy_q;
  logic [3:0]  bank_seen_q;
  logic        finished;

  logic        unused_march_busy;
  logic        march_done;
  logic        mem_value;
  logic        mem_checker;
  logic        check_valid;
  logic        check_value;
  logic        check_checker;
  logic [7:0]  check_addr;
  logic [3:0]  check_fail;

  // ===========================================================================
  // Port opening
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 3'd0;
    end else if (!live) begin
      hold_q <= hold_q + 3'd1;
    end
  end

  assign live      = (hold_q == HOLD_CYCLES);
  assign port_open = live & (state == IDLE);

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy_q <= '0;
    end else begin
      bank_busy_q <= bank_busy;
    end
  end

  // A bank raises busy a few cycles after the start pulse, so each must be
  // seen busy before its low busy counts as finished.
  always_ff @(posedge clk) begin
    if (!rst_n || bank_start) begin
      bank_seen_q <= '0;
    end else begin
      bank_seen_q <= bank_seen_q | bank_busy_q;
    end
  end

  // The engine's done still shows the previous run in the start cycle.
  assign finished = ~bank_start & march_done & (&bank_seen_q) & ~|bank_busy_q;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (request) state_next = DRAIN;
      DRAIN:   if (drained) state_next = RUN;
      RUN:     if (finished) state_next = FINISH;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      bank_start <= 1'b0;
      busy       <= 1'b0;
    end else begin
      state      <= state_next;
      bank_start <= (state == DRAIN) & drained;
      busy       <= (state_next != IDLE);
    end
  end

  assign active = (state == RUN);
  assign clear  = (state == FINISH);

  // ===========================================================================
  // Spill SRAM engine
  // ===========================================================================

  nmc_march #(
    .READ_LATENCY (2)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bank_start),
    .busy          (unused_march_busy),
    .done          (march_done),
    .mem_enable    (mem_enable),
    .mem_write     (mem_write),
    .mem_addr      (mem_addr),
    .mem_value     (mem_value),
    .mem_checker   (mem_checker),
    .check_valid   (check_valid),
    .check_value   (check_value),
    .check_checker (check_checker),
    .check_addr    (check_addr)
  );

  nmc_march_pattern #(
    .WIDTH (32)
  ) u_pattern (
    .value        (mem_value),
    .checkerboard (mem_checker),
    .addr         (mem_addr),
    .data         (mem_wdata)
  );

  for (genvar sram = 0; sram < 4; sram++) begin : g_check
    nmc_march_check #(
      .WIDTH (32)
    ) u_check (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (bank_start),
      .check_valid   (check_valid),
      .check_value   (check_value),
      .check_checker (check_checker),
      .check_addr    (check_addr),
      .rdata         (sram_rdata[sram]),
      .fail          (check_fail[sram])
    );
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  // The result is loaded one edge before done rises, so the ring side never
  // sees done with a stale result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_mask <= '0;
      fail      <= 1'b0;
      done      <= 1'b0;
    end else begin
      if (state == RUN && finished) begin
        fail_mask <= check_fail;
        fail      <= |check_fail;
      end
      if (state == IDLE && request) begin
        done <= 1'b0;
      end else if (state == FINISH) begin
        done <= 1'b1;
      end
    end
  end

endmodule
