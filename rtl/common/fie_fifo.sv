// Register FIFO with a gated store
module fie_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]    store [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                store_clk;
  logic                state_clk;
  logic                do_push;
  logic                do_pop;

  assign do_push = push && !full;
  assign do_pop = pop && !empty;
  assign empty = (count == 0);
  assign full = (count == DEPTH);
  assign pop_data = store[read_ptr];

  // Gate the store on writes, the pointers on any change
  fie_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (do_push),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  fie_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (do_push || do_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge store_clk) begin
    store[write_ptr] <= push_data;
  end

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (do_push ? 1'b1 : 1'b0) - (do_pop ? 1'b1 : 1'b0);
    end
  end

endmodule
