// ---------------------------------------------------------------------------
// pfb_energy_check.sv    Lane output energy against delayed input energy
// ---------------------------------------------------------------------------

module pfb_energy_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         reset_active,
  input  logic         energy_valid,
  input  logic [5:0]   energy_branch,
  input  logic [23:0]  energy_value,
  input  logic         run_start,
  input  logic         energy_take,
  input  logic         take_parity,
  input  logic         take_discard,
  input  logic [3:0]   lane_out,
  input  logic         map_change,
  input  logic         checks_on,
  input  logic [2:0]   window_log,
  input  logic [2:0]   group_delay,
  input  logic [7:0]   tolerance,
  input  logic [23:0]  gain,
  output logic [3:0]   nrg_take,
  output logic [3:0]   nrg_sel,
  input  logic [3:0]   nrg_valid,
  input  logic [143:0] nrg_data,
  output logic [3:0]   energy_vote,
  output logic         energy_alarm,
  output logic [3:0]   energy_out,
  output logic         energy_judged
);

  typedef enum logic [2:0] {
    JUDGE_IDLE,
    JUDGE_GAIN_LOAD,
    JUDGE_GAIN,
    JUDGE_TOLERANCE_LOAD,
    JUDGE_TOLERANCE
  } judge_state_t;

  // Map
  logic            three_lane;
  logic [1:0]      out_index;
  logic [3:0][1:0] active_lane;
  logic [1:0]      residue;
  logic [1:0]      sample_lane;

  // Input windows
  logic [3:0][35:0] input_sum;
  logic [35:0]      input_total;
  logic             input_begun;
  logic             input_started;
  logic [6:0]       input_count;
  logic [6:0]       input_end;
  logic [6:0]       window_last;
  logic             input_taint;
  logic             frame_end;
  logic             input_close;

  // Setting the windows follow
  logic [5:0]       setting;
  logic             setting_change;

  // Closed input windows, newest in slot 0, each tagged with the output
  // frame count that its own output window ends on
  localparam int SLOTS = 9;

  logic [SLOTS-1:0][3:0][35:0] snapshot;
  logic [SLOTS-1:0]            snapshot_valid;
  logic [SLOTS-1:0]            snapshot_taint;
  logic [SLOTS-1:0][6:0]       snapshot_end;
  logic [SLOTS-1:0]            snapshot_match;
  logic [SLOTS-1:0]            valid_kept;
  logic [3:0]                  match_slot;
  logic                        snapshot_found;
  logic                        snapshot_tainted;
  logic [3:0]                  judge_slot;
  logic [3:0]                  judge_base;
  logic [3:0][35:0]            judge_snapshot;

  // Takes and reports
  logic [12:0]      take_shift;
  logic             take_select;
  logic             frame_discard;
  logic             frame_first;
  logic             frame_last;
  logic [3:0]       lane_take;
  logic [3:0]       lane_take_far;
  logic [3:0]       lane_parity_far;
  logic [3:0]       spine_valid;
  logic [3:0][35:0] spine_data;
  logic             report_valid;
  logic [1:0]       report_lane;
  logic [35:0]      report_data;
  logic             report_last;
  logic [3:0][42:0] output_sum;
  logic [42:0]      output_total;
  logic [1:0]       sum_lane;
  logic [42:0]      sum_read;
  logic [6:0]       output_count;
  logic             output_taint;

  // Judge, gain then tolerance multiply for one lane at a time
  judge_state_t     judge_state;
  logic [1:0]       judge_lane;
  logic [4:0]       judge_step_count;
  logic [35:0]      product_high;
  logic [23:0]      product_low;
  logic [37:0]      product_sum;
  logic [43:0]      expected;
  logic [44:0]      judge_difference;
  logic [43:0]      judge_magnitude;
  logic [51:0]      judge_limit;
  logic [51:0]      limit_next;
  logic [3:0]       judge_out;
  logic [44:0]      signed_difference;
  logic             judge_over;
  logic [3:0]       judged_lanes;
  logic [3:0]       final_out;
  logic             judge_start;
  logic             judge_done;

  // Gated clocks. A gate of a group with reset also opens in reset, so the
  // group is reset even where rst_n never shows a falling edge.
  logic             input_enable;
  logic             input_clk;
  logic             snapshot_clk;
  logic             take_enable;
  logic             take_clk;
  logic             output_enable;
  logic             output_clk;
  logic             judge_enable;
  logic             judge_clk;

  // Lane of a sample's primary
  assign three_lane = lane_out != 4'd0;
  assign out_index = {lane_out[3] | lane_out[2], lane_out[3] | lane_out[1]};
  assign active_lane[0] = (out_index == 2'd0) ? 2'd1 : 2'd0;
  assign active_lane[1] = (out_index <= 2'd1) ? 2'd2 : 2'd1;
  assign active_lane[2] = (out_index <= 2'd2) ? 2'd3 : 2'd2;
  assign active_lane[3] = out_index;
  assign residue = 2'(energy_branch % 6'd3);
  assign sample_lane = three_lane ? active_lane[residue] : energy_branch[1:0];

  // Input energy per lane, windows starting the group delay before output frame 7.
  // Windows follow from the frame count, so a new setting applies at once.
  assign window_last = 7'((8'd1 << window_log) - 8'd1);
  assign frame_end = energy_valid & (energy_branch == 6'd63);
  assign input_started = input_begun | ({1'b0, input_count[2:0]} + {1'b0, group_delay} >= 4'd7);
  assign input_end = input_count + {4'd0, group_delay} - 7'd6;
  assign input_close = frame_end & input_started & ((input_end & window_last) == 7'd0);
  assign input_total = input_sum[sample_lane] + {12'd0, energy_value};

  // Input sum of each lane, clocked when it adds a sample or clears
  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    logic        input_sum_enable;
    logic        input_sum_clk;
    logic [35:0] lane_sum;

    assign input_sum_enable = run_start | input_close | (energy_valid & input_started & (sample_lane == 2'(lane))) | reset_active;

    pfb_clock_gate u_input_sum_gate (
      .clk         (clk),
      .enable      (input_sum_enable),
      .test_enable (test_enable),
      .gated_clk   (input_sum_clk)
    );

    always_ff @(posedge input_sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_sum <= '0;
      end else if (run_start | input_close) begin
        lane_sum <= '0;
      end else begin
        lane_sum <= input_total;
      end
    end

    assign input_sum[lane] = lane_sum;
  end

  // Input window counts, the setting and the snapshot flags, clocked at a frame end or an event
  assign setting_change = {window_log, group_delay} != setting;
  assign input_enable = frame_end | run_start | map_change | report_last | setting_change | reset_active;

  pfb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_begun <= 1'b0;
      input_count <= '0;
      input_taint <= 1'b0;
      setting <= '0;
    end else if (run_start) begin
      input_begun <= 1'b0;
      input_count <= '0;
      input_taint <= 1'b0;
      setting <= {window_log, group_delay};
    end else begin
      setting <= {window_log, group_delay};
      if (frame_end) begin
        input_count <= input_count + 7'd1;
        if (input_started) begin
          input_begun <= 1'b1;
        end
      end
      if (map_change) begin
        input_taint <= 1'b1;
      end else if (input_close) begin
        input_taint <= 1'b0;
      end else if (setting_change & input_started) begin
        input_taint <= 1'b1;
      end
    end
  end

  // The closing sample is still on its way into the sum, so it joins the snapshot
  pfb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (input_close),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  // Snapshots shift one slot at every close. A window of one frame with a
  // group delay of 7 needs all nine slots: the judgement of output frame f
  // reads its snapshot until about 160 cycles after input frame f ends, and
  // by then the windows of input frames f - 6 to f + 1 have closed behind it.
  always_ff @(posedge snapshot_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      snapshot[0][lane] <= (2'(lane) == sample_lane) ? input_total : input_sum[lane];
    end
    for (int slot = 1; slot < SLOTS; slot++) begin
      snapshot[slot] <= snapshot[slot - 1];
    end
  end

  // Snapshot of the output window that ends, newest first
  always_comb begin
    match_slot = '0;
    snapshot_tainted = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      snapshot_match[slot] = snapshot_valid[slot] & (snapshot_end[slot] == output_count);
      if (snapshot_match[slot]) begin
        match_slot = 4'(slot);
        snapshot_tainted = snapshot_taint[slot];
      end
    end
  end

  assign snapshot_found = snapshot_match != '0;
  assign valid_kept = snapshot_valid & ~(report_last ? snapshot_match : '0);

  // An output window end uses up its snapshot, judged or not. A new setting
  // drops every snapshot, because the windows of the old one no longer pair.
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= '0;
      snapshot_taint <= '0;
      snapshot_end <= '0;
    end else if (run_start | setting_change) begin
      snapshot_valid <= '0;
    end else if (input_close) begin
      snapshot_valid <= {valid_kept[SLOTS-2:0], 1'b1};
      snapshot_taint <= {snapshot_taint[SLOTS-2:0] | {(SLOTS - 1){map_change}}, input_taint | map_change};
      snapshot_end <= {snapshot_end[SLOTS-2:0], input_end};
    end else begin
      snapshot_valid <= valid_kept;
      if (map_change) begin
        snapshot_taint <= '1;
      end
    end
  end

  // Staggered takes, so the lanes report on different cycles
  assign take_enable = energy_take | (take_shift != 13'd0) | lane_take_far[3] | lane_take_far[0] | (nrg_take != 4'd0) | reset_active;

  pfb_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take_enable),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_shift <= '0;
      take_select <= 1'b0;
      frame_discard <= 1'b0;
    end else begin
      take_shift <= {take_shift[11:0], energy_take};
      if (energy_take) begin
        take_select <= take_parity;
        frame_discard <= take_discard;
      end
    end
  end

  assign lane_take = {take_shift[12], take_shift[8], take_shift[4], take_shift[0]};

  // Lanes 0 and 3 take one more spine stage than lanes 1 and 2
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_take_far <= '0;
      lane_parity_far <= '0;
      nrg_take <= '0;
      nrg_sel <= '0;
    end else begin
      lane_take_far <= {lane_take[3], 2'b00, lane_take[0]};
      lane_parity_far <= {take_select, 2'b00, take_select};
      nrg_take <= {lane_take_far[3], lane_take[2], lane_take[1], lane_take_far[0]};
      nrg_sel <= {lane_parity_far[3], take_select, take_select, lane_parity_far[0]};
    end
  end

  // Reports, registered above each lane and merged into one adder at the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= nrg_valid;
    end
  end

  // Report data is held between reports, because it is read only under spine_valid
  for (genvar lane = 0; lane < 4; lane++) begin : g_spine
    logic        spine_clk;
    logic [35:0] spine_report;

    pfb_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (nrg_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_report <= nrg_data[36*lane+:36];
    end

    assign spine_data[lane] = spine_report;
  end

  always_comb begin
    report_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (spine_valid[lane]) begin
        report_data = report_data | spine_data[lane];
      end
    end
  end

  assign report_valid = (spine_valid != 4'd0) & !frame_discard;
  assign report_lane = {spine_valid[3] | spine_valid[2], spine_valid[3] | spine_valid[1]};
  assign report_last = report_valid & spine_valid[3] & frame_last;
  // Reports and the judge never read the output sums in the same cycle, so they share one read port
  assign sum_lane = report_valid ? report_lane : judge_lane;
  assign sum_read = output_sum[sum_lane];
  assign output_total = (frame_first ? 43'd0 : sum_read) + {7'd0, report_data};

  // Output sum of each lane, clocked by its own report
  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    logic        output_sum_enable;
    logic        output_sum_clk;
    logic [42:0] lane_sum;

    assign output_sum_enable = (report_valid & (report_lane == 2'(lane)) & !run_start) | reset_active;

    pfb_clock_gate u_output_sum_gate (
      .clk         (clk),
      .enable      (output_sum_enable),
      .test_enable (test_enable),
      .gated_clk   (output_sum_clk)
    );

    always_ff @(posedge output_sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_sum <= '0;
      end else begin
        lane_sum <= output_total;
      end
    end

    assign output_sum[lane] = lane_sum;
  end

  // Output windows from output frame 7, counted in frames
  assign output_enable = run_start | energy_take | report_last | map_change | reset_active;

  pfb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      output_taint <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
    end else if (run_start) begin
      output_count <= '0;
      output_taint <= 1'b0;
    end else begin
      if (energy_take & !take_discard) begin
        frame_first <= (output_count & window_last) == 7'd0;
        frame_last <= (output_count & window_last) == window_last;
        output_count <= output_count + 7'd1;
      end
      if (map_change) begin
        output_taint <= 1'b1;
      end else if (energy_take & !take_discard & ((output_count & window_last) == 7'd0)) begin
        output_taint <= 1'b0;
      end
    end
  end

  // Lane out when |E - X| * 64 > X * tolerance, with X = input * gain >> 16
  // Two gain bits a step, so every lane reads its own output sum before the next window writes it
  always_comb begin
    judge_snapshot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (judge_slot == 4'(slot)) begin
        judge_snapshot = snapshot[slot];
      end
    end
  end

  assign product_sum = {2'b00, product_high}
                     + (product_low[0] ? {2'b00, judge_snapshot[judge_lane]} : 38'd0)
                     + (product_low[1] ? {1'b0, judge_snapshot[judge_lane], 1'b0} : 38'd0);
  assign expected = {product_high, product_low[23:16]};
  assign signed_difference = {2'b00, sum_read} - {1'b0, expected};
  assign limit_next = {judge_limit[50:0], 1'b0} + (tolerance[judge_step_count[2:0]] ? {8'd0, expected} : 52'd0);
  assign judge_magnitude = judge_difference[44] ? 44'(-judge_difference) : judge_difference[43:0];
  assign judge_over = {2'b00, judge_magnitude, 6'd0} > limit_next;
  assign judged_lanes = ~lane_out;

  // Judge start, and the slot it reads, which moves on with every close
  assign judge_start = (judge_state == JUDGE_IDLE) & report_last & snapshot_found & !snapshot_tainted & !output_taint;
  assign judge_base = (judge_state == JUDGE_IDLE) ? match_slot : judge_slot;

  // Judge and verdict clock, from the last report of a window until the verdict clears
  assign judge_enable = (judge_state != JUDGE_IDLE) | report_last | judge_done | energy_alarm | (energy_vote != 4'd0) | reset_active;

  pfb_clock_gate u_judge_gate (
    .clk         (clk),
    .enable      (judge_enable),
    .test_enable (test_enable),
    .gated_clk   (judge_clk)
  );

  always_ff @(posedge judge_clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_state <= JUDGE_IDLE;
      judge_slot <= '0;
      judge_lane <= '0;
      judge_step_count <= '0;
      product_high <= '0;
      product_low <= '0;
      judge_difference <= '0;
      judge_limit <= '0;
      judge_out <= '0;
      judge_done <= 1'b0;
    end else begin
      judge_done <= 1'b0;

      judge_slot <= (input_close & (judge_base != 4'(SLOTS - 1))) ? judge_base + 4'd1 : judge_base;

      case (judge_state)
        JUDGE_IDLE: begin
          judge_lane <= '0;
          if (judge_start) begin
            judge_state <= JUDGE_GAIN_LOAD;
          end
        end
        JUDGE_GAIN_LOAD: begin
          product_high <= '0;
          product_low <= gain;
          judge_step_count <= '0;
          judge_state <= JUDGE_GAIN;
        end
        JUDGE_GAIN: begin
          product_high <= product_sum[37:2];
          product_low <= {product_sum[1:0], product_low[23:2]};
          judge_step_count <= judge_step_count + 5'd1;
          if (judge_step_count == 5'd11) begin
            judge_state <= JUDGE_TOLERANCE_LOAD;
          end
        end
        JUDGE_TOLERANCE_LOAD: begin
          judge_difference <= signed_difference;
          judge_limit <= '0;
          judge_step_count <= 5'd7;
          judge_state <= JUDGE_TOLERANCE;
        end
        default: begin
          judge_limit <= limit_next;
          judge_step_count <= judge_step_count - 5'd1;
          if (judge_step_count == 5'd0) begin
            judge_out[judge_lane] <= judge_over;
            judge_lane <= judge_lane + 2'd1;
            judge_state <= (judge_lane == 2'd3) ? JUDGE_IDLE : JUDGE_GAIN_LOAD;
            judge_done <= judge_lane == 2'd3;
          end
        end
      endcase
    end
  end

  // Verdict
  assign final_out = judge_out & judged_lanes;

  always_ff @(posedge judge_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_vote <= '0;
      energy_alarm <= 1'b0;
      energy_out <= '0;
      energy_judged <= 1'b0;
    end else begin
      energy_vote <= '0;
      energy_alarm <= 1'b0;
      if (judge_done) begin
        energy_out <= final_out;
        energy_judged <= 1'b1;
        if (checks_on & (final_out == judged_lanes)) begin
          energy_alarm <= 1'b1;
        end else if (checks_on & ($countones(final_out) == 1)) begin
          energy_vote <= final_out;
        end
      end
    end
  end

  // Reports of the four lanes never meet at the merge, and a judged
  // snapshot stays in its slots until the judgement ends
  reports_apart : assert property (@(posedge clk) disable iff (!rst_n) $countones(spine_valid) <= 1);
  snapshot_held : assert property (@(posedge clk) disable iff (!rst_n)
                                   !(input_close & (judge_base == 4'(SLOTS - 1)) & (judge_start | (judge_state != JUDGE_IDLE))));

endmodule
