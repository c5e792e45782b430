// ============================================================================
// twfd_level_arith.sv  Pre-adders, multipliers and rounding of one level
// ============================================================================

module twfd_level_arith #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // taps of one token, one cycle
  input  logic             tap_valid,
  input  logic [3:0]       tap_channel,
  input  logic             tap_commit,
  input  logic             tap_unsettled,
  input  logic [8:0][15:0] taps,
  // coefficients, h[0..4] then g[0..4]
  input  logic [159:0]     pending_coefficients,
  output logic             applied,
  // token one cycle before the output
  output logic             early_valid,
  output logic [3:0]       early_channel,
  // output token
  output logic             out_valid,
  output logic [3:0]       out_channel,
  output logic             out_commit,
  output logic             out_unsettled,
  output logic [15:0]      out_approximation,
  output logic [15:0]      out_detail
);

  localparam int STAGES = 5;

  // ==========================================================================
  // Token sideband
  // ==========================================================================

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_commit;
  logic [STAGES-1:0]      stage_unsettled;
  logic [STAGES-1:0][3:0] stage_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_commit    <= {stage_commit[STAGES-2:0], tap_commit};
    stage_unsettled <= {stage_unsettled[STAGES-2:0], tap_unsettled};
    stage_channel   <= {stage_channel[STAGES-2:0], tap_channel};
  end

  // stage index 0 is loaded with the pre-adders, index 4 is the output token
  assign applied       = stage_valid[0] & stage_commit[0];
  assign early_valid   = stage_valid[3];
  assign early_channel = stage_channel[3];
  assign out_valid     = stage_valid[4];
  assign out_channel   = stage_channel[4];
  assign out_commit    = stage_commit[4];
  assign out_unsettled = stage_unsettled[4];

  // ==========================================================================
  // Active coefficient set
  // ==========================================================================

  logic         active_clock;
  logic [159:0] active;

  twfd_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (tap_valid & tap_commit),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= pending_coefficients;
    end
  end

  // ==========================================================================
  // Pre-adders
  // ==========================================================================

  logic [4:0][16:0] preadd;

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      preadd[0] <= {taps[4][15], taps[4]};
      preadd[1] <= {taps[3][15], taps[3]} + {taps[5][15], taps[5]};
      preadd[2] <= {taps[2][15], taps[2]} + {taps[6][15], taps[6]};
      preadd[3] <= {taps[1][15], taps[1]} + {taps[7][15], taps[7]};
      preadd[4] <= {taps[0][15], taps[0]} + {taps[8][15], taps[8]};
    end
  end

  // ==========================================================================
  // Multipliers, lowpass then highpass
  // ==========================================================================

  // The Booth digits are registered for the cycle that uses them, lowpass
  // with the pre-adders and highpass one cycle later. A marked token takes
  // its lowpass digits from the pending set, which becomes active at the
  // same edge.
  logic [159:0]          digit_source;
  logic [4:0][15:0]      coefficient;
  logic [4:0][7:0]       single;
  logic [4:0][7:0]       double;
  logic [4:0][7:0]       negative;
  logic [4:0][7:0]       single_next;
  logic [4:0][7:0]       double_next;
  logic [4:0][7:0]       negative_next;
  logic [4:0][WIDTH-1:0] product_sum;
  logic [4:0][WIDTH-1:0] product_carry;
  logic [4:0][WIDTH-1:0] product_sum_next;
  logic [4:0][WIDTH-1:0] product_carry_next;

  assign digit_source = (tap_valid && tap_commit) ? pending_coefficients : active;

  for (genvar k = 0; k < 5; k++) begin : g_product
    assign coefficient[k] = tap_valid ? digit_source[k*16 +: 16] : digit_source[(5+k)*16 +: 16];

    twfd_booth_encode u_encode (
      .coefficient (coefficient[k]),
      .single      (single_next[k]),
      .double      (double_next[k]),
      .negative    (negative_next[k])
    );

    twfd_multiplier #(
      .WIDTH (WIDTH)
    ) u_multiplier (
      .multiplicand (preadd[k]),
      .single       (single[k]),
      .double       (double[k]),
      .negative     (negative[k]),
      .sum          (product_sum_next[k]),
      .carry        (product_carry_next[k])
    );
  end

  always_ff @(posedge clk) begin
    if (tap_valid || stage_valid[0]) begin
      single   <= single_next;
      double   <= double_next;
      negative <= negative_next;
    end
  end

  always_ff @(posedge clk) begin
    product_sum   <= product_sum_next;
    product_carry <= product_carry_next;
  end

  // ==========================================================================
  // Product sum
  // ==========================================================================

  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;
  logic             total_low_carry;
  logic [WIDTH-1:0] total_sum_next;
  logic [WIDTH-1:0] total_carry_next;
  logic             total_low_carry_next;

  twfd_product_sum #(
    .WIDTH (WIDTH)
  ) u_product_sum (
    .product_sum   (product_sum),
    .product_carry (product_carry),
    .sum           (total_sum_next),
    .carry         (total_carry_next),
    .low_carry     (total_low_carry_next)
  );

  always_ff @(posedge clk) begin
    total_sum       <= total_sum_next;
    total_carry     <= total_carry_next;
    total_low_carry <= total_low_carry_next;
  end

  // ==========================================================================
  // Rounding and output
  // ==========================================================================

  logic [15:0] rounded;
  logic [15:0] result;

  twfd_round #(
    .WIDTH (WIDTH)
  ) u_round (
    .sum       (total_sum),
    .carry     (total_carry),
    .low_carry (total_low_carry),
    .value     (rounded)
  );

  // The lowpass result is one cycle ahead, so it moves on to the
  // approximation register while the detail is loaded.
  always_ff @(posedge clk) begin
    result            <= rounded;
    out_approximation <= result;
  end

  assign out_detail = result;

endmodule
