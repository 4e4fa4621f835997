// Pass loader
module fie_pass_loader
  import fie_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int COUNT_BITS = $clog2(PASS_SLOTS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            bank_busy,
  input  logic [1:0]            bank_closed,
  input  logic [1:0][7:0][7:0]  bank_bin_count,

  output logic                  load_request,
  output logic [7:0]            load_address,
  input  logic                  load_grant,

  output logic [SLOT_BITS-1:0]  load_slot,
  output logic [7:0]            load_record_address,
  input  logic                  slot_written,

  input  logic [1:0]            group_free,
  output logic                  pass_start,
  output logic                  pass_ready,
  output logic                  pass_group,
  output logic [COUNT_BITS-1:0] pass_count,
  output logic [2:0]            pass_release,

  output logic                  brick_loaded,
  output logic                  brick_loaded_bank
);

  localparam int PASS = PASS_SLOTS;

  typedef enum logic [2:0] {
    WAIT_BRICK,
    WAIT_GROUP,
    READ,
    WAIT_LOADED,
    NEXT
  } state_t;

  state_t                state;
  logic                  bank;
  logic [2:0]            bin;
  logic [6:0]            index;
  logic [7:0]            remaining;
  logic [COUNT_BITS-1:0] issued;
  logic [COUNT_BITS-1:0] loaded;
  logic                  last_pass;
  logic                  state_clk;
  logic                  tag_clk;
  logic                  busy;

  assign busy = (state != WAIT_BRICK) || (bank_busy[bank] && bank_closed[bank]);
  assign last_pass = (remaining == 8'(pass_count));

  fie_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= WAIT_BRICK;
      bank <= 1'b0;
      bin <= '0;
      index <= '0;
      remaining <= '0;
      issued <= '0;
      loaded <= '0;
      pass_group <= 1'b0;
      pass_count <= '0;
    end else begin
      if (slot_written) begin
        loaded <= loaded + 1'b1;
      end
      case (state)
        WAIT_BRICK: begin
          if (bank_busy[bank] && bank_closed[bank]) begin
            bin <= '0;
            index <= '0;
            remaining <= bank_bin_count[bank][0];
            state <= WAIT_GROUP;
          end
        end

        // Take at most one pass worth of the bin into the next group
        WAIT_GROUP: begin
          if (group_free[pass_group]) begin
            pass_count <= (remaining > 8'(PASS)) ? COUNT_BITS'(PASS) : COUNT_BITS'(remaining);
            issued <= '0;
            loaded <= '0;
            state <= (remaining == 8'd0) ? WAIT_LOADED : READ;
          end
        end

        READ: begin
          if (load_grant) begin
            index <= index + 7'd1;
            issued <= issued + 1'b1;
            if (issued + 1'b1 == pass_count) begin
              state <= WAIT_LOADED;
            end
          end
        end

        WAIT_LOADED: begin
          if (loaded == pass_count) begin
            state <= NEXT;
          end
        end

        // Hand the pass to the sweep and step to the next bin or brick
        default: begin
          pass_group <= !pass_group;
          remaining <= remaining - 8'(pass_count);
          if (!last_pass) begin
            state <= WAIT_GROUP;
          end else if (bin != 3'd7) begin
            bin <= bin + 3'd1;
            remaining <= bank_bin_count[bank][bin + 3'd1];
            state <= WAIT_GROUP;
          end else begin
            bank <= !bank;
            state <= WAIT_BRICK;
          end
        end
      endcase
    end
  end

  assign pass_start = (state == WAIT_GROUP) && group_free[pass_group];
  assign pass_ready = (state == NEXT);
  assign pass_release = !last_pass ? 3'd0 : (bin == 3'd7) ? 3'd4 : 3'd1;
  assign brick_loaded = (state == NEXT) && last_pass && (bin == 3'd7);
  assign brick_loaded_bank = bank;

  assign load_request = (state == READ);
  assign load_address = {bank, index};

  // Tag the record with its slot as the buffer answers
  fie_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (load_grant),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    load_slot <= SLOT_BITS'(int'(pass_group) * PASS + int'(issued));
    load_record_address <= {bank, index};
  end

endmodule
