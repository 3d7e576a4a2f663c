// ===========================================================================
// four_state_tb.sv  Unknown control outputs after reset, four-state
// ===========================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Both resets are sampled low at edges 0 to 15 (16 clk cycles, 8 aclk
  // cycles), the minimum length of the interface, section 5. The core enters
  // reset at the eighth edge with rst_n low (edge 7), so every control
  // output must be known from edge 8 on.
  localparam real    PERIOD_NS   = 8.68;
  localparam longint RESET_EDGES = 16;
  localparam longint CHECK_FROM  = 8;
  localparam longint RUN_EDGES   = 10000;
  localparam int     WAIT_LIMIT  = 200;

  localparam logic [14:0] REG_ID          = 15'h000;
  localparam logic [14:0] REG_CTRL        = 15'h004;
  localparam logic [14:0] REG_STATUS      = 15'h008;
  localparam logic [14:0] REG_IRQ_ENABLE  = 15'h010;
  localparam logic [14:0] REG_DWELLS      = 15'h014;
  localparam logic [14:0] REG_POWER_SHIFT = 15'h018;
  localparam logic [14:0] REG_BASE_FREQ   = 15'h01C;
  localparam logic [14:0] REG_MAP         = 15'h4000;

  // ===========================================================================
  // Clocks and edge count
  // ===========================================================================

  // Edge 0 is the first rising edge of clk, and aclk rises at even edges
  logic   clk;
  logic   aclk;
  longint cycle;

  initial begin
    clk   = 1'b0;
    aclk  = 1'b0;
    cycle = -1;
    forever begin
      #(PERIOD_NS / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0);
      clk  = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        rst_n;
  logic        aresetn;
  logic        smp_valid;
  logic [11:0] smp_i [4];
  logic [11:0] smp_q [4];

  logic        dmd_track;
  logic        dmd_update;
  logic        dmd_handoff;
  logic [3:0]  dmd_rate;
  logic [7:0]  dmd_bin;
  logic [31:0] dmd_freq;
  logic [15:0] dmd_corr [4];

  logic [14:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [14:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  stilt_acq dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .smp_valid   (smp_valid),
    .smp_i0      (smp_i[0]),
    .smp_i1      (smp_i[1]),
    .smp_i2      (smp_i[2]),
    .smp_i3      (smp_i[3]),
    .smp_q0      (smp_q[0]),
    .smp_q1      (smp_q[1]),
    .smp_q2      (smp_q[2]),
    .smp_q3      (smp_q[3]),
    .dmd_track   (dmd_track),
    .dmd_update  (dmd_update),
    .dmd_handoff (dmd_handoff),
    .dmd_rate    (dmd_rate),
    .dmd_bin     (dmd_bin),
    .dmd_freq    (dmd_freq),
    .dmd_corr0   (dmd_corr[0]),
    .dmd_corr1   (dmd_corr[1]),
    .dmd_corr2   (dmd_corr[2]),
    .dmd_corr3   (dmd_corr[3]),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Inputs
  // ===========================================================================

  // Every input is known from time 0, and inputs change at falling edges
  initial begin
    rst_n       = 1'b0;
    aresetn     = 1'b0;
    smp_valid   = 1'b0;
    foreach (smp_i[branch]) begin
      smp_i[branch] = 12'd0;
      smp_q[branch] = 12'd0;
    end
    axi_awaddr  = 15'd0;
    axi_awvalid = 1'b0;
    axi_wdata   = 32'd0;
    axi_wstrb   = 4'd0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    axi_araddr  = 15'd0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 40'd0;
  end

  // Both resets rise together before edge RESET_EDGES
  always @(negedge clk)
    if (cycle + 1 == RESET_EDGES) begin
      rst_n   = 1'b1;
      aresetn = 1'b1;
    end

  // Samples every fourth edge from edge 64, from a 32-bit xorshift
  logic [31:0] noise;

  initial
    noise = 32'h2545F491;

  always @(negedge clk) begin
    smp_valid = (cycle + 1 >= 64) && ((cycle + 1) % 4 == 0);
    foreach (smp_i[branch]) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      smp_i[branch] = smp_valid ? noise[31:20] : 12'd0;
      smp_q[branch] = smp_valid ? noise[19:8] : 12'd0;
    end
  end

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // Branch outputs are read at the branch ports inside the top
  logic [3:0] disc_valid;
  logic [3:0] sweep_start;
  logic [3:0] psum_valid;

  assign disc_valid  = {dut.u_branch3.disc_valid, dut.u_branch2.disc_valid,
                        dut.u_branch1.disc_valid, dut.u_branch0.disc_valid};
  assign sweep_start = {dut.u_branch3.sweep_start, dut.u_branch2.sweep_start,
                        dut.u_branch1.sweep_start, dut.u_branch0.sweep_start};
  assign psum_valid  = {dut.u_branch3.psum_valid, dut.u_branch2.psum_valid,
                        dut.u_branch1.psum_valid, dut.u_branch0.psum_valid};

  localparam int CONTROLS = 16;

  logic [39:0] control_value [CONTROLS];
  string       control_name  [CONTROLS] = '{
    "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid", "axi_bresp", "axi_rresp", "irq",
    "dmd_track", "dmd_update", "dmd_handoff", "scan_out",
    "u_branch*.disc_valid", "u_branch*.sweep_start", "u_branch*.psum_valid",
    "u_branch*.scan_out"};
  longint      first_unknown [CONTROLS];
  int          unknown_edges;
  longint      checked_edges;

  initial begin
    foreach (first_unknown[index])
      first_unknown[index] = -1;
    unknown_edges = 0;
    checked_edges = 0;
  end

  always @(negedge clk) begin
    bit unknown;

    control_value[0]  = {39'd0, axi_awready};
    control_value[1]  = {39'd0, axi_wready};
    control_value[2]  = {39'd0, axi_arready};
    control_value[3]  = {39'd0, axi_bvalid};
    control_value[4]  = {39'd0, axi_rvalid};
    control_value[5]  = {38'd0, axi_bresp};
    control_value[6]  = {38'd0, axi_rresp};
    control_value[7]  = {39'd0, irq};
    control_value[8]  = {39'd0, dmd_track};
    control_value[9]  = {39'd0, dmd_update};
    control_value[10] = {39'd0, dmd_handoff};
    control_value[11] = scan_out;
    control_value[12] = {36'd0, disc_valid};
    control_value[13] = {36'd0, sweep_start};
    control_value[14] = {36'd0, psum_valid};
    control_value[15] = {dut.u_branch3.scan_out, dut.u_branch2.scan_out,
                         dut.u_branch1.scan_out, dut.u_branch0.scan_out, 8'd0};

    if (cycle >= CHECK_FROM) begin
      unknown = 1'b0;
      checked_edges++;
      foreach (control_value[index])
        if ($isunknown(control_value[index])) begin
          unknown = 1'b1;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            $display("FAIL %s is %b at edge %0d", control_name[index], control_value[index], cycle);
          end
        end
      if (unknown)
        unknown_edges++;
    end
  end

  // ===========================================================================
  // AXI master
  // ===========================================================================

  int failures;

  initial
    failures = 0;

  // The falling clk edge ahead of an aclk rising edge
  task automatic before_aclk_edge();
    @(negedge clk);
    while (aclk)
      @(negedge clk);
  endtask

  task automatic axi_write(input logic [14:0] address, input logic [31:0] data);
    int ticks;

    before_aclk_edge();
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    for (ticks = 0; ticks < WAIT_LIMIT && !(axi_awready === 1'b1 && axi_wready === 1'b1); ticks++)
      before_aclk_edge();
    @(posedge clk);
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (ticks == WAIT_LIMIT) begin
      $display("FAIL write of 0x%04h never accepted", address);
      failures++;
      return;
    end

    for (ticks = 0; ticks < WAIT_LIMIT && axi_bvalid !== 1'b1; ticks++)
      @(negedge clk);
    if (ticks == WAIT_LIMIT || axi_bresp !== 2'd0) begin
      $display("FAIL write of 0x%04h answered %b with %b", address, axi_bvalid, axi_bresp);
      failures++;
    end
    before_aclk_edge();
  endtask

  task automatic axi_read(input logic [14:0] address, output logic [31:0] data);
    int ticks;

    data = 'x;
    before_aclk_edge();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    for (ticks = 0; ticks < WAIT_LIMIT && axi_arready !== 1'b1; ticks++)
      before_aclk_edge();
    @(posedge clk);
    @(negedge clk);
    axi_arvalid = 1'b0;
    if (ticks == WAIT_LIMIT) begin
      $display("FAIL read of 0x%04h never accepted", address);
      failures++;
      return;
    end

    for (ticks = 0; ticks < WAIT_LIMIT && axi_rvalid !== 1'b1; ticks++)
      @(negedge clk);
    if (ticks == WAIT_LIMIT || axi_rresp !== 2'd0) begin
      $display("FAIL read of 0x%04h answered %b with %b", address, axi_rvalid, axi_rresp);
      failures++;
    end
    data = axi_rdata;
    before_aclk_edge();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    logic [31:0] data;

    // Register writes after the core has left reset
    wait (cycle >= RESET_EDGES + 16);
    axi_write(REG_DWELLS, 32'd1);
    axi_write(REG_POWER_SHIFT, 32'd8);
    axi_write(REG_BASE_FREQ, 32'h12345678);
    axi_write(REG_IRQ_ENABLE, 32'h7);

    // Register and map reads
    axi_read(REG_ID, data);
    if (data !== 32'h53414351) begin
      $display("FAIL ID read 0x%08h", data);
      failures++;
    end
    axi_read(REG_MAP + 15'(4 * 77), data);
    $display("map entry 77 before any sweep reads 0x%08h", data);

    // START, then the acquisition runs
    axi_write(REG_CTRL, 32'h1);
    repeat (64)
      @(negedge clk);
    axi_read(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      $display("FAIL STATUS 0x%08h after START, BUSY expected", data);
      failures++;
    end

    wait (cycle >= RUN_EDGES);
    @(negedge clk);
    foreach (first_unknown[index])
      if (first_unknown[index] >= 0)
        failures++;
    $display("edges %0d to %0d checked, %0d with an unknown control output", CHECK_FROM, cycle,
             unknown_edges);
    if (failures == 0 && checked_edges > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
