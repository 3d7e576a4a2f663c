// ===========================================================================
// peak_check.sv  Neighbor check of the peak and the decision
// ===========================================================================

module peak_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        final_beat,
  input  logic        acq_end,
  input  logic [31:0] threshold_next,
  input  logic [7:0]  nbr_ratio_next,

  // Running peak
  input  logic [31:0] peak_value,
  input  logic [3:0]  peak_rate,
  input  logic [7:0]  peak_bin,

  // Neighbor reads
  output logic        peak_req,
  output logic [11:0] peak_entry,
  input  logic        peak_grant,
  input  logic        peak_read_valid,
  input  logic [31:0] peak_read_data,

  // Decision
  output logic        seed_begin,
  output logic        decide,
  output logic        accept,
  output logic [31:0] peak_word,
  output logic [31:0] peak_word_value
);

  // Edges after the final beat's capture B
  localparam logic [5:0] STEP_READ   = 6'd12;
  localparam logic [5:0] STEP_RATIO  = 6'd39;
  localparam logic [5:0] STEP_DECIDE = 6'd40;

  // Carry-save width of NBR_RATIO * S, with S below 8 * 2^32
  localparam int WIDTH = 44;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // step is k in the cycle before edge B+k, counting from final_beat at B+1
  logic [5:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= '0;
      seed_begin <= 1'b0;
    end else begin
      seed_begin <= (step == STEP_READ) & ~acq_end;

      if (acq_end | (step == STEP_DECIDE)) begin
        step <= '0;
      end else if (final_beat) begin
        step <= 6'd3;
      end else if (step != 6'd0) begin
        step <= step + 6'd1;
      end
    end
  end

  // A START or STOP at the decision edge takes effect after the decision
  assign decide = (step == STEP_DECIDE);

  // ---------------------------------------------------------------------------
  // Neighbor reads
  // ---------------------------------------------------------------------------

  logic       reading;
  logic [2:0] index;
  logic       row_down;
  logic       row_up;
  logic       row_ok;
  logic [3:0] nbr_rate;
  logic [7:0] nbr_bin;
  logic       advance;

  // Rows r-1, r, r+1 and bins b-1, b, b+1, the peak itself skipped
  always_comb begin
    row_down = (index <= 3'd2);
    row_up   = (index >= 3'd5);

    case (index)
      3'd0, 3'd3, 3'd5: nbr_bin = peak_bin - 8'd1;
      3'd1, 3'd6:       nbr_bin = peak_bin;
      default:          nbr_bin = peak_bin + 8'd1;
    endcase

    if (row_down) begin
      nbr_rate = peak_rate - 4'd1;
    end else if (row_up) begin
      nbr_rate = peak_rate + 4'd1;
    end else begin
      nbr_rate = peak_rate;
    end
  end

  // Rates do not wrap
  assign row_ok     = ~(row_down & (peak_rate == 4'd0)) & ~(row_up & (peak_rate == 4'd15));
  assign peak_req   = reading & row_ok;
  assign peak_entry = {nbr_rate, nbr_bin};
  assign advance    = reading & (~row_ok | peak_grant);

  logic [34:0] nbr_sum;
  logic        nbr_valid;
  logic [31:0] nbr_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      index     <= '0;
      nbr_sum   <= '0;
      nbr_valid <= 1'b0;
      nbr_word  <= '0;
    end else begin
      if (acq_end) begin
        reading <= 1'b0;
      end else if (step == STEP_READ) begin
        reading <= 1'b1;
        index   <= '0;
      end else if (advance) begin
        index <= index + 3'd1;
        if (index == 3'd7) begin
          reading <= 1'b0;
        end
      end

      // The returned word is registered before the sum
      nbr_valid <= peak_read_valid;
      nbr_word  <= peak_read_data;
      if (final_beat) begin
        nbr_sum <= '0;
      end else if (nbr_valid) begin
        nbr_sum <= nbr_sum + 35'(nbr_word);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  // The check is 4 * N * V >= NBR_RATIO * S. At B+39 the eight partial
  // products are reduced to two carry-save pairs, which the comparison at
  // B+40 resolves. NBR_RATIO enters late in the cycle, so it passes only two
  // compressor levels.
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  logic [7:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0] first_sum;
  logic [1:0][WIDTH-1:0] first_carry;
  logic [1:0][WIDTH-1:0] pair_sum;
  logic [1:0][WIDTH-1:0] pair_carry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = nbr_ratio_next[i] ? (WIDTH'(nbr_sum) << i) : '0;
    end
    for (int h = 0; h < 2; h++) begin
      {first_sum[h], first_carry[h]} = compress(rows[4*h], rows[4*h+1], rows[4*h+2]);
      {pair_sum[h], pair_carry[h]}   = compress(first_sum[h], first_carry[h], rows[4*h+3]);
    end
  end

  logic [1:0][WIDTH-1:0] pair_sum_q;
  logic [1:0][WIDTH-1:0] pair_carry_q;
  logic [WIDTH-1:0]      scaled_value;
  logic                  threshold_ok;
  logic [WIDTH-1:0]      margin;

  // 4 * N * V with N = 5 at rates 0 and 15, else 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum_q   <= '0;
      pair_carry_q <= '0;
      scaled_value <= '0;
      threshold_ok <= 1'b0;
    end else if (step == STEP_RATIO) begin
      pair_sum_q   <= pair_sum;
      pair_carry_q <= pair_carry;
      threshold_ok <= peak_value >= threshold_next;
      if ((peak_rate == 4'd0) | (peak_rate == 4'd15)) begin
        scaled_value <= (WIDTH'(peak_value) << 4) + (WIDTH'(peak_value) << 2);
      end else begin
        scaled_value <= WIDTH'(peak_value) << 5;
      end
    end
  end

  // Both sides are below 2^43, so the sign of the difference is exact
  assign margin = scaled_value - pair_sum_q[0] - pair_carry_q[0] - pair_sum_q[1] - pair_carry_q[1];
  assign accept = threshold_ok & ~margin[WIDTH-1];

  // ---------------------------------------------------------------------------
  // Result registers
  // ---------------------------------------------------------------------------

  logic result_clk;

  // Gates are open during reset so that gated registers also reset in a
  // two-state simulation, where the reset may never see a falling edge.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (decide | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_word       <= '0;
      peak_word_value <= '0;
    end else begin
      peak_word       <= {1'b1, 19'd0, peak_rate, peak_bin};
      peak_word_value <= peak_value;
    end
  end

endmodule
