// ============================================================================
// twfd_stamp_pipe.sv  Time stamp delay line with per-consumer taps
// ============================================================================

module twfd_stamp_pipe #(
  parameter int LEVELS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     slot_phase,
  input  logic [47:0]              ts_in,
  output logic [LEVELS*48-1:0]     level_stamp,
  output logic [47:0]              vote_stamp
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic [47:0] ts_port;

  always_ff @(posedge clk) begin
    ts_port <= ts_in;
  end

  // ---------------------------------------------------------------------------
  // Slot-rate delay line
  // ---------------------------------------------------------------------------

  // The line shifts at the edge that ends each phase-0 cycle, so stage k holds
  // the stamp of edge e during the two cycles after edge e + 2k - 1. A level-j
  // token is valid in the cycle after e + 8j, which is stage 4j.
  logic                         shift;
  logic [LEVELS:0][47:0]        group_out;
  logic [47:0]                  stage_three;

  assign shift        = !slot_phase;
  assign group_out[0] = ts_port;

  for (genvar j = 1; j <= LEVELS; j++) begin : g_group
    logic             gclk;
    logic [3:0][47:0] stage;

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      stage[0] <= group_out[j-1];
      stage[1] <= stage[0];
      stage[2] <= stage[1];
      stage[3] <= stage[2];
    end

    assign group_out[j]                = stage[3];
    assign level_stamp[(j-1)*48 +: 48] = stage[3];

    if (j == 1) begin : g_third
      assign stage_three = stage[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Voting tap
  // ---------------------------------------------------------------------------

  // The voting network gets its own copy of the level-1 tap to keep the fan-out
  // of stage 4 local to the level-1 detector.
  logic        vote_gclk;
  logic [47:0] vote_tap;

  twfd_clock_gate u_vote_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (vote_gclk)
  );

  always_ff @(posedge vote_gclk) begin
    vote_tap <= stage_three;
  end

  assign vote_stamp = vote_tap;

endmodule
