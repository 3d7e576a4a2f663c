// ===========================================================================
// sync_bit.sv  Two-stage synchronizer for one level
// ===========================================================================

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so neither reset can force the level that it carries
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], d};
  end

  assign q = stages[1];

endmodule
