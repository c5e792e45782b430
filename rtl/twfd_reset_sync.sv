// ============================================================================
// twfd_reset_sync.sv  Reset synchroniser with scan bypass
// ============================================================================

module twfd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Release chain
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the pin drives the reset tree directly, so scan controls it.
  // An AND-OR rather than a mux keeps the output free of pulses on the
  // functional path when the pin changes.
  assign rst_out_n = rst_in_n && (stage[1] || test_mode);

endmodule
