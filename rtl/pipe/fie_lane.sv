// Interpolation lane
module fie_lane
  import fie_pkg::*;
#(
  localparam int HOLD_ROWS = 12 - LANE_DEPTH,
  localparam int AGE_BITS = (HOLD_ROWS > 1) ? $clog2(HOLD_ROWS) : 1,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  issue_valid,
  input  logic [SLOT_BITS-1:0]                  issue_slot,
  input  logic                                  issue_half,
  input  logic [AGE_BITS-1:0]                   issue_age,
  input  logic [2:0][1:0]                       issue_offset,
  input  logic [8:0]                            issue_tag,

  input  logic [SLOTS-1:0][2:0][2:0][11:0]      slot_powers,

  input  logic [HOLD_ROWS-1:0][63:0]            history_data,
  input  logic [HOLD_ROWS-1:0]                  history_valid,
  input  logic [HOLD_ROWS-1:0][8:0]             history_tag,

  output logic                                  out_valid,
  output logic [SLOT_BITS-1:0]                  out_slot,
  output logic [2:0][47:0]                      out_contribution,
  output logic [3:0]                            out_age
);

  localparam int REPEATERS = LANE_DEPTH - 8;

  // Valid bits and read ages along the lane
  logic                 valid_issue;
  logic                 valid_fetch;
  logic                 valid_s2;
  logic                 valid_s3;
  logic                 valid_s4;
  logic                 valid_s5;
  logic                 valid_s6;
  logic                 any_valid;
  logic                 control_clk;

  // Issue register
  logic                 issue_clk;
  logic [SLOT_BITS-1:0] slot_issue;
  logic                 half_issue;
  logic [AGE_BITS-1:0]  age_issue;
  logic [2:0][1:0]      offset_issue;
  logic [8:0]           tag_issue;

  // Fetch stage
  logic                 fetch_clk;
  logic [SLOT_BITS-1:0] slot_fetch;
  logic                 half_fetch;
  logic [AGE_BITS-1:0]  age_fetch;
  logic [2:0][1:0]      offset_fetch;
  logic [8:0]           tag_fetch;
  logic [2:0][2:0][11:0] powers_fetch;

  // Stage 2: point select and weights
  logic                 s2_clk;
  logic [SLOT_BITS-1:0] slot_s2;
  logic [3:0]           age_s2;
  logic signed [31:0]   phi_select;
  logic signed [31:0]   phi_s2;
  logic signed [15:0]   weight_x_s2;
  logic signed [15:0]   derivative_x_s2;
  logic signed [15:0]   weight_y_s2;
  logic signed [15:0]   derivative_y_s2;
  logic signed [15:0]   weight_z_s2;
  logic signed [15:0]   derivative_z_s2;

  // Stage 3: first partial products
  logic                 s3_clk;
  logic [SLOT_BITS-1:0] slot_s3;
  logic [3:0]           age_s3;
  logic signed [39:0]   ax_high_s3;
  logic signed [39:0]   ax_low_s3;
  logic signed [39:0]   dx_high_s3;
  logic signed [39:0]   dx_low_s3;
  logic signed [23:0]   wyz_high_s3;
  logic signed [23:0]   wyz_low_s3;
  logic signed [23:0]   dyz_high_s3;
  logic signed [23:0]   dyz_low_s3;
  logic signed [23:0]   ydz_high_s3;
  logic signed [23:0]   ydz_low_s3;

  // Stage 4: first products
  logic                 s4_clk;
  logic [SLOT_BITS-1:0] slot_s4;
  logic [3:0]           age_s4;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [47:0]   ax_product;
  logic signed [47:0]   dx_product;
  logic signed [31:0]   wyz_product;
  logic signed [31:0]   dyz_product;
  logic signed [31:0]   ydz_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [33:0]   ax_s4;
  logic signed [33:0]   dx_s4;
  logic signed [17:0]   wyz_s4;
  logic signed [15:0]   dyz_s4;
  logic signed [15:0]   ydz_s4;

  // Stage 5: second partial products
  logic                 s5_clk;
  logic [SLOT_BITS-1:0] slot_s5;
  logic [3:0]           age_s5;
  logic signed [42:0]   cx_high_s5;
  logic signed [43:0]   cx_low_s5;
  logic signed [41:0]   cy_high_s5;
  logic signed [42:0]   cy_low_s5;
  logic signed [41:0]   cz_high_s5;
  logic signed [42:0]   cz_low_s5;

  // Stage 6: contributions
  logic                 s6_clk;
  logic [SLOT_BITS-1:0] slot_s6;
  logic [3:0]           age_s6;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [51:0]   cx_product;
  logic signed [49:0]   cy_product;
  logic signed [49:0]   cz_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [36:0]   cx_s6;
  logic signed [36:0]   cy_s6;
  logic signed [36:0]   cz_s6;

  assign any_valid = issue_valid || valid_issue || valid_fetch || valid_s2 || valid_s3 || valid_s4 || valid_s5 || valid_s6;

  // Gate the valid chain while the lane holds work
  fie_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (any_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid_issue <= 1'b0;
      valid_fetch <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
    end else begin
      valid_issue <= issue_valid;
      valid_fetch <= valid_issue;
      valid_s2 <= valid_fetch;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
    end
  end

  // Capture the issued pair
  fie_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    slot_issue <= issue_slot;
    half_issue <= issue_half;
    age_issue <= issue_age;
    offset_issue <= issue_offset;
    tag_issue <= issue_tag;
  end

  // Fetch the slot's fraction powers
  fie_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (valid_issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    slot_fetch <= slot_issue;
    half_fetch <= half_issue;
    age_fetch <= age_issue;
    offset_fetch <= offset_issue;
    tag_fetch <= tag_issue;
    powers_fetch <= slot_powers[slot_issue];
  end

  // Select the point from the read history
  assign phi_select = half_fetch ? history_data[age_fetch][63:32] : history_data[age_fetch][31:0];

  // Form the weight and derivative of each axis for its offset
  for (genvar axis = 0; axis < 3; axis++) begin : g_weight
    logic signed [15:0] u1;
    logic signed [15:0] u2;
    logic signed [15:0] u3;
    logic signed [15:0] weight;
    logic signed [15:0] derivative;

    assign u1 = 16'(powers_fetch[axis][0]);
    assign u2 = 16'(powers_fetch[axis][1]);
    assign u3 = 16'(powers_fetch[axis][2]);

    always_comb begin
      case (offset_fetch[axis])
        2'd0: begin
          weight = 16'sd4096 - 3 * u1 + 3 * u2 - u3;
          derivative = -16'sd4096 + 2 * u1 - u2;
        end
        2'd1: begin
          weight = 16'sd16384 - 6 * u2 + 3 * u3;
          derivative = -4 * u1 + 3 * u2;
        end
        2'd2: begin
          weight = 16'sd4096 + 3 * u1 + 3 * u2 - 3 * u3;
          derivative = 16'sd4096 + 2 * u1 - 3 * u2;
        end
        default: begin
          weight = u3;
          derivative = u2;
        end
      endcase
    end
  end

  fie_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (valid_fetch),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    slot_s2 <= slot_fetch;
    age_s2 <= 4'(age_fetch) + 4'd2;
    phi_s2 <= phi_select;
    weight_x_s2 <= g_weight[0].weight;
    derivative_x_s2 <= g_weight[0].derivative;
    weight_y_s2 <= g_weight[1].weight;
    derivative_y_s2 <= g_weight[1].derivative;
    weight_z_s2 <= g_weight[2].weight;
    derivative_z_s2 <= g_weight[2].derivative;
  end

  // Split each multiplier operand into a signed high byte and an unsigned low byte
  fie_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    slot_s3 <= slot_s2;
    age_s3 <= age_s2 + 4'd1;
    ax_high_s3 <= phi_s2 * $signed(weight_x_s2[15:8]);
    ax_low_s3 <= phi_s2 * $signed({1'b0, weight_x_s2[7:0]});
    dx_high_s3 <= phi_s2 * $signed(derivative_x_s2[15:8]);
    dx_low_s3 <= phi_s2 * $signed({1'b0, derivative_x_s2[7:0]});
    wyz_high_s3 <= weight_y_s2 * $signed(weight_z_s2[15:8]);
    wyz_low_s3 <= weight_y_s2 * $signed({1'b0, weight_z_s2[7:0]});
    dyz_high_s3 <= derivative_y_s2 * $signed(weight_z_s2[15:8]);
    dyz_low_s3 <= derivative_y_s2 * $signed({1'b0, weight_z_s2[7:0]});
    ydz_high_s3 <= weight_y_s2 * $signed(derivative_z_s2[15:8]);
    ydz_low_s3 <= weight_y_s2 * $signed({1'b0, derivative_z_s2[7:0]});
  end

  // Add the partial products and drop twelve fraction bits
  assign ax_product = (48'(ax_high_s3) <<< 8) + 48'(ax_low_s3);
  assign dx_product = (48'(dx_high_s3) <<< 8) + 48'(dx_low_s3);
  assign wyz_product = (32'(wyz_high_s3) <<< 8) + 32'(wyz_low_s3);
  assign dyz_product = (32'(dyz_high_s3) <<< 8) + 32'(dyz_low_s3);
  assign ydz_product = (32'(ydz_high_s3) <<< 8) + 32'(ydz_low_s3);

  fie_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  // The kept bits hold every value that the weights allow
  always_ff @(posedge s4_clk) begin
    slot_s4 <= slot_s3;
    age_s4 <= age_s3 + 4'd1;
    ax_s4 <= ax_product[45:12];
    dx_s4 <= dx_product[45:12];
    wyz_s4 <= wyz_product[29:12];
    dyz_s4 <= dyz_product[27:12];
    ydz_s4 <= ydz_product[27:12];
  end

  // Second products, split the same way
  fie_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    slot_s5 <= slot_s4;
    age_s5 <= age_s4 + 4'd1;
    cx_high_s5 <= dx_s4 * $signed(wyz_s4[17:9]);
    cx_low_s5 <= dx_s4 * $signed({1'b0, wyz_s4[8:0]});
    cy_high_s5 <= ax_s4 * $signed(dyz_s4[15:8]);
    cy_low_s5 <= ax_s4 * $signed({1'b0, dyz_s4[7:0]});
    cz_high_s5 <= ax_s4 * $signed(ydz_s4[15:8]);
    cz_low_s5 <= ax_s4 * $signed({1'b0, ydz_s4[7:0]});
  end

  assign cx_product = (52'(cx_high_s5) <<< 9) + 52'(cx_low_s5);
  assign cy_product = (50'(cy_high_s5) <<< 8) + 50'(cy_low_s5);
  assign cz_product = (50'(cz_high_s5) <<< 8) + 50'(cz_low_s5);

  fie_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (valid_s5),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    slot_s6 <= slot_s5;
    age_s6 <= age_s5 + 4'd1;
    cx_s6 <= cx_product[48:12];
    cy_s6 <= cy_product[48:12];
    cz_s6 <= cz_product[48:12];
  end

  // Repeater stages, one for each cycle that LANE_DEPTH adds
  logic                 valid_line [REPEATERS+1];
  logic [SLOT_BITS-1:0] slot_line [REPEATERS+1];
  logic [3:0]           age_line [REPEATERS+1];
  logic [2:0][47:0]     contribution_line [REPEATERS+1];

  assign valid_line[0] = valid_s6;
  assign slot_line[0] = slot_s6;
  assign age_line[0] = age_s6;
  assign contribution_line[0][0] = 48'(cx_s6);
  assign contribution_line[0][1] = 48'(cy_s6);
  assign contribution_line[0][2] = 48'(cz_s6);

  for (genvar stage = 0; stage < REPEATERS; stage++) begin : g_repeater
    logic repeater_clk;
    logic repeater_control_clk;

    fie_clock_gate u_repeater_gate (
      .clk         (clk),
      .enable      (valid_line[stage]),
      .test_enable (scan_en),
      .gated_clk   (repeater_clk)
    );

    fie_clock_gate u_repeater_control_gate (
      .clk         (clk),
      .enable      (valid_line[stage] || valid_line[stage+1] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (repeater_control_clk)
    );

    always_ff @(posedge repeater_control_clk) begin
      if (!rst_n) begin
        valid_line[stage+1] <= 1'b0;
      end else begin
        valid_line[stage+1] <= valid_line[stage];
      end
    end

    always_ff @(posedge repeater_clk) begin
      slot_line[stage+1] <= slot_line[stage];
      age_line[stage+1] <= age_line[stage] + 4'd1;
      contribution_line[stage+1] <= contribution_line[stage];
    end
  end

  assign out_valid = valid_line[REPEATERS];
  assign out_slot = slot_line[REPEATERS];
  assign out_age = age_line[REPEATERS];
  assign out_contribution = contribution_line[REPEATERS];

  // Check that the held point is the one the pair was planned on, from two edges after the reset on
  property point_matches_plan;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      ($past(rst_n, 2) && valid_fetch) |-> history_valid[age_fetch] && (history_tag[age_fetch] == tag_fetch);
  endproperty

  assert property (point_matches_plan)
    else $error("lane: pair selects a read that does not hold its point");

endmodule
