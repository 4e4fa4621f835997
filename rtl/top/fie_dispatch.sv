// Particle dispatcher
module fie_dispatch
  import fie_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             part_valid,
  input  logic [63:0]      part_data,
  input  logic             part_last,
  output logic             part_ready_reg,

  input  logic [51:0]      config_copy,
  input  logic             config_valid,

  output logic [3:0]       ptcl_valid,
  output logic [3:0][1:0]  ptcl_kind,
  output logic [3:0][63:0] ptcl_data,
  input  logic [3:0]       ptcl_credit,

  output logic [7:0]       overflow_count,
  output logic [7:0]       order_count,
  output logic [7:0]       range_count
);

  // Hold one copy for every list that can open in the skid buffer or the decision register
  localparam int CONFIG_DEPTH = 5;
  localparam logic [3:0] CREDIT_LIMIT = 4'(PTCL_CREDITS);

  logic             edge_push;
  logic             edge_last;
  logic             head_valid;
  logic [64:0]      head_data;
  logic             list_open_port_q;

  logic [51:0]      config_head;
  logic             config_empty;
  logic             config_full;

  logic             beat_valid_q;
  logic             beat_last_q;
  logic [63:0]      beat_data_q;
  logic             list_open_q;
  logic [3:0][7:0]  count_q;
  logic [3:0][2:0]  last_z_q;
  logic [3:0][3:0]  credits_q;
  logic [3:0]       credit_return_q;

  logic [1:0]       tile;
  logic [2:0]       cell_z;
  logic             out_of_range;
  logic             out_of_order;
  logic             tile_full;
  logic [3:0]       credit_ready;
  logic             all_credit;
  logic             record;
  logic             send_open;
  logic             send_close;
  logic             range_drop;
  logic             order_drop;
  logic             overflow_drop;
  logic             accept;
  logic             done;
  logic             load;
  logic [3:0]       send;

  logic             port_clk;
  logic             control_clk;
  logic             beat_clk;
  logic             tile_clk;
  logic             credit_clk;
  logic             return_clk;
  logic             valid_clk;

  // West-edge registers and skid buffer
  fie_link_rx #(
    .WIDTH (65)
  ) u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_valid (part_valid),
    .link_data  ({part_last, part_data}),
    .hold       (!config_valid),
    .ready_reg  (part_ready_reg),
    .edge_push  (edge_push),
    .edge_last  (edge_last),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (load)
  );

  // Take the configuration as each list's first beat arrives at the edge
  fie_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (edge_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      list_open_port_q <= 1'b0;
    end else begin
      list_open_port_q <= !edge_last;
    end
  end

  fie_fifo #(
    .WIDTH (52),
    .DEPTH (CONFIG_DEPTH)
  ) u_config_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (edge_push && !list_open_port_q),
    .push_data (config_copy),
    .pop       (send_open),
    .pop_data  (config_head),
    .empty     (config_empty),
    .full      (config_full),
    .count     ()
  );

  // Decode the beat in the decision register
  assign tile = {beat_data_q[31], beat_data_q[15]};
  assign cell_z = beat_data_q[46:44];
  assign out_of_range = beat_data_q[47];
  assign out_of_order = (cell_z < last_z_q[tile]);
  assign tile_full = (count_q[tile] == 8'(TILE_RECORDS));

  for (genvar q = 0; q < 4; q++) begin : g_credit_ready
    assign credit_ready[q] = (credits_q[q] != 4'd0);
  end

  assign all_credit = (credit_ready == 4'hf);

  // Open and close go to every pipe, a record to its tile's pipe
  assign record = beat_valid_q && list_open_q && !beat_last_q;
  assign send_open = beat_valid_q && !list_open_q && all_credit;
  assign send_close = beat_valid_q && list_open_q && beat_last_q && all_credit;
  assign range_drop = record && out_of_range;
  assign order_drop = record && !out_of_range && out_of_order;
  assign overflow_drop = record && !out_of_range && !out_of_order && tile_full;
  assign accept = record && !out_of_range && !out_of_order && !tile_full && credit_ready[tile];
  assign done = send_close || range_drop || order_drop || overflow_drop || accept;
  assign load = head_valid && (!beat_valid_q || done);

  for (genvar q = 0; q < 4; q++) begin : g_send
    assign send[q] = send_open || send_close || (accept && (tile == 2'(q)));
  end

  // Decision register
  fie_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (load || done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= load || (beat_valid_q && !done);
    end
  end

  fie_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last_q <= head_data[64];
    beat_data_q <= head_data[63:0];
  end

  // List and tile state of the open brick
  fie_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (accept || send_open || send_close || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      list_open_q <= 1'b0;
      count_q <= '0;
      last_z_q <= '0;
    end else if (send_close) begin
      list_open_q <= 1'b0;
      count_q <= '0;
      last_z_q <= '0;
    end else if (send_open) begin
      list_open_q <= 1'b1;
    end else if (accept) begin
      count_q[tile] <= count_q[tile] + 8'd1;
      last_z_q[tile] <= cell_z;
    end
  end

  // Credits toward each pipe
  fie_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      ((send != 4'd0) || (credit_return_q != 4'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        credits_q[q] <= CREDIT_LIMIT;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        credits_q[q] <= credits_q[q] - {3'b000, send[q]} + {3'b000, credit_return_q[q]};
      end
    end
  end

  fie_clock_gate u_return_gate (
    .clk         (clk),
    .enable      ((ptcl_credit != 4'd0) || (credit_return_q != 4'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n) begin
      credit_return_q <= 4'd0;
    end else begin
      credit_return_q <= ptcl_credit;
    end
  end

  // Registers at the pipe ends
  fie_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      ((send != 4'd0) || (ptcl_valid != 4'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      ptcl_valid <= 4'd0;
    end else begin
      ptcl_valid <= send;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_pipe_end
    logic        data_clk;
    logic [1:0]  kind_q;
    logic [63:0] data_q;

    fie_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (send[q]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (send_open) begin
        kind_q <= PTCL_OPEN;
        data_q <= {12'd0, config_head};
      end else if (send_close) begin
        kind_q <= PTCL_CLOSE;
        data_q <= beat_data_q;
      end else begin
        kind_q <= PTCL_RECORD;
        data_q <= beat_data_q;
      end
    end

    assign ptcl_kind[q] = kind_q;
    assign ptcl_data[q] = data_q;
  end

  // Error counters
  fie_error_counter u_overflow_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (overflow_drop),
    .count     (overflow_count)
  );

  fie_error_counter u_order_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (order_drop),
    .count     (order_count)
  );

  fie_error_counter u_range_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (range_drop),
    .count     (range_count)
  );

  // Check the configuration queue and the credits, from two edges after the reset on
  config_present : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> !(send_open && config_empty));
  config_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> !(edge_push && !list_open_port_q && config_full));

  for (genvar q = 0; q < 4; q++) begin : g_credit_check
    credits_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> credits_q[q] <= CREDIT_LIMIT);
  end

endmodule
