// ---------------------------------------------------------------------------
// pfb_register_file.sv    Registers, counters, alarms and injection controls
// ---------------------------------------------------------------------------

module pfb_register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         reset_active,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_data,
  output logic         access_done,
  output logic [1:0]   access_status,
  output logic [31:0]  access_read_data,
  output logic         write_commit,
  output logic         gold_request,
  output logic         gold_write,
  output logic [8:0]   gold_address,
  output logic [15:0]  gold_data,
  output logic [21:0]  gold_flip,
  input  logic         gold_stored,
  input  logic         gold_done,
  input  logic [15:0]  gold_read_data,
  output logic         enable,
  output logic         scrub_en,
  output logic         check_en,
  output logic [3:0]   lane_force,
  output logic [7:0]   vote_limit,
  output logic [7:0]   clean_frames,
  output logic [2:0]   window_log,
  output logic [2:0]   group_delay,
  output logic [7:0]   tolerance,
  output logic [23:0]  gain,
  output logic         command_unfreeze,
  output logic [3:0]   command_restore,
  output logic         clear_counts,
  output logic         go_request,
  output logic [1:0]   go_lane,
  output logic [7:0]   go_row,
  output logic [38:0]  go_mask,
  input  logic         go_done,
  output logic [3:0]   inj_en,
  output logic [23:0]  inj_branch,
  output logic [7:0]   inj_target,
  output logic [127:0] inj_mask,
  input  logic [3:0]   inj_hit,
  input  logic         checks_on,
  input  logic [3:0]   lane_out,
  input  logic         frozen,
  input  logic         running,
  input  logic [31:0]  fault_count,
  input  logic         scrub_pass,
  input  logic         scrub_pass_clean,
  input  logic         overrun,
  input  logic         frame_dropped,
  input  logic         frame_sent,
  input  logic         dup_compared,
  input  logic         mismatch,
  input  logic         pair_mismatch,
  input  logic         recompute_mismatch,
  input  logic [3:0]   ecc_corrected_events,
  input  logic [3:0]   ecc_uncorrected_events,
  input  logic         gold_corrected,
  input  logic         gold_uncorrectable,
  input  logic [8:0]   gold_error_address,
  input  logic [3:0]   energy_out,
  input  logic         energy_judged,
  input  logic         energy_alarm,
  input  logic [3:0]   lane_alarm,
  output logic         alarm_mismatch,
  output logic         alarm_energy,
  output logic         alarm_ecc,
  output logic [3:0]   alarm_lane
);

  // Register addresses
  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL          = 8'h01;
  localparam logic [7:0] ADDRESS_COMMAND       = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h03;
  localparam logic [7:0] ADDRESS_ALARM         = 8'h04;
  localparam logic [7:0] ADDRESS_LANE_FORCE    = 8'h05;
  localparam logic [7:0] ADDRESS_VOTE_LIMIT    = 8'h06;
  localparam logic [7:0] ADDRESS_CLEAN_FRAMES  = 8'h07;
  localparam logic [7:0] ADDRESS_FAULT_COUNT   = 8'h08;
  localparam logic [7:0] ADDRESS_MISMATCHES    = 8'h09;
  localparam logic [7:0] ADDRESS_DUP_COUNT     = 8'h0A;
  localparam logic [7:0] ADDRESS_FRAME_COUNT   = 8'h0B;
  localparam logic [7:0] ADDRESS_DROP_COUNT    = 8'h0C;
  localparam logic [7:0] ADDRESS_ECC_COUNT     = 8'h0D;
  localparam logic [7:0] ADDRESS_ENERGY_CTRL   = 8'h0E;
  localparam logic [7:0] ADDRESS_ENERGY_GAIN   = 8'h0F;
  localparam logic [7:0] ADDRESS_ENERGY_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_INJ_CTRL      = 8'h11;
  localparam logic [7:0] ADDRESS_INJ_MASK      = 8'h12;
  localparam logic [7:0] ADDRESS_ROW_CTRL      = 8'h13;
  localparam logic [7:0] ADDRESS_ROW_MASK_LO   = 8'h14;
  localparam logic [7:0] ADDRESS_ROW_MASK_HI   = 8'h15;
  localparam logic [7:0] ADDRESS_GOLD_ADDR     = 8'h16;
  localparam logic [7:0] ADDRESS_GOLD_DATA     = 8'h17;
  localparam logic [7:0] ADDRESS_GOLD_ERROR    = 8'h18;
  localparam logic [7:0] ADDRESS_SCRUB_COUNT   = 8'h19;
  localparam logic [7:0] ADDRESS_GOLD_FLIP     = 8'h1A;

  localparam logic [31:0] BLOCK_ID = 32'h4B50_4642;

  logic gated_clk;
  logic write_strobe;
  logic clock_enable;
  logic listed;

  // Gated clocks of the hardware-updated registers
  logic access_load;
  logic injection_load;
  logic event_load;
  logic duplicate_load;
  logic frame_load;
  logic scrub_load;
  logic access_clk;
  logic injection_clk;
  logic event_clk;
  logic duplicate_clk;
  logic frame_clk;
  logic scrub_clk;

  // Software-only settings, on the gated clock
  logic        scrub_en_bit;
  logic        check_en_bit;
  logic [7:0]  energy_tolerance;
  logic [1:0]  inject_lane;
  logic [1:0]  inject_target;
  logic        inject_oneshot;
  logic [5:0]  inject_branch;
  logic [31:0] inject_mask;
  logic [31:0] row_mask_low;
  logic [6:0]  row_mask_high;

  // Hardware-updated registers
  logic        enable_bit;
  logic        inject_enable;
  logic        go_bit;
  logic [8:0]  gold_pointer;
  logic        gold_error_valid;
  logic [8:0]  gold_error_held;
  logic        scrub_done;
  logic        dropped;
  logic        overrun_seen;
  logic [15:0] mismatches;
  logic [31:0] dup_count;
  logic [31:0] frame_count;
  logic [15:0] drop_count;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] scrub_count;
  logic [3:0]  energy_lanes;
  logic        energy_seen;
  logic [3:0]  hit_spine;
  logic        hit_centre;

  logic [15:0] mismatch_base;
  logic [15:0] corrected_base;
  logic [15:0] uncorrectable_base;
  logic [15:0] drop_base;
  logic [16:0] mismatch_sum;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  // Access handling
  logic        gold_pending;
  logic        gold_pending_write;
  logic [31:0] read_value;
  logic        clear_alarms;

  assign write_strobe = access_valid & access_write;

  // Configuration registers only change on a write. The clock also runs in
  // reset, so they are reset even where the reset pin never shows a falling edge.
  assign clock_enable = write_strobe | reset_active;

  pfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_en_bit <= 1'b1;
      check_en_bit <= 1'b1;
      lane_force <= '0;
      vote_limit <= 8'd4;
      clean_frames <= 8'd16;
      window_log <= 3'd6;
      group_delay <= 3'd4;
      energy_tolerance <= 8'h10;
      gain <= 24'h01_0000;
      inject_lane <= '0;
      inject_target <= '0;
      inject_oneshot <= 1'b0;
      inject_branch <= '0;
      inject_mask <= '0;
      go_lane <= '0;
      go_row <= '0;
      go_mask <= '0;
      row_mask_low <= '0;
      row_mask_high <= '0;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_CTRL: begin
          scrub_en_bit <= access_data[1];
          check_en_bit <= access_data[2];
        end
        ADDRESS_LANE_FORCE: lane_force <= access_data[3:0];
        ADDRESS_VOTE_LIMIT: vote_limit <= access_data[7:0];
        ADDRESS_CLEAN_FRAMES: clean_frames <= access_data[7:0];
        ADDRESS_ENERGY_CTRL: begin
          window_log <= access_data[2:0];
          group_delay <= access_data[6:4];
          energy_tolerance <= access_data[15:8];
        end
        ADDRESS_ENERGY_GAIN: gain <= access_data[23:0];
        ADDRESS_INJ_CTRL: begin
          inject_lane <= access_data[2:1];
          inject_target <= access_data[4:3];
          inject_oneshot <= access_data[5];
          inject_branch <= access_data[11:6];
        end
        ADDRESS_INJ_MASK: inject_mask <= access_data;
        ADDRESS_ROW_CTRL: begin
          go_lane <= access_data[2:1];
          go_row <= access_data[15:8];
          go_mask <= {row_mask_high, row_mask_low};
        end
        ADDRESS_ROW_MASK_LO: row_mask_low <= access_data;
        ADDRESS_ROW_MASK_HI: row_mask_high <= access_data[6:0];
        default: begin
        end
      endcase
    end
  end

  // Injection hits, registered above each lane and at the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_spine <= '0;
      hit_centre <= 1'b0;
    end else begin
      hit_spine <= inj_hit;
      hit_centre <= hit_spine != 4'd0;
    end
  end

  // Access clock, for commands, golden store access and completion
  assign access_load = access_valid | access_done | gold_done | gold_uncorrectable
                     | hit_centre | go_done | reset_active;

  pfb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  // Self-changing bits and commands
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_bit <= 1'b0;
      inject_enable <= 1'b0;
      go_bit <= 1'b0;
      command_unfreeze <= 1'b0;
      command_restore <= '0;
      clear_counts <= 1'b0;
      clear_alarms <= 1'b0;
    end else begin
      command_unfreeze <= write_strobe & (access_address == ADDRESS_COMMAND) & access_data[0];
      clear_alarms <= write_strobe & (access_address == ADDRESS_COMMAND) & access_data[1];
      clear_counts <= write_strobe & (access_address == ADDRESS_COMMAND) & access_data[2];
      command_restore <= (write_strobe & (access_address == ADDRESS_COMMAND)) ? access_data[7:4] : 4'd0;

      if (write_strobe & (access_address == ADDRESS_CTRL)) begin
        enable_bit <= access_data[0];
      end

      if (write_strobe & (access_address == ADDRESS_INJ_CTRL)) begin
        inject_enable <= access_data[0];
      end else if (hit_centre & inject_oneshot) begin
        inject_enable <= 1'b0;
      end

      // A ROW_CTRL write in the cycle that completes the row write keeps GO
      // only if it sets GO again
      if (write_strobe & (access_address == ADDRESS_ROW_CTRL)) begin
        go_bit <= access_data[0] | (go_bit & !go_done);
      end else if (go_done) begin
        go_bit <= 1'b0;
      end
    end
  end

  assign enable = enable_bit;
  assign scrub_en = scrub_en_bit;
  assign check_en = check_en_bit;
  assign tolerance = energy_tolerance;
  assign go_request = go_bit;

  // Injection controls at each lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_en <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        inj_en[lane] <= inject_enable & (inject_lane == 2'(lane));
      end
    end
  end

  // The copies load one edge after a write to their settings, while
  // access_done is high
  assign injection_load = access_done | reset_active;

  pfb_clock_gate u_injection_gate (
    .clk         (clk),
    .enable      (injection_load),
    .test_enable (test_enable),
    .gated_clk   (injection_clk)
  );

  always_ff @(posedge injection_clk) begin
    inj_branch <= {4{inject_branch}};
    inj_target <= {4{inject_target}};
    inj_mask <= {4{inject_mask}};
  end

  // Golden store through GOLD_DATA, address steps after every access. The
  // request has no reset: a core reset that asserts while it is high would
  // clear it in mid-cycle, and the golden store's registers could then take
  // the ring's access in part. It falls at the first edge of the reset.
  always_ff @(posedge clk) begin
    gold_request <= access_valid & (access_address == ADDRESS_GOLD_DATA);
    gold_write <= access_write;
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_pending <= 1'b0;
      gold_pending_write <= 1'b0;
      gold_pointer <= '0;
      gold_error_valid <= 1'b0;
      gold_error_held <= '0;
    end else begin
      if (access_valid & (access_address == ADDRESS_GOLD_DATA)) begin
        gold_pending <= 1'b1;
        gold_pending_write <= access_write;
      end else if (gold_done) begin
        gold_pending <= 1'b0;
      end

      if (write_strobe & (access_address == ADDRESS_GOLD_ADDR)) begin
        gold_pointer <= access_data[8:0];
      end else if (gold_pending & gold_done) begin
        gold_pointer <= gold_pointer + 9'd1;
      end

      if (gold_uncorrectable) begin
        gold_error_valid <= 1'b1;
        gold_error_held <= gold_error_address;
      end else if (gold_pending & gold_done & gold_pending_write & (gold_pointer == gold_error_held)) begin
        gold_error_valid <= 1'b0;
      end
    end
  end

  // The flip pattern goes into the golden store's data register at the write
  // edge, so it holds still as a core reset asserts and clears at the edges
  // in reset
  always_ff @(posedge access_clk) begin
    if (reset_active) begin
      gold_flip <= '0;
    end else if (write_strobe & (access_address == ADDRESS_GOLD_FLIP)) begin
      gold_flip <= access_data[21:0];
    end else if (gold_pending & gold_done & gold_pending_write) begin
      gold_flip <= '0;
    end
  end

  // access_data changes as access_valid rises and the pointer one edge
  // before access_done, so both copies load on the access clock
  always_ff @(posedge access_clk) begin
    gold_address <= gold_pointer;
    gold_data <= access_data[15:0];
  end

  // Counters and sticky status, where a clear keeps an event of the same cycle
  assign mismatch_base = clear_counts ? 16'd0 : mismatches;
  assign corrected_base = clear_counts ? 16'd0 : corrected_count;
  assign uncorrectable_base = clear_counts ? 16'd0 : uncorrectable_count;
  assign drop_base = clear_counts ? 16'd0 : drop_count;
  assign mismatch_sum = {1'b0, mismatch_base} + {16'd0, pair_mismatch} + {16'd0, recompute_mismatch};
  assign corrected_sum = {1'b0, corrected_base} + {13'd0, ecc_corrected_events} + {16'd0, gold_corrected};
  assign uncorrectable_sum = {1'b0, uncorrectable_base} + {13'd0, ecc_uncorrected_events} + {16'd0, gold_uncorrectable};

  // Event counters and sticky bits
  assign event_load = clear_counts | pair_mismatch | recompute_mismatch
                    | (ecc_corrected_events != 4'd0) | (ecc_uncorrected_events != 4'd0)
                    | gold_corrected | gold_uncorrectable | frame_dropped | overrun
                    | energy_judged | reset_active;

  pfb_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      overrun_seen <= 1'b0;
      mismatches <= '0;
      drop_count <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      energy_lanes <= '0;
      energy_seen <= 1'b0;
    end else begin
      mismatches <= mismatch_sum[16] ? 16'hFFFF : mismatch_sum[15:0];
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];

      if (frame_dropped) begin
        drop_count <= (drop_base == 16'hFFFF) ? 16'hFFFF : drop_base + 16'd1;
      end else begin
        drop_count <= drop_base;
      end

      if (frame_dropped) begin
        dropped <= 1'b1;
      end else if (clear_counts) begin
        dropped <= 1'b0;
      end

      if (overrun) begin
        overrun_seen <= 1'b1;
      end else if (clear_counts) begin
        overrun_seen <= 1'b0;
      end

      if (energy_judged) begin
        energy_seen <= 1'b1;
        energy_lanes <= energy_out;
      end
    end
  end

  // Counts on their own count enables
  assign duplicate_load = dup_compared | reset_active;
  assign frame_load = frame_sent | reset_active;
  assign scrub_load = scrub_pass | reset_active;

  pfb_clock_gate u_duplicate_gate (
    .clk         (clk),
    .enable      (duplicate_load),
    .test_enable (test_enable),
    .gated_clk   (duplicate_clk)
  );

  pfb_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  pfb_clock_gate u_scrub_gate (
    .clk         (clk),
    .enable      (scrub_load),
    .test_enable (test_enable),
    .gated_clk   (scrub_clk)
  );

  always_ff @(posedge duplicate_clk or negedge rst_n) begin
    if (!rst_n) begin
      dup_count <= '0;
    end else begin
      dup_count <= dup_count + 32'd1;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  always_ff @(posedge scrub_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_done <= 1'b0;
      scrub_count <= '0;
    end else begin
      scrub_count <= scrub_count + 16'd1;
      if (scrub_pass_clean) begin
        scrub_done <= 1'b1;
      end
    end
  end

  // An alarm event in the cycle of a clear keeps the alarm set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_mismatch <= 1'b0;
      alarm_energy <= 1'b0;
      alarm_ecc <= 1'b0;
      alarm_lane <= '0;
    end else begin
      alarm_mismatch <= mismatch | (alarm_mismatch & !clear_alarms);
      alarm_energy <= energy_alarm | (alarm_energy & !clear_alarms);
      alarm_ecc <= (checks_on & ((ecc_uncorrected_events != 4'd0) | gold_uncorrectable)) | (alarm_ecc & !clear_alarms);
      alarm_lane <= lane_alarm | (alarm_lane & ~{4{clear_alarms}});
    end
  end

  // Read multiplexer
  always_comb begin
    listed = 1'b1;
    case (access_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CTRL: read_value = {29'd0, check_en_bit, scrub_en_bit, enable_bit};
      ADDRESS_COMMAND: read_value = '0;
      ADDRESS_STATUS: read_value = {22'd0, running, gold_error_valid, overrun_seen, dropped, scrub_done, frozen, lane_out};
      ADDRESS_ALARM: read_value = {24'd0, alarm_lane, 1'b0, alarm_ecc, alarm_energy, alarm_mismatch};
      ADDRESS_LANE_FORCE: read_value = {28'd0, lane_force};
      ADDRESS_VOTE_LIMIT: read_value = {24'd0, vote_limit};
      ADDRESS_CLEAN_FRAMES: read_value = {24'd0, clean_frames};
      ADDRESS_FAULT_COUNT: read_value = fault_count;
      ADDRESS_MISMATCHES: read_value = {16'd0, mismatches};
      ADDRESS_DUP_COUNT: read_value = dup_count;
      ADDRESS_FRAME_COUNT: read_value = frame_count;
      ADDRESS_DROP_COUNT: read_value = {16'd0, drop_count};
      ADDRESS_ECC_COUNT: read_value = {uncorrectable_count, corrected_count};
      ADDRESS_ENERGY_CTRL: read_value = {16'd0, energy_tolerance, 1'b0, group_delay, 1'b0, window_log};
      ADDRESS_ENERGY_GAIN: read_value = {8'd0, gain};
      ADDRESS_ENERGY_STATUS: read_value = {23'd0, energy_seen, 4'd0, energy_lanes};
      ADDRESS_INJ_CTRL: read_value = {20'd0, inject_branch, inject_oneshot, inject_target, inject_lane, inject_enable};
      ADDRESS_INJ_MASK: read_value = inject_mask;
      ADDRESS_ROW_CTRL: read_value = {16'd0, go_row, 5'd0, go_lane, go_bit};
      ADDRESS_ROW_MASK_LO: read_value = row_mask_low;
      ADDRESS_ROW_MASK_HI: read_value = {25'd0, row_mask_high};
      ADDRESS_GOLD_ADDR: read_value = {23'd0, gold_pointer};
      ADDRESS_GOLD_ERROR: read_value = {15'd0, gold_error_valid, 7'd0, gold_error_held};
      ADDRESS_SCRUB_COUNT: read_value = {16'd0, scrub_count};
      ADDRESS_GOLD_FLIP: read_value = {10'd0, gold_flip};
      default: begin
        read_value = '0;
        listed = 1'b0;
      end
    endcase
  end

  // A write counts as done at the edge that stores it, which for the golden
  // store is the macro's write edge, flagged by its write enable register
  assign write_commit = (write_strobe & listed & (access_address != ADDRESS_GOLD_DATA)) | gold_stored;

  // Completion after one cycle, or when the golden store answers
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_status <= '0;
      access_read_data <= '0;
    end else begin
      access_done <= 1'b0;
      if (access_valid & (access_address != ADDRESS_GOLD_DATA)) begin
        access_done <= 1'b1;
        access_status <= listed ? 2'd0 : 2'd2;
        access_read_data <= (listed & !access_write) ? read_value : 32'd0;
      end else if (gold_pending & gold_done) begin
        access_done <= 1'b1;
        access_status <= 2'd0;
        access_read_data <= gold_pending_write ? 32'd0 : {16'd0, gold_read_data};
      end
    end
  end

endmodule
