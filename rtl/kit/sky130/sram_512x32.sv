// ===========================================================================
// sram_512x32.sv  512x32 single-port store, sky130 macro
// ===========================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // Read-write port only; the read port stays deselected
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~men),
    .web0   (~wen),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
