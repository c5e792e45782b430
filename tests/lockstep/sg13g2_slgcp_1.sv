// ============================================================================
// sg13g2_slgcp_1.sv  Behavioural clock gate cell for Verilator
// ============================================================================

// The kit's model takes its delayed pins from specify checks, which Verilator
// drops, so its latch would never see the enable.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
