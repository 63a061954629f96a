// ---------------------------------------------------------------------------
// pfb_reorder_buffer.sv    Four-frame output buffer and FFT link
// ---------------------------------------------------------------------------

module pfb_reorder_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reset_active,
  input  logic        result_valid,
  input  logic [5:0]  result_branch,
  input  logic [2:0]  result_frame,
  input  logic [31:0] result_data,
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

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILL,
    BUFFER_FULL
  } buffer_state_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } word_t;

  // Input registers at the east end
  logic        input_valid;
  logic [5:0]  input_branch;
  logic [2:0]  input_frame;
  logic [31:0] input_data;
  logic        input_start;
  logic [2:0]  input_start_frame;
  logic        input_abort;
  logic [2:0]  input_abort_tag;

  // Buffers
  buffer_state_t [3:0] state;
  logic [3:0][2:0]     tag;
  logic [3:0][6:0]     written;
  logic [1:0]          allocate;
  logic [1:0]          send;
  logic [2:0]          used;
  logic [1:0]          newest;
  logic [3:0]          match;
  logic                hit;
  logic [1:0]          hit_buffer;

  // Macro ports, registered without reset
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_word;
  logic [31:0] write_port_word;
  logic [31:0] captured;

  // Read side
  logic        reading;
  logic [6:0]  read_next;
  logic        issue;
  logic [2:0]  in_flight;
  logic [2:0]  read_stage;
  logic [2:0]  first_stage;
  logic [2:0]  last_stage;
  word_t [3:0] queue;
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic [1:0]  queue_tail;
  logic        queue_push;
  logic        queue_pop;
  logic        port_last;
  logic        port_take;

  // Gated clocks and their load conditions
  logic        input_load;
  logic        buffer_load;
  logic        write_port_load;
  logic        read_port_load;
  logic        read_load;
  logic        output_load;
  logic        link_load;
  logic        input_clk;
  logic        buffer_clk;
  logic        write_port_clk;
  logic        read_port_clk;
  logic        read_clk;
  logic        output_clk;
  logic        link_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_abort <= 1'b0;
    end else begin
      input_valid <= result_valid;
      input_start <= frame_start;
      input_abort <= frame_abort;
    end
  end

  // Input words on their strobes
  assign input_load = result_valid | frame_start | frame_abort | reset_active;

  pfb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_branch <= result_branch;
    input_frame <= result_frame;
    input_data <= result_data;
    input_start_frame <= start_frame;
    input_abort_tag <= abort_tag;
  end

  // A result goes to the filling buffer of its frame, or nowhere
  always_comb begin
    hit = 1'b0;
    hit_buffer = '0;
    for (int index = 0; index < 4; index++) begin
      match[index] = (state[index] == BUFFER_FILL) & (tag[index] == input_frame);
      if (match[index]) begin
        hit = input_valid;
        hit_buffer = 2'(index);
      end
    end
  end

  assign newest = allocate - 2'd1;

  // Buffer states and their status pulses
  assign buffer_load = input_valid | input_start | input_abort
                     | (fft_valid & port_last) | frame_sent | frame_dropped
                     | reset_active;

  pfb_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  // Reservation before the first result, release after word 63 has left
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {4{BUFFER_FREE}};
      tag <= '0;
      written <= '0;
      allocate <= '0;
      send <= '0;
      used <= '0;
      frame_dropped <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_dropped <= 1'b0;
      frame_sent <= port_take & port_last;

      if (hit) begin
        written[hit_buffer] <= written[hit_buffer] + 7'd1;
        if (written[hit_buffer] == 7'd63) begin
          state[hit_buffer] <= BUFFER_FULL;
        end
      end

      if (input_start) begin
        if (used != 3'd4) begin
          state[allocate] <= BUFFER_FILL;
          tag[allocate] <= input_start_frame;
          written[allocate] <= '0;
          allocate <= allocate + 2'd1;
        end else begin
          frame_dropped <= 1'b1;
        end
      end else if (input_abort & (used != 3'd0) & (state[newest] == BUFFER_FILL) & (tag[newest] == input_abort_tag)) begin
        state[newest] <= BUFFER_FREE;
        allocate <= newest;
      end

      if (port_take & port_last) begin
        state[send] <= BUFFER_FREE;
        send <= send + 2'd1;
      end

      used <= used
            + {2'd0, input_start & (used != 3'd4)}
            - {2'd0, !input_start & input_abort & (used != 3'd0) & (state[newest] == BUFFER_FILL) & (tag[newest] == input_abort_tag)}
            - {2'd0, port_take & port_last};
    end
  end

  // Macro enables stay on the free clock, so they fall at the first edge after
  // a reset. Address and data hold between accesses.
  assign write_port_load = hit | reset_active;
  assign read_port_load = issue | reset_active;

  pfb_clock_gate u_write_port_gate (
    .clk         (clk),
    .enable      (write_port_load),
    .test_enable (test_enable),
    .gated_clk   (write_port_clk)
  );

  pfb_clock_gate u_read_port_gate (
    .clk         (clk),
    .enable      (read_port_load),
    .test_enable (test_enable),
    .gated_clk   (read_port_clk)
  );

  // Write port
  always_ff @(posedge clk) begin
    write_enable <= hit;
  end

  always_ff @(posedge write_port_clk) begin
    write_address <= {hit_buffer, input_branch};
    write_data <= input_data;
  end

  // Read port, frames in order
  assign issue = reading & !read_next[6] & ({1'b0, queue_count} + {1'b0, in_flight} < 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_next <= '0;
    end else if (!reading) begin
      if (state[send] == BUFFER_FULL) begin
        reading <= 1'b1;
        read_next <= '0;
      end
    end else if (issue) begin
      read_next <= read_next + 7'd1;
    end else if (port_take & port_last) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_enable <= issue;
  end

  always_ff @(posedge read_port_clk) begin
    read_address <= {send, read_next[5:0]};
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (write_port_word),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read stages, while reading and until the last read has left the macro
  assign read_load = reading | (read_stage != 3'd0) | reset_active;

  pfb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Output capture beside the macro
  always_ff @(posedge read_clk) begin
    captured <= read_word;
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], issue};
      first_stage <= {first_stage[1:0], issue & (read_next == 7'd0)};
      last_stage <= {last_stage[1:0], issue & (read_next == 7'd63)};
    end
  end

  assign in_flight = 3'($countones(read_stage));

  // Skid queue covers the read latency, so no word is lost or repeated
  assign queue_push = read_stage[2];
  assign port_take = fft_valid & fft_ready;
  assign queue_pop = (queue_count != 3'd0) & (!fft_valid | fft_ready);

  // Queue control and the link's valid
  assign output_load = read_stage[2] | (queue_count != 3'd0) | fft_valid | reset_active;

  pfb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // Each queue entry loads only when a word is pushed into it
  assign queue_tail = queue_head + queue_count[1:0];

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic  entry_load;
    logic  entry_clk;
    word_t entry_word;

    assign entry_load = (queue_push & (queue_tail == 2'(entry))) | reset_active;

    pfb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= '{first: first_stage[2], last: last_stage[2], data: captured};
      end
    end

    assign queue[entry] = entry_word;
  end

  // FFT link registers. The word changes only when the queue gives a new one.
  assign link_load = queue_pop | reset_active;

  pfb_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (test_enable),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
    end else if (queue_pop) begin
      fft_valid <= 1'b1;
    end else if (fft_ready) begin
      fft_valid <= 1'b0;
    end
  end

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_first <= 1'b0;
      fft_data <= '0;
      port_last <= 1'b0;
    end else begin
      fft_first <= queue[queue_head].first;
      fft_data <= queue[queue_head].data;
      port_last <= queue[queue_head].last;
    end
  end

  // Reservations and aborts come from one source, never together
  start_or_abort : assert property (@(posedge clk) disable iff (!rst_n) !(input_start && input_abort));

endmodule
