// ============================================================================
// twfd_sram.sv  SRAM macro with capture registers and test collar
// ============================================================================

module twfd_sram #(
  parameter int WORDS = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     read,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [63:0]              wdata,
  input  logic [63:0]              wmask,
  output logic [63:0]              rdata,
  // memory test collar
  input  logic                     bist_en,
  input  logic                     bist_read,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  // ==========================================================================
  // Collar registers
  // ==========================================================================

  logic                 in_range;
  logic                 test_read;
  logic                 test_write;
  logic [ADDR_BITS-1:0] test_addr;
  logic                 test_data;

  assign in_range = ({1'b0, bist_addr} < 9'(WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_read  <= 1'b0;
      test_write <= 1'b0;
    end else begin
      test_read  <= bist_en & bist_read & in_range;
      test_write <= bist_en & bist_write & in_range;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr[ADDR_BITS-1:0];
    test_data <= bist_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [63:0] macro_dout;

  if (WORDS == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (read | write),
      .A_WEN       (write),
      .A_REN       (read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (test_read | test_write),
      .A_BIST_WEN  (test_write),
      .A_BIST_REN  (test_read),
      .A_BIST_ADDR (test_addr),
      .A_BIST_DIN  ({64{test_data}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (read | write),
      .A_WEN       (write),
      .A_REN       (read),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (wmask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (test_read | test_write),
      .A_BIST_WEN  (test_write),
      .A_BIST_REN  (test_read),
      .A_BIST_ADDR (test_addr),
      .A_BIST_DIN  ({64{test_data}}),
      .A_BIST_BM   ({64{1'b1}})
    );
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // The macro output settles late in the cycle after the read, so it is
  // captured one cycle later. The following write keeps A_REN low and the
  // macro holds its output until then.
  logic       macro_read;
  logic [1:0] read_delay;
  logic [2:0] compare_delay;
  logic [2:0] expected_delay;

  assign macro_read = bist_en ? test_read : read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay    <= '0;
      compare_delay <= '0;
    end else begin
      read_delay    <= {read_delay[0], macro_read};
      compare_delay <= {compare_delay[1:0], bist_en & test_read};
    end
  end

  always_ff @(posedge clk) begin
    expected_delay <= {expected_delay[1:0], test_data};
    if (read_delay[1]) begin
      rdata <= macro_dout;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic mismatch;

  assign mismatch = compare_delay[2] & (rdata != {64{expected_delay[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // ==========================================================================
  // Access pattern
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(read_delay[0] && macro_read))
    else $error("twfd_sram: read in the cycle after a read");

  assert property (@(posedge clk) disable iff (!rst_n) !(read && write))
    else $error("twfd_sram: read and write in one cycle");

endmodule
