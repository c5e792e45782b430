// ============================================================================
// twfd_direction.sv  Directional unit, one window per terminal
// ============================================================================

module twfd_direction
  import twfd_pkg::*;
#(
  parameter int LEVELS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LEVELS-1:0]    ev_valid,
  input  logic [LEVELS*4-1:0]  ev_channel,
  input  logic [LEVELS-1:0]    ev_negative,
  input  logic [LEVELS*16-1:0] ev_magnitude,
  input  logic [LEVELS*48-1:0] ev_stamp,
  input  logic [LEVELS-1:0]    frame_end,
  input  logic [2:0]           cfg_dir_level,
  input  logic [15:0]          cfg_dir_window,
  input  logic [15:0]          cfg_dir_hold,
  output logic                 dec_valid,
  output logic [2:0]           dec_terminal,
  output logic                 dec_forward,
  output logic [47:0]          dec_stamp,
  output logic                 tx_push,
  output logic [63:0]          tx_data,
  input  logic                 tx_full,
  input  logic                 link_reset,
  output logic                 tx_drop
);

  // ---------------------------------------------------------------------------
  // Level select
  // ---------------------------------------------------------------------------

  logic        sel_valid;
  logic [3:0]  sel_channel;
  logic        sel_negative;
  logic [15:0] sel_magnitude;
  logic [47:0] sel_stamp;
  logic        sel_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid     <= 1'b0;
      sel_frame_end <= 1'b0;
    end else begin
      sel_valid     <= 1'b0;
      sel_frame_end <= 1'b0;
      for (int j = 1; j <= LEVELS; j++) begin
        if (cfg_dir_level == 3'(j)) begin
          sel_valid     <= ev_valid[j-1];
          sel_frame_end <= frame_end[j-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 1; j <= LEVELS; j++) begin
      if (cfg_dir_level == 3'(j)) begin
        sel_channel   <= ev_channel[(j-1)*4 +: 4];
        sel_negative  <= ev_negative[j-1];
        sel_magnitude <= ev_magnitude[(j-1)*16 +: 16];
        sel_stamp     <= ev_stamp[(j-1)*48 +: 48];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Terminal state machines
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    HOLD
  } state_t;

  state_t [7:0]      state;
  logic   [7:0][16:0] frames_left;
  logic   [7:0][47:0] open_stamp;
  logic   [7:0]      volt_seen;
  logic   [7:0]      volt_negative;
  logic   [7:0][15:0] volt_magnitude;
  logic   [7:0]      curr_seen;
  logic   [7:0]      curr_negative;
  logic   [7:0][15:0] curr_magnitude;
  logic   [7:0]      pending;
  logic   [7:0]      pending_forward;
  logic   [7:0]      emit_grant;

  // Window length counts the rest of the opening frame as one frame end
  logic [16:0] window_open;
  logic [16:0] hold_load;

  assign window_open = sel_frame_end ? {1'b0, cfg_dir_window} : {1'b0, cfg_dir_window} + 17'd1;
  assign hold_load   = {1'b0, cfg_dir_hold};

  for (genvar t = 0; t < 8; t++) begin : g_terminal
    logic        hit;
    logic        hit_volt;
    logic        hit_curr;
    logic        volt_seen_next;
    logic        curr_seen_next;
    logic        volt_negative_next;
    logic        curr_negative_next;
    logic        closing;

    assign hit      = sel_valid && (sel_channel[3:1] == 3'(t));
    assign hit_volt = hit && !sel_channel[0];
    assign hit_curr = hit && sel_channel[0];

    // Largest event of each channel, including this cycle's
    logic volt_update;
    logic curr_update;

    assign volt_update = hit_volt && ((state[t] == IDLE)
                      || (state[t] == WINDOW && (!volt_seen[t] || sel_magnitude > volt_magnitude[t])));
    assign curr_update = hit_curr && ((state[t] == IDLE)
                      || (state[t] == WINDOW && (!curr_seen[t] || sel_magnitude > curr_magnitude[t])));

    always_comb begin
      volt_seen_next     = (state[t] == IDLE) ? 1'b0 : volt_seen[t];
      curr_seen_next     = (state[t] == IDLE) ? 1'b0 : curr_seen[t];
      volt_negative_next = volt_negative[t];
      curr_negative_next = curr_negative[t];
      if (volt_update) begin
        volt_seen_next     = 1'b1;
        volt_negative_next = sel_negative;
      end
      if (curr_update) begin
        curr_seen_next     = 1'b1;
        curr_negative_next = sel_negative;
      end
    end

    assign closing = (state[t] == WINDOW) && sel_frame_end && (frames_left[t] == 17'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[t]           <= IDLE;
        volt_seen[t]       <= 1'b0;
        curr_seen[t]       <= 1'b0;
        pending[t]         <= 1'b0;
        pending_forward[t] <= 1'b0;
      end else begin
        if (emit_grant[t]) begin
          pending[t] <= 1'b0;
        end

        unique case (state[t])
          IDLE: begin
            if (hit) begin
              state[t]     <= WINDOW;
              volt_seen[t] <= volt_seen_next;
              curr_seen[t] <= curr_seen_next;
              if (window_open == 17'd0) begin
                state[t] <= IDLE;
              end
            end
          end

          WINDOW: begin
            volt_seen[t] <= volt_seen_next;
            curr_seen[t] <= curr_seen_next;
            if (closing) begin
              if (volt_seen_next && curr_seen_next) begin
                pending[t]         <= 1'b1;
                pending_forward[t] <= volt_negative_next != curr_negative_next;
                state[t]           <= (hold_load == 17'd0) ? IDLE : HOLD;
              end else begin
                state[t] <= IDLE;
              end
            end
          end

          HOLD: begin
            if (sel_frame_end && frames_left[t] == 17'd1) begin
              state[t] <= IDLE;
            end
          end

          default: begin
            state[t] <= IDLE;
          end
        endcase
      end
    end

    // Frame count
    logic opening;
    logic count_gclk;

    assign opening = (state[t] == IDLE) && hit;

    twfd_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (opening || sel_frame_end),
      .test_enable (scan_en),
      .gclk        (count_gclk)
    );

    always_ff @(posedge count_gclk or negedge rst_n) begin
      if (!rst_n) begin
        frames_left[t] <= '0;
      end else if (opening) begin
        frames_left[t] <= window_open;
      end else if (closing && volt_seen_next && curr_seen_next) begin
        frames_left[t] <= hold_load;
      end else if (sel_frame_end && (state[t] == WINDOW || state[t] == HOLD)) begin
        frames_left[t] <= frames_left[t] - 17'd1;
      end
    end

    // Window contents
    logic open_gclk;
    logic volt_gclk;
    logic curr_gclk;

    twfd_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (opening),
      .test_enable (scan_en),
      .gclk        (open_gclk)
    );

    twfd_clock_gate u_volt_gate (
      .clk         (clk),
      .enable      (volt_update),
      .test_enable (scan_en),
      .gclk        (volt_gclk)
    );

    twfd_clock_gate u_curr_gate (
      .clk         (clk),
      .enable      (curr_update),
      .test_enable (scan_en),
      .gclk        (curr_gclk)
    );

    always_ff @(posedge open_gclk) begin
      open_stamp[t] <= sel_stamp;
    end

    always_ff @(posedge volt_gclk) begin
      volt_negative[t]  <= sel_negative;
      volt_magnitude[t] <= sel_magnitude;
    end

    always_ff @(posedge curr_gclk) begin
      curr_negative[t]  <= sel_negative;
      curr_magnitude[t] <= sel_magnitude;
    end

    // A pending decision reads its window stamp, so no window may open on it
    assert property (@(posedge clk) disable iff (!rst_n) !(pending[t] && state[t] == IDLE && hit));
  end

  // ---------------------------------------------------------------------------
  // Decision output
  // ---------------------------------------------------------------------------

  // Several windows can close at one frame end, so the lowest pending terminal
  // is sent first, one per cycle.
  logic [2:0] emit_terminal;
  logic       emit_any;

  always_comb begin
    emit_grant    = '0;
    emit_terminal = '0;
    emit_any      = 1'b0;
    for (int t = 7; t >= 0; t--) begin
      if (pending[t]) begin
        emit_terminal = 3'(t);
        emit_any      = 1'b1;
      end
    end
    if (emit_any) begin
      emit_grant[emit_terminal] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= emit_any;
    end
  end

  logic decision_gclk;

  twfd_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (emit_any),
    .test_enable (scan_en),
    .gclk        (decision_gclk)
  );

  always_ff @(posedge decision_gclk) begin
    dec_terminal <= emit_terminal;
    dec_forward  <= pending_forward[emit_terminal];
    dec_stamp    <= open_stamp[emit_terminal];
  end

  // Link transmit
  assign tx_data = {EV_DECISION, dec_terminal, dec_forward, 8'd0, dec_stamp};
  assign tx_push = dec_valid && !tx_full && !link_reset;
  assign tx_drop = dec_valid && (tx_full || link_reset);

endmodule
