// ============================================================================
// twfd_filter_bank.sv  Wavelet levels, coefficient commit and settling
// ============================================================================

module twfd_filter_bank #(
  parameter  int LEVELS = 6,
  localparam int MACROS = 2 * (LEVELS - 1) + ((LEVELS >= 4) ? 2 : 0) + ((LEVELS >= 6) ? 2 : 0)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     slot_phase,
  // level-1 input token
  input  logic                     token_valid,
  input  logic [3:0]               token_channel,
  input  logic [15:0]              token_value,
  // coefficients
  input  logic [LEVELS*160-1:0]    shadow_coefficients,
  input  logic                     commit_request,
  output logic                     inc_refused,
  // details
  output logic [LEVELS-1:0]        det_valid,
  output logic [LEVELS*4-1:0]      det_channel,
  output logic [LEVELS-1:0]        det_unsettled,
  output logic [LEVELS*16-1:0]     det_value,
  // memory test
  input  logic                     bist_en,
  input  logic                     bist_read,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic [MACROS-1:0]        bist_fail
);

  // ==========================================================================
  // Memory sizes per level
  // ==========================================================================

  // Level j keeps 16 x 2^(j-1) words of 128 bits.
  function automatic int level_banks(int level);
    if (level == 4 || level == 6) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic int level_words(int level);
    if (level >= 5) begin
      return 256;
    end
    return 64;
  endfunction

  function automatic int macro_count(int levels);
    int count;
    count = 0;
    for (int level = 2; level <= levels; level++) begin
      count = count + 2 * level_banks(level);
    end
    return count;
  endfunction

  localparam int SETTLE_FRAMES = 8 * (2 ** LEVELS - 1) + 4;
  localparam int SETTLE_BITS   = $clog2(SETTLE_FRAMES + 1);

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic commit_busy;
  logic commit_armed;
  logic commit_accept;
  logic level_one_commit;
  logic last_applied;

  assign commit_accept    = commit_request & ~commit_busy;
  assign level_one_commit = token_valid & commit_armed & (token_channel == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy  <= 1'b0;
      commit_armed <= 1'b0;
      inc_refused  <= 1'b0;
    end else begin
      inc_refused <= commit_request & commit_busy;
      if (commit_accept) begin
        commit_busy  <= 1'b1;
        commit_armed <= 1'b1;
      end else begin
        if (last_applied) begin
          commit_busy <= 1'b0;
        end
        if (level_one_commit) begin
          commit_armed <= 1'b0;
        end
      end
    end
  end

  // Pending sets, all loaded at once
  logic [159:0] pending [1:LEVELS];

  for (genvar level = 1; level <= LEVELS; level++) begin : g_pending
    logic         pending_clock;
    logic [159:0] coefficients;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_accept),
      .test_enable (scan_en),
      .gclk        (pending_clock)
    );

    always_ff @(posedge pending_clock or negedge rst_n) begin
      if (!rst_n) begin
        coefficients <= '0;
      end else begin
        coefficients <= shadow_coefficients[(level-1)*160 +: 160];
      end
    end

    assign pending[level] = coefficients;
  end

  // ==========================================================================
  // Settling
  // ==========================================================================

  // Frames are counted at their channel-0 token. The marked frame of a
  // commit restarts the count and is itself the first unsettled frame.
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settle_open;
  logic                   frame_start;
  logic                   frame_unsettled;
  logic                   token_unsettled;

  assign settle_open     = settle_count < SETTLE_BITS'(SETTLE_FRAMES);
  assign frame_start     = token_valid & (token_channel == 4'd0);
  assign token_unsettled = frame_start ? (level_one_commit | settle_open) : frame_unsettled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count    <= '0;
      frame_unsettled <= 1'b1;
    end else if (level_one_commit) begin
      settle_count    <= SETTLE_BITS'(1);
      frame_unsettled <= 1'b1;
    end else if (frame_start) begin
      if (settle_open) begin
        settle_count <= settle_count + 1'b1;
      end
      frame_unsettled <= settle_open;
    end
  end

  // ==========================================================================
  // Levels
  // ==========================================================================

  logic [LEVELS:1]        level_valid;
  logic [LEVELS:1][3:0]   level_channel;
  logic [LEVELS:1]        level_commit;
  logic [LEVELS:1]        level_unsettled;
  logic [LEVELS:1][15:0]  level_approximation;
  logic [LEVELS:1][15:0]  level_detail;
  logic [LEVELS:1]        level_early_valid;
  logic [LEVELS:1][3:0]   level_early_channel;
  logic [LEVELS:1]        level_applied;

  twfd_level_one u_level_one (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (token_valid),
    .in_channel           (token_channel),
    .in_commit            (level_one_commit),
    .in_unsettled         (token_unsettled),
    .in_value             (token_value),
    .pending_coefficients (pending[1]),
    .applied              (level_applied[1]),
    .early_valid          (level_early_valid[1]),
    .early_channel        (level_early_channel[1]),
    .out_valid            (level_valid[1]),
    .out_channel          (level_channel[1]),
    .out_commit           (level_commit[1]),
    .out_unsettled        (level_unsettled[1]),
    .out_approximation    (level_approximation[1]),
    .out_detail           (level_detail[1])
  );

  for (genvar j = 2; j <= LEVELS; j++) begin : g_level
    localparam int FAIL_BASE = macro_count(j - 1);
    localparam int BANKS     = level_banks(j);

    twfd_level #(
      .LEVEL (j),
      .WORDS (level_words(j)),
      .BANKS (BANKS)
    ) u_level (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .ahead_valid          (level_early_valid[j-1]),
      .ahead_channel        (level_early_channel[j-1]),
      .in_valid             (level_valid[j-1]),
      .in_channel           (level_channel[j-1]),
      .in_commit            (level_commit[j-1]),
      .in_unsettled         (level_unsettled[j-1]),
      .in_value             (level_approximation[j-1]),
      .pending_coefficients (pending[j]),
      .applied              (level_applied[j]),
      .early_valid          (level_early_valid[j]),
      .early_channel        (level_early_channel[j]),
      .out_valid            (level_valid[j]),
      .out_channel          (level_channel[j]),
      .out_commit           (level_commit[j]),
      .out_unsettled        (level_unsettled[j]),
      .out_approximation    (level_approximation[j]),
      .out_detail           (level_detail[j]),
      .bist_en              (bist_en),
      .bist_read            (bist_read),
      .bist_write           (bist_write),
      .bist_addr            (bist_addr),
      .bist_data            (bist_data),
      .bist_clear           (bist_clear),
      .bist_fail            (bist_fail[FAIL_BASE +: 2*BANKS])
    );
  end

  assign last_applied = level_applied[LEVELS];

  for (genvar j = 1; j <= LEVELS; j++) begin : g_detail
    assign det_valid[j-1]            = level_valid[j];
    assign det_channel[(j-1)*4 +: 4] = level_channel[j];
    assign det_unsettled[j-1]        = level_unsettled[j];
    assign det_value[(j-1)*16 +: 16] = level_detail[j];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(token_valid && slot_phase))
    else $error("twfd_filter_bank: level-1 token outside the first cycle of a slot");

endmodule
