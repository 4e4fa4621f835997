// Four-phase pull with a checked capture
module fie_cdc_pull (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic ack_sync,
  output logic request,
  output logic started,
  output logic capture,
  output logic accept
);

  // Keep the capture only if the acknowledge stays high for three more cycles
  localparam logic [1:0] CHECK_LAST = 2'd2;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    CHECK   = 2'd2,
    RELEASE = 2'd3
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [1:0] count_q;
  logic       request_q;
  logic       state_clk;

  always_comb begin
    state_next = state_q;
    started = 1'b0;
    capture = 1'b0;
    accept = 1'b0;
    case (state_q)
      IDLE: begin
        if (start && !ack_sync) begin
          state_next = REQUEST;
          started = 1'b1;
        end
      end
      REQUEST: begin
        if (ack_sync) begin
          state_next = CHECK;
          capture = 1'b1;
        end
      end
      CHECK: begin
        if (!ack_sync) begin
          state_next = REQUEST;
        end else if (count_q == CHECK_LAST) begin
          state_next = RELEASE;
          accept = 1'b1;
        end
      end
      default: begin
        if (!ack_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  fie_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((state_next != state_q) || (state_q == CHECK) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= 2'd0;
      request_q <= 1'b0;
    end else begin
      state_q <= state_next;
      count_q <= (state_q == CHECK) ? count_q + 2'd1 : 2'd0;
      request_q <= (state_next == REQUEST) || (state_next == CHECK);
    end
  end

  assign request = request_q;

endmodule
