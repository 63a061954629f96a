// ---------------------------------------------------------------------------
// pairing_unit.sv    Checksum pairing with its primary outputs under their valid
// ---------------------------------------------------------------------------

// The reorder buffer takes primary_branch, primary_frame and primary_data only
// with primary_valid (reorder_unit.sv), so they are compared only then.
// MUTANT 1 and 2 put changed pairings in place of u_check.
module pairing_unit #(
  parameter int MUTANT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   res_valid,
  input  logic [255:0] res_data,
  input  logic [47:0]  res_branch,
  input  logic [15:0]  res_role,
  input  logic [23:0]  res_frame,
  input  logic [7:0]   chk_valid,
  input  logic [127:0] chk_data,
  input  logic         checks_on,
  input  logic         arbitration_valid,
  input  logic [5:0]   arbitration_branch,
  output logic         primary_valid,
  output logic [40:0]  primary_taken,
  output logic         mismatch,
  output logic [2:0]   mismatch_source,
  output logic         pair_mismatch,
  output logic [5:0]   mismatch_branch,
  output logic [2:0]   mismatch_frame,
  output logic         recompute_mismatch,
  output logic         dup_compared,
  output logic [3:0]   lost_vote,
  output logic         vote_clean
);

  logic        reset_active;
  logic [5:0]  primary_branch;
  logic [2:0]  primary_frame;
  logic [31:0] primary_data;

  assign reset_active = !rst_n;

  if (MUTANT == 1) begin : g_check
    pfb_check_compare_primary_gate_open u_check (.*);
  end else if (MUTANT == 2) begin : g_check
    pfb_check_compare_primary_gate_shut u_check (.*);
  end else begin : g_check
    pfb_check_compare u_check (.*);
  end

  assign primary_taken = primary_valid ? {primary_branch, primary_frame, primary_data} : 41'd0;

endmodule
