// ----------------------------------------------------------------------------
// rdoq_buffer_ctrl.sv : level buffers, cost ring and macro access
// ----------------------------------------------------------------------------

module rdoq_buffer_ctrl (
  input  logic                clk,
  input  logic                rst,

  // Block allocation from the packet decoder
  input  logic                alloc_request,
  output logic                alloc_grant,
  input  logic [1:0]          alloc_size,
  input  logic [15:0]         alloc_lambda,

  // Cost ring words taken by coefficient beats
  input  logic                beat_taken,
  output logic                ring_ready,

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
  output logic [1:0]          region_level,
  output logic [7:0]          region_base,
  input  logic                region_take,
  input  logic                read_enable,
  input  logic [1:0]          read_level,
  input  logic [7:0]          read_address,
  input  logic                read_last,
  output logic                read_wait,
  output logic [63:0]         read_data,

  // Level buffers
  output logic [2:0]          level_read,
  output logic [2:0]          level_write,
  output logic [2:0][7:0]     level_address,
  output logic [63:0]         level_write_data,
  input  logic [2:0][63:0]    level_read_data,

  // Cost ring macros
  output logic [1:0]          cost_read,
  output logic [1:0]          cost_write,
  output logic [1:0][7:0]     cost_address,
  output logic [127:0]        cost_write_data,
  input  logic [1:0][127:0]   cost_read_data,

  output logic                ram_active,
  output logic                busy
);

  // The descriptor and result queues throttle allocation and the search
  // when full. The write and flight queues cover every block in flight.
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

  // A block packs into the open level buffer whenever it fits. The search
  // and the readout take blocks one by one, so a finished block never waits
  // for the blocks packed behind it.
  logic [1:0]  alloc_level;
  logic [1:0]  alloc_level_now;
  logic [7:0]  alloc_base;
  logic [8:0]  alloc_fill;
  logic [4:0]  alloc_blocks;
  logic [2:0][4:0] level_pending;
  logic        level_free;
  logic        read_block_done;
  logic [5:0]  desc_count;

  logic [WRITE_DEPTH-1:0] write_new_group;
  logic [2:0]  write_head;
  logic [2:0]  write_tail;
  logic [3:0]  write_count;
  logic        block_written;
  logic        pack_fits;
  logic        alloc_pack;
  logic        alloc_new;
  logic        alloc;

  assign block_written = wr_valid & wr_last;

  assign pack_fits  = ((10'(alloc_fill) + 10'(block_words(alloc_size))) <= 10'd256) &
                      (alloc_blocks != 5'(MAX_BLOCKS));

  // The index is written out, since the fourth code never occurs
  always_comb begin
    case (alloc_level)
      2'd0:    level_free = level_pending[1] == 5'd0;
      2'd1:    level_free = level_pending[2] == 5'd0;
      default: level_free = level_pending[0] == 5'd0;
    endcase
  end

  assign alloc_grant = (desc_count != 6'(DESC_DEPTH)) & (pack_fits | level_free);

  assign alloc      = alloc_request & alloc_grant;
  assign alloc_pack = alloc & pack_fits;
  assign alloc_new  = alloc & ~pack_fits;

  assign alloc_level_now = alloc_new ? next_level(alloc_level) : alloc_level;
  assign alloc_base      = alloc_new ? 8'd0 : alloc_fill[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_level  <= 2'd2;
      alloc_fill   <= '0;
      alloc_blocks <= '0;
    end else if (alloc_pack) begin
      alloc_fill   <= alloc_fill + block_words(alloc_size);
      alloc_blocks <= alloc_blocks + 5'd1;
    end else if (alloc_new) begin
      alloc_level  <= alloc_level_now;
      alloc_fill   <= block_words(alloc_size);
      alloc_blocks <= 5'd1;
    end
  end

  // Blocks allocated to each level buffer and not yet read out. A buffer is
  // free once it is no longer open and its last block has been read.
  assign read_block_done = read_enable & read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_pending <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        level_pending[i] <= level_pending[i] + 5'(alloc && alloc_level_now == 2'(i)) -
                            5'(read_block_done && read_level == 2'(i));
      end
    end
  end

  // ==========================================================================
  // Write order
  // ==========================================================================

  // One entry per block between allocation and its last word, marking the
  // blocks that open a new group
  logic        write_start;
  logic        write_start_new;
  logic [1:0]  write_level;
  logic [7:0]  write_address;
  logic [1:0]  write_level_now;
  logic [7:0]  write_address_now;
  logic [8:0]  ring_write;

  assign write_start     = wr_valid & wr_first;
  assign write_start_new = write_start & write_new_group[write_head];

  assign write_level_now   = write_start_new ? next_level(write_level) : write_level;
  assign write_address_now = write_start_new ? 8'd0 : write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head    <= '0;
      write_tail    <= '0;
      write_count   <= '0;
      write_level   <= 2'd2;
      write_address <= '0;
      ring_write    <= '0;
    end else begin
      write_head  <= write_head + 3'(block_written);
      write_tail  <= write_tail + 3'(alloc);
      write_count <= write_count + 4'(alloc) - 4'(block_written);
      if (wr_valid) begin
        write_level   <= write_level_now;
        write_address <= write_address_now + 8'd1;
        ring_write    <= ring_write + 9'd1;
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

  logic [27:0] desc_entry [DESC_DEPTH];
  logic [4:0]  desc_head;
  logic [4:0]  desc_tail;
  logic [5:0]  written_count;
  logic        desc_pop;
  logic [1:0]  desc_level;
  logic [7:0]  desc_base;
  logic [1:0]  desc_size;
  logic [15:0] desc_lambda;

  assign desc_level  = desc_entry[desc_head][27:26];
  assign desc_base   = desc_entry[desc_head][25:18];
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
      desc_entry[desc_tail] <= {alloc_level_now, alloc_base, alloc_size, alloc_lambda};
    end
  end

  // Blocks are written in the order of their descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      written_count <= '0;
    end else begin
      written_count <= written_count + 6'(block_written) - 6'(desc_pop);
    end
  end

  // ==========================================================================
  // Search read sequence
  // ==========================================================================

  // Each written block is read from its highest ring word down to its base.
  // A write takes the macro first, and the read waits a cycle.
  logic        search_active;
  logic        search_first;
  logic [8:0]  search_address;
  logic [8:0]  search_base;
  logic [8:0]  search_next_base;
  logic [8:0]  search_words;
  logic [1:0]  search_size;
  logic [15:0] search_lambda;

  logic        search_read;
  logic        search_read_last;
  logic        search_block_free;
  logic        search_start;

  logic [11:0] flight_entry [FLIGHT_DEPTH];
  logic [2:0]  flight_head;
  logic [2:0]  flight_tail;
  logic [3:0]  flight_count;
  logic [5:0]  result_count;

  assign search_read       = search_active & ~(wr_valid & (ring_write[0] == search_address[0]));
  assign search_read_last  = search_read & (search_address == search_base);
  assign search_block_free = ~search_active | search_read_last;

  // A block starts only while the result queue has room for its result,
  // which matters under long output back-pressure
  assign search_start = search_block_free & (written_count != 6'd0) &
                        ((6'(result_count) + 6'(flight_count)) < 6'(RESULT_DEPTH));

  assign desc_pop = search_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_active    <= 1'b0;
      search_first     <= 1'b0;
      search_address   <= '0;
      search_base      <= '0;
      search_next_base <= '0;
      search_words     <= '0;
    end else if (search_start) begin
      search_active    <= 1'b1;
      search_first     <= 1'b1;
      search_address   <= search_next_base + block_words(desc_size) - 9'd1;
      search_base      <= search_next_base;
      search_next_base <= search_next_base + block_words(desc_size);
      search_words     <= block_words(desc_size);
    end else if (search_read) begin
      search_active    <= ~search_read_last;
      search_first     <= 1'b0;
      search_address   <= search_address - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_size      <= desc_size;
      search_lambda    <= desc_lambda;
    end
  end

  // A word reaches the search two cycles after its read, one cycle in the
  // macro and one in the wrapper's register
  logic        search_valid_1;
  logic        search_first_1;
  logic        search_last_1;
  logic        search_macro_1;
  logic [1:0]  search_size_1;
  logic [15:0] search_lambda_1;
  logic        search_macro_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid_1 <= 1'b0;
      word_valid     <= 1'b0;
    end else begin
      search_valid_1 <= search_read;
      word_valid     <= search_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    search_first_1  <= search_first;
    search_last_1   <= search_read_last;
    search_macro_1  <= search_address[0];
    search_size_1   <= search_size;
    search_lambda_1 <= search_lambda;
    word_first      <= search_first_1;
    word_last       <= search_last_1;
    search_macro_2  <= search_macro_1;
    blk_size        <= search_size_1;
    blk_lambda      <= search_lambda_1;
  end

  assign word_savings = search_macro_2 ? cost_read_data[1] : cost_read_data[0];

  // ==========================================================================
  // Cost ring words
  // ==========================================================================

  // A beat takes the ring word that its savings will be written to, and the
  // words of a block are released when its last read is made
  logic [9:0] ring_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_taken <= '0;
    end else begin
      ring_taken <= ring_taken + 10'(beat_taken) - (search_read_last ? 10'(search_words) : 10'd0);
    end
  end

  assign ring_ready = ~ring_taken[9];

  // ==========================================================================
  // Region results
  // ==========================================================================

  // Size and group end of every block in the search, matched in order with
  // its result
  logic        flight_pop;
  logic [21:0] result_entry [RESULT_DEPTH];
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
      flight_entry[flight_tail] <= {desc_level, desc_base, desc_size};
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

  assign region_valid = result_count != 6'd0;
  assign region_level = result_entry[result_head][21:20];
  assign region_base  = result_entry[result_head][19:12];
  assign region_size  = result_entry[result_head][11:10];
  assign region_y     = result_entry[result_head][9:5];
  assign region_x     = result_entry[result_head][4:0];

  // ==========================================================================
  // Readout reads
  // ==========================================================================

  // A write takes a level macro first, and the readout waits a cycle
  logic [1:0] read_level_1;
  logic [1:0] read_level_2;

  assign read_wait = wr_valid & (write_level_now == read_level);

  always_ff @(posedge clk) begin
    read_level_1 <= read_level;
    read_level_2 <= read_level_1;
  end

  // Only three buffers exist, so the fourth code of the index is never used
  always_comb begin
    case (read_level_2)
      2'd0:    read_data = level_read_data[0];
      2'd1:    read_data = level_read_data[1];
      default: read_data = level_read_data[2];
    endcase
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
      cost_write[j]   = wr_valid & (ring_write[0] == 1'(j));
      cost_read[j]    = search_read & (search_address[0] == 1'(j));
      cost_address[j] = cost_write[j] ? ring_write[8:1] : search_address[8:1];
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
  assign busy = (write_count != 4'd0) | (desc_count != 6'd0) | (written_count != 6'd0) |
                search_active | search_valid_1 | word_valid |
                (flight_count != 4'd0) | (result_count != 6'd0) |
                (level_pending != '0) | (ring_taken != 10'd0) | access_1;

  // ==========================================================================
  // Queue bounds
  // ==========================================================================

  write_bound  : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(alloc && write_count == 4'(WRITE_DEPTH)));
  desc_bound   : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(alloc && desc_count == 6'(DESC_DEPTH)));
  ring_bound   : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(beat_taken && ring_taken[9]));
  flight_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(search_start && flight_count == 4'(FLIGHT_DEPTH)));

endmodule
