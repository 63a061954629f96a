// ---------------------------------------------------------------------------
// slot_cut_env.v    Slot spacing and lane reset at the cut pipe miter
// ---------------------------------------------------------------------------

// The cut pipe has one clock and no gated clocks, so each step is one clk
// cycle. The lane's reset is a flop output and changes once a cycle.
module slot_cut_env (
  input clk,
  input lane_rst_n,
  input start_free
);

  // A pipe gets a new slot every 8 cycles at most
  reg [3:0] cycles_since_start = 4'd15;
  wire      start = start_free && cycles_since_start >= 4'd7;

  always @(posedge clk)
    cycles_since_start <= start ? 4'd0 : cycles_since_start + {3'd0, cycles_since_start != 4'd15};

  wire outputs_equal;
  wire control_equal;

  pipe_cut_pair u_pair (
    .clk           (clk),
    .lane_rst_n    (lane_rst_n),
    .start         (start),
    .outputs_equal (outputs_equal),
    .control_equal (control_equal)
  );

  always @* begin
    assert (outputs_equal);
    assert (control_equal);
  end

endmodule
