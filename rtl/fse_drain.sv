// ----------------------------------------------------------------------------
// fse_drain.sv  Drain arbiter and three-beat serializer
// ----------------------------------------------------------------------------

module fse_drain
  import fse_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [BANKS-1:0]                drain_full,
  input  logic [BANKS-1:0][VEC_BITS-1:0]  drain_vector,
  output logic [BANKS-1:0]                drain_release,
  input  logic                            beat_credit,
  output logic                            beat_valid,
  output logic [BEAT_BITS-1:0]            beat_data,
  output logic                            beat_last
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic                 active_q;
  logic [BANK_BITS-1:0] bank_q;
  logic [1:0]           beat_q;
  logic [3:0]           credits_q;
  logic                 send;
  logic                 final_beat;
  logic                 pick;
  logic [BANKS-1:0]     candidates;
  logic                 next_found;
  logic [BANK_BITS-1:0] next_bank;

  assign send       = active_q && (credits_q != 4'd0);
  assign final_beat = send && (beat_q == 2'd2);
  assign pick       = !active_q || final_beat;

  for (genvar b = 0; b < BANKS; b++) begin : gen_release
    assign drain_release[b] = final_beat && (bank_q == BANK_BITS'(b));
  end

  // --------------------------------------------------------------------------
  // Round-robin choice after the bank served last
  // --------------------------------------------------------------------------

  assign candidates = drain_full & ~drain_release;

  always_comb begin
    next_found = 1'b0;
    next_bank  = bank_q;
    for (int step = BANKS; step >= 1; step--) begin
      if (candidates[BANK_BITS'(bank_q + BANK_BITS'(step))]) begin
        next_found = 1'b1;
        next_bank  = BANK_BITS'(bank_q + BANK_BITS'(step));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Serializer state and beat credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      bank_q    <= BANK_BITS'(BANKS - 1);
      beat_q    <= 2'd0;
      credits_q <= 4'(DRAIN_CREDITS);
    end else begin
      if (pick) begin
        active_q <= next_found;
        beat_q   <= 2'd0;
        if (next_found) begin
          bank_q <= next_bank;
        end
      end else if (send) begin
        beat_q <= beat_q + 1'b1;
      end
      credits_q <= credits_q + {3'd0, beat_credit} - {3'd0, send};
    end
  end

  // --------------------------------------------------------------------------
  // Output beat register
  // --------------------------------------------------------------------------

  logic                 beat_clk;
  logic                 beat_valid_q;
  logic                 beat_last_q;
  logic [BEAT_BITS-1:0] beat_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_last_q  <= 1'b0;
    end else begin
      beat_valid_q <= send;
      beat_last_q  <= final_beat;
    end
  end

  fse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  logic [VEC_BITS-1:0]  vector;
  logic [BEAT_BITS-1:0] beat;

  assign vector = drain_vector[bank_q];

  always_comb begin
    case (beat_q)
      2'd0:    beat = vector[BEAT_BITS*0 +: BEAT_BITS];
      2'd1:    beat = vector[BEAT_BITS*1 +: BEAT_BITS];
      default: beat = vector[BEAT_BITS*2 +: BEAT_BITS];
    endcase
  end

  always_ff @(posedge beat_clk) begin
    beat_data_q <= beat;
  end

  assign beat_valid = beat_valid_q;
  assign beat_data  = beat_data_q;
  assign beat_last  = beat_last_q;

endmodule
