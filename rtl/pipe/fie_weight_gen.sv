// Fraction powers of a particle
module fie_weight_gen
  import fie_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            in_record,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SLOT_BITS-1:0]   in_slot,
  input  logic [7:0]             in_address,

  output logic                   out_valid,
  output logic [SLOT_BITS-1:0]   out_slot,
  output logic [7:0]             out_address,
  output logic [2:0]             out_cell_x,
  output logic [2:0]             out_cell_y,
  output logic [2:0][2:0][11:0]  out_powers
);

  // Stage valid bits
  logic                 valid_in;
  logic                 valid_square;
  logic                 valid_u2;
  logic                 valid_cube;
  logic                 control_clk;

  // Side data carried along
  logic [SLOT_BITS-1:0] slot_in;
  logic [SLOT_BITS-1:0] slot_square;
  logic [SLOT_BITS-1:0] slot_u2;
  logic [SLOT_BITS-1:0] slot_cube;
  logic [7:0]           address_in;
  logic [7:0]           address_square;
  logic [7:0]           address_u2;
  logic [7:0]           address_cube;
  logic [2:0]           cell_x_in;
  logic [2:0]           cell_x_square;
  logic [2:0]           cell_x_u2;
  logic [2:0]           cell_x_cube;
  logic [2:0]           cell_y_in;
  logic [2:0]           cell_y_square;
  logic [2:0]           cell_y_u2;
  logic [2:0]           cell_y_cube;

  // Fraction powers per axis
  logic [2:0][11:0]     u1_in;
  logic [2:0][11:0]     u1_square;
  logic [2:0][17:0]     square_high;
  logic [2:0][17:0]     square_low;
  logic [2:0][11:0]     u1_u2;
  logic [2:0][11:0]     u2_u2;
  logic [2:0][11:0]     u1_cube;
  logic [2:0][11:0]     u2_cube;
  logic [2:0][17:0]     cube_high;
  logic [2:0][17:0]     cube_low;
  logic [2:0][23:0]     square_sum;
  logic [2:0][23:0]     cube_sum;

  logic                 in_clk;
  logic                 square_clk;
  logic                 u2_clk;
  logic                 cube_clk;
  logic                 out_clk;

  fie_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid || valid_in || valid_square || valid_u2 || valid_cube || out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      valid_square <= 1'b0;
      valid_u2 <= 1'b0;
      valid_cube <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_in <= in_valid;
      valid_square <= valid_in;
      valid_u2 <= valid_square;
      valid_cube <= valid_u2;
      out_valid <= valid_cube;
    end
  end

  // Capture the record from the particle buffer
  fie_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    slot_in <= in_slot;
    address_in <= in_address;
    cell_x_in <= in_record[14:12];
    cell_y_in <= in_record[30:28];
    u1_in[0] <= in_record[11:0];
    u1_in[1] <= in_record[27:16];
    u1_in[2] <= in_record[43:32];
  end

  // Square in two halves
  fie_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    slot_square <= slot_in;
    address_square <= address_in;
    cell_x_square <= cell_x_in;
    cell_y_square <= cell_y_in;
    u1_square <= u1_in;
    for (int axis = 0; axis < 3; axis++) begin
      square_high[axis] <= u1_in[axis] * u1_in[axis][11:6];
      square_low[axis] <= u1_in[axis] * u1_in[axis][5:0];
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      square_sum[axis] = (24'(square_high[axis]) << 6) + 24'(square_low[axis]);
    end
  end

  fie_clock_gate u_u2_gate (
    .clk         (clk),
    .enable      (valid_square),
    .test_enable (scan_en),
    .gated_clk   (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    slot_u2 <= slot_square;
    address_u2 <= address_square;
    cell_x_u2 <= cell_x_square;
    cell_y_u2 <= cell_y_square;
    u1_u2 <= u1_square;
    for (int axis = 0; axis < 3; axis++) begin
      u2_u2[axis] <= square_sum[axis][23:12];
    end
  end

  // Cube in two halves
  fie_clock_gate u_cube_gate (
    .clk         (clk),
    .enable      (valid_u2),
    .test_enable (scan_en),
    .gated_clk   (cube_clk)
  );

  always_ff @(posedge cube_clk) begin
    slot_cube <= slot_u2;
    address_cube <= address_u2;
    cell_x_cube <= cell_x_u2;
    cell_y_cube <= cell_y_u2;
    u1_cube <= u1_u2;
    u2_cube <= u2_u2;
    for (int axis = 0; axis < 3; axis++) begin
      cube_high[axis] <= u2_u2[axis] * u1_u2[axis][11:6];
      cube_low[axis] <= u2_u2[axis] * u1_u2[axis][5:0];
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      cube_sum[axis] = (24'(cube_high[axis]) << 6) + 24'(cube_low[axis]);
    end
  end

  fie_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid_cube),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slot <= slot_cube;
    out_address <= address_cube;
    out_cell_x <= cell_x_cube;
    out_cell_y <= cell_y_cube;
    for (int axis = 0; axis < 3; axis++) begin
      out_powers[axis][0] <= u1_cube[axis];
      out_powers[axis][1] <= u2_cube[axis];
      out_powers[axis][2] <= cube_sum[axis][23:12];
    end
  end

endmodule
