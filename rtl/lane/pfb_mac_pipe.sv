// ---------------------------------------------------------------------------
// pfb_mac_pipe.sv    Complex-by-real tap pipeline of one MAC pipe
// ---------------------------------------------------------------------------

module pfb_mac_pipe (
  input  logic        clk,
  input  logic        pipe_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        tap_valid,
  input  logic [2:0]  tap,
  input  logic [23:0] sample,
  input  logic [31:0] coefficients,
  input  logic        inject,
  input  logic [31:0] inject_mask,
  output logic [31:0] result,
  output logic        result_valid,
  output logic        finishing,
  output logic        active
);

  // Half an output LSB, preloaded with the first tap
  localparam logic signed [30:0] ROUNDING = 31'sd8192;

  logic        [15:0] coefficient_high;
  logic signed [15:0] coefficient;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [30:0] base_i;
  logic signed [30:0] base_q;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic signed [30:0] accumulator_i;
  logic signed [30:0] accumulator_q;
  logic        [31:0] rounded;
  logic               result_clk;

  function automatic logic [15:0] saturate(input logic signed [30:0] value);
    if (value[30] == value[29]) begin
      return value[29:14];
    end else if (value[30]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  // Even taps take the low half of the row as it arrives, odd taps the high half a cycle later
  always_ff @(posedge pipe_clk) begin
    coefficient_high <= coefficients[31:16];
  end

  assign coefficient = tap[0] ? coefficient_high : coefficients[15:0];
  assign sample_i = sample[23:12];
  assign sample_q = sample[11:0];

  // Multiply
  always_ff @(posedge pipe_clk) begin
    product_i <= sample_i * coefficient;
    product_q <= sample_q * coefficient;
    product_first <= tap == 3'd0;
    product_last <= tap == 3'd7;
  end

  // Accumulate
  assign base_i = product_first ? ROUNDING : accumulator_i;
  assign base_q = product_first ? ROUNDING : accumulator_q;
  assign sum_i = base_i + 31'(product_i);
  assign sum_q = base_q + 31'(product_q);

  always_ff @(posedge pipe_clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
  end

  // Shift, saturate and optional fault injection with the last tap
  assign finishing = product_valid & product_last;
  assign rounded = {saturate(sum_i), saturate(sum_q)};

  pfb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= inject ? rounded ^ inject_mask : rounded;
  end

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      result_valid <= finishing;
    end
  end

  assign active = product_valid | result_valid;

endmodule
