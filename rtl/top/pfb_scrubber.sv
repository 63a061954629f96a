// ---------------------------------------------------------------------------
// pfb_scrubber.sv    Bank row rewrite from the golden store
// ---------------------------------------------------------------------------

module pfb_scrubber (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         reset_active,
  input  logic         scrub_en,
  input  logic         go_request,
  input  logic [1:0]   go_lane,
  input  logic [7:0]   go_row,
  input  logic [38:0]  go_mask,
  input  logic         scrub_window,
  input  logic         bank_free,
  output logic         scrub_request,
  output logic         scrub_write,
  output logic [8:0]   scrub_address,
  output logic         scrub_tag,
  output logic [21:0]  scrub_code,
  input  logic         scrub_grant,
  input  logic         scrub_response,
  input  logic [8:0]   scrub_response_address,
  input  logic         scrub_response_tag,
  input  logic [21:0]  scrub_response_code,
  input  logic         ring_writing,
  output logic [3:0]   cw_valid,
  output logic [31:0]  cw_addr,
  output logic [155:0] cw_data,
  output logic         go_done,
  output logic         pass_done,
  output logic         pass_clean,
  output logic         gold_corrected,
  output logic         gold_uncorrectable,
  output logic [8:0]   gold_error_address
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_EVEN,
    FETCH_ODD
  } fetch_state_t;

  typedef struct packed {
    logic [7:0]  row;
    logic [31:0] taps;
    logic        fix_even;
    logic        fix_odd;
    logic        bad;
    logic        go;
    logic        last;
  } entry_t;

  logic gated_clk;
  logic busy;
  logic clock_enable;

  // Group clocks
  logic       row_clk;
  logic       row_enable;
  logic [3:0] entry_clk;
  logic [3:0] entry_enable;
  logic       hold_clk;
  logic       hold_enable;
  logic       error_clk;
  logic       error_enable;
  logic       window_clk;
  logic       window_enable;
  logic       source_clk;
  logic       source_enable;
  logic       west_clk;
  logic       west_enable;
  logic       east_clk;
  logic       east_enable;
  logic       take_clk;
  logic       take_enable;
  logic [3:0] lane_clk;
  logic [3:0] lane_enable;

  // Fetch
  fetch_state_t fetch_state;
  logic [7:0]   fetch_row;
  logic [7:0]   current_row;
  logic         current_go;
  logic         go_fetched;
  logic [2:0]   rows_in_flight;
  logic         credit;
  logic         want_go;
  logic         begin_row;
  logic [7:0]   next_fetch_row;
  logic         read_request;
  logic         row_issued;

  // Response assembly
  logic [15:0]  response_data;
  logic         response_corrected;
  logic         response_uncorrectable;
  logic [15:0]  hold_low;
  logic         hold_fix;
  logic         hold_bad;
  logic [2:0]   suppress;
  logic         push;
  logic [1:0]   push_slot;
  entry_t       push_entry;

  // Row buffer
  entry_t [3:0] entry;
  logic [1:0]   head;
  logic [2:0]   count;
  logic [3:0]   fix_pending;
  logic [3:0]   ready;
  logic [2:0]   ready_run;
  logic         fix_clear;
  logic         write_back;
  logic [1:0]   write_back_index;
  logic         write_back_odd;
  logic [21:0]  write_back_code;
  logic [2:0]   pop_count;
  logic         popped_last;
  logic         popped_go;
  logic         popped_bad;
  logic         pass_bad;

  // Bus towards the lanes
  logic         fast_phase;
  logic         fast_issue;
  logic         window_seen;
  logic         window_active;
  logic [3:0]   window_count;
  logic [2:0]   window_rows;
  logic [2:0]   window_position;
  logic         window_load;
  logic [1:0]   bus_index;
  entry_t       bus_entry;
  logic [31:0]  bus_taps;
  logic [38:0]  bus_code;
  logic [3:0]   bus_lanes;
  logic         repeat_issue;
  logic [1:0]   taken_lane;
  logic [38:0]  taken_mask;
  logic [1:0]   issue_lane;
  logic [38:0]  issue_mask;
  logic [3:0]   source_valid;
  logic [7:0]   source_row;
  logic [38:0]  source_code;
  logic [1:0]   west_valid;
  logic [7:0]   west_row;
  logic [38:0]  west_code;
  logic [1:0]   east_valid;
  logic [7:0]   east_row;
  logic [38:0]  east_code;

  // Scrubber clock runs while there is work, and in reset
  assign clock_enable = scrub_en | go_request | busy | reset_active;

  pfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Start a row when the buffer will have room for it
  assign credit = ({1'b0, count} + {1'b0, rows_in_flight}) < 4'd4;
  assign want_go = go_request & !go_fetched;
  assign read_request = (fetch_state != FETCH_IDLE) & !write_back;
  assign row_issued = (fetch_state == FETCH_ODD) & read_request & scrub_grant;
  assign next_fetch_row = (row_issued & !current_go) ? fetch_row + 8'd1 : fetch_row;
  assign begin_row = credit & (want_go | scrub_en) & ((fetch_state == FETCH_IDLE) | row_issued);

  // Row numbers move only when a row begins or its second read is issued
  assign row_enable = (clock_enable & (begin_row | row_issued)) | reset_active;

  pfb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row <= '0;
      current_row <= '0;
      current_go <= 1'b0;
    end else begin
      fetch_row <= next_fetch_row;
      if (begin_row) begin
        current_go <= want_go;
        current_row <= want_go ? go_row : next_fetch_row;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      go_fetched <= 1'b0;
    end else begin
      if (begin_row) begin
        fetch_state <= FETCH_EVEN;
      end else if (row_issued) begin
        fetch_state <= FETCH_IDLE;
      end else if ((fetch_state == FETCH_EVEN) & read_request & scrub_grant) begin
        fetch_state <= FETCH_ODD;
      end

      // The flag falls with go_done, whose cycle keeps this clock running,
      // so the next ROW_CTRL.GO is served whatever SCRUB_EN is
      if (begin_row & want_go) begin
        go_fetched <= 1'b1;
      end else if (go_done) begin
        go_fetched <= 1'b0;
      end
    end
  end

  // Requests, write-backs ahead of reads
  always_comb begin
    if (write_back) begin
      scrub_request = 1'b1;
      scrub_write = 1'b1;
      scrub_address = {entry[write_back_index].row, write_back_odd};
      scrub_tag = 1'b0;
      scrub_code = write_back_code;
    end else begin
      scrub_request = read_request;
      scrub_write = 1'b0;
      scrub_address = {current_row, fetch_state == FETCH_ODD};
      scrub_tag = current_go;
      scrub_code = '0;
    end
  end

  // Decode what comes back
  pfb_secded_dec #(
    .DATA (16)
  ) u_decode (
    .code          (scrub_response_code),
    .data          (response_data),
    .corrected     (response_corrected),
    .uncorrectable (response_uncorrectable)
  );

  // A ring write takes the port in its cycle and stores at the next edge, so
  // it clears every pending fix in that cycle. Reads granted before it still
  // return the old word in the next two cycles, and their fixes are dropped.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      suppress <= '0;
    end else if (ring_writing) begin
      suppress <= 3'd2;
    end else if (suppress != 3'd0) begin
      suppress <= suppress - 3'd1;
    end
  end

  // Even word of a row
  assign hold_enable = scrub_response & !scrub_response_address[0];

  pfb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_low <= response_data;
    hold_bad <= response_uncorrectable;
  end

  // Fix of the even word, dropped by a ring write
  always_ff @(posedge gated_clk) begin
    if (hold_enable) begin
      hold_fix <= response_corrected & (suppress == 3'd0) & !ring_writing;
    end else if (ring_writing) begin
      hold_fix <= 1'b0;
    end
  end

  assign push = scrub_response & scrub_response_address[0];
  assign push_entry = '{
    row: scrub_response_address[8:1],
    taps: {response_data, hold_low},
    fix_even: hold_fix & !ring_writing,
    fix_odd: response_corrected & (suppress == 3'd0) & !ring_writing,
    bad: hold_bad | response_uncorrectable,
    go: scrub_response_tag,
    last: !scrub_response_tag & (scrub_response_address[8:1] == 8'd255)
  };

  // Error reports
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_corrected <= 1'b0;
      gold_uncorrectable <= 1'b0;
    end else begin
      gold_corrected <= scrub_response & response_corrected;
      gold_uncorrectable <= scrub_response & response_uncorrectable;
    end
  end

  assign error_enable = (scrub_response & response_uncorrectable) | reset_active;

  pfb_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_error_address <= '0;
    end else begin
      gold_error_address <= scrub_response_address;
    end
  end

  // Write-back of the first buffered row with a corrected word
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [1:0] slot;
      slot = head + 2'(index);
      fix_pending[index] = (3'(index) < count) & (entry[slot].fix_even | entry[slot].fix_odd);
      ready[index] = (3'(index) < count) & !entry[slot].fix_even & !entry[slot].fix_odd;
    end
    write_back = 1'b0;
    write_back_index = '0;
    for (int index = 3; index >= 0; index--) begin
      if (fix_pending[index]) begin
        write_back = 1'b1;
        write_back_index = head + 2'(index);
      end
    end
    write_back_odd = !entry[write_back_index].fix_even;
    if (!ready[0]) begin
      ready_run = 3'd0;
    end else if (!ready[1]) begin
      ready_run = 3'd1;
    end else if (!ready[2]) begin
      ready_run = 3'd2;
    end else if (!ready[3]) begin
      ready_run = 3'd3;
    end else begin
      ready_run = 3'd4;
    end
  end

  pfb_secded_enc #(
    .DATA (16)
  ) u_write_back_encode (
    .data (write_back_odd ? entry[write_back_index].taps[31:16] : entry[write_back_index].taps[15:0]),
    .code (write_back_code)
  );

  // Bank writes every other cycle while the banks are free, else in slot time 15
  assign fast_issue = bank_free & !window_active & fast_phase & ready[0];
  assign window_load = window_active & window_count[0] & (window_count <= 4'd13);
  assign window_position = 3'(window_count[3:1]);
  assign bus_index = head + (fast_issue ? 2'd0 : window_position[1:0]);
  assign bus_entry = entry[bus_index];
  assign bus_taps = bus_entry.taps;

  pfb_secded_enc #(
    .DATA (32)
  ) u_row_encode (
    .data (bus_taps),
    .code (bus_code)
  );

  // A row write takes LANE and the mask at its first issue, at window
  // position 0 to 3, and keeps them for its second issue four positions
  // later, so that a ROW_CTRL write in between cannot give it two lanes or none
  assign repeat_issue = window_active & window_position[2];
  assign take_enable = window_load & !window_position[2] & ({1'b0, window_position[1:0]} < window_rows)
                     & entry[head + window_position[1:0]].go;

  pfb_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take_enable),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    taken_lane <= go_lane;
    taken_mask <= go_mask;
  end

  assign issue_lane = repeat_issue ? taken_lane : go_lane;
  assign issue_mask = repeat_issue ? taken_mask : go_mask;

  // Lane L writes rows at window positions L to L+3, so every lane sees each row once
  always_comb begin
    bus_lanes = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic in_window;
      in_window = (window_position >= 3'(lane)) & (window_position <= 3'(lane + 3)) & ({1'b0, window_position[1:0]} < window_rows);
      bus_lanes[lane] = fast_issue | (window_load & in_window);
      if (bus_entry.bad | (bus_entry.go & (issue_lane != 2'(lane)))) begin
        bus_lanes[lane] = 1'b0;
      end
    end
  end

  // Pops, and what the popped rows complete
  always_comb begin
    pop_count = '0;
    if (fast_issue) begin
      pop_count = 3'd1;
    end else if (window_active & (window_count == 4'd14)) begin
      pop_count = window_rows;
    end
    popped_last = 1'b0;
    popped_go = 1'b0;
    popped_bad = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (3'(index) < pop_count) begin
        popped_last = popped_last | entry[head+2'(index)].last;
        popped_go = popped_go | entry[head+2'(index)].go;
        popped_bad = popped_bad | (entry[head+2'(index)].bad & !entry[head+2'(index)].go);
      end
    end
  end

  // Row buffer
  assign push_slot = head + count[1:0];
  assign fix_clear = (write_back & scrub_grant) | ring_writing;

  // The entries have no reset, as count marks which of them hold a row. A
  // ring write clears the fix flags only while the unit clock runs.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    entry_t stored;

    assign entry_enable[slot] = clock_enable & ((push & (push_slot == 2'(slot))) | fix_clear);

    pfb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[slot]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      if (push & (push_slot == 2'(slot))) begin
        stored <= push_entry;
      end
      if (write_back & scrub_grant & (write_back_index == 2'(slot))) begin
        if (write_back_odd) begin
          stored.fix_odd <= 1'b0;
        end else begin
          stored.fix_even <= 1'b0;
        end
      end
      if (ring_writing) begin
        stored.fix_even <= 1'b0;
        stored.fix_odd <= 1'b0;
      end
    end

    assign entry[slot] = stored;
  end

  // The write-back's row, word and enable come from the entries, head and
  // count. Head and count hold still as the core reset asserts and clear at
  // the edges in reset, so that a write-back at that edge stores one whole
  // entry or nothing.
  always_ff @(posedge gated_clk) begin
    if (reset_active) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + pop_count[1:0];
      count <= count + {2'd0, push} - pop_count;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_in_flight <= '0;
    end else begin
      rows_in_flight <= rows_in_flight + {2'd0, begin_row} - {2'd0, push};
    end
  end

  // Window sequencing
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fast_phase <= 1'b0;
      window_seen <= 1'b0;
    end else begin
      fast_phase <= !fast_phase;
      window_seen <= scrub_window;
    end
  end

  assign window_enable = reset_active | (clock_enable & (window_seen | window_active));

  pfb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_count <= '0;
      window_rows <= '0;
    end else if (!window_active) begin
      window_active <= 1'b1;
      window_count <= 4'd1;
      window_rows <= ready_run;
    end else begin
      window_count <= window_count + 4'd1;
      if (window_count == 4'd14) begin
        window_active <= 1'b0;
      end
    end
  end

  // Pass and row-control completion
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      go_done <= 1'b0;
      pass_done <= 1'b0;
      pass_clean <= 1'b0;
      pass_bad <= 1'b0;
    end else begin
      go_done <= popped_go;
      pass_done <= popped_last;
      pass_clean <= popped_last & !pass_bad & !popped_bad;
      if (popped_last) begin
        pass_bad <= 1'b0;
      end else if (popped_bad) begin
        pass_bad <= 1'b1;
      end
    end
  end

  // Source register, then west and east spine stages, then the lane ports
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= '0;
      west_valid <= '0;
      east_valid <= '0;
      cw_valid <= '0;
    end else begin
      source_valid <= bus_lanes;
      west_valid <= source_valid[1:0];
      east_valid <= source_valid[3:2];
      cw_valid <= {east_valid, west_valid};
    end
  end

  // Row data moves only with a row for some lane, and holds between rows
  assign source_enable = fast_issue | window_load;
  assign west_enable = source_valid[1:0] != 2'd0;
  assign east_enable = source_valid[3:2] != 2'd0;
  assign lane_enable = {east_valid, west_valid};

  pfb_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_enable),
    .test_enable (test_enable),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_row <= bus_entry.row;
    source_code <= bus_code ^ (bus_entry.go ? issue_mask : 39'd0);
  end

  pfb_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_enable),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_row <= source_row;
    west_code <= source_code;
  end

  pfb_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_enable),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_row <= source_row;
    east_code <= source_code;
  end

  // Lane port registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0]  lane_row;
    logic [38:0] lane_code;

    pfb_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      lane_row <= (lane < 2) ? west_row : east_row;
      lane_code <= (lane < 2) ? west_code : east_code;
    end

    assign cw_addr[8*lane +: 8] = lane_row;
    assign cw_data[39*lane +: 39] = lane_code;
  end

  assign busy = (fetch_state != FETCH_IDLE) | (rows_in_flight != 3'd0) | (count != 3'd0) | window_active
              | (source_valid != 4'd0) | (west_valid != 2'd0) | (east_valid != 2'd0) | (cw_valid != 4'd0)
              | go_done | pass_done | gold_corrected | gold_uncorrectable | (suppress != 3'd0);

endmodule
