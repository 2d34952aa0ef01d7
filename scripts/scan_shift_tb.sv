// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains      = 16;
  localparam int CompareMin  = 256;

  // --------------------------------------------------------------------------
  // Design under test in shift mode
  // --------------------------------------------------------------------------

  logic              clk     = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic              in_ready;
  logic              out_valid;
  logic [63:0]       out_data;
  logic              out_last;
  logic [4:0]        out_region_x;
  logic [4:0]        out_region_y;
  logic              status_error;

  drogue_rdoq dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (64'd0),
    .in_last      (1'b0),
    .out_valid    (out_valid),
    .out_ready    (1'b0),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_region_x (out_region_x),
    .out_region_y (out_region_y),
    .status_error (status_error),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern and shift
  // --------------------------------------------------------------------------

  int          shift_cycles = 2048;
  int          scan_flops   = -1;
  real         period_ns    = 10.0;
  int          failures     = 0;

  logic [Chains-1:0] pattern  [];
  logic [Chains-1:0] observed [];

  function automatic int unsigned step(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic fail(input string message);
    failures = failures + 1;
    $display("SCAN SHIFT FAIL %s", message);
  endtask

  // A bit enters the first flip-flop at edge t and shows at scan_out after
  // edge t + length - 1, so it is sampled before edge t + length.
  task automatic shift();
    int unsigned state [Chains];

    // pattern per chain
    foreach (state[chain])
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ 32'h2545_F491;
    pattern  = new[shift_cycles];
    observed = new[shift_cycles];
    for (int cycle = 0; cycle < shift_cycles; cycle++)
      for (int chain = 0; chain < Chains; chain++)
        pattern[cycle][chain] = step(state[chain]) >> 16;

    // shift and sample
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(period_ns / 2.0);
      observed[cycle] = scan_out;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Chain lengths and content
  // --------------------------------------------------------------------------

  // The shortest delay at which scan_out repeats scan_in, with one
  // inversion per flip-flop or one more.
  function automatic bit repeats(input int chain, input int length, input bit inverted);
    for (int cycle = length; cycle < shift_cycles; cycle++)
      if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic measure();
    int total = 0;

    for (int chain = 0; chain < Chains; chain++) begin
      int length = -1;
      bit extra  = 1'b0;

      for (int candidate = 1; candidate <= shift_cycles - CompareMin && length < 0; candidate++) begin
        if (repeats(chain, candidate, candidate % 2)) begin
          length = candidate;
        end else if (repeats(chain, candidate, !(candidate % 2))) begin
          length = candidate;
          extra  = 1'b1;
        end
      end

      if (length < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] repeats no delayed copy of scan_in[%0d] within %0d cycles",
                       chain, chain, chain, shift_cycles - CompareMin));
        continue;
      end
      $display("chain %2d  length %4d  inversions %4d  bits compared %4d",
               chain, length, length + extra, shift_cycles - length);
      if (extra)
        fail($sformatf("chain %0d: %0d flip-flops but an odd number of other inversions", chain, length));
      total = total + length;
    end

    // all scan flip-flops in chains
    $display("chains hold %0d flip-flops, the netlist has %0d scan flip-flops", total, scan_flops);
    if (scan_flops < 0)
      fail("no count of scan flip-flops given (+scan_flops=N)");
    else if (total != scan_flops)
      fail($sformatf("chains hold %0d flip-flops, not %0d", total, scan_flops));
  endtask

  initial begin
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (2 * scan_flops / Chains + CompareMin > shift_cycles)
      shift_cycles = 2 * scan_flops / Chains + CompareMin;
    void'($value$plusargs("shift_cycles=%d", shift_cycles));

    shift();
    measure();

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL with %0d faults", failures);
    end
    $finish;
  end

endmodule
