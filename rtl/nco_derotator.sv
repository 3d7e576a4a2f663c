// ===========================================================================
// nco_derotator.sv  NCO and complex derotation of branch samples
// ===========================================================================

module nco_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic [11:0]        sample_i,
  input  logic [11:0]        sample_q,
  input  logic [31:0]        freq,
  input  logic [15:0]        corr,

  output logic               derot_valid,
  output logic               derot_first,
  output logic signed [12:0] derot_i,
  output logic signed [12:0] derot_q
);

  // ===========================================================================
  // Valid and first-sample flags
  // ===========================================================================

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic first_1;
  logic first_2;
  logic first_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      valid_2     <= 1'b0;
      valid_3     <= 1'b0;
      derot_valid <= 1'b0;
      first_1     <= 1'b0;
      first_2     <= 1'b0;
      first_3     <= 1'b0;
      derot_first <= 1'b0;
    end else begin
      valid_1     <= sample_valid;
      valid_2     <= valid_1;
      valid_3     <= valid_2;
      derot_valid <= valid_3;
      first_1     <= sample_first;
      first_2     <= first_1;
      first_3     <= first_2;
      derot_first <= first_3;
    end
  end

  // ===========================================================================
  // Stage 1: phase accumulator and angle
  // ===========================================================================

  logic               stage_1_clk;
  logic [31:0]        phase;
  logic [9:0]         angle;
  logic signed [11:0] x_i_1;
  logic signed [11:0] x_q_1;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_1_clk)
  );

  // The angle takes the phase before this sample's increment
  always_ff @(posedge stage_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      angle <= '0;
      x_i_1 <= '0;
      x_q_1 <= '0;
    end else begin
      phase <= phase + freq;
      angle <= phase[31:22] + corr[15:6];
      x_i_1 <= sample_i;
      x_q_1 <= sample_q;
    end
  end

  // ===========================================================================
  // Stage 2: quarter-wave lookup and quadrant signs
  // ===========================================================================

  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [10:0] table_direct;
  logic [10:0] table_mirror;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign quadrant = angle[9:8];
  assign index    = angle[7:0];

  nco_sine_rom u_rom_direct (
    .index (index),
    .value (table_direct)
  );

  nco_sine_rom u_rom_mirror (
    .index (~index),
    .value (table_mirror)
  );

  assign sine_magnitude   = quadrant[0] ? table_mirror : table_direct;
  assign cosine_magnitude = quadrant[0] ? table_direct : table_mirror;
  assign sine_negative    = quadrant[1];
  assign cosine_negative  = quadrant[1] ^ quadrant[0];

  logic               stage_2_clk;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;
  logic signed [11:0] x_i_2;
  logic signed [11:0] x_q_2;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_mode),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine   <= '0;
      cosine <= '0;
      x_i_2  <= '0;
      x_q_2  <= '0;
    end else begin
      sine   <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      x_i_2  <= x_i_1;
      x_q_2  <= x_q_1;
    end
  end

  // ===========================================================================
  // Stage 3: complex multiply
  // ===========================================================================

  logic               stage_3_clk;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_mode),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= x_i_2 * cosine + x_q_2 * sine;
      product_q <= x_q_2 * cosine - x_i_2 * sine;
    end
  end

  // ===========================================================================
  // Stage 4: rounding
  // ===========================================================================

  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;

  assign rounded_i = product_i + 24'sd1024;
  assign rounded_q = product_q + 24'sd1024;

  logic stage_4_clk;

  clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (test_mode),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk or negedge rst_n) begin
    if (!rst_n) begin
      derot_i <= '0;
      derot_q <= '0;
    end else begin
      derot_i <= rounded_i[23:11];
      derot_q <= rounded_q[23:11];
    end
  end

endmodule
