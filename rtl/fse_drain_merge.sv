// ----------------------------------------------------------------------------
// fse_drain_merge.sv  Round robin of whole vectors into the staging register
// ----------------------------------------------------------------------------

module fse_drain_merge
  import fse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [3:0]                vector_ready,
  input  logic [3:0][VEC_BITS-1:0]  vector,
  output logic [3:0]                vector_take,

  // Staging register towards the vector buffer
  output logic                      staging_valid,
  output logic [VEC_BITS-1:0]       staging,
  input  logic                      staging_written
);

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  logic [3:0] upper_mask_q;
  logic [3:0] upper_ready;
  logic [3:0] upper_grant;
  logic [3:0] lower_grant;
  logic [3:0] grant;
  logic       staging_valid_q;
  logic       open;
  logic       load;

  // The SRAM samples the staging register at the edge that ends a write
  // cycle, so the register may take the next vector at that same edge.
  assign open        = !staging_valid_q || staging_written;
  assign upper_ready = vector_ready & upper_mask_q;
  assign upper_grant = upper_ready & ~(upper_ready - 4'd1);
  assign lower_grant = vector_ready & ~(vector_ready - 4'd1);
  assign grant       = !open ? 4'd0 : (upper_ready != 4'd0) ? upper_grant : lower_grant;
  assign load        = (grant != 4'd0);
  assign vector_take = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask_q <= 4'd0;
    end else if (load) begin
      upper_mask_q <= ~((grant << 1) - 4'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  logic [VEC_BITS-1:0] chosen;
  logic [VEC_BITS-1:0] staging_q;
  logic                staging_clk;

  // The slice sends address bits 1:0 as zero; they are the slice number
  always_comb begin
    chosen = '0;
    for (int s = 0; s < 4; s++) begin
      chosen = chosen | (vector[s] & {VEC_BITS{grant[s]}});
    end
    chosen[1:0] = {grant[3] || grant[2], grant[3] || grant[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid_q <= 1'b0;
    end else if (load) begin
      staging_valid_q <= 1'b1;
    end else if (staging_written) begin
      staging_valid_q <= 1'b0;
    end
  end

  fse_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_q <= chosen;
  end

  assign staging_valid = staging_valid_q;
  assign staging       = staging_q;

endmodule
