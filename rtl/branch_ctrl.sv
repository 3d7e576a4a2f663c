// ===========================================================================
// branch_ctrl.sv  Branch input registers and acquisition control
// ===========================================================================

module branch_ctrl
  import stilt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  smp_valid,
  input  logic [11:0]           smp_i,
  input  logic [11:0]           smp_q,
  input  logic                  cfg_valid,
  input  logic [4:0]            cfg_addr,
  input  logic [15:0]           cfg_data,
  input  logic                  acq_start,
  input  logic                  acq_stop,
  input  logic                  nco_load,
  input  logic [31:0]           nco_freq,
  input  logic [15:0]           nco_corr,

  output logic                  sample_valid,
  output logic                  sample_first,
  output logic [11:0]           sample_i,
  output logic [11:0]           sample_q,
  output logic [31:0]           nco_freq_reg,
  output logic [15:0]           nco_corr_reg,
  output logic [16*RATES-1:0]   slopes,
  output logic [3:0]            power_shift,
  output logic                  acq_clear,
  output logic                  acq_run
);

  localparam logic [4:0] POWER_SHIFT_ADDR = 5'd16;

  // ===========================================================================
  // Samples
  // ===========================================================================

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

  // ===========================================================================
  // Acquisition commands
  // ===========================================================================

  logic start_reg;
  logic stop_reg;
  logic first_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_reg <= 1'b0;
      stop_reg  <= 1'b0;
    end else begin
      start_reg <= acq_start;
      stop_reg  <= acq_stop;
    end
  end

  assign acq_clear = start_reg | stop_reg;

  // A stop captured at the same edge as a start wins, so that acquisition
  // never runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_run <= 1'b0;
    end else begin
      acq_run <= ~stop_reg & (start_reg | acq_run);
    end
  end

  // First sample captured at or after the start edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else begin
      first_pending <= ~stop_reg & (start_reg | first_pending) & ~sample_valid;
    end
  end

  assign sample_first = sample_valid & ~stop_reg & (start_reg | first_pending);

  // ===========================================================================
  // NCO control word
  // ===========================================================================

  logic nco_clk;

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (nco_load),
    .test_enable (test_mode),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq_reg <= '0;
      nco_corr_reg <= '0;
    end else begin
      nco_freq_reg <= nco_freq;
      nco_corr_reg <= nco_corr;
    end
  end

  // ===========================================================================
  // Configuration
  // ===========================================================================

  for (genvar r = 0; r < RATES; r++) begin : g_slope
    logic        slope_clk;
    logic [15:0] slope;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_valid && cfg_addr == 5'(r)),
      .test_enable (test_mode),
      .gated_clk   (slope_clk)
    );

    always_ff @(posedge slope_clk or negedge rst_n) begin
      if (!rst_n) begin
        slope <= '0;
      end else begin
        slope <= cfg_data;
      end
    end

    assign slopes[16*r +: 16] = slope;
  end

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (cfg_valid && cfg_addr == POWER_SHIFT_ADDR),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_shift <= '0;
    end else begin
      power_shift <= cfg_data[3:0];
    end
  end

endmodule
