// ----------------------------------------------------------------------------
// fse_link_stage.sv  Midway registers of one slice link
// ----------------------------------------------------------------------------

module fse_link_stage
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Top side
  input  logic                 top_rin_valid,
  input  logic [RIN_BITS-1:0]  top_rin_data,
  output logic                 top_rin_credit,
  input  logic                 top_swp_valid,
  input  logic [9:0]           top_swp_addr,
  input  logic [31:0]          top_swp_now,
  input  logic                 top_swp_flush,
  output logic                 top_swp_credit,
  input  logic                 top_ctl_valid,
  input  logic [3:0]           top_ctl_addr,
  input  logic [31:0]          top_ctl_data,
  output logic                 top_drn_valid,
  output logic [BEAT_BITS-1:0] top_drn_data,
  output logic                 top_drn_last,
  input  logic                 top_drn_credit,

  // Slice side
  output logic                 rin_valid,
  output logic [RIN_BITS-1:0]  rin_data,
  input  logic                 rin_credit,
  output logic                 swp_valid,
  output logic [9:0]           swp_addr,
  output logic [31:0]          swp_now,
  output logic                 swp_flush,
  input  logic                 swp_credit,
  output logic                 ctl_valid,
  output logic [3:0]           ctl_addr,
  output logic [31:0]          ctl_data,
  input  logic                 drn_valid,
  input  logic [BEAT_BITS-1:0] drn_data,
  input  logic                 drn_last,
  output logic                 drn_credit
);

  // --------------------------------------------------------------------------
  // Valid and credit flags
  // --------------------------------------------------------------------------

  logic rin_valid_q;
  logic rin_credit_q;
  logic swp_valid_q;
  logic swp_credit_q;
  logic ctl_valid_q;
  logic drn_valid_q;
  logic drn_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid_q  <= 1'b0;
      rin_credit_q <= 1'b0;
      swp_valid_q  <= 1'b0;
      swp_credit_q <= 1'b0;
      ctl_valid_q  <= 1'b0;
      drn_valid_q  <= 1'b0;
      drn_credit_q <= 1'b0;
    end else begin
      rin_valid_q  <= top_rin_valid;
      rin_credit_q <= rin_credit;
      swp_valid_q  <= top_swp_valid;
      swp_credit_q <= swp_credit;
      ctl_valid_q  <= top_ctl_valid;
      drn_valid_q  <= drn_valid;
      drn_credit_q <= top_drn_credit;
    end
  end

  assign rin_valid      = rin_valid_q;
  assign top_rin_credit = rin_credit_q;
  assign swp_valid      = swp_valid_q;
  assign top_swp_credit = swp_credit_q;
  assign ctl_valid      = ctl_valid_q;
  assign top_drn_valid  = drn_valid_q;
  assign drn_credit     = drn_credit_q;

  // --------------------------------------------------------------------------
  // Payloads, loaded only with their valid
  // --------------------------------------------------------------------------

  logic                 rin_clk;
  logic                 swp_clk;
  logic                 ctl_clk;
  logic                 drn_clk;
  logic [RIN_BITS-1:0]  rin_data_q;
  logic [9:0]           swp_addr_q;
  logic [31:0]          swp_now_q;
  logic                 swp_flush_q;
  logic [3:0]           ctl_addr_q;
  logic [31:0]          ctl_data_q;
  logic [BEAT_BITS-1:0] drn_data_q;
  logic                 drn_last_q;

  fse_clock_gate u_rin_gate (
    .clk         (clk),
    .enable      (top_rin_valid),
    .test_enable (scan_en),
    .gated_clk   (rin_clk)
  );

  fse_clock_gate u_swp_gate (
    .clk         (clk),
    .enable      (top_swp_valid),
    .test_enable (scan_en),
    .gated_clk   (swp_clk)
  );

  fse_clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (top_ctl_valid),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  fse_clock_gate u_drn_gate (
    .clk         (clk),
    .enable      (drn_valid),
    .test_enable (scan_en),
    .gated_clk   (drn_clk)
  );

  always_ff @(posedge rin_clk) begin
    rin_data_q <= top_rin_data;
  end

  always_ff @(posedge swp_clk) begin
    swp_addr_q  <= top_swp_addr;
    swp_now_q   <= top_swp_now;
    swp_flush_q <= top_swp_flush;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_addr_q <= top_ctl_addr;
    ctl_data_q <= top_ctl_data;
  end

  always_ff @(posedge drn_clk) begin
    drn_data_q <= drn_data;
    drn_last_q <= drn_last;
  end

  assign rin_data     = rin_data_q;
  assign swp_addr     = swp_addr_q;
  assign swp_now      = swp_now_q;
  assign swp_flush    = swp_flush_q;
  assign ctl_addr     = ctl_addr_q;
  assign ctl_data     = ctl_data_q;
  assign top_drn_data = drn_data_q;
  assign top_drn_last = drn_last_q;

endmodule
