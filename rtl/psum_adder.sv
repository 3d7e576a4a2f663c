// ===========================================================================
// psum_adder.sv  Partial-sum capture and four-branch lane adders
// ===========================================================================

module psum_adder import stilt_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic [3:0]                           psum_valid,
  input  logic [3:0]                           sweep_start,
  input  logic [3:0][PSUM_WIDTH-1:0]           psum_data,

  output logic                                 cap_valid,
  output logic                                 cap_sweep_start,
  output logic [PSUM_WIDTH/20-1:0][21:0]       sum_data,
  output logic                                 lockstep_error
);

  localparam int BEAT_LANES = PSUM_WIDTH / 20;

  // ---------------------------------------------------------------------------
  // Capture registers
  // ---------------------------------------------------------------------------

  logic [3:0]                 valid_q;
  logic [3:0]                 start_q;
  logic [3:0][PSUM_WIDTH-1:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      start_q <= '0;
    end else begin
      valid_q <= psum_valid;
      start_q <= sweep_start;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic capture_clk;

    // Gates are open during reset so that gated registers also reset in a
    // two-state simulation, where the reset may never see a falling edge.
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (psum_valid[b] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    logic [PSUM_WIDTH-1:0] data_reg;

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_reg <= '0;
      end else begin
        data_reg <= psum_data[b];
      end
    end

    assign data_q[b] = data_reg;
  end

  // The beat stream follows branch 0, and a disagreement aborts the
  // acquisition
  assign cap_valid       = valid_q[0];
  assign cap_sweep_start = start_q[0];

  // ---------------------------------------------------------------------------
  // Lane adders
  // ---------------------------------------------------------------------------

  logic [BEAT_LANES-1:0][21:0] lane_sum;

  always_comb begin
    for (int j = 0; j < BEAT_LANES; j++) begin
      lane_sum[j] = 22'(data_q[0][20*j +: 20]) + 22'(data_q[1][20*j +: 20])
                  + 22'(data_q[2][20*j +: 20]) + 22'(data_q[3][20*j +: 20]);
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_q[0] | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else begin
      sum_data <= lane_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Lockstep check
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lockstep_error <= 1'b0;
    end else begin
      lockstep_error <= ((valid_q != 4'h0) & (valid_q != 4'hF))
                      | ((start_q != 4'h0) & (start_q != 4'hF));
    end
  end

endmodule
