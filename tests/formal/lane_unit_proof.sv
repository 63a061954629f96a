// ---------------------------------------------------------------------------
// lane_unit_proof.sv    Input assumptions around the unit miters
// ---------------------------------------------------------------------------
//
// Every input and every SRAM word is free in each step of the global clock.
// The unit's reset is the lane's retimed reset, which falls at any step and
// rises only at a rising edge of clk, after at least one earlier rising edge
// with the reset already low.

module lane_reset_rules (
  input clk,
  input rst_n,
  input test_enable
);

  reg started      = 1'b0;
  reg clock_was    = 1'b0;
  reg reset_was    = 1'b0;
  reg edge_in_reset = 1'b0;

  wire rising = clk && !clock_was;

  always @($global_clock) begin
    started       <= 1'b1;
    clock_was     <= clk;
    reset_was     <= rst_n;
    edge_in_reset <= !rst_n && (edge_in_reset || (rising && !reset_was));
  end

  always @* begin
    assume (started || !clk);
    assume (!test_enable);
`ifndef FREE_RELEASE
    if (rst_n && !reset_was)
      assume (rising && edge_in_reset);
`endif
  end

endmodule

// Delay line of pipe 0. Its read input is line_read of the slot control,
// start or busy, both registers that the lane's reset clears.
module line_proof (
  input        clk,
  input        read_clk,
  input        rst_n,
  input        test_enable,
  input        write,
  input [8:0]  write_address,
  input [29:0] write_data,
  input        read,
  input [8:0]  read_address
);

  wire trigger;

  miter u_miter (
    .in_clk           (clk),
    .in_read_clk      (read_clk),
    .in_rst_n         (rst_n),
    .in_test_enable   (test_enable),
    .in_write         (write),
    .in_write_address (write_address),
    .in_write_data    (write_data),
    .in_read          (read),
    .in_read_address  (read_address),
    .trigger          (trigger)
  );

  lane_reset_rules u_rules (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable)
  );

`ifndef FREE_READ
  always @* begin
    if (!rst_n)
      assume (!read);
  end
`endif

endmodule

// Checksum and energy block with its clock gate
module check_proof (
  input        clk,
  input        rst_n,
  input        test_enable,
  input [1:0]  result_valid,
  input [63:0] result,
  input [1:0]  primary,
  input [1:0]  parity,
  input [1:0]  sent,
  input        take,
  input        take_parity,
  input        inject,
  input [31:0] inject_mask
);

  wire trigger;

  miter u_miter (
    .in_clk          (clk),
    .in_rst_n        (rst_n),
    .in_test_enable  (test_enable),
    .in_result_valid (result_valid),
    .in_result       (result),
    .in_primary      (primary),
    .in_parity       (parity),
    .in_sent         (sent),
    .in_take         (take),
    .in_take_parity  (take_parity),
    .in_inject       (inject),
    .in_inject_mask  (inject_mask),
    .trigger         (trigger)
  );

  lane_reset_rules u_rules (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable)
  );

endmodule
