// ---------------------------------------------------------------------------
// pfb_ring_crossing.sv    Four-phase register access between ring and core
// ---------------------------------------------------------------------------

module pfb_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reset_active,
  input  logic        commit_rst_n,
  input  logic        ring_request,
  input  logic        ring_request_write,
  input  logic [7:0]  ring_request_address,
  input  logic [31:0] ring_request_data,
  output logic        ring_acknowledge,
  output logic [1:0]  ring_response_status,
  output logic [31:0] ring_response_data,
  output logic        ring_commit,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data,
  input  logic        write_commit
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_SETTLE,
    CORE_ACKNOWLEDGE
  } core_state_t;

  // Request payload, held while the request is high
  logic        request_sync;
  logic [40:0] payload_sync;

  // Response words, held while the acknowledge is high
  core_state_t state;
  logic        acknowledge;
  logic [1:0]  status_held;
  logic [31:0] data_held;
  logic        commit_toggle;

  // Gated clocks and their load conditions
  logic        request_load;
  logic        response_load;
  logic        request_clk;
  logic        response_clk;

  pfb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  pfb_sync #(
    .WIDTH (41)
  ) u_payload_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ring_request_write, ring_request_address, ring_request_data}),
    .sync_out (payload_sync)
  );

  // Core side: one access for each rising request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        CORE_IDLE: begin
          if (request_sync) begin
            access_valid <= 1'b1;
            state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            state <= CORE_SETTLE;
          end
        end
        CORE_SETTLE: begin
          // Response words lead the acknowledge by a cycle
          acknowledge <= request_sync;
          state <= request_sync ? CORE_ACKNOWLEDGE : CORE_IDLE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request words load once an access. The gate leaves reset out, because
  // these registers have no reset and never load in it.
  assign request_load = (state == CORE_IDLE) & request_sync;

  pfb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= payload_sync[40];
    access_address <= payload_sync[39:32];
    access_data <= payload_sync[31:0];
  end

  // Response words
  assign response_load = ((state == CORE_BUSY) & access_done) | reset_active;

  pfb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_held <= '0;
      data_held <= '0;
    end else begin
      status_held <= access_status;
      data_held <= access_read_data;
    end
  end

  // Write commits toggle a flop that only the ring reset clears, so a write
  // stored just before a core reset still reports as done
  always_ff @(posedge clk or negedge commit_rst_n) begin
    if (!commit_rst_n) begin
      commit_toggle <= 1'b0;
    end else if (write_commit) begin
      commit_toggle <= !commit_toggle;
    end
  end

  // Ring side
  pfb_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (acknowledge),
    .sync_out (ring_acknowledge)
  );

  pfb_sync #(
    .WIDTH (34)
  ) u_response_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in ({status_held, data_held}),
    .sync_out ({ring_response_status, ring_response_data})
  );

  pfb_sync #(
    .WIDTH (1)
  ) u_commit_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (commit_toggle),
    .sync_out (ring_commit)
  );

endmodule
