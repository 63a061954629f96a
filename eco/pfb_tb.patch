--- a/tests/pfb_tb.sv
+++ b/tests/pfb_tb.sv
@@ -86,6 +86,9 @@
   localparam int WINDOW_READ_DELAY = 201;
   localparam int ENABLE_DELAY      = 500;
   localparam int ROW_READ_DELAY    = 90;
+  localparam int GO_IDLE_BOUND     = 32;
+  localparam int GO_RUNNING_BOUND  = 272;
+  localparam int READ_SPACING      = 112;
 
   localparam int SOURCE_RANDOM = 0;
   localparam int SOURCE_NOISE  = 1;
@@ -2274,16 +2277,13 @@
     rise = int'(second[15:0]) - int'(first[15:0]);
   endtask
 
-  // One ROW_CTRL row write to lane 0 at a chosen edge of a frame, with
-  // SCRUB_EN low. A short spell of SCRUB_EN first fills the row buffer with
-  // scrub rows, which the next window writes to all lanes, so the buffer is
-  // empty when the row write comes. The spell also works round a defect:
-  // with SCRUB_EN low the scrubber serves a second GO only after its clock
-  // has run without one, which the interface does not provide for (listed,
-  // make row-write-scrub-off). The corrected count of the next whole frame
-  // must then show the row's new state, as lane 0 reads rows 0 to 3 once a
-  // frame for its primary of branch 0. The ring_clk phase moves by about 1.5
-  // clk cycles a frame, so a few frames give a ring_clk edge that lands the
+  // One ROW_CTRL row write to lane 0 at a chosen edge of a frame. SCRUB_EN
+  // stays low for the whole sweep, so the row buffer holds no scrub row
+  // ahead of the row write, and every write after the first sets GO again
+  // with scrubbing off. The corrected count of the next whole frame must
+  // then show the row's new state, as lane 0 reads rows 0 to 3 once a frame
+  // for its primary of branch 0. The ring_clk phase moves by about 1.5 clk
+  // cycles a frame, so a few frames give a ring_clk edge that lands the
   // write on the chosen core edge or the next.
   task automatic timed_row_write(input int row, input bit fault, input int offset, input int mask_bit);
     logic [31:0] data;
@@ -2293,8 +2293,6 @@
     string what;
     what = $sformatf("ROW_CTRL write for edge %0d of a frame, %s row %0d of lane 0", offset,
                      pick(fault, "a fault in", "clearing"), row);
-    reg_write(REG_CTRL, CTRL_RUN);
-    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CHECK_EN);
     reg_write(REG_ROW_MASK_LO, fault ? 32'h1 << mask_bit : 32'd0);
     taken = -1;
     for (int attempt = 0; attempt < 8 && taken < 0; attempt++) begin
@@ -2345,6 +2343,429 @@
   endtask
 
   // =========================================================================
+  // Run: row_write
+  // =========================================================================
+
+  localparam int ROW_WRITES   = 8;
+  localparam int SWEEP_FIRST  = 108;
+  localparam int SWEEP_LAST   = 171;
+
+  // GO timing of one case
+  int          go_latest_set;
+  int          go_latest_offset;
+  int          go_read_first;
+  int          go_read_last;
+
+  function automatic logic [31:0] row_go(input int row, input int lane);
+    return {16'd0, 8'(row), 5'd0, 2'(lane), 1'b1};
+  endfunction
+
+  // Rows of branch 4 g + lane, g = 0 to 3. The lane reads each of them once
+  // a frame for its own primary, and before ROW_READ_DELAY.
+  function automatic int primary_row(input int lane, input int index);
+    return 4 * (4 * (index % 4) + lane) + (index / 4) % 4;
+  endfunction
+
+  function automatic void go_start();
+    go_latest_set = -1;
+    go_latest_offset = -1;
+    go_read_first = -1;
+    go_read_last = -1;
+  endfunction
+
+  function automatic void go_summary(input string state, input int bound);
+    string reads;
+    if (go_read_first < 0)
+      reads = "no read was needed at the bound";
+    else
+      reads = $sformatf("reads for the bound landed at edges %0d to %0d", go_read_first, go_read_last);
+    if (go_latest_set < 0)
+      note($sformatf("%s: GO never seen set after a row write, bound %0d, %s", state, bound, reads));
+    else if (go_latest_offset < 0)
+      note($sformatf("%s: GO last seen set %0d edges after a row write, bound %0d, %s", state, go_latest_set,
+                     bound, reads));
+    else
+      note($sformatf("%s: GO last seen set %0d edges after a row write at edge %0d of a frame, bound %0d, %s",
+                     state, go_latest_set, go_latest_offset, bound, reads));
+  endfunction
+
+  // Rise of ECC_COUNT.corrected over whole frames, read ROW_READ_DELAY
+  // after branch 0 of each. The frame coming in is the first when its read
+  // can still be placed.
+  task automatic corrected_count(input int frames, input string what, output int rise);
+    logic [31:0] first;
+    logic [31:0] last;
+    longint taken;
+    int frame;
+    frame = (epoch_samples - 1) / BRANCHES;
+    if (cycle + 40 > frame_sample_cycle[frame] + ROW_READ_DELAY)
+      frame++;
+    while (epoch_samples <= BRANCHES * frame)
+      @(posedge clk);
+    timed_read(REG_ECC_COUNT, frame_sample_cycle[frame] + ROW_READ_DELAY, 1'b1, what, first, taken);
+    while (epoch_samples <= BRANCHES * (frame + frames))
+      @(posedge clk);
+    timed_read(REG_ECC_COUNT, frame_sample_cycle[frame + frames] + ROW_READ_DELAY, 1'b1, what, last, taken);
+    rise = int'(last[15:0]) - int'(first[15:0]);
+  endtask
+
+  task automatic clear_edge_write(input logic [7:0] address, input logic [31:0] value, input string what,
+                                  output longint taken);
+    logic [31:0] data;
+    ring_edge();
+    while (!edge_clear(request_time($realtime - DRIVE_SKEW, 6)))
+      ring_edge();
+    access_now(1'b1, address, value, what, data, taken);
+  endtask
+
+  // Reads ROW_CTRL after a row write done at edge written, and requires GO
+  // clear at edge written + bound or the first edge the ring allows after
+  // it. Polls go first while GO is set and leave room for that read. A probe
+  // edge other than 0 places the first poll there whatever room it leaves,
+  // and with quick set the first poll that sees GO clear ends the reads.
+  task automatic go_clear_check(input longint written, input int bound, input int probe, input int offset,
+                                input bit quick, input string what, output logic [31:0] data);
+    longint taken;
+    longint target;
+    int seen_set;
+    int seen_clear;
+    bit forced;
+    bit room;
+    seen_set = -1;
+    seen_clear = -1;
+    target = written + probe;
+    forced = probe > 0;
+    room = probe + READ_SPACING <= bound || probe == 0;
+    while (forced || target + READ_SPACING <= written + bound) begin
+      forced = 1'b0;
+      timed_read(REG_ROW_CTRL, target, 1'b1, what, data, taken);
+      if (data[0] !== 1'b1) begin
+        seen_clear = int'(taken - written);
+        break;
+      end
+      seen_set = int'(taken - written);
+      target = taken + READ_SPACING;
+    end
+    if (!(quick && seen_clear >= 0)) begin
+      timed_read(REG_ROW_CTRL, written + bound, 1'b1, what, data, taken);
+      if (data[0] === 1'b1)
+        seen_set = int'(taken - written);
+      else if (seen_clear < 0)
+        seen_clear = int'(taken - written);
+      if (room && (go_read_first < 0 || taken - written < go_read_first))
+        go_read_first = int'(taken - written);
+      if (room && taken - written > go_read_last)
+        go_read_last = int'(taken - written);
+      check(data[0] === 1'b0,
+            $sformatf("%s: ROW_CTRL.GO still set %0d edges after the write, expected clear within %0d", what,
+                      taken - written, bound));
+    end
+    if (seen_set > go_latest_set) begin
+      go_latest_set = seen_set;
+      go_latest_offset = offset;
+    end
+    note($sformatf("%s: GO last seen set at edge %0d, first seen clear at edge %0d after the write",
+                   what, seen_set, seen_clear));
+  endtask
+
+  // Row writes with GO to primary rows of every lane, each sent as soon as
+  // the read before it shows GO clear. ROW_MASK is sampled at each ROW_CTRL
+  // write, so it is written once.
+  task automatic back_to_back(input bit fault, input int bound, input string state);
+    logic [31:0] data;
+    longint taken;
+    int lane;
+    int row;
+    string what;
+    reg_write(REG_ROW_MASK_LO, fault ? 32'h0000_0080 : 32'd0);
+    reg_write(REG_ROW_MASK_HI, 32'd0);
+    for (int index = 0; index < ROW_WRITES; index++) begin
+      lane = index % 4;
+      row = primary_row(lane, index / 4);
+      what = $sformatf("row write %0d of %0d back to back, %s row %0d of lane %0d, %s", index + 1, ROW_WRITES,
+                       pick(fault, "a fault in", "clearing"), row, lane, state);
+      clear_edge_write(REG_ROW_CTRL, row_go(row, lane), what, taken);
+      go_clear_check(taken, bound, 0, -1, 1'b1, what, data);
+      if (data[0] !== 1'b0)
+        return;
+    end
+  endtask
+
+  task automatic faults_per_frame(input int expected, input string what);
+    int rise;
+    corrected_count(1, what, rise);
+    check(rise == expected, $sformatf("%s: ECC_COUNT.corrected rose by %0d in a frame, expected %0d",
+                                      what, rise, expected));
+  endtask
+
+  // A new stream before this one runs out, so the sequencer never waits
+  task automatic renew_stream(input logic [31:0] control, input string what);
+    if (epoch_samples < STREAM_SIZE - BRANCHES * 28)
+      return;
+    stop_samples();
+    drain(what);
+    enable_filter(control);
+    sample_credit = STREAM_SIZE - 64;
+    wait_started(2, 14, what);
+  endtask
+
+  // A core reset clears GO and drops a waiting row write, and the pass
+  // after it rewrites every bank row
+  task automatic fresh_core(input string what);
+    stop_samples();
+    if (epoch_open)
+      drain(what);
+    reset_aligned(1'b1, 1'b0);
+    wait_scrub_done();
+    configure();
+  endtask
+
+  task automatic start_stream(input logic [31:0] control, input string what);
+    enable_filter(control);
+    sample_credit = STREAM_SIZE - 64;
+    wait_started(2, 14, what);
+  endtask
+
+  // Lands a ROW_CTRL write on the first edge from SWEEP_FIRST to SWEEP_LAST
+  // of a frame that the ring reaches and no earlier write of the pass took,
+  // starting with the frame whose samples are coming in
+  task automatic sweep_write(input logic [31:0] value, inout logic [63:0] swept, output longint taken,
+                             output int offset);
+    logic [31:0] data;
+    real ring_at;
+    int frame;
+    taken = -1;
+    frame = (epoch_samples - 1) / BRANCHES;
+    for (int attempt = 0; attempt < 16 && taken < 0; attempt++) begin
+      while (epoch_samples <= BRANCHES * frame)
+        @(posedge clk);
+      forever begin
+        ring_edge();
+        ring_at = $realtime - DRIVE_SKEW;
+        offset = int'(edge_at(request_time(ring_at, 6)) + ACCESS_EDGES - frame_sample_cycle[frame]);
+        if (offset > SWEEP_LAST)
+          break;
+        if (offset >= SWEEP_FIRST && !swept[offset - SWEEP_FIRST] && edge_clear(request_time(ring_at, 6))) begin
+          access_now(1'b1, REG_ROW_CTRL, value, $sformatf("ROW_CTRL write at edge %0d of a frame", offset),
+                     data, taken);
+          offset = int'(taken - frame_sample_cycle[frame]);
+          if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST)
+            swept[offset - SWEEP_FIRST] = 1'b1;
+          break;
+        end
+      end
+      frame++;
+    end
+    if (taken < 0)
+      fail($sformatf("row write sweep: no ring_clk edge in 16 frames reached a free edge from %0d to %0d of a frame",
+                     SWEEP_FIRST, SWEEP_LAST));
+  endtask
+
+  // Row writes from the scrub window to edge 43 of the next frame, in two
+  // passes. The first pass writes on every edge and polls each write once
+  // at most, so the read at the bound falls on its edge. With SCRUB_EN low
+  // its writes plant a fault in one more primary row each, and the next
+  // frame's corrected count must show them all. The second pass writes
+  // clean rows on every other edge and polls once at a random edge up to 32
+  // past the latest one at which GO was seen set, to find how late GO can
+  // clear, so its read at the bound comes later.
+  task automatic bound_sweep(input bit scrub);
+    logic [31:0] control;
+    logic [31:0] data;
+    logic [63:0] swept;
+    longint taken;
+    int trial;
+    int offset;
+    int probe;
+    int lane;
+    int row;
+    bit fault;
+    string state;
+    string what;
+    control = scrub ? CTRL_RUN : (CTRL_ENABLE | CTRL_CHECK_EN);
+    state = {"filter running, SCRUB_EN ", pick(scrub, "high", "low")};
+    phase({"row writes swept over the scrub window for the GO bound, ", state});
+    reg_write(REG_CTRL, control);
+    reg_write(REG_ROW_MASK_HI, 32'd0);
+    wait_cycles(300);
+    go_start();
+    trial = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      fault = !scrub && pass == 0;
+      reg_write(REG_ROW_MASK_LO, fault ? 32'h0000_0400 : 32'd0);
+      swept = pass == 0 ? '0 : {32{2'b10}};
+      for (int index = 0; index < (SWEEP_LAST - SWEEP_FIRST + 1) / (pass + 1); index++) begin
+        renew_stream(control, {state, ", new stream"});
+        lane = trial % 4;
+        row = primary_row(lane, trial / 4);
+        if (pass == 0)
+          probe = 80 + (trial * 23) % (GO_RUNNING_BOUND - READ_SPACING - 80);
+        else
+          probe = go_latest_set + 1 + random_below(32);
+        if (probe >= GO_RUNNING_BOUND)
+          probe = GO_RUNNING_BOUND - 1;
+        sweep_write(row_go(row, lane), swept, taken, offset);
+        if (taken < 0)
+          return;
+        what = $sformatf("row write at edge %0d of a frame, %s row %0d of lane %0d, %s", offset,
+                         pick(fault, "a fault in", "clearing"), row, lane, state);
+        go_clear_check(taken, GO_RUNNING_BOUND, probe, offset, 1'b0, what, data);
+        if (data[0] !== 1'b0)
+          return;
+        if (fault)
+          faults_per_frame(trial + 1, what);
+        trial++;
+      end
+    end
+    go_summary(state, GO_RUNNING_BOUND);
+  endtask
+
+  // The input pauses mid-frame, so no scrub window comes and the row write
+  // waits with GO set. A rewrite then moves it from lane 2 to lane 0 and
+  // names another row. One row of lane 0 must come out faulty, read once a
+  // frame, where a second row write would give two and lane 2 about one in
+  // three frames. Which row was taken depends on when the scrubber read it.
+  task automatic rewrite_while_set();
+    localparam int FIRST_ROW = 1;
+    localparam int SECOND_ROW = 2;
+    logic [31:0] data;
+    longint taken;
+    int resume_frame;
+    int rise;
+    int first_left;
+    string what;
+    what = "ROW_CTRL rewritten while GO is set";
+    phase("ROW_CTRL rewritten while GO is set, input paused");
+    fresh_core(what);
+    start_stream(CTRL_ENABLE | CTRL_CHECK_EN, what);
+    while (epoch_samples % BRANCHES != 40)
+      @(posedge clk);
+    stop_samples();
+    wait_cycles(400);
+
+    // Write and rewrite in the pause
+    reg_write(REG_ROW_MASK_LO, 32'h0000_0200);
+    reg_write(REG_ROW_MASK_HI, 32'd0);
+    clear_edge_write(REG_ROW_CTRL, row_go(FIRST_ROW, 2), what, taken);
+    reg_read(REG_ROW_CTRL, data);
+    if (data[0] !== 1'b1) begin
+      fail($sformatf("%s: ROW_CTRL %08h with the input paused, expected GO set until a scrub window %s", what,
+                     data, "comes, so the rewrite could not be placed"));
+      return;
+    end
+    clear_edge_write(REG_ROW_CTRL, row_go(SECOND_ROW, 0), what, taken);
+    reg_read(REG_ROW_CTRL, data);
+    check(data[15:0] === row_go(SECOND_ROW, 0),
+          $sformatf("%s: ROW_CTRL %08h after the rewrite, expected %08h with GO still set", what, data,
+                    row_go(SECOND_ROW, 0)));
+
+    // One row write when the input resumes
+    resume_frame = epoch_samples / BRANCHES;
+    sample_credit = STREAM_SIZE - 64 - epoch_samples;
+    while (epoch_samples <= BRANCHES * (resume_frame + 3))
+      @(posedge clk);
+    reg_read(REG_ROW_CTRL, data);
+    check(data[0] === 1'b0, {what, ": GO still set three frames after the input resumed, ",
+                             "expected clear by the second scrub window"});
+    corrected_count(3, what, rise);
+    check(rise == 3, $sformatf("%s: ECC_COUNT.corrected rose by %0d in three frames, %s", what, rise,
+                               "expected 3 from one faulty row of lane 0"));
+
+    // Clear both rows
+    reg_write(REG_ROW_MASK_LO, 32'd0);
+    clear_edge_write(REG_ROW_CTRL, row_go(FIRST_ROW, 0), {what, ", clearing the first row"}, taken);
+    go_clear_check(taken, GO_RUNNING_BOUND, 0, -1, 1'b1, {what, ", clearing the first row"}, data);
+    if (data[0] !== 1'b0)
+      return;
+    corrected_count(3, what, first_left);
+    check(first_left == 0 || first_left == 3,
+          $sformatf("%s: ECC_COUNT.corrected rose by %0d in three frames with row %0d cleared, expected 0 or 3",
+                    what, first_left, FIRST_ROW));
+    if (first_left == 0 || first_left == 3)
+      note($sformatf("%s: the row write took row %0d", what, first_left == 0 ? FIRST_ROW : SECOND_ROW));
+    clear_edge_write(REG_ROW_CTRL, row_go(SECOND_ROW, 0), {what, ", clearing the second row"}, taken);
+    go_clear_check(taken, GO_RUNNING_BOUND, 0, -1, 1'b1, {what, ", clearing the second row"}, data);
+    corrected_count(3, what, rise);
+    check(rise == 0, $sformatf("%s: ECC_COUNT.corrected rose by %0d in three frames with rows %0d and %0d %s",
+                               what, rise, FIRST_ROW, SECOND_ROW, "of lane 0 cleared, expected 0"));
+  endtask
+
+  // The write's last byte is sampled at the first ring_clk edge after rst_n
+  // rises, so it is the first access the core takes after the reset
+  task automatic go_after_reset();
+    localparam int ROW = 77;
+    localparam int LANE = 3;
+    logic [31:0] data;
+    real release_at;
+    longint taken;
+    string what;
+    what = "ROW_CTRL write in the first access after a core reset";
+    phase(what);
+    stop_samples();
+    if (epoch_open)
+      drain(what);
+    ring_edge();
+    core_reset_now();
+    repeat (RESET_CYCLES + 1)
+      ring_edge();
+    while (!edge_clear(request_time($realtime - DRIVE_SKEW, 6)))
+      ring_edge();
+    release_at = off_edge($realtime - DRIVE_SKEW + 5.5 * RING_PERIOD_NS);
+    fork
+      begin
+        wait_until(release_at);
+        rst_n = 1'b1;
+      end
+    join_none
+    access_now(1'b1, REG_ROW_CTRL, row_go(ROW, LANE), what, data, taken);
+    go_start();
+    go_clear_check(taken, GO_IDLE_BOUND, 0, -1, 1'b0, what, data);
+    check(data[15:0] === (row_go(ROW, LANE) & 32'hFFFE),
+          $sformatf("%s: ROW_CTRL %08h, expected %08h, the fields written and GO clear", what, data,
+                    row_go(ROW, LANE) & 32'hFFFE));
+    go_summary("filter disabled after a core reset, SCRUB_EN high", GO_IDLE_BOUND);
+  endtask
+
+  task automatic run_row_write();
+    configure();
+    sample_source = SOURCE_RANDOM;
+    gap_percent = 0;
+    ready_mode = READY_ON;
+
+    phase("back-to-back row writes, filter disabled, SCRUB_EN high");
+    go_start();
+    reg_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_CHECK_EN);
+    back_to_back(1'b0, GO_IDLE_BOUND, "filter disabled, SCRUB_EN high");
+    go_summary("filter disabled, SCRUB_EN high", GO_IDLE_BOUND);
+
+    phase("back-to-back row writes, filter disabled, SCRUB_EN low");
+    go_start();
+    reg_write(REG_CTRL, CTRL_CHECK_EN);
+    back_to_back(1'b1, GO_IDLE_BOUND, "filter disabled, SCRUB_EN low");
+    go_summary("filter disabled, SCRUB_EN low", GO_IDLE_BOUND);
+    start_stream(CTRL_ENABLE | CTRL_CHECK_EN, "faults planted with the filter disabled");
+    faults_per_frame(ROW_WRITES, "faults planted back to back with the filter disabled and SCRUB_EN low");
+
+    phase("back-to-back row writes, filter running, SCRUB_EN low");
+    fresh_core("back-to-back row writes, filter running");
+    start_stream(CTRL_ENABLE | CTRL_CHECK_EN, "back-to-back row writes, filter running");
+    go_start();
+    back_to_back(1'b1, GO_RUNNING_BOUND, "filter running, SCRUB_EN low");
+    faults_per_frame(ROW_WRITES, "faults planted back to back with the filter running and SCRUB_EN low");
+    back_to_back(1'b0, GO_RUNNING_BOUND, "filter running, SCRUB_EN low");
+    faults_per_frame(0, "faults cleared back to back with the filter running and SCRUB_EN low");
+    go_summary("filter running, SCRUB_EN low, back to back", GO_RUNNING_BOUND);
+
+    fresh_core("row writes over the scrub window");
+    start_stream(CTRL_RUN, "row writes over the scrub window");
+    bound_sweep(1'b1);
+    bound_sweep(1'b0);
+
+    rewrite_while_set();
+    go_after_reset();
+  endtask
+
+  // =========================================================================
   // Run: pause
   // =========================================================================
 
@@ -3178,7 +3599,8 @@
     start_up();
 
     case (test_name)
-      "workload", "resets", "mismatch", "vote", "energy", "pause", "backpressure", "ring", "rollover", "scrub":
+      "workload", "resets", "mismatch", "vote", "energy", "pause", "backpressure", "ring", "rollover", "scrub",
+      "row_write":
         run_started = 1'b1;
       default: begin
         fail($sformatf("no test named %s", test_name));
@@ -3278,5 +3700,13 @@
       run_finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "row_write") begin
+      run_row_write();
+      run_finished = 1'b1;
+    end
+  end
 
 endmodule
