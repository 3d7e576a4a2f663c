// ===========================================================================
// sg13g2_slgcp_1.sv  Behavioral clock gate for unit simulation
// ===========================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // Enable latch, transparent while the clock is low
  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
