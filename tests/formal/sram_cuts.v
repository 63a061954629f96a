// ---------------------------------------------------------------------------
// sram_cuts.v    SRAM stand-ins of the top unit proofs
// ---------------------------------------------------------------------------

// Two-port SRAMs. Each is cut out of both copies of a proof, and its pins
// are compared instead of its contents. The macro ignores address and data
// while a port's MEN is low, so these reach the cut only while it is high.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);

  sram_cut #(
    .ADDRESS_BITS (9)
  ) u_cut (
    .a_clk     (A_CLK),
    .a_men     (A_MEN),
    .a_wen     (A_WEN),
    .a_ren     (A_REN),
    .a_address (A_MEN ? A_ADDR : 9'd0),
    .a_data    (A_MEN ? A_DIN & A_BM : 32'd0),
    .a_out     (A_DOUT),
    .b_clk     (B_CLK),
    .b_men     (B_MEN),
    .b_wen     (B_WEN),
    .b_ren     (B_REN),
    .b_address (B_MEN ? B_ADDR : 9'd0),
    .b_data    (B_MEN ? B_DIN & B_BM : 32'd0),
    .b_out     (B_DOUT),
    .bist      (A_BIST_EN | B_BIST_EN)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);

  sram_cut #(
    .ADDRESS_BITS (8)
  ) u_cut (
    .a_clk     (A_CLK),
    .a_men     (A_MEN),
    .a_wen     (A_WEN),
    .a_ren     (A_REN),
    .a_address (A_MEN ? A_ADDR : 8'd0),
    .a_data    (A_MEN ? A_DIN & A_BM : 32'd0),
    .a_out     (A_DOUT),
    .b_clk     (B_CLK),
    .b_men     (B_MEN),
    .b_wen     (B_WEN),
    .b_ren     (B_REN),
    .b_address (B_MEN ? B_ADDR : 8'd0),
    .b_data    (B_MEN ? B_DIN & B_BM : 32'd0),
    .b_out     (B_DOUT),
    .bist      (A_BIST_EN | B_BIST_EN)
  );

endmodule

(* blackbox *)
module sram_cut #(
  parameter ADDRESS_BITS = 9
) (
  input                     a_clk, a_men, a_wen, a_ren,
  input  [ADDRESS_BITS-1:0] a_address,
  input  [31:0]             a_data,
  output [31:0]             a_out,
  input                     b_clk, b_men, b_wen, b_ren,
  input  [ADDRESS_BITS-1:0] b_address,
  input  [31:0]             b_data,
  output [31:0]             b_out,
  input                     bist
);
endmodule
