// ============================================================================
// twfd_link.sv  Link FIFOs, port registers and reset bridge
// ============================================================================

module twfd_link (
  // core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,

  input  logic        tx_push,
  input  logic [63:0] tx_data,
  output logic        tx_full,
  output logic        link_reset,

  output logic        rx_valid,
  output logic [63:0] rx_data,
  input  logic        rx_pop,

  output logic        inc_link_drain,
  output logic [3:0]  link_drain_count,

  // link domain
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  output logic        bridge_rst_n,

  input  logic [63:0] lnk_rx_data,
  input  logic        lnk_rx_valid,
  output logic        lnk_rx_ready,
  output logic [63:0] lnk_tx_data,
  output logic        lnk_tx_valid,
  input  logic        lnk_tx_ready
);

  localparam int DEPTH = 8;

  logic        port_rst_n;
  logic        link_running;
  logic        link_open;
  logic        link_bist;
  logic        link_up;

  logic        rx_accept;
  logic        rx_accept_next;
  logic        rx_capture_valid;
  logic [63:0] rx_capture_data;
  logic        rx_ready_seen;
  logic        rx_write_valid;
  logic [63:0] rx_write_data;
  logic [3:0]  rx_level;
  logic        rx_empty;
  logic        rx_drained;
  logic [63:0] rx_read_data;

  logic        tx_empty;
  logic        tx_load;
  logic        tx_hold;
  logic        tx_hold_next;
  logic [63:0] tx_read_data;

  // ==========================================================================
  // Resets and mode
  // ==========================================================================

  // The core reset clears the link half of both FIFOs through this bridge.
  // The link reset never reaches a pointer, only the ports and the drain.
  twfd_reset_sync u_bridge (
    .clk       (clk_link),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (bridge_rst_n)
  );

  // The ports stay idle after this releases until link_running rises, which
  // waits for the bridge, so the core reset pin can be used directly here.
  twfd_reset_sync u_port_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n && rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // Pointer logic sees the port reset only through this synchroniser, so an
  // asynchronous assertion cannot upset a pointer register.
  twfd_sync u_sync_running (
    .clk   (clk_link),
    .rst_n (bridge_rst_n),
    .d     (port_rst_n),
    .q     (link_running)
  );

  twfd_sync u_sync_bist (
    .clk   (clk_link),
    .rst_n (bridge_rst_n),
    .d     (bist_mode),
    .q     (link_bist)
  );

  // The state sent to the core falls at once with the port reset and rises
  // only after the link half runs, so the core never pushes into a drain.
  always_ff @(posedge clk_link or negedge port_rst_n) begin
    if (!port_rst_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= link_running;
    end
  end

  // Core view of the link state, reset to "in reset"
  twfd_sync u_sync_link_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_open),
    .q     (link_up)
  );

  assign link_reset = !link_up;

  // ==========================================================================
  // Receive, link half
  // ==========================================================================

  // Ready is registered, so it must leave room for the words in the two input
  // stages and for one more that may arrive before ready falls.
  assign rx_accept_next = link_running
                       && !link_bist
                       && ({1'b0, rx_level} + 5'(rx_capture_valid) + 5'(rx_write_valid) + 5'(rx_accept)
                           < 5'(DEPTH));

  // Input stages
  // A link reset clears the ready pin at once but rx_accept only after the
  // synchroniser, so a word is kept only if the pin itself was high at the
  // edge. The sampled pin is retimed once more before it reaches the pointer.
  always_ff @(posedge clk_link or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      rx_accept        <= 1'b0;
      rx_capture_valid <= 1'b0;
      rx_ready_seen    <= 1'b0;
      rx_write_valid   <= 1'b0;
    end else begin
      rx_accept        <= rx_accept_next;
      rx_capture_valid <= lnk_rx_valid && rx_accept;
      rx_ready_seen    <= lnk_rx_ready;
      rx_write_valid   <= rx_capture_valid && rx_ready_seen;
    end
  end

  always_ff @(posedge clk_link) begin
    rx_capture_data <= lnk_rx_data;
    rx_write_data   <= rx_capture_data;
  end

  always_ff @(posedge clk_link or negedge port_rst_n) begin
    if (!port_rst_n) begin
      lnk_rx_ready <= 1'b0;
    end else begin
      lnk_rx_ready <= rx_accept_next;
    end
  end

  // ==========================================================================
  // Receive FIFO
  // ==========================================================================

  twfd_link_fifo #(.WIDTH(64), .DEPTH(DEPTH)) u_rx_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_link),
    .write_rst_n (bridge_rst_n),
    .write_drain (1'b0),
    .push        (rx_write_valid),
    .write_data  (rx_write_data),
    .full        (),
    .write_level (rx_level),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_drain  (link_reset),
    .pop         (rx_pop && !link_reset),
    .read_data   (rx_read_data),
    .empty       (rx_empty),
    .drained     (rx_drained)
  );

  assign rx_valid         = !rx_empty && !link_reset;
  assign rx_data          = rx_read_data;
  assign inc_link_drain   = rx_drained;
  assign link_drain_count = {3'b000, rx_drained};

  // ==========================================================================
  // Transmit FIFO
  // ==========================================================================

  twfd_link_fifo #(.WIDTH(64), .DEPTH(DEPTH)) u_tx_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_drain (link_reset),
    .push        (tx_push),
    .write_data  (tx_data),
    .full        (tx_full),
    .write_level (),
    .read_clk    (clk_link),
    .read_rst_n  (bridge_rst_n),
    .read_drain  (!link_running),
    .pop         (tx_load),
    .read_data   (tx_read_data),
    .empty       (tx_empty),
    .drained     ()
  );

  // ==========================================================================
  // Transmit, link half
  // ==========================================================================

  assign tx_load = link_running && !tx_empty && (!tx_hold || lnk_tx_ready);

  always_comb begin
    tx_hold_next = tx_hold;
    if (!link_running) begin
      tx_hold_next = 1'b0;
    end else if (tx_load) begin
      tx_hold_next = 1'b1;
    end else if (lnk_tx_ready) begin
      tx_hold_next = 1'b0;
    end
  end

  // The port copy of valid is cleared at once by either reset, while the
  // internal copy follows the synchronised state used by the pointers.
  always_ff @(posedge clk_link or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      tx_hold <= 1'b0;
    end else begin
      tx_hold <= tx_hold_next;
    end
  end

  always_ff @(posedge clk_link or negedge port_rst_n) begin
    if (!port_rst_n) begin
      lnk_tx_valid <= 1'b0;
    end else begin
      lnk_tx_valid <= tx_hold_next;
    end
  end

  logic tx_data_clock;

  twfd_clock_gate u_tx_data_gate (
    .clk         (clk_link),
    .enable      (tx_load),
    .test_enable (scan_en),
    .gclk        (tx_data_clock)
  );

  always_ff @(posedge tx_data_clock) begin
    lnk_tx_data <= tx_read_data;
  end

endmodule
