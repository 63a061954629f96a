// ---------------------------------------------------------------------------
// reset_skew_tb.sv    Core reset skewed over the lanes at a scrub write
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_skew_tb;

  import pfb_pkg::*;

  localparam real CLK_PERIOD  = 8.695;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_TIME  = 4 * RING_PERIOD;
  localparam real DRIVE_SKEW  = 1.0;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h03;
  localparam logic [7:0] REG_ALARM       = 8'h04;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h0B;
  localparam logic [7:0] REG_GOLD_ADDR   = 8'h16;
  localparam logic [7:0] REG_GOLD_DATA   = 8'h17;
  localparam logic [7:0] REG_SCRUB_COUNT = 8'h19;

  localparam logic [31:0] BLOCK_ID = 32'h4B50_4642;

  localparam int RESPONSE_LIMIT = 40;
  localparam int SCRUB_POLLS    = 40;
  localparam int WRITE_LIMIT    = 3 * 512;
  localparam int FRAMES         = 16;

  // Row 200 lies far enough into a pass that the idle scrub after the reset
  // has not reached it when +enable_early starts the filter.
  localparam int ROW           = 200;
  localparam int CHANGED_WORD  = 2 * ROW;
  localparam int ROWS          = 256;

  // Reset arrival at each lane pin of the skewed copy, and the top pin's
  // fall ahead of the bank write edge. Lanes 0 and 1 see the reset 0.4 and
  // 0.2 ns before the edge, lanes 2 and 3 0.2 and 0.4 ns after it.
  localparam real LANE_DELAY [4] = '{0.2, 0.4, 0.8, 1.0};
  localparam real RESET_LEAD     = 0.6;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // -------------------------------------------------------------------------
  // Netlists under test
  // -------------------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        fft_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;

  wire         clean_fft_valid;
  wire         clean_fft_first;
  wire  [31:0] clean_fft_data;
  wire         clean_alarm_mismatch;
  wire         clean_alarm_energy;
  wire         clean_alarm_ecc;
  wire  [3:0]  clean_alarm_lane;
  wire         clean_ring_out_valid;
  wire  [7:0]  clean_ring_out_data;
  wire  [19:0] clean_scan_out;

  wire         skewed_fft_valid;
  wire         skewed_fft_first;
  wire  [31:0] skewed_fft_data;
  wire         skewed_alarm_mismatch;
  wire         skewed_alarm_energy;
  wire         skewed_alarm_ecc;
  wire  [3:0]  skewed_alarm_lane;
  wire         skewed_ring_out_valid;
  wire  [7:0]  skewed_ring_out_data;
  wire  [19:0] skewed_scan_out;

  pfb_top clean (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (clean_scan_out),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .fft_ready      (fft_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .fft_valid      (clean_fft_valid),
    .fft_first      (clean_fft_first),
    .fft_data       (clean_fft_data),
    .alarm_mismatch (clean_alarm_mismatch),
    .alarm_energy   (clean_alarm_energy),
    .alarm_ecc      (clean_alarm_ecc),
    .alarm_lane     (clean_alarm_lane),
    .ring_out_valid (clean_ring_out_valid),
    .ring_out_data  (clean_ring_out_data)
  );

  pfb_top skewed (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (skewed_scan_out),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .fft_ready      (fft_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .fft_valid      (skewed_fft_valid),
    .fft_first      (skewed_fft_first),
    .fft_data       (skewed_fft_data),
    .alarm_mismatch (skewed_alarm_mismatch),
    .alarm_energy   (skewed_alarm_energy),
    .alarm_ecc      (skewed_alarm_ecc),
    .alarm_lane     (skewed_alarm_lane),
    .ring_out_valid (skewed_ring_out_valid),
    .ring_out_data  (skewed_ring_out_data)
  );

  // -------------------------------------------------------------------------
  // Reset skew
  // -------------------------------------------------------------------------
  // Each lane pin of the skewed copy is forced to the core reset
  // synchronizer's output through its own transport delay. The simulator
  // joins a port with the net outside it, so the force holds the whole
  // branch of the reset tree that ends at the lane, top flops on it
  // included. The synchronizer output equals every branch without delays,
  // because scan mode stays low.

  wire        core_reset = skewed.\u_core_reset.second ;
  logic [3:0] lane_reset = '0;

  always @(core_reset) begin
    lane_reset[0] <= #(LANE_DELAY[0]) core_reset;
    lane_reset[1] <= #(LANE_DELAY[1]) core_reset;
    lane_reset[2] <= #(LANE_DELAY[2]) core_reset;
    lane_reset[3] <= #(LANE_DELAY[3]) core_reset;
  end

  initial begin
    force skewed.u_lane0.rst_n = lane_reset[0];
    force skewed.u_lane1.rst_n = lane_reset[1];
    force skewed.u_lane2.rst_n = lane_reset[2];
    force skewed.u_lane3.rst_n = lane_reset[3];
  end

  // Latest assertion at each lane pin and at the lane's retimed reset
  realtime pin_fall [4];
  realtime retimed_fall [4];

  always @(negedge skewed.u_lane0.rst_n) pin_fall[0] = $realtime;
  always @(negedge skewed.u_lane1.rst_n) pin_fall[1] = $realtime;
  always @(negedge skewed.u_lane2.rst_n) pin_fall[2] = $realtime;
  always @(negedge skewed.u_lane3.rst_n) pin_fall[3] = $realtime;
  always @(negedge skewed.u_lane0.\u_reset.retimed ) retimed_fall[0] = $realtime;
  always @(negedge skewed.u_lane1.\u_reset.retimed ) retimed_fall[1] = $realtime;
  always @(negedge skewed.u_lane2.\u_reset.retimed ) retimed_fall[2] = $realtime;
  always @(negedge skewed.u_lane3.\u_reset.retimed ) retimed_fall[3] = $realtime;

  // -------------------------------------------------------------------------
  // Bank rows
  // -------------------------------------------------------------------------

  function automatic logic [38:0] bank_row(bit skewed_copy, int lane, int row);
    case ({skewed_copy, 2'(lane)})
      3'd0: return clean.u_lane0.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
      3'd1: return clean.u_lane1.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
      3'd2: return clean.u_lane2.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
      3'd3: return clean.u_lane3.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
      3'd4: return skewed.u_lane0.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
      3'd5: return skewed.u_lane1.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
      3'd6: return skewed.u_lane2.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
      default: return skewed.u_lane3.\u_bank.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[row][38:0];
    endcase
  endfunction

  function automatic string copy_name(bit skewed_copy);
    return skewed_copy ? "skewed" : "clean";
  endfunction

  // Row write at the lane pins of the skewed copy
  wire [3:0]   row_valid = {skewed.u_lane3.cw_valid, skewed.u_lane2.cw_valid,
                            skewed.u_lane1.cw_valid, skewed.u_lane0.cw_valid};
  wire [31:0]  row_address = {skewed.u_lane3.cw_addr, skewed.u_lane2.cw_addr,
                              skewed.u_lane1.cw_addr, skewed.u_lane0.cw_addr};
  wire [155:0] row_code = {skewed.u_lane3.cw_data, skewed.u_lane2.cw_data,
                           skewed.u_lane1.cw_data, skewed.u_lane0.cw_data};

  // -------------------------------------------------------------------------
  // Output comparison
  // -------------------------------------------------------------------------
  // Outputs are compared half a cycle after every rising edge of their
  // clock. scan_out is left out, since some chain ends hold data without a
  // reset.

  localparam int PORTS = 9;

  string port_name [PORTS] = '{"fft_valid", "fft_first", "fft_data", "alarm_mismatch", "alarm_energy",
                               "alarm_ecc", "alarm_lane", "ring_out_valid", "ring_out_data"};

  bit          comparing = 1'b0;
  int          clk_cycles = 0;
  int          ring_cycles = 0;
  int          differences [PORTS];
  real         first_time [PORTS];
  logic [31:0] first_clean [PORTS];
  logic [31:0] first_skewed [PORTS];
  int          words = 0;
  int          unknowns = 0;
  string       first_unknown = "";

  initial begin
    foreach (differences[port]) begin
      differences[port] = 0;
    end
  end

  task automatic compare(int port, logic [31:0] reference, logic [31:0] value);
    if (reference !== value) begin
      if (differences[port] == 0) begin
        first_time[port] = $realtime;
        first_clean[port] = reference;
        first_skewed[port] = value;
      end
      differences[port]++;
    end
    if ($isunknown({reference, value})) begin
      if (unknowns == 0) begin
        first_unknown = $sformatf("%s unknown at %0.3f ns: clean %h, skewed %h",
                                  port_name[port], $realtime, reference, value);
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (comparing) begin
      clk_cycles++;
      compare(0, 32'(clean_fft_valid), 32'(skewed_fft_valid));
      compare(1, 32'(clean_fft_first), 32'(skewed_fft_first));
      compare(2, clean_fft_data, skewed_fft_data);
      compare(3, 32'(clean_alarm_mismatch), 32'(skewed_alarm_mismatch));
      compare(4, 32'(clean_alarm_energy), 32'(skewed_alarm_energy));
      compare(5, 32'(clean_alarm_ecc), 32'(skewed_alarm_ecc));
      compare(6, 32'(clean_alarm_lane), 32'(skewed_alarm_lane));
      if (clean_fft_valid === 1'b1 && fft_ready) begin
        words++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (comparing) begin
      ring_cycles++;
      compare(7, 32'(clean_ring_out_valid), 32'(skewed_ring_out_valid));
      compare(8, 32'(clean_ring_out_data), 32'(skewed_ring_out_data));
    end
  end

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------
  // Requests go to both copies, and the clean copy's responses pace them.

  logic [7:0] response [$];

  always @(posedge ring_clk) begin
    if (clean_ring_out_valid === 1'b1) begin
      response.push_back(clean_ring_out_data);
    end
  end

  task automatic ring_send(logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(posedge ring_clk);
      #(DRIVE_SKEW);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clk);
    #(DRIVE_SKEW);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data_in,
                             output logic [31:0] data_out);
    logic [7:0] request [$];
    int length;

    request = {{1'b0, write, 6'd0}, address};
    if (write) begin
      request = {request, data_in[7:0], data_in[15:8], data_in[23:16], data_in[31:24]};
    end
    length = write ? 2 : 6;
    response.delete();
    ring_send(request);

    for (int wait_cycles = 0; response.size() < length; wait_cycles++) begin
      if (wait_cycles == RESPONSE_LIMIT) begin
        $fatal(1, "reset skew: clean copy did not answer the access of register %02h", address);
      end
      @(posedge ring_clk);
    end
    if (response[0] !== {1'b1, write, 2'd0, 4'd0} || response[1] !== address) begin
      $fatal(1, "reset skew: clean copy answered %02h %02h to register %02h",
             response[0], response[1], address);
    end
    data_out = write ? '0 : {response[5], response[4], response[3], response[2]};
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      $fatal(1, "reset skew: clean copy reads %08h from register %02h, expected %08h",
             data, address, expected);
    end
  endtask

  // Two SCRUB_COUNT steps from now, then SCRUB_DONE
  task automatic wait_scrub();
    logic [31:0] passes;
    logic [31:0] value;

    reg_read(REG_SCRUB_COUNT, passes);
    value = passes;
    for (int poll = 0; ((value - passes) & 32'hFFFF) < 2; poll++) begin
      if (poll == SCRUB_POLLS) begin
        $fatal(1, "reset skew: SCRUB_COUNT of the clean copy stopped at %0d", value);
      end
      repeat (200) @(posedge clk);
      reg_read(REG_SCRUB_COUNT, value);
    end
    reg_read(REG_STATUS, value);
    if (value[5] !== 1'b1) begin
      $fatal(1, "reset skew: STATUS of the clean copy reads %08h without SCRUB_DONE", value);
    end
  endtask

  // -------------------------------------------------------------------------
  // Golden store
  // -------------------------------------------------------------------------
  // The bulk goes straight into both macros at power-up. One word is then
  // changed over the ring.

  bit changed = 1'b0;

  function automatic logic [15:0] coefficient(int address);
    return 16'((address * 73 + 11) % 2048);
  endfunction

  function automatic logic [15:0] new_coefficient(int address);
    return 16'((coefficient(address) + 1024) % 2048);
  endfunction

  function automatic logic [15:0] golden_word(int address);
    return (changed && address == CHANGED_WORD) ? new_coefficient(address) : coefficient(address);
  endfunction

  function automatic logic [21:0] golden_code(logic [15:0] data);
    logic [4:0]  check;
    logic [63:0] mask;

    for (int index = 0; index < 5; index++) begin
      mask = secded_mask(index, 16);
      check[index] = ^(data & mask[15:0]);
    end
    return {^{check, data}, check, data};
  endfunction

  // Bank row of two golden words, odd word in the upper half
  function automatic logic [38:0] expected_row(int row);
    logic [31:0] taps;
    logic [5:0]  check;
    logic [63:0] mask;

    taps = {golden_word(2 * row + 1), golden_word(2 * row)};
    for (int index = 0; index < 6; index++) begin
      mask = secded_mask(index, 32);
      check[index] = ^(taps & mask[31:0]);
    end
    return {^{check, taps}, check, taps};
  endfunction

  task automatic load_golden();
    for (int address = 0; address < 512; address++) begin
      clean.\u_golden.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[address] = {10'd0, golden_code(coefficient(address))};
      skewed.\u_golden.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[address] = {10'd0, golden_code(coefficient(address))};
    end
  endtask

  // Every row of every lane of both copies against the golden store
  function automatic int check_banks(string when);
    int wrong;
    wrong = 0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int row = 0; row < ROWS; row++) begin
          if (bank_row(copy, lane, row) !== expected_row(row)) begin
            if (wrong == 0) begin
              $error("reset skew: %s lane %0d holds %h in row %0d %s, the golden store gives %h",
                     copy_name(copy), lane, bank_row(copy, lane, row), row, when, expected_row(row));
            end
            wrong++;
          end
        end
      end
    end
    if (wrong > 1) begin
      $error("reset skew: %0d bank rows of both copies differ from the golden store %s", wrong, when);
    end
    return wrong;
  endfunction

  // -------------------------------------------------------------------------
  // Row state when SCRUB_DONE rises
  // -------------------------------------------------------------------------
  // The bank write of a row lands three edges after its port cycle, so the
  // rows are read a little after the edge that sets SCRUB_DONE.

  bit          watch_done = 1'b0;
  bit          done_seen [2] = '{1'b0, 1'b0};
  logic [38:0] row_at_done [2][4];

  task automatic record_done(bit skewed_copy);
    #(DRIVE_SKEW);
    done_seen[skewed_copy] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      row_at_done[skewed_copy][lane] = bank_row(skewed_copy, lane, ROW);
    end
  endtask

  always @(posedge clean.\u_registers.scrub_done ) begin
    if (watch_done && !done_seen[0]) begin
      record_done(1'b0);
    end
  end

  always @(posedge skewed.\u_registers.scrub_done ) begin
    if (watch_done && !done_seen[1]) begin
      record_done(1'b1);
    end
  end

  // -------------------------------------------------------------------------
  // Samples
  // -------------------------------------------------------------------------

  task automatic send_samples(int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #(DRIVE_SKEW);
      smp_valid = 1'b1;
      smp_i = 12'(n * 37);
      smp_q = 12'(-n * 53);
      @(posedge clk);
      #(DRIVE_SKEW);
      smp_valid = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    bit enable_early;
    logic [31:0] clean_alarms;
    logic [31:0] frames;
    logic [38:0] old_row;
    logic [38:0] new_row;
    realtime write_edge;
    string new_lanes [2];
    string old_lanes [2];
    string arrivals;
    int failures;
    int earliest;

    enable_early = $test$plusargs("enable_early");
    $display("reset skew: row %0d, lane reset delays %0.1f, %0.1f, %0.1f, %0.1f ns, top reset %0.1f ns ahead of the write edge%s",
             ROW, LANE_DELAY[0], LANE_DELAY[1], LANE_DELAY[2], LANE_DELAY[3], RESET_LEAD,
             enable_early ? ", filter enabled without waiting for SCRUB_DONE" : "");

    // Power-on reset, golden store and the first scrub pass
    load_golden();
    #(RESET_TIME + 10.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    comparing = 1'b1;

    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_CTRL, 32'h0000_0006);
    wait_scrub();
    if (check_banks("after power-up") > 0) begin
      $fatal(1, "reset skew: the first scrub passes left bank rows that differ from the golden store");
    end

    // One golden word of the row changed over the ring
    old_row = expected_row(ROW);
    reg_write(REG_GOLD_ADDR, 32'(CHANGED_WORD));
    reg_write(REG_GOLD_DATA, 32'(new_coefficient(CHANGED_WORD)));
    changed = 1'b1;
    new_row = expected_row(ROW);

    // First write of the new row at the lane pins. The lane's row write
    // register takes it at the next rising edge, and the bank's write enable
    // register, which has no reset, at the edge after. The top reset falls
    // just ahead of that second edge.
    for (int cycle = 0; ; cycle++) begin
      if (cycle == WRITE_LIMIT) begin
        $fatal(1, "reset skew: no scrub write of the new row %0d within %0d clk cycles", ROW, WRITE_LIMIT);
      end
      @(negedge clk);
      if (row_valid[0] === 1'b1 && row_address[7:0] === 8'(ROW) && row_code[38:0] === new_row) begin
        break;
      end
    end
    if (row_valid !== 4'hF || row_address !== {4{8'(ROW)}} || row_code !== {4{new_row}}) begin
      $fatal(1, "reset skew: row %0d reaches the lane pins as valid %b, rows %h, codes %h, expected code %h in every lane",
             ROW, row_valid, row_address, row_code, new_row);
    end
    for (int copy = 0; copy < 2; copy++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (bank_row(copy, lane, ROW) !== old_row) begin
          $fatal(1, "reset skew: %s lane %0d holds %h in row %0d before its write, expected the old row %h",
                 copy_name(copy), lane, bank_row(copy, lane, ROW), ROW, old_row);
        end
      end
    end

    // Core reset of the minimum length across the write edge
    @(posedge clk);
    #(CLK_PERIOD - RESET_LEAD);
    rst_n = 1'b0;
    @(posedge clk);
    write_edge = $realtime;
    repeat (3) @(posedge clk);
    arrivals = "";
    for (int lane = 0; lane < 4; lane++) begin
      arrivals = {arrivals, $sformatf("%s lane %0d %0.3f ns (retimed %0.3f ns)", lane == 0 ? "" : ",",
                                      lane, pin_fall[lane] - write_edge, retimed_fall[lane] - write_edge)};
    end
    $display("reset skew: skewed reset arrival against the write edge at %0.3f ns:%s", write_edge, arrivals);

    // Row state of the lanes after the reset
    for (int copy = 0; copy < 2; copy++) begin
      new_lanes[copy] = "";
      old_lanes[copy] = "";
      for (int lane = 0; lane < 4; lane++) begin
        if (bank_row(copy, lane, ROW) === new_row) begin
          new_lanes[copy] = {new_lanes[copy], new_lanes[copy] == "" ? "" : ", ", $sformatf("%0d", lane)};
        end else if (bank_row(copy, lane, ROW) === old_row) begin
          old_lanes[copy] = {old_lanes[copy], old_lanes[copy] == "" ? "" : ", ", $sformatf("%0d", lane)};
        end else begin
          $fatal(1, "reset skew: %s lane %0d holds %h in row %0d after the reset, neither the old row %h nor the new %h",
                 copy_name(copy), lane, bank_row(copy, lane, ROW), ROW, old_row, new_row);
        end
      end
      $display("reset skew: %s copy after the reset, row %0d old (%h) in lanes [%s], new (%h) in lanes [%s]",
               copy_name(copy), ROW, old_row, old_lanes[copy], new_row, new_lanes[copy]);
    end
    if (old_lanes[0] != "" && new_lanes[0] != "") begin
      $fatal(1, "reset skew: the clean copy without skew holds row %0d split over its lanes", ROW);
    end
    if (old_lanes[1] == "" || new_lanes[1] == "") begin
      $fatal(1, "reset skew: the skewed reset left row %0d %s in every lane, so the split was not reached",
             ROW, old_lanes[1] == "" ? "new" : "old");
    end

    #(RESET_TIME - 4 * CLK_PERIOD);
    rst_n = 1'b1;
    watch_done = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Start-up as specified, or the filter at once
    if (enable_early) begin
      reg_write(REG_CTRL, 32'h0000_0007);
    end else begin
      reg_expect(REG_CTRL, 32'h0000_0006);
      wait_scrub();
      reg_write(REG_CTRL, 32'h0000_0007);
    end

    // Frames
    send_samples(64 * FRAMES);
    repeat (400) @(posedge clk);
    reg_read(REG_ALARM, clean_alarms);
    reg_read(REG_FRAME_COUNT, frames);
    comparing = 1'b0;

    // Verdict
    failures = 0;
    for (int shown = 0; shown < PORTS; shown++) begin
      earliest = -1;
      foreach (differences[port]) begin
        if (differences[port] > 0 && (earliest < 0 || first_time[port] < first_time[earliest])) begin
          earliest = port;
        end
      end
      if (earliest < 0) begin
        break;
      end
      $error("reset skew: %s differs first at %0.3f ns: clean %h, skewed %h (%0d samples differ)",
             port_name[earliest], first_time[earliest], first_clean[earliest], first_skewed[earliest],
             differences[earliest]);
      differences[earliest] = 0;
      failures++;
    end

    if (unknowns > 0) begin
      $error("reset skew: %0d unknown samples, the first %s", unknowns, first_unknown);
      failures++;
    end
    if (clean_alarms != 0) begin
      $error("reset skew: the clean copy raised alarms %08h", clean_alarms);
      failures++;
    end
    if ({skewed_alarm_mismatch, skewed_alarm_energy, skewed_alarm_ecc, skewed_alarm_lane} !== '0) begin
      $error("reset skew: the skewed copy ends with alarm_mismatch %b, alarm_energy %b, alarm_ecc %b, alarm_lane %b",
             skewed_alarm_mismatch, skewed_alarm_energy, skewed_alarm_ecc, skewed_alarm_lane);
      failures++;
    end
    if (words == 0 || frames == 0) begin
      $error("reset skew: the clean copy sent no output frame, so fft_data went unchecked");
      failures++;
    end

    for (int copy = 0; copy < 2; copy++) begin
      if (!done_seen[copy]) begin
        $error("reset skew: SCRUB_DONE of the %s copy did not rise after the reset", copy_name(copy));
        failures++;
        continue;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (row_at_done[copy][lane] !== new_row) begin
          $error("reset skew: %s lane %0d held %h in row %0d when SCRUB_DONE rose, expected the new row %h",
                 copy_name(copy), lane, row_at_done[copy][lane], ROW, new_row);
          failures++;
        end
      end
    end
    if (check_banks("at the end") > 0) begin
      failures++;
    end

    if (failures > 0) begin
      $fatal(1, "reset skew: %0d checks failed over %0d clk and %0d ring_clk cycles",
             failures, clk_cycles, ring_cycles);
    end
    $display("reset skew: %0d output words, %0d frames, %0d ring_clk cycles", words, frames, ring_cycles);
    $display("reset skew: row split over lanes %s (old) and %s (new), rewritten before SCRUB_DONE, outputs equal over %0d clk cycles",
             old_lanes[1], new_lanes[1], clk_cycles);
    $finish;
  end

endmodule
