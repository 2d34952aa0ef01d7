// ----------------------------------------------------------------------------
// rdoq_buffer_ctrl.sv : buffer rotation, packing and macro access
// ----------------------------------------------------------------------------

module rdoq_buffer_ctrl (
  input  logic                clk,
  input  logic                rst,

  // Block allocation from the packet decoder
  input  logic                alloc_request,
  output logic                alloc_grant,
  input  logic [1:0]          alloc_size,
  input  logic [15:0]         alloc_lambda,

  // Decision stage writes
  input  logic                wr_valid,
  input  logic                wr_first,
  input  logic                wr_last,
  input  logic [63:0]         wr_levels,
  input  logic [127:0]        wr_savings,

  // Region search
  output logic                word_valid,
  output logic                word_first,
  output logic                word_last,
  output logic [127:0]        word_savings,
  output logic [1:0]          blk_size,
  output logic [15:0]         blk_lambda,
  input  logic                result_valid,
  input  logic [4:0]          result_x,
  input  logic [4:0]          result_y,

  // Readout
  output logic                region_valid,
  output logic [1:0]          region_size,
  output logic [4:0]          region_x,
  output logic [4:0]          region_y,
  output logic                region_group_end,
  input  logic                region_take,
  input  logic                read_enable,
  input  logic [7:0]          read_address,
  input  logic                read_group_end,
  output logic [63:0]         read_data,

  // Level buffers
  output logic [2:0]          level_read,
  output logic [2:0]          level_write,
  output logic [2:0][7:0]     level_address,
  output logic [63:0]         level_write_data,
  input  logic [2:0][63:0]    level_read_data,

  // Cost buffers
  output logic [1:0]          cost_read,
  output logic [1:0]          cost_write,
  output logic [1:0][7:0]     cost_address,
  output logic [127:0]        cost_write_data,
  input  logic [1:0][127:0]   cost_read_data,

  output logic                ram_active,
  output logic                busy
);

  // The queue depths cover every block that the rotation lets in flight.
  // Descriptors span at most two groups.
  localparam int MAX_BLOCKS   = 16;
  localparam int WRITE_DEPTH  = 8;
  localparam int DESC_DEPTH   = 32;
  localparam int FLIGHT_DEPTH = 8;
  localparam int RESULT_DEPTH = 32;

  function automatic logic [8:0] block_words(logic [1:0] size);
    return 9'd4 << (2 * size);
  endfunction

  function automatic logic [1:0] next_level(logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // ==========================================================================
  // Allocation and packing
  // ==========================================================================

  // The open group is the latest one. A block packs into it only while one
  // of its blocks still has words to write after this edge, so a group whose
  // last word is written closes at once and never waits for later input.
  logic [1:0]  alloc_level;
  logic        alloc_cost;
  logic [8:0]  alloc_fill;
  logic [4:0]  group_blocks [2];
  logic [1:0]  level_used;
  logic [1:0]  cost_used;
  logic        level_free;
  logic        cost_free;

  logic [WRITE_DEPTH-1:0] write_new_group;
  logic [2:0]  write_head;
  logic [2:0]  write_tail;
  logic [3:0]  write_count;
  logic        block_written;
  logic        pack_fits;
  logic        pack_open;
  logic        alloc_pack;
  logic        alloc_new;
  logic        alloc;

  assign block_written = wr_valid & wr_last;

  assign pack_open = write_count > 4'(block_written);
  assign pack_fits = ((10'(alloc_fill) + 10'(block_words(alloc_size))) <= 10'd256) &
                     (group_blocks[alloc_cost] != 5'(MAX_BLOCKS));

  assign alloc_grant = (pack_open & pack_fits) | ((level_used != 2'd3) & (cost_used != 2'd2));

  assign alloc      = alloc_request & alloc_grant;
  assign alloc_pack = alloc & pack_open & pack_fits;
  assign alloc_new  = alloc & ~(pack_open & pack_fits);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_level     <= 2'd2;
      alloc_cost      <= 1'b1;
      alloc_fill      <= '0;
      group_blocks[0] <= '0;
      group_blocks[1] <= '0;
    end else if (alloc_pack) begin
      alloc_fill               <= alloc_fill + block_words(alloc_size);
      group_blocks[alloc_cost] <= group_blocks[alloc_cost] + 5'd1;
    end else if (alloc_new) begin
      alloc_level               <= next_level(alloc_level);
      alloc_cost                <= ~alloc_cost;
      alloc_fill                <= block_words(alloc_size);
      group_blocks[~alloc_cost] <= 5'd1;
    end
  end

  // ==========================================================================
  // Write order
  // ==========================================================================

  // One entry per block between allocation and its last word, marking the
  // blocks that open a new group
  logic        write_start;
  logic        write_start_new;
  logic        group_close;
  logic [1:0]  write_level;
  logic        write_cost;
  logic [7:0]  write_address;
  logic [1:0]  write_level_now;
  logic        write_cost_now;
  logic [7:0]  write_address_now;

  assign write_start     = wr_valid & wr_first;
  assign write_start_new = write_start & write_new_group[write_head];

  assign write_level_now   = write_start_new ? next_level(write_level) : write_level;
  assign write_cost_now    = write_start_new ? ~write_cost : write_cost;
  assign write_address_now = write_start_new ? 8'd0 : write_address;

  assign group_close = block_written & ((write_count == 4'd1) | write_new_group[write_head + 3'd1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head    <= '0;
      write_tail    <= '0;
      write_count   <= '0;
      write_level   <= 2'd2;
      write_cost    <= 1'b1;
      write_address <= '0;
    end else begin
      write_head  <= write_head + 3'(block_written);
      write_tail  <= write_tail + 3'(alloc);
      write_count <= write_count + 4'(alloc) - 4'(block_written);
      if (wr_valid) begin
        write_level   <= write_level_now;
        write_cost    <= write_cost_now;
        write_address <= write_address_now + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      write_new_group[write_tail] <= alloc_new;
    end
  end

  // ==========================================================================
  // Block descriptors
  // ==========================================================================

  logic [17:0] desc_entry [DESC_DEPTH];
  logic [4:0]  desc_head;
  logic [4:0]  desc_tail;
  logic [5:0]  desc_count;
  logic        desc_pop;
  logic [1:0]  desc_size;
  logic [15:0] desc_lambda;

  assign desc_size   = desc_entry[desc_head][17:16];
  assign desc_lambda = desc_entry[desc_head][15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_head  <= '0;
      desc_tail  <= '0;
      desc_count <= '0;
    end else begin
      desc_head  <= desc_head + 5'(desc_pop);
      desc_tail  <= desc_tail + 5'(alloc);
      desc_count <= desc_count + 6'(alloc) - 6'(desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      desc_entry[desc_tail] <= {alloc_size, alloc_lambda};
    end
  end

  // ==========================================================================
  // Search read sequence
  // ==========================================================================

  // Blocks of a closed group are read back to back, each from its highest
  // word down to its base word
  logic [1:0]  closed_groups;
  logic        search_cost;
  logic [4:0]  search_blocks_left;
  logic        search_active;
  logic        search_first;
  logic        search_group_end;
  logic [7:0]  search_address;
  logic [7:0]  search_base;
  logic [8:0]  search_next_base;
  logic [1:0]  search_size;
  logic [15:0] search_lambda;

  logic        search_read_last;
  logic        search_block_free;
  logic        search_new_group;
  logic        search_start;
  logic [4:0]  search_start_blocks;
  logic [8:0]  search_start_base;
  logic        search_group_done;

  logic [2:0]  flight_entry [FLIGHT_DEPTH];
  logic [2:0]  flight_head;
  logic [2:0]  flight_tail;
  logic [3:0]  flight_count;
  logic [5:0]  result_count;

  assign search_read_last = search_active & (search_address == search_base);
  assign search_block_free = ~search_active | search_read_last;
  assign search_new_group  = (search_blocks_left == 5'd0);

  // A block starts only while the result queue has room for its result,
  // which matters under long output back-pressure
  assign search_start = search_block_free &
                        (~search_new_group | (closed_groups != 2'd0)) &
                        ((6'(result_count) + 6'(flight_count)) < 6'(RESULT_DEPTH));

  assign search_start_blocks = search_new_group ? group_blocks[~search_cost] : search_blocks_left;
  assign search_start_base   = search_new_group ? 9'd0 : search_next_base;
  assign search_group_done   = search_read_last & search_group_end;
  assign desc_pop            = search_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_groups <= '0;
    end else begin
      closed_groups <= closed_groups + 2'(group_close) - 2'(search_start & search_new_group);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_cost        <= 1'b1;
      search_blocks_left <= '0;
      search_active      <= 1'b0;
      search_first       <= 1'b0;
      search_group_end   <= 1'b0;
      search_address     <= '0;
      search_base        <= '0;
      search_next_base   <= '0;
    end else if (search_start) begin
      search_cost        <= search_new_group ? ~search_cost : search_cost;
      search_blocks_left <= search_start_blocks - 5'd1;
      search_active      <= 1'b1;
      search_first       <= 1'b1;
      search_group_end   <= search_start_blocks == 5'd1;
      search_address     <= 8'(search_start_base + block_words(desc_size) - 9'd1);
      search_base        <= search_start_base[7:0];
      search_next_base   <= search_start_base + block_words(desc_size);
    end else if (search_active) begin
      search_active      <= ~search_read_last;
      search_first       <= 1'b0;
      search_address     <= search_address - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_size   <= desc_size;
      search_lambda <= desc_lambda;
    end
  end

  // A word reaches the search two cycles after its read, one cycle in the
  // macro and one in the wrapper's register
  logic        search_valid_1;
  logic        search_first_1;
  logic        search_last_1;
  logic        search_cost_1;
  logic [1:0]  search_size_1;
  logic [15:0] search_lambda_1;
  logic        search_cost_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid_1 <= 1'b0;
      word_valid     <= 1'b0;
    end else begin
      search_valid_1 <= search_active;
      word_valid     <= search_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    search_first_1  <= search_first;
    search_last_1   <= search_read_last;
    search_cost_1   <= search_cost;
    search_size_1   <= search_size;
    search_lambda_1 <= search_lambda;
    word_first      <= search_first_1;
    word_last       <= search_last_1;
    search_cost_2   <= search_cost_1;
    blk_size        <= search_size_1;
    blk_lambda      <= search_lambda_1;
  end

  assign word_savings = cost_read_data[search_cost_2];

  // ==========================================================================
  // Region results
  // ==========================================================================

  // Size and group end of every block in the search, matched in order with
  // its result
  logic        flight_pop;
  logic [12:0] result_entry [RESULT_DEPTH];
  logic [4:0]  result_head;
  logic [4:0]  result_tail;

  assign flight_pop = result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_head  <= '0;
      flight_tail  <= '0;
      flight_count <= '0;
    end else begin
      flight_head  <= flight_head + 3'(flight_pop);
      flight_tail  <= flight_tail + 3'(search_start);
      flight_count <= flight_count + 4'(search_start) - 4'(flight_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      flight_entry[flight_tail] <= {search_start_blocks == 5'd1, desc_size};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_head  <= '0;
      result_tail  <= '0;
      result_count <= '0;
    end else begin
      result_head  <= result_head + 5'(region_take);
      result_tail  <= result_tail + 5'(result_valid);
      result_count <= result_count + 6'(result_valid) - 6'(region_take);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_entry[result_tail] <= {flight_entry[flight_head], result_y, result_x};
    end
  end

  assign region_valid     = result_count != 6'd0;
  assign region_group_end = result_entry[result_head][12];
  assign region_size      = result_entry[result_head][11:10];
  assign region_y         = result_entry[result_head][9:5];
  assign region_x         = result_entry[result_head][4:0];

  // ==========================================================================
  // Readout reads
  // ==========================================================================

  logic [1:0] read_level;
  logic [1:0] read_level_1;
  logic [1:0] read_level_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_level <= '0;
    end else if (read_enable && read_group_end) begin
      read_level <= next_level(read_level);
    end
  end

  always_ff @(posedge clk) begin
    read_level_1 <= read_level;
    read_level_2 <= read_level_1;
  end

  assign read_data = level_read_data[read_level_2];

  // ==========================================================================
  // Buffer occupancy
  // ==========================================================================

  assign level_free = read_enable & read_group_end;
  assign cost_free  = search_group_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_used <= '0;
      cost_used  <= '0;
    end else begin
      level_used <= level_used + 2'(alloc_new) - 2'(level_free);
      cost_used  <= cost_used + 2'(alloc_new) - 2'(cost_free);
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level_write[i]   = wr_valid & (write_level_now == 2'(i));
      level_read[i]    = read_enable & (read_level == 2'(i));
      level_address[i] = level_write[i] ? write_address_now : read_address;
    end
    for (int j = 0; j < 2; j++) begin
      cost_write[j]   = wr_valid & (write_cost_now == 1'(j));
      cost_read[j]    = search_active & (search_cost == 1'(j));
      cost_address[j] = cost_write[j] ? write_address_now : search_address;
    end
  end

  assign level_write_data = wr_levels;
  assign cost_write_data  = wr_savings;

  // The macros' gate stays on for the cycle after an access, which loads
  // the read data register
  logic access;
  logic access_1;

  assign access = wr_valid | search_active | read_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_1 <= 1'b0;
    end else begin
      access_1 <= access;
    end
  end

  assign ram_active = access | access_1;

  // ==========================================================================
  // Activity
  // ==========================================================================

  // The word and read-level copies follow their sources two cycles late.
  // The search valids and the readout's own busy cover those cycles.
  assign busy = (write_count != 4'd0) | (desc_count != 6'd0) | (closed_groups != 2'd0) |
                (search_blocks_left != 5'd0) | search_active | search_valid_1 | word_valid |
                (flight_count != 4'd0) | (result_count != 6'd0) |
                (level_used != 2'd0) | (cost_used != 2'd0) | access_1;

  // ==========================================================================
  // Queue bounds
  // ==========================================================================

  write_bound  : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(alloc && write_count == 4'(WRITE_DEPTH)));
  desc_bound   : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(alloc && desc_count == 6'(DESC_DEPTH)));
  flight_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(search_start && flight_count == 4'(FLIGHT_DEPTH)));

endmodule
