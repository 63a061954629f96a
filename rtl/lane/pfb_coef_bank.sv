// ---------------------------------------------------------------------------
// pfb_coef_bank.sv    Coefficient bank with row write and decode
// ---------------------------------------------------------------------------

module pfb_coef_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [1:0]      read,
  input  logic [1:0][7:0] read_row,
  input  logic            write,
  input  logic [7:0]      write_row,
  input  logic [38:0]     write_data,
  output logic [31:0]     coefficients,
  output logic            corrected,
  output logic            uncorrectable
);

  logic        any_read;
  logic        write_clk;
  logic [7:0]  row;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  row_held;
  logic [38:0] write_data_held;
  logic [63:0] read_word;
  logic [38:0] captured;
  logic [31:0] decoded;
  logic        decode_corrected;
  logic        decode_uncorrectable;
  logic        read_issued;
  logic        read_done;
  logic        read_captured;

  // Access select
  assign any_read = read[0] | read[1];

  always_comb begin
    if (write) begin
      row = write_row;
    end else if (read[1]) begin
      row = read_row[1];
    end else begin
      row = read_row[0];
    end
  end

  // Macro inputs, registered without reset. The row is clocked in every
  // cycle, because the bank is accessed in 31 of every 32 cycles at full rate.
  always_ff @(posedge clk) begin
    memory_enable <= write | any_read;
    write_enable <= write;
    read_enable <= any_read;
    row_held <= row;
  end

  // Row code, held between scrub writes
  pfb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_held <= write_data;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (row_held),
    .A_DIN       ({25'd0, write_data_held}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({25'd0, {39{1'b1}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Output capture beside the macro
  always_ff @(posedge clk) begin
    captured <= read_word[38:0];
  end

  // Decode stage, shared by both pipes on alternate cycles
  pfb_secded_dec #(
    .DATA (32)
  ) u_decode (
    .code          (captured),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  always_ff @(posedge clk) begin
    coefficients <= decoded;
  end

  // Read tracking for error reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_issued <= any_read & !write;
      read_done <= read_issued;
      read_captured <= read_done;
    end
  end

  assign corrected = read_captured & decode_corrected;
  assign uncorrectable = read_captured & decode_uncorrectable;

  // Scrub writes use only cycles the schedule leaves free
  write_apart : assert property (@(posedge clk) disable iff (!rst_n) !(write && any_read));
  reads_apart : assert property (@(posedge clk) disable iff (!rst_n) !(read[0] && read[1]));

endmodule
