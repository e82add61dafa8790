// ----------------------------------------------------------------------------
// fse_slice_arbiter.sv  Round-robin record arbiter of one slice link
// ----------------------------------------------------------------------------

module fse_slice_arbiter
  import fse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Queue heads of the eight ports for this slice
  input  logic [7:0]                     request,
  input  logic [7:0][2:0]                head,
  input  logic [7:0][7:0][RIN_BITS-1:0]  entry_data,
  output logic [7:0]                     grant,

  // Slice link
  output logic                           rin_valid,
  output logic [RIN_BITS-1:0]            rin_data,
  input  logic                           rin_credit,

  output logic                           credits_full
);

  // --------------------------------------------------------------------------
  // Link credits
  // --------------------------------------------------------------------------

  logic       credit_in_q;
  logic [3:0] credits_q;
  logic       granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credits_q   <= 4'd0;
    end else begin
      credit_in_q <= rin_credit;
      credits_q   <= credits_q + 4'(credit_in_q) - 4'(granted);
    end
  end

  assign credits_full = (credits_q == 4'(INPUT_FIFO_DEPTH));

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  logic [7:0] upper_mask_q;
  logic [7:0] upper_request;
  logic [7:0] upper_grant;
  logic [7:0] lower_grant;
  logic       open;

  // Ports above the last grant come first, then the rest from port 0
  assign open          = (credits_q != 4'd0);
  assign upper_request = request & upper_mask_q;
  assign upper_grant   = upper_request & ~(upper_request - 8'd1);
  assign lower_grant   = request & ~(request - 8'd1);
  assign grant         = !open ? 8'd0 : (upper_request != 8'd0) ? upper_grant : lower_grant;
  assign granted       = (grant != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask_q <= 8'd0;
    end else if (granted) begin
      upper_mask_q <= ~((grant << 1) - 8'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Entry select register
  // --------------------------------------------------------------------------

  logic                 select_valid_q;
  logic [7:0][7:0]      select_q;
  logic [7:0][7:0]      select_next;
  logic                 select_clk;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 8; e++) begin
        select_next[n][e] = grant[n] && (head[n] == 3'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= granted;
    end
  end

  fse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= select_next;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic                out_valid_q;
  logic [RIN_BITS-1:0] out_data_q;
  logic [RIN_BITS-1:0] chosen;
  logic                out_clk;

  always_comb begin
    chosen = '0;
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 8; e++) begin
        chosen = chosen | (entry_data[n][e] & {RIN_BITS{select_q[n][e]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= select_valid_q;
    end
  end

  fse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (select_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= chosen;
  end

  assign rin_valid = out_valid_q;
  assign rin_data  = out_data_q;

endmodule
