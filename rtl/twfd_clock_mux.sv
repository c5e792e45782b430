// ============================================================================
// twfd_clock_mux.sv  Static clock multiplexer wrapper
// ============================================================================

module twfd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // The select is a static mode pin, so a plain mux cell is glitch free here.
  sg13g2_mux2_2 u_cell (
    .X  (clk),
    .A0 (clk0),
    .A1 (clk1),
    .S  (select)
  );

endmodule
