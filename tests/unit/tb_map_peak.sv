// ===========================================================================
// tb_map_peak.sv  Unit testbench of map_ctrl and peak_check
// ===========================================================================

`timescale 1ns/1ps

module tb_map_peak;

  import stilt_pkg::*;

  localparam real HALF_PERIOD = 4.34;
  localparam int  BEAT_LANES  = PSUM_WIDTH / 20;
  localparam int  LANE_SPAN   = 256 / SWEEP_LANES;

  // ---------------------------------------------------------------------------
  // Clock and edge count
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   edge_count = 0;

  initial begin
    forever begin
      #(HALF_PERIOD) clk = 1'b0;
      #(HALF_PERIOD) clk = 1'b1;
      edge_count = edge_count + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Device: partial-sum adder, map and peak check
  // ---------------------------------------------------------------------------

  logic [3:0]                 psum_valid = '0;
  logic [3:0]                 sweep_start = '0;
  logic [3:0][PSUM_WIDTH-1:0] psum_data = '0;

  logic                           cap_valid;
  logic                           cap_sweep_start;
  logic [BEAT_LANES-1:0][21:0]    sum_data;
  logic                           lockstep_error;

  psum_adder u_psum (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .psum_valid (psum_valid), .sweep_start (sweep_start), .psum_data (psum_data),
    .cap_valid (cap_valid), .cap_sweep_start (cap_sweep_start),
    .sum_data (sum_data), .lockstep_error (lockstep_error)
  );

  logic              acq_begin = 1'b0;
  logic              acq_end = 1'b0;
  logic              armed = 1'b0;
  logic [10:0]       dwells = 11'd1;
  logic [15:0][15:0] slope = '0;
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
  logic              axi_req = 1'b0;
  logic [11:0]       axi_entry = '0;
  logic              axi_read_done;
  logic [31:0]       axi_read_data;

  map_ctrl u_map (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .cap_valid (cap_valid), .cap_sweep_start (cap_sweep_start), .sum_data (sum_data),
    .acq_begin (acq_begin), .acq_end (acq_end), .armed (armed), .dwells (dwells),
    .slope (slope), .final_beat_now (final_beat_now), .final_beat (final_beat),
    .sweeping (sweeping), .dwells_done (dwells_done), .sweep_cycles (sweep_cycles),
    .peak_value (peak_value), .peak_rate (peak_rate), .peak_bin (peak_bin),
    .peak_req (peak_req), .peak_entry (peak_entry), .peak_grant (peak_grant),
    .peak_read_valid (peak_read_valid), .peak_read_data (peak_read_data),
    .axi_req (axi_req), .axi_entry (axi_entry),
    .axi_read_done (axi_read_done), .axi_read_data (axi_read_data)
  );

  logic [31:0] threshold = '0;
  logic [7:0]  nbr_ratio = '0;
  logic        seed_begin;
  logic        decide;
  logic        accept;
  logic [31:0] peak_word;
  logic [31:0] peak_word_value;

  peak_check u_peak (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .final_beat (final_beat), .acq_end (acq_end),
    .threshold_next (threshold), .nbr_ratio_next (nbr_ratio),
    .peak_value (peak_value), .peak_rate (peak_rate), .peak_bin (peak_bin),
    .peak_req (peak_req), .peak_entry (peak_entry), .peak_grant (peak_grant),
    .peak_read_valid (peak_read_valid), .peak_read_data (peak_read_data),
    .seed_begin (seed_begin), .decide (decide), .accept (accept),
    .peak_word (peak_word), .peak_word_value (peak_word_value)
  );

  // ---------------------------------------------------------------------------
  // Reference map
  // ---------------------------------------------------------------------------

  longint map_model [16][256];
  longint dwell_value [16][256];
  int     errors = 0;

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("FAIL %s: got %0d (%h), expected %0d (%h)", what, got, got, want, want);
      errors++;
    end else begin
      $display("ok   %s = %0d", what, got);
    end
  endtask

  function automatic int magnitude(input int rate);
    int value;
    value = int'($signed(slope[rate]));
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit ranks_above(input int ra, input int ba, input int rb, input int bb);
    if (map_model[ra][ba] != map_model[rb][bb]) return map_model[ra][ba] > map_model[rb][bb];
    if (magnitude(ra) != magnitude(rb)) return magnitude(ra) < magnitude(rb);
    if (ra != rb) return ra < rb;
    return ba < bb;
  endfunction

  // Preload one map word straight into the macro model
  task automatic preload(input int rate, input int bin, input longint value);
    case (bin / 64)
      0: u_map.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{rate[3:0], bin[5:1]}][32*(bin%2) +: 32] = 32'(value);
      1: u_map.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{rate[3:0], bin[5:1]}][32*(bin%2) +: 32] = 32'(value);
      2: u_map.g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{rate[3:0], bin[5:1]}][32*(bin%2) +: 32] = 32'(value);
      default: u_map.g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{rate[3:0], bin[5:1]}][32*(bin%2) +: 32] = 32'(value);
    endcase
    map_model[rate][bin] = value;
  endtask

  // ---------------------------------------------------------------------------
  // Beat source
  // ---------------------------------------------------------------------------

  int last_beat_edge;

  task automatic drive_beat(input int rate, input int group, input int half);
    for (int j = 0; j < BEAT_LANES; j++) begin
      int     bin;
      longint rest;
      bin  = group + (j + BEAT_LANES * half) * LANE_SPAN;
      rest = dwell_value[rate][bin];
      for (int b = 0; b < 4; b++) begin
        longint part;
        part = (rest > 20'hFFFFF) ? 20'hFFFFF : rest;
        rest = rest - part;
        psum_data[b][20*j +: 20] = 20'(part);
      end
    end
    psum_valid = 4'hF;
  endtask

  task automatic run_dwell(input bit first);
    @(posedge clk);
    #1 sweep_start = 4'hF;
    @(posedge clk);
    #1 sweep_start = 4'h0;
    // First beat at W+18 for sweep_start registered at W
    repeat (17) @(posedge clk);
    for (int r = 0; r < 16; r++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int h = 0; h < PSUM_BEATS; h++) begin
          #1 drive_beat(r, g, h);
          @(posedge clk);
        end
        // Capture edge B of the group's last beat
        last_beat_edge = edge_count;
        #1 psum_valid = 4'h0;
        repeat (16 - PSUM_BEATS) @(posedge clk);
      end
    end

    for (int r = 0; r < 16; r++) begin
      for (int b = 0; b < 256; b++) begin
        longint total;
        total = first ? dwell_value[r][b] : map_model[r][b] + dwell_value[r][b];
        map_model[r][b] = (total > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : total;
      end
    end
  endtask

  task automatic start_acquisition(input int dwell_count);
    @(posedge clk);
    #1 acq_begin = 1'b1;
    acq_end = 1'b1;
    dwells  = 11'(dwell_count);
    @(posedge clk);
    #1 acq_begin = 1'b0;
    acq_end = 1'b0;
    repeat (20) @(posedge clk);
    #1 armed = 1'b1;
  endtask

  task automatic map_read(input int rate, input int bin, output longint value);
    @(posedge clk);
    #1 axi_req = 1'b1;
    axi_entry = {rate[3:0], bin[7:0]};
    @(posedge clk);
    #1 axi_req = 1'b0;
    while (!axi_read_done) begin
      @(posedge clk);
      #1;
    end
    value = axi_read_data;
  endtask

  task automatic compare_map(input string what);
    int mismatches;
    mismatches = 0;
    for (int r = 0; r < 16; r++) begin
      for (int b = 0; b < 256; b++) begin
        longint value;
        map_read(r, b, value);
        if (value != map_model[r][b]) begin
          if (mismatches < 5) $display("FAIL %s (%0d, %0d): got %h, expected %h", what, r, b, value, map_model[r][b]);
          mismatches++;
        end
      end
    end
    check({what, " mismatches"}, mismatches, 0);
  endtask

  // Decision at B+40 with the model's peak and check
  task automatic check_decision(input string what, input int want_accept);
    int     best_rate;
    int     best_bin;
    int     n;
    longint s;
    longint v;
    int     decide_edge;
    bit     model_accept;

    best_rate = 0;
    best_bin  = 0;
    for (int r = 0; r < 16; r++) begin
      for (int b = 0; b < 256; b++) begin
        if (ranks_above(r, b, best_rate, best_bin)) begin
          best_rate = r;
          best_bin  = b;
        end
      end
    end
    v = map_model[best_rate][best_bin];
    n = 0;
    s = 0;
    for (int dr = -1; dr <= 1; dr++) begin
      for (int db = -1; db <= 1; db++) begin
        if ((dr != 0 || db != 0) && best_rate + dr >= 0 && best_rate + dr <= 15) begin
          n++;
          s += map_model[best_rate + dr][(best_bin + db + 256) % 256];
        end
      end
    end
    model_accept = (v >= longint'(threshold)) && (4 * n * v >= longint'(nbr_ratio) * s);
    $display("%s: model peak (%0d, %0d) value %0d, N %0d, S %0d, accept %0d",
             what, best_rate, best_bin, v, n, s, model_accept);
    if (want_accept >= 0) check({what, " model accept"}, model_accept, want_accept);

    forever begin
      @(posedge clk);
      #1;
      if (decide) break;
    end
    decide_edge = edge_count + 1;
    check({what, " accept"}, accept, model_accept);
    check({what, " decision edge - B"}, decide_edge - last_beat_edge, 40);
    @(posedge clk);
    #1;
    check({what, " PEAK"}, peak_word, {1'b1, 19'd0, 4'(best_rate), 8'(best_bin)});
    check({what, " PEAK_VALUE"}, peak_word_value, v);
    armed = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  task automatic fill_random(input int limit);
    for (int r = 0; r < 16; r++) begin
      for (int b = 0; b < 256; b++) begin
        dwell_value[r][b] = longint'($urandom_range(limit));
      end
    end
  endtask

  task automatic neighbor_case(input string what, input int rate, input int bin,
                               input longint value, input int ratio, input longint extra,
                               input int want_accept);
    int n;
    fill_random(1000);
    dwell_value[rate][bin] = value;
    n = (rate == 0 || rate == 15) ? 5 : 8;
    // Neighbors share 4 * N * V / NBR_RATIO exactly, plus extra
    begin
      longint total;
      longint left;
      int     k;
      total = (4 * n * value) / ratio + extra;
      left  = total;
      k     = 0;
      for (int dr = -1; dr <= 1; dr++) begin
        for (int db = -1; db <= 1; db++) begin
          if ((dr != 0 || db != 0) && rate + dr >= 0 && rate + dr <= 15) begin
            longint part;
            k++;
            part = (k == n) ? left : total / n;
            left -= part;
            dwell_value[rate + dr][(bin + db + 256) % 256] = part;
          end
        end
      end
    end
    nbr_ratio = 8'(ratio);
    threshold = 32'(value);
    start_acquisition(1);
    run_dwell(1'b1);
    check_decision(what, want_accept);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    $display("SWEEP_LANES %0d", SWEEP_LANES);

    // Two dwells: first writes, second adds with saturation
    for (int r = 0; r < 16; r++) slope[r] = 16'(r * 37 - 250);
    fill_random(4 * 20'hFFFFF);
    start_acquisition(2);
    run_dwell(1'b1);
    compare_map("first dwell");
    preload(5, 17, 64'hFFFF_FFF0);
    preload(2, 200, 64'hFFFF_0000);
    preload(0, 0, 64'hFFFF_FFFF);
    preload(15, 255, 64'hFFFF_FFFE);
    fill_random(4 * 20'hFFFFF);
    dwell_value[5][17]   = 4 * 20'hFFFFF;
    dwell_value[2][200]  = 64'h1_0000;
    dwell_value[0][0]    = 0;
    dwell_value[15][255] = 1;
    check("dwells done after first", dwells_done, 1);
    check("sweep cycles", sweep_cycles, 65536 / SWEEP_LANES);
    run_dwell(1'b0);
    check_decision("two dwells", -1);
    compare_map("second dwell");

    // Tie rule: larger value, then smaller |slope|, lower rate, lower bin
    slope = '0;
    slope[5] = 16'd10;
    slope[6] = -16'sd3;
    slope[2] = 16'd3;
    slope[1] = 16'd4;
    slope[9] = -16'sd2;
    fill_random(1000);
    dwell_value[5][50]  = 3000000;
    dwell_value[6][40]  = 3000000;
    dwell_value[2][60]  = 3000000;
    dwell_value[2][94]  = 3000000;
    dwell_value[2][30]  = 3000000;
    dwell_value[2][158] = 3000000;
    dwell_value[1][30]  = 3000000;
    dwell_value[9][31]  = 2999999;
    nbr_ratio = 0;
    threshold = 0;
    start_acquisition(1);
    run_dwell(1'b1);
    check_decision("tie rule", -1);
    check("tie winner", peak_word[11:0], {4'd2, 8'd30});

    // Neighbor check at the corners of the map, at equality and one above
    slope = '0;
    neighbor_case("peak (0, 0) equal",       0,   0, 1000000, 200, 0, 1);
    neighbor_case("peak (0, 0) over",        0,   0, 1000000, 200, 1, 0);
    neighbor_case("peak (15, 255) equal",   15, 255, 2550000, 255, 0, 1);
    neighbor_case("peak (15, 255) over",    15, 255, 2550000, 255, 1, 0);
    neighbor_case("peak (15, 0) equal",     15,   0, 2000000, 64,  0, 1);
    neighbor_case("peak (0, 255) over",      0, 255, 2000000, 64,  1, 0);
    neighbor_case("peak (8, 0) equal",       8,   0, 1200000, 96,  0, 1);
    neighbor_case("peak (8, 255) over",      8, 255, 1200000, 96,  1, 0);

    // Threshold one above the peak
    fill_random(1000);
    dwell_value[7][128] = 2000000;
    nbr_ratio = 1;
    threshold = 2000001;
    start_acquisition(1);
    run_dwell(1'b1);
    check_decision("threshold above peak", 0);

    if (errors == 0) begin
      $display("PASS tb_map_peak");
    end else begin
      $display("FAIL tb_map_peak: %0d errors", errors);
    end
    $finish;
  end

endmodule
