// ---------------------------------------------------------------------------
// commit_reset_env.v    Ring reset length, register file and output check
// ---------------------------------------------------------------------------

module commit_reset_env #(
  parameter MIN_EDGES = 8
) (
  input clk,
  input ring_rst_n,
  input write_commit
);

  wire access_valid;
  wire outputs_equal;

  ring_access_pair u_pair (
    .clk           (clk),
    .ring_rst_n    (ring_rst_n),
    .write_commit  (write_commit),
    .access_valid  (access_valid),
    .outputs_equal (outputs_equal)
  );

  reg       clk_last = 1'b0;
  reg       ring_rst_last = 1'b1;
  reg [4:0] edges_in_reset = 5'd0;
  reg [2:0] edges_since_access = 3'd7;

  always @($global_clock) begin
    clk_last <= clk;
    ring_rst_last <= ring_rst_n;

    // Rising clk edges while the ring reset is low
    if (ring_rst_n)
      edges_in_reset <= 5'd0;
    else if (clk && !clk_last && edges_in_reset != 5'd31)
      edges_in_reset <= edges_in_reset + 5'd1;

    // Rising clk edges since access_valid was last high
    if (access_valid)
      edges_since_access <= 3'd0;
    else if (clk && !clk_last && edges_since_access != 3'd7)
      edges_since_access <= edges_since_access + 3'd1;
  end

  always @* begin
    // 200 ns of ring reset hold at least 22 edges of the 8.695 ns clk
    if (ring_rst_n && !ring_rst_last)
      assume (edges_in_reset >= MIN_EDGES);

    // The register file commits a write only with access_valid or up to two
    // edges after it (register_commit.sby), taken here with one edge to spare
    if (write_commit)
      assume (access_valid || edges_since_access <= 3'd3);

    assert (outputs_equal);
  end

endmodule
