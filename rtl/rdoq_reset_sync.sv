// ----------------------------------------------------------------------------
// rdoq_reset_sync.sv : two-flop reset synchroniser
// ----------------------------------------------------------------------------

module rdoq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  // Both edges of rst_n pass the two synchroniser flops, stage 0 and 1.
  // Stage 0 feeds stage 1 alone, because it may be metastable. Stage 2
  // delays the reset of the core by one cycle behind the port flops. These
  // flops need no clear of their own, and every other flop sees a plain
  // synchronous reset.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= ~rst_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // The bypass term is kept apart so that synthesis adds no consensus term
  // from rst_n to the reset tree, which would bypass the case analysis on
  // test_mode and leave rst_n timed to every register in functional mode.
  (* keep *) logic bypass;

  assign bypass = test_mode & ~rst_n;

  // rst_early rises and falls one cycle ahead of rst. in_ready and out_valid
  // clear on it, which keeps them low in every cycle in which rst is high.
  assign rst       = bypass | (~test_mode & stage[2]);
  assign rst_early = bypass | (~test_mode & stage[1]);

endmodule
