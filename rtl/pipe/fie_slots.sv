// Particle slots and force accumulators
module fie_slots
  import fie_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             load_valid,
  input  logic [SLOT_BITS-1:0]             load_slot,
  input  logic [2:0][2:0][11:0]            load_powers,
  input  logic [2:0]                       load_cell_x,
  input  logic [2:0]                       load_cell_y,
  input  logic [7:0]                       load_address,

  output logic [SLOTS-1:0][2:0][2:0][11:0] slot_powers,
  output logic [SLOTS-1:0][2:0]            slot_cell_x,
  output logic [SLOTS-1:0][2:0]            slot_cell_y,
  output logic [SLOTS-1:0][7:0]            slot_address,

  input  logic [LANES-1:0]                 lane_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0]  lane_slot,
  input  logic [LANES-1:0][2:0][47:0]      lane_contribution,
  input  logic [LANES-1:0][3:0]            lane_age,

  input  logic [SLOT_BITS-1:0]             read_slot,
  output logic [2:0][47:0]                 read_accumulator,

  input  logic [1:0]                       group_retiring,
  input  logic [1:0]                       group_retired
);

  localparam int PASS = PASS_SLOTS;

  logic [SLOTS-1:0][2:0][47:0]       accumulator;

  // Merge stage
  logic                              merge_data_clk;
  logic                              merge_control_clk;
  logic [LANES-1:0]                  merge_first;
  logic [LANES-1:0][2:0][47:0]       merge_sum;
  logic [LANES-1:0]                  write_valid;
  logic [LANES-1:0][SLOTS-1:0]       write_select;
  logic [LANES-1:0][SLOT_BITS-1:0]   write_slot;
  logic [LANES-1:0][2:0][47:0]       write_contribution;
  logic [LANES-1:0][3:0]             write_age;

  // Accumulate stage
  logic [LANES-1:0][2:0][47:0]       lane_read;
  logic [LANES-1:0][2:0][47:0]       lane_total;
  logic [SLOTS-1:0]                  slot_hit;
  logic [SLOTS-1:0]                  slot_load;
  logic [SLOTS-1:0][2:0][47:0]       slot_next;

  // Add every lane's contribution into the first lane that names the same slot
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merge_first[lane] = lane_valid[lane];
      for (int other = 0; other < lane; other++) begin
        if (lane_valid[other] && (lane_slot[other] == lane_slot[lane])) begin
          merge_first[lane] = 1'b0;
        end
      end
      for (int axis = 0; axis < 3; axis++) begin
        merge_sum[lane][axis] = lane_contribution[lane][axis];
        for (int other = lane + 1; other < LANES; other++) begin
          if (lane_valid[other] && (lane_slot[other] == lane_slot[lane])) begin
            merge_sum[lane][axis] = merge_sum[lane][axis] + lane_contribution[other][axis];
          end
        end
      end
    end
  end

  fie_clock_gate u_merge_control_gate (
    .clk         (clk),
    .enable      ((|lane_valid) || (|write_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_control_clk)
  );

  always_ff @(posedge merge_control_clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= merge_first;
    end
  end

  fie_clock_gate u_merge_data_gate (
    .clk         (clk),
    .enable      (|lane_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_data_clk)
  );

  always_ff @(posedge merge_data_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_select[lane] <= SLOTS'(1) << lane_slot[lane];
      write_slot[lane] <= lane_slot[lane];
      write_contribution[lane] <= merge_sum[lane];
      write_age[lane] <= lane_age[lane] + 4'd1;
    end
  end

  // Read, add and write back in one cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        lane_read[lane][axis] = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          lane_read[lane][axis] = lane_read[lane][axis] | (write_select[lane][slot] ? accumulator[slot][axis] : 48'd0);
        end
        lane_total[lane][axis] = lane_read[lane][axis] + write_contribution[lane][axis];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_hit[slot] = 1'b0;
      slot_next[slot] = '0;
      slot_load[slot] = load_valid && (load_slot == SLOT_BITS'(slot));
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] && write_select[lane][slot]) begin
          slot_hit[slot] = 1'b1;
          slot_next[slot] = lane_total[lane];
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic accumulator_clk;
    logic parameter_clk;
    logic [2:0][47:0] sum;
    logic [2:0][2:0][11:0] powers;
    logic [2:0] cell_x;
    logic [2:0] cell_y;
    logic [7:0] address;

    fie_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (slot_hit[slot] || slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (slot_load[slot]) begin
        sum <= '0;
      end else begin
        sum <= slot_next[slot];
      end
    end

    fie_clock_gate u_parameter_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
      powers <= load_powers;
      cell_x <= load_cell_x;
      cell_y <= load_cell_y;
      address <= load_address;
    end

    assign accumulator[slot] = sum;
    assign slot_powers[slot] = powers;
    assign slot_cell_x[slot] = cell_x;
    assign slot_cell_y[slot] = cell_y;
    assign slot_address[slot] = address;
  end

  assign read_accumulator = accumulator[read_slot];

  // Check the two fixed latencies at the accumulators
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic write_group;

    assign write_group = (int'(write_slot[lane]) >= PASS);

    // Checks wait two edges after the reset, so that no power-up value is judged
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        ($past(rst_n, 2) && write_valid[lane]) |-> (write_age[lane] + 4'd1) <= 4'd11)
      else $error("slots: a pair reached its accumulator more than 11 cycles after its read");

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        ($past(rst_n, 2) && write_valid[lane]) |-> !group_retiring[write_group] && !group_retired[write_group])
      else $error("slots: a retiring slot is still being accumulated");
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) |-> !(load_valid && (|(slot_hit & slot_load))))
    else $error("slots: load and accumulate meet on one slot");

endmodule
