// ===========================================================================
// acq_branch.sv  Diversity branch partition
// ===========================================================================

module acq_branch
  import stilt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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

  output logic                  disc_valid,
  output logic [15:0]           disc_phase,
  output logic [15:0]           disc_freq,
  output logic                  sweep_start,
  output logic                  psum_valid,
  output logic [PSUM_WIDTH-1:0] psum_data,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Input registers and acquisition control
  // ===========================================================================

  logic                 sample_valid;
  logic                 sample_first;
  logic [11:0]          sample_i;
  logic [11:0]          sample_q;
  logic [31:0]          nco_freq_reg;
  logic [15:0]          nco_corr_reg;
  logic [16*RATES-1:0]  slopes;
  logic [3:0]           power_shift;
  logic                 acq_clear;
  logic                 acq_run;

  branch_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .acq_start    (acq_start),
    .acq_stop     (acq_stop),
    .nco_load     (nco_load),
    .nco_freq     (nco_freq),
    .nco_corr     (nco_corr),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .nco_freq_reg (nco_freq_reg),
    .nco_corr_reg (nco_corr_reg),
    .slopes       (slopes),
    .power_shift  (power_shift),
    .acq_clear    (acq_clear),
    .acq_run      (acq_run)
  );

  // ===========================================================================
  // Front end
  // ===========================================================================

  logic        derot_valid;
  logic        derot_first;
  logic [12:0] derot_i;
  logic [12:0] derot_q;

  nco_derotator u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .freq         (nco_freq_reg),
    .corr         (nco_corr_reg),
    .derot_valid  (derot_valid),
    .derot_first  (derot_first),
    .derot_i      (derot_i),
    .derot_q      (derot_q)
  );

  logic        fft_in_valid;
  logic        fft_in_first;
  logic [31:0] fft_in_data;

  pilot_wipe u_wipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .acq_clear    (acq_clear),
    .acq_run      (acq_run),
    .derot_valid  (derot_valid),
    .derot_first  (derot_first),
    .derot_i      (derot_i),
    .derot_q      (derot_q),
    .disc_valid   (disc_valid),
    .disc_phase   (disc_phase),
    .disc_freq    (disc_freq),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_data  (fft_in_data)
  );

  // ===========================================================================
  // Segment transform
  // ===========================================================================

  logic         seg_done;
  logic         step_en;
  logic         bfly_valid;
  logic         bfly_first;
  logic         bfly_last;
  logic [5:0]   bfly_bin;
  logic [127:0] bfly_data;

  segment_fft u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .acq_clear    (acq_clear),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_data  (fft_in_data),
    .seg_done     (seg_done),
    .step_en      (step_en),
    .bfly_valid   (bfly_valid),
    .bfly_first   (bfly_first),
    .bfly_last    (bfly_last),
    .bfly_bin     (bfly_bin),
    .bfly_data    (bfly_data)
  );

  // ===========================================================================
  // Power store and sweep
  // ===========================================================================

  logic [3:0]  slot;
  logic        ps_wr_valid;
  logic        ps_wr_bank;
  logic [8:0]  ps_wr_addr;
  logic [63:0] ps_wr_data;
  logic        ps_wr_first;
  logic        ps_wr_last;

  power_stage u_power (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .acq_clear    (acq_clear),
    .power_shift  (power_shift),
    .slot         (slot),
    .step_en      (step_en),
    .bfly_valid   (bfly_valid),
    .bfly_first   (bfly_first),
    .bfly_last    (bfly_last),
    .bfly_bin     (bfly_bin),
    .bfly_data    (bfly_data),
    .ps_wr_valid  (ps_wr_valid),
    .ps_wr_bank   (ps_wr_bank),
    .ps_wr_addr   (ps_wr_addr),
    .ps_wr_data   (ps_wr_data),
    .ps_wr_first  (ps_wr_first),
    .ps_wr_last   (ps_wr_last)
  );

  sweep_engine u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .acq_clear    (acq_clear),
    .acq_run      (acq_run),
    .slopes       (slopes),
    .seg_done     (seg_done),
    .step_en      (step_en),
    .ps_wr_valid  (ps_wr_valid),
    .ps_wr_bank   (ps_wr_bank),
    .ps_wr_addr   (ps_wr_addr),
    .ps_wr_data   (ps_wr_data),
    .ps_wr_first  (ps_wr_first),
    .ps_wr_last   (ps_wr_last),
    .slot         (slot),
    .sweep_start  (sweep_start),
    .psum_valid   (psum_valid),
    .psum_data    (psum_data)
  );

endmodule
