// ---------------------------------------------------------------------------
// pfb_sample_fanout.sv    Sample input, coding and delay-line write fanout
// ---------------------------------------------------------------------------

module pfb_sample_fanout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         reset_active,
  input  logic         smp_valid,
  input  logic [11:0]  smp_i,
  input  logic [11:0]  smp_q,
  input  logic         enable,
  output logic [3:0]   wr_valid,
  output logic [35:0]  wr_addr,
  output logic [119:0] wr_data,
  output logic [7:0]   group_count,
  output logic         run_start,
  output logic         run_abort,
  output logic [2:0]   abort_frame,
  output logic         energy_valid,
  output logic [5:0]   energy_branch,
  output logic [23:0]  energy_value,
  output logic         overrun
);

  // Input registers at the pins
  logic        sample_valid;
  logic        sample_valid_previous;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  // Enable from the centre
  logic        enable_middle;
  logic        enable_local;
  logic        enable_previous;

  // Stream position and coding
  logic [9:0]  position;
  logic [9:0]  position_base;
  logic        accept;
  logic        rising;
  logic        falling;
  logic [29:0] code;

  // Write pipeline, one stage per millimetre of spine
  logic        stage0_valid;
  logic [8:0]  stage0_address;
  logic [29:0] stage0_data;
  logic        stage1_valid;
  logic [8:0]  stage1_address;
  logic [29:0] stage1_data;
  logic        stage2_valid;
  logic [8:0]  stage2_address;
  logic [29:0] stage2_data;
  logic        lane1_delay_valid;
  logic [8:0]  lane1_delay_address;
  logic [29:0] lane1_delay_data;
  logic        lane0_delay1_valid;
  logic [8:0]  lane0_delay1_address;
  logic [29:0] lane0_delay1_data;
  logic        lane0_delay2_valid;
  logic [8:0]  lane0_delay2_address;
  logic [29:0] lane0_delay2_data;

  // Status towards the centre
  logic [7:0]  count_local;
  logic [7:0]  count_middle;
  logic        start_local;
  logic        start_middle;
  logic        abort_local;
  logic        abort_middle;
  logic [2:0]  abort_frame_local;
  logic [2:0]  abort_frame_middle;
  logic        overrun_local;
  logic        overrun_middle;

  // Sample energy
  logic [11:0] hold_i;
  logic [11:0] hold_q;
  logic [5:0]  hold_branch;
  logic        square_i_phase;
  logic        square_q_phase;
  logic [11:0] square_input;
  logic [11:0] magnitude;
  logic [22:0] square;
  logic [22:0] square_i;
  logic [22:0] square_q;
  logic        sum_phase;
  logic        energy_local_valid;
  logic [5:0]  energy_local_branch;
  logic [23:0] energy_local_value;
  logic        energy_middle_valid;
  logic [5:0]  energy_middle_branch;
  logic [23:0] energy_middle_value;

  // Gated clocks and their load conditions
  logic        sample_load;
  logic        position_load;
  logic        count_load;
  logic        count_output_load;
  logic        abort_frame_load;
  logic        stage0_load;
  logic        stage1_load;
  logic        stage2_load;
  logic        write_load;
  logic        hold_load;
  logic        square_i_load;
  logic        square_q_load;
  logic        sum_load;
  logic        report_middle_load;
  logic        report_load;
  logic        sample_clk;
  logic        position_clk;
  logic        count_clk;
  logic        count_output_clk;
  logic        abort_frame_clk;
  logic        stage0_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        write_clk;
  logic        hold_clk;
  logic        square_i_clk;
  logic        square_q_clk;
  logic        sum_clk;
  logic        report_middle_clk;
  logic        report_clk;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_valid_previous <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_valid_previous <= sample_valid;
    end
  end

  // Every gate also runs in reset, so that registers without a reset still
  // take their reset-time values
  assign sample_load = smp_valid | reset_active;

  pfb_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // Enable crosses the spine in two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_middle <= 1'b0;
      enable_local <= 1'b0;
      enable_previous <= 1'b0;
    end else begin
      enable_middle <= enable;
      enable_local <= enable_middle;
      enable_previous <= enable_local;
    end
  end

  // Acceptance
  assign rising = enable_local & !enable_previous;
  assign falling = !enable_local & enable_previous;
  assign accept = sample_valid & !sample_valid_previous & enable_local;
  assign position_base = rising ? 10'd0 : position;

  // Position and local count move at a sample or an enable edge
  assign position_load = accept | rising | falling | reset_active;

  pfb_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (accept) begin
      position <= position_base + 10'd1;
    end else begin
      position <= position_base;
    end
  end

  // Coding at the input, so the code also covers the fanout wires
  pfb_secded_enc #(
    .DATA (24)
  ) u_encode (
    .data ({sample_i, sample_q}),
    .code (code)
  );

  // Stage 0 at the west end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= accept;
    end
  end

  // Address and data words hold between samples, as the lanes read them
  // only with wr_valid
  assign stage0_load = accept | reset_active;
  assign stage1_load = stage0_valid | reset_active;
  assign stage2_load = stage1_valid | lane0_delay1_valid | reset_active;
  assign write_load = stage2_valid | lane1_delay_valid | lane0_delay2_valid | reset_active;

  pfb_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_load),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  pfb_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  pfb_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  pfb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_address <= {position_base[8:6], position_base[5:0]};
    stage0_data <= code;
  end

  // Spine stages and equal depth to every lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      lane1_delay_valid <= 1'b0;
      lane0_delay1_valid <= 1'b0;
      lane0_delay2_valid <= 1'b0;
      wr_valid <= '0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      lane1_delay_valid <= stage1_valid;
      lane0_delay1_valid <= stage0_valid;
      lane0_delay2_valid <= lane0_delay1_valid;
      wr_valid <= {stage2_valid, stage2_valid, lane1_delay_valid, lane0_delay2_valid};
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_address <= stage0_address;
    stage1_data <= stage0_data;
    lane0_delay1_address <= stage0_address;
    lane0_delay1_data <= stage0_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_address <= stage1_address;
    stage2_data <= stage1_data;
    lane1_delay_address <= stage1_address;
    lane1_delay_data <= stage1_data;
    lane0_delay2_address <= lane0_delay1_address;
    lane0_delay2_data <= lane0_delay1_data;
  end

  always_ff @(posedge write_clk) begin
    wr_addr <= {stage2_address, stage2_address, lane1_delay_address, lane0_delay2_address};
    wr_data <= {stage2_data, stage2_data, lane1_delay_data, lane0_delay2_data};
  end

  // Group count and run events. A disable that cuts a frame rolls the count
  // back to the start of that frame, where it stays until the next enable.
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_local <= '0;
    end else if (falling & (position[5:0] != 6'd0)) begin
      count_local <= {position[9:6], 4'd0};
    end else if (accept) begin
      count_local <= position_base[9:2] + {7'd0, position_base[1] & position_base[0]};
    end else begin
      count_local <= position_base[9:2];
    end
  end

  // Each copy loads one edge after the register it copies has moved
  assign count_load = stage0_valid | start_local | abort_local | abort_middle | reset_active;
  assign count_output_load = stage1_valid | start_middle | abort_middle | run_abort | reset_active;
  assign abort_frame_load = stage2_valid | run_start | reset_active;

  pfb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  pfb_clock_gate u_count_output_gate (
    .clk         (clk),
    .enable      (count_output_load),
    .test_enable (test_enable),
    .gated_clk   (count_output_clk)
  );

  pfb_clock_gate u_abort_frame_gate (
    .clk         (clk),
    .enable      (abort_frame_load),
    .test_enable (test_enable),
    .gated_clk   (abort_frame_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_frame_local <= '0;
      count_middle <= '0;
    end else begin
      abort_frame_local <= position[8:6];
      count_middle <= count_local;
    end
  end

  always_ff @(posedge count_output_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_frame_middle <= '0;
      group_count <= '0;
    end else begin
      abort_frame_middle <= abort_frame_local;
      group_count <= count_middle;
    end
  end

  always_ff @(posedge abort_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_frame <= '0;
    end else begin
      abort_frame <= abort_frame_middle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_local <= 1'b0;
      abort_local <= 1'b0;
      overrun_local <= 1'b0;
      start_middle <= 1'b0;
      abort_middle <= 1'b0;
      overrun_middle <= 1'b0;
      run_start <= 1'b0;
      run_abort <= 1'b0;
      overrun <= 1'b0;
    end else begin
      start_local <= rising;
      abort_local <= falling & (position[5:0] != 6'd0);
      overrun_local <= sample_valid & sample_valid_previous & enable_local;
      start_middle <= start_local;
      abort_middle <= abort_local;
      overrun_middle <= overrun_local;
      run_start <= start_middle;
      run_abort <= abort_middle;
      overrun <= overrun_middle;
    end
  end

  // Sample energy, one squarer for I then Q, then the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_phase <= 1'b0;
      square_q_phase <= 1'b0;
      sum_phase <= 1'b0;
      energy_local_valid <= 1'b0;
    end else begin
      square_i_phase <= accept;
      square_q_phase <= square_i_phase;
      sum_phase <= square_q_phase;
      energy_local_valid <= sum_phase;
    end
  end

  // Sample, both squares and the sum each load in their own phase. The next
  // sample's I square loads at the sum's edge, which still reads the old one.
  assign hold_load = accept | reset_active;
  assign square_i_load = square_i_phase | reset_active;
  assign square_q_load = square_q_phase | reset_active;
  assign sum_load = sum_phase | reset_active;

  pfb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  pfb_clock_gate u_square_i_gate (
    .clk         (clk),
    .enable      (square_i_load),
    .test_enable (test_enable),
    .gated_clk   (square_i_clk)
  );

  pfb_clock_gate u_square_q_gate (
    .clk         (clk),
    .enable      (square_q_load),
    .test_enable (test_enable),
    .gated_clk   (square_q_clk)
  );

  pfb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (accept) begin
      hold_i <= sample_i;
      hold_q <= sample_q;
      hold_branch <= position_base[5:0];
    end
  end

  assign square_input = square_q_phase ? hold_q : hold_i;
  assign magnitude = square_input[11] ? 12'd0 - square_input : square_input;
  assign square = 23'(magnitude * magnitude);

  always_ff @(posedge square_i_clk) begin
    square_i <= square;
  end

  always_ff @(posedge square_q_clk) begin
    square_q <= square;
    energy_local_branch <= hold_branch;
  end

  always_ff @(posedge sum_clk) begin
    if (sum_phase) begin
      energy_local_value <= {1'b0, square_i} + {1'b0, square_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_middle_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      energy_middle_valid <= energy_local_valid;
      energy_valid <= energy_middle_valid;
    end
  end

  // Report copies load with their valids and hold between samples, because
  // the energy check reads them only with energy_valid
  assign report_middle_load = energy_local_valid | reset_active;
  assign report_load = energy_middle_valid | reset_active;

  pfb_clock_gate u_report_middle_gate (
    .clk         (clk),
    .enable      (report_middle_load),
    .test_enable (test_enable),
    .gated_clk   (report_middle_clk)
  );

  pfb_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_load),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_middle_clk) begin
    energy_middle_branch <= energy_local_branch;
    energy_middle_value <= energy_local_value;
  end

  always_ff @(posedge report_clk) begin
    energy_branch <= energy_middle_branch;
    energy_value <= energy_middle_value;
  end

endmodule
