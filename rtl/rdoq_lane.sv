// ----------------------------------------------------------------------------
// rdoq_lane.sv : quantizer, candidate costs and choice per context
// ----------------------------------------------------------------------------

module rdoq_lane
  import rdoq_pkg::*;
(
  input  logic                         clk,

  // stage 1
  input  logic [15:0]                  coef,
  input  logic [4:0]                   pos_x,
  input  logic [4:0]                   pos_y,
  input  logic [1:0]                   size,
  input  logic [511:0]                 weights,

  // block values, each one stage ahead of its use
  input  logic [15:0]                  qscale,
  input  logic [3:0]                   qshift_code,
  input  logic [15:0]                  lambda,

  // rates per context class cc, for the group in stage 6
  output logic                         far,
  input  logic [3:0][RATE_BITS-1:0]    rate_zero,
  input  logic [3:0][WEIGHT_BITS-1:0]  rate_one,
  input  logic [3:0][WEIGHT_BITS-1:0]  rate_more,

  // choice
  output logic [3:0]                   nonzero,
  input  logic [1:0]                   cc,
  output logic [LEVEL_BITS-1:0]        level,
  output logic [SAVING_BITS-1:0]       saving
);


  // ==========================================================================
  // Stage 1: magnitude and weight
  // ==========================================================================

  logic [16:0] magnitude;
  logic [2:0]  column;
  logic [2:0]  row;
  logic [14:0] s1_abs;
  logic [7:0]  s1_weight;
  logic        s1_far;
  logic        s1_sign;
  logic [15:0] s1_qscale;

  assign magnitude = coef[15] ? 17'(-$signed({coef[15], coef})) : {1'b0, coef};

  always_comb begin
    case (size)
      2'd0: begin
        column = {pos_x[1:0], 1'b0};
        row    = {pos_y[1:0], 1'b0};
      end
      2'd1: begin
        column = pos_x[2:0];
        row    = pos_y[2:0];
      end
      2'd2: begin
        column = pos_x[3:1];
        row    = pos_y[3:1];
      end
      default: begin
        column = pos_x[4:2];
        row    = pos_y[4:2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    s1_abs    <= (magnitude > 17'd32767) ? 15'h7FFF : magnitude[14:0];
    s1_weight <= weights[{row, column, 3'b000} +: 8];
    s1_far    <= ({1'b0, pos_x} + {1'b0, pos_y}) >= 6'd3;
    s1_sign   <= coef[15];
    s1_qscale <= qscale;
  end

  // ==========================================================================
  // Stage 2: scale q
  // ==========================================================================

  logic [23:0] scaled;
  logic [19:0] scaled_round;
  logic [14:0] s2_abs;
  logic [15:0] s2_scale;
  logic        s2_far;
  logic        s2_sign;

  assign scaled       = s1_qscale * s1_weight;
  assign scaled_round = 20'((25'(scaled) + 25'd8) >> 4);

  always_ff @(posedge clk) begin
    s2_abs   <= s1_abs;
    s2_scale <= (scaled_round > 20'd65535) ? 16'hFFFF : scaled_round[15:0];
    s2_far   <= s1_far;
    s2_sign  <= s1_sign;
  end

  // ==========================================================================
  // Stage 3: partial products of p
  // ==========================================================================

  logic [22:0] s3_product_low;
  logic [22:0] s3_product_high;
  logic [3:0]  s3_qshift;
  logic        s3_far;
  logic        s3_sign;

  always_ff @(posedge clk) begin
    s3_product_low  <= s2_abs * s2_scale[7:0];
    s3_product_high <= s2_abs * s2_scale[15:8];
    s3_qshift       <= qshift_code;
    s3_far          <= s2_far;
    s3_sign         <= s2_sign;
  end

  // ==========================================================================
  // Stage 4: p, shifted and clamped to p8
  // ==========================================================================

  logic [30:0] product;
  logic [30:0] shifted;
  logic [22:0] s4_p8;
  logic        s4_far;
  logic        s4_sign;

  assign product = {s3_product_high, 8'd0} + 31'(s3_product_low);
  assign shifted = product >> s3_qshift;

  always_ff @(posedge clk) begin
    s4_p8   <= (shifted > 31'd8388352) ? 23'd8388352 : shifted[22:0];
    s4_far  <= s3_far;
    s4_sign <= s3_sign;
  end

  // ==========================================================================
  // Stage 5: candidates and distortions
  // ==========================================================================

  // Lc = ceil(p8 / 256). The errors of Lc and Lc - 1 come from the low byte
  // alone, so no square wider than 9 bits is needed for them.
  logic [7:0]  fraction;
  logic [14:0] whole;
  logic        exact;
  logic [8:0]  error_upper;
  logic [8:0]  error_lower;
  logic [14:0] ceiling;
  logic [14:0] ceiling_less1;
  logic [14:0] ceiling_less2;
  logic [31:0] square_zero;

  logic [14:0] s5_ceiling;
  logic [14:0] s5_ceiling_less1;
  logic [8:0]  s5_dist_upper;
  logic [8:0]  s5_dist_lower;
  logic [31:0] s5_dist_zero;
  logic [3:0]  s5_log_upper;
  logic [3:0]  s5_log_lower;
  logic [15:0] s5_lambda;
  logic        s5_far;
  logic        s5_sign;

  function automatic logic [3:0] floor_log2(input logic [14:0] value);
    floor_log2 = 4'd0;
    for (int bit_index = 1; bit_index < 15; bit_index++) begin
      if (value[bit_index]) begin
        floor_log2 = 4'(bit_index);
      end
    end
  endfunction

  assign fraction      = s4_p8[7:0];
  assign whole         = s4_p8[22:8];
  assign exact         = (fraction == 8'd0);
  assign error_upper   = exact ? 9'd0 : 9'd256 - {1'b0, fraction};
  assign error_lower   = exact ? 9'd256 : {1'b0, fraction};
  assign ceiling       = exact ? whole : whole + 15'd1;
  assign ceiling_less1 = exact ? whole - 15'd1 : whole;
  assign ceiling_less2 = exact ? whole - 15'd2 : whole - 15'd1;
  assign square_zero   = 32'((40'(s4_p8[19:0]) * 40'(s4_p8[19:0])) >> 8);

  always_ff @(posedge clk) begin
    s5_ceiling       <= ceiling;
    s5_ceiling_less1 <= ceiling_less1;
    s5_dist_upper    <= 9'(({9'd0, error_upper} * {9'd0, error_upper}) >> 8);
    s5_dist_lower    <= 9'(({9'd0, error_lower} * {9'd0, error_lower}) >> 8);
    s5_dist_zero     <= (s4_p8[22:20] != 3'd0) ? 32'hFFFF_FFFF : square_zero;
    s5_log_upper     <= floor_log2(ceiling_less1);
    s5_log_lower     <= floor_log2(ceiling_less2);
    s5_lambda        <= lambda;
    s5_far           <= s4_far;
    s5_sign          <= s4_sign;
  end

  assign far = s5_far;

  // ==========================================================================
  // Stage 6: Exp-Golomb term and signed levels
  // ==========================================================================

  logic        upper_one;
  logic        upper_two;
  logic        upper_zero;
  logic [20:0] golomb_upper;
  logic [20:0] golomb_lower;

  logic [21:0]           s6_cost_upper;
  logic [21:0]           s6_cost_lower;
  logic [31:0]           s6_dist_zero;
  logic                  s6_upper_zero;
  logic                  s6_upper_one;
  logic                  s6_upper_two;
  logic [LEVEL_BITS-1:0] s6_level_upper;
  logic [LEVEL_BITS-1:0] s6_level_lower;

  assign upper_zero   = (s5_ceiling == 15'd0);
  assign upper_one    = (s5_ceiling == 15'd1);
  assign upper_two    = (s5_ceiling == 15'd2);
  assign golomb_upper = (upper_zero || upper_one) ? 21'd0 : s5_lambda * {s5_log_upper, 1'b1};
  assign golomb_lower = (upper_zero || upper_one || upper_two) ? 21'd0 : s5_lambda * {s5_log_lower, 1'b1};

  always_ff @(posedge clk) begin
    s6_cost_upper  <= 22'(s5_dist_upper) + 22'(golomb_upper);
    s6_cost_lower  <= 22'(s5_dist_lower) + 22'(golomb_lower);
    s6_dist_zero   <= s5_dist_zero;
    s6_upper_zero  <= upper_zero;
    s6_upper_one   <= upper_one;
    s6_upper_two   <= upper_two;
    s6_level_upper <= s5_sign ? -{1'b0, s5_ceiling} : {1'b0, s5_ceiling};
    s6_level_lower <= s5_sign ? -{1'b0, s5_ceiling_less1} : {1'b0, s5_ceiling_less1};
  end

  // ==========================================================================
  // Stage 7: costs and choice for every context class
  // ==========================================================================

  logic [3:0]                  s7_pick_upper;
  logic [3:0]                  s7_pick_lower;
  logic [3:0][SAVING_BITS-1:0] s7_saving;
  logic [LEVEL_BITS-1:0]       s7_level_upper;
  logic [LEVEL_BITS-1:0]       s7_level_lower;

  // The saving of a candidate is the distortion of level 0 less the
  // candidate's cost, clamped to SAVING_BITS. The bit widths bound the
  // terms: rate_zero < 2^19 and the costs of levels 1 and up < 2^23.
  // - Level 0 costs D + rate_zero, or saturates at 2^32 - 1 when that sum
  //   carries, so its saving is -rate_zero, or D - (2^32 - 1), which lies
  //   between 1 - rate_zero and 0. Neither needs the clamp.
  // - A nonzero level is taken only when its cost is below that of level
  //   0, so its saving is then above -rate_zero and only the upper clamp
  //   can act. Where it is not taken, its clamped value is never read.
  // - A cost below 2^23 is below the cost of level 0 whenever D >= 2^24,
  //   so the comparison needs only D[23:0] + rate_zero, which does not
  //   saturate.
  // The register values are those of the full 34-bit arithmetic with a
  // clamp at both ends for every input.
  localparam logic [SAVING_BITS-1:0] SAVING_MAX = {1'b0, {(SAVING_BITS-1){1'b1}}};

  logic        dist_zero_wide;
  assign dist_zero_wide = |s6_dist_zero[31:24];

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class
    logic [32:0]            sum_zero;
    logic                   zero_saturates;
    logic [24:0]            cost_zero_narrow;
    logic [22:0]            cost_upper;
    logic [22:0]            cost_lower;
    logic                   upper_below_zero;
    logic                   lower_below_zero;
    logic                   upper_wins;
    logic                   lower_wins;
    logic [SAVING_BITS-1:0] saving_zero;
    logic signed [33:0]     margin_upper;
    logic signed [33:0]     margin_lower;
    logic [SAVING_BITS-1:0] saving_upper;
    logic [SAVING_BITS-1:0] saving_lower;

    // Level 1 takes rate_one (Wgt(0)) and higher levels rate_more (Wgt(1))
    assign sum_zero         = {1'b0, s6_dist_zero} + 33'(rate_zero[class_index]);
    assign zero_saturates   = sum_zero[32];
    assign cost_zero_narrow = {1'b0, s6_dist_zero[23:0]} + 25'(rate_zero[class_index]);
    assign cost_upper = 23'(s6_cost_upper)
                      + 23'(s6_upper_one ? rate_one[class_index] : rate_more[class_index]);
    assign cost_lower = 23'(s6_cost_lower)
                      + 23'(s6_upper_two ? rate_one[class_index] : rate_more[class_index]);
    assign upper_below_zero = dist_zero_wide || (25'(cost_upper) < cost_zero_narrow);
    assign lower_below_zero = dist_zero_wide || (25'(cost_lower) < cost_zero_narrow);

    // Lower level wins every tie
    assign upper_wins = !s6_upper_zero && upper_below_zero
                        && (s6_upper_one || cost_upper < cost_lower);
    assign lower_wins = !upper_wins && !s6_upper_zero && !s6_upper_one
                        && lower_below_zero;

    assign saving_zero  = zero_saturates ? SAVING_BITS'(s6_dist_zero) + 1'b1
                                         : -SAVING_BITS'(rate_zero[class_index]);
    assign margin_upper = $signed({2'b00, s6_dist_zero}) - $signed(34'(cost_upper));
    assign margin_lower = $signed({2'b00, s6_dist_zero}) - $signed(34'(cost_lower));
    assign saving_upper = (!margin_upper[33] && |margin_upper[32:22]) ? SAVING_MAX
                                                                       : margin_upper[SAVING_BITS-1:0];
    assign saving_lower = (!margin_lower[33] && |margin_lower[32:22]) ? SAVING_MAX
                                                                       : margin_lower[SAVING_BITS-1:0];

    always_ff @(posedge clk) begin
      s7_pick_upper[class_index] <= upper_wins;
      s7_pick_lower[class_index] <= lower_wins;
      s7_saving[class_index]     <= upper_wins ? saving_upper
                                  : lower_wins ? saving_lower
                                  : saving_zero;
    end
  end

  always_ff @(posedge clk) begin
    s7_level_upper <= s6_level_upper;
    s7_level_lower <= s6_level_lower;
  end

  // ==========================================================================
  // Stage 8: selection by the context class of the group
  // ==========================================================================

  assign nonzero = s7_pick_upper | s7_pick_lower;
  assign level   = s7_pick_upper[cc] ? s7_level_upper
                 : s7_pick_lower[cc] ? s7_level_lower
                 : '0;
  assign saving  = s7_saving[cc];

endmodule
