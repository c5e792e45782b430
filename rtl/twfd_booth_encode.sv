// ============================================================================
// twfd_booth_encode.sv  Radix-4 Booth digits of a coefficient
// ============================================================================

module twfd_booth_encode (
  input  logic [15:0] coefficient,
  output logic [7:0]  single,
  output logic [7:0]  double,
  output logic [7:0]  negative
);

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = coefficient[2*digit-1];
    end
    assign middle = coefficient[2*digit];
    assign high   = coefficient[2*digit+1];

    assign single[digit]   = middle ^ low;
    assign double[digit]   = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high;
  end

endmodule
