// ============================================================================
// twfd_reset_sync.sv  Reset synchroniser with scan bypass
// ============================================================================

module twfd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Release chain, holding ones while in reset
  logic [1:0] stage;

  // The chain shifts a one out rather than a zero in, so the output starts
  // high and the first assertion of the pin is a falling edge. With a chain
  // that powers up at zero in simulation, the output would sit low from time
  // zero and registers on gated clocks would never see their reset value.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // In test mode the pin drives the reset tree directly, so scan controls it.
  // Outside test mode only the chain drives the tree, so the raw pin reaches
  // no register but the chain's own.
  assign rst_out_n = test_mode ? rst_in_n : !stage[1];

endmodule
