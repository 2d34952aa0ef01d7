// ----------------------------------------------------------------------------
// gate_window.sv : testbench run that dumps the root clock gate enables
// ----------------------------------------------------------------------------

module gate_window;

  timeunit 1ns;
  timeprecision 1ps;

  rdoq_tb bench ();

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "gate_window: no +vcd given");
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_search);
    $dumpvars(1, bench.dut.u_buffer_ctrl);
  end

endmodule
