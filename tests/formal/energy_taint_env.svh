// ---------------------------------------------------------------------------
// energy_taint_env.svh    Inputs and environment of the energy check proofs
// ---------------------------------------------------------------------------

  // =========================================================================
  // Clock and inputs
  // =========================================================================

  reg clk = 1'b0;
  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire        free_rst_n;
  (* anyseq *) wire        free_energy_valid;
  (* anyseq *) wire [5:0]  free_energy_branch;
  (* anyseq *) wire [23:0] free_energy_value;
  (* anyseq *) wire        free_run_start;
  (* anyseq *) wire        free_energy_take;
  (* anyseq *) wire        free_take_parity;
  (* anyseq *) wire        free_take_discard;
  (* anyseq *) wire [3:0]  free_lane_out;
  (* anyseq *) wire        free_map_change;
  (* anyseq *) wire        free_checks_on;
  (* anyseq *) wire [7:0]  free_tolerance;
  (* anyseq *) wire [23:0] free_gain;
  (* anyseq *) wire [143:0] free_nrg_data;
  (* anyseq *) wire [2:0]  free_window_log;
  (* anyseq *) wire [2:0]  free_group_delay;

  // Every input changes at the rising edge, as a register drives it
  reg         rst_n = 1'b0;
  reg         energy_valid;
  reg [5:0]   energy_branch;
  reg [23:0]  energy_value;
  reg         run_start;
  reg         energy_take;
  reg         take_parity;
  reg         take_discard;
  reg [3:0]   lane_out;
  reg         map_change;
  reg         checks_on;
  reg [7:0]   tolerance;
  reg [23:0]  gain;
  reg [143:0] nrg_data;

  // Window and group delay hold one value of any, as between enables
  reg [2:0]   window_log;
  reg [2:0]   group_delay;

  always @(posedge clk) begin
    window_log <= free_window_log;
    group_delay <= free_group_delay;
    assume (free_window_log == window_log);
`ifdef WINDOW_LOG
    assume (window_log == `WINDOW_LOG);
`endif
    assume (free_group_delay == group_delay);
  end

  always @(posedge clk) begin
    rst_n <= free_rst_n;
    energy_valid <= free_energy_valid;
    energy_branch <= free_energy_branch;
    energy_value <= free_energy_value;
    run_start <= free_run_start;
    energy_take <= free_energy_take;
    take_parity <= free_take_parity;
    take_discard <= free_take_discard;
    lane_out <= free_lane_out;
    map_change <= free_map_change;
    checks_on <= free_checks_on;
    tolerance <= free_tolerance;
    gain <= free_gain;
    nrg_data <= free_nrg_data;
  end

  // Lane reports follow their takes by LANE_ENERGY_LATENCY cycles
  reg  [3:0] take_delay_1;
  reg  [3:0] nrg_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_delay_1 <= 4'd0;
      nrg_valid <= 4'd0;
    end else begin
      take_delay_1 <= nrg_take;
      nrg_valid <= take_delay_1;
    end
  end

  // =========================================================================
  // Environment
  // =========================================================================

  // Frame ends ahead of counted takes since the last enable, less eight.
  // The take of output frame f comes in slot time 8 of sequencer frame
  // f + 1, after input frame f has ended and before input frame f + 1 ends,
  // because the input brings at most one sample every two cycles and the
  // sequencer waits only for samples. The first counted take reports output
  // frame 7.
  reg signed [5:0] lead;
  reg        [4:0] take_gap;
  reg        [7:0] frame_gap;
  reg              framed;
  wire             frame_end = energy_valid & (energy_branch == 6'd63);
  wire             take_counted = energy_take & !take_discard;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= -6'sd8;
      take_gap <= 5'd31;
      frame_gap <= 8'd0;
      framed <= 1'b0;
    end else begin
      if (run_start)
        framed <= 1'b0;
      else if (frame_end)
        framed <= 1'b1;
      if (run_start | frame_end)
        frame_gap <= 8'd0;
      else if (frame_gap != 8'd255)
        frame_gap <= frame_gap + 8'd1;
      if (run_start)
        lead <= -6'sd8;
      else
        lead <= lead + (frame_end ? 6'sd1 : 6'sd0) - (take_counted ? 6'sd1 : 6'sd0);
      if (energy_take)
        take_gap <= 5'd0;
      else if (take_gap != 5'd31)
        take_gap <= take_gap + 5'd1;
    end
  end

  // Takes come once a sequencer frame, and at slot times 0 and 8 of the
  // first, so at least 32 cycles apart, and each lane's report is in
  // before the next take. A frame of 64 samples at one every two cycles
  // ends at least 127 cycles after the enable or the previous frame.
  // FAST_FRAMES keeps only the first of these spacings, after the enable,
  // which shortens traces for bounded checks.
  always @(posedge clk) begin
    if (rst_n) begin
      assume (!(take_counted & run_start));
      if (take_counted)
        assume (lead >= 6'sd0);
      assume (lead <= 6'sd0);
      if (energy_take)
        assume (take_gap == 5'd31);
`ifdef FAST_FRAMES
      if (frame_end && !framed)
        assume (frame_gap >= 8'd32);
`else
      if (frame_end)
        assume (frame_gap >= 8'd127);
`endif
    end
  end
