// ===========================================================================
// axi_slave.sv  AXI4-Lite slave and request crossing to the core
// ===========================================================================

module axi_slave (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        valid_rst_n,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic [14:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [14:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  // Request to the core
  output logic        req_toggle,
  output logic        req_write,
  output logic        req_read,
  output logic [14:0] req_waddr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  output logic [14:0] req_raddr,

  // Response from the core
  input  logic        wack_toggle,
  input  logic        werr,
  input  logic        rack_toggle,
  input  logic        rerr,
  input  logic [31:0] rdata,
  input  logic        core_up,
  input  logic        irq_level
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Core state seen from aclk
  // ---------------------------------------------------------------------------

  logic rst_seen;
  logic up_seen;

  sync_bit u_rst_sync (
    .clk (aclk),
    .d   (rst_n),
    .q   (rst_seen)
  );

  sync_bit u_up_sync (
    .clk (aclk),
    .d   (core_up),
    .q   (up_seen)
  );

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  logic aw_held;
  logic w_held;
  logic write_pending;
  logic read_pending;
  logic write_wanted;
  logic read_wanted;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_issue;
  logic read_issue;
  logic request_issue;

  assign aw_take       = axi_awvalid & axi_awready;
  assign w_take        = axi_wvalid & axi_wready;
  assign ar_take       = axi_arvalid & axi_arready;
  assign write_issue   = (aw_take | aw_held) & (w_take | w_held);
  assign read_issue    = ar_take;
  assign request_issue = write_issue | read_issue;

  // core_up is sampled directly here (a clk register, one core period) so
  // that the toggles it clears never pass for an answer.
  logic write_answer;
  logic read_answer;
  logic core_lost;

  assign write_answer = write_pending & (wack_toggle == req_toggle) & core_up;
  assign read_answer  = read_pending & (rack_toggle == req_toggle) & core_up;
  assign core_lost    = ~up_seen;

  // ---------------------------------------------------------------------------
  // Crossing registers
  // ---------------------------------------------------------------------------

  // These registers are held through aresetn, so a request already passed
  // to the core keeps its payload and its toggle. They are cleared only
  // while the core is seen in reset and its own toggles are cleared.
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      req_waddr <= axi_awaddr;
    end
    if (w_take) begin
      req_wdata <= axi_wdata;
      req_wstrb <= axi_wstrb;
    end
    if (ar_take) begin
      req_raddr <= axi_araddr;
    end

    if (request_issue) begin
      req_toggle <= ~req_toggle;
      req_write  <= write_issue;
      req_read   <= read_issue;
    end

    if (write_issue) begin
      write_pending <= 1'b1;
    end else if (write_answer | core_lost) begin
      write_pending <= 1'b0;
    end

    if (read_issue) begin
      read_pending <= 1'b1;
    end else if (read_answer | core_lost) begin
      read_pending <= 1'b0;
    end

    if (~rst_seen & core_lost) begin
      req_toggle    <= 1'b0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic write_respond;
  logic read_respond;

  assign write_respond = write_wanted & write_pending & (write_answer | core_lost);
  assign read_respond  = read_wanted & read_pending & (read_answer | core_lost);

  logic bvalid_next;
  logic rvalid_next;
  logic aw_held_next;
  logic w_held_next;
  logic idle_next;

  logic bvalid_held;
  logic rvalid_held;

  assign bvalid_next  = write_respond | (bvalid_held & ~axi_bready);
  assign rvalid_next  = read_respond | (rvalid_held & ~axi_rready);
  assign aw_held_next = (aw_held | aw_take) & ~write_issue;
  assign w_held_next  = (w_held | w_take) & ~write_issue;

  // Ready again once both answers are taken and the core is up
  assign idle_next = rst_seen & up_seen
                   & ~(write_issue | (write_pending & ~(write_answer | core_lost)))
                   & ~(read_issue | (read_pending & ~(read_answer | core_lost)))
                   & ~bvalid_next & ~rvalid_next;

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      axi_awready  <= 1'b0;
      axi_wready   <= 1'b0;
      axi_arready  <= 1'b0;
      bvalid_held  <= 1'b0;
      axi_bresp    <= OKAY;
      rvalid_held  <= 1'b0;
      axi_rresp    <= OKAY;
      axi_rdata    <= '0;
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      write_wanted <= 1'b0;
      read_wanted  <= 1'b0;
      irq          <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      axi_awready <= idle_next & ~aw_held_next;
      axi_wready  <= idle_next & ~w_held_next;
      axi_arready <= idle_next & ~aw_held_next & ~w_held_next;
      irq         <= irq_level;

      if (write_issue) begin
        write_wanted <= 1'b1;
      end else if (write_respond) begin
        write_wanted <= 1'b0;
      end

      if (read_issue) begin
        read_wanted <= 1'b1;
      end else if (read_respond) begin
        read_wanted <= 1'b0;
      end

      bvalid_held <= bvalid_next;
      if (write_respond) begin
        axi_bresp <= (core_lost | werr) ? SLVERR : OKAY;
      end

      rvalid_held <= rvalid_next;
      if (read_respond) begin
        axi_rresp <= (core_lost | rerr) ? SLVERR : OKAY;
        axi_rdata <= core_lost ? 32'd0 : rdata;
      end
    end
  end

  // Response valids at the port. Their reset asserts as aresetn falls, as
  // AXI requires, while the copies above keep the readies low until the
  // rest of the slave enters reset.
  always_ff @(posedge aclk or negedge valid_rst_n) begin
    if (!valid_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_bvalid <= bvalid_next;
      axi_rvalid <= rvalid_next;
    end
  end

endmodule
