// Plane beat packer for one pipe
module fie_plane_packer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              issue,
  input  logic [15:0]       issue_target,
  input  logic              issue_take_low,
  input  logic              issue_take_high,
  input  logic              issue_plane_last,

  input  logic [15:0][63:0] read_data,

  output logic              plane_valid,
  output logic [63:0]       plane_data,
  output logic              plane_last
);

  typedef struct packed {
    logic [15:0] target;
    logic        take_low;
    logic        take_high;
    logic        plane_last;
  } slot_t;

  // Read return pipeline
  logic        issued_valid_q;
  logic        access_valid_q;
  logic        data_valid_q;
  slot_t       issued_q;
  slot_t       access_q;
  logic [63:0] word_q;
  logic        word_take_low_q;
  logic        word_take_high_q;
  logic        word_plane_last_q;
  logic [63:0] selected;

  // Repack state and bus registers
  logic [31:0] pending_q;
  logic        pending_valid_q;
  logic        flush_q;
  logic        beat_valid_q;
  logic [63:0] beat_data_q;
  logic        beat_last_q;
  logic        pipe_valid_q;
  logic [63:0] pipe_data_q;
  logic        pipe_last_q;

  logic [31:0] low_point;
  logic [31:0] high_point;
  logic [31:0] first_point;
  logic        pair;
  logic        emit;
  logic [63:0] emit_data;
  logic        emit_last;
  logic        pending_load;
  logic [31:0] pending_next;
  logic        pending_valid_next;
  logic        flush_next;
  logic        active;

  logic        control_clk;
  logic        issued_clk;
  logic        access_clk;
  logic        word_clk;
  logic        pending_clk;
  logic        beat_clk;
  logic        pipe_clk;

  assign active = issue || issued_valid_q || access_valid_q || data_valid_q || flush_q || beat_valid_q || pipe_valid_q;

  // Valid bits of every stage
  fie_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      issued_valid_q <= 1'b0;
      access_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      pending_valid_q <= 1'b0;
      flush_q <= 1'b0;
      beat_valid_q <= 1'b0;
      pipe_valid_q <= 1'b0;
    end else begin
      issued_valid_q <= issue;
      access_valid_q <= issued_valid_q;
      data_valid_q <= access_valid_q;
      pending_valid_q <= pending_valid_next;
      flush_q <= flush_next;
      beat_valid_q <= emit;
      pipe_valid_q <= beat_valid_q;
    end
  end

  // Follow the read to the SRAM and back
  fie_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_q.target <= issue_target;
    issued_q.take_low <= issue_take_low;
    issued_q.take_high <= issue_take_high;
    issued_q.plane_last <= issue_plane_last;
  end

  fie_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issued_valid_q),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_q <= issued_q;
  end

  // Select the read data of the SRAM that was accessed
  always_comb begin
    selected = 64'd0;
    for (int s = 0; s < 16; s++) begin
      selected = selected | (access_q.target[s] ? read_data[s] : 64'd0);
    end
  end

  fie_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (access_valid_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= selected;
    word_take_low_q <= access_q.take_low;
    word_take_high_q <= access_q.take_high;
    word_plane_last_q <= access_q.plane_last;
  end

  // Pair points into beats, point m = i + 11*j in beat m/2
  assign low_point = word_q[31:0];
  assign high_point = word_q[63:32];
  assign pair = word_take_low_q && word_take_high_q;
  assign first_point = word_take_low_q ? low_point : high_point;

  always_comb begin
    emit = 1'b0;
    emit_data = {high_point, low_point};
    emit_last = 1'b0;
    pending_load = 1'b0;
    pending_next = first_point;
    pending_valid_next = pending_valid_q;
    flush_next = 1'b0;
    if (flush_q) begin
      emit = 1'b1;
      emit_data = {32'd0, pending_q};
      emit_last = 1'b1;
      pending_valid_next = 1'b0;
    end else if (data_valid_q) begin
      if (pair && !pending_valid_q) begin
        emit = 1'b1;
        emit_data = {high_point, low_point};
      end else if (pair) begin
        emit = 1'b1;
        emit_data = {low_point, pending_q};
        pending_load = 1'b1;
        pending_next = high_point;
        flush_next = word_plane_last_q;
      end else if (pending_valid_q) begin
        emit = 1'b1;
        emit_data = {first_point, pending_q};
        pending_valid_next = 1'b0;
      end else if (word_plane_last_q) begin
        emit = 1'b1;
        emit_data = {32'd0, first_point};
        emit_last = 1'b1;
      end else begin
        pending_load = 1'b1;
        pending_valid_next = 1'b1;
      end
    end
  end

  fie_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_q <= pending_next;
  end

  // Channel register at the store
  fie_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= emit_data;
    beat_last_q <= emit_last;
  end

  // Register at the pipe pins
  fie_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (beat_valid_q),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_data_q <= beat_data_q;
    pipe_last_q <= beat_last_q;
  end

  assign plane_valid = pipe_valid_q;
  assign plane_data = pipe_data_q;
  assign plane_last = pipe_last_q;

  // Check that the flush cycle has no read data to place, from two edges after the reset on
  flush_slot_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> !(flush_q && data_valid_q));

endmodule
