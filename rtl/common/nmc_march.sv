// =============================================================================
// nmc_march.sv : March C- engine, solid and checkerboard
// =============================================================================
module nmc_march #(
  parameter int READ_LATENCY = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       mem_enable,
  output logic       mem_write,
  output logic [7:0] mem_addr,
  output logic       mem_value,
  output logic       mem_checker,
  output logic       check_valid,
  output logic       check_value,
  output logic       check_checker,
  output logic [7:0] check_addr
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       two_operations;
  logic       descending;
  logic       next_descending;
  logic       read;
  logic       value;
  logic       last_address;

  logic [READ_LATENCY-1:0]       stage_valid;
  logic [READ_LATENCY-1:0]       stage_value;
  logic [READ_LATENCY-1:0]       stage_checker;
  logic [READ_LATENCY-1:0][7:0]  stage_addr;
  logic [1:0]                    tail;
  logic                          idle;

  // ---------------------------------------------------------------------------
  // Element decode
  // ---------------------------------------------------------------------------

  assign two_operations  = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign read            = (two_operations && !second) || (element == LAST_ELEMENT);
  assign last_address    = descending ? (address == 8'h00) : (address == 8'hFF);

  // Odd elements read 0 and write 1, even ones read 1 and write 0
  always_comb begin
    case (element)
      3'd1,
      3'd3:    value = second;
      3'd2,
      3'd4:    value = ~second;
      default: value = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
    end else if (start) begin
      running    <= 1'b1;
      background <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
    end else if (running) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= next_descending ? 8'hFF : 8'h00;
        end else if (!background) begin
          background <= 1'b1;
          element    <= '0;
          address    <= '0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // Access register
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mem_enable  <= 1'b0;
      mem_write   <= 1'b0;
      mem_addr    <= '0;
      mem_value   <= 1'b0;
      mem_checker <= 1'b0;
    end else begin
      mem_enable  <= running;
      mem_write   <= running & ~read;
      mem_addr    <= address;
      mem_value   <= value;
      mem_checker <= background;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare delay
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= mem_enable & ~mem_write;
      for (int index = 1; index < READ_LATENCY; index++) begin
        stage_valid[index] <= stage_valid[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_value[0]   <= mem_value;
    stage_checker[0] <= mem_checker;
    stage_addr[0]    <= mem_addr;
    for (int index = 1; index < READ_LATENCY; index++) begin
      stage_value[index]   <= stage_value[index-1];
      stage_checker[index] <= stage_checker[index-1];
      stage_addr[index]    <= stage_addr[index-1];
    end
  end

  assign check_valid   = stage_valid[READ_LATENCY-1];
  assign check_value   = stage_value[READ_LATENCY-1];
  assign check_checker = stage_checker[READ_LATENCY-1];
  assign check_addr    = stage_addr[READ_LATENCY-1];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The compare takes two more edges after the last check cycle, so busy
  // is held until the fail flag is final.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      tail <= '0;
    end else begin
      tail <= {tail[0], check_valid};
    end
  end

  assign idle = ~running & ~mem_enable & ~(|stage_valid) & ~(|tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && idle) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
