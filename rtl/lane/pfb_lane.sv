// ---------------------------------------------------------------------------
// pfb_lane.sv    Filter lane with two MAC pipes and one bank
// ---------------------------------------------------------------------------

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

  // Reset, retimed beside the pin
  logic lane_rst_n;

  pfb_reset_retime u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n)
  );

  // Port registers
  logic            write_clk;
  logic            row_clk;
  logic            inject_clk;
  logic            write_valid;
  logic [8:0]      write_address;
  logic [29:0]     write_data;
  logic [1:0]      start;
  logic [1:0][5:0] start_branch;
  logic [1:0][2:0] start_frame;
  logic [1:0][1:0] start_role;
  logic            take;
  logic            take_parity;
  logic            row_write;
  logic [7:0]      row_address;
  logic [38:0]     row_data;
  logic            inject_enable;
  logic [5:0]      inject_branch;
  logic [1:0]      inject_target;
  logic [31:0]     inject_mask;

  // Per pipe
  logic [1:0]       pipe_clk;
  logic [1:0]       pipe_enable;
  logic [1:0]       line_read;
  logic [1:0][8:0]  line_address;
  logic [1:0]       bank_read;
  logic [1:0][7:0]  bank_row;
  logic [1:0]       tap_valid;
  logic [1:0][2:0]  tap;
  logic [1:0][5:0]  result_branch;
  logic [1:0][2:0]  result_frame;
  logic [1:0][1:0]  result_role;
  logic [1:0]       slot_active;
  logic [1:0][23:0] sample;
  logic [1:0]       line_corrected;
  logic [1:0]       line_uncorrectable;
  logic [1:0]       inject_round;
  logic [1:0]       inject_port;
  logic [1:0][31:0] result;
  logic [1:0]       result_valid;
  logic [1:0]       finishing;
  logic [1:0]       pipe_active;
  logic [1:0]       primary;
  logic [1:0]       parity;

  // Shared
  logic        check_clk;
  logic        check_active;
  logic [31:0] coefficients;
  logic        bank_corrected;
  logic        bank_uncorrectable;
  logic        inject_armed;
  logic        inject_report;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Input port registers
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_valid <= 1'b0;
      start <= '0;
      take <= 1'b0;
      row_write <= 1'b0;
      inject_enable <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      start <= slot_valid;
      take <= nrg_take;
      row_write <= cw_valid;
      inject_enable <= inj_en;
    end
  end

  // Left ungated, because a gate draws about as much as this one flop
  always_ff @(posedge clk) begin
    take_parity <= nrg_sel;
  end

  // Sample write
  pfb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  // Slot descriptors
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_start
    logic       start_clk;
    logic [5:0] branch;
    logic [2:0] frame;
    logic [1:0] role;

    pfb_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (slot_valid[pipe]),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      branch <= slot_branch[6*pipe+:6];
      frame <= slot_frame[3*pipe+:3];
      role <= slot_role[2*pipe+:2];
    end

    assign start_branch[pipe] = branch;
    assign start_frame[pipe] = frame;
    assign start_role[pipe] = role;
  end

  // Bank row write
  pfb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (cw_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_address <= cw_addr;
    row_data <= cw_data;
  end

  // Injection settings
  pfb_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inj_en),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_branch <= inj_branch;
    inject_target <= inj_target;
    inject_mask <= inj_mask;
  end

  // Injection targets
  assign inject_armed = inject_enable & (inject_mask != '0);
  assign inject_report = inject_armed & (inject_target == 2'd2);

  // MAC pipes with their delay lines
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe

    assign pipe_enable[pipe] = slot_active[pipe] | pipe_active[pipe];

    pfb_clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe_enable[pipe]),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk[pipe])
    );

    pfb_slot_control u_slot (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .start         (start[pipe]),
      .start_branch  (start_branch[pipe]),
      .start_frame   (start_frame[pipe]),
      .start_role    (start_role[pipe]),
      .line_read     (line_read[pipe]),
      .line_address  (line_address[pipe]),
      .bank_read     (bank_read[pipe]),
      .bank_row      (bank_row[pipe]),
      .tap_valid     (tap_valid[pipe]),
      .tap           (tap[pipe]),
      .result_branch (result_branch[pipe]),
      .result_frame  (result_frame[pipe]),
      .result_role   (result_role[pipe]),
      .active        (slot_active[pipe])
    );

    pfb_delay_line u_line (
      .clk           (clk),
      .read_clk      (pipe_clk[pipe]),
      .rst_n         (lane_rst_n),
      .test_enable   (scan_en),
      .write         (write_valid),
      .write_address (write_address),
      .write_data    (write_data),
      .read          (line_read[pipe]),
      .read_address  (line_address[pipe]),
      .sample        (sample[pipe]),
      .corrected     (line_corrected[pipe]),
      .uncorrectable (line_uncorrectable[pipe])
    );

    assign inject_round[pipe] = inject_armed & (inject_target == 2'd0) & (result_branch[pipe] == inject_branch);
    assign inject_port[pipe] = inject_armed & (inject_target == 2'd1) & (result_branch[pipe] == inject_branch) & (result_role[pipe] == 2'd0);

    pfb_mac_pipe u_mac (
      .clk          (clk),
      .pipe_clk     (pipe_clk[pipe]),
      .rst_n        (lane_rst_n),
      .test_enable  (scan_en),
      .tap_valid    (tap_valid[pipe]),
      .tap          (tap[pipe]),
      .sample       (sample[pipe]),
      .coefficients (coefficients),
      .inject       (inject_round[pipe]),
      .inject_mask  (inject_mask),
      .result       (result[pipe]),
      .result_valid (result_valid[pipe]),
      .finishing    (finishing[pipe]),
      .active       (pipe_active[pipe])
    );

    assign primary[pipe] = result_role[pipe] == 2'd0;
    assign parity[pipe] = result_frame[pipe][0];

    // Result port registers, flipped after the checksum was taken
    logic        port_clk;
    logic [31:0] port_data;
    logic [5:0]  port_branch;
    logic [2:0]  port_frame;
    logic [1:0]  port_role;

    pfb_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (result_valid[pipe]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= inject_port[pipe] ? result[pipe] ^ inject_mask : result[pipe];
      port_branch <= result_branch[pipe];
      port_frame <= result_frame[pipe];
      port_role <= result_role[pipe];
    end

    assign res_data[32*pipe+:32] = port_data;
    assign res_branch[6*pipe+:6] = port_branch;
    assign res_frame[3*pipe+:3] = port_frame;
    assign res_role[2*pipe+:2] = port_role;

  end

  // Coefficient bank, pipes on alternate cycles
  pfb_coef_bank u_bank (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .test_enable   (scan_en),
    .read          (bank_read),
    .read_row      (bank_row),
    .write         (row_write),
    .write_row     (row_address),
    .write_data    (row_data),
    .coefficients  (coefficients),
    .corrected     (bank_corrected),
    .uncorrectable (bank_uncorrectable)
  );

  // Checksums and energy
  pfb_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_active),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  pfb_checksum_energy u_check (
    .clk          (clk),
    .check_clk    (check_clk),
    .rst_n        (lane_rst_n),
    .test_enable  (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .primary      (primary),
    .parity       (parity),
    .sent         (res_valid),
    .take         (take),
    .take_parity  (take_parity),
    .inject       (inject_report),
    .inject_mask  (inject_mask),
    .chk_valid    (chk_valid),
    .chk_data     (chk_data),
    .nrg_valid    (nrg_valid),
    .nrg_data     (nrg_data),
    .active       (check_active)
  );

  // Output port registers
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      res_valid <= '0;
      ecc_corrected <= '0;
      ecc_uncorrected <= '0;
      inj_hit <= 1'b0;
    end else begin
      res_valid <= result_valid;
      ecc_corrected[0] <= |line_corrected;
      ecc_corrected[1] <= bank_corrected;
      ecc_uncorrected[0] <= |line_uncorrectable;
      ecc_uncorrected[1] <= bank_uncorrectable;
      inj_hit <= |(finishing & inject_round) | |(result_valid & inject_port) | (take & inject_report);
    end
  end

  // Checksum follows its result by one cycle
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_check_order
    checksum_after_result : assert property (@(posedge clk) disable iff (!lane_rst_n) chk_valid[pipe] == $past(res_valid[pipe]));
  end

endmodule
