// ---------------------------------------------------------------------------
// fanout_report_miter.sv    Sample fanout against a changed energy report gate
// ---------------------------------------------------------------------------

module fanout_report_miter #(
  parameter RESET_EDGES = 2
);

  // =========================================================================
  // Clock and inputs
  // =========================================================================

  reg clk = 1'b0;
  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire        free_rst_n;
  (* anyseq *) wire        free_smp_valid;
  (* anyseq *) wire [11:0] free_smp_i;
  (* anyseq *) wire [11:0] free_smp_q;
  (* anyseq *) wire        free_enable;

  // Every input changes at the rising edge, as a register drives it. The
  // core reset starts asserted, as its synchronizer does from zeros.
  reg        rst_n = 1'b0;
  reg        smp_valid;
  reg [11:0] smp_i;
  reg [11:0] smp_q;
  reg        enable;

  always @(posedge clk) begin
    rst_n <= free_rst_n;
    smp_valid <= free_smp_valid;
    smp_i <= free_smp_i;
    smp_q <= free_smp_q;
    enable <= free_enable;
  end

  // =========================================================================
  // Both copies
  // =========================================================================

  wire [3:0]   wr_valid_design;
  wire [35:0]  wr_addr_design;
  wire [119:0] wr_data_design;
  wire [7:0]   group_count_design;
  wire         run_start_design;
  wire         run_abort_design;
  wire [2:0]   abort_frame_design;
  wire         energy_valid_design;
  wire [5:0]   energy_branch_design;
  wire [23:0]  energy_value_design;
  wire         overrun_design;
  wire [3:0]   wr_valid_changed;
  wire [35:0]  wr_addr_changed;
  wire [119:0] wr_data_changed;
  wire [7:0]   group_count_changed;
  wire         run_start_changed;
  wire         run_abort_changed;
  wire [2:0]   abort_frame_changed;
  wire         energy_valid_changed;
  wire [5:0]   energy_branch_changed;
  wire [23:0]  energy_value_changed;
  wire         overrun_changed;

  pfb_sample_fanout u_design (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .reset_active (!rst_n),
    .smp_valid (smp_valid), .smp_i (smp_i), .smp_q (smp_q), .enable (enable),
    .wr_valid (wr_valid_design), .wr_addr (wr_addr_design), .wr_data (wr_data_design),
    .group_count (group_count_design), .run_start (run_start_design), .run_abort (run_abort_design),
    .abort_frame (abort_frame_design), .energy_valid (energy_valid_design),
    .energy_branch (energy_branch_design), .energy_value (energy_value_design), .overrun (overrun_design)
  );

  pfb_sample_fanout_changed u_changed (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0), .reset_active (!rst_n),
    .smp_valid (smp_valid), .smp_i (smp_i), .smp_q (smp_q), .enable (enable),
    .wr_valid (wr_valid_changed), .wr_addr (wr_addr_changed), .wr_data (wr_data_changed),
    .group_count (group_count_changed), .run_start (run_start_changed), .run_abort (run_abort_changed),
    .abort_frame (abort_frame_changed), .energy_valid (energy_valid_changed),
    .energy_branch (energy_branch_changed), .energy_value (energy_value_changed), .overrun (overrun_changed)
  );

  // =========================================================================
  // Reset length. The core reset synchronizer holds reset_active over at
  // least two clk edges after any pin reset, however short.
  // =========================================================================

  reg [2:0] reset_cycles = 3'd0;
  reg       rst_n_previous = 1'b0;

  always @(posedge clk) begin
    rst_n_previous <= rst_n;
    if (!rst_n && reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else if (rst_n)
      reset_cycles <= 3'd0;
  end

  always @(posedge clk)
    if (rst_n && !rst_n_previous)
      assume (reset_cycles >= RESET_EDGES);

  // =========================================================================
  // Outputs in every cycle from the start. The energy report words are
  // compared out of reset, where energy_valid can rise.
  // =========================================================================

  always @(posedge clk) begin
    assert (wr_valid_design == wr_valid_changed);
    assert (wr_addr_design == wr_addr_changed);
    assert (wr_data_design == wr_data_changed);
    assert (group_count_design == group_count_changed);
    assert (run_start_design == run_start_changed);
    assert (run_abort_design == run_abort_changed);
    assert (abort_frame_design == abort_frame_changed);
    assert (energy_valid_design == energy_valid_changed);
    assert (overrun_design == overrun_changed);
    if (rst_n) begin
      assert (energy_branch_design == energy_branch_changed);
      assert (energy_value_design == energy_value_changed);
    end
  end

endmodule
