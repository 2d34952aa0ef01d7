// ----------------------------------------------------------------------------
// rdoq_context.sv : per-block weighted rates and nonzero count
// ----------------------------------------------------------------------------

module rdoq_context
  import rdoq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     test_enable,

  // rate sets, formed after each header
  input  logic                                     form_start,
  input  logic                                     form_parity,
  input  logic                                     form_comp,
  input  logic [15:0]                              form_lambda,
  input  logic [143:0]                             ctx_states,
  output logic                                     forming,

  // rates of the set of each lane's group, one cycle later
  input  logic [LANES-1:0]                         lane_parity,
  input  logic [LANES-1:0]                         lane_far,
  output logic [LANES-1:0][3:0][RATE_BITS-1:0]     lane_rate_zero,
  output logic [LANES-1:0][3:0][WEIGHT_BITS-1:0]   lane_rate_one,
  output logic [LANES-1:0][3:0][WEIGHT_BITS-1:0]   lane_rate_more,

  // nonzero count two groups back
  input  logic                                     group_valid,
  input  logic                                     group_first,
  input  logic                                     group_end,
  input  logic [LANES-1:0][3:0]                    lane_nonzero,
  output logic [1:0]                               cc
);

  localparam int MULTIPLIERS = 4;

  // ==========================================================================
  // Formation sequence
  // ==========================================================================

  // Steps 1 to 6 look up the table for Wgt(0), Wgt(1), Wsig(1) of contexts
  // 0-3 and 4-7, Wsig(0) of 0-3 and 4-7; the products follow one step later
  // and the sums one more, so the set is complete after step 8.
  logic [3:0]  step;
  logic        parity;
  logic        comp;
  logic [15:0] lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
    end else if (form_start) begin
      step <= 4'd1;
    end else if (step != 4'd0) begin
      step <= (step == 4'd8) ? 4'd0 : step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (form_start) begin
      parity <= form_parity;
      comp   <= form_comp;
      lambda <= form_lambda;
    end
  end

  assign forming = (step != 4'd0);

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  logic [MULTIPLIERS-1:0][10:0] table_rate;
  logic [2:0]                   lookup_kind;

  function automatic logic [5:0] state_of(input logic [143:0] states, input logic comp_index,
                                          input int context_index);
    state_of = states[6*(12*int'(comp_index) + context_index) +: 6];
  endfunction

  // The lookups and products are used only while a set is formed, so they
  // load only then.
  always_ff @(posedge clk) begin
    if (step != 4'd0) begin
      lookup_kind <= 3'(step - 4'd1);
      for (int index = 0; index < MULTIPLIERS; index++) begin
        case (step)
          4'd1:    table_rate[index] <= bin_rate(6'd63 - state_of(ctx_states, comp, 8 + index));
          4'd2:    table_rate[index] <= bin_rate(state_of(ctx_states, comp, 8 + index));
          4'd3:    table_rate[index] <= bin_rate(state_of(ctx_states, comp, index));
          4'd4:    table_rate[index] <= bin_rate(state_of(ctx_states, comp, 4 + index));
          4'd5:    table_rate[index] <= bin_rate(6'd63 - state_of(ctx_states, comp, index));
          default: table_rate[index] <= bin_rate(6'd63 - state_of(ctx_states, comp, 4 + index));
        endcase
      end
    end
  end

  // ==========================================================================
  // Products and sums
  // ==========================================================================

  logic [MULTIPLIERS-1:0][RATE_BITS-1:0]   product;
  logic [2:0]                              product_kind;
  logic [3:0][WEIGHT_BITS-1:0]             greater_zero;
  logic [3:0][WEIGHT_BITS-1:0]             greater_one;

  logic [1:0][7:0][RATE_BITS-1:0]          set_zero;
  logic [1:0][7:0][WEIGHT_BITS-1:0]        set_one;
  logic [1:0][7:0][WEIGHT_BITS-1:0]        set_more;

  always_ff @(posedge clk) begin
    if (step != 4'd0) begin
      product_kind <= lookup_kind;
      for (int index = 0; index < MULTIPLIERS; index++) begin
        product[index] <= RATE_BITS'((27'(lambda) * 27'(table_rate[index])) >> 8);
      end
    end
  end

  // Each kind arrives exactly once per formation, two steps after its lookup
  always_ff @(posedge clk) begin
    if (step >= 4'd3) begin
      for (int index = 0; index < 4; index++) begin
        case (product_kind)
          3'd0: greater_zero[index] <= WEIGHT_BITS'(product[index]) + WEIGHT_BITS'(lambda);
          3'd1: greater_one[index]  <= WEIGHT_BITS'(product[index]) + WEIGHT_BITS'(lambda);
          3'd2: begin
            set_one[parity][index]  <= WEIGHT_BITS'(product[index]) + greater_zero[index];
            set_more[parity][index] <= WEIGHT_BITS'(product[index]) + greater_one[index];
          end
          3'd3: begin
            set_one[parity][4 + index]  <= WEIGHT_BITS'(product[index]) + greater_zero[index];
            set_more[parity][4 + index] <= WEIGHT_BITS'(product[index]) + greater_one[index];
          end
          3'd4:    set_zero[parity][index]     <= product[index];
          default: set_zero[parity][4 + index] <= product[index];
        endcase
      end
    end
  end

  // ==========================================================================
  // Lane copies
  // ==========================================================================

  // Every lane registers the rates of its own group, so the wide sets reach
  // the lanes through a register stage instead of a long combinational fan-out.
  // A copy loads only when its selection changes or a set was written at the
  // last edge; otherwise it already holds what it would load. Each lane's
  // copies have a clock gate of their own, since synthesis leaves this
  // enable as a hold multiplexer.
  logic [LANES-1:0] copied_parity;
  logic [LANES-1:0] copied_far;
  logic             set_written;
  logic [LANES-1:0] copy_load;

  always_ff @(posedge clk) begin
    copied_parity <= lane_parity;
    copied_far    <= lane_far;
    set_written   <= (step >= 4'd3);
  end

  assign copy_load = {LANES{rst | set_written}} | (lane_parity ^ copied_parity) | (lane_far ^ copied_far);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic                        copy_clk;
    logic [3:0][RATE_BITS-1:0]   rate_zero;
    logic [3:0][WEIGHT_BITS-1:0] rate_one;
    logic [3:0][WEIGHT_BITS-1:0] rate_more;

    rdoq_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_load[lane]),
      .test_enable (test_enable),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      for (int index = 0; index < 4; index++) begin
        rate_zero[index] <= set_zero[lane_parity[lane]][{lane_far[lane], 2'(index)}];
        rate_one[index]  <= set_one[lane_parity[lane]][{lane_far[lane], 2'(index)}];
        rate_more[index] <= set_more[lane_parity[lane]][{lane_far[lane], 2'(index)}];
      end
    end

    assign lane_rate_zero[lane] = rate_zero;
    assign lane_rate_one[lane]  = rate_one;
    assign lane_rate_more[lane] = rate_more;
  end

  // ==========================================================================
  // Nonzero count loop
  // ==========================================================================

  // count holds min(n, 3) over the groups before the previous one, and
  // previous_nonzero the chosen flags of the previous group. Each of the two
  // register-to-register paths of the loop is a 4:1 select or a 2-bit add.
  logic [1:0]       count;
  logic [3:0]       previous_nonzero;
  logic [1:0]       half_nonzero;
  logic [LANES-1:0] chosen;
  logic [2:0]       previous_total;
  logic [2:0]       count_sum;

  assign cc = group_first ? 2'd0 : count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chosen[lane] = lane_nonzero[lane][cc];
    end
  end

  assign previous_total = 3'(previous_nonzero[0]) + 3'(previous_nonzero[1])
                        + 3'(previous_nonzero[2]) + 3'(previous_nonzero[3]);
  assign count_sum      = 3'(count) + previous_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      count            <= 2'd0;
      previous_nonzero <= 4'd0;
      half_nonzero     <= 2'd0;
    end else if (group_valid) begin
      if (LANES == 2 && !group_end) begin
        half_nonzero <= chosen[1:0];
      end else begin
        count            <= group_first ? 2'd0 : (count_sum > 3'd3 ? 2'd3 : count_sum[1:0]);
        previous_nonzero <= (LANES == 2) ? 4'({chosen[1:0], half_nonzero}) : 4'(chosen);
      end
    end
  end

endmodule
