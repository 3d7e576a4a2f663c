// ===========================================================================
// segment_fft.sv  256-point radix-4 in-place segment transform
// ===========================================================================

module segment_fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         acq_clear,
  input  logic         fft_in_valid,
  input  logic         fft_in_first,
  input  logic [31:0]  fft_in_data,
  output logic         seg_done,
  output logic         step_en,
  output logic         bfly_valid,
  output logic         bfly_first,
  output logic         bfly_last,
  output logic [5:0]   bfly_bin,
  output logic [127:0] bfly_data
);

  // ==========================================================================
  // Segment collection
  // ==========================================================================

  logic       collecting;
  logic       collect_half;
  logic [7:0] collect_word;
  logic       input_write;
  logic [8:0] input_address;
  logic       segment_end;

  assign input_write   = fft_in_valid & (collecting | fft_in_first);
  assign input_address = fft_in_first ? 9'd0 : {collect_half, collect_word};
  assign segment_end   = input_write & (&input_address[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting   <= 1'b0;
      collect_half <= 1'b0;
      collect_word <= 8'd0;
    end else if (acq_clear) begin
      collecting   <= 1'b0;
      collect_half <= 1'b0;
      collect_word <= 8'd0;
    end else if (input_write) begin
      collecting   <= 1'b1;
      collect_half <= input_address[8] ^ segment_end;
      collect_word <= input_address[7:0] + 8'd1;
    end
  end

  // ==========================================================================
  // Transform sequencer
  // ==========================================================================

  // An input write takes the working store, so the transform steps only on
  // edges without one. fft_in_valid is the pilot_wipe output register.
  logic       running;
  logic       transform_half;
  logic [1:0] pass;
  logic [9:0] pass_step;
  logic       last_pass;
  logic       pass_end;
  logic       transform_end;

  assign step_en       = running & ~fft_in_valid;
  assign last_pass     = (pass == 2'd3);
  assign pass_end      = ~last_pass & (pass_step == 10'd519);
  assign transform_end = last_pass & (pass_step == 10'd264);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_done       <= 1'b0;
      running        <= 1'b0;
      transform_half <= 1'b0;
      pass           <= 2'd0;
      pass_step      <= 10'd0;
    end else if (acq_clear) begin
      seg_done       <= 1'b0;
      running        <= 1'b0;
      pass           <= 2'd0;
      pass_step      <= 10'd0;
    end else begin
      seg_done <= segment_end;

      if (segment_end) begin
        running        <= 1'b1;
        transform_half <= input_address[8];
        pass           <= 2'd0;
        pass_step      <= 10'd0;
      end else if (step_en) begin
        if (transform_end) begin
          running <= 1'b0;
        end

        if (pass_end) begin
          pass      <= pass + 2'd1;
          pass_step <= 10'd0;
        end else begin
          pass_step <= pass_step + 10'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Working store access
  // ==========================================================================

  // Passes 0 to 2 run in blocks of eight steps, four reads of butterfly f
  // and then four writes of butterfly f-1. The block is pass_step[9:3] and
  // the phase within it pass_step[2:0]. Pass 3 only reads.
  logic       transform_read;
  logic       transform_write;
  logic [5:0] access_butterfly;
  logic [1:0] access_word;
  logic [7:0] access_index;

  assign transform_read  = last_pass ? (pass_step[9:8] == 2'd0) : ~pass_step[9] & ~pass_step[2];
  assign transform_write = ~last_pass & pass_step[2] & (pass_step[9:3] != 7'd0);
  assign access_word     = pass_step[1:0];

  always_comb begin
    if (last_pass) begin
      access_butterfly = pass_step[7:2];
    end else if (pass_step[2]) begin
      access_butterfly = pass_step[8:3] - 6'd1;
    end else begin
      access_butterfly = pass_step[8:3];
    end
  end

  // Word t sits at base-4 digit 3-p of the index
  always_comb begin
    case (pass)
      2'd0:    access_index = {access_word, access_butterfly};
      2'd1:    access_index = {access_butterfly[5:4], access_word, access_butterfly[3:0]};
      2'd2:    access_index = {access_butterfly[5:2], access_word, access_butterfly[1:0]};
      default: access_index = {access_butterfly, access_word};
    endcase
  end

  logic        store_enable;
  logic        store_write;
  logic [8:0]  store_address;
  logic [31:0] store_data_in;
  logic [31:0] store_data_out;
  logic [31:0] write_data;

  assign store_enable  = input_write | (step_en & (transform_read | transform_write));
  assign store_write   = input_write | (step_en & transform_write);
  assign store_address = input_write ? input_address : {transform_half, access_index};
  assign store_data_in = input_write ? fft_in_data : write_data;

  sram_512x32 u_work (
    .clk  (clk),
    .men  (store_enable),
    .wen  (store_write),
    .addr (store_address),
    .din  (store_data_in),
    .dout (store_data_out)
  );

  // ==========================================================================
  // Read capture and operand slots
  // ==========================================================================

  logic       read_issued;
  logic [1:0] read_word;
  logic       capture_valid;
  logic [1:0] capture_word;
  logic       stalled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      read_word     <= 2'd0;
      capture_valid <= 1'b0;
      capture_word  <= 2'd0;
      stalled       <= 1'b0;
    end else if (acq_clear) begin
      read_issued   <= 1'b0;
      capture_valid <= 1'b0;
      stalled       <= 1'b0;
    end else begin
      read_issued   <= step_en & transform_read;
      read_word     <= access_word;
      capture_valid <= read_issued;
      capture_word  <= read_word;
      stalled       <= ~step_en;
    end
  end

  // Capture register at the macro, loaded in the cycle after each read
  logic        capture_clock;
  logic [31:0] read_capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 32'd0;
    end else begin
      read_capture <= store_data_out;
    end
  end

  // Each word moves to its slot on the edge after its capture, whether or
  // not that edge is a step, so stalls never overwrite an unused word.
  logic [3:0][31:0] word_slot;
  genvar            position;

  for (position = 0; position < 4; position++) begin : g_slot
    logic        slot_clock;
    logic [31:0] slot_word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (capture_valid & (capture_word == position)),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_word <= 32'd0;
      end else begin
        slot_word <= read_capture;
      end
    end

    assign word_slot[position] = slot_word;
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  // The butterfly loads two steps after its last read. Word 3 is still in
  // the capture register then, unless a stall came just before this step,
  // in which case it has moved to its slot.
  logic               butterfly_load;
  logic [31:0]        last_word;
  logic signed [15:0] a_re [4];
  logic signed [15:0] a_im [4];

  assign butterfly_load = step_en & (last_pass ? (pass_step[1:0] == 2'd1) & (pass_step[9:2] != 8'd0) & (pass_step[9:2] <= 8'd64)
                                               : (pass_step[2:0] == 3'd5) & ~pass_step[9]);
  assign last_word      = stalled ? word_slot[3] : read_capture;

  assign a_re[0] = word_slot[0][31:16];
  assign a_im[0] = word_slot[0][15:0];
  assign a_re[1] = word_slot[1][31:16];
  assign a_im[1] = word_slot[1][15:0];
  assign a_re[2] = word_slot[2][31:16];
  assign a_im[2] = word_slot[2][15:0];
  assign a_re[3] = last_word[31:16];
  assign a_im[3] = last_word[15:0];

  logic signed [16:0] sum02_re;
  logic signed [16:0] sum02_im;
  logic signed [16:0] diff02_re;
  logic signed [16:0] diff02_im;
  logic signed [16:0] sum13_re;
  logic signed [16:0] sum13_im;
  logic signed [16:0] diff13_re;
  logic signed [16:0] diff13_im;

  assign sum02_re  = a_re[0] + a_re[2];
  assign sum02_im  = a_im[0] + a_im[2];
  assign diff02_re = a_re[0] - a_re[2];
  assign diff02_im = a_im[0] - a_im[2];
  assign sum13_re  = a_re[1] + a_re[3];
  assign sum13_im  = a_im[1] + a_im[3];
  assign diff13_re = a_re[1] - a_re[3];
  assign diff13_im = a_im[1] - a_im[3];

  // b1 = d02 - j*d13, b3 = d02 + j*d13
  logic signed [17:0] b_re [4];
  logic signed [17:0] b_im [4];

  assign b_re[0] = sum02_re + sum13_re;
  assign b_im[0] = sum02_im + sum13_im;
  assign b_re[1] = diff02_re + diff13_im;
  assign b_im[1] = diff02_im - diff13_re;
  assign b_re[2] = sum02_re - sum13_re;
  assign b_im[2] = sum02_im - sum13_im;
  assign b_re[3] = diff02_re - diff13_im;
  assign b_im[3] = diff02_im + diff13_re;

  // The shift by two always fits 16 bits
  logic [127:0] butterfly_next;

  assign butterfly_next = {b_re[3][17:2], b_im[3][17:2],
                           b_re[2][17:2], b_im[2][17:2],
                           b_re[1][17:2], b_im[1][17:2],
                           b_re[0][17:2], b_im[0][17:2]};

  // Twiddle exponent step n * 4^p of this butterfly
  logic [7:0] twiddle_step_next;

  always_comb begin
    case (pass)
      2'd0:    twiddle_step_next = {2'b00, pass_step[8:3]};
      2'd1:    twiddle_step_next = {2'b00, pass_step[6:3], 2'b00};
      2'd2:    twiddle_step_next = {2'b00, pass_step[4:3], 4'b0000};
      default: twiddle_step_next = 8'd0;
    endcase
  end

  logic       butterfly_clock;
  logic [7:0] twiddle_step;

  clock_gate u_butterfly_gate (
    .clk         (clk),
    .enable      (butterfly_load),
    .test_enable (test_mode),
    .gated_clk   (butterfly_clock)
  );

  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      bfly_data    <= 128'd0;
      twiddle_step <= 8'd0;
    end else begin
      bfly_data    <= butterfly_next;
      twiddle_step <= twiddle_step_next;
    end
  end

  // ==========================================================================
  // Pass 3 outputs
  // ==========================================================================

  logic [5:0] output_butterfly;

  assign output_butterfly = pass_step[7:2] - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bfly_valid <= 1'b0;
      bfly_first <= 1'b0;
      bfly_last  <= 1'b0;
      bfly_bin   <= 6'd0;
    end else if (acq_clear) begin
      bfly_valid <= 1'b0;
    end else if (step_en) begin
      bfly_valid <= butterfly_load & last_pass;

      if (butterfly_load & last_pass) begin
        bfly_first <= (output_butterfly == 6'd0);
        bfly_last  <= (output_butterfly == 6'd63);
        bfly_bin   <= {output_butterfly[1:0], output_butterfly[3:2], output_butterfly[5:4]};
      end
    end
  end

  // ==========================================================================
  // Twiddle multiply
  // ==========================================================================

  // Word 0 always takes W^0, which returns it unchanged, so it is written as
  // it is. Words 1 to 3 of butterfly f take two issues each on one pair of
  // multipliers, real part then imaginary part, from phase 6 of block f to
  // phase 3 of block f+1. An issue moves one stage per step: operands, half
  // products, sum, saturation.
  logic               multiply_clock;
  logic [7:0]         twiddle_exponent;
  logic [31:0]        twiddle_table;
  logic [1:0]         issue_word;
  logic               issue_real;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [15:0] twiddle_first;
  logic signed [15:0] twiddle_second;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (step_en & ~last_pass),
    .test_enable (test_mode),
    .gated_clk   (multiply_clock)
  );

  fft_twiddle_rom u_twiddle (
    .exponent (twiddle_exponent),
    .twiddle  (twiddle_table)
  );

  always_comb begin
    case (pass_step[2:1])
      2'b11:   issue_word = 2'd1;
      2'b00:   issue_word = 2'd2;
      default: issue_word = 2'd3;
    endcase
  end

  assign issue_real = ~pass_step[0];

  // Each 16x16 product is split at bit 8 of the twiddle so that it spans
  // two stages. The real issue forms br*Wr + bi*(-Wi), the imaginary issue
  // br*Wi + bi*Wr, so the sum never subtracts.
  logic signed [7:0]  twiddle_first_high;
  logic signed [8:0]  twiddle_first_low;
  logic signed [7:0]  twiddle_second_high;
  logic signed [8:0]  twiddle_second_low;
  logic signed [23:0] product_high [2];
  logic signed [23:0] product_low [2];
  logic signed [31:0] sum_next;
  logic signed [17:0] scaled_sum;
  logic signed [15:0] real_result;
  logic [31:0]        result_word;
  logic [31:0]        hold_word;

  assign twiddle_first_high  = twiddle_first[15:8];
  assign twiddle_first_low   = {1'b0, twiddle_first[7:0]};
  assign twiddle_second_high = twiddle_second[15:8];
  assign twiddle_second_low  = {1'b0, twiddle_second[7:0]};

  assign sum_next = ((32'(product_high[0]) + 32'(product_high[1])) <<< 8)
                  + 32'(product_low[0]) + 32'(product_low[1]) + 32'sd8192;

  function automatic logic [15:0] saturate(input logic signed [17:0] scaled);
    if (scaled > 18'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -18'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge multiply_clock or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_exponent <= 8'd0;
      operand_re       <= 16'sd0;
      operand_im       <= 16'sd0;
      twiddle_first    <= 16'sd0;
      twiddle_second   <= 16'sd0;
      product_high[0]  <= 24'sd0;
      product_high[1]  <= 24'sd0;
      product_low[0]   <= 24'sd0;
      product_low[1]   <= 24'sd0;
      scaled_sum       <= 18'sd0;
      real_result      <= 16'sd0;
      result_word      <= 32'd0;
      hold_word        <= 32'd0;
    end else begin
      // Exponent n * 4^p for word 1, then twice and three times that
      case (pass_step[2:0])
        3'd5:       twiddle_exponent <= twiddle_step_next;
        3'd7, 3'd1: twiddle_exponent <= twiddle_exponent + twiddle_step;
        default:    twiddle_exponent <= twiddle_exponent;
      endcase

      // Operands and table
      operand_re     <= bfly_data[32 * issue_word + 16 +: 16];
      operand_im     <= bfly_data[32 * issue_word +: 16];
      twiddle_first  <= issue_real ? twiddle_table[31:16] : twiddle_table[15:0];
      twiddle_second <= issue_real ? -twiddle_table[15:0] : twiddle_table[31:16];

      // Half products
      product_high[0] <= operand_re * twiddle_first_high;
      product_low[0]  <= operand_re * twiddle_first_low;
      product_high[1] <= operand_im * twiddle_second_high;
      product_low[1]  <= operand_im * twiddle_second_low;

      // Sum with the rounding constant, scaled by 2^-14
      scaled_sum <= 18'(sum_next >>> 14);

      // Saturate, real part at phases 1, 3, 5, word at 2, 4, 6
      if (pass_step[0]) begin
        real_result <= saturate(scaled_sum);
      end

      if (!pass_step[0] && pass_step[2:0] != 3'd0) begin
        result_word <= {real_result, saturate(scaled_sum)};
      end

      // Word 1 waits for its write at phase 5
      if (pass_step[2:0] == 3'd4) begin
        hold_word <= result_word;
      end
    end
  end

  // Write data for phases 4 to 7
  always_comb begin
    case (pass_step[1:0])
      2'd0:    write_data = bfly_data[31:0];
      2'd1:    write_data = hold_word;
      default: write_data = result_word;
    endcase
  end

endmodule
