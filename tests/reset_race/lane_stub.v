// ---------------------------------------------------------------------------
// lane_stub.v    Idle lane for timed simulation of the spine
// ---------------------------------------------------------------------------

module pfb_lane (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         scan_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input         wr_valid,
  input  [8:0]  wr_addr,
  input  [29:0] wr_data,
  input  [1:0]  slot_valid,
  input  [11:0] slot_branch,
  input  [5:0]  slot_frame,
  input  [3:0]  slot_role,
  output [1:0]  res_valid,
  output [63:0] res_data,
  output [11:0] res_branch,
  output [3:0]  res_role,
  output [5:0]  res_frame,
  output [1:0]  chk_valid,
  output [31:0] chk_data,
  input         nrg_take,
  input         nrg_sel,
  output        nrg_valid,
  output [35:0] nrg_data,
  input         cw_valid,
  input  [7:0]  cw_addr,
  input  [38:0] cw_data,
  output [1:0]  ecc_corrected,
  output [1:0]  ecc_uncorrected,
  input         inj_en,
  input  [5:0]  inj_branch,
  input  [1:0]  inj_target,
  input  [31:0] inj_mask,
  output        inj_hit
);

  // No results, reports or errors while the filter stays disabled
  assign scan_out        = 4'd0;
  assign res_valid       = 2'd0;
  assign res_data        = 64'd0;
  assign res_branch      = 12'd0;
  assign res_role        = 4'd0;
  assign res_frame       = 6'd0;
  assign chk_valid       = 2'd0;
  assign chk_data        = 32'd0;
  assign nrg_valid       = 1'b0;
  assign nrg_data        = 36'd0;
  assign ecc_corrected   = 2'd0;
  assign ecc_uncorrected = 2'd0;
  assign inj_hit         = 1'b0;

endmodule
