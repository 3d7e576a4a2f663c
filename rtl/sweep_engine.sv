// ===========================================================================
// sweep_engine.sv  Power store, dwell control and track sweep
// ===========================================================================

module sweep_engine
  import stilt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  acq_clear,
  input  logic                  acq_run,
  input  logic [255:0]          slopes,
  input  logic                  seg_done,
  input  logic                  step_en,
  input  logic                  ps_wr_valid,
  input  logic                  ps_wr_bank,
  input  logic [8:0]            ps_wr_addr,
  input  logic [63:0]           ps_wr_data,
  input  logic                  ps_wr_first,
  input  logic                  ps_wr_last,
  output logic [3:0]            slot,
  output logic                  sweep_start,
  output logic                  psum_valid,
  output logic [PSUM_WIDTH-1:0] psum_data
);

  localparam int GROUP_BITS = (SWEEP_LANES == 2) ? 7 : (SWEEP_LANES == 4) ? 6 : 5;
  localparam int INDEX_BITS = GROUP_BITS + 8;
  localparam int LANE_STEP  = 8 / SWEEP_LANES;
  localparam int BEAT_LANES = PSUM_WIDTH / 20;

  // =========================================================================
  // Segment counter
  // =========================================================================

  // The segment number is kept modulo 2^16, which is all that the low 16
  // bits of SLOPE * m, and so the track offset, depend on. It reads all
  // ones until the first segment of an acquisition is done.
  logic [15:0] last_segment;
  logic        segment_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_segment <= '1;
      segment_seen <= 1'b0;
    end else if (acq_clear) begin
      last_segment <= '1;
      segment_seen <= 1'b0;
    end else if (seg_done && acq_run) begin
      last_segment <= last_segment + 16'd1;
      segment_seen <= 1'b1;
    end
  end

  // =========================================================================
  // Spectrum store and freeze
  // =========================================================================

  logic sweeping;
  logic storing;
  logic write_step;
  logic first_word;
  logic last_word;
  logic accept;
  logic store_write;
  logic dwell_end;

  assign write_step = ps_wr_valid & step_en;
  assign first_word = write_step & ps_wr_first;
  assign last_word  = write_step & ps_wr_last;

  // A spectrum is stored only if its first word falls outside the read
  // window and its segment was counted in this acquisition. The second
  // condition drops a spectrum left over from before acq_clear.
  assign accept      = first_word & acq_run & segment_seen & ~sweeping & ~acq_clear;
  assign store_write = accept | (write_step & storing & ~ps_wr_first & ~acq_clear);
  assign dwell_end   = last_word & storing & ~acq_clear & (slot == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storing <= 1'b0;
      slot    <= '0;
    end else if (acq_clear) begin
      storing <= 1'b0;
      slot    <= '0;
    end else if (first_word) begin
      storing <= accept;
    end else if (last_word && storing) begin
      storing <= 1'b0;
      slot    <= slot + 4'd1;
    end
  end

  // Segment number of each slot
  logic        segment_clk;
  logic [15:0] slot_segment [16];

  // Slots fill in order 0 to 15 within a dwell, so a shift register holds
  // slot s in entry s when the dwell ends.
  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        slot_segment[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 15; s++) begin
        slot_segment[s] <= slot_segment[s+1];
      end
      slot_segment[15] <= last_segment;
    end
  end

  // =========================================================================
  // Sweep sequencer
  // =========================================================================

  // The read index runs over {rate, group, slot}. It rests at all ones, so
  // that the increment gives read 0 when a dwell ends.
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] next_index;
  logic [3:0]            next_slot;
  logic [GROUP_BITS-1:0] next_group;
  logic [3:0]            next_rate;
  logic                  last_read;
  logic                  advance;

  assign next_index = read_index + 1'b1;
  assign next_slot  = next_index[3:0];
  assign next_group = next_index[GROUP_BITS+3:4];
  assign next_rate  = next_index[INDEX_BITS-1:INDEX_BITS-4];
  assign last_read  = &read_index;
  assign advance    = dwell_end | (sweeping & ~last_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping   <= 1'b0;
      read_index <= '1;
    end else if (acq_clear) begin
      sweeping   <= 1'b0;
      read_index <= '1;
    end else begin
      if (dwell_end) begin
        sweeping <= 1'b1;
      end else if (sweeping && last_read) begin
        sweeping <= 1'b0;
      end
      if (advance) begin
        read_index <= next_index;
      end
    end
  end

  // =========================================================================
  // Track offsets
  // =========================================================================

  // The 16 offsets of rate 0 are computed once slot 15 has its segment
  // number. During the last group of rate r, the offset of rate r + 1 for a
  // slot replaces the old one two edges after its last use, well before the
  // first group of rate r + 1 reads it again.
  logic       prep_active;
  logic [3:0] prep_slot;
  logic       track_issue;
  logic       issue;
  logic [3:0] issue_slot;
  logic [3:0] issue_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_active <= 1'b0;
      prep_slot   <= '0;
    end else if (acq_clear) begin
      prep_active <= 1'b0;
      prep_slot   <= '0;
    end else if (accept && slot == 4'd15) begin
      prep_active <= 1'b1;
      prep_slot   <= '0;
    end else if (prep_active) begin
      prep_active <= (prep_slot != 4'd15);
      prep_slot   <= prep_slot + 4'd1;
    end
  end

  assign track_issue = sweeping & ~last_read & (&next_group) & (next_rate != 4'd15);
  assign issue       = prep_active | track_issue;
  assign issue_slot  = prep_active ? prep_slot : next_slot;
  assign issue_rate  = prep_active ? 4'd0 : next_rate + 4'd1;

  logic operand_valid;
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (acq_clear) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
    end
  end

  logic offset_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (issue | operand_valid | product_valid),
    .test_enable (test_mode),
    .gated_clk   (offset_clk)
  );

  // SLOPE * m modulo 2^16 as three 8x8 products, summed in the next stage
  logic [15:0] operand_slope;
  logic [15:0] operand_segment;
  logic [3:0]  operand_slot;
  logic [15:0] product_low;
  logic [7:0]  product_cross;
  logic [3:0]  product_slot;
  logic [7:0]  offset_sum;
  logic [7:0]  offset [16];

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_slope   <= '0;
      operand_segment <= '0;
      operand_slot    <= '0;
      product_low     <= '0;
      product_cross   <= '0;
      product_slot    <= '0;
    end else begin
      operand_slope   <= slopes[16*issue_rate +: 16];
      operand_segment <= slot_segment[issue_slot];
      operand_slot    <= issue_slot;
      product_low     <= operand_slope[7:0] * operand_segment[7:0];
      product_cross   <= 8'(operand_slope[15:8] * operand_segment[7:0] + operand_slope[7:0] * operand_segment[15:8]);
      product_slot    <= operand_slot;
    end
  end

  // Bits 15:8 of the product plus 128
  assign offset_sum = product_low[15:8] + product_cross + {7'd0, product_low[7]};

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        offset[s] <= '0;
      end
    end else if (product_valid) begin
      offset[product_slot] <= offset_sum;
    end
  end

  // =========================================================================
  // Lane pipeline clock
  // =========================================================================

  logic read_valid;
  logic data_valid;
  logic group_end_read;
  logic group_end_data;
  logic beat_due;
  logic hold_due;
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (dwell_end | sweeping | read_valid | data_valid | beat_due | hold_due),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // =========================================================================
  // Read address
  // =========================================================================

  // Track bin t = g + off. Every lane reads word t mod 64, and bits 7:5 of
  // t place each lane's bin in the word pair.
  logic [7:0] track_bin;
  logic [8:0] read_addr;
  logic       read_bank;
  logic [2:0] read_align;
  logic       read_first;
  logic       read_last;

  assign track_bin = 8'(next_group) + offset[next_slot];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr  <= '0;
      read_bank  <= 1'b0;
      read_align <= '0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_addr  <= {next_slot, track_bin[4:0]};
      read_bank  <= track_bin[5];
      read_align <= track_bin[7:5];
      read_first <= (next_slot == 4'd0);
      read_last  <= (next_slot == 4'd15);
    end
  end

  // =========================================================================
  // Power store macros
  // =========================================================================

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [8:0]  bank_addr;
  logic [63:0] bank_dout [2];

  assign bank_addr = sweeping ? read_addr : ps_wr_addr;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b]  = sweeping & ((SWEEP_LANES == 8) | (read_bank == b[0]));
    assign bank_write[b] = store_write & (ps_wr_bank == b[0]);
  end

  sram_512x64 u_ps0 (
    .clk   (clk),
    .men   (bank_read[0] | bank_write[0]),
    .wen   (bank_write[0]),
    .wmask (2'b11),
    .addr  (bank_addr),
    .din   (ps_wr_data),
    .dout  (bank_dout[0])
  );

  sram_512x64 u_ps1 (
    .clk   (clk),
    .men   (bank_read[1] | bank_write[1]),
    .wen   (bank_write[1]),
    .wmask (2'b11),
    .addr  (bank_addr),
    .din   (ps_wr_data),
    .dout  (bank_dout[1])
  );

  // =========================================================================
  // Read register and lanes
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      data_valid     <= 1'b0;
      group_end_read <= 1'b0;
      group_end_data <= 1'b0;
      beat_due       <= 1'b0;
    end else if (acq_clear) begin
      read_valid     <= 1'b0;
      data_valid     <= 1'b0;
      group_end_read <= 1'b0;
      group_end_data <= 1'b0;
      beat_due       <= 1'b0;
    end else begin
      read_valid     <= sweeping;
      data_valid     <= read_valid;
      group_end_read <= sweeping & read_last;
      group_end_data <= group_end_read;
      beat_due       <= group_end_data;
    end
  end

  // Read data is taken straight from DOUT, so both banks are registered
  // and the bank is chosen behind the register.
  logic [63:0] read_data [2];
  logic [2:0]  align_read;
  logic        first_read;
  logic [2:0]  align_data;
  logic        first_data;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data[0] <= '0;
      read_data[1] <= '0;
      align_read   <= '0;
      first_read   <= 1'b0;
      align_data   <= '0;
      first_data   <= 1'b0;
    end else begin
      read_data[0] <= bank_dout[0];
      read_data[1] <= bank_dout[1];
      align_read   <= read_align;
      first_read   <= read_first;
      align_data   <= align_read;
      first_data   <= first_read;
    end
  end

  // Align and accumulate
  logic [2:0]  lane_select [SWEEP_LANES];
  logic [63:0] lane_word   [SWEEP_LANES];
  logic [15:0] lane_power  [SWEEP_LANES];
  logic [19:0] lane_sum    [SWEEP_LANES];

  for (genvar j = 0; j < SWEEP_LANES; j++) begin : g_lane
    assign lane_select[j] = align_data + 3'(j * LANE_STEP);
    assign lane_word[j]   = read_data[lane_select[j][0]];
    assign lane_power[j]  = lane_word[j][16*lane_select[j][2:1] +: 16];

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_sum[j] <= '0;
      end else if (first_data) begin
        lane_sum[j] <= {4'd0, lane_power[j]};
      end else begin
        lane_sum[j] <= lane_sum[j] + {4'd0, lane_power[j]};
      end
    end
  end

  // =========================================================================
  // Beat and port registers
  // =========================================================================

  logic [PSUM_WIDTH-1:0] beat_first;

  for (genvar j = 0; j < BEAT_LANES; j++) begin : g_beat
    assign beat_first[20*j+19:20*j] = lane_sum[j];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      psum_valid  <= 1'b0;
    end else if (acq_clear) begin
      sweep_start <= 1'b0;
      psum_valid  <= 1'b0;
    end else begin
      sweep_start <= sweeping & (read_index == '0);
      psum_valid  <= beat_due | hold_due;
    end
  end

  if (PSUM_BEATS == 2) begin : g_two_beats

    // The second beat of a group waits in its own register, because the
    // accumulators restart with the next group at the first beat's edge.
    logic [PSUM_WIDTH-1:0] beat_second;
    logic [PSUM_WIDTH-1:0] beat_hold;

    for (genvar j = 0; j < BEAT_LANES; j++) begin : g_second
      assign beat_second[20*j+19:20*j] = lane_sum[j+BEAT_LANES];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_due <= 1'b0;
      end else if (acq_clear) begin
        hold_due <= 1'b0;
      end else begin
        hold_due <= beat_due;
      end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        psum_data <= '0;
        beat_hold <= '0;
      end else if (beat_due) begin
        psum_data <= beat_first;
        beat_hold <= beat_second;
      end else if (hold_due) begin
        psum_data <= beat_hold;
      end
    end

  end else begin : g_one_beat

    assign hold_due = 1'b0;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        psum_data <= '0;
      end else if (beat_due) begin
        psum_data <= beat_first;
      end
    end

  end

endmodule
