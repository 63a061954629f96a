// ---------------------------------------------------------------------------
// clock_gate_model.sv    Latch clock gate cell for formal proofs
// ---------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enabled;

  // Transparent while the clock is low
  always @*
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
