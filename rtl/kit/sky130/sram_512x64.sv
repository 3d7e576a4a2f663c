// ===========================================================================
// sram_512x64.sv  512x64 single-port store, two sky130 macros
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

  // Low half
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~men),
    .web0   (~wen),
    .wmask0 ({4{wmask[0]}}),
    .addr0  (addr),
    .din0   (din[31:0]),
    .dout0  (dout[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // High half
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~men),
    .web0   (~wen),
    .wmask0 ({4{wmask[1]}}),
    .addr0  (addr),
    .din0   (din[63:32]),
    .dout0  (dout[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
