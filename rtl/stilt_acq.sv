// ===========================================================================
// stilt_acq.sv  Stilt-ACQ top level
// ===========================================================================

module stilt_acq import stilt_pkg::*; (
  // Clocks and resets
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // Samples
  input  logic        smp_valid,
  input  logic [11:0] smp_i0,
  input  logic [11:0] smp_i1,
  input  logic [11:0] smp_i2,
  input  logic [11:0] smp_i3,
  input  logic [11:0] smp_q0,
  input  logic [11:0] smp_q1,
  input  logic [11:0] smp_q2,
  input  logic [11:0] smp_q3,

  // Demodulator
  output logic        dmd_track,
  output logic        dmd_update,
  output logic        dmd_handoff,
  output logic [3:0]  dmd_rate,
  output logic [7:0]  dmd_bin,
  output logic [31:0] dmd_freq,
  output logic [15:0] dmd_corr0,
  output logic [15:0] dmd_corr1,
  output logic [15:0] dmd_corr2,
  output logic [15:0] dmd_corr3,

  // AXI4-Lite control
  input  logic [14:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [14:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic axi_rst_n;

  reset_sync #(.STAGES(8)) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync #(.STAGES(2)) u_axi_reset (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

  // The AXI response valids must be low from the fall of aresetn, so their
  // reset asserts at once and is released through two stages like axi_rst_n
  logic [1:0] response_chain;
  logic       response_rst_n;

  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      response_chain <= '0;
    end else begin
      response_chain <= {response_chain[0], 1'b1};
    end
  end

  assign response_rst_n = test_mode ? aresetn : response_chain[1];

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  logic             branch_valid;
  logic [3:0][11:0] branch_i;
  logic [3:0][11:0] branch_q;
  logic             overrun;

  sample_pipe u_samples (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .smp_valid (smp_valid),
    .smp_i     ({smp_i3, smp_i2, smp_i1, smp_i0}),
    .smp_q     ({smp_q3, smp_q2, smp_q1, smp_q0}),
    .out_valid (branch_valid),
    .out_i     (branch_i),
    .out_q     (branch_q),
    .overrun   (overrun)
  );

  // ---------------------------------------------------------------------------
  // Branches
  // ---------------------------------------------------------------------------

  logic                       cfg_valid;
  logic [4:0]                 cfg_addr;
  logic [15:0]                cfg_data;
  logic                       acq_start;
  logic                       acq_stop;
  logic                       nco_load;
  logic [3:0][31:0]           nco_freq;
  logic [3:0][15:0]           nco_corr;
  logic [3:0]                 disc_valid;
  logic [3:0][15:0]           disc_phase;
  logic [3:0][15:0]           disc_freq;
  logic [3:0]                 sweep_start;
  logic [3:0]                 psum_valid;
  logic [3:0][PSUM_WIDTH-1:0] psum_data;

  acq_branch u_branch0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (branch_valid),
    .smp_i       (branch_i[0]),
    .smp_q       (branch_q[0]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .acq_start   (acq_start),
    .acq_stop    (acq_stop),
    .nco_load    (nco_load),
    .nco_freq    (nco_freq[0]),
    .nco_corr    (nco_corr[0]),
    .disc_valid  (disc_valid[0]),
    .disc_phase  (disc_phase[0]),
    .disc_freq   (disc_freq[0]),
    .sweep_start (sweep_start[0]),
    .psum_valid  (psum_valid[0]),
    .psum_data   (psum_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  acq_branch u_branch1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (branch_valid),
    .smp_i       (branch_i[1]),
    .smp_q       (branch_q[1]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .acq_start   (acq_start),
    .acq_stop    (acq_stop),
    .nco_load    (nco_load),
    .nco_freq    (nco_freq[1]),
    .nco_corr    (nco_corr[1]),
    .disc_valid  (disc_valid[1]),
    .disc_phase  (disc_phase[1]),
    .disc_freq   (disc_freq[1]),
    .sweep_start (sweep_start[1]),
    .psum_valid  (psum_valid[1]),
    .psum_data   (psum_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  acq_branch u_branch2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (branch_valid),
    .smp_i       (branch_i[2]),
    .smp_q       (branch_q[2]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .acq_start   (acq_start),
    .acq_stop    (acq_stop),
    .nco_load    (nco_load),
    .nco_freq    (nco_freq[2]),
    .nco_corr    (nco_corr[2]),
    .disc_valid  (disc_valid[2]),
    .disc_phase  (disc_phase[2]),
    .disc_freq   (disc_freq[2]),
    .sweep_start (sweep_start[2]),
    .psum_valid  (psum_valid[2]),
    .psum_data   (psum_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  acq_branch u_branch3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (branch_valid),
    .smp_i       (branch_i[3]),
    .smp_q       (branch_q[3]),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .acq_start   (acq_start),
    .acq_stop    (acq_stop),
    .nco_load    (nco_load),
    .nco_freq    (nco_freq[3]),
    .nco_corr    (nco_corr[3]),
    .disc_valid  (disc_valid[3]),
    .disc_phase  (disc_phase[3]),
    .disc_freq   (disc_freq[3]),
    .sweep_start (sweep_start[3]),
    .psum_valid  (psum_valid[3]),
    .psum_data   (psum_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32])
  );

  // The flow stitches the top's own chains
  assign scan_out[7:0] = 8'd0;

  // ---------------------------------------------------------------------------
  // Partial sums and map
  // ---------------------------------------------------------------------------

  logic                               cap_valid;
  logic                               cap_sweep_start;
  logic [PSUM_WIDTH/20-1:0][21:0]     sum_data;
  logic                               lockstep_error;

  psum_adder u_psum (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .psum_valid      (psum_valid),
    .sweep_start     (sweep_start),
    .psum_data       (psum_data),
    .cap_valid       (cap_valid),
    .cap_sweep_start (cap_sweep_start),
    .sum_data        (sum_data),
    .lockstep_error  (lockstep_error)
  );

  logic              acq_begin;
  logic              acq_end;
  logic              armed;
  logic [10:0]       dwells_copy;
  logic [15:0][15:0] slope_copy;
  logic              final_beat_now;
  logic              final_beat;
  logic              sweeping;
  logic [10:0]       dwells_done;
  logic [19:0]       sweep_cycles;
  logic [31:0]       peak_value;
  logic [3:0]        peak_rate;
  logic [7:0]        peak_bin;
  logic              peak_req;
  logic [11:0]       peak_entry;
  logic              peak_grant;
  logic              peak_read_valid;
  logic [31:0]       peak_read_data;
  logic              map_read_req;
  logic [11:0]       map_read_entry;
  logic              map_read_done;
  logic [31:0]       map_read_data;

  map_ctrl u_map (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .cap_valid       (cap_valid),
    .cap_sweep_start (cap_sweep_start),
    .sum_data        (sum_data),
    .acq_begin       (acq_begin),
    .acq_end         (acq_end),
    .armed           (armed),
    .dwells          (dwells_copy),
    .slope           (slope_copy),
    .final_beat_now  (final_beat_now),
    .final_beat      (final_beat),
    .sweeping        (sweeping),
    .dwells_done     (dwells_done),
    .sweep_cycles    (sweep_cycles),
    .peak_value      (peak_value),
    .peak_rate       (peak_rate),
    .peak_bin        (peak_bin),
    .peak_req        (peak_req),
    .peak_entry      (peak_entry),
    .peak_grant      (peak_grant),
    .peak_read_valid (peak_read_valid),
    .peak_read_data  (peak_read_data),
    .axi_req         (map_read_req),
    .axi_entry       (map_read_entry),
    .axi_read_done   (map_read_done),
    .axi_read_data   (map_read_data)
  );

  // ---------------------------------------------------------------------------
  // Peak check
  // ---------------------------------------------------------------------------

  logic [31:0] threshold_next;
  logic [7:0]  nbr_ratio_next;
  logic        seed_begin;
  logic        decide;
  logic        accept;
  logic [31:0] peak_word;
  logic [31:0] peak_word_value;

  peak_check u_peak (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .final_beat      (final_beat),
    .acq_end         (acq_end),
    .threshold_next  (threshold_next),
    .nbr_ratio_next  (nbr_ratio_next),
    .peak_value      (peak_value),
    .peak_rate       (peak_rate),
    .peak_bin        (peak_bin),
    .peak_req        (peak_req),
    .peak_entry      (peak_entry),
    .peak_grant      (peak_grant),
    .peak_read_valid (peak_read_valid),
    .peak_read_data  (peak_read_data),
    .seed_begin      (seed_begin),
    .decide          (decide),
    .accept          (accept),
    .peak_word       (peak_word),
    .peak_word_value (peak_word_value)
  );

  // ---------------------------------------------------------------------------
  // Tracking loops
  // ---------------------------------------------------------------------------

  logic        count_restart;
  logic        base_load;
  logic [31:0] base_load_freq;
  logic [31:0] base_copy;
  logic [11:0] loop_gain;
  logic [11:0] loop_gain_next;
  logic        out_update;
  logic        out_handoff;
  logic        out_track;
  logic [31:0] loop_freq;
  logic        tracking;
  logic [31:0] seed_freq;
  logic [15:0] segments;

  track_loop u_track (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .disc_valid     (disc_valid),
    .disc_phase     (disc_phase),
    .disc_freq      (disc_freq),
    .acq_end        (acq_end),
    .decide         (decide),
    .accept         (accept),
    .seed_begin     (seed_begin),
    .peak_rate      (peak_rate),
    .peak_bin       (peak_bin),
    .slope          (slope_copy),
    .base_copy      (base_copy),
    .base_load      (base_load),
    .base_load_freq (base_load_freq),
    .loop_gain      (loop_gain),
    .loop_gain_next (loop_gain_next),
    .count_restart  (count_restart),
    .sample_valid   (branch_valid),
    .nco_load       (nco_load),
    .nco_freq       (nco_freq),
    .nco_corr       (nco_corr),
    .out_update     (out_update),
    .out_handoff    (out_handoff),
    .out_track      (out_track),
    .loop_freq      (loop_freq),
    .tracking       (tracking),
    .seed_freq      (seed_freq),
    .segments       (segments)
  );

  logic [3:0][15:0] dmd_corr;

  dmd_out u_dmd (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .out_update  (out_update),
    .out_handoff (out_handoff),
    .out_track   (out_track),
    .loop_freq   (loop_freq),
    .nco_corr    (nco_corr),
    .peak_rate   (peak_rate),
    .peak_bin    (peak_bin),
    .dmd_track   (dmd_track),
    .dmd_update  (dmd_update),
    .dmd_handoff (dmd_handoff),
    .dmd_rate    (dmd_rate),
    .dmd_bin     (dmd_bin),
    .dmd_freq    (dmd_freq),
    .dmd_corr    (dmd_corr)
  );

  assign dmd_corr0 = dmd_corr[0];
  assign dmd_corr1 = dmd_corr[1];
  assign dmd_corr2 = dmd_corr[2];
  assign dmd_corr3 = dmd_corr[3];

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_write;
  logic        req_read;
  logic [14:0] req_waddr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic [14:0] req_raddr;
  logic        wack_toggle;
  logic        werr;
  logic        rack_toggle;
  logic        rerr;
  logic [31:0] rdata;
  logic        core_up;
  logic        irq_level;

  axi_slave u_axi (
    .aclk        (aclk),
    .arst_n      (axi_rst_n),
    .valid_rst_n (response_rst_n),
    .rst_n       (rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_read    (req_read),
    .req_waddr   (req_waddr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .req_raddr   (req_raddr),
    .wack_toggle (wack_toggle),
    .werr        (werr),
    .rack_toggle (rack_toggle),
    .rerr        (rerr),
    .rdata       (rdata),
    .core_up     (core_up),
    .irq_level   (irq_level)
  );

  reg_file u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_read        (req_read),
    .req_waddr       (req_waddr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .req_raddr       (req_raddr),
    .wack_toggle     (wack_toggle),
    .werr            (werr),
    .rack_toggle     (rack_toggle),
    .rerr            (rerr),
    .rdata           (rdata),
    .core_up         (core_up),
    .irq_level       (irq_level),
    .map_read_req    (map_read_req),
    .map_read_entry  (map_read_entry),
    .map_read_done   (map_read_done),
    .map_read_data   (map_read_data),
    .overrun         (overrun),
    .lockstep_error  (lockstep_error),
    .final_beat_now  (final_beat_now),
    .decide          (decide),
    .accept          (accept),
    .sweeping        (sweeping),
    .dwells_done     (dwells_done),
    .tracking        (tracking),
    .peak_word       (peak_word),
    .peak_value      (peak_word_value),
    .seed_freq       (seed_freq),
    .segments        (segments),
    .sweep_cycles    (sweep_cycles),
    .acq_begin       (acq_begin),
    .acq_end         (acq_end),
    .armed           (armed),
    .count_restart   (count_restart),
    .base_load       (base_load),
    .base_load_freq  (base_load_freq),
    .dwells_copy     (dwells_copy),
    .base_copy       (base_copy),
    .slope_copy      (slope_copy),
    .threshold_next  (threshold_next),
    .nbr_ratio_next  (nbr_ratio_next),
    .loop_gain       (loop_gain),
    .loop_gain_next  (loop_gain_next),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .acq_start       (acq_start),
    .acq_stop        (acq_stop)
  );

endmodule
