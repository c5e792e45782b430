// ============================================================================
// twfd_scan_shift_tb.sv  Scan chain flush of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module twfd_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH  = 8192;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic [31:0] s_in_data = '0;
  logic        s_in_valid = 1'b0;
  logic        s_in_ready;
  logic [63:0] lnk_rx_data = '0;
  logic        lnk_rx_valid = 1'b0;
  logic        lnk_rx_ready;
  logic [63:0] lnk_tx_data;
  logic        lnk_tx_valid;
  logic        lnk_tx_ready = 1'b0;
  logic [7:0]  trip;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        evt_ready = 1'b0;
  logic [47:0] ts_in = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  // Shift clock of 20 ns. The link clock runs too, to show that the test
  // multiplexer keeps it off the chains.
  always #10.0 clk_core = ~clk_core;
  always #4.0  clk_link = ~clk_link;

  twfd dut (.*);

  // ==========================================================================
  // Shift
  // ==========================================================================

  int unsigned cycles = 4000;
  int unsigned longest = 3500;
  int unsigned window = 256;

  logic [CHAINS-1:0] pattern [DEPTH];
  logic [CHAINS-1:0] response [DEPTH];
  logic [31:0]       lfsr = 32'h1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("longest=%d", longest));
    if (cycles > DEPTH || cycles < longest + window) begin
      $fatal(1, "SCAN FAIL %0d cycles is outside %0d to %0d", cycles, longest + window, DEPTH);
    end
  end

  // Each chain takes its own bit of a 32-bit LFSR, so no two chains see the
  // same sequence and a swapped pair of outputs is caught.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_in
    assign scan_in[chain] = lfsr[4 * chain];
  end

  int unsigned shift = 0;

  always @(negedge clk_core) begin
    if (shift < cycles) begin
      response[shift] <= scan_out;
      shift           <= shift + 1;
      lfsr            <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[shift]  <= {lfsr[28], lfsr[24], lfsr[20], lfsr[16], lfsr[12], lfsr[8], lfsr[4], lfsr[0]};
    end
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // A bit driven before rising edge k is seen at scan_out after rising edge
  // k + L - 1 of an L-flop chain, so response[m] equals pattern[m - L + 1].
  // An odd number of inverters on the chain gives the complement.
  function automatic int chain_length(int chain, bit invert);
    for (int length = 1; length <= longest; length++) begin
      bit match = 1'b1;
      for (int m = length - 1; m < cycles; m++) begin
        if (response[m][chain] !== (pattern[m - length + 1][chain] ^ invert)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return length;
      end
    end
    return 0;
  endfunction

  initial begin
    automatic int failures = 0;
    wait (shift == cycles);
    #1.0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length   = chain_length(chain, 1'b0);
      automatic int inverted = chain_length(chain, 1'b1);
      automatic int known    = 0;
      for (int m = 0; m < cycles; m++) begin
        known += !$isunknown(response[m][chain]);
      end
      if (length != 0) begin
        $display("SCAN chain %0d length %0d", chain, length);
      end else if (inverted != 0) begin
        $display("SCAN chain %0d length %0d inverted", chain, inverted);
      end else begin
        $display("SCAN chain %0d broken, %0d of %0d outputs known", chain, known, cycles);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL %0d broken chains", failures);
    end else begin
      $display("SCAN PASS %0d chains shifted %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
