// ============================================================================
// twfd_detection.sv  Detection, voting, look-back and event stream
// ============================================================================

module twfd_detection
  import twfd_pkg::*;
#(
  parameter int LEVELS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slot_phase,
  input  logic [47:0]               ts_in,

  // Detail tokens
  input  logic [LEVELS-1:0]         det_valid,
  input  logic [LEVELS*4-1:0]       det_channel,
  input  logic [LEVELS-1:0]         det_unsettled,
  input  logic [LEVELS*16-1:0]      det_value,

  // Configuration
  input  logic [LEVELS*16*16-1:0]   cfg_threshold,
  input  logic [2:0]                cfg_dir_level,
  input  logic [15:0]               cfg_dir_window,
  input  logic [15:0]               cfg_dir_hold,
  input  logic [15:0]               cfg_vote_window,
  input  logic [15:0]               cfg_vote_link,
  input  logic [6:0]                cfg_lb_post,
  input  logic [15:0]               cfg_lb_rearm,
  input  logic [LEVELS-1:0]         cfg_evt_enable,
  input  logic [7:0]                trip_block,

  // Commands
  input  logic                      cmd_clear_trips,
  input  logic [7:0]                cmd_clear_mask,
  input  logic                      cmd_arm,
  input  logic                      cmd_readout,
  input  logic                      cmd_status,

  // Counter increments
  input  logic                      inc_fill,
  input  logic                      inc_repeat,
  input  logic                      inc_discard,
  input  logic                      inc_refused,
  input  logic                      inc_malformed,
  input  logic                      inc_link_drain,
  input  logic [3:0]                link_drain_count,

  // Link
  output logic                      tx_push,
  output logic [63:0]               tx_data,
  input  logic                      tx_full,
  input  logic                      link_reset,
  input  logic                      rx_valid,
  input  logic [63:0]               rx_data,
  output logic                      rx_pop,

  // Memory test
  input  logic                      bist_report,
  input  logic [15:0]               bist_mask,
  input  logic                      bist_en,
  input  logic                      bist_read,
  input  logic                      bist_write,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  output logic [1:0]                bist_fail,

  // Outputs
  output logic [7:0]                trip,
  output logic [63:0]               evt_data,
  output logic                      evt_valid,
  input  logic                      evt_ready
);

  // ---------------------------------------------------------------------------
  // Time stamps
  // ---------------------------------------------------------------------------

  logic [LEVELS*48-1:0] level_stamp;
  logic [47:0]          vote_stamp;

  twfd_stamp_pipe #(
    .LEVELS (LEVELS)
  ) u_stamp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_phase  (slot_phase),
    .ts_in       (ts_in),
    .level_stamp (level_stamp),
    .vote_stamp  (vote_stamp)
  );

  // ---------------------------------------------------------------------------
  // Detectors
  // ---------------------------------------------------------------------------

  logic [LEVELS-1:0]    ev_valid;
  logic [LEVELS*4-1:0]  ev_channel;
  logic [LEVELS-1:0]    ev_negative;
  logic [LEVELS*16-1:0] ev_magnitude;
  logic [LEVELS*48-1:0] ev_stamp;
  logic [LEVELS-1:0]    frame_end;

  for (genvar j = 0; j < LEVELS; j++) begin : g_detector
    twfd_detector u_detector (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .tok_valid     (det_valid[j]),
      .tok_channel   (det_channel[j*4 +: 4]),
      .tok_unsettled (det_unsettled[j]),
      .tok_value     (det_value[j*16 +: 16]),
      .threshold     (cfg_threshold[j*256 +: 256]),
      .stamp         (level_stamp[j*48 +: 48]),
      .ev_valid      (ev_valid[j]),
      .ev_channel    (ev_channel[j*4 +: 4]),
      .ev_negative   (ev_negative[j]),
      .ev_magnitude  (ev_magnitude[j*16 +: 16]),
      .ev_stamp      (ev_stamp[j*48 +: 48]),
      .frame_end     (frame_end[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Direction and voting
  // ---------------------------------------------------------------------------

  logic        dec_valid;
  logic [2:0]  dec_terminal;
  logic        dec_forward;
  logic [47:0] dec_stamp;
  logic        tx_drop;

  twfd_direction #(
    .LEVELS (LEVELS)
  ) u_direction (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ev_valid       (ev_valid),
    .ev_channel     (ev_channel),
    .ev_negative    (ev_negative),
    .ev_magnitude   (ev_magnitude),
    .ev_stamp       (ev_stamp),
    .frame_end      (frame_end),
    .cfg_dir_level  (cfg_dir_level),
    .cfg_dir_window (cfg_dir_window),
    .cfg_dir_hold   (cfg_dir_hold),
    .dec_valid      (dec_valid),
    .dec_terminal   (dec_terminal),
    .dec_forward    (dec_forward),
    .dec_stamp      (dec_stamp),
    .tx_push        (tx_push),
    .tx_data        (tx_data),
    .tx_full        (tx_full),
    .link_reset     (link_reset),
    .tx_drop        (tx_drop)
  );

  logic       trip_rise;
  logic [1:0] replaced_count;
  logic       rx_malformed;

  twfd_voting u_voting (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .now_stamp       (vote_stamp),
    .cfg_vote_window (cfg_vote_window),
    .cfg_vote_link   (cfg_vote_link),
    .dec_valid       (dec_valid),
    .dec_terminal    (dec_terminal),
    .dec_forward     (dec_forward),
    .dec_stamp       (dec_stamp),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_pop          (rx_pop),
    .cmd_clear_trips (cmd_clear_trips),
    .cmd_clear_mask  (cmd_clear_mask),
    .trip_block      (trip_block),
    .trip            (trip),
    .trip_rise       (trip_rise),
    .replaced_count  (replaced_count),
    .rx_malformed    (rx_malformed)
  );

  // ---------------------------------------------------------------------------
  // Look-back
  // ---------------------------------------------------------------------------

  logic        lookback_valid;
  logic [63:0] lookback_word;
  logic        lookback_taken;

  twfd_lookback u_lookback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_phase   (slot_phase),
    .tok_valid    (det_valid[0]),
    .tok_channel  (det_channel[3:0]),
    .tok_value    (det_value[15:0]),
    .trigger      (ev_valid[0]),
    .frame_end    (frame_end[0]),
    .trip_rise    (trip_rise),
    .cmd_arm      (cmd_arm),
    .cmd_readout  (cmd_readout),
    .cfg_lb_post  (cfg_lb_post),
    .cfg_lb_rearm (cfg_lb_rearm),
    .word_valid   (lookback_valid),
    .word         (lookback_word),
    .word_taken   (lookback_taken),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Status and event stream
  // ---------------------------------------------------------------------------

  logic              status_valid;
  logic [63:0]       status_word;
  logic              status_taken;
  logic [LEVELS-1:0] level_drop;
  logic              decision_drop;

  twfd_status #(
    .LEVELS (LEVELS)
  ) u_status (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .inc_fill         (inc_fill),
    .inc_repeat       (inc_repeat),
    .inc_discard      (inc_discard),
    .inc_refused      (inc_refused),
    .inc_malformed    (inc_malformed),
    .rx_malformed     (rx_malformed),
    .decision_drop    (decision_drop),
    .replaced_count   (replaced_count),
    .inc_link_drain   (inc_link_drain),
    .link_drain_count (link_drain_count),
    .tx_drop          (tx_drop),
    .level_drop       (level_drop),
    .cmd_status       (cmd_status),
    .word_valid       (status_valid),
    .word             (status_word),
    .word_taken       (status_taken)
  );

  twfd_event_merge #(
    .LEVELS (LEVELS)
  ) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ev_valid       (ev_valid),
    .ev_channel     (ev_channel),
    .ev_negative    (ev_negative),
    .ev_magnitude   (ev_magnitude),
    .ev_stamp       (ev_stamp),
    .cfg_evt_enable (cfg_evt_enable),
    .dec_valid      (dec_valid),
    .dec_terminal   (dec_terminal),
    .dec_forward    (dec_forward),
    .dec_stamp      (dec_stamp),
    .lookback_valid (lookback_valid),
    .lookback_word  (lookback_word),
    .lookback_taken (lookback_taken),
    .status_valid   (status_valid),
    .status_word    (status_word),
    .status_taken   (status_taken),
    .bist_report    (bist_report),
    .bist_mask      (bist_mask),
    .level_drop     (level_drop),
    .decision_drop  (decision_drop),
    .evt_data       (evt_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready)
  );

endmodule
