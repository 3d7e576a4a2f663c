// ===========================================================================
// front_tb.sv  Branch front end against the reference model
// ===========================================================================

module front_tb;

  import stilt_pkg::*;

  typedef struct packed {
    logic         smp_valid;
    logic [11:0]  smp_i;
    logic [11:0]  smp_q;
    logic         cfg_valid;
    logic [4:0]   cfg_addr;
    logic [15:0]  cfg_data;
    logic         acq_start;
    logic         acq_stop;
    logic         nco_load;
    logic [31:0]  nco_freq;
    logic [15:0]  nco_corr;
  } stimulus_t;

  typedef struct packed {
    logic         derot_valid;
    logic         derot_first;
    logic [12:0]  derot_i;
    logic [12:0]  derot_q;
    logic         disc_valid;
    logic [15:0]  disc_phase;
    logic [15:0]  disc_freq;
    logic         fft_in_valid;
    logic         fft_in_first;
    logic [31:0]  fft_in_data;
    logic         acq_run;
    logic         acq_clear;
    logic [3:0]   power_shift;
    logic [255:0] slopes;
  } expect_t;

  localparam int MAX_CYCLES = 200000;

  stimulus_t stimulus [MAX_CYCLES];
  expect_t   expected [MAX_CYCLES];

  // ===========================================================================
  // Clock, reset and design
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.34 clk = ~clk;

  stimulus_t drive;

  logic               sample_valid;
  logic               sample_first;
  logic [11:0]        sample_i;
  logic [11:0]        sample_q;
  logic [31:0]        nco_freq_reg;
  logic [15:0]        nco_corr_reg;
  logic [255:0]       slopes;
  logic [3:0]         power_shift;
  logic               acq_clear;
  logic               acq_run;
  logic               derot_valid;
  logic               derot_first;
  logic signed [12:0] derot_i;
  logic signed [12:0] derot_q;
  logic               disc_valid;
  logic signed [15:0] disc_phase;
  logic signed [15:0] disc_freq;
  logic               fft_in_valid;
  logic               fft_in_first;
  logic [31:0]        fft_in_data;

  branch_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .smp_valid    (drive.smp_valid),
    .smp_i        (drive.smp_i),
    .smp_q        (drive.smp_q),
    .cfg_valid    (drive.cfg_valid),
    .cfg_addr     (drive.cfg_addr),
    .cfg_data     (drive.cfg_data),
    .acq_start    (drive.acq_start),
    .acq_stop     (drive.acq_stop),
    .nco_load     (drive.nco_load),
    .nco_freq     (drive.nco_freq),
    .nco_corr     (drive.nco_corr),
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

  nco_derotator u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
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

  pilot_wipe u_wipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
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
  // Comparison
  // ===========================================================================

  expect_t observed;

  assign observed = '{
    derot_valid:  derot_valid,
    derot_first:  derot_first,
    derot_i:      derot_i,
    derot_q:      derot_q,
    disc_valid:   disc_valid,
    disc_phase:   disc_phase,
    disc_freq:    disc_freq,
    fft_in_valid: fft_in_valid,
    fft_in_first: fft_in_first,
    fft_in_data:  fft_in_data,
    acq_run:      acq_run,
    acq_clear:    acq_clear,
    power_shift:  power_shift,
    slopes:       slopes
  };

  int errors = 0;
  int checked_samples = 0;
  int checked_groups = 0;
  int checked_inputs = 0;

  // Data fields are compared only while their strobe is high
  task automatic compare(int cycle, expect_t want, expect_t got);
    expect_t mask;
    mask = '1;
    if (!want.derot_valid) begin
      mask.derot_i = '0;
      mask.derot_q = '0;
    end
    if (!want.disc_valid) begin
      mask.disc_phase = '0;
      mask.disc_freq  = '0;
    end
    if (!want.fft_in_valid) begin
      mask.fft_in_data = '0;
    end
    if (((want ^ got) & mask) != '0) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH cycle %0d", cycle);
        $display("  expected %h", want & mask);
        $display("  observed %h", got & mask);
      end
    end
    checked_samples += int'(want.derot_valid);
    checked_groups  += int'(want.disc_valid);
    checked_inputs  += int'(want.fft_in_valid);
  endtask

  string stimulus_file;
  string expect_file;
  int    cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("expect=%s", expect_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +expect=FILE +cycles=N");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expect_file, expected, 0, cycles - 1);

    // Reset falls after time zero, so the asynchronous reset sees an edge
    drive = '0;
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive = stimulus[cycle];
      @(posedge clk);
      #1 compare(cycle, expected[cycle], observed);
    end

    $display("checked %0d cycles, %0d samples, %0d groups, %0d FFT inputs, %0d errors",
             cycles, checked_samples, checked_groups, checked_inputs, errors);
    if (errors == 0 && checked_inputs > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
