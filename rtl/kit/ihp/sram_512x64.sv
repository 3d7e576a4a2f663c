// ===========================================================================
// sram_512x64.sv  512x64 single-port store, IHP macro
// ===========================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [1:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  // Write mask in two 32-bit groups
  logic [63:0] bit_mask;

  assign bit_mask = {{32{wmask[1]}}, {32{wmask[0]}}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
