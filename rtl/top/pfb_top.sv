// ---------------------------------------------------------------------------
// pfb_top.sv    Channelizer front end: four lanes and the spine
// ---------------------------------------------------------------------------

module pfb_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        fft_valid,
  output logic        fft_first,
  output logic [31:0] fft_data,
  input  logic        fft_ready,
  output logic        alarm_mismatch,
  output logic        alarm_energy,
  output logic        alarm_ecc,
  output logic [3:0]  alarm_lane,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic core_reset_active;
  logic ring_domain_rst_n;
  logic core_up;
  logic commit_rst_n;

  // Lane ports
  logic [3:0]   wr_valid;
  logic [35:0]  wr_addr;
  logic [119:0] wr_data;
  logic [7:0]   slot_valid;
  logic [47:0]  slot_branch;
  logic [23:0]  slot_frame;
  logic [15:0]  slot_role;
  logic [7:0]   res_valid;
  logic [255:0] res_data;
  logic [47:0]  res_branch;
  logic [15:0]  res_role;
  logic [23:0]  res_frame;
  logic [7:0]   chk_valid;
  logic [127:0] chk_data;
  logic [3:0]   nrg_take;
  logic [3:0]   nrg_sel;
  logic [3:0]   nrg_valid;
  logic [143:0] nrg_data;
  logic [3:0]   cw_valid;
  logic [31:0]  cw_addr;
  logic [155:0] cw_data;
  logic [7:0]   ecc_corrected;
  logic [7:0]   ecc_uncorrected;
  logic [3:0]   inj_en;
  logic [23:0]  inj_branch;
  logic [7:0]   inj_target;
  logic [127:0] inj_mask;
  logic [3:0]   inj_hit;

  // Sample fanout to the centre
  logic [7:0]  group_count;
  logic        run_start;
  logic        run_abort;
  logic [2:0]  abort_frame;
  logic        energy_valid;
  logic [5:0]  energy_branch;
  logic [23:0] energy_value;
  logic        overrun;

  // Branch map
  logic        frame_start;
  logic [2:0]  start_frame;
  logic        frame_abort;
  logic [2:0]  abort_tag;
  logic        scrub_window;
  logic        bank_free;
  logic        energy_take;
  logic        take_parity;
  logic        take_discard;
  logic        checks_on;
  logic        running;
  logic        frozen;
  logic [3:0]  lane_out;
  logic        map_change;
  logic        arbitration_valid;
  logic [5:0]  arbitration_branch;
  logic [31:0] fault_count;
  logic [3:0]  lane_alarm;
  logic [3:0]  ecc_corrected_events;
  logic [3:0]  ecc_uncorrected_events;

  // Checks
  logic        primary_valid;
  logic [5:0]  primary_branch;
  logic [2:0]  primary_frame;
  logic [31:0] primary_data;
  logic        mismatch;
  logic [2:0]  mismatch_source;
  logic        pair_mismatch;
  logic [5:0]  mismatch_branch;
  logic [2:0]  mismatch_frame;
  logic        recompute_mismatch;
  logic        dup_compared;
  logic [3:0]  lost_vote;
  logic        vote_clean;
  logic [3:0]  energy_vote;
  logic        energy_alarm;
  logic [3:0]  energy_out;
  logic        energy_judged;

  // Reorder buffer
  logic        frame_sent;
  logic        frame_dropped;

  // Scrubber and golden store
  logic        scrub_request;
  logic        scrub_write;
  logic [8:0]  scrub_address;
  logic        scrub_tag;
  logic [21:0] scrub_code;
  logic        scrub_grant;
  logic        scrub_response;
  logic [8:0]  scrub_response_address;
  logic        scrub_response_tag;
  logic [21:0] scrub_response_code;
  logic        ring_writing;
  logic        go_done;
  logic        scrub_pass;
  logic        scrub_pass_clean;
  logic        gold_corrected;
  logic        gold_uncorrectable;
  logic [8:0]  gold_error_address;
  logic        gold_request;
  logic        gold_write;
  logic [8:0]  gold_address;
  logic [15:0] gold_data;
  logic [21:0] gold_flip;
  logic        gold_stored;
  logic        gold_done;
  logic [15:0] gold_read_data;

  // Ring access
  logic        ring_request;
  logic        ring_request_write;
  logic [7:0]  ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic [1:0]  ring_response_status;
  logic [31:0] ring_response_data;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic        write_commit;
  logic        ring_commit;

  // Settings
  logic        enable;
  logic        scrub_en;
  logic        check_en;
  logic [3:0]  lane_force;
  logic [7:0]  vote_limit;
  logic [7:0]  clean_frames;
  logic [2:0]  window_log;
  logic [2:0]  group_delay;
  logic [7:0]  tolerance;
  logic [23:0] gain;
  logic        command_unfreeze;
  logic [3:0]  command_restore;
  logic        clear_counts;
  logic        go_request;
  logic [1:0]  go_lane;
  logic [7:0]  go_row;
  logic [38:0] go_mask;

  // Core reset, ring reset, the ring reset as the core sees it for the write
  // commit flag, and the core reset as the ring sees it
  pfb_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (core_rst_n),
    .reset_active (core_reset_active)
  );

  pfb_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .rst_n_in     (ring_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (ring_domain_rst_n),
    .reset_active ()
  );

  pfb_reset_sync u_commit_reset (
    .clk          (clk),
    .rst_n_in     (ring_rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (commit_rst_n),
    .reset_active ()
  );

  // The ring controller takes the core reset as data, so both its edges pass
  // two ring_clk flops and every ring flop sees one value at an edge
  pfb_sync #(
    .WIDTH (1)
  ) u_core_down (
    .clk      (ring_clk),
    .rst_n    (ring_domain_rst_n),
    .async_in (rst_n),
    .sync_out (core_up)
  );

  // Top chains are stitched in layout
  assign scan_out[19:16] = 4'd0;

  // Lanes
  pfb_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .wr_valid        (wr_valid[0]),
    .wr_addr         (wr_addr[8:0]),
    .wr_data         (wr_data[29:0]),
    .slot_valid      (slot_valid[1:0]),
    .slot_branch     (slot_branch[11:0]),
    .slot_frame      (slot_frame[5:0]),
    .slot_role       (slot_role[3:0]),
    .res_valid       (res_valid[1:0]),
    .res_data        (res_data[63:0]),
    .res_branch      (res_branch[11:0]),
    .res_role        (res_role[3:0]),
    .res_frame       (res_frame[5:0]),
    .chk_valid       (chk_valid[1:0]),
    .chk_data        (chk_data[31:0]),
    .nrg_take        (nrg_take[0]),
    .nrg_sel         (nrg_sel[0]),
    .nrg_valid       (nrg_valid[0]),
    .nrg_data        (nrg_data[35:0]),
    .cw_valid        (cw_valid[0]),
    .cw_addr         (cw_addr[7:0]),
    .cw_data         (cw_data[38:0]),
    .ecc_corrected   (ecc_corrected[1:0]),
    .ecc_uncorrected (ecc_uncorrected[1:0]),
    .inj_en          (inj_en[0]),
    .inj_branch      (inj_branch[5:0]),
    .inj_target      (inj_target[1:0]),
    .inj_mask        (inj_mask[31:0]),
    .inj_hit         (inj_hit[0])
  );

  pfb_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .wr_valid        (wr_valid[1]),
    .wr_addr         (wr_addr[17:9]),
    .wr_data         (wr_data[59:30]),
    .slot_valid      (slot_valid[3:2]),
    .slot_branch     (slot_branch[23:12]),
    .slot_frame      (slot_frame[11:6]),
    .slot_role       (slot_role[7:4]),
    .res_valid       (res_valid[3:2]),
    .res_data        (res_data[127:64]),
    .res_branch      (res_branch[23:12]),
    .res_role        (res_role[7:4]),
    .res_frame       (res_frame[11:6]),
    .chk_valid       (chk_valid[3:2]),
    .chk_data        (chk_data[63:32]),
    .nrg_take        (nrg_take[1]),
    .nrg_sel         (nrg_sel[1]),
    .nrg_valid       (nrg_valid[1]),
    .nrg_data        (nrg_data[71:36]),
    .cw_valid        (cw_valid[1]),
    .cw_addr         (cw_addr[15:8]),
    .cw_data         (cw_data[77:39]),
    .ecc_corrected   (ecc_corrected[3:2]),
    .ecc_uncorrected (ecc_uncorrected[3:2]),
    .inj_en          (inj_en[1]),
    .inj_branch      (inj_branch[11:6]),
    .inj_target      (inj_target[3:2]),
    .inj_mask        (inj_mask[63:32]),
    .inj_hit         (inj_hit[1])
  );

  pfb_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .wr_valid        (wr_valid[2]),
    .wr_addr         (wr_addr[26:18]),
    .wr_data         (wr_data[89:60]),
    .slot_valid      (slot_valid[5:4]),
    .slot_branch     (slot_branch[35:24]),
    .slot_frame      (slot_frame[17:12]),
    .slot_role       (slot_role[11:8]),
    .res_valid       (res_valid[5:4]),
    .res_data        (res_data[191:128]),
    .res_branch      (res_branch[35:24]),
    .res_role        (res_role[11:8]),
    .res_frame       (res_frame[17:12]),
    .chk_valid       (chk_valid[5:4]),
    .chk_data        (chk_data[95:64]),
    .nrg_take        (nrg_take[2]),
    .nrg_sel         (nrg_sel[2]),
    .nrg_valid       (nrg_valid[2]),
    .nrg_data        (nrg_data[107:72]),
    .cw_valid        (cw_valid[2]),
    .cw_addr         (cw_addr[23:16]),
    .cw_data         (cw_data[116:78]),
    .ecc_corrected   (ecc_corrected[5:4]),
    .ecc_uncorrected (ecc_uncorrected[5:4]),
    .inj_en          (inj_en[2]),
    .inj_branch      (inj_branch[17:12]),
    .inj_target      (inj_target[5:4]),
    .inj_mask        (inj_mask[95:64]),
    .inj_hit         (inj_hit[2])
  );

  pfb_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .wr_valid        (wr_valid[3]),
    .wr_addr         (wr_addr[35:27]),
    .wr_data         (wr_data[119:90]),
    .slot_valid      (slot_valid[7:6]),
    .slot_branch     (slot_branch[47:36]),
    .slot_frame      (slot_frame[23:18]),
    .slot_role       (slot_role[15:12]),
    .res_valid       (res_valid[7:6]),
    .res_data        (res_data[255:192]),
    .res_branch      (res_branch[47:36]),
    .res_role        (res_role[15:12]),
    .res_frame       (res_frame[23:18]),
    .chk_valid       (chk_valid[7:6]),
    .chk_data        (chk_data[127:96]),
    .nrg_take        (nrg_take[3]),
    .nrg_sel         (nrg_sel[3]),
    .nrg_valid       (nrg_valid[3]),
    .nrg_data        (nrg_data[143:108]),
    .cw_valid        (cw_valid[3]),
    .cw_addr         (cw_addr[31:24]),
    .cw_data         (cw_data[155:117]),
    .ecc_corrected   (ecc_corrected[7:6]),
    .ecc_uncorrected (ecc_uncorrected[7:6]),
    .inj_en          (inj_en[3]),
    .inj_branch      (inj_branch[23:18]),
    .inj_target      (inj_target[7:6]),
    .inj_mask        (inj_mask[127:96]),
    .inj_hit         (inj_hit[3])
  );

  // Spine units
  pfb_sample_fanout u_fanout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .reset_active  (core_reset_active),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .enable        (enable),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .group_count   (group_count),
    .run_start     (run_start),
    .run_abort     (run_abort),
    .abort_frame   (abort_frame),
    .energy_valid  (energy_valid),
    .energy_branch (energy_branch),
    .energy_value  (energy_value),
    .overrun       (overrun)
  );

  pfb_branch_map u_map (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_enable            (scan_en),
    .reset_active           (core_reset_active),
    .group_count            (group_count),
    .run_start              (run_start),
    .run_abort              (run_abort),
    .abort_frame            (abort_frame),
    .enable                 (enable),
    .check_en               (check_en),
    .lane_force             (lane_force),
    .vote_limit             (vote_limit),
    .clean_frames           (clean_frames),
    .command_unfreeze       (command_unfreeze),
    .command_restore        (command_restore),
    .clear_counts           (clear_counts),
    .mismatch               (mismatch),
    .pair_mismatch          (pair_mismatch),
    .mismatch_branch        (mismatch_branch),
    .mismatch_frame         (mismatch_frame),
    .vote_clean             (vote_clean),
    .lost_vote              (lost_vote),
    .energy_vote            (energy_vote),
    .lane_ecc_corrected     (ecc_corrected),
    .lane_ecc_uncorrected   (ecc_uncorrected),
    .slot_valid             (slot_valid),
    .slot_branch            (slot_branch),
    .slot_frame             (slot_frame),
    .slot_role              (slot_role),
    .frame_start            (frame_start),
    .start_frame            (start_frame),
    .frame_abort            (frame_abort),
    .abort_tag              (abort_tag),
    .scrub_window           (scrub_window),
    .bank_free              (bank_free),
    .energy_take            (energy_take),
    .take_parity            (take_parity),
    .take_discard           (take_discard),
    .checks_on              (checks_on),
    .running                (running),
    .frozen                 (frozen),
    .lane_out               (lane_out),
    .map_change             (map_change),
    .arbitration_valid      (arbitration_valid),
    .arbitration_branch     (arbitration_branch),
    .fault_count            (fault_count),
    .lane_alarm             (lane_alarm),
    .ecc_corrected_events   (ecc_corrected_events),
    .ecc_uncorrected_events (ecc_uncorrected_events)
  );

  pfb_check_compare u_check (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .reset_active       (core_reset_active),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_branch         (res_branch),
    .res_role           (res_role),
    .res_frame          (res_frame),
    .chk_valid          (chk_valid),
    .chk_data           (chk_data),
    .checks_on          (checks_on),
    .arbitration_valid  (arbitration_valid),
    .arbitration_branch (arbitration_branch),
    .primary_valid      (primary_valid),
    .primary_branch     (primary_branch),
    .primary_frame      (primary_frame),
    .primary_data       (primary_data),
    .mismatch           (mismatch),
    .mismatch_source    (mismatch_source),
    .pair_mismatch      (pair_mismatch),
    .mismatch_branch    (mismatch_branch),
    .mismatch_frame     (mismatch_frame),
    .recompute_mismatch (recompute_mismatch),
    .dup_compared       (dup_compared),
    .lost_vote          (lost_vote),
    .vote_clean         (vote_clean)
  );

  pfb_energy_check u_energy (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .reset_active  (core_reset_active),
    .energy_valid  (energy_valid),
    .energy_branch (energy_branch),
    .energy_value  (energy_value),
    .run_start     (run_start),
    .energy_take   (energy_take),
    .take_parity   (take_parity),
    .take_discard  (take_discard),
    .lane_out      (lane_out),
    .map_change    (map_change),
    .checks_on     (checks_on),
    .window_log    (window_log),
    .group_delay   (group_delay),
    .tolerance     (tolerance),
    .gain          (gain),
    .nrg_take      (nrg_take),
    .nrg_sel       (nrg_sel),
    .nrg_valid     (nrg_valid),
    .nrg_data      (nrg_data),
    .energy_vote   (energy_vote),
    .energy_alarm  (energy_alarm),
    .energy_out    (energy_out),
    .energy_judged (energy_judged)
  );

  pfb_scrubber u_scrubber (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_enable            (scan_en),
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
    .test_enable            (scan_en),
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

  pfb_reorder_buffer u_reorder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .reset_active  (core_reset_active),
    .result_valid  (primary_valid),
    .result_branch (primary_branch),
    .result_frame  (primary_frame),
    .result_data   (primary_data),
    .frame_start   (frame_start),
    .start_frame   (start_frame),
    .frame_abort   (frame_abort),
    .abort_tag     (abort_tag),
    .fft_ready     (fft_ready),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_data      (fft_data),
    .frame_sent    (frame_sent),
    .frame_dropped (frame_dropped)
  );

  // Register ring
  pfb_ring_ctrl u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .core_up         (core_up),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_status (ring_response_status),
    .response_data   (ring_response_data),
    .commit          (ring_commit)
  );

  pfb_ring_crossing u_crossing (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_domain_rst_n),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .reset_active         (core_reset_active),
    .commit_rst_n         (commit_rst_n),
    .ring_request         (ring_request),
    .ring_request_write   (ring_request_write),
    .ring_request_address (ring_request_address),
    .ring_request_data    (ring_request_data),
    .ring_acknowledge     (ring_acknowledge),
    .ring_response_status (ring_response_status),
    .ring_response_data   (ring_response_data),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_done          (access_done),
    .access_status        (access_status),
    .access_read_data     (access_read_data),
    .ring_commit          (ring_commit),
    .write_commit         (write_commit)
  );

  pfb_register_file u_registers (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_enable            (scan_en),
    .reset_active           (core_reset_active),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_data            (access_data),
    .access_done            (access_done),
    .access_status          (access_status),
    .access_read_data       (access_read_data),
    .write_commit           (write_commit),
    .gold_request           (gold_request),
    .gold_write             (gold_write),
    .gold_address           (gold_address),
    .gold_data              (gold_data),
    .gold_flip              (gold_flip),
    .gold_stored            (gold_stored),
    .gold_done              (gold_done),
    .gold_read_data         (gold_read_data),
    .enable                 (enable),
    .scrub_en               (scrub_en),
    .check_en               (check_en),
    .lane_force             (lane_force),
    .vote_limit             (vote_limit),
    .clean_frames           (clean_frames),
    .window_log             (window_log),
    .group_delay            (group_delay),
    .tolerance              (tolerance),
    .gain                   (gain),
    .command_unfreeze       (command_unfreeze),
    .command_restore        (command_restore),
    .clear_counts           (clear_counts),
    .go_request             (go_request),
    .go_lane                (go_lane),
    .go_row                 (go_row),
    .go_mask                (go_mask),
    .go_done                (go_done),
    .inj_en                 (inj_en),
    .inj_branch             (inj_branch),
    .inj_target             (inj_target),
    .inj_mask               (inj_mask),
    .inj_hit                (inj_hit),
    .checks_on              (checks_on),
    .lane_out               (lane_out),
    .frozen                 (frozen),
    .running                (running),
    .fault_count            (fault_count),
    .scrub_pass             (scrub_pass),
    .scrub_pass_clean       (scrub_pass_clean),
    .overrun                (overrun),
    .frame_dropped          (frame_dropped),
    .frame_sent             (frame_sent),
    .dup_compared           (dup_compared),
    .mismatch               (mismatch),
    .pair_mismatch          (pair_mismatch),
    .recompute_mismatch     (recompute_mismatch),
    .ecc_corrected_events   (ecc_corrected_events),
    .ecc_uncorrected_events (ecc_uncorrected_events),
    .gold_corrected         (gold_corrected),
    .gold_uncorrectable     (gold_uncorrectable),
    .gold_error_address     (gold_error_address),
    .energy_out             (energy_out),
    .energy_judged          (energy_judged),
    .energy_alarm           (energy_alarm),
    .lane_alarm             (lane_alarm),
    .alarm_mismatch         (alarm_mismatch),
    .alarm_energy           (alarm_energy),
    .alarm_ecc              (alarm_ecc),
    .alarm_lane             (alarm_lane)
  );

  // Energy takes: once a frame's energy is taken, none of that frame's primaries may still
  // come out of a lane. The take follows the frame's last slot by six slot times, which holds
  // while the lane latency stays under about 40 cycles.
  logic [1:0] energy_closed;
  logic       late_primary;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      energy_closed <= '0;
    end else begin
      if (energy_take) begin
        energy_closed[take_parity] <= 1'b1;
      end
      if (frame_start) begin
        energy_closed[start_frame[0]] <= 1'b0;
      end
    end
  end

  always_comb begin
    late_primary = 1'b0;
    for (int pipe = 0; pipe < 8; pipe++) begin
      late_primary = late_primary | (res_valid[pipe] & (res_role[2*pipe+:2] == 2'd0) & energy_closed[res_frame[3*pipe]]);
    end
  end

  primary_before_take : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) !late_primary);

  // Alarm path: a mismatch flag belongs to the checksum that left its pipe three
  // cycles before, and the alarm and the freeze follow one cycle later, so the
  // alarm rises four cycles after the checksum leaves, inside the six allowed.
  mismatch_from_lane : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) !mismatch | ((($past(chk_valid, 3) >> mismatch_source) & 8'd1) != 8'd0));
  alarm_after_mismatch : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n) !$past(mismatch) | (alarm_mismatch & frozen));

endmodule
