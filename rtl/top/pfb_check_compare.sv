// ---------------------------------------------------------------------------
// pfb_check_compare.sv    Checksum pairing, recomputation and the vote
// ---------------------------------------------------------------------------

module pfb_check_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         reset_active,
  input  logic [7:0]   res_valid,
  input  logic [255:0] res_data,
  input  logic [47:0]  res_branch,
  input  logic [15:0]  res_role,
  input  logic [23:0]  res_frame,
  input  logic [7:0]   chk_valid,
  input  logic [127:0] chk_data,
  input  logic         checks_on,
  input  logic         arbitration_valid,
  input  logic [5:0]   arbitration_branch,
  output logic         primary_valid,
  output logic [5:0]   primary_branch,
  output logic [2:0]   primary_frame,
  output logic [31:0]  primary_data,
  output logic         mismatch,
  output logic [2:0]   mismatch_source,
  output logic         pair_mismatch,
  output logic [5:0]   mismatch_branch,
  output logic [2:0]   mismatch_frame,
  output logic         recompute_mismatch,
  output logic         dup_compared,
  output logic [3:0]   lost_vote,
  output logic         vote_clean
);

  typedef struct packed {
    logic        valid;
    logic [15:0] checksum;
    logic [5:0]  branch;
    logic [1:0]  role;
  } recent_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  frame;
    logic [15:0] checksum;
    logic [1:0]  lane;
  } ballot_t;

  // Spine registers above each lane, the two pipes merged
  logic [3:0]       spine_res_valid;
  logic [3:0]       spine_res_pipe;
  logic [3:0][31:0] spine_res_data;
  logic [3:0][5:0]  spine_res_branch;
  logic [3:0][1:0]  spine_res_role;
  logic [3:0][2:0]  spine_res_frame;
  logic [3:0]       spine_chk_valid;
  logic [3:0]       spine_chk_pipe;
  logic [3:0][15:0] spine_chk_data;

  // Central stage
  logic        merged_res_valid;
  logic [2:0]  merged_res_id;
  logic [31:0] merged_res_data;
  logic [5:0]  merged_res_branch;
  logic [1:0]  merged_res_role;
  logic [2:0]  merged_res_frame;
  logic        merged_chk_valid;
  logic [2:0]  merged_chk_id;
  logic [15:0] merged_chk_data;
  logic        centre_res_valid;
  logic [2:0]  centre_res_id;
  logic [31:0] centre_res_data;
  logic [5:0]  centre_res_branch;
  logic [1:0]  centre_res_role;
  logic [2:0]  centre_res_frame;
  logic        centre_chk_valid;
  logic [2:0]  centre_chk_id;
  logic [15:0] centre_chk_data;

  // Tags and recomputed checksum of the result before each checksum
  logic [15:0] recomputed;
  logic        tag_valid;
  logic [2:0]  tag_id;
  logic [5:0]  tag_branch;
  logic [1:0]  tag_role;
  logic [2:0]  tag_frame;
  logic [15:0] tag_crc;

  // Pairing against the checksums of the last seven cycles
  recent_t [6:0] recent;
  logic [2:0]    recent_slot;
  logic [6:0]    partner_hit;
  logic          partner_found;
  logic [15:0]   partner_checksum;
  logic          pair_differs;
  logic          recompute_differs;

  // Vote on the arbitrated branch
  ballot_t [2:0] ballot;
  logic          ballot_full;
  logic          agree_01;
  logic          agree_02;
  logic          agree_12;
  logic [3:0]    ballot_lost;
  logic [3:0]    recompute_lane;

  // Gated clocks. A gate of a group with reset also opens in reset, so the
  // group is reset even where rst_n never shows a falling edge.
  logic          centre_enable;
  logic          centre_clk;
  logic          centre_data_enable;
  logic          centre_data_clk;
  logic          tag_clk;
  logic          primary_enable;
  logic          primary_clk;
  logic          recent_enable;
  logic          flag_enable;
  logic          flag_clk;
  logic          ballot_enable;
  logic          ballot_clk;

  // Spine capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_res_valid <= '0;
      spine_chk_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        spine_res_valid[lane] <= |res_valid[2*lane+:2];
        spine_chk_valid[lane] <= |chk_valid[2*lane+:2];
      end
    end
  end

  // Spine data is held between results, because it is read only under its valid
  for (genvar lane = 0; lane < 4; lane++) begin : g_spine
    logic        spine_enable;
    logic        spine_clk;
    logic        upper_res;
    logic        upper_chk;
    logic        lane_res_pipe;
    logic [31:0] lane_res_data;
    logic [5:0]  lane_res_branch;
    logic [1:0]  lane_res_role;
    logic [2:0]  lane_res_frame;
    logic        lane_chk_pipe;
    logic [15:0] lane_chk_data;

    assign spine_enable = (res_valid[2*lane+:2] != 2'd0) | (chk_valid[2*lane+:2] != 2'd0);

    pfb_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (spine_enable),
      .test_enable (test_enable),
      .gated_clk   (spine_clk)
    );

    assign upper_res = res_valid[2*lane+1];
    assign upper_chk = chk_valid[2*lane+1];

    always_ff @(posedge spine_clk) begin
      lane_res_pipe <= upper_res;
      lane_res_data <= upper_res ? res_data[64*lane+32+:32] : res_data[64*lane+:32];
      lane_res_branch <= upper_res ? res_branch[12*lane+6+:6] : res_branch[12*lane+:6];
      lane_res_role <= upper_res ? res_role[4*lane+2+:2] : res_role[4*lane+:2];
      lane_res_frame <= upper_res ? res_frame[6*lane+3+:3] : res_frame[6*lane+:3];
      lane_chk_pipe <= upper_chk;
      lane_chk_data <= upper_chk ? chk_data[32*lane+16+:16] : chk_data[32*lane+:16];
    end

    assign spine_res_pipe[lane] = lane_res_pipe;
    assign spine_res_data[lane] = lane_res_data;
    assign spine_res_branch[lane] = lane_res_branch;
    assign spine_res_role[lane] = lane_res_role;
    assign spine_res_frame[lane] = lane_res_frame;
    assign spine_chk_pipe[lane] = lane_chk_pipe;
    assign spine_chk_data[lane] = lane_chk_data;
  end

  // At most one pipe of the eight reports in a cycle, so the lanes merge by OR
  always_comb begin
    merged_res_valid = 1'b0;
    merged_res_id = '0;
    merged_res_data = '0;
    merged_res_branch = '0;
    merged_res_role = '0;
    merged_res_frame = '0;
    merged_chk_valid = 1'b0;
    merged_chk_id = '0;
    merged_chk_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (spine_res_valid[lane]) begin
        merged_res_valid = 1'b1;
        merged_res_id = merged_res_id | {2'(lane), spine_res_pipe[lane]};
        merged_res_data = merged_res_data | spine_res_data[lane];
        merged_res_branch = merged_res_branch | spine_res_branch[lane];
        merged_res_role = merged_res_role | spine_res_role[lane];
        merged_res_frame = merged_res_frame | spine_res_frame[lane];
      end
      if (spine_chk_valid[lane]) begin
        merged_chk_valid = 1'b1;
        merged_chk_id = merged_chk_id | {2'(lane), spine_chk_pipe[lane]};
        merged_chk_data = merged_chk_data | spine_chk_data[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_res_valid <= 1'b0;
      centre_chk_valid <= 1'b0;
    end else begin
      centre_res_valid <= merged_res_valid;
      centre_chk_valid <= merged_chk_valid;
    end
  end

  assign centre_enable = merged_res_valid | merged_chk_valid;

  pfb_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_enable),
    .test_enable (test_enable),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_res_id <= merged_res_id;
    centre_res_branch <= merged_res_branch;
    centre_res_role <= merged_res_role;
    centre_res_frame <= merged_res_frame;
    centre_chk_id <= merged_chk_id;
    centre_chk_data <= merged_chk_data;
  end

  // Only a primary's data is read, by the recomputed checksum and the reorder
  // buffer, so the word holds over duplicates and thirds
  assign centre_data_enable = merged_res_valid & (merged_res_role == 2'd0);

  pfb_clock_gate u_centre_data_gate (
    .clk         (clk),
    .enable      (centre_data_enable),
    .test_enable (test_enable),
    .gated_clk   (centre_data_clk)
  );

  always_ff @(posedge centre_data_clk) begin
    centre_res_data <= merged_res_data;
  end

  // Recompute a primary's checksum while its own checksum is on the way
  pfb_crc16 u_crc (
    .word (centre_res_data),
    .crc  (recomputed)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= centre_res_valid;
    end
  end

  pfb_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (centre_res_valid),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_id <= centre_res_id;
    tag_branch <= centre_res_branch;
    tag_role <= centre_res_role;
    tag_frame <= centre_res_frame;
  end

  // Primary results towards the reorder buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primary_valid <= 1'b0;
    end else begin
      primary_valid <= centre_res_valid & (centre_res_role == 2'd0);
    end
  end

  // The recomputed checksum is read only when tag_role is 0, and the primary
  // outputs only with primary_valid
  assign primary_enable = centre_res_valid & (centre_res_role == 2'd0);

  pfb_clock_gate u_primary_gate (
    .clk         (clk),
    .enable      (primary_enable),
    .test_enable (test_enable),
    .gated_clk   (primary_clk)
  );

  always_ff @(posedge primary_clk) begin
    tag_crc <= recomputed;
    primary_branch <= centre_res_branch;
    primary_frame <= centre_res_frame;
    primary_data <= centre_res_data;
  end

  // Both results of a pair come from one slot, so the partner is at most seven
  // cycles old. The search ORs over all seven entries, so their order does not matter.
  always_comb begin
    partner_checksum = '0;
    for (int entry = 0; entry < 7; entry++) begin
      partner_hit[entry] = recent[entry].valid
                         & (recent[entry].branch == tag_branch)
                         & (((recent[entry].role == 2'd0) & (tag_role == 2'd1))
                           | ((recent[entry].role == 2'd1) & (tag_role == 2'd0)));
      if (partner_hit[entry]) begin
        partner_checksum = partner_checksum | recent[entry].checksum;
      end
    end
  end

  assign partner_found = centre_chk_valid & (partner_hit != 7'd0);
  assign pair_differs = partner_found & (partner_checksum != centre_chk_data);
  assign recompute_differs = centre_chk_valid & (tag_role == 2'd0) & (tag_crc != centre_chk_data);

  // Seven entries written in turn, one a cycle, so each holds one of the last
  // seven cycles. The slot stands still only while every entry is empty.
  assign recent_enable = centre_chk_valid
                       | recent[0].valid | recent[1].valid | recent[2].valid | recent[3].valid
                       | recent[4].valid | recent[5].valid | recent[6].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_slot <= '0;
    end else if (recent_enable) begin
      recent_slot <= (recent_slot == 3'd6) ? 3'd0 : recent_slot + 3'd1;
    end
  end

  for (genvar entry = 0; entry < 7; entry++) begin : g_recent
    logic    entry_enable;
    logic    entry_clk;
    recent_t entry_value;

    assign entry_enable = (recent_enable & (recent_slot == 3'(entry))) | reset_active;

    pfb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= '{valid: centre_chk_valid, checksum: centre_chk_data, branch: tag_branch, role: tag_role};
      end
    end

    assign recent[entry] = entry_value;
  end

  // Flags, one cycle after the central capture
  always_comb begin
    recompute_lane = '0;
    recompute_lane[centre_chk_id[2:1]] = recompute_differs;
  end

  // Flags and votes clock while a checksum or a full ballot is in, and once more to
  // clear. The mismatch tags are then held between checksums and read only with mismatch.
  assign flag_enable = centre_chk_valid | ballot_full
                     | mismatch | dup_compared | (lost_vote != 4'd0) | vote_clean
                     | reset_active;

  pfb_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      mismatch_source <= '0;
      pair_mismatch <= 1'b0;
      mismatch_branch <= '0;
      mismatch_frame <= '0;
      recompute_mismatch <= 1'b0;
      dup_compared <= 1'b0;
    end else begin
      mismatch <= checks_on & (pair_differs | recompute_differs);
      mismatch_source <= centre_chk_id;
      pair_mismatch <= checks_on & pair_differs;
      mismatch_branch <= tag_branch;
      mismatch_frame <= tag_frame;
      recompute_mismatch <= checks_on & recompute_differs;
      dup_compared <= checks_on & partner_found;
    end
  end

  // Ballots of the arbitrated branch, one per role. Every ballot is written with
  // its valid bit set, so a ballot without it is already clear.
  assign ballot_enable = arbitration_valid | ballot[0].valid | ballot[1].valid | ballot[2].valid | reset_active;

  pfb_clock_gate u_ballot_gate (
    .clk         (clk),
    .enable      (ballot_enable),
    .test_enable (test_enable),
    .gated_clk   (ballot_clk)
  );

  always_ff @(posedge ballot_clk or negedge rst_n) begin
    if (!rst_n) begin
      ballot <= '0;
    end else if (!arbitration_valid | ballot_full) begin
      ballot <= '0;
    end else if (centre_chk_valid & (tag_branch == arbitration_branch) & (tag_role != 2'd3)) begin
      ballot[tag_role] <= '{valid: 1'b1, frame: tag_frame, checksum: centre_chk_data, lane: centre_chk_id[2:1]};
    end
  end

  assign ballot_full = ballot[0].valid & ballot[1].valid & ballot[2].valid
                     & (ballot[0].frame == ballot[1].frame) & (ballot[0].frame == ballot[2].frame);
  assign agree_01 = ballot[0].checksum == ballot[1].checksum;
  assign agree_02 = ballot[0].checksum == ballot[2].checksum;
  assign agree_12 = ballot[1].checksum == ballot[2].checksum;

  // Two that agree outvote the third, three that differ all lose
  always_comb begin
    ballot_lost = '0;
    if (agree_01 & !agree_02) begin
      ballot_lost[ballot[2].lane] = 1'b1;
    end else if (agree_02 & !agree_01) begin
      ballot_lost[ballot[1].lane] = 1'b1;
    end else if (agree_12 & !agree_01) begin
      ballot_lost[ballot[0].lane] = 1'b1;
    end else if (!agree_01 & !agree_02 & !agree_12) begin
      ballot_lost[ballot[0].lane] = 1'b1;
      ballot_lost[ballot[1].lane] = 1'b1;
      ballot_lost[ballot[2].lane] = 1'b1;
    end
  end

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_vote <= '0;
      vote_clean <= 1'b0;
    end else begin
      lost_vote <= checks_on ? ((ballot_full ? ballot_lost : 4'd0) | recompute_lane) : 4'd0;
      vote_clean <= ballot_full & agree_01 & agree_02;
    end
  end

  // A checksum always follows the result of its own pipe
  checksum_after_result : assert property (@(posedge clk) disable iff (!rst_n) !centre_chk_valid | (tag_valid & (tag_id == centre_chk_id)));

endmodule
