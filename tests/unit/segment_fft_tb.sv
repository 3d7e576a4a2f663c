// ===========================================================================
// segment_fft_tb.sv  Unit testbench of the segment transform
// ===========================================================================

`timescale 1ns / 1ps

module segment_fft_tb;

  localparam int      SEGMENTS        = 12;
  localparam int      TRANSFORM_STEPS = 1825;
  localparam realtime PERIOD          = 8.68ns;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         acq_clear    = 1'b0;
  logic         fft_in_valid = 1'b0;
  logic         fft_in_first = 1'b0;
  logic [31:0]  fft_in_data  = 32'd0;
  logic         seg_done;
  logic         step_en;
  logic         bfly_valid;
  logic         bfly_first;
  logic         bfly_last;
  logic [5:0]   bfly_bin;
  logic [127:0] bfly_data;

  segment_fft dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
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

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Expected values
  // ==========================================================================

  logic [31:0]  input_words  [SEGMENTS * 256];
  logic [31:0]  pass_words   [SEGMENTS * 768];
  logic [127:0] output_words [SEGMENTS * 64];

  // Segment of the word on fft_in_data
  int feed_segment = 0;

  // ==========================================================================
  // Reference model and checks
  // ==========================================================================

  bit  model_collecting;
  bit  model_half;
  int  model_word;
  bit  model_running;
  int  model_step;
  int  model_segment;
  bit  model_transform_half;
  bit  expect_seg_done;
  bit  previous_edge_step;
  bit  previous_bfly_valid;
  int  errors;
  int  steps_seen;
  int  stalls_seen;
  int  reads_checked;
  int  writes_checked;
  int  outputs_checked;
  int  transforms_completed;
  int  loads_after_stall;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic int digit_reverse(int value);
    return ((value & 3) << 4) | (value & 12) | ((value >> 4) & 3);
  endfunction

  // Access of the working store at transform step s
  task automatic expected_access(input int step, output bit read, output bit write,
                                 output int pass, output int butterfly, output int index);
    int position;
    int block;
    int phase;
    int word;
    int span;
    int quarter;

    read      = 1'b0;
    write     = 1'b0;
    pass      = 0;
    butterfly = 0;
    word      = 0;
    if (step < 1560) begin
      pass   = step / 520;
      position = step % 520;
      block  = position / 8;
      phase  = position % 8;
      if (phase < 4 && block < 64) begin
        read      = 1'b1;
        butterfly = block;
        word      = phase;
      end else if (phase >= 4 && block >= 1) begin
        write     = 1'b1;
        butterfly = block - 1;
        word      = phase - 4;
      end
    end else if (step < 1816) begin
      read      = 1'b1;
      pass      = 3;
      butterfly = (step - 1560) / 4;
      word      = (step - 1560) % 4;
    end
    span    = 256 >> (2 * pass);
    quarter = span / 4;
    index   = (butterfly / quarter) * span + (butterfly % quarter) + word * quarter;
  endtask

  // Every value below is sampled before the edge, so it is the cycle that
  // the edge ends.
  always @(posedge clk) begin
    bit input_write;
    bit step;
    bit read;
    bit write;
    int pass;
    int butterfly;
    int index;
    bit output_expected;
    int output_butterfly;

    if (rst_n) begin
      input_write = fft_in_valid && (model_collecting || fft_in_first);
      step        = model_running && !fft_in_valid;

      if (step_en !== step) begin
        fail($sformatf("step_en %b, expected %b at step %0d", step_en, step, model_step));
      end

      if (seg_done !== expect_seg_done) begin
        fail($sformatf("seg_done %b, expected %b", seg_done, expect_seg_done));
      end

      if (bfly_valid !== previous_bfly_valid && !previous_edge_step) begin
        fail("bfly_valid changed on an edge that was not a step");
      end

      // Input write
      if (input_write) begin
        if (fft_in_first) begin
          model_half = 1'b0;
          model_word = 0;
        end
        if (dut.u_work.men !== 1'b1 || dut.u_work.wen !== 1'b1
            || dut.u_work.addr !== {model_half, 8'(model_word)}
            || dut.u_work.din !== input_words[feed_segment * 256 + model_word]) begin
          fail($sformatf("input write %0d of segment %0d: men %b wen %b addr %h din %h",
                         model_word, feed_segment, dut.u_work.men, dut.u_work.wen,
                         dut.u_work.addr, dut.u_work.din));
        end
        if (model_running) begin
          stalls_seen++;
        end
      end

      // Transform step
      if (step) begin
        steps_seen++;
        expected_access(model_step, read, write, pass, butterfly, index);
        if (read || write) begin
          if (dut.u_work.men !== 1'b1 || dut.u_work.wen !== write
              || dut.u_work.addr !== {model_transform_half, 8'(index)}) begin
            fail($sformatf("step %0d: men %b wen %b addr %h, expected %s of index %0d",
                           model_step, dut.u_work.men, dut.u_work.wen, dut.u_work.addr,
                           write ? "write" : "read", index));
          end
        end else if (dut.u_work.men !== 1'b0) begin
          fail($sformatf("step %0d: working store enabled without an access", model_step));
        end
        if (read) begin
          reads_checked++;
        end
        if (write) begin
          writes_checked++;
          if (dut.u_work.din !== pass_words[(model_segment * 3 + pass) * 256 + index]) begin
            fail($sformatf("step %0d: pass %0d butterfly %0d index %0d wrote %h, expected %h",
                           model_step, pass, butterfly, index, dut.u_work.din,
                           pass_words[(model_segment * 3 + pass) * 256 + index]));
          end
        end

        // Butterflies load on step 520p + 8f + 5 and 1565 + 4u
        if (!previous_edge_step && ((model_step < 1560 && model_step % 520 % 8 == 5 && model_step % 520 < 512)
                                    || (model_step >= 1565 && model_step % 4 == 1 && model_step <= 1817))) begin
          loads_after_stall++;
        end

        // Pass 3 butterfly u is taken on step 1566 + 4u
        output_expected  = model_step >= 1566 && model_step <= 1818 && (model_step - 1566) % 4 == 0;
        output_butterfly = (model_step - 1566) / 4;
        if (bfly_valid !== output_expected) begin
          fail($sformatf("step %0d: bfly_valid %b, expected %b", model_step, bfly_valid,
                         output_expected));
        end else if (output_expected) begin
          outputs_checked++;
          if (bfly_data !== output_words[model_segment * 64 + output_butterfly]
              || bfly_first !== (output_butterfly == 0) || bfly_last !== (output_butterfly == 63)
              || bfly_bin !== 6'(digit_reverse(output_butterfly))) begin
            fail($sformatf("segment %0d butterfly %0d: data %h first %b last %b bin %0d, expected %h",
                           model_segment, output_butterfly, bfly_data, bfly_first, bfly_last,
                           bfly_bin, output_words[model_segment * 64 + output_butterfly]));
          end
        end

        model_step++;
        if (model_step == TRANSFORM_STEPS) begin
          model_running = 1'b0;
          transforms_completed++;
        end
      end else if (!input_write) begin
        if (dut.u_work.men !== 1'b0) begin
          fail("working store enabled on an idle edge");
        end
      end

      if (!model_running && !step && bfly_valid !== 1'b0) begin
        fail("bfly_valid high without a transform");
      end

      // Collection state after the edge
      expect_seg_done = 1'b0;
      if (input_write) begin
        model_collecting = 1'b1;
        model_word++;
        if (model_word == 256) begin
          model_running        = 1'b1;
          model_step           = 0;
          model_segment        = feed_segment;
          model_transform_half = model_half;
          model_half           = !model_half;
          model_word           = 0;
          expect_seg_done      = 1'b1;
        end
      end

      if (acq_clear) begin
        model_collecting = 1'b0;
        model_running    = 1'b0;
        model_half       = 1'b0;
        model_word       = 0;
        expect_seg_done  = 1'b0;
      end

      previous_edge_step  = step;
      previous_bfly_valid = bfly_valid;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change shortly after the edge, as from the pilot_wipe registers
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD / 10);
  endtask

  // One input write every gap cycles, or a random gap up to gap_max
  task automatic feed(int segment, int words, bit first, int gap, int gap_max = 0);
    int wait_cycles;
    for (int word = 0; word < words; word++) begin
      fft_in_valid = 1'b1;
      fft_in_first = first && word == 0;
      fft_in_data  = input_words[segment * 256 + word];
      feed_segment = segment;
      next_cycle();
      fft_in_valid = 1'b0;
      fft_in_first = 1'b0;
      wait_cycles = (gap_max > gap) ? $urandom_range(gap_max, gap) : gap;
      repeat (wait_cycles - 1) next_cycle();
    end
  endtask

  task automatic clear_now();
    acq_clear = 1'b1;
    next_cycle();
    acq_clear = 1'b0;
  endtask

  initial begin
    string data_folder;
    int    segment_count;
    int    file;

    if (!$value$plusargs("data=%s", data_folder)) begin
      data_folder = "build/unit_fft";
    end
    $readmemh({data_folder, "/input.hex"}, input_words);
    $readmemh({data_folder, "/pass.hex"}, pass_words);
    $readmemh({data_folder, "/bfly.hex"}, output_words);
    file = $fopen({data_folder, "/segments.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", segment_count) != 1 || segment_count != SEGMENTS) begin
      $fatal(1, "expected values missing in %s", data_folder);
    end
    $fclose(file);

    repeat (16) next_cycle();
    rst_n = 1'b1;
    repeat (37) next_cycle();

    // Four segments at the full rate, then a clear during collection
    feed(0, 256, 1'b1, 16);
    feed(1, 256, 1'b0, 16);
    feed(2, 256, 1'b0, 16);
    feed(3, 256, 1'b0, 16);
    feed(4, 150, 1'b0, 16);
    repeat (5) next_cycle();
    clear_now();
    repeat (300) next_cycle();

    // A clear in the cycle of an input write, with a transform near step 600
    feed(5, 256, 1'b1, 16);
    feed(6, 40, 1'b0, 16);
    fft_in_valid = 1'b1;
    fft_in_data  = input_words[6 * 256 + 40];
    feed_segment = 6;
    clear_now();
    fft_in_valid = 1'b0;
    repeat (2500) next_cycle();

    // Irregular input rate, so stalls fall at every phase of the schedule
    feed(6, 256, 1'b1, 16, 23);
    feed(7, 256, 1'b0, 16, 23);
    feed(8, 256, 1'b0, 16, 23);
    feed(9, 256, 1'b0, 16, 23);
    feed(10, 256, 1'b0, 16, 23);
    feed(11, 256, 1'b0, 16);
    feed(0, 130, 1'b0, 16);
    repeat (100) next_cycle();

    $display("steps %0d, stalls during transforms %0d, reads %0d, writes %0d",
             steps_seen, stalls_seen, reads_checked, writes_checked);
    $display("transforms completed %0d, pass-3 butterflies checked %0d, loads after a stall %0d",
             transforms_completed, outputs_checked, loads_after_stall);
    if (transforms_completed != 10 || outputs_checked != 640) begin
      fail("unexpected number of transforms or outputs");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL, %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
