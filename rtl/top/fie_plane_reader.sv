// Plane reader for one pipe
module fie_plane_reader
  import fie_pkg::*;
#(
  parameter int X0 = 0,
  parameter int Y0 = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       buffer_generation,
  input  logic [1:0][10:0] plane_complete,

  output logic             request_valid,
  output logic [15:0]      request_target,
  output logic [7:0]       request_addr,
  output logic             request_final,
  output logic             request_buffer,
  output logic             request_take_low,
  output logic             request_take_high,
  output logic             request_plane_last,
  input  logic             grant,

  input  logic             plane_credit
);

  localparam logic [11:0] BASE_POINT = 12'(X0 + BRICK_X * Y0);
  localparam logic [11:0] ROW_STEP = 12'(BRICK_X);
  localparam logic [11:0] PLANE_STEP = 12'(PLANE_POINTS);
  localparam logic [3:0]  LAST_INDEX = 4'(TILE_SIDE - 1);
  localparam logic [2:0]  LAST_WORD = 3'd5;
  localparam logic [3:0]  CREDIT_LIMIT = 4'(PLANE_CREDITS);

  typedef struct packed {
    logic [15:0] target;
    logic [7:0]  addr;
    logic        buffer;
    logic        take_low;
    logic        take_high;
    logic        plane_last;
    logic        final_read;
    logic        double_beat;
  } entry_t;

  // Walk position and credits
  logic [1:0]  brick_q;
  logic [3:0]  plane_q;
  logic [3:0]  row_q;
  logic [2:0]  word_index_q;
  logic [11:0] row_point_q;
  logic [11:0] plane_point_q;
  logic [10:0] word_q;
  logic        half_q;
  logic [3:0]  credits_q;
  logic        plane_ok_q;
  logic        credit_return_q;

  logic        odd_row;
  logic        row_last;
  logic        take_low;
  logic        take_high;
  logic        single;
  logic        plane_last;
  logic        brick_last;
  logic [1:0]  need;
  logic        credit_ok;
  logic        issue;
  logic        plane_ok_next;
  logic [15:0] complete_row;
  logic [11:0] next_row_point;
  logic [11:0] next_plane_point;
  logic [3:0]  credits_next;
  logic [3:0]  credits_spent;
  logic [3:0]  credits_kept;
  entry_t      entry;

  // Request queue
  logic        head_valid_q;
  logic        tail_valid_q;
  logic        hold_q;
  entry_t      head_q;
  entry_t      tail_q;
  logic        pop;
  logic        head_load;
  logic        tail_load;

  logic        walk_clk;
  logic        credit_clk;
  logic        return_clk;
  logic        queue_clk;
  logic        head_clk;
  logic        tail_clk;

  // Describe the word at the current position
  assign odd_row = row_point_q[0];
  assign row_last = (word_index_q == LAST_WORD);
  assign take_low = !((word_index_q == 3'd0) && odd_row);
  assign take_high = !(row_last && !odd_row);
  assign single = !(take_low && take_high);
  assign plane_last = row_last && (row_q == LAST_INDEX);
  assign brick_last = plane_last && (plane_q == LAST_INDEX);

  // Count the beats that this read completes, the final flush included
  always_comb begin
    if (single) begin
      need = (half_q || plane_last) ? 2'd1 : 2'd0;
    end else begin
      need = plane_last ? 2'd2 : 2'd1;
    end
  end

  assign credit_ok = (credits_q >= {2'b00, need});
  assign issue = plane_ok_q && credit_ok && !tail_valid_q;

  assign entry.target = 16'(1) << {brick_q[0], word_q[2:0]};
  assign entry.addr = word_q[10:3];
  assign entry.buffer = brick_q[0];
  assign entry.take_low = take_low;
  assign entry.take_high = take_high;
  assign entry.plane_last = plane_last;
  assign entry.final_read = brick_last;
  assign entry.double_beat = (need == 2'd2);

  assign next_row_point = row_point_q + ROW_STEP;
  assign next_plane_point = plane_point_q + PLANE_STEP;

  // Advance the walk: word, row, plane, brick
  fie_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      brick_q <= 2'd0;
      plane_q <= 4'd0;
      row_q <= 4'd0;
      word_index_q <= 3'd0;
      row_point_q <= BASE_POINT;
      plane_point_q <= BASE_POINT;
      word_q <= BASE_POINT[11:1];
      half_q <= 1'b0;
    end else begin
      half_q <= plane_last ? 1'b0 : (half_q ^ single);
      if (!row_last) begin
        word_index_q <= word_index_q + 3'd1;
        word_q <= word_q + 11'd1;
      end else if (row_q != LAST_INDEX) begin
        word_index_q <= 3'd0;
        row_q <= row_q + 4'd1;
        row_point_q <= next_row_point;
        word_q <= next_row_point[11:1];
      end else if (plane_q != LAST_INDEX) begin
        word_index_q <= 3'd0;
        row_q <= 4'd0;
        plane_q <= plane_q + 4'd1;
        row_point_q <= next_plane_point;
        plane_point_q <= next_plane_point;
        word_q <= next_plane_point[11:1];
      end else begin
        word_index_q <= 3'd0;
        row_q <= 4'd0;
        plane_q <= 4'd0;
        brick_q <= brick_q + 2'd1;
        row_point_q <= BASE_POINT;
        plane_point_q <= BASE_POINT;
        word_q <= BASE_POINT[11:1];
      end
    end
  end

  // Hold the plane check low for a cycle after each plane, since it still looks at the old one
  assign complete_row = {5'd0, plane_complete[brick_q[0]]};
  assign plane_ok_next = complete_row[plane_q] && (buffer_generation[brick_q[0]] == brick_q[1]) && !(issue && plane_last);

  // Form both credit counts ahead of the issue decision, which only selects
  assign credits_spent = credits_q - {2'b00, need} + {3'b000, credit_return_q};
  assign credits_kept = credits_q + {3'b000, credit_return_q};
  assign credits_next = issue ? credits_spent : credits_kept;

  fie_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (issue || credit_return_q || (plane_ok_next != plane_ok_q) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_LIMIT;
      plane_ok_q <= 1'b0;
    end else begin
      credits_q <= credits_next;
      plane_ok_q <= plane_ok_next;
    end
  end

  // Register credit returns at the pipe end
  fie_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (plane_credit || credit_return_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= plane_credit;
    end
  end

  // Queue two requests, so the walk does not wait for the grant. The grant reaches only the
  // head gate, because a tail loaded in the cycle of a pop is left invalid.
  assign pop = grant;
  assign head_load = pop || (issue && !head_valid_q);
  assign tail_load = issue && head_valid_q;

  fie_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (issue || head_valid_q || hold_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      if (pop) begin
        head_valid_q <= tail_valid_q || issue;
        tail_valid_q <= 1'b0;
      end else begin
        head_valid_q <= head_valid_q || issue;
        tail_valid_q <= tail_valid_q || (issue && head_valid_q);
      end
      hold_q <= pop && head_q.double_beat;
    end
  end

  fie_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Take the tail when it is valid, else the new entry. The grant only opens the gate,
  // to keep it off the data path.
  always_ff @(posedge head_clk) begin
    head_q <= tail_valid_q ? tail_q : entry;
  end

  fie_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_q <= entry;
  end

  // Leave a free cycle after a read that completes two beats, for the final flush
  assign request_valid = head_valid_q && !hold_q;
  assign request_target = head_q.target;
  assign request_addr = head_q.addr;
  assign request_final = head_q.final_read;
  assign request_buffer = head_q.buffer;
  assign request_take_low = head_q.take_low;
  assign request_take_high = head_q.take_high;
  assign request_plane_last = head_q.plane_last;

  // Check the credit count, from two edges after the reset on
  credit_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> credits_q <= CREDIT_LIMIT);

endmodule
