// ----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset from unknown state
// ----------------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Controls = 4;

  // --------------------------------------------------------------------------
  // Design under test with idle inputs
  // --------------------------------------------------------------------------

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic [4:0]  out_region_x;
  logic [4:0]  out_region_y;
  logic        status_error;
  logic [15:0] scan_out;

  drogue_rdoq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (64'd0),
    .in_last      (1'b0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_region_x (out_region_x),
    .out_region_y (out_region_y),
    .status_error (status_error),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  string control_names [Controls] = '{"in_ready", "out_valid", "out_last", "status_error"};
  wire   [Controls-1:0] controls  = {status_error, out_last, out_valid, in_ready};

  real period_ns     = 1.0416;
  int  reset_cycles  = 8;
  int  after_cycles  = 64;
  int  cycle         = 0;
  int  release_cycle = -1;
  int  failures      = 0;

  // first edge of the last known stretch, or -1 while unknown
  int  known_since  [Controls];
  bit  unknown_seen [Controls];

  // --------------------------------------------------------------------------
  // Root clock gates closed at start
  // --------------------------------------------------------------------------

  // The gate cells power up with their latch unknown. Each root gate is
  // held closed until its enable is known and its latch has taken it, so
  // that no branch is clocked before reset forces its enable on.
  task automatic latch_open();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  initial begin
    force dut.\u_gate_decision.u_icg .GCLK = 1'b0;
    wait (!$isunknown(dut.\u_gate_decision.u_icg .ENA));
    latch_open();
    release dut.\u_gate_decision.u_icg .GCLK;
    $display("u_gate_decision held closed up to edge %0d", cycle);
  end

  initial begin
    force dut.\u_gate_search.u_icg .GCLK = 1'b0;
    wait (!$isunknown(dut.\u_gate_search.u_icg .ENA));
    latch_open();
    release dut.\u_gate_search.u_icg .GCLK;
    $display("u_gate_search held closed up to edge %0d", cycle);
  end

  initial begin
    force dut.\u_gate_readout.u_icg .GCLK = 1'b0;
    wait (!$isunknown(dut.\u_gate_readout.u_icg .ENA));
    latch_open();
    release dut.\u_gate_readout.u_icg .GCLK;
    $display("u_gate_readout held closed up to edge %0d", cycle);
  end

  initial begin
    force dut.\u_gate_ram.u_icg .GCLK = 1'b0;
    wait (!$isunknown(dut.\u_gate_ram.u_icg .ENA));
    latch_open();
    release dut.\u_gate_ram.u_icg .GCLK;
    $display("u_gate_ram held closed up to edge %0d", cycle);
  end

  initial begin
    force dut.\u_gate_config.u_icg .GCLK = 1'b0;
    wait (!$isunknown(dut.\u_gate_config.u_icg .ENA));
    latch_open();
    release dut.\u_gate_config.u_icg .GCLK;
    $display("u_gate_config held closed up to edge %0d", cycle);
  end

  initial begin
    force dut.\u_gate_control.u_icg .GCLK = 1'b0;
    wait (!$isunknown(dut.\u_gate_control.u_icg .ENA));
    latch_open();
    release dut.\u_gate_control.u_icg .GCLK;
    $display("u_gate_control held closed up to edge %0d", cycle);
  end

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    foreach (known_since[index])
      known_since[index] = -1;

    // rst_n rises and the outputs are sampled in the middle of the low
    // phase, a quarter period before the rising edge.
    repeat (reset_cycles + after_cycles) begin
      #(period_ns / 4.0);
      sample();
      if (cycle == reset_cycles) begin
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      #(period_ns / 4.0);
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
    report();
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // R1 is the first edge that samples rst_n high and R2 the edge after it.
  // From the sample after R2 on, every control output must be known.
  task automatic sample();
    for (int index = 0; index < Controls; index++) begin
      if ($isunknown(controls[index]))
        known_since[index] = -1;
      else if (known_since[index] < 0)
        known_since[index] = cycle;
      if (release_cycle >= 0 && cycle >= release_cycle + 2 && $isunknown(controls[index])
          && !unknown_seen[index]) begin
        unknown_seen[index] = 1'b1;
        fail($sformatf("%s is %b at edge %0d, %0d edges after rst_n rose", control_names[index],
                       controls[index], cycle, cycle - release_cycle));
      end
    end
  endtask

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20)
      $display("RESET X FAIL %s", message);
  endtask

  function automatic string relative(input int edge_number);
    if (edge_number > release_cycle)
      return $sformatf("%0d edges after rst_n rose", edge_number - release_cycle);
    return $sformatf("%0d edges before rst_n rose", release_cycle - edge_number);
  endfunction

  task automatic report();
    $display("rst_n low for edges 1 to %0d, high from edge %0d, %0d edges in all",
             release_cycle, release_cycle + 1, cycle);
    for (int index = 0; index < Controls; index++) begin
      if (known_since[index] < 0)
        fail($sformatf("%s is still unknown at the end", control_names[index]));
      else
        $display("%s known from edge %0d, %0s, and %b at the end", control_names[index],
                 known_since[index], relative(known_since[index]), controls[index]);
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL with %0d faults", failures);
    end
    $finish;
  endtask

endmodule
