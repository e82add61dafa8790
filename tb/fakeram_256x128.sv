// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Simulation model of the kit's 256x128 SRAM
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// A write replaces the word. An unknown write enable or address with the
// chip enabled makes every word unknown, and a clock edge without the chip
// enable makes the read data unknown.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
