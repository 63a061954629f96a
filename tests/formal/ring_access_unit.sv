// ---------------------------------------------------------------------------
// ring_access_unit.sv    Ring controller, crossing and reset synchronizers
// ---------------------------------------------------------------------------

// Connections as in pfb_top, with the register file left outside. MUTANT 1
// puts the changed synchronizer in place of u_commit_reset, MUTANT 2 in place
// of u_ring_reset.
module ring_access_unit #(
  parameter int MUTANT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data,
  input  logic        write_commit
);

  logic        core_rst_n;
  logic        core_reset_active;
  logic        ring_domain_rst_n;
  logic        core_up;
  logic        commit_rst_n;
  logic        ring_request;
  logic        ring_request_write;
  logic [7:0]  ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic [1:0]  ring_response_status;
  logic [31:0] ring_response_data;
  logic        ring_commit;

  // Reset synchronizers
  pfb_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (core_rst_n),
    .reset_active (core_reset_active)
  );

  if (MUTANT == 2) begin : g_ring_mutant
    pfb_reset_sync_commit_first_high u_ring_reset (
      .clk          (ring_clk),
      .rst_n_in     (ring_rst_n),
      .scan_mode    (scan_mode),
      .rst_n_out    (ring_domain_rst_n),
      .reset_active ()
    );
  end else begin : g_ring_design
    pfb_reset_sync u_ring_reset (
      .clk          (ring_clk),
      .rst_n_in     (ring_rst_n),
      .scan_mode    (scan_mode),
      .rst_n_out    (ring_domain_rst_n),
      .reset_active ()
    );
  end

  if (MUTANT == 1) begin : g_commit_mutant
    pfb_reset_sync_commit_first_high u_commit_reset (
      .clk          (clk),
      .rst_n_in     (ring_rst_n),
      .scan_mode    (scan_mode),
      .rst_n_out    (commit_rst_n),
      .reset_active ()
    );
  end else begin : g_commit_design
    pfb_reset_sync u_commit_reset (
      .clk          (clk),
      .rst_n_in     (ring_rst_n),
      .scan_mode    (scan_mode),
      .rst_n_out    (commit_rst_n),
      .reset_active ()
    );
  end

  pfb_sync #(
    .WIDTH (1)
  ) u_core_down (
    .clk      (ring_clk),
    .rst_n    (ring_domain_rst_n),
    .async_in (rst_n),
    .sync_out (core_up)
  );

  // Ring controller and crossing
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

endmodule

// Design and mutant side by side. Both see one register file, the design's,
// which is sound while the mutant presents the same accesses to it.
module ring_access_pair #(
  parameter int MUTANT = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data,
  input  logic        write_commit,
  output logic        access_valid,
  output logic        outputs_equal
);

  logic        scan_en;
  logic        scan_mode;
  logic        design_out_valid;
  logic [7:0]  design_out_data;
  logic        design_write;
  logic [7:0]  design_address;
  logic [31:0] design_data;
  logic        mutant_out_valid;
  logic [7:0]  mutant_out_data;
  logic        mutant_valid;
  logic        mutant_write;
  logic [7:0]  mutant_address;
  logic [31:0] mutant_data;

  // Functional mode
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;

  ring_access_unit #(
    .MUTANT (0)
  ) u_design (
    .ring_out_valid (design_out_valid),
    .ring_out_data  (design_out_data),
    .access_valid   (access_valid),
    .access_write   (design_write),
    .access_address (design_address),
    .access_data    (design_data),
    .*
  );

  ring_access_unit #(
    .MUTANT (MUTANT)
  ) u_mutant (
    .ring_out_valid (mutant_out_valid),
    .ring_out_data  (mutant_out_data),
    .access_valid   (mutant_valid),
    .access_write   (mutant_write),
    .access_address (mutant_address),
    .access_data    (mutant_data),
    .*
  );

  assign outputs_equal = (design_out_valid == mutant_out_valid) & (design_out_data == mutant_out_data)
                       & (access_valid == mutant_valid) & (design_write == mutant_write)
                       & (design_address == mutant_address) & (design_data == mutant_data);

endmodule
