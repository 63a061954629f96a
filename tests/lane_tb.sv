// ---------------------------------------------------------------------------
// lane_tb.sv    Trace-driven testbench of the filter lane
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module pfb_lane_tb;

  localparam int          DEPTH    = 16384;
  localparam int          REPORTED = 10;
  localparam logic [15:0] MAGIC    = 16'h1A4E;

  localparam logic [3:0] KIND_HEADER = 4'd0;
  localparam logic [3:0] KIND_RESET  = 4'd1;
  localparam logic [3:0] KIND_WRITE  = 4'd2;
  localparam logic [3:0] KIND_SLOT   = 4'd3;
  localparam logic [3:0] KIND_TAKE   = 4'd4;
  localparam logic [3:0] KIND_ROW    = 4'd5;
  localparam logic [3:0] KIND_INJECT = 4'd6;
  localparam logic [3:0] KIND_GAP    = 4'd7;
  localparam logic [3:0] KIND_RESULT = 4'd8;
  localparam logic [3:0] KIND_ENERGY = 4'd9;
  localparam logic [3:0] KIND_FLAGS  = 4'd10;
  localparam logic [3:0] KIND_END    = 4'd15;

  // =========================================================================
  // Lane
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        wr_valid;
  logic [8:0]  wr_addr;
  logic [29:0] wr_data;
  logic [1:0]  slot_valid;
  logic [11:0] slot_branch;
  logic [5:0]  slot_frame;
  logic [3:0]  slot_role;
  logic [1:0]  res_valid;
  logic [63:0] res_data;
  logic [11:0] res_branch;
  logic [3:0]  res_role;
  logic [5:0]  res_frame;
  logic [1:0]  chk_valid;
  logic [31:0] chk_data;
  logic        nrg_take;
  logic        nrg_sel;
  logic        nrg_valid;
  logic [35:0] nrg_data;
  logic        cw_valid;
  logic [7:0]  cw_addr;
  logic [38:0] cw_data;
  logic [1:0]  ecc_corrected;
  logic [1:0]  ecc_uncorrected;
  logic        inj_en;
  logic [5:0]  inj_branch;
  logic [1:0]  inj_target;
  logic [31:0] inj_mask;
  logic        inj_hit;

  pfb_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .slot_valid      (slot_valid),
    .slot_branch     (slot_branch),
    .slot_frame      (slot_frame),
    .slot_role       (slot_role),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_branch      (res_branch),
    .res_role        (res_role),
    .res_frame       (res_frame),
    .chk_valid       (chk_valid),
    .chk_data        (chk_data),
    .nrg_take        (nrg_take),
    .nrg_sel         (nrg_sel),
    .nrg_valid       (nrg_valid),
    .nrg_data        (nrg_data),
    .cw_valid        (cw_valid),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data),
    .ecc_corrected   (ecc_corrected),
    .ecc_uncorrected (ecc_uncorrected),
    .inj_en          (inj_en),
    .inj_branch      (inj_branch),
    .inj_target      (inj_target),
    .inj_mask        (inj_mask),
    .inj_hit         (inj_hit)
  );

  // =========================================================================
  // Trace and expected outputs
  // =========================================================================

  logic [79:0] trace [DEPTH];
  string       test_name;
  string       trace_path;
  real         period_ns;
  int          records;
  int          cycles;
  int          mismatches;

  logic [1:0]  expect_res;
  logic [1:0]  expect_res_defined;
  logic [63:0] expect_res_data;
  logic [11:0] expect_res_branch;
  logic [3:0]  expect_res_role;
  logic [5:0]  expect_res_frame;
  logic [1:0]  expect_chk;
  logic [1:0]  expect_chk_defined;
  logic [31:0] expect_chk_data;
  logic [1:0]  next_chk;
  logic [1:0]  next_chk_defined;
  logic [31:0] next_chk_data;
  logic        expect_nrg;
  logic        expect_nrg_defined;
  logic [35:0] expect_nrg_data;
  logic [1:0]  expect_corrected;
  logic [1:0]  expect_uncorrected;
  logic [3:0]  ecc_defined;
  logic        expect_hit;

  function automatic logic [3:0] kind_of(input logic [79:0] record);
    return record[3:0];
  endfunction

  function automatic int delta_of(input logic [79:0] record);
    return int'(record[15:4]);
  endfunction

  task automatic fail_setup(input string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  task automatic report(input int cycle, input string port, input logic [63:0] expected,
                        input logic [63:0] got);
    mismatches++;
    if (mismatches <= REPORTED)
      $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, port, expected, got);
  endtask

  // =========================================================================
  // Records
  // =========================================================================

  task automatic apply(input logic [79:0] record);
    logic [63:0] payload;
    int          pipe;
    payload = record[79:16];
    case (kind_of(record))
      KIND_RESET: rst_n = payload[0];
      KIND_WRITE: begin
        wr_valid = payload[0];
        wr_addr  = payload[9:1];
        wr_data  = payload[39:10];
      end
      KIND_SLOT: begin
        slot_valid  = payload[1:0];
        slot_branch = payload[13:2];
        slot_frame  = payload[19:14];
        slot_role   = payload[23:20];
      end
      KIND_TAKE: begin
        nrg_take = payload[0];
        nrg_sel  = payload[1];
      end
      KIND_ROW: begin
        cw_valid = payload[0];
        cw_addr  = payload[8:1];
        cw_data  = payload[47:9];
      end
      KIND_INJECT: begin
        inj_en     = payload[0];
        inj_branch = payload[6:1];
        inj_target = payload[8:7];
        inj_mask   = payload[40:9];
      end
      KIND_RESULT: begin
        pipe = int'(payload[0]);
        expect_res[pipe]               = 1'b1;
        expect_res_defined[pipe]       = payload[2];
        expect_res_data[32*pipe +: 32] = payload[34:3];
        expect_res_branch[6*pipe +: 6] = payload[40:35];
        expect_res_role[2*pipe +: 2]   = payload[42:41];
        expect_res_frame[3*pipe +: 3]  = payload[45:43];
        next_chk[pipe]                 = payload[1];
        next_chk_defined[pipe]         = payload[2];
        next_chk_data[16*pipe +: 16]   = payload[61:46];
      end
      KIND_ENERGY: begin
        expect_nrg         = 1'b1;
        expect_nrg_defined = payload[0];
        expect_nrg_data    = payload[36:1];
      end
      KIND_FLAGS: begin
        expect_corrected   = payload[1:0];
        expect_uncorrected = payload[3:2];
        expect_hit         = payload[4];
        ecc_defined        = payload[8:5];
      end
      KIND_GAP: ;
      default: fail_setup($sformatf("%s: record of kind %0d out of place", trace_path,
                                    kind_of(record)));
    endcase
  endtask

  // =========================================================================
  // Output checks
  // =========================================================================

  task automatic check_outputs(input int cycle);
    if (res_valid !== expect_res)
      report(cycle, "res_valid", 64'(expect_res), 64'(res_valid));
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (expect_res[pipe]) begin
        if (expect_res_defined[pipe] && res_data[32*pipe +: 32] !== expect_res_data[32*pipe +: 32])
          report(cycle, $sformatf("res_data[%0d]", pipe), 64'(expect_res_data[32*pipe +: 32]),
                 64'(res_data[32*pipe +: 32]));
        if (res_branch[6*pipe +: 6] !== expect_res_branch[6*pipe +: 6])
          report(cycle, $sformatf("res_branch[%0d]", pipe), 64'(expect_res_branch[6*pipe +: 6]),
                 64'(res_branch[6*pipe +: 6]));
        if (res_role[2*pipe +: 2] !== expect_res_role[2*pipe +: 2])
          report(cycle, $sformatf("res_role[%0d]", pipe), 64'(expect_res_role[2*pipe +: 2]),
                 64'(res_role[2*pipe +: 2]));
        if (res_frame[3*pipe +: 3] !== expect_res_frame[3*pipe +: 3])
          report(cycle, $sformatf("res_frame[%0d]", pipe), 64'(expect_res_frame[3*pipe +: 3]),
                 64'(res_frame[3*pipe +: 3]));
      end
    end

    if (chk_valid !== expect_chk)
      report(cycle, "chk_valid", 64'(expect_chk), 64'(chk_valid));
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (expect_chk[pipe] && expect_chk_defined[pipe]
          && chk_data[16*pipe +: 16] !== expect_chk_data[16*pipe +: 16])
        report(cycle, $sformatf("chk_data[%0d]", pipe), 64'(expect_chk_data[16*pipe +: 16]),
               64'(chk_data[16*pipe +: 16]));
    end

    if (nrg_valid !== expect_nrg)
      report(cycle, "nrg_valid", 64'(expect_nrg), 64'(nrg_valid));
    if (expect_nrg && expect_nrg_defined && nrg_data !== expect_nrg_data)
      report(cycle, "nrg_data", 64'(expect_nrg_data), 64'(nrg_data));

    for (int memory = 0; memory < 2; memory++) begin
      if (ecc_defined[memory] && ecc_corrected[memory] !== expect_corrected[memory])
        report(cycle, $sformatf("ecc_corrected[%0d]", memory), 64'(expect_corrected[memory]),
               64'(ecc_corrected[memory]));
      if (ecc_defined[2 + memory] && ecc_uncorrected[memory] !== expect_uncorrected[memory])
        report(cycle, $sformatf("ecc_uncorrected[%0d]", memory), 64'(expect_uncorrected[memory]),
               64'(ecc_uncorrected[memory]));
    end
    if (inj_hit !== expect_hit)
      report(cycle, "inj_hit", 64'(expect_hit), 64'(inj_hit));
  endtask

  // =========================================================================
  // Load
  // =========================================================================

  task automatic load();
    logic [79:0] header;
    int          cycle;
    for (int index = 0; index < DEPTH; index++)
      trace[index] = '0;
    trace_path = {"tests/cases/lane_", test_name, ".hex"};
    $readmemh(trace_path, trace);
    header = trace[0];
    if (kind_of(header) != KIND_HEADER || header[31:16] != MAGIC)
      fail_setup($sformatf("%s missing or not a lane trace", trace_path));
    records = int'(header[51:32]);
    cycles  = int'(header[71:52]);
    if (records < 2 || records > DEPTH || cycles < 1)
      fail_setup($sformatf("%s: header gives %0d records, %0d cycles", trace_path, records, cycles));
    cycle = 0;
    for (int index = 1; index < records; index++) begin
      cycle += delta_of(trace[index]);
      if (kind_of(trace[index]) == KIND_HEADER || (kind_of(trace[index]) == KIND_END) != (index == records - 1))
        fail_setup($sformatf("%s cut short or damaged at record %0d", trace_path, index));
    end
    if (cycle != cycles)
      fail_setup($sformatf("%s ends at cycle %0d, header says %0d", trace_path, cycle, cycles));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    int index;
    int record_cycle;

    clk         = 1'b0;
    rst_n       = 1'b1;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    wr_valid    = 1'b0;
    wr_addr     = '0;
    wr_data     = '0;
    slot_valid  = '0;
    slot_branch = '0;
    slot_frame  = '0;
    slot_role   = '0;
    nrg_take    = 1'b0;
    nrg_sel     = 1'b0;
    cw_valid    = 1'b0;
    cw_addr     = '0;
    cw_data     = '0;
    inj_en      = 1'b0;
    inj_branch  = '0;
    inj_target  = '0;
    inj_mask    = '0;
    mismatches  = 0;
    next_chk    = '0;
    next_chk_defined = '0;
    next_chk_data    = '0;

    if (!$value$plusargs("test=%s", test_name))
      fail_setup("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
      $display("NOTE no +period_ns given, clock at %0.3f ns", period_ns);
    end
    load();
    $display("RUN %s: %0d cycles, %0d records, clock %0.3f ns", test_name, cycles, records, period_ns);

    // The reset falls at 1 ns so that the lane sees an edge on rst_n
    // whatever state its flops start in.
    #1 rst_n = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #((cycles + 200) * period_ns);
        fail_setup($sformatf("watchdog: %s did not end within %0d cycles", test_name, cycles + 200));
      end
    join_none

    index = 1;
    record_cycle = delta_of(trace[1]);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      wr_valid   = 1'b0;
      slot_valid = '0;
      nrg_take   = 1'b0;
      cw_valid   = 1'b0;

      expect_res         = '0;
      expect_res_defined = '0;
      expect_chk         = next_chk;
      expect_chk_defined = next_chk_defined;
      expect_chk_data    = next_chk_data;
      next_chk           = '0;
      next_chk_defined   = '0;
      expect_nrg         = 1'b0;
      expect_nrg_defined = 1'b0;
      expect_corrected   = '0;
      expect_uncorrected = '0;
      ecc_defined        = 4'hF;
      expect_hit         = 1'b0;
      while (index < records - 1 && record_cycle == cycle) begin
        apply(trace[index]);
        index++;
        record_cycle += delta_of(trace[index]);
      end

      #(period_ns / 2.0);
      check_outputs(cycle);
    end

    if (index != records - 1)
      fail_setup($sformatf("%s: %0d records left unread", trace_path, records - 1 - index));
    $display("FIGURE cycles %0d", cycles);
    if (mismatches != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
      $error("%0d mismatches", mismatches);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
