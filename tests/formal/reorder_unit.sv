// ---------------------------------------------------------------------------
// reorder_unit.sv    Reorder buffer with other result words while not valid
// ---------------------------------------------------------------------------

// OTHER 1 gives the buffer the words of result_other while result_valid is
// low, so that a miter against OTHER 0 shows whether they are read then.
// OTHER 2 gives them always.
module reorder_unit #(
  parameter int OTHER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        result_valid,
  input  logic [40:0] result_words,
  input  logic [40:0] result_other,
  input  logic        frame_start,
  input  logic [2:0]  start_frame,
  input  logic        frame_abort,
  input  logic [2:0]  abort_tag,
  input  logic        fft_ready,
  output logic        fft_valid,
  output logic        fft_first,
  output logic [31:0] fft_data,
  output logic        frame_sent,
  output logic        frame_dropped
);

  logic [40:0] words;

  assign words = ((OTHER == 1) & !result_valid) | (OTHER == 2) ? result_other : result_words;

  pfb_reorder_buffer u_reorder (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .reset_active  (!rst_n),
    .result_valid  (result_valid),
    .result_branch (words[40:35]),
    .result_frame  (words[34:32]),
    .result_data   (words[31:0]),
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

endmodule
