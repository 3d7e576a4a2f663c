// ===========================================================================
// reg_file.sv  Control and status registers, acquisition commands
// ===========================================================================

module reg_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Requests from the AXI side
  input  logic              req_toggle,
  input  logic              req_write,
  input  logic              req_read,
  input  logic [14:0]       req_waddr,
  input  logic [31:0]       req_wdata,
  input  logic [3:0]        req_wstrb,
  input  logic [14:0]       req_raddr,
  output logic              wack_toggle,
  output logic              werr,
  output logic              rack_toggle,
  output logic              rerr,
  output logic [31:0]       rdata,
  output logic              core_up,
  output logic              irq_level,

  // Map reads
  output logic              map_read_req,
  output logic [11:0]       map_read_entry,
  input  logic              map_read_done,
  input  logic [31:0]       map_read_data,

  // Events and status
  input  logic              overrun,
  input  logic              lockstep_error,
  input  logic              final_beat_now,
  input  logic              decide,
  input  logic              accept,
  input  logic              sweeping,
  input  logic [10:0]       dwells_done,
  input  logic              tracking,
  input  logic [31:0]       peak_word,
  input  logic [31:0]       peak_value,
  input  logic [31:0]       seed_freq,
  input  logic [15:0]       segments,
  input  logic [19:0]       sweep_cycles,

  // Acquisition control
  output logic              acq_begin,
  output logic              acq_end,
  output logic              armed,
  output logic              count_restart,
  output logic              base_load,
  output logic [31:0]       base_load_freq,
  output logic [10:0]       dwells_copy,
  output logic [31:0]       base_copy,
  output logic [15:0][15:0] slope_copy,
  output logic [31:0]       threshold_next,
  output logic [7:0]        nbr_ratio_next,
  output logic [11:0]       loop_gain,
  output logic [11:0]       loop_gain_next,

  // Branch configuration and commands
  output logic              cfg_valid,
  output logic [4:0]        cfg_addr,
  output logic [15:0]       cfg_data,
  output logic              acq_start,
  output logic              acq_stop
);

  localparam logic [31:0] ID_VALUE = 32'h5341_4351;

  // Register word index (byte address / 4)
  localparam logic [5:0] R_ID          = 6'd0;
  localparam logic [5:0] R_CTRL        = 6'd1;
  localparam logic [5:0] R_STATUS      = 6'd2;
  localparam logic [5:0] R_IRQ_STATUS  = 6'd3;
  localparam logic [5:0] R_IRQ_ENABLE  = 6'd4;
  localparam logic [5:0] R_DWELLS      = 6'd5;
  localparam logic [5:0] R_POWER_SHIFT = 6'd6;
  localparam logic [5:0] R_BASE_FREQ   = 6'd7;
  localparam logic [5:0] R_THRESHOLD   = 6'd8;
  localparam logic [5:0] R_NBR_RATIO   = 6'd9;
  localparam logic [5:0] R_LOOP_GAIN   = 6'd10;
  localparam logic [5:0] R_PEAK        = 6'd11;
  localparam logic [5:0] R_PEAK_VALUE  = 6'd12;
  localparam logic [5:0] R_SEED_FREQ   = 6'd13;
  localparam logic [5:0] R_SEGMENTS    = 6'd14;
  localparam logic [5:0] R_SWEEP       = 6'd15;

  function automatic logic [31:0] merge(input logic [31:0] old_word,
                                        input logic [31:0] new_word,
                                        input logic [3:0]  strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic       req_seen;
  logic       req_new;
  logic       write_now;
  logic       read_now;
  logic [5:0] windex;
  logic [5:0] rindex;
  logic       wmapped;
  logic       rmapped;
  logic       rmap;

  assign req_new   = req_toggle ^ req_seen;
  assign write_now = req_new & req_write;
  assign read_now  = req_new & req_read;

  // Registers are words 0 to 31 and the map is the upper half
  assign windex  = req_waddr[7:2];
  assign rindex  = req_raddr[7:2];
  assign wmapped = (req_waddr[14:8] == 7'd0) & ~windex[5];
  assign rmapped = (req_raddr[14:8] == 7'd0) & ~rindex[5];
  assign rmap    = req_raddr[14];

  logic reg_write;

  assign reg_write = write_now & wmapped;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [2:0]        irq_enable;
  logic [10:0]       dwells;
  logic [3:0]        power_shift;
  logic [31:0]       base_freq;
  logic [31:0]       threshold;
  logic [7:0]        nbr_ratio;
  logic [15:0][15:0] slope;

  logic write_irq_enable;
  logic write_dwells;
  logic write_power_shift;
  logic write_base_freq;
  logic write_threshold;
  logic write_nbr_ratio;
  logic write_loop_gain;
  logic write_slope;
  logic config_write;

  assign write_irq_enable  = reg_write & (windex == R_IRQ_ENABLE);
  assign write_dwells      = reg_write & (windex == R_DWELLS);
  assign write_power_shift = reg_write & (windex == R_POWER_SHIFT);
  assign write_base_freq   = reg_write & (windex == R_BASE_FREQ);
  assign write_threshold   = reg_write & (windex == R_THRESHOLD);
  assign write_nbr_ratio   = reg_write & (windex == R_NBR_RATIO);
  assign write_loop_gain   = reg_write & (windex == R_LOOP_GAIN);
  assign write_slope       = reg_write & windex[4];
  assign config_write      = write_irq_enable | write_dwells | write_power_shift
                           | write_base_freq | write_threshold | write_nbr_ratio
                           | write_loop_gain | write_slope;

  // The clamp applies to the 11-bit field
  logic [31:0] dwells_word;
  logic [10:0] dwells_clamped;

  assign dwells_word = merge({21'd0, dwells}, req_wdata, req_wstrb);

  always_comb begin
    if (dwells_word[10:0] == 11'd0) begin
      dwells_clamped = 11'd1;
    end else if (dwells_word[10:0] > 11'd1024) begin
      dwells_clamped = 11'd1024;
    end else begin
      dwells_clamped = dwells_word[10:0];
    end
  end

  // Decision inputs include a write executed at the same edge
  logic [31:0] threshold_word;
  logic [31:0] nbr_ratio_word;

  assign threshold_word = merge(threshold, req_wdata, req_wstrb);
  assign nbr_ratio_word = merge({24'd0, nbr_ratio}, req_wdata, req_wstrb);
  assign threshold_next = write_threshold ? threshold_word : threshold;

  logic [31:0] irq_enable_word;
  logic [31:0] power_shift_word;
  logic [31:0] base_freq_word;
  logic [31:0] loop_gain_word;
  logic [31:0] slope_word;

  assign irq_enable_word  = merge({29'd0, irq_enable}, req_wdata, req_wstrb);
  assign power_shift_word = merge({28'd0, power_shift}, req_wdata, req_wstrb);
  assign base_freq_word   = merge(base_freq, req_wdata, req_wstrb);
  assign loop_gain_word   = merge({20'd0, loop_gain}, req_wdata, req_wstrb);
  assign loop_gain_next   = write_loop_gain ? loop_gain_word[11:0] : loop_gain;
  assign slope_word       = merge({16'd0, slope[windex[3:0]]}, req_wdata, req_wstrb);
  assign nbr_ratio_next = write_nbr_ratio ? nbr_ratio_word[7:0] : nbr_ratio;

  logic config_clk;

  // Gates are open during reset so that gated registers also reset in a
  // two-state simulation, where the reset may never see a falling edge.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable  <= '0;
      dwells      <= 11'd1;
      power_shift <= '0;
      base_freq   <= '0;
      threshold   <= '0;
      nbr_ratio   <= '0;
      loop_gain   <= '0;
      slope       <= '0;
    end else begin
      if (write_irq_enable) begin
        irq_enable <= irq_enable_word[2:0];
      end
      if (write_dwells) begin
        dwells <= dwells_clamped;
      end
      if (write_power_shift) begin
        power_shift <= power_shift_word[3:0];
      end
      if (write_base_freq) begin
        base_freq <= base_freq_word;
      end
      if (write_threshold) begin
        threshold <= threshold_word;
      end
      if (write_nbr_ratio) begin
        nbr_ratio <= nbr_ratio_word[7:0];
      end
      if (write_loop_gain) begin
        loop_gain <= loop_gain_word[11:0];
      end
      if (write_slope) begin
        slope[windex[3:0]] <= slope_word[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  logic ctrl_write;
  logic stop_cmd;
  logic start_cmd;

  // A lockstep error ends the acquisition as STOP does
  assign ctrl_write = reg_write & (windex == R_CTRL) & req_wstrb[0];
  assign stop_cmd   = (ctrl_write & req_wdata[1]) | lockstep_error;
  assign start_cmd  = ctrl_write & req_wdata[0] & ~stop_cmd;
  assign acq_begin  = start_cmd;
  assign acq_end    = start_cmd | stop_cmd;

  // Acquisition copy of the configuration
  logic [3:0] power_shift_copy;
  logic       copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start_cmd | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwells_copy      <= 11'd1;
      power_shift_copy <= '0;
      base_copy        <= '0;
      slope_copy       <= '0;
    end else begin
      dwells_copy      <= dwells;
      power_shift_copy <= power_shift;
      base_copy        <= base_freq;
      slope_copy       <= slope;
    end
  end

  // Start sequence, seq is k in the cycle before edge C+k
  logic [4:0] seq;
  logic       stop_q;
  logic       busy;
  logic       detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq    <= '0;
      stop_q <= 1'b0;
      armed  <= 1'b0;
      busy   <= 1'b0;
      detect <= 1'b0;
    end else begin
      stop_q <= stop_cmd;

      if (acq_end) begin
        seq <= start_cmd ? 5'd1 : 5'd0;
      end else if (seq == 5'd21) begin
        seq <= 5'd0;
      end else if (seq != 5'd0) begin
        seq <= seq + 5'd1;
      end

      // A sweep_start that the branches raise at A, the edge that captures
      // acq_start, still belongs to the old acquisition. The top captures it
      // at A+1 and acts at A+2, so arming waits for C+21.
      if (acq_end | final_beat_now) begin
        armed <= 1'b0;
      end else if (seq == 5'd21) begin
        armed <= 1'b1;
      end

      if (acq_end) begin
        busy <= start_cmd;
      end else if (decide) begin
        busy <= 1'b0;
      end

      if (start_cmd) begin
        detect <= 1'b0;
      end else if (decide) begin
        detect <= accept;
      end
    end
  end

  assign count_restart  = (seq == 5'd19);
  assign base_load      = stop_q | ((seq == 5'd18) & ~acq_end);
  assign base_load_freq = stop_q ? base_freq : base_copy;

  // Branch command registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
      acq_start <= 1'b0;
      acq_stop  <= 1'b0;
    end else begin
      cfg_valid <= (seq >= 5'd1) & (seq <= 5'd17);
      cfg_addr  <= seq - 5'd1;
      cfg_data  <= (seq == 5'd17) ? {12'd0, power_shift_copy} : slope_copy[4'(seq - 5'd1)];
      acq_start <= (seq == 5'd18) & ~acq_end;
      acq_stop  <= stop_q | final_beat_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------

  logic [2:0] irq_status;
  logic [2:0] irq_clear;
  logic       irq_hold;
  logic       irq_any;

  assign irq_clear = (reg_write & (windex == R_IRQ_STATUS) & req_wstrb[0]) ? req_wdata[2:0] : 3'd0;
  assign irq_any   = |(irq_status & irq_enable);

  // irq_level is stretched to two core cycles so that aclk always sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_hold   <= 1'b0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {lockstep_error, overrun, decide};
      irq_hold   <= irq_any;
      irq_level  <= irq_any | irq_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (rindex[4]) begin
      read_word = {16'd0, slope[rindex[3:0]]};
    end else begin
      case (rindex)
        R_ID:          read_word = ID_VALUE;
        R_STATUS:      read_word = {5'd0, dwells_done, 12'd0, detect, tracking, sweeping, busy};
        R_IRQ_STATUS:  read_word = {29'd0, irq_status};
        R_IRQ_ENABLE:  read_word = {29'd0, irq_enable};
        R_DWELLS:      read_word = {21'd0, dwells};
        R_POWER_SHIFT: read_word = {28'd0, power_shift};
        R_BASE_FREQ:   read_word = base_freq;
        R_THRESHOLD:   read_word = threshold;
        R_NBR_RATIO:   read_word = {24'd0, nbr_ratio};
        R_LOOP_GAIN:   read_word = {20'd0, loop_gain};
        R_PEAK:        read_word = peak_word;
        R_PEAK_VALUE:  read_word = peak_value;
        R_SEED_FREQ:   read_word = seed_freq;
        R_SEGMENTS:    read_word = {16'd0, segments};
        R_SWEEP:       read_word = {12'd0, sweep_cycles};
        default:       read_word = 32'd0;
      endcase
    end
  end

  logic map_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen       <= 1'b0;
      wack_toggle    <= 1'b0;
      werr           <= 1'b0;
      rack_toggle    <= 1'b0;
      rerr           <= 1'b0;
      rdata          <= '0;
      map_read_req   <= 1'b0;
      map_read_entry <= '0;
      map_wait       <= 1'b0;
      core_up        <= 1'b0;
    end else begin
      core_up      <= 1'b1;
      map_read_req <= read_now & rmap;

      // Both acknowledge toggles follow every request, so that neither can
      // match a later request of the other kind before it is answered
      if (req_new) begin
        req_seen <= req_toggle;
        if (!req_write) begin
          wack_toggle <= req_toggle;
        end
        if (!req_read) begin
          rack_toggle <= req_toggle;
        end
      end

      if (write_now) begin
        wack_toggle <= req_toggle;
        werr        <= ~wmapped;
      end

      if (read_now & rmap) begin
        map_read_entry <= req_raddr[13:2];
        map_wait       <= 1'b1;
      end else if (read_now) begin
        rdata       <= rmapped ? read_word : 32'd0;
        rerr        <= ~rmapped;
        rack_toggle <= req_toggle;
      end else if (map_wait & map_read_done) begin
        rdata       <= map_read_data;
        rerr        <= 1'b0;
        rack_toggle <= req_seen;
        map_wait    <= 1'b0;
      end
    end
  end

endmodule
