// ===========================================================================
// map_ctrl.sv  Hypothesis map updates, reads and running peak
// ===========================================================================

module map_ctrl import stilt_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Partial sums
  input  logic                              cap_valid,
  input  logic                              cap_sweep_start,
  input  logic [PSUM_WIDTH/20-1:0][21:0]    sum_data,

  // Acquisition
  input  logic                              acq_begin,
  input  logic                              acq_end,
  input  logic                              armed,
  input  logic [10:0]                       dwells,
  input  logic [15:0][15:0]                 slope,
  output logic                              final_beat_now,
  output logic                              final_beat,
  output logic                              sweeping,
  output logic [10:0]                       dwells_done,
  output logic [19:0]                       sweep_cycles,

  // Running peak of the final dwell
  output logic [31:0]                       peak_value,
  output logic [3:0]                        peak_rate,
  output logic [7:0]                        peak_bin,

  // Neighbor reads
  input  logic                              peak_req,
  input  logic [11:0]                       peak_entry,
  output logic                              peak_grant,
  output logic                              peak_read_valid,
  output logic [31:0]                       peak_read_data,

  // AXI reads
  input  logic                              axi_req,
  input  logic [11:0]                       axi_entry,
  output logic                              axi_read_done,
  output logic [31:0]                       axi_read_data
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int HALF_BITS  = (PSUM_BEATS == 2) ? 1 : 0;
  localparam int BEAT_BITS  = 4 + GROUP_BITS + HALF_BITS;
  localparam int OPS        = (SWEEP_LANES == 8) ? 2 : 1;

  typedef struct packed {
    logic [21:0] value;
    logic [8:0]  addr;
    logic        odd;
    logic        first;
    logic        last;
  } op_t;

  // ---------------------------------------------------------------------------
  // Beat and dwell counters
  // ---------------------------------------------------------------------------

  logic                 in_sweep;
  logic [BEAT_BITS-1:0] beat_index;
  logic                 beat_take;
  logic                 last_beat;
  logic                 first_dwell;
  logic                 final_dwell;

  assign beat_take      = cap_valid & in_sweep;
  assign last_beat      = beat_take & (&beat_index);
  assign first_dwell    = (dwells_done == 11'd0);
  assign final_dwell    = (dwells_done == dwells - 11'd1);
  assign final_beat_now = last_beat & final_dwell;
  assign sweeping       = in_sweep;

  // A beat at the edge of a START or STOP still completes its dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sweep    <= 1'b0;
      beat_index  <= '0;
      dwells_done <= '0;
      final_beat  <= 1'b0;
    end else begin
      final_beat <= final_beat_now & ~acq_end;

      if (cap_sweep_start & armed) begin
        in_sweep   <= 1'b1;
        beat_index <= '0;
      end else if (beat_take) begin
        beat_index <= beat_index + 1'b1;
        if (last_beat) begin
          in_sweep    <= 1'b0;
          dwells_done <= dwells_done + 11'd1;
        end
      end

      if (acq_end) begin
        in_sweep <= 1'b0;
      end
      if (acq_begin) begin
        dwells_done <= '0;
      end
    end
  end

  // Read window. The top captures sweep_start one edge after the first read
  // and the last beat PSUM_BEATS + 3 edges after the last read.
  logic [19:0] sweep_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_edges  <= '0;
      sweep_cycles <= '0;
    end else begin
      if (cap_sweep_start & armed) begin
        sweep_edges <= '0;
      end else if (in_sweep & ~(&sweep_edges)) begin
        sweep_edges <= sweep_edges + 20'd1;
      end
      if (last_beat) begin
        sweep_cycles <= sweep_edges - 20'(PSUM_BEATS);
      end
    end
  end

  // Beat position, registered beside the lane sums
  logic                  meta_valid;
  logic [3:0]            meta_rate;
  logic [GROUP_BITS-1:0] meta_group;
  logic                  meta_half;
  logic                  meta_first;
  logic                  meta_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
      meta_rate  <= '0;
      meta_group <= '0;
      meta_half  <= 1'b0;
      meta_first <= 1'b0;
      meta_last  <= 1'b0;
    end else begin
      meta_valid <= beat_take & ~acq_end;
      if (beat_take) begin
        meta_rate  <= beat_index[BEAT_BITS-1 -: 4];
        meta_group <= beat_index[HALF_BITS +: GROUP_BITS];
        meta_half  <= (HALF_BITS != 0) ? beat_index[0] : 1'b0;
        meta_first <= first_dwell;
        meta_last  <= final_dwell;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane to macro
  // ---------------------------------------------------------------------------

  // Lane J of a group serves bin g + J * 256 / L, so the bin's upper bits are
  // the lane and its lower bits the group. Every lane lands in its own word.
  logic [3:0][OPS-1:0]      op_hit;
  op_t  [3:0][OPS-1:0]      op_new;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int s = 0; s < OPS; s++) begin
        logic [7:0] bin;
        int         lane;

        if (SWEEP_LANES == 8) begin
          lane         = 2 * (m % 2) + s;
          bin          = {meta_half, 1'(m % 2), 1'(s), 5'(meta_group)};
          op_hit[m][s] = meta_valid & (meta_half == 1'(m / 2));
        end else if (SWEEP_LANES == 4) begin
          lane         = m;
          bin          = {2'(m), 6'(meta_group)};
          op_hit[m][s] = meta_valid;
        end else begin
          lane         = m / 2;
          bin          = {1'(m / 2), 7'(meta_group)};
          op_hit[m][s] = meta_valid & (bin[6] == 1'(m % 2));
        end

        op_new[m][s].value = sum_data[lane];
        op_new[m][s].addr  = {meta_rate, bin[5:1]};
        op_new[m][s].odd   = bin[0];
        op_new[m][s].first = meta_first;
        op_new[m][s].last  = meta_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-modify-write pipeline per macro
  // ---------------------------------------------------------------------------

  // Sweep updates hold fixed slots. The read is issued as the op leaves the
  // queue and the write follows four edges later, after capture, half-word
  // select and add. Beats for one macro are 16 cycles apart, so the slots of
  // two beats never meet.
  logic [3:0][OPS-1:0] queue_valid;
  op_t  [3:0][OPS-1:0] queue;
  logic [3:0]          s1_valid;
  logic [3:0]          s2_valid;
  logic [3:0]          s3_valid;
  logic [3:0]          s4_valid;
  op_t  [3:0]          s1;
  op_t  [3:0]          s2;
  op_t  [3:0]          s3;
  op_t  [3:0]          s4;
  logic [3:0][31:0]    s3_half;
  logic [3:0][31:0]    s4_sum;

  logic [3:0]          bank_men;
  logic [3:0]          bank_wen;
  logic [3:0][1:0]     bank_wmask;
  logic [3:0][8:0]     bank_addr;
  logic [3:0][63:0]    bank_dout;
  logic [3:0][63:0]    read_word;
  logic [3:0]          read_done;

  logic                pipe_active;
  logic                pipe_clk;

  assign pipe_active = meta_valid | (|queue_valid) | (|s1_valid) | (|s2_valid) | (|s3_valid)
                     | (|s4_valid);

  // Gates are open during reset so that gated registers also reset in a
  // two-state simulation, where the reset may never see a falling edge.
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (pipe_clk)
  );

  // A START or STOP drops every operation in flight, so that no map write
  // and no candidate of an ended acquisition follows its end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      s1_valid    <= '0;
      s2_valid    <= '0;
      s3_valid    <= '0;
      s4_valid    <= '0;
    end else if (acq_end) begin
      queue_valid <= '0;
      s1_valid    <= '0;
      s2_valid    <= '0;
      s3_valid    <= '0;
      s4_valid    <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (|op_hit[m]) begin
          queue_valid[m] <= op_hit[m];
        end else begin
          queue_valid[m] <= queue_valid[m] >> 1;
        end
        s1_valid[m] <= queue_valid[m][0];
      end
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue   <= '0;
      s1      <= '0;
      s2      <= '0;
      s3      <= '0;
      s4      <= '0;
      s3_half <= '0;
      s4_sum  <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        logic [32:0] total;

        if (|op_hit[m]) begin
          queue[m] <= op_new[m];
        end else begin
          for (int s = 0; s < OPS - 1; s++) begin
            queue[m][s] <= queue[m][s + 1];
          end
        end
        s1[m] <= queue[m][0];
        s2[m] <= s1[m];
        s3[m] <= s2[m];
        s4[m] <= s3[m];

        s3_half[m] <= s2[m].odd ? read_word[m][63:32] : read_word[m][31:0];

        // Later dwells add with saturation
        total = {1'b0, s3_half[m]} + 33'(s3[m].value);
        if (s3[m].first) begin
          s4_sum[m] <= 32'(s3[m].value);
        end else if (total[32]) begin
          s4_sum[m] <= 32'hFFFF_FFFF;
        end else begin
          s4_sum[m] <= total[31:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  logic [3:0] sweep_busy;
  logic [3:0] peak_go;
  logic [3:0] axi_go;
  logic       axi_wait;
  logic       axi_pending;

  assign axi_pending = axi_req | axi_wait;

  // Sweep update first, then neighbor read, then AXI read
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sweep_busy[m] = s4_valid[m] | queue_valid[m][0];
      peak_go[m]    = ~sweep_busy[m] & peak_req & (peak_entry[7:6] == 2'(m));
      axi_go[m]     = ~sweep_busy[m] & ~peak_go[m] & axi_pending & (axi_entry[7:6] == 2'(m));

      bank_wen[m]   = s4_valid[m];
      bank_men[m]   = s4_valid[m] | (queue_valid[m][0] & ~queue[m][0].first) | peak_go[m] | axi_go[m];
      bank_wmask[m] = s4[m].odd ? 2'b10 : 2'b01;

      if (s4_valid[m]) begin
        bank_addr[m] = s4[m].addr;
      end else if (queue_valid[m][0]) begin
        bank_addr[m] = queue[m][0].addr;
      end else if (peak_go[m]) begin
        bank_addr[m] = {peak_entry[11:8], peak_entry[5:1]};
      end else begin
        bank_addr[m] = {axi_entry[11:8], axi_entry[5:1]};
      end
    end
  end

  assign peak_grant = |peak_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
      axi_wait  <= 1'b0;
    end else begin
      read_done <= bank_men & ~bank_wen;
      axi_wait  <= axi_pending & ~(|axi_go);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic read_clk;

    sram_512x64 u_bank (
      .clk   (clk),
      .men   (bank_men[m]),
      .wen   (bank_wen[m]),
      .wmask (bank_wmask[m]),
      .addr  (bank_addr[m]),
      .din   ({s4_sum[m], s4_sum[m]}),
      .dout  (bank_dout[m])
    );

    // Read data goes to a register before any logic
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[m] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    logic [63:0] read_reg;

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_reg <= '0;
      end else begin
        read_reg <= bank_dout[m];
      end
    end

    assign read_word[m] = read_reg;
  end

  // ---------------------------------------------------------------------------
  // Read returns
  // ---------------------------------------------------------------------------

  // Issued at the read edge, returned once the read register holds the word
  logic       peak_issue;
  logic [2:0] peak_issue_at;
  logic [2:0] peak_return_at;
  logic       axi_issue;
  logic [2:0] axi_issue_at;
  logic [2:0] axi_return_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_issue      <= 1'b0;
      peak_issue_at   <= '0;
      peak_read_valid <= 1'b0;
      peak_return_at  <= '0;
      axi_issue       <= 1'b0;
      axi_issue_at    <= '0;
      axi_read_done   <= 1'b0;
      axi_return_at   <= '0;
    end else begin
      peak_issue      <= |peak_go;
      peak_issue_at   <= {peak_entry[7:6], peak_entry[0]};
      peak_read_valid <= peak_issue;
      peak_return_at  <= peak_issue_at;
      axi_issue       <= |axi_go;
      axi_issue_at    <= {axi_entry[7:6], axi_entry[0]};
      axi_read_done   <= axi_issue;
      axi_return_at   <= axi_issue_at;
    end
  end

  logic [63:0] peak_word;
  logic [63:0] axi_word;

  assign peak_word      = read_word[peak_return_at[2:1]];
  assign axi_word       = read_word[axi_return_at[2:1]];
  assign peak_read_data = peak_return_at[0] ? peak_word[63:32] : peak_word[31:0];
  assign axi_read_data  = axi_return_at[0] ? axi_word[63:32] : axi_word[31:0];

  // ---------------------------------------------------------------------------
  // Running peak
  // ---------------------------------------------------------------------------

  // Candidates written at one edge come from one group, so they share a
  // rate and the tree ranks them by value and bin alone. The slope
  // magnitude joins the key against the running peak.
  typedef struct packed {
    logic [31:0] value;
    logic [3:0]  rate;
    logic [7:0]  bin;
  } cand_t;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic better(input cand_t a, input cand_t b);
    return {a.value, ~a.bin} > {b.value, ~b.bin};
  endfunction

  logic [3:0]      cand_valid;
  cand_t [3:0]     cand;
  logic [1:0]      pair_valid;
  cand_t [1:0]     pair;
  logic            best_valid;
  cand_t           best;
  logic [15:0]     best_mag;
  logic            peak_valid;
  logic [15:0]     peak_mag;
  logic            peak_take;
  logic            peak_clk;
  logic            tree_clk;

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      ((|cand_valid) | (|pair_valid) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      pair_valid <= '0;
      best_valid <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        cand_valid[m] <= s4_valid[m] & s4[m].last & ~acq_end;
      end
      pair_valid[0] <= (cand_valid[0] | cand_valid[1]) & ~acq_end;
      pair_valid[1] <= (cand_valid[2] | cand_valid[3]) & ~acq_end;
      best_valid    <= (|pair_valid) & ~acq_end;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        cand[m].value <= s4_sum[m];
        cand[m].rate  <= s4[m].addr[8:5];
        cand[m].bin   <= {2'(m), s4[m].addr[4:0], s4[m].odd};
      end
    end
  end

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair     <= '0;
      best     <= '0;
      best_mag <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (cand_valid[2*p+1] & (~cand_valid[2*p] | better(cand[2*p+1], cand[2*p]))) begin
          pair[p] <= cand[2*p+1];
        end else begin
          pair[p] <= cand[2*p];
        end
      end

      if (pair_valid[1] & (~pair_valid[0] | better(pair[1], pair[0]))) begin
        best <= pair[1];
      end else begin
        best <= pair[0];
      end

      best_mag <= magnitude(slope[pair_valid[0] ? pair[0].rate : pair[1].rate]);
    end
  end

  // Larger value, then smaller slope magnitude, lower rate, lower bin
  assign peak_take = best_valid
                   & (~peak_valid
                      | ({best.value, ~best_mag, ~best.rate, ~best.bin}
                         > {peak_value, ~peak_mag, ~peak_rate, ~peak_bin}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else if (acq_begin) begin
      peak_valid <= 1'b0;
    end else if (peak_take) begin
      peak_valid <= 1'b1;
    end
  end

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_take | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= '0;
      peak_mag   <= '0;
      peak_rate  <= '0;
      peak_bin   <= '0;
    end else begin
      peak_value <= best.value;
      peak_mag   <= best_mag;
      peak_rate  <= best.rate;
      peak_bin   <= best.bin;
    end
  end

endmodule
