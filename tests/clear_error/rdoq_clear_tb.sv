// ----------------------------------------------------------------------------
// rdoq_clear_tb.sv : clear-error packet testbench of Drogue-RDOQ
// ----------------------------------------------------------------------------

module rdoq_clear_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int MaxWords       = 8000;
  localparam int ControlGap     = 0;
  localparam int ControlStall   = 3;
  localparam int ControlSettle  = 4;
  localparam int TypeClear      = 6;
  localparam int ResetRises     = 3;
  localparam int SettleCycles   = 64;
  localparam int SettleChecked  = 16;
  localparam int SettleBound    = 20000;
  localparam int DrainCycles    = 200;
  localparam int StallCycles    = 5000;
  localparam int QueueRefusal   = 8;
  localparam int WatchdogCycles = 150000;

  string case_folder = "tests/clear_error/cases/";

  string error_cases [7] = '{
    "clear_unknown", "clear_illegal_size", "clear_block_short", "clear_block_long",
    "clear_config_short", "clear_config_long", "clear_header_last"
  };

  string order_cases [3] = '{
    "clear_no_error", "clear_then_error", "error_then_clear"
  };

  string payload_cases [3] = '{
    "clear_without_last", "clear_in_payload", "clear_in_tail"
  };

  string traffic_cases [2] = '{
    "clear_traffic", "clear_groups"
  };

  logic [87:0] in_mem  [MaxWords];
  logic [83:0] out_mem [MaxWords];
  int          in_count       = 0;
  int          out_count      = 0;
  logic        expected_error = 1'b0;
  string       case_name      = "setup";

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        in_valid  = 1'b0;
  logic        in_ready;
  logic [63:0] in_data   = '0;
  logic        in_last   = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic [4:0]  out_region_x;
  logic [4:0]  out_region_y;
  logic        status_error;
  logic [15:0] scan_out;

  drogue_rdoq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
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

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string       test_name      = "errors";
  int          seed           = 1;
  real         period_ns      = 1.0416;
  int          gap_percent    = 0;
  int          stall_percent  = 0;
  int          skew           = 0;
  bit          port_skew      = 1'b0;
  int          errors         = 0;
  bit          setup_done     = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("skew=%d", skew));
    port_skew  = skew != 0;
    setup_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clock, cycle count and watchdog
  // --------------------------------------------------------------------------

  int unsigned cycle = 0;

  initial begin
    wait (setup_done);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    wait (setup_done);
    #(period_ns * WatchdogCycles);
    $display("BENCH FAIL watchdog after %0d cycles in case %s", WatchdogCycles, case_name);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generators, so that a run repeats in every simulator and from every
  // start state, whatever $urandom is seeded with
  int unsigned input_random   = 1;
  int unsigned output_random  = 1;
  int unsigned control_random = 1;

  function automatic int unsigned step(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(inout int unsigned state, input int unsigned range);
    return step(state) % range;
  endfunction

  function automatic void seed_generators(input int run_seed);
    input_random   = 32'h2468_ACE1 ^ (run_seed * 32'h9E37_79B9);
    output_random  = 32'h1357_9BDF ^ (run_seed * 32'h85EB_CA6B);
    control_random = 32'h7F4A_7C15 ^ (run_seed * 32'hC2B2_AE35);
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL %s: %s (cycle %0d)", case_name, message, cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  localparam int DriveOff = 0;
  localparam int DriveRun = 1;

  int          out_done        = 0;
  int          blocks_done     = 0;
  bit          checking        = 1'b0;
  bit          beyond_seen     = 1'b0;

  int          drive_mode      = DriveOff;
  int          in_done         = 0;
  bit          beat_started    = 1'b0;
  int          wait_cycles     = 0;
  int          output_wait     = 0;
  int          settle_cycles   = 0;
  int          settle_count    = 0;
  bit          settle_missed   = 1'b0;
  int          timed_step      = 0;
  logic        timed_before    = 1'b0;
  logic        timed_after     = 1'b0;
  bit          pulse_wanted    = 1'b0;
  int          pulse_rises     = 0;
  int          pulse_cycles    = 0;
  int          last_progress   = 0;
  bit          packet_open     = 1'b0;
  int          clears_taken    = 0;
  int          error_falls     = 0;
  int          refused_run     = 0;
  int          refused_longest = 0;
  bit          queue_required  = 1'b0;
  logic        skew_valid      = 1'b0;
  logic [63:0] skew_data       = '0;
  logic        skew_last       = 1'b0;
  logic        skew_ready      = 1'b1;
  int          burst_left      = 0;

  // --------------------------------------------------------------------------
  // Settle checks
  // --------------------------------------------------------------------------

  // Every beat ahead of a settle beat is taken and every output it gives has
  // left, so the decoder is idle and status_error must hold the value the
  // model reached there.
  function automatic void check_settled(input logic expected);
    if (status_error !== expected && !settle_missed) begin
      settle_missed = 1'b1;
      fail($sformatf("status_error %b at settle point %0d before beat %0d, expected %b",
                     status_error, settle_count + 1, in_done + 1, expected));
    end
  endfunction

  // Flag after a header taken by an idle decoder: a clear, an error of the
  // header itself, or no change until a later beat
  function automatic logic header_flag(input logic [63:0] data, input logic last,
                                       input logic previous);
    logic block;
    logic setup;

    block = data[63:60] == 4'h1 && !data[59];
    setup = data[63:60] >= 4'h2 && data[63:60] <= 4'h4;
    if (int'(data[63:60]) == TypeClear && last)
      return 1'b0;
    if (!block && !setup)
      return 1'b1;
    if (last)
      return 1'b1;
    return previous;
  endfunction

  // Each settle segment of the queue test must have filled the input queue.
  // The pulse is judged only with the beats back to back, since a gap
  // between the error and the clear lengthens it.
  function automatic void close_segment(input string place, input bit next_pulse);
    if (queue_required && refused_longest < QueueRefusal)
      fail($sformatf("input refused for at most %0d edges in a row before %s",
                     refused_longest, place));
    if (pulse_wanted && gap_percent == 0 && (pulse_rises != 1 || pulse_cycles != 1))
      fail($sformatf("status_error rose %0d times for %0d cycles before %s, expected once for one cycle",
                     pulse_rises, pulse_cycles, place));
    refused_longest = 0;
    pulse_wanted    = next_pulse;
    pulse_rises     = 0;
    pulse_cycles    = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Input driver
  // --------------------------------------------------------------------------

  function automatic logic [87:0] current_word();
    if (in_done < in_count)
      return in_mem[in_done + 1];
    return '0;
  endfunction

  always @(posedge clk) begin
    logic [87:0] word;
    logic        accepted;
    logic        next_valid;
    logic [63:0] next_data;
    logic        next_last;
    int          kind;
    int          value;

    // The idle decoder takes a settle beat at the edge after it is
    // accepted, and the flag moves at the edge after that
    if (timed_step == 2) begin
      if (status_error !== timed_after)
        fail($sformatf("status_error %b two edges after settle beat %0d was accepted, expected %b",
                       status_error, in_done, timed_after));
      timed_step = 0;
    end else if (timed_step == 1) begin
      if (status_error !== timed_before)
        fail($sformatf("status_error %b one edge after settle beat %0d was accepted, expected %b",
                       status_error, in_done, timed_before));
      timed_step = 2;
    end

    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    if (in_valid === 1'b1 && in_ready !== 1'b1) begin
      refused_run = refused_run + 1;
      if (refused_run > refused_longest)
        refused_longest = refused_run;
    end else begin
      refused_run = 0;
    end
    if (accepted) begin
      word = current_word();
      if (int'(word[87:84]) == ControlStall)
        burst_left = int'(word[83:68]);
      if (int'(word[87:84]) == ControlSettle && !packet_open) begin
        timed_step   = 1;
        timed_before = word[65];
        timed_after  = header_flag(word[63:0], word[64], word[65]);
      end

      // A header follows every beat with in_last, whatever the packet was
      if (!packet_open && int'(word[63:60]) == TypeClear && word[64])
        clears_taken = clears_taken + 1;
      packet_open   = !word[64];
      in_done       = in_done + 1;
      beat_started  = 1'b0;
      last_progress = cycle;
    end
    word  = current_word();
    kind  = int'(word[87:84]);
    value = int'(word[83:68]);

    next_valid = 1'b0;
    next_data  = in_data;
    next_last  = in_last;
    if (drive_mode == DriveOff) begin
      next_valid = 1'b0;
    end else if (in_valid === 1'b1 && !accepted) begin
      next_valid = 1'b1;
    end else if (in_done >= in_count) begin
      next_valid = 1'b0;
    end else begin
      if (!beat_started) begin
        beat_started  = 1'b1;
        output_wait   = 0;
        settle_cycles = 0;
        settle_missed = 1'b0;
        wait_cycles   = kind == ControlGap ? value : 0;
        if (gap_percent > 0 && pick(input_random, 100) < gap_percent)
          wait_cycles = wait_cycles + 1 + pick(input_random, 4);
      end

      if (wait_cycles > 0) begin
        wait_cycles = wait_cycles - 1;
        next_valid = 1'b0;
        last_progress = cycle;
      end else if (kind == ControlSettle && settle_cycles < SettleCycles) begin
        // The wait for the outputs is bounded, so that a lost block ends
        // the case with a failure instead of in the watchdog
        if (out_done < value && output_wait < SettleBound) begin
          output_wait = output_wait + 1;
        end else begin
          if (out_done < value && settle_cycles == 0)
            fail($sformatf("%0d of %0d output beats %0d cycles after input stopped at beat %0d",
                           out_done, value, SettleBound, in_done + 1));
          settle_cycles = settle_cycles + 1;
          if (settle_cycles > SettleCycles - SettleChecked)
            check_settled(word[65]);
          if (settle_cycles == SettleCycles) begin
            settle_count = settle_count + 1;
            close_segment($sformatf("settle point %0d", settle_count), word[66]);
          end
        end
        next_valid = 1'b0;
        last_progress = cycle;
      end else begin
        next_valid = 1'b1;
        next_data  = word[63:0];
        next_last  = word[64];
      end
    end

    if (port_skew) begin
      skew_valid = next_valid;
      skew_data  = next_data;
      skew_last  = next_last;
    end else begin
      in_valid <= next_valid;
      in_data  <= next_data;
      in_last  <= next_last;
    end
  end

  // Skewed ports change a quarter period after the edge, inside the input
  // budget
  always @(posedge clk) begin
    if (port_skew) begin
      #(period_ns / 4.0);
      in_valid  <= skew_valid;
      in_data   <= skew_data;
      in_last   <= skew_last;
      out_ready <= skew_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [83:0] expected;
    logic        next_ready;

    if (checking && out_valid === 1'b1 && out_done >= out_count && !beyond_seen) begin
      beyond_seen = 1'b1;
      fail($sformatf("output beat %0d beyond the %0d expected", out_done + 1, out_count));
    end

    if (checking && out_valid === 1'b1 && out_ready === 1'b1 && out_done < out_count) begin
      expected = out_mem[out_done + 1];
      if ($isunknown({out_data, out_last, out_region_x, out_region_y}))
        fail($sformatf("unknown output at beat %0d", out_done));
      else if (out_data !== expected[63:0] || out_last !== expected[80]
               || out_region_x !== expected[68:64] || out_region_y !== expected[76:72])
        fail($sformatf("block %0d beat %0d: %s, expected %s", blocks_done, out_done,
                       $sformatf("levels %h %h %h %h last %b region (%0d,%0d)",
                                 out_data[63:48], out_data[47:32], out_data[31:16],
                                 out_data[15:0], out_last, out_region_x, out_region_y),
                       $sformatf("levels %h %h %h %h last %b region (%0d,%0d)",
                                 expected[63:48], expected[47:32], expected[31:16],
                                 expected[15:0], expected[80], expected[68:64],
                                 expected[76:72])));
      if (out_last === 1'b1)
        blocks_done = blocks_done + 1;
      out_done      = out_done + 1;
      last_progress = cycle;
    end

    if (burst_left > 0) begin
      burst_left = burst_left - 1;
      next_ready = 1'b0;
    end else begin
      next_ready = !(stall_percent > 0 && pick(output_random, 100) < stall_percent);
    end
    if (port_skew)
      skew_ready = next_ready;
    else
      out_ready <= next_ready;
  end

  // --------------------------------------------------------------------------
  // Handshake and flag checks
  // --------------------------------------------------------------------------

  bit          offer_held = 1'b0;
  logic [74:0] offer_value;
  logic        error_high = 1'b0;
  realtime     rise_ns    = 0.0;

  // An offered beat stays, unchanged, until it is taken. Outside reset the
  // flag may fall only once for every clear header taken before.
  always @(posedge clk) begin
    logic [74:0] offer;

    rise_ns = $realtime;
    offer   = {out_data, out_last, out_region_x, out_region_y};
    if (rst_n !== 1'b1) begin
      offer_held   = 1'b0;
      error_high   = 1'b0;
      clears_taken = 0;
      error_falls  = 0;
    end else begin
      if (offer_held && out_valid !== 1'b1)
        fail("out_valid fell before its beat was taken");
      else if (offer_held && offer !== offer_value)
        fail($sformatf("offered beat changed before it was taken: %h, was %h",
                       offer, offer_value));
      offer_held  = out_valid === 1'b1 && out_ready !== 1'b1;
      offer_value = offer;

      if (error_high && status_error === 1'b0) begin
        error_falls = error_falls + 1;
        if (error_falls > clears_taken)
          fail($sformatf("status_error fell %0d times after %0d clear headers",
                         error_falls, clears_taken));
      end
      if (!error_high && status_error === 1'b1)
        pulse_rises = pulse_rises + 1;
      if (status_error === 1'b1)
        pulse_cycles = pulse_cycles + 1;
      error_high = status_error === 1'b1;
    end
  end

  // Every output comes from a flop, so no port may move between edges
  always @(in_ready, out_valid, out_data, out_last, out_region_x, out_region_y, status_error) begin
    if (cycle > 0 && $realtime != rise_ns)
      fail($sformatf("output port changed %0.3f ns after the clock edge", $realtime - rise_ns));
  end

  // --------------------------------------------------------------------------
  // Reset and unknown-value checks
  // --------------------------------------------------------------------------

  int          fall_rises     = 0;
  int          release_rises  = 0;
  bit          reset_asserted = 1'b0;
  bit          released_once  = 1'b0;

  // The internal reset asserts at the third rising edge that samples rst_n
  // low and releases at the third that samples it high
  always @(clk) begin
    if (reset_asserted && in_ready !== 1'b0)
      fail($sformatf("in_ready is %b while the block is in reset", in_ready));
    if (reset_asserted && out_valid !== 1'b0)
      fail($sformatf("out_valid is %b while the block is in reset", out_valid));

    if (clk === 1'b1 && rst_n === 1'b0) begin
      fall_rises    = fall_rises + 1;
      release_rises = 0;
      if (fall_rises == ResetRises)
        reset_asserted = 1'b1;
    end else if (clk === 1'b1) begin
      release_rises = release_rises + 1;
      fall_rises    = 0;
      if (release_rises == ResetRises)
        reset_asserted = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (released_once && rst_n === 1'b1
        && $isunknown({in_ready, out_valid, status_error}))
      fail($sformatf("unknown control output: in_ready %b out_valid %b status_error %b",
                     in_ready, out_valid, status_error));
  end

  // --------------------------------------------------------------------------
  // Case control
  // --------------------------------------------------------------------------

  task automatic load_case(input string name);
    string in_path;
    string out_path;

    case_name = name;
    in_path   = {case_folder, name, ".in.hex"};
    out_path  = {case_folder, name, ".out.hex"};
    in_count  = 0;
    out_count = 0;
    in_mem[0]  = '1;
    out_mem[0] = '1;
    $readmemh(in_path, in_mem);
    $readmemh(out_path, out_mem);
    if (in_mem[0] === '1 || out_mem[0] === '1) begin
      fail({"cannot read ", in_path, " or ", out_path});
      return;
    end
    in_count       = int'(in_mem[0][31:0]);
    out_count      = int'(out_mem[0][31:0]);
    expected_error = out_mem[0][32];
    if (in_count <= 0 || in_count >= MaxWords || out_count < 0 || out_count >= MaxWords) begin
      fail($sformatf("bad counts %0d and %0d", in_count, out_count));
      in_count  = 0;
      out_count = 0;
    end

    in_done         = 0;
    out_done        = 0;
    blocks_done     = 0;
    packet_open     = 1'b0;
    beat_started    = 1'b0;
    beyond_seen     = 1'b0;
    settle_count    = 0;
    refused_longest = 0;
    timed_step      = 0;
    pulse_wanted    = 1'b0;
    checking        = 1'b1;
  endtask

  // A point inside the cycle that keeps clear of both clock edges
  task automatic mid_cycle_delay();
    int fraction;
    fraction = 20 + pick(control_random, 960);
    if (fraction > 480 && fraction < 520)
      fraction = fraction + 60;
    #(period_ns * real'(fraction) / 1000.0);
  endtask

  // Reset in the middle of a cycle and load the case while it lasts
  task automatic reset_into(input string name, input int extra_cycles);
    mid_cycle_delay();
    rst_n = 1'b0;
    drive_mode = DriveOff;
    repeat (ResetRises + 1) @(posedge clk);
    @(negedge clk);

    load_case(name);
    repeat (2 + extra_cycles) @(posedge clk);
    mid_cycle_delay();
    if (released_once && status_error !== 1'b0)
      fail($sformatf("status_error is %b in reset", status_error));
    rst_n = 1'b1;
    released_once = 1'b1;
    drive_mode = DriveRun;
  endtask

  task automatic wait_done();
    last_progress = cycle;
    while (in_done < in_count || out_done < out_count) begin
      @(posedge clk);
      if (cycle - last_progress > StallCycles) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d beats in, %0d of %0d out",
                       StallCycles, in_done, in_count, out_done, out_count));
        return;
      end
    end
  endtask

  // The flag is checked over the whole drain window, since the block is
  // idle all through it
  task automatic finish_case();
    wait_done();
    repeat (DrainCycles - SettleChecked) @(posedge clk);
    repeat (SettleChecked) begin
      @(posedge clk);
      if (status_error !== expected_error) begin
        fail($sformatf("status_error %b at the end, expected %b", status_error, expected_error));
        break;
      end
    end
    close_segment("the end", 1'b0);
    $display("case %s: %0d beats in, %0d beats out, %0d blocks, %0d settle points, %0d clears, status_error %b",
             case_name, in_done, out_done, blocks_done, settle_count, clears_taken, status_error);
  endtask

  task automatic run_case(input string name);
    reset_into(name, pick(control_random, 6));
    finish_case();
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    wait (setup_done);
    seed_generators(seed);
    repeat (4) @(posedge clk);

    case (test_name)
      "errors": begin
        foreach (error_cases[index])
          run_case(error_cases[index]);
      end
      "order": begin
        foreach (order_cases[index])
          run_case(order_cases[index]);
      end
      "queue": begin
        queue_required = 1'b1;
        run_case("clear_queue");
      end
      "payload": begin
        foreach (payload_cases[index])
          run_case(payload_cases[index]);
      end
      "traffic": begin
        foreach (traffic_cases[index])
          run_case(traffic_cases[index]);
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
    $finish;
  end

endmodule
