// ============================================================================
// twfd_multiplier.sv  Booth radix-4 multiplier in carry-save form
// ============================================================================

module twfd_multiplier #(
  parameter int WIDTH = 35
) (
  input  logic [16:0]      multiplicand,
  // Booth digits of the coefficient
  input  logic [7:0]       single,
  input  logic [7:0]       double,
  input  logic [7:0]       negative,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = 8;

  // Each row carries its inverted sign bit, so the sign extensions reduce to
  // one constant of -2^17 per row.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (17 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_OFFSET = sign_offset();

  logic [DIGITS:0][WIDTH-1:0] rows;

  // Partial product rows
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [17:0] magnitude;
    logic [17:0] partial;

    always_comb begin
      magnitude = '0;
      if (single[digit]) begin
        magnitude = {multiplicand[16], multiplicand};
      end else if (double[digit]) begin
        magnitude = {multiplicand, 1'b0};
      end
    end

    assign partial = negative[digit] ? ~magnitude : magnitude;

    // The negation bit of the row below sits two places under this row.
    if (digit == 0) begin : g_row_first
      always_comb begin
        rows[digit] = '0;
        rows[digit][2*digit +: 17] = partial[16:0];
        rows[digit][2*digit+17] = ~partial[17];
      end
    end else begin : g_row_next
      always_comb begin
        rows[digit] = '0;
        rows[digit][2*digit +: 17] = partial[16:0];
        rows[digit][2*digit+17] = ~partial[17];
        rows[digit][2*digit-2] = negative[digit-1];
      end
    end
  end

  // Constant row
  always_comb begin
    rows[DIGITS] = SIGN_OFFSET;
    rows[DIGITS][2*DIGITS-2] = negative[DIGITS-1];
  end

  twfd_csa_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
