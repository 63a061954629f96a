// ---------------------------------------------------------------------------
// row_write_env.sv    ROW_CTRL row writes around the scrubber unit
// ---------------------------------------------------------------------------

// Every input is free in every cycle, apart from the rules below. One of
// BOUND_CHECK, REWRITE_CHECK, UNCORRECTABLE_CHECK and RESET_CHECK is defined.
// BOOKKEEPING adds invariants of the unit that help the proofs close. The
// failing tasks leave them out, so that they fail on the check itself.
module row_write_env #(
  parameter BOUND = 32
) (
  input        clk,
  input        rst_n,
  input        access_valid,
  input        access_write,
  input  [7:0] access_address,
  input [31:0] access_data,
  input        scrub_window_free,
  input        bank_free_free
);

  localparam [7:0] ROW_CTRL = 8'h13;

  wire       core_rst_n;
  wire       access_done;
  wire       go_request;
  wire       go_done;
  wire       gold_request;
  wire       gold_corrected;
  wire       bus_go;
  wire [3:0] bus_go_lanes;
  wire       go_read_bad;
  wire       go_fetched;
  wire       go_held;
  wire       buffered_go_good;
  wire       ring_pending;
  wire       window_open;
  wire [5:0] bookkeeping;
  wire       scrub_window;
  wire       bank_free;

  row_write_unit u_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .scrub_window     (scrub_window),
    .bank_free        (bank_free),
    .core_rst_n       (core_rst_n),
    .access_done      (access_done),
    .go_request       (go_request),
    .go_done          (go_done),
    .gold_request     (gold_request),
    .gold_corrected   (gold_corrected),
    .bus_go           (bus_go),
    .bus_go_lanes     (bus_go_lanes),
    .go_read_bad      (go_read_bad),
    .go_fetched       (go_fetched),
    .go_held          (go_held),
    .buffered_go_good (buffered_go_good),
    .ring_pending     (ring_pending),
    .window_open      (window_open),
    .bookkeeping      (bookkeeping)
  );

  wire row_ctrl_write = access_valid && access_write && access_address == ROW_CTRL;
  wire go_write = row_ctrl_write && access_data[0];

  // Start in reset
  initial assume (!rst_n);

  // Ring accesses one at a time and none in reset, as the crossing sends them
  reg access_open;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      access_open <= 1'b0;
    else if (access_valid)
      access_open <= 1'b1;
    else if (access_done)
      access_open <= 1'b0;

  always @*
    if (access_valid)
      assume (core_rst_n && !access_open);

`ifdef BOUND_CHECK
  // Filter disabled since the core reset: the branch map raises bank_free at
  // the ninth edge after the reset and opens no scrub window
  reg [3:0] idle_edges;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      idle_edges <= 4'd0;
    else if (idle_edges != 4'd9)
      idle_edges <= idle_edges + 4'd1;

  assign bank_free = idle_edges == 4'd9;
  assign scrub_window = 1'b0;

`ifdef BOOKKEEPING
  always @*
    assert (idle_edges <= 4'd9 && !window_open);
`endif
`else
  // The branch map's registers are low in reset. Scrub windows are one cycle
  // long and a sequencer frame apart. After each, slot time 14 ends and the
  // sequencer idles eight cycles before bank_free can rise again.
  reg [4:0] since_window;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      since_window <= 5'd31;
    else if (scrub_window)
      since_window <= 5'd0;
    else if (since_window != 5'd31)
      since_window <= since_window + 5'd1;

  assign bank_free = bank_free_free;
  assign scrub_window = scrub_window_free;

  always @* begin
    if (!core_rst_n)
      assume (!bank_free && !scrub_window);
    if (scrub_window)
      assume (since_window >= 5'd16);
    if (bank_free)
      assume (!scrub_window && since_window >= 5'd10);
  end
`endif

`ifdef BOOKKEEPING
  always @* begin
    assert (&bookkeeping);
    assert (!ring_pending || access_open);
  end
`endif

`ifdef BOUND_CHECK
  // Edges since the last ROW_CTRL write, less one for each ring access to the
  // golden store and each corrected golden word since then. The count stops
  // at -16 and at 63, which can only leave it above the true figure.
  reg  signed [7:0] spent;
  wire signed [7:0] step = 8'sd1 - $signed({7'd0, gold_request}) - $signed({7'd0, gold_corrected});

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      spent <= 8'sd0;
    else if (row_ctrl_write)
      spent <= 8'sd0;
    else if (spent + step < -8'sd16)
      spent <= -8'sd16;
    else if (spent < 8'sd63)
      spent <= spent + step;

  always @*
    assert (!go_request || spent < $signed(BOUND));
`endif

`ifdef REWRITE_CHECK
  // A row write starts with a write that sets GO while none waits, or at the
  // edge that completes the one that waits. Each is served once, by one
  // go_done, and stays in the scrubber until then.
  reg waiting;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      waiting <= 1'b0;
    else
      waiting <= go_write || (waiting && !go_done);

  always @* begin
    assert (!go_done || waiting);
    assert (go_request == waiting);
    assert (!(waiting && go_fetched && !go_held));
  end
`endif

`ifdef UNCORRECTABLE_CHECK
  // An uncorrectable golden word of the row write keeps it from every lane
  reg row_bad;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      row_bad <= 1'b0;
    else if (go_read_bad)
      row_bad <= 1'b1;
    else if (go_done)
      row_bad <= 1'b0;

  always @*
    if (row_bad) begin
      assert (bus_go_lanes == 4'd0);
      assert (!buffered_go_good);
    end
`endif

`ifdef RESET_CHECK
  // After a core reset nothing of a row write is left until GO is set again
  reg since_reset;

  always @(posedge clk or negedge core_rst_n)
    if (!core_rst_n)
      since_reset <= 1'b1;
    else if (go_write)
      since_reset <= 1'b0;

  always @*
    if (since_reset)
      assert (!go_request && !go_fetched && !go_held && !bus_go);
`endif

endmodule
