// ---------------------------------------------------------------------------
// pairing_env.v    Lane port timing and core reset at the pairing miter
// ---------------------------------------------------------------------------

// The inputs are built from free ones so that they meet the lane's port
// timing by construction, which keeps the model free of constraints.
module pairing_env (
  input         clk,
  input         rst_free,
  input  [7:0]  res_free,
  input  [7:0]  chk_free
);

  reg       clk_last = 1'b0;
  reg       rst_last = 1'b0;
  reg [7:0] res_valid_last = 8'd0;
  reg [7:0] res_valid_held = 8'd0;
  wire      rising = clk && !clk_last;
  wire      falling = !clk && clk_last;

  // Core reset from its synchronizer: falls at any time, rises as clk falls
  wire       rst_n = rst_free && (rst_last || falling);

  // Lane valids are low in reset, and a checksum follows its pipe's result
  // by one cycle. res_valid_previous is the value taken at the last edge,
  // cleared by a reset since, because the reset clears the lane's pipeline.
  wire [7:0] res_valid = rst_n ? res_free : 8'd0;
  wire [7:0] res_valid_previous = !rst_n ? 8'd0 : rising ? res_valid_last : res_valid_held;
  wire [7:0] chk_valid = rst_n ? chk_free & res_valid_previous : 8'd0;

  always @($global_clock) begin
    clk_last <= clk;
    rst_last <= rst_n;
    res_valid_last <= res_valid;
    res_valid_held <= res_valid_previous;
  end

  miter u_miter (
    .in_clk         (clk),
    .in_rst_n       (rst_n),
    .in_test_enable (1'b0),
    .in_res_valid   (res_valid),
    .in_chk_valid   (chk_valid)
  );

endmodule
