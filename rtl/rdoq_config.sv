// ----------------------------------------------------------------------------
// rdoq_config.sv : context states, scale lists and lambda table
// ----------------------------------------------------------------------------

module rdoq_config (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          write_context,
  input  logic          write_scale,
  input  logic          write_lambda,
  input  logic [3:0]    write_beat,
  input  logic [63:0]   write_data,
  output logic [143:0]  ctx_states,
  output logic [1023:0] scale_lists,
  output logic [1023:0] lambda_table
);

  // ==========================================================================
  // Context states
  // ==========================================================================

  // Every beat of a table has a clock gate of its own. Synthesis keeps a
  // hold multiplexer on each bit of a register with a reset and an enable,
  // so the enables are built here as gates, and the reset opens them all.
  logic [2:0] state_clk;

  for (genvar beat = 0; beat < 3; beat++) begin : g_state_gate
    rdoq_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (rst | (write_context & (write_beat == 4'(beat)))),
      .test_enable (test_enable),
      .gclk        (state_clk[beat])
    );
  end

  for (genvar t = 0; t < 24; t++) begin : g_state
    logic [5:0] state;

    always_ff @(posedge state_clk[t / 8]) begin
      state <= rst ? ((t % 12 < 8) ? 6'd24 : 6'd16) : write_data[8*(t%8) +: 6];
    end

    assign ctx_states[6*t +: 6] = state;
  end

  // ==========================================================================
  // Scale lists and lambda table
  // ==========================================================================

  // One payload beat fills one 64-bit row of either table
  logic [15:0] scale_clk;
  logic [15:0] lambda_clk;

  for (genvar b = 0; b < 16; b++) begin : g_row
    rdoq_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (rst | (write_scale & (write_beat == 4'(b)))),
      .test_enable (test_enable),
      .gclk        (scale_clk[b])
    );

    rdoq_clock_gate u_lambda_gate (
      .clk         (clk),
      .enable      (rst | (write_lambda & (write_beat == 4'(b)))),
      .test_enable (test_enable),
      .gclk        (lambda_clk[b])
    );

    logic [63:0] scale_row;
    logic [63:0] lambda_row;

    always_ff @(posedge scale_clk[b]) begin
      scale_row <= rst ? {8{8'd16}} : write_data;
    end

    always_ff @(posedge lambda_clk[b]) begin
      for (int m = 0; m < 4; m++) begin
        lambda_row[16*m +: 16] <= rst ? 16'(256 + 64 * (4 * b + m)) : write_data[16*m +: 16];
      end
    end

    assign scale_lists[64*b +: 64]  = scale_row;
    assign lambda_table[64*b +: 64] = lambda_row;
  end

endmodule
