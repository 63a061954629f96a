// ---------------------------------------------------------------------------
// row_write_sram.v    Golden store SRAM with free read data
// ---------------------------------------------------------------------------

// A_DOUT is left undriven, and the proof makes it free in every step, so each
// golden word read may be clean, correctable or uncorrectable.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] free_word;

  assign A_DOUT = free_word;

endmodule
