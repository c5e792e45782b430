// ============================================================================
// twfd_four_state_tb.sv  Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module twfd_four_state_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n;
  logic        rst_link_n;
  logic [31:0] s_in_data;
  logic        s_in_valid;
  logic        s_in_ready;
  logic [63:0] lnk_rx_data;
  logic        lnk_rx_valid;
  logic        lnk_rx_ready;
  logic [63:0] lnk_tx_data;
  logic        lnk_tx_valid;
  logic        lnk_tx_ready;
  logic [7:0]  trip;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        evt_ready;
  logic [47:0] ts_in;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  always #3.125 clk_core = ~clk_core;
  always #4.0   clk_link = ~clk_link;

  twfd dut (.*);

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int unsigned cycles = 4000;
  int unsigned link_reset_at;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    link_reset_at = cycles / 2;
  end

  // Test pins stay in func mode.
  initial begin
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    bist_mode  = 1'b0;
    bist_start = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
  end

  // Random inputs, changed on the falling edge
  always @(negedge clk_core) begin
    s_in_data  <= $urandom;
    s_in_valid <= $urandom_range(0, 3) != 0;
    evt_ready  <= $urandom_range(0, 3) != 0;
  end

  always @(negedge clk_link) begin
    lnk_rx_data  <= {$urandom, $urandom};
    lnk_rx_valid <= $urandom_range(0, 1);
    lnk_tx_ready <= $urandom_range(0, 3) != 0;
  end

  int unsigned core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  assign ts_in = 48'(core_cycle) + 48'd1000;

  // Both resets are held for 200 ns, then a 100 ns link reset falls mid-run.
  initial begin
    #200.0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    wait (core_cycle == link_reset_at);
    #1.0;
    rst_link_n = 1'b0;
    #100.0;
    rst_link_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int OUTPUTS = 14;

  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS] = '{
    "s_in_ready", "lnk_rx_ready", "lnk_tx_valid", "evt_valid",
    "trip[0]", "trip[1]", "trip[2]", "trip[3]",
    "trip[4]", "trip[5]", "trip[6]", "trip[7]",
    "bist_done", "bist_fail"
  };
  int unsigned        unknown [OUTPUTS];
  int unsigned        samples = 0;
  int unsigned        failures = 0;
  int unsigned        accepted = 0;
  int unsigned        events = 0;

  assign control = {bist_fail, bist_done, trip, evt_valid, lnk_tx_valid, lnk_rx_ready, s_in_ready};

  // Checking starts two core cycles into reset, once the asynchronous
  // clear has reached every reset register.
  always @(negedge clk_core) begin
    if (core_cycle >= 2) begin
      samples  <= samples + 1;
      accepted <= accepted + (s_in_valid === 1'b1 && s_in_ready === 1'b1);
      events   <= events + (evt_valid === 1'b1 && evt_ready === 1'b1);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            $display("FOUR_STATE unknown %s at %0.3f ns, core cycle %0d", names[index], $realtime, core_cycle);
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    foreach (unknown[index]) begin
      unknown[index] = 0;
    end
    wait (core_cycle == cycles);
    @(negedge clk_core);
    foreach (unknown[index]) begin
      if (unknown[index] != 0) begin
        $display("FOUR_STATE %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("FOUR_STATE FAIL %0d control outputs unknown", failures);
    end else begin
      $display("FOUR_STATE PASS %0d control outputs known in %0d samples, %0d words in, %0d events out",
               OUTPUTS, samples, accepted, events);
    end
    $finish;
  end

endmodule
