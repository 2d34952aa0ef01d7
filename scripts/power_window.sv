// ----------------------------------------------------------------------------
// power_window.sv : testbench run that ends with its power window
// ----------------------------------------------------------------------------

module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  rdoq_tb bench ();

  real stop_ns = -1.0;

  // The simulator counts toggles from the start of the window, and the
  // run ends at its end, so the counts cover the window alone.
  initial begin
    void'($value$plusargs("stop_ns=%f", stop_ns));
    if (stop_ns <= 0.0)
      $fatal(1, "power_window: no +stop_ns given");
    #(stop_ns);
    $display("power window ends at %0.3f ns", stop_ns);
    $finish;
  end

endmodule
