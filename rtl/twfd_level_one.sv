// ============================================================================
// twfd_level_one.sv  First wavelet level with flip-flop delay line
// ============================================================================

module twfd_level_one (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // input token
  input  logic         in_valid,
  input  logic [3:0]   in_channel,
  input  logic         in_commit,
  input  logic         in_unsettled,
  input  logic [15:0]  in_value,
  // coefficients
  input  logic [159:0] pending_coefficients,
  output logic         applied,
  // output token
  output logic         early_valid,
  output logic [3:0]   early_channel,
  output logic         out_valid,
  output logic [3:0]   out_channel,
  output logic         out_commit,
  output logic         out_unsettled,
  output logic [15:0]  out_approximation,
  output logic [15:0]  out_detail
);

  localparam int CHANNELS = twfd_pkg::CHANNELS;
  localparam int SAMPLE   = 14;

  // ==========================================================================
  // Token delay to the tap cycle
  // ==========================================================================

  logic [2:0]      stage_valid;
  logic [2:0]      stage_commit;
  logic [2:0]      stage_unsettled;
  logic [2:0][3:0] stage_channel;
  logic [15:0]     value_held;
  logic [15:0]     value_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_commit    <= {stage_commit[1:0], in_commit};
    stage_unsettled <= {stage_unsettled[1:0], in_unsettled};
    stage_channel   <= {stage_channel[1:0], in_channel};
  end

  // Held over two cycles each, so the delay line sees a stable value.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      value_held <= in_value;
    end
    if (stage_valid[1]) begin
      value_tap <= value_held;
    end
  end

  // ==========================================================================
  // Channel histories
  // ==========================================================================

  // Each channel keeps its own taps 1 to 8 and shifts them by one tap at the
  // end of its token's tap cycle, with the new sample entering as tap 1.
  logic [8:1][SAMPLE-1:0] history [CHANNELS];
  logic [8:1][SAMPLE-1:0] selected;
  logic                   selected_clock;
  logic [8:0][15:0]       taps;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic                   channel_clock;
    logic [8:1][SAMPLE-1:0] taps_held;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[2] && stage_channel[2] == 4'(channel)),
      .test_enable (scan_en),
      .gclk        (channel_clock)
    );

    always_ff @(posedge channel_clock) begin
      taps_held <= {taps_held[7:1], value_tap[SAMPLE-1:0]};
    end

    assign history[channel] = taps_held;
  end

  // Token's history
  // The 16-to-1 selection is registered a cycle ahead of the tap cycle, so
  // that it stays out of the pre-adder path. Tokens are at least two cycles
  // apart, so the history that a token reads has taken the previous write.
  twfd_clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (selected_clock)
  );

  always_ff @(posedge selected_clock) begin
    selected <= history[stage_channel[1]];
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(stage_valid[1] && stage_valid[2]));

  assign taps[0] = value_tap;

  for (genvar tap = 1; tap <= 8; tap++) begin : g_tap
    assign taps[tap] = {{(16 - SAMPLE){selected[tap][SAMPLE-1]}}, selected[tap]};
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  twfd_level_arith u_arith (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tap_valid            (stage_valid[2]),
    .tap_channel          (stage_channel[2]),
    .tap_commit           (stage_commit[2]),
    .tap_unsettled        (stage_unsettled[2]),
    .taps                 (taps),
    .pending_coefficients (pending_coefficients),
    .applied              (applied),
    .early_valid          (early_valid),
    .early_channel        (early_channel),
    .out_valid            (out_valid),
    .out_channel          (out_channel),
    .out_commit           (out_commit),
    .out_unsettled        (out_unsettled),
    .out_approximation    (out_approximation),
    .out_detail           (out_detail)
  );

endmodule
