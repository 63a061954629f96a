// ---------------------------------------------------------------------------
// lane_check_unit.sv    Checksum and energy block with its clock gate
// ---------------------------------------------------------------------------

module pfb_check_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       result_valid,
  input  logic [1:0][31:0] result,
  input  logic [1:0]       primary,
  input  logic [1:0]       parity,
  input  logic [1:0]       sent,
  input  logic             take,
  input  logic             take_parity,
  input  logic             inject,
  input  logic [31:0]      inject_mask,
  output logic [1:0]       chk_valid,
  output logic [31:0]      chk_data,
  output logic             nrg_valid,
  output logic [35:0]      nrg_data
);

  logic        check_clk;
  logic        check_active;
  logic [31:0] checksums;

  // Connected as in pfb_lane
  pfb_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_active),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  pfb_checksum_energy u_check (
    .clk          (clk),
    .check_clk    (check_clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .result_valid (result_valid),
    .result       (result),
    .primary      (primary),
    .parity       (parity),
    .sent         (sent),
    .take         (take),
    .take_parity  (take_parity),
    .inject       (inject),
    .inject_mask  (inject_mask),
    .chk_valid    (chk_valid),
    .chk_data     (checksums),
    .nrg_valid    (nrg_valid),
    .nrg_data     (nrg_data),
    .active       (check_active)
  );

  // Each half is defined only in a cycle with its chk_valid bit high
  assign chk_data[15:0]  = chk_valid[0] ? checksums[15:0] : 16'd0;
  assign chk_data[31:16] = chk_valid[1] ? checksums[31:16] : 16'd0;

endmodule
