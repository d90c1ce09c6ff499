// =============================================================================
// nmc_cdc_command.sv : ring to clk command transfer with answer
// =============================================================================
module nmc_cdc_command #(
  parameter int WIDTH        = 8,
  parameter int ANSWER_WIDTH = 1
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_por_n,
  input  logic                    send,
  input  logic [WIDTH-1:0]        send_data,
  output logic                    busy,
  output logic                    answer_valid,
  output logic [ANSWER_WIDTH-1:0] answer_data,
  input  logic                    clk,
  input  logic                    clk_rst_n,
  input  logic                    clk_por_n,
  output logic                    recv_valid,
  output logic [WIDTH-1:0]        recv_data,
  input  logic [ANSWER_WIDTH-1:0] answer_in
);

  logic                    request;
  logic [WIDTH-1:0]        held_data;
  logic                    acknowledge_ring;
  logic                    acknowledge_seen;
  logic                    request_clk;
  logic                    acknowledge;
  logic [ANSWER_WIDTH-1:0] held_answer;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  nmc_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .d_async (acknowledge),
    .q       (acknowledge_ring)
  );

  assign busy = request ^ acknowledge_ring;

  // Request and held data
  // A ring reset alone keeps both, so a transfer in flight completes once
  // and the side stays busy until its acknowledge has returned.
  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      request   <= 1'b0;
      held_data <= '0;
    end else if (ring_rst_n && send && !busy) begin
      request   <= ~request;
      held_data <= send_data;
    end
  end

  // Answer
  always_ff @(posedge ring_clk) begin
    acknowledge_seen <= acknowledge_ring;
  end

  // The answer is taken during a ring reset alone too, because the clk side
  // has already acted on the transfer, for example cleared its counters.
  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= acknowledge_ring ^ acknowledge_seen;
    end
  end

  // The held answer has been stable for two ring_clk edges when the
  // synchronized acknowledge changes.
  always_ff @(posedge ring_clk) begin
    if (!ring_por_n) begin
      answer_data <= '0;
    end else if (acknowledge_ring ^ acknowledge_seen) begin
      answer_data <= held_answer;
    end
  end

  // ---------------------------------------------------------------------------
  // Clk side
  // ---------------------------------------------------------------------------

  nmc_sync u_request_sync (
    .clk     (clk),
    .d_async (request),
    .q       (request_clk)
  );

  // The held data was loaded with the request toggle and stays stable until
  // the acknowledge returns, so it is read here without a synchronizer.
  assign recv_data = held_data;

  assign recv_valid = clk_rst_n & (request_clk ^ acknowledge);

  // Acknowledge and held answer
  // During a clk reset alone the acknowledge follows the request, so a
  // transfer pending at reset is dropped and never replayed afterwards.
  always_ff @(posedge clk) begin
    if (!clk_por_n) begin
      acknowledge <= 1'b0;
      held_answer <= '0;
    end else if (!clk_rst_n) begin
      acknowledge <= request_clk;
    end else if (recv_valid) begin
      acknowledge <= request_clk;
      held_answer <= answer_in;
    end
  end

endmodule
