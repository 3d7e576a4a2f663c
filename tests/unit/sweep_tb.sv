// ===========================================================================
// sweep_tb.sv  Power stage and sweep engine against a golden model
// ===========================================================================

`timescale 1ns/1ps

module sweep_tb;

  import stilt_pkg::*;

  localparam int  WINDOW      = 65536 / SWEEP_LANES;
  localparam int  GROUP_COUNT = 256 / SWEEP_LANES;
  localparam int  BEAT_LANES  = PSUM_WIDTH / 20;
  localparam int  HOLE_PHASE  = 5;
  localparam int  LOAD_STEP   = 1565;
  localparam int  FIRST_STEP  = 1572;
  localparam int  LAST_STEP   = 1824;
  localparam int  PERIOD      = 4096;

  // =========================================================================
  // Clock, reset and device under test
  // =========================================================================

  logic clk = 1'b0;

  always #4.34 clk = ~clk;

  logic                  rst_n;
  logic                  acq_clear;
  logic                  acq_run;
  logic [255:0]          slopes;
  logic [3:0]            power_shift;
  logic                  seg_done;
  logic                  step_en;
  logic                  bfly_valid;
  logic                  bfly_first;
  logic                  bfly_last;
  logic [5:0]            bfly_bin;
  logic [127:0]          bfly_data;
  logic [3:0]            slot;
  logic                  ps_wr_valid;
  logic                  ps_wr_bank;
  logic [8:0]            ps_wr_addr;
  logic [63:0]           ps_wr_data;
  logic                  ps_wr_first;
  logic                  ps_wr_last;
  logic                  sweep_start;
  logic                  psum_valid;
  logic [PSUM_WIDTH-1:0] psum_data;

  power_stage u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .acq_clear   (acq_clear),
    .power_shift (power_shift),
    .slot        (slot),
    .step_en     (step_en),
    .bfly_valid  (bfly_valid),
    .bfly_first  (bfly_first),
    .bfly_last   (bfly_last),
    .bfly_bin    (bfly_bin),
    .bfly_data   (bfly_data),
    .ps_wr_valid (ps_wr_valid),
    .ps_wr_bank  (ps_wr_bank),
    .ps_wr_addr  (ps_wr_addr),
    .ps_wr_data  (ps_wr_data),
    .ps_wr_first (ps_wr_first),
    .ps_wr_last  (ps_wr_last)
  );

  sweep_engine u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .acq_clear   (acq_clear),
    .acq_run     (acq_run),
    .slopes      (slopes),
    .seg_done    (seg_done),
    .step_en     (step_en),
    .ps_wr_valid (ps_wr_valid),
    .ps_wr_bank  (ps_wr_bank),
    .ps_wr_addr  (ps_wr_addr),
    .ps_wr_data  (ps_wr_data),
    .ps_wr_first (ps_wr_first),
    .ps_wr_last  (ps_wr_last),
    .slot        (slot),
    .sweep_start (sweep_start),
    .psum_valid  (psum_valid),
    .psum_data   (psum_data)
  );

  // =========================================================================
  // Golden model state
  // =========================================================================

  longint cycle = 0;
  int     errors = 0;
  bit     debug;

  // Requests from the scenario, taken at the next edge
  bit     req_start;
  bit     req_stop;
  bit     req_segment;
  int     req_bare;
  bit     random_holes;

  // Transform in flight
  bit            tr_active;
  int            tr_step;
  int            tr_end;
  bit            tr_counted;
  bit            tr_stale;
  bit            tr_accepted;
  longint        tr_m;
  int            tr_slot;
  logic [127:0]  tr_bfly  [64];
  logic [15:0]   tr_power [256];
  bit            seg_is_transform;

  // Store and dwell
  longint        segments;
  int            model_slot;
  logic [15:0]   stored_power [16][256];
  longint        stored_m     [16];
  longint        window_start = -1;
  longint        window_end   = -1;
  int            windows;
  int            windows_cut;
  int            spectra_stored;
  int            spectra_dropped;
  int            beats_checked;
  int            read_count;
  bit            snapshot_due;

  logic [PSUM_WIDTH-1:0] expected_beat  [longint];
  bit                    expected_start [longint];

  function automatic int digit_reverse(int u);
    return 16 * (u % 4) + 4 * ((u / 4) % 4) + u / 16;
  endfunction

  function automatic logic [15:0] random_component();
    int pick = $urandom_range(0, 9);
    if (pick == 0) return 16'h8000;
    if (pick == 1) return 16'h7FFF;
    if (pick < 5)  return 16'($urandom_range(0, 511) - 256);
    if (pick < 8)  return 16'($urandom_range(0, 16383) - 8192);
    return 16'($urandom);
  endfunction

  function automatic logic [15:0] bin_power(logic [31:0] word, logic [3:0] shift);
    longint re = longint'($signed(word[31:16]));
    longint im = longint'($signed(word[15:0]));
    longint p  = (re * re + im * im) >> shift;
    return (p > 65535) ? 16'hFFFF : 16'(p);
  endfunction

  function automatic int track_offset(int rate, longint m);
    longint slope = longint'($signed(slopes[16*rate +: 16]));
    longint x     = slope * m + 128;
    longint q     = (x >= 0) ? x / 256 : -((-x + 255) / 256);
    return int'(((q % 256) + 256) % 256);
  endfunction

  function automatic bit is_hole(longint e);
    if (e % 16 == HOLE_PHASE) return 1'b1;
    return random_holes && ($urandom_range(0, 7) == 0);
  endfunction

  // Beats of one sweep whose first read is at edge start
  task automatic schedule_sweep(longint start);
    int off [16][16];
    for (int r = 0; r < 16; r++) begin
      for (int s = 0; s < 16; s++) begin
        off[r][s] = track_offset(r, stored_m[s]);
      end
    end
    for (int r = 0; r < 16; r++) begin
      for (int g = 0; g < GROUP_COUNT; g++) begin
        longint last_read = start + (r * GROUP_COUNT + g) * 16 + 15;
        logic [19:0] lane [SWEEP_LANES];
        logic [PSUM_WIDTH-1:0] beat;
        for (int j = 0; j < SWEEP_LANES; j++) begin
          lane[j] = '0;
          for (int s = 0; s < 16; s++) begin
            lane[j] += {4'd0, stored_power[s][(g + j * GROUP_COUNT + off[r][s]) % 256]};
          end
        end
        for (int beat_index = 0; beat_index < PSUM_BEATS; beat_index++) begin
          for (int j = 0; j < BEAT_LANES; j++) begin
            beat[20*j +: 20] = lane[beat_index * BEAT_LANES + j];
          end
          expected_beat[last_read + 3 + beat_index] = beat;
        end
      end
    end
    expected_start[start] = 1'b1;
  endtask

  task automatic model_clear(longint e);
    longint keys [$];
    segments   = 0;
    model_slot = 0;
    if (tr_active) tr_stale = 1'b1;
    tr_accepted = 1'b0;
    if (window_start >= 0 && window_end >= e) begin
      if (window_start > e) begin
        window_start = -1;
        window_end   = -1;
      end else begin
        window_end = e;
        windows_cut++;
      end
    end
    foreach (expected_beat[k]) if (k >= e) keys.push_back(k);
    foreach (keys[i]) expected_beat.delete(keys[i]);
    keys.delete();
    foreach (expected_start[k]) if (k >= e) keys.push_back(k);
    foreach (keys[i]) expected_start.delete(keys[i]);
  endtask

  // =========================================================================
  // Stimulus and model, one edge at a time
  // =========================================================================

  // Every value below is the one held in the cycle that ends at this edge,
  // since the bench drives the device with nonblocking assignments.
  always @(posedge clk) begin
    automatic longint e = cycle + 1;
    automatic bit     in_window = (window_start >= 0) && (e >= window_start) && (e <= window_end);
    automatic bit     read0 = u_sweep.u_ps0.men && !u_sweep.u_ps0.wen;
    automatic bit     read1 = u_sweep.u_ps1.men && !u_sweep.u_ps1.wen;
    automatic bit     write0 = u_sweep.u_ps0.men && u_sweep.u_ps0.wen;
    automatic bit     write1 = u_sweep.u_ps1.men && u_sweep.u_ps1.wen;
    automatic bit     write_expected = 1'b0;
    automatic int     write_bank = 0;
    automatic logic [8:0]  write_addr = '0;
    automatic logic [63:0] write_data = '0;

    cycle <= e;

    if (rst_n) begin

      // Acquisition control
      if (acq_clear) model_clear(e);

      // Segment count
      if (seg_done && acq_run && !acq_clear) begin
        if (seg_is_transform) begin
          tr_m       = segments;
          tr_counted = 1'b1;
        end
        segments++;
      end else if (seg_done && seg_is_transform) begin
        tr_stale = 1'b1;
      end

      // Transform steps
      if (step_en && tr_active) begin
        automatic int s = tr_step;
        // The FFT's output register loads butterfly u at LOAD_STEP + 4u,
        // with bfly_valid set for one step, and holds it until its next
        // load. Passes 0 to 2 load other values with bfly_valid low, and so
        // does the step at which butterfly 64 would load, so that a read
        // after the last hold ends is seen.
        if (s >= LOAD_STEP && s < LOAD_STEP + 256 && (s - LOAD_STEP) % 4 == 0) begin
          automatic int u = (s - LOAD_STEP) / 4;
          bfly_valid <= 1'b1;
          bfly_first <= (u == 0);
          bfly_last  <= (u == 63);
          bfly_bin   <= 6'(digit_reverse(u));
          bfly_data  <= tr_bfly[u];
        end else if ((s < 1560 && s % 8 == 5) || s == LOAD_STEP + 256) begin
          bfly_valid <= 1'b0;
          bfly_first <= 1'($urandom);
          bfly_last  <= 1'($urandom);
          bfly_bin   <= 6'($urandom);
          bfly_data  <= {$urandom, $urandom, $urandom, $urandom};
        end else begin
          bfly_valid <= 1'b0;
        end

        if (s == FIRST_STEP) begin
          if (acq_run && !acq_clear && tr_counted && !tr_stale && !in_window) begin
            tr_accepted = 1'b1;
            tr_slot     = model_slot;
            stored_m[model_slot] = tr_m;
            for (int b = 0; b < 256; b++) stored_power[model_slot][b] = tr_power[b];
            spectra_stored++;
          end else begin
            spectra_dropped++;
            if (debug) $display("edge %0d: drop run %0b clear %0b counted %0b stale %0b window %0b", e, acq_run, acq_clear, tr_counted, tr_stale, in_window);
          end
        end

        if (s >= FIRST_STEP && s <= LAST_STEP && (s - FIRST_STEP) % 4 == 0 && tr_accepted && !acq_clear) begin
          automatic int k = digit_reverse((s - FIRST_STEP) / 4);
          write_expected = 1'b1;
          write_bank = k / 32;
          write_addr = {4'(tr_slot), 5'(k % 32)};
          for (int t = 0; t < 4; t++) write_data[16*t +: 16] = tr_power[k + 64 * t];
        end

        if (s == LAST_STEP && tr_accepted && !acq_clear) begin
          tr_accepted = 1'b0;
          if (model_slot == 15) begin
            model_slot   = 0;
            window_start = e + 1;
            window_end   = e + WINDOW;
            read_count   = 0;
            windows++;
            schedule_sweep(window_start);
            if (debug) begin
              $display("edge %0d: window %0d to %0d", e, window_start, window_end);
              $write("slot segments");
              for (int i = 0; i < 16; i++) $write(" %0d", stored_m[i]);
              $display("");
            end
            snapshot_due = 1'b1;
          end else begin
            model_slot++;
          end
        end

        tr_step++;
        if (tr_step > tr_end) tr_active = 1'b0;
      end

      // Store accesses at this edge
      if (in_window) begin
        read_count++;
        if (!(read0 || read1) || write0 || write1) begin
          $display("ERROR edge %0d: window read missing or write in window", e);
          errors++;
        end
        if (SWEEP_LANES == 8 && !(read0 && read1)) begin
          $display("ERROR edge %0d: both banks must be read", e);
          errors++;
        end
        if (SWEEP_LANES != 8 && read0 && read1) begin
          $display("ERROR edge %0d: both banks read", e);
          errors++;
        end
        if (e == window_end && window_end == window_start + WINDOW - 1 && read_count != WINDOW) begin
          $display("ERROR edge %0d: window of %0d reads", e, read_count);
          errors++;
        end
      end else if (read0 || read1) begin
        $display("ERROR edge %0d: store read outside the window", e);
        errors++;
      end

      if (write_expected) begin
        automatic bit good = (write_bank == 0) ? (write0 && !write1) : (write1 && !write0);
        good = good && u_sweep.u_ps0.addr == write_addr && u_sweep.u_ps0.din == write_data;
        if (!good) begin
          $display("ERROR edge %0d: store write expected at bank %0d address %0h", e, write_bank, write_addr);
          errors++;
        end
      end else if (write0 || write1) begin
        $display("ERROR edge %0d: unexpected store write at address %0h", e, u_sweep.u_ps0.addr);
        errors++;
      end

      // Next transform or bare segment count
      seg_is_transform <= 1'b0;
      if (req_segment) begin
        req_segment = 1'b0;
        if (tr_active) begin
          $display("ERROR edge %0d: bench started overlapping transforms", e);
          errors++;
        end
        tr_active   = 1'b1;
        tr_step     = 0;
        tr_end      = LAST_STEP + $urandom_range(0, 3);
        tr_counted  = 1'b0;
        tr_stale    = 1'b0;
        tr_accepted = 1'b0;
        for (int u = 0; u < 64; u++) begin
          automatic int k = digit_reverse(u);
          for (int t = 0; t < 4; t++) begin
            tr_bfly[u][32*t +: 32]  = {random_component(), random_component()};
            tr_power[k + 64 * t]    = bin_power(tr_bfly[u][32*t +: 32], power_shift);
          end
        end
        seg_done         <= 1'b1;
        seg_is_transform <= 1'b1;
      end else if (req_bare > 0) begin
        req_bare--;
        seg_done <= 1'b1;
      end else begin
        seg_done <= 1'b0;
      end

      step_en <= tr_active && !is_hole(e + 1);

      acq_clear <= req_start || req_stop;
      if (req_stop) acq_run <= 1'b0;
      else if (req_start) acq_run <= 1'b1;
      req_start = 1'b0;
      req_stop  = 1'b0;
    end
  end

  // =========================================================================
  // Output checks, after each edge
  // =========================================================================

  always @(negedge clk) begin
    if (rst_n) begin
      if (expected_beat.exists(cycle)) begin
        if (!psum_valid || psum_data !== expected_beat[cycle]) begin
          if (errors < 20) begin
            $display("ERROR edge %0d: beat valid %0b data %h expected %h", cycle, psum_valid, psum_data, expected_beat[cycle]);
          end
          errors++;
        end
        beats_checked++;
        expected_beat.delete(cycle);
      end else if (psum_valid) begin
        $display("ERROR edge %0d: unexpected beat", cycle);
        errors++;
      end

      if (sweep_start !== expected_start.exists(cycle)) begin
        $display("ERROR edge %0d: sweep_start %0b", cycle, sweep_start);
        errors++;
      end
      if (expected_start.exists(cycle)) expected_start.delete(cycle);

      // Store contents at the start of each window
      if (snapshot_due) begin
        snapshot_due = 1'b0;
        for (int s = 0; s < 16; s++) begin
          for (int k = 0; k < 64; k++) begin
            automatic logic [63:0] word;
            automatic logic [63:0] model_word;
            if (k < 32) word = u_sweep.u_ps0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16'(s * 32 + k)];
            else        word = u_sweep.u_ps1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16'(s * 32 + k - 32)];
            for (int t = 0; t < 4; t++) model_word[16*t +: 16] = stored_power[s][k + 64 * t];
            if (word !== model_word) begin
              if (errors < 20) $display("ERROR edge %0d: slot %0d word %0d holds %h expected %h", cycle, s, k, word, model_word);
              errors++;
            end
          end
        end
      end
    end
  end

  // =========================================================================
  // Scenario
  // =========================================================================

  // Requests are made between edges and taken at the next edge, or at the
  // first edge after the call if that is later
  task automatic wait_edge(inout longint e);
    do @(negedge clk); while (cycle < e - 1);
    e = cycle + 1;
  endtask

  task automatic segment_at(inout longint e);
    wait_edge(e);
    req_segment = 1'b1;
  endtask

  task automatic start_at(input longint e);
    wait_edge(e);
    req_start = 1'b1;
  endtask

  task automatic stop_at(input longint e);
    wait_edge(e);
    req_stop = 1'b1;
  endtask

  // Edge of the first store write for a segment done at edge e, without
  // random holes
  function automatic longint first_write_edge(longint e);
    longint edge_now = e;
    int     steps    = -1;
    while (steps < FIRST_STEP) begin
      edge_now++;
      if (edge_now % 16 != HOLE_PHASE) steps++;
    end
    return edge_now;
  endfunction

  // Configuration changes only while no transform or sweep runs
  task automatic new_configuration();
    while (tr_active || req_segment || window_end >= cycle) @(negedge clk);
    power_shift = 4'($urandom_range(0, 15));
    for (int r = 0; r < 16; r++) begin
      case ($urandom_range(0, 5))
        0:       slopes[16*r +: 16] = 16'h8000;
        1:       slopes[16*r +: 16] = 16'h7FFF;
        2:       slopes[16*r +: 16] = 16'($urandom_range(0, 512) - 256);
        default: slopes[16*r +: 16] = 16'($urandom);
      endcase
    end
    slopes[15:0] = '0;
    $display("edge %0d: power_shift %0d slopes %h", cycle, power_shift, slopes);
  endtask

  // Regular segments until the window of the next dwell is over. With
  // align 1 one spectrum's first write is placed on the window's last read
  // edge, with align 2 on the edge after it.
  task automatic run_dwells(inout longint next, input int dwells, input int align);
    int target = windows + dwells;
    while (windows < target || cycle < window_end + 4) begin
      segment_at(next);
      next += PERIOD;
      if (align != 0 && windows == target && window_end > next) begin
        automatic longint goal = window_end + align - 1;
        automatic longint e    = next;
        random_holes = 1'b0;
        while (first_write_edge(e) < goal) e++;
        if (first_write_edge(e) != goal) begin
          $display("edge %0d: edge %0d takes no write, aligning to the next", cycle, goal);
          goal++;
          while (first_write_edge(e) < goal) e++;
        end
        if (e - (next - PERIOD) > 2600) begin
          $display("edge %0d: first write placed at edge %0d, window %0d to %0d", cycle, first_write_edge(e), window_start, window_end);
          segment_at(e);
          next = e + PERIOD;
        end else begin
          $display("ERROR: no room to place the aligned spectrum");
          errors++;
        end
        align = 0;
      end
    end
  endtask

  longint next;
  int     seed;
  int     target;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    rst_n        = 1'b0;
    acq_clear    = 1'b0;
    acq_run      = 1'b0;
    seg_done     = 1'b0;
    step_en      = 1'b0;
    bfly_valid   = 1'b0;
    bfly_first   = 1'b0;
    bfly_last    = 1'b0;
    bfly_bin     = '0;
    bfly_data    = '0;
    random_holes = 1'b0;
    new_configuration();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Two dwells from the start, the second with random holes and a
    // spectrum dropped on the last read edge of its window
    start_at(cycle + 3);
    next = cycle + 20;
    run_dwells(next, 1, 0);
    random_holes = 1'b1;
    run_dwells(next, 1, 1);
    $display("edge %0d: spectra stored %0d dropped %0d", cycle, spectra_stored, spectra_dropped);

    // A spectrum whose first write is on the edge after the window
    random_holes = 1'b0;
    run_dwells(next, 1, 2);

    // Segment numbers past 2^16 with gaps between slots
    new_configuration();
    next = cycle + 100;
    start_at(next - 50);
    req_bare = 65530;
    wait (req_bare == 0);
    next = cycle + 100;
    for (int i = 0; i < 16; i++) begin
      segment_at(next);
      next += 1800;
      wait_edge(next);
      req_bare = $urandom_range(0, 1500);
      wait (req_bare == 0);
      next = (cycle + 10 > next + 500) ? cycle + 10 : next + 500;
    end
    run_dwells(next, 1, 0);
    $display("edge %0d: spectra stored %0d dropped %0d", cycle, spectra_stored, spectra_dropped);

    // Stop in mid-window, a segment while stopped, a start during its
    // transform, then a restart during a counted transform
    new_configuration();
    next = cycle + 100;
    start_at(next - 50);
    target = windows + 1;
    while (windows < target) begin
      segment_at(next);
      next += PERIOD;
    end
    stop_at(window_start + $urandom_range(2500, WINDOW - 100));
    $display("edge %0d: stop in window %0d to %0d", cycle, window_start, window_end);
    while (tr_active || req_segment) @(negedge clk);
    next = cycle + 100;
    segment_at(next);
    start_at(next + 300);
    next += PERIOD;
    repeat (6) begin
      segment_at(next);
      next += PERIOD;
    end
    start_at(next - PERIOD + 500);
    $display("edge %0d: restart", cycle);
    random_holes = 1'b1;
    run_dwells(next, 1, 0);

    // Drain
    repeat (50) @(negedge clk);
    if (expected_beat.size() != 0) begin
      $display("ERROR: %0d beats never seen", expected_beat.size());
      errors++;
    end
    $display("lanes %0d window %0d: windows %0d (cut %0d), beats %0d, spectra stored %0d dropped %0d, edges %0d",
             SWEEP_LANES, WINDOW, windows, windows_cut, beats_checked, spectra_stored, spectra_dropped, cycle);
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
