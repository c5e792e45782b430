// ============================================================================
// twfd_bist_stuck_tb.sv  Memory test with one macro output bit stuck
// ============================================================================

`timescale 1ns/1ps

`ifndef STUCK_BIT
`define STUCK_BIT 37
`endif

`ifndef STUCK_VALUE
`define STUCK_VALUE 1'b0
`endif

module twfd_bist_stuck_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n;
  logic        rst_link_n;
  logic [31:0] s_in_data = '0;
  logic        s_in_valid = 1'b0;
  logic        s_in_ready;
  logic [63:0] lnk_rx_data = '0;
  logic        lnk_rx_valid = 1'b0;
  logic        lnk_rx_ready;
  logic [63:0] lnk_tx_data;
  logic        lnk_tx_valid;
  logic        lnk_tx_ready = 1'b1;
  logic [7:0]  trip;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        evt_ready = 1'b1;
  logic [47:0] ts_in = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_mode = 1'b1;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  always #3.125 clk_core = ~clk_core;
  always #4.0   clk_link = ~clk_link;

  twfd dut (.*);

  // ==========================================================================
  // Macros in the order of the result mask
  // ==========================================================================

  string names [16] = '{
    "level 2 A",  "level 2 B",  "level 3 A",  "level 3 B",
    "level 4 A0", "level 4 B0", "level 4 A1", "level 4 B1",
    "level 5 A",  "level 5 B",  "level 6 A0", "level 6 B0",
    "level 6 A1", "level 6 B1", "look-back A", "look-back B"
  };

  // The layout's flat netlist keeps each macro's RTL path as one escaped
  // instance name.
  task automatic stick(int macro);
    case (macro)
`ifdef NETLIST
      0:  force dut.\u_filter.g_level[2].u_level.g_ram.u_ram_a.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      1:  force dut.\u_filter.g_level[2].u_level.g_ram.u_ram_b.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      2:  force dut.\u_filter.g_level[3].u_level.g_ram.u_ram_a.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      3:  force dut.\u_filter.g_level[3].u_level.g_ram.u_ram_b.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      4:  force dut.\u_filter.g_level[4].u_level.g_ram.u_ram_a0.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      5:  force dut.\u_filter.g_level[4].u_level.g_ram.u_ram_b0.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      6:  force dut.\u_filter.g_level[4].u_level.g_ram.u_ram_a1.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      7:  force dut.\u_filter.g_level[4].u_level.g_ram.u_ram_b1.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      8:  force dut.\u_filter.g_level[5].u_level.g_ram.u_ram_a.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      9:  force dut.\u_filter.g_level[5].u_level.g_ram.u_ram_b.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      10: force dut.\u_filter.g_level[6].u_level.g_ram.u_ram_a0.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      11: force dut.\u_filter.g_level[6].u_level.g_ram.u_ram_b0.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      12: force dut.\u_filter.g_level[6].u_level.g_ram.u_ram_a1.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      13: force dut.\u_filter.g_level[6].u_level.g_ram.u_ram_b1.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      14: force dut.\u_detection.u_lookback.u_ram_a.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      15: force dut.\u_detection.u_lookback.u_ram_b.g_macro.u_macro .A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
`else
      0:  force dut.u_filter.g_level[2].u_level.g_ram.u_ram_a.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      1:  force dut.u_filter.g_level[2].u_level.g_ram.u_ram_b.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      2:  force dut.u_filter.g_level[3].u_level.g_ram.u_ram_a.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      3:  force dut.u_filter.g_level[3].u_level.g_ram.u_ram_b.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      4:  force dut.u_filter.g_level[4].u_level.g_ram.u_ram_a0.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      5:  force dut.u_filter.g_level[4].u_level.g_ram.u_ram_b0.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      6:  force dut.u_filter.g_level[4].u_level.g_ram.u_ram_a1.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      7:  force dut.u_filter.g_level[4].u_level.g_ram.u_ram_b1.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      8:  force dut.u_filter.g_level[5].u_level.g_ram.u_ram_a.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      9:  force dut.u_filter.g_level[5].u_level.g_ram.u_ram_b.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      10: force dut.u_filter.g_level[6].u_level.g_ram.u_ram_a0.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      11: force dut.u_filter.g_level[6].u_level.g_ram.u_ram_b0.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      12: force dut.u_filter.g_level[6].u_level.g_ram.u_ram_a1.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      13: force dut.u_filter.g_level[6].u_level.g_ram.u_ram_b1.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      14: force dut.u_detection.u_lookback.u_ram_a.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
      15: force dut.u_detection.u_lookback.u_ram_b.g_macro.u_macro.A_DOUT[`STUCK_BIT] = `STUCK_VALUE;
`endif
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  int          stuck_macro = -1;
  int          expect_macro;
  int          waited = 0;
  int          words = 0;
  logic [63:0] result = '0;
  logic [15:0] expected_mask;
  int          errors = 0;

  always @(posedge clk_core)
    if (rst_core_n && evt_valid === 1'b1 && evt_ready && evt_data[63:60] == 4'h6) begin
      words++;
      result = evt_data;
    end

  initial begin
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    expect_macro = stuck_macro;
    void'($value$plusargs("expect_macro=%d", expect_macro));
    expected_mask = (expect_macro >= 0) ? 16'(1) << expect_macro : 16'h0000;
    stick(stuck_macro);

    // Resets fall at time 0 so that the asynchronous clears see an edge
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    #100.0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (20) @(posedge clk_core);

    bist_start <= 1'b1;
    repeat (4) @(posedge clk_core);
    bist_start <= 1'b0;
    while (bist_done !== 1'b1 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (100) @(posedge clk_core);

    // Results
    if (stuck_macro >= 0)
      $display("BIST_STUCK bit %0d of %s held at %b", `STUCK_BIT, names[stuck_macro], `STUCK_VALUE);
    else
      $display("BIST_STUCK no bit held");
    $display("BIST_STUCK done %b, fail %b after %0d cycles, %0d result words, last %h",
             bist_done, bist_fail, waited, words, result);
    for (int macro = 0; macro < 16; macro++)
      $display("BIST_STUCK macro %2d  %s  %s", macro, result[macro] ? "fail" : "pass", names[macro]);

    if (bist_done !== 1'b1) begin
      $display("BIST_STUCK error: bist_done never rose");
      errors++;
    end
    if (bist_fail !== (expect_macro >= 0)) begin
      $display("BIST_STUCK error: bist_fail is %b", bist_fail);
      errors++;
    end
    if (words != 1 || result[16] !== 1'b1 || result[15:0] !== expected_mask) begin
      $display("BIST_STUCK error: result mask %h, expected %h", result[15:0], expected_mask);
      errors++;
    end
    if (errors == 0)
      $display("BIST_STUCK PASS mask %h", result[15:0]);
    else
      $display("BIST_STUCK FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #400000.0;
    $display("BIST_STUCK FAIL watchdog");
    $finish;
  end

endmodule
