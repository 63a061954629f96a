// ---------------------------------------------------------------------------
// pfb_golden_store.sv    Golden coefficient store with ring and scrub ports
// ---------------------------------------------------------------------------

module pfb_golden_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reset_active,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic [15:0] ring_data,
  input  logic [21:0] ring_flip,
  output logic        ring_done,
  output logic [15:0] ring_read_data,
  output logic        ring_writing,
  output logic        ring_stored,
  input  logic        scrub_request,
  input  logic        scrub_write,
  input  logic [8:0]  scrub_address,
  input  logic        scrub_tag,
  input  logic [21:0] scrub_code,
  output logic        scrub_grant,
  output logic        scrub_response,
  output logic [8:0]  scrub_response_address,
  output logic        scrub_response_tag,
  output logic [21:0] scrub_response_code
);

  logic [21:0] ring_code;
  logic        select_ring;
  logic        access;
  logic        access_write;
  logic [8:0]  access_address;
  logic [21:0] access_code;

  // Group clocks
  logic        pipeline_clk;
  logic        pipeline_enable;
  logic        write_data_clk;
  logic        write_data_enable;
  logic        read_data_clk;
  logic        read_data_enable;

  // Macro inputs, registered without reset
  logic        memory_enable;
  logic        write_enable;
  logic        ring_write_enable;
  logic        scrub_write_enable;
  logic        read_enable;
  logic [8:0]  address_held;
  logic [21:0] data_held;
  logic [31:0] read_word;
  logic [21:0] captured;

  // Access tracking
  logic [2:0]       stage_valid;
  logic [2:0]       stage_ring;
  logic [2:0]       stage_read;
  logic [2:0]       stage_tag;
  logic [2:0][8:0]  stage_address;
  logic [15:0]      decoded;
  logic             decode_corrected;
  logic             decode_uncorrectable;

  pfb_secded_enc #(
    .DATA (16)
  ) u_encode (
    .data (ring_data),
    .code (ring_code)
  );

  // The ring goes first and the scrubber waits
  assign select_ring = ring_request;
  assign ring_writing = ring_request & ring_write;
  assign scrub_grant = scrub_request & !ring_request;
  assign access = ring_request | scrub_request;
  assign access_write = select_ring ? ring_write : scrub_write;
  assign access_address = select_ring ? ring_address : scrub_address;
  assign access_code = select_ring ? ring_code ^ ring_flip : scrub_code;

  // Access pipeline runs from an access until its last stage is empty
  assign pipeline_enable = access | (stage_valid != 3'd0) | reset_active;
  assign write_data_enable = access & access_write;
  assign read_data_enable = (stage_valid[2] & stage_ring[2] & stage_read[2]) | reset_active;

  pfb_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  pfb_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_enable),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  pfb_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  // Enables stay on the free clock so they fall at the first edge after reset.
  // No access is taken at an edge in reset, because after the edge at which
  // the core reset asserts the flip pattern and the scrubber's row buffer can
  // hold a mix of old and cleared bits, and a reset starts no SRAM access.
  always_ff @(posedge clk) begin
    ring_write_enable <= ring_writing & !reset_active;
    scrub_write_enable <= scrub_grant & scrub_write & !reset_active;
    read_enable <= access & !access_write & !reset_active;
  end

  // The ring's write enable also gives the write's commit, so that the store
  // and the status flag take one sample of a request that a core reset cuts
  assign write_enable = ring_write_enable | scrub_write_enable;
  assign memory_enable = write_enable | read_enable;
  assign ring_stored = ring_write_enable;

  // Address and data stay still while idle
  always_ff @(posedge pipeline_clk) begin
    address_held <= access_address;
  end

  always_ff @(posedge write_data_clk) begin
    data_held <= access_code;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address_held),
    .A_DIN       ({10'd0, data_held}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        (32'h003F_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Output capture beside the macro
  always_ff @(posedge pipeline_clk) begin
    captured <= read_word[21:0];
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_ring <= '0;
      stage_read <= '0;
      stage_tag <= '0;
      stage_address <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], access};
      stage_ring <= {stage_ring[1:0], select_ring};
      stage_read <= {stage_read[1:0], !access_write};
      stage_tag <= {stage_tag[1:0], scrub_tag};
      stage_address <= {stage_address[1:0], access_address};
    end
  end

  // Scrub reads return with the captured code word
  assign scrub_response = stage_valid[2] & !stage_ring[2] & stage_read[2];
  assign scrub_response_address = stage_address[2];
  assign scrub_response_tag = stage_tag[2];
  assign scrub_response_code = captured;

  // Ring reads are decoded here
  pfb_secded_dec #(
    .DATA (16)
  ) u_decode (
    .code          (captured),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_done <= 1'b0;
    end else begin
      ring_done <= stage_valid[2] & stage_ring[2];
    end
  end

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_data <= '0;
    end else begin
      ring_read_data <= decoded;
    end
  end

endmodule
