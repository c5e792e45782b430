// ============================================================================
// twfd_voting.sv  Local and remote forward decision voting
// ============================================================================

module twfd_voting
  import twfd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] now_stamp,
  input  logic [15:0] cfg_vote_window,
  input  logic [15:0] cfg_vote_link,
  input  logic        dec_valid,
  input  logic [2:0]  dec_terminal,
  input  logic        dec_forward,
  input  logic [47:0] dec_stamp,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        rx_pop,
  input  logic        cmd_clear_trips,
  input  logic [7:0]  cmd_clear_mask,
  input  logic [7:0]  trip_block,
  output logic [7:0]  trip,
  output logic        trip_rise,
  output logic [1:0]  replaced_count,
  output logic        rx_malformed
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Window difference kept as 18 bits plus a flag for anything wider
  typedef struct packed {
    logic        outside;
    logic [17:0] value;
  } difference_t;

  function automatic difference_t narrow(input logic [47:0] full);
    difference_t result;
    result.outside   = !((full[47:17] == '0) || (full[47:17] == '1));
    result.value = full[17:0];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  logic [16:0]        window_link;
  logic [47:0]        release_limit;
  logic [17:0]        window_high;
  logic [17:0]        window_low;

  // release_limit is now - (VOTE_WIN + VOTE_LINK) - 1, so a stamp is released
  // when release_limit - stamp is not negative.
  always_ff @(posedge clk) begin
    window_link   <= {1'b0, cfg_vote_window} + {1'b0, cfg_vote_link};
    release_limit <= now_stamp + ~{31'd0, window_link};
    window_high   <= {2'b00, cfg_vote_window};
    window_low    <= -{2'b00, cfg_vote_window};
  end

  function automatic logic released(input logic [47:0] stamp, input logic [47:0] limit);
    logic [47:0] gap;
    gap = limit - stamp;
    return !gap[47];
  endfunction

  // ---------------------------------------------------------------------------
  // Entry registers
  // ---------------------------------------------------------------------------

  logic        local_valid;
  logic [2:0]  local_terminal;
  logic [47:0] local_stamp;
  logic        remote_valid;
  logic [2:0]  remote_terminal;
  logic [47:0] remote_stamp;

  assign rx_pop = rx_valid;

  // Remote word check
  logic rx_decision;

  assign rx_decision = (rx_data[63:60] == EV_DECISION) && (rx_data[55:48] == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid  <= 1'b0;
      remote_valid <= 1'b0;
      rx_malformed <= 1'b0;
    end else begin
      local_valid  <= dec_valid && dec_forward && !released(dec_stamp, release_limit);
      remote_valid <= rx_valid && rx_decision && rx_data[56]
                   && !released(rx_data[47:0], release_limit);
      rx_malformed <= rx_valid && !rx_decision;
    end
  end

  always_ff @(posedge clk) begin
    local_terminal  <= dec_terminal;
    local_stamp     <= dec_stamp;
    remote_terminal <= rx_data[59:57];
    remote_stamp    <= rx_data[47:0];
  end

  // ---------------------------------------------------------------------------
  // Held decisions
  // ---------------------------------------------------------------------------

  logic [7:0][1:0]        local_held;
  logic [7:0][1:0][47:0]  local_held_stamp;
  logic [7:0]             local_newer;
  logic [7:0][1:0]        remote_held;
  logic [7:0][1:0][47:0]  remote_held_stamp;
  logic [7:0]             remote_newer;

  logic [7:0][1:0]        local_release;
  logic [7:0][1:0]        remote_release;
  logic                   local_take;
  logic                   remote_take;
  logic                   local_slot;
  logic                   remote_slot;
  logic                   local_replace;
  logic                   remote_replace;

  // Release flags are registered to keep the 32 comparators off the entry
  // path. A flag computed in the cycle that rewrites its slot is dropped, since
  // it was taken from the old stamp.
  logic [7:0][1:0] local_write_slot;
  logic [7:0][1:0] remote_write_slot;

  always_comb begin
    local_write_slot  = '0;
    remote_write_slot = '0;
    if (local_take) begin
      local_write_slot[local_terminal][local_slot] = 1'b1;
    end
    if (remote_take) begin
      remote_write_slot[remote_terminal][remote_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_release  <= '0;
      remote_release <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 2; s++) begin
          local_release[t][s]  <= local_held[t][s] && !local_write_slot[t][s] && !local_release[t][s]
                               && released(local_held_stamp[t][s], release_limit);
          remote_release[t][s] <= remote_held[t][s] && !remote_write_slot[t][s] && !remote_release[t][s]
                               && released(remote_held_stamp[t][s], release_limit);
        end
      end
    end
  end

  // Slot choice
  logic [1:0] local_free;
  logic [1:0] remote_free;

  assign local_take  = local_valid;
  assign remote_take = remote_valid;

  assign local_free[0]  = !local_held[local_terminal][0] || local_release[local_terminal][0];
  assign local_free[1]  = !local_held[local_terminal][1] || local_release[local_terminal][1];
  assign remote_free[0] = !remote_held[remote_terminal][0] || remote_release[remote_terminal][0];
  assign remote_free[1] = !remote_held[remote_terminal][1] || remote_release[remote_terminal][1];

  assign local_slot     = local_free[0] ? 1'b0 : local_free[1] ? 1'b1 : !local_newer[local_terminal];
  assign remote_slot    = remote_free[0] ? 1'b0 : remote_free[1] ? 1'b1 : !remote_newer[remote_terminal];
  assign local_replace  = local_take && (local_free == 2'b00);
  assign remote_replace = remote_take && (remote_free == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_held     <= '0;
      remote_held    <= '0;
      local_newer    <= '0;
      remote_newer   <= '0;
      replaced_count <= '0;
    end else begin
      local_held  <= local_held & ~local_release;
      remote_held <= remote_held & ~remote_release;
      if (local_take) begin
        local_held[local_terminal][local_slot] <= 1'b1;
        local_newer[local_terminal]            <= local_slot;
      end
      if (remote_take) begin
        remote_held[remote_terminal][remote_slot] <= 1'b1;
        remote_newer[remote_terminal]             <= remote_slot;
      end
      replaced_count <= 2'(local_replace) + 2'(remote_replace);
    end
  end

  // One gate per held stamp
  for (genvar t = 0; t < 8; t++) begin : g_held
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic local_gclk;
      logic remote_gclk;

      twfd_clock_gate u_local_gate (
        .clk         (clk),
        .enable      (local_write_slot[t][s]),
        .test_enable (scan_en),
        .gclk        (local_gclk)
      );

      twfd_clock_gate u_remote_gate (
        .clk         (clk),
        .enable      (remote_write_slot[t][s]),
        .test_enable (scan_en),
        .gclk        (remote_gclk)
      );

      always_ff @(posedge local_gclk) begin
        local_held_stamp[t][s] <= local_stamp;
      end

      always_ff @(posedge remote_gclk) begin
        remote_held_stamp[t][s] <= remote_stamp;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Subtraction
  // ---------------------------------------------------------------------------

  // Only pairs that gain a new member are subtracted again, against the held
  // entries of the other side or against the other entry register.
  logic [1:0][47:0] local_minus_held;
  logic [1:0][47:0] held_minus_remote;
  logic [47:0]      local_minus_remote;

  assign local_minus_held[0]  = local_stamp - remote_held_stamp[local_terminal][0];
  assign local_minus_held[1]  = local_stamp - remote_held_stamp[local_terminal][1];
  assign held_minus_remote[0] = local_held_stamp[remote_terminal][0] - remote_stamp;
  assign held_minus_remote[1] = local_held_stamp[remote_terminal][1] - remote_stamp;
  assign local_minus_remote   = local_stamp - remote_stamp;

  difference_t [7:0][1:0][1:0] pair_difference;

  for (genvar t = 0; t < 8; t++) begin : g_pair
    for (genvar j = 0; j < 2; j++) begin : g_local
      for (genvar k = 0; k < 2; k++) begin : g_remote
        logic local_write;
        logic remote_write;
        logic pair_gclk;

        assign local_write  = local_write_slot[t][j];
        assign remote_write = remote_write_slot[t][k];

        twfd_clock_gate u_gate (
          .clk         (clk),
          .enable      (local_write || remote_write),
          .test_enable (scan_en),
          .gclk        (pair_gclk)
        );

        // The gate opens only on a write, so the last arm needs no condition
        always_ff @(posedge pair_gclk) begin
          if (local_write && remote_write) begin
            pair_difference[t][j][k] <= narrow(local_minus_remote);
          end else if (local_write) begin
            pair_difference[t][j][k] <= narrow(local_minus_held[k]);
          end else begin
            pair_difference[t][j][k] <= narrow(held_minus_remote[j]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison and trips
  // ---------------------------------------------------------------------------

  logic [7:0][3:0] pair_match;
  logic [7:0]      terminal_match;
  logic [7:0]      trip_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_match <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        for (int j = 0; j < 2; j++) begin
          for (int k = 0; k < 2; k++) begin
            pair_match[t][2*j+k] <= local_held[t][j] && remote_held[t][k]
                                 && !pair_difference[t][j][k].outside
                                 && ($signed(pair_difference[t][j][k].value) <= $signed(window_high))
                                 && ($signed(pair_difference[t][j][k].value) >= $signed(window_low));
          end
        end
      end
    end
  end

  // A match in the same cycle as a clear wins, and the trip mask wins over
  // both. Matches, held decisions and releases go on unmasked.
  for (genvar t = 0; t < 8; t++) begin : g_trip
    assign terminal_match[t] = |pair_match[t];
    assign trip_next[t]      = !trip_block[t]
                            && (terminal_match[t] || (trip[t] && !(cmd_clear_trips && cmd_clear_mask[t])));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trip      <= '0;
      trip_rise <= 1'b0;
    end else begin
      trip      <= trip_next;
      trip_rise <= |(trip_next & ~trip);
    end
  end

  // ---------------------------------------------------------------------------
  // Latency check
  // ---------------------------------------------------------------------------

  // An entry that meets a held or simultaneous decision of the other side
  // within the window must show on trip within five cycles, unless the trip
  // mask blocked the terminal in the cycle that set the trip register.
  function automatic logic in_window(input logic [47:0] full, input logic [15:0] window);
    logic [47:0] magnitude;
    magnitude = full[47] ? -full : full;
    return magnitude <= {32'd0, window};
  endfunction

  logic [7:0] entry_hit;

  always_comb begin
    entry_hit = '0;
    for (int k = 0; k < 2; k++) begin
      if (local_take && remote_held[local_terminal][k] && !remote_release[local_terminal][k]
          && !(remote_take && remote_terminal == local_terminal && remote_slot == 1'(k))
          && in_window(local_minus_held[k], window_high[15:0])) begin
        entry_hit[local_terminal] = 1'b1;
      end
      if (remote_take && local_held[remote_terminal][k] && !local_release[remote_terminal][k]
          && !(local_take && local_terminal == remote_terminal && local_slot == 1'(k))
          && in_window(held_minus_remote[k], window_high[15:0])) begin
        entry_hit[remote_terminal] = 1'b1;
      end
    end
    if (local_take && remote_take && local_terminal == remote_terminal
        && in_window(local_minus_remote, window_high[15:0])) begin
      entry_hit[local_terminal] = 1'b1;
    end
  end

  logic [2:0][7:0] hit_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_delay <= '0;
    end else begin
      hit_delay <= {hit_delay[1:0], entry_hit};
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n) !hit_delay[2][t] || trip[t] || $past(trip_block[t]));
    // A blocked terminal's trip is low from the cycle after the blocking write
    assert property (@(posedge clk) disable iff (!rst_n) $past(trip_block[t]) |-> !trip[t]);
  end

endmodule
