// ===========================================================================
// scan_shift_tb.sv  Shifts a pattern through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // SCAN_TOP selects stilt_acq (40 chains), else acq_branch (8 chains)
`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 40.0;
  localparam int  SHIFTS    = 1536;
  localparam int  WINDOW    = 256;

  // ===========================================================================
  // Clocks and edge count
  // ===========================================================================

  // Both clocks run at 40 ns in shift, in phase
  logic clk;
  int   cycle;

  initial begin
    clk   = 1'b0;
    cycle = -1;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design in shift mode
  // ===========================================================================

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [31:0] axi_rdata;
  logic [31:0] dmd_freq;
  logic [15:0] dmd_corr [4];
  logic [7:0]  dmd_bin;
  logic [3:0]  dmd_rate;
  logic [1:0]  axi_bresp;
  logic [1:0]  axi_rresp;
  logic        outputs_unused;

  stilt_acq dut (
    .clk         (clk),
    .aclk        (clk),
    .rst_n       (1'b1),
    .aresetn     (1'b1),
    .smp_valid   (1'b0),
    .smp_i0      (12'd0),
    .smp_i1      (12'd0),
    .smp_i2      (12'd0),
    .smp_i3      (12'd0),
    .smp_q0      (12'd0),
    .smp_q1      (12'd0),
    .smp_q2      (12'd0),
    .smp_q3      (12'd0),
    .dmd_track   (outputs_unused),
    .dmd_update  (),
    .dmd_handoff (),
    .dmd_rate    (dmd_rate),
    .dmd_bin     (dmd_bin),
    .dmd_freq    (dmd_freq),
    .dmd_corr0   (dmd_corr[0]),
    .dmd_corr1   (dmd_corr[1]),
    .dmd_corr2   (dmd_corr[2]),
    .dmd_corr3   (dmd_corr[3]),
    .axi_awaddr  (15'd0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (),
    .axi_bready  (1'b1),
    .axi_araddr  (15'd0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (),
    .axi_rready  (1'b1),
    .irq         (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic [39:0] psum_data;
  logic [15:0] disc_phase;
  logic [15:0] disc_freq;

  acq_branch dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_i       (12'd0),
    .smp_q       (12'd0),
    .cfg_valid   (1'b0),
    .cfg_addr    (5'd0),
    .cfg_data    (16'd0),
    .acq_start   (1'b0),
    .acq_stop    (1'b0),
    .nco_load    (1'b0),
    .nco_freq    (32'd0),
    .nco_corr    (16'd0),
    .disc_valid  (),
    .disc_phase  (disc_phase),
    .disc_freq   (disc_freq),
    .sweep_start (),
    .psum_valid  (),
    .psum_data   (psum_data),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Bit in[t] is driven before edge t and out[t] is read after edge t, so
  // a chain of L flops gives out[t] = in[t - L + 1].
  logic [SHIFTS-1:0] shifted_in  [CHAINS];
  logic [SHIFTS-1:0] shifted_out [CHAINS];
  logic [31:0]       noise       [CHAINS];

  initial begin
    foreach (noise[chain])
      noise[chain] = 32'h9E3779B9 * (chain + 1);
    scan_in = '0;
  end

  always @(negedge clk) begin
    if (cycle >= 0 && cycle < SHIFTS)
      foreach (shifted_out[chain])
        shifted_out[chain][cycle] = scan_out[chain];
    if (cycle + 1 < SHIFTS)
      foreach (noise[chain]) begin
        noise[chain] = noise[chain] ^ (noise[chain] << 13);
        noise[chain] = noise[chain] ^ (noise[chain] >> 17);
        noise[chain] = noise[chain] ^ (noise[chain] << 5);
        scan_in[chain] = noise[chain][31];
        shifted_in[chain][cycle + 1] = noise[chain][31];
      end
  end

  // ===========================================================================
  // Lengths
  // ===========================================================================

  // A length is the only delay at which the whole shifted pattern, at least
  // WINDOW bits, leaves the chain unchanged.
  initial begin
    int found;
    int length;
    bit match;

    wait (cycle == SHIFTS);
    @(negedge clk);
    foreach (shifted_in[chain]) begin
      found  = 0;
      length = 0;
      for (int delay = 0; delay < SHIFTS - WINDOW; delay++) begin
        match = 1'b1;
        for (int t = delay; t < SHIFTS && match; t++)
          if (shifted_out[chain][t] !== shifted_in[chain][t - delay])
            match = 1'b0;
        if (match) begin
          found++;
          if (found == 1)
            length = delay + 1;
        end
      end
      if (found == 1)
        $display("chain %0d length %0d", chain, length);
      else
        $display("chain %0d length none (%0d delays match)", chain, found);
    end
    $finish;
  end

endmodule
