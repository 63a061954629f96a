// ---------------------------------------------------------------------------
// lane_view.sv    Lane outputs with chk_data masked outside chk_valid
// ---------------------------------------------------------------------------

module pfb_lane_view (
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

  logic [31:0] checksums;

  pfb_lane u_lane (
    .*,
    .chk_data (checksums)
  );

  // Each half is defined only in a cycle with its chk_valid bit high
  assign chk_data[15:0]  = chk_valid[0] ? checksums[15:0] : 16'd0;
  assign chk_data[31:16] = chk_valid[1] ? checksums[31:16] : 16'd0;

endmodule
