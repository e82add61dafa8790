// ----------------------------------------------------------------------------
// fse_cfg_front.sv  Register-port front end on cfg_clk
// ----------------------------------------------------------------------------

module fse_cfg_front (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register-port pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Crossing to the register file
  output logic        request,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Resets on cfg_clk
  // --------------------------------------------------------------------------

  logic port_rst_n;
  logic core_run;

  fse_reset_sync u_port_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (port_rst_n)
  );

  fse_reset_sync u_core_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_run)
  );

  // --------------------------------------------------------------------------
  // Request and holding registers
  // --------------------------------------------------------------------------

  logic        request_q;
  logic        cfg_req_q;
  logic        rise;
  logic        hold_clk;
  logic        hold_write_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  // The holding registers copy the lines only where cfg_req itself rises, so
  // a request held through a reset is performed again with its own access.
  // cfg_req_q has no reset, so that a request raised while the port
  // synchronizer still holds the reset is copied too.
  always_ff @(posedge cfg_clk) begin
    cfg_req_q <= cfg_req;
  end

  assign rise = cfg_req && !cfg_req_q;

  fse_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (rise),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write_q <= cfg_write;
    hold_addr_q  <= cfg_addr;
    hold_wdata_q <= cfg_wdata;
  end

  assign request    = request_q;
  assign hold_write = hold_write_q;
  assign hold_addr  = hold_addr_q;
  assign hold_wdata = hold_wdata_q;

  // --------------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------------

  logic        acknowledge_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  fse_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= acknowledge_sync && core_run;
      if (acknowledge_sync && core_run && !ack_q) begin
        rdata_q <= read_data;
      end
    end
  end

  // ack_q takes either reset at its next edge, so cfg_ack changes only on
  // cfg_clk
  assign cfg_ack   = ack_q;
  assign cfg_rdata = rdata_q;

endmodule
