// ---------------------------------------------------------------------------
// register_commit_env.v    Write commit of the register file against its access
// ---------------------------------------------------------------------------

module register_commit_env #(
  parameter SLACK = 2
) (
  input clk,
  input access_valid
);

  wire        write_commit;
  wire        gold_request;
  wire        gold_write;
  wire [8:0]  gold_address;
  wire [15:0] gold_data;
  wire [21:0] gold_flip;
  wire        gold_stored;
  wire        gold_done;
  wire [15:0] gold_read_data;

  pfb_register_file u_registers (
    .clk            (clk),
    .test_enable    (1'b0),
    .access_valid   (access_valid),
    .write_commit   (write_commit),
    .gold_request   (gold_request),
    .gold_write     (gold_write),
    .gold_address   (gold_address),
    .gold_data      (gold_data),
    .gold_flip      (gold_flip),
    .gold_stored    (gold_stored),
    .gold_done      (gold_done),
    .gold_read_data (gold_read_data)
  );

  // The golden store gives the commit of a GOLD_DATA write
  pfb_golden_store u_golden (
    .clk            (clk),
    .test_enable    (1'b0),
    .ring_request   (gold_request),
    .ring_write     (gold_write),
    .ring_address   (gold_address),
    .ring_data      (gold_data),
    .ring_flip      (gold_flip),
    .ring_done      (gold_done),
    .ring_read_data (gold_read_data),
    .ring_stored    (gold_stored)
  );

  reg       clk_last = 1'b0;
  reg [2:0] edges_since_access = 3'd7;

  always @($global_clock) begin
    clk_last <= clk;
    if (access_valid)
      edges_since_access <= 3'd0;
    else if (clk && !clk_last && edges_since_access != 3'd7)
      edges_since_access <= edges_since_access + 3'd1;
  end

  // A write commits with access_valid, or two edges after it for GOLD_DATA
  always @*
    if (write_commit)
      assert (access_valid || edges_since_access <= SLACK);

endmodule
