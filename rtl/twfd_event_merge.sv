// ============================================================================
// twfd_event_merge.sv  Event queues, round robin and output FIFO
// ============================================================================

module twfd_event_merge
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
  input  logic [LEVELS-1:0]    cfg_evt_enable,
  input  logic                 dec_valid,
  input  logic [2:0]           dec_terminal,
  input  logic                 dec_forward,
  input  logic [47:0]          dec_stamp,
  input  logic                 lookback_valid,
  input  logic [63:0]          lookback_word,
  output logic                 lookback_taken,
  input  logic                 status_valid,
  input  logic [63:0]          status_word,
  output logic                 status_taken,
  input  logic                 bist_report,
  input  logic [15:0]          bist_mask,
  output logic [LEVELS-1:0]    level_drop,
  output logic                 decision_drop,
  output logic [63:0]          evt_data,
  output logic                 evt_valid,
  input  logic                 evt_ready
);

  localparam int SOURCES   = LEVELS + 4;
  localparam int DECISION  = LEVELS;
  localparam int LOOKBACK  = LEVELS + 1;
  localparam int STATUS    = LEVELS + 2;
  localparam int BIST      = LEVELS + 3;
  localparam int SW        = $clog2(SOURCES);
  localparam int SPAN      = 2 ** SW;

  // ---------------------------------------------------------------------------
  // Level queues
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  channel;
    logic        negative;
    logic [15:0] magnitude;
    logic [47:0] stamp;
  } event_t;

  logic   [LEVELS-1:0] level_ready;
  event_t [LEVELS-1:0] level_head;
  logic   [LEVELS-1:0] level_pop;

  for (genvar j = 0; j < LEVELS; j++) begin : g_level
    event_t incoming;

    assign incoming.channel   = ev_channel[j*4 +: 4];
    assign incoming.negative  = ev_negative[j];
    assign incoming.magnitude = ev_magnitude[j*16 +: 16];
    assign incoming.stamp     = ev_stamp[j*48 +: 48];

    twfd_event_queue #(
      .WIDTH ($bits(event_t)),
      .DEPTH (4)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (ev_valid[j] && cfg_evt_enable[j]),
      .push_data  (incoming),
      .dropped    (level_drop[j]),
      .head_valid (level_ready[j]),
      .head_data  (level_head[j]),
      .pop        (level_pop[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Decision queue
  // ---------------------------------------------------------------------------

  logic        decision_ready;
  logic [51:0] decision_head;
  logic        decision_pop;

  twfd_event_queue #(
    .WIDTH (52),
    .DEPTH (4)
  ) u_decision_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (dec_valid),
    .push_data  ({dec_terminal, dec_forward, dec_stamp}),
    .dropped    (decision_drop),
    .head_valid (decision_ready),
    .head_data  (decision_head),
    .pop        (decision_pop)
  );

  // ---------------------------------------------------------------------------
  // BIST result
  // ---------------------------------------------------------------------------

  logic        bist_pending;
  logic [15:0] bist_failing;
  logic        bist_taken;
  logic        bist_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
    end else if (bist_report) begin
      bist_pending <= 1'b1;
    end else if (bist_taken) begin
      bist_pending <= 1'b0;
    end
  end

  twfd_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_report),
    .test_enable (scan_en),
    .gclk        (bist_gclk)
  );

  always_ff @(posedge bist_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_failing <= '0;
    end else begin
      bist_failing <= bist_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  logic [4:0]         free;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] eligible;
  logic [SW-1:0]      last_grant;
  logic [SW-1:0]      grant;
  logic               grant_valid;
  logic               second;
  logic [SW-1:0]      second_level;
  logic [SPAN-1:0]    eligible_view;

  // Padded to a power of two, so that no index can point past the sources
  assign eligible_view = SPAN'(eligible);

  // An event needs room for both of its words, so they leave back to back
  always_comb begin
    request           = '0;
    request[LEVELS-1:0] = level_ready;
    request[DECISION] = decision_ready;
    request[LOOKBACK] = lookback_valid;
    request[STATUS]   = status_valid;
    request[BIST]     = bist_pending;
    for (int r = 0; r < SOURCES; r++) begin
      eligible[r] = request[r] && !second && ((r < LEVELS) ? (free >= 5'd2) : (free != 5'd0));
    end
  end

  always_comb begin
    grant       = '0;
    grant_valid = 1'b0;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      int candidate;
      candidate = (int'(last_grant) + offset) % SOURCES;
      if (eligible_view[candidate[SW-1:0]]) begin
        grant       = SW'(candidate);
        grant_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant   <= SW'(SOURCES - 1);
      second       <= 1'b0;
      second_level <= '0;
    end else begin
      if (grant_valid) begin
        last_grant <= grant;
      end
      second <= grant_valid && (int'(grant) < LEVELS);
      if (grant_valid) begin
        second_level <= grant;
      end
    end
  end

  // Source acknowledges
  always_comb begin
    for (int j = 0; j < LEVELS; j++) begin
      level_pop[j] = second && (int'(second_level) == j);
    end
  end

  assign decision_pop   = grant_valid && (int'(grant) == DECISION);
  assign lookback_taken = grant_valid && (int'(grant) == LOOKBACK);
  assign status_taken   = grant_valid && (int'(grant) == STATUS);
  assign bist_taken     = grant_valid && (int'(grant) == BIST);

  // ---------------------------------------------------------------------------
  // Word build
  // ---------------------------------------------------------------------------

  logic        fifo_write;
  logic [63:0] fifo_word;
  event_t      header_event;
  event_t      stamp_event;

  event_t [SPAN-1:0] level_head_view;

  // Grants beyond the levels read zero and are not used as events
  assign level_head_view = ($bits(event_t) * SPAN)'(level_head);
  assign header_event    = level_head_view[grant];
  assign stamp_event     = level_head_view[second_level];

  always_comb begin
    fifo_write = second || grant_valid;
    fifo_word  = '0;
    if (second) begin
      fifo_word = {EV_STAMP, 3'(second_level + 1'b1), stamp_event.channel, 5'd0, stamp_event.stamp};
    end else if (int'(grant) < LEVELS) begin
      fifo_word = {EV_HEADER, 3'(grant + 1'b1), header_event.channel, header_event.negative,
                   header_event.magnitude, 36'd0};
    end else if (int'(grant) == DECISION) begin
      fifo_word = {EV_DECISION, decision_head[51:49], decision_head[48], 8'd0, decision_head[47:0]};
    end else if (int'(grant) == LOOKBACK) begin
      fifo_word = lookback_word;
    end else if (int'(grant) == STATUS) begin
      fifo_word = status_word;
    end else begin
      fifo_word = {EV_BIST, 43'd0, 1'b1, bist_failing};
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  twfd_word_fifo #(
    .DEPTH (16)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_word),
    .free       (free),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready)
  );

endmodule
