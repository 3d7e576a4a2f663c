// ===========================================================================
// port_record_tb.sv  Records demodulator outputs and map reads
// ===========================================================================

`timescale 1ns/1ps

module port_record_tb;

  stilt_acq_tb bench ();

  // ===========================================================================
  // Record file
  // ===========================================================================

  string record_path;
  int    record_file;

  initial begin
    if (!$value$plusargs("record=%s", record_path))
      record_path = "port_record.txt";
    record_file = $fopen(record_path, "w");
    if (record_file == 0) begin
      $display("BENCH FAIL cannot write %s", record_path);
      $finish;
    end
  end

  final
    $fclose(record_file);

  // ===========================================================================
  // Demodulator outputs
  // ===========================================================================

  // Output registers change at rising edges, so the falling edge sees the
  // value loaded at edge bench.cycle, as the bench records it.
  logic [31:0] dmd_now      [10];
  logic [31:0] dmd_previous [10];
  string       dmd_names    [10] = '{"dmd_track", "dmd_update", "dmd_handoff", "dmd_rate", "dmd_bin",
                                     "dmd_freq", "dmd_corr0", "dmd_corr1", "dmd_corr2", "dmd_corr3"};

  initial
    foreach (dmd_previous[field])
      dmd_previous[field] = 32'd0;

  always @(negedge bench.clk) begin
    dmd_now[0] = {31'd0, bench.dmd_track};
    dmd_now[1] = {31'd0, bench.dmd_update};
    dmd_now[2] = {31'd0, bench.dmd_handoff};
    dmd_now[3] = {28'd0, bench.dmd_rate};
    dmd_now[4] = {24'd0, bench.dmd_bin};
    dmd_now[5] = bench.dmd_freq;
    dmd_now[6] = {16'd0, bench.dmd_corr[0]};
    dmd_now[7] = {16'd0, bench.dmd_corr[1]};
    dmd_now[8] = {16'd0, bench.dmd_corr[2]};
    dmd_now[9] = {16'd0, bench.dmd_corr[3]};
    foreach (dmd_now[field])
      if (dmd_now[field] !== dmd_previous[field]) begin
        $fdisplay(record_file, "%0d %s 0x%08h", bench.cycle, dmd_names[field], dmd_now[field]);
        dmd_previous[field] = dmd_now[field];
      end
  end

  // ===========================================================================
  // Map reads
  // ===========================================================================

  // The bench drives AXI inputs at falling edges after even edges, so the
  // address is taken at the falling edges after odd edges, where it is
  // stable. The bench keeps rready high in this run, so each response is
  // valid for one aclk cycle and is seen once after its even edge.
  logic [14:0] read_address;

  initial
    read_address = 15'd0;

  always @(negedge bench.clk) begin
    if (bench.cycle % 2 == 1 && bench.axi_arvalid)
      read_address = bench.axi_araddr;
    if (bench.cycle % 2 == 0 && bench.axi_rvalid && read_address >= 15'h4000)
      $fdisplay(record_file, "%0d map %0d 0x%08h %0d", bench.cycle, (read_address - 15'h4000) / 4,
                bench.axi_rdata, bench.axi_rresp);
  end

endmodule
