// ----------------------------------------------------------------------------
// stage_window.sv : testbench run that dumps the lanes and the search
// ----------------------------------------------------------------------------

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
    $dumpvars(1, bench.dut.u_decision.g_lane[0].u_lane);
    $dumpvars(1, bench.dut.u_decision.g_lane[1].u_lane);
    $dumpvars(1, bench.dut.u_decision.g_lane[2].u_lane);
    $dumpvars(1, bench.dut.u_decision.g_lane[3].u_lane);
    $dumpvars(1, bench.dut.u_search);
  end

endmodule
