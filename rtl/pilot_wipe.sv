// ===========================================================================
// pilot_wipe.sv  Pilot wipe-off, pre-integration and discriminators
// ===========================================================================

module pilot_wipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               acq_clear,
  input  logic               acq_run,
  input  logic               derot_valid,
  input  logic               derot_first,
  input  logic signed [12:0] derot_i,
  input  logic signed [12:0] derot_q,

  output logic               disc_valid,
  output logic signed [15:0] disc_phase,
  output logic signed [15:0] disc_freq,
  output logic               fft_in_valid,
  output logic               fft_in_first,
  output logic [31:0]        fft_in_data
);

  localparam logic [14:0] PILOT_SEED = 15'h7FFF;

  // ===========================================================================
  // Stage 1: pilot chip, group position and wipe-off
  // ===========================================================================

  logic [14:0] pilot;
  logic [14:0] pilot_now;
  logic [1:0]  count;
  logic [1:0]  position;

  assign pilot_now = derot_first ? PILOT_SEED : pilot;
  assign position  = derot_first ? 2'd0 : count;

  logic               stage_1_clk;
  logic               valid_1;
  logic               start_1;
  logic               last_1;
  logic               group_zero_1;
  logic signed [12:0] wiped_i;
  logic signed [12:0] wiped_q;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (derot_valid),
    .test_enable (test_mode),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= derot_valid;
    end
  end

  always_ff @(posedge stage_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot        <= PILOT_SEED;
      count        <= '0;
      start_1      <= 1'b0;
      last_1       <= 1'b0;
      group_zero_1 <= 1'b0;
      wiped_i      <= '0;
      wiped_q      <= '0;
    end else begin
      pilot        <= {pilot_now[13:0], pilot_now[14] ^ pilot_now[13]};
      count        <= position + 2'd1;
      start_1      <= position == 2'd0;
      last_1       <= position == 2'd3;
      group_zero_1 <= derot_first | (group_zero_1 & position != 2'd0);
      wiped_i      <= pilot_now[14] ? -derot_i : derot_i;
      wiped_q      <= pilot_now[14] ? -derot_q : derot_q;
    end
  end

  // Set by the acquisition's first sample and cleared by a start or stop.
  // Every group of an earlier acquisition leaves stage 3 before the next
  // first sample sets it, so the FFT sees no stale group after its clear.
  // acq_run keeps it clear when a stop lands while the first sample is
  // still in the derotator.
  logic in_acquisition;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_acquisition <= 1'b0;
    end else if (acq_clear) begin
      in_acquisition <= 1'b0;
    end else if (derot_valid && derot_first && acq_run) begin
      in_acquisition <= 1'b1;
    end
  end

  // ===========================================================================
  // Previous group sum
  // ===========================================================================

  logic               valid_2;
  logic               last_2;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic               previous_clk;
  logic               previous_clear;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;

  // Valid samples are at least four cycles apart, so p' is loaded before
  // the first product of the next group and cleared after the last use of
  // the old one.
  assign previous_clear = derot_valid & derot_first;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (previous_clear | (valid_2 & last_2)),
    .test_enable (test_mode),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (previous_clear) begin
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      previous_i <= sum_i;
      previous_q <= sum_q;
    end
  end

  // ===========================================================================
  // Stage 2: pre-integration and cross products
  // ===========================================================================

  // The frequency discriminator pi' * pq - pq' * pi is accumulated sample by
  // sample as pi' * wq - pq' * wi, because p' holds for the whole group. The
  // multiply then runs beside the group sum, and stage 3 only adds.
  logic               stage_2_clk;
  logic               start_2;
  logic               group_zero_2;
  logic signed [29:0] cross_product;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_mode),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge stage_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_2       <= 1'b0;
      last_2        <= 1'b0;
      group_zero_2  <= 1'b0;
      sum_i         <= '0;
      sum_q         <= '0;
      cross_product <= '0;
    end else begin
      start_2       <= start_1;
      last_2        <= last_1;
      group_zero_2  <= group_zero_1;
      sum_i         <= (start_1 ? 16'sd0 : sum_i) + 16'(wiped_i);
      sum_q         <= (start_1 ? 16'sd0 : sum_q) + 16'(wiped_q);
      cross_product <= previous_i * wiped_q - previous_q * wiped_i;
    end
  end

  // ===========================================================================
  // Stage 3: discriminators and FFT input
  // ===========================================================================

  logic               cross_clk;
  logic signed [29:0] cross_sum;
  logic signed [29:0] cross_total;
  logic signed [17:0] cross_scaled;
  logic signed [15:0] freq_error;

  assign cross_total  = (start_2 ? 30'sd0 : cross_sum) + cross_product;
  assign cross_scaled = 18'(cross_total >>> 12);

  always_comb begin
    if (cross_scaled > 18'sd32767) begin
      freq_error = 16'sh7FFF;
    end else if (cross_scaled < -18'sd32768) begin
      freq_error = 16'sh8000;
    end else begin
      freq_error = cross_scaled[15:0];
    end
  end

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_mode),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_sum <= '0;
    end else begin
      cross_sum <= cross_total;
    end
  end

  logic group_done;
  logic output_clk;

  assign group_done = valid_2 & last_2;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (group_done),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_phase  <= '0;
      disc_freq   <= '0;
      fft_in_data <= '0;
    end else begin
      disc_phase  <= (sum_i >= 0) ? sum_q : -sum_q;
      disc_freq   <= freq_error;
      fft_in_data <= {sum_i, sum_q};
    end
  end

  // An FFT input that meets acq_clear is dropped, so the FFT sees no input
  // after its clear until the next acquisition's group 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_valid   <= 1'b0;
      fft_in_valid <= 1'b0;
      fft_in_first <= 1'b0;
    end else begin
      disc_valid   <= group_done;
      fft_in_valid <= group_done & in_acquisition & ~acq_clear;
      fft_in_first <= group_done & in_acquisition & ~acq_clear & group_zero_2;
    end
  end

endmodule
