// ============================================================================
// twfd_round.sv  Carry-propagate add, shift and saturation
// ============================================================================

module twfd_round #(
  parameter int WIDTH = 35,
  parameter int SHIFT = 14
) (
  input  logic [WIDTH-1:0] sum,
  input  logic [WIDTH-1:0] carry,
  input  logic             low_carry,
  output logic [15:0]      value
);

  localparam int KEPT = WIDTH - SHIFT;

  logic [KEPT-1:0]  shifted;
  logic             negative;
  logic             overflow;

  assign shifted  = sum[WIDTH-1:SHIFT] + carry[WIDTH-1:SHIFT] + KEPT'(low_carry);
  assign negative = shifted[KEPT-1];
  assign overflow = (shifted[KEPT-1:15] != {(KEPT - 15){negative}});

  always_comb begin
    if (!overflow) begin
      value = shifted[15:0];
    end else if (negative) begin
      value = 16'h8000;
    end else begin
      value = 16'h7FFF;
    end
  end

endmodule
