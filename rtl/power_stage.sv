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

  // One output of the butterfly enters the pipeline per step, b0 on the
  // step that sees bfly_valid and b1 to b3 on the three steps after it. The
  // FFT's output register keeps butterfly u until it loads u+1 at step
  // 1569 + 4u, so the components are read from it directly and not copied.
  logic       control_clk;
  logic [1:0] component;
  logic [1:0] component_next;
  logic       operand_take;
  logic       operand_last;
  logic       fold_valid;
  logic       fold_last;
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
      component   <= 2'd0;
      fold_valid  <= 1'b0;
      fold_last   <= 1'b0;
      power_valid <= 1'b0;
      power_last  <= 1'b0;
      ps_wr_valid <= 1'b0;
    end else if (acq_clear) begin
      component   <= 2'd0;
      fold_valid  <= 1'b0;
      fold_last   <= 1'b0;
      power_valid <= 1'b0;
      power_last  <= 1'b0;
      ps_wr_valid <= 1'b0;
    end else begin
      component   <= operand_take ? component_next + 2'd1 : 2'd0;
      fold_valid  <= operand_take;
      fold_last   <= operand_last;
      power_valid <= fold_valid;
      power_last  <= fold_last;
      ps_wr_valid <= power_valid & power_last;
    end
  end

  // =========================================================================
  // Stage 1: sign fold
  // =========================================================================

  // Each part x is kept as its sign s and y = x ^ {15{s}}, so that |x| is
  // y + s and x^2 = y^2 + s * (2y + 1). The squarers are then 15 bits wide
  // and unsigned.
  logic [31:0] operand;
  logic        fold_clk;
  logic        re_sign;
  logic        im_sign;
  logic [14:0] re_fold;
  logic [14:0] im_fold;

  assign operand = bfly_data[32 * component_next +: 32];

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (step_en & operand_take),
    .test_enable (test_mode),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_sign <= 1'b0;
      im_sign <= 1'b0;
      re_fold <= '0;
      im_fold <= '0;
    end else begin
      re_sign <= operand[31];
      im_sign <= operand[15];
      re_fold <= operand[30:16] ^ {15{operand[31]}};
      im_fold <= operand[14:0] ^ {15{operand[15]}};
    end
  end

  // =========================================================================
  // Stage 2: squares and power sum
  // =========================================================================

  // Row i of a square holds y[i] * 2^(2i) and y[i] * y[j] * 2^(i+j+1) for
  // every j above i, half the partial products of a 15x15 multiplier. The
  // two squares are summed apart and then added, since Yosys maps a single
  // tree of all 32 rows to about a fifth more cells.
  logic [29:0] re_rows [15];
  logic [29:0] im_rows [15];
  logic [30:0] re_square;
  logic [30:0] im_square;
  logic [31:0] power_full;

  for (genvar i = 0; i < 15; i++) begin : g_rows
    assign re_rows[i] = {30{re_fold[i]}} & 30'((32'(re_fold >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i)));
    assign im_rows[i] = {30{im_fold[i]}} & 30'((32'(im_fold >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i)));
  end

  always_comb begin
    re_square = re_sign ? {15'd0, re_fold, 1'b1} : 31'd0;
    im_square = im_sign ? {15'd0, im_fold, 1'b1} : 31'd0;
    for (int i = 0; i < 15; i++) begin
      re_square = re_square + 31'(re_rows[i]);
      im_square = im_square + 31'(im_rows[i]);
    end
  end

  assign power_full = 32'(re_square) + 32'(im_square);

  logic        power_clk;
  logic [31:0] power;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (step_en & fold_valid),
    .test_enable (test_mode),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= power_full;
    end
  end

  // =========================================================================
  // Stage 3: shift, saturation and word assembly
  // =========================================================================

  logic [31:0] power_shifted;
  logic [15:0] power_word;

  assign power_shifted = power >> power_shift;
  assign power_word    = (|power_shifted[31:16]) ? 16'hFFFF : power_shifted[15:0];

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
      ps_wr_data <= {power_word, ps_wr_data[63:16]};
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
