// ----------------------------------------------------------------------------
// fse_size_bin.sv  Size histogram bin of a record length
// ----------------------------------------------------------------------------

module fse_size_bin (
  input  logic [13:0] length,
  output logic [7:0]  bin
);

  // One-hot bin: highest set bit less 6, limited to 0 to 7
  assign bin[7] = length[13];
  assign bin[6] = length[12] && !length[13];
  assign bin[5] = length[11] && !(|length[13:12]);
  assign bin[4] = length[10] && !(|length[13:11]);
  assign bin[3] = length[9]  && !(|length[13:10]);
  assign bin[2] = length[8]  && !(|length[13:9]);
  assign bin[1] = length[7]  && !(|length[13:8]);
  assign bin[0] = !(|length[13:7]);

endmodule
