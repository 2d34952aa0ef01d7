// ----------------------------------------------------------------------------
// rdoq_scan_order.sv : zigzag positions of one coefficient group
// ----------------------------------------------------------------------------

module rdoq_scan_order #(
  parameter bit FORWARD = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  size,
  input  logic        advance,
  output logic [19:0] pos_x,
  output logic [19:0] pos_y
);

  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
  } position_t;

  // ==========================================================================
  // Single zigzag steps
  // ==========================================================================

  // Diagonal parity d = x + y picks the direction. Every jump between
  // diagonals follows the first or last row or column of the block.
  function automatic position_t step_forward(position_t here, logic [4:0] last);
    position_t next;
    logic      odd;
    odd = here.x[0] ^ here.y[0];
    next = here;
    if (!odd) begin
      if (here.x == last) begin
        next.y = here.y + 5'd1;
      end else if (here.y == 5'd0) begin
        next.x = here.x + 5'd1;
      end else begin
        next.x = here.x + 5'd1;
        next.y = here.y - 5'd1;
      end
    end else begin
      if (here.y == last) begin
        next.x = here.x + 5'd1;
      end else if (here.x == 5'd0) begin
        next.y = here.y + 5'd1;
      end else begin
        next.x = here.x - 5'd1;
        next.y = here.y + 5'd1;
      end
    end
    return next;
  endfunction

  function automatic position_t step_reverse(position_t here, logic [4:0] last);
    position_t next;
    logic      odd;
    odd = here.x[0] ^ here.y[0];
    next = here;
    if (!odd) begin
      if (here.x == 5'd0) begin
        next.y = here.y - 5'd1;
      end else if (here.y == last) begin
        next.x = here.x - 5'd1;
      end else begin
        next.x = here.x - 5'd1;
        next.y = here.y + 5'd1;
      end
    end else begin
      if (here.y == 5'd0) begin
        next.x = here.x - 5'd1;
      end else if (here.x == last) begin
        next.y = here.y - 5'd1;
      end else begin
        next.x = here.x + 5'd1;
        next.y = here.y - 5'd1;
      end
    end
    return next;
  endfunction

  // Two steps at once, so that a group needs a chain of two functions only.
  // The cases follow from composing the single steps above.
  function automatic position_t jump_forward(position_t here, logic [4:0] last);
    position_t next;
    logic      odd;
    odd = here.x[0] ^ here.y[0];
    if (!odd) begin
      if (here.x == last) begin
        next = '{x: here.x - 5'd1, y: here.y + 5'd2};
      end else if (here.y == 5'd0) begin
        next = '{x: here.x, y: here.y + 5'd1};
      end else if (here.x == last - 5'd1) begin
        next = '{x: here.x + 5'd1, y: here.y};
      end else if (here.y == 5'd1) begin
        next = '{x: here.x + 5'd2, y: here.y - 5'd1};
      end else begin
        next = '{x: here.x + 5'd2, y: here.y - 5'd2};
      end
    end else begin
      if (here.y == last) begin
        next = '{x: here.x + 5'd2, y: here.y - 5'd1};
      end else if (here.x == 5'd0) begin
        next = '{x: here.x + 5'd1, y: here.y};
      end else if (here.y == last - 5'd1) begin
        next = '{x: here.x, y: here.y + 5'd1};
      end else if (here.x == 5'd1) begin
        next = '{x: here.x - 5'd1, y: here.y + 5'd2};
      end else begin
        next = '{x: here.x - 5'd2, y: here.y + 5'd2};
      end
    end
    return next;
  endfunction

  function automatic position_t jump_reverse(position_t here, logic [4:0] last);
    position_t next;
    logic      odd;
    odd = here.x[0] ^ here.y[0];
    if (!odd) begin
      if (here.x == 5'd0) begin
        next = '{x: here.x + 5'd1, y: here.y - 5'd2};
      end else if (here.y == last) begin
        next = '{x: here.x, y: here.y - 5'd1};
      end else if (here.x == 5'd1) begin
        next = '{x: here.x - 5'd1, y: here.y};
      end else if (here.y == last - 5'd1) begin
        next = '{x: here.x - 5'd2, y: here.y + 5'd1};
      end else begin
        next = '{x: here.x - 5'd2, y: here.y + 5'd2};
      end
    end else begin
      if (here.y == 5'd0) begin
        next = '{x: here.x - 5'd2, y: here.y + 5'd1};
      end else if (here.x == last) begin
        next = '{x: here.x - 5'd1, y: here.y};
      end else if (here.y == 5'd1) begin
        next = '{x: here.x, y: here.y - 5'd1};
      end else if (here.x == last - 5'd1) begin
        next = '{x: here.x + 5'd1, y: here.y - 5'd2};
      end else begin
        next = '{x: here.x + 5'd2, y: here.y - 5'd2};
      end
    end
    return next;
  endfunction

  // ==========================================================================
  // Group registers
  // ==========================================================================

  position_t  lane [4];
  position_t  first [4];
  position_t  next [4];
  logic [4:0] last;
  logic [4:0] size_last;

  always_comb begin
    case (size)
      2'd0:    size_last = 5'd3;
      2'd1:    size_last = 5'd7;
      2'd2:    size_last = 5'd15;
      default: size_last = 5'd31;
    endcase
  end

  // First group of a block
  always_comb begin
    if (FORWARD) begin
      first[0] = '{x: 5'd0, y: 5'd2};
      first[1] = '{x: 5'd0, y: 5'd1};
      first[2] = '{x: 5'd1, y: 5'd0};
      first[3] = '{x: 5'd0, y: 5'd0};
    end else begin
      first[0] = '{x: size_last,        y: size_last};
      first[1] = '{x: size_last - 5'd1, y: size_last};
      first[2] = '{x: size_last,        y: size_last - 5'd1};
      first[3] = '{x: size_last,        y: size_last - 5'd2};
    end
  end

  // Next group
  always_comb begin
    if (FORWARD) begin
      next[3] = step_forward(lane[0], last);
      next[2] = jump_forward(lane[0], last);
      next[1] = step_forward(next[2], last);
      next[0] = jump_forward(next[2], last);
    end else begin
      next[0] = step_reverse(lane[3], last);
      next[1] = jump_reverse(lane[3], last);
      next[2] = step_reverse(next[1], last);
      next[3] = jump_reverse(next[1], last);
    end
  end

  // Size is taken with start only and held for the steps of the block
  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 5'd3;
      for (int i = 0; i < 4; i++) begin
        lane[i] <= '0;
      end
    end else if (start) begin
      last <= size_last;
      lane <= first;
    end else if (advance) begin
      lane <= next;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pos_x[5*i +: 5] = lane[i].x;
      pos_y[5*i +: 5] = lane[i].y;
    end
  end

endmodule
