// ============================================================================
// twfd_level.sv  Wavelet level with SRAM delay line
// ============================================================================

module twfd_level #(
  parameter int LEVEL = 2,
  parameter int WORDS = 64,
  parameter int BANKS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // input token and its channel one cycle ahead
  input  logic                 ahead_valid,
  input  logic [3:0]           ahead_channel,
  input  logic                 in_valid,
  input  logic [3:0]           in_channel,
  input  logic                 in_commit,
  input  logic                 in_unsettled,
  input  logic [15:0]          in_value,
  // coefficients
  input  logic [159:0]         pending_coefficients,
  output logic                 applied,
  // output token
  output logic                 early_valid,
  output logic [3:0]           early_channel,
  output logic                 out_valid,
  output logic [3:0]           out_channel,
  output logic                 out_commit,
  output logic                 out_unsettled,
  output logic [15:0]          out_approximation,
  output logic [15:0]          out_detail,
  // memory test
  input  logic                 bist_en,
  input  logic                 bist_read,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic [2*BANKS-1:0]   bist_fail
);

  localparam int FRAME_BITS = LEVEL - 1;
  localparam int FULL_BITS  = 4 + FRAME_BITS;
  localparam int BANK_BITS  = (BANKS > 1) ? $clog2(BANKS) : 0;
  localparam int LOCAL_BITS = FULL_BITS - BANK_BITS;
  localparam int ADDR_BITS  = $clog2(WORDS);

  // ==========================================================================
  // Token delay to the tap cycle
  // ==========================================================================

  logic [2:0]      stage_valid;
  logic [2:0]      stage_commit;
  logic [2:0]      stage_unsettled;
  logic [2:0][3:0] stage_channel;
  logic [15:0]     value_held;
  logic [15:0]     value_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_commit    <= {stage_commit[1:0], in_commit};
    stage_unsettled <= {stage_unsettled[1:0], in_unsettled};
    stage_channel   <= {stage_channel[1:0], in_channel};
  end

  // Held over two cycles each, so the write data stays stable past the
  // macro's hold time.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      value_held <= in_value;
    end
    if (stage_valid[1]) begin
      value_tap <= value_held;
    end
  end

  // ==========================================================================
  // Memory address and enables
  // ==========================================================================

  // Address {channel, n mod L}. The read address is loaded at the edge that
  // starts the token's slot, the write address three cycles later.
  logic [FRAME_BITS-1:0] frame;
  logic [FULL_BITS-1:0]  address;
  logic [FULL_BITS-1:0]  address_saved;
  logic [BANKS-1:0]      read_enable;
  logic [BANKS-1:0]      write_enable;
  logic [BANKS-1:0]      ahead_bank;
  logic [BANKS-1:0]      saved_bank;
  logic [FULL_BITS-1:0]  ahead_address;

  assign ahead_address = {ahead_channel, frame};

  if (BANKS > 1) begin : g_select
    always_comb begin
      ahead_bank = '0;
      saved_bank = '0;
      ahead_bank[ahead_address[FULL_BITS-1 -: BANK_BITS]] = 1'b1;
      saved_bank[address_saved[FULL_BITS-1 -: BANK_BITS]] = 1'b1;
    end
  end else begin : g_single
    assign ahead_bank = 1'b1;
    assign saved_bank = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame        <= '0;
      read_enable  <= '0;
      write_enable <= '0;
    end else begin
      read_enable  <= '0;
      write_enable <= '0;
      if (ahead_valid) begin
        read_enable <= ahead_bank;
      end else if (stage_valid[1]) begin
        write_enable <= saved_bank;
      end
      if (ahead_valid && ahead_channel == 4'd15) begin
        frame <= frame + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_valid) begin
      address <= ahead_address;
    end else if (stage_valid[1]) begin
      address <= address_saved;
    end
    if (|read_enable) begin
      address_saved <= address;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macro A holds taps 1, 2, 6 and 7, macro B taps 3, 4, 5 and 8. Bit 63 of
  // A sits at its east edge and bit 0 of B at its west edge, so the crossing
  // taps (2 to 3, 7 to 8, 5 to 6) take the three lanes of each macro next to
  // the boundary, paired so that every crossing spans two lanes.
  logic [BANKS-1:0][63:0] read_a;
  logic [BANKS-1:0][63:0] read_b;
  logic [BANKS-1:0][63:0] write_a;
  logic [BANKS-1:0][63:0] write_b;
  logic [ADDR_BITS-1:0]   macro_address;

  assign macro_address = ADDR_BITS'(address[LOCAL_BITS-1:0]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_data
    // A lanes 3 to 0: taps 2, 7, 6, 1
    assign write_a[bank] = {read_a[bank][15:0], read_a[bank][31:16], read_b[bank][15:0], value_tap};
    // B lanes 3 to 0: taps 4, 3, 8, 5
    assign write_b[bank] = {read_b[bank][47:32], read_a[bank][63:48], read_a[bank][47:32], read_b[bank][63:48]};
  end

  if (BANKS == 1) begin : g_ram
    twfd_sram #(.WORDS(WORDS)) u_ram_a (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (read_enable[0]),
      .write      (write_enable[0]),
      .addr       (macro_address),
      .wdata      (write_a[0]),
      .wmask      ({64{1'b1}}),
      .rdata      (read_a[0]),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[0])
    );

    twfd_sram #(.WORDS(WORDS)) u_ram_b (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (read_enable[0]),
      .write      (write_enable[0]),
      .addr       (macro_address),
      .wdata      (write_b[0]),
      .wmask      ({64{1'b1}}),
      .rdata      (read_b[0]),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[1])
    );
  end else begin : g_ram
    twfd_sram #(.WORDS(WORDS)) u_ram_a0 (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (read_enable[0]),
      .write      (write_enable[0]),
      .addr       (macro_address),
      .wdata      (write_a[0]),
      .wmask      ({64{1'b1}}),
      .rdata      (read_a[0]),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[0])
    );

    twfd_sram #(.WORDS(WORDS)) u_ram_b0 (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (read_enable[0]),
      .write      (write_enable[0]),
      .addr       (macro_address),
      .wdata      (write_b[0]),
      .wmask      ({64{1'b1}}),
      .rdata      (read_b[0]),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[1])
    );

    twfd_sram #(.WORDS(WORDS)) u_ram_a1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (read_enable[1]),
      .write      (write_enable[1]),
      .addr       (macro_address),
      .wdata      (write_a[1]),
      .wmask      ({64{1'b1}}),
      .rdata      (read_a[1]),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[2])
    );

    twfd_sram #(.WORDS(WORDS)) u_ram_b1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (read_enable[1]),
      .write      (write_enable[1]),
      .addr       (macro_address),
      .wdata      (write_b[1]),
      .wmask      ({64{1'b1}}),
      .rdata      (read_b[1]),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[3])
    );
  end

  // ==========================================================================
  // Taps
  // ==========================================================================

  logic [63:0]      tap_a;
  logic [63:0]      tap_b;
  logic [8:0][15:0] taps;

  // Own select registers, so the wide tap multiplexers do not load the
  // channel pipeline.
  if (BANKS > 1) begin : g_tap_select
    logic bank_a;
    logic bank_b;

    always_ff @(posedge clk) begin
      bank_a <= stage_channel[1][3];
      bank_b <= stage_channel[1][3];
    end

    assign tap_a = read_a[bank_a];
    assign tap_b = read_b[bank_b];
  end else begin : g_tap_single
    assign tap_a = read_a[0];
    assign tap_b = read_b[0];
  end

  assign taps[0] = value_tap;
  assign taps[1] = tap_a[15:0];
  assign taps[2] = tap_a[63:48];
  assign taps[3] = tap_b[47:32];
  assign taps[4] = tap_b[63:48];
  assign taps[5] = tap_b[15:0];
  assign taps[6] = tap_a[31:16];
  assign taps[7] = tap_a[47:32];
  assign taps[8] = tap_b[31:16];

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  twfd_level_arith u_arith (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tap_valid            (stage_valid[2]),
    .tap_channel          (stage_channel[2]),
    .tap_commit           (stage_commit[2]),
    .tap_unsettled        (stage_unsettled[2]),
    .taps                 (taps),
    .pending_coefficients (pending_coefficients),
    .applied              (applied),
    .early_valid          (early_valid),
    .early_channel        (early_channel),
    .out_valid            (out_valid),
    .out_channel          (out_channel),
    .out_commit           (out_commit),
    .out_unsettled        (out_unsettled),
    .out_approximation    (out_approximation),
    .out_detail           (out_detail)
  );

endmodule
