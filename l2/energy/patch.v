// ----------------------------------------------------------------------------
// patch.v : search gate enable of release L2 1.1 on L2 1.0's netlist
// ----------------------------------------------------------------------------

// The search gate's NAND2 keeps its input from reset and word_valid, so
// the reset path into the gate is not lengthened. Its other input, which
// L2 1.0 drove low while any search stage held a word, now goes low only
// for a result or for a block's last word in a stage. Each input is the
// inverted output of a register (valid, last, result_valid).
module eco_patch (
  input  wire in_0,
  input  wire in_1,
  input  wire in_2,
  input  wire in_3,
  input  wire in_4,
  input  wire in_5,
  input  wire in_6,
  input  wire in_7,
  input  wire in_8,
  input  wire in_9,
  input  wire in_10,
  output wire next_0
);

  assign next_0 = in_0 & (in_1 | in_6) & (in_2 | in_7) & (in_3 | in_8) & (in_4 | in_9) & (in_5 | in_10);

endmodule
