// Grid link receiver and brick writer
module fie_grid_rx
  import fie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        grid_valid,
  input  logic [63:0] grid_data,
  input  logic        grid_last,
  output logic        grid_ready_reg,

  input  logic [1:0]  buffer_busy,

  output logic        write_valid,
  output logic [15:0] write_target,
  output logic        write_buffer,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic        write_plane_done,
  output logic [3:0]  write_plane,
  output logic        write_brick_start,
  output logic        write_generation,

  output logic [7:0]  short_count,
  output logic [7:0]  long_count
);

  localparam logic [10:0] FINAL_BEAT = 11'(BRICK_BEATS - 1);

  typedef enum logic [1:0] {
    FILL = 2'd0,
    ZERO = 2'd1,
    DROP = 2'd2
  } mode_t;

  logic        head_valid;
  logic [64:0] head_data;
  logic        head_last;
  logic        pop;

  mode_t       mode_q;
  logic [10:0] beat_q;
  logic [1:0]  brick_q;
  logic [3:0]  plane_q;
  logic [10:0] plane_end_q;

  logic        start_blocked;
  logic        issue_fill;
  logic        issue_zero;
  logic        drop;
  logic        write;
  logic        at_final;
  logic        plane_end;
  logic        brick_end;
  logic        short_brick;
  logic        long_brick;
  logic [3:0]  plane_next;

  logic        write_valid_q;
  logic [15:0] write_target_q;
  logic        write_buffer_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        write_plane_done_q;
  logic [3:0]  write_plane_q;
  logic        write_brick_start_q;
  logic        write_generation_q;

  logic        control_clk;
  logic        issue_clk;

  // Last beat of each z-plane, counted from the start of the brick
  function automatic logic [10:0] plane_last_beat(input logic [3:0] plane);
    plane_last_beat = 11'((PLANE_POINTS * (int'(plane) + 1) - 1) / 2);
  endfunction

  // Edge registers and skid buffer
  fie_link_rx #(
    .WIDTH (65)
  ) u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_valid (grid_valid),
    .link_data  ({grid_last, grid_data}),
    .hold       (1'b0),
    .ready_reg  (grid_ready_reg),
    .edge_push  (),
    .edge_last  (),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  assign head_last = head_data[64];

  // Decide the beat of this cycle
  assign start_blocked = (beat_q == 11'd0) && buffer_busy[brick_q[0]];
  assign issue_fill = (mode_q == FILL) && head_valid && !start_blocked;
  assign issue_zero = (mode_q == ZERO);
  assign drop = (mode_q == DROP) && head_valid;
  assign pop = issue_fill || drop;
  assign write = issue_fill || issue_zero;

  assign at_final = (beat_q == FINAL_BEAT);
  assign plane_end = write && (beat_q == plane_end_q);
  assign brick_end = (issue_fill && head_last && at_final) || (issue_zero && at_final) || (drop && head_last);
  assign short_brick = issue_fill && head_last && !at_final;
  assign long_brick = issue_fill && !head_last && at_final;
  assign plane_next = plane_q + 4'd1;

  // Writer state
  fie_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write || drop || write_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      mode_q <= FILL;
      beat_q <= 11'd0;
      brick_q <= 2'd0;
      plane_q <= 4'd0;
      plane_end_q <= plane_last_beat(4'd0);
      write_valid_q <= 1'b0;
      write_target_q <= 16'd0;
    end else begin
      write_valid_q <= write;
      write_target_q <= write ? (16'(1) << {brick_q[0], beat_q[2:0]}) : 16'd0;
      if (brick_end) begin
        mode_q <= FILL;
        beat_q <= 11'd0;
        brick_q <= brick_q + 2'd1;
        plane_q <= 4'd0;
        plane_end_q <= plane_last_beat(4'd0);
      end else begin
        if (short_brick) begin
          mode_q <= ZERO;
        end else if (long_brick) begin
          mode_q <= DROP;
        end
        if (write && !at_final) begin
          beat_q <= beat_q + 11'd1;
        end
        if (plane_end) begin
          plane_q <= plane_next;
          plane_end_q <= plane_last_beat(plane_next);
        end
      end
    end
  end

  // Issue register toward the store
  fie_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    write_buffer_q <= brick_q[0];
    write_addr_q <= beat_q[10:3];
    write_data_q <= issue_zero ? 64'd0 : head_data[63:0];
    write_plane_done_q <= plane_end;
    write_plane_q <= plane_q;
    write_brick_start_q <= (beat_q == 11'd0);
    write_generation_q <= brick_q[1];
  end

  assign write_valid = write_valid_q;
  assign write_target = write_target_q;
  assign write_buffer = write_buffer_q;
  assign write_addr = write_addr_q;
  assign write_data = write_data_q;
  assign write_plane_done = write_plane_done_q;
  assign write_plane = write_plane_q;
  assign write_brick_start = write_brick_start_q;
  assign write_generation = write_generation_q;

  // Error counters
  fie_error_counter u_short_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (short_brick),
    .count     (short_count)
  );

  fie_error_counter u_long_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (long_brick),
    .count     (long_count)
  );

endmodule
