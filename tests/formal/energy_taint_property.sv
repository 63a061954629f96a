// ---------------------------------------------------------------------------
// energy_taint_property.sv    Judgements never start on a tainted output window
// ---------------------------------------------------------------------------

module energy_taint_property;

  // =========================================================================
  // Energy check with its judge start condition brought out
  // =========================================================================

  wire [3:0] nrg_take;
  wire [3:0] nrg_sel;
  wire [3:0] energy_vote;
  wire       energy_alarm;
  wire [3:0] energy_out;
  wire       energy_judged;
  wire       judge_start_tainted;

  `include "energy_taint_env.svh"

  pfb_energy_check u_design (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .reset_active (!rst_n),
    .energy_valid (energy_valid), .energy_branch (energy_branch), .energy_value (energy_value),
    .run_start (run_start), .energy_take (energy_take), .take_parity (take_parity),
    .take_discard (take_discard), .lane_out (lane_out), .map_change (map_change),
    .checks_on (checks_on), .window_log (window_log), .group_delay (group_delay),
    .tolerance (tolerance), .gain (gain), .nrg_take (nrg_take), .nrg_sel (nrg_sel),
    .nrg_valid (nrg_valid), .nrg_data (nrg_data), .energy_vote (energy_vote),
    .energy_alarm (energy_alarm), .energy_out (energy_out), .energy_judged (energy_judged),
    .judge_start_tainted (judge_start_tainted)
  );

  // =========================================================================
  // output_taint is read only by the judge start, so with this property the
  // changed copy, whose output_taint stays 0, starts every judgement the
  // design starts
  // =========================================================================

  always @(posedge clk)
    if (rst_n)
      assert (!judge_start_tainted);

endmodule
