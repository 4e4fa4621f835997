// Link receiver with edge registers
module fie_link_rx #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  input  logic             hold,
  output logic             ready_reg,

  output logic             edge_push,
  output logic             edge_last,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int SKID_DEPTH = 4;

  logic             edge_valid_q;
  logic [WIDTH-1:0] edge_data_q;
  logic             ready_q;
  logic             ready_seen_q;
  logic             ready_next;
  logic             edge_clk;
  logic             control_clk;
  logic             skid_empty;
  logic             skid_full;
  logic [2:0]       skid_count;
  logic [3:0]       committed;

  // Clock the edge registers only while the link can deliver a beat
  fie_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_valid_q <= link_valid;
    edge_data_q <= link_data;
  end

  // Push the beat taken at the last edge. The top bit of a beat is the link's last flag.
  assign edge_push = edge_valid_q && ready_seen_q;
  assign edge_last = edge_data_q[WIDTH-1];

  fie_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (edge_push),
    .push_data (edge_data_q),
    .pop       (pop),
    .pop_data  (head_data),
    .empty     (skid_empty),
    .full      (skid_full),
    .count     (skid_count)
  );

  assign head_valid = !skid_empty;

  // Raise ready only if the skid buffer keeps room for every beat in flight
  assign committed = {1'b0, skid_count} + {3'b000, edge_push} + {3'b000, ready_q};
  assign ready_next = (committed <= 4'd3) && !hold;

  fie_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((ready_next != ready_q) || (ready_seen_q != ready_q) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      ready_seen_q <= ready_q;
    end
  end

  assign ready_reg = ready_q;

  // Check that the skid buffer never overflows, from two edges after the reset on
  skid_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> !(edge_push && skid_full));

endmodule
