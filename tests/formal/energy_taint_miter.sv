// ---------------------------------------------------------------------------
// energy_taint_miter.sv    Energy check against its changed copy
// ---------------------------------------------------------------------------

module energy_taint_miter;

  // =========================================================================
  // Both copies
  // =========================================================================

  wire [3:0] nrg_take;
  wire [3:0] nrg_sel;
  wire [3:0] energy_vote;
  wire       energy_alarm;
  wire [3:0] energy_out;
  wire       energy_judged;
  wire [3:0] nrg_take_changed;
  wire [3:0] nrg_sel_changed;
  wire [3:0] energy_vote_changed;
  wire       energy_alarm_changed;
  wire [3:0] energy_out_changed;
  wire       energy_judged_changed;

  `include "energy_taint_env.svh"

  pfb_energy_check u_design (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .reset_active (!rst_n),
    .energy_valid (energy_valid), .energy_branch (energy_branch), .energy_value (energy_value),
    .run_start (run_start), .energy_take (energy_take), .take_parity (take_parity),
    .take_discard (take_discard), .lane_out (lane_out), .map_change (map_change),
    .checks_on (checks_on), .window_log (window_log), .group_delay (group_delay),
    .tolerance (tolerance), .gain (gain), .nrg_take (nrg_take), .nrg_sel (nrg_sel),
    .nrg_valid (nrg_valid), .nrg_data (nrg_data), .energy_vote (energy_vote),
    .energy_alarm (energy_alarm), .energy_out (energy_out),
    .energy_judged (energy_judged)
  );

  pfb_energy_check_changed u_changed (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .reset_active (!rst_n),
    .energy_valid (energy_valid), .energy_branch (energy_branch), .energy_value (energy_value),
    .run_start (run_start), .energy_take (energy_take), .take_parity (take_parity),
    .take_discard (take_discard), .lane_out (lane_out), .map_change (map_change),
    .checks_on (checks_on), .window_log (window_log), .group_delay (group_delay),
    .tolerance (tolerance), .gain (gain), .nrg_take (nrg_take_changed), .nrg_sel (nrg_sel_changed),
    .nrg_valid (nrg_valid), .nrg_data (nrg_data), .energy_vote (energy_vote_changed),
    .energy_alarm (energy_alarm_changed), .energy_out (energy_out_changed),
    .energy_judged (energy_judged_changed)
  );

  // =========================================================================
  // Outputs equal in every cycle
  // =========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (nrg_take == nrg_take_changed);
      assert (nrg_sel == nrg_sel_changed);
      assert (energy_vote == energy_vote_changed);
      assert (energy_alarm == energy_alarm_changed);
      assert (energy_out == energy_out_changed);
      assert (energy_judged == energy_judged_changed);
    end
  end

endmodule
