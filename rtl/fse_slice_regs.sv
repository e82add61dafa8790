// ----------------------------------------------------------------------------
// fse_slice_regs.sv  Slice registers written over the ctl_ bus
// ----------------------------------------------------------------------------

module fse_slice_regs
  import fse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [3:0]              addr,
  input  logic [TIMEOUT_BITS-1:0] data,
  output logic [TIMEOUT_BITS-1:0] timeout
);

  logic                    timeout_clk;
  logic                    timeout_load;
  logic [TIMEOUT_BITS-1:0] timeout_q;

  // BURST_GAP_NS is reserved in the base revision, so a write to it is
  // dropped here
  assign timeout_load = write && (addr == CTL_TIMEOUT_NS);

  // The gate also opens in reset so that the reset value loads
  fse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (timeout_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout_q <= TIMEOUT_RESET;
    end else begin
      timeout_q <= data;
    end
  end

  assign timeout = timeout_q;

endmodule
