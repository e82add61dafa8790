// ----------------------------------------------------------------------------
// fse_reset_ctrl.sv  Core reset distribution and initialisation tracking
// ----------------------------------------------------------------------------

module fse_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,

  input  logic [3:0] record_credits_full,
  input  logic [3:0] sweep_credits_full,
  output logic       init_done,
  output logic       credit_release
);

  // --------------------------------------------------------------------------
  // Synchronizer and distribution
  // --------------------------------------------------------------------------

  logic       sync_rst_n;
  logic       core_rst_q;
  logic [3:0] slice_stage1_q;
  logic [3:0] slice_stage2_q;

  fse_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // The synchronized reset shifts through these registers on release and
  // clears both slice stages at once on assertion.
  always_ff @(posedge clk) begin
    core_rst_q     <= sync_rst_n;
    slice_stage1_q <= {4{sync_rst_n}};
    slice_stage2_q <= slice_stage1_q & {4{sync_rst_n}};
  end

  assign core_rst_n  = core_rst_q;
  assign slice_rst_n = slice_stage2_q;

  // --------------------------------------------------------------------------
  // Initialisation
  // --------------------------------------------------------------------------

  logic init_done_q;
  logic release_q;
  logic all_returned;

  // No record or sweep is sent before initialisation ends, so full credit
  // counts mean that every slice has returned all its credits.
  assign all_returned = (record_credits_full == 4'hF) && (sweep_credits_full == 4'hF);

  always_ff @(posedge clk) begin
    if (!core_rst_q) begin
      init_done_q <= 1'b0;
      release_q   <= 1'b0;
    end else begin
      init_done_q <= init_done_q || all_returned;
      release_q   <= all_returned && !init_done_q;
    end
  end

  assign init_done      = init_done_q;
  assign credit_release = release_q;

endmodule
