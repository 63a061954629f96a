// ---------------------------------------------------------------------------
// lane_environment.svh    Clock, reset and scan assumptions of the lane proofs
// ---------------------------------------------------------------------------

  // Previous steps
  reg started      = 1'b0;
  reg clock_was    = 1'b0;
  reg clock_before = 1'b0;
  reg reset_was    = 1'b0;

  always @($global_clock) begin
    started      <= 1'b1;
    clock_was    <= clk;
    clock_before <= clock_was;
    reset_was    <= rst_n;
  end

  // Functional mode, scan_mode and scan_en low. The clock starts low, so
  // that the clock gates' latches open on the common start state.
  always @* begin
    assume (started || !clk);
    assume (!scan_en);
`ifndef SCAN_MODE
    assume (!scan_mode);
`endif
  end

  // rst_n starts low and rises only in the high phase that follows a rising
  // edge at which it was still low, as the top's synchronizer releases it.
`ifndef ANY_RELEASE
  always @* begin
    if (rst_n && !reset_was)
      assume (clk && clock_was && !clock_before);
  end
`endif
