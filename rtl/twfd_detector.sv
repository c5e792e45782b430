// ============================================================================
// twfd_detector.sv  Modulus-maxima detector for one level
// ============================================================================

module twfd_detector (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tok_valid,
  input  logic [3:0]    tok_channel,
  input  logic          tok_unsettled,
  input  logic [15:0]   tok_value,
  input  logic [255:0]  threshold,
  input  logic [47:0]   stamp,
  output logic          ev_valid,
  output logic [3:0]    ev_channel,
  output logic          ev_negative,
  output logic [15:0]   ev_magnitude,
  output logic [47:0]   ev_stamp,
  output logic          frame_end
);

  // ---------------------------------------------------------------------------
  // Per-channel history
  // ---------------------------------------------------------------------------

  // Each stage holds the magnitude and sign of d[n-1] and whether |d[n-1]| was
  // at least |d[n-2]|, which is all that the test needs of d[n-2].
  typedef struct packed {
    logic [15:0] magnitude;
    logic        negative;
    logic        rising;
  } history_t;

  logic             hist_gclk;
  history_t [15:0]  history;
  history_t         previous;
  history_t         current;

  twfd_clock_gate u_hist_gate (
    .clk         (clk),
    .enable      (tok_valid),
    .test_enable (scan_en),
    .gclk        (hist_gclk)
  );

  assign previous = history[0];

  // Current magnitude
  logic [15:0] value_magnitude;

  assign value_magnitude   = tok_value[15] ? 16'(-tok_value) : tok_value;
  assign current.magnitude = value_magnitude;
  assign current.negative  = tok_value[15];
  assign current.rising    = value_magnitude >= previous.magnitude;

  always_ff @(posedge hist_gclk) begin
    for (int i = 0; i < 15; i++) begin
      history[i] <= history[i+1];
    end
    history[15] <= current;
  end

  // ---------------------------------------------------------------------------
  // Maximum test
  // ---------------------------------------------------------------------------

  logic [15:0] channel_threshold;
  logic        is_maximum;

  assign channel_threshold = threshold[tok_channel*16 +: 16];

  assign is_maximum = previous.rising
                   && (previous.magnitude > value_magnitude)
                   && (previous.magnitude > channel_threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid  <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      ev_valid  <= tok_valid && !tok_unsettled && is_maximum;
      frame_end <= tok_valid && (tok_channel == 4'd15);
    end
  end

  // Event fields
  always_ff @(posedge clk) begin
    if (tok_valid) begin
      ev_channel   <= tok_channel;
      ev_negative  <= previous.negative;
      ev_magnitude <= previous.magnitude;
      ev_stamp     <= stamp;
    end
  end

endmodule
