// ---------------------------------------------------------------------------
// pfb_checksum_energy.sv    Result checksums and frame energy of primaries
// ---------------------------------------------------------------------------

module pfb_checksum_energy (
  input  logic             clk,
  input  logic             check_clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       result_valid,
  input  logic [1:0][31:0] result,
  input  logic [1:0]       primary,
  input  logic [1:0]       parity,
  input  logic [1:0]       sent,
  input  logic             take,
  input  logic             take_parity,
  input  logic             inject,
  input  logic [31:0]      inject_mask,
  output logic [1:0]       chk_valid,
  output logic [31:0]      chk_data,
  output logic             nrg_valid,
  output logic [35:0]      nrg_data,
  output logic             active
);

  logic        [15:0] crc_0;
  logic        [15:0] crc_1;
  logic        [31:0] word;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               primary_result;
  logic               square_clk;
  logic        [30:0] square_i;
  logic        [30:0] square_q;
  logic               square_valid;
  logic               square_parity;
  logic        [31:0] energy;
  logic        [35:0] addend_even;
  logic        [35:0] addend_odd;
  logic        [35:0] start_even;
  logic        [35:0] start_odd;
  logic        [35:0] energy_even;
  logic        [35:0] energy_odd;
  logic        [35:0] report;
  logic               report_clk;

  // Checksums, a cycle after each result leaves
  pfb_crc16 u_crc_0 (
    .word (result[0]),
    .crc  (crc_0)
  );

  pfb_crc16 u_crc_1 (
    .word (result[1]),
    .crc  (crc_1)
  );

  always_ff @(posedge check_clk) begin
    chk_data <= {crc_1, crc_0};
  end

  // Squares, one shared squarer because the pipes finish on different cycles
  assign word = result_valid[1] ? result[1] : result[0];
  assign value_i = word[31:16];
  assign value_q = word[15:0];

  assign product_i = value_i * value_i;
  assign product_q = value_q * value_q;

  // Squares of primaries. They reach 2^30 at most, so bit 31 is dropped
  assign primary_result = |(result_valid & primary);

  pfb_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (primary_result),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_i <= product_i[30:0];
    square_q <= product_q[30:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_parity <= 1'b0;
    end else begin
      square_valid <= primary_result;
      square_parity <= result_valid[1] ? parity[1] : parity[0];
    end
  end

  // Accumulate by frame parity, cleared as it is reported
  assign energy = {1'b0, square_i} + {1'b0, square_q};
  assign addend_even = (square_valid & !square_parity) ? {4'd0, energy} : '0;
  assign addend_odd = (square_valid & square_parity) ? {4'd0, energy} : '0;
  assign start_even = (take & !take_parity) ? '0 : energy_even;
  assign start_odd = (take & take_parity) ? '0 : energy_odd;

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_even <= '0;
      energy_odd <= '0;
    end else begin
      energy_even <= start_even + addend_even;
      energy_odd <= start_odd + addend_odd;
    end
  end

  // Report
  assign report = take_parity ? energy_odd : energy_even;

  pfb_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    nrg_data[35:32] <= report[35:32];
    nrg_data[31:0] <= inject ? report[31:0] ^ inject_mask : report[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_valid <= '0;
      nrg_valid <= 1'b0;
    end else begin
      chk_valid <= sent;
      nrg_valid <= take;
    end
  end

  assign active = (sent != '0) | square_valid | take;

endmodule
