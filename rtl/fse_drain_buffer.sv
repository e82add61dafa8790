// ----------------------------------------------------------------------------
// fse_drain_buffer.sv  Twelve-beat vector buffer of one drain link
// ----------------------------------------------------------------------------

module fse_drain_buffer
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Drain link
  input  logic                 drn_valid,
  input  logic [BEAT_BITS-1:0] drn_data,
  input  logic                 drn_last,
  output logic                 drn_credit,

  // Oldest whole vector towards the merge
  output logic                 vector_ready,
  output logic [VEC_BITS-1:0]  vector,
  input  logic                 vector_take
);

  localparam int SLOTS = DRAIN_CREDITS / VEC_BEATS;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [1:0] beat_q;
  logic [1:0] write_slot_q;
  logic [1:0] read_slot_q;
  logic [2:0] complete_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q       <= 2'd0;
      write_slot_q <= 2'd0;
    end else if (drn_valid && drn_last) begin
      beat_q       <= 2'd0;
      write_slot_q <= write_slot_q + 2'd1;
    end else if (drn_valid) begin
      beat_q       <= beat_q + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slots, one clock gate for each beat
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][VEC_BITS-1:0] slot_data;

  for (genvar v = 0; v < SLOTS; v++) begin : gen_slot
    for (genvar k = 0; k < VEC_BEATS; k++) begin : gen_beat
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] data_q;

      fse_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (drn_valid && (write_slot_q == 2'(v)) && (beat_q == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data_q <= drn_data;
      end

      assign slot_data[v][BEAT_BITS * k +: BEAT_BITS] = data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= 2'd0;
      complete_q  <= 3'd0;
    end else begin
      if (vector_take) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
      complete_q <= complete_q + 3'(drn_valid && drn_last) - 3'(vector_take);
    end
  end

  assign vector_ready = (complete_q != 3'd0);
  assign vector       = slot_data[read_slot_q];

  // --------------------------------------------------------------------------
  // Beat credits
  // --------------------------------------------------------------------------

  logic [3:0] pending_q;
  logic [3:0] pending_sum;
  logic       credit_q;
  logic       emit;

  // A vector frees three beats at once, and they go back one a cycle
  assign pending_sum = pending_q + (vector_take ? 4'd3 : 4'd0);
  assign emit        = (pending_sum != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 4'd0;
      credit_q  <= 1'b0;
    end else begin
      pending_q <= pending_sum - 4'(emit);
      credit_q  <= emit;
    end
  end

  assign drn_credit = credit_q;

endmodule
