// ---------------------------------------------------------------------------
// line_reset_unit.sv    Delay line behind the core and lane reset flops
// ---------------------------------------------------------------------------

// The reset path of a lane's delay line in pfb_top: the core's reset
// synchronizer, the lane's retiming flop and the delay line. MUTANT 1 puts
// the delay line without the read tracker's reset in place of u_line.
module line_reset_unit #(
  parameter int MUTANT = 0
) (
  input  logic        clk,
  input  logic        read_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [29:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic        core_rst_n,
  output logic [23:0] sample,
  output logic        corrected,
  output logic        uncorrectable
);

  logic lane_rst_n;

  pfb_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .scan_mode    (scan_mode),
    .rst_n_out    (core_rst_n),
    .reset_active ()
  );

  pfb_reset_retime u_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n)
  );

  if (MUTANT == 1) begin : g_line
    pfb_delay_line_read_done_unreset u_line (
      .rst_n (lane_rst_n),
      .*
    );
  end else begin : g_line
    pfb_delay_line u_line (
      .rst_n (lane_rst_n),
      .*
    );
  end

endmodule
