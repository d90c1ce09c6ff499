// =============================================================================
// nmc_top_skid.sv : two-entry port buffer with registered ready
// =============================================================================
module nmc_top_skid #(
  parameter int WIDTH     = 16,
  parameter int HEAD_BITS = 1,
  parameter bit GATED     = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  open,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  output logic [HEAD_BITS-1:0]  out_head,
  input  logic                  out_take,
  output logic                  read_slot,
  output logic [1:0][WIDTH-1:0] slot_data
);

  logic [1:0]           count;
  logic                 push;
  logic [1:0]           slot_free;
  logic [1:0]           count_kept;
  logic [1:0]           count_taken;
  logic [1:0]           count_next;
  logic [HEAD_BITS-1:0] in_head;
  logic [HEAD_BITS-1:0] head_kept;
  logic [HEAD_BITS-1:0] head_taken;

  assign push = in_valid & in_ready;

  // The slot that the next entry goes to. A slot taken at this edge still
  // counts as occupied, so its entry can be read for one more cycle.
  assign slot_free[0] = (count == 2'd0) ? ~read_slot : ((count == 2'd1) & read_slot);
  assign slot_free[1] = (count == 2'd0) ?  read_slot : ((count == 2'd1) & ~read_slot);

  // The take arrives late from the consumer, so every next state is formed
  // for both cases and the take only selects.
  assign count_kept  = count + {1'b0, push};
  assign count_taken = count_kept - 2'd1;
  assign count_next  = out_take ? count_taken : count_kept;

  // Occupancy and ready
  // Ready assumes no take at the next edge, so a full buffer is never
  // written even if the consumer stalls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      read_slot <= 1'b0;
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count     <= count_next;
      in_ready  <= out_take ? (open & (count_taken != 2'd2)) : (open & (count_kept != 2'd2));
      out_valid <= out_take ? (count_taken != 2'd0) : (count_kept != 2'd0);
      if (out_take) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // Slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [WIDTH-1:0] data_q;

    if (GATED) begin : g_gated
      logic slot_clk;

      nmc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & slot_free[slot]),
        .scan_en   (scan_en),
        .clk_gated (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= in_data;
      end
    end else begin : g_plain
      logic unused_scan_en;

      assign unused_scan_en = scan_en;

      // A free slot loads every cycle, which keeps the input valid off the
      // enable path.
      always_ff @(posedge clk) begin
        if (slot_free[slot]) begin
          data_q <= in_data;
        end
      end
    end

    assign slot_data[slot] = data_q;
  end

  assign out_data  = slot_data[read_slot];

  // Head copy
  // The top bits of the head entry are also held in a register of their
  // own, cleared while the buffer is empty, so a consumer uses them without
  // the slot multiplexer or the valid.
  assign in_head    = in_data[WIDTH-1 -: HEAD_BITS] & {HEAD_BITS{push}};
  assign head_kept  = (count == 2'd0) ? in_head : out_head;
  assign head_taken = (count == 2'd2) ? slot_data[~read_slot][WIDTH-1 -: HEAD_BITS] : in_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= '0;
    end else begin
      out_head <= out_take ? head_taken : head_kept;
    end
  end

endmodule
