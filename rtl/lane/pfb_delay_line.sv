// ---------------------------------------------------------------------------
// pfb_delay_line.sv    Sample delay line of one pipe with decode
// ---------------------------------------------------------------------------

module pfb_delay_line (
  input  logic        clk,
  input  logic        read_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [29:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [23:0] sample,
  output logic        corrected,
  output logic        uncorrectable
);

  logic        write_clk;
  logic        write_enable;
  logic [8:0]  write_address_held;
  logic [29:0] write_data_held;
  logic        read_enable;
  logic [8:0]  read_address_held;
  logic [31:0] write_port_word;
  logic [31:0] read_word;
  logic [29:0] captured;
  logic [23:0] decoded;
  logic        decode_corrected;
  logic        decode_uncorrectable;
  logic        read_issued;
  logic        read_done;
  logic        read_captured;

  // Macro inputs, registered without reset. The read address is clocked in
  // every cycle, because a pipe reads in 15 of every 16 cycles at full rate.
  always_ff @(posedge clk) begin
    write_enable <= write;
    read_enable <= read;
    read_address_held <= read_address;
  end

  // Write word, held between writes
  pfb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_held <= write_address;
    write_data_held <= write_data;
  end

  // Port A writes, port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_held),
    .A_DIN       ({2'b00, write_data_held}),
    .A_DLY       (1'b1),
    .A_DOUT      (write_port_word),
    .A_BM        (32'h3FFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address_held),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Output capture beside the macro
  always_ff @(posedge read_clk) begin
    captured <= read_word[29:0];
  end

  // Decode stage
  pfb_secded_dec #(
    .DATA (24)
  ) u_decode (
    .code          (captured),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  always_ff @(posedge read_clk) begin
    sample <= decoded;
  end

  // Read tracking for error reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_issued <= read;
      read_done <= read_issued;
      read_captured <= read_done;
    end
  end

  assign corrected = read_captured & decode_corrected;
  assign uncorrectable = read_captured & decode_uncorrectable;

endmodule
