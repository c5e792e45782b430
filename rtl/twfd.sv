// ============================================================================
// twfd.sv  Traveling-wave fault detector top level
// ============================================================================

module twfd #(
  parameter int LEVELS = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] s_in_data,
  input  logic        s_in_valid,
  output logic        s_in_ready,

  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [63:0] lnk_rx_data,
  input  logic        lnk_rx_valid,
  output logic        lnk_rx_ready,
  output logic [63:0] lnk_tx_data,
  output logic        lnk_tx_valid,
  input  logic        lnk_tx_ready,

  output logic [7:0]  trip,
  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  input  logic [47:0] ts_in,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int FILTER_MACROS = 2 * (LEVELS - 1) + ((LEVELS >= 4) ? 2 : 0) + ((LEVELS >= 6) ? 2 : 0);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic link_clock;
  logic bridge_rst_n;
  logic core_rst_n;

  twfd_clock_mux u_link_clock_mux (
    .clk0   (clk_link),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (link_clock)
  );

  // The core domain leaves reset only after the link half has seen the core
  // reset end, so every port stays idle until both halves run.
  twfd_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (bridge_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Input and configuration
  // ==========================================================================

  logic                     slot_phase;
  logic                     token_valid;
  logic [3:0]               token_channel;
  logic [15:0]              token_value;
  logic                     config_valid;
  logic [31:0]              config_word;
  logic                     inc_fill;
  logic                     inc_repeat;
  logic                     inc_discard;
  logic                     inc_refused;
  logic                     inc_malformed;

  logic [LEVELS*160-1:0]    shadow_coefficients;
  logic                     commit_request;
  logic [LEVELS*16*16-1:0]  cfg_threshold;
  logic [2:0]               cfg_dir_level;
  logic [15:0]              cfg_dir_window;
  logic [15:0]              cfg_dir_hold;
  logic [15:0]              cfg_vote_window;
  logic [15:0]              cfg_vote_link;
  logic [6:0]               cfg_lb_post;
  logic [15:0]              cfg_lb_rearm;
  logic [LEVELS-1:0]        cfg_evt_enable;
  logic [7:0]               trip_block;
  logic                     cmd_clear_trips;
  logic [7:0]               cmd_clear_mask;
  logic                     cmd_arm;
  logic                     cmd_readout;
  logic                     cmd_status;

  twfd_input u_input (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .s_in_data     (s_in_data),
    .s_in_valid    (s_in_valid),
    .s_in_ready    (s_in_ready),
    .slot_phase    (slot_phase),
    .token_valid   (token_valid),
    .token_channel (token_channel),
    .token_value   (token_value),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .inc_fill      (inc_fill),
    .inc_repeat    (inc_repeat),
    .inc_discard   (inc_discard)
  );

  twfd_config #(
    .LEVELS (LEVELS)
  ) u_config (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .config_valid        (config_valid),
    .config_word         (config_word),
    .shadow_coefficients (shadow_coefficients),
    .commit_request      (commit_request),
    .cfg_threshold       (cfg_threshold),
    .cfg_dir_level       (cfg_dir_level),
    .cfg_dir_window      (cfg_dir_window),
    .cfg_dir_hold        (cfg_dir_hold),
    .cfg_vote_window     (cfg_vote_window),
    .cfg_vote_link       (cfg_vote_link),
    .cfg_lb_post         (cfg_lb_post),
    .cfg_lb_rearm        (cfg_lb_rearm),
    .cfg_evt_enable      (cfg_evt_enable),
    .trip_block          (trip_block),
    .cmd_clear_trips     (cmd_clear_trips),
    .cmd_clear_mask      (cmd_clear_mask),
    .cmd_arm             (cmd_arm),
    .cmd_readout         (cmd_readout),
    .cmd_status          (cmd_status),
    .inc_malformed       (inc_malformed)
  );

  // ==========================================================================
  // Filter bank
  // ==========================================================================

  logic [LEVELS-1:0]        det_valid;
  logic [LEVELS*4-1:0]      det_channel;
  logic [LEVELS-1:0]        det_unsettled;
  logic [LEVELS*16-1:0]     det_value;

  logic                     bist_read;
  logic                     bist_write;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_clear;
  logic [FILTER_MACROS-1:0] filter_fail;
  logic [1:0]               lookback_fail;
  logic [15:0]              macro_fail;

  twfd_filter_bank #(
    .LEVELS (LEVELS)
  ) u_filter (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slot_phase          (slot_phase),
    .token_valid         (token_valid),
    .token_channel       (token_channel),
    .token_value         (token_value),
    .shadow_coefficients (shadow_coefficients),
    .commit_request      (commit_request),
    .inc_refused         (inc_refused),
    .det_valid           (det_valid),
    .det_channel         (det_channel),
    .det_unsettled       (det_unsettled),
    .det_value           (det_value),
    .bist_en             (bist_mode),
    .bist_read           (bist_read),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_clear          (bist_clear),
    .bist_fail           (filter_fail)
  );

  // ==========================================================================
  // Detection, voting and event stream
  // ==========================================================================

  logic        tx_push;
  logic [63:0] tx_data;
  logic        tx_full;
  logic        link_reset;
  logic        rx_valid;
  logic [63:0] rx_data;
  logic        rx_pop;
  logic        inc_link_drain;
  logic [3:0]  link_drain_count;
  logic        bist_report;
  logic [15:0] bist_mask;

  twfd_detection #(
    .LEVELS (LEVELS)
  ) u_detection (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .slot_phase       (slot_phase),
    .ts_in            (ts_in),
    .det_valid        (det_valid),
    .det_channel      (det_channel),
    .det_unsettled    (det_unsettled),
    .det_value        (det_value),
    .cfg_threshold    (cfg_threshold),
    .cfg_dir_level    (cfg_dir_level),
    .cfg_dir_window   (cfg_dir_window),
    .cfg_dir_hold     (cfg_dir_hold),
    .cfg_vote_window  (cfg_vote_window),
    .cfg_vote_link    (cfg_vote_link),
    .cfg_lb_post      (cfg_lb_post),
    .cfg_lb_rearm     (cfg_lb_rearm),
    .cfg_evt_enable   (cfg_evt_enable),
    .trip_block       (trip_block),
    .cmd_clear_trips  (cmd_clear_trips),
    .cmd_clear_mask   (cmd_clear_mask),
    .cmd_arm          (cmd_arm),
    .cmd_readout      (cmd_readout),
    .cmd_status       (cmd_status),
    .inc_fill         (inc_fill),
    .inc_repeat       (inc_repeat),
    .inc_discard      (inc_discard),
    .inc_refused      (inc_refused),
    .inc_malformed    (inc_malformed),
    .inc_link_drain   (inc_link_drain),
    .link_drain_count (link_drain_count),
    .tx_push          (tx_push),
    .tx_data          (tx_data),
    .tx_full          (tx_full),
    .link_reset       (link_reset),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_pop           (rx_pop),
    .bist_report      (bist_report),
    .bist_mask        (bist_mask),
    .bist_en          (bist_mode),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (lookback_fail),
    .trip             (trip),
    .evt_data         (evt_data),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready)
  );

  // ==========================================================================
  // Link
  // ==========================================================================

  twfd_link u_link (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_mode        (bist_mode),
    .tx_push          (tx_push),
    .tx_data          (tx_data),
    .tx_full          (tx_full),
    .link_reset       (link_reset),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_pop           (rx_pop),
    .inc_link_drain   (inc_link_drain),
    .link_drain_count (link_drain_count),
    .clk_link         (link_clock),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .bridge_rst_n     (bridge_rst_n),
    .lnk_rx_data      (lnk_rx_data),
    .lnk_rx_valid     (lnk_rx_valid),
    .lnk_rx_ready     (lnk_rx_ready),
    .lnk_tx_data      (lnk_tx_data),
    .lnk_tx_valid     (lnk_tx_valid),
    .lnk_tx_ready     (lnk_tx_ready)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  // Mask order: filter bank macros level by level, then look-back A and B
  assign macro_fail = {lookback_fail, 14'(filter_fail)};

  twfd_bist u_bist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .slot_phase  (slot_phase),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .macro_fail  (macro_fail),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_report (bist_report),
    .bist_mask   (bist_mask)
  );

endmodule
