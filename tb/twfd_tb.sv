// ============================================================================
// twfd_tb.sv  Self-checking testbench of the fault detector
// ============================================================================

`timescale 1ns/1ps

module twfd_tb;

  import twfd_model::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 0;
  logic         clk_link = 0;
  logic         rst_core_n = 1;
  logic         rst_link_n = 1;
  logic [31:0]  s_in_data = 0;
  logic         s_in_valid = 0;
  wire          s_in_ready;
  logic [63:0]  lnk_rx_data = 0;
  logic         lnk_rx_valid = 0;
  wire          lnk_rx_ready;
  wire  [63:0]  lnk_tx_data;
  wire          lnk_tx_valid;
  logic         lnk_tx_ready = 0;
  wire  [7:0]   trip;
  wire  [63:0]  evt_data;
  wire          evt_valid;
  logic         evt_ready = 0;
  logic [47:0]  ts_in = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;
  logic         bist_mode = 0;
  logic         bist_start = 0;
  wire          bist_done;
  wire          bist_fail;

  twfd dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .s_in_data    (s_in_data),
    .s_in_valid   (s_in_valid),
    .s_in_ready   (s_in_ready),
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (lnk_tx_ready),
    .trip         (trip),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .ts_in        (ts_in),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string   test = "workload";
  int      seed = 1;
  real     core_period = 6.25;
  real     link_period = 8.0;
  real     link_phase = 0.0;
  // Stamps sit just below 2^47 and carry out of bit 31 near frame 580, so
  // that voting sees its upper stamp bits set and a carry through bits 23 to 32.
  longint  ts_base = 64'h0000_7fff_0000_0000 - 19000;
  int      errors = 0;
  int      notes = 0;
  longint  cycle = 0;

  twfd_ref model;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR t=%0t cycle=%0d %s", $time, cycle, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    link_phase = real'($urandom_range(0, 7000)) / 1000.0;
    model = new();
  end

  initial begin
    #(core_period / 2.0);
    forever begin
      clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.0 + link_phase);
    forever begin
      clk_link = ~clk_link;
      #(link_period / 2.0);
    end
  end

  // ==========================================================================
  // Signal source
  // ==========================================================================

  typedef logic [31:0] word_queue_t[$];

  logic [31:0]  source_q[$];
  logic [31:0]  config_q[$];
  word_queue_t  inserts[int];
  int           anomaly[int];
  int           anomaly_channel[int];
  int           gen_frame = 0;
  int           gen_channel = 0;
  bit           source_on = 0;
  bit           paced = 0;
  int           front_depth = 32;
  int           front_lost = 0;
  int           pause_left = 0;
  int           low_run = 0;
  bit           junk_bits = 0;
  int           noise_amp = 30;
  int           square_amp = 0;
  int           pulse[int];
  int           dc_level[16];
  int           base_level[16];
  int           step_index[int];
  int           step_dv[$];
  int           step_di[$];
  int           step_phase[$];
  bit           shadow_churn = 0;
  int           churn_index = 0;

  function automatic int clamp14(int value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  function automatic void add_step(int frame, int terminal, int dv, int di, int phase);
    step_index[frame * 8 + terminal] = step_dv.size();
    step_dv.push_back(dv);
    step_di.push_back(di);
    step_phase.push_back(phase);
  endfunction

  function automatic int signal_value(int frame, int channel);
    int terminal;
    int value;
    int index;
    int amplitude;
    terminal = channel / 2;
    if (step_index.exists((frame - 1) * 8 + terminal)) begin
      index = step_index[(frame - 1) * 8 + terminal];
      dc_level[channel] += (channel % 2 == 0) ? step_dv[index] : step_di[index];
    end
    value = base_level[channel] + dc_level[channel];
    if (pulse.exists(frame * 16 + channel))
      return clamp14(value + pulse[frame * 16 + channel]);
    if (step_index.exists(frame * 8 + terminal)) begin
      index = step_index[frame * 8 + terminal];
      amplitude = (channel % 2 == 0) ? step_dv[index] : step_di[index];
      value += amplitude * (100 - step_phase[index]) / 100;
    end
    if (square_amp > 0)
      value += (frame % 2 == 0) ? square_amp : -square_amp - 1;
    if (noise_amp > 0)
      value += int'($urandom_range(0, 2 * noise_amp)) - noise_amp;
    return clamp14(value);
  endfunction

  function automatic logic [31:0] sample_word(int channel, int value);
    logic [31:0] word;
    word = {2'b00, 4'(channel), 12'h000, 14'(value)};
    if (junk_bits)
      word[25:14] = 12'($urandom);
    return word;
  endfunction

  function automatic logic [31:0] write_word(int address, int data);
    return {2'b01, 14'(address), 16'(data)};
  endfunction

  function automatic logic [31:0] command_word(int code, int argument = 0);
    return {2'b10, 4'(code), 10'h000, 16'(argument)};
  endfunction

  // Next words of the stream: configuration first, then one sample
  function automatic void generate_next(ref logic [31:0] out_q[$]);
    int key;
    int value;
    logic [31:0] word;
    while (config_q.size() > 0)
      out_q.push_back(config_q.pop_front());

    // Shadow coefficient writes in the free cycle of each slot
    if (shadow_churn) begin
      out_q.push_back(write_word(16 * (churn_index / 10 % LEVELS) + (churn_index % 10 < 5 ? 0 : 8) + churn_index % 5,
                                 churn_index % 2 == 0 ? 16'h5555 : 16'haaaa));
      churn_index++;
    end

    key = gen_frame * 16 + gen_channel;
    if (inserts.exists(key)) begin
      foreach (inserts[key][i])
        out_q.push_back(inserts[key][i]);
      inserts.delete(key);
    end
    value = signal_value(gen_frame, gen_channel);
    word = sample_word(gen_channel, value);
    if (anomaly.exists(key)) begin
      case (anomaly[key])
        1: ;
        2: begin
          out_q.push_back(word);
          out_q.push_back(word);
        end
        3: begin
          word[29:26] = 4'(anomaly_channel[key]);
          out_q.push_back(word);
        end
        default: out_q.push_back(word);
      endcase
    end
    else
      out_q.push_back(word);
    gen_channel++;
    if (gen_channel == 16) begin
      gen_channel = 0;
      gen_frame++;
    end
  endfunction

  task automatic send_config(logic [31:0] word);
    config_q.push_back(word);
    if (!source_on || paced)
      source_q.push_back(config_q.pop_front());
  endtask

  // ==========================================================================
  // Link side stimulus
  // ==========================================================================

  logic [63:0]  remote_q[$];
  bit           link_saturate = 0;
  bit [7:0]     filler_mask = 8'hff;
  int           tx_ready_pct = 100;
  int           evt_ready_pct = 100;
  bit           evt_stall = 0;

  function automatic logic [63:0] decision_word(int terminal, bit forward, longint stamp);
    return {4'h3, 3'(terminal), forward, 8'h00, 48'(ts_base + stamp)};
  endfunction

  function automatic logic [63:0] filler_word();
    int terminal;
    do
      terminal = $urandom_range(0, 7);
    while (!filler_mask[terminal]);
    return decision_word(terminal, $urandom_range(0, 3) != 0, 64'd2000000000 + $urandom_range(0, 1000));
  endfunction

  // ==========================================================================
  // Checker state
  // ==========================================================================

  longint  link_cycle = 0;
  bit      core_checking = 0;
  bit      link_checking = 0;
  bit      allow_drops = 0;
  bit      lenient_readout = 0;
  int      stamp_slack = 4;
  int      discard_slack = 0;
  int      replace_slack = 0;
  int      tx_slack = 0;
  bit      link_exact = 1;
  int      rx_drain_limit = 0;
  int      core_reset_edges = 0;
  int      link_reset_edges = 0;
  int      core_reset_link_edges = 0;
  int      trip_age[8];
  logic [7:0] trip_prev = 0;
  longint  trip_rise_cycle[8];

  model_decision  stream_decisions[8][$];
  model_decision  link_decisions[8][$];
  model_decision  decision_log[$];
  int      decisions_total = 0;
  int      decisions_stream = 0;
  int      decisions_link = 0;
  int      decisions_skipped_link = 0;
  int      events_received[LEVELS];
  int      events_optional_received[LEVELS];
  int      events_optional_total[LEVELS];
  int      events_skipped[LEVELS];
  int      status_value[COUNTERS];
  bit      status_seen[COUNTERS];
  int      status_words = 0;
  int      bist_words = 0;
  logic [63:0] bist_word;
  int      first_event_differs = 0;
  int      rx_words = 0;
  int      tx_words = 0;
  longint  last_rx_cycle = 0;
  real     last_rx_time = 0.0;
  int      rx_recent[$];

  // Event header waiting for its stamp
  bit           header_held = 0;
  logic [63:0]  header_word;

  // Look-back read-out
  int      record[16][130];
  int      record_channel = 0;
  int      record_index = 0;
  bit      readout_active = 0;
  int      readouts = 0;
  int      readouts_checked = 0;
  run_list_t readout_runs[$];
  int      last_cutoff = -1;
  int      last_resume = -1;
  int      last_stop = -1;
  int      last_compared = 0;
  longint  readout_cycle = -1;
  longint  arm_cycle = -1;
  longint  record_end_cycle = -1;
  int      fitted_lag = -1;
  int      frame_shown = 0;

  // Throughput
  int      window_first = -1;
  int      window_last = -1;
  longint  window_first_cycle;
  longint  window_last_cycle;
  int      window_samples = 0;
  real     fit_n[LEVELS];
  real     fit_x[LEVELS];
  real     fit_y[LEVELS];
  real     fit_xx[LEVELS];
  real     fit_xy[LEVELS];
  int      fit_low[LEVELS];
  int      fit_high[LEVELS];
  int      fit_span[LEVELS];
  int      trip_rises = 0;

  // Trip port by cycle, and words offered alone at chosen cycles
  logic [7:0]   trip_ring[1024];
  bit           source_held = 0;
  bit           direct_offered = 0;
  logic [31:0]  direct_q[$];
  longint       direct_due[$];
  logic [31:0]  direct_sent[$];
  longint       direct_cycle[$];
  longint       first_ready = -1;
  longint       mask_write_cycle = -1;

  // ==========================================================================
  // Model feed
  // ==========================================================================

  function automatic void collect_decisions();
    model_decision decision;
    while (model.decisions.size() > 0) begin
      decision = model.decisions.pop_front();
      stream_decisions[decision.terminal].push_back(decision);
      link_decisions[decision.terminal].push_back(decision);
      decision_log.push_back(decision);
      decisions_total++;
    end
  endfunction

  task automatic input_transfer(logic [31:0] word);
    int frame_before;
    frame_before = model.frame;
    model.input_word(word, cycle);
    if (word[31:30] == 2'b01 && word[29:16] == 14'h208)
      mask_write_cycle = cycle;
    if (word[31:30] == 2'b10 && word[29:26] == 4'd3) begin
      readout_cycle = cycle;
      expect_readout();
    end
    if (word[31:30] == 2'b10 && word[29:26] == 4'd2)
      arm_cycle = cycle;
    if (word[31:30] == 2'b00 && window_first >= 0 && model.frame >= window_first && model.frame <= window_last
        && model.sample_cycle == cycle) begin
      if (window_samples == 0)
        window_first_cycle = cycle;
      window_last_cycle = cycle;
      window_samples++;
    end
    collect_decisions();
    if (model.ambiguous) begin
      model.ambiguous = 0;
      $display("BENCH NOTE stimulus ambiguity: %s", model.ambiguity);
      notes++;
    end
  endtask

  // ==========================================================================
  // Event stream
  // ==========================================================================

  function automatic bit stamp_ok(longint stamp, model_event item);
    return stamp >= item.cycle + 1 && stamp <= item.cycle + stamp_slack;
  endfunction

  task automatic event_pair(logic [63:0] header, logic [63:0] stamp_word);
    int level;
    int channel;
    bit polarity;
    int magnitude;
    longint stamp;
    model_event item;
    bit matched;
    int skipped;
    level     = int'(header[59:57]);
    channel   = int'(header[56:53]);
    polarity  = header[52];
    magnitude = int'(header[51:36]);
    stamp     = longint'(stamp_word[47:0]) - ts_base;
    if (header[35:0] != 0 || stamp_word[52:48] != 0)
      fail($sformatf("event words carry non-zero unused bits %h %h", header, stamp_word));
    if (stamp_word[59:53] != header[59:53])
      fail($sformatf("event stamp word level/channel %h differs from header %h", stamp_word, header));
    if (level < 1 || level > LEVELS) begin
      fail($sformatf("event of level %0d", level));
      return;
    end
    matched = 0;
    skipped = 0;
    while (model.events[16 * (level - 1) + channel].size() > 0 && !matched) begin
      item = model.events[16 * (level - 1) + channel][0];
      if (item.polarity == polarity && item.magnitude == magnitude && stamp_ok(stamp, item)) begin
        matched = 1;
        void'(model.events[16 * (level - 1) + channel].pop_front());
        item.stamp_known = 1;
        item.stamp = stamp;
        if (item.optional)
          events_optional_received[level - 1]++;
        else
          events_received[level - 1]++;
        if (window_first >= 0 && item.frame >= window_first && item.frame <= window_last) begin
          fit_n[level - 1]  += 1.0;
          fit_x[level - 1]  += real'(item.frame * 16 + channel);
          fit_y[level - 1]  += real'(cycle);
          fit_xx[level - 1] += real'(item.frame * 16 + channel) * real'(item.frame * 16 + channel);
          fit_xy[level - 1] += real'(item.frame * 16 + channel) * real'(cycle);
          if (fit_n[level - 1] == 1.0 || item.frame * 16 + channel < fit_low[level - 1])
            fit_low[level - 1] = item.frame * 16 + channel;
          if (fit_n[level - 1] == 1.0 || item.frame * 16 + channel > fit_high[level - 1])
            fit_high[level - 1] = item.frame * 16 + channel;
          fit_span[level - 1] = fit_high[level - 1] - fit_low[level - 1];
        end
      end
      else if (item.optional || (allow_drops && skipped < 400)) begin
        void'(model.events[16 * (level - 1) + channel].pop_front());
        if (item.optional)
          events_optional_total[level - 1]++;
        else begin
          events_skipped[level - 1]++;
          skipped++;
        end
      end
      else
        break;
    end
    if (!matched) begin
      if (model.events[16 * (level - 1) + channel].size() > 0) begin
        item = model.events[16 * (level - 1) + channel][0];
        fail($sformatf("event L%0d ch%0d pol %0d mag %0d stamp %0d, model expects pol %0d mag %0d frame %0d stamp %0d..%0d",
                       level, channel, polarity, magnitude, stamp, item.polarity, item.magnitude, item.frame,
                       item.cycle + 1, item.cycle + stamp_slack));
        void'(model.events[16 * (level - 1) + channel].pop_front());
      end
      else
        fail($sformatf("unexpected event L%0d ch%0d pol %0d mag %0d stamp %0d", level, channel, polarity, magnitude, stamp));
    end
  endtask

  function automatic bit decision_matches(model_decision decision, bit forward, longint stamp);
    if (decision.forward != forward)
      return 0;
    if (decision.opener.stamp_known)
      return stamp == decision.opener.stamp;
    return stamp_ok(stamp, decision.opener);
  endfunction

  task automatic decision_word_in(logic [63:0] word, bit from_link);
    int terminal;
    bit forward;
    longint stamp;
    model_decision decision;
    bit matched;
    terminal = int'(word[59:57]);
    forward  = word[56];
    stamp    = longint'(word[47:0]) - ts_base;
    if (word[55:48] != 0)
      fail($sformatf("decision word carries non-zero unused bits %h", word));
    matched = 0;
    if (from_link) begin
      while (link_decisions[terminal].size() > 0 && !matched) begin
        decision = link_decisions[terminal].pop_front();
        if (decision_matches(decision, forward, stamp))
          matched = 1;
        else if (tx_slack > decisions_skipped_link)
          decisions_skipped_link++;
        else
          break;
      end
      if (matched)
        decisions_link++;
    end
    else begin
      while (stream_decisions[terminal].size() > 0 && !matched) begin
        decision = stream_decisions[terminal].pop_front();
        if (decision_matches(decision, forward, stamp))
          matched = 1;
        else if (!allow_drops)
          break;
      end
      if (matched)
        decisions_stream++;
    end
    if (!matched)
      fail($sformatf("%s decision terminal %0d forward %0d stamp %0d not predicted",
                     from_link ? "link" : "stream", terminal, forward, stamp));
    else if (!from_link && decision.first_rule != decision.forward)
      first_event_differs++;
  endtask

  task automatic event_word(logic [63:0] word);
    int counter_index;
    if (header_held) begin
      header_held = 0;
      if (word[63:60] != 4'h2)
        fail($sformatf("event header %h followed by %h, not its stamp", header_word, word));
      else
        event_pair(header_word, word);
      return;
    end
    case (word[63:60])
      4'h1: begin
        header_held = 1;
        header_word = word;
      end
      4'h2: fail($sformatf("event stamp %h without header", word));
      4'h3: decision_word_in(word, 0);
      4'h4: lookback_word(word);
      4'h5: begin
        counter_index = int'(word[59:56]);
        if (word[55:16] != 0)
          fail($sformatf("status word with non-zero unused bits %h", word));
        if (counter_index >= COUNTERS)
          fail($sformatf("status word of counter %0d", counter_index));
        else begin
          if (status_seen[counter_index] && int'(word[15:0]) < status_value[counter_index])
            fail($sformatf("counter %0d went back from %0d to %0d", counter_index, status_value[counter_index], word[15:0]));
          status_seen[counter_index] = 1;
          status_value[counter_index] = int'(word[15:0]);
          status_words++;
        end
      end
      4'h6: begin
        bist_words++;
        bist_word = word;
        if (word[59:17] != 0)
          fail($sformatf("BIST word with non-zero unused bits %h", word));
      end
      default: fail($sformatf("event stream word of unknown type %h", word));
    endcase
  endtask

  // ==========================================================================
  // Look-back read-out
  // ==========================================================================

  // After the model has taken a read-out command or trip rise
  task automatic expect_readout();
    if (model.lb_sent)
      readout_runs.push_back(model.lb_record);
  endtask

  task automatic lookback_word(logic [63:0] word);
    int channel;
    int index;
    channel = int'(word[59:56]);
    index   = int'(word[55:49]);
    if (word[48] != 0)
      fail($sformatf("look-back word with bit 48 set %h", word));
    if (!readout_active) begin
      readout_active = 1;
      record_channel = 0;
      record_index = 0;
    end
    if (channel != record_channel || index != record_index) begin
      fail($sformatf("look-back word channel %0d index %0d, expected %0d %0d", channel, index, record_channel, record_index));
      readout_active = 0;
      return;
    end
    record[channel][index]     = int'($signed(word[47:32]));
    record[channel][index + 1] = int'($signed(word[31:16]));
    record[channel][index + 2] = int'($signed(word[15:0]));
    if (index == 126 && word[15:0] != 0)
      fail("look-back word 126 has a non-zero third detail");
    record_index += 3;
    if (record_index > 127) begin
      record_index = 0;
      record_channel++;
    end
    if (record_channel == 16) begin
      readout_active = 0;
      record_end_cycle = cycle;
      readouts++;
      model.lb_readout_end();
      check_record();
    end
  endtask

  // Frame nearest to a given one whose detail a record holds, for messages
  function automatic int held_frame(int channel, int value, int near);
    int detail;
    for (int distance = 0; distance <= 200; distance++) begin
      if (model.lb_detail(channel, near - distance, detail) && detail == value)
        return near - distance;
      if (model.lb_detail(channel, near + distance, detail) && detail == value)
        return near + distance;
    end
    return -1;
  endfunction

  // Every index of every channel against the model's record for the runs
  task automatic record_wrong(run_list_t runs, bit report, output int wrong, output int channels, output int compared);
    int frames[RECORD];
    int value;
    int channel_wrong;
    int first_wrong;
    wrong = 0;
    channels = 0;
    compared = 0;
    for (int c = 0; c < 16; c++) begin
      model.lb_frames(runs, c, frames);
      channel_wrong = 0;
      first_wrong = -1;
      for (int i = 0; i < RECORD; i++) begin
        if (!model.lb_detail(c, frames[i], value))
          continue;
        compared++;
        if (value != record[c][i]) begin
          channel_wrong++;
          if (first_wrong < 0)
            first_wrong = i;
        end
      end
      if (report && channel_wrong > 0 && channels < 4) begin
        void'(model.lb_detail(c, frames[first_wrong], value));
        fail($sformatf("look-back channel %0d: %0d of 128 details differ, first at index %0d with frame %0d's detail %0d where the model has frame %0d's %0d (model frames %0d..%0d)",
                       c, channel_wrong, first_wrong, held_frame(c, record[c][first_wrong], frames[first_wrong]) - frame_shown,
                       record[c][first_wrong], frames[first_wrong] - frame_shown, value,
                       frames[0] - frame_shown, frames[RECORD - 1] - frame_shown));
      end
      wrong += channel_wrong;
      channels += channel_wrong > 0;
    end
    if (report && channels > 4)
      fail($sformatf("look-back record: %0d channels differ, %0d details in all", channels, wrong));
  endtask

  // The ends of runs that the model leaves open (a stop among the details in
  // the pipeline, a resume one frame early) are taken from the combination
  // that fits, and are fixed from then on.
  typedef int value_list_t[$];

  task automatic check_record();
    run_list_t    runs;
    lookback_run  choice_run[$];
    bit           choice_first[$];
    value_list_t  choice_values[$];
    value_list_t  values;
    int           combos;
    int           pick;
    int           best;
    int           best_wrong;
    int           best_channels;
    int           best_lag;
    int           wrong;
    int           channels;
    int           lag;
    int           compared;
    int           frames[RECORD];
    if (readout_runs.size() == 0) begin
      if (!lenient_readout)
        fail("look-back read-out that nothing requested");
      return;
    end
    runs = readout_runs.pop_front();

    foreach (runs[r]) begin
      if (runs[r].first_early >= 0) begin
        choice_run.push_back(runs[r]);
        choice_first.push_back(1);
        choice_values.push_back('{runs[r].first, runs[r].first_early});
      end
      if (runs[r].last_low < runs[r].last) begin
        values.delete();
        for (int p = runs[r].last; p >= runs[r].last_low; p--)
          values.push_back(p);
        choice_run.push_back(runs[r]);
        choice_first.push_back(0);
        choice_values.push_back(values);
      end
    end
    combos = 1;
    foreach (choice_values[k])
      combos *= choice_values[k].size();

    best = 0;
    best_wrong = -1;
    for (int n = 0; n < combos; n++) begin
      pick = n;
      lag = -1;
      foreach (choice_run[k]) begin
        if (choice_first[k])
          choice_run[k].first = choice_values[k][pick % choice_values[k].size()];
        else begin
          choice_run[k].last = choice_values[k][pick % choice_values[k].size()];
          if (choice_run[k] == runs[runs.size() - 1])
            lag = pick % choice_values[k].size();
        end
        pick /= choice_values[k].size();
      end
      record_wrong(runs, 0, wrong, channels, compared);

      // Where nothing fits, the report uses the fewest wrong channels and,
      // among those, the stop lag of the last record that fitted
      if (best_wrong < 0 || wrong == 0 || channels < best_channels ||
          (channels == best_channels && lag == fitted_lag && best_lag != fitted_lag)) begin
        best = n;
        best_wrong = wrong;
        best_channels = channels;
        best_lag = lag;
      end
      if (wrong == 0)
        break;
    end

    pick = best;
    foreach (choice_run[k]) begin
      if (choice_first[k])
        choice_run[k].first = choice_values[k][pick % choice_values[k].size()];
      else
        choice_run[k].last = choice_values[k][pick % choice_values[k].size()];
      pick /= choice_values[k].size();
    end
    foreach (runs[r]) begin
      runs[r].first_early = -1;
      runs[r].last_low = runs[r].last;
    end
    record_wrong(runs, best_wrong > 0, wrong, channels, compared);
    if (wrong == 0 && best_lag >= 0)
      fitted_lag = best_lag;

    model.lb_frames(runs, 0, frames);
    last_cutoff = frames[RECORD - 1];
    last_resume = -1;
    for (int i = 1; i < RECORD; i++)
      if (frames[i - 1] >= 0 && frames[i] != frames[i - 1] + 1)
        last_resume = frames[i];
    last_stop = runs.size() > 0 ? runs[runs.size() - 1].last : -1;
    last_compared = compared;
    if (wrong > 0)
      return;
    readouts_checked++;
    $display("BENCH INFO look-back record stops after channel %0d of frame %0d, resumed at %0d, %0d details compared",
             last_stop % 16, last_stop / 16, last_resume, compared);
  endtask

  // ==========================================================================
  // Core side monitor and driver
  // ==========================================================================

  logic [31:0]  front_q[$];
  int           front_tick = 0;

  always @(posedge clk_core) begin
    cycle++;

    // Reset windows
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (core_checking) begin
      if (core_reset_edges > 2) begin
        if (s_in_ready !== 1'b0)
          fail("s_in_ready not low in core reset");
        if (evt_valid !== 1'b0)
          fail("evt_valid not low in core reset");
        if (trip !== 8'h00)
          fail("trip not zero in core reset");
      end

      if (rst_core_n && s_in_ready === 1'b1 && first_ready < 0)
        first_ready = cycle;
      if (rst_core_n && s_in_valid && s_in_ready) begin
        input_transfer(s_in_data);
        if (direct_offered) begin
          direct_sent.push_back(direct_q.pop_front());
          void'(direct_due.pop_front());
          direct_cycle.push_back(cycle);
        end
        else
          void'(source_q.pop_front());
      end
      else if (direct_offered) begin
        fail($sformatf("stimulus: word %h offered alone was not taken", direct_q[0]));
        void'(direct_q.pop_front());
        void'(direct_due.pop_front());
      end
      if (rst_core_n && s_in_ready && !s_in_valid) begin
        model.source_low();
        low_run++;
        if (low_run == 6)
          model.source_gap();
      end
      else
        low_run = 0;

      if (rst_core_n && evt_valid && evt_ready)
        event_word(evt_data);

      model.vote_step(cycle);
      for (int t = 0; t < 8; t++) begin
        if (trip[t] !== model.trip[t])
          trip_age[t]++;
        else
          trip_age[t] = 0;
        if (trip_age[t] == 40)
          fail($sformatf("trip[%0d] is %b, model %b since 40 cycles", t, trip[t], model.trip[t]));
        if (rst_core_n && trip[t] === 1'b1 && trip_prev[t] === 1'b0) begin
          trip_rise_cycle[t] = cycle;
          trip_rises++;
          model.lb_request();
          expect_readout();
        end
      end
      trip_prev = trip;
    end

    // Front end at one word per slot with a 32-word buffer
    if (paced && source_on) begin
      front_tick++;
      if (front_tick % 2 == 0) begin
        generate_next(front_q);
        while (front_q.size() > 0) begin
          if (source_q.size() < front_depth)
            source_q.push_back(front_q.pop_front());
          else begin
            void'(front_q.pop_front());
            front_lost++;
          end
        end
      end
    end
    else if (source_on) begin
      while (source_q.size() < 4)
        generate_next(source_q);
    end

    #(core_period / 5.0);
    ts_in = 48'(ts_base + cycle + 1);
    direct_offered = direct_due.size() > 0 && direct_due[0] == cycle + 1;
    if (direct_offered) begin
      s_in_valid = 1;
      s_in_data = direct_q[0];
    end
    else if (source_held)
      s_in_valid = 0;
    else begin
      if (pause_left > 0) begin
        pause_left--;
        s_in_valid = 0;
      end
      else begin
        s_in_valid = source_q.size() > 0 && rst_core_n;
        if (paced)
          s_in_valid = source_q.size() > 0;
      end
      s_in_data = source_q.size() > 0 ? source_q[0] : 32'h0;
    end
    evt_ready = !evt_stall && ($urandom_range(1, 100) <= evt_ready_pct);
  end

  // ==========================================================================
  // Link side monitor and driver
  // ==========================================================================

  always @(posedge clk_link) begin
    link_cycle++;
    if (!rst_link_n)
      link_reset_edges++;
    else
      link_reset_edges = 0;
    if (!rst_core_n)
      core_reset_link_edges++;
    else
      core_reset_link_edges = 0;

    if (link_checking) begin
      if (link_reset_edges > 2 || core_reset_link_edges > 2) begin
        if (lnk_rx_ready !== 1'b0)
          fail("lnk_rx_ready not low in reset");
        if (lnk_tx_valid !== 1'b0)
          fail("lnk_tx_valid not low in reset");
      end
      if (lnk_rx_valid && lnk_rx_ready === 1'b1) begin
        rx_words++;
        last_rx_cycle = cycle;
        last_rx_time = $realtime;
        rx_recent.push_back(int'(cycle));
        model.remote_word({lnk_rx_data[63:48], 48'(lnk_rx_data[47:0] - 48'(ts_base))}, cycle + REMOTE_ENTRY);
        void'(remote_q.pop_front());
      end
      if (lnk_tx_valid === 1'b1 && lnk_tx_ready) begin
        tx_words++;
        if (lnk_tx_data[63:60] != 4'h3)
          fail($sformatf("link word of type %h", lnk_tx_data[63:60]));
        else
          decision_word_in(lnk_tx_data, 1);
      end
    end
    while (rx_recent.size() > 0 && rx_recent[0] < cycle - 16)
      void'(rx_recent.pop_front());

    if (link_saturate && filler_mask != 0 && remote_q.size() == 0)
      remote_q.push_back(filler_word());

    #(link_period / 5.0);
    lnk_rx_valid = remote_q.size() > 0;
    lnk_rx_data = remote_q.size() > 0 ? remote_q[0] : 64'h0;
    lnk_tx_ready = $urandom_range(1, 100) <= tx_ready_pct;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_frame(int frame);
    while (gen_frame < frame)
      @(posedge clk_core);
  endtask

  // Words offered with the source held and the input buffer empty, so that
  // each is taken by the configuration block in the cycle of its transfer.
  // Offsets count cycles from the first word. Returns just after the edge
  // that takes the last word.
  task automatic direct_words(logic [31:0] words[$], int offsets[$]);
    longint first;
    source_held = 1;
    wait_cycles(1);
    first = cycle + 8;
    direct_sent.delete();
    direct_cycle.delete();
    foreach (words[i]) begin
      direct_q.push_back(words[i]);
      direct_due.push_back(first + offsets[i]);
    end
    do begin
      @(posedge clk_core);
      #(0.1);
    end while (direct_q.size() > 0);
    source_held = 0;
  endtask

  function automatic logic [7:0] trip_at(longint at);
    return trip_ring[int'(at % 1024)];
  endfunction

  // Match of the held pairs by cycle, for check_trip_register
  bit [7:0]  match_start;
  longint    match_from[$];
  bit [7:0]  match_value[$];

  // The trip port against the trip register rule in every cycle from first
  // to last, with the mask and clear words of the last direct_words call. A
  // mask write taken in cycle W blocks its set bits in W and loads the mask
  // register for W + 1, and a clear taken in C acts in C + 1.
  task automatic check_trip_register(longint first, longint last, bit [7:0] mask, string what);
    bit [7:0]  match;
    bit [7:0]  clear;
    bit [7:0]  block;
    bit [7:0]  written;
    bit [7:0]  expected;
    int        wrong;
    longint    offset;
    logic [31:0] word;
    wrong = 0;
    for (longint at = first; at < last; at++) begin
      match = match_start;
      foreach (match_from[i])
        if (match_from[i] <= at)
          match = match_value[i];
      block = mask;
      clear = 0;
      foreach (direct_sent[i]) begin
        word = direct_sent[i];
        if (direct_cycle[i] == at && word[31:30] == 2'b01 && word[29:16] == 14'h208) begin
          written = word[7:0];
          block = block | written;
          mask = written;
        end
        if (direct_cycle[i] == at - 1 && word[31:30] == 2'b10 && word[29:26] == 4'd1)
          clear = word[7:0];
      end
      expected = trip_register(trip_at(at), match, block, clear);
      if (trip_at(at + 1) !== expected) begin
        offset = at + 1 - direct_cycle[0];
        if (wrong < 4)
          fail($sformatf("%s: trip %b at W %s %0d, expected %b (trip %b, match %b, block %b, clear %b)",
                         what, trip_at(at + 1), offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, expected,
                         trip_at(at), match, block, clear));
        wrong++;
      end
    end
  endtask

  function automatic bit [7:0] model_matches();
    bit [7:0] held;
    for (int t = 0; t < 8; t++)
      held[t] = model.matching(t);
    return held;
  endfunction

  function automatic void clear_expectations();
    for (int key = 0; key < 16 * LEVELS; key++)
      model.events[key].delete();
    model.decisions.delete();
    foreach (stream_decisions[t]) begin
      stream_decisions[t].delete();
      link_decisions[t].delete();
    end
    readout_runs.delete();
    header_held = 0;
    readout_active = 0;
    foreach (status_seen[i])
      status_seen[i] = 0;
  endfunction

  // Core reset at an arbitrary time, held for length_ns
  task automatic core_reset(real length_ns);
    rst_core_n = 0;
    model.core_reset();
    clear_expectations();
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic link_reset(real length_ns);
    rst_link_n = 0;
    model.link_reset();
    remote_q.delete();
    #(length_ns);
    rst_link_n = 1;
  endtask

  // Power-on: both resets, from whatever state the simulator starts in
  task automatic power_on();
    #(0.3);
    rst_core_n = 0;
    rst_link_n = 0;
    #(20.0);
    core_checking = 1;
    link_checking = 1;
    model.core_reset();
    #(100.0);
    rst_link_n = 1;
    rst_core_n = 1;
    wait_cycles(4);
  endtask

  task automatic write_coefficients(int h[5], int g[5]);
    for (int j = 0; j < LEVELS; j++)
      for (int k = 0; k < 5; k++) begin
        send_config(write_word(16 * j + k, h[k]));
        send_config(write_word(16 * j + 8 + k, g[k]));
      end
  endtask

  task automatic write_thresholds(int value);
    for (int j = 0; j < LEVELS; j++)
      for (int c = 0; c < 16; c++)
        send_config(write_word('h100 + 16 * j + c, value));
  endtask

  int cdf_h[5] = '{9880, 4372, -1282, -276, 438};
  int cdf_g[5] = '{18270, -9687, -943, 1495, 0};

  task automatic configure_default(int threshold);
    write_coefficients(cdf_h, cdf_g);
    write_thresholds(threshold);
    send_config(write_word('h202, 64));
    send_config(command_word(0));
  endtask

  task automatic start_source();
    gen_channel = 0;
    source_on = 1;
  endtask

  // Steps on every terminal from first_frame, every period frames
  task automatic schedule_steps(int first_frame, int last_frame, int period, int spacing, int dv, int di);
    int sign[8];
    foreach (sign[t])
      sign[t] = 1;
    for (int f = first_frame; f < last_frame; f += period)
      for (int t = 0; t < 8; t++) begin
        add_step(f + t * spacing, t, sign[t] * dv, sign[t] * (($urandom_range(0, 1) == 1) ? di : -di),
                 $urandom_range(0, 99));
        sign[t] = -sign[t];
      end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic report_and_drain();
    send_config(command_word(4));
    wait_cycles(64);
    source_on = 0;
    evt_stall = 0;
    evt_ready_pct = 100;
    tx_ready_pct = 100;
    link_saturate = 0;
    wait_cycles(1500);
  endtask

  task automatic final_checks();
    int required_left;
    int dropped_lo;
    int dropped_hi;
    int received;

    // Counters the model predicts
    if (status_words == 0)
      fail("no status words");
    foreach (status_seen[i])
      if (!status_seen[i])
        fail($sformatf("no status word for counter %0d after report-status", i));
    if (status_value[0] != model.counter[0])
      fail($sformatf("counter 0 (fills) %0d, model %0d", status_value[0], model.counter[0]));
    if (status_value[1] != model.counter[1])
      fail($sformatf("counter 1 (repeats) %0d, model %0d", status_value[1], model.counter[1]));
    if (status_value[2] < model.counter[2] - discard_slack || status_value[2] > model.counter[2] + discard_slack)
      fail($sformatf("counter 2 (discards) %0d, model %0d", status_value[2], model.counter[2]));
    if (status_value[3] != model.counter[3])
      fail($sformatf("counter 3 (refused commits) %0d, model %0d", status_value[3], model.counter[3]));
    if (status_value[4] != model.counter[4])
      fail($sformatf("counter 4 (malformed) %0d, model %0d", status_value[4], model.counter[4]));
    if (status_value[5] != decisions_total - decisions_stream)
      fail($sformatf("counter 5 (decision drops) %0d, decisions %0d, on the stream %0d", status_value[5], decisions_total, decisions_stream));
    if (status_value[6] < model.counter[6] - replace_slack || status_value[6] > model.counter[6] + replace_slack)
      fail($sformatf("counter 6 (replaced) %0d, model %0d", status_value[6], model.counter[6]));
    if (status_value[7] > rx_drain_limit)
      fail($sformatf("counter 7 (link drain) %0d above %0d", status_value[7], rx_drain_limit));
    if (status_value[8] < decisions_total - decisions_link - tx_slack || status_value[8] > decisions_total - decisions_link)
      fail($sformatf("counter 8 (not sent) %0d, decisions %0d, on the link %0d", status_value[8], decisions_total, decisions_link));

    // With the link free and out of reset every decision goes out
    if (link_exact && (decisions_link != decisions_total || status_value[8] != 0))
      fail($sformatf("%0d of %0d decisions on a free link, counter 8 %0d", decisions_link, decisions_total, status_value[8]));

    // Events: every required one seen, or dropped and counted
    for (int j = 0; j < LEVELS; j++) begin
      required_left = 0;
      for (int c = 0; c < 16; c++)
        foreach (model.events[16 * j + c][i])
          if (model.events[16 * j + c][i].optional)
            events_optional_total[j]++;
          else
            required_left++;
      received = events_received[j] + events_optional_received[j];
      dropped_lo = events_skipped[j] + required_left;
      dropped_hi = dropped_lo + events_optional_total[j];
      if (status_value[9 + j] < dropped_lo || status_value[9 + j] > dropped_hi)
        fail($sformatf("counter %0d (level %0d drops) %0d, model %0d..%0d (received %0d)",
                       9 + j, j + 1, status_value[9 + j], dropped_lo, dropped_hi, received));
      if (!allow_drops && required_left > 0)
        fail($sformatf("level %0d: %0d predicted events never arrived", j + 1, required_left));
      $display("BENCH INFO level %0d events %0d received, %0d dropped", j + 1, received, status_value[9 + j]);
    end

    for (int t = 0; t < 8; t++) begin
      if (!allow_drops && stream_decisions[t].size() > 0)
        fail($sformatf("terminal %0d: %0d predicted decisions missing on the stream", t, stream_decisions[t].size()));
    end
    if (readout_runs.size() > 0 && !lenient_readout)
      fail($sformatf("%0d look-back read-outs never arrived", readout_runs.size()));
    $display("BENCH INFO decisions %0d, stream %0d, link %0d, read-outs %0d, rx %0d, tx %0d",
             decisions_total, decisions_stream, decisions_link, readouts, rx_words, tx_words);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  bit [7:0]  step_mask = 8'hff;
  int        commit_frame = 0;
  bit        hold_trip0 = 0;
  bit        bist_checking = 0;

  always @(posedge clk_core)
    if (rst_core_n && hold_trip0 && model.matching(0) && trip[0] !== 1'b1)
      fail("trip[0] fell although its match was still held");

  // Taken at the falling edge, away from the design's own edge
  always @(negedge clk_core)
    if (core_checking)
      trip_ring[int'(cycle % 1024)] = trip;

  always @(posedge clk_core)
    if (bist_checking && s_in_ready !== 1'b0)
      fail("s_in_ready high in bist mode");

  always @(posedge clk_link)
    if (bist_checking && lnk_rx_ready !== 1'b0)
      fail("lnk_rx_ready high in bist mode");

  task automatic steps_on(int first_frame, int last_frame, int period, int spacing, int dv, int di);
    int sign[8];
    foreach (sign[t])
      sign[t] = ($urandom_range(0, 1) == 1) ? 1 : -1;
    for (int f = first_frame; f < last_frame; f += period)
      for (int t = 0; t < 8; t++)
        if (step_mask[t]) begin
          add_step(f + t * spacing, t, sign[t] * dv, sign[t] * (($urandom_range(0, 1) == 1) ? di : -di),
                   $urandom_range(0, 99));
          sign[t] = -sign[t];
        end
  endtask

  // Stamp that a wave entering at frame will carry, give or take a few slots
  function automatic longint stamp_of_frame(int frame, int channel);
    return cycle + longint'(frame - gen_frame) * 32 + 2 * channel + 40;
  endfunction

  // A front split near 0, 50 or 100 percent gives two level-1 lobes of equal
  // size, and noise then picks the polarity, so phases stay clear of those.
  function automatic int front_phase();
    return ($urandom_range(0, 1) == 1) ? $urandom_range(15, 38) : $urandom_range(62, 85);
  endfunction

  // Model decision of a terminal whose window opened in a frame range
  function automatic model_decision predicted(int terminal, int first_frame, int last_frame);
    foreach (decision_log[i])
      if (decision_log[i].terminal == terminal && decision_log[i].opener.frame >= first_frame &&
          decision_log[i].opener.frame <= last_frame)
        return decision_log[i];
    return null;
  endfunction

  function automatic longint decision_stamp(model_decision decision);
    return decision.opener.stamp_known ? decision.opener.stamp : decision.opener.cycle + 2;
  endfunction

  // Stimulus checks fail the run when the model shows the case was not reached
  task automatic require_decision(int terminal, bit forward, int first_frame, int last_frame);
    model_decision decision;
    decision = predicted(terminal, first_frame, last_frame);
    if (decision == null)
      fail($sformatf("stimulus: model makes no decision for terminal %0d opened in frames %0d..%0d",
                     terminal, first_frame, last_frame));
    else if (decision.forward != forward)
      fail($sformatf("stimulus: model decides %s for terminal %0d at frame %0d",
                     decision.forward ? "forward" : "reverse", terminal, decision.opener.frame));
  endtask

  task automatic check_trip(int terminal, bit value, string what);
    if (model.trip[terminal] != value)
      fail($sformatf("stimulus: model trip[%0d] is %0b %s", terminal, model.trip[terminal], what));
    else if (trip[terminal] !== value)
      fail($sformatf("trip[%0d] is %b %s", terminal, trip[terminal], what));
  endtask

  task automatic wait_decision(int terminal, int first_frame, int last_frame);
    int waited;
    wait_frame(last_frame + 20);
    waited = 0;
    while (predicted(terminal, first_frame, last_frame) == null && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  task automatic wait_readouts(int count, string what);
    int waited;
    waited = 0;
    while (readouts < count && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (readouts_checked < count)
      fail($sformatf("look-back %s missing or wrong (%0d of %0d checked)", what, readouts_checked, count));
  endtask

  task automatic bring_up(int threshold);
    power_on();
    while (s_in_ready !== 1'b1)
      @(posedge clk_core);
    wait_cycles(6);
    configure_default(threshold);
    wait_cycles(300);
    commit_frame = gen_frame;
    start_source();
  endtask

  task automatic wait_ready_after_reset(string what);
    int waited;
    waited = 0;
    while (s_in_ready !== 1'b1 && waited < 12) begin
      @(posedge clk_core);
      waited++;
    end
    if (s_in_ready !== 1'b1)
      fail($sformatf("s_in_ready still low 12 cycles after %s", what));
    waited = 0;
    while (lnk_rx_ready !== 1'b1 && waited < 12) begin
      @(posedge clk_link);
      waited++;
    end
    if (lnk_rx_ready !== 1'b1)
      fail($sformatf("lnk_rx_ready still low 12 link cycles after %s", what));
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload and throughput
  // --------------------------------------------------------------------------

  // Feeder currents of a bus in steady state, summing to about zero
  int line_current[8] = '{900, -400, 1300, -700, 250, -1100, 600, -850};

  // Remote terminals that send forward words, none of them faulted here
  int remote_forward[4] = '{0, 2, 4, 7};

  task automatic mark_steady();
    wait_frame(SETTLE + 4);
    $display("FIGURE steady_ns %0.1f", $realtime);
  endtask

  task automatic run_workload();
    real slope;
    real worst;
    real denominator;
    int  remote_count;
    noise_amp = 3;
    for (int t = 0; t < 8; t++) begin
      base_level[2 * t] = 4800 + 6 * t;
      base_level[2 * t + 1] = line_current[t];
    end
    step_mask = 8'h00;
    bring_up(250);

    // Two faults above threshold and two disturbances below it
    add_step(540, 3, -2000, 1500, front_phase());
    add_step(690, 6, 150, -100, 40);
    add_step(800, 1, -120, 90, 60);
    add_step(880, 5, 2000, 1500, front_phase());
    window_first = 520;
    window_last = 1200;
    mark_steady();

    // Remote words every 2500 cycles, reverse or from an unfaulted terminal
    remote_count = 0;
    while (gen_frame < 1130) begin
      wait_cycles(2500);
      if (remote_count % 2 == 0)
        remote_q.push_back(decision_word(remote_forward[remote_count / 2 % 4], 1, cycle - 60));
      else
        remote_q.push_back(decision_word(remote_count % 8, 0, cycle - 60));
      remote_count++;
    end
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    require_decision(3, 1, 540, 550);
    require_decision(5, 0, 880, 890);
    check_trip(0, 0, "in steady state");
    report_and_drain();
    final_checks();
    if (trip !== 8'h00)
      fail($sformatf("trip %b in steady state", trip));
    foreach (decision_log[i])
      if (decision_log[i].terminal != 3 && decision_log[i].terminal != 5)
        fail($sformatf("stimulus: model decides on terminal %0d, which saw no fault", decision_log[i].terminal));

    // Sample rate from accepted words and elapsed cycles, a word offered in every cycle
    if (window_samples > 1)
      $display("FIGURE cycles_per_sample %0.3f", real'(window_last_cycle - window_first_cycle) / real'(window_samples - 1));
    else
      fail("no samples in the measured window");

    // Detail rate from the arrival cycle of each level's events against the
    // detail index, so a level that fell behind would show a slope above 2
    worst = 0.0;
    for (int j = 0; j < LEVELS; j++) begin
      denominator = fit_n[j] * fit_xx[j] - fit_x[j] * fit_x[j];
      if (fit_n[j] < 2.0 || fit_span[j] < 4000) begin
        fail($sformatf("level %0d: events too few (%0d) or too close (%0d details) to measure its detail rate",
                       j + 1, int'(fit_n[j]), fit_span[j]));
        continue;
      end
      slope = (fit_n[j] * fit_xy[j] - fit_x[j] * fit_y[j]) / denominator;
      $display("BENCH INFO level %0d: %0d events over %0d details, %0.4f cycles per detail", j + 1, int'(fit_n[j]),
               fit_span[j], slope);
      if (slope > worst)
        worst = slope;
    end
    $display("FIGURE cycles_per_detail %0.3f", worst);
  endtask

  // --------------------------------------------------------------------------
  // Power virus
  // --------------------------------------------------------------------------

  // Every Booth digit of these coefficients is +1 or -1, and g = -h, so
  // each partial product row is inverted between the lowpass and highpass
  // cycles of a slot. The gain at the square wave's frequency is 0.8 per
  // level, so no level saturates.
  int virus_h[5] = '{13107, 10923, 10923, -10923, -10923};
  int virus_g[5] = '{-13107, -10923, -10923, 10923, 10923};

  // Thresholds at 60% of each level's detail magnitude, so that the noise
  // makes maxima at every level
  int virus_threshold[LEVELS] = '{3900, 3100, 2500, 2100, 2000, 2200};

  task automatic run_virus();
    power_on();
    while (s_in_ready !== 1'b1)
      @(posedge clk_core);
    wait_cycles(6);
    write_coefficients(virus_h, virus_g);
    for (int j = 0; j < LEVELS; j++)
      for (int c = 0; c < 16; c++)
        send_config(write_word('h100 + 16 * j + c, virus_threshold[j]));
    send_config(write_word('h201, 1));
    send_config(write_word('h202, 0));
    send_config(write_word('h205, 127));
    send_config(write_word('h206, 128));
    send_config(command_word(0));
    wait_cycles(300);
    junk_bits = 1;
    square_amp = 8191;
    noise_amp = 64;
    allow_drops = 1;
    lenient_readout = 1;
    link_saturate = 1;
    link_exact = 0;

    // Decisions here enter voting in the cycles in which older ones expire,
    // and the specification fixes neither delay to the cycle, so a few
    // replacements may be counted either way.
    replace_slack = 8;
    start_source();
    steps_on(520, 800, 40, 3, 1500, 1500);
    window_first = SETTLE + 4;
    window_last = 790;
    mark_steady();

    // Matching remote words on every terminal, then clear and arm once the
    // filler words have replaced them, so that trips rise again
    shadow_churn = 1;
    trip_rises = 0;
    while (gen_frame < 790) begin
      for (int t = 0; t < 8; t++)
        remote_q.push_back(decision_word(t, 1, cycle - 60));
      wait_cycles(2700);
      send_config(command_word(1, 8'hff));
      send_config(command_word(2));
      send_config(command_word(4));
      wait_cycles(300);
    end
    shadow_churn = 0;
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    report_and_drain();
    final_checks();
    $display("BENCH INFO %0d trip rises, %0d read-outs, %0.3f cycles per sample", trip_rises, readouts_checked,
             real'(window_last_cycle - window_first_cycle) / real'(window_samples - 1));
    if (trip_rises < 16)
      fail($sformatf("stimulus: only %0d trip rises", trip_rises));
    if (readouts_checked < 1)
      fail("no look-back read-out checked");
  endtask

  // --------------------------------------------------------------------------
  // Configuration, commits and status
  // --------------------------------------------------------------------------

  task automatic run_config();
    int other_h[5] = '{8192, 4096, 0, 0, 0};
    int other_g[5] = '{8192, -4096, 0, 0, 0};
    model_decision decision;
    int malformed;
    power_on();
    while (s_in_ready !== 1'b1)
      @(posedge clk_core);
    wait_cycles(6);

    // Second packet and commit close behind the first
    configure_default(250);
    write_coefficients(other_h, other_g);
    send_config(command_word(0));

    // Malformed words
    send_config(write_word('h005, 1));
    send_config(write_word('h06d, 1));
    send_config(write_word('h300, 1));
    send_config(32'hC000_0000);
    send_config(command_word(9));
    send_config(write_word('h203, 2000));
    wait_cycles(300);
    start_source();

    // Local forward and a remote match on terminal 0, then a clear
    step_mask = 8'h01;
    add_step(530, 0, -2000, 1500, 30);
    step_mask = 8'hfe;
    steps_on(535, 620, 200, 4, 2000, 600);
    wait_decision(0, 530, 540);
    require_decision(0, 1, 530, 540);
    decision = predicted(0, 530, 540);
    if (decision != null)
      remote_q.push_back(decision_word(0, 1, decision_stamp(decision)));
    wait_frame(640);
    check_trip(0, 1, "on a local and remote forward pair");
    send_config(command_word(1, 8'h01));
    send_config(command_word(2));
    wait_frame(650);
    check_trip(0, 0, "after clear trips");

    // TRIP_MASK is a register and the address above it is unmapped
    malformed = model.counter[4];
    send_config(command_word(4));
    wait_cycles(150);
    if (status_value[4] != malformed)
      fail($sformatf("counter 4 (malformed) %0d before the write to 0x208, model %0d", status_value[4], malformed));
    send_config(write_word('h208, 'h5a00));
    send_config(command_word(4));
    wait_cycles(150);
    if (model.counter[4] != malformed || model.trip_mask != 8'h00)
      fail($sformatf("stimulus: model counts %0d malformed words and masks %b after a write to 0x208",
                     model.counter[4] - malformed, model.trip_mask));
    else if (status_value[4] != malformed)
      fail($sformatf("counter 4 (malformed) went from %0d to %0d on a write to 0x208", malformed, status_value[4]));
    send_config(write_word('h209, 'h0001));
    send_config(command_word(4));
    wait_cycles(150);
    if (model.counter[4] != malformed + 1)
      fail($sformatf("stimulus: model counts %0d malformed words after a write to 0x209", model.counter[4] - malformed));
    else if (status_value[4] != malformed + 1)
      fail($sformatf("counter 4 (malformed) went from %0d to %0d on a write to 0x209", malformed, status_value[4]));

    // New set lands while frame 701 is between levels, another 5 frames later
    inserts[701 * 16 + 3] = '{command_word(0)};
    wait_frame(706);
    write_coefficients(cdf_h, cdf_g);
    send_config(command_word(0));
    wait_frame(800);
    send_config(command_word(3));
    wait_readouts(2, "read-out around the commits");
    report_and_drain();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_reset_core();
    int lost_before;
    int discards_before;
    int fills_before;
    int frame_offset;
    int opened;
    int step_frame[2] = '{525, 549};
    int terminal[2] = '{0, 4};
    model_decision decision;
    bring_up(250);
    paced = 1;
    link_saturate = 1;
    tx_ready_pct = 70;
    lenient_readout = 1;
    rx_drain_limit = 64;
    tx_slack = 64;
    link_exact = 0;
    replace_slack = 1000;
    for (int k = 0; k < 10; k++) begin
      wait_cycles(240 + 3 * k);
      send_config(command_word(3));
      wait_cycles(12 + k);
      #(0.9 * k);
      discard_slack += 16;
      if (k < 9)
        core_reset(100.0);
      else begin
        // The last reset falls in the cycle that takes a mask write, and a
        // second mask write waits through it as the next word
        direct_words('{write_word('h208, 'hff)}, '{0});
        #(core_period / 2.0);
        source_q.push_front(write_word('h208, 'h0f));
        first_ready = -1;
        core_reset(100.0);
      end
      wait_ready_after_reset("core reset");
      wait_cycles(200);
      if (source_q.size() > 3)
        fail($sformatf("input backlog of %0d words 200 cycles after core reset %0d", source_q.size(), k));
    end
    if (model.trip_mask != 8'h0f)
      fail($sformatf("stimulus: model mask %b after the last core reset", model.trip_mask));
    else if (mask_write_cycle != first_ready)
      fail($sformatf("stimulus: mask write taken %0d cycles after s_in_ready rose", mask_write_cycle - first_ready));

    // Recovery: configure, settle, and no sample loss from here on
    configure_default(250);
    wait_cycles(200);
    commit_frame = gen_frame;
    lost_before = front_lost;
    discards_before = model.counter[2];
    fills_before = model.counter[0];
    step_mask = 8'hee;
    steps_on(commit_frame + 525, commit_frame + 600, 100, 6, 2000, 600);

    // Forward decisions and remote matches on the blocked terminal 0 and the
    // open terminal 4, with no filler words for either
    filler_mask = 8'hee;
    for (int i = 0; i < 2; i++)
      add_step(commit_frame + step_frame[i], terminal[i], -2000, 1500, front_phase());
    wait_frame(commit_frame + 20);
    frame_offset = gen_frame - model.frame;
    for (int i = 0; i < 2; i++) begin
      opened = commit_frame + step_frame[i] - 4 - frame_offset;
      wait_frame(commit_frame + step_frame[i] + 18);
      wait_decision(terminal[i], opened, opened + 18);
      require_decision(terminal[i], 1, opened, opened + 18);
      decision = predicted(terminal[i], opened, opened + 18);
      if (decision != null)
        remote_q.push_back(decision_word(terminal[i], 1, decision_stamp(decision)));
    end
    wait_frame(commit_frame + 580);
    if (!model.matching(0))
      fail("stimulus: model holds no match on terminal 0");
    check_trip(0, 0, "blocked by the mask written as the first word after the reset");
    check_trip(4, 1, "open beside a blocked terminal after the reset");
    wait_frame(commit_frame + 620);
    if (front_lost != lost_before || model.counter[2] != discards_before || model.counter[0] != fills_before)
      fail("samples lost after the drain that followed the last core reset");
    report_and_drain();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Link reset in mid-traffic, then both resets
  // --------------------------------------------------------------------------

  task automatic run_reset_link();
    longint stale_stamp;
    bring_up(250);
    link_saturate = 1;
    filler_mask = 8'hfd;
    lenient_readout = 1;
    link_exact = 0;
    step_mask = 8'hfd;
    steps_on(530, 700, 100, 9, 2000, 600);
    wait_frame(540);

    // Words that a broken drain would bring back into voting
    stale_stamp = stamp_of_frame(680, 2);
    link_saturate = 0;
    wait_cycles(20);
    for (int i = 0; i < 8; i++)
      remote_q.push_back(decision_word(1, 1, stale_stamp + 10 * i));
    remote_q.push_back(decision_word(1, 1, 64'd3000000000));
    remote_q.push_back(decision_word(1, 1, 64'd3000000100));
    wait_cycles(60);
    link_saturate = 1;

    for (int k = 0; k < 10; k++) begin
      wait_cycles(150 + 5 * k);
      #(0.9 * k);
      rx_drain_limit += 12;
      tx_slack += 8;
      replace_slack += 8;
      link_reset(100.0);
      wait_ready_after_reset("link reset");
    end
    add_step(680, 1, -2000, 600, 40);
    wait_frame(720);
    if (trip[1] !== 1'b0)
      fail("stale link words reached voting after a link reset");

    // Both resets together
    report_and_drain();
    final_checks();
    source_on = 1;
    link_saturate = 1;
    wait_cycles(100);
    #(2.3);
    rst_core_n = 0;
    rst_link_n = 0;
    model.core_reset();
    model.link_reset();
    clear_expectations();
    remote_q.delete();
    #(100.0);
    rst_core_n = 1;
    rst_link_n = 1;
    wait_ready_after_reset("both resets");
    wait_cycles(200);
    link_saturate = 0;
    source_on = 0;
    wait_cycles(100);

    // Both resets released in scan capture, with the link domain on clk_core
    test_mode = 1;
    rst_core_n = 0;
    rst_link_n = 0;
    model.core_reset();
    model.link_reset();
    clear_expectations();
    #(100.0);
    link_on_core = 1;
    rst_core_n = 1;
    rst_link_n = 1;
    wait_cycles(60);
    link_on_core = 0;
    if (link_port_changes == 0)
      fail("stimulus: no link port changed in test mode");
    test_mode = 0;
  endtask

  // In test mode the link domain runs on clk_core, so its outputs may change
  // only just after a rising edge of clk_core
  bit link_on_core = 0;
  int link_port_changes = 0;

  always @(negedge clk_core)
    if (link_on_core) begin
      logic ready_before;
      logic valid_before;
      ready_before = lnk_rx_ready;
      valid_before = lnk_tx_valid;
      #(core_period / 4.0);
      if (lnk_rx_ready !== ready_before || lnk_tx_valid !== valid_before)
        fail("link port changed after a falling edge of clk_core in test mode");
    end

  always @(lnk_rx_ready or lnk_tx_valid)
    if (link_on_core)
      link_port_changes++;

  // --------------------------------------------------------------------------
  // Link traffic with back-pressure
  // --------------------------------------------------------------------------

  task automatic run_link();
    bring_up(250);
    send_config(write_word('h204, 2000));
    tx_ready_pct = 50;
    evt_ready_pct = 60;
    allow_drops = 1;
    lenient_readout = 1;
    tx_slack = 0;
    link_exact = 0;

    // Filler words go only to terminals that have tripped, so that every
    // other terminal keeps its one remote decision held under saturation.
    filler_mask = 8'h00;
    link_saturate = 1;
    wait_frame(500);
    for (int t = 0; t < 8; t++)
      remote_q.push_back(decision_word(t, 1, stamp_of_frame(530 + 30 * t, 2 * t)));
    for (int t = 0; t < 8; t++)
      add_step(530 + 30 * t, t, -2000, 1500, front_phase());
    for (int t = 0; t < 8; t++) begin
      wait_frame(530 + 30 * t + 40);
      require_decision(t, 1, 530 + 30 * t, 540 + 30 * t);
      check_trip(t, 1, "with a saturated link");
      filler_mask[t] = 1;
    end
    wait_frame(800);
    report_and_drain();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Voting
  // --------------------------------------------------------------------------

  // Remote offsets of the edge cases and whether each matches at VOTE_WIN 100
  int edge_offset[8] = '{100, 101, -100, -101, -101, -100, 101, 100};
  bit edge_match[8]  = '{1, 0, 1, 0, 0, 1, 0, 1};
  bit      release_match[8];
  longint  alias_offset[4] = '{64'h100_0000, 64'h1_0000_0000, 64'h10_0000, 64'h80_0000};
  longint  release_entry[8];
  longint  replace_entry;
  longint  free_latency = -1;

  task automatic run_voting();
    model_decision decision;
    real     rx_time;
    real     latency;
    int      rx_before;
    int      waited;
    bring_up(250);
    send_config(write_word('h202, 32));
    send_config(write_word('h204, 8000));
    step_mask = 8'h00;
    lenient_readout = 1;

    // Forward on 0, forward then reverse on 1, three forwards on 2, forward on 3
    add_step(530, 0, -2000, 1500, 20);
    add_step(540, 1, -2000, 1500, 20);
    add_step(600, 1, 2000, 1500, 20);
    add_step(550, 2, -2000, 1500, 75);
    add_step(630, 2, 2000, -1500, 75);
    add_step(710, 2, -2000, 1500, 75);
    add_step(560, 3, 2000, -1500, 25);

    // Trip latency from the remote word
    wait_decision(0, 530, 540);
    require_decision(0, 1, 530, 540);
    wait_cycles(100);
    decision = predicted(0, 530, 540);
    rx_before = rx_words;
    remote_q.push_back(decision_word(0, 1, (decision != null) ? decision_stamp(decision) + 100 : stamp_of_frame(530, 0)));
    waited = 0;
    while (rx_words == rx_before && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    rx_time = last_rx_time;
    waited = 0;
    while (trip[0] !== 1'b1 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    latency = $realtime - rx_time;
    $display("BENCH INFO trip latency from lnk_rx transfer %0.2f ns", latency);
    check_trip(0, 1, "after the remote match");
    if (latency > 2.0 * link_period + 8.0 * core_period)
      fail($sformatf("trip %0.2f ns after the remote word, allowed %0.2f", latency, 2.0 * link_period + 8.0 * core_period));

    // Clear with the match still held
    wait_frame(600);
    if (!model.matching(0))
      fail("stimulus: model holds no match on terminal 0 at the clear");
    hold_trip0 = 1;
    send_config(command_word(1, 8'h01));
    wait_frame(620);
    hold_trip0 = 0;
    check_trip(0, 1, "after a clear with the match held");

    // Forward, reverse, late remote forward on terminal 1
    wait_frame(760);
    require_decision(1, 1, 540, 550);
    require_decision(1, 0, 600, 610);
    decision = predicted(1, 540, 550);
    if (decision != null)
      remote_q.push_back(decision_word(1, 1, decision_stamp(decision) + 300));

    // Replacement on terminal 2: the first decision is gone when its match arrives
    require_decision(2, 1, 550, 560);
    require_decision(2, 1, 630, 640);
    require_decision(2, 1, 710, 720);
    decision = predicted(2, 550, 560);
    if (decision != null)
      remote_q.push_back(decision_word(2, 1, decision_stamp(decision) - 300));
    wait_frame(790);
    check_trip(2, 0, "on a replaced local decision");
    decision = predicted(2, 710, 720);
    if (decision != null)
      remote_q.push_back(decision_word(2, 1, decision_stamp(decision) + 300));

    // Expiry on terminal 3
    require_decision(3, 1, 560, 570);
    decision = predicted(3, 560, 570);
    wait_frame(560 + 360);
    if (decision != null)
      remote_q.push_back(decision_word(3, 1, decision_stamp(decision) + 200));
    wait_frame(940);
    check_trip(3, 0, "on an expired decision");
    check_trip(1, 1, "on a late remote forward after a reverse");
    check_trip(2, 1, "on the match of the newer decision");

    // Clear after expiry
    send_config(command_word(1, 8'h02));
    wait_frame(946);
    check_trip(1, 0, "after clear trips");

    // Window edges: a difference of exactly VOTE_WIN matches, one more does not
    send_config(write_word('h203, 100));
    send_config(write_word('h204, 6000));
    send_config(command_word(1, 8'hff));
    for (int t = 0; t < 8; t++)
      add_step(960 + 12 * t, t, -2000, 1500, front_phase());
    wait_frame(1075);
    for (int t = 0; t < 8; t++) begin
      require_decision(t, 1, 960 + 12 * t, 970 + 12 * t);
      decision = predicted(t, 960 + 12 * t, 970 + 12 * t);
      if (decision != null)
        remote_q.push_back(decision_word(t, 1, decision_stamp(decision) + edge_offset[t]));
    end
    wait_frame(1082);
    for (int t = 0; t < 8; t++)
      check_trip(t, edge_match[t], $sformatf("with a remote stamp %0d from the local one", edge_offset[t]));
    voting_mask_cases();
    send_config(write_word('h204, 0));
    wait_cycles(40);
    send_config(command_word(1, 8'hff));

    // Release edge: the remote word is released just after or just before
    // the local decision enters, at VOTE_WIN + VOTE_LINK = 700
    send_config(write_word('h203, 700));
    for (int t = 0; t < 8; t++)
      add_step(1115 + 12 * t, t, -2000, 1500, front_phase());
    for (int t = 0; t < 8; t++) begin
      waited = 0;
      while (predicted(t, 1115 + 12 * t, 1125 + 12 * t) == null && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      decision = predicted(t, 1115 + 12 * t, 1125 + 12 * t);
      release_match[t] = 0;
      if (decision == null || !decision.forward) begin
        fail($sformatf("stimulus: model makes no forward decision for terminal %0d at frame %0d", t, 1115 + 12 * t));
        continue;
      end
      release_entry[t] = decision.close_cycle + LOCAL_ENTRY + 8 * model.dir_level;
      remote_q.push_back(decision_word(t, 1, release_stamp(release_entry[t] - VOTE_STAMP_DELAY - 700, release_match[t])));
    end
    wait_frame(1230);
    for (int t = 0; t < 8; t++) begin
      check_trip(t, release_match[t], "with the remote word released at the local entry");
      if (release_match[t]) begin
        $display("BENCH INFO terminal %0d trips %0d cycles after the nominal local entry", t, trip_rise_cycle[t] - release_entry[t]);
        if (free_latency < 0)
          free_latency = trip_rise_cycle[t] - release_entry[t];
      end
    end
    send_config(command_word(1, 8'hff));

    // Local replacement: a third forward decision takes local register 0
    // from the first and meets the remote one in register 1. Its trip must
    // follow the entry as late as one into a free register.
    send_config(write_word('h203, 2000));
    send_config(write_word('h204, 8000));
    for (int t = 0; t < 8; t++) begin
      add_step(1250 + 12 * t, t, 2000, -1500, front_phase());
      add_step(1330 + 12 * t, t, -2000, 1500, front_phase());
      add_step(1410 + 12 * t, t, 2000, -1500, front_phase());
    end
    wait_frame(1380);
    for (int t = 0; t < 8; t++) begin
      remote_q.push_back(decision_word(t, 1, stamp_of_frame(1410 + 12 * t, 2 * t) - 7500));
      remote_q.push_back(decision_word(t, 1, stamp_of_frame(1410 + 12 * t, 2 * t)));
    end
    wait_frame(1530);
    if (free_latency < 0)
      fail("stimulus: no release edge case tripped");
    for (int t = 0; t < 8; t++) begin
      require_decision(t, 1, 1250 + 12 * t, 1260 + 12 * t);
      require_decision(t, 1, 1330 + 12 * t, 1340 + 12 * t);
      require_decision(t, 1, 1410 + 12 * t, 1420 + 12 * t);
      decision = predicted(t, 1410 + 12 * t, 1420 + 12 * t);
      if (decision == null)
        continue;
      replace_entry = decision.close_cycle + LOCAL_ENTRY + 8 * model.dir_level;
      check_trip(t, 1, "on a decision that replaced a held one");
      if (trip_rise_cycle[t] - replace_entry != free_latency)
        fail($sformatf("trip[%0d] rises %0d cycles after a replacing local entry, %0d after one into a free register",
                       t, trip_rise_cycle[t] - replace_entry, free_latency));
    end
    send_config(write_word('h203, 700));
    send_config(write_word('h204, 0));
    wait_frame(1536);
    send_config(command_word(1, 8'hff));

    // Remote replacement: terminals 4 to 7 get three words, the newest two
    // held, while terminals 0 to 3 hold none, one, two and three words
    send_config(write_word('h203, 2000));
    send_config(write_word('h204, 8000));
    wait_frame(1540);
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < t; k++)
        remote_q.push_back(decision_word(t, 1, stamp_of_frame(1560, 0) + 20000 + 3000 * k));
    for (int t = 4; t < 8; t++) begin
      remote_q.push_back(decision_word(t, 1, stamp_of_frame(1560 + 12 * (t - 4), 2 * t) - 5000));
      remote_q.push_back(decision_word(t, 1, stamp_of_frame(1560 + 12 * (t - 4), 2 * t)));
      remote_q.push_back(decision_word(t, 1, stamp_of_frame(1560 + 12 * (t - 4), 2 * t) + 5000));
      add_step(1560 + 12 * (t - 4), t, -2000, 1500, front_phase());
    end
    wait_frame(1630);
    for (int t = 0; t < 8; t++)
      check_trip(t, t >= 4, "after remote replacement");

    // Stamps that differ only in bit 20, 23, 24 or 32 do not match
    for (int t = 0; t < 4; t++) begin
      remote_q.push_back(decision_word(t, 1, stamp_of_frame(1640 + 12 * t, 2 * t) + alias_offset[t]));
      add_step(1640 + 12 * t, t, -2000, 1500, front_phase());
    end
    wait_frame(1710);

    // Again after the local decision is held, so that the held stamp is the
    // one compared
    for (int t = 0; t < 4; t++) begin
      require_decision(t, 1, 1640 + 12 * t, 1650 + 12 * t);
      decision = predicted(t, 1640 + 12 * t, 1650 + 12 * t);
      if (decision != null)
        remote_q.push_back(decision_word(t, 1, decision_stamp(decision) + alias_offset[t]));
    end
    wait_frame(1716);
    for (int t = 0; t < 4; t++)
      check_trip(t, 0, $sformatf("with a remote stamp %0d away", alias_offset[t]));
    report_and_drain();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Trip mask on the held pairs of the window edge cases
  // --------------------------------------------------------------------------

  // At VOTE_WIN 100 terminals 0, 2, 5 and 7 hold a match, while 1, 3, 4 and 6
  // hold a pair 101 apart, which matches once VOTE_WIN is 101. VOTE_LINK 6000
  // keeps every pair held through these cases.
  task automatic voting_mask_cases();
    logic [31:0] words[$];
    int          offsets[$];
    longint      onset;
    longint      delay;
    int          same_cycle;
    int          rises;
    int          falls;
    bit [7:0]    mask;

    if (model_matches() != 8'ha5 || model.trip != 8'ha5)
      fail($sformatf("stimulus: model holds matches %b and trips %b before the mask cases", model_matches(), model.trip));
    match_start = 8'ha5;
    match_from.delete();
    match_value.delete();

    // Blocked and open terminals: 0 and 2 fall at W + 1 with their matches held
    direct_words('{write_word('h208, 'h05)}, '{0});
    wait_cycles(10);
    check_trip_register(direct_cycle[0] - 2, direct_cycle[0] + 8, 8'h00, "mask 05 over held matches");
    check_trip(0, 0, "blocked with its match held");
    check_trip(5, 1, "open beside blocked terminals");

    // Bit cleared while the pair still matches: the trip rises at W + 2
    direct_words('{write_word('h208, 'h00)}, '{0});
    wait_cycles(10);
    check_trip_register(direct_cycle[0] - 2, direct_cycle[0] + 8, 8'h05, "mask cleared over held matches");
    check_trip(2, 1, "after its mask bit was cleared with the match held");

    // Mask write k cycles after a VOTE_WIN write that lets 1, 3, 4 and 6
    // match. Terminal 1 stays open and shows the cycle of the match on the
    // port, and k sweeps the write across that cycle. A write taken in the
    // match's own cycle must leave no pulse.
    same_cycle = 0;
    delay = 0;
    for (int k = 1; k <= 5; k++) begin
      if (model_matches() != 8'ha5)
        fail($sformatf("stimulus: model holds matches %b before VOTE_WIN 101", model_matches()));
      direct_words('{write_word('h203, 101), write_word('h208, 'h58)}, '{0, k});
      if (model_matches() != 8'hff)
        fail($sformatf("stimulus: model holds matches %b at VOTE_WIN 101", model_matches()));
      wait_cycles(12);
      onset = -1;
      for (longint at = direct_cycle[0]; at < direct_cycle[1] + 10 && onset < 0; at++)
        if (trip_at(at + 1) & 8'h02)
          onset = at;
      if (onset < 0) begin
        fail("trip[1] did not rise on its match at VOTE_WIN 101");
        continue;
      end
      delay = onset - direct_cycle[0];
      if (onset == direct_cycle[1])
        same_cycle++;
      match_start = 8'ha5;
      match_from = '{onset};
      match_value = '{8'hff};
      check_trip_register(direct_cycle[0] - 1, direct_cycle[1] + 8, 8'h00,
                          $sformatf("mask write %0d cycles after VOTE_WIN 101", k));

      // VOTE_WIN back to 100, then clear terminal 1 and open the mask again
      direct_words('{write_word('h203, 100), command_word(1, 'h02), write_word('h208, 'h00)}, '{0, 6, 7});
      wait_cycles(10);
      match_start = 8'hff;
      match_from = '{direct_cycle[0] + delay};
      match_value = '{8'ha5};
      check_trip_register(direct_cycle[0] - 1, direct_cycle[2] + 8, 8'h58, "VOTE_WIN back to 100");
    end
    $display("BENCH INFO a VOTE_WIN write shows as a match %0d cycles later", delay);
    if (same_cycle == 0)
      fail("stimulus: no mask write was taken in the cycle of its terminal's match");
    match_from.delete();
    match_value.delete();

    // Trips without a match on 1, 3, 4 and 6
    direct_words('{write_word('h203, 101), write_word('h203, 100)}, '{0, 10});
    wait_cycles(10);
    if (model.trip != 8'hff || model_matches() != 8'ha5)
      fail($sformatf("stimulus: model holds trips %b and matches %b before the clear", model.trip, model_matches()));
    else if (trip !== 8'hff)
      fail($sformatf("trip %b after a match at VOTE_WIN 101 on every terminal", trip));

    // Clear directly followed by a mask write, both acting in W: blocked
    // terminals fall at W + 1 with or without a match, open ones keep a trip
    // only with a match
    match_start = 8'ha5;
    direct_words('{command_word(1, 'hff), write_word('h208, 'h0f)}, '{0, 1});
    wait_cycles(10);
    check_trip_register(direct_cycle[0] - 1, direct_cycle[1] + 8, 8'h00, "clear and mask 0f");
    if (model.trip != 8'ha0)
      fail($sformatf("stimulus: model trips %b after the clear and mask 0f", model.trip));
    else if (trip !== 8'ha0)
      fail($sformatf("trip %b after the clear and mask 0f", trip));

    // Random mask writes and clears one to three cycles apart, upper data
    // bits included, starting with every matching terminal blocked and
    // ending with all open
    words = '{write_word('h208, 'h00a5)};
    offsets = '{0};
    for (int i = 1; i < 15; i++) begin
      if ($urandom_range(0, 2) == 0)
        words.push_back(command_word(1, $urandom_range(0, 255)));
      else
        words.push_back(write_word('h208, $urandom_range(0, 65535)));
      offsets.push_back(offsets[i - 1] + $urandom_range(1, 3));
    end
    words.push_back(write_word('h208, 'hff00));
    offsets.push_back(offsets[14] + $urandom_range(1, 3));
    mask = model.trip_mask;
    direct_words(words, offsets);
    wait_cycles(10);
    check_trip_register(direct_cycle[0] - 1, direct_cycle[15] + 8, mask, "random mask writes and clears");
    rises = 0;
    falls = 0;
    for (longint at = direct_cycle[0]; at < direct_cycle[15] + 8; at++) begin
      rises += $countones(trip_at(at + 1) & ~trip_at(at));
      falls += $countones(trip_at(at) & ~trip_at(at + 1));
    end
    $display("BENCH INFO random mask writes and clears: %0d trip rises, %0d falls", rises, falls);
    if (model.trip != 8'ha5)
      fail($sformatf("stimulus: model trips %b after the random mask writes", model.trip));
  endtask

  // Remote stamp released 12 to 52 cycles after the local entry when bit 6
  // of the stamp is set, and as long before it when clear, so that a wrong
  // bit 6 moves the release across the entry.
  function automatic longint release_stamp(longint base, output bit match);
    longint stamp;
    for (int m = 12; m <= 52; m++) begin
      stamp = ts_base + base + m;
      if (stamp[6]) begin
        match = 1;
        return base + m;
      end
    end
    for (int m = -12; m >= -52; m--) begin
      stamp = ts_base + base + m;
      if (!stamp[6]) begin
        match = 0;
        return base + m;
      end
    end
    match = 1;
    return base + 32;
  endfunction

  // --------------------------------------------------------------------------
  // Event overflow
  // --------------------------------------------------------------------------

  task automatic run_overflow();
    int dropped;
    bring_up(150);
    allow_drops = 1;
    lenient_readout = 1;
    step_mask = 8'hfe;
    steps_on(520, 760, 40, 4, 2000, 600);
    step_mask = 8'h01;
    add_step(600, 0, -2000, 600, 40);
    wait_frame(500);
    while (gen_frame < 760) begin
      evt_stall = 1;
      wait_cycles(3000);
      evt_stall = 0;
      if (gen_frame >= 630 && remote_q.size() == 0 && trip[0] !== 1'b1)
        remote_q.push_back(decision_word(0, 1, stamp_of_frame(600, 0)));
      wait_cycles(300);
    end
    report_and_drain();
    final_checks();
    dropped = 0;
    for (int j = 0; j < LEVELS; j++)
      dropped += status_value[9 + j];
    if (dropped == 0)
      fail("no level queue overflowed");
  endtask

  // --------------------------------------------------------------------------
  // Look-back
  // --------------------------------------------------------------------------

  task automatic run_lookback();
    model_decision decision;
    bring_up(250);
    send_config(write_word('h206, 150));
    send_config(write_word('h204, 8000));
    step_mask = 8'h00;

    // Disturbance without a trip, then the real fault
    add_step(530, 2, 2000, -1500, 20);
    add_step(820, 5, -2000, 1500, 70);

    // Terminal 2 blocked, then matched after the re-arm. Its trip stays low,
    // so recording goes on and the read-out below holds the frames after it.
    wait_frame(600);
    send_config(write_word('h208, 'h04));
    wait_frame(691);
    require_decision(2, 1, 530, 540);
    decision = predicted(2, 530, 540);
    if (model.lb_state != twfd_ref::LB_ARMED)
      fail($sformatf("stimulus: look-back buffer %s, not armed, when terminal 2 meets its remote word", model.lb_state.name()));
    if (decision != null)
      remote_q.push_back(decision_word(2, 1, decision_stamp(decision)));
    wait_frame(697);
    if (!model.matching(2) || model.trip_mask != 8'h04 || model.lb_state != twfd_ref::LB_ARMED)
      fail($sformatf("stimulus: model holds match %0b, mask %b and look-back state %s on terminal 2",
                     model.matching(2), model.trip_mask, model.lb_state.name()));
    check_trip(2, 0, "blocked with its match held");
    if (readouts != 0 || readout_active)
      fail("look-back read-out on the match of a blocked terminal");

    // Read-out across the post-trigger stop and the re-arm
    wait_frame(700);
    send_config(command_word(3));
    wait_readouts(1, "read-out after the re-arm");
    if (last_resume < 0)
      fail("look-back record of frame 700 shows no stop and re-arm");
    send_config(command_word(2));

    // Trip after the post-trigger stop and before the re-arm
    wait_frame(940);
    require_decision(5, 1, 820, 830);
    decision = predicted(5, 820, 830);
    if (decision != null)
      remote_q.push_back(decision_word(5, 1, decision_stamp(decision)));
    wait_frame(950);
    check_trip(5, 1, "on the match of the fault");

    // Arm during the read-out, applied when it ends
    send_config(command_word(2));
    wait_readouts(2, "read-out after the trip");
    if (last_cutoff < 820 || last_cutoff - 127 > 820)
      fail($sformatf("record ending at frame %0d does not hold the wave front of frame 820", last_cutoff));
    wait_frame(1040);
    send_config(command_word(3));
    wait_readouts(3, "read-out after the deferred arm");
    if (last_resume < 0)
      fail("look-back record of frame 1040 shows no resume after the deferred arm");
    report_and_drain();
    final_checks();
    stops_in_frames();
  endtask

  // --------------------------------------------------------------------------
  // Look-back stops inside frames and arms at the end of a read-out
  // --------------------------------------------------------------------------

  // With g0 = 16384 and every other level-1 tap 0, each level-1 detail is the
  // sample of its channel four frames earlier. Samples step by case_step
  // from frame to frame, modulo 8000.
  int case_step = 64;
  int case_base = 0;

  function automatic logic [31:0] case_sample(int frame, int channel);
    return sample_word(channel, (case_step * frame + channel) % 8000);
  endfunction

  // Frames of the case into the source, with words after a given channel of
  // the last frame
  task automatic case_frames(int first, int last, int after_channel = -1, logic [31:0] words[$] = {});
    for (int f = first; f <= last; f++)
      for (int c = 0; c < 16; c++) begin
        source_q.push_back(case_sample(f, c));
        if (f == last && c == after_channel)
          foreach (words[i])
            source_q.push_back(words[i]);
      end
  endtask

  task automatic case_drain();
    while (source_q.size() > 0)
      @(posedge clk_core);
    wait_cycles(40);
  endtask

  task automatic case_start(int step);
    case_drain();
    core_reset(100.0);
    while (s_in_ready !== 1'b1)
      @(posedge clk_core);
    wait_cycles(4);
    source_q.push_back(write_word('h200, 0));
    source_q.push_back(write_word('h008, 16384));
    source_q.push_back(command_word(0));
    case_drain();
    case_step = step;
    case_base = model.frame + 1;
    frame_shown = case_base;
  endtask

  // Record number count, checked in full, with the case frames it ends at
  task automatic case_record(string what, int count);
    int waited;
    int errors_before;
    errors_before = errors;
    while (source_q.size() > 0)
      @(posedge clk_core);
    waited = 0;
    while (readouts < count && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (readouts < count) begin
      fail($sformatf("look-back %s missing", what));
      return;
    end
    if (last_compared != 16 * RECORD)
      fail($sformatf("stimulus: %s compares %0d of 2048 details", what, last_compared));
    $display("BENCH INFO %s: stop after channel %0d of frame %0d, channel 0 ends at %0d, resumed at %0d%s",
             what, last_stop % 16, last_stop / 16 - case_base, last_cutoff - case_base,
             last_resume < 0 ? -1 : last_resume - case_base, errors == errors_before ? "" : ", wrong");
  endtask

  task automatic stops_in_frames();
    int record_copy[16][130];
    int length;
    int offset;
    int target;
    int skew;
    int next_frame;
    int wanted;
    int points;
    int newest;
    bit covered[int];

    // Case A: read-out behind the last word of frame 199, arm, ten frames
    case_start(64);
    case_frames(0, 199, 15, '{command_word(3)});
    case_record("case A first record", readouts + 1);
    source_q.push_back(command_word(2));
    case_frames(200, 209, 15, '{command_word(3)});
    case_record("case A record after the arm", readouts + 1);

    // Case B: read-outs behind channel 8 of frame 198 and channel 5 of 199
    case_start(16);
    case_frames(0, 197);
    case_frames(198, 198, 8, '{command_word(3)});
    case_record("case B first record", readouts + 1);
    source_q.push_back(command_word(2));
    case_frames(199, 199, 5, '{command_word(3)});
    case_record("case B record after the arm", readouts + 1);

    // Arm swept over the end of a read-out, counted in transfer edges from
    // the record's last word. Every read-out here is commanded with the
    // source idle, so records end on whole frames and the length of a
    // read-out repeats for the same record.
    case_start(16);
    case_frames(0, 139);
    case_drain();
    wanted = readouts + 1;
    direct_words('{command_word(3)}, '{0});
    case_record("sweep calibration", wanted);
    length = int'(record_end_cycle - readout_cycle);
    record_copy = record;
    next_frame = 140;
    points = 0;
    skew = 0;
    target = -12;
    while (target <= 3 && points < 24) begin
      points++;

      // Stopped, so these frames are not recorded and the record repeats
      case_frames(next_frame, next_frame + 1);
      case_drain();
      wanted = readouts + 1;
      direct_words('{command_word(3), command_word(2)}, '{0, target + length + skew});
      case_record($sformatf("sweep point %0d", points), wanted);
      offset = int'(arm_cycle - record_end_cycle);
      covered[offset] = 1;
      skew += target - offset;
      if (record != record_copy)
        fail($sformatf("arm %0d cycles from the last word: the stopped buffer sent a changed record", offset));

      // Recording resumes at the end of the read-out that took the arm
      case_frames(next_frame + 2, next_frame + 3);
      case_drain();
      wanted = readouts + 1;
      direct_words('{command_word(3)}, '{0});
      case_record($sformatf("record after the arm %0d cycles from the last word", offset), wanted);
      void'(model.lb_detail(0, case_base + next_frame + 3, newest));
      if (record[0][RECORD - 1] != newest)
        fail($sformatf("arm %0d cycles from the last word: the next record ends with frame %0d's detail on channel 0, not frame %0d's",
                       offset, held_frame(0, record[0][RECORD - 1], case_base + next_frame + 3) - case_base, next_frame + 3));
      record_copy = record;
      length = int'(record_end_cycle - readout_cycle);
      next_frame += 4;
      while (covered.exists(target))
        target++;
    end
    for (int d = -12; d <= 3; d++)
      if (!covered.exists(d))
        fail($sformatf("stimulus: no arm %0d cycles from the last word of a read-out", d));

    // Mixed: stops inside frames at several channels, arms while samples
    // flow, and one arm behind a read-out command
    for (int k = 0; k < 4; k++) begin
      if (k == 3)
        case_frames(next_frame, next_frame + 2);
      else
        case_frames(next_frame, next_frame + 2, 3 + 4 * k, '{command_word(2)});
      if (k == 2)
        case_frames(next_frame + 3, next_frame + 4, 13 - 3 * k, '{command_word(3), command_word(2)});
      else
        case_frames(next_frame + 3, next_frame + 4, 13 - 3 * k, '{command_word(3)});
      case_record($sformatf("mixed record %0d", k), readouts + 1);
      next_frame += 5;
    end
    case_drain();
    frame_shown = 0;
  endtask

  // --------------------------------------------------------------------------
  // Lost, repeated and out-of-order channels
  // --------------------------------------------------------------------------

  task automatic run_channel();
    int fills_before;

    // Channel 0 sits at 3000 so that every fill of it has bit 11 set
    base_level[0] = 3000;
    bring_up(250);
    stamp_slack = 80;
    steps_on(525, 700, 60, 5, 2000, 600);
    anomaly[560 * 16 + 5] = 1;
    anomaly[570 * 16 + 15] = 1;
    anomaly[576 * 16 + 0] = 1;
    anomaly[580 * 16 + 7] = 2;
    anomaly[590 * 16 + 9] = 3;
    anomaly_channel[590 * 16 + 9] = 3;
    for (int f = 600; f < 616; f++)
      anomaly[f * 16 + 15] = 1;
    wait_frame(562);
    pause_left = 12;
    fills_before = model.counter[0];
    wait_frame(574);
    if (model.counter[0] - fills_before != 1)
      fail($sformatf("stimulus: model counts %0d fills for the lost channel 15", model.counter[0] - fills_before));
    if (status_value[0] != model.counter[0])
      fail($sformatf("counter 0 is %0d after a lost channel 15, model %0d", status_value[0], model.counter[0]));
    pause_left = 12;
    wait_frame(582);
    pause_left = 12;
    wait_frame(594);
    pause_left = 12;
    wait_frame(700);
    report_and_drain();
    final_checks();
  endtask

  // --------------------------------------------------------------------------
  // Direction over front phases and amplitude ratios
  // --------------------------------------------------------------------------

  task automatic run_direction();
    int dv;
    int di;
    int level_forward;
    int level_reverse;
    bring_up(200);
    send_config(write_word('h202, 32));
    noise_amp = 8;
    step_mask = 8'h00;
    for (int k = 0; k < 5; k++)
      for (int t = 0; t < 8; t++) begin
        dv = (k % 2 == 0) ? -4000 : 4000;
        di = ((k + t) % 3 == 0) ? 1000 : -1000;
        if (k % 2 == 1)
          di = -di;
        add_step(530 + 60 * k + 7 * t, t, dv, (t % 4 == 3) ? di * 3 : di, (k == 0 && t == 0) ? 70 : (13 * (8 * k + t)) % 100);
      end
    wait_frame(840);

    // Level 4 steers the unit
    send_config(write_word('h200, 4));
    for (int t = 0; t < 8; t++)
      add_step(850 + 4 * t, t, (t % 4 < 2) ? -4000 : 4000, (t % 2 == 0) ? 2000 : -2000, front_phase());
    wait_frame(1000);
    level_forward = 0;
    level_reverse = 0;
    foreach (decision_log[i])
      if (decision_log[i].opener.level == 4) begin
        if (decision_log[i].forward)
          level_forward++;
        else
          level_reverse++;
      end
    if (level_forward < 2 || level_reverse < 2)
      fail($sformatf("stimulus: model makes %0d forward and %0d reverse decisions at DIR_LEVEL 4", level_forward, level_reverse));

    // A level outside 1 to LEVELS selects none, so no decision is made
    send_config(write_word('h200, 7));
    for (int t = 0; t < 8; t++)
      add_step(1010 + 4 * t, t, -4000, 1500, front_phase());
    wait_frame(1060);
    send_config(write_word('h200, 0));
    for (int t = 0; t < 8; t++)
      add_step(1070 + 4 * t, t, 4000, 1500, front_phase());
    wait_frame(1120);
    foreach (decision_log[i])
      if (decision_log[i].opener.frame >= 1005)
        fail("stimulus: model decides with DIR_LEVEL outside 1 to LEVELS");
    pass_through_checks(1125);
    report_and_drain();
    final_checks();
    $display("BENCH INFO decisions where the first events alone disagree: %0d", first_event_differs);
    if (first_event_differs == 0)
      fail("no case in which the first events alone would decide wrongly");
  endtask

  // --------------------------------------------------------------------------
  // Pass-through filters: rounding, magnitude ties, DIR_LEVEL, commit
  // --------------------------------------------------------------------------

  // With h0 = 1 and g0 = 16383/16384 every level passes its input on, so a
  // one-sample pulse of x reaches the level-j detail 4 (2^j - 1) frames
  // later with a magnitude of exactly |x|.
  int pass_h[5] = '{16384, 0, 0, 0, 0};
  int pass_g[5] = '{16383, 0, 0, 0, 0};
  int double_g[5] = '{32767, 0, 0, 0, 0};

  // DIR_LEVEL periods after the magnitude ties, in frames after settling
  int dir_period_level[4] = '{3, 2, 5, 6};
  int dir_period_end[4]   = '{215, 265, 330, 440};

  // Direction cases by level, terminal and arrival at that level.
  // Terminals 0 and 3 (mod 4) decide forward, 1 and 2 reverse.
  int dir_case_level[10]    = '{3, 3, 3, 3, 2, 2, 5, 5, 6, 6};
  int dir_case_terminal[10] = '{4, 5, 6, 7, 0, 1, 2, 3, 6, 7};
  int dir_case_arrival[10]  = '{164, 168, 172, 176, 225, 229, 285, 289, 400, 404};

  function automatic int level_delay(int level);
    return 4 * ((1 << level) - 1);
  endfunction

  function automatic model_decision decision_at_level(int terminal, int level, int first_frame, int last_frame);
    foreach (decision_log[i])
      if (decision_log[i].terminal == terminal && decision_log[i].opener.level == level &&
          decision_log[i].opener.frame >= first_frame && decision_log[i].opener.frame <= last_frame)
        return decision_log[i];
    return null;
  endfunction

  task automatic pass_through_checks(int start);
    int settled;
    int commit;
    int channel;
    model_decision decision;

    // The line rests at zero, since a pass-through detail is the sample itself
    noise_amp = 0;
    foreach (dc_level[c]) begin
      dc_level[c] = 0;
      base_level[c] = 0;
    end
    write_coefficients(pass_h, pass_g);
    write_thresholds(500);
    send_config(write_word('h200, 1));
    send_config(write_word('h202, 8));
    send_config(command_word(0));
    settled = start + SETTLE + 12;
    commit = settled + 470;

    // Rounding ties, where D = 16383 x sits exactly on or one below half an LSB
    pulse[(settled + 5) * 16 + 9]  = -8192;
    pulse[(settled + 10) * 16 + 9] = -8191;
    pulse[(settled + 15) * 16 + 9] = 8191;

    // Magnitude ties at level 1: a later event replaces only a greater one.
    // Every terminal opens at 1000 and meets 1001 and then 1000 on its
    // voltage, then 1001 and 1000 on its current.
    for (int t = 0; t < 8; t++)
      for (int round = 0; round < 4; round++) begin
        channel = 2 * t + round / 2;
        pulse[(settled + 30 + 25 * round) * 16 + channel] = 1000;
        pulse[(settled + 32 + 25 * round) * 16 + (channel ^ 1)] = (round % 2 == 0) ? 700 : -700;
        pulse[(settled + 35 + 25 * round) * 16 + channel] = (round % 2 == 0) ? -1001 : -1000;
      end

    // Direction at levels 2, 3, 5 and 6. Each pulse pair reaches its level
    // while DIR_LEVEL selects it, and reaches the others while they are not
    // selected or on terminals whose case it leaves unchanged.
    for (int k = 0; k < 10; k++) begin
      channel = 2 * dir_case_terminal[k];
      pulse[(settled + dir_case_arrival[k] - level_delay(dir_case_level[k])) * 16 + channel] =
        (dir_case_terminal[k] % 2 == 0) ? -1500 : 1500;
      pulse[(settled + dir_case_arrival[k] + 1 - level_delay(dir_case_level[k])) * 16 + channel + 1] =
        (dir_case_terminal[k] % 4 < 2) ? 1000 : -1000;
    end

    // Commit behind channel 0 of a frame. At every level the detail of that
    // frame must still come from the old set, so the maximum one frame
    // earlier (4000 ahead of 3000) is an event, which the doubled set
    // would hide.
    for (int j = 2; j <= LEVELS; j++) begin
      pulse[(commit - 1 - level_delay(j)) * 16 + 9 + j] = 4000;
      pulse[(commit - level_delay(j)) * 16 + 9 + j] = 3000;
    end

    wait_frame(settled + 128);
    for (int t = 0; t < 8; t++)
      for (int round = 0; round < 4; round++) begin
        decision = decision_at_level(t, 1, settled + 30 + 25 * round, settled + 40 + 25 * round);
        if (decision == null || !decision.forward)
          fail($sformatf("stimulus: model makes no forward decision on terminal %0d in magnitude-tie round %0d", t, round));
      end
    for (int k = 0; k < 4; k++) begin
      send_config(write_word('h200, dir_period_level[k]));
      wait_frame(settled + dir_period_end[k]);
    end
    send_config(write_word('h200, 1));
    for (int k = 0; k < 10; k++) begin
      decision = decision_at_level(dir_case_terminal[k], dir_case_level[k], settled + dir_case_arrival[k] - 5,
                                   settled + dir_case_arrival[k] + 30);
      if (decision == null || decision.forward != (dir_case_terminal[k] % 4 == 0 || dir_case_terminal[k] % 4 == 3))
        fail($sformatf("stimulus: model makes no %s decision at DIR_LEVEL %0d on terminal %0d",
                       (dir_case_terminal[k] % 4 == 0 || dir_case_terminal[k] % 4 == 3) ? "forward" : "reverse",
                       dir_case_level[k], dir_case_terminal[k]));
    end

    wait_frame(commit - 20);
    write_coefficients(pass_h, double_g);
    inserts[commit * 16 + 1] = '{command_word(0)};
    wait_frame(commit + 20);
    for (int j = 2; j <= LEVELS; j++)
      if (model.event_total[j - 1] == 0)
        fail($sformatf("stimulus: model has no level-%0d events", j));
  endtask

  // --------------------------------------------------------------------------
  // Settling on a live line, then memory test
  // --------------------------------------------------------------------------

  task automatic run_settle_bist();
    int h[5] = '{23130, -21846, 21845, -13108, 13107};
    int g[5] = '{-27307, 21845, -10923, 9362, -4681};
    int frame_offset;
    model_decision decision;
    power_on();
    while (s_in_ready !== 1'b1)
      @(posedge clk_core);
    wait_cycles(6);
    write_coefficients(h, g);
    write_thresholds(30000);
    send_config(command_word(0));
    wait_cycles(300);
    paced = 1;
    noise_amp = 8191;
    start_source();
    wait_frame(70);

    // Live line: +4000 on voltages, -2000 on currents
    noise_amp = 4;
    for (int c = 0; c < 16; c++)
      base_level[c] = (c % 2 == 0) ? 4000 : -2000;
    send_config(write_word('h208, 'hff));
    wait_frame(80);
    if (model.trip_mask != 8'hff)
      fail($sformatf("stimulus: model mask %b before the core reset", model.trip_mask));
    discard_slack = 16;
    #(1.7);
    core_reset(100.0);
    wait_ready_after_reset("core reset");
    configure_default(200);
    wait_cycles(200);
    commit_frame = gen_frame;
    frame_offset = gen_frame - model.frame;
    step_mask = 8'h00;
    add_step(commit_frame + 530, 4, -2000, 1500, 20);
    wait_frame(commit_frame + 570);

    // Frames lost in the reset put the model's frame count behind the source's
    require_decision(4, 1, commit_frame + 526 - frame_offset, commit_frame + 544 - frame_offset);

    // The reset cleared the mask set before it
    decision = predicted(4, commit_frame + 526 - frame_offset, commit_frame + 544 - frame_offset);
    if (decision != null)
      remote_q.push_back(decision_word(4, 1, decision_stamp(decision)));
    wait_frame(commit_frame + 576);
    check_trip(4, 1, "on a match after a core reset cleared the mask");
    report_and_drain();
    final_checks();
    if (events_received[0] == 0)
      fail("no events after settling");

    // Memory test
    rst_core_n = 0;
    model.core_reset();
    clear_expectations();
    bist_mode = 1;
    #(100.0);
    rst_core_n = 1;
    wait_cycles(8);
    bist_checking = 1;
    link_saturate = 1;
    wait_cycles(10);

    memory_test(1);

    // A second start clears the first result
    memory_test(2);
    bist_checking = 0;
    link_saturate = 0;

    // Functional use again after a core reset
    bist_mode = 0;
    core_reset(100.0);
    wait_ready_after_reset("core reset after the memory test");
    configure_default(200);
    wait_cycles(200);
    commit_frame = gen_frame;
    start_source();
    wait_frame(commit_frame + 20);
    frame_offset = gen_frame - model.frame;
    add_step(commit_frame + 530, 4, -2000, 1500, 20);
    wait_frame(commit_frame + 570);
    require_decision(4, 1, commit_frame + 526 - frame_offset, commit_frame + 544 - frame_offset);
    report_and_drain();
    final_checks();
  endtask

  task automatic memory_test(int count);
    int waited;
    bist_start = 1;
    wait_cycles(4);
    bist_start = 0;
    if (count > 1) begin
      wait_cycles(16);
      if (bist_done !== 1'b0)
        fail("bist_done still high after a new start");
    end
    waited = 0;
    while (bist_done !== 1'b1 && waited < 200000) begin
      @(posedge clk_core);
      waited++;
    end
    $display("BENCH INFO memory test took %0d cycles", waited);
    if (bist_done !== 1'b1)
      fail("bist_done never rose");
    if (bist_fail !== 1'b0)
      fail("bist_fail set");
    wait_cycles(100);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b do not hold the result", bist_done, bist_fail));
    if (bist_words != count)
      fail($sformatf("%0d BIST result words after %0d tests", bist_words, count));
    else if (bist_word[16] !== 1'b1 || bist_word[15:0] !== 16'h0000)
      fail($sformatf("BIST result word %h", bist_word));
  endtask

  task automatic run_test();
    case (test)
      "workload":    run_workload();
      "virus":       run_virus();
      "config":      run_config();
      "reset_core":  run_reset_core();
      "reset_link":  run_reset_link();
      "link":        run_link();
      "voting":      run_voting();
      "overflow":    run_overflow();
      "lookback":    run_lookback();
      "channel":     run_channel();
      "direction":   run_direction();
      "settle_bist": run_settle_bist();
      default:       fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    #(0.5);
    run_test();
    finish_run();
  end

  // Watchdog
  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog after 2 ms in %s", test);
    $finish;
  end

endmodule

