// ----------------------------------------------------------------------------
// rdoq_config.sv : context states, scale lists and lambda table
// ----------------------------------------------------------------------------

module rdoq_config (
  input  logic          clk,
  input  logic          rst,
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

  logic [5:0] state [24];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 24; t++) begin
        state[t] <= (t % 12 < 8) ? 6'd24 : 6'd16;
      end
    end else if (write_context) begin
      for (int t = 0; t < 24; t++) begin
        if (write_beat == 4'(t / 8)) begin
          state[t] <= write_data[8*(t%8) +: 6];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 24; t++) begin
      ctx_states[6*t +: 6] = state[t];
    end
  end

  // ==========================================================================
  // Scale lists and lambda table
  // ==========================================================================

  // One payload beat fills one 64-bit row of either table
  logic [63:0] scale_row [16];
  logic [63:0] lambda_row [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 16; b++) begin
        scale_row[b] <= {8{8'd16}};
      end
    end else if (write_scale) begin
      scale_row[write_beat] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 16; b++) begin
        for (int m = 0; m < 4; m++) begin
          lambda_row[b][16*m +: 16] <= 16'(256 + 64 * (4 * b + m));
        end
      end
    end else if (write_lambda) begin
      lambda_row[write_beat] <= write_data;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      scale_lists[64*b +: 64]  = scale_row[b];
      lambda_table[64*b +: 64] = lambda_row[b];
    end
  end

endmodule
