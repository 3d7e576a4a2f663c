// ===========================================================================
// sample_pipe.sv  Sample input and output registers
// ===========================================================================

module sample_pipe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             smp_valid,
  input  logic [3:0][11:0] smp_i,
  input  logic [3:0][11:0] smp_q,

  output logic             out_valid,
  output logic [3:0][11:0] out_i,
  output logic [3:0][11:0] out_q,
  output logic             overrun
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // Cycles since the last valid sample at the port, saturating at 3
  logic [1:0]       gap;
  logic             in_valid;
  logic [3:0][11:0] in_i;
  logic [3:0][11:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap      <= 2'd3;
      in_valid <= 1'b0;
      overrun  <= 1'b0;
      in_i     <= '0;
      in_q     <= '0;
    end else begin
      in_valid <= smp_valid & (gap == 2'd3);
      overrun  <= smp_valid & (gap != 2'd3);
      in_i     <= smp_i;
      in_q     <= smp_q;

      if (smp_valid) begin
        gap <= 2'd0;
      end else if (gap != 2'd3) begin
        gap <= gap + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic data_clk;

  // Gates are open during reset so that gated registers also reset in a
  // two-state simulation, where the reset may never see a falling edge.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= in_i;
      out_q <= in_q;
    end
  end

endmodule
