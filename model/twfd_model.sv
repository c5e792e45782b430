// ============================================================================
// twfd_model.sv  Reference model of the fault detector
// ============================================================================

package twfd_model;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LEVELS     = 6;
  localparam int CHANNELS   = 16;
  localparam int TERMINALS  = 8;
  localparam int COUNTERS   = 9 + LEVELS;
  localparam int SETTLE     = 8 * ((1 << LEVELS) - 1) + 4;
  localparam int HIST       = 512;
  localparam int RECORD     = 128;
  localparam int D1_HIST    = 4096;
  localparam int LB_FLIGHT  = 8;

  // Nominal pipeline delays into the voting network, in core cycles
  localparam int LOCAL_ENTRY  = 10;
  localparam int REMOTE_ENTRY = 8;
  localparam int VOTE_STAMP_DELAY = 4;

  // ==========================================================================
  // Records
  // ==========================================================================

  class model_event;
    int      level;
    int      channel;
    int      frame;
    bit      polarity;
    int      magnitude;
    longint  cycle;
    bit      optional;
    bit      stamp_known;
    longint  stamp;
  endclass

  typedef model_event event_queue_t[$];

  class model_decision;
    int          terminal;
    bit          forward;
    int          close_frame;
    longint      close_cycle;
    model_event  opener;
    bit          first_rule;
  endclass

  class held_decision;
    longint stamp;
    longint entry;
  endclass

  // Recorded details as a run of stream positions (16 frame + channel). A
  // read-out or trip stop can fall on any of the details still in the level-1
  // pipeline, and an arm can meet a channel-0 detail in flight, so those ends
  // carry a range until a record pins them.
  class lookback_run;
    int first;
    int last;
    int first_early = -1;
    int last_low;
  endclass

  typedef lookback_run run_list_t[$];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int round14(longint sum);
    longint shifted;
    shifted = (sum + 8192) >>> 14;
    return sat16(shifted);
  endfunction

  function automatic int magnitude16(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Next value of the trip register from the match, block and clear of a cycle
  function automatic bit [7:0] trip_register(bit [7:0] trip, bit [7:0] match, bit [7:0] block, bit [7:0] clear);
    return ~block & (match | (trip & ~clear));
  endfunction

  function automatic int sext14(int raw);
    int value;
    value = raw & 16'h3fff;
    if (value >= 8192)
      value = value - 16384;
    return value;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class twfd_ref;

    // Configuration
    int  shadow_h[LEVELS][5];
    int  shadow_g[LEVELS][5];
    int  pending_h[LEVELS][5];
    int  pending_g[LEVELS][5];
    int  active_h[LEVELS][5];
    int  active_g[LEVELS][5];
    int  threshold[LEVELS][CHANNELS];
    int  dir_level;
    int  dir_window;
    int  dir_hold;
    int  vote_win;
    int  vote_link;
    int  lb_post;
    int  lb_rearm;
    int  evt_enable;
    bit [7:0] trip_mask;

    // Commit
    bit      commit_waiting;
    bit      commit_in_flight;
    longint  commit_mark_cycle;
    int      commit_count;
    int      commit_mark_frame;
    bit      ambiguous;
    string   ambiguity;

    // Parser
    typedef enum {DRAIN_BACKLOG, WAIT_CHANNEL0, RUN, DISCARD} parse_state_t;
    parse_state_t parse_state;
    int      expected;
    int      last_taken;
    int      lateness;
    int      discard_left;
    int      last_sample[CHANNELS];
    int      frame;
    int      settle_start;
    longint  sample_cycle;
    int      samples_taken;
    int      fills;
    int      stamp_slack;

    // Filter bank
    int  history[LEVELS][CHANNELS][HIST];
    bit  history_known[LEVELS][CHANNELS][HIST];
    int  detail_prev1[LEVELS][CHANNELS];
    int  detail_prev2[LEVELS][CHANNELS];
    bit  known_prev1[LEVELS][CHANNELS];
    bit  known_prev2[LEVELS][CHANNELS];

    // Level-1 details, by frame
    int  detail1[CHANNELS][D1_HIST];
    bit  detail1_known[CHANNELS][D1_HIST];
    int  detail1_frame[CHANNELS][D1_HIST];

    // Outputs
    // Keyed by 16 (level - 1) + channel: fixed arrays of queues this size
    // lose entries in some simulators
    event_queue_t   events[int];
    model_decision  decisions[$];
    int             event_total[LEVELS];
    int             counter[COUNTERS];

    // Direction
    bit          window_open[TERMINALS];
    int          window_frame[TERMINALS];
    int          hold_until[TERMINALS];
    model_event  opener[TERMINALS];
    bit          have_voltage[TERMINALS];
    bit          have_current[TERMINALS];
    int          best_voltage[TERMINALS];
    int          best_current[TERMINALS];
    bit          pol_voltage[TERMINALS];
    bit          pol_current[TERMINALS];
    bit          first_voltage[TERMINALS];
    bit          first_current[TERMINALS];

    // Voting
    model_decision  local_pending[$];
    longint         remote_pending_stamp[$];
    int             remote_pending_terminal[$];
    longint         remote_pending_entry[$];
    held_decision   local_held[TERMINALS][$];
    held_decision   remote_held[TERMINALS][$];
    bit [7:0]       trip;
    bit [7:0]       trip_block;

    // Look-back
    typedef enum {LB_ARMED, LB_POST, LB_WAIT, LB_STOPPED} lb_state_t;
    lb_state_t  lb_state;
    int         lb_trigger_frame;
    bit         lb_arm_pending;
    bit         lb_reading;
    bit         lb_sent;
    int         lb_position;
    lookback_run lb_runs[$];
    run_list_t  lb_record;

    function new();
      for (int key = 0; key < 16 * LEVELS; key++)
        events[key] = {};
      power_up();
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void power_up();
      foreach (history_known[j, c, i])
        history_known[j][c][i] = 0;
      foreach (detail1_known[c, i])
        detail1_known[c][i] = 0;
      frame = -1;
      sample_cycle = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (shadow_h[j, k]) begin
        shadow_h[j][k]  = 0;
        shadow_g[j][k]  = 0;
        pending_h[j][k] = 0;
        pending_g[j][k] = 0;
        active_h[j][k]  = 0;
        active_g[j][k]  = 0;
      end
      foreach (threshold[j, c])
        threshold[j][c] = 16'hffff;
      dir_level  = 1;
      dir_window = 16;
      dir_hold   = 256;
      vote_win   = 2000;
      vote_link  = 0;
      lb_post    = 96;
      lb_rearm   = 1024;
      evt_enable = (1 << LEVELS) - 1;
      trip_mask  = 0;
      trip_block = 0;
      commit_waiting   = 0;
      commit_in_flight = 0;
      parse_state = DRAIN_BACKLOG;
      expected    = 0;
      last_taken  = -1;
      lateness    = 0;
      discard_left = 0;
      foreach (last_sample[c])
        last_sample[c] = 0;
      settle_start = frame + 1;
      foreach (history_known[j, c, i])
        history_known[j][c][i] = 0;
      foreach (known_prev1[j, c]) begin
        known_prev1[j][c] = 0;
        known_prev2[j][c] = 0;
      end
      foreach (counter[i])
        counter[i] = 0;
      foreach (window_open[t]) begin
        window_open[t] = 0;
        hold_until[t]  = -1;
      end
      local_pending.delete();
      remote_pending_stamp.delete();
      remote_pending_terminal.delete();
      remote_pending_entry.delete();
      foreach (local_held[t]) begin
        local_held[t].delete();
        remote_held[t].delete();
      end
      trip = 0;
      lb_state = LB_ARMED;
      lb_arm_pending = 0;
      lb_reading = 0;
      lb_position = 16 * frame + 15;
      lb_runs.delete();
      lb_record.delete();
      lb_start(0);
    endfunction

    // Words waiting in the link receive FIFO are lost, and voting sees none
    function void link_reset();
      remote_pending_stamp.delete();
      remote_pending_terminal.delete();
      remote_pending_entry.delete();
    endfunction

    function void count(int index, int amount = 1);
      counter[index] = counter[index] + amount;
      if (counter[index] > 16'hffff)
        counter[index] = 16'hffff;
    endfunction

    // ------------------------------------------------------------------------
    // Input words, in the order of their transfer
    // ------------------------------------------------------------------------

    function void input_word(logic [31:0] word, longint cycle);
      case (word[31:30])
        2'b00: sample_word(int'(word[29:26]), int'(word[13:0]), cycle);
        2'b01: register_write(int'(word[29:16]), int'(word[15:0]));
        2'b10: command(int'(word[29:26]), int'(word[15:0]), cycle);
        default: count(4);
      endcase
    endfunction

    // A cycle with s_in_valid low ends the backlog after a reset
    function void source_low();
      if (parse_state == DRAIN_BACKLOG)
        parse_state = WAIT_CHANNEL0;
    endfunction

    // A gap of several cycles leaves a slot with no sample word waiting
    function void source_gap();
      lateness = 0;
    endfunction

    function void register_write(int address, int data);
      int j;
      int k;
      if (address < 16 * LEVELS) begin
        j = address / 16;
        k = address % 16;
        if (k < 5)
          shadow_h[j][k] = sext16(data);
        else if (k >= 8 && k < 13)
          shadow_g[j][k - 8] = sext16(data);
        else
          count(4);
      end
      else if (address >= 'h100 && address < 'h100 + 16 * LEVELS) begin
        threshold[(address - 'h100) / 16][(address - 'h100) % 16] = data;
      end
      else begin
        case (address)
          'h200: dir_level  = data;
          'h201: dir_window = data;
          'h202: dir_hold   = data;
          'h203: vote_win   = data;
          'h204: vote_link  = data;
          'h205: lb_post    = data;
          'h206: lb_rearm   = data;
          'h207: evt_enable = data;
          'h208: begin
            trip_mask  = data[7:0];
            trip_block = trip_block | trip_mask;
          end
          default: count(4);
        endcase
      end
    endfunction

    function int sext16(int data);
      return (data >= 32768) ? data - 65536 : data;
    endfunction

    function void command(int code, int argument, longint cycle);
      case (code)
        0: commit(cycle);
        1: clear_trips(argument[7:0]);
        2: lb_arm();
        3: lb_request();
        4: ;
        default: count(4);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------

    function void commit(longint cycle);
      retire_commit(cycle);
      if (commit_in_flight) begin
        if (commit_waiting) begin
          count(3);
          return;
        end
        if (cycle - commit_mark_cycle < 64) begin
          ambiguous = 1;
          ambiguity = $sformatf("commit %0d cycles after the marked sample", cycle - commit_mark_cycle);
        end
      end
      pending_h = shadow_h;
      pending_g = shadow_g;
      commit_in_flight = 1;
      commit_waiting = 1;
    endfunction

    function void apply_commit(longint cycle);
      active_h = pending_h;
      active_g = pending_g;
      commit_waiting = 0;
      commit_mark_cycle = cycle;
      commit_mark_frame = frame;
      commit_count++;
      settle_start = frame;
    endfunction

    // Once the marked sample has passed the last level the commit is done
    function void retire_commit(longint cycle);
      if (commit_in_flight && !commit_waiting && cycle - commit_mark_cycle >= 64)
        commit_in_flight = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    function void sample_word(int channel, int raw, longint cycle);
      retire_commit(cycle);
      case (parse_state)
        DRAIN_BACKLOG: begin
          count(2);
          return;
        end
        WAIT_CHANNEL0: begin
          if (channel != 0) begin
            count(2);
            return;
          end
          parse_state = RUN;
          expected = 0;
        end
        DISCARD: begin
          count(2);
          discard_left--;
          if (discard_left == 0) begin
            lateness = lateness - 8;
            if (lateness >= 8)
              discard_left = 16;
            else
              parse_state = RUN;
          end
          return;
        end
        default: ;
      endcase

      if (channel == last_taken) begin
        count(1);
        return;
      end

      // Fill every channel from the expected one up to the word's
      while (channel != expected) begin
        count(0);
        fills++;
        lateness++;
        take(expected, last_sample[expected], cycle, 1);
      end

      // A word at a frame boundary goes once the lateness has reached 16
      if (expected == 0 && lateness >= 16) begin
        parse_state = DISCARD;
        discard_left = 15;
        count(2);
        return;
      end

      take(channel, sext14(raw), cycle, 0);
      last_taken = channel;
    endfunction

    function void take(int channel, int value, longint cycle, bit filled);
      if (channel == 0) begin
        frame++;
        if (commit_waiting)
          apply_commit(cycle);
      end
      last_sample[channel] = value;
      sample_cycle = cycle;
      samples_taken++;
      filter(channel, value, cycle);
      lb_position = 16 * frame + channel;
      expected = (channel + 1) % CHANNELS;
      if (channel == CHANNELS - 1)
        end_of_frame(cycle);
      if (expected == 0 && lateness >= 16 && parse_state == RUN) begin
        parse_state = DISCARD;
        discard_left = 16;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Filter bank and detectors
    // ------------------------------------------------------------------------

    function void filter(int channel, int value, longint cycle);
      int      x;
      bit      x_known;
      int      step;
      longint  pair[5];
      bit      all_known;
      longint  low;
      longint  high;
      int      approx;
      int      detail;
      x = value;
      x_known = 1;
      for (int j = 0; j < LEVELS; j++) begin
        step = 1 << j;
        history[j][channel][frame % HIST] = x;
        history_known[j][channel][frame % HIST] = x_known;
        all_known = 1;
        for (int m = 0; m <= 8; m++)
          if (!history_known[j][channel][(frame - m * step + HIST) % HIST])
            all_known = 0;
        pair[0] = tap(j, channel, 4, step);
        for (int k = 1; k <= 4; k++)
          pair[k] = tap(j, channel, 4 - k, step) + tap(j, channel, 4 + k, step);
        low = 0;
        high = 0;
        for (int k = 0; k <= 4; k++) begin
          low  = low  + pair[k] * active_h[j][k];
          high = high + pair[k] * active_g[j][k];
        end
        approx = round14(low);
        detail = round14(high);
        if (j == 0) begin
          detail1[channel][frame % D1_HIST] = detail;
          detail1_known[channel][frame % D1_HIST] = all_known;
          detail1_frame[channel][frame % D1_HIST] = frame;
        end
        detect(j, channel, detail, all_known, cycle);
        x = approx;
        x_known = all_known;
      end
    endfunction

    function longint tap(int j, int channel, int m, int step);
      return longint'(history[j][channel][(frame - m * step + HIST) % HIST]);
    endfunction

    function void detect(int j, int channel, int detail, bit known, longint cycle);
      int  m0;
      int  m1;
      int  m2;
      int  age;
      model_event event_item;
      m0 = magnitude16(detail);
      m1 = magnitude16(detail_prev1[j][channel]);
      m2 = magnitude16(detail_prev2[j][channel]);
      // The flag of the completing sample decides, at every level
      age = frame - settle_start;
      if (known && known_prev1[j][channel] && known_prev2[j][channel] &&
          m1 >= m2 && m1 > m0 && m1 > threshold[j][channel] && age >= SETTLE) begin
        event_item = new();
        event_item.level     = j + 1;
        event_item.channel   = channel;
        event_item.frame     = frame;
        event_item.polarity  = detail_prev1[j][channel] < 0;
        event_item.magnitude = m1;
        event_item.cycle     = cycle;
        event_item.optional  = 0;
        if (evt_enable[j]) begin
          events[16 * j + channel].push_back(event_item);
          event_total[j]++;
        end
        direction_event(event_item);
        if (j == 0)
          lb_event();
      end
      detail_prev2[j][channel] = detail_prev1[j][channel];
      known_prev2[j][channel]  = known_prev1[j][channel];
      detail_prev1[j][channel] = detail;
      known_prev1[j][channel]  = known;
    endfunction

    // ------------------------------------------------------------------------
    // Direction
    // ------------------------------------------------------------------------

    function void direction_event(model_event item);
      int t;
      if (item.level != dir_level)
        return;
      t = item.channel / 2;
      if (!window_open[t]) begin
        if (item.frame <= hold_until[t])
          return;
        window_open[t]  = 1;
        window_frame[t] = item.frame;
        opener[t]       = item;
        have_voltage[t] = 0;
        have_current[t] = 0;
      end
      if (item.channel % 2 == 0) begin
        if (!have_voltage[t])
          first_voltage[t] = item.polarity;
        if (!have_voltage[t] || item.magnitude > best_voltage[t]) begin
          have_voltage[t] = 1;
          best_voltage[t] = item.magnitude;
          pol_voltage[t]  = item.polarity;
        end
      end
      else begin
        if (!have_current[t])
          first_current[t] = item.polarity;
        if (!have_current[t] || item.magnitude > best_current[t]) begin
          have_current[t] = 1;
          best_current[t] = item.magnitude;
          pol_current[t]  = item.polarity;
        end
      end
    endfunction

    function void end_of_frame(longint cycle);
      model_decision decision;
      for (int t = 0; t < TERMINALS; t++) begin
        if (window_open[t] && frame >= window_frame[t] + dir_window) begin
          window_open[t] = 0;
          if (have_voltage[t] && have_current[t]) begin
            decision = new();
            decision.terminal    = t;
            decision.forward     = pol_voltage[t] != pol_current[t];
            decision.close_frame = frame;
            decision.close_cycle = cycle;
            decision.opener      = opener[t];
            decision.first_rule  = first_voltage[t] != first_current[t];
            decisions.push_back(decision);
            local_pending.push_back(decision);
            hold_until[t] = frame + dir_hold;
          end
        end
      end
      lb_frame();
    endfunction

    // ------------------------------------------------------------------------
    // Voting, stepped once per core cycle
    // ------------------------------------------------------------------------

    function void remote_word(logic [63:0] word, longint entry);
      if (word[63:60] != 4'h3) begin
        count(4);
        return;
      end
      if (!word[56])
        return;
      remote_pending_terminal.push_back(int'(word[59:57]));
      remote_pending_stamp.push_back(longint'(word[47:0]));
      remote_pending_entry.push_back(entry);
    endfunction

    function void hold(ref held_decision side[$], longint stamp, longint now);
      held_decision item;
      item = new();
      item.stamp = stamp;
      item.entry = now;
      if (side.size() == 2) begin
        void'(side.pop_front());
        count(6);
      end
      side.push_back(item);
    endfunction

    function void vote_step(longint now);
      longint  stamp_now;
      longint  limit;
      longint  stamp;
      model_decision decision;
      bit [7:0] match;
      stamp_now = now - VOTE_STAMP_DELAY;
      limit = vote_win + vote_link;

      // Releases
      for (int t = 0; t < TERMINALS; t++) begin
        for (int i = local_held[t].size() - 1; i >= 0; i--)
          if (stamp_now - local_held[t][i].stamp > limit)
            local_held[t].delete(i);
        for (int i = remote_held[t].size() - 1; i >= 0; i--)
          if (stamp_now - remote_held[t][i].stamp > limit)
            remote_held[t].delete(i);
      end

      // Entries
      while (local_pending.size() > 0 && local_pending[0].close_cycle + LOCAL_ENTRY + 8 * dir_level <= now) begin
        decision = local_pending.pop_front();
        stamp = decision.opener.stamp_known ? decision.opener.stamp : decision.opener.cycle + 2;
        if (decision.forward && stamp_now - stamp <= limit)
          hold(local_held[decision.terminal], stamp, now);
      end
      while (remote_pending_entry.size() > 0 && remote_pending_entry[0] <= now) begin
        stamp = remote_pending_stamp.pop_front();
        void'(remote_pending_entry.pop_front());
        hold(remote_held[remote_pending_terminal.pop_front()], stamp, now);
      end

      // Comparators and trip register
      for (int t = 0; t < TERMINALS; t++)
        match[t] = matching(t);
      trip = trip_register(trip, match, trip_block, 8'h00);

      // A mask write blocks its set bits in its own step, and the register
      // alone from the next step on
      trip_block = trip_mask;
    endfunction

    // Held matches win over a clear in the same cycle
    function void clear_trips(bit [7:0] mask);
      trip = trip & ~mask;
    endfunction

    function bit matching(int t);
      foreach (local_held[t][l])
        foreach (remote_held[t][r])
          if (local_held[t][l].stamp - remote_held[t][r].stamp <= vote_win &&
              remote_held[t][r].stamp - local_held[t][l].stamp <= vote_win)
            return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Look-back
    // ------------------------------------------------------------------------

    function void lb_event();
      if (lb_state == LB_ARMED) begin
        lb_state = LB_POST;
        lb_trigger_frame = frame;
      end
    endfunction

    function bit lb_recording();
      return lb_runs.size() > 0 && lb_runs[$].last < 0;
    endfunction

    // Recording starts with the next channel-0 detail. An arm taken while
    // the current frame's channel-0 detail may still be in the pipeline can
    // start with that frame instead.
    function void lb_start(bit early_possible);
      lookback_run run;
      run = new();
      run.first = 16 * (frame + 1);
      if (early_possible && frame >= 0 && lb_position - 16 * frame < LB_FLIGHT)
        run.first_early = 16 * frame;
      run.last = -1;
      lb_runs.push_back(run);
      lb_prune();
    endfunction

    function void lb_stop(bit in_flight);
      if (!lb_recording())
        return;
      lb_runs[$].last = lb_position;
      lb_runs[$].last_low = in_flight ? lb_position - LB_FLIGHT : lb_position;
    endfunction

    // Older runs go once the newer ones hold 128 details of every channel
    function void lb_prune();
      int span;
      span = 0;
      for (int r = lb_runs.size() - 1; r >= 1; r--) begin
        if (lb_runs[r].last >= 0)
          span += (lb_runs[r].last_low - lb_runs[r].first + 1) / 16;
        if (span >= RECORD + 2) begin
          repeat (r)
            void'(lb_runs.pop_front());
          return;
        end
      end
    endfunction

    function void lb_frame();
      if (lb_state == LB_POST && frame >= lb_trigger_frame + lb_post) begin
        lb_state = LB_WAIT;
        lb_stop(0);
      end
      if (lb_state == LB_WAIT && frame >= lb_trigger_frame + lb_rearm) begin
        lb_state = LB_ARMED;
        lb_start(0);
      end
    endfunction

    // A trip rise or read-out command, ignored during a read-out. Otherwise
    // lb_record holds the runs of the record to be sent, which is the last
    // one again while the buffer is stopped after a read-out.
    function void lb_request();
      lb_sent = 0;
      if (lb_reading)
        return;
      if (lb_state != LB_STOPPED) begin
        lb_stop(1);
        lb_state = LB_STOPPED;
        lb_record = lb_runs;
      end
      lb_reading = 1;
      lb_sent = 1;
    endfunction

    // An arm that meets a read-out takes effect when the read-out ends
    function void lb_arm();
      if (lb_reading)
        lb_arm_pending = 1;
      else
        lb_apply_arm();
    endfunction

    function void lb_apply_arm();
      if (!lb_recording())
        lb_start(1);
      lb_state = LB_ARMED;
    endfunction

    // Called by the testbench when the last word of a record arrives
    function void lb_readout_end();
      lb_reading = 0;
      if (lb_arm_pending) begin
        lb_arm_pending = 0;
        lb_apply_arm();
      end
    endfunction

    // Frames held at indexes 0 to 127 of a channel's record, -1 where the
    // buffer holds details from before the last core reset
    function void lb_frames(run_list_t runs, int channel, output int frames[RECORD]);
      int held;
      int f;
      held = 0;
      for (int r = runs.size() - 1; r >= 0 && held < RECORD; r--) begin
        if (runs[r].last - channel < 0)
          continue;
        f = (runs[r].last - channel) / 16;
        while (held < RECORD && 16 * f + channel >= runs[r].first) begin
          frames[RECORD - 1 - held] = f;
          held++;
          f--;
        end
      end
      for (int i = 0; i < RECORD - held; i++)
        frames[i] = -1;
    endfunction

    // Level-1 detail of a channel and frame, where the model knows it
    function bit lb_detail(int channel, int at_frame, output int value);
      int slot;
      value = 0;
      if (at_frame < 0)
        return 0;
      slot = at_frame % D1_HIST;
      if (detail1_frame[channel][slot] != at_frame || !detail1_known[channel][slot])
        return 0;
      value = detail1[channel][slot];
      return 1;
    endfunction

  endclass

endpackage
