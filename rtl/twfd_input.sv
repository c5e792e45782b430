// ============================================================================
// twfd_input.sv  Input buffer, sample parser and slot phase
// ============================================================================

module twfd_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,
  // input stream
  input  logic [31:0] s_in_data,
  input  logic        s_in_valid,
  output logic        s_in_ready,
  // slot phase, 0 in the first cycle of a slot
  output logic        slot_phase,
  // level-1 token
  output logic        token_valid,
  output logic [3:0]  token_channel,
  output logic [15:0] token_value,
  // configuration word at the head of the buffer
  output logic        config_valid,
  output logic [31:0] config_word,
  // counter pulses
  output logic        inc_fill,
  output logic        inc_repeat,
  output logic        inc_discard
);

  import twfd_pkg::*;

  localparam int SAMPLE = 14;

  typedef enum logic [1:0] {
    MODE_DRAIN,
    MODE_SEEK,
    MODE_RUN,
    MODE_DISCARD
  } mode_t;

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // ==========================================================================
  // Two-word buffer
  // ==========================================================================

  logic [1:0]       buffer_valid;
  logic [1:0][31:0] buffer_word;
  logic [1:0]       valid_next;
  logic [1:0][31:0] word_next;
  logic             push;
  logic             pop;

  assign push = s_in_valid & s_in_ready;

  always_comb begin
    valid_next = buffer_valid;
    word_next  = buffer_word;
    if (pop) begin
      valid_next     = {1'b0, buffer_valid[1]};
      word_next[0]   = buffer_word[1];
    end
    if (push) begin
      if (!valid_next[0]) begin
        valid_next[0] = 1'b1;
        word_next[0]  = s_in_data;
      end else begin
        valid_next[1] = 1'b1;
        word_next[1]  = s_in_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      s_in_ready   <= 1'b0;
    end else begin
      buffer_valid <= valid_next;
      s_in_ready   <= ~bist_mode & ~valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    buffer_word <= word_next;
  end

  // ==========================================================================
  // Head word
  // ==========================================================================

  logic        head_sample;
  logic        head_config;
  logic        sample_waiting;
  logic [3:0]  head_channel;
  logic [13:0] head_value;

  assign head_sample    = buffer_valid[0] & (buffer_word[0][31:30] == IN_SAMPLE);
  assign head_config    = buffer_valid[0] & (buffer_word[0][31:30] != IN_SAMPLE);
  assign sample_waiting = head_sample | (buffer_valid[1] & (buffer_word[1][31:30] == IN_SAMPLE));
  assign head_channel   = buffer_word[0][29:26];
  assign head_value     = buffer_word[0][SAMPLE-1:0];

  assign config_valid = head_config;
  assign config_word  = buffer_word[0];

  // ==========================================================================
  // Parser
  // ==========================================================================

  mode_t       mode;
  mode_t       mode_next;
  logic [3:0]  expected;
  logic [4:0]  lateness;
  logic [4:0]  lateness_next;
  logic [3:0]  discard_last;
  logic        frame_open;
  logic        frame_open_next;
  logic        issue_cycle;
  logic        take;
  logic        fill;
  logic        drop;
  logic        discard;
  logic        frame_end;

  // A token is issued in the second cycle of a slot, so the level-1 token
  // register loads at the edge that starts the next slot.
  assign issue_cycle = slot_phase & ~bist_mode;

  always_comb begin
    mode_next       = mode;
    lateness_next   = lateness;
    frame_open_next = frame_open;
    take            = 1'b0;
    fill            = 1'b0;
    drop            = 1'b0;
    discard         = 1'b0;
    frame_end       = 1'b0;

    case (mode)
      MODE_DRAIN: begin
        discard = head_sample;
        if (!s_in_valid) begin
          mode_next = MODE_SEEK;
        end
      end

      MODE_SEEK: begin
        if (head_sample) begin
          if (head_channel == 4'd0) begin
            take = issue_cycle;
            if (issue_cycle) begin
              mode_next = MODE_RUN;
            end
          end else begin
            discard = 1'b1;
          end
        end
      end

      MODE_RUN: begin
        if (lateness >= 5'd16 && expected == 4'd0) begin
          mode_next       = MODE_DISCARD;
          frame_open_next = 1'b0;
        end else begin
          if (head_sample) begin
            if (head_channel == expected) begin
              take = issue_cycle;
            end else if (head_channel == expected - 4'd1) begin
              drop = 1'b1;
            end else begin
              fill = issue_cycle;
            end
          end
          if (issue_cycle && !sample_waiting) begin
            lateness_next = '0;
          end else if (fill && lateness != 5'h1F) begin
            lateness_next = lateness + 5'd1;
          end
        end
      end

      MODE_DISCARD: begin
        // A frame ends with channel 15, or before a word whose channel is
        // lower than the last one discarded when channel 15 was lost.
        if (head_sample) begin
          if (frame_open && head_channel < discard_last) begin
            frame_end = 1'b1;
          end else begin
            discard         = 1'b1;
            frame_open_next = 1'b1;
            frame_end       = (head_channel == 4'd15);
          end
        end
        if (frame_end) begin
          lateness_next   = lateness - 5'd8;
          frame_open_next = 1'b0;
          if (lateness < 5'd16) begin
            mode_next = MODE_RUN;
          end
        end
      end

      default: begin
        mode_next = MODE_DRAIN;
      end
    endcase
  end

  assign pop = head_config | take | drop | discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= MODE_DRAIN;
      expected     <= '0;
      lateness     <= '0;
      frame_open   <= 1'b0;
      discard_last <= '0;
      inc_fill     <= 1'b0;
      inc_repeat   <= 1'b0;
      inc_discard  <= 1'b0;
    end else begin
      mode        <= mode_next;
      lateness    <= lateness_next;
      frame_open  <= frame_open_next;
      inc_fill    <= fill;
      inc_repeat  <= drop;
      inc_discard <= discard;
      if (take || fill) begin
        expected <= expected + 4'd1;
      end
      if (discard) begin
        discard_last <= head_channel;
      end
    end
  end

  // ==========================================================================
  // Previous sample per channel
  // ==========================================================================

  logic [SAMPLE-1:0] previous [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_previous
    logic              previous_clock;
    logic [SAMPLE-1:0] sample;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && expected == 4'(channel)),
      .test_enable (scan_en),
      .gclk        (previous_clock)
    );

    always_ff @(posedge previous_clock or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else begin
        sample <= head_value;
      end
    end

    assign previous[channel] = sample;
  end

  // ==========================================================================
  // Level-1 token
  // ==========================================================================

  logic [SAMPLE-1:0] token_sample;

  assign token_sample = take ? head_value : previous[expected];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= take | fill;
    end
  end

  always_ff @(posedge clk) begin
    if (take || fill) begin
      token_channel <= expected;
      token_value   <= {{(16 - SAMPLE){token_sample[SAMPLE-1]}}, token_sample};
    end
  end

endmodule
