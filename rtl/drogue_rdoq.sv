// ----------------------------------------------------------------------------
// drogue_rdoq.sv : Drogue-RDOQ top level
// ----------------------------------------------------------------------------

// The lane count is 4 unless the design define RDOQ_LANES sets it; the
// two-lane derivative drogue_rdoq_l2 sets 2 (its specification, section 2).
`ifndef RDOQ_LANES
`define RDOQ_LANES 4
`endif

module drogue_rdoq #(
  parameter int LANES = `RDOQ_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [4:0]  out_region_x,
  output logic [4:0]  out_region_y,

  output logic        status_error,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst;
  logic rst_early;

  rdoq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_early (rst_early)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic decision_clk;
  logic search_clk;
  logic readout_clk;
  logic ram_clk;
  logic config_clk;
  logic control_clk;

  logic decision_busy;
  logic search_busy;
  logic readout_busy;
  logic ram_active;
  logic decoder_busy;
  logic buffer_busy;
  logic port_busy;

  logic hdr_valid;
  logic beat_valid;
  logic wr_valid;
  logic word_valid;
  logic result_valid;
  logic region_valid;
  logic cfg_write_context;
  logic cfg_write_scale;
  logic cfg_write_lambda;

  // Every enable is on during reset, so that every gated flop takes it
  rdoq_clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (rst | decision_busy | hdr_valid | beat_valid | wr_valid),
    .test_enable (scan_en),
    .gclk        (decision_clk)
  );

  rdoq_clock_gate u_gate_search (
    .clk         (clk),
    .enable      (rst | search_busy | word_valid | result_valid),
    .test_enable (scan_en),
    .gclk        (search_clk)
  );

  rdoq_clock_gate u_gate_readout (
    .clk         (clk),
    .enable      (rst | readout_busy | region_valid),
    .test_enable (scan_en),
    .gclk        (readout_clk)
  );

  rdoq_clock_gate u_gate_ram (
    .clk         (clk),
    .enable      (rst | ram_active),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  rdoq_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (rst | cfg_write_context | cfg_write_scale | cfg_write_lambda),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // in_valid reaches this enable through one gate, so that a beat offered
  // while the block is idle is taken by the port registers in that cycle.
  // rst_early is in it because in_ready and out_valid clear one cycle
  // ahead of rst.
  (* keep *) logic control_busy;

  assign control_busy = rst | rst_early | decoder_busy | buffer_busy | port_busy |
                        decision_busy | search_busy | readout_busy;

  rdoq_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (in_valid | control_busy),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // ==========================================================================
  // Packet decoder and configuration
  // ==========================================================================

  logic [3:0]    cfg_write_beat;
  logic [63:0]   cfg_write_data;
  logic [143:0]  ctx_states;
  logic [1023:0] scale_lists;
  logic [1023:0] lambda_table;

  logic          hdr_ready;
  logic [1:0]    hdr_size;
  logic          hdr_comp;
  logic [15:0]   hdr_qscale;
  logic [3:0]    hdr_qshift_code;
  logic [15:0]   hdr_lambda;
  logic          beat_ready;
  logic          decision_beat_ready;
  logic          ring_ready;
  logic [63:0]   beat_data;
  logic          alloc_request;
  logic          alloc_grant;

  rdoq_packet_decoder u_decoder (
    .clk               (control_clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .status_error      (status_error),
    .lambda_table      (lambda_table),
    .cfg_write_context (cfg_write_context),
    .cfg_write_scale   (cfg_write_scale),
    .cfg_write_lambda  (cfg_write_lambda),
    .cfg_write_beat    (cfg_write_beat),
    .cfg_write_data    (cfg_write_data),
    .decision_busy     (decision_busy),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_size          (hdr_size),
    .hdr_comp          (hdr_comp),
    .hdr_qscale        (hdr_qscale),
    .hdr_qshift_code   (hdr_qshift_code),
    .hdr_lambda        (hdr_lambda),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .alloc_request     (alloc_request),
    .alloc_grant       (alloc_grant),
    .ring_ready        (ring_ready),
    .busy              (decoder_busy)
  );

  rdoq_config u_config (
    .clk           (config_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .write_context (cfg_write_context),
    .write_scale   (cfg_write_scale),
    .write_lambda  (cfg_write_lambda),
    .write_beat    (cfg_write_beat),
    .write_data    (cfg_write_data),
    .ctx_states    (ctx_states),
    .scale_lists   (scale_lists),
    .lambda_table  (lambda_table)
  );

  // ==========================================================================
  // Decision stage
  // ==========================================================================

  // A beat is taken only while its cost ring word can be reserved
  assign beat_ready = decision_beat_ready & ring_ready;

  logic         wr_first;
  logic         wr_last;
  logic [63:0]  wr_levels;
  logic [127:0] wr_savings;

  rdoq_decision #(
    .LANES (LANES)
  ) u_decision (
    .clk             (decision_clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_size        (hdr_size),
    .hdr_comp        (hdr_comp),
    .hdr_qscale      (hdr_qscale),
    .hdr_qshift_code (hdr_qshift_code),
    .hdr_lambda      (hdr_lambda),
    .beat_valid      (beat_valid & ring_ready),
    .beat_ready      (decision_beat_ready),
    .beat_data       (beat_data),
    .ctx_states      (ctx_states),
    .scale_lists     (scale_lists),
    .wr_valid        (wr_valid),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .wr_levels       (wr_levels),
    .wr_savings      (wr_savings),
    .busy            (decision_busy)
  );

  // ==========================================================================
  // Buffer control and macros
  // ==========================================================================

  logic                word_first;
  logic                word_last;
  logic [127:0]        word_savings;
  logic [1:0]          blk_size;
  logic [15:0]         blk_lambda;
  logic [4:0]          result_x;
  logic [4:0]          result_y;

  logic [1:0]          region_size;
  logic [4:0]          region_x;
  logic [4:0]          region_y;
  logic [1:0]          region_level;
  logic [7:0]          region_base;
  logic                region_take;
  logic                read_enable;
  logic [1:0]          read_level;
  logic [7:0]          read_address;
  logic                read_last;
  logic                read_wait;
  logic [63:0]         read_data;

  logic [2:0]          level_read;
  logic [2:0]          level_write;
  logic [2:0][7:0]     level_address;
  logic [63:0]         level_write_data;
  logic [2:0][63:0]    level_read_data;
  logic [1:0]          cost_read;
  logic [1:0]          cost_write;
  logic [1:0][7:0]     cost_address;
  logic [127:0]        cost_write_data;
  logic [1:0][127:0]   cost_read_data;

  rdoq_buffer_ctrl u_buffer_ctrl (
    .clk              (control_clk),
    .rst              (rst),
    .alloc_request    (alloc_request),
    .alloc_grant      (alloc_grant),
    .alloc_size       (hdr_size),
    .alloc_lambda     (hdr_lambda),
    .beat_taken       (beat_valid & beat_ready),
    .ring_ready       (ring_ready),
    .wr_valid         (wr_valid),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .wr_levels        (wr_levels),
    .wr_savings       (wr_savings),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_savings     (word_savings),
    .blk_size         (blk_size),
    .blk_lambda       (blk_lambda),
    .result_valid     (result_valid),
    .result_x         (result_x),
    .result_y         (result_y),
    .region_valid     (region_valid),
    .region_size      (region_size),
    .region_x         (region_x),
    .region_y         (region_y),
    .region_level     (region_level),
    .region_base      (region_base),
    .region_take      (region_take),
    .read_enable      (read_enable),
    .read_level       (read_level),
    .read_address     (read_address),
    .read_last        (read_last),
    .read_wait        (read_wait),
    .read_data        (read_data),
    .level_read       (level_read),
    .level_write      (level_write),
    .level_address    (level_address),
    .level_write_data (level_write_data),
    .level_read_data  (level_read_data),
    .cost_read        (cost_read),
    .cost_write       (cost_write),
    .cost_address     (cost_address),
    .cost_write_data  (cost_write_data),
    .cost_read_data   (cost_read_data),
    .ram_active       (ram_active),
    .busy             (buffer_busy)
  );

  rdoq_level_ram u_level_ram0 (
    .clk        (ram_clk),
    .rst        (rst),
    .read       (level_read[0]),
    .write      (level_write[0]),
    .address    (level_address[0]),
    .write_data (level_write_data),
    .read_data  (level_read_data[0])
  );

  rdoq_level_ram u_level_ram1 (
    .clk        (ram_clk),
    .rst        (rst),
    .read       (level_read[1]),
    .write      (level_write[1]),
    .address    (level_address[1]),
    .write_data (level_write_data),
    .read_data  (level_read_data[1])
  );

  rdoq_level_ram u_level_ram2 (
    .clk        (ram_clk),
    .rst        (rst),
    .read       (level_read[2]),
    .write      (level_write[2]),
    .address    (level_address[2]),
    .write_data (level_write_data),
    .read_data  (level_read_data[2])
  );

  rdoq_cost_ram u_cost_ram0 (
    .clk        (ram_clk),
    .rst        (rst),
    .read       (cost_read[0]),
    .write      (cost_write[0]),
    .address    (cost_address[0]),
    .write_data (cost_write_data),
    .read_data  (cost_read_data[0])
  );

  rdoq_cost_ram u_cost_ram1 (
    .clk        (ram_clk),
    .rst        (rst),
    .read       (cost_read[1]),
    .write      (cost_write[1]),
    .address    (cost_address[1]),
    .write_data (cost_write_data),
    .read_data  (cost_read_data[1])
  );

  // ==========================================================================
  // Region search
  // ==========================================================================

  rdoq_region_search u_search (
    .clk          (search_clk),
    .rst          (rst),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_savings (word_savings),
    .blk_size     (blk_size),
    .blk_lambda   (blk_lambda),
    .result_valid (result_valid),
    .result_x     (result_x),
    .result_y     (result_y),
    .busy         (search_busy)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  rdoq_readout u_readout (
    .clk              (readout_clk),
    .port_clk         (control_clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .region_valid     (region_valid),
    .region_size      (region_size),
    .region_x         (region_x),
    .region_y         (region_y),
    .region_level     (region_level),
    .region_base      (region_base),
    .region_take      (region_take),
    .read_enable      (read_enable),
    .read_level       (read_level),
    .read_address     (read_address),
    .read_last        (read_last),
    .read_wait        (read_wait),
    .read_data        (read_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_region_x     (out_region_x),
    .out_region_y     (out_region_y),
    .busy             (readout_busy),
    .port_busy        (port_busy)
  );

endmodule
