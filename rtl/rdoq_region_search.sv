// ----------------------------------------------------------------------------
// rdoq_region_search.sv : scan-region search over forward zigzag words
// ----------------------------------------------------------------------------

module rdoq_region_search (
  input  logic          clk,
  input  logic          rst,
  input  logic          word_valid,
  input  logic          word_first,
  input  logic          word_last,
  input  logic [127:0]  word_savings,
  input  logic [1:0]    blk_size,
  input  logic [15:0]   blk_lambda,
  output logic          result_valid,
  output logic [4:0]    result_x,
  output logic [4:0]    result_y,
  output logic          busy
);

  // Savings are clamped to [-2^22, 2^22-1], so only the low 23 bits of each
  // 32-bit lane are used
  localparam int SAVING_WIDTH = 23;
  localparam int PRESUM_WIDTH = 25;
  localparam int COLUMN_WIDTH = 28;
  localparam int SUM_WIDTH    = 33;
  localparam int COST_WIDTH   = 34;
  localparam int BOUND_WIDTH  = 21;
  localparam int AREA_WIDTH   = 11;
  localparam int KEY_WIDTH    = COST_WIDTH + AREA_WIDTH + 5;

  // Lane p below is word lane 3 - p, which puts the lanes in forward order

  // Highest set bit as one-hot
  function automatic logic [3:0] latest(logic [3:0] hits);
    logic [3:0] one_hot;
    one_hot = 4'b0000;
    if (hits[3]) begin
      one_hot = 4'b1000;
    end else if (hits[2]) begin
      one_hot = 4'b0100;
    end else if (hits[1]) begin
      one_hot = 4'b0010;
    end else if (hits[0]) begin
      one_hot = 4'b0001;
    end
    return one_hot;
  endfunction

  // Bits that signal bound t (spec section 6)
  function automatic logic [3:0] bound_bits(logic [4:0] t, logic [1:0] size);
    logic [4:0] capped;
    logic [3:0] bits;
    case (size)
      2'd0:    capped = (t >= 5'd2)  ? 5'd2  : t;
      2'd1:    capped = (t >= 5'd4)  ? 5'd4  : t;
      2'd2:    capped = (t >= 5'd8)  ? 5'd8  : t;
      default: capped = (t >= 5'd16) ? 5'd16 : t;
    endcase
    case (capped)
      5'd0:                      bits = 4'd1;
      5'd1:                      bits = 4'd2;
      5'd2:                      bits = 4'd3;
      5'd3:                      bits = 4'd4;
      5'd4, 5'd5:                bits = 4'd6;
      5'd6, 5'd7:                bits = 4'd7;
      5'd8, 5'd9, 5'd10, 5'd11:  bits = 4'd9;
      5'd12, 5'd13, 5'd14, 5'd15: bits = 4'd10;
      default:                   bits = 4'd12;
    endcase
    return bits;
  endfunction

  // Candidate order is cost, then area, then y. Two positions never share
  // area and y, so keys are unique and the reduction order does not matter.
  function automatic logic [KEY_WIDTH-1:0] cost_key(logic signed [COST_WIDTH-1:0] cost,
                                                     logic [AREA_WIDTH-1:0] area,
                                                     logic [4:0] y);
    return {~cost[COST_WIDTH-1], cost[COST_WIDTH-2:0], area, y};
  endfunction

  // ==========================================================================
  // Positions and operand selection (stage 1)
  // ==========================================================================

  logic                                 valid1;
  logic                                 first1;
  logic                                 last1;
  logic [3:0][SAVING_WIDTH-1:0]         saving1;
  logic [1:0]                           size1;
  logic [15:0]                          lambda1;
  logic [19:0]                          pos_x;
  logic [19:0]                          pos_y;
  logic [3:0][4:0]                      x1;
  logic [3:0][4:0]                      y1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= word_first;
    last1 <= word_last;
    for (int p = 0; p < 4; p++) begin
      saving1[p] <= word_savings[32*(3-p) +: SAVING_WIDTH];
    end
    if (word_valid && word_first) begin
      size1 <= blk_size;
      lambda1 <= blk_lambda;
    end
  end

  rdoq_scan_order #(
    .FORWARD (1'b1)
  ) u_scan_order (
    .clk     (clk),
    .rst     (rst),
    .start   (word_valid && word_first),
    .size    (blk_size),
    .advance (word_valid && !word_first),
    .pos_x   (pos_x),
    .pos_y   (pos_y)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      x1[p] = pos_x[5*(3-p) +: 5];
      y1[p] = pos_y[5*(3-p) +: 5];
    end
  end

  // Positions of the word before. No block boundary check is needed,
  // because every position of the first two words of a block finds its
  // sums inside the word, in the word before or at zero.
  logic [3:0][4:0] x_prev;
  logic [3:0][4:0] y_prev;

  always_ff @(posedge clk) begin
    if (valid1) begin
      x_prev <= x1;
      y_prev <= y1;
    end
  end

  // Rows and columns shared within the word, [earlier][later]
  logic [3:0][3:0] same_row;
  logic [3:0][3:0] same_column;
  logic [3:0][3:0] column_mask;
  logic [3:0][3:0] sum_mask;
  logic [3:0]      row_zero;
  logic [3:0]      column_zero;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        same_row[r][p] = (r < p) && (y1[r] == y1[p]);
        same_column[r][p] = (r < p) && (x1[r] == x1[p]);
      end
    end

    for (int p = 0; p < 4; p++) begin
      row_zero[p] = (x1[p] == 5'd0);
      column_zero[p] = (y1[p] == 5'd0);
      for (int r = 0; r < 4; r++) begin
        column_mask[p][r] = (r == p) || same_column[r][p];
        row_zero[p] = row_zero[p] || (same_row[r][p] && x1[r] == 5'd0);
        column_zero[p] = column_zero[p] || (same_column[r][p] && y1[r] == 5'd0);
      end
    end

    // A position takes its own column's savings and, behind a row link
    // inside the word, those of the linked position's column.
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        sum_mask[p][r] = column_mask[p][r];
        for (int q = 0; q < 4; q++) begin
          sum_mask[p][r] = sum_mask[p][r] || (same_row[q][p] && column_mask[q][r]);
        end
      end
    end
  end

  // Savings pre-added ahead of the loop. Lane 0 has no row link, so its
  // sum takes the column pre-add and has no left operand.
  logic signed [PRESUM_WIDTH-1:0] sum_pre1 [1:3];
  logic signed [PRESUM_WIDTH-1:0] column_pre1 [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      column_pre1[p] = '0;
      for (int r = 0; r < 4; r++) begin
        if (column_mask[p][r]) begin
          column_pre1[p] = column_pre1[p] + PRESUM_WIDTH'(signed'(saving1[r]));
        end
      end
    end
    for (int p = 1; p < 4; p++) begin
      sum_pre1[p] = '0;
      for (int r = 0; r < 4; r++) begin
        if (sum_mask[p][r]) begin
          sum_pre1[p] = sum_pre1[p] + PRESUM_WIDTH'(signed'(saving1[r]));
        end
      end
    end
  end

  // Operand sources. A row or column last written by the word before is
  // taken from the stage 3 registers inside the loop when that word is in
  // stage 2 now. Older sums, and those of a word before a gap, are read
  // from the banks in stage 2, by which time they have been written there.
  logic valid2;

  logic [3:0][3:0] rect_bypass1;
  logic [3:0][3:0] column_bypass1;
  logic [3:1][3:0] left_bypass1;
  logic [3:0][3:0] rect_bank1;
  logic [3:0][3:0] column_bank1;
  logic [3:1][3:0] left_bank1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] row_hits;
      logic [3:0] column_hits;
      for (int k = 0; k < 4; k++) begin
        row_hits[k] = (y_prev[k] == y1[p]);
        column_hits[k] = (x_prev[k] == x1[p]);
      end
      if (!valid2) begin
        row_hits = 4'b0000;
        column_hits = 4'b0000;
      end
      rect_bypass1[p] = row_zero[p] ? 4'b0000 : latest(row_hits);
      rect_bank1[p] = (row_zero[p] || |row_hits) ? 4'b0000 : 4'b0001 << y1[p][1:0];
      column_bypass1[p] = column_zero[p] ? 4'b0000 : latest(column_hits);
      column_bank1[p] = (column_zero[p] || |column_hits) ? 4'b0000 : 4'b0001 << x1[p][1:0];
    end

    // Column base of the row-linked position to the left
    for (int p = 1; p < 4; p++) begin
      left_bypass1[p] = 4'b0000;
      left_bank1[p] = 4'b0000;
      for (int q = 0; q < 4; q++) begin
        if (same_row[q][p]) begin
          left_bypass1[p] = column_bypass1[q];
          left_bank1[p] = column_bank1[q];
        end
      end
    end
  end

  // Sums are banked by row or column modulo 4. Positions of one word that
  // fall in the same bank always share their row or column, so each bank
  // needs exactly one read and one write port.
  logic [3:0][7:0] row_read_select1;
  logic [3:0][7:0] column_read_select1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_read_select1[b] = '0;
      column_read_select1[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (y1[p][1:0] == 2'(b)) begin
          row_read_select1[b] = 8'b1 << y1[p][4:2];
        end
        if (x1[p][1:0] == 2'(b)) begin
          column_read_select1[b] = 8'b1 << x1[p][4:2];
        end
      end
    end
  end

  // Bound bits of each position
  logic [3:0][4:0] bound_bits1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bound_bits1[p] = 5'(bound_bits(x1[p], size1)) + 5'(bound_bits(y1[p], size1));
    end
  end

  // ==========================================================================
  // Rectangle sums, the row and column loop (stage 2)
  // ==========================================================================

  logic                                 first2;
  logic                                 last2;
  logic [15:0]                          lambda2;
  logic [3:0][4:0]                      x2;
  logic [3:0][4:0]                      y2;
  logic [3:0][4:0]                      bound_bits2;
  logic signed [PRESUM_WIDTH-1:0]       sum_pre2 [1:3];
  logic signed [PRESUM_WIDTH-1:0]       column_pre2 [4];
  logic [3:0][3:0]                      rect_bypass2;
  logic [3:0][3:0]                      column_bypass2;
  logic [3:1][3:0]                      left_bypass2;
  logic [3:0][3:0]                      rect_bank2;
  logic [3:0][3:0]                      column_bank2;
  logic [3:1][3:0]                      left_bank2;
  logic [3:0][7:0]                      row_read_select2;
  logic [3:0][7:0]                      column_read_select2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    first2 <= first1;
    last2 <= last1;
    lambda2 <= lambda1;
    x2 <= x1;
    y2 <= y1;
    bound_bits2 <= bound_bits1;
    sum_pre2 <= sum_pre1;
    column_pre2 <= column_pre1;
    rect_bypass2 <= rect_bypass1;
    column_bypass2 <= column_bypass1;
    left_bypass2 <= left_bypass1;
    rect_bank2 <= rect_bank1;
    column_bank2 <= column_bank1;
    left_bank2 <= left_bank1;
    row_read_select2 <= row_read_select1;
    column_read_select2 <= column_read_select1;
  end

  logic                          valid3;
  logic [3:0][4:0]               x3;
  logic [3:0][4:0]               y3;
  logic [3:0][SUM_WIDTH-1:0]     sum3;
  logic [3:0][COLUMN_WIDTH-1:0]  column3;
  logic [3:0][SUM_WIDTH-1:0]     row_read_data;
  logic [3:0][COLUMN_WIDTH-1:0]  column_read_data;
  logic [3:0]                    row_write_enable;
  logic [3:0]                    column_write_enable;
  logic [3:0][2:0]               row_write_index;
  logic [3:0][2:0]               column_write_index;
  logic [3:0][SUM_WIDTH-1:0]     row_write_data;
  logic [3:0][COLUMN_WIDTH-1:0]  column_write_data;

  rdoq_region_bank #(
    .WIDTH (SUM_WIDTH)
  ) u_row_bank (
    .clk          (clk),
    .write_enable (row_write_enable),
    .write_index  (row_write_index),
    .write_data   (row_write_data),
    .read_select  (row_read_select2),
    .read_data    (row_read_data)
  );

  rdoq_region_bank #(
    .WIDTH (COLUMN_WIDTH)
  ) u_column_bank (
    .clk          (clk),
    .write_enable (column_write_enable),
    .write_index  (column_write_index),
    .write_data   (column_write_data),
    .read_select  (column_read_select2),
    .read_data    (column_read_data)
  );

  logic signed [SUM_WIDTH-1:0]     sum_next [4];
  logic signed [COLUMN_WIDTH-1:0]  column_next [4];

  logic signed [SUM_WIDTH-1:0]     rect_term [4];
  logic signed [COLUMN_WIDTH-1:0]  column_term [4];
  logic signed [COLUMN_WIDTH-1:0]  left_term [4];
  logic signed [PRESUM_WIDTH-1:0]  sum_pre [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rect_term[p] = '0;
      column_term[p] = '0;
      for (int k = 0; k < 4; k++) begin
        rect_term[p] = rect_term[p] | ({SUM_WIDTH{rect_bypass2[p][k]}} & sum3[k])
                                    | ({SUM_WIDTH{rect_bank2[p][k]}} & row_read_data[k]);
        column_term[p] = column_term[p] | ({COLUMN_WIDTH{column_bypass2[p][k]}} & column3[k])
                                        | ({COLUMN_WIDTH{column_bank2[p][k]}} & column_read_data[k]);
      end
    end

    left_term[0] = '0;
    sum_pre[0] = column_pre2[0];
    for (int p = 1; p < 4; p++) begin
      left_term[p] = '0;
      for (int k = 0; k < 4; k++) begin
        left_term[p] = left_term[p] | ({COLUMN_WIDTH{left_bypass2[p][k]}} & column3[k])
                                    | ({COLUMN_WIDTH{left_bank2[p][k]}} & column_read_data[k]);
      end
      sum_pre[p] = sum_pre2[p];
    end

    for (int p = 0; p < 4; p++) begin
      sum_next[p] = rect_term[p] + SUM_WIDTH'(left_term[p]) + SUM_WIDTH'(column_term[p])
                  + SUM_WIDTH'(sum_pre[p]);
      column_next[p] = column_term[p] + COLUMN_WIDTH'(column_pre2[p]);
    end
  end

  logic first3;
  logic last3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      sum3[p] <= sum_next[p];
      column3[p] <= column_next[p];
    end
  end

  // Region bound cost and area
  logic [3:0][BOUND_WIDTH-1:0] bound_cost3;
  logic [3:0][AREA_WIDTH-1:0]  area3;

  always_ff @(posedge clk) begin
    first3 <= first2;
    last3 <= last2;
    x3 <= x2;
    y3 <= y2;
    for (int p = 0; p < 4; p++) begin
      bound_cost3[p] <= BOUND_WIDTH'(lambda2) * BOUND_WIDTH'(bound_bits2[p]);
      area3[p] <= (AREA_WIDTH'(x2[p]) + 1'b1) * (AREA_WIDTH'(y2[p]) + 1'b1);
    end
  end

  // ==========================================================================
  // Bank writes, region costs and first reduction (stage 3)
  // ==========================================================================

  // The latest position of a row or column in the word writes its bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_write_enable[b] = 1'b0;
      column_write_enable[b] = 1'b0;
      row_write_index[b] = '0;
      column_write_index[b] = '0;
      row_write_data[b] = '0;
      column_write_data[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (y3[p][1:0] == 2'(b)) begin
          row_write_enable[b] = valid3;
          row_write_index[b] = y3[p][4:2];
          row_write_data[b] = sum3[p];
        end
        if (x3[p][1:0] == 2'(b)) begin
          column_write_enable[b] = valid3;
          column_write_index[b] = x3[p][4:2];
          column_write_data[b] = column3[p];
        end
      end
    end
  end

  logic [3:0][KEY_WIDTH-1:0] key3;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      key3[p] = cost_key(COST_WIDTH'(bound_cost3[p]) - COST_WIDTH'(signed'(sum3[p])),
                         area3[p], y3[p]);
    end
  end

  logic                           valid4;
  logic                           first4;
  logic                           last4;
  logic [1:0][KEY_WIDTH-1:0]      key4;
  logic [1:0][4:0]                x4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    first4 <= first3;
    last4 <= last3;
    for (int h = 0; h < 2; h++) begin
      if (key3[2*h+1] < key3[2*h]) begin
        key4[h] <= key3[2*h+1];
        x4[h] <= x3[2*h+1];
      end else begin
        key4[h] <= key3[2*h];
        x4[h] <= x3[2*h];
      end
    end
  end

  // ==========================================================================
  // Second reduction (stage 4)
  // ==========================================================================

  logic                           valid5;
  logic                           first5;
  logic                           last5;
  logic [KEY_WIDTH-1:0]           key5;
  logic [4:0]                     x5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    first5 <= first4;
    last5 <= last4;
    if (key4[1] < key4[0]) begin
      key5 <= key4[1];
      x5 <= x4[1];
    end else begin
      key5 <= key4[0];
      x5 <= x4[0];
    end
  end

  // ==========================================================================
  // Best region of the block (stage 5)
  // ==========================================================================

  logic [KEY_WIDTH-1:0] best_key;
  logic [4:0]           best_x;
  logic                 take;

  assign take = first5 || (key5 < best_key);

  always_ff @(posedge clk) begin
    if (valid5 && take) begin
      best_key <= key5;
      best_x <= x5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_x <= '0;
      result_y <= '0;
    end else begin
      result_valid <= valid5 && last5;
      if (valid5 && last5) begin
        result_x <= take ? x5 : best_x;
        result_y <= take ? key5[4:0] : best_key[4:0];
      end
    end
  end

  assign busy = valid1 || valid2 || valid3 || valid4 || valid5 || result_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Savings arrive clamped to 23-bit signed values
  logic [3:0] saving_in_range;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      saving_in_range[i] = (word_savings[32*i+31 -: 10] == '0)
                        || (word_savings[32*i+31 -: 10] == '1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && word_valid) begin
      saving_range: assert (&saving_in_range);
    end
  end

endmodule
