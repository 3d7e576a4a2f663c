// ===========================================================================
// power_stage.sv  Bin power, shift and store write
// ===========================================================================

module power_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         acq_clear,
  input  logic [3:0]   power_shift,
  input  logic [3:0]   slot,
  input  logic         step_en,
  input  logic         bfly_valid,
  input  logic         bfly_first,
  input  logic         bfly_last,
  input  logic [5:0]   bfly_bin,
  input  logic [127:0] bfly_data,
  output logic         ps_wr_valid,
  output logic         ps_wr_bank,
  output logic [8:0]   ps_wr_addr,
  output logic [63:0]  ps_wr_data,
  output logic         ps_wr_first,
  output logic         ps_wr_last
);

  // =========================================================================
  // Pipeline control
  // =========================================================================

  logic square_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      sum_valid    <= 1'b0;
      ps_wr_valid  <= 1'b0;
    end else if (acq_clear) begin
      square_valid <= 1'b0;
      sum_valid    <= 1'b0;
      ps_wr_valid  <= 1'b0;
    end else if (step_en) begin
      square_valid <= bfly_valid;
      sum_valid    <= square_valid;
      ps_wr_valid  <= sum_valid;
    end
  end

  // Data registers load on steps only, while a butterfly is in flight
  logic data_enable;
  logic data_clk;

  assign data_enable = step_en & (bfly_valid | square_valid | sum_valid);

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  // =========================================================================
  // Stage 1: partial squares
  // =========================================================================

  // Each component x is split as x = 256 * high + low, with high signed and
  // low unsigned, so that x^2 = high^2 << 16 + (high * low) << 9 + low^2.
  // The 8x8 products of the real and imaginary parts are summed here and the
  // full power is assembled in stage 2, which keeps both stages near half of
  // a 16x16 multiply.
  logic signed [7:0]  re_high [4];
  logic signed [7:0]  im_high [4];
  logic signed [8:0]  re_low  [4];
  logic signed [8:0]  im_low  [4];

  logic        [15:0] high_square [4];
  logic signed [16:0] cross_term  [4];
  logic        [16:0] low_square  [4];
  logic        [5:0]  square_bin;
  logic               square_first;
  logic               square_last;

  for (genvar t = 0; t < 4; t++) begin : g_split
    assign re_high[t] = bfly_data[32*t+31 : 32*t+24];
    assign re_low[t]  = {1'b0, bfly_data[32*t+23 : 32*t+16]};
    assign im_high[t] = bfly_data[32*t+15 : 32*t+8];
    assign im_low[t]  = {1'b0, bfly_data[32*t+7 : 32*t]};
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        high_square[t] <= '0;
        cross_term[t]  <= '0;
        low_square[t]  <= '0;
      end
      square_bin   <= '0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        high_square[t] <= 16'(re_high[t] * re_high[t] + im_high[t] * im_high[t]);
        cross_term[t]  <= 17'(re_high[t] * re_low[t] + im_high[t] * im_low[t]);
        low_square[t]  <= 17'(re_low[t] * re_low[t] + im_low[t] * im_low[t]);
      end
      square_bin   <= bfly_bin;
      square_first <= bfly_first;
      square_last  <= bfly_last;
    end
  end

  // =========================================================================
  // Stage 2: power sum
  // =========================================================================

  logic signed [33:0] power_full [4];
  logic        [31:0] power      [4];
  logic        [5:0]  sum_bin;
  logic               sum_first;
  logic               sum_last;

  for (genvar t = 0; t < 4; t++) begin : g_sum
    assign power_full[t] = {2'b00, high_square[t], 16'h0000}
                         + (34'(cross_term[t]) <<< 9)
                         + {17'h00000, low_square[t]};
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        power[t] <= '0;
      end
      sum_bin   <= '0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        power[t] <= power_full[t][31:0];
      end
      sum_bin   <= square_bin;
      sum_first <= square_first;
      sum_last  <= square_last;
    end
  end

  // =========================================================================
  // Stage 3: shift, saturation and write register
  // =========================================================================

  logic [31:0] power_shifted [4];
  logic [15:0] power_word    [4];

  for (genvar t = 0; t < 4; t++) begin : g_shift
    assign power_shifted[t] = power[t] >> power_shift;
    assign power_word[t]    = (|power_shifted[t][31:16]) ? 16'hFFFF : power_shifted[t][15:0];
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_wr_bank  <= 1'b0;
      ps_wr_addr  <= '0;
      ps_wr_data  <= '0;
      ps_wr_first <= 1'b0;
      ps_wr_last  <= 1'b0;
    end else begin
      ps_wr_bank  <= sum_bin[5];
      ps_wr_addr  <= {slot, sum_bin[4:0]};
      ps_wr_data  <= {power_word[3], power_word[2], power_word[1], power_word[0]};
      ps_wr_first <= sum_first;
      ps_wr_last  <= sum_last;
    end
  end

endmodule
