// ----------------------------------------------------------------------------
// rdoq_decision.sv : decision stage, lanes and context tracker
// ----------------------------------------------------------------------------

module rdoq_decision
  import rdoq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  logic [1:0]    hdr_size,
  input  logic          hdr_comp,
  input  logic [15:0]   hdr_qscale,
  input  logic [3:0]    hdr_qshift_code,
  input  logic [15:0]   hdr_lambda,

  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [63:0]   beat_data,

  input  logic [143:0]  ctx_states,
  input  logic [1023:0] scale_lists,

  output logic          wr_valid,
  output logic          wr_first,
  output logic          wr_last,
  output logic [63:0]   wr_levels,
  output logic [127:0]  wr_savings,
  output logic          busy
);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "rdoq_decision: LANES must be 2 or 4, not %0d", LANES);
  end

  // Lane stages, and the last stage that reads the block's set
  localparam int STAGES     = 7;
  localparam int RATE_STAGE = 5;

  // A rate set is complete 8 cycles after its header, and a group loads its
  // lane rates 6 cycles after its beat is taken, so the first beat of a block
  // is held for 2 cycles
  localparam logic [1:0] HEADER_WAIT = 2'd2;

  typedef struct packed {
    logic valid;
    logic parity;
    logic first;
    logic last;
    logic half;
    logic group_end;
  } control_t;

  // ==========================================================================
  // Block parameters
  // ==========================================================================

  // Size and component are only needed as the beats come in. The values used
  // further down the lanes are kept in two sets by block parity.
  logic [1:0]       block_size;
  logic             block_comp;
  logic [1:0][15:0] block_qscale;
  logic [1:0][3:0]  block_qshift;
  logic [1:0][15:0] block_lambda;

  logic             header_taken;
  logic             beat_taken;
  logic             parity;
  logic [8:0]       beats_left;
  logic             first_pending;
  logic [1:0]       header_wait;
  logic             set_in_use;
  logic             forming;
  logic             entry_free;

  assign header_taken = hdr_valid && hdr_ready;
  assign beat_taken   = beat_valid && beat_ready;
  assign hdr_ready    = (beats_left == 9'd0) && !forming && !set_in_use;
  assign beat_ready   = (beats_left != 9'd0) && (header_wait == 2'd0) && entry_free;

  always_ff @(posedge clk) begin
    if (header_taken) begin
      block_size           <= hdr_size;
      block_comp           <= hdr_comp;
      block_qscale[!parity] <= hdr_qscale;
      block_qshift[!parity] <= hdr_qshift_code;
      block_lambda[!parity] <= hdr_lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity        <= 1'b0;
      beats_left    <= 9'd0;
      first_pending <= 1'b0;
      header_wait   <= 2'd0;
    end else if (header_taken) begin
      parity        <= !parity;
      beats_left    <= 9'd4 << {hdr_size, 1'b0};
      first_pending <= 1'b1;
      header_wait   <= HEADER_WAIT;
    end else begin
      if (header_wait != 2'd0) begin
        header_wait <= header_wait - 2'd1;
      end
      if (beat_taken) begin
        beats_left    <= beats_left - 9'd1;
        first_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Input register and scan order
  // ==========================================================================

  logic [63:0]  beat;
  logic [1:0]   beat_size;
  logic         beat_comp;
  logic         beat_full;
  logic         beat_parity;
  logic         beat_first;
  logic         beat_last;
  logic         phase;
  logic [19:0]  scan_x;
  logic [19:0]  scan_y;

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      beat        <= beat_data;
      beat_size   <= block_size;
      beat_comp   <= block_comp;
      beat_parity <= parity;
      beat_first  <= first_pending;
      beat_last   <= (beats_left == 9'd1);
    end
  end

  // LANES = 2 takes coefficients 0 and 1 in phase 0, then 2 and 3
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= 1'b0;
      phase     <= 1'b0;
    end else begin
      beat_full <= beat_taken || (LANES == 2 && beat_full && !phase);
      phase     <= (LANES == 2) && beat_full && !phase;
    end
  end

  assign entry_free = (LANES == 4) || !beat_full || phase;

  rdoq_scan_order #(
    .FORWARD (1'b0)
  ) u_scan_order (
    .clk     (clk),
    .rst     (rst),
    .start   (beat_taken && first_pending),
    .size    (block_size),
    .advance (beat_taken),
    .pos_x   (scan_x),
    .pos_y   (scan_y)
  );

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  control_t [STAGES:0] control;
  control_t            control_beat;
  control_t [STAGES:1] control_stage;

  always_comb begin
    control_beat.valid     = beat_full;
    control_beat.parity    = beat_parity;
    control_beat.first     = beat_first;
    control_beat.last      = beat_last;
    control_beat.half      = (LANES == 2) && phase;
    control_beat.group_end = (LANES == 4) || phase;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_stage <= '0;
    end else begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        control_stage[stage] <= control[stage-1];
      end
    end
  end

  assign control = {control_stage, control_beat};

  // A new header overwrites the set of the block before the current one,
  // which must have passed every stage that reads its set
  always_comb begin
    set_in_use = 1'b0;
    for (int stage = 0; stage <= RATE_STAGE; stage++) begin
      if (control[stage].valid && control[stage].parity != parity) begin
        set_in_use = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [511:0]                             weights;
  logic [LANES-1:0]                         lane_far;
  logic [LANES-1:0]                         lane_parity;
  logic [LANES-1:0][3:0][RATE_BITS-1:0]     lane_rate_zero;
  logic [LANES-1:0][3:0][WEIGHT_BITS-1:0]   lane_rate_one;
  logic [LANES-1:0][3:0][WEIGHT_BITS-1:0]   lane_rate_more;
  logic [LANES-1:0][3:0]                    lane_nonzero;
  logic [LANES-1:0][LEVEL_BITS-1:0]         lane_level;
  logic [LANES-1:0][SAVING_BITS-1:0]        lane_saving;
  logic [1:0]                               cc;

  assign weights = beat_comp ? scale_lists[1023:512] : scale_lists[511:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SLOT = lane;
    logic [1:0] slot;

    assign slot              = 2'(SLOT) + ((LANES == 2 && phase) ? 2'd2 : 2'd0);
    assign lane_parity[lane] = control[RATE_STAGE].parity;

    rdoq_lane u_lane (
      .clk         (clk),
      .coef        (beat[16*slot +: 16]),
      .pos_x       (scan_x[5*slot +: 5]),
      .pos_y       (scan_y[5*slot +: 5]),
      .size        (beat_size),
      .weights     (weights),
      .qscale      (block_qscale[control[0].parity]),
      .qshift_code (block_qshift[control[2].parity]),
      .lambda      (block_lambda[control[4].parity]),
      .far         (lane_far[lane]),
      .rate_zero   (lane_rate_zero[lane]),
      .rate_one    (lane_rate_one[lane]),
      .rate_more   (lane_rate_more[lane]),
      .nonzero     (lane_nonzero[lane]),
      .cc          (cc),
      .level       (lane_level[lane]),
      .saving      (lane_saving[lane])
    );
  end

  // ==========================================================================
  // Context tracker
  // ==========================================================================

  rdoq_context #(
    .LANES (LANES)
  ) u_context (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .form_start     (header_taken),
    .form_parity    (!parity),
    .form_comp      (hdr_comp),
    .form_lambda    (hdr_lambda),
    .ctx_states     (ctx_states),
    .forming        (forming),
    .lane_parity    (lane_parity),
    .lane_far       (lane_far),
    .lane_rate_zero (lane_rate_zero),
    .lane_rate_one  (lane_rate_one),
    .lane_rate_more (lane_rate_more),
    .group_valid    (control[STAGES].valid),
    .group_first    (control[STAGES].first),
    .group_end      (control[STAGES].group_end),
    .lane_nonzero   (lane_nonzero),
    .cc             (cc)
  );

  // ==========================================================================
  // Result word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= control[STAGES].valid && control[STAGES].group_end;
    end
  end

  // LANES = 2 fills slots 0 and 1 from the first half of a group
  always_ff @(posedge clk) begin
    if (control[STAGES].valid) begin
      wr_first <= control[STAGES].first;
      wr_last  <= control[STAGES].last;
      for (int slot = 0; slot < 4; slot++) begin
        if (LANES == 4 || control[STAGES].half == slot[1]) begin
          wr_levels[16*slot +: 16]  <= lane_level[slot % LANES];
          wr_savings[32*slot +: 32] <= 32'($signed(lane_saving[slot % LANES]));
        end
      end
    end
  end

  always_comb begin
    busy = (beats_left != 9'd0) || forming || beat_full || wr_valid;
    for (int stage = 1; stage <= STAGES; stage++) begin
      busy = busy || control[stage].valid;
    end
  end

endmodule
