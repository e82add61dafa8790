// ----------------------------------------------------------------------------
// fse_reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module fse_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The cell has QN only. Stage 1 clears (QN high) and stage 2 sets (QN low)
  // on reset, so the inversion of QN cancels between the stages and the
  // output rises on the second edge after release without an inverter.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (stage2_qn)
  );

  assign sync_rst_n = stage2_qn;

endmodule
