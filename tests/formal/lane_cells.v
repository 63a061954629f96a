// ---------------------------------------------------------------------------
// lane_cells.v    Clock gate cell of the lane for proofs and shadow runs
// ---------------------------------------------------------------------------

// Clock gate, latch open while the clock is low
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg open;

  always @*
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
