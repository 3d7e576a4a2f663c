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
  // Component sequence
  // =========================================================================

  // One output of the butterfly enters the squarers per step, b0 on the
  // step that sees bfly_valid and b1 to b3 on the three steps after it. The
  // FFT's output register keeps butterfly u until it loads u+1 at step
  // 1569 + 4u, so the components are read from it directly and not copied.
  logic       control_clk;
  logic [1:0] component;
  logic [1:0] component_next;
  logic       operand_take;
  logic       operand_last;
  logic       square_valid;
  logic       square_last;
  logic       power_valid;
  logic       power_last;

  assign component_next = bfly_valid ? 2'd0 : component;
  assign operand_take   = bfly_valid | (component != 2'd0);
  assign operand_last   = operand_take & (component_next == 2'd3);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (step_en | acq_clear),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      component    <= 2'd0;
      square_valid <= 1'b0;
      square_last  <= 1'b0;
      power_valid  <= 1'b0;
      power_last   <= 1'b0;
      ps_wr_valid  <= 1'b0;
    end else if (acq_clear) begin
      component    <= 2'd0;
      square_valid <= 1'b0;
      square_last  <= 1'b0;
      power_valid  <= 1'b0;
      power_last   <= 1'b0;
      ps_wr_valid  <= 1'b0;
    end else begin
      component    <= operand_take ? component_next + 2'd1 : 2'd0;
      square_valid <= operand_take;
      square_last  <= operand_last;
      power_valid  <= square_valid;
      power_last   <= square_last;
      ps_wr_valid  <= power_valid & power_last;
    end
  end

  // =========================================================================
  // Stage 1: partial squares
  // =========================================================================

  // Each part x is folded to y = x ^ {15{s}}, so that |x| = y + s and
  // x^2 = y^2 + s * (2y + 1), which leaves a 15-bit unsigned squarer. With
  // y = 256 * high + low the square is high^2 << 16 + (high * low) << 9 +
  // low^2, and the real and imaginary terms are summed here.
  logic [31:0] operand;
  logic        re_sign;
  logic        im_sign;
  logic [14:0] re_fold;
  logic [14:0] im_fold;
  logic [6:0]  re_high;
  logic [6:0]  im_high;
  logic [7:0]  re_low;
  logic [7:0]  im_low;
  logic [16:0] re_correction;
  logic [16:0] im_correction;

  assign operand       = bfly_data[32 * component_next +: 32];
  assign re_sign       = operand[31];
  assign im_sign       = operand[15];
  assign re_fold       = operand[30:16] ^ {15{re_sign}};
  assign im_fold       = operand[14:0] ^ {15{im_sign}};
  assign re_high       = re_fold[14:8];
  assign im_high       = im_fold[14:8];
  assign re_low        = re_fold[7:0];
  assign im_low        = im_fold[7:0];
  assign re_correction = re_sign ? {1'b0, re_fold, 1'b1} : 17'd0;
  assign im_correction = im_sign ? {1'b0, im_fold, 1'b1} : 17'd0;

  logic [13:0] re_high_square;
  logic [13:0] im_high_square;
  logic [14:0] re_cross;
  logic [14:0] im_cross;
  logic [15:0] re_low_square;
  logic [15:0] im_low_square;

  assign re_high_square = re_high * re_high;
  assign im_high_square = im_high * im_high;
  assign re_cross       = re_high * re_low;
  assign im_cross       = im_high * im_low;
  assign re_low_square  = re_low * re_low;
  assign im_low_square  = im_low * im_low;

  logic        square_clk;
  logic [14:0] high_square;
  logic [15:0] cross_term;
  logic [17:0] low_square;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (step_en & operand_take),
    .test_enable (test_mode),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square <= '0;
      cross_term  <= '0;
      low_square  <= '0;
    end else begin
      high_square <= re_high_square + im_high_square;
      cross_term  <= re_cross + im_cross;
      low_square  <= 18'(re_low_square) + 18'(im_low_square) + 18'(re_correction) + 18'(im_correction);
    end
  end

  // =========================================================================
  // Stage 2: power sum, shift and overflow
  // =========================================================================

  logic [31:0] power_full;
  logic [31:0] power_shifted;
  logic        power_clk;
  logic [15:0] power;
  logic        power_over;

  assign power_full    = {1'b0, high_square, 16'h0000}
                       + {7'h00, cross_term, 9'h000}
                       + {14'h0000, low_square};
  assign power_shifted = power_full >> power_shift;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (step_en & square_valid),
    .test_enable (test_mode),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power      <= '0;
      power_over <= 1'b0;
    end else begin
      power      <= power_shifted[15:0];
      power_over <= |power_shifted[31:16];
    end
  end

  // =========================================================================
  // Stage 3: saturation and word assembly
  // =========================================================================

  // The write word is a shift register that takes P0 to P3 on consecutive
  // steps, so it holds {P3, P2, P1, P0} from the step that takes P3 until
  // the write step after it.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (step_en & power_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_wr_data <= '0;
    end else begin
      ps_wr_data <= {(power_over ? 16'hFFFF : power), ps_wr_data[63:16]};
    end
  end

  // =========================================================================
  // Store address
  // =========================================================================

  // The address loads with b3 at step 1569 + 4u, the last step at which the
  // FFT still holds the bin, and is held through the write at 1572 + 4u.
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (step_en & operand_last),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_wr_bank  <= 1'b0;
      ps_wr_addr  <= '0;
      ps_wr_first <= 1'b0;
      ps_wr_last  <= 1'b0;
    end else begin
      ps_wr_bank  <= bfly_bin[5];
      ps_wr_addr  <= {slot, bfly_bin[4:0]};
      ps_wr_first <= bfly_first;
      ps_wr_last  <= bfly_last;
    end
  end

endmodule
