// ===========================================================================
// tb_axi_regs.sv  Unit testbench of axi_slave and reg_file
// ===========================================================================

`timescale 1ns/1ps

module tb_axi_regs;

  localparam real HALF_PERIOD = 4.34;

  // ---------------------------------------------------------------------------
  // Clocks, resets and edge count
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int   edge_count = 0;

  // aclk rises with every second clk edge, in the same time step
  initial begin
    forever begin
      #(HALF_PERIOD) clk = 1'b0;
      #(HALF_PERIOD) clk = 1'b1;
      aclk = ~aclk;
      edge_count = edge_count + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic axi_rst_n;

  reset_sync #(.STAGES(8)) u_core_reset (
    .clk (clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (core_rst_n)
  );

  reset_sync #(.STAGES(2)) u_axi_reset (
    .clk (aclk), .rst_in_n (aresetn), .test_mode (1'b0), .rst_out_n (axi_rst_n)
  );

  logic [14:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [14:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata_axi;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;
  logic        irq;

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

  // The response valids are cleared as aresetn falls and released with the
  // rest of the AXI side (Stilt-ACQ interface, section 5.2)
  logic valid_rst_n;
  assign valid_rst_n = aresetn && axi_rst_n;

  axi_slave u_axi (
    .aclk (aclk), .arst_n (axi_rst_n), .valid_rst_n (valid_rst_n), .rst_n (rst_n),
    .axi_awaddr (awaddr), .axi_awvalid (awvalid), .axi_awready (awready),
    .axi_wdata (wdata), .axi_wstrb (wstrb), .axi_wvalid (wvalid), .axi_wready (wready),
    .axi_bresp (bresp), .axi_bvalid (bvalid), .axi_bready (bready),
    .axi_araddr (araddr), .axi_arvalid (arvalid), .axi_arready (arready),
    .axi_rdata (rdata_axi), .axi_rresp (rresp), .axi_rvalid (rvalid), .axi_rready (rready),
    .irq (irq),
    .req_toggle (req_toggle), .req_write (req_write), .req_read (req_read),
    .req_waddr (req_waddr), .req_wdata (req_wdata), .req_wstrb (req_wstrb),
    .req_raddr (req_raddr),
    .wack_toggle (wack_toggle), .werr (werr), .rack_toggle (rack_toggle), .rerr (rerr),
    .rdata (rdata), .core_up (core_up), .irq_level (irq_level)
  );

  logic              map_read_req;
  logic [11:0]       map_read_entry;
  logic              map_read_done = 1'b0;
  logic [31:0]       map_read_data = '0;
  logic              overrun = 1'b0;
  logic              lockstep_error = 1'b0;
  logic              decide = 1'b0;
  logic              acq_begin;
  logic              acq_end;
  logic              armed;
  logic              count_restart;
  logic              base_load;
  logic [31:0]       base_load_freq;
  logic [10:0]       dwells_copy;
  logic [31:0]       base_copy;
  logic [15:0][15:0] slope_copy;
  logic [31:0]       threshold_next;
  logic [7:0]        nbr_ratio_next;
  logic [11:0]       loop_gain;
  logic              cfg_valid;
  logic [4:0]        cfg_addr;
  logic [15:0]       cfg_data;
  logic              acq_start;
  logic              acq_stop;

  reg_file u_regs (
    .clk (clk), .rst_n (core_rst_n), .test_mode (1'b0),
    .req_toggle (req_toggle), .req_write (req_write), .req_read (req_read),
    .req_waddr (req_waddr), .req_wdata (req_wdata), .req_wstrb (req_wstrb),
    .req_raddr (req_raddr),
    .wack_toggle (wack_toggle), .werr (werr), .rack_toggle (rack_toggle), .rerr (rerr),
    .rdata (rdata), .core_up (core_up), .irq_level (irq_level),
    .map_read_req (map_read_req), .map_read_entry (map_read_entry),
    .map_read_done (map_read_done), .map_read_data (map_read_data),
    .overrun (overrun), .lockstep_error (lockstep_error), .final_beat_now (1'b0),
    .decide (decide), .accept (1'b0), .sweeping (1'b0), .dwells_done (11'd0),
    .tracking (1'b0), .peak_word (32'd0), .peak_value (32'd0), .seed_freq (32'd0),
    .segments (16'd0), .sweep_cycles (20'd16384),
    .acq_begin (acq_begin), .acq_end (acq_end), .armed (armed),
    .count_restart (count_restart), .base_load (base_load), .base_load_freq (base_load_freq),
    .dwells_copy (dwells_copy), .base_copy (base_copy), .slope_copy (slope_copy),
    .threshold_next (threshold_next), .nbr_ratio_next (nbr_ratio_next), .loop_gain (loop_gain), .loop_gain_next (),
    .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data),
    .acq_start (acq_start), .acq_stop (acq_stop)
  );

  // ---------------------------------------------------------------------------
  // Map stand-in: answers a map read after MAP_DELAY core cycles
  // ---------------------------------------------------------------------------

  int map_delay = 6;
  int map_requests = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (map_read_req) begin
        logic [11:0] entry;
        map_requests++;
        entry = map_read_entry;
        repeat (map_delay - 1) @(posedge clk);
        #1 map_read_done = 1'b1;
        map_read_data = {20'hA5A5A, entry};
        @(posedge clk);
        #1 map_read_done = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, expected %h (edge %0d)", what, got, want, edge_count);
      errors++;
    end else begin
      $display("ok   %s = %h", what, got);
    end
  endtask

  // Wait for the next aclk rising edge, then step past it
  task automatic next_aclk();
    @(posedge aclk);
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------

  int last_handshake;
  int last_response;

  task automatic axi_write(input logic [14:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp);
    awaddr  = addr;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    forever begin
      logic ready;
      ready = awready & wready;
      next_aclk();
      if (ready) break;
    end
    last_handshake = edge_count;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    forever begin
      logic seen;
      seen = bvalid;
      if (seen) break;
      next_aclk();
    end
    last_response = edge_count;
    resp = bresp;
    next_aclk();
  endtask

  task automatic axi_read(input logic [14:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    araddr  = addr;
    arvalid = 1'b1;
    forever begin
      logic ready;
      ready = arready;
      next_aclk();
      if (ready) break;
    end
    last_handshake = edge_count;
    arvalid = 1'b0;
    forever begin
      if (rvalid) break;
      next_aclk();
    end
    last_response = edge_count;
    data = rdata_axi;
    resp = rresp;
    next_aclk();
  endtask

  logic [1:0]  resp;
  logic [31:0] data;

  // Returns just after the aclk edge of the next write handshake
  task automatic wait_write_handshake();
    forever begin
      logic taken;
      taken = awvalid & awready & wvalid & wready;
      next_aclk();
      if (taken) break;
    end
  endtask

  task automatic write_ok(input logic [14:0] addr, input logic [31:0] value);
    axi_write(addr, value, 4'hF, resp);
    check($sformatf("write %h resp", addr), 64'(resp), 64'd0);
    check($sformatf("write %h latency", addr), 64'(last_response - last_handshake), 64'd2);
  endtask

  task automatic read_expect(input logic [14:0] addr, input logic [31:0] value,
                             input logic [1:0] want_resp);
    axi_read(addr, data, resp);
    check($sformatf("read %h resp", addr), 64'(resp), 64'(want_resp));
    check($sformatf("read %h data", addr), 64'(data), 64'(value));
  endtask

  // Both synchronizers are first filled with ones, so that the reset has a
  // falling edge in a two-state simulator
  task automatic power_on();
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (40) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(posedge clk);
    next_aclk();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    power_on();
    check("ready after reset", 64'({awready, wready, arready}), 64'h7);

    // ID, register latencies
    read_expect(15'h000, 32'h5341_4351, 2'b00);
    check("read latency", 64'(last_response - last_handshake), 64'd2);
    read_expect(15'h014, 32'd1, 2'b00);

    // DWELLS clamp and byte strobes
    write_ok(15'h014, 32'd7);
    read_expect(15'h014, 32'd7, 2'b00);
    write_ok(15'h014, 32'd0);
    read_expect(15'h014, 32'd1, 2'b00);
    write_ok(15'h014, 32'd2047);
    read_expect(15'h014, 32'd1024, 2'b00);
    write_ok(15'h014, 32'd5000);
    read_expect(15'h014, 32'd904, 2'b00);
    write_ok(15'h014, 32'h0001_0000);
    read_expect(15'h014, 32'd1, 2'b00);
    write_ok(15'h014, 32'd1024);
    read_expect(15'h014, 32'd1024, 2'b00);
    write_ok(15'h014, 32'd1025);
    read_expect(15'h014, 32'd1024, 2'b00);
    write_ok(15'h014, 32'd256);
    axi_write(15'h014, 32'h0000_0305, 4'b0001, resp);
    read_expect(15'h014, 32'h0000_0105, 2'b00);
    axi_write(15'h014, 32'h00FF_0000, 4'b0100, resp);
    read_expect(15'h014, 32'h0000_0105, 2'b00);
    axi_write(15'h014, 32'h0000_0700, 4'b0010, resp);
    read_expect(15'h014, 32'd1024, 2'b00);
    axi_write(15'h01C, 32'h1234_5678, 4'b1010, resp);
    read_expect(15'h01C, 32'h1200_5600, 2'b00);

    // Read-only and unmapped addresses
    axi_write(15'h000, 32'hFFFF_FFFF, 4'hF, resp);
    check("write ID resp", 64'(resp), 64'd0);
    read_expect(15'h000, 32'h5341_4351, 2'b00);
    read_expect(15'h03C, 32'd16384, 2'b00);
    read_expect(15'h080, 32'd0, 2'b10);
    read_expect(15'h100, 32'd0, 2'b10);
    axi_write(15'h03C, 32'd1, 4'hF, resp);
    check("write 0x03C resp", 64'(resp), 64'd0);
    read_expect(15'h03C, 32'd16384, 2'b00);
    axi_write(15'h080, 32'd1, 4'hF, resp);
    check("write 0x080 resp", 64'(resp), 64'd2);
    axi_write(15'h4000, 32'd1, 4'hF, resp);
    check("map write resp", 64'(resp), 64'd2);
    check("map write latency", 64'(last_response - last_handshake), 64'd2);
    read_expect(15'h07C, 32'd0, 2'b00);
    write_ok(15'h07C, 32'hFFFF_8001);
    read_expect(15'h07C, 32'h0000_8001, 2'b00);

    // Map read, after a write and after a read
    write_ok(15'h020, 32'h0BAD_F00D);
    axi_read(15'h4000 + 15'(4 * 5), data, resp);
    check("map read after a write", 64'(data), 64'({20'hA5A5A, 12'd5}));
    axi_read(15'h4000 + 15'(4 * (256 * 3 + 77)), data, resp);
    check("map read data", 64'(data), 64'({20'hA5A5A, 4'd3, 8'd77}));
    check("map read resp", 64'(resp), 64'd0);
    $display("map read answered at X+%0d", last_response - last_handshake);
    if (last_response - last_handshake > 20) begin
      $display("FAIL map read later than X+20");
      errors++;
    end

    $display("-- W1C and interrupts");
    // W1C and interrupts
    write_ok(15'h010, 32'd7);
    @(posedge clk);
    #1 overrun = 1'b1;
    @(posedge clk);
    #1 overrun = 1'b0;
    repeat (6) @(posedge clk);
    check("irq after overrun", 64'(irq), 64'd1);
    read_expect(15'h00C, 32'd2, 2'b00);
    write_ok(15'h00C, 32'd2);
    read_expect(15'h00C, 32'd0, 2'b00);
    repeat (6) @(posedge clk);
    check("irq after clear", 64'(irq), 64'd0);

    // Event at the clearing edge wins: the write executes at X+1
    fork
      axi_write(15'h00C, 32'd1, 4'hF, resp);
      begin
        wait_write_handshake();
        decide = 1'b1;
        @(posedge clk);
        #1 decide = 1'b0;
      end
    join
    read_expect(15'h00C, 32'd1, 2'b00);
    write_ok(15'h00C, 32'd1);
    read_expect(15'h00C, 32'd0, 2'b00);

    // One-cycle event still reaches irq
    write_ok(15'h010, 32'd4);
    @(posedge clk);
    #1 lockstep_error = 1'b1;
    @(posedge clk);
    #1 lockstep_error = 1'b0;
    fork
      begin
        int high = 0;
        repeat (12) begin
          @(posedge aclk);
          #1;
          if (irq) high = 1;
        end
        check("irq sees lockstep", 64'(high), 64'd1);
      end
    join
    write_ok(15'h00C, 32'd7);

    $display("-- START and STOP");
    // START: configuration beats at C+1..C+17, acq_start at C+18
    write_ok(15'h040, 32'd11);
    write_ok(15'h07C, 32'd26);
    write_ok(15'h018, 32'd9);
    fork
      axi_write(15'h004, 32'd1, 4'hF, resp);
      begin
        int c;
        int beats;
        beats = 0;
        @(posedge acq_begin);
        @(posedge clk);
        c = edge_count;
        forever begin
          @(posedge clk);
          #1;
          if (cfg_valid) begin
            if (beats == 0) check("first cfg beat at C+1", 64'(edge_count - c), 64'd1);
            if (cfg_addr == 5'd0) check("cfg SLOPE0", 64'(cfg_data), 64'd11);
            if (cfg_addr == 5'd15) check("cfg SLOPE15", 64'(cfg_data), 64'd26);
            if (cfg_addr == 5'd16) check("cfg POWER_SHIFT", 64'(cfg_data), 64'd9);
            beats++;
          end
          if (acq_start) begin
            check("acq_start at C+18", 64'(edge_count - c), 64'd18);
            check("cfg beats", 64'(beats), 64'd17);
            break;
          end
        end
      end
    join
    read_expect(15'h008, 32'd1, 2'b00);

    // STOP: acq_stop at C+1
    fork
      axi_write(15'h004, 32'd3, 4'hF, resp);
      begin
        int c;
        @(posedge acq_end);
        @(posedge clk);
        c = edge_count;
        forever begin
          @(posedge clk);
          #1;
          if (acq_stop) break;
        end
        check("acq_stop at C+1", 64'(edge_count - c), 64'd1);
      end
    join
    read_expect(15'h008, 32'd0, 2'b00);

    $display("-- aresetn with a map read in flight");
    // aresetn alone with a map read in flight: no response, no request
    // accepted until the core's answer has arrived
    map_delay = 30;
    araddr  = 15'h4010;
    arvalid = 1'b1;
    next_aclk();
    arvalid = 1'b0;
    aresetn = 1'b0;
    repeat (4) next_aclk();
    check("ready low in AXI reset", 64'({awready, wready, arready}), 64'd0);
    aresetn = 1'b1;
    repeat (4) next_aclk();
    check("ready held while the read is in flight", 64'({awready, wready, arready}), 64'd0);
    repeat (20) begin
      next_aclk();
      if (rvalid) begin
        $display("FAIL response after aresetn");
        errors++;
      end
    end
    check("ready after the discarded answer", 64'({awready, wready, arready}), 64'h7);
    map_delay = 6;
    read_expect(15'h014, 32'd1024, 2'b00);

    // aresetn alone at the handshake of a register write: it executes
    awaddr  = 15'h020;
    wdata   = 32'hCAFE_0001;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    #(2 * HALF_PERIOD);
    aresetn = 1'b0;
    next_aclk();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    repeat (3) next_aclk();
    check("no bvalid in AXI reset", 64'(bvalid), 64'd0);
    aresetn = 1'b1;
    repeat (4) next_aclk();
    check("no bvalid after AXI reset", 64'(bvalid), 64'd0);
    read_expect(15'h020, 32'hCAFE_0001, 2'b00);

    // First cycle after aresetn ends
    aresetn = 1'b0;
    repeat (8) next_aclk();
    aresetn = 1'b1;
    araddr  = 15'h014;
    arvalid = 1'b1;
    begin
      int start;
      start = edge_count;
      forever begin
        logic ready;
        ready = arready;
        next_aclk();
        if (ready) break;
      end
      $display("read accepted %0d edges after aresetn release", edge_count - start);
    end
    arvalid = 1'b0;
    forever begin
      if (rvalid) break;
      next_aclk();
    end
    check("read after aresetn", 64'(rdata_axi), 64'd1024);
    next_aclk();

    $display("-- rst_n during a map read");
    // rst_n during a map read: SLVERR
    map_delay = 30;
    fork
      axi_read(15'h4020, data, resp);
      begin
        @(negedge arvalid);
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b0;
      end
    join
    check("map read at core reset resp", 64'(resp), 64'd2);
    begin
      int fall;
      fall = edge_count;
      repeat (3) next_aclk();
      check("ready low in core reset", 64'({awready, wready, arready}), 64'd0);
    end
    repeat (12) next_aclk();
    rst_n = 1'b1;
    begin
      int start;
      start = edge_count;
      forever begin
        next_aclk();
        if (arready) break;
      end
      $display("ready %0d clk edges after rst_n release", edge_count - start);
    end
    map_delay = 6;
    read_expect(15'h014, 32'd1, 2'b00);
    read_expect(15'h01C, 32'd0, 2'b00);

    // rst_n at each phase of a register write: answer OKAY or SLVERR, never lost
    for (int phase = 0; phase < 8; phase++) begin
      fork
        axi_write(15'h020, 32'h5555_0000 + phase, 4'hF, resp);
        begin
          @(negedge awvalid);
          repeat (phase) #(2 * HALF_PERIOD);
          #1 rst_n = 1'b0;
        end
      join
      $display("rst_n %0d half-cycles after a write handshake: bresp %0d", 2 * phase, resp);
      repeat (20) next_aclk();
      rst_n = 1'b1;
      repeat (20) next_aclk();
      check("ready after core reset", 64'({awready, wready, arready}), 64'h7);
      read_expect(15'h014, 32'd1, 2'b00);
    end

    // rst_n at each offset from a map read: OKAY with the right data or
    // SLVERR, and nothing executed again after the reset
    $display("-- rst_n swept across a map read");
    for (int offset = -8; offset <= 24; offset++) begin
      int requests;
      fork
        axi_read(15'h4000 + 15'(4 * 900), data, resp);
        begin
          repeat (2) @(posedge aclk);
          repeat (offset + 8) @(posedge clk);
          #1 rst_n = 1'b0;
        end
      join
      if (resp == 2'b00) begin
        check($sformatf("map read OKAY data, reset offset %0d", offset), 64'(data), 64'({20'hA5A5A, 12'd900}));
      end else begin
        check($sformatf("map read SLVERR data, reset offset %0d", offset), 64'(data), 64'd0);
      end
      repeat (30) @(posedge clk);
      #1 rst_n = 1'b1;
      requests = map_requests;
      repeat (40) next_aclk();
      check($sformatf("no request executed after the reset, offset %0d", offset), 64'(map_requests - requests), 64'd0);
      read_expect(15'h008, 32'd0, 2'b00);
    end

    // Ready falls by the third aclk edge after rst_n falls
    for (int phase = 0; phase < 2; phase++) begin
      int fall;
      #(2 * HALF_PERIOD * phase + 1);
      rst_n = 1'b0;
      fall = edge_count;
      for (int k = 1; k <= 4; k++) begin
        next_aclk();
        $display("aclk edge %0d after rst_n fall: ready %b", k, arready);
      end
      check("ready low by third aclk edge", 64'(arready), 64'd0);
      repeat (12) next_aclk();
      rst_n = 1'b1;
      repeat (20) next_aclk();
    end

    if (errors == 0) begin
      $display("PASS tb_axi_regs");
    end else begin
      $display("FAIL tb_axi_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
