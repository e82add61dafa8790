// ----------------------------------------------------------------------------
// fse_time_base.sv  Nanosecond time now, loaded and pulled by records
// ----------------------------------------------------------------------------

module fse_time_base (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      ns_per_cycle,

  input  logic [7:0]       accept,
  input  logic [7:0][31:0] timestamp,

  output logic [31:0]      now,
  output logic             now_loaded
);

  localparam int FRACTION_BITS = 24;

  logic [31:0]              now_int_q;
  logic                     loaded_q;

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  logic [7:0]       candidate_valid_q;
  logic [7:0][31:0] candidate_q;
  logic [7:0][31:0] ahead;
  logic [7:0]       candidate;

  // A record is a candidate when it is ahead of now in modular order. Before
  // the first load every accepted record is one.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      ahead[n]     = timestamp[n] - now_int_q;
      candidate[n] = accept[n] && (!loaded_q || ((ahead[n] != 32'd0) && !ahead[n][31]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 8'd0;
    end else begin
      candidate_valid_q <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    candidate_q <= timestamp;
  end

  // --------------------------------------------------------------------------
  // Latest of the candidates, one tree level a cycle
  // --------------------------------------------------------------------------

  logic [3:0]       level1_valid_q;
  logic [3:0][31:0] level1_q;
  logic [1:0]       level2_valid_q;
  logic [1:0][31:0] level2_q;
  logic             latest_valid_q;
  logic [31:0]      latest_q;

  // Candidates lie within 2^31 of each other, so the sign of the modular
  // difference orders them.
  function automatic logic [31:0] later(input logic valid_a, input logic [31:0] a,
                                        input logic valid_b, input logic [31:0] b);
    if (!valid_a) begin
      later = b;
    end else if (!valid_b) begin
      later = a;
    end else if (signed'(b - a) < 0) begin
      later = a;
    end else begin
      later = b;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid_q <= 4'd0;
      level2_valid_q <= 2'd0;
      latest_valid_q <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        level1_valid_q[i] <= candidate_valid_q[2 * i] || candidate_valid_q[2 * i + 1];
      end
      for (int i = 0; i < 2; i++) begin
        level2_valid_q[i] <= level1_valid_q[2 * i] || level1_valid_q[2 * i + 1];
      end
      latest_valid_q <= level2_valid_q[0] || level2_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      level1_q[i] <= later(candidate_valid_q[2 * i], candidate_q[2 * i],
                           candidate_valid_q[2 * i + 1], candidate_q[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      level2_q[i] <= later(level1_valid_q[2 * i], level1_q[2 * i],
                           level1_valid_q[2 * i + 1], level1_q[2 * i + 1]);
    end
    latest_q <= later(level2_valid_q[0], level2_q[0], level2_valid_q[1], level2_q[1]);
  end

  // --------------------------------------------------------------------------
  // First load, lowest port first
  // --------------------------------------------------------------------------

  logic        load;
  logic [31:0] load_value;
  logic        load_pending_q;
  logic [31:0] load_value_q;

  assign load = !loaded_q && !load_pending_q && (candidate_valid_q != 8'd0);

  always_comb begin
    load_value = candidate_q[7];
    for (int n = 6; n >= 0; n--) begin
      if (candidate_valid_q[n]) begin
        load_value = candidate_q[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending_q <= 1'b0;
    end else begin
      load_pending_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      load_value_q <= load_value;
    end
  end

  // --------------------------------------------------------------------------
  // Advance and pull
  // --------------------------------------------------------------------------

  logic [31:0]              next_int_q;
  logic [FRACTION_BITS-1:0] next_fraction_q;
  logic [FRACTION_BITS:0]   fraction_sum;
  logic [31:0]              integer_sum;
  logic [31:0]              increment;
  logic [31:0]              lead;
  logic                     pull;

  // next holds now plus one increment, with the fraction, so that the pull
  // compares the latest candidate with the advanced now straight from
  // registers. now itself needs only its integer part.
  assign increment    = {24'd0, ns_per_cycle[31:FRACTION_BITS]};
  assign fraction_sum = {1'b0, next_fraction_q} + {1'b0, ns_per_cycle[FRACTION_BITS-1:0]};
  assign integer_sum  = next_int_q + increment + {31'd0, fraction_sum[FRACTION_BITS]};
  assign lead         = latest_q - next_int_q;
  assign pull         = loaded_q && latest_valid_q && (lead != 32'd0) && !lead[31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q        <= 1'b0;
      now_int_q       <= 32'd0;
      next_int_q      <= 32'd0;
      next_fraction_q <= '0;
    end else if (load_pending_q) begin
      loaded_q        <= 1'b1;
      now_int_q       <= load_value_q;
      next_int_q      <= load_value_q + increment;
      next_fraction_q <= ns_per_cycle[FRACTION_BITS-1:0];
    end else if (pull) begin
      now_int_q       <= latest_q;
      next_int_q      <= latest_q + increment;
      next_fraction_q <= ns_per_cycle[FRACTION_BITS-1:0];
    end else if (loaded_q) begin
      now_int_q       <= next_int_q;
      next_int_q      <= integer_sum;
      next_fraction_q <= fraction_sum[FRACTION_BITS-1:0];
    end
  end

  assign now        = now_int_q;
  assign now_loaded = loaded_q;

endmodule
