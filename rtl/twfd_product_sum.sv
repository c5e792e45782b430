// ============================================================================
// twfd_product_sum.sv  Sum of five carry-save products
// ============================================================================

module twfd_product_sum #(
  parameter int WIDTH    = 35,
  parameter int PRODUCTS = 5,
  parameter int SHIFT    = 14
) (
  input  logic [PRODUCTS-1:0][WIDTH-1:0] product_sum,
  input  logic [PRODUCTS-1:0][WIDTH-1:0] product_carry,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry,
  output logic                           low_carry
);

  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(1) << (SHIFT - 1);

  logic [2*PRODUCTS:0][WIDTH-1:0] rows;

  always_comb begin
    for (int product = 0; product < PRODUCTS; product++) begin
      rows[2*product]   = product_sum[product];
      rows[2*product+1] = product_carry[product];
    end
    rows[2*PRODUCTS] = ROUNDING;
  end

  twfd_csa_tree #(
    .ROWS  (2 * PRODUCTS + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  // Carry out of the bits that the shift drops, so that the rounding stage
  // adds only the kept bits.
  logic [SHIFT:0] low_total;

  assign low_total = {1'b0, sum[SHIFT-1:0]} + {1'b0, carry[SHIFT-1:0]};
  assign low_carry = low_total[SHIFT];

endmodule
