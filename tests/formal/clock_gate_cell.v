// ---------------------------------------------------------------------------
// clock_gate_cell.v    Latch model of the kit's clock gate cell
// ---------------------------------------------------------------------------

// The latch is open while CLK is low, so GCLK pulses only in cycles whose
// enable was high before the rising edge. Every proof reads this model. The
// slot control's miter also turns the pipe's gates into register enables,
// by text changes of mutate.py (line_cut, mac_cut).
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
