// ---------------------------------------------------------------------------
// pfb_reset_retime.sv    One-stage retiming of a synchronized reset
// ---------------------------------------------------------------------------

module pfb_reset_retime (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic retimed;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      retimed <= 1'b0;
    end else begin
      retimed <= 1'b1;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_n_out = scan_mode ? rst_n_in : retimed;

endmodule
