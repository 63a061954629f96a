// ---------------------------------------------------------------------------
// pfb_reset_sync.sv    Reset synchronizer, asynchronous assert, synchronous release
// ---------------------------------------------------------------------------

module pfb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic reset_active
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_n_out = scan_mode ? rst_n_in : second;

  // Reset as logic for clock gate enables. It comes from the last stage
  // rather than the scan mux, so that the raw reset reaches only flops.
  assign reset_active = !second;

endmodule
