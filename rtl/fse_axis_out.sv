// ----------------------------------------------------------------------------
// fse_axis_out.sv  Two-entry register slice on the AXI4-Stream pins
// ----------------------------------------------------------------------------

module fse_axis_out
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_last,
  output logic                 beat_ready,

  output logic                 axis_tvalid,
  input  logic                 axis_tready,
  output logic [BEAT_BITS-1:0] axis_tdata,
  output logic                 axis_tlast,

  output logic                 vector_sent
);

  // Main entry on the pins, spare entry behind it. The input side is ready
  // while the spare is empty, so axis_tready reaches only the two entries'
  // load enables and the valid flags.
  logic                 main_valid_q;
  logic                 main_last_q;
  logic [BEAT_BITS-1:0] main_q;
  logic                 spare_valid_q;
  logic [BEAT_BITS:0]   spare_q;
  logic                 take;
  logic                 drain;
  logic                 main_load;
  logic                 spare_load;
  logic                 main_clk;
  logic                 spare_clk;
  logic                 sent_q;

  assign beat_ready = !spare_valid_q;
  assign take       = beat_valid && !spare_valid_q;
  assign drain      = main_valid_q && axis_tready;
  assign main_load  = (!main_valid_q || axis_tready) && (spare_valid_q || take);
  assign spare_load = take && main_valid_q && !axis_tready;

  // --------------------------------------------------------------------------
  // Valid flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      sent_q        <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= 1'b1;
      end else if (drain) begin
        main_valid_q <= 1'b0;
      end
      if (spare_load) begin
        spare_valid_q <= 1'b1;
      end else if (main_load) begin
        spare_valid_q <= 1'b0;
      end
      sent_q <= drain && main_last_q;
    end
  end

  // The last flag is a control output, so it resets and stays off the gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_last_q <= 1'b0;
    end else if (main_load) begin
      main_last_q <= spare_valid_q ? spare_q[BEAT_BITS] : beat_last;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  fse_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  fse_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spare_valid_q ? spare_q[BEAT_BITS-1:0] : beat_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= {beat_last, beat_data};
  end

  assign axis_tvalid = main_valid_q;
  assign axis_tdata  = main_q;
  assign axis_tlast  = main_last_q;
  assign vector_sent = sent_q;

endmodule
