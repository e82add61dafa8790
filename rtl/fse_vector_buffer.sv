// ----------------------------------------------------------------------------
// fse_vector_buffer.sv  256-vector buffer in three SRAMs
// ----------------------------------------------------------------------------

module fse_vector_buffer
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Staging register of the merge
  input  logic                 staging_valid,
  input  logic [VEC_BITS-1:0]  staging,
  output logic                 staging_written,

  // Beats towards the stream register slice
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_last,
  input  logic                 beat_ready,

  output logic [8:0]           level
);

  localparam logic [8:0] ENTRIES = 9'd256;

  // --------------------------------------------------------------------------
  // Pointers and level
  // --------------------------------------------------------------------------

  logic [7:0] write_ptr_q;
  logic [7:0] read_ptr_q;
  logic [8:0] count_q;

  // --------------------------------------------------------------------------
  // Output register state
  // --------------------------------------------------------------------------

  logic       out_valid_q;
  logic [1:0] beat_q;
  logic       push;
  logic       out_free;
  logic       sram_read_q;
  logic       capture;

  assign push     = out_valid_q && beat_ready;
  assign out_free = !out_valid_q || (push && (beat_q == 2'd2));
  assign capture  = sram_read_q && out_free;

  // --------------------------------------------------------------------------
  // SRAM port register, reads first
  // --------------------------------------------------------------------------

  logic       port_read_q;
  logic       port_write_q;
  logic       port_enable_q;
  logic [7:0] port_addr_q;
  logic       read;
  logic       write;

  // A read is issued when the output register can be expected to be free as
  // its data arrives three edges later. A stall of the stream in between
  // leaves the data uncaptured; the read pointer then stays and the read is
  // issued again.
  assign read  = (count_q != 9'd0) && !port_read_q && !sram_read_q && (!out_valid_q || push);
  assign write = staging_valid && !port_write_q && !read && (count_q != ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read_q   <= 1'b0;
      port_write_q  <= 1'b0;
      port_enable_q <= 1'b0;
      sram_read_q   <= 1'b0;
    end else begin
      port_read_q   <= read;
      port_write_q  <= write;
      port_enable_q <= read || write;
      sram_read_q   <= port_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      port_addr_q <= read_ptr_q;
    end else if (write) begin
      port_addr_q <= write_ptr_q;
    end
  end

  assign staging_written = port_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 8'd0;
      read_ptr_q  <= 8'd0;
      count_q     <= 9'd0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 8'd1;
      end
      if (capture) begin
        read_ptr_q <= read_ptr_q + 8'd1;
      end
      count_q <= count_q + 9'(write) - 9'(capture);
    end
  end

  assign level = count_q;

  // --------------------------------------------------------------------------
  // SRAMs, beat k in SRAM k
  // --------------------------------------------------------------------------

  logic [VEC_BITS-1:0] read_data;

  fse_sram u_sram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (port_enable_q),
    .write_enable (port_write_q),
    .address      (port_addr_q),
    .write_data   (staging[0 +: BEAT_BITS]),
    .read_data    (read_data[0 +: BEAT_BITS])
  );

  fse_sram u_sram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (port_enable_q),
    .write_enable (port_write_q),
    .address      (port_addr_q),
    .write_data   (staging[BEAT_BITS +: BEAT_BITS]),
    .read_data    (read_data[BEAT_BITS +: BEAT_BITS])
  );

  fse_sram u_sram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (port_enable_q),
    .write_enable (port_write_q),
    .address      (port_addr_q),
    .write_data   (staging[2 * BEAT_BITS +: BEAT_BITS]),
    .read_data    (read_data[2 * BEAT_BITS +: BEAT_BITS])
  );

  // --------------------------------------------------------------------------
  // Output register and beat select
  // --------------------------------------------------------------------------

  logic [VEC_BITS-1:0] out_q;
  logic                out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      beat_q      <= 2'd0;
    end else if (capture) begin
      out_valid_q <= 1'b1;
      beat_q      <= 2'd0;
    end else if (push && (beat_q == 2'd2)) begin
      out_valid_q <= 1'b0;
      beat_q      <= 2'd0;
    end else if (push) begin
      beat_q      <= beat_q + 2'd1;
    end
  end

  fse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= read_data;
  end

  always_comb begin
    case (beat_q)
      2'd0:    beat_data = out_q[0 +: BEAT_BITS];
      2'd1:    beat_data = out_q[BEAT_BITS +: BEAT_BITS];
      default: beat_data = out_q[2 * BEAT_BITS +: BEAT_BITS];
    endcase
  end

  assign beat_valid = out_valid_q;
  assign beat_last  = (beat_q == 2'd2);

endmodule
