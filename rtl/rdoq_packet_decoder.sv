// ----------------------------------------------------------------------------
// rdoq_packet_decoder.sv : input port, packet parse and error flag
// ----------------------------------------------------------------------------

module rdoq_packet_decoder (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_early,

  // Input port
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  output logic          status_error,

  // Configuration store
  input  logic [1023:0] lambda_table,
  output logic          cfg_write_context,
  output logic          cfg_write_scale,
  output logic          cfg_write_lambda,
  output logic [3:0]    cfg_write_beat,
  output logic [63:0]   cfg_write_data,

  // Decision stage
  input  logic          decision_busy,
  output logic          hdr_valid,
  input  logic          hdr_ready,
  output logic [1:0]    hdr_size,
  output logic          hdr_comp,
  output logic [15:0]   hdr_qscale,
  output logic [3:0]    hdr_qshift_code,
  output logic [15:0]   hdr_lambda,
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [63:0]   beat_data,

  // Buffer space for the next block
  output logic          alloc_request,
  input  logic          alloc_grant,
  input  logic          ring_ready,

  output logic          busy
);

  localparam int FIFO_DEPTH = 4;

  localparam logic [3:0] TYPE_BLOCK   = 4'h1;
  localparam logic [3:0] TYPE_CONTEXT = 4'h2;
  localparam logic [3:0] TYPE_SCALE   = 4'h3;
  localparam logic [3:0] TYPE_LAMBDA  = 4'h4;
  localparam logic [3:0] TYPE_CLEAR   = 4'h6;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        ready_q;
  logic        port_reset;
  logic        port_take;
  logic        packet_start;
  logic        block_opened;
  logic        start_wait;
  logic        start_wait_next;
  logic        block_started;

  assign port_reset = rst | rst_early;
  assign port_take  = in_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_last <= in_last;
  end

  assign in_ready = ready_q;

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  // The head bypasses the FIFO when it is empty. in_ready assumes a beat in
  // every cycle in which it is high, because it is a flop and cannot see
  // in_valid of the same cycle.
  logic [64:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic        fifo_push;
  logic        fifo_pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        take;

  assign head_valid = (fifo_count != 3'd0) | port_valid;
  assign head_data  = (fifo_count != 3'd0) ? fifo_entry[fifo_read][63:0] : port_data;
  assign head_last  = (fifo_count != 3'd0) ? fifo_entry[fifo_read][64]   : port_last;

  assign fifo_push       = port_valid & ~(take & (fifo_count == 3'd0));
  assign fifo_pop        = take & (fifo_count != 3'd0);
  assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      fifo_read  <= fifo_read + 2'(fifo_pop);
      fifo_write <= fifo_write + 2'(fifo_push);
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= {port_last, port_data};
    end
  end

  // Start wait
  // A block header with coefficient beats behind it closes the port until
  // the decision stage has taken the header and the block has its level
  // buffer space, descriptor and a free cost ring word, so that its first
  // beat is taken only once the block can run. The header is recognised at
  // the pins, since in_ready is a flop and must fall in the cycle after the
  // header is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_start <= 1'b1;
    end else if (port_take) begin
      packet_start <= in_last;
    end
  end

  assign block_opened = port_take & packet_start & (in_data[63:60] == TYPE_BLOCK) & ~in_data[59] & ~in_last;

  assign start_wait_next = block_opened | (start_wait & ~block_started);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_wait <= 1'b0;
    end else begin
      start_wait <= start_wait_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~start_wait_next & ((fifo_count_next + 3'(ready_q)) <= 3'(FIFO_DEPTH - 1));
    end
  end

  // ==========================================================================
  // Packet parse
  // ==========================================================================

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_BLOCK,
    PARSE_CONFIG,
    PARSE_DROP
  } parse_state_t;

  parse_state_t state;
  logic [7:0]   beat_count;
  logic [7:0]   beat_final;
  logic         zero_fill;
  logic [3:0]   config_type;
  logic         error_set;

  logic [3:0]   head_type;
  logic         head_block;
  logic         head_config;
  logic         beat_slot_free;
  logic         header_clear;
  logic         take_block_header;
  logic         take_config_header;
  logic         take_other_header;
  logic         take_clear;
  logic         load_beat;
  logic         take_config_beat;
  logic         final_beat;
  logic         config_pending;
  logic         alloc_done;

  assign head_type   = head_data[63:60];
  assign head_block  = (head_type == TYPE_BLOCK) & ~head_data[59];
  assign head_config = (head_type == TYPE_CONTEXT) | (head_type == TYPE_SCALE) | (head_type == TYPE_LAMBDA);

  assign beat_slot_free = ~beat_valid | beat_ready;
  assign header_clear   = ~hdr_valid | hdr_ready;
  assign final_beat     = beat_count == beat_final;
  assign config_pending = cfg_write_context | cfg_write_scale | cfg_write_lambda;

  // A block header waits for the previous block's last beat to be taken and
  // for a configuration write still on its way, so its lambda is current.
  // A configuration header also waits for the decision stage to drain.
  always_comb begin
    take_block_header  = 1'b0;
    take_config_header = 1'b0;
    take_other_header  = 1'b0;
    if (state == PARSE_HEADER && head_valid && !hdr_valid && !config_pending) begin
      if (head_block) begin
        take_block_header = beat_slot_free;
      end else if (head_config) begin
        take_config_header = ~beat_valid & ~decision_busy;
      end else begin
        take_other_header = 1'b1;
      end
    end
  end

  // Beat 0 of a block also needs its buffer space, which is asked for
  // before the beat arrives
  assign alloc_request = (state == PARSE_BLOCK) & (beat_count == 8'd0) & ~alloc_done & beat_slot_free &
                         header_clear;

  assign load_beat = (state == PARSE_BLOCK) & beat_slot_free & header_clear & (zero_fill | head_valid) &
                     ((beat_count != 8'd0) | alloc_done | alloc_grant);

  assign block_started = ((alloc_request & alloc_grant) | alloc_done) & ~zero_fill & ring_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_done <= 1'b0;
    end else begin
      alloc_done <= (alloc_done | (alloc_request & alloc_grant)) & ~load_beat;
    end
  end

  assign take_config_beat = (state == PARSE_CONFIG) & head_valid;

  assign take = take_block_header | take_config_header | take_other_header |
                (load_beat & ~zero_fill) | take_config_beat |
                ((state == PARSE_DROP) & head_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= PARSE_HEADER;
      beat_count  <= '0;
      beat_final  <= '0;
      zero_fill   <= 1'b0;
      config_type <= '0;
    end else begin
      case (state)
        PARSE_HEADER: begin
          beat_count <= '0;
          if (take_block_header) begin
            state     <= PARSE_BLOCK;
            zero_fill <= head_last;
            case (head_data[58:57])
              2'd0:    beat_final <= 8'd3;
              2'd1:    beat_final <= 8'd15;
              2'd2:    beat_final <= 8'd63;
              default: beat_final <= 8'd255;
            endcase
          end else if (take_config_header && !head_last) begin
            state       <= PARSE_CONFIG;
            config_type <= head_type;
            beat_final  <= (head_type == TYPE_CONTEXT) ? 8'd2 : 8'd15;
          end else if (take_other_header && !head_last) begin
            state <= PARSE_DROP;
          end
        end

        PARSE_BLOCK: begin
          if (load_beat) begin
            beat_count <= beat_count + 8'd1;
            if (final_beat) begin
              zero_fill <= 1'b0;
              state     <= (zero_fill || head_last) ? PARSE_HEADER : PARSE_DROP;
            end else if (!zero_fill && head_last) begin
              zero_fill <= 1'b1;
            end
          end
        end

        PARSE_CONFIG: begin
          if (take_config_beat) begin
            beat_count <= beat_count + 8'd1;
            if (head_last) begin
              state <= PARSE_HEADER;
            end else if (final_beat) begin
              state <= PARSE_DROP;
            end
          end
        end

        default: begin
          if (head_valid && head_last) begin
            state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  // A clear-error packet is a type 0x6 header with in_last set. It is
  // taken as an unknown type is, in input order, and clears the flag
  // instead of setting it. Without in_last it is an unknown type.
  assign take_clear = take_other_header & (head_type == TYPE_CLEAR) & head_last;

  always_comb begin
    error_set = 1'b0;
    if (take_other_header && !take_clear) begin
      error_set = 1'b1;
    end
    if ((take_block_header || take_config_header) && head_last) begin
      error_set = 1'b1;
    end
    if (load_beat && !zero_fill && (final_beat != head_last)) begin
      error_set = 1'b1;
    end
    if (take_config_beat && (final_beat != head_last)) begin
      error_set = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_error <= 1'b0;
    end else if (error_set) begin
      status_error <= 1'b1;
    end else if (take_clear) begin
      status_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Block header and coefficient beats
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else if (take_block_header) begin
      hdr_valid <= 1'b1;
    end else if (hdr_ready) begin
      hdr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_block_header) begin
      hdr_size        <= head_data[58:57];
      hdr_comp        <= head_data[56];
      hdr_qscale      <= head_data[55:40];
      hdr_qshift_code <= head_data[39:36];
      hdr_lambda      <= lambda_table[16*head_data[35:30] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (load_beat) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      beat_data <= zero_fill ? 64'd0 : head_data;
    end
  end

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write_context <= 1'b0;
      cfg_write_scale   <= 1'b0;
      cfg_write_lambda  <= 1'b0;
    end else begin
      cfg_write_context <= take_config_beat & (config_type == TYPE_CONTEXT);
      cfg_write_scale   <= take_config_beat & (config_type == TYPE_SCALE);
      cfg_write_lambda  <= take_config_beat & (config_type == TYPE_LAMBDA);
    end
  end

  always_ff @(posedge clk) begin
    if (take_config_beat) begin
      cfg_write_beat <= beat_count[3:0];
      cfg_write_data <= head_data;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  // in_ready is low for one cycle after reset and beat_count clears one
  // cycle after a packet ends, so both keep the unit busy.
  assign busy = head_valid | ~ready_q | (state != PARSE_HEADER) | (beat_count != 8'd0) |
                hdr_valid | beat_valid | config_pending;

endmodule
