// ---------------------------------------------------------------------------
// fanout_valid_miter.sv    Sample fanout against its changed copy
// ---------------------------------------------------------------------------

module fanout_valid_miter;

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

  // Every input changes at the rising edge, as a register drives it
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
  // Resets of the minimum length, 4 ring_clk cycles or 23 clk cycles, so
  // that every register without a reset has loaded through its open gate
  // =========================================================================

  reg [2:0] reset_cycles = 3'd0;
  reg       rst_n_previous = 1'b0;
  reg       reset_seen = 1'b0;

  always @(posedge clk) begin
    rst_n_previous <= rst_n;
    if (!rst_n && reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else if (rst_n)
      reset_cycles <= 3'd0;
    if (rst_n && !rst_n_previous)
      reset_seen <= 1'b1;
  end

  always @(posedge clk)
    if (rst_n && !rst_n_previous)
      assume (reset_cycles >= 3'd6);

  // =========================================================================
  // Last write of lane 0 since the last reset, as the design sends it
  // =========================================================================

  reg        written = 1'b0;
  reg [8:0]  last_address;
  reg [29:0] last_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (wr_valid_design[0]) begin
      written <= 1'b1;
      last_address <= wr_addr_design[8:0];
      last_data <= wr_data_design[29:0];
    end
  end

  // =========================================================================
  // Outputs after the first reset. Every write of the design reaches its
  // lane unchanged. An extra write of lane 0 repeats the last write since
  // the reset, or before it goes to address 0. The energy report words lie
  // outside the changed register's fan-out, which fanout_cone.ys checks.
  // =========================================================================

  integer lane;

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (wr_valid_design[3:1] == wr_valid_changed[3:1]);
      assert (!wr_valid_design[0] || wr_valid_changed[0]);
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wr_valid_design[lane]) begin
          assert (wr_addr_design[9*lane+:9] == wr_addr_changed[9*lane+:9]);
          assert (wr_data_design[30*lane+:30] == wr_data_changed[30*lane+:30]);
        end
      end
      if (wr_valid_changed[0] && !wr_valid_design[0]) begin
        if (written) begin
          assert (wr_addr_changed[8:0] == last_address);
          assert (wr_data_changed[29:0] == last_data);
        end else begin
          assert (wr_addr_changed[8:0] == 9'd0);
        end
      end
      assert (group_count_design == group_count_changed);
      assert (run_start_design == run_start_changed);
      assert (run_abort_design == run_abort_changed);
      assert (abort_frame_design == abort_frame_changed);
      assert (energy_valid_design == energy_valid_changed);
      assert (overrun_design == overrun_changed);
    end
  end

  // =========================================================================
  // Rollback of a cut frame. From its abort until the next run starts, the
  // design's group count stays at the start of a frame.
  // =========================================================================

  reg cut = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cut <= 1'b0;
    else if (run_start_design)
      cut <= 1'b0;
    else if (run_abort_design)
      cut <= 1'b1;
  end

  always @(posedge clk)
    if (reset_seen && (cut || run_abort_design))
      assert (group_count_design[3:0] == 4'd0);

endmodule
