// ----------------------------------------------------------------------------
// stage_window.sv : testbench run that dumps the lanes and the search
// ----------------------------------------------------------------------------

`ifdef RDOQ_LANES
`define STAGE_WINDOW_LANES `RDOQ_LANES
`else
`define STAGE_WINDOW_LANES 4
`endif

module stage_window;

  timeunit 1ns;
  timeprecision 1ps;

  rdoq_tb bench ();

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "stage_window: no +vcd given");
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_decision);
    $dumpvars(1, bench.dut.u_search);
  end

  // every lane that the design's define builds (four by default)
  for (genvar lane = 0; lane < `STAGE_WINDOW_LANES; lane++) begin : g_dump
    initial $dumpvars(1, bench.dut.u_decision.g_lane[lane].u_lane);
  end

endmodule
