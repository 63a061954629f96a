// ---------------------------------------------------------------------------
// energy_taint_check.sv    No judgement starts on a tainted output window
// ---------------------------------------------------------------------------

module energy_taint_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] judge_state,
  input logic       report_last,
  input logic       snapshot_found,
  input logic       snapshot_tainted,
  input logic       output_taint
);

  logic start_allowed;
  int   tainted_ends;
  int   judged;

  // The judge start condition without output_taint
  assign start_allowed = (judge_state == 3'd0) & report_last & snapshot_found & !snapshot_tainted;

  always_ff @(posedge clk) begin
    if (rst_n && report_last && output_taint)
      tainted_ends <= tainted_ends + 1;
    if (rst_n && start_allowed && !output_taint)
      judged <= judged + 1;
    if (rst_n && start_allowed && output_taint)
      $error("%m: a judgement could start on an output window with a lane map change");
  end

  initial begin
    tainted_ends = 0;
    judged = 0;
  end

  final
    $display("NOTE  %m: %0d judgements, %0d window ends with output_taint set", judged, tainted_ends);

endmodule

bind pfb_energy_check energy_taint_check u_taint_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .judge_state      (judge_state),
  .report_last      (report_last),
  .snapshot_found   (snapshot_found),
  .snapshot_tainted (snapshot_tainted),
  .output_taint     (output_taint)
);
