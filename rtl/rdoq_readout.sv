// ----------------------------------------------------------------------------
// rdoq_readout.sv : level reads, region zeroing and output port
// ----------------------------------------------------------------------------

module rdoq_readout (
  input  logic        clk,
  input  logic        port_clk,
  input  logic        rst,
  input  logic        rst_early,

  // Region results, one per block in order
  input  logic        region_valid,
  input  logic [1:0]  region_size,
  input  logic [4:0]  region_x,
  input  logic [4:0]  region_y,
  input  logic [1:0]  region_level,
  input  logic [7:0]  region_base,
  output logic        region_take,

  // Level buffer reads, data two cycles later
  output logic        read_enable,
  output logic [1:0]  read_level,
  output logic [7:0]  read_address,
  output logic        read_last,
  input  logic        read_wait,
  input  logic [63:0] read_data,

  // Output port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [4:0]  out_region_x,
  output logic [4:0]  out_region_y,

  output logic        busy,
  output logic        port_busy
);

  localparam int SKID_DEPTH = 4;

  logic [2:0] skid_count;

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // The first read of a block is taken straight from the result queue, so
  // the next block follows the last word of the previous one without a gap.
  logic       active;
  logic [1:0] block_size;
  logic [4:0] block_x;
  logic [4:0] block_y;
  logic [1:0] block_level;
  logic [7:0] remaining;
  logic [7:0] address;

  logic       stage_1_valid;
  logic       stage_2_valid;
  logic       credit;
  logic       fetch;
  logic       fetch_last;
  logic [1:0] current_size;
  logic [4:0] current_x;
  logic [4:0] current_y;
  logic [7:0] current_remaining;

  assign credit = (skid_count + 3'(stage_1_valid) + 3'(stage_2_valid)) < 3'(SKID_DEPTH);

  assign current_size      = active ? block_size : region_size;
  assign current_x         = active ? block_x : region_x;
  assign current_y         = active ? block_y : region_y;
  assign current_remaining = active ? remaining : 8'((9'd4 << (2 * region_size)) - 9'd1);

  assign fetch       = credit & ~read_wait & (active | region_valid);
  assign fetch_last  = current_remaining == 8'd0;
  assign region_take = fetch & ~active;

  assign read_enable  = fetch;
  assign read_level   = active ? block_level : region_level;
  assign read_address = active ? address : region_base;
  assign read_last    = fetch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      remaining <= '0;
      address   <= '0;
    end else if (fetch) begin
      active    <= ~fetch_last;
      remaining <= current_remaining - 8'd1;
      address   <= read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (region_take) begin
      block_size      <= region_size;
      block_x         <= region_x;
      block_y         <= region_y;
      block_level     <= region_level;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic       stage_1_first;
  logic       stage_1_last;
  logic [1:0] stage_1_size;
  logic [4:0] stage_1_x;
  logic [4:0] stage_1_y;
  logic       stage_2_last;
  logic [4:0] stage_2_x;
  logic [4:0] stage_2_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      stage_1_valid <= fetch;
      stage_2_valid <= stage_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_1_first <= ~active;
    stage_1_last  <= fetch_last;
    stage_1_size  <= current_size;
    stage_1_x     <= current_x;
    stage_1_y     <= current_y;
    stage_2_last  <= stage_1_last;
    stage_2_x     <= stage_1_x;
    stage_2_y     <= stage_1_y;
  end

  // ==========================================================================
  // Region zeroing
  // ==========================================================================

  logic [19:0] position_x;
  logic [19:0] position_y;
  logic [63:0] masked_data;

  // Positions of the word in stage 2, stepped along with stage 1
  rdoq_scan_order #(
    .FORWARD (1'b0)
  ) u_scan_order (
    .clk     (clk),
    .rst     (rst),
    .start   (stage_1_valid & stage_1_first),
    .size    (stage_1_size),
    .advance (stage_1_valid & ~stage_1_first),
    .pos_x   (position_x),
    .pos_y   (position_y)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if ((position_x[5*i +: 5] <= stage_2_x) && (position_y[5*i +: 5] <= stage_2_y)) begin
        masked_data[16*i +: 16] = read_data[16*i +: 16];
      end else begin
        masked_data[16*i +: 16] = 16'd0;
      end
    end
  end

  assign busy = active | stage_1_valid | stage_2_valid;

  // ==========================================================================
  // Output skid buffer and port registers
  // ==========================================================================

  // This part runs on the control branch's clock. The readout pipeline
  // above keeps its own clock while stage 2 is valid, which pushes each
  // word once.
  logic [74:0] skid_entry [SKID_DEPTH];
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic        skid_push;
  logic        skid_pop;
  logic        out_load;
  logic        bypass;
  logic [74:0] push_word;
  logic [74:0] load_word;
  logic        port_reset;

  assign port_reset = rst | rst_early;
  assign push_word  = {stage_2_last, stage_2_y, stage_2_x, masked_data};
  assign out_load   = ~out_valid | out_ready;
  assign bypass     = out_load & (skid_count == 3'd0) & stage_2_valid;
  assign skid_push  = stage_2_valid & ~bypass;
  assign skid_pop   = out_load & (skid_count != 3'd0);
  assign load_word  = (skid_count != 3'd0) ? skid_entry[skid_head] : push_word;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      skid_head  <= skid_head + 2'(skid_pop);
      skid_tail  <= skid_tail + 2'(skid_push);
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  always_ff @(posedge port_clk) begin
    if (skid_push) begin
      skid_entry[skid_tail] <= push_word;
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= (skid_count != 3'd0) | stage_2_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      out_data     <= '0;
      out_last     <= 1'b0;
      out_region_x <= '0;
      out_region_y <= '0;
    end else if (out_load && ((skid_count != 3'd0) || stage_2_valid)) begin
      out_data     <= load_word[63:0];
      out_region_x <= load_word[68:64];
      out_region_y <= load_word[73:69];
      out_last     <= load_word[74];
    end
  end

  assign port_busy = out_valid | (skid_count != 3'd0);

endmodule
