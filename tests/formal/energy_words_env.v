// ---------------------------------------------------------------------------
// energy_words_env.v    Core reset at the energy check miter
// ---------------------------------------------------------------------------

module energy_words_env (
  input clk,
  input rst_free
);

  reg  clk_last = 1'b0;
  reg  rst_last = 1'b0;
  wire falling = !clk && clk_last;

  // Core reset from its synchronizer: falls at any time, rises as clk falls
  wire rst_n = rst_free && (rst_last || falling);

  always @($global_clock) begin
    clk_last <= clk;
    rst_last <= rst_n;
  end

  miter u_miter (
    .in_clk         (clk),
    .in_rst_n       (rst_n),
    .in_test_enable (1'b0)
  );

endmodule
