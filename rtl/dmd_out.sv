// ===========================================================================
// dmd_out.sv  Demodulator output registers
// ===========================================================================

module dmd_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             out_update,
  input  logic             out_handoff,
  input  logic             out_track,
  input  logic [31:0]      loop_freq,
  input  logic [3:0][15:0] nco_corr,
  input  logic [3:0]       peak_rate,
  input  logic [7:0]       peak_bin,

  output logic             dmd_track,
  output logic             dmd_update,
  output logic             dmd_handoff,
  output logic [3:0]       dmd_rate,
  output logic [7:0]       dmd_bin,
  output logic [31:0]      dmd_freq,
  output logic [3:0][15:0] dmd_corr
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmd_track   <= 1'b0;
      dmd_update  <= 1'b0;
      dmd_handoff <= 1'b0;
    end else begin
      dmd_track   <= out_track;
      dmd_update  <= out_update;
      dmd_handoff <= out_handoff;
    end
  end

  // Loop words. The gate is open during reset so that these registers also
  // reset in a two-state simulation, where the reset may never fall.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (out_update | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      dmd_freq <= '0;
      dmd_corr <= '0;
      dmd_rate <= '0;
      dmd_bin  <= '0;
    end else begin
      dmd_freq <= loop_freq;
      dmd_corr <= nco_corr;
      if (out_handoff) begin
        dmd_rate <= peak_rate;
        dmd_bin  <= peak_bin;
      end
    end
  end

endmodule
