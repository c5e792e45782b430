// ============================================================================
// twfd_lockstep_tb.sv  Level 1 and configuration against release 1.1
// ============================================================================

`timescale 1ns/1ps

module twfd_lockstep_tb;

  import twfd_pkg::*;

  localparam int LEVELS        = 6;
  localparam int SAMPLE        = 14;
  localparam int RESET_NS      = 100;
  localparam int REFILL_FRAMES = 8;
  localparam int REPORT_LIMIT  = 10;

  // ==========================================================================
  // Clock, reset and input stream
  // ==========================================================================

  logic        clk = 1'b0;
  logic        reset_pin_n = 1'b1;
  logic        core_rst_n;
  logic [31:0] s_in_data = '0;
  logic        s_in_valid = 1'b0;
  logic        s_in_ready;

  always #3.125 clk = ~clk;

  twfd_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (reset_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  logic        slot_phase;
  logic        token_valid;
  logic [3:0]  token_channel;
  logic [15:0] token_value;
  logic        config_valid;
  logic [31:0] config_word;
  logic        inc_fill;
  logic        inc_repeat;
  logic        inc_discard;

  twfd_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .bist_mode     (1'b0),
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

  // ==========================================================================
  // Configuration blocks
  // ==========================================================================

  typedef struct packed {
    logic [LEVELS*160-1:0]   shadow_coefficients;
    logic                    commit_request;
    logic [LEVELS*16*16-1:0] cfg_threshold;
    logic [2:0]              cfg_dir_level;
    logic [15:0]             cfg_dir_window;
    logic [15:0]             cfg_dir_hold;
    logic [15:0]             cfg_vote_window;
    logic [15:0]             cfg_vote_link;
    logic [6:0]              cfg_lb_post;
    logic [15:0]             cfg_lb_rearm;
    logic [LEVELS-1:0]       cfg_evt_enable;
    logic                    cmd_clear_trips;
    logic [7:0]              cmd_clear_mask;
    logic                    cmd_arm;
    logic                    cmd_readout;
    logic                    cmd_status;
    logic                    inc_malformed;
  } config_outputs_t;

  config_outputs_t config_new;
  config_outputs_t config_old;
  logic [7:0]      trip_block;

  twfd_config #(
    .LEVELS (LEVELS)
  ) u_config_new (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .config_valid        (config_valid),
    .config_word         (config_word),
    .shadow_coefficients (config_new.shadow_coefficients),
    .commit_request      (config_new.commit_request),
    .cfg_threshold       (config_new.cfg_threshold),
    .cfg_dir_level       (config_new.cfg_dir_level),
    .cfg_dir_window      (config_new.cfg_dir_window),
    .cfg_dir_hold        (config_new.cfg_dir_hold),
    .cfg_vote_window     (config_new.cfg_vote_window),
    .cfg_vote_link       (config_new.cfg_vote_link),
    .cfg_lb_post         (config_new.cfg_lb_post),
    .cfg_lb_rearm        (config_new.cfg_lb_rearm),
    .cfg_evt_enable      (config_new.cfg_evt_enable),
    .trip_block          (trip_block),
    .cmd_clear_trips     (config_new.cmd_clear_trips),
    .cmd_clear_mask      (config_new.cmd_clear_mask),
    .cmd_arm             (config_new.cmd_arm),
    .cmd_readout         (config_new.cmd_readout),
    .cmd_status          (config_new.cmd_status),
    .inc_malformed       (config_new.inc_malformed)
  );

  twfd_config_release_1_1 #(
    .LEVELS (LEVELS)
  ) u_config_old (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .config_valid        (config_valid),
    .config_word         (config_word),
    .shadow_coefficients (config_old.shadow_coefficients),
    .commit_request      (config_old.commit_request),
    .cfg_threshold       (config_old.cfg_threshold),
    .cfg_dir_level       (config_old.cfg_dir_level),
    .cfg_dir_window      (config_old.cfg_dir_window),
    .cfg_dir_hold        (config_old.cfg_dir_hold),
    .cfg_vote_window     (config_old.cfg_vote_window),
    .cfg_vote_link       (config_old.cfg_vote_link),
    .cfg_lb_post         (config_old.cfg_lb_post),
    .cfg_lb_rearm        (config_old.cfg_lb_rearm),
    .cfg_evt_enable      (config_old.cfg_evt_enable),
    .cmd_clear_trips     (config_old.cmd_clear_trips),
    .cmd_clear_mask      (config_old.cmd_clear_mask),
    .cmd_arm             (config_old.cmd_arm),
    .cmd_readout         (config_old.cmd_readout),
    .cmd_status          (config_old.cmd_status),
    .inc_malformed       (config_old.inc_malformed)
  );

  // ==========================================================================
  // Trip mask
  // ==========================================================================

  // Release 1.1 counts a write to 0x208 as malformed and has no mask, so the
  // new block's inc_malformed must be the old one's without such a write.
  // trip_block is the last data[7:0] written to 0x208, or'd with the bits
  // written in the write's own cycle, and 0 after a core reset.
  logic       mask_write;
  logic       mask_write_taken;
  logic [7:0] mask_written;

  assign mask_write = config_valid && config_word[31:30] == IN_WRITE && config_word[29:16] == 14'h208;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mask_write_taken <= 1'b0;
      mask_written     <= '0;
    end else begin
      mask_write_taken <= mask_write;
      if (mask_write) begin
        mask_written <= config_word[7:0];
      end
    end
  end

  // ==========================================================================
  // Commit and settling flags for level 1
  // ==========================================================================

  // As in the filter bank, a commit takes the level-1 shadow set as pending
  // and marks the next channel-0 token.
  logic         commit_armed;
  logic         level_one_commit;
  logic [159:0] pending;
  logic [3:0]   parser_frames;
  logic         token_unsettled;

  assign level_one_commit = token_valid & commit_armed & (token_channel == 4'd0);
  assign token_unsettled  = parser_frames <= 4'(REFILL_FRAMES);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_armed  <= 1'b0;
      pending       <= '0;
      parser_frames <= '0;
    end else begin
      if (config_new.commit_request && !commit_armed) begin
        commit_armed <= 1'b1;
        pending      <= config_new.shadow_coefficients[159:0];
      end else if (level_one_commit) begin
        commit_armed <= 1'b0;
      end
      if (token_valid && token_channel == 4'd0 && parser_frames != 4'hF) begin
        parser_frames <= parser_frames + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Level-1 lines
  // ==========================================================================

  typedef struct packed {
    logic        applied;
    logic        early_valid;
    logic [3:0]  early_channel;
    logic        out_valid;
    logic [3:0]  out_channel;
    logic        out_commit;
    logic        out_unsettled;
    logic [15:0] out_approximation;
    logic [15:0] out_detail;
  } line_outputs_t;

  line_outputs_t line_new;
  line_outputs_t line_old;

  twfd_level_one u_line_new (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (1'b0),
    .in_valid             (token_valid),
    .in_channel           (token_channel),
    .in_commit            (level_one_commit),
    .in_unsettled         (token_unsettled),
    .in_value             (token_value),
    .pending_coefficients (pending),
    .applied              (line_new.applied),
    .early_valid          (line_new.early_valid),
    .early_channel        (line_new.early_channel),
    .out_valid            (line_new.out_valid),
    .out_channel          (line_new.out_channel),
    .out_commit           (line_new.out_commit),
    .out_unsettled        (line_new.out_unsettled),
    .out_approximation    (line_new.out_approximation),
    .out_detail           (line_new.out_detail)
  );

  twfd_level_one_rotating u_line_old (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (1'b0),
    .in_valid             (token_valid),
    .in_channel           (token_channel),
    .in_commit            (level_one_commit),
    .in_unsettled         (token_unsettled),
    .in_value             (token_value),
    .pending_coefficients (pending),
    .applied              (line_old.applied),
    .early_valid          (line_old.early_valid),
    .early_channel        (line_old.early_channel),
    .out_valid            (line_old.out_valid),
    .out_channel          (line_old.out_channel),
    .out_commit           (line_old.out_commit),
    .out_unsettled        (line_old.out_unsettled),
    .out_approximation    (line_old.out_approximation),
    .out_detail           (line_old.out_detail)
  );

  logic [CHANNELS-1:0] gate_clocks;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_gate_clock
    assign gate_clocks[channel] = u_line_new.g_channel[channel].channel_clock;
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  int unsigned cycles;
  int unsigned tokens;
  int unsigned resets;
  int unsigned reset_differences;
  int unsigned resets_with_differences;
  int unsigned output_differences;
  int unsigned gate_openings;
  int unsigned config_words;
  int unsigned config_stalled;
  int unsigned mask_writes;
  int unsigned commits;
  int unsigned repeats;
  int unsigned fills;
  int unsigned discards;

  int unsigned tap_errors;
  int unsigned model_errors;
  int unsigned output_errors;
  int unsigned config_errors;
  int unsigned gate_errors;
  int unsigned order_errors;
  int unsigned reports;

  function automatic void report(string text);
    if (reports < REPORT_LIMIT) begin
      $display("LOCKSTEP mismatch in cycle %0d: %s", cycles, text);
    end
    reports++;
  endfunction

  // ==========================================================================
  // Token model
  // ==========================================================================

  // Tokens reach the tap cycle three cycles after the parser issues them. A
  // core reset drops the ones in flight and keeps every history.
  logic [2:0]       model_valid;
  logic [2:0][3:0]  model_channel;
  logic [2:0][15:0] model_value;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      model_valid <= '0;
    end else begin
      model_valid <= {model_valid[1:0], token_valid};
    end
  end

  always_ff @(posedge clk) begin
    model_channel <= {model_channel[1:0], token_channel};
    model_value   <= {model_value[1:0], token_value};
  end

  logic [8:1][15:0]    history [CHANNELS];
  int unsigned         history_depth [CHANNELS];
  int unsigned         frames_after_reset;
  int unsigned         reset_index;
  bit                  in_reset;
  int unsigned         differences_reset_index;
  int                  expected_channel;
  logic [CHANNELS-1:0] expected_open;
  bit                  tap_equal [$];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      history_depth[channel] = 0;
    end
    expected_channel = 0;
    expected_open    = '0;
  end

  // Token order at the parser
  always @(negedge clk) begin
    if (!core_rst_n) begin
      expected_channel = 0;
    end else if (token_valid) begin
      if (int'(token_channel) != expected_channel) begin
        order_errors++;
        report($sformatf("parser issued channel %0d where %0d was due", token_channel, expected_channel));
      end
      expected_channel = (int'(token_channel) + 1) % CHANNELS;
    end
  end

  // Tap cycle
  task automatic check_taps();
    logic [8:0][15:0] taps_new;
    logic [8:0][15:0] taps_old;
    int               channel;
    bit               in_window;

    channel  = int'(model_channel[2]);
    taps_new = u_line_new.taps;
    taps_old = u_line_old.taps;
    tokens++;

    if (!u_line_new.stage_valid[2] || u_line_new.stage_channel[2] != model_channel[2]) begin
      model_errors++;
      report($sformatf("new line not in the tap cycle of channel %0d", channel));
    end

    if (channel == 0 && frames_after_reset <= REFILL_FRAMES) begin
      frames_after_reset++;
    end
    in_window = frames_after_reset <= REFILL_FRAMES;

    // Own history of the channel, also across a reset
    if (taps_new[0] !== model_value[2]) begin
      model_errors++;
      report($sformatf("channel %0d tap 0 is %h, token carried %h", channel, taps_new[0], model_value[2]));
    end
    for (int tap = 1; tap <= 8; tap++) begin
      if (history_depth[channel] >= tap && taps_new[tap] !== history[channel][tap]) begin
        model_errors++;
        report($sformatf("channel %0d tap %0d is %h, its own history holds %h",
                         channel, tap, taps_new[tap], history[channel][tap]));
      end
    end

    if (taps_new !== taps_old) begin
      if (in_window) begin
        reset_differences++;
        if (differences_reset_index != reset_index) begin
          resets_with_differences++;
          differences_reset_index = reset_index;
        end
      end else begin
        tap_errors++;
        report($sformatf("channel %0d taps differ in frame %0d after reset: new %h release 1.1 %h",
                         channel, frames_after_reset, taps_new, taps_old));
      end
    end
    tap_equal.push_back(taps_new === taps_old);

    history[channel] = {history[channel][7:1], model_value[2]};
    if (history_depth[channel] < 8) begin
      history_depth[channel]++;
    end
    expected_open = CHANNELS'(1) << channel;
  endtask

  // Arithmetic output, which follows the taps of its token
  task automatic check_outputs();
    bit equal;

    if (line_new.applied !== line_old.applied || line_new.early_valid !== line_old.early_valid
        || line_new.out_valid !== line_old.out_valid
        || (line_new.early_valid && line_new.early_channel !== line_old.early_channel)) begin
      output_errors++;
      report("arithmetic token flags differ");
    end
    if (!line_new.out_valid) begin
      return;
    end
    if (tap_equal.size() == 0) begin
      output_errors++;
      report("arithmetic output without a tap cycle");
      return;
    end
    equal = tap_equal.pop_front();
    if (line_new.out_channel !== line_old.out_channel || line_new.out_commit !== line_old.out_commit
        || line_new.out_unsettled !== line_old.out_unsettled) begin
      output_errors++;
      report("arithmetic output sideband differs");
    end
    if (line_new.out_approximation !== line_old.out_approximation || line_new.out_detail !== line_old.out_detail) begin
      if (equal) begin
        output_errors++;
        report($sformatf("channel %0d output differs from equal taps", line_new.out_channel));
      end else begin
        output_differences++;
      end
    end
  endtask

  // Configuration outputs
  task automatic check_config();
    config_outputs_t expected;
    logic [7:0]      block_expected;

    expected               = config_old;
    expected.inc_malformed = config_old.inc_malformed & !mask_write_taken;
    block_expected         = mask_written | (mask_write ? config_word[7:0] : 8'h00);
    if (config_new === expected && trip_block === block_expected) begin
      return;
    end
    config_errors++;
    if (trip_block !== block_expected) report($sformatf("trip_block is %b, %b expected", trip_block, block_expected));
    if (config_new.shadow_coefficients !== config_old.shadow_coefficients) report("shadow coefficients differ");
    if (config_new.cfg_threshold !== config_old.cfg_threshold) report("thresholds differ");
    if (config_new.cfg_dir_level !== config_old.cfg_dir_level) report("cfg_dir_level differs");
    if (config_new.cfg_dir_window !== config_old.cfg_dir_window) report("cfg_dir_window differs");
    if (config_new.cfg_dir_hold !== config_old.cfg_dir_hold) report("cfg_dir_hold differs");
    if (config_new.cfg_vote_window !== config_old.cfg_vote_window) report("cfg_vote_window differs");
    if (config_new.cfg_vote_link !== config_old.cfg_vote_link) report("cfg_vote_link differs");
    if (config_new.cfg_lb_post !== config_old.cfg_lb_post) report("cfg_lb_post differs");
    if (config_new.cfg_lb_rearm !== config_old.cfg_lb_rearm) report("cfg_lb_rearm differs");
    if (config_new.cfg_evt_enable !== config_old.cfg_evt_enable) report("cfg_evt_enable differs");
    if (config_new.commit_request !== config_old.commit_request) report("commit_request differs");
    if ({config_new.cmd_clear_trips, config_new.cmd_clear_mask, config_new.cmd_arm, config_new.cmd_readout,
         config_new.cmd_status, config_new.inc_malformed}
        !== {expected.cmd_clear_trips, expected.cmd_clear_mask, expected.cmd_arm, expected.cmd_readout,
             expected.cmd_status, expected.inc_malformed}) report("command outputs differ");
  endtask

  // All comparisons are made in the middle of the cycle, after every gated
  // clock has settled.
  always @(negedge clk) begin
    cycles++;
    check_config();
    if (!core_rst_n) begin
      tap_equal.delete();
      expected_open      = '0;
      frames_after_reset = 0;
      in_reset           = 1'b1;
    end else begin
      if (in_reset) begin
        reset_index++;
        in_reset = 1'b0;
      end
      repeats     += inc_repeat;
      fills       += inc_fill;
      discards    += inc_discard;
      mask_writes += mask_write;
      commits     += level_one_commit;
      check_outputs();
      if (model_valid[2]) begin
        check_taps();
      end
    end
  end

  // Channel gates, sampled in the high phase after the edge that they pass
  always @(posedge clk) begin
    #1;
    if (gate_clocks !== expected_open) begin
      gate_errors++;
      report($sformatf("gates %b opened where %b was due", gate_clocks, expected_open));
    end
    gate_openings += $countones(gate_clocks);
    expected_open = '0;
  end

  // ==========================================================================
  // Faults of the must-fail runs
  // ==========================================================================

  // Each fault is forced on the new copy only. A history bit of channel 5
  // is held flipped until its next token has read it, and a gate fault
  // sends one tap cycle's shift to the next channel's gate.
  string                  fault;
  logic [8:1][SAMPLE-1:0] corrupted;
  logic [2:0][3:0]        swapped;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (fault == "config") begin
      force u_config_new.write_data[3] = 1'b0;
    end else if (fault == "history" || fault == "gate") begin
      wait (cycles > 20000);
      do begin
        @(posedge clk);
        #1;
      end while (!(core_rst_n && frames_after_reset > REFILL_FRAMES
                   && u_line_new.stage_valid[2] && u_line_new.stage_channel[2] == 4'd5));
      if (fault == "gate") begin
        swapped = {4'd6, u_line_new.stage_channel[1:0]};
        force u_line_new.stage_channel = swapped;
        @(posedge clk);
        #1;
        release u_line_new.stage_channel;
      end else begin
        corrupted       = u_line_new.g_channel[5].taps_held;
        corrupted[3][0] = ~corrupted[3][0];
        force u_line_new.g_channel[5].taps_held = corrupted;
        do begin
          @(posedge clk);
          #1;
        end while (!(u_line_new.stage_valid[2] && u_line_new.stage_channel[2] == 4'd5) && core_rst_n);
        release u_line_new.g_channel[5].taps_held;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [63:0] random_state;

  function automatic int unsigned pick(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16] % range);
  endfunction

  function automatic logic [15:0] random_data();
    int unsigned kind;
    kind = pick(10);
    if (kind < 3) begin
      return 16'(pick(8));
    end else if (kind == 3) begin
      return 16'hFFFF;
    end
    return 16'(pick(65536));
  endfunction

  function automatic logic [31:0] sample_word(int channel);
    return {IN_SAMPLE, 4'(channel), 12'(pick(4096)), SAMPLE'(pick(1 << SAMPLE))};
  endfunction

  function automatic logic [31:0] random_config();
    int unsigned kind;
    int unsigned level;
    int unsigned index;
    kind = pick(100);
    if (kind < 30) begin
      return {IN_WRITE, 14'(14'h100 + pick(LEVELS * CHANNELS)), random_data()};
    end else if (kind < 55) begin
      level = pick(LEVELS);
      index = pick(10);
      return {IN_WRITE, 14'(16 * level + ((index < 5) ? index : index + 3)), random_data()};
    end else if (kind < 63) begin
      return {IN_WRITE, 14'(14'h200 + pick(8)), random_data()};
    end else if (kind < 71) begin
      return {IN_WRITE, 14'h208, random_data()};
    end else if (kind < 75) begin
      return {IN_WRITE, 14'(14'h209 + pick(7)), random_data()};
    end else if (kind < 80) begin
      return {IN_WRITE, 14'(pick(16384)), random_data()};
    end else if (kind < 90) begin
      return {IN_COMMAND, CMD_COMMIT, 26'd0};
    end else if (kind < 98) begin
      return {IN_COMMAND, 4'(pick(16)), 10'd0, random_data()};
    end
    return {2'b11, 30'(pick(32'h4000_0000))};
  endfunction

  // Every step starts at a falling edge. A word moves at the rising edge
  // after a cycle in which s_in_ready was high.
  task automatic send(logic [31:0] word);
    bit waited;
    waited     = 1'b0;
    s_in_data  = word;
    s_in_valid = 1'b1;
    while (!s_in_ready) begin
      waited = 1'b1;
      @(negedge clk);
    end
    if (word[31:30] != IN_SAMPLE) begin
      config_words++;
      config_stalled += waited;
    end
    @(negedge clk);
  endtask

  task automatic gap(int unsigned length);
    s_in_valid = 1'b0;
    repeat (length) @(negedge clk);
  endtask

  // The pin falls in the high phase of a random cycle. A fall in the low
  // phase would stop a gate that the falling-edge checks already expect to
  // open. It is held for the 100 ns minimum, or a little longer.
  task automatic core_reset();
    if (pick(2) == 0) begin
      s_in_valid = 1'b0;
    end
    @(posedge clk);
    #(0.25 + 0.25 * pick(9));
    reset_pin_n = 1'b0;
    resets++;
    #(RESET_NS + ((pick(4) == 0) ? 6.25 * pick(8) : 0.0));
    reset_pin_n = 1'b1;
    @(negedge clk);
  endtask

  int unsigned seed;
  int unsigned steps;
  int unsigned next_channel;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 40000;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    void'(pick(2));

    // Power-up reset
    #1 reset_pin_n = 1'b0;
    #(RESET_NS) reset_pin_n = 1'b1;
    @(negedge clk);

    next_channel = 0;
    for (int unsigned step = 0; step < steps; step++) begin
      int unsigned kind;
      kind = pick(1000);
      if (kind < 3) begin
        core_reset();

        // word held across the reset
        if (s_in_valid) begin
          send(s_in_data);
        end
        next_channel = pick(CHANNELS);
      end else if (kind < 400) begin
        // full-rate run in channel order
        repeat (1 + pick(40)) begin
          send(sample_word(next_channel));
          next_channel = (next_channel + 1) % CHANNELS;
        end
      end else if (kind < 440) begin
        send(sample_word((next_channel + 1 + pick(CHANNELS - 1)) % CHANNELS));
      end else if (kind < 490) begin
        send(sample_word((next_channel + CHANNELS - 1) % CHANNELS));
      end else if (kind < 640) begin
        // back-to-back configuration words
        repeat (1 + pick(4)) begin
          send(random_config());
        end
      end else if (kind < 760) begin
        // configuration behind waiting samples, so that it stalls
        repeat (2 + pick(3)) begin
          send(sample_word(next_channel));
          next_channel = (next_channel + 1) % CHANNELS;
        end
        repeat (1 + pick(3)) begin
          send(random_config());
        end
      end else begin
        gap(1 + pick(8));
      end
    end
    gap(40);

    if (tap_errors + model_errors + output_errors + config_errors + gate_errors + order_errors != 0) begin
      $display("LOCKSTEP FAIL seed %0d taps %0d model %0d outputs %0d config %0d gates %0d order %0d tokens %0d resets %0d config_words %0d",
               seed, tap_errors, model_errors, output_errors, config_errors, gate_errors, order_errors,
               tokens, resets, config_words);
      $fatal(1, "lockstep mismatch");
    end else begin
      $display("LOCKSTEP PASS seed %0d cycles %0d tokens %0d resets %0d reset_differences %0d in_resets %0d output_differences %0d config_words %0d stalled %0d commits %0d gates %0d repeats %0d fills %0d discards %0d mask_writes %0d",
               seed, cycles, tokens, resets, reset_differences, resets_with_differences, output_differences,
               config_words, config_stalled, commits, gate_openings, repeats, fills, discards, mask_writes);
      $finish;
    end
  end

endmodule
