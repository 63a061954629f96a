// ---------------------------------------------------------------------------
// side_by_side_lane.sv    Design and mutant lanes, outputs compared
// ---------------------------------------------------------------------------
//
// Stands in for pfb_lane under tests/lane_tb.sv. The testbench sees the
// design copy, and every output of the mutant copy is compared with it in
// the middle of each clock cycle. With +mask_checksums, each half of chk_data
// is compared only beside its chk_valid bit. Simulation evidence over the
// runs of the testbench, not a proof.

module pfb_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [29:0] wr_data,
  input  logic [1:0]  slot_valid,
  input  logic [11:0] slot_branch,
  input  logic [5:0]  slot_frame,
  input  logic [3:0]  slot_role,
  output logic [1:0]  res_valid,
  output logic [63:0] res_data,
  output logic [11:0] res_branch,
  output logic [3:0]  res_role,
  output logic [5:0]  res_frame,
  output logic [1:0]  chk_valid,
  output logic [31:0] chk_data,
  input  logic        nrg_take,
  input  logic        nrg_sel,
  output logic        nrg_valid,
  output logic [35:0] nrg_data,
  input  logic        cw_valid,
  input  logic [7:0]  cw_addr,
  input  logic [38:0] cw_data,
  output logic [1:0]  ecc_corrected,
  output logic [1:0]  ecc_uncorrected,
  input  logic        inj_en,
  input  logic [5:0]  inj_branch,
  input  logic [1:0]  inj_target,
  input  logic [31:0] inj_mask,
  output logic        inj_hit
);

  localparam int OUTPUT_BITS = 4 + 2 + 64 + 12 + 4 + 6 + 2 + 32 + 1 + 36 + 2 + 2 + 1;

  logic [3:0]  shadow_scan_out;
  logic [1:0]  shadow_res_valid;
  logic [63:0] shadow_res_data;
  logic [11:0] shadow_res_branch;
  logic [3:0]  shadow_res_role;
  logic [5:0]  shadow_res_frame;
  logic [1:0]  shadow_chk_valid;
  logic [31:0] shadow_chk_data;
  logic        shadow_nrg_valid;
  logic [35:0] shadow_nrg_data;
  logic [1:0]  shadow_ecc_corrected;
  logic [1:0]  shadow_ecc_uncorrected;
  logic        shadow_inj_hit;

  pfb_lane_design u_design (.*);

  pfb_lane_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (shadow_scan_out),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .slot_valid      (slot_valid),
    .slot_branch     (slot_branch),
    .slot_frame      (slot_frame),
    .slot_role       (slot_role),
    .res_valid       (shadow_res_valid),
    .res_data        (shadow_res_data),
    .res_branch      (shadow_res_branch),
    .res_role        (shadow_res_role),
    .res_frame       (shadow_res_frame),
    .chk_valid       (shadow_chk_valid),
    .chk_data        (shadow_chk_data),
    .nrg_take        (nrg_take),
    .nrg_sel         (nrg_sel),
    .nrg_valid       (shadow_nrg_valid),
    .nrg_data        (shadow_nrg_data),
    .cw_valid        (cw_valid),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data),
    .ecc_corrected   (shadow_ecc_corrected),
    .ecc_uncorrected (shadow_ecc_uncorrected),
    .inj_en          (inj_en),
    .inj_branch      (inj_branch),
    .inj_target      (inj_target),
    .inj_mask        (inj_mask),
    .inj_hit         (shadow_inj_hit)
  );

  // Compared outputs
  logic [31:0]            checksum_mask;
  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;
  bit                     mask_checksums;
  int                     compared;
  int                     differences;

  initial begin
    mask_checksums = $test$plusargs("mask_checksums");
    compared = 0;
    differences = 0;
  end

  assign checksum_mask = mask_checksums ? {{16{chk_valid[1]}}, {16{chk_valid[0]}}} : '1;
  assign design_outputs = {scan_out, res_valid, res_data, res_branch, res_role, res_frame, chk_valid,
                           chk_data & checksum_mask, nrg_valid, nrg_data, ecc_corrected,
                           ecc_uncorrected, inj_hit};
  assign mutant_outputs = {shadow_scan_out, shadow_res_valid, shadow_res_data, shadow_res_branch,
                           shadow_res_role, shadow_res_frame, shadow_chk_valid,
                           shadow_chk_data & checksum_mask, shadow_nrg_valid, shadow_nrg_data,
                           shadow_ecc_corrected, shadow_ecc_uncorrected, shadow_inj_hit};

  always @(negedge clk) begin
    compared++;
    if (design_outputs !== mutant_outputs) begin
      differences++;
      if (differences <= 10)
        $display("SHADOW ERROR at %0t ns: design %h mutant %h", $time, design_outputs, mutant_outputs);
    end
  end

  final begin
    $display("SHADOW %0d cycles compared, %0d differ", compared, differences);
    if (differences != 0)
      $error("SHADOW: the mutant's outputs differ from the design's in %0d cycles", differences);
  end

endmodule
