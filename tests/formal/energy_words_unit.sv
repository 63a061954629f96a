// ---------------------------------------------------------------------------
// energy_words_unit.sv    Energy check with other report words while not valid
// ---------------------------------------------------------------------------

// OTHER 1 gives the check the words of energy_other while energy_valid is
// low, so that a miter against OTHER 0 shows whether they are read then.
// OTHER 2 gives them always.
module energy_words_unit #(
  parameter int OTHER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         energy_valid,
  input  logic [29:0]  energy_words,
  input  logic [29:0]  energy_other,
  input  logic         run_start,
  input  logic         energy_take,
  input  logic         take_parity,
  input  logic         take_discard,
  input  logic [3:0]   lane_out,
  input  logic         map_change,
  input  logic         checks_on,
  input  logic [2:0]   window_log,
  input  logic [2:0]   group_delay,
  input  logic [7:0]   tolerance,
  input  logic [23:0]  gain,
  output logic [3:0]   nrg_take,
  output logic [3:0]   nrg_sel,
  input  logic [3:0]   nrg_valid,
  input  logic [143:0] nrg_data,
  output logic [3:0]   energy_vote,
  output logic         energy_alarm,
  output logic [3:0]   energy_out,
  output logic         energy_judged
);

  logic [29:0] words;

  assign words = ((OTHER == 1) & !energy_valid) | (OTHER == 2) ? energy_other : energy_words;

  pfb_energy_check u_energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .reset_active  (!rst_n),
    .energy_valid  (energy_valid),
    .energy_branch (words[29:24]),
    .energy_value  (words[23:0]),
    .run_start     (run_start),
    .energy_take   (energy_take),
    .take_parity   (take_parity),
    .take_discard  (take_discard),
    .lane_out      (lane_out),
    .map_change    (map_change),
    .checks_on     (checks_on),
    .window_log    (window_log),
    .group_delay   (group_delay),
    .tolerance     (tolerance),
    .gain          (gain),
    .nrg_take      (nrg_take),
    .nrg_sel       (nrg_sel),
    .nrg_valid     (nrg_valid),
    .nrg_data      (nrg_data),
    .energy_vote   (energy_vote),
    .energy_alarm  (energy_alarm),
    .energy_out    (energy_out),
    .energy_judged (energy_judged)
  );

endmodule
