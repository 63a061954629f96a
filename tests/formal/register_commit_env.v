// ---------------------------------------------------------------------------
// register_commit_env.v    Write commit of the register file against its access
// ---------------------------------------------------------------------------

module register_commit_env #(
  parameter SLACK = 1
) (
  input clk,
  input access_valid
);

  wire write_commit;

  pfb_register_file u_registers (
    .clk          (clk),
    .test_enable  (1'b0),
    .access_valid (access_valid),
    .write_commit (write_commit)
  );

  reg       clk_last = 1'b0;
  reg [1:0] edges_since_access = 2'd3;

  always @($global_clock) begin
    clk_last <= clk;
    if (access_valid)
      edges_since_access <= 2'd0;
    else if (clk && !clk_last && edges_since_access != 2'd3)
      edges_since_access <= edges_since_access + 2'd1;
  end

  // A write commits with access_valid, or at the edge after it for GOLD_DATA
  always @*
    if (write_commit)
      assert (access_valid || edges_since_access <= SLACK);

endmodule
