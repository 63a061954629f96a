// ---------------------------------------------------------------------------
// pipe_cut_unit.sv    Lane pipe with its SRAM and multipliers cut out
// ---------------------------------------------------------------------------

// Connections as in pfb_lane's g_pipe, with the delay line's SRAM and the
// MAC's two multipliers brought out as ports, so that a miter can share them
// between its copies. The pipe's clock gate drives register enables in the
// cut copies, as the gate's latch holds the enable over the rising edge.
// MUTANT 1 and 2 put changed slot controls in u_slot.
module pipe_cut_unit #(
  parameter int MUTANT = 0
) (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  start_branch,
  input  logic [2:0]  start_frame,
  input  logic [1:0]  start_role,
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [29:0] write_data,
  input  logic [31:0] coefficients,
  input  logic        inject_round,
  input  logic [31:0] inject_mask,
  output logic        line_read,
  output logic [8:0]  line_address,
  output logic        bank_read,
  output logic [7:0]  bank_row,
  output logic [5:0]  result_branch,
  output logic [2:0]  result_frame,
  output logic [1:0]  result_role,
  output logic        line_corrected,
  output logic        line_uncorrectable,
  output logic [31:0] result,
  output logic        result_valid,
  output logic        finishing,
  output logic [49:0] sram_pins,
  input  logic [31:0] sram_read_word,
  output logic [11:0] cut_sample_i,
  output logic [11:0] cut_sample_q,
  output logic [15:0] cut_coefficient,
  input  logic [27:0] cut_product_i,
  input  logic [27:0] cut_product_q
);

  logic        pipe_enable;
  logic        pipe_clk;
  logic        slot_active;
  logic        pipe_active;
  logic        tap_valid;
  logic [2:0]  tap;
  logic [23:0] sample;

  assign pipe_enable = slot_active | pipe_active;

  pfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  if (MUTANT == 1) begin : g_slot
    pfb_slot_control_slot_active_late u_slot (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .active        (slot_active),
      .*
    );
  end else if (MUTANT == 2) begin : g_slot
    pfb_slot_control_slot_active_off u_slot (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .active        (slot_active),
      .*
    );
  end else begin : g_slot
    pfb_slot_control u_slot (
      .clk           (clk),
      .rst_n         (lane_rst_n),
      .active        (slot_active),
      .*
    );
  end

  pfb_delay_line_line_cut u_line (
    .clk           (clk),
    .read_clk      (pipe_clk),
    .read_gate     (pipe_enable),
    .rst_n         (lane_rst_n),
    .test_enable   (scan_en),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (line_read),
    .read_address  (line_address),
    .sample        (sample),
    .corrected     (line_corrected),
    .uncorrectable (line_uncorrectable),
    .*
  );

  pfb_mac_pipe_mac_cut u_mac (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .pipe_gate    (pipe_enable),
    .rst_n        (lane_rst_n),
    .test_enable  (scan_en),
    .tap_valid    (tap_valid),
    .tap          (tap),
    .sample       (sample),
    .coefficients (coefficients),
    .inject       (inject_round),
    .inject_mask  (inject_mask),
    .result       (result),
    .result_valid (result_valid),
    .finishing    (finishing),
    .active       (pipe_active),
    .*
  );

endmodule

// Design and mutant side by side. They share the SRAM's read word, and the
// mutant's multipliers give the design's products whenever their operands
// match, which every multiplier does.
module pipe_cut_pair #(
  parameter int MUTANT = 1
) (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic        start,
  input  logic [5:0]  start_branch,
  input  logic [2:0]  start_frame,
  input  logic [1:0]  start_role,
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [29:0] write_data,
  input  logic [31:0] coefficients,
  input  logic        inject_round,
  input  logic [31:0] inject_mask,
  input  logic [31:0] sram_read_word,
  input  logic [27:0] product_i,
  input  logic [27:0] product_q,
  input  logic [27:0] product_i_other,
  input  logic [27:0] product_q_other,
  output logic        outputs_equal,
  output logic        control_equal
);

  localparam int WIDTH = 1 + 9 + 1 + 8 + 6 + 3 + 2 + 1 + 1 + 32 + 1 + 1 + 50;

  logic             scan_en;
  logic [WIDTH-1:0] design_outputs;
  logic [WIDTH-1:0] mutant_outputs;
  logic [11:0]      design_sample_i;
  logic [11:0]      design_sample_q;
  logic [15:0]      design_coefficient;
  logic [11:0]      mutant_sample_i;
  logic [11:0]      mutant_sample_q;
  logic [15:0]      mutant_coefficient;
  logic [27:0]      mutant_product_i;
  logic [27:0]      mutant_product_q;

  assign scan_en = 1'b0;

  pipe_cut_unit #(
    .MUTANT (0)
  ) u_design (
    .line_read          (design_outputs[0]),
    .line_address       (design_outputs[9:1]),
    .bank_read          (design_outputs[10]),
    .bank_row           (design_outputs[18:11]),
    .result_branch      (design_outputs[24:19]),
    .result_frame       (design_outputs[27:25]),
    .result_role        (design_outputs[29:28]),
    .line_corrected     (design_outputs[30]),
    .line_uncorrectable (design_outputs[31]),
    .result             (design_outputs[63:32]),
    .result_valid       (design_outputs[64]),
    .finishing          (design_outputs[65]),
    .sram_pins          (design_outputs[115:66]),
    .cut_sample_i       (design_sample_i),
    .cut_sample_q       (design_sample_q),
    .cut_coefficient    (design_coefficient),
    .cut_product_i      (product_i),
    .cut_product_q      (product_q),
    .*
  );

  pipe_cut_unit #(
    .MUTANT (MUTANT)
  ) u_mutant (
    .line_read          (mutant_outputs[0]),
    .line_address       (mutant_outputs[9:1]),
    .bank_read          (mutant_outputs[10]),
    .bank_row           (mutant_outputs[18:11]),
    .result_branch      (mutant_outputs[24:19]),
    .result_frame       (mutant_outputs[27:25]),
    .result_role        (mutant_outputs[29:28]),
    .line_corrected     (mutant_outputs[30]),
    .line_uncorrectable (mutant_outputs[31]),
    .result             (mutant_outputs[63:32]),
    .result_valid       (mutant_outputs[64]),
    .finishing          (mutant_outputs[65]),
    .sram_pins          (mutant_outputs[115:66]),
    .cut_sample_i       (mutant_sample_i),
    .cut_sample_q       (mutant_sample_q),
    .cut_coefficient    (mutant_coefficient),
    .cut_product_i      (mutant_product_i),
    .cut_product_q      (mutant_product_q),
    .*
  );

  assign mutant_product_i = (mutant_sample_i == design_sample_i) & (mutant_coefficient == design_coefficient)
                          ? product_i : product_i_other;
  assign mutant_product_q = (mutant_sample_q == design_sample_q) & (mutant_coefficient == design_coefficient)
                          ? product_q : product_q_other;

  assign outputs_equal = design_outputs == mutant_outputs;

  // Registers outside the pipe clock's reach, equal in both copies. Induction
  // takes them as a lemma, so that only the pipe's data registers may differ.
  assign control_equal =
      (u_design.g_slot.u_slot.busy == u_mutant.g_slot.u_slot.busy)
    & (u_design.g_slot.u_slot.next_tap == u_mutant.g_slot.u_slot.next_tap)
    & (u_design.g_slot.u_slot.frame_pointer == u_mutant.g_slot.u_slot.frame_pointer)
    & (u_design.g_slot.u_slot.branch == u_mutant.g_slot.u_slot.branch)
    & (u_design.g_slot.u_slot.frame == u_mutant.g_slot.u_slot.frame)
    & (u_design.g_slot.u_slot.role == u_mutant.g_slot.u_slot.role)
    & (u_design.g_slot.u_slot.stage_valid == u_mutant.g_slot.u_slot.stage_valid)
    & (u_design.g_slot.u_slot.stage_tap == u_mutant.g_slot.u_slot.stage_tap)
    & (u_design.u_line.write_enable == u_mutant.u_line.write_enable)
    & (u_design.u_line.read_enable == u_mutant.u_line.read_enable)
    & (u_design.u_line.read_address_held == u_mutant.u_line.read_address_held)
    & (u_design.u_line.write_address_held == u_mutant.u_line.write_address_held)
    & (u_design.u_line.write_data_held == u_mutant.u_line.write_data_held)
    & (u_design.u_line.read_issued == u_mutant.u_line.read_issued)
    & (u_design.u_line.read_done == u_mutant.u_line.read_done)
    & (u_design.u_line.read_captured == u_mutant.u_line.read_captured)
    & (u_design.u_mac.product_valid == u_mutant.u_mac.product_valid)
    & (u_design.u_mac.result_valid == u_mutant.u_mac.result_valid);

endmodule
