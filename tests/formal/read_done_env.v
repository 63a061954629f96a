// ---------------------------------------------------------------------------
// read_done_env.v    Functional or scan mode at the delay line miter
// ---------------------------------------------------------------------------

// The core reset pin and both clocks are free, so clk may stop at any time.
module read_done_env #(
  parameter SCAN_FREE = 0
) (
  input scan_free
);

  miter u_miter (
    .in_scan_mode   (SCAN_FREE ? scan_free : 1'b0),
    .in_test_enable (1'b0)
  );

endmodule
