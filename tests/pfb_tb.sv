// ---------------------------------------------------------------------------
// pfb_tb.sv    Self-checking testbench of pfb_top
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pfb_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h01;
  localparam logic [7:0] REG_COMMAND       = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_ALARM         = 8'h04;
  localparam logic [7:0] REG_LANE_FORCE    = 8'h05;
  localparam logic [7:0] REG_VOTE_LIMIT    = 8'h06;
  localparam logic [7:0] REG_CLEAN_FRAMES  = 8'h07;
  localparam logic [7:0] REG_FAULT_COUNT   = 8'h08;
  localparam logic [7:0] REG_MISMATCHES    = 8'h09;
  localparam logic [7:0] REG_DUP_COUNT     = 8'h0A;
  localparam logic [7:0] REG_FRAME_COUNT   = 8'h0B;
  localparam logic [7:0] REG_DROP_COUNT    = 8'h0C;
  localparam logic [7:0] REG_ECC_COUNT     = 8'h0D;
  localparam logic [7:0] REG_ENERGY_CTRL   = 8'h0E;
  localparam logic [7:0] REG_ENERGY_GAIN   = 8'h0F;
  localparam logic [7:0] REG_ENERGY_STATUS = 8'h10;
  localparam logic [7:0] REG_INJ_CTRL      = 8'h11;
  localparam logic [7:0] REG_INJ_MASK      = 8'h12;
  localparam logic [7:0] REG_ROW_CTRL      = 8'h13;
  localparam logic [7:0] REG_ROW_MASK_LO   = 8'h14;
  localparam logic [7:0] REG_ROW_MASK_HI   = 8'h15;
  localparam logic [7:0] REG_GOLD_ADDR     = 8'h16;
  localparam logic [7:0] REG_GOLD_DATA     = 8'h17;
  localparam logic [7:0] REG_GOLD_ERROR    = 8'h18;
  localparam logic [7:0] REG_SCRUB_COUNT   = 8'h19;
  localparam logic [7:0] REG_GOLD_FLIP     = 8'h1A;
  localparam int         REGISTER_COUNT    = 27;

  localparam logic [31:0] CTRL_ENABLE    = 32'h1;
  localparam logic [31:0] CTRL_SCRUB_EN  = 32'h2;
  localparam logic [31:0] CTRL_CHECK_EN  = 32'h4;
  localparam logic [31:0] CTRL_RUN       = 32'h7;

  localparam logic [31:0] COMMAND_UNFREEZE     = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_ALARMS = 32'h2;
  localparam logic [31:0] COMMAND_CLEAR_COUNTS = 32'h4;

  localparam int STATUS_FROZEN     = 4;
  localparam int STATUS_SCRUB_DONE = 5;
  localparam int STATUS_DROPPED    = 6;
  localparam int STATUS_OVERRUN    = 7;
  localparam int STATUS_GOLD_BAD   = 8;
  localparam int STATUS_RUNNING    = 9;

  // alarm bit order used by the bench: mismatch, energy, ecc, lane 0..3
  localparam int ALARM_MISMATCH = 0;
  localparam int ALARM_ENERGY   = 1;
  localparam int ALARM_ECC      = 2;
  localparam int ALARM_LANE     = 3;

  localparam int TARGET_BEFORE_CHECKSUM = 0;
  localparam int TARGET_AFTER_CHECKSUM  = 1;
  localparam int TARGET_ENERGY          = 2;

  localparam int BRANCHES       = 64;
  localparam int TAPS           = 8;
  localparam int FIRST_FRAME    = 7;
  localparam int STREAM_SIZE    = 16384;
  localparam int NOISE_SIZE     = 4096;
  localparam int RESET_CYCLES   = 4;
  localparam int RESET_SYNC     = 2;
  localparam int RESPONSE_LIMIT = 16;
  localparam int FORWARD_DELAY  = 2;
  localparam real DRIVE_SKEW    = 0.1;

  // scrub pass edges and register access timing
  localparam int SCRUB_FIRST_PASS  = 521;
  localparam int SCRUB_IDLE_PASS   = 512;
  localparam int SCRUB_WINDOW_PASS = 64;
  localparam int REQUEST_EDGES     = 2;
  localparam int ACCESS_EDGES      = 3;
  localparam int WINDOW_READ_DELAY = 201;
  localparam int ENABLE_DELAY      = 500;
  localparam int ROW_READ_DELAY    = 90;
  localparam int DUP_READ_DELAY    = 482;
  localparam int GO_IDLE_BOUND     = 32;
  localparam int GO_RUNNING_BOUND  = 272;
  localparam int READ_SPACING      = 112;

  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_NOISE  = 1;

  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_RANDOM = 2;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        fft_valid;
  logic        fft_first;
  logic [31:0] fft_data;
  logic        fft_ready = 1'b0;
  logic        alarm_mismatch;
  logic        alarm_energy;
  logic        alarm_ecc;
  logic [3:0]  alarm_lane;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  pfb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .fft_valid      (fft_valid),
    .fft_first      (fft_first),
    .fft_data       (fft_data),
    .fft_ready      (fft_ready),
    .alarm_mismatch (alarm_mismatch),
    .alarm_energy   (alarm_energy),
    .alarm_ecc      (alarm_ecc),
    .alarm_lane     (alarm_lane),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Bench state
  // =========================================================================

  string       test_name;
  string       case_name;
  int          case_starts;
  int          case_ends;
  bit          run_started;
  bit          run_finished;
  real         clk_period;
  real         ring_period;
  longint      clk_half_ps;
  longint      ring_half_ps;
  longint      ring_phase_ps;
  int unsigned seed;
  int unsigned random_state;
  int          error_count;
  int          errors_printed;
  bit          checks_armed;
  bit          ring_armed;
  longint      cycle;
  longint      ring_cycle;
  int          core_settle;
  int          ring_settle;

  // Loop bounds held in variables, so the simulator keeps the loops
  // rather than copying their bodies out.
  int          tap_count;
  int          lane_count;
  int          register_count;
  int          poll_count;

  // coefficients and input files
  logic [15:0] prototype_words [0:511];
  logic [23:0] noise_words [0:NOISE_SIZE-1];
  logic signed [15:0] coef [0:511];
  longint      energy_gain;

  // sample stream of the current enable
  logic signed [11:0] stream_i [0:STREAM_SIZE-1];
  logic signed [11:0] stream_q [0:STREAM_SIZE-1];
  int          epoch_samples;
  bit          epoch_open;
  bit          filter_enabled;
  bit          record_samples;
  int          sample_credit;
  int          gap_percent;
  int          sample_source;
  int          noise_offset;
  int          step_frame;
  int          noise_shift;
  bit          extreme_inputs;
  bit          overrun_request;
  int          overrun_sent;
  int          strobes_requested;
  longint      frame_sample_cycle [0:255];
  int          hold_sample;
  longint      hold_until;

  // output checking
  int          ready_mode;
  int          ready_percent;
  int          next_frame;
  int          current_frame;
  int          word_index;
  int          frames_started;
  int          frames_received;
  int          frames_skipped;
  int          frames_since_reset;
  longint      frame_start_cycle [0:511];
  bit          allow_drops;
  bit          previous_stalled;
  logic [31:0] previous_data;
  logic        previous_first;
  logic [31:0] held_data;
  logic        held_first;
  longint      core_reset_end;

  // injected corruption that the checker accepts on one branch
  bit          corrupt_allowed;
  int          corrupt_branch;
  logic [31:0] corrupt_mask;
  int          corrupt_words;
  int          corrupt_frames;
  longint      corrupt_frame_cycle [0:15];
  int          corrupt_last_frame;
  longint      injection_cycle;

  // alarms
  logic [6:0]  alarm_allowed;
  logic [6:0]  alarm_reported;
  logic [6:0]  alarm_seen;
  longint      alarm_rise_cycle [0:6];
  logic [6:0]  alarm_previous;
  bit          alarm_clearing;

  // ring monitor and master
  logic [7:0]  packet_bytes [0:7];
  int          in_position;
  bit          in_forward;
  longint      last_in_edge;
  longint      forward_edges [$];
  logic [7:0]  forward_values [$];
  bit          response_expected;
  int          assembly_length;
  logic [7:0]  assembly_bytes [0:7];
  longint      assembly_latency;
  int          response_count;
  int          response_length;
  logic [7:0]  response_bytes [0:7];
  longint      response_latency;
  int          response_worst;
  int          unexpected_reported;

  // =========================================================================
  // Messages
  // =========================================================================

  function automatic void fail(input string message);
    error_count++;
    errors_printed++;
    if (errors_printed <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (errors_printed == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void phase(input string name);
    $display("PHASE %0.3f ns: %s", $realtime, name);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  // Own generator, so a run repeats from its seed whatever the simulator.
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // =========================================================================
  // Reference model
  // =========================================================================

  function automatic logic [15:0] round_saturate(input longint accumulator);
    longint rounded;
    rounded = (accumulator + 64'sd8192) >>> 14;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  function automatic longint branch_accumulator(input int frame, input int branch, input bit quadrature);
    longint accumulator;
    int index;
    accumulator = 0;
    for (int k = 0; k < tap_count; k++) begin
      index = BRANCHES * (frame - k) + branch;
      if (quadrature)
        accumulator += longint'(coef[TAPS * branch + k]) * longint'(stream_q[index]);
      else
        accumulator += longint'(coef[TAPS * branch + k]) * longint'(stream_i[index]);
    end
    return accumulator;
  endfunction

  function automatic logic [31:0] expected_word(input int frame, input int branch);
    return {round_saturate(branch_accumulator(frame, branch, 1'b0)),
            round_saturate(branch_accumulator(frame, branch, 1'b1))};
  endfunction

  function automatic longint word_energy(input logic [31:0] word);
    longint value_i;
    longint value_q;
    value_i = longint'($signed(word[31:16]));
    value_q = longint'($signed(word[15:0]));
    return value_i * value_i + value_q * value_q;
  endfunction

  function automatic longint sample_energy(input int index);
    longint value_i;
    longint value_q;
    value_i = longint'(stream_i[index]);
    value_q = longint'(stream_q[index]);
    return value_i * value_i + value_q * value_q;
  endfunction

  // =========================================================================
  // Sample source
  // =========================================================================

  function automatic logic [23:0] sample_value(input int index);
    logic signed [11:0] value_i;
    logic signed [11:0] value_q;
    int frame;
    int branch;
    frame = index / BRANCHES;
    branch = index % BRANCHES;

    if (sample_source == SOURCE_NOISE) begin
      {value_i, value_q} = noise_words[(noise_offset + index) % NOISE_SIZE];
      value_i = value_i >>> noise_shift;
      value_q = value_q >>> noise_shift;
      if (frame < step_frame) begin
        value_i = value_i >>> 1;
        value_q = value_q >>> 1;
      end
    end else begin
      {value_i, value_q} = random_word() & 32'hFFFFFF;
    end

    // Full-scale inputs meet the extreme coefficients of the rollover run.
    // Frame 5 of every eight breaks the run of -2048 on branch 5, so
    // saturated and unsaturated outputs alternate.
    if (extreme_inputs) begin
      if (branch == 5 && frame % 8 != 5) begin
        value_i = -12'sd2048;
        value_q = -12'sd2048;
      end
      if (branch == 6) begin
        value_i = 12'sd2047;
        value_q = -12'sd2048;
      end
      if (branch == 62) begin
        value_i = -12'sd2048;
        value_q = 12'sd2047;
      end
    end
    return {value_i, value_q};
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  task automatic run_clocks();
    fork
      forever begin
        #(clk_half_ps / 1000.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ps / 1000.0);
        forever begin
          #(ring_half_ps / 1000.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  // =========================================================================
  // Sample driver
  // =========================================================================

  always @(posedge clk) begin
    logic [23:0] value;
    if (strobes_requested > 0) begin
      value = random_word() & 32'hFFFFFF;
      smp_i <= value[23:12];
      smp_q <= value[11:0];
      smp_valid <= 1'b1;
      strobes_requested--;
    end else if (overrun_request && smp_valid) begin
      // second strobe in consecutive cycles, which the block must drop
      value = random_word() & 32'hFFFFFF;
      smp_i <= value[23:12];
      smp_q <= value[11:0];
      smp_valid <= 1'b1;
      overrun_request = 1'b0;
      overrun_sent++;
    end else if (sample_credit > 0 && !smp_valid && !sample_held() && random_below(100) >= gap_percent) begin
      if (record_samples) begin
        if (epoch_samples >= STREAM_SIZE) begin
          fail("sample stream longer than the bench holds");
          sample_credit = 0;
        end else begin
          if (epoch_samples == hold_sample)
            hold_sample = -1;
          value = sample_value(epoch_samples);
          if (epoch_samples % BRANCHES == 0 && epoch_samples / BRANCHES <= 255)
            frame_sample_cycle[epoch_samples / BRANCHES] = cycle;
          stream_i[epoch_samples] = value[23:12];
          stream_q[epoch_samples] = value[11:0];
          epoch_samples++;
        end
      end else begin
        value = random_word() & 32'hFFFFFF;
      end
      smp_i <= value[23:12];
      smp_q <= value[11:0];
      smp_valid <= 1'b1;
      sample_credit--;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // The first sample of a frame can wait for a chosen cycle, so that the
  // frame starts there.
  function automatic bit sample_held();
    return record_samples && epoch_samples == hold_sample && cycle < hold_until;
  endfunction

  // =========================================================================
  // FFT ready driver
  // =========================================================================

  always @(posedge clk) begin
    case (ready_mode)
      READY_ON:     fft_ready <= 1'b1;
      READY_OFF:    fft_ready <= 1'b0;
      default:      fft_ready <= (random_below(100) < ready_percent);
    endcase
  end

  // =========================================================================
  // Output checker
  // =========================================================================

  function automatic void begin_frame(input logic [31:0] data);
    int frame;
    int complete;
    if (word_index != 0)
      fail($sformatf("frame %0d cut short after %0d words", current_frame, word_index));
    word_index = 0;
    complete = epoch_samples / BRANCHES;
    frame = next_frame;
    if (!epoch_open) begin
      fail("fft_first with no frame pending");
      current_frame = -1;
      return;
    end
    if (allow_drops) begin
      while (frame < complete && expected_word(frame, 0) !== data)
        frame++;
      if (frame >= complete) begin
        fail($sformatf("frame after %0d matches no complete frame", next_frame - 1));
        current_frame = -1;
        return;
      end
      frames_skipped += frame - next_frame;
    end else if (frame >= complete) begin
      fail($sformatf("output frame %0d sent before its input frame was complete (%0d samples)",
                     frame, epoch_samples));
      current_frame = -1;
      return;
    end
    current_frame = frame;
    if (frames_started <= 511)
      frame_start_cycle[frames_started] = cycle;
    frames_started++;
  endfunction

  function automatic void check_word(input logic [31:0] data);
    logic [31:0] expected;
    expected = expected_word(current_frame, word_index);
    if (data === expected)
      return;
    if (corrupt_allowed && word_index == corrupt_branch && data === (expected ^ corrupt_mask)) begin
      corrupt_words++;
      if (corrupt_last_frame != current_frame) begin
        if (corrupt_frames < 16)
          corrupt_frame_cycle[corrupt_frames] = cycle;
        corrupt_frames++;
        corrupt_last_frame = current_frame;
      end
      return;
    end
    fail($sformatf("frame %0d branch %0d: fft_data %08h, expected %08h",
                   current_frame, word_index, data, expected));
  endfunction

  always @(posedge clk) begin
    logic [6:0] alarms;
    cycle++;
    alarms = {alarm_lane, alarm_ecc, alarm_energy, alarm_mismatch};

    // The core stays in reset up to the second edge after rst_n rises.
    if (checks_armed && (!rst_n || core_settle < RESET_SYNC)) begin
      if (fft_valid !== 1'b0)
        fail("fft_valid not low while the core is in reset");
      if (alarms !== 7'd0)
        fail($sformatf("alarms %b while the core is in reset", alarms));
      if (fft_first !== 1'b0 || fft_data !== 32'd0)
        fail($sformatf("fft_first %b, fft_data %08h while the core is in reset", fft_first, fft_data));
      previous_stalled = 1'b0;
      word_index = 0;
      held_first = 1'b0;
      held_data = '0;
    end else if (checks_armed) begin
      if ($isunknown(fft_valid) || $isunknown(alarms))
        fail("unknown value on fft_valid or an alarm output");

      // valid/ready handshake holds its word
      if (previous_stalled && (fft_valid !== 1'b1 || fft_data !== previous_data || fft_first !== previous_first))
        fail("fft_valid dropped or word changed before it was transferred");

      // between words the link keeps the last word transferred
      if (fft_valid === 1'b0 && (fft_first !== held_first || fft_data !== held_data))
        fail($sformatf("fft_first %b, fft_data %08h with fft_valid low, last word transferred %b, %08h",
                       fft_first, fft_data, held_first, held_data));
      if (fft_valid === 1'b1 && !frame_pending())
        fail("fft_valid high with no complete frame waiting");

      if (fft_valid === 1'b1 && fft_ready === 1'b1) begin
        if (fft_first === 1'b1)
          begin_frame(fft_data);
        else if (word_index == 0) begin
          fail("output word without fft_first at the start of a frame");
          current_frame = -1;
        end
        if (word_index > 0 || fft_first === 1'b1) begin
          if (current_frame >= 0)
            check_word(fft_data);
          word_index++;
          if (word_index == BRANCHES) begin
            if (current_frame >= 0) begin
              frames_received++;
              frames_since_reset++;
              next_frame = current_frame + 1;
            end
            word_index = 0;
          end
        end
      end
      previous_stalled = (fft_valid === 1'b1 && fft_ready !== 1'b1);
      previous_data = fft_data;
      previous_first = fft_first;
      if (fft_valid === 1'b1 && fft_ready === 1'b1) begin
        held_first = fft_first;
        held_data = fft_data;
      end

      // alarms hold until CLEAR_ALARMS
      for (int a = 0; a < 7; a++) begin
        if (alarm_previous[a] === 1'b1 && alarms[a] !== 1'b1 && !alarm_clearing)
          fail($sformatf("%s fell without CLEAR_ALARMS", alarm_name(a)));
      end

      // alarm rises outside the allowed set
      for (int a = 0; a < 7; a++) begin
        if (alarms[a] === 1'b1 && alarm_previous[a] !== 1'b1) begin
          if (!alarm_seen[a]) begin
            alarm_seen[a] = 1'b1;
            alarm_rise_cycle[a] = cycle;
          end
          if (!alarm_allowed[a] && !alarm_reported[a]) begin
            alarm_reported[a] = 1'b1;
            fail($sformatf("alarm %s rose unexpectedly", alarm_name(a)));
          end
        end
      end
    end
    alarm_previous = alarms;
    core_settle = rst_n ? core_settle + 1 : 0;
  end

  function automatic string alarm_name(input int index);
    case (index)
      ALARM_MISMATCH: return "alarm_mismatch";
      ALARM_ENERGY:   return "alarm_energy";
      ALARM_ECC:      return "alarm_ecc";
      default:        return $sformatf("alarm_lane[%0d]", index - ALARM_LANE);
    endcase
  endfunction

  function automatic logic [6:0] alarm_ports();
    return {alarm_lane, alarm_ecc, alarm_energy, alarm_mismatch};
  endfunction

  function automatic bit frame_pending();
    return epoch_open && (word_index != 0 || frames_received + frames_skipped < frames_due());
  endfunction

  // =========================================================================
  // Ring monitor
  // =========================================================================

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n || ring_settle < RESET_SYNC) begin
      if (ring_armed && ring_out_valid !== 1'b0)
        fail("ring_out_valid not low while the ring is in reset");
      in_position = 0;
      assembly_length = 0;
      forward_edges.delete();
      forward_values.delete();
    end else if (ring_armed) begin

      // input side: work out which bytes must be forwarded
      if (ring_in_valid) begin
        if (in_position == 0)
          in_forward = ring_in_data[7] || ring_in_data[5:0] != 6'd0;
        if (in_forward) begin
          forward_edges.push_back(ring_cycle + FORWARD_DELAY);
          if (in_position == 0 && !ring_in_data[7])
            forward_values.push_back(ring_in_data - 8'd1);
          else
            forward_values.push_back(ring_in_data);
        end
        in_position++;
        last_in_edge = ring_cycle;
      end else begin
        in_position = 0;
      end

      // output side: forwarded bytes, then own responses
      if (forward_edges.size() > 0 && forward_edges[0] <= ring_cycle) begin
        if (forward_edges[0] < ring_cycle || ring_out_valid !== 1'b1 || ring_out_data !== forward_values[0])
          fail($sformatf("forwarded byte %02h not on ring_out %0d cycles after it arrived",
                         forward_values[0], FORWARD_DELAY));
        void'(forward_edges.pop_front());
        void'(forward_values.pop_front());
      end else if (ring_out_valid === 1'b1) begin
        if (!response_expected && unexpected_reported < 4) begin
          unexpected_reported++;
          fail($sformatf("unexpected byte %02h on ring_out", ring_out_data));
        end
        if (assembly_length == 0)
          assembly_latency = ring_cycle - last_in_edge;
        if (assembly_length < 8)
          assembly_bytes[assembly_length] = ring_out_data;
        assembly_length++;
      end else begin
        if (ring_out_valid !== 1'b0)
          fail("unknown value on ring_out_valid");
        if (assembly_length > 0) begin
          response_length = assembly_length;
          for (int i = 0; i < 8; i++)
            response_bytes[i] = assembly_bytes[i];
          response_latency = assembly_latency;
          response_count++;
          assembly_length = 0;
        end
      end
    end
    ring_settle = ring_rst_n ? ring_settle + 1 : 0;
  end

  // =========================================================================
  // Ring master
  // =========================================================================

  // Tasks drive ports a moment after the edge, since a nonblocking
  // assignment from an initial process is not deferred by every simulator.
  task automatic ring_edge();
    @(posedge ring_clk);
    #(DRIVE_SKEW);
  endtask

  // Drives packet_bytes on consecutive cycles. With aligned set the caller
  // stands just after a ring_clk edge and the first byte goes out at once.
  task automatic ring_send(input int length, input bit aligned);
    for (int i = 0; i < length; i++) begin
      if (i > 0 || !aligned)
        ring_edge();
      ring_in_valid = 1'b1;
      ring_in_data = packet_bytes[i];
    end
    ring_edge();
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Steps to just after each edge, where the monitor has counted a
  // response that ended at that edge, whatever the simulator's order.
  task automatic ring_await(input int seen, input int limit, output bit arrived);
    int waited;
    waited = 0;
    while (response_count == seen && waited < limit) begin
      ring_edge();
      waited++;
    end
    arrived = (response_count != seen);
  endtask

  function automatic void build_request(input bit write, input logic [7:0] address, input logic [31:0] data,
                                       input logic [5:0] hop);
    packet_bytes[0] = {1'b0, write, hop};
    packet_bytes[1] = address;
    packet_bytes[2] = data[7:0];
    packet_bytes[3] = data[15:8];
    packet_bytes[4] = data[23:16];
    packet_bytes[5] = data[31:24];
  endfunction

  // Checks the response shape and returns its status and data.
  function automatic void take_response(input bit write, input logic [7:0] address, input bit arrived,
                                       output logic [31:0] data, output logic [1:0] status);
    data = '0;
    status = 2'd3;
    if (!arrived) begin
      fail($sformatf("no response to %s of register %02h", write ? "write" : "read", address));
      return;
    end
    status = response_bytes[0][5:4];
    if (response_bytes[0][7] !== 1'b1 || response_bytes[0][6] !== write || response_bytes[0][3:0] !== 4'd0)
      fail($sformatf("bad response header %02h to %s of %02h", response_bytes[0], write ? "write" : "read", address));
    if (response_bytes[1] !== address)
      fail($sformatf("response names register %02h, request was %02h", response_bytes[1], address));
    if (response_length != (write ? 2 : 6))
      fail($sformatf("response to %s of %02h is %0d bytes", write ? "write" : "read", address, response_length));
    if (response_latency > RESPONSE_LIMIT)
      fail($sformatf("response to register %02h left %0d ring cycles after the request", address, response_latency));
    if (response_latency > response_worst)
      response_worst = int'(response_latency);
    if (!write) begin
      data = {response_bytes[5], response_bytes[4], response_bytes[3], response_bytes[2]};
      if (status != 2'd0 && data !== 32'd0)
        fail($sformatf("error response for %02h carries data %08h", address, data));
    end
  endfunction

  // One process runs every register access and its checks, so the
  // packet code exists once however many places ask for an access.
  bit          access_pending;
  bit          access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  bit          access_aligned;
  bit          access_check;
  logic [31:0] access_mask;
  logic [31:0] access_value;
  string       access_what;
  logic [31:0] access_result;
  logic [1:0]  access_status;

  // Both resets fall at time zero, so that the asynchronous resets act
  // before the first clock edge whatever state the design starts in. Test
  // mode is held through the first two clk edges, so that the reset reaches
  // the lanes straight from the pin. A simulator leaves a flop whose
  // asynchronous reset is low from the start, such as a lane's reset
  // retiming flop behind the core reset synchronizer, at its random start
  // value until its first clock edge.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b1;
    repeat (2) @(posedge clk);
    scan_mode = 1'b0;
  end

  initial begin
    int seen;
    bit arrived;
    access_pending = 1'b0;
    forever begin
      wait (access_pending);
      seen = response_count;
      build_request(access_write, access_address, access_data, 6'd0);
      response_expected = 1'b1;
      ring_send(access_write ? 6 : 2, access_aligned);
      ring_await(seen, RESPONSE_LIMIT + 12, arrived);
      response_expected = 1'b0;
      take_response(access_write, access_address, arrived, access_result, access_status);
      if (access_check && access_status != 2'd0)
        fail($sformatf("%s of register %02h returned status %0d", access_write ? "write" : "read",
                       access_address, access_status));
      if (access_check && (access_result & access_mask) !== (access_value & access_mask))
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", access_what,
                       access_address, access_result, access_value, access_mask));
      access_pending = 1'b0;
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                        input bit aligned, input bit checked, input logic [31:0] mask, input logic [31:0] value,
                        input string what, output logic [31:0] read_data, output logic [1:0] status);
    access_write = write;
    access_address = address;
    access_data = write_data;
    access_aligned = aligned;
    access_check = checked;
    access_mask = mask;
    access_value = value;
    access_what = what;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_result;
    status = access_status;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                             input bit aligned, output logic [31:0] read_data, output logic [1:0] status);
    access(write, address, write_data, aligned, 1'b0, 32'd0, 32'd0, "", read_data, status);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] status;
    access(1'b0, address, 32'd0, 1'b0, 1'b1, 32'd0, 32'd0, "", data, status);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] ignored;
    access(1'b1, address, data, 1'b0, 1'b1, 32'd0, 32'd0, "", ignored, status);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [1:0] status;
    logic [31:0] data;
    access(1'b0, address, 32'd0, 1'b0, 1'b1, mask, value, what, data, status);
  endtask

  function automatic int lane_faults(input logic [31:0] fault_count, input int lane);
    return int'((fault_count >> (8 * lane)) & 32'hFF);
  endfunction

  // =========================================================================
  // Waits
  // =========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_started(input int count, input int limit_frames, input string what);
    longint deadline;
    deadline = cycle + 128 * limit_frames + 400;
    while (frames_started < count && cycle < deadline)
      @(posedge clk);
    if (frames_started < count)
      fail($sformatf("%s: only %0d output frames started, waited for %0d", what, frames_started, count));
  endtask

  task automatic wait_samples_sent();
    longint deadline;
    deadline = cycle + 4 * sample_credit + 2000;
    while (sample_credit > 0 && cycle < deadline)
      @(posedge clk);
    if (sample_credit > 0)
      fail("sample driver stalled");
    wait_cycles(2);
  endtask

  function automatic int frames_due();
    int complete;
    complete = epoch_samples / BRANCHES;
    return complete > FIRST_FRAME ? complete - FIRST_FRAME : 0;
  endfunction

  // Waits until every complete frame of the enable has left and the link is quiet.
  task automatic drain(input string what);
    longint deadline;
    deadline = cycle + 2000;
    while ((frames_received + frames_skipped < frames_due() || word_index != 0) && cycle < deadline)
      @(posedge clk);
    if (frames_received + frames_skipped < frames_due())
      fail($sformatf("%s: %0d of %0d frames left the block", what, frames_received + frames_skipped, frames_due()));
    wait_cycles(300);
    if (frames_received + frames_skipped > frames_due())
      fail($sformatf("%s: more frames left than were complete", what));
  endtask

  // Waits for an alarm output and returns 0 on a time-out.
  task automatic wait_alarm(input int index, input int limit_cycles, output bit seen);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (!alarm_seen[index] && cycle < deadline)
      @(posedge clk);
    seen = alarm_seen[index];
  endtask

  task automatic wait_status_bit(input int index, input logic value, input int limit_frames,
                                 output bit reached, output int frames_taken);
    logic [31:0] status;
    int start;
    start = frames_started;
    reached = 1'b0;
    for (int poll = 0; poll < 4 * limit_frames + 4; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[index] === value) begin
        reached = 1'b1;
        break;
      end
      if (frames_started - start > limit_frames)
        break;
    end
    frames_taken = frames_started - start;
  endtask

  // =========================================================================
  // Streams and enables
  // =========================================================================

  task automatic begin_epoch();
    epoch_samples = 0;
    next_frame = FIRST_FRAME;
    current_frame = -1;
    word_index = 0;
    frames_started = 0;
    frames_received = 0;
    frames_skipped = 0;
    corrupt_frames = 0;
    corrupt_words = 0;
    corrupt_last_frame = -1;
    hold_sample = -1;
    epoch_open = 1'b1;
    record_samples = 1'b1;
  endtask

  task automatic close_epoch();
    epoch_open = 1'b0;
    record_samples = 1'b0;
    word_index = 0;
    current_frame = -1;
  endtask

  task automatic stop_samples();
    sample_credit = 0;
    wait_cycles(3);
  endtask

  // Samples are held back around the write, so the first one after the
  // response is sample 0 of the new stream. A new stream needs a rising
  // ENABLE, so a running filter is disabled first.
  task automatic enable_filter(input logic [31:0] control);
    stop_samples();
    if (filter_enabled)
      reg_write(REG_CTRL, control & ~CTRL_ENABLE);
    reg_write(REG_CTRL, control | CTRL_ENABLE);
    filter_enabled = 1'b1;
    begin_epoch();
  endtask

  task automatic disable_filter(input logic [31:0] control);
    reg_write(REG_CTRL, control & ~CTRL_ENABLE);
    filter_enabled = 1'b0;
    record_samples = 1'b0;
  endtask

  task automatic send_frames(input int frames);
    sample_credit = BRANCHES * frames;
    wait_samples_sent();
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // Asserts the chosen resets just after a ring_clk edge and releases them
  // RESET_CYCLES edges later, the specification's minimum.
  task automatic reset_aligned(input bit core, input bit ring);
    ring_edge();
    if (core)
      core_reset_now();
    if (ring)
      ring_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      ring_edge();
    if (core)
      rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // Steps over the two edges that end a ring reset released just after an
  // edge, so the next aligned byte is the first one the block takes.
  task automatic ring_reset_end();
    repeat (RESET_SYNC)
      ring_edge();
  endtask

  // Sends a two-byte packet at once after a ring reset, so both bytes
  // arrive before the reset ends. The block must neither answer nor
  // forward it, and an own GOLD_DATA read must leave GOLD_ADDR alone.
  task automatic ring_reset_drops(input logic [7:0] header, input string what);
    logic [31:0] address;
    int seen;
    reg_read(REG_GOLD_ADDR, address);
    seen = response_count;
    reset_aligned(1'b0, 1'b1);
    packet_bytes[0] = header;
    packet_bytes[1] = REG_GOLD_DATA;
    ring_send(2, 1'b1);
    wait_ring_cycles(RESPONSE_LIMIT + 8);
    check(response_count == seen, $sformatf("%s sent before the ring reset ended came back on ring_out", what));
    reg_expect(REG_GOLD_ADDR, 32'hFFFF_FFFF, address, {what, " before the ring reset ended: GOLD_ADDR"});
  endtask

  task automatic core_reset_now();
    close_epoch();
    filter_enabled = 1'b0;
    rst_n = 1'b0;
    frames_since_reset = 0;
  endtask

  // Shifts a reset edge 0.3 ns or more off the edges of both clocks, so
  // the order of events in the simulator never decides a result.
  function automatic real off_edge(input real at);
    longint moment;
    longint clk_position;
    longint ring_position;
    moment = to_ps(at);
    for (int i = 0; i < 8; i++) begin
      clk_position = moment % clk_half_ps;
      ring_position = ((moment - ring_phase_ps) % ring_half_ps + ring_half_ps) % ring_half_ps;
      if (clk_position >= 300 && clk_position <= clk_half_ps - 300 &&
          ring_position >= 300 && ring_position <= ring_half_ps - 300)
        return moment / 1000.0;
      moment += 370;
    end
    fail($sformatf("no reset edge clear of both clocks near %0.3f ns", at));
    return moment / 1000.0;
  endfunction

  task automatic wait_until(input real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // =========================================================================
  // Timed register reads
  // =========================================================================

  // Edge times, exact in picoseconds
  function automatic longint to_ps(input real at);
    return longint'(at * 1000.0);
  endfunction

  // Latest clk edge at or before the time given, counted as cycle counts them.
  function automatic longint edge_at(input real at);
    return (to_ps(at) + clk_half_ps) / (2 * clk_half_ps);
  endfunction

  function automatic real edge_time(input longint index);
    return (2 * index - 1) * clk_half_ps / 1000.0;
  endfunction

  // ring_clk edge as ring_cycle counts them
  function automatic real ring_edge_time(input longint index);
    return (ring_phase_ps + (2 * index - 1) * ring_half_ps) / 1000.0;
  endfunction

  // The ring_clk phase keeps every ring_clk edge off the clk edges, which
  // access_now checks for each request.
  function automatic bit edge_clear(input real at);
    return (to_ps(at) + clk_half_ps) % (2 * clk_half_ps) != 0;
  endfunction

  // Request edge of a packet whose first byte goes out just after the
  // ring_clk edge at ring_at. Its last byte is sampled `length` edges later
  // and the request rises two edges after that.
  function automatic real request_time(input real ring_at, input int length);
    return ring_at + (length + REQUEST_EDGES) * ring_period;
  endfunction

  // Sends a request with the first byte going out at once, just after a
  // ring_clk edge, and returns the core edge of the access.
  task automatic access_now(input bit write, input logic [7:0] address, input logic [31:0] value,
                            input string what, output logic [31:0] data, output longint taken);
    real at;
    logic [1:0] status;
    at = request_time($realtime - DRIVE_SKEW, write ? 6 : 2);
    taken = edge_at(at) + ACCESS_EDGES;
    check(edge_clear(at), $sformatf("%s: request edge at %0.3f ns meets a clk edge", what, at));
    fork
      begin
        wait_until(at);
        if (cycle + ACCESS_EDGES != taken)
          fail($sformatf("%s: read predicted at edge %0d, request met edge %0d", what, taken, cycle + ACCESS_EDGES));
      end
    join_none
    access(write, address, value, 1'b1, 1'b1, 32'd0, 32'd0, what, data, status);
  endtask

  // Just after a ring_clk edge that took no byte, so a packet sent at once
  // cannot run on from the one before
  function automatic bit just_after_ring_edge();
    return to_ps($realtime) == to_ps(ring_edge_time(ring_cycle) + DRIVE_SKEW) && last_in_edge < ring_cycle;
  endfunction

  // Waits for the ring_clk edge from which a request of `length` bytes
  // reaches the core edge nearest to target: the first edge at or after it
  // when late is set, else the last edge at or before it. A caller that
  // stands just after an edge, as an access leaves it, can send from that
  // edge. A read then takes 17 ring_clk cycles to the next, and a read every
  // frame fits down to a clk period of 17/128 ring_clk periods.
  task automatic request_edge(input int length, input longint target, input bit late, input string what,
                              output bit placed);
    real ring_at;
    longint now_edge;
    longint next_edge;
    if (!just_after_ring_edge())
      ring_edge();
    forever begin
      ring_at = $realtime - DRIVE_SKEW;
      now_edge = edge_at(request_time(ring_at, length)) + ACCESS_EDGES;
      next_edge = edge_at(request_time(ring_at + ring_period, length)) + ACCESS_EDGES;
      if (!late && now_edge > target) begin
        fail($sformatf("%s: %s for edge %0d set up too late", what, pick(length == 2, "read", "write"), target));
        placed = 1'b0;
        return;
      end
      if (late ? now_edge >= target : next_edge > target)
        break;
      ring_edge();
    end
    placed = 1'b1;
  endtask

  // Reads a register at the core edge nearest to target: the first edge at
  // or after it when late is set, else the last edge at or before it.
  task automatic timed_read(input logic [7:0] address, input longint target, input bit late,
                            input string what, output logic [31:0] data, output longint taken);
    bit placed;
    taken = -1;
    data = 'x;
    request_edge(2, target, late, what, placed);
    if (placed)
      access_now(1'b0, address, 32'd0, what, data, taken);
  endtask

  // Writes a register at the first core edge at or after target
  task automatic timed_write(input logic [7:0] address, input logic [31:0] value, input longint target,
                             input string what, output longint taken);
    logic [31:0] data;
    bit placed;
    request_edge(6, target, 1'b1, what, placed);
    access_now(1'b1, address, value, what, data, taken);
  endtask

  // =========================================================================
  // Start-up
  // =========================================================================

  task automatic load_coefficients();
    reg_write(REG_GOLD_ADDR, 32'd0);
    for (int address = 0; address < 512; address++)
      reg_write(REG_GOLD_DATA, {16'd0, coef[address]});
  endtask

  task automatic wait_scrub_done();
    logic [31:0] status;
    for (int poll = 0; poll < poll_count; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_SCRUB_DONE] === 1'b1)
        return;
      wait_cycles(100);
    end
    fail("STATUS.SCRUB_DONE never set");
  endtask

  // Waits for two more scrub passes, so every bank row holds the golden store.
  task automatic wait_scrub_passes();
    logic [31:0] first;
    logic [31:0] count;
    reg_read(REG_SCRUB_COUNT, first);
    for (int poll = 0; poll < poll_count; poll++) begin
      reg_read(REG_SCRUB_COUNT, count);
      if (((count - first) & 32'hFFFF) >= 2)
        return;
      wait_cycles(100);
    end
    fail("SCRUB_COUNT stopped advancing");
  endtask

  // Both resets start asserted. Their release order and time, and the
  // phase of ring_clk, come from the seed.
  task automatic start_up();
    real core_release;
    real ring_release;
    core_release = off_edge(220.0 + random_below(300));
    ring_release = off_edge(220.0 + random_below(300));
    if (core_release < ring_release) begin
      wait_until(core_release);
      rst_n = 1'b1;
      wait_until(ring_release);
      ring_rst_n = 1'b1;
    end else begin
      wait_until(ring_release);
      ring_rst_n = 1'b1;
      wait_until(core_release);
      rst_n = 1'b1;
    end
    @(posedge ring_clk);
    checks_armed = 1'b1;
    ring_armed = 1'b1;
    wait_ring_cycles(2);

    // A store that starts with bad words raises alarm_ecc until it is
    // loaded, and every word written clears the error that names it.
    alarm_allowed[ALARM_ECC] = 1'b1;
    load_coefficients();
    reg_expect(REG_STATUS, 32'd1 << STATUS_GOLD_BAD, 32'd0, "STATUS.GOLD_BAD after the store was loaded");
    reg_expect(REG_GOLD_ERROR, 32'h0001_0000, 32'd0, "GOLD_ERROR.valid after the store was loaded");

    // A reset after the load clears the alarms and counts of the start, and
    // the scrub pass that follows fills the banks.
    reset_aligned(1'b1, 1'b0);
    alarm_allowed = '0;
    alarm_seen = '0;
    alarm_reported = '0;
    wait_scrub_done();
  endtask

  // Energy windows of 128 frames are never judged in the short runs.
  task automatic configure();
    reg_write(REG_ENERGY_GAIN, energy_gain[31:0]);
    reg_write(REG_ENERGY_CTRL, 32'h0000_1047);
  endtask

  task automatic set_injection(input int lane, input int target, input bit oneshot, input int branch,
                               input logic [31:0] mask);
    reg_write(REG_INJ_MASK, mask);
    injection_cycle = cycle;
    reg_write(REG_INJ_CTRL, {20'd0, branch[5:0], oneshot, target[1:0], lane[1:0], 1'b1});
  endtask

  task automatic clear_alarms();
    alarm_clearing = 1'b1;
    reg_write(REG_COMMAND, COMMAND_CLEAR_ALARMS);
    wait_cycles(12);
    alarm_clearing = 1'b0;
    if (alarm_ports() !== 7'd0)
      fail($sformatf("alarms %b still set after CLEAR_ALARMS", alarm_ports()));
    alarm_seen = '0;
    alarm_reported = '0;
  endtask

  // Reads the counters just after fft_first at both ends of a window
  // that spans whole turns of the duplicate rotation, so the share of a
  // frame's comparisons done by the time of each read is the same.
  task automatic measure_duplicates(input int frames, input real expected, input string what);
    logic [31:0] dup_before;
    logic [31:0] frame_before;
    logic [31:0] dup_after;
    logic [31:0] frame_after;
    real ratio;
    int first;
    wait_started(frames_started + 1, 3, what);
    first = frames_started;
    reg_read(REG_FRAME_COUNT, frame_before);
    reg_read(REG_DUP_COUNT, dup_before);
    wait_started(first + frames, frames + 3, what);
    reg_read(REG_FRAME_COUNT, frame_after);
    reg_read(REG_DUP_COUNT, dup_after);
    check(frame_after - frame_before == frames,
          $sformatf("%s: FRAME_COUNT rose by %0d over %0d frames", what, frame_after - frame_before, frames));
    ratio = real'(dup_after - dup_before) / frames;
    note($sformatf("%s: %0.2f duplicates a frame over %0d frames", what, ratio, frames));
    if (ratio < expected - 0.5 || ratio > expected + 0.5)
      fail($sformatf("%s: %0.2f duplicates a frame, expected %0.0f", what, ratio, expected));
  endtask

  task automatic check_counts_quiet(input string what);
    logic [31:0] data;
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, {what, ": FRAME_COUNT"});
    reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": DROP_COUNT"});
    reg_expect(REG_MISMATCHES, 32'hFFFF_FFFF, 32'd0, {what, ": MISMATCHES"});
    reg_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": FAULT_COUNT"});
    reg_expect(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": ECC_COUNT"});
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, 32'd0, {what, ": ALARM"});
    reg_read(REG_STATUS, data);
    check((data & 32'h1DF) == 32'd0, $sformatf("%s: STATUS %08h shows a fault, drop or overrun", what, data));
  endtask

  // =========================================================================
  // Register reset values
  // =========================================================================

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      REG_ID:          return 32'h4B50_4642;
      REG_CTRL:        return 32'h0000_0006;
      REG_VOTE_LIMIT:  return 32'd4;
      REG_CLEAN_FRAMES: return 32'd16;
      REG_ENERGY_CTRL: return 32'h0000_1046;
      REG_ENERGY_GAIN: return 32'h0001_0000;
      default:         return 32'd0;
    endcase
  endfunction

  // Scrub progress is free-running, so SCRUB_DONE and SCRUB_COUNT are not compared.
  function automatic logic [31:0] reset_mask(input int address);
    case (address)
      REG_STATUS:      return ~(32'd1 << STATUS_SCRUB_DONE);
      REG_SCRUB_COUNT: return 32'd0;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic check_reset_values(input string what);
    for (int address = 0; address < register_count; address++) begin
      if (address == REG_GOLD_DATA) begin
        reg_expect(REG_GOLD_DATA, 32'hFFFF_FFFF, {16'd0, coef[0]}, {what, ": GOLD_DATA at address 0"});
        reg_expect(REG_GOLD_ADDR, 32'hFFFF_FFFF, 32'd1, {what, ": GOLD_ADDR after a GOLD_DATA read"});
      end else begin
        reg_expect(address[7:0], reset_mask(address), reset_value(address), {what, ": reset value"});
      end
    end
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================

  task automatic run_workload();
    logic [31:0] dup_start;
    logic [31:0] dup_end;
    logic [31:0] frame_start;
    logic [31:0] frame_end;
    real frame_cycles;
    real duplicates;
    real start_ns;
    real end_ns;
    longint taken;
    int window;
    window = 28;

    configure();
    sample_source = SOURCE_NOISE;
    gap_percent = 0;
    ready_mode = READY_ON;
    enable_filter(CTRL_RUN);
    sample_credit = BRANCHES * (FIRST_FRAME + window + 10);

    phase("measured window, from the start of output frame 9");
    wait_started(3, 14, "workload warm-up");
    start_ns = $realtime;
    reg_read(REG_FRAME_COUNT, frame_start);
    // DUP_COUNT is read three frames on, in the edges 98 to 107 of a frame,
    // where no comparison ends. A read lands up to 8 edges after its target,
    // so both ends see the same share of their frames' comparisons whatever
    // the ratio of the clocks.
    timed_read(REG_DUP_COUNT, frame_start_cycle[2] + DUP_READ_DELAY, 1'b1, "workload DUP_COUNT", dup_start, taken);
    note($sformatf("DUP_COUNT %0d read at edge %0d after frame 2", dup_start, taken - frame_start_cycle[2]));
    wait_started(3 + window, window + 4, "workload window");
    end_ns = $realtime;
    reg_read(REG_FRAME_COUNT, frame_end);
    timed_read(REG_DUP_COUNT, frame_start_cycle[2 + window] + DUP_READ_DELAY, 1'b1, "workload DUP_COUNT", dup_end,
               taken);
    note($sformatf("DUP_COUNT %0d read at edge %0d after frame %0d", dup_end, taken - frame_start_cycle[2 + window], 2 + window));

    frame_cycles = real'(frame_start_cycle[2 + window] - frame_start_cycle[2]) / window;
    duplicates = real'(dup_end - dup_start) / real'(frame_end - frame_start);
    $display("FIGURE frame_cycles %0.2f", frame_cycles);
    $display("FIGURE duplicates_per_frame %0.2f", duplicates);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    check(frame_end - frame_start == window,
          $sformatf("FRAME_COUNT rose by %0d over %0d frames", frame_end - frame_start, window));
    check(frame_cycles > 127.5 && frame_cycles < 128.5,
          $sformatf("%0.2f cycles between frames at full input rate, expected 128", frame_cycles));
    check(duplicates > 55.5 && duplicates < 56.5,
          $sformatf("%0.2f duplicates a frame with four lanes, expected 56", duplicates));

    reg_expect(REG_STATUS, 32'd1 << STATUS_RUNNING, 32'd1 << STATUS_RUNNING, "STATUS.RUNNING in operation");
    wait_samples_sent();
    drain("workload");
    check_counts_quiet("workload");
  endtask

  // =========================================================================
  // Run: ring
  // =========================================================================

  task automatic run_ring();
    logic [31:0] data;
    logic [1:0]  status;
    logic [31:0] writable_mask [0:REGISTER_COUNT-1];
    logic [31:0] patterns [0:2];
    int seen;
    bit arrived;

    check_reset_values("after start-up");
    reg_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'd0, "COMMAND reads zero");
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    reg_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'd0, "COMMAND reads zero after a write");

    phase("read/write registers and their field masks");
    for (int address = 0; address < register_count; address++)
      writable_mask[address] = 32'd0;
    writable_mask[REG_CTRL]         = 32'h0000_0007;
    writable_mask[REG_LANE_FORCE]   = 32'h0000_000F;
    writable_mask[REG_VOTE_LIMIT]   = 32'h0000_00FF;
    writable_mask[REG_CLEAN_FRAMES] = 32'h0000_00FF;
    writable_mask[REG_ENERGY_CTRL]  = 32'h0000_FF77;
    writable_mask[REG_ENERGY_GAIN]  = 32'h00FF_FFFF;
    writable_mask[REG_INJ_CTRL]     = 32'h0000_0FFF;
    writable_mask[REG_INJ_MASK]     = 32'hFFFF_FFFF;
    writable_mask[REG_ROW_CTRL]     = 32'h0000_FF06;
    writable_mask[REG_ROW_MASK_LO]  = 32'hFFFF_FFFF;
    writable_mask[REG_ROW_MASK_HI]  = 32'h0000_007F;
    writable_mask[REG_GOLD_ADDR]    = 32'h0000_01FF;
    writable_mask[REG_GOLD_FLIP]    = 32'h003F_FFFF;
    patterns[0] = 32'hFFFF_FFFE;
    patterns[1] = 32'h5A5A_A5A4;
    patterns[2] = 32'h0000_0000;

    phase("read-only registers ignore writes");
    for (int address = 0; address < register_count; address++) begin
      if (writable_mask[address] != 32'd0 || address == REG_COMMAND || address == REG_GOLD_DATA)
        continue;
      reg_read(address[7:0], data);
      reg_write(address[7:0], 32'hFFFF_FFFF);
      reg_expect(address[7:0], reset_mask(address), data, "read-only register after a write");
    end

    // Forced lanes may raise lane alarms. The core reset at the end of the
    // run clears them.
    alarm_allowed[ALARM_LANE +: 4] = 4'hF;
    for (int address = 0; address < register_count; address++) begin
      if (writable_mask[address] == 32'd0)
        continue;
      for (int p = 0; p < 3; p++) begin
        reg_write(address[7:0], patterns[p]);
        reg_expect(address[7:0], 32'hFFFF_FFFF, patterns[p] & writable_mask[address], "read back");
      end
      reg_write(address[7:0], reset_value(address));
    end

    // ENABLE and GO, the bits the pattern left out
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL.ENABLE alone");
    reg_write(REG_CTRL, 32'h0000_0006);
    reg_write(REG_ROW_MASK_LO, 32'd0);
    reg_write(REG_ROW_MASK_HI, 32'd0);
    reg_write(REG_ROW_CTRL, 32'h0000_0503);
    wait_cycles(200);
    reg_expect(REG_ROW_CTRL, 32'hFFFF_FFFF, 32'h0000_0502, "ROW_CTRL.GO clears itself");

    phase("no register at these addresses");
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h1B : (i == 1) ? 8'h3F : (i == 2) ? 8'h80 : 8'hFF;
      ring_access(1'b0, address, 32'd0, 1'b0, data, status);
      check(status == 2'd2, $sformatf("read of empty address %02h returned status %0d", address, status));
      ring_access(1'b1, address, 32'hFFFF_FFFF, 1'b0, data, status);
      check(status == 2'd2, $sformatf("write of empty address %02h returned status %0d", address, status));
    end

    phase("golden store access and address wrap");
    reg_write(REG_GOLD_ADDR, 32'd510);
    reg_expect(REG_GOLD_DATA, 32'hFFFF_FFFF, {16'd0, coef[510]}, "GOLD_DATA at 510");
    reg_expect(REG_GOLD_DATA, 32'hFFFF_FFFF, {16'd0, coef[511]}, "GOLD_DATA at 511");
    reg_expect(REG_GOLD_ADDR, 32'hFFFF_FFFF, 32'd0, "GOLD_ADDR wraps after 511");
    reg_write(REG_GOLD_ADDR, 32'd3);
    reg_write(REG_GOLD_DATA, 32'hFFFF_1234);
    reg_write(REG_GOLD_DATA, {16'hFFFF, coef[4] ^ 16'h8001});
    reg_expect(REG_GOLD_ADDR, 32'hFFFF_FFFF, 32'd5, "GOLD_ADDR after two GOLD_DATA writes");
    reg_write(REG_GOLD_ADDR, 32'd3);
    reg_expect(REG_GOLD_DATA, 32'hFFFF_FFFF, 32'h0000_1234, "GOLD_DATA written at 3");
    reg_expect(REG_GOLD_DATA, 32'hFFFF_FFFF, {16'd0, coef[4] ^ 16'h8001}, "GOLD_DATA written at 4");
    reg_write(REG_GOLD_ADDR, 32'd3);
    reg_write(REG_GOLD_DATA, {16'd0, coef[3]});
    reg_write(REG_GOLD_DATA, {16'd0, coef[4]});
    reg_write(REG_GOLD_ADDR, 32'd511);
    reg_write(REG_GOLD_DATA, {16'd0, coef[511]});
    reg_expect(REG_GOLD_ADDR, 32'hFFFF_FFFF, 32'd0, "GOLD_ADDR wraps after a write at 511");
    reg_expect(REG_GOLD_ERROR, 32'hFFFF_FFFF, 32'd0, "GOLD_ERROR after store writes");

    phase("requests for blocks further along and responses pass through");
    for (int hop = 1; hop < 64; hop += 21) begin
      seen = response_count;
      build_request(1'b0, 8'h03, 32'd0, hop[5:0]);
      ring_send(2, 1'b0);
      build_request(1'b1, 8'h01, 32'h89AB_CDEF, hop[5:0]);
      ring_send(6, 1'b0);
      wait_ring_cycles(RESPONSE_LIMIT + 8);
      check(response_count == seen, $sformatf("block answered a request with HOP %0d", hop));
    end
    packet_bytes[0] = 8'hC0;
    packet_bytes[1] = 8'h01;
    ring_send(2, 1'b0);
    packet_bytes[0] = 8'hA0;
    packet_bytes[1] = 8'h17;
    packet_bytes[2] = 8'h11;
    packet_bytes[3] = 8'h22;
    packet_bytes[4] = 8'h33;
    packet_bytes[5] = 8'h44;
    ring_send(6, 1'b0);
    wait_ring_cycles(8);
    check(forward_edges.size() == 0, "forwarded bytes still missing on ring_out");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0006, "CTRL after requests for other blocks");

    phase("short packets are discarded");
    seen = response_count;
    build_request(1'b1, REG_VOTE_LIMIT, 32'h0000_0033, 6'd0);
    ring_send(5, 1'b0);
    ring_send(1, 1'b0);
    wait_ring_cycles(RESPONSE_LIMIT + 8);
    check(response_count == seen, "block answered a short packet");
    reg_expect(REG_VOTE_LIMIT, 32'hFFFF_FFFF, 32'd4, "VOTE_LIMIT after a short write packet");

    phase("a request that arrives during a response is dropped");
    seen = response_count;
    build_request(1'b0, REG_ID, 32'd0, 6'd0);
    response_expected = 1'b1;
    ring_send(2, 1'b0);
    while (assembly_length == 0 && response_count == seen && ring_cycle < last_in_edge + RESPONSE_LIMIT + 4)
      ring_edge();
    build_request(1'b1, REG_CLEAN_FRAMES, 32'h0000_0021, 6'd0);
    ring_send(2, 1'b1);
    ring_await(seen, 20, arrived);
    take_response(1'b0, REG_ID, arrived, data, status);
    check(data == 32'h4B50_4642, "ID read while a request overlapped its response");
    wait_ring_cycles(RESPONSE_LIMIT + 8);
    response_expected = 1'b0;
    check(response_count == seen + 1, "block answered a request that arrived during its response");
    reg_expect(REG_CLEAN_FRAMES, 32'hFFFF_FFFF, 32'd16, "CLEAN_FRAMES after a dropped request");

    golden_errors();

    phase("scrubbing stops with SCRUB_EN low");
    begin
      logic [31:0] first;
      logic [31:0] second;
      reg_write(REG_CTRL, CTRL_CHECK_EN);
      wait_cycles(1200);
      reg_read(REG_SCRUB_COUNT, first);
      wait_cycles(1500);
      reg_read(REG_SCRUB_COUNT, second);
      check(first == second, $sformatf("SCRUB_COUNT moved from %0d to %0d with SCRUB_EN low", first, second));
      reg_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_CHECK_EN);
      wait_cycles(1500);
      reg_read(REG_SCRUB_COUNT, first);
      check(first != second, "SCRUB_COUNT did not move with SCRUB_EN high");
    end

    phase("accesses while the core is held in reset");
    ring_edge();
    core_reset_now();
    wait_ring_cycles(3);
    ring_access(1'b0, REG_ID, 32'd0, 1'b0, data, status);
    check(status == 2'd1, $sformatf("read in core reset returned status %0d", status));
    ring_access(1'b1, REG_VOTE_LIMIT, 32'd9, 1'b0, data, status);
    check(status == 2'd1, $sformatf("write in core reset returned status %0d", status));
    ring_access(1'b0, 8'h40, 32'd0, 1'b0, data, status);
    check(status == 2'd1, $sformatf("read of an empty address in core reset returned status %0d", status));
    rst_n = 1'b1;
    wait_ring_cycles(4);
    alarm_allowed = '0;
    check_reset_values("after core reset");

    note($sformatf("slowest response %0d ring cycles after its request", response_worst));
  endtask

  // Writes one golden word with GOLD_FLIP set for that write alone.
  task automatic plant_gold(input int address, input logic [21:0] flip);
    reg_write(REG_GOLD_ADDR, address);
    reg_write(REG_GOLD_FLIP, {10'd0, flip});
    reg_write(REG_GOLD_DATA, {16'd0, coef[address]});
    reg_expect(REG_GOLD_FLIP, 32'hFFFF_FFFF, 32'd0, "GOLD_FLIP after the GOLD_DATA write");
  endtask

  task automatic golden_errors();
    logic [31:0] data;
    logic [31:0] counts;

    phase("single golden-store errors are corrected on reads and written back");
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);

    // Scrubbing pauses, so the reads meet the planted words before any write-back.
    reg_write(REG_CTRL, CTRL_CHECK_EN);
    plant_gold(40, 22'h00_0001);
    plant_gold(41, 22'h00_4000);
    plant_gold(42, 22'h02_0000);
    plant_gold(43, 22'h20_0000);
    for (int address = 40; address < 44; address++) begin
      reg_write(REG_GOLD_ADDR, address);
      reg_expect(REG_GOLD_DATA, 32'hFFFF_FFFF, {16'd0, coef[address]}, "GOLD_DATA with one planted error");
    end
    reg_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_CHECK_EN);
    wait_scrub_passes();
    reg_read(REG_ECC_COUNT, counts);
    check(counts[15:0] >= 16'd4 && counts[31:16] == 16'd0,
          $sformatf("ECC_COUNT %08h after four corrected golden words", counts));
    wait_scrub_passes();
    reg_expect(REG_ECC_COUNT, 32'hFFFF_FFFF, counts, "ECC_COUNT once the corrected words were written back");
    reg_expect(REG_STATUS, 32'd1 << STATUS_GOLD_BAD, 32'd0, "STATUS.GOLD_BAD after single errors");

    phase("a double golden-store error in row 255 is reported and kept from the banks");
    alarm_allowed[ALARM_ECC] = 1'b1;
    plant_gold(511, 22'h00_C000);
    wait_scrub_passes();
    reg_expect(REG_GOLD_ERROR, 32'hFFFF_FFFF, 32'h0001_01FF, "GOLD_ERROR after a double error at 511");
    reg_expect(REG_STATUS, 32'd1 << STATUS_GOLD_BAD, 32'd1 << STATUS_GOLD_BAD, "STATUS.GOLD_BAD after a double error");
    reg_read(REG_ECC_COUNT, data);
    check(data[31:16] > counts[31:16], $sformatf("ECC_COUNT %08h after a double golden error", data));

    // Row 255 cannot be written now, so no pass after the reset is complete.
    reset_aligned(1'b1, 1'b0);
    wait_scrub_passes();
    reg_expect(REG_STATUS, (32'd1 << STATUS_SCRUB_DONE) | (32'd1 << STATUS_GOLD_BAD), 32'd1 << STATUS_GOLD_BAD,
               "STATUS after passes that could not write row 255");
    reg_expect(REG_GOLD_ERROR, 32'hFFFF_FFFF, 32'h0001_01FF, "GOLD_ERROR after the core reset");

    // Branch 63 reads tap 7 from row 255, which the banks must still hold intact.
    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    enable_filter(CTRL_RUN);
    send_frames(FIRST_FRAME + 4);
    disable_filter(CTRL_RUN);
    drain("frames over a bad golden word");

    // Scrubbing stops for the rewrite, so no read of the old word is in flight.
    reg_write(REG_CTRL, CTRL_CHECK_EN);
    wait_cycles(100);
    reg_write(REG_GOLD_ADDR, 32'd511);
    reg_write(REG_GOLD_DATA, {16'd0, coef[511]});
    reg_expect(REG_GOLD_ERROR, 32'h0001_0000, 32'd0, "GOLD_ERROR.valid after 511 was rewritten");
    reg_expect(REG_STATUS, 32'd1 << STATUS_GOLD_BAD, 32'd0, "STATUS.GOLD_BAD after 511 was rewritten");
    reg_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_CHECK_EN);
    wait_scrub_done();
    clear_alarms();
    alarm_allowed[ALARM_ECC] = 1'b0;
  endtask

  // =========================================================================
  // Run: resets
  // =========================================================================

  task automatic start_traffic();
    sample_source = SOURCE_RANDOM;
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
  endtask

  task automatic stop_traffic(input string what);
    stop_samples();
    ready_mode = READY_ON;
    drain(what);
  endtask

  // A fresh enable after a core reset checks that the banks kept their rows.
  task automatic check_traffic_after_reset(input string what);
    configure();
    start_traffic();
    wait_started(3, 16, what);
    stop_traffic(what);
    check(frames_received >= 3, $sformatf("%s: no output after the reset", what));
  endtask

  // Ring reset at a clk-cycle offset from the last byte of a request. The
  // access must be done once or not at all, and only the next request is
  // answered.
  task automatic ring_reset_during_access(input int offset, input bit use_write,
                                          inout logic [31:0] mask_value, inout logic [31:0] gold_address);
    logic [31:0] data;
    logic [1:0]  status;
    logic [31:0] new_value;
    real assert_at;
    real release_at;
    int seen;
    bit arrived;

    new_value = random_word();
    if (use_write)
      build_request(1'b1, REG_INJ_MASK, new_value, 6'd0);
    else
      build_request(1'b0, REG_GOLD_DATA, 32'd0, 6'd0);
    seen = response_count;
    response_expected = 1'b1;
    ring_send(use_write ? 6 : 2, 1'b0);
    assert_at = off_edge($realtime + offset * clk_period + 1.0);
    wait_until(assert_at);
    response_expected = (response_count != seen) || assembly_length != 0;
    ring_rst_n = 1'b0;
    release_at = off_edge($realtime + RESET_CYCLES * ring_period);

    // Waits up to the last ring_clk edge before the pin rises. The first
    // byte of the next request then arrives on the third edge after it.
    while ($realtime - DRIVE_SKEW + ring_period < release_at)
      ring_edge();
    fork
      begin
        wait_until(release_at);
        ring_rst_n = 1'b1;
      end
    join_none
    repeat (RESET_SYNC)
      ring_edge();
    seen = response_count;
    response_expected = 1'b1;
    if (use_write)
      build_request(1'b0, REG_INJ_MASK, 32'd0, 6'd0);
    else
      build_request(1'b0, REG_GOLD_ADDR, 32'd0, 6'd0);
    ring_send(2, 1'b1);
    ring_await(seen, RESPONSE_LIMIT + 12, arrived);
    response_expected = 1'b0;
    take_response(1'b0, use_write ? REG_INJ_MASK : REG_GOLD_ADDR, arrived, data, status);
    check(status == 2'd0, $sformatf("request in the first cycle after a ring reset ended got status %0d", status));

    if (use_write) begin
      check(data === mask_value || data === new_value,
            $sformatf("ring reset %0d cycles into a write left INJ_MASK %08h, neither %08h nor %08h",
                      offset, data, mask_value, new_value));
      mask_value = data;
    end else begin
      check(data === gold_address || data === ((gold_address + 1) & 32'h1FF),
            $sformatf("ring reset %0d cycles into a GOLD_DATA read moved GOLD_ADDR from %0d to %0d",
                      offset, gold_address, data));
      gold_address = data;
    end
    wait_ring_cycles(4);
    check(response_count == seen + 1, "a response was sent for an access cut by the ring reset");
  endtask

  // Core reset at a ring-cycle offset from the last byte of a GOLD_DATA
  // write. Status 1 means the store kept its word, status 0 that it took
  // the new one. The write goes to address 0, the GOLD_ADDR a core reset
  // leaves, so a reset that ends before the last byte cannot move it.
  task automatic core_reset_during_access(input int offset, inout int late_status_1, inout int late_status_0);
    logic [31:0] data;
    logic [1:0]  status;
    logic [15:0] new_value;
    real assert_at;
    real released_at;
    real last_byte_at;
    int seen;
    bit arrived;
    bit reset_done;

    new_value = coef[0] ^ 16'h0F0F;
    reg_write(REG_GOLD_ADDR, 32'd0);
    build_request(1'b1, REG_GOLD_DATA, {16'd0, new_value}, 6'd0);
    seen = response_count;
    response_expected = 1'b1;

    assert_at = off_edge($realtime + (6 + offset) * ring_period + random_below(int'(ring_period)));
    reset_done = 1'b0;
    fork
      begin
        wait_until(assert_at);
        core_reset_now();
        #(RESET_CYCLES * ring_period);
        rst_n = 1'b1;
        released_at = $realtime;
        reset_done = 1'b1;
      end
    join_none
    ring_send(6, 1'b0);
    last_byte_at = $realtime - DRIVE_SKEW;
    wait_until(assert_at + 1.0);
    ring_await(seen, RESPONSE_LIMIT + 12, arrived);
    take_response(1'b1, REG_GOLD_DATA, arrived, data, status);
    wait (reset_done);
    response_expected = 1'b0;

    if (assert_at < last_byte_at && released_at > last_byte_at)
      check(status == 2'd1, $sformatf("write whose last byte came in core reset got status %0d", status));
    else if (assert_at > last_byte_at && status == 2'd1)
      late_status_1++;
    else if (assert_at > last_byte_at)
      late_status_0++;
    check(status == 2'd0 || status == 2'd1, $sformatf("status %0d after a core reset", status));
    wait_ring_cycles(2);

    reg_write(REG_GOLD_ADDR, 32'd0);
    reg_read(REG_GOLD_DATA, data);
    if (status == 2'd1)
      check(data[15:0] === coef[0],
            $sformatf("write answered with status 1 changed the golden store (offset %0d)", offset));
    else
      check(data[15:0] === new_value,
            $sformatf("write answered with status 0 left the golden store unchanged (offset %0d)", offset));
    if (data[15:0] !== coef[0]) begin
      reg_write(REG_GOLD_ADDR, 32'd0);
      reg_write(REG_GOLD_DATA, {16'd0, coef[0]});
    end
  endtask

  // Core reset released around the last byte of a VOTE_LIMIT access. With
  // first set, rst_n rises in the ring_clk cycle before the edge that samples
  // the last byte, so the request is the first one after the reset and is
  // done. Else rst_n rises in the cycle after that edge, and the request
  // completes with status 1. Samples reach the pins in the last cycle of the
  // reset and the first after it, where the disabled filter drops them.
  task automatic core_reset_around_request(input bit write, input bit first);
    logic [31:0] data;
    logic [1:0]  status;
    logic [31:0] value;
    real ring_at;
    real release_at;
    int length;
    string what;
    length = write ? 6 : 2;
    value = 32'd5 + write + 2 * first;
    what = {pick(write, "VOTE_LIMIT write", "VOTE_LIMIT read"), " whose last byte came at the ",
            pick(first, "first ring_clk edge after", "last ring_clk edge before"), " rst_n rose"};
    reg_write(REG_VOTE_LIMIT, 32'd9);
    ring_edge();
    core_reset_now();
    sample_credit = 0;
    repeat (RESET_CYCLES + 2)
      ring_edge();
    ring_at = $realtime - DRIVE_SKEW;
    release_at = off_edge(ring_at + (length - (first ? 1 : 0)) * ring_period + ring_period / 2.0);
    fork
      begin
        wait_until(release_at);
        rst_n = 1'b1;
        strobes_requested = 2;
      end
    join_none
    access(write, REG_VOTE_LIMIT, value, 1'b1, 1'b0, 32'd0, 32'd0, what, data, status);
    check(status == (first ? 2'd0 : 2'd1), $sformatf("%s: status %0d", what, status));
    if (!write)
      check(data === (first ? 32'd4 : 32'd0), $sformatf("%s: data %08h", what, data));
    reg_expect(REG_VOTE_LIMIT, 32'hFFFF_FFFF, (write && first) ? value : 32'd4, {what, ": VOTE_LIMIT"});
    reg_expect(REG_STATUS, 32'd1 << STATUS_OVERRUN, 32'd0, {what, ": STATUS.OVERRUN after samples at the reset's end"});
  endtask

  // A read packet one byte longer than a read, whose first byte arrives in
  // the last cycle of a ring reset. That byte is dropped and the rest is a
  // read of CTRL, where a block that took it would read ID.
  task automatic ring_reset_last_cycle(input logic [31:0] control);
    logic [31:0] data;
    logic [1:0]  status;
    int seen;
    bit arrived;
    reset_aligned(1'b0, 1'b1);
    seen = response_count;
    response_expected = 1'b1;
    packet_bytes[0] = 8'h00;
    packet_bytes[1] = 8'h00;
    packet_bytes[2] = REG_CTRL;
    ring_edge();
    ring_send(3, 1'b1);
    ring_await(seen, RESPONSE_LIMIT + 12, arrived);
    response_expected = 1'b0;
    take_response(1'b0, REG_CTRL, arrived, data, status);
    check(status == 2'd0 && data === control,
          $sformatf("read whose header came in the last cycle of a ring reset: status %0d, CTRL %08h", status, data));
    wait_ring_cycles(4);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  status;
    logic [31:0] mask_value;
    logic [31:0] gold_address;
    int span;
    int last_offset;
    int late_status_1;
    int late_status_0;

    configure();
    start_traffic();
    wait_started(2, 14, "resets warm-up");

    phase("ring reset alone in mid-traffic, then a request in the first cycle after it ends");
    reset_aligned(1'b0, 1'b1);
    ring_reset_end();
    ring_access(1'b0, REG_CTRL, 32'd0, 1'b1, data, status);
    check(status == 2'd0 && data == CTRL_RUN,
          $sformatf("read after a ring reset: status %0d, CTRL %08h", status, data));
    wait_started(frames_started + 2, 4, "traffic across a ring reset");
    check(frames_skipped == 0, "a ring reset lost output frames");

    phase("packets in the two cycles that end a ring reset are dropped");
    ring_reset_drops(8'h00, "GOLD_DATA read");
    ring_reset_drops(8'h01, "request for the next block");
    ring_reset_drops(8'hC0, "response");
    ring_reset_last_cycle(CTRL_RUN);

    phase("core reset alone in mid-traffic at a random phase");
    wait_cycles(random_below(128));
    wait_until(off_edge($realtime + 0.5));
    core_reset_now();
    #(RESET_CYCLES * ring_period);
    rst_n = 1'b1;
    wait_cycles(2);

    phase("core reset at the minimum length, then a request in the first cycle");
    reset_aligned(1'b1, 1'b0);
    ring_access(1'b0, REG_CTRL, 32'd0, 1'b1, data, status);
    check(status == 2'd0 && data == 32'h6,
          $sformatf("read in the first cycle after a core reset: status %0d, CTRL %08h", status, data));
    check_reset_values("after a core reset in traffic");
    stop_samples();
    check_traffic_after_reset("traffic after a core reset");

    phase("core reset in traffic, ending around the last byte of a request");
    for (int write = 0; write < 2; write++) begin
      for (int first = 0; first < 2; first++) begin
        start_traffic();
        wait_started(1, 14, "traffic before a core reset around a request");
        core_reset_around_request(write, first);
      end
    end
    check_traffic_after_reset("traffic after the core resets around requests");

    phase("both resets together at the minimum length, and overlapping");
    start_traffic();
    wait_started(1, 14, "traffic before both resets");
    reset_aligned(1'b1, 1'b1);
    ring_reset_end();
    ring_access(1'b0, REG_ID, 32'd0, 1'b1, data, status);
    check(status == 2'd0 && data == 32'h4B50_4642,
          $sformatf("read after both resets: status %0d, ID %08h", status, data));
    check_reset_values("after both resets");
    check_traffic_after_reset("traffic after both resets");
    start_traffic();
    wait_started(1, 14, "traffic before overlapping resets");
    span = random_below(3);
    ring_edge();
    ring_rst_n = 1'b0;
    repeat (span + 1)
      ring_edge();
    core_reset_now();
    repeat (RESET_CYCLES - span)
      ring_edge();
    ring_rst_n = 1'b1;
    repeat (span + 1)
      ring_edge();
    rst_n = 1'b1;
    if (span + 1 < RESET_SYNC)
      ring_edge();
    ring_access(1'b0, REG_CTRL, 32'd0, 1'b1, data, status);
    check(status == 2'd0 && data == 32'h6,
          $sformatf("read after overlapping resets: status %0d, CTRL %08h", status, data));
    check_traffic_after_reset("traffic after overlapping resets");

    phase("ring reset in every clk cycle of an access, with traffic running");
    start_traffic();
    wait_started(1, 14, "traffic before the ring reset sweep");
    reg_read(REG_INJ_MASK, mask_value);
    reg_read(REG_GOLD_ADDR, gold_address);
    span = int'((response_worst + 1) * ring_period / clk_period);
    note($sformatf("ring reset sweep over %0d clk cycles after the last byte", span));
    for (int offset = 0; offset <= span; offset++)
      ring_reset_during_access(offset, offset % 2 == 0, mask_value, gold_address);
    wait_started(frames_started + 2, 4, "traffic after the ring reset sweep");
    stop_traffic("ring reset sweep");
    check(frames_skipped == 0, "ring resets lost output frames");

    phase("core reset at each ring cycle around an access");
    late_status_1 = 0;
    late_status_0 = 0;
    last_offset = RESPONSE_LIMIT;
    for (int offset = -4; offset < last_offset; offset++)
      core_reset_during_access(offset, late_status_1, late_status_0);
    note($sformatf("core reset after a write's last byte: %0d answered status 1, %0d status 0",
                   late_status_1, late_status_0));
    reset_aligned(1'b1, 1'b0);
    check_reset_values("after the core reset sweep");
    wait_scrub_passes();
    check_traffic_after_reset("traffic after the core reset sweep");
  endtask

  // =========================================================================
  // Run: scrub
  // =========================================================================

  function automatic int idle_passes_by(input longint taken);
    if (taken < core_reset_end + SCRUB_FIRST_PASS)
      return 0;
    return int'((taken - core_reset_end - SCRUB_FIRST_PASS) / SCRUB_IDLE_PASS) + 1;
  endfunction

  // Asserts the core reset and releases it so that it ends `lead` edges
  // before the core edge of a request of `length` bytes whose first byte
  // goes out just after the ring_clk edge at send_at.
  task automatic core_reset_before(input int lead, input int length, output real send_at);
    longint reset_end;
    ring_edge();
    core_reset_now();
    repeat (RESET_CYCLES + 2)
      ring_edge();
    send_at = $realtime - DRIVE_SKEW + $ceil((lead + 8) * clk_period / ring_period) * ring_period;
    reset_end = edge_at(request_time(send_at, length)) + ACCESS_EDGES - lead;
    wait_until(off_edge(edge_time(reset_end - RESET_SYNC) + clk_period / 4.0));
    rst_n = 1'b1;
    core_reset_end = cycle + RESET_SYNC;
    check(core_reset_end == reset_end, $sformatf("rst_n released for edge %0d, the reset ends at %0d",
                                                 reset_end, core_reset_end));
  endtask

  // Four reads of STATUS or SCRUB_COUNT after a core reset, each beside the
  // end of an idle pass. The ring_clk edge of the read of pass exact_pass is
  // chosen first and rst_n released so that the read lands on the edge just
  // before that pass end, or with exact_late on the pass end itself. The
  // other reads fall within six edges of their pass ends on alternate sides.
  task automatic idle_passes(input int exact_pass, input bit exact_late, inout int early_seen, inout int late_seen);
    logic [31:0] data;
    logic [31:0] expected;
    real read_at;
    longint pass_end;
    longint taken;
    int passes;
    bit late;
    bit status_read;
    string what;

    core_reset_before(SCRUB_FIRST_PASS + SCRUB_IDLE_PASS * (exact_pass - 1) - (exact_late ? 0 : 1), 2, read_at);

    for (int pass = 1; pass <= 4; pass++) begin
      pass_end = core_reset_end + SCRUB_FIRST_PASS + longint'(SCRUB_IDLE_PASS) * (pass - 1);
      late = (pass == exact_pass) ? exact_late : (pass + exact_pass + exact_late) % 2 == 1;
      status_read = pass == 1;
      what = {pick(status_read, "STATUS", "SCRUB_COUNT"), pick(late, " read after", " read before"),
              $sformatf(" the end of idle pass %0d", pass)};
      if (pass == exact_pass) begin
        while ($realtime - DRIVE_SKEW < read_at - 1.0)
          ring_edge();
        access_now(1'b0, status_read ? REG_STATUS : REG_SCRUB_COUNT, 32'd0, what, data, taken);
        check(taken == pass_end - (late ? 0 : 1), $sformatf("%s: read at edge %0d of %0d", what, taken - pass_end, pass_end));
      end else begin
        timed_read(status_read ? REG_STATUS : REG_SCRUB_COUNT, late ? pass_end : pass_end - 1, late, what, data, taken);
        if (taken < 0)
          continue;
      end

      passes = idle_passes_by(taken);
      if (status_read)
        expected = (passes > 0) ? 32'd1 << STATUS_SCRUB_DONE : 32'd0;
      else
        expected = passes;
      check(data === expected, $sformatf("%s, %0d edges from it: %08h, expected %08h",
                                         what, taken - pass_end, data, expected));
      if (taken - pass_end >= -6 && taken < pass_end)
        early_seen++;
      if (taken >= pass_end && taken - pass_end < 6)
        late_seen++;
    end
  endtask

  // The enable is written at a chosen edge late in the first idle pass after
  // a core reset, so that idle scrubbing leaves a few rows of that pass to
  // the scrub windows. Shifts of 2 cycles move the count of rows left by one,
  // and four shifts give the pass's last row each place in its window. The
  // pass must stay open until the sequencer runs and be counted within the
  // first windows.
  task automatic window_pass_alignment(input int shift);
    logic [31:0] data;
    real write_at;
    longint taken;
    string what;
    what = $sformatf("enable %0d edges after a core reset", ENABLE_DELAY + 2 * shift + 1);
    stop_samples();
    core_reset_before(ENABLE_DELAY + 2 * shift, 6, write_at);
    while ($realtime - DRIVE_SKEW < write_at - 1.0)
      ring_edge();
    access_now(1'b1, REG_CTRL, CTRL_RUN, what, data, taken);
    filter_enabled = 1'b1;
    begin_epoch();
    sample_credit = BRANCHES * (FIRST_FRAME + 8);
    while (epoch_samples <= BRANCHES * FIRST_FRAME)
      @(posedge clk);
    timed_read(REG_SCRUB_COUNT, frame_sample_cycle[FIRST_FRAME] + 16, 1'b1,
               {what, ": SCRUB_COUNT before the first window"}, data, taken);
    check(data === 32'd0, $sformatf("%s: SCRUB_COUNT %0d before the first scrub window", what, data));
    while (epoch_samples <= BRANCHES * (FIRST_FRAME + 5))
      @(posedge clk);
    timed_read(REG_SCRUB_COUNT, frame_sample_cycle[FIRST_FRAME + 5] + WINDOW_READ_DELAY, 1'b1,
               {what, ": SCRUB_COUNT after six windows"}, data, taken);
    check(data === 32'd1, $sformatf("%s: SCRUB_COUNT %0d after six scrub windows", what, data));
    stop_samples();
    drain(what);
  endtask

  // SCRUB_COUNT once between each pair of scrub windows. A read goes
  // WINDOW_READ_DELAY cycles after branch 0 of its frame was sent, which is
  // about 64 cycles after that frame's window ends and 64 before the next
  // ends, so the small pipeline delays on the way never move a pass over a
  // read.
  task automatic window_passes();
    logic [31:0] count [0:255];
    longint taken;
    int first;
    int last;
    int steps;
    int previous_step;
    configure();
    enable_filter(CTRL_RUN);
    first = FIRST_FRAME + 1;
    last = first + 2 * SCRUB_WINDOW_PASS + 2;
    sample_credit = BRANCHES * (last + 2);
    steps = 0;
    previous_step = -1;
    for (int frame = first; frame <= last; frame++) begin
      while (epoch_samples <= BRANCHES * frame)
        @(posedge clk);
      timed_read(REG_SCRUB_COUNT, frame_sample_cycle[frame] + WINDOW_READ_DELAY, 1'b1,
                 $sformatf("SCRUB_COUNT after the window of frame %0d", frame), count[frame], taken);
      if (frame == first)
        continue;
      if (count[frame] != count[frame - 1]) begin
        check(((count[frame] - count[frame - 1]) & 32'hFFFF) == 1,
              $sformatf("SCRUB_COUNT went from %0d to %0d in the window of frame %0d",
                        count[frame - 1], count[frame], frame));
        if (previous_step >= 0)
          check(frame - previous_step == SCRUB_WINDOW_PASS,
                $sformatf("scrub passes ended in the windows of frames %0d and %0d, expected %0d apart",
                          previous_step, frame, SCRUB_WINDOW_PASS));
        note($sformatf("scrub pass counted in the window of frame %0d", frame));
        previous_step = frame;
        steps++;
      end
    end
    check(steps >= 2, $sformatf("%0d scrub passes counted over %0d windows", steps, last - first));
    stop_samples();
    drain("scrub passes in operation");
  endtask

  // An idle pass writes each row to all lanes at once, so a core reset that
  // cuts the write of a row leaves it in every lane or in none. Row 192 holds
  // taps 0 and 1 of branch 48, which lane 0 reads for its primary in every
  // frame and lane 1 for the duplicate in the first frame. A single flipped
  // bit on lane 0 and two on lane 1 then show in ECC_COUNT as a corrected and
  // an uncorrectable count, both or neither.
  task automatic idle_row_cut(input int offset, inout int kept, inout int rewritten);
    localparam int ROW = 192;
    logic [31:0] data;
    longint row_edge;
    longint cut_edge;
    string what;
    longint taken;
    what = $sformatf("core reset %0d edges after row %0d of an idle pass", offset, ROW);

    // Faults after one pass wrote the row. The first row write is timed to
    // land just after the row, so that the four accesses fit in one pass
    // also where a pass is only 72 ring_clk cycles (7.0 ns at 50 ns).
    ring_edge();
    core_reset_now();
    repeat (RESET_CYCLES)
      ring_edge();
    wait_until(off_edge($realtime + 0.5));
    rst_n = 1'b1;
    core_reset_end = cycle + RESET_SYNC;
    row_edge = core_reset_end + SCRUB_FIRST_PASS - 2 * (255 - ROW);
    cut_edge = row_edge + SCRUB_IDLE_PASS + offset;
    while (cycle < row_edge - 240)
      @(posedge clk);
    reg_write(REG_ROW_MASK_LO, 32'h0000_0020);
    timed_write(REG_ROW_CTRL, {16'd0, 8'(ROW), 5'd0, 2'd0, 1'b1}, row_edge + 4, what, taken);
    reg_write(REG_ROW_MASK_LO, 32'h0000_0003);
    for (int poll = 0; poll < poll_count; poll++) begin
      reg_read(REG_ROW_CTRL, data);
      if (data[0] === 1'b0)
        break;
    end
    check(data[0] === 1'b0, {what, ": ROW_CTRL.GO never cleared"});
    reg_write(REG_ROW_CTRL, {16'd0, 8'(ROW), 5'd0, 2'd1, 1'b1});
    check(cycle + 16 < cut_edge, $sformatf("%s: row faults placed at edge %0d, too close to the cut at %0d",
                                           what, cycle, cut_edge));

    // Cut the next pass, then let both lanes read the row
    while (cycle < cut_edge)
      @(posedge clk);
    wait_until(off_edge($realtime + clk_period / 2.0));
    core_reset_now();
    #(RESET_CYCLES * ring_period);
    rst_n = 1'b1;
    wait_cycles(RESET_SYNC);
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
    wait_started(3, 14, what);
    reg_read(REG_ECC_COUNT, data);
    check((data[15:0] != 0) == (data[31:16] != 0),
          $sformatf("%s: ECC_COUNT %08h, the row was rewritten in one of lanes 0 and 1 only", what, data));
    if (data[31:16] != 0)
      kept++;
    else
      rewritten++;
    stop_samples();
    drain(what);
  endtask

  task automatic run_scrub();
    int early_seen;
    int late_seen;
    int kept;
    int rewritten;
    early_seen = 0;
    late_seen = 0;

    phase("idle scrub passes after core resets, read on both sides of each pass end");
    idle_passes(1, 1'b0, early_seen, late_seen);
    idle_passes(1, 1'b1, early_seen, late_seen);
    idle_passes(3, 1'b0, early_seen, late_seen);
    idle_passes(3, 1'b1, early_seen, late_seen);
    note($sformatf("%0d reads up to 6 edges before a pass end, %0d up to 6 after", early_seen, late_seen));
    check(early_seen >= 4 && late_seen >= 4, "reads did not come within 6 edges of the pass ends");

    phase("idle rows before the enable swept over one scrub window");
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    for (int shift = 0; shift < 4; shift++)
      window_pass_alignment(shift);

    phase("scrub passes in operation, one read between each pair of windows");
    window_passes();

    phase("core reset swept over a row write of an idle pass");
    kept = 0;
    rewritten = 0;
    alarm_allowed[ALARM_ECC] = 1'b1;
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    alarm_allowed[ALARM_LANE + 1] = 1'b1;
    for (int offset = 0; offset < 12; offset++)
      idle_row_cut(offset, kept, rewritten);
    note($sformatf("row kept its faults after %0d cuts, rewritten after %0d", kept, rewritten));
    check(kept > 0 && rewritten > 0, "the core resets did not straddle the row write");
    reset_aligned(1'b1, 1'b0);
    alarm_allowed = '0;
    alarm_seen = '0;
    alarm_reported = '0;
    wait_scrub_passes();
    row_writes_over_window();
  endtask

  // =========================================================================
  // Run: scrub, row writes around the scrub window
  // =========================================================================

  // Writes a register at core edge `offset` of frame `frame`, the frame
  // after the one coming in. A ring_clk edge lands the write only on some
  // offsets of a frame, and at some clock ratios the same ones for many
  // frames. The frame's first sample is therefore held back for less than a
  // ring_clk cycle, so that the frame starts where the write lands on the
  // offset. Returns taken -1 when the frame did not start there.
  task automatic frame_write(input logic [7:0] address, input logic [31:0] value, input int frame,
                             input int offset, input string what, output longint taken);
    logic [31:0] data;
    longint start;
    longint index;
    while (epoch_samples <= BRANCHES * (frame - 1))
      @(posedge clk);
    taken = -1;
    if (epoch_samples > BRANCHES * frame) begin
      fail($sformatf("%s: frame %0d started before its write was placed", what, frame));
      return;
    end

    // First ring_clk edge whose write lands at or after the offset of a
    // frame that starts at the full rate
    index = ring_cycle;
    do begin
      index++;
      start = edge_at(request_time(ring_edge_time(index), 6)) + ACCESS_EDGES - offset;
    end while (start < frame_sample_cycle[frame - 1] + 2 * BRANCHES || start <= cycle);
    hold_sample = BRANCHES * frame;
    hold_until = start;

    while (ring_cycle < index)
      ring_edge();
    check(to_ps($realtime - DRIVE_SKEW) == to_ps(ring_edge_time(index)),
          $sformatf("%s: ring_clk edge %0d came at %0.3f ns, expected at %0.3f ns", what, index,
                    $realtime - DRIVE_SKEW, ring_edge_time(index)));
    access_now(1'b1, address, value, what, data, taken);
    while (epoch_samples <= BRANCHES * frame)
      @(posedge clk);
    if (frame_sample_cycle[frame] != start) begin
      fail($sformatf("%s: frame %0d started at edge %0d, held for edge %0d", what, frame,
                     frame_sample_cycle[frame], start));
      taken = -1;
    end
  endtask

  // Sum of ECC_COUNT.corrected over one frame, read between the bank reads
  // of branch 0 and the scrub window of two frames in a row.
  task automatic corrected_per_frame(input string what, output int rise);
    logic [31:0] first;
    logic [31:0] second;
    longint taken;
    int frame;
    frame = epoch_samples / BRANCHES + 1;
    while (epoch_samples <= BRANCHES * frame)
      @(posedge clk);
    timed_read(REG_ECC_COUNT, frame_sample_cycle[frame] + ROW_READ_DELAY, 1'b1, what, first, taken);
    while (epoch_samples <= BRANCHES * (frame + 1))
      @(posedge clk);
    timed_read(REG_ECC_COUNT, frame_sample_cycle[frame + 1] + ROW_READ_DELAY, 1'b1, what, second, taken);
    rise = int'(second[15:0]) - int'(first[15:0]);
  endtask

  // One ROW_CTRL row write to lane 0 at a chosen edge of a frame. SCRUB_EN
  // stays low for the whole sweep, so the row buffer holds no scrub row
  // ahead of the row write, and every write after the first sets GO again
  // with scrubbing off. The corrected count of the next whole frame must
  // then show the row's new state, as lane 0 reads rows 0 to 3 once a frame
  // for its primary of branch 0.
  task automatic timed_row_write(input int row, input bit fault, input int offset, input int mask_bit);
    logic [31:0] data;
    longint taken;
    int frame;
    int rise;
    string what;
    what = $sformatf("ROW_CTRL write for edge %0d of a frame, %s row %0d of lane 0", offset,
                     pick(fault, "a fault in", "clearing"), row);
    reg_write(REG_ROW_MASK_LO, fault ? 32'h1 << mask_bit : 32'd0);
    frame = epoch_samples / BRANCHES + 1;
    frame_write(REG_ROW_CTRL, {16'd0, 8'(row), 5'd0, 2'd0, 1'b1}, frame, offset, what, taken);
    if (taken < 0)
      return;
    for (int poll = 0; poll < poll_count; poll++) begin
      reg_read(REG_ROW_CTRL, data);
      if (data[0] === 1'b0)
        break;
    end
    check(data[0] === 1'b0, {what, ": ROW_CTRL.GO never cleared"});
    corrected_per_frame(what, rise);
    note($sformatf("%s: edge %0d of frame %0d, %0d corrected a frame", what,
                   taken - frame_sample_cycle[frame], frame, rise));
    check(rise == int'(fault), $sformatf("%s (edge %0d of frame %0d): ECC_COUNT rose by %0d in a frame, expected %0d",
                                         what, taken - frame_sample_cycle[frame], frame, rise, int'(fault)));
  endtask

  // Row writes around the start of the scrub window, about 125 cycles after
  // branch 0 of a frame reaches the pins, with nothing else in the row
  // buffer. The writes set and clear a fault in turn, one core edge apart.
  // Kendal-PFB interface, section 6.3, and Kendal-PFB plan, section 4.6.
  task automatic row_writes_over_window();
    localparam int FIRST_OFFSET = 112;
    localparam int LAST_OFFSET = 129;

    phase("ROW_CTRL writes swept over the scrub window, SCRUB_EN low");
    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    enable_filter(CTRL_ENABLE | CTRL_CHECK_EN);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, "row writes warm-up");
    reg_write(REG_ROW_MASK_HI, 32'd0);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      timed_row_write((offset / 2) % 4, offset % 2 == 0, offset, 5 + offset % 26);
    stop_samples();
    drain("row writes over the scrub window");
    reg_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_CHECK_EN);
  endtask

  // =========================================================================
  // Run: row_write
  // =========================================================================

  localparam int ROW_WRITES   = 8;
  localparam int SWEEP_FIRST  = 108;
  localparam int SWEEP_LAST   = 171;

  // GO timing of one case
  int          go_latest_set;
  int          go_latest_offset;
  int          go_read_first;
  int          go_read_last;

  function automatic logic [31:0] row_go(input int row, input int lane);
    return {16'd0, 8'(row), 5'd0, 2'(lane), 1'b1};
  endfunction

  // Rows of branch 4 g + lane, g = 0 to 3. The lane reads each of them once
  // a frame for its own primary, and before ROW_READ_DELAY.
  function automatic int primary_row(input int lane, input int index);
    return 4 * (4 * (index % 4) + lane) + (index / 4) % 4;
  endfunction

  function automatic void go_start();
    go_latest_set = -1;
    go_latest_offset = -1;
    go_read_first = -1;
    go_read_last = -1;
  endfunction

  function automatic void go_summary(input string state, input int bound);
    string reads;
    if (go_read_first < 0)
      reads = "no read was needed at the bound";
    else
      reads = $sformatf("reads for the bound landed at edges %0d to %0d", go_read_first, go_read_last);
    if (go_latest_set < 0)
      note($sformatf("%s: GO never seen set after a row write, bound %0d, %s", state, bound, reads));
    else if (go_latest_offset < 0)
      note($sformatf("%s: GO last seen set %0d edges after a row write, bound %0d, %s", state, go_latest_set,
                     bound, reads));
    else
      note($sformatf("%s: GO last seen set %0d edges after a row write at edge %0d of a frame, bound %0d, %s",
                     state, go_latest_set, go_latest_offset, bound, reads));
  endfunction

  // Rise of ECC_COUNT.corrected over whole frames, read ROW_READ_DELAY
  // after branch 0 of each. The frame coming in is the first when its read
  // can still be placed.
  task automatic corrected_count(input int frames, input string what, output int rise);
    logic [31:0] first;
    logic [31:0] last;
    longint taken;
    int frame;
    frame = (epoch_samples - 1) / BRANCHES;
    if (cycle + 40 > frame_sample_cycle[frame] + ROW_READ_DELAY)
      frame++;
    while (epoch_samples <= BRANCHES * frame)
      @(posedge clk);
    timed_read(REG_ECC_COUNT, frame_sample_cycle[frame] + ROW_READ_DELAY, 1'b1, what, first, taken);
    while (epoch_samples <= BRANCHES * (frame + frames))
      @(posedge clk);
    timed_read(REG_ECC_COUNT, frame_sample_cycle[frame + frames] + ROW_READ_DELAY, 1'b1, what, last, taken);
    rise = int'(last[15:0]) - int'(first[15:0]);
  endtask

  task automatic clear_edge_write(input logic [7:0] address, input logic [31:0] value, input string what,
                                  output longint taken);
    logic [31:0] data;
    ring_edge();
    access_now(1'b1, address, value, what, data, taken);
  endtask

  // Reads ROW_CTRL after a row write done at edge written, and requires GO
  // clear at edge written + bound or the first edge the ring allows after
  // it. Polls go first while GO is set and leave room for that read. A probe
  // edge other than 0 places the first poll there whatever room it leaves,
  // and with quick set the first poll that sees GO clear ends the reads.
  task automatic go_clear_check(input longint written, input int bound, input int probe, input int offset,
                                input bit quick, input string what, output logic [31:0] data);
    longint taken;
    longint target;
    int seen_set;
    int seen_clear;
    bit forced;
    bit room;
    seen_set = -1;
    seen_clear = -1;
    target = written + probe;
    forced = probe > 0;
    room = probe + READ_SPACING <= bound || probe == 0;
    while (forced || target + READ_SPACING <= written + bound) begin
      forced = 1'b0;
      timed_read(REG_ROW_CTRL, target, 1'b1, what, data, taken);
      if (data[0] !== 1'b1) begin
        seen_clear = int'(taken - written);
        break;
      end
      seen_set = int'(taken - written);
      target = taken + READ_SPACING;
    end
    if (!(quick && seen_clear >= 0)) begin
      timed_read(REG_ROW_CTRL, written + bound, 1'b1, what, data, taken);
      if (data[0] === 1'b1)
        seen_set = int'(taken - written);
      else if (seen_clear < 0)
        seen_clear = int'(taken - written);
      if (room && (go_read_first < 0 || taken - written < go_read_first))
        go_read_first = int'(taken - written);
      if (room && taken - written > go_read_last)
        go_read_last = int'(taken - written);
      check(data[0] === 1'b0,
            $sformatf("%s: ROW_CTRL.GO still set %0d edges after the write, expected clear within %0d", what,
                      taken - written, bound));
    end
    if (seen_set > go_latest_set) begin
      go_latest_set = seen_set;
      go_latest_offset = offset;
    end
    note($sformatf("%s: GO last seen set at edge %0d, first seen clear at edge %0d after the write",
                   what, seen_set, seen_clear));
  endtask

  // Row writes with GO to primary rows of every lane, each sent as soon as
  // the read before it shows GO clear. ROW_MASK is sampled at each ROW_CTRL
  // write, so it is written once.
  task automatic back_to_back(input bit fault, input int bound, input string state);
    logic [31:0] data;
    longint taken;
    int lane;
    int row;
    string what;
    reg_write(REG_ROW_MASK_LO, fault ? 32'h0000_0080 : 32'd0);
    reg_write(REG_ROW_MASK_HI, 32'd0);
    for (int index = 0; index < ROW_WRITES; index++) begin
      lane = index % 4;
      row = primary_row(lane, index / 4);
      what = $sformatf("row write %0d of %0d back to back, %s row %0d of lane %0d, %s", index + 1, ROW_WRITES,
                       pick(fault, "a fault in", "clearing"), row, lane, state);
      clear_edge_write(REG_ROW_CTRL, row_go(row, lane), what, taken);
      go_clear_check(taken, bound, 0, -1, 1'b1, what, data);
      if (data[0] !== 1'b0)
        return;
    end
  endtask

  task automatic faults_per_frame(input int expected, input string what);
    int rise;
    corrected_count(1, what, rise);
    check(rise == expected, $sformatf("%s: ECC_COUNT.corrected rose by %0d in a frame, expected %0d",
                                      what, rise, expected));
  endtask

  // A new stream before this one runs out, so the sequencer never waits
  task automatic renew_stream(input logic [31:0] control, input string what);
    if (epoch_samples < STREAM_SIZE - BRANCHES * 28)
      return;
    stop_samples();
    drain(what);
    enable_filter(control);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, what);
  endtask

  // A core reset clears GO and drops a waiting row write, and the pass
  // after it rewrites every bank row
  task automatic fresh_core(input string what);
    stop_samples();
    if (epoch_open)
      drain(what);
    reset_aligned(1'b1, 1'b0);
    wait_scrub_done();
    configure();
  endtask

  task automatic start_stream(input logic [31:0] control, input string what);
    enable_filter(control);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, what);
  endtask

  // Lands a ROW_CTRL write on the first edge from SWEEP_FIRST to SWEEP_LAST
  // of a frame that no earlier write of the pass took, in the frame after
  // the one whose samples are coming in
  task automatic sweep_write(input logic [31:0] value, inout logic [63:0] swept, output longint taken,
                             output int offset);
    taken = -1;
    offset = SWEEP_FIRST;
    while (offset <= SWEEP_LAST && swept[offset - SWEEP_FIRST])
      offset++;
    if (offset > SWEEP_LAST) begin
      fail($sformatf("row write sweep: every edge from %0d to %0d of a frame already taken", SWEEP_FIRST, SWEEP_LAST));
      return;
    end
    frame_write(REG_ROW_CTRL, value, (epoch_samples - 1) / BRANCHES + 1, offset,
                $sformatf("ROW_CTRL write at edge %0d of a frame", offset), taken);
    if (taken >= 0)
      swept[offset - SWEEP_FIRST] = 1'b1;
  endtask

  // Row writes from the scrub window to edge 43 of the next frame, in two
  // passes. The first pass writes on every edge and polls each write once
  // at most, so the read at the bound falls on its edge. With SCRUB_EN low
  // its writes plant a fault in one more primary row each, and the next
  // frame's corrected count must show them all. The second pass writes
  // clean rows on every other edge and polls once at a random edge up to 32
  // past the latest one at which GO was seen set, to find how late GO can
  // clear, so its read at the bound comes later.
  task automatic bound_sweep(input bit scrub);
    logic [31:0] control;
    logic [31:0] data;
    logic [63:0] swept;
    longint taken;
    int trial;
    int offset;
    int probe;
    int lane;
    int row;
    bit fault;
    string state;
    string what;
    control = scrub ? CTRL_RUN : (CTRL_ENABLE | CTRL_CHECK_EN);
    state = {"filter running, SCRUB_EN ", pick(scrub, "high", "low")};
    phase({"row writes swept over the scrub window for the GO bound, ", state});
    reg_write(REG_CTRL, control);
    reg_write(REG_ROW_MASK_HI, 32'd0);
    wait_cycles(300);
    go_start();
    trial = 0;
    for (int pass = 0; pass < 2; pass++) begin
      fault = !scrub && pass == 0;
      reg_write(REG_ROW_MASK_LO, fault ? 32'h0000_0400 : 32'd0);
      swept = pass == 0 ? '0 : {32{2'b10}};
      for (int index = 0; index < (SWEEP_LAST - SWEEP_FIRST + 1) / (pass + 1); index++) begin
        renew_stream(control, {state, ", new stream"});
        lane = trial % 4;
        row = primary_row(lane, trial / 4);
        if (pass == 0)
          probe = 80 + (trial * 23) % (GO_RUNNING_BOUND - READ_SPACING - 80);
        else
          probe = go_latest_set + 1 + random_below(32);
        if (probe >= GO_RUNNING_BOUND)
          probe = GO_RUNNING_BOUND - 1;
        sweep_write(row_go(row, lane), swept, taken, offset);
        if (taken < 0)
          return;
        what = $sformatf("row write at edge %0d of a frame, %s row %0d of lane %0d, %s", offset,
                         pick(fault, "a fault in", "clearing"), row, lane, state);
        go_clear_check(taken, GO_RUNNING_BOUND, probe, offset, 1'b0, what, data);
        if (data[0] !== 1'b0)
          return;
        if (fault)
          faults_per_frame(trial + 1, what);
        trial++;
      end
    end
    go_summary(state, GO_RUNNING_BOUND);
  endtask

  // The input pauses mid-frame, so no scrub window comes and the row write
  // waits with GO set. A rewrite then moves it from lane 2 to lane 0 and
  // names another row. One row of lane 0 must come out faulty, read once a
  // frame, where a second row write would give two and lane 2 about one in
  // three frames. Which row was taken depends on when the scrubber read it.
  task automatic rewrite_while_set();
    localparam int FIRST_ROW = 1;
    localparam int SECOND_ROW = 2;
    logic [31:0] data;
    longint taken;
    int resume_frame;
    int rise;
    int first_left;
    string what;
    what = "ROW_CTRL rewritten while GO is set";
    phase("ROW_CTRL rewritten while GO is set, input paused");
    fresh_core(what);
    start_stream(CTRL_ENABLE | CTRL_CHECK_EN, what);
    while (epoch_samples % BRANCHES != 40)
      @(posedge clk);
    stop_samples();
    wait_cycles(400);

    // Write and rewrite in the pause
    reg_write(REG_ROW_MASK_LO, 32'h0000_0200);
    reg_write(REG_ROW_MASK_HI, 32'd0);
    clear_edge_write(REG_ROW_CTRL, row_go(FIRST_ROW, 2), what, taken);
    reg_read(REG_ROW_CTRL, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("%s: ROW_CTRL %08h with the input paused, expected GO set until a scrub window %s", what,
                     data, "comes, so the rewrite could not be placed"));
      return;
    end
    clear_edge_write(REG_ROW_CTRL, row_go(SECOND_ROW, 0), what, taken);
    reg_read(REG_ROW_CTRL, data);
    check(data[15:0] === row_go(SECOND_ROW, 0),
          $sformatf("%s: ROW_CTRL %08h after the rewrite, expected %08h with GO still set", what, data,
                    row_go(SECOND_ROW, 0)));

    // One row write when the input resumes
    resume_frame = epoch_samples / BRANCHES;
    sample_credit = STREAM_SIZE - 64 - epoch_samples;
    while (epoch_samples <= BRANCHES * (resume_frame + 3))
      @(posedge clk);
    reg_read(REG_ROW_CTRL, data);
    check(data[0] === 1'b0, {what, ": GO still set three frames after the input resumed, ",
                             "expected clear by the second scrub window"});
    corrected_count(3, what, rise);
    check(rise == 3, $sformatf("%s: ECC_COUNT.corrected rose by %0d in three frames, %s", what, rise,
                               "expected 3 from one faulty row of lane 0"));

    // Clear both rows
    reg_write(REG_ROW_MASK_LO, 32'd0);
    clear_edge_write(REG_ROW_CTRL, row_go(FIRST_ROW, 0), {what, ", clearing the first row"}, taken);
    go_clear_check(taken, GO_RUNNING_BOUND, 0, -1, 1'b1, {what, ", clearing the first row"}, data);
    if (data[0] !== 1'b0)
      return;
    corrected_count(3, what, first_left);
    check(first_left == 0 || first_left == 3,
          $sformatf("%s: ECC_COUNT.corrected rose by %0d in three frames with row %0d cleared, expected 0 or 3",
                    what, first_left, FIRST_ROW));
    if (first_left == 0 || first_left == 3)
      note($sformatf("%s: the row write took row %0d", what, first_left == 0 ? FIRST_ROW : SECOND_ROW));
    clear_edge_write(REG_ROW_CTRL, row_go(SECOND_ROW, 0), {what, ", clearing the second row"}, taken);
    go_clear_check(taken, GO_RUNNING_BOUND, 0, -1, 1'b1, {what, ", clearing the second row"}, data);
    corrected_count(3, what, rise);
    check(rise == 0, $sformatf("%s: ECC_COUNT.corrected rose by %0d in three frames with rows %0d and %0d %s",
                               what, rise, FIRST_ROW, SECOND_ROW, "of lane 0 cleared, expected 0"));
  endtask

  // The write's last byte is sampled at the first ring_clk edge after rst_n
  // rises, so it is the first access the core takes after the reset
  task automatic go_after_reset();
    localparam int ROW = 77;
    localparam int LANE = 3;
    logic [31:0] data;
    real release_at;
    longint taken;
    string what;
    what = "ROW_CTRL write in the first access after a core reset";
    phase(what);
    stop_samples();
    if (epoch_open)
      drain(what);
    ring_edge();
    core_reset_now();
    repeat (RESET_CYCLES + 1)
      ring_edge();
    release_at = off_edge($realtime - DRIVE_SKEW + 5.5 * ring_period);
    fork
      begin
        wait_until(release_at);
        rst_n = 1'b1;
      end
    join_none
    access_now(1'b1, REG_ROW_CTRL, row_go(ROW, LANE), what, data, taken);
    go_start();
    go_clear_check(taken, GO_IDLE_BOUND, 0, -1, 1'b0, what, data);
    check(data[15:0] === (row_go(ROW, LANE) & 32'hFFFE),
          $sformatf("%s: ROW_CTRL %08h, expected %08h, the fields written and GO clear", what, data,
                    row_go(ROW, LANE) & 32'hFFFE));
    go_summary("filter disabled after a core reset, SCRUB_EN high", GO_IDLE_BOUND);
  endtask

  task automatic run_row_write();
    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;

    phase("back-to-back row writes, filter disabled, SCRUB_EN high");
    go_start();
    reg_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_CHECK_EN);
    back_to_back(1'b0, GO_IDLE_BOUND, "filter disabled, SCRUB_EN high");
    go_summary("filter disabled, SCRUB_EN high", GO_IDLE_BOUND);

    phase("back-to-back row writes, filter disabled, SCRUB_EN low");
    go_start();
    reg_write(REG_CTRL, CTRL_CHECK_EN);
    back_to_back(1'b1, GO_IDLE_BOUND, "filter disabled, SCRUB_EN low");
    go_summary("filter disabled, SCRUB_EN low", GO_IDLE_BOUND);
    start_stream(CTRL_ENABLE | CTRL_CHECK_EN, "faults planted with the filter disabled");
    faults_per_frame(ROW_WRITES, "faults planted back to back with the filter disabled and SCRUB_EN low");

    phase("back-to-back row writes, filter running, SCRUB_EN low");
    fresh_core("back-to-back row writes, filter running");
    start_stream(CTRL_ENABLE | CTRL_CHECK_EN, "back-to-back row writes, filter running");
    go_start();
    back_to_back(1'b1, GO_RUNNING_BOUND, "filter running, SCRUB_EN low");
    faults_per_frame(ROW_WRITES, "faults planted back to back with the filter running and SCRUB_EN low");
    back_to_back(1'b0, GO_RUNNING_BOUND, "filter running, SCRUB_EN low");
    faults_per_frame(0, "faults cleared back to back with the filter running and SCRUB_EN low");
    go_summary("filter running, SCRUB_EN low, back to back", GO_RUNNING_BOUND);

    fresh_core("row writes over the scrub window");
    start_stream(CTRL_RUN, "row writes over the scrub window");
    bound_sweep(1'b1);
    bound_sweep(1'b0);

    rewrite_while_set();
    go_after_reset();
  endtask

  // =========================================================================
  // Run: golden_race
  // =========================================================================

  // Edges from the scrubber's read of the odd word of a row to the issue
  // of that row in an idle pass
  localparam int GOLD_READ_LEAD = 7;

  // Edges from the end of a core reset to the read of golden word w in the
  // first idle pass
  function automatic int gold_read_lead(input int word);
    return SCRUB_FIRST_PASS - 2 * (255 - word / 2) - GOLD_READ_LEAD - (1 - word % 2);
  endfunction

  // A word with one flipped code bit is planted with scrubbing stopped, so
  // the first idle pass after the core reset reads it and queues the
  // corrected old word for its write-back. The ring writes a new word at a
  // chosen edge around that read, and the store must keep the ring's word.
  // Kendal-PFB interface, sections 6.2 and 8.
  task automatic gold_write_race(input int word, input int offset, input logic [15:0] new_word);
    logic [31:0] data;
    real send_at;
    longint taken;
    string what;
    what = $sformatf("GOLD_DATA write %0d edges after the scrub read of word %0d with a corrected error",
                     offset, word);

    reg_write(REG_CTRL, CTRL_CHECK_EN);
    wait_cycles(8);
    plant_gold(word, 22'h00_0008);

    // The pass starts at the reset's end and reads no ring word before the write
    core_reset_before(gold_read_lead(word) + offset, 6, send_at);
    reg_write(REG_GOLD_ADDR, word);
    while ($realtime - DRIVE_SKEW < send_at - 1.0)
      ring_edge();
    access_now(1'b1, REG_GOLD_DATA, {16'd0, new_word}, what, data, taken);
    check(taken == core_reset_end + gold_read_lead(word) + offset,
          $sformatf("%s: write landed at edge %0d after the reset, expected %0d", what, taken - core_reset_end,
                    gold_read_lead(word) + offset));

    // Read back once the old word's write-back would have been done
    wait_cycles(40);
    reg_write(REG_GOLD_ADDR, word);
    reg_read(REG_GOLD_DATA, data);
    check(data[15:0] === new_word, $sformatf("%s: word %0d reads %04h after the write of %04h, old word %04h",
                                             what, word, data[15:0], new_word, coef[word]));
    coef[word] = new_word;
  endtask

  // Each offset is taken by an odd and an even word, whose write-backs
  // leave a cycle apart
  task automatic run_golden_race();
    localparam int FIRST_OFFSET = -1;
    localparam int LAST_OFFSET = 7;
    int word;

    phase("GOLD_DATA writes swept over the scrub read of a word with a corrected error");
    for (int index = 0; index < 2 * (LAST_OFFSET - FIRST_OFFSET + 1); index++) begin
      word = 301 + 11 * index;
      gold_write_race(word, FIRST_OFFSET + index / 2, coef[word] ^ 16'h2A55);
    end

    // Every bank must hold the ring's words after two passes
    phase("frames over the rewritten words");
    reset_aligned(1'b1, 1'b0);
    wait_scrub_done();
    wait_scrub_passes();
    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    enable_filter(CTRL_RUN);
    send_frames(FIRST_FRAME + 3);
    disable_filter(CTRL_RUN);
    drain("frames over the rewritten words");
    check_counts_quiet("frames over the rewritten words");
  endtask

  // =========================================================================
  // Run: disable_cut
  // =========================================================================

  // Frame edge at which the pins take branch 3, the sample that completes
  // group 0, at the full rate
  localparam int GROUP0_EDGE = 7;

  // A CTRL write clears ENABLE at a chosen edge around the sample that
  // completes group 0 of frame cut_frame, with the samples stopped after
  // that sample or running on into the frame. The run must send exactly its
  // complete frames, in order and unmixed, and so must the run after it.
  // Kendal-PFB interface, sections 3 and 4.
  task automatic disable_cut(input int cut_frame, input int offset, input bit run_on, input string previous_cut,
                             output string what);
    longint taken;
    string run;
    what = $sformatf("disable %0d edges from the sample completing group 0 of frame %0d, samples %s", offset,
                     cut_frame, pick(run_on, "running on", "stopped after it"));
    run = {"run after the ", previous_cut};
    note({run, ", ending with the ", what});
    sample_credit = BRANCHES * cut_frame + (run_on ? 40 : 4) - epoch_samples;
    frame_write(REG_CTRL, CTRL_RUN & ~CTRL_ENABLE, cut_frame, GROUP0_EDGE + offset, what, taken);
    filter_enabled = 1'b0;
    wait_samples_sent();
    record_samples = 1'b0;
    drain(run);
    check(frames_received == cut_frame - FIRST_FRAME,
          $sformatf("%s: %0d frames sent, expected %0d", run, frames_received, cut_frame - FIRST_FRAME));
  endtask

  task automatic run_disable_cut();
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET = 6;
    string previous_cut;
    string what;
    int offset;
    int errors;
    bit repeated;
    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;

    // Each run is checked by the enable after it, and the frames of the tag
    // that a cut leaves behind are complete in every other run. A failed run
    // is followed by a core reset, and its own cut is then repeated once so
    // that the run after it starts clean.
    phase("disables swept over the sample that completes group 0 of a frame");
    previous_cut = "start-up";
    offset = FIRST_OFFSET;
    repeated = 1'b0;
    while (offset <= LAST_OFFSET) begin
      errors = error_count;
      enable_filter(CTRL_RUN);
      disable_cut(10 - (offset - FIRST_OFFSET) % 2, offset, (offset - FIRST_OFFSET) % 4 >= 2, previous_cut, what);
      if (error_count == errors) begin
        previous_cut = what;
        repeated = 1'b0;
        offset++;
        continue;
      end
      note($sformatf("run after the %s: %0d errors", previous_cut, error_count - errors));
      reset_aligned(1'b1, 1'b0);
      wait_scrub_done();
      configure();
      previous_cut = "core reset";
      if (repeated)
        offset++;
      repeated = !repeated;
    end

    phase("ten frames after the last cut");
    enable_filter(CTRL_RUN);
    note({"run after the ", previous_cut, ", ten frames"});
    send_frames(10);
    disable_filter(CTRL_RUN);
    drain({"run after the ", previous_cut});
    check(frames_received == 3, $sformatf("run after the %s: %0d frames sent, expected 3", previous_cut, frames_received));
    check_counts_quiet("disable_cut");
  endtask

  // =========================================================================
  // Run: disable_force
  // =========================================================================

  // The double slot of sequencer frame 21, 14 frames after the first,
  // comes first and needs groups 14 and 15 of frame 20. The input stops after group 14 of frame 20 and the
  // filter is disabled while the sequencer waits for group 15, so frame 20
  // is discarded. A LANE_FORCE write after the output drained must start no
  // slot of it: no duplicate comparison, ECC report or frame follows, and
  // the next run is sent whole. Each of the four lanes is forced in turn,
  // and in the next run STATUS.LANE_OUT names that lane alone and no alarm
  // rises: with no lane out, the forced lane is the one that leaves.
  // Kendal-PFB interface, sections 3, 4 and 8.
  task automatic disable_force(input int lane);
    localparam int CUT_FRAME = 20;
    logic [31:0] dup_count;
    logic [31:0] frame_count;
    logic [31:0] ecc_count;
    longint taken;
    bit reached;
    int frames_taken;
    string what;
    what = $sformatf("LANE_FORCE of lane %0d after frame %0d was cut", lane, CUT_FRAME);
    phase(what);

    enable_filter(CTRL_RUN);
    sample_credit = BRANCHES * CUT_FRAME + 60;
    wait_samples_sent();
    wait_cycles(300);
    disable_filter(CTRL_RUN);
    drain(what);
    check(frames_received == CUT_FRAME - FIRST_FRAME,
          $sformatf("%s: %0d frames sent before the force, expected %0d", what, frames_received, CUT_FRAME - FIRST_FRAME));

    // Counts stand still from the drain on
    reg_read(REG_DUP_COUNT, dup_count);
    reg_read(REG_FRAME_COUNT, frame_count);
    reg_read(REG_ECC_COUNT, ecc_count);
    parity_write(REG_LANE_FORCE, 32'd1 << lane, frame_sample_cycle[CUT_FRAME], lane % 2, what, taken);
    wait_cycles(600);
    reg_expect(REG_DUP_COUNT, 32'hFFFF_FFFF, dup_count, {what, ": DUP_COUNT"});
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frame_count, {what, ": FRAME_COUNT"});
    reg_expect(REG_ECC_COUNT, 32'hFFFF_FFFF, ecc_count, {what, ": ECC_COUNT"});
    reg_expect(REG_MISMATCHES, 32'hFFFF_FFFF, 32'd0, {what, ": MISMATCHES"});
    reg_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": FAULT_COUNT"});
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, 32'd0, {what, ": ALARM"});

    // Three lanes from the next enable on
    enable_filter(CTRL_RUN);
    sample_credit = BRANCHES * 12;
    wait_status_bit(lane, 1'b1, 8, reached, frames_taken);
    check(reached, $sformatf("%s: STATUS.LANE_OUT[%0d] not set in the next run", what, lane));
    wait_samples_sent();
    disable_filter(CTRL_RUN);
    drain({what, ", next run"});
    check(frames_received == 12 - FIRST_FRAME,
          $sformatf("%s: %0d frames sent in the next run, expected %0d", what, frames_received, 12 - FIRST_FRAME));
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, {what, ", next run: FRAME_COUNT"});
    reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ", next run: DROP_COUNT"});
    reg_expect(REG_MISMATCHES, 32'hFFFF_FFFF, 32'd0, {what, ", next run: MISMATCHES"});
    reg_expect(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ", next run: ECC_COUNT"});
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, 32'd0, {what, ", next run: ALARM"});
    reg_expect(REG_STATUS, 32'h1DF, 32'd1 << lane, {what, ", next run: STATUS"});
    reg_write(REG_LANE_FORCE, 32'd0);
  endtask

  // Writes a register at the first core edge that the ring allows whose
  // distance from edge reference has the parity given. The idle scrubber
  // writes the banks every other cycle, so the two parities meet its writes
  // differently.
  task automatic parity_write(input logic [7:0] address, input logic [31:0] value, input longint reference,
                              input int parity, input string what, output longint taken);
    logic [31:0] data;
    longint landing;
    if (!just_after_ring_edge())
      ring_edge();
    forever begin
      landing = edge_at(request_time($realtime - DRIVE_SKEW, 6)) + ACCESS_EDGES;
      if ((landing - reference) % 2 == parity)
        break;
      ring_edge();
    end
    access_now(1'b1, address, value, what, data, taken);
  endtask

  task automatic run_disable_force();
    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    for (int lane = 0; lane < 4; lane++) begin
      disable_force(lane);
      reset_aligned(1'b1, 1'b0);
      wait_scrub_done();
      configure();
    end
  endtask

  // =========================================================================
  // Run: row_lane
  // =========================================================================

  // Edge of a frame at which its sequencer frame's slot time 15 starts at
  // the full rate, 120 cycles after branch 0 reaches the lanes' write
  // ports five edges after the pins
  localparam int SLOT15_EDGE = 125;
  localparam int SLOT_POSITIONS = 14;

  // Lane that computes the duplicate of branch b in sequencer frame F of
  // the four-lane schedule with the map never frozen, or -1 in the double
  // slot. Kendal-PFB plan, section 4.2.
  function automatic int duplicate_lane(input int frame, input int branch);
    int rotation;
    int position;
    int group;
    rotation = frame - FIRST_FRAME;
    position = rotation % SLOT_POSITIONS;
    position = position == 0 ? 0 : position + 1;
    group = branch / 4;
    if (group >= 14 || (position >= 2 && (group == position - 2 || group == position - 1)))
      return -1;
    return (branch % 4 + 1 + rotation % 3) % 4;
  endfunction

  // Reads of one bank row by one lane over frames first to first + frames - 1,
  // for a row of branch b = 4 g, g = 0 to 3, whose primary is on lane 0
  function automatic int row_reads(input int lane, input int row, input int first, input int frames);
    int reads;
    reads = 0;
    for (int frame = first; frame < first + frames; frame++) begin
      if (lane == 0 || duplicate_lane(frame, row / 4) == lane)
        reads++;
    end
    return reads;
  endfunction

  // ECC_COUNT rises over whole frames, read ROW_READ_DELAY after branch 0
  // of the first and of the last frame. The first frame is the earliest
  // one given whose read can still be placed.
  task automatic ecc_rises(inout int first, input int frames, input string what, output int corrected,
                           output int uncorrectable);
    logic [31:0] first_count;
    logic [31:0] last_count;
    longint taken;
    if ((epoch_samples - 1) / BRANCHES > first)
      first = (epoch_samples - 1) / BRANCHES;
    if (epoch_samples > BRANCHES * first && cycle + 40 > frame_sample_cycle[first] + ROW_READ_DELAY)
      first++;
    while (epoch_samples <= BRANCHES * first)
      @(posedge clk);
    timed_read(REG_ECC_COUNT, frame_sample_cycle[first] + ROW_READ_DELAY, 1'b1, what, first_count, taken);
    while (epoch_samples <= BRANCHES * (first + frames))
      @(posedge clk);
    timed_read(REG_ECC_COUNT, frame_sample_cycle[first + frames] + ROW_READ_DELAY, 1'b1, what, last_count, taken);
    corrected = int'(last_count[15:0]) - int'(first_count[15:0]);
    uncorrectable = int'(last_count[31:16]) - int'(first_count[31:16]);
  endtask

  task automatic wait_go_clear(input string what);
    logic [31:0] data;
    for (int poll = 0; poll < poll_count; poll++) begin
      reg_read(REG_ROW_CTRL, data);
      if (data[0] === 1'b0)
        return;
    end
    fail({what, ": ROW_CTRL.GO never cleared"});
  endtask

  // A row write with GO waits in a pause of the input, with LANE first and
  // its mask. A second ROW_CTRL write without GO, at a chosen edge around
  // the start of slot time 15 of the first frame after the pause, names the
  // other lane and mask. Lane 0 takes a correctable mask and reads the row
  // for its primary in every frame, and the other lane takes an
  // uncorrectable one and reads it only for duplicates, so the outputs stay
  // exact. ECC_COUNT must then show the row in exactly one of the lanes,
  // with its own mask. Kendal-PFB interface, section 6.3.
  task automatic row_lane_change(input int row, input int first_lane, input int second_lane, input int offset);
    localparam int FRAMES = 6;
    logic [31:0] data;
    logic [31:0] first_mask;
    logic [31:0] second_mask;
    longint taken;
    int frame;
    int corrected;
    int uncorrectable;
    int duplicates;
    string what;
    what = $sformatf("ROW_CTRL lane %0d with GO, then lane %0d at edge %0d of slot time 15, row %0d", first_lane,
                     second_lane, offset, row);
    first_mask = first_lane == 0 ? 32'h0000_0010 : 32'h0000_0011;
    second_mask = second_lane == 0 ? 32'h0000_0010 : 32'h0000_0011;

    // Pause at a frame boundary, where no scrub window comes
    sample_credit = (BRANCHES - epoch_samples % BRANCHES) % BRANCHES;
    wait_samples_sent();
    wait_cycles(300);
    frame = epoch_samples / BRANCHES;
    hold_sample = BRANCHES * frame;
    hold_until = cycle + 1_000_000;
    reg_write(REG_ROW_MASK_LO, first_mask);
    reg_write(REG_ROW_CTRL, row_go(row, first_lane));
    reg_read(REG_ROW_CTRL, data);
    check(data[0] === 1'b1, $sformatf("%s: ROW_CTRL %08h with the input paused, expected GO set", what, data));
    reg_write(REG_ROW_MASK_LO, second_mask);

    // Second write as the input resumes
    sample_credit = STREAM_SIZE - 64 - epoch_samples;
    frame_write(REG_ROW_CTRL, row_go(row, second_lane) & ~32'd1, frame, SLOT15_EDGE + offset, what, taken);
    wait_go_clear(what);
    frame++;
    ecc_rises(frame, FRAMES, what, corrected, uncorrectable);
    duplicates = row_reads(first_lane == 0 ? second_lane : first_lane, row, frame + 1, FRAMES);
    note($sformatf("%s: ECC_COUNT rose by %0d corrected and %0d uncorrectable over %0d frames", what, corrected,
                   uncorrectable, FRAMES));
    check((corrected == FRAMES && uncorrectable == 0) || (corrected == 0 && uncorrectable == duplicates && duplicates > 0),
          $sformatf("%s: %0d corrected and %0d uncorrectable reads in %0d frames, expected %0d and 0 from lane 0 %s",
                    what, corrected, uncorrectable, FRAMES, FRAMES,
                    $sformatf("or 0 and %0d from lane %0d", duplicates, first_lane == 0 ? second_lane : first_lane)));

    // Both lanes clean again
    reg_write(REG_ROW_MASK_LO, 32'd0);
    reg_write(REG_ROW_CTRL, row_go(row, first_lane));
    wait_go_clear({what, ", clearing"});
    reg_write(REG_ROW_CTRL, row_go(row, second_lane));
    wait_go_clear({what, ", clearing"});
  endtask

  task automatic run_row_lane();
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET = 8;
    int other;
    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    reg_write(REG_ROW_MASK_HI, 32'd0);
    enable_filter(CTRL_ENABLE);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, "row_lane warm-up");

    phase("ROW_CTRL writes that change LANE swept over slot time 15, SCRUB_EN and CHECK_EN low");
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      renew_stream(CTRL_ENABLE, "row_lane, new stream");
      other = 1 + (offset - FIRST_OFFSET) % 3;
      if ((offset - FIRST_OFFSET) % 2 == 0)
        row_lane_change(primary_row(0, offset - FIRST_OFFSET), 0, other, offset);
      else
        row_lane_change(primary_row(0, offset - FIRST_OFFSET), other, 0, offset);
    end
    stop_samples();
    drain("row_lane");
  endtask

  // =========================================================================
  // Run: energy_delay
  // =========================================================================

  // Edge after branch 0 of the second frame after the last output frame of
  // a window at which the bench reads that window's verdict, midway between
  // judgements for windows of one frame
  localparam int VERDICT_EDGE = 111;

  // Lanes out of tolerance in window k by the rule of Kendal-PFB plan,
  // section 5.4, in integers
  function automatic logic [3:0] energy_outcome(input int window_frames, input int delay, input int tolerance,
                                                input int window);
    longint output_energy;
    longint input_energy;
    longint expected;
    longint difference;
    logic [3:0] outcome;
    int frame;
    outcome = 4'd0;
    for (int lane = 0; lane < lane_count; lane++) begin
      output_energy = 0;
      input_energy = 0;
      for (int f = 0; f < window_frames; f++) begin
        frame = FIRST_FRAME + window * window_frames + f;
        for (int branch = lane; branch < BRANCHES; branch += lane_count) begin
          output_energy += word_energy(expected_word(frame, branch));
          input_energy += sample_energy(BRANCHES * (frame - delay) + branch);
        end
      end
      expected = (input_energy * energy_gain) >>> 16;
      difference = output_energy - expected;
      if (difference < 0)
        difference = -difference;
      outcome[lane] = difference > ((expected * tolerance) >>> 6);
    end
    return outcome;
  endfunction

  // One enable whose input stops one frame after the last output frame of
  // window windows - 1. ENERGY_STATUS is read once a window, and reads that
  // cannot be placed in time are left to a repeat of the same stream. Every
  // verdict, the lost votes and alarm_energy must follow the sums of each
  // window. With windows of one frame the window after the last ends with
  // the input, and its votes and alarm may or may not be counted.
  task automatic energy_verdicts(input int window_code, input int delay, input int tolerance, input int windows);
    logic [31:0] data;
    logic [31:0] verdict [0:15];
    logic [3:0] outcome [0:15];
    logic [3:0] trailing;
    logic [15:0] read_done;
    longint target;
    longint taken;
    int window_frames;
    int last_frame;
    int votes [0:3];
    int kinds;
    int agreed;
    bit all_out;
    string what;
    window_frames = 1 << window_code;
    what = $sformatf("windows of %0d frames, group delay %0d, tolerance %0d", window_frames, delay, tolerance);
    phase(what);
    reg_write(REG_ENERGY_CTRL, {16'd0, tolerance[7:0], 1'b0, delay[2:0], 1'b0, window_code[2:0]});
    read_done = '0;

    for (int pass = 0; pass < 3 && read_done != 16'((1 << windows) - 1); pass++) begin
      reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
      clear_alarms();
      alarm_allowed[ALARM_ENERGY] = 1'b1;
      enable_filter(CTRL_RUN);
      last_frame = FIRST_FRAME + windows * window_frames - 1;
      sample_credit = BRANCHES * (last_frame + 2);
      for (int window = 0; window < windows; window++) begin
        if (read_done[window])
          continue;
        while (epoch_samples <= BRANCHES * (FIRST_FRAME + (window + 1) * window_frames - 1))
          @(posedge clk);
        target = frame_sample_cycle[FIRST_FRAME + (window + 1) * window_frames - 1] + 2 * 2 * BRANCHES + VERDICT_EDGE;
        timed_read(REG_ENERGY_STATUS, target, 1'b1, {what, ": ENERGY_STATUS"}, verdict[window], taken);
        if (taken >= target && taken < target + 32)
          read_done[window] = 1'b1;
      end
      wait_samples_sent();
      drain(what);
      reg_read(REG_FAULT_COUNT, data);
    end

    // Verdicts from the sums of the last pass, the same stream as the others
    kinds = 0;
    agreed = 0;
    all_out = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      votes[lane] = 0;
    trailing = window_frames == 1 ? energy_outcome(window_frames, delay, tolerance, windows) : 4'd0;
    for (int window = 0; window < windows; window++) begin
      outcome[window] = energy_outcome(window_frames, delay, tolerance, window);
      if (window > 0 && outcome[window] != outcome[0])
        kinds++;
      if (outcome[window] == 4'hF)
        all_out = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (outcome[window] == 4'd1 << lane)
          votes[lane]++;
      if (!read_done[window])
        fail($sformatf("%s: ENERGY_STATUS of window %0d could not be read between judgements", what, window));
      else if (verdict[window] === {23'd0, 1'b1, 4'd0, outcome[window]})
        agreed++;
      else
        fail($sformatf("%s: window %0d, ENERGY_STATUS %03h, the sums give %03h", what, window,
                       verdict[window], {1'b1, 4'd0, outcome[window]}));
    end
    note($sformatf("%s: %0d of %0d verdicts agree with the sums", what, agreed, windows));
    check(kinds > 0, $sformatf("%s: stimulus gives every window the verdict %b", what, outcome[0]));
    for (int lane = 0; lane < 4; lane++)
      check(lane_faults(data, lane) == votes[lane] || lane_faults(data, lane) == votes[lane] + (trailing == 4'd1 << lane),
            $sformatf("%s: FAULT_COUNT %08h, the sums give lane %0d %0d lost votes", what, data, lane, votes[lane]));
    check(alarm_seen[ALARM_ENERGY] == all_out || (alarm_seen[ALARM_ENERGY] && trailing == 4'hF),
          $sformatf("%s: alarm_energy %0d, the sums give %0d", what, alarm_seen[ALARM_ENERGY], all_out));
  endtask

  task automatic run_energy_delay();
    configure();
    reg_write(REG_VOTE_LIMIT, 32'd255);
    sample_source = SOURCE_NOISE;
    noise_offset = 0;
    noise_shift = 0;
    step_frame = 12;
    gap_percent = 0;
    ready_mode = READY_ON;
    energy_verdicts(0, 2, 16, 12);
    energy_verdicts(0, 3, 16, 12);
    energy_verdicts(0, 6, 16, 12);
    energy_verdicts(1, 4, 16, 8);
    energy_verdicts(1, 7, 16, 8);
    energy_verdicts(2, 7, 8, 6);
    clear_alarms();
    alarm_allowed[ALARM_ENERGY] = 1'b0;
  endtask

  // =========================================================================
  // Run: energy_shorten
  // =========================================================================

  // Windows are shortened while the filter runs, at a chosen frame of the
  // first window, and ENERGY_GAIN is raised sixteen times at once, so that
  // every window judged after the writes puts every lane out, however far a
  // lane of a short window strays. The window in progress may be left
  // unjudged, but the first whole window of the new length must be judged,
  // and with follow set the two windows after it must follow at the new
  // length. Kendal-PFB plan, section 5.4, and Kendal-PFB interface,
  // section 6.2.
  task automatic energy_shorten(input int old_code, input int new_code, input int delay, input int write_frame,
                                input bit follow);
    localparam int TOLERANCE = 24;
    int new_frames;
    logic [31:0] data;
    longint taken;
    longint second_rise;
    bit seen;
    string what;
    new_frames = 1 << new_code;
    what = $sformatf("ENERGY_CTRL from %0d to %0d frames at input frame %0d, group delay %0d", 1 << old_code,
                     new_frames, write_frame, delay);
    phase(what);

    configure();
    reg_write(REG_ENERGY_CTRL, {16'd0, 8'(TOLERANCE), 1'b0, delay[2:0], 1'b0, old_code[2:0]});
    alarm_allowed[ALARM_ENERGY] = 1'b1;
    alarm_seen[ALARM_ENERGY] = 1'b0;
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
    frame_write(REG_ENERGY_CTRL, {16'd0, 8'(TOLERANCE), 1'b0, delay[2:0], 1'b0, new_code[2:0]}, write_frame,
                BRANCHES, what, taken);
    reg_write(REG_ENERGY_GAIN, (energy_gain <<< 4) > 64'h00FF_FFFF ? 32'h00FF_FFFF : 32'(energy_gain <<< 4));
    check(!alarm_seen[ALARM_ENERGY] || alarm_rise_cycle[ALARM_ENERGY] > taken,
          {what, ": alarm_energy before the write of ENERGY_CTRL"});

    // First whole window of the new length, its input sums included
    wait_alarm(ALARM_ENERGY, BRANCHES * 2 * (delay + 2 * new_frames + 3), seen);
    check(seen, $sformatf("%s: alarm_energy not raised within %0d frames of the write, no window judged", what,
                          delay + 2 * new_frames + 3));
    if (seen) begin
      note($sformatf("%s: alarm_energy %0d cycles after the write", what, alarm_rise_cycle[ALARM_ENERGY] - taken));
      reg_expect(REG_ENERGY_STATUS, 32'h1FF, 32'h10F, {what, ": ENERGY_STATUS"});
    end

    // The next windows follow at the new length
    if (seen && follow) begin
      clear_alarms();
      wait_alarm(ALARM_ENERGY, BRANCHES * 2 * (new_frames + 1), seen);
      check(seen, $sformatf("%s: alarm_energy not raised again within %0d frames", what, new_frames + 1));
      second_rise = alarm_rise_cycle[ALARM_ENERGY];
      clear_alarms();
      wait_alarm(ALARM_ENERGY, BRANCHES * 2 * (new_frames + 1), seen);
      check(!seen || alarm_rise_cycle[ALARM_ENERGY] - second_rise == BRANCHES * 2 * new_frames,
            $sformatf("%s: alarm_energy rose %0d cycles after the one before, expected %0d", what,
                      alarm_rise_cycle[ALARM_ENERGY] - second_rise, BRANCHES * 2 * new_frames));
      check(seen, $sformatf("%s: alarm_energy not raised a third time within %0d frames", what, new_frames + 1));
    end

    stop_samples();
    drain(what);
    clear_alarms();
    alarm_allowed[ALARM_ENERGY] = 1'b0;
  endtask

  task automatic run_energy_shorten();
    sample_source = SOURCE_NOISE;
    noise_offset = 0;
    noise_shift = 0;
    step_frame = 0;
    gap_percent = 0;
    ready_mode = READY_ON;
    energy_shorten(3, 2, 4, FIRST_FRAME + 2, 1'b1);
    energy_shorten(3, 2, 4, FIRST_FRAME + 6, 1'b1);
    energy_shorten(3, 2, 2, FIRST_FRAME + 1, 1'b1);
    energy_shorten(3, 2, 7, FIRST_FRAME + 4, 1'b1);

    // Windows of 128 frames cut to 64 near the middle of the first. The
    // first whole window of 64 ends near the end of the stream, so no
    // window after it is waited for.
    for (int write_frame = 68; write_frame <= 71; write_frame++)
      energy_shorten(7, 6, 4, write_frame, 1'b0);
    configure();
  endtask

  // =========================================================================
  // Run: pause
  // =========================================================================

  task automatic run_pause();
    longint last_sample_cycle;
    int target;

    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 30;
    ready_mode = READY_ON;
    enable_filter(CTRL_RUN);

    phase("overrun strobe inside the first frames");
    sample_credit = BRANCHES * 10;
    wait_cycles(400);
    overrun_request = 1'b1;
    wait_samples_sent();
    check(overrun_sent == 1, "overrun strobe was not sent");

    phase("all of frame 9 leaves while the input pauses");
    last_sample_cycle = cycle;
    target = 3;
    while (frames_received < target && cycle < last_sample_cycle + 1500)
      @(posedge clk);
    check(frames_received == target,
          $sformatf("pause: %0d of %0d frames left within 1500 cycles", frames_received, target));
    note($sformatf("last frame before the pause left %0d cycles after its last sample",
                   cycle - last_sample_cycle));
    reg_expect(REG_STATUS, (32'd1 << STATUS_OVERRUN) | (32'd1 << STATUS_RUNNING),
               (32'd1 << STATUS_OVERRUN) | (32'd1 << STATUS_RUNNING), "STATUS after an overrun");
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    reg_expect(REG_STATUS, 32'd1 << STATUS_OVERRUN, 32'd0, "STATUS.OVERRUN after CLEAR_COUNTS");

    phase("three more frames and part of one, then a disable");
    send_frames(3);
    sample_credit = 37;
    wait_samples_sent();
    disable_filter(CTRL_RUN);
    drain("disable with an incomplete frame");
    check(frames_received == 6, $sformatf("%0d frames after the disable, expected 6", frames_received));
    reg_expect(REG_STATUS, 32'd1 << STATUS_RUNNING, 32'd0, "STATUS.RUNNING after the disable");

    phase("samples while disabled are dropped");
    sample_credit = 150;
    wait_samples_sent();
    wait_cycles(600);

    phase("a disable right after a complete frame");
    enable_filter(CTRL_RUN);
    send_frames(9);
    disable_filter(CTRL_RUN);
    drain("disable after a complete frame");
    check(frames_received == 2, $sformatf("%0d frames after the second disable, expected 2", frames_received));
    check_counts_quiet("pause");
  endtask

  // =========================================================================
  // Run: backpressure
  // =========================================================================

  task automatic run_backpressure();
    logic [31:0] drops;
    int skipped_before;

    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    allow_drops = 1'b1;
    enable_filter(CTRL_RUN);
    sample_credit = BRANCHES * 60;
    wait_started(2, 14, "backpressure warm-up");

    phase("long stall until the reorder buffer overflows");
    ready_mode = READY_OFF;
    wait_cycles(128 * 9);
    ready_mode = READY_ON;
    wait_started(frames_started + 6, 8, "frames after the stall");
    check(frames_skipped > 0, "a stall of nine frames dropped no frame");
    reg_read(REG_DROP_COUNT, drops);
    check(drops == frames_skipped, $sformatf("DROP_COUNT %0d, frames missing %0d", drops, frames_skipped));
    reg_expect(REG_STATUS, 32'd1 << STATUS_DROPPED, 32'd1 << STATUS_DROPPED, "STATUS.DROPPED after drops");

    phase("random ready, first near the output rate, then around it");
    skipped_before = frames_skipped;
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    wait_cycles(128 * 10);
    ready_percent = 30;
    wait_cycles(128 * 6);
    ready_percent = 90;
    wait_cycles(128 * 6);
    ready_mode = READY_ON;
    wait_samples_sent();
    drain("backpressure");
    note($sformatf("%0d frames dropped under random ready", frames_skipped - skipped_before));
    reg_read(REG_DROP_COUNT, drops);
    check(drops == frames_skipped, $sformatf("DROP_COUNT %0d, frames missing %0d", drops, frames_skipped));
    check(frames_received + frames_skipped == frames_due(), "frames received and dropped do not add up");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, "FRAME_COUNT after backpressure");

    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, "DROP_COUNT after CLEAR_COUNTS");
    reg_expect(REG_STATUS, 32'd1 << STATUS_DROPPED, 32'd0, "STATUS.DROPPED after CLEAR_COUNTS");
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, 32'd0, "ALARM after backpressure");
  endtask

  // =========================================================================
  // Run: rollover
  // =========================================================================

  task automatic run_rollover();
    bit reached;
    int frames_taken;
    bit seen;
    longint taken;

    configure();
    extreme_inputs = 1'b1;
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, "rollover warm-up");
    measure_duplicates(28, 56.0, "four lanes");

    phase("lane 2 forced out");
    reg_write(REG_LANE_FORCE, 32'h4);
    wait_status_bit(2, 1'b1, 3, reached, frames_taken);
    check(reached, "STATUS.LANE_OUT[2] not set after LANE_FORCE");
    wait_started(frames_started + 2, 4, "frames after the rollover");
    reg_expect(REG_STATUS, 32'hF, 32'h4, "LANE_OUT with lane 2 forced");
    measure_duplicates(24, 26.0, "three lanes");

    phase("pauses in three-lane operation");
    for (int pause = 0; pause < 3; pause++) begin
      stop_samples();
      drain("pause in three-lane operation");
      sample_credit = BRANCHES * (4 + pause) + 16 * pause;
      wait_samples_sent();
    end
    sample_credit = STREAM_SIZE - 64 - epoch_samples;

    // The alarm can rise before the write's response has come back, so it
    // is allowed from the start and its rise checked against the write's edge.
    phase("a second forced lane raises its alarm but keeps the map");
    alarm_allowed[ALARM_LANE + 1] = 1'b1;
    clear_edge_write(REG_LANE_FORCE, 32'h6, "LANE_FORCE of a second lane", taken);
    wait_alarm(ALARM_LANE + 1, 128 * 4, seen);
    check(seen, "forcing a second lane raised no alarm_lane[1]");
    check(!seen || alarm_rise_cycle[ALARM_LANE + 1] > taken,
          $sformatf("alarm_lane[1] rose at edge %0d, before the LANE_FORCE write at edge %0d",
                    alarm_rise_cycle[ALARM_LANE + 1], taken));
    wait_started(frames_started + 2, 4, "frames with a second forced lane");
    reg_expect(REG_STATUS, 32'hF, 32'h4, "LANE_OUT after a second forced lane");

    phase("restore lane 2");
    reg_write(REG_LANE_FORCE, 32'h0);
    reg_write(REG_COMMAND, 32'h40);
    wait_status_bit(2, 1'b0, 3, reached, frames_taken);
    check(reached, "lane 2 not restored by COMMAND.RESTORE");
    wait_started(frames_started + 2, 4, "frames after the restore");
    reg_expect(REG_STATUS, 32'hF, 32'h0, "LANE_OUT after the restore");
    measure_duplicates(28, 56.0, "four lanes after the restore");
    stop_samples();
    drain("rollover");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, "FRAME_COUNT after rollover");
  endtask

  // =========================================================================
  // Run: mismatch
  // =========================================================================

  task automatic run_mismatch();
    logic [31:0] data;
    longint injected_cycle;
    bit seen;
    bit reached;
    int frames_taken;
    longint latency;

    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, "mismatch warm-up");

    phase("before the checksum, on the primary lane of branch 9");
    corrupt_allowed = 1'b1;
    corrupt_branch = 9;
    corrupt_mask = 32'h0001_0001;
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    set_injection(1, TARGET_BEFORE_CHECKSUM, 1'b0, 9, corrupt_mask);
    injected_cycle = injection_cycle;
    wait_alarm(ALARM_MISMATCH, 128 * 6, seen);
    reg_write(REG_INJ_CTRL, 32'd0);
    check(seen, "alarm_mismatch did not rise for a fault before the checksum");
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, 32'h1, "ALARM after a mismatch");
    reg_expect(REG_STATUS, 32'h1F, 32'h10, "STATUS.FROZEN after a mismatch");
    if (seen) begin
      note($sformatf("target 0: alarm_mismatch %0d cycles after the injection write",
                     alarm_rise_cycle[ALARM_MISMATCH] - injected_cycle));
      if (corrupt_frames > 0)
        note($sformatf("target 0: alarm_mismatch %0d cycles after the first corrupted word left",
                       alarm_rise_cycle[ALARM_MISMATCH] - corrupt_frame_cycle[0]));
      if (corrupt_frames >= 3)
        check(alarm_rise_cycle[ALARM_MISMATCH] <= corrupt_frame_cycle[2] + 6,
              "alarm_mismatch later than three frames of a corrupted primary");
    end
    wait_started(frames_started + 5, 7, "frames after the injection");
    corrupt_allowed = 1'b0;
    reg_read(REG_MISMATCHES, data);
    check(data[15:0] > 0, "MISMATCHES did not count");
    reg_read(REG_FAULT_COUNT, data);
    check(lane_faults(data, 0) == 0 && lane_faults(data, 2) == 0 && lane_faults(data, 3) == 0,
          $sformatf("FAULT_COUNT %08h charges a lane other than 1", data));
    reg_write(REG_COMMAND, COMMAND_UNFREEZE);
    wait_status_bit(STATUS_FROZEN, 1'b0, 3, reached, frames_taken);
    check(reached, "COMMAND.UNFREEZE did not release the map");
    reg_expect(REG_STATUS, 32'hF, 32'h0, "LANE_OUT after a short fault");
    clear_alarms();
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, 32'd0, "ALARM after CLEAR_ALARMS");

    phase("after the checksum, one result of branch 6 on lane 2");
    reg_write(REG_CLEAN_FRAMES, 32'd4);
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    corrupt_allowed = 1'b1;
    corrupt_branch = 6;
    corrupt_mask = 32'h8000_0000;
    corrupt_words = 0;
    corrupt_frames = 0;
    set_injection(2, TARGET_AFTER_CHECKSUM, 1'b1, 6, corrupt_mask);
    injected_cycle = injection_cycle;
    wait_alarm(ALARM_MISMATCH, 128 * 6, seen);
    check(seen, "alarm_mismatch did not rise for a fault after the checksum");
    reg_expect(REG_STATUS, 32'h1F, 32'h10, "STATUS.FROZEN after a checksum fault");
    reg_expect(REG_INJ_CTRL, 32'h1, 32'h0, "INJ_CTRL.ENABLE after a one-shot injection");
    wait_started(frames_started + 4, 6, "frames after the one-shot injection");
    check(corrupt_words == 1, $sformatf("%0d corrupted words after a one-shot injection", corrupt_words));
    if (seen && corrupt_frames > 0) begin
      latency = alarm_rise_cycle[ALARM_MISMATCH] - corrupt_frame_cycle[0];
      note($sformatf("target 1: alarm_mismatch %0d cycles after the injection write, %0d after the word left",
                     alarm_rise_cycle[ALARM_MISMATCH] - injected_cycle, latency));
      check(latency <= 6, $sformatf("alarm_mismatch %0d cycles after the corrupted word left", latency));
    end
    reg_read(REG_FAULT_COUNT, data);
    check(data == 32'h0001_0000, $sformatf("FAULT_COUNT %08h after one changed primary of lane 2", data));
    reg_expect(REG_MISMATCHES, 32'hFFFF_FFFF, 32'd1, "MISMATCHES after one changed primary");
    wait_status_bit(STATUS_FROZEN, 1'b0, 8, reached, frames_taken);
    check(reached, "map still frozen after CLEAN_FRAMES clean frames");
    note($sformatf("map released %0d frames after the checksum fault", frames_taken));
    corrupt_allowed = 1'b0;
    clear_alarms();

    phase("with CHECK_EN low a checksum fault raises nothing");
    alarm_allowed = '0;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_SCRUB_EN);
    reg_read(REG_MISMATCHES, data);
    corrupt_allowed = 1'b1;
    corrupt_branch = 7;
    corrupt_mask = 32'h0000_0001;
    corrupt_words = 0;
    set_injection(3, TARGET_AFTER_CHECKSUM, 1'b0, 7, corrupt_mask);
    wait_started(frames_started + 4, 6, "frames with checks off");
    check(corrupt_words > 0, "injection with checks off changed no word");
    reg_write(REG_INJ_CTRL, 32'd0);
    wait_started(frames_started + 5, 7, "frames after the injection with checks off");
    corrupt_allowed = 1'b0;
    reg_expect(REG_MISMATCHES, 32'hFFFF_FFFF, data, "MISMATCHES with CHECK_EN low");
    reg_write(REG_CTRL, CTRL_RUN);
    wait_started(frames_started + 3, 5, "frames with checks back on");
    reg_expect(REG_ALARM, 32'hFFFF_FFFF, 32'd0, "ALARM after the checks-off fault");

    phase("a one-shot injection with an empty mask stays armed");
    set_injection(0, TARGET_AFTER_CHECKSUM, 1'b1, 8, 32'd0);
    wait_started(frames_started + 3, 5, "frames with an empty mask");
    reg_expect(REG_INJ_CTRL, 32'h1, 32'h1, "INJ_CTRL.ENABLE with an empty mask");
    reg_write(REG_INJ_CTRL, 32'd0);
    arbitration_every_tag();
    late_pair_arbitration();
    unfreeze_sweep();

    stop_samples();
    drain("mismatch");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, "FRAME_COUNT after mismatch");
  endtask

  // =========================================================================
  // Run: mismatch, arbitration over every frame tag
  // =========================================================================

  // Lane 3 is the primary lane of branch 11 and its pipe 0 reports last in a
  // slot, so the primary's checksum is the one that completes each ballot.
  // Twelve frames of votes give every frame tag modulo 8 at least once.
  // Kendal-PFB plan, sections 4.5 and 5.3.
  task automatic arbitration_every_tag();
    logic [31:0] data;
    bit seen;
    bit reached;
    int frames_taken;

    phase("persistent fault on the primary of branch 11 below VOTE_LIMIT: only lane 3 loses votes");
    reg_write(REG_VOTE_LIMIT, 32'd255);
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    corrupt_allowed = 1'b1;
    corrupt_branch = 11;
    corrupt_mask = 32'h0000_0100;
    corrupt_words = 0;
    corrupt_frames = 0;
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    set_injection(3, TARGET_BEFORE_CHECKSUM, 1'b0, 11, corrupt_mask);
    wait_alarm(ALARM_MISMATCH, 128 * 6, seen);
    check(seen, "persistent fault on the primary of branch 11 raised no alarm_mismatch");
    wait_started(frames_started + 12, 14, "frames of arbitration on branch 11");
    reg_read(REG_FAULT_COUNT, data);
    note($sformatf("FAULT_COUNT %08h after twelve frames of arbitration", data));
    check(lane_faults(data, 0) == 0 && lane_faults(data, 1) == 0 && lane_faults(data, 2) == 0,
          $sformatf("vote over every frame tag: FAULT_COUNT %08h charges a lane other than 3 over twelve frames", data));
    check(lane_faults(data, 3) >= 8,
          $sformatf("vote over every frame tag: FAULT_COUNT %08h, lane 3 lost %0d votes in twelve frames of arbitration",
                    data, lane_faults(data, 3)));
    reg_expect(REG_STATUS, 32'h1F, 32'h10, "STATUS during arbitration below VOTE_LIMIT");

    // Clean frames release the map
    reg_write(REG_INJ_CTRL, 32'd0);
    wait_started(frames_started + 2, 4, "frames after the arbitration");
    corrupt_allowed = 1'b0;
    wait_status_bit(STATUS_FROZEN, 1'b0, 8, reached, frames_taken);
    check(reached, "map still frozen after the fault on branch 11 ended");
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    reg_write(REG_VOTE_LIMIT, 32'd4);
    clear_alarms();
    alarm_allowed = '0;
  endtask

  // Lane 1 computes the duplicate of branch 48, whose pair is compared after
  // the next frame has begun. The freeze then steps the map back one
  // rotation, so that branch 48 keeps both its lanes and lane 1 loses a vote
  // in every frame of the arbitration. Kendal-PFB plan, section 4.5.
  task automatic late_pair_arbitration();
    logic [31:0] data;
    bit seen;
    bit reached;
    int frames_taken;

    phase("persistent fault on the duplicate of branch 48, compared after the next frame began: only lane 1 loses votes");
    reg_write(REG_VOTE_LIMIT, 32'd255);
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    set_injection(1, TARGET_BEFORE_CHECKSUM, 1'b0, 48, 32'h0001_0000);
    wait_alarm(ALARM_MISMATCH, 128 * 6, seen);
    check(seen, "persistent fault on the duplicate of branch 48 raised no alarm_mismatch");
    wait_started(frames_started + 8, 10, "frames of arbitration on branch 48");
    reg_read(REG_FAULT_COUNT, data);
    note($sformatf("FAULT_COUNT %08h after eight frames of arbitration on branch 48", data));
    check(lane_faults(data, 0) == 0 && lane_faults(data, 2) == 0 && lane_faults(data, 3) == 0,
          $sformatf("late pair of branch 48: FAULT_COUNT %08h charges a lane other than 1", data));
    check(lane_faults(data, 1) >= 6,
          $sformatf("late pair of branch 48: FAULT_COUNT %08h, lane 1 lost %0d votes in eight frames of arbitration",
                    data, lane_faults(data, 1)));
    reg_expect(REG_STATUS, 32'h1F, 32'h10, "STATUS during arbitration on branch 48");

    // Clean frames release the map
    reg_write(REG_INJ_CTRL, 32'd0);
    wait_started(frames_started + 2, 4, "frames after the arbitration on branch 48");
    wait_status_bit(STATUS_FROZEN, 1'b0, 8, reached, frames_taken);
    check(reached, "map still frozen after the fault on branch 48 ended");
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    reg_write(REG_VOTE_LIMIT, 32'd4);
    clear_alarms();
    alarm_allowed = '0;
  endtask

  // =========================================================================
  // Run: mismatch, UNFREEZE inside the arbitrated slot
  // =========================================================================

  // The first cycle of slot time s of sequencer frame F follows edge
  // SLOT0_EDGE + 8 s after the edge recorded for the first sample of input
  // frame F, at the full rate. INJ_CTRL is written ARM_EDGE after the start
  // of a slot and at least ARM_LEAD ahead, which leaves the ring time to
  // place it. One sample of group HOLD_GROUP is held back to move the slot
  // grid onto the edge where a write lands.
  localparam int SLOT0_EDGE   = 3;
  localparam int SLOT_CYCLES  = 8;
  localparam int ARM_EDGE     = 40;
  localparam int ARM_LEAD     = 128;
  localparam int HOLD_GROUP   = 10;
  localparam int HOLD_LIMIT   = 12;
  localparam int PACE_SLACK   = 8;
  localparam int ACTING_FIRST = -2;
  localparam int ACTING_LAST  = 9;

  // Slot phases at which lanes 0 to 3 load their descriptors, used only to
  // name the order in the notes
  localparam int LOAD_PHASE [0:3] = '{0, 3, 5, 6};

  // Waits for output frames first to last of the stream, each of which must
  // start within limit cycles of the one before
  task automatic frames_on_time(input int first, input int last, input int limit, input string what);
    int index;
    wait_started(first - FIRST_FRAME, 4, what);
    for (int frame = first; frame <= last; frame++) begin
      index = frame - FIRST_FRAME;
      while (frames_started <= index && cycle <= frame_start_cycle[index - 1] + limit)
        @(posedge clk);
      if (frames_started <= index) begin
        fail($sformatf("%s: output stopped, frame %0d not started %0d cycles after frame %0d", what, frame,
                       limit, frame - 1));
        return;
      end
      if (frame_start_cycle[index] - frame_start_cycle[index - 1] > limit)
        fail($sformatf("%s: frame %0d started %0d cycles after frame %0d, limit %0d", what, frame,
                       frame_start_cycle[index] - frame_start_cycle[index - 1], frame - 1, limit));
    end
  endtask

  // With lane 1 out, a one-shot fault on the pair-1 duplicate of a branch of
  // group 14 or 15 freezes the map. In the next sequencer frame the third
  // lane computes the branch in its slot, slot time 0 or 1, and hands its
  // second primary to the primary lane. An UNFREEZE that acts in phase
  // `acting` of that slot, taking effect at the edge after the write, must
  // leave every frame whole, exact and on time, because the slot follows
  // the plan that stood in its first cycle.
  // Kendal-PFB plan, section 4.5, and interface, sections 4 and 6.1.
  task automatic unfreeze_in_slot(input int branch, input int lane, input int acting, inout int mismatches);
    logic [31:0] data;
    longint target;
    longint mismatch_edge;
    longint slot_edge;
    longint landing;
    longint taken;
    longint index;
    int hold;
    int slot;
    int frame;
    int primary;
    int third;
    int early;
    int late;
    bit seen;
    string what;
    string order;

    what = $sformatf("UNFREEZE acting in phase %0d of the slot of branch %0d", acting, branch);
    renew_stream(CTRL_RUN, {what, ", new stream"});
    slot = branch / 4 - 14;

    // The one-shot is armed just after the branch's slot has passed, so the
    // mismatch comes a frame or more after the write and the ring is free
    // again well before the UNFREEZE must be sent.
    frame = (epoch_samples - 1) / BRANCHES;
    target = frame_sample_cycle[frame] + SLOT0_EDGE + SLOT_CYCLES * slot + ARM_EDGE;
    while (target < cycle + ARM_LEAD)
      target += 2 * BRANCHES;
    timed_write(REG_INJ_CTRL, {20'd0, 6'(branch), 1'b1, 2'(TARGET_BEFORE_CHECKSUM), 2'(lane), 1'b1}, target,
                what, taken);
    check(taken < target + SLOT_CYCLES, $sformatf("%s: INJ_CTRL written at edge %0d, set up for edge %0d", what,
                                                  taken, target));
    wait_alarm(ALARM_MISMATCH, 128 * 4, seen);
    if (!seen) begin
      fail({what, ": the one-shot fault raised no alarm_mismatch"});
      reg_write(REG_INJ_CTRL, 32'd0);
      return;
    end
    mismatches++;

    // Slot of the branch in the sequencer frame after the mismatch
    mismatch_edge = alarm_rise_cycle[ALARM_MISMATCH];
    frame = (epoch_samples - 1) / BRANCHES;
    while (frame > FIRST_FRAME && frame_sample_cycle[frame] + SLOT0_EDGE + SLOT_CYCLES * slot > mismatch_edge)
      frame--;
    slot_edge = frame_sample_cycle[frame] + 2 * BRANCHES + SLOT0_EDGE + SLOT_CYCLES * slot;

    // First landing at or after the target, and the hold that moves the slot onto it
    index = ring_cycle;
    do begin
      index++;
      landing = edge_at(request_time(ring_edge_time(index), 6)) + ACCESS_EDGES;
    end while (landing + 1 < slot_edge + acting);
    hold = int'(landing + 1 - slot_edge - acting);
    if (hold > HOLD_LIMIT || epoch_samples + 2 > BRANCHES * frame + 4 * HOLD_GROUP) begin
      fail($sformatf("%s: write cannot be placed, hold of %0d cycles after %0d samples", what, hold, epoch_samples));
      reg_write(REG_COMMAND, COMMAND_UNFREEZE);
      clear_alarms();
      return;
    end
    hold_sample = BRANCHES * frame + 4 * HOLD_GROUP;
    hold_until = frame_sample_cycle[frame] + 2 * 4 * HOLD_GROUP + hold;
    slot_edge += hold;

    while (ring_cycle < index)
      ring_edge();
    access_now(1'b1, REG_COMMAND, COMMAND_UNFREEZE, what, data, taken);
    check(taken + 1 == slot_edge + acting, $sformatf("%s: write done at edge %0d, slot starts at edge %0d", what,
                                                     taken, slot_edge));

    // The three active lanes 0, 2 and 3 add up to 5
    primary = branch % 3 == 0 ? 0 : branch % 3 + 1;
    third = 5 - primary - lane;
    early = LOAD_PHASE[primary] < LOAD_PHASE[third] ? primary : third;
    late = primary + third - early;
    if (acting < 0)
      order = "before the slot";
    else if (acting < LOAD_PHASE[early])
      order = $sformatf("before the loads of lanes %0d and %0d", early, late);
    else if (acting < LOAD_PHASE[late])
      order = $sformatf("between the loads of lane %0d (%s, phase %0d) and lane %0d (%s, phase %0d)", early,
                        pick(early == third, "third", "primary"), LOAD_PHASE[early], late,
                        pick(late == third, "third", "primary"), LOAD_PHASE[late]);
    else if (acting < SLOT_CYCLES)
      order = $sformatf("after the loads of lanes %0d and %0d", early, late);
    else
      order = "in the next slot";
    note($sformatf("%s, %s: mismatch at edge %0d, write done %0d edges later, samples held %0d cycles",
                   what, order, mismatch_edge, taken - mismatch_edge, hold));

    // Register state after the release
    reg_read(REG_STATUS, data);
    check(data[STATUS_FROZEN] === 1'b0, $sformatf("%s: STATUS %08h, map still frozen", what, data));
    check(data[3:0] === 4'h2, $sformatf("%s: STATUS %08h, LANE_OUT not lane 1 alone", what, data));
    check(data[STATUS_DROPPED] === 1'b0 && data[STATUS_OVERRUN] === 1'b0,
          $sformatf("%s: STATUS %08h shows a drop or an overrun", what, data));
    reg_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": DROP_COUNT"});
    reg_expect(REG_MISMATCHES, 32'hFFFF_FFFF, mismatches, {what, ": MISMATCHES"});

    // The last word of a frame moves by up to a slot with the arbitration
    frames_on_time(frame - 1, frame + 2, 2 * BRANCHES + hold + PACE_SLACK, what);
    check(frame_sample_cycle[frame + 1] == frame_sample_cycle[frame] + 2 * BRANCHES + hold,
          $sformatf("%s: frame %0d started at edge %0d, held for edge %0d", what, frame + 1,
                    frame_sample_cycle[frame + 1], frame_sample_cycle[frame] + 2 * BRANCHES + hold));
    clear_alarms();
  endtask

  // Branch 62 fails on lane 2, and the third lane 0 loads before the
  // primary lane 3. Branch 57 fails on lane 2 as well, and there the
  // primary lane 0 loads before the third lane 3.
  task automatic unfreeze_sweep();
    logic [31:0] vote_limit;
    logic [31:0] clean_frames;
    logic [31:0] data;
    int mismatches;
    bit reached;
    int frames_taken;

    phase("UNFREEZE swept over the slot of a pair-1 branch arbitrated in three-lane mode");
    reg_read(REG_VOTE_LIMIT, vote_limit);
    reg_read(REG_CLEAN_FRAMES, clean_frames);
    reg_write(REG_VOTE_LIMIT, 32'd255);
    reg_write(REG_CLEAN_FRAMES, 32'd255);
    reg_write(REG_LANE_FORCE, 32'h2);
    wait_status_bit(1, 1'b1, 3, reached, frames_taken);
    check(reached, "STATUS.LANE_OUT[1] not set after LANE_FORCE");
    reg_write(REG_INJ_MASK, 32'h0010_0010);
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    mismatches = 0;
    for (int acting = ACTING_FIRST; acting <= ACTING_LAST; acting++)
      unfreeze_in_slot(62, 2, acting, mismatches);
    for (int acting = ACTING_FIRST; acting <= ACTING_LAST; acting++)
      unfreeze_in_slot(57, 2, acting, mismatches);
    reg_read(REG_FAULT_COUNT, data);
    check(data == 32'd0, $sformatf("FAULT_COUNT %08h after %0d single mismatches", data, mismatches));

    // Four lanes and the run's limits back
    reg_write(REG_INJ_CTRL, 32'd0);
    reg_write(REG_INJ_MASK, 32'd0);
    reg_write(REG_LANE_FORCE, 32'd0);
    wait_status_bit(1, 1'b0, 3, reached, frames_taken);
    check(reached, "lane 1 not back in the map after LANE_FORCE was cleared");
    reg_write(REG_VOTE_LIMIT, vote_limit);
    reg_write(REG_CLEAN_FRAMES, clean_frames);
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    clear_alarms();
    alarm_allowed = '0;
  endtask

  // =========================================================================
  // Run: vote
  // =========================================================================

  task automatic row_fault(input int lane, input int row, input logic [31:0] mask_low, input logic [31:0] mask_high);
    reg_write(REG_ROW_MASK_LO, mask_low);
    reg_write(REG_ROW_MASK_HI, mask_high);
    reg_write(REG_ROW_CTRL, {16'd0, row[7:0], 5'd0, lane[1:0], 1'b1});
  endtask

  task automatic run_vote();
    logic [31:0] data;
    bit seen;
    bit reached;
    int frames_taken;
    int start_frame;

    configure();
    sample_source = SOURCE_RANDOM;
    gap_percent = 0;
    ready_mode = READY_ON;
    reg_write(REG_CLEAN_FRAMES, 32'd4);
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, "vote warm-up");

    // Lane 0 holds the duplicate of branch 1 at d = 3 and lane 2 at d = 1.
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    for (int lane = 0; lane <= 2; lane += 2) begin
      phase($sformatf("one-frame upset in a duplicate on lane %0d: freeze, then release, nobody voted", lane));
      set_injection(lane, TARGET_BEFORE_CHECKSUM, 1'b1, 1, 32'h0001_0000);
      wait_alarm(ALARM_MISMATCH, 128 * 8, seen);
      check(seen, $sformatf("a one-frame upset on lane %0d raised no alarm_mismatch", lane));
      reg_expect(REG_STATUS, 32'h1F, 32'h10, "STATUS after a one-frame upset");
      wait_status_bit(STATUS_FROZEN, 1'b0, 10, reached, frames_taken);
      check(reached, "map not released after a one-frame upset");
      note($sformatf("one-frame upset: map released %0d frames after the alarm", frames_taken));
      check(frames_taken >= 2, $sformatf("map released %0d frames after the alarm, CLEAN_FRAMES is 4", frames_taken));
      reg_expect(REG_STATUS, 32'hF, 32'h0, "LANE_OUT after a one-frame upset");
      reg_read(REG_FAULT_COUNT, data);
      note($sformatf("FAULT_COUNT %08h after a one-frame upset", data));
      clear_alarms();
    end

    phase("persistent fault on the primary of branch 11: lane 3 is voted out");
    reg_write(REG_VOTE_LIMIT, 32'd2);
    corrupt_allowed = 1'b1;
    corrupt_branch = 11;
    corrupt_mask = 32'h0000_0100;
    corrupt_frames = 0;
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    alarm_allowed[ALARM_LANE + 3] = 1'b1;
    start_frame = frames_started;
    set_injection(3, TARGET_BEFORE_CHECKSUM, 1'b0, 11, corrupt_mask);
    wait_alarm(ALARM_LANE + 3, 128 * 12, seen);
    check(seen, "persistent fault on lane 3 did not vote it out");
    note($sformatf("lane 3 voted out %0d output frames after the fault started", frames_started - start_frame));
    check(frames_started - start_frame <= 2 + 6, "lane 3 voted out later than VOTE_LIMIT and a few frames");
    wait_status_bit(3, 1'b1, 4, reached, frames_taken);
    check(reached, "STATUS.LANE_OUT[3] not set after the vote");
    reg_expect(REG_STATUS, 32'h1F, 32'h8, "STATUS after the vote");
    reg_read(REG_FAULT_COUNT, data);
    check(lane_faults(data, 3) >= 2 && lane_faults(data, 0) == 0 && lane_faults(data, 1) == 0 &&
          lane_faults(data, 2) == 0, $sformatf("FAULT_COUNT %08h after lane 3 was voted out", data));

    phase("three-lane operation after the vote");
    wait_started(frames_started + 5, 7, "frames after the rollover");
    corrupt_allowed = 1'b0;
    measure_duplicates(24, 26.0, "three lanes after the vote");
    reg_write(REG_INJ_CTRL, 32'd0);
    reg_expect(REG_ALARM, 32'hF1, 32'h81, "ALARM after the vote");

    // With lane 3 out, lane 0 computes the primary of branch 15 on pipe 1
    // in the slot of group 3, whatever the rotation. The input pauses right
    // after group 3, so that slot is the last one before the one-shot is set.
    phase("one-shot fault after the checksum on a primary of pipe 1, set in a pause");
    clear_alarms();
    stop_samples();
    sample_credit = (BRANCHES - epoch_samples % BRANCHES) % BRANCHES + 16;
    wait_samples_sent();
    wait_cycles(200);
    corrupt_allowed = 1'b1;
    corrupt_branch = 15;
    corrupt_mask = 32'h0400_0000;
    corrupt_words = 0;
    corrupt_frames = 0;
    set_injection(0, TARGET_AFTER_CHECKSUM, 1'b1, 15, corrupt_mask);
    wait_cycles(300);
    reg_expect(REG_INJ_CTRL, 32'h1, 32'h1, "INJ_CTRL.ENABLE of a one-shot before its branch came round");
    sample_credit = STREAM_SIZE - 64 - epoch_samples;
    wait_alarm(ALARM_MISMATCH, 128 * 6, seen);
    check(seen, "one-shot fault on a pipe 1 primary raised no alarm_mismatch");
    wait_started(frames_started + 3, 5, "frames after the pipe 1 one-shot");
    check(corrupt_words == 1, $sformatf("%0d corrupted words after a one-shot on a pipe 1 primary", corrupt_words));
    reg_expect(REG_INJ_CTRL, 32'h1, 32'h0, "INJ_CTRL.ENABLE after a one-shot on a pipe 1 primary");
    reg_read(REG_FAULT_COUNT, data);
    check(lane_faults(data, 0) == 1 && lane_faults(data, 1) == 0 && lane_faults(data, 2) == 0,
          $sformatf("FAULT_COUNT %08h after one changed primary of lane 0", data));
    wait_status_bit(STATUS_FROZEN, 1'b0, 8, reached, frames_taken);
    check(reached, "map still frozen after the pipe 1 one-shot");
    corrupt_allowed = 1'b0;

    phase("a second lane fails while lane 3 is out");
    clear_alarms();
    alarm_allowed = '0;
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    alarm_allowed[ALARM_LANE] = 1'b1;
    alarm_allowed[ALARM_LANE + 3] = 1'b1;
    corrupt_allowed = 1'b1;
    corrupt_branch = 3;
    corrupt_mask = 32'h0000_0100;
    corrupt_frames = 0;
    set_injection(0, TARGET_BEFORE_CHECKSUM, 1'b0, 3, corrupt_mask);
    wait_alarm(ALARM_MISMATCH, 128 * 6, seen);
    check(seen, "fault on lane 0 in three-lane operation raised no alarm_mismatch");
    if (seen && corrupt_frames >= 3)
      check(alarm_rise_cycle[ALARM_MISMATCH] <= corrupt_frame_cycle[2] + 6,
            "branch 3 went three frames without a duplicate in three-lane operation");
    wait_alarm(ALARM_LANE, 128 * 12, seen);
    check(seen, "lane 0 failing after lane 3 raised no alarm_lane[0]");
    wait_started(frames_started + 2, 4, "frames after the second failure");
    reg_expect(REG_STATUS, 32'hF, 32'h8, "LANE_OUT after a second lane failed");
    reg_read(REG_FAULT_COUNT, data);
    check(lane_faults(data, 0) >= 2, $sformatf("FAULT_COUNT %08h after lane 0 failed", data));
    reg_write(REG_INJ_CTRL, 32'd0);
    wait_started(frames_started + 5, 7, "frames after the second injection");
    corrupt_allowed = 1'b0;
    stop_samples();
    drain("vote");

    phase("rows with one and two flipped bits, after a core reset");
    reset_aligned(1'b1, 1'b0);
    alarm_allowed = '0;
    alarm_seen = '0;
    alarm_reported = '0;
    wait_scrub_done();
    configure();
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
    wait_started(2, 14, "row fault warm-up");
    // One flipped bit in rows that the lanes read for their own primaries,
    // in check and data positions: outputs stay exact only if corrected.
    row_fault(2, 9, 32'd0, 32'h0000_0001);
    row_fault(1, 22, 32'h8000_0000, 32'd0);
    row_fault(0, 51, 32'h0000_0080, 32'd0);
    row_fault(3, 60, 32'd0, 32'h0000_0040);
    wait_started(frames_started + 8, 10, "frames after a single-bit row");
    reg_read(REG_ECC_COUNT, data);
    check(data[15:0] > 0 && data[31:16] == 0, $sformatf("ECC_COUNT %08h after a single-bit row", data));
    reg_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'd0, "FAULT_COUNT after a single-bit row");

    alarm_allowed[ALARM_ECC] = 1'b1;
    alarm_allowed[ALARM_MISMATCH] = 1'b1;
    alarm_allowed[ALARM_LANE + 1] = 1'b1;
    row_fault(1, 8, 32'h0000_0003, 32'd0);
    wait_alarm(ALARM_ECC, 128 * 10, seen);
    check(seen, "a row with two flipped bits raised no alarm_ecc");
    wait_started(frames_started + 2, 4, "frames after a two-bit row");
    reg_read(REG_ECC_COUNT, data);
    check(data[31:16] > 0, $sformatf("ECC_COUNT %08h after a two-bit row", data));
    reg_read(REG_FAULT_COUNT, data);
    check(lane_faults(data, 1) > 0 && lane_faults(data, 0) == 0 && lane_faults(data, 2) == 0 &&
          lane_faults(data, 3) == 0, $sformatf("FAULT_COUNT %08h after a two-bit row on lane 1", data));
    stop_samples();
    drain("row faults");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, "FRAME_COUNT after row faults");

    phase("CLEAR_COUNTS");
    reg_write(REG_COMMAND, COMMAND_CLEAR_COUNTS);
    reg_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'd0, "FAULT_COUNT after CLEAR_COUNTS");
    reg_expect(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'd0, "ECC_COUNT after CLEAR_COUNTS");
    reg_expect(REG_MISMATCHES, 32'hFFFF_FFFF, 32'd0, "MISMATCHES after CLEAR_COUNTS");
    reg_expect(REG_ALARM, 32'h4, 32'h4, "ALARM.ECC is not a count");

    phase("scrub passes rewrite the faulty rows");
    disable_filter(CTRL_RUN);
    wait_scrub_passes();
    clear_alarms();
    alarm_allowed = '0;
    enable_filter(CTRL_RUN);
    send_frames(FIRST_FRAME + 8);
    drain("frames after the scrub passes");
    reg_expect(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'd0, "ECC_COUNT after the rows were scrubbed");
    reg_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'd0, "FAULT_COUNT after the rows were scrubbed");
  endtask

  // =========================================================================
  // Run: energy
  // =========================================================================

  // Works out which lanes the energy rule puts out of tolerance in windows
  // first..last. The primary lane of branch b is b mod 4.
  task automatic energy_model(input int window_frames, input int delay, input int tolerance,
                              input int first, input int last,
                              output logic [3:0] outcome [0:15], output bit robust);
    longint output_energy;
    longint input_energy;
    longint expected;
    real deviation;
    real limit;
    int frame;
    robust = 1'b1;
    for (int window = first; window <= last; window++) begin
      string line;
      outcome[window] = 4'd0;
      line = $sformatf("energy window %0d:", window);
      for (int lane = 0; lane < lane_count; lane++) begin
        output_energy = 0;
        input_energy = 0;
        for (int f = 0; f < window_frames; f++) begin
          frame = FIRST_FRAME + window * window_frames + f;
          for (int branch = lane; branch < BRANCHES; branch += lane_count) begin
            output_energy += word_energy(expected_word(frame, branch));
            input_energy += sample_energy(BRANCHES * (frame - delay) + branch);
          end
        end
        expected = (input_energy * energy_gain) >>> 16;
        deviation = real'(output_energy - expected);
        if (deviation < 0)
          deviation = -deviation;
        limit = real'(expected) * tolerance / 64.0;
        if (deviation > limit)
          outcome[window][lane] = 1'b1;
        if (deviation > 0.9 * limit && deviation < 1.1 * limit)
          robust = 1'b0;
        line = {line, $sformatf(" %0.2f", deviation / limit)};
      end
      note(line);
    end
  endtask

  // One enable with the 6 dB step at input frame 15: the bench works out
  // every window from the samples and holds the alarm, ENERGY_STATUS and
  // FAULT_COUNT to it.
  task automatic energy_windows(input int window_code, input int windows, input string what);
    logic [3:0] outcome [0:15];
    logic [31:0] data;
    bit robust;
    bit all_out;
    int single_out;
    int window_frames;

    window_frames = 1 << window_code;
    reg_write(REG_ENERGY_CTRL, 32'h0000_1040 | window_code);
    alarm_allowed[ALARM_ENERGY] = 1'b1;
    alarm_seen[ALARM_ENERGY] = 1'b0;
    enable_filter(CTRL_RUN);
    sample_credit = STREAM_SIZE - 64;
    wait_started(windows * window_frames + 2, windows * window_frames + 14, what);

    energy_model(window_frames, 4, 16, 0, windows - 1, outcome, robust);
    check(robust, $sformatf("%s: stimulus within 10%% of the tolerance, the check cannot decide", what));
    all_out = 1'b0;
    single_out = 0;
    for (int window = 0; window < windows; window++) begin
      if (outcome[window] == 4'hF)
        all_out = 1'b1;
      if ($countones(outcome[window]) == 1)
        single_out++;
    end
    check(single_out == 0, $sformatf("%s: stimulus puts a single lane out", what));
    check(alarm_seen[ALARM_ENERGY] == all_out,
          $sformatf("%s: alarm_energy %0d, the energy rule gives %0d", what, alarm_seen[ALARM_ENERGY], all_out));
    reg_read(REG_ENERGY_STATUS, data);
    check(data[8] == 1'b1, $sformatf("%s: ENERGY_STATUS shows no judged window", what));
    check(data[3:0] == outcome[windows - 1],
          $sformatf("%s: ENERGY_STATUS %08h, the last window puts lanes %b out", what, data, outcome[windows - 1]));
    reg_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'd0, {what, ": FAULT_COUNT"});
    reg_expect(REG_STATUS, 32'hF, 32'h0, {what, ": LANE_OUT"});
  endtask

  // =========================================================================
  // Run: energy, one window of 128 frames
  // =========================================================================

  // Full-scale noise over the longest window takes every lane's input sum
  // above 2^32, so the whole width of the input energy reaches the judge.
  // Kendal-PFB plan, section 5.4, and Kendal-PFB interface, section 6.2
  // (ENERGY_STATUS).
  task automatic energy_long_window();
    localparam int WINDOW_CODE = 7;
    localparam int DELAY = 4;
    longint input_energy;

    phase("full-scale noise, one window of 128 frames");
    step_frame = 0;
    noise_shift = 0;
    energy_windows(WINDOW_CODE, 1, "one window of 128 frames");
    for (int lane = 0; lane < lane_count; lane++) begin
      input_energy = 0;
      for (int f = 0; f < (1 << WINDOW_CODE); f++)
        for (int branch = lane; branch < BRANCHES; branch += lane_count)
          input_energy += sample_energy(BRANCHES * (FIRST_FRAME + f - DELAY) + branch);
      note($sformatf("lane %0d input energy %0d over the window", lane, input_energy));
      check(input_energy >= (64'sd1 <<< 32) && input_energy < (64'sd1 <<< 36),
            $sformatf("one window of 128 frames: lane %0d input energy %0d outside 2^32 to 2^36",
                      lane, input_energy));
    end
    stop_samples();
    drain("one window of 128 frames");
    clear_alarms();
    step_frame = 15;
  endtask

  task automatic run_energy();
    logic [31:0] data;
    bit seen;
    int start_frame;

    configure();
    sample_source = SOURCE_NOISE;
    noise_offset = 0;
    step_frame = 15;
    gap_percent = 0;
    ready_mode = READY_ON;
    energy_long_window();

    phase("6 dB step, windows of four frames");
    energy_windows(2, 6, "windows of four frames");
    stop_samples();
    drain("windows of four frames");
    clear_alarms();

    phase("6 dB step, windows of eight frames");
    energy_windows(3, 5, "windows of eight frames");
    stop_samples();
    drain("windows of eight frames");
    clear_alarms();

    phase("quiet input, windows of four frames");
    noise_shift = 5;
    step_frame = 0;
    energy_windows(2, 4, "quiet input");
    clear_alarms();
    alarm_allowed[ALARM_ENERGY] = 1'b0;

    phase("energy report of lane 1 corrupted, VOTE_LIMIT 0 acting as 1");
    reg_write(REG_VOTE_LIMIT, 32'd0);
    alarm_allowed[ALARM_LANE + 1] = 1'b1;
    start_frame = frames_started;
    // A lane's frame report stays below 2^31 at these levels, so the flip
    // adds 2^31 to every report.
    set_injection(1, TARGET_ENERGY, 1'b0, 0, 32'h8000_0000);
    wait_alarm(ALARM_LANE + 1, 128 * 20, seen);
    check(seen, "lane 1 with a corrupted energy report was not voted out within two windows");
    note($sformatf("lane 1 voted out %0d frames after its energy fault", frames_started - start_frame));

    // A window that spans the rollover may put every remaining lane out.
    alarm_allowed[ALARM_ENERGY] = 1'b1;
    wait_status_bit(1, 1'b1, 3, seen, start_frame);
    reg_expect(REG_STATUS, 32'hF, 32'h2, "LANE_OUT after the energy fault");
    reg_read(REG_FAULT_COUNT, data);
    check(lane_faults(data, 1) >= 1 && lane_faults(data, 0) == 0 && lane_faults(data, 2) == 0 &&
          lane_faults(data, 3) == 0, $sformatf("FAULT_COUNT %08h after the energy fault", data));
    reg_expect(REG_ALARM, 32'hF6, 32'h20, "ALARM after the energy vote");
    reg_write(REG_INJ_CTRL, 32'd0);
    wait_started(frames_started + 2, 4, "frames after the energy vote");
    stop_samples();
    drain("energy");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, "FRAME_COUNT after energy");
  endtask

  // =========================================================================
  // Fault cases
  // =========================================================================

  // Starts the fault case named in its own process and waits for its end
  task automatic run_case(input string name);
    case_name = name;
    case_starts++;
    wait (case_ends == case_starts);
  endtask

  task automatic wait_case(input string name);
    wait (run_started);
    while (case_name != name)
      @(case_starts);
  endtask

  // A fault case after the content of its subject's run starts where
  // start_up leaves a run: the core just reset, no alarm seen and the banks
  // filled by the first scrub pass. Its errors are printed afresh, so they
  // show after those of the run before it.
  task automatic run_after(input string name);
    note($sformatf("%0d errors before %s", error_count, name));
    errors_printed = 0;
    phase({name, ": core reset and scrub pass"});
    stop_samples();
    reset_aligned(1'b1, 1'b0);
    alarm_allowed = '0;
    alarm_seen = '0;
    alarm_reported = '0;
    wait_scrub_done();
    run_case(name);
  endtask

  // =========================================================================
  // Watchdog and main
  // =========================================================================

  initial begin
    real limit_us;
    limit_us = 2500.0;
    if ($value$plusargs("watchdog_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    // bench state starts defined, whatever the simulator fills in
    error_count = 0;
    errors_printed = 0;
    case_name = "";
    case_starts = 0;
    case_ends = 0;
    run_started = 1'b0;
    run_finished = 1'b0;
    checks_armed = 1'b0;
    ring_armed = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    core_settle = 0;
    ring_settle = 0;
    epoch_samples = 0;
    epoch_open = 1'b0;
    filter_enabled = 1'b0;
    record_samples = 1'b0;
    sample_credit = 0;
    gap_percent = 0;
    sample_source = SOURCE_RANDOM;
    noise_offset = 0;
    step_frame = 0;
    noise_shift = 0;
    extreme_inputs = 1'b0;
    overrun_request = 1'b0;
    overrun_sent = 0;
    strobes_requested = 0;
    hold_sample = -1;
    hold_until = 0;
    core_reset_end = 0;
    held_data = '0;
    held_first = 1'b0;
    ready_mode = READY_OFF;
    ready_percent = 100;
    next_frame = FIRST_FRAME;
    current_frame = -1;
    word_index = 0;
    frames_started = 0;
    frames_received = 0;
    frames_skipped = 0;
    frames_since_reset = 0;
    allow_drops = 1'b0;
    previous_stalled = 1'b0;
    previous_data = '0;
    previous_first = 1'b0;
    corrupt_allowed = 1'b0;
    corrupt_branch = 0;
    corrupt_mask = '0;
    corrupt_words = 0;
    corrupt_frames = 0;
    corrupt_last_frame = -1;
    alarm_allowed = '0;
    alarm_reported = '0;
    alarm_seen = '0;
    alarm_previous = '0;
    alarm_clearing = 1'b0;
    in_position = 0;
    in_forward = 1'b0;
    last_in_edge = 0;
    response_expected = 1'b0;
    assembly_length = 0;
    assembly_latency = 0;
    response_count = 0;
    response_length = 0;
    response_latency = 0;
    response_worst = 0;
    unexpected_reported = 0;

    tap_count = TAPS;
    lane_count = 4;
    register_count = REGISTER_COUNT;
    poll_count = 60;

    // run settings
    clk_period = 8.695;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    ring_period = 50.0;
    if ($value$plusargs("ring_period_ns=%f", ring_period))
      ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name))
      ;

    // data files
    $readmemh("tests/cases/prototype.hex", prototype_words);
    $readmemh("tests/cases/noise.hex", noise_words);
    energy_gain = 0;
    for (int address = 0; address < 512; address++) begin
      if ($isunknown(prototype_words[address])) begin
        fail("tests/cases/prototype.hex missing or short");
        break;
      end
      coef[address] = prototype_words[address];
      energy_gain += longint'(coef[address]) * longint'(coef[address]);
    end
    // A missing file may load as zeros, which would pass every word check.
    if (energy_gain == 0)
      fail("tests/cases/prototype.hex missing or empty");
    if ($isunknown(noise_words[NOISE_SIZE - 1]) || noise_words[NOISE_SIZE - 1] == 24'd0)
      fail("tests/cases/noise.hex missing or short");

    // ENERGY_GAIN: mean branch power gain, sum of c^2 / 2^28 / 64, in 16.16
    energy_gain = (energy_gain + (64'sd1 <<< 17)) >>> 18;

    // Half periods in whole picoseconds, the time precision, so the bench
    // knows every edge exactly. Both periods are then even, and with rising
    // edges an odd number of picoseconds apart no ring_clk edge ever meets a
    // clk edge, where the synchronizers' order would be the simulator's.
    clk_half_ps = longint'(clk_period * 500.0);
    ring_half_ps = longint'(ring_period * 500.0);
    ring_phase_ps = 3000 + 10 * random_below(4400);
    if ((ring_phase_ps + ring_half_ps - clk_half_ps) % 2 == 0)
      ring_phase_ps++;
    clk_period = 2 * clk_half_ps / 1000.0;
    ring_period = 2 * ring_half_ps / 1000.0;
    run_clocks();
    $display("NOTE  test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns, ring_clk phase %0.3f ns",
             test_name, seed, clk_period, ring_period, ring_phase_ps / 1000.0);

    // extreme coefficients on three branches for the saturation cases
    if (test_name == "rollover") begin
      for (int k = 0; k < TAPS; k++) begin
        coef[TAPS * 5 + k] = -16'sd32768;
        coef[TAPS * 6 + k] = -16'sd32768;
        coef[TAPS * 62 + k] = 16'sd32767;
      end
    end
    start_up();

    case (test_name)
      "workload", "resets", "mismatch", "vote", "energy", "pause", "backpressure", "ring", "rollover", "scrub",
      "row_write", "golden_race", "disable_cut", "disable_force", "row_lane", "energy_delay", "energy_shorten":
        run_started = 1'b1;
      default: begin
        fail($sformatf("no test named %s", test_name));
        run_finished = 1'b1;
      end
    endcase

    wait (run_finished);
    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

  // Each run is a process of its own, which keeps the simulator's code
  // for any one of them small.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mismatch") begin
      run_mismatch();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "vote") begin
      run_vote();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "energy") begin
      run_energy();
      run_after("energy_delay");
      run_after("energy_shorten");
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pause") begin
      run_pause();
      run_after("disable_cut");
      run_after("disable_force");
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "rollover") begin
      run_rollover();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "scrub") begin
      run_scrub();
      run_after("golden_race");
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "row_write") begin
      run_row_write();
      run_after("row_lane");
      run_finished = 1'b1;
    end
  end

  // A fault case runs alone or after its subject's run
  initial begin
    wait (run_started);
    if (test_name == "golden_race" || test_name == "disable_cut" || test_name == "disable_force" ||
        test_name == "row_lane" || test_name == "energy_delay" || test_name == "energy_shorten") begin
      run_case(test_name);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait_case("golden_race");
    run_golden_race();
    case_ends++;
  end

  initial begin
    wait_case("disable_cut");
    run_disable_cut();
    case_ends++;
  end

  initial begin
    wait_case("disable_force");
    run_disable_force();
    case_ends++;
  end

  initial begin
    wait_case("row_lane");
    run_row_lane();
    case_ends++;
  end

  initial begin
    wait_case("energy_delay");
    run_energy_delay();
    case_ends++;
  end

  initial begin
    wait_case("energy_shorten");
    run_energy_shorten();
    case_ends++;
  end

endmodule
