// ---------------------------------------------------------------------------
// row_write_unit.sv    Register file, scrubber and golden store as in pfb_top
// ---------------------------------------------------------------------------

// The core reset comes from its synchronizer, as in pfb_top. Register file
// inputs that no check reads are left open and are free in every cycle. The
// outputs from bus_go on are taken from inside the units by name: the row
// write on the scrubber's bus to the lanes, its golden words, where it is
// held, and the bookkeeping that the proofs use as invariants.
module row_write_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_data,
  input  logic         scrub_window,
  input  logic         bank_free,
  output logic         core_rst_n,
  output logic         access_done,
  output logic         go_request,
  output logic         go_done,
  output logic         gold_request,
  output logic         gold_corrected,
  output logic         bus_go,
  output logic [3:0]   bus_go_lanes,
  output logic         go_read_bad,
  output logic         go_fetched,
  output logic         go_held,
  output logic         buffered_go_good,
  output logic         ring_pending,
  output logic         window_open,
  output logic [5:0]   bookkeeping
);

  logic         core_reset_active;
  logic         scrub_en;
  logic [1:0]   go_lane;
  logic [7:0]   go_row;
  logic [38:0]  go_mask;
  logic         scrub_request;
  logic         scrub_write;
  logic [8:0]   scrub_address;
  logic         scrub_tag;
  logic [21:0]  scrub_code;
  logic         scrub_grant;
  logic         scrub_response;
  logic [8:0]   scrub_response_address;
  logic         scrub_response_tag;
  logic [21:0]  scrub_response_code;
  logic         ring_writing;
  logic         scrub_pass;
  logic         scrub_pass_clean;
  logic         gold_uncorrectable;
  logic [8:0]   gold_error_address;
  logic         gold_write;
  logic [8:0]   gold_address;
  logic [15:0]  gold_data;
  logic [21:0]  gold_flip;
  logic         gold_stored;
  logic         gold_done;
  logic [15:0]  gold_read_data;
  logic [3:0]   cw_valid;
  logic [31:0]  cw_addr;
  logic [155:0] cw_data;
  logic [3:0]   buffered_go;
  logic [3:0]   buffered_good;
  logic [2:0]   odd_reads;
  logic [2:0]   go_places;
  logic [2:0]   ring_places;

  pfb_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .scan_mode    (1'b0),
    .rst_n_out    (core_rst_n),
    .reset_active (core_reset_active)
  );

  pfb_scrubber u_scrubber (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_enable            (1'b0),
    .reset_active           (core_reset_active),
    .scrub_en               (scrub_en),
    .go_request             (go_request),
    .go_lane                (go_lane),
    .go_row                 (go_row),
    .go_mask                (go_mask),
    .scrub_window           (scrub_window),
    .bank_free              (bank_free),
    .scrub_request          (scrub_request),
    .scrub_write            (scrub_write),
    .scrub_address          (scrub_address),
    .scrub_tag              (scrub_tag),
    .scrub_code             (scrub_code),
    .scrub_grant            (scrub_grant),
    .scrub_response         (scrub_response),
    .scrub_response_address (scrub_response_address),
    .scrub_response_tag     (scrub_response_tag),
    .scrub_response_code    (scrub_response_code),
    .ring_writing           (ring_writing),
    .cw_valid               (cw_valid),
    .cw_addr                (cw_addr),
    .cw_data                (cw_data),
    .go_done                (go_done),
    .pass_done              (scrub_pass),
    .pass_clean             (scrub_pass_clean),
    .gold_corrected         (gold_corrected),
    .gold_uncorrectable     (gold_uncorrectable),
    .gold_error_address     (gold_error_address)
  );

  pfb_golden_store u_golden (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_enable            (1'b0),
    .reset_active           (core_reset_active),
    .ring_request           (gold_request),
    .ring_write             (gold_write),
    .ring_address           (gold_address),
    .ring_data              (gold_data),
    .ring_flip              (gold_flip),
    .ring_done              (gold_done),
    .ring_read_data         (gold_read_data),
    .ring_writing           (ring_writing),
    .ring_stored            (gold_stored),
    .scrub_request          (scrub_request),
    .scrub_write            (scrub_write),
    .scrub_address          (scrub_address),
    .scrub_tag              (scrub_tag),
    .scrub_code             (scrub_code),
    .scrub_grant            (scrub_grant),
    .scrub_response         (scrub_response),
    .scrub_response_address (scrub_response_address),
    .scrub_response_tag     (scrub_response_tag),
    .scrub_response_code    (scrub_response_code)
  );

  pfb_register_file u_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (1'b0),
    .reset_active       (core_reset_active),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (access_done),
    .gold_request       (gold_request),
    .gold_write         (gold_write),
    .gold_address       (gold_address),
    .gold_data          (gold_data),
    .gold_flip          (gold_flip),
    .gold_stored        (gold_stored),
    .gold_done          (gold_done),
    .gold_read_data     (gold_read_data),
    .scrub_en           (scrub_en),
    .go_request         (go_request),
    .go_lane            (go_lane),
    .go_row             (go_row),
    .go_mask            (go_mask),
    .go_done            (go_done),
    .scrub_pass         (scrub_pass),
    .scrub_pass_clean   (scrub_pass_clean),
    .gold_corrected     (gold_corrected),
    .gold_uncorrectable (gold_uncorrectable),
    .gold_error_address (gold_error_address)
  );

  // Row leaving the buffer with the row write's tag, and the lanes it goes to.
  // A window position past the buffered rows issues nothing.
  assign bus_go = (u_scrubber.fast_issue
                   | (u_scrubber.window_load & ({1'b0, u_scrubber.window_position[1:0]} < u_scrubber.window_rows)))
                & u_scrubber.bus_entry.go;
  assign bus_go_lanes = bus_go ? u_scrubber.bus_lanes : 4'd0;

  // A golden word of the row write read as uncorrectable
  assign go_read_bad = scrub_response & scrub_response_tag & u_scrubber.response_uncorrectable;

  // Rows in the buffer, and the row write among them. The buffer's head and
  // count clear at the edges in reset and its entries have no reset, so in
  // reset it holds no row.
  for (genvar index = 0; index < 4; index++) begin : g_buffered
    assign buffered_go[index] = core_rst_n & (3'(index) < u_scrubber.count)
                              & u_scrubber.entry[u_scrubber.head + 2'(index)].go;
    assign buffered_good[index] = buffered_go[index] & !u_scrubber.entry[u_scrubber.head + 2'(index)].bad;
  end

  assign buffered_go_good = buffered_good != 4'd0;

  // Places of the row write: fetching, second read in the golden store's
  // pipeline, buffered, or popped with go_done high. Places of a ring access
  // to the golden store, and odd scrub reads in that pipeline.
  always_comb begin
    odd_reads = '0;
    ring_places = {2'd0, gold_request} + {2'd0, gold_done};
    go_places = {2'd0, (u_scrubber.fetch_state != 2'd0) & u_scrubber.current_go} + {2'd0, go_done};
    for (int stage = 0; stage < 3; stage++) begin
      ring_places = ring_places + {2'd0, u_golden.stage_valid[stage] & u_golden.stage_ring[stage]};
      if (u_golden.stage_valid[stage] & !u_golden.stage_ring[stage] & u_golden.stage_read[stage]
          & u_golden.stage_address[stage][0]) begin
        odd_reads = odd_reads + 3'd1;
        go_places = go_places + {2'd0, u_golden.stage_tag[stage]};
      end
    end
    for (int index = 0; index < 4; index++) begin
      go_places = go_places + {2'd0, buffered_go[index]};
    end
  end

  assign go_fetched = u_scrubber.go_fetched;
  assign go_held = go_places != 3'd0;
  assign ring_pending = u_registers.gold_pending;
  assign window_open = u_scrubber.window_seen | u_scrubber.window_active;

  // Bookkeeping: rows begun and not yet buffered, room in the row buffer,
  // rows of an open scrub window, one place for the row write while the flag
  // is set, one place for a pending ring access, and no fourth fetch state.
  // The golden store's request has no reset, so it can outlast the pending
  // flag by the first cycle of a core reset, and the buffer's count is only
  // bounded out of reset.
  assign bookkeeping[0] = u_scrubber.rows_in_flight == {2'd0, u_scrubber.fetch_state != 2'd0} + odd_reads;
  assign bookkeeping[1] = !core_rst_n | ({1'b0, u_scrubber.count} + {1'b0, u_scrubber.rows_in_flight} <= 4'd4);
  assign bookkeeping[2] = !u_scrubber.window_active | (u_scrubber.window_rows <= u_scrubber.count);
  assign bookkeeping[3] = go_places == {2'd0, u_scrubber.go_fetched};
  assign bookkeeping[4] = ring_places == {2'd0, ring_pending} + {2'd0, gold_request & !core_rst_n};
  assign bookkeeping[5] = u_scrubber.fetch_state != 2'd3;

endmodule
