// ---------------------------------------------------------------------------
// lane_proof.sv    Input assumptions around the lane miter
// ---------------------------------------------------------------------------
//
// Every input and every SRAM word is free in each step of the global clock,
// and clk may stop for any number of steps. The clock's own steps are
// formal steps, so a reset can fall between two edges.

module lane_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         scan_mode,
  input  [3:0]  scan_in,
  input         wr_valid,
  input  [8:0]  wr_addr,
  input  [29:0] wr_data,
  input  [1:0]  slot_valid,
  input  [11:0] slot_branch,
  input  [5:0]  slot_frame,
  input  [3:0]  slot_role,
  input         nrg_take,
  input         nrg_sel,
  input         cw_valid,
  input  [7:0]  cw_addr,
  input  [38:0] cw_data,
  input         inj_en,
  input  [5:0]  inj_branch,
  input  [1:0]  inj_target,
  input  [31:0] inj_mask
);

  wire trigger;

  miter u_miter (
    .in_clk         (clk),
    .in_rst_n       (rst_n),
    .in_scan_en     (scan_en),
    .in_scan_mode   (scan_mode),
    .in_scan_in     (scan_in),
    .in_wr_valid    (wr_valid),
    .in_wr_addr     (wr_addr),
    .in_wr_data     (wr_data),
    .in_slot_valid  (slot_valid),
    .in_slot_branch (slot_branch),
    .in_slot_frame  (slot_frame),
    .in_slot_role   (slot_role),
    .in_nrg_take    (nrg_take),
    .in_nrg_sel     (nrg_sel),
    .in_cw_valid    (cw_valid),
    .in_cw_addr     (cw_addr),
    .in_cw_data     (cw_data),
    .in_inj_en      (inj_en),
    .in_inj_branch  (inj_branch),
    .in_inj_target  (inj_target),
    .in_inj_mask    (inj_mask),
    .trigger        (trigger)
  );

  `include "lane_environment.svh"

endmodule
