// ---------------------------------------------------------------------------
// scan_exit_tb.sv    Scan exit and core reset against a normal reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_exit_tb;

  import pfb_pkg::*;

  localparam real CLK_PERIOD   = 8.695;
  localparam real RING_PERIOD  = 50.0;
  localparam real SHIFT_PERIOD = 50.0;
  localparam real RESET_TIME   = 4 * RING_PERIOD;
  localparam real DRIVE_SKEW   = 1.0;

  localparam int SHIFT_CYCLES = 1600;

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
  localparam int RING_WORDS     = 8;
  localparam int FRAMES         = 9;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  // Shift runs both clock pins in phase from one shift clock, as the shift
  // constraints do. The functional ring clock is offset from the core clock.

  logic core_clock = 1'b0;
  logic ring_clock = 1'b0;
  logic shift_clock = 1'b0;
  logic shifting = 1'b0;
  wire  clk;
  wire  ring_clk;

  always #(CLK_PERIOD / 2) core_clock = !core_clock;

  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2) ring_clock = !ring_clock;
  end

  assign clk = shifting ? shift_clock : core_clock;
  assign ring_clk = shifting ? shift_clock : ring_clock;

  // -------------------------------------------------------------------------
  // Netlists under test
  // -------------------------------------------------------------------------
  // Both copies share every functional input. Only scanned sees scan mode.

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        fft_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;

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

  wire         scanned_fft_valid;
  wire         scanned_fft_first;
  wire  [31:0] scanned_fft_data;
  wire         scanned_alarm_mismatch;
  wire         scanned_alarm_energy;
  wire         scanned_alarm_ecc;
  wire  [3:0]  scanned_alarm_lane;
  wire         scanned_ring_out_valid;
  wire  [7:0]  scanned_ring_out_data;
  wire  [19:0] scanned_scan_out;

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

  pfb_top scanned (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scanned_scan_out),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .fft_ready      (fft_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .fft_valid      (scanned_fft_valid),
    .fft_first      (scanned_fft_first),
    .fft_data       (scanned_fft_data),
    .alarm_mismatch (scanned_alarm_mismatch),
    .alarm_energy   (scanned_alarm_energy),
    .alarm_ecc      (scanned_alarm_ecc),
    .alarm_lane     (scanned_alarm_lane),
    .ring_out_valid (scanned_ring_out_valid),
    .ring_out_data  (scanned_ring_out_data)
  );

  // -------------------------------------------------------------------------
  // Lane resets
  // -------------------------------------------------------------------------
  // The reset pin of every lane, and the lane's retimed reset behind it

  wire [3:0] clean_lane_pin = {clean.u_lane3.rst_n, clean.u_lane2.rst_n,
                               clean.u_lane1.rst_n, clean.u_lane0.rst_n};
  wire [3:0] scanned_lane_pin = {scanned.u_lane3.rst_n, scanned.u_lane2.rst_n,
                                 scanned.u_lane1.rst_n, scanned.u_lane0.rst_n};
  wire [3:0] clean_lane_retimed = {clean.u_lane3.\u_reset.retimed , clean.u_lane2.\u_reset.retimed ,
                                   clean.u_lane1.\u_reset.retimed , clean.u_lane0.\u_reset.retimed };
  wire [3:0] scanned_lane_retimed = {scanned.u_lane3.\u_reset.retimed , scanned.u_lane2.\u_reset.retimed ,
                                     scanned.u_lane1.\u_reset.retimed , scanned.u_lane0.\u_reset.retimed };

  wire [15:0] lane_resets = {scanned_lane_retimed, scanned_lane_pin, clean_lane_retimed, clean_lane_pin};

  bit in_exit_reset = 1'b0;
  bit comparing = 1'b0;
  int reset_samples = 0;
  int clk_cycles = 0;
  int ring_cycles = 0;
  logic [15:0] held_in_reset = '1;
  int released [16];

  initial begin
    foreach (released[index]) begin
      released[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (in_exit_reset) begin
      reset_samples++;
      held_in_reset &= ~lane_resets;
    end
  end

  function automatic string lane_reset_name(int index);
    return $sformatf("%s lane %0d %s", index < 8 ? "clean" : "scanned", index % 4,
                     (index % 8) < 4 ? "reset pin" : "retimed reset");
  endfunction

  // -------------------------------------------------------------------------
  // Output comparison
  // -------------------------------------------------------------------------
  // Outputs are compared half a cycle after every rising edge of their clock.
  // scan_out is left out, because with scan mode low it shows the last flop
  // of each chain, and some of those hold data without a reset.

  localparam int PORTS = 9;

  string port_name [PORTS] = '{"fft_valid", "fft_first", "fft_data", "alarm_mismatch", "alarm_energy",
                               "alarm_ecc", "alarm_lane", "ring_out_valid", "ring_out_data"};

  int          differences [PORTS];
  real         first_time [PORTS];
  logic [31:0] first_clean [PORTS];
  logic [31:0] first_scanned [PORTS];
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
        first_scanned[port] = value;
      end
      differences[port]++;
    end
    if ($isunknown({reference, value})) begin
      if (unknowns == 0) begin
        first_unknown = $sformatf("%s unknown at %0.3f ns: clean %h, scanned %h",
                                  port_name[port], $realtime, reference, value);
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (comparing) begin
      clk_cycles++;
      compare(0, 32'(clean_fft_valid), 32'(scanned_fft_valid));
      compare(1, 32'(clean_fft_first), 32'(scanned_fft_first));
      compare(2, clean_fft_data, scanned_fft_data);
      compare(3, 32'(clean_alarm_mismatch), 32'(scanned_alarm_mismatch));
      compare(4, 32'(clean_alarm_energy), 32'(scanned_alarm_energy));
      compare(5, 32'(clean_alarm_ecc), 32'(scanned_alarm_ecc));
      compare(6, 32'(clean_alarm_lane), 32'(scanned_alarm_lane));
      if (clean_fft_valid === 1'b1 && fft_ready) begin
        words++;
      end
      foreach (released[index]) begin
        if (released[index] < 0 && lane_resets[index] === 1'b1) begin
          released[index] = clk_cycles;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (comparing) begin
      ring_cycles++;
      compare(7, 32'(clean_ring_out_valid), 32'(scanned_ring_out_valid));
      compare(8, 32'(clean_ring_out_data), 32'(scanned_ring_out_data));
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
        $fatal(1, "scan exit: clean copy did not answer the access of register %02h", address);
      end
      @(posedge ring_clk);
    end
    if (response[0] !== {1'b1, write, 2'd0, 4'd0} || response[1] !== address) begin
      $fatal(1, "scan exit: clean copy answered %02h %02h to register %02h",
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
      $fatal(1, "scan exit: clean copy reads %08h from register %02h, expected %08h",
             data, address, expected);
    end
  endtask

  // -------------------------------------------------------------------------
  // Golden store
  // -------------------------------------------------------------------------
  // Words go straight into both macros at power-up and again during the exit
  // reset, since a ring load of all 512 words would take most of the run.
  // The first load keeps the copy without scan free of unknown scrub data
  // also when the exit reset is left out. The second is needed because shift
  // writes the macro at random, its enables being scan flops.

  function automatic logic [15:0] coefficient(int address);
    return 16'((address * 73 + 11) % 2048);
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

  task automatic load_golden();
    for (int address = 0; address < 512; address++) begin
      clean.\u_golden.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[address] = {10'd0, golden_code(coefficient(address))};
      scanned.\u_golden.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[address] = {10'd0, golden_code(coefficient(address))};
    end
  endtask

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
  // Scan entry, shift and exit
  // -------------------------------------------------------------------------
  // The clock pins change source only while every clock is low.

  task automatic select_clocks(bit shift);
    @(negedge ring_clock);
    @(negedge core_clock);
    #(0.5);
    shifting = shift;
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic shift_random(int seed);
    logic [31:0] state;

    state = 32'(seed) ^ 32'h9E37_79B9;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      state = next_random(state);
      scan_in = state[19:0];
      #(SHIFT_PERIOD / 2) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
    end
    scan_in = '0;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int seed;
    bit skip_exit_reset;
    bit core_reset_only;
    logic [31:0] value;
    logic [31:0] passes;
    logic [31:0] alarms;
    logic [31:0] frames;
    int failures;
    int earliest;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    skip_exit_reset = $test$plusargs("skip_exit_reset");
    core_reset_only = $test$plusargs("core_reset_only");
    $display("scan exit: seed %0d, %0d shift cycles%s", seed, SHIFT_CYCLES,
             skip_exit_reset ? ", exit reset left out" :
             core_reset_only ? ", core reset alone at exit" : ", core and ring reset at exit");

    // Power-on reset of both copies
    load_golden();
    #(RESET_TIME + 10.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Random state into every scan flop of one copy
    select_clocks(1'b1);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    shift_random(seed);

    // Scan exit, then a core reset and a ring reset of the minimum length.
    // +core_reset_only leaves the ring reset out, which leaves the ring
    // controller in its shifted state.
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 2);
    scan_mode = 1'b0;
    $display("scan exit: left scan with lane retimed resets %b, core reset synchronizer %b%b, ring reset synchronizer %b%b, ring access state %b, request %b, sending %b",
             scanned_lane_retimed, scanned.\u_core_reset.first , scanned.\u_core_reset.second ,
             scanned.\u_ring_reset.first , scanned.\u_ring_reset.second ,
             {scanned.\u_ring.access_state[2] , scanned.\u_ring.access_state[1] , scanned.\u_ring.access_state[0] },
             scanned.\u_ring.request , scanned.\u_ring.sending );
    select_clocks(1'b0);
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    #(DRIVE_SKEW);
    if (!skip_exit_reset) begin
      rst_n = 1'b0;
      ring_rst_n = core_reset_only;
      in_exit_reset = 1'b1;
    end
    #(RESET_TIME / 2);
    load_golden();
    #(RESET_TIME / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_exit_reset = 1'b0;
    comparing = 1'b1;
    repeat (4) @(posedge ring_clk);

    // Register reads
    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_CTRL, 32'h0000_0006);
    reg_expect(REG_ALARM, 32'd0);
    reg_read(REG_STATUS, value);

    // A few golden words again over the ring, then two scrub passes after
    // the last of them
    reg_write(REG_GOLD_ADDR, 32'd0);
    for (int address = 0; address < RING_WORDS; address++) begin
      reg_write(REG_GOLD_DATA, 32'(coefficient(address)));
    end
    reg_read(REG_SCRUB_COUNT, passes);
    value = passes;
    for (int poll = 0; ((value - passes) & 32'hFFFF) < 2; poll++) begin
      if (poll == SCRUB_POLLS) begin
        $fatal(1, "scan exit: SCRUB_COUNT of the clean copy stopped at %0d", value);
      end
      repeat (200) @(posedge clk);
      reg_read(REG_SCRUB_COUNT, value);
    end
    reg_read(REG_STATUS, value);
    if (value[5] !== 1'b1) begin
      $fatal(1, "scan exit: STATUS of the clean copy reads %08h without SCRUB_DONE", value);
    end

    // Frames
    reg_write(REG_CTRL, 32'h0000_0007);
    send_samples(64 * FRAMES);
    repeat (400) @(posedge clk);
    reg_read(REG_ALARM, alarms);
    reg_read(REG_FRAME_COUNT, frames);
    comparing = 1'b0;

    // Verdict
    failures = 0;
    if (words == 0 || frames == 0) begin
      $error("scan exit: the clean copy sent no output frame, so fft_data went unchecked");
      failures++;
    end
    if (alarms != 0) begin
      $error("scan exit: the clean copy raised alarms %08h", alarms);
      failures++;
    end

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
      $error("scan exit: %s differs first at %0.3f ns: clean %h, scanned %h (%0d samples differ)",
             port_name[earliest], first_time[earliest], first_clean[earliest], first_scanned[earliest],
             differences[earliest]);
      differences[earliest] = 0;
      failures++;
    end

    if (unknowns > 0) begin
      $error("scan exit: %0d unknown samples, the first %s", unknowns, first_unknown);
      failures++;
    end

    if (reset_samples == 0) begin
      $error("scan exit: no clk edge fell within the exit reset, so the lane resets went unchecked");
      failures++;
    end
    foreach (released[index]) begin
      if (held_in_reset[index] !== 1'b1) begin
        $error("scan exit: %s was released during the exit reset", lane_reset_name(index));
        failures++;
      end
      if (released[index] < 0) begin
        $error("scan exit: %s stayed asserted to the end of the run", lane_reset_name(index));
        failures++;
      end else if (released[index] != released[index % 8]) begin
        $error("scan exit: %s released at clk cycle %0d after the exit reset, clean lane at cycle %0d",
               lane_reset_name(index), released[index], released[index % 8]);
        failures++;
      end else if (released[index] != released[index - index % 4]) begin
        $error("scan exit: %s released at clk cycle %0d after the exit reset, lane 0 at cycle %0d",
               lane_reset_name(index), released[index], released[index - index % 4]);
        failures++;
      end
    end

    if (failures > 0) begin
      $fatal(1, "scan exit: %0d checks failed over %0d clk and %0d ring_clk cycles",
             failures, clk_cycles, ring_cycles);
    end
    $display("scan exit: lane resets released at clk cycle %0d (pin) and %0d (retimed) in both copies",
             released[0], released[4]);
    $display("scan exit: %0d output words, %0d frames", words, frames);
    $display("scan exit: outputs equal to a normal reset over %0d clk and %0d ring_clk cycles",
             clk_cycles, ring_cycles);
    $finish;
  end

endmodule
