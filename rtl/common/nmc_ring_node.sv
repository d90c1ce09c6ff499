// =============================================================================
// nmc_ring_node.sv : register ring node, one byte stage
// =============================================================================
module nmc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  typedef enum logic [1:0] {
    HEADER,
    LOW,
    HIGH,
    TAIL
  } position_t;

  logic       armed;
  position_t  position;
  logic       frame_write;
  logic       frame_own;
  logic [7:0] read_high;
  logic [7:0] write_low;
  logic [7:0] write_high;

  logic       header_own;
  logic       replace;
  logic [7:0] next_data;

  // Header decode
  assign header_own = (in_data[6:4] == node_id);

  // Byte replacement
  assign replace = frame_own & ~frame_write & (position == LOW || position == HIGH);

  always_comb begin
    next_data = in_data;
    if (replace) begin
      next_data = (position == LOW) ? reg_rdata[7:0] : read_high;
    end
  end

  // Gap detection
  // A node that leaves reset may see the middle of a frame, so it passes
  // nothing until the stream has been idle for one cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
    end else if (!in_valid) begin
      armed <= 1'b1;
    end
  end

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= armed & in_valid;
      out_data  <= next_data;
    end
  end

  // Frame position
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= HEADER;
    end else if (!armed || !in_valid) begin
      position <= HEADER;
    end else begin
      case (position)
        HEADER:  position <= LOW;
        LOW:     position <= HIGH;
        default: position <= TAIL;
      endcase
    end
  end

  // Frame fields
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_write <= 1'b0;
      frame_own   <= 1'b0;
      reg_addr    <= '0;
    end else if (armed && in_valid && position == HEADER) begin
      frame_write <= in_data[7];
      frame_own   <= header_own;
      reg_addr    <= in_data[3:0];
    end
  end

  // Read value, sampled once
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_high <= '0;
    end else if (in_valid && position == LOW) begin
      read_high <= reg_rdata[15:8];
    end
  end

  // Write data
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_low  <= '0;
      write_high <= '0;
    end else if (in_valid && position == LOW) begin
      write_low <= in_data;
    end else if (in_valid && position == HIGH) begin
      write_high <= in_data;
    end
  end

  assign reg_wdata = {write_high, write_low};

  // Write strobe
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= in_valid & (position == HIGH) & frame_own & frame_write;
    end
  end

endmodule
