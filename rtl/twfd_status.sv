// ============================================================================
// twfd_status.sv  Saturating status counters and their stream words
// ============================================================================

module twfd_status
  import twfd_pkg::*;
#(
  parameter int LEVELS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              inc_fill,
  input  logic              inc_repeat,
  input  logic              inc_discard,
  input  logic              inc_refused,
  input  logic              inc_malformed,
  input  logic              rx_malformed,
  input  logic              decision_drop,
  input  logic [1:0]        replaced_count,
  input  logic              inc_link_drain,
  input  logic [3:0]        link_drain_count,
  input  logic              tx_drop,
  input  logic [LEVELS-1:0] level_drop,
  input  logic              cmd_status,
  output logic              word_valid,
  output logic [63:0]       word,
  input  logic              word_taken
);

  localparam int COUNTERS = CNT_LEVEL_DROP + LEVELS + 1;

  // ---------------------------------------------------------------------------
  // Increments
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][3:0] step;

  always_comb begin
    step                    = '0;
    step[CNT_FILL]          = 4'(inc_fill);
    step[CNT_REPEAT]        = 4'(inc_repeat);
    step[CNT_DISCARD]       = 4'(inc_discard);
    step[CNT_REFUSED]       = 4'(inc_refused);
    step[CNT_MALFORMED]     = 4'(inc_malformed) + 4'(rx_malformed);
    step[CNT_DECISION_DROP] = 4'(decision_drop);
    step[CNT_REPLACED]      = 4'(replaced_count);
    step[CNT_LINK_DRAIN]    = inc_link_drain ? link_drain_count : 4'd0;
    step[CNT_TX_DROP]       = 4'(tx_drop);
    for (int j = 1; j <= LEVELS; j++) begin
      step[CNT_LEVEL_DROP + j] = 4'(level_drop[j-1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][15:0] value;
  logic [COUNTERS-1:0]       changed;
  logic [COUNTERS-1:0]       pending;
  logic [COUNTERS-1:0]       sent;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] sum;
    logic        value_gclk;

    assign sum        = {1'b0, value[i]} + {13'd0, step[i]};
    assign changed[i] = (step[i] != '0) && (value[i] != 16'hFFFF);

    twfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (changed[i]),
      .test_enable (scan_en),
      .gclk        (value_gclk)
    );

    always_ff @(posedge value_gclk or negedge rst_n) begin
      if (!rst_n) begin
        value[i] <= '0;
      end else begin
        value[i] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[i] <= 1'b0;
      end else begin
        if (changed[i] || cmd_status) begin
          pending[i] <= 1'b1;
        end else if (sent[i]) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word select
  // ---------------------------------------------------------------------------

  // Round robin from the counter after the last one sent, so a busy counter
  // cannot hold back the others.
  localparam int CW   = $clog2(COUNTERS);
  localparam int SPAN = 2 ** CW;

  logic [CW-1:0]         last_sent;
  logic [CW-1:0]         chosen;
  logic                  chosen_valid;
  logic [SPAN-1:0]       pending_view;
  logic [SPAN-1:0][15:0] value_view;

  // Reads go through views padded to a power of two, so that no index can
  // point past the counters.
  assign pending_view = SPAN'(pending);
  assign value_view   = (SPAN*16)'(value);

  always_comb begin
    chosen       = '0;
    chosen_valid = 1'b0;
    for (int offset = COUNTERS; offset >= 1; offset--) begin
      int candidate;
      candidate = (int'(last_sent) + offset) % COUNTERS;
      if (pending_view[candidate[CW-1:0]]) begin
        chosen       = CW'(candidate);
        chosen_valid = 1'b1;
      end
    end
  end

  always_comb begin
    sent = '0;
    if (word_taken) begin
      sent[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent <= CW'(COUNTERS - 1);
    end else if (word_taken) begin
      last_sent <= chosen;
    end
  end

  assign word_valid = chosen_valid;
  assign word       = {EV_STATUS, 4'(chosen), 40'd0, value_view[chosen]};

endmodule
