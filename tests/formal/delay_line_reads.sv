// ---------------------------------------------------------------------------
// delay_line_reads.sv    No delay-line read of address 0 before its write
// ---------------------------------------------------------------------------

module delay_line_reads (
  input logic       clk,
  input logic       rst_n,
  input logic       write_enable,
  input logic [8:0] write_address_held,
  input logic       read_enable,
  input logic [8:0] read_address_held
);

  logic written;
  int   reads;

  // A write and a read at one edge give the read the old word, so the
  // read counts as before the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (write_enable && write_address_held == 9'd0) begin
`ifndef DELAY_LINE_READS_FORGET
      written <= 1'b1;
`endif
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && read_enable && read_address_held == 9'd0) begin
      reads <= reads + 1;
      if (!written)
        $error("%m: address 0 read before it was written since the lane reset");
    end
  end

  initial reads = 0;

  final
    $display("NOTE  %m: %0d reads of address 0", reads);

endmodule

bind pfb_delay_line delay_line_reads u_reads (
  .clk                (clk),
  .rst_n              (rst_n),
  .write_enable       (write_enable),
  .write_address_held (write_address_held),
  .read_enable        (read_enable),
  .read_address_held  (read_address_held)
);
