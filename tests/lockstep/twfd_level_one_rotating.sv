// ============================================================================
// twfd_level_one_rotating.sv  Release 1.1 level 1, lockstep test reference
// ============================================================================

module twfd_level_one_rotating (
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
  // Rotating delay line
  // ==========================================================================

  // Stage 0 holds taps 1 to 8 of the channel in the tap cycle. After each
  // token the line turns by one stage and the shifted word enters at the top.
  logic [8:1][SAMPLE-1:0] line [CHANNELS];
  logic [8:0][15:0]                     taps;

  for (genvar stage = 0; stage < CHANNELS; stage++) begin : g_stage
    logic                   stage_clock;
    logic [8:1][SAMPLE-1:0] taps_held;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[2]),
      .test_enable (scan_en),
      .gclk        (stage_clock)
    );

    if (stage == CHANNELS - 1) begin : g_top
      always_ff @(posedge stage_clock) begin
        taps_held <= {line[0][7:1], value_tap[SAMPLE-1:0]};
      end
    end else begin : g_rest
      always_ff @(posedge stage_clock) begin
        taps_held <= line[stage+1];
      end
    end

    assign line[stage] = taps_held;
  end

  assign taps[0] = value_tap;

  for (genvar tap = 1; tap <= 8; tap++) begin : g_tap
    assign taps[tap] = {{(16 - SAMPLE){line[0][tap][SAMPLE-1]}}, line[0][tap]};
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
