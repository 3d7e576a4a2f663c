// ===========================================================================
// reset_sync.sv  Reset synchronizer, assertion and release
// ===========================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Both edges of the reset pass through the chain, so every register that
  // it drives changes only at a clock edge.
  logic [STAGES-1:0] chain;

  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_in_n};
  end

  // Test mode hands the reset to its port
  assign rst_out_n = test_mode ? rst_in_n : chain[STAGES-1];

endmodule
