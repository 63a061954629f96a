// ---------------------------------------------------------------------------
// pfb_branch_map.sv    Slot sequencer, lane map, voter and freeze
// ---------------------------------------------------------------------------

module pfb_branch_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reset_active,
  input  logic [7:0]  group_count,
  input  logic        run_start,
  input  logic        run_abort,
  input  logic [2:0]  abort_frame,
  input  logic        enable,
  input  logic        check_en,
  input  logic [3:0]  lane_force,
  input  logic [7:0]  vote_limit,
  input  logic [7:0]  clean_frames,
  input  logic        command_unfreeze,
  input  logic [3:0]  command_restore,
  input  logic        clear_counts,
  input  logic        mismatch,
  input  logic        pair_mismatch,
  input  logic [5:0]  mismatch_branch,
  input  logic [2:0]  mismatch_frame,
  input  logic        vote_clean,
  input  logic [3:0]  lost_vote,
  input  logic [3:0]  energy_vote,
  input  logic [7:0]  lane_ecc_corrected,
  input  logic [7:0]  lane_ecc_uncorrected,
  output logic [7:0]  slot_valid,
  output logic [47:0] slot_branch,
  output logic [23:0] slot_frame,
  output logic [15:0] slot_role,
  output logic        frame_start,
  output logic [2:0]  start_frame,
  output logic        frame_abort,
  output logic [2:0]  abort_tag,
  output logic        scrub_window,
  output logic        bank_free,
  output logic        energy_take,
  output logic        take_parity,
  output logic        take_discard,
  output logic        checks_on,
  output logic        running,
  output logic        frozen,
  output logic [3:0]  lane_out,
  output logic        map_change,
  output logic        arbitration_valid,
  output logic [5:0]  arbitration_branch,
  output logic [31:0] fault_count,
  output logic [3:0]  lane_alarm,
  output logic [3:0]  ecc_corrected_events,
  output logic [3:0]  ecc_uncorrected_events
);

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_REGULAR,
    KIND_DOUBLE,
    KIND_WIDE
  } slot_kind_t;

  // Phase in the slot at which each lane's centre register loads pipe 0
  localparam logic [3:0][2:0] LOAD_PHASE = {3'd6, 3'd5, 3'd3, 3'd0};

  // Sequencer state
  logic       active;
  logic       restart_pending;
  logic       fresh;
  logic       first_frame;
  logic [3:0] frame_number;
  logic [3:0] slot;
  logic [2:0] phase;
  logic       in_slot;
  logic [3:0] idle_count;
  logic [3:0] p_index;
  logic [2:0] rotation;
  logic [3:0] previous_p_index;
  logic [2:0] previous_rotation;
  logic       step_back;
  logic       late_pair;
  logic       freeze;
  logic       restore_rotation;
  logic       reached;
  logic [3:0] disabled_count;

  // Lane map and voter state
  logic       out_valid;
  logic [1:0] out_lane;
  logic       clean_count_hit;
  logic [7:0] clean_count;
  logic       mismatch_seen;
  logic [3:0][7:0] faults;
  logic [3:0] failed;
  logic [3:0] restore_pending;
  logic [3:0] penalized;

  // Next-slot decision
  logic       slot_end;
  logic [3:0] next_slot;
  logic       boundary;
  logic [3:0] next_frame_number;
  logic       rotate;
  logic [3:0] next_p_index;
  logic [2:0] next_rotation;
  logic       next_first_frame;
  logic       update_map;
  logic [3:0] restoring;
  logic [3:0] candidates;
  logic       keep_out;
  logic       next_out_valid;
  logic [1:0] next_out_lane;
  logic       map_changed;
  logic [3:0] next_pivot;
  logic [4:0] next_offset;
  logic       next_skip;
  logic [7:0] counted;
  logic [7:0] need;
  logic [7:0] headroom;
  logic       available;
  logic       start_slot;
  logic       slot_work;

  // Current-slot decode
  logic [3:0] p_value;
  logic [1:0] rotation_third;
  logic       rotation_odd;
  logic [3:0] q_value;
  logic [3:0] pivot;
  logic [4:0] offset;
  logic       older;
  logic [3:0] group;
  logic [2:0] frame_tag;
  slot_kind_t kind;
  logic [1:0] distance;
  logic [3:0][1:0] active_lane;
  logic       arbitration_here;
  logic       plan_arbitration_valid;
  logic [5:0] plan_arbitration_branch;
  logic       held_arbitration_valid;
  logic [5:0] held_arbitration_branch;
  logic [1:0] arbitration_primary;
  logic [1:0] arbitration_third;
  logic [1:0] group_third;
  logic [1:0] wide_set;
  logic       pair_one;
  logic [5:0] wide_base;
  logic [1:0] base_third;
  logic [3:0][1:0]      descriptor_valid;
  logic [3:0][1:0][5:0] descriptor_branch;
  logic [3:0][1:0][1:0] descriptor_role;
  logic       frame_first_slot;
  logic       abort_delay;
  logic [2:0] abort_delay_tag;

  // Checks and counts
  logic [3:0][1:0] lane_ecc_spine;
  logic [3:0][1:0] lane_ecc_corrected_spine;
  logic [3:0][1:0] ecc_uncorrected_centre;
  logic [3:0][1:0] ecc_corrected_centre;
  logic [7:0] limit;
  logic [3:0][2:0] increment;
  logic [3:0] newly_failed;
  logic [3:0][7:0] fault_base;
  logic [3:0][8:0] fault_total;
  logic [3:0][7:0] next_faults;
  logic       unfreeze;
  logic       clean_reached;
  logic [3:0] force_alarm;
  logic       map_moves;

  // Gated clocks. A gate of a group with reset also opens in reset, so the
  // group is reset even where rst_n never shows a falling edge.
  logic       sequencer_enable;
  logic       sequencer_clk;
  logic       schedule_enable;
  logic       schedule_clk;
  logic       spine_enable;
  logic       abort_enable;
  logic       abort_clk;
  logic       ecc_enable;
  logic       ecc_clk;
  logic       voter_enable;
  logic       voter_clk;
  logic       freeze_enable;
  logic       freeze_clk;
  logic       hold_enable;
  logic       hold_clk;

  // Rotation values
  assign p_value = (p_index == 4'd0) ? 4'd0 : p_index + 4'd1;

  always_comb begin
    case (rotation)
      3'd0: rotation_third = 2'd0;
      3'd1: rotation_third = 2'd1;
      3'd2: rotation_third = 2'd2;
      3'd3: rotation_third = 2'd0;
      3'd4: rotation_third = 2'd1;
      default: rotation_third = 2'd2;
    endcase
  end

  assign rotation_odd = rotation[0];

  always_comb begin
    case (rotation_third)
      2'd0: q_value = 4'd2;
      2'd1: q_value = 4'd7;
      default: q_value = 4'd12;
    endcase
  end

  // Lane map for the coming slot
  assign restoring = restore_pending & ~penalized;
  assign candidates = (failed & ~restoring) | lane_force;
  assign keep_out = out_valid & candidates[out_lane];

  always_comb begin
    next_out_valid = keep_out | (candidates != 4'd0);
    next_out_lane = out_lane;
    if (!keep_out) begin
      if (candidates[0]) begin
        next_out_lane = 2'd0;
      end else if (candidates[1]) begin
        next_out_lane = 2'd1;
      end else if (candidates[2]) begin
        next_out_lane = 2'd2;
      end else begin
        next_out_lane = 2'd3;
      end
    end
  end

  assign map_changed = (next_out_valid != out_valid) | (next_out_valid & (next_out_lane != out_lane));

  // Next slot and its group requirement
  assign slot_end = !in_slot | (phase == 3'd7);
  assign next_slot = slot + 4'd1;
  assign boundary = next_slot == 4'd0;
  assign next_frame_number = boundary ? frame_number + 4'd1 : frame_number;
  assign rotate = boundary & !frozen & !fresh;
  assign restore_rotation = boundary & frozen & step_back;

  always_comb begin
    if (restore_rotation) begin
      next_p_index = previous_p_index;
      next_rotation = previous_rotation;
    end else if (rotate) begin
      next_p_index = (p_index == 4'd13) ? 4'd0 : p_index + 4'd1;
      next_rotation = (rotation == 3'd5) ? 3'd0 : rotation + 3'd1;
    end else begin
      next_p_index = p_index;
      next_rotation = rotation;
    end
  end

  // A pair from slot 13 or 14 can freeze the map after the next frame has begun.
  // Its rotation then comes back at the following frame, so the frozen branch
  // keeps its slot and both of its lanes.
  assign late_pair = (mismatch_frame == frame_number[2:0] - 3'd1) & (mismatch_branch[5:2] <= 4'd13);

  // Every mismatch freezes the map in the cycle its alarm rises
  assign freeze = mismatch & checks_on;

  always_ff @(posedge freeze_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_p_index <= '0;
      previous_rotation <= '0;
      step_back <= 1'b0;
    end else begin
      if (start_slot & boundary) begin
        previous_p_index <= p_index;
        previous_rotation <= rotation;
      end
      if (freeze & !frozen) begin
        step_back <= late_pair;
      end else if ((start_slot & boundary) | unfreeze) begin
        step_back <= 1'b0;
      end
    end
  end
  assign next_first_frame = boundary ? fresh : first_frame;

  // A new slot 0 always reads the previous frame unless four lanes put the double slot there
  always_comb begin
    if (!boundary) begin
      next_pivot = pivot;
    end else if (next_out_valid) begin
      next_pivot = 4'd2;
    end else if (next_p_index == 4'd0) begin
      next_pivot = 4'd0;
    end else begin
      next_pivot = 4'd2;
    end
  end

  assign next_offset = (next_slot < next_pivot) ? {1'b0, next_slot} - 5'd2 : {1'b0, next_slot} - 5'd1;
  assign next_skip = (next_slot == 4'd15) | (next_first_frame & next_offset[4]);
  assign need = {next_frame_number, 4'd0} + {{3{next_offset[4]}}, next_offset};

  // While disabled only whole frames count. The fanout sees the disable two
  // cycles later, and until its rollback arrives here the count can still
  // hold groups of the frame that the disable cuts.
  assign counted = {group_count[7:4], group_count[3:0] & {4{enable}}};
  assign headroom = counted - need - 8'd1;
  assign available = next_skip | !headroom[7];
  assign start_slot = active & !restart_pending & !run_start & slot_end & available;
  assign update_map = (start_slot & boundary) | !active;

  // Sequencer clock runs in a slot, while a start is due and until the idle count settles
  assign sequencer_enable = in_slot | start_slot | restart_pending | run_start | !idle_count[3] | reset_active;

  pfb_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (test_enable),
    .gated_clk   (sequencer_clk)
  );

  // Slot, frame and rotation move only at a slot start or a restart
  assign schedule_enable = start_slot | restart_pending | run_start | reset_active;

  pfb_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_enable),
    .test_enable (test_enable),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      restart_pending <= 1'b0;
      fresh <= 1'b0;
      first_frame <= 1'b0;
      frame_number <= '0;
      slot <= 4'd15;
      p_index <= '0;
      rotation <= '0;
      reached <= 1'b0;
    end else begin
      if (run_start) begin
        restart_pending <= 1'b1;
      end else if (slot_end) begin
        restart_pending <= 1'b0;
      end

      if (restart_pending & slot_end) begin
        active <= 1'b1;
        fresh <= 1'b1;
        first_frame <= 1'b0;
        frame_number <= 4'd6;
        slot <= 4'd15;
        p_index <= '0;
        rotation <= '0;
        reached <= 1'b0;
      end else if (start_slot) begin
        slot <= next_slot;
        frame_number <= next_frame_number;
        p_index <= next_p_index;
        rotation <= next_rotation;
        first_frame <= next_first_frame;
        if (boundary) begin
          fresh <= 1'b0;
        end
        if (!next_skip) begin
          reached <= 1'b1;
        end
      end
    end
  end

  // Slot timing
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      in_slot <= 1'b0;
      idle_count <= '0;
    end else begin
      if (start_slot) begin
        phase <= '0;
        in_slot <= 1'b1;
      end else if (in_slot) begin
        phase <= phase + 3'd1;
        in_slot <= phase != 3'd7;
      end

      if (start_slot) begin
        idle_count <= '0;
      end else if (!in_slot & !idle_count[3]) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  // Current slot decode
  assign pivot = out_valid ? q_value : p_value;
  assign offset = (slot < pivot) ? {1'b0, slot} - 5'd2 : {1'b0, slot} - 5'd1;
  assign older = offset[4];
  assign group = offset[3:0];
  assign frame_tag = older ? frame_number[2:0] - 3'd1 : frame_number[2:0];
  assign distance = 2'd1 + rotation_third;

  always_comb begin
    if ((slot == 4'd15) | (first_frame & older)) begin
      kind = KIND_NONE;
    end else if (!out_valid & (slot == p_value)) begin
      kind = KIND_DOUBLE;
    end else if (out_valid & ((slot == q_value) | (slot == q_value + 4'd1))) begin
      kind = KIND_WIDE;
    end else begin
      kind = KIND_REGULAR;
    end
  end

  // Active lanes in order when one lane is out
  assign active_lane[0] = (out_lane == 2'd0) ? 2'd1 : 2'd0;
  assign active_lane[1] = (out_lane <= 2'd1) ? 2'd2 : 2'd1;
  assign active_lane[2] = (out_lane <= 2'd2) ? 2'd3 : 2'd2;
  assign active_lane[3] = out_lane;

  // Three-lane pairing of a regular group
  assign group_third = 2'(group % 4'd3);

  always_comb begin
    if (group <= 4'd2) begin
      wide_set = 2'd0;
    end else if ((group >= 4'd5) & (group <= 4'd7)) begin
      wide_set = 2'd1;
    end else if ((group >= 4'd10) & (group <= 4'd12)) begin
      wide_set = 2'd2;
    end else begin
      wide_set = 2'd3;
    end
  end

  always_comb begin
    if (older | (wide_set == 2'd3) | (wide_set == rotation_third)) begin
      pair_one = rotation_odd;
    end else if (wide_set == ((rotation_third == 2'd0) ? 2'd2 : rotation_third - 2'd1)) begin
      pair_one = 1'b0;
    end else begin
      pair_one = 1'b1;
    end
  end

  // Wide slots hold six consecutive branches
  assign wide_base = {q_value, 2'b00} - 6'd8 + ((slot == q_value) ? 6'd0 : 6'd6);
  assign base_third = (rotation_third == 2'd0) ? 2'd0 : 2'd3 - rotation_third;

  // Arbitration of the frozen branch, held for the slot. Lane 0 takes its
  // descriptor in the slot's first cycle and lane 3 six cycles later, so a
  // freeze, release or new branch inside a slot waits for the next slot, or
  // the lanes of one slot could follow two plans.
  assign hold_enable = in_slot & (phase == 3'd0);

  pfb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_arbitration_valid <= frozen & arbitration_valid;
    held_arbitration_branch <= arbitration_branch;
  end

  assign plan_arbitration_valid = (phase == 3'd0) ? frozen & arbitration_valid : held_arbitration_valid;
  assign plan_arbitration_branch = (phase == 3'd0) ? arbitration_branch : held_arbitration_branch;

  assign arbitration_here = plan_arbitration_valid & (plan_arbitration_branch[5:2] == group);
  assign arbitration_primary = plan_arbitration_branch[1:0];
  assign arbitration_third = (distance == 2'd1) ? arbitration_primary + 2'd2 : arbitration_primary + 2'd1;

  // Descriptors of the current slot for every lane and pipe
  always_comb begin
    logic [1:0] lane_x;
    logic [1:0] lane_y;
    logic [1:0] lane_z;
    logic [1:0] first_index;
    descriptor_valid = '0;
    descriptor_branch = '0;
    descriptor_role = '0;
    lane_x = active_lane[group_third];
    lane_y = active_lane[(group_third == 2'd2) ? 2'd0 : group_third + 2'd1];
    lane_z = active_lane[(group_third == 2'd0) ? 2'd2 : group_third - 2'd1];
    case (kind)
      KIND_REGULAR: begin
        if (!out_valid) begin
          for (int lane = 0; lane < 4; lane++) begin
            descriptor_valid[lane] = 2'b11;
            descriptor_branch[lane][0] = {group, 2'(lane)};
            descriptor_branch[lane][1] = {group, 2'(lane) - distance};
            descriptor_role[lane][1] = 2'd1;
          end
          if (arbitration_here) begin
            descriptor_branch[arbitration_third][1] = plan_arbitration_branch;
            descriptor_role[arbitration_third][1] = 2'd2;
          end
        end else begin
          descriptor_valid[lane_x] = 2'b11;
          descriptor_valid[lane_y] = 2'b11;
          descriptor_valid[lane_z] = 2'b11;
          descriptor_branch[lane_x][0] = {group, 2'd0};
          descriptor_branch[lane_x][1] = {group, 2'd3};
          descriptor_branch[lane_y][0] = {group, 2'd1};
          descriptor_branch[lane_y][1] = pair_one ? {group, 2'd2} : {group, 2'd0};
          descriptor_role[lane_y][1] = 2'd1;
          descriptor_branch[lane_z][0] = {group, 2'd2};
          descriptor_branch[lane_z][1] = pair_one ? {group, 2'd1} : {group, 2'd3};
          descriptor_role[lane_z][1] = 2'd1;
          if (arbitration_here & !pair_one & (plan_arbitration_branch[1:0] == 2'd0)) begin
            descriptor_branch[lane_z][1] = plan_arbitration_branch;
            descriptor_role[lane_z][1] = 2'd2;
          end
          if (arbitration_here & !pair_one & (plan_arbitration_branch[1:0] == 2'd3)) begin
            descriptor_branch[lane_y][1] = plan_arbitration_branch;
            descriptor_role[lane_y][1] = 2'd2;
          end
          // In pair 1 the third lane is the one with two primaries, so its second
          // primary moves onto the free pipe of the arbitrated branch's primary lane.
          if (arbitration_here & pair_one & (plan_arbitration_branch[1:0] == 2'd1)) begin
            descriptor_branch[lane_x][1] = plan_arbitration_branch;
            descriptor_role[lane_x][1] = 2'd2;
            descriptor_branch[lane_y][1] = {group, 2'd3};
            descriptor_role[lane_y][1] = 2'd0;
          end
          if (arbitration_here & pair_one & (plan_arbitration_branch[1:0] == 2'd2)) begin
            descriptor_branch[lane_x][1] = plan_arbitration_branch;
            descriptor_role[lane_x][1] = 2'd2;
            descriptor_branch[lane_z][1] = {group, 2'd3};
            descriptor_role[lane_z][1] = 2'd0;
          end
        end
      end
      KIND_DOUBLE: begin
        for (int lane = 0; lane < 4; lane++) begin
          descriptor_valid[lane] = 2'b11;
          descriptor_branch[lane][0] = {group - 4'd1, 2'(lane)};
          descriptor_branch[lane][1] = {group, 2'(lane)};
        end
      end
      KIND_WIDE: begin
        for (int index = 0; index < 3; index++) begin
          first_index = 2'((index + 3 - int'(base_third)) % 3);
          descriptor_valid[active_lane[index]] = 2'b11;
          descriptor_branch[active_lane[index]][0] = wide_base + {4'd0, first_index};
          descriptor_branch[active_lane[index]][1] = wide_base + {4'd0, first_index} + 6'd3;
        end
      end
      default: begin
      end
    endcase
  end

  // The slot that holds branch 0 of a frame reserves its output buffer
  always_comb begin
    case (kind)
      KIND_REGULAR: frame_first_slot = !older & (group == 4'd0);
      KIND_DOUBLE: frame_first_slot = !older & (group == 4'd1);
      KIND_WIDE: frame_first_slot = wide_base == 6'd0;
      default: frame_first_slot = 1'b0;
    endcase
  end

  assign slot_work = in_slot & (kind != KIND_NONE);

  // Spine valids clock in a slot and for four cycles after it, until the last
  // valid of lane 3 has left its port register
  assign spine_enable = in_slot | (idle_count[3:2] == 2'd0) | reset_active;

  // Lane ports, one spine stage for lanes 1 and 2 and two for lanes 0 and 3.
  // The descriptors move on with their valids and hold between slots, because
  // the lane reads them only with slot_valid.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        centre_enable;
    logic        centre_clk;
    logic        spine_clk;
    logic        port_enable;
    logic        port_clk;
    logic [1:0]  centre_valid;
    logic [11:0] centre_branch;
    logic [5:0]  centre_frame;
    logic [3:0]  centre_role;
    logic [1:0]  port_valid;
    logic [11:0] port_branch;
    logic [5:0]  port_frame;
    logic [3:0]  port_role;

    assign centre_enable = in_slot & (phase == LOAD_PHASE[lane]);

    pfb_clock_gate u_centre_gate (
      .clk         (clk),
      .enable      (centre_enable),
      .test_enable (test_enable),
      .gated_clk   (centre_clk)
    );

    pfb_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (spine_enable),
      .test_enable (test_enable),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk or negedge rst_n) begin
      if (!rst_n) begin
        centre_valid <= '0;
      end else begin
        centre_valid[0] <= slot_work & (phase == LOAD_PHASE[lane]) & descriptor_valid[lane][0];
        centre_valid[1] <= slot_work & (phase == LOAD_PHASE[lane] + 3'd1) & descriptor_valid[lane][1];
      end
    end

    always_ff @(posedge centre_clk) begin
      centre_branch <= {descriptor_branch[lane][1], descriptor_branch[lane][0]};
      centre_frame <= {frame_tag, frame_tag};
      centre_role <= {descriptor_role[lane][1], descriptor_role[lane][0]};
    end

    pfb_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (test_enable),
      .gated_clk   (port_clk)
    );

    if ((lane == 0) || (lane == 3)) begin : g_far
      logic        middle_enable;
      logic        middle_clk;
      logic [1:0]  middle_valid;
      logic [11:0] middle_branch;
      logic [5:0]  middle_frame;
      logic [3:0]  middle_role;

      assign middle_enable = (centre_valid != 2'd0) | reset_active;
      assign port_enable = (middle_valid != 2'd0) | reset_active;

      pfb_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (middle_enable),
        .test_enable (test_enable),
        .gated_clk   (middle_clk)
      );

      always_ff @(posedge spine_clk or negedge rst_n) begin
        if (!rst_n) begin
          middle_valid <= '0;
          port_valid <= '0;
        end else begin
          middle_valid <= centre_valid;
          port_valid <= middle_valid;
        end
      end

      always_ff @(posedge middle_clk) begin
        middle_branch <= centre_branch;
        middle_frame <= centre_frame;
        middle_role <= centre_role;
      end

      always_ff @(posedge port_clk) begin
        port_branch <= middle_branch;
        port_frame <= middle_frame;
        port_role <= middle_role;
      end
    end else begin : g_near
      assign port_enable = (centre_valid != 2'd0) | reset_active;

      always_ff @(posedge spine_clk or negedge rst_n) begin
        if (!rst_n) begin
          port_valid <= '0;
        end else begin
          port_valid <= centre_valid;
        end
      end

      always_ff @(posedge port_clk) begin
        port_branch <= centre_branch;
        port_frame <= centre_frame;
        port_role <= centre_role;
      end
    end

    assign slot_valid[2*lane+:2] = port_valid;
    assign slot_branch[12*lane+:12] = port_branch;
    assign slot_frame[6*lane+:6] = port_frame;
    assign slot_role[4*lane+:4] = port_role;
  end

  // Frame events, energy takes and the scrub window
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      energy_take <= 1'b0;
      scrub_window <= 1'b0;
    end else begin
      frame_start <= in_slot & (phase == 3'd0) & frame_first_slot;
      energy_take <= in_slot & (phase == 3'd0) & ((slot == 4'd8) | ((slot == 4'd0) & first_frame));
      scrub_window <= in_slot & (slot == 4'd14) & (phase == 3'd5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_frame <= '0;
      take_parity <= 1'b0;
      take_discard <= 1'b0;
      bank_free <= 1'b0;
    end else begin
      start_frame <= frame_tag;
      take_parity <= (slot == 4'd8) ? !frame_number[0] : 1'b1;
      take_discard <= first_frame;
      bank_free <= disabled_count[3] & !in_slot & idle_count[3];
    end
  end

  // An abort waits a cycle more than a reservation, so it always follows the
  // start of its own frame. Its tags are read only with frame_abort.
  assign abort_enable = run_abort | abort_delay | frame_abort | reset_active;

  pfb_clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (abort_enable),
    .test_enable (test_enable),
    .gated_clk   (abort_clk)
  );

  always_ff @(posedge abort_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_delay <= 1'b0;
      abort_delay_tag <= '0;
      frame_abort <= 1'b0;
      abort_tag <= '0;
    end else begin
      abort_delay <= run_abort;
      abort_delay_tag <= abort_frame;
      frame_abort <= abort_delay;
      abort_tag <= abort_delay_tag;
    end
  end

  // The fanout pipeline may still complete a group for a while after the disable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disabled_count <= '0;
    end else if (enable) begin
      disabled_count <= '0;
    end else if (!disabled_count[3]) begin
      disabled_count <= disabled_count + 4'd1;
    end
  end

  // Lane error reports, spine register above each lane then the centre
  assign ecc_enable = (lane_ecc_uncorrected != 8'd0) | (lane_ecc_corrected != 8'd0)
                    | (lane_ecc_spine != '0) | (lane_ecc_corrected_spine != '0)
                    | (ecc_uncorrected_centre != '0) | (ecc_corrected_centre != '0)
                    | (ecc_corrected_events != 4'd0) | (ecc_uncorrected_events != 4'd0)
                    | reset_active;

  pfb_clock_gate u_ecc_gate (
    .clk         (clk),
    .enable      (ecc_enable),
    .test_enable (test_enable),
    .gated_clk   (ecc_clk)
  );

  always_ff @(posedge ecc_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ecc_spine <= '0;
      lane_ecc_corrected_spine <= '0;
      ecc_uncorrected_centre <= '0;
      ecc_corrected_centre <= '0;
      ecc_corrected_events <= '0;
      ecc_uncorrected_events <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_ecc_spine[lane] <= lane_ecc_uncorrected[2*lane+:2];
        lane_ecc_corrected_spine[lane] <= lane_ecc_corrected[2*lane+:2];
        ecc_uncorrected_centre[lane] <= lane_ecc_spine[lane];
        ecc_corrected_centre[lane] <= lane_ecc_corrected_spine[lane];
      end
      ecc_corrected_events <= 4'($countones(ecc_corrected_centre));
      ecc_uncorrected_events <= 4'($countones(ecc_uncorrected_centre));
    end
  end

  // Lost votes and uncorrectable reports count against a lane
  assign limit = (vote_limit == 8'd0) ? 8'd1 : vote_limit;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      increment[lane] = {2'b00, lost_vote[lane]} + {2'b00, energy_vote[lane]};
      if (checks_on) begin
        increment[lane] = increment[lane] + {2'b00, ecc_uncorrected_centre[lane][0]} + {2'b00, ecc_uncorrected_centre[lane][1]};
      end
      newly_failed[lane] = !failed[lane] & (faults[lane] >= limit);
      fault_base[lane] = (clear_counts | (update_map & restoring[lane])) ? 8'd0 : faults[lane];
      fault_total[lane] = {1'b0, fault_base[lane]} + {6'd0, increment[lane]};
      next_faults[lane] = fault_total[lane][8] ? 8'hFF : fault_total[lane][7:0];
    end
  end

  // Voter clock runs on a count event, a pending restore or penalty, an alarm to
  // raise or clear, and a map update that moves the map
  assign map_moves = (next_out_valid != out_valid) | (next_out_lane != out_lane);

  assign voter_enable = (lost_vote != 4'd0) | (energy_vote != 4'd0) | (ecc_uncorrected_centre != '0) | clear_counts
                      | (command_restore != 4'd0) | (restore_pending != 4'd0) | (penalized != 4'd0)
                      | (newly_failed != 4'd0) | (lane_alarm != 4'd0) | (checks_on & (force_alarm != 4'd0))
                      | map_change | (update_map & map_moves)
                      | reset_active;

  pfb_clock_gate u_voter_gate (
    .clk         (clk),
    .enable      (voter_enable),
    .test_enable (test_enable),
    .gated_clk   (voter_clk)
  );

  always_ff @(posedge voter_clk or negedge rst_n) begin
    if (!rst_n) begin
      faults <= '0;
      failed <= '0;
      penalized <= '0;
      restore_pending <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        faults[lane] <= next_faults[lane];

        if (newly_failed[lane]) begin
          failed[lane] <= 1'b1;
        end else if (update_map & restoring[lane]) begin
          failed[lane] <= 1'b0;
        end

        if (update_map) begin
          penalized[lane] <= increment[lane] != 3'd0;
        end else if (increment[lane] != 3'd0) begin
          penalized[lane] <= 1'b1;
        end

        if (command_restore[lane]) begin
          restore_pending[lane] <= 1'b1;
        end else if (update_map) begin
          restore_pending[lane] <= 1'b0;
        end
      end
    end
  end

  // Lane map, changed only where a sequencer frame begins
  always_ff @(posedge voter_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= '0;
      map_change <= 1'b0;
    end else begin
      map_change <= update_map & map_changed;
      if (update_map) begin
        out_valid <= next_out_valid;
        out_lane <= next_out_lane;
      end
    end
  end

  // A forced lane that cannot be mapped out raises its alarm
  for (genvar lane = 0; lane < 4; lane++) begin : g_force_alarm
    assign force_alarm[lane] = update_map & lane_force[lane] & !(next_out_valid & (next_out_lane == 2'(lane)));
  end

  always_ff @(posedge voter_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_alarm <= '0;
    end else begin
      lane_alarm <= checks_on ? (newly_failed | force_alarm) : 4'd0;
    end
  end

  // Freeze and release
  assign clean_count_hit = {1'b0, clean_count} + 9'd1 >= {1'b0, clean_frames};
  assign clean_reached = (clean_frames == 8'd0) | (!mismatch_seen & clean_count_hit);
  assign unfreeze = command_unfreeze | (update_map & map_changed) | (start_slot & boundary & frozen & clean_reached);

  // The freeze clock runs in the cycle of the mismatch, so the map freezes with the alarm
  assign freeze_enable = freeze | unfreeze | (start_slot & boundary) | vote_clean | (clean_count != 8'd0) | reset_active;

  pfb_clock_gate u_freeze_gate (
    .clk         (clk),
    .enable      (freeze_enable),
    .test_enable (test_enable),
    .gated_clk   (freeze_clk)
  );

  always_ff @(posedge freeze_clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      clean_count <= '0;
      mismatch_seen <= 1'b0;
      arbitration_valid <= 1'b0;
      arbitration_branch <= '0;
    end else begin
      if (freeze) begin
        frozen <= 1'b1;
      end else if (unfreeze) begin
        frozen <= 1'b0;
      end

      if (freeze) begin
        mismatch_seen <= 1'b1;
      end else if (start_slot & boundary) begin
        mismatch_seen <= 1'b0;
      end

      if (unfreeze | !frozen) begin
        clean_count <= '0;
      end else if (start_slot & boundary) begin
        clean_count <= mismatch_seen ? 8'd0 : (clean_count == 8'hFF) ? clean_count : clean_count + 8'd1;
      end

      if (pair_mismatch & freeze) begin
        arbitration_valid <= 1'b1;
        arbitration_branch <= mismatch_branch;
      end else if (vote_clean | unfreeze) begin
        arbitration_valid <= 1'b0;
      end
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
      running <= 1'b0;
    end else begin
      checks_on <= check_en & reached;
      running <= enable & reached;
    end
  end

  assign lane_out = out_valid ? 4'b0001 << out_lane : 4'd0;
  assign fault_count = {faults[3], faults[2], faults[1], faults[0]};

endmodule
