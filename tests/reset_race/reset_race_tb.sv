// ---------------------------------------------------------------------------
// reset_race_tb.sv    Core reset swept across timed register ring accesses
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_race_tb;

  localparam logic [7:0]  REG_ID        = 8'h00;
  localparam logic [7:0]  REG_GOLD_ADDR = 8'h16;
  localparam logic [7:0]  REG_GOLD_DATA = 8'h17;
  localparam logic [31:0] BLOCK_ID      = 32'h4B50_4642;

  localparam real DRIVE_SKEW     = 1.0;
  localparam int  RESET_EDGES    = 5;
  localparam int  REQUEST_EDGE   = 8;
  localparam int  RESPONSE_LIMIT = 40;
  localparam int  SHOWN_FAILURES = 3;

  typedef logic [7:0] byte_queue_t [$];

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  // The sweep puts the fall of rst_n at every step from lead_late after an
  // edge to the lead before it, for every ring_clk edge of the access and for
  // the clk edge that loads the golden store's write enable. The latter lead
  // spans two clk cycles, so that it holds the edge at which the core decides
  // the write, wherever the core's pipeline puts it.

  real   clk_period  = 7.692;
  real   ring_period = 50.0;
  real   ring_phase  = 3.1;
  real   step        = 0.01;
  real   ring_lead   = 3.0;
  real   commit_lead = -1.0;
  real   lead_late   = 0.3;
  real   reset_time;
  bit    verbose     = 1'b0;
  bit    read_trials = 1'b0;
  string access_kind = "write";
  string sdf_file;

  initial begin
    real value;
    if ($value$plusargs("clk_period_ns=%f", value)) clk_period = value;
    if ($value$plusargs("ring_period_ns=%f", value)) ring_period = value;
    if ($value$plusargs("ring_phase_ns=%f", value)) ring_phase = value;
    if ($value$plusargs("step_ns=%f", value)) step = value;
    if ($value$plusargs("ring_lead_ns=%f", value)) ring_lead = value;
    if ($value$plusargs("commit_lead_ns=%f", value)) commit_lead = value;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("access=%s", access_kind));
    if (access_kind != "write" && access_kind != "read") begin
      $fatal(1, "reset race: +access=%s, expected write or read", access_kind);
    end
    read_trials = access_kind == "read";
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $fatal(1, "reset race: no +sdf= given, the netlist would run without delays");
    end
    $sdf_annotate(sdf_file, dut);

    if (commit_lead < 0.0) begin
      commit_lead = 2 * clk_period + 0.5;
    end

    // Minimum core reset of the interface: 4 ring_clk cycles and 200 ns
    reset_time = (4 * ring_period > 200.0) ? 4 * ring_period : 200.0;
  end

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  // Every trial stops both clocks low and starts them again from one phase,
  // so that each trial meets the same edges as the reference trial.

  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;
  int      generation = 0;
  realtime start_time = 0.0;

  task automatic core_clock(int mine);
    while (generation == mine) begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period / 2);
    end
  endtask

  task automatic ring_clock(int mine);
    #(ring_phase);
    while (generation == mine) begin
      ring_clk = 1'b1;
      #(ring_period / 2);
      ring_clk = 1'b0;
      #(ring_period / 2);
    end
  endtask

  task automatic restart_clocks();
    int mine;
    generation++;
    #(ring_period + ring_phase + 1.0);
    start_time = $realtime;
    mine = generation;
    fork
      core_clock(mine);
      ring_clock(mine);
    join_none
  endtask

  function automatic realtime core_edge(int index);
    return start_time + index * clk_period;
  endfunction

  function automatic realtime ring_edge(int index);
    return start_time + ring_phase + index * ring_period;
  endfunction

  function automatic int ring_index(realtime moment);
    return $rtoi((moment - start_time - ring_phase) / ring_period + 0.5);
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // -------------------------------------------------------------------------
  // Netlist under test
  // -------------------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire         fft_valid;
  wire         fft_first;
  wire  [31:0] fft_data;
  wire         alarm_mismatch;
  wire         alarm_energy;
  wire         alarm_ecc;
  wire  [3:0]  alarm_lane;
  wire  [19:0] scan_out;

  pfb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_i          (12'd0),
    .smp_q          (12'd0),
    .fft_valid      (fft_valid),
    .fft_first      (fft_first),
    .fft_data       (fft_data),
    .fft_ready      (1'b1),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Write enable at the golden store's macro pin
  wire     store_write = dut.\u_golden.u_sram .A_WEN;
  realtime store_write_rise = 0.0;

  always @(posedge store_write) begin
    store_write_rise = $realtime;
  end

  // Ring controller state, shown with a failure
  wire [2:0] access_state = {dut.\u_ring.access_state[2] , dut.\u_ring.access_state[1] ,
                             dut.\u_ring.access_state[0] };
  wire       ring_request = dut.\u_ring.request ;

  // The golden store holds code words of 0 from power-up, so the scrubber
  // reads no unknown word.
  initial begin
    for (int address = 0; address < 512; address++) begin
      dut.\u_golden.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------
  // Responses are collected at every ring_clk edge. A packet ends with the
  // first cycle that has ring_out_valid low.

  logic [7:0]  assembly [$];
  int          assembly_edge;
  logic [7:0]  response_header [$];
  logic [7:0]  response_address [$];
  logic [31:0] response_data [$];
  int          response_length [$];
  int          response_edge [$];
  bit          out_unknown = 1'b0;

  always @(posedge ring_clk) begin
    if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
      out_unknown = 1'b1;
    end else if (ring_out_valid) begin
      if (assembly.size() == 0) begin
        assembly_edge = ring_index($realtime);
      end
      assembly.push_back(ring_out_data);
    end else if (assembly.size() > 0) begin
      response_header.push_back(assembly[0]);
      response_address.push_back(assembly.size() > 1 ? assembly[1] : 8'hxx);
      response_data.push_back(assembly.size() == 6 ? {assembly[5], assembly[4], assembly[3], assembly[2]} : 32'd0);
      response_length.push_back(assembly.size());
      response_edge.push_back(assembly_edge);
      assembly.delete();
    end
  end

  task automatic clear_responses();
    assembly.delete();
    response_header.delete();
    response_address.delete();
    response_data.delete();
    response_length.delete();
    response_edge.delete();
    out_unknown = 1'b0;
  endtask

  // Bytes go out after a ring_clk edge, so that the first is sampled at
  // edge first_edge. Returns the edge that samples the last byte.
  task automatic ring_send(int first_edge, byte_queue_t bytes, output int last_edge);
    foreach (bytes[i]) begin
      wait_until(ring_edge(first_edge + i - 1) + DRIVE_SKEW);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    last_edge = first_edge + bytes.size() - 1;
    wait_until(ring_edge(last_edge) + DRIVE_SKEW);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic byte_queue_t request_bytes(bit write, logic [7:0] address, logic [31:0] data);
    byte_queue_t bytes;
    bytes = {{1'b0, write, 6'd0}, address};
    if (write) begin
      bytes = {bytes, data[7:0], data[15:8], data[23:16], data[31:24]};
    end
    return bytes;
  endfunction

  // Waits for response number index, up to RESPONSE_LIMIT edges after the
  // request's last byte
  task automatic await_response(int index, int last_edge, output bit arrived);
    while (response_header.size() <= index && ring_index($realtime) < last_edge + RESPONSE_LIMIT) begin
      @(posedge ring_clk);
      #(DRIVE_SKEW);
    end
    arrived = response_header.size() > index;
  endtask

  // One access with nothing else under way
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data_in,
                             output bit arrived, output logic [1:0] status, output logic [31:0] data_out,
                             output string fault);
    int first_edge;
    int last_edge;
    int index;

    index = response_header.size();
    first_edge = ring_index($realtime) + 1;
    ring_send(first_edge, request_bytes(write, address, data_in), last_edge);
    await_response(index, last_edge, arrived);
    status = 2'bxx;
    data_out = 'x;
    fault = "";
    if (!arrived) begin
      fault = $sformatf("no response to the %s of register %02h", write ? "write" : "read", address);
    end else begin
      status = response_header[index][5:4];
      data_out = response_data[index];
      if (response_header[index] !== {1'b1, write, status, 4'd0} || response_address[index] !== address
          || response_length[index] != (write ? 2 : 6)) begin
        fault = $sformatf("response %02h %02h of %0d bytes to the %s of register %02h", response_header[index],
                          response_address[index], response_length[index], write ? "write" : "read", address);
      end
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // -------------------------------------------------------------------------
  // Trial
  // -------------------------------------------------------------------------
  // Both domains start from reset, and the access under test is a GOLD_DATA
  // write at word 0 or a read of ID. With a reset time given, rst_n falls then
  // for the minimum length. After the response and the reset, GOLD_ADDR is set
  // to 0 and GOLD_DATA read: the ring must answer both, and the word must be
  // new exactly when the write answered status 0. A reset that falls after the
  // clk edge that loads the golden store's write enable finds the write done,
  // and one that falls two clk cycles ahead of that edge finds it not done.

  int          trial_count = 0;
  realtime     commit_offset = -1.0;
  int          last_access_edge;
  int          access_response_edge;

  task automatic trial(bit with_reset, realtime reset_offset, output string fault, output logic [1:0] status,
                       output bit stored);
    logic [15:0] old_word;
    logic [15:0] new_word;
    logic [7:0]  address;
    string       access_name;
    realtime     reset_fall;
    bit          arrived;
    logic [1:0]  later_status;
    logic [31:0] read_value;
    string       later_fault;

    trial_count++;
    old_word = dut.\u_golden.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[0][15:0];
    new_word = 16'h1000 + 16'(trial_count);
    address = read_trials ? REG_ID : REG_GOLD_DATA;
    access_name = read_trials ? "ID read" : "GOLD_DATA write";
    fault = "";
    status = 2'bxx;
    stored = 1'b0;

    // Both resets, clocks from the fixed phase
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    restart_clocks();
    clear_responses();
    wait_until(ring_edge(RESET_EDGES) + ring_period / 2);
    ring_rst_n = 1'b1;
    wait_until(core_edge($rtoi(($realtime - start_time) / clk_period) + 1) + clk_period / 2);
    rst_n = 1'b1;

    // Access with the core reset falling at the given time
    reset_fall = start_time + reset_offset;
    if (with_reset) begin
      fork
        begin
          int mine;
          mine = generation;
          wait_until(reset_fall);
          rst_n = 1'b0;
          #(reset_time);
          if (generation == mine) begin
            rst_n = 1'b1;
          end
        end
      join_none
    end
    ring_send(REQUEST_EDGE, request_bytes(!read_trials, address, 32'(new_word)), last_access_edge);
    await_response(0, last_access_edge, arrived);

    if (!arrived) begin
      fault = {"no response to the ", access_name};
    end else begin
      status = response_header[0][5:4];
      access_response_edge = response_edge[0];
      if (response_header[0] !== {1'b1, !read_trials, status, 4'd0} || response_address[0] !== address
          || response_length[0] != (read_trials ? 6 : 2)) begin
        fault = $sformatf("response %02h %02h of %0d bytes to the %s", response_header[0], response_address[0],
                          response_length[0], access_name);
      end else if (status != 2'd0 && status != 2'd1) begin
        fault = $sformatf("%s answered status %0d", access_name, status);
      end else if (read_trials && response_data[0] !== (status == 2'd0 ? BLOCK_ID : 32'd0)) begin
        fault = $sformatf("ID read answered status %0d with %08h", status, response_data[0]);
      end
    end

    // Later accesses once the core is out of reset as the ring sees it
    if (fault == "") begin
      if (with_reset) begin
        wait_until(reset_fall + reset_time + 4 * ring_period);
      end
      ring_access(1'b1, REG_GOLD_ADDR, 32'd0, arrived, later_status, read_value, later_fault);
      if (later_fault != "") begin
        fault = {later_fault, " after the reset"};
      end else if (later_status != 2'd0) begin
        fault = $sformatf("GOLD_ADDR write after the reset answered status %0d", later_status);
      end
    end
    if (fault == "") begin
      ring_access(1'b0, REG_GOLD_DATA, 32'd0, arrived, later_status, read_value, later_fault);
      if (later_fault != "") begin
        fault = {later_fault, " after the reset"};
      end else if (later_status != 2'd0) begin
        fault = $sformatf("GOLD_DATA read after the reset answered status %0d", later_status);
      end else if (!read_trials && read_value[15:0] === new_word && read_value[31:16] === 16'd0) begin
        stored = 1'b1;
      end else if (read_value[15:0] !== old_word || read_value[31:16] !== 16'd0) begin
        fault = $sformatf("GOLD_DATA reads %08h, not the old word %04h%s", read_value, old_word,
                          read_trials ? "" : $sformatf(" or the new %04h", new_word));
      end
    end

    // Nothing more may come
    if (fault == "") begin
      repeat (4) @(posedge ring_clk);
      if (response_header.size() != 3) begin
        fault = $sformatf("%0d responses to 3 requests", response_header.size());
      end
    end
    if (fault == "" && out_unknown) begin
      fault = "ring_out unknown";
    end

    // Status against the store
    if (fault == "" && !read_trials) begin
      if (status == 2'd0 && !stored) begin
        fault = $sformatf("status 0 for a word not stored (word 0 still %04h, not %04h)", old_word, new_word);
      end else if (status == 2'd1 && stored) begin
        fault = $sformatf("status 1 for a word stored (word 0 now %04h)", new_word);
      end else if (with_reset && commit_offset >= 0.0 && reset_offset > commit_offset + 0.5 && !stored) begin
        fault = "word not stored, though the reset fell after the commit edge";
      end else if (with_reset && commit_offset >= 0.0 && reset_offset < commit_offset - 2 * clk_period && stored) begin
        fault = "word stored, though the reset fell before the core could store it";
      end
    end
    if (fault != "") begin
      fault = $sformatf("%s [access_state %03b, request %b]", fault, access_state, ring_request);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sweep
  // -------------------------------------------------------------------------

  int failures = 0;
  int seen_status [2][2];

  // One sweep of rst_n falls from lead ahead of an edge to lead_late after it
  task automatic sweep(string name, int kind, realtime edge_offset, real lead);
    int    steps;
    int    sweep_failures;
    real   first_failure;
    real   last_failure;
    string fault;
    logic [1:0] status;
    bit    stored;

    steps = $rtoi((lead + lead_late) / step + 0.5);
    sweep_failures = 0;
    for (int index = 0; index <= steps; index++) begin
      real ahead;
      ahead = lead - index * step;
      trial(1'b1, edge_offset - ahead, fault, status, stored);
      if (status == 2'd0 || status == 2'd1) begin
        seen_status[kind][status]++;
      end
      if (verbose) begin
        $display("reset race: trial %s, rst_n %0.3f ns ahead: status %0d, %s%s%s", name, ahead, status,
                 stored ? "stored" : "not stored", fault == "" ? "" : ": ", fault);
      end
      if (fault != "") begin
        if (sweep_failures < SHOWN_FAILURES) begin
          $display("reset race: FAIL %s, rst_n %0.3f ns ahead: %s", name, ahead, fault);
        end
        if (sweep_failures == 0) begin
          first_failure = ahead;
        end
        last_failure = ahead;
        sweep_failures++;
        failures++;
      end
    end
    if (sweep_failures > 0) begin
      $display("reset race: %s: %0d failed trials between %0.3f and %0.3f ns ahead", name, sweep_failures,
               first_failure, last_failure);
    end else begin
      $display("reset race: %s: every trial from %0.3f ns ahead to %0.3f ns after passed", name, lead, lead_late);
    end
  endtask

  initial begin
    string      fault;
    logic [1:0] status;
    bit         stored;
    int         commit_index;
    real        nearest;

    #1;
    seen_status = '{'{0, 0}, '{0, 0}};

    // Reference trial without a reset
    trial(1'b0, 0.0, fault, status, stored);
    if (fault != "" || status !== 2'd0 || stored == read_trials) begin
      $fatal(1, "reset race: reference %s without reset failed: %s (status %0d, stored %0d)", access_kind, fault,
             status, stored);
    end
    commit_index = $rtoi((store_write_rise - start_time) / clk_period);
    if (!read_trials) begin
      commit_offset = core_edge(commit_index) - start_time;
    end
    nearest = ring_period;
    for (int index = 0; index < access_response_edge + 2; index++) begin
      real distance;
      distance = ring_edge(index) - core_edge(commit_index);
      distance = distance < 0 ? -distance : distance;
      if (distance < nearest) begin
        nearest = distance;
      end
    end
    $display("reset race: %s trials, clk %0.3f ns, ring_clk %0.3f ns, reset %0.1f ns, step %0.3f ns", access_kind,
             clk_period, ring_period, reset_time, step);
    if (read_trials) begin
      $display("reset race: reference read: last byte at ring edge %0d, response from edge %0d", last_access_edge,
               access_response_edge);
    end else begin
      $display("reset race: reference write: last byte at ring edge %0d, response from edge %0d, write enable loaded at clk edge %0d (%0.3f ns from the nearest ring edge)",
               last_access_edge, access_response_edge, commit_index, nearest);
    end

    // Every ring_clk edge from the last byte's to the response's
    for (int index = last_access_edge + 1; index <= access_response_edge; index++) begin
      sweep($sformatf("%s, ring edge %0d", access_kind, index - last_access_edge), 0, ring_edge(index) - start_time,
            ring_lead);
    end
    $display("reset race: %s, ring edge sweeps answered status 0 %0d times and status 1 %0d times", access_kind,
             seen_status[0][0], seen_status[0][1]);

    // The clk edge that loads the write enable
    if (!read_trials) begin
      sweep("write, commit edge", 1, commit_offset, commit_lead);
      $display("reset race: write, commit edge sweep answered status 0 %0d times and status 1 %0d times",
               seen_status[1][0], seen_status[1][1]);
    end

    // A sweep that never sees both answers missed its edges
    if ((seen_status[0][0] == 0 || seen_status[0][1] == 0)) begin
      $fatal(1, "reset race: the ring edge sweeps never crossed the access, so they decided nothing");
    end
    if (!read_trials && (seen_status[1][0] == 0 || seen_status[1][1] == 0)) begin
      $fatal(1, "reset race: the commit edge sweep never crossed the commit, so it decided nothing");
    end
    if (failures > 0) begin
      $fatal(1, "reset race: %0d of %0d %s trials failed", failures, trial_count - 1, access_kind);
    end
    $display("reset race: %0d %s trials passed, status and store agreed and the ring answered every later access",
             trial_count - 1, access_kind);
    $finish;
  end

endmodule
