// Force merger toward the east edge
module fie_force_merge
  import fie_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        pforce_valid,
  input  logic [3:0][127:0] pforce_data,
  output logic [3:0]        pforce_credit,

  output logic              force_valid_reg,
  output logic [127:0]      force_data,
  input  logic              force_ready
);

  logic [3:0]        fifo_empty;
  logic [3:0]        fifo_full;
  logic [3:0][127:0] fifo_data;
  logic [3:0]        pick;
  logic [1:0]        pick_index;
  logic              pick_valid;
  logic [3:0]        pop;
  logic [127:0]      pick_data;
  logic [1:0]        last_q;
  logic [3:0]        credit_q;

  logic              out_valid_q;
  logic [127:0]      out_data_q;
  logic              out_load;

  logic              pointer_clk;
  logic              credit_clk;
  logic              valid_clk;
  logic              data_clk;

  // Input queues, one credit per entry
  for (genvar q = 0; q < 4; q++) begin : g_input
    fie_fifo #(
      .WIDTH (128),
      .DEPTH (PFORCE_CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (pforce_valid[q]),
      .push_data (pforce_data[q]),
      .pop       (pop[q]),
      .pop_data  (fifo_data[q]),
      .empty     (fifo_empty[q]),
      .full      (fifo_full[q]),
      .count     ()
    );
  end

  // Choose the next pipe in turn
  fie_round_robin u_round_robin (
    .request     (~fifo_empty),
    .last        (last_q),
    .grant       (pick),
    .grant_index (pick_index)
  );

  assign pick_valid = (fifo_empty != 4'hf);

  always_comb begin
    pick_data = 128'd0;
    for (int q = 0; q < 4; q++) begin
      pick_data = pick_data | (pick[q] ? fifo_data[q] : 128'd0);
    end
  end

  // Refill the east-edge register in the cycle its record is taken
  assign out_load = pick_valid && (!out_valid_q || force_ready);
  assign pop = out_load ? pick : 4'd0;

  fie_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else begin
      last_q <= pick_index;
    end
  end

  // Return a credit for every entry that leaves
  fie_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (out_load || (credit_q != 4'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_q <= 4'd0;
    end else begin
      credit_q <= pop;
    end
  end

  assign pforce_credit = credit_q;

  // East-edge output register
  fie_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (out_load || (out_valid_q && force_ready) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load;
    end
  end

  fie_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data_q <= pick_data;
  end

  assign force_valid_reg = out_valid_q;
  assign force_data = out_data_q;

  // Check that no pipe sends without a credit, from two edges after the reset on
  input_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> (pforce_valid & fifo_full) == 4'd0);

endmodule
