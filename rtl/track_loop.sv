// ===========================================================================
// track_loop.sv  Frequency and phase tracking loops, NCO control
// ===========================================================================

module track_loop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Discriminators
  input  logic [3:0]        disc_valid,
  input  logic [3:0][15:0]  disc_phase,
  input  logic [3:0][15:0]  disc_freq,

  // Acquisition
  input  logic              acq_end,
  input  logic              decide,
  input  logic              accept,
  input  logic              seed_begin,
  input  logic [3:0]        peak_rate,
  input  logic [7:0]        peak_bin,
  input  logic [15:0][15:0] slope,
  input  logic [31:0]       base_copy,
  input  logic              base_load,
  input  logic [31:0]       base_load_freq,
  input  logic [11:0]       loop_gain,
  input  logic [11:0]       loop_gain_next,
  input  logic              count_restart,
  input  logic              sample_valid,

  // NCO control
  output logic              nco_load,
  output logic [3:0][31:0]  nco_freq,
  output logic [3:0][15:0]  nco_corr,

  // Demodulator and status
  output logic              out_update,
  output logic              out_handoff,
  output logic              out_track,
  output logic [31:0]       loop_freq,
  output logic              tracking,
  output logic [31:0]       seed_freq,
  output logic [15:0]       segments
);

  logic handoff;

  assign handoff = decide & accept;

  // ---------------------------------------------------------------------------
  // Segment count since the acquisition's first sample edge
  // ---------------------------------------------------------------------------

  logic [9:0]  sample_count;
  logic [15:0] segment_count;
  logic [15:0] segment_next;
  logic        segment_step;

  assign segment_step = sample_valid & (sample_count == 10'd1023) & ~count_restart;
  assign segment_next = count_restart ? 16'd0 : segment_count + 16'(segment_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count  <= '0;
      segment_count <= '0;
    end else begin
      segment_count <= segment_next;
      if (count_restart) begin
        sample_count <= 10'(sample_valid);
      end else if (sample_valid) begin
        sample_count <= sample_count + 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frequency seed
  // ---------------------------------------------------------------------------

  // SLOPE[rate] * m_h is needed modulo 2^18. It is formed bit-serially from
  // the segment count after B+13, and every later segment adds the slope, so
  // the product follows the count up to the decision.
  logic        seed_active;
  logic [4:0]  mult_left;
  logic [17:0] slope_ext;
  logic [17:0] slope_shift;
  logic [15:0] count_shift;
  logic [17:0] product;
  logic [31:0] seed_now;
  logic [31:0] seed_next;
  logic        step_q;
  logic [31:0] bin_term;
  logic        seed_clk;

  assign bin_term = {{2{peak_bin[7]}}, peak_bin, 22'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_active <= 1'b0;
    end else if (acq_end | decide) begin
      seed_active <= 1'b0;
    end else if (seed_begin) begin
      seed_active <= 1'b1;
    end
  end

  // Gates are open during reset so that gated registers also reset in a
  // two-state simulation, where the reset may never see a falling edge.
  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_active | seed_begin | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_left   <= '0;
      slope_ext   <= '0;
      slope_shift <= '0;
      count_shift <= '0;
      product     <= '0;
      seed_now    <= '0;
      seed_next   <= '0;
      step_q      <= 1'b0;
    end else begin
      step_q <= segment_step;

      if (seed_begin) begin
        slope_ext <= {{2{slope[peak_rate][15]}}, slope[peak_rate]};
        mult_left <= 5'd17;
      end else if (mult_left == 5'd17) begin
        product     <= segment_step ? slope_ext : 18'd0;
        slope_shift <= slope_ext;
        count_shift <= segment_count;
        mult_left   <= 5'd16;
      end else if (mult_left != 5'd0) begin
        product     <= product + (count_shift[0] ? slope_shift : 18'd0)
                               + (segment_step ? slope_ext : 18'd0);
        slope_shift <= slope_shift << 1;
        count_shift <= count_shift >> 1;
        mult_left   <= mult_left - 5'd1;
      end else begin
        product <= product + (segment_step ? slope_ext : 18'd0);
      end

      // Seeds for the count as it stands and one segment later
      seed_now  <= base_copy + bin_term + {product, 14'd0};
      seed_next <= base_copy + bin_term + {product, 14'd0} + {slope_ext, 14'd0};
    end
  end

  // A segment may close at B+39 or B+40, after seed_now was formed
  logic [31:0] seed;

  assign seed = (step_q | segment_step) ? seed_next : seed_now;

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (handoff | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_freq <= '0;
      segments  <= '0;
    end else begin
      seed_freq <= seed;
      segments  <= segment_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop pipeline
  // ---------------------------------------------------------------------------

  // The shifts are formed at the combine edge from the gains that the filter
  // edge will see, a LOOP_GAIN write at the combine edge included
  logic [3:0] kf;
  logic [3:0] kp;
  logic [3:0] ki;

  assign kf = loop_gain_next[3:0];
  assign kp = loop_gain[7:4];
  assign ki = loop_gain_next[11:8];

  logic            capture_valid;
  logic            combine_valid;
  logic            filter_valid;
  logic            handoff_q;
  logic [3:0][15:0] capture_phase;
  logic [3:0][15:0] capture_freq;
  logic [31:0]      error_step;
  logic [3:0][31:0] phase_step;
  logic [31:0]      common_step;
  logic [1:0]       common_low;
  logic [1:0]       remainder;
  logic [3:0][15:0] combine_phase;
  logic [31:0]      fll;
  logic [3:0][31:0] pll;
  logic [3:0][15:0] corr;

  // Discriminator outputs run through capture and combine at all times. An
  // update is applied at the filter edge only while tracking, so the first
  // one after a hand-off at B+40 is filtered at B+41.
  logic filter_apply;

  assign filter_apply = combine_valid & tracking & ~acq_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking      <= 1'b0;
      capture_valid <= 1'b0;
      combine_valid <= 1'b0;
      filter_valid  <= 1'b0;
      handoff_q     <= 1'b0;
    end else begin
      if (acq_end) begin
        tracking <= 1'b0;
      end else if (handoff) begin
        tracking <= 1'b1;
      end
      capture_valid <= disc_valid[0];
      combine_valid <= capture_valid;
      filter_valid  <= filter_apply;
      handoff_q     <= handoff;
    end
  end

  // Cycle 1, capture
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (disc_valid[0] | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_phase <= '0;
      capture_freq  <= '0;
    end else begin
      capture_phase <= disc_phase;
      capture_freq  <= disc_freq;
    end
  end

  // Cycle 2, four-branch combine
  logic combine_clk;

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (capture_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (combine_clk)
  );

  logic [17:0] error;
  logic [17:0] phase_error;
  logic [33:0] phase_sum;

  assign error = 18'($signed(capture_freq[0])) + 18'($signed(capture_freq[1]))
               + 18'($signed(capture_freq[2])) + 18'($signed(capture_freq[3]));
  assign phase_error = 18'($signed(capture_phase[0])) + 18'($signed(capture_phase[1]))
                     + 18'($signed(capture_phase[2])) + 18'($signed(capture_phase[3]));
  assign phase_sum   = 34'($signed(phase_error)) << ki;

  always_ff @(posedge combine_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_step    <= '0;
      phase_step    <= '0;
      common_step   <= '0;
      common_low    <= '0;
      combine_phase <= '0;
    end else begin
      error_step <= 32'($signed(error)) << kf;
      for (int b = 0; b < 4; b++) begin
        phase_step[b] <= 32'($signed(capture_phase[b])) << ki;
      end
      common_step   <= 32'($signed(phase_sum) >>> 2);
      common_low    <= phase_sum[1:0];
      combine_phase <= capture_phase;
    end
  end

  // Cycle 3, loop filter. The mean of the four phase steps moves into fll,
  // so that fll stays the NCOs' mean frequency. Without it fll and the pll_b
  // integrate a discriminator bias in opposite directions without bound.
  // The remainder of the division by four is carried to the next update, so
  // the pll_b always sum to it.
  logic       filter_load;
  logic       loop_clk;
  logic [2:0] low_sum;
  logic       mean_carry;

  assign low_sum    = 3'(common_low) + 3'(remainder);
  assign mean_carry = low_sum[2];

  // The gate opens at every decision, so that its enable does not wait for
  // the neighbor check. Without a detection the loop registers then take a
  // seed that no output reads before the next hand-off loads it again.
  assign filter_load = filter_apply | decide;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (filter_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (loop_clk)
  );

  // The gate opens with tracking low only at a decision, so the seed is
  // selected by tracking, a register, and not by the late acceptance
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      fll       <= '0;
      pll       <= '0;
      corr      <= '0;
      remainder <= '0;
    end else if (!tracking) begin
      fll       <= seed;
      pll       <= '0;
      corr      <= '0;
      remainder <= '0;
    end else begin
      fll       <= fll + error_step + common_step + 32'(mean_carry);
      remainder <= low_sum[1:0];
      for (int b = 0; b < 4; b++) begin
        pll[b]  <= pll[b] + phase_step[b] - common_step - 32'(mean_carry);
        corr[b] <= combine_phase[b] << kp;
      end
    end
  end

  // Cycle 4, NCO control output register
  logic nco_take;
  logic nco_clk;

  assign nco_take = base_load | filter_valid | handoff_q;

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (nco_take | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_load    <= 1'b0;
      out_update  <= 1'b0;
      out_handoff <= 1'b0;
      out_track   <= 1'b0;
    end else begin
      nco_load    <= nco_take;
      out_update  <= (filter_valid | handoff_q) & ~base_load;
      out_handoff <= handoff_q & ~base_load;
      out_track   <= tracking;
    end
  end

  // loop_freq is fll as the NCO words were formed, for the demodulator
  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq  <= '0;
      nco_corr  <= '0;
      loop_freq <= '0;
    end else begin
      loop_freq <= fll;
      for (int b = 0; b < 4; b++) begin
        if (base_load) begin
          nco_freq[b] <= base_load_freq;
          nco_corr[b] <= '0;
        end else begin
          nco_freq[b] <= fll + pll[b];
          nco_corr[b] <= filter_valid ? corr[b] : 16'd0;
        end
      end
    end
  end

endmodule
