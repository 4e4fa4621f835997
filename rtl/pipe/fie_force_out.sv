// Force scaling and output
module fie_force_out
  import fie_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int COUNT_BITS = $clog2(PASS_SLOTS + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [1:0]                  group_retired,
  input  logic [1:0][COUNT_BITS-1:0]  group_count,
  output logic [1:0]                  group_done,

  output logic [SLOT_BITS-1:0]        read_slot,
  input  logic [2:0][47:0]            read_accumulator,
  input  logic [SLOTS-1:0][7:0]       slot_address,

  output logic                        force_request,
  output logic [7:0]                  force_address,
  input  logic                        force_grant,
  input  logic                        force_data_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                 read_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [1:0][22:0]            bank_brick,
  input  logic [1:0][2:0][15:0]       bank_scale,
  input  logic [1:0][3:0]             bank_shift,

  input  logic                        credit_return,
  output logic                        force_send,
  output logic [127:0]                force_record,
  output logic                        force_sent_bank,

  output logic                        busy
);

  localparam int PASS = PASS_SLOTS;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_DATA,
    MULTIPLY,
    SEND
  } state_t;

  state_t                state;
  logic                  group;
  logic [COUNT_BITS-1:0] index;
  logic [3:0]            step;
  logic [1:0]            credits;
  logic                  bank;
  logic                  state_clk;
  logic                  particle_clk;
  logic                  multiply_clk;
  logic                  hold_clk;
  logic                  result_clk;
  logic                  group_finished;

  // Particle fields from the buffer
  logic signed [15:0]    charge;
  logic                  tile_x;
  logic                  tile_y;

  // Shared multiplier
  logic signed [47:0]    operand_a;
  logic signed [15:0]    operand_b;
  logic signed [47:0]    operand_a_q;
  logic signed [15:0]    operand_b_q;
  logic signed [55:0]    part_high;
  logic signed [55:0]    part_low;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [63:0]    product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [63:0]    product_sum;
  logic signed [47:0]    scaled_charge [3];
  logic signed [31:0]    force_value [3];
  logic signed [47:0]    shifted;
  logic signed [31:0]    saturated;

  assign read_slot = SLOT_BITS'(int'(group) * PASS + int'(index));
  assign force_address = slot_address[read_slot];
  assign bank = force_address[7];
  assign group_finished = (state == IDLE) && group_retired[group] && (index == group_count[group]);
  assign force_request = (state == REQUEST);
  assign force_send = (state == SEND) && (credits != 2'd0);
  assign force_sent_bank = bank;
  assign busy = (state != IDLE) || (|group_retired);

  always_comb begin
    group_done = '0;
    group_done[group] = group_finished;
  end

  // Walk the slots of each retired group in order
  fie_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || group_retired[group] || credit_return || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 1'b0;
      index <= '0;
      step <= '0;
      credits <= 2'(PFORCE_CREDITS);
    end else begin
      credits <= credits - (force_send ? 2'd1 : 2'd0) + (credit_return ? 2'd1 : 2'd0);
      case (state)
        IDLE: begin
          if (group_finished) begin
            group <= !group;
            index <= '0;
          end else if (group_retired[group]) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (force_grant) begin
            state <= WAIT_DATA;
          end
        end
        WAIT_DATA: begin
          if (force_data_valid) begin
            step <= '0;
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= SEND;
          end
        end
        default: begin
          if (force_send) begin
            index <= index + 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Take the charge and tile from the record
  fie_clock_gate u_particle_gate (
    .clk         (clk),
    .enable      ((state == WAIT_DATA) && force_data_valid),
    .test_enable (scan_en),
    .gated_clk   (particle_clk)
  );

  always_ff @(posedge particle_clk) begin
    charge <= read_data[63:48];
    tile_x <= read_data[15];
    tile_y <= read_data[31];
  end

  // Feed the three charge products, then the three scale products
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (step)
      4'd0: begin
        operand_a = read_accumulator[0];
        operand_b = charge;
      end
      4'd1: begin
        operand_a = read_accumulator[1];
        operand_b = charge;
      end
      4'd2: begin
        operand_a = read_accumulator[2];
        operand_b = charge;
      end
      4'd4: begin
        operand_a = scaled_charge[0];
        operand_b = bank_scale[bank][0];
      end
      4'd5: begin
        operand_a = scaled_charge[1];
        operand_b = bank_scale[bank][1];
      end
      4'd6: begin
        operand_a = scaled_charge[2];
        operand_b = bank_scale[bank][2];
      end
      default: begin
        operand_a = '0;
        operand_b = '0;
      end
    endcase
  end

  fie_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (state == MULTIPLY),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  // A product is seen three steps after its operands
  assign product_sum = (64'(part_high) <<< 8) + 64'(part_low);

  always_ff @(posedge multiply_clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    part_high <= operand_a_q * $signed(operand_b_q[15:8]);
    part_low <= operand_a_q * $signed({1'b0, operand_b_q[7:0]});
    product <= product_sum;
  end

  fie_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((state == MULTIPLY) && (step >= 4'd3) && (step <= 4'd5)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    case (step)
      4'd3: scaled_charge[0] <= product[63:16];
      4'd4: scaled_charge[1] <= product[63:16];
      default: scaled_charge[2] <= product[63:16];
    endcase
  end

  // Shift by 16 + h and saturate to 32 bits
  assign shifted = $signed(product[63:16]) >>> bank_shift[bank];

  always_comb begin
    if (shifted > 48'sh0000_7FFF_FFFF) begin
      saturated = 32'sh7FFF_FFFF;
    end else if (shifted < -48'sh0000_8000_0000) begin
      saturated = -32'sh8000_0000;
    end else begin
      saturated = shifted[31:0];
    end
  end

  fie_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((state == MULTIPLY) && (step >= 4'd7)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    case (step)
      4'd7: force_value[0] <= saturated;
      4'd8: force_value[1] <= saturated;
      default: force_value[2] <= saturated;
    endcase
  end

  assign force_record = {bank_brick[bank], tile_y, tile_x, force_address[6:0], force_value[2], force_value[1], force_value[0]};

  // Checks wait two edges after the reset, so that no power-up value is judged
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) |-> !(force_send && (credits == 2'd0)))
    else $error("force output: record sent without a credit");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) |-> !(credit_return && !force_send && (credits == 2'(PFORCE_CREDITS))))
    else $error("force output: more credits returned than records sent");

endmodule
