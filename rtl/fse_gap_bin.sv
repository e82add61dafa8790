// ----------------------------------------------------------------------------
// fse_gap_bin.sv  Gap histogram bin of a gap
// ----------------------------------------------------------------------------

module fse_gap_bin (
  input  logic [31:0] gap,
  output logic [7:0]  bin
);

  // The highest set bit divided by 4 is the highest nonzero nibble, and the
  // bin is given one-hot
  logic [7:1] nibble_set;

  for (genvar k = 1; k < 8; k++) begin : gen_nibble
    assign nibble_set[k] = |gap[4*k+3:4*k];
  end

  assign bin[7] = nibble_set[7];
  for (genvar k = 1; k < 7; k++) begin : gen_bin
    assign bin[k] = nibble_set[k] && !(|nibble_set[7:k+1]);
  end
  assign bin[0] = !(|nibble_set[7:1]);

endmodule
