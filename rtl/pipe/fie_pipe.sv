// Pipe partition
module fie_pipe
  import fie_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        plane_valid,
  input  logic [63:0]                 plane_data,
  input  logic                        plane_last,
  output logic                        plane_credit,

  input  logic                        ptcl_valid,
  input  logic [1:0]                  ptcl_kind,
  input  logic [63:0]                 ptcl_data,
  output logic                        ptcl_credit,

  output logic                        pforce_valid,
  output logic [127:0]                pforce_data,
  input  logic                        pforce_credit,

  output logic                        status_busy,

  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PIPE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PIPE_SCAN_CHAINS-1:0] scan_out
);

  localparam int HOLD_ROWS = 12 - LANE_DEPTH;
  localparam int AGE_BITS = (HOLD_ROWS > 1) ? $clog2(HOLD_ROWS) : 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(PASS_SLOTS + 1);

  // Reset and port registers
  logic                        rst_n;
  logic                        reset_clk;
  logic                        plane_valid_q;
  logic [63:0]                 plane_data_q;
  logic                        plane_last_q;
  logic                        ptcl_valid_q;
  logic [1:0]                  ptcl_kind_q;
  logic [63:0]                 ptcl_data_q;
  logic                        pforce_credit_q;
  logic                        input_control_clk;
  logic                        plane_input_clk;
  logic                        ptcl_input_clk;
  logic                        output_control_clk;
  logic                        force_output_clk;

  // Input queues
  logic [64:0]                 plane_head;
  logic                        plane_empty;
  logic                        plane_full;
  logic                        plane_pop;
  logic [65:0]                 ptcl_head;
  logic                        ptcl_empty;
  logic                        ptcl_full;
  logic                        ptcl_pop;

  // Plane ring
  logic [7:0]                        planes_written;
  logic [7:0]                        planes_released;
  logic                              write_hold;
  logic                              read_valid;
  logic                              read_odd;
  logic [7:0]                        read_address;
  logic [HOLD_ROWS-1:0][63:0]        history_data;
  logic [HOLD_ROWS-1:0]              history_valid;
  logic [HOLD_ROWS-1:0][8:0]         history_tag;

  // Particle buffer
  logic                              load_request;
  logic [7:0]                        load_address;
  logic                              load_grant;
  logic                              load_data_valid;
  logic                              force_request;
  logic [7:0]                        force_address;
  logic                              force_grant;
  logic                              force_data_valid;
  logic [63:0]                       particle_data;
  logic [1:0]                        bank_busy;
  logic [1:0]                        bank_closed;
  logic [1:0][7:0][7:0]              bank_bin_count;
  logic [1:0][22:0]                  bank_brick;
  logic [1:0][2:0][15:0]             bank_scale;
  logic [1:0][3:0]                   bank_shift;
  logic                              brick_loaded;
  logic                              brick_loaded_bank;

  // Loader and weight generator
  logic [SLOT_BITS-1:0]              load_slot;
  logic [7:0]                        load_record_address;
  logic                              slot_load_valid;
  logic [SLOT_BITS-1:0]              slot_load_index;
  logic [7:0]                        slot_load_address;
  logic [2:0]                        slot_load_cell_x;
  logic [2:0]                        slot_load_cell_y;
  logic [2:0][2:0][11:0]             slot_load_powers;
  logic                              pass_start;
  logic                              pass_ready;
  logic                              pass_group;
  logic [COUNT_BITS-1:0]             pass_count;
  logic [2:0]                        pass_release;

  // Slots and groups
  logic [SLOTS-1:0][2:0][2:0][11:0]  slot_powers;
  logic [SLOTS-1:0][2:0]             slot_cell_x;
  logic [SLOTS-1:0][2:0]             slot_cell_y;
  logic [SLOTS-1:0][7:0]             slot_address;
  logic [1:0]                        group_free;
  logic [1:0]                        group_retiring;
  logic [1:0]                        group_retired;
  logic [1:0][COUNT_BITS-1:0]        group_count;
  logic [1:0]                        group_done;
  logic                              sweep_busy;

  // Lanes
  logic [LANES-1:0]                  issue_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]   issue_slot;
  logic [LANES-1:0]                  issue_half;
  logic [LANES-1:0][AGE_BITS-1:0]    issue_age;
  logic [LANES-1:0][2:0][1:0]        issue_offset;
  logic [LANES-1:0][8:0]             issue_tag;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]   lane_slot;
  logic [LANES-1:0][2:0][47:0]       lane_contribution;
  logic [LANES-1:0][3:0]             lane_age;

  // Force output
  logic [SLOT_BITS-1:0]              read_slot;
  logic [2:0][47:0]                  read_accumulator;
  logic                              force_send;
  logic [127:0]                      force_record;
  logic                              force_sent_bank;
  logic                              force_busy;
  logic                              busy;

  // Register the reset once at the pipe edge
  fie_clock_gate u_reset_gate (
    .clk         (core_clk),
    .enable      (!(core_rst_n && rst_n)),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    rst_n <= core_rst_n;
  end

  // Input registers
  fie_clock_gate u_input_control_gate (
    .clk         (core_clk),
    .enable      (plane_valid || plane_valid_q || ptcl_valid || ptcl_valid_q || pforce_credit || pforce_credit_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_control_clk)
  );

  always_ff @(posedge input_control_clk) begin
    if (!rst_n) begin
      plane_valid_q <= 1'b0;
      ptcl_valid_q <= 1'b0;
      pforce_credit_q <= 1'b0;
    end else begin
      plane_valid_q <= plane_valid;
      ptcl_valid_q <= ptcl_valid;
      pforce_credit_q <= pforce_credit;
    end
  end

  fie_clock_gate u_plane_input_gate (
    .clk         (core_clk),
    .enable      (plane_valid),
    .test_enable (scan_en),
    .gated_clk   (plane_input_clk)
  );

  always_ff @(posedge plane_input_clk) begin
    plane_data_q <= plane_data;
    plane_last_q <= plane_last;
  end

  fie_clock_gate u_ptcl_input_gate (
    .clk         (core_clk),
    .enable      (ptcl_valid),
    .test_enable (scan_en),
    .gated_clk   (ptcl_input_clk)
  );

  always_ff @(posedge ptcl_input_clk) begin
    ptcl_kind_q <= ptcl_kind;
    ptcl_data_q <= ptcl_data;
  end

  // Input queues, one credit an entry
  fie_fifo #(
    .WIDTH (65),
    .DEPTH (PLANE_CREDITS)
  ) u_plane_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (plane_valid_q),
    .push_data ({plane_last_q, plane_data_q}),
    .pop       (plane_pop),
    .pop_data  (plane_head),
    .empty     (plane_empty),
    .full      (plane_full),
    .count     ()
  );

  fie_fifo #(
    .WIDTH (66),
    .DEPTH (PTCL_CREDITS)
  ) u_ptcl_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ptcl_valid_q),
    .push_data ({ptcl_kind_q, ptcl_data_q}),
    .pop       (ptcl_pop),
    .pop_data  (ptcl_head),
    .empty     (ptcl_empty),
    .full      (ptcl_full),
    .count     ()
  );

  fie_plane_ring u_plane_ring (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (!plane_empty),
    .beat_data     (plane_head[63:0]),
    .beat_last     (plane_head[64]),
    .beat_pop      (plane_pop),
    .released      (planes_released),
    .written       (planes_written),
    .write_hold    (write_hold),
    .read_valid    (read_valid),
    .read_odd      (read_odd),
    .read_address  (read_address),
    .history_data  (history_data),
    .history_valid (history_valid),
    .history_tag   (history_tag)
  );

  fie_particle_buf u_particle_buf (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .item_valid        (!ptcl_empty),
    .item_kind         (ptcl_head[65:64]),
    .item_data         (ptcl_head[63:0]),
    .item_pop          (ptcl_pop),
    .load_request      (load_request),
    .load_address      (load_address),
    .load_grant        (load_grant),
    .load_data_valid   (load_data_valid),
    .force_request     (force_request),
    .force_address     (force_address),
    .force_grant       (force_grant),
    .force_data_valid  (force_data_valid),
    .read_data         (particle_data),
    .brick_loaded      (brick_loaded),
    .brick_loaded_bank (brick_loaded_bank),
    .force_sent        (force_send),
    .force_sent_bank   (force_sent_bank),
    .bank_busy         (bank_busy),
    .bank_closed       (bank_closed),
    .bank_bin_count    (bank_bin_count),
    .bank_brick        (bank_brick),
    .bank_scale        (bank_scale),
    .bank_shift        (bank_shift)
  );

  fie_pass_loader u_pass_loader (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bank_busy           (bank_busy),
    .bank_closed         (bank_closed),
    .bank_bin_count      (bank_bin_count),
    .load_request        (load_request),
    .load_address        (load_address),
    .load_grant          (load_grant),
    .load_slot           (load_slot),
    .load_record_address (load_record_address),
    .slot_written        (slot_load_valid),
    .group_free          (group_free),
    .pass_start          (pass_start),
    .pass_ready          (pass_ready),
    .pass_group          (pass_group),
    .pass_count          (pass_count),
    .pass_release        (pass_release),
    .brick_loaded        (brick_loaded),
    .brick_loaded_bank   (brick_loaded_bank)
  );

  fie_weight_gen u_weight_gen (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (load_data_valid),
    .in_record   (particle_data),
    .in_slot     (load_slot),
    .in_address  (load_record_address),
    .out_valid   (slot_load_valid),
    .out_slot    (slot_load_index),
    .out_address (slot_load_address),
    .out_cell_x  (slot_load_cell_x),
    .out_cell_y  (slot_load_cell_y),
    .out_powers  (slot_load_powers)
  );

  fie_slots u_slots (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load_valid        (slot_load_valid),
    .load_slot         (slot_load_index),
    .load_powers       (slot_load_powers),
    .load_cell_x       (slot_load_cell_x),
    .load_cell_y       (slot_load_cell_y),
    .load_address      (slot_load_address),
    .slot_powers       (slot_powers),
    .slot_cell_x       (slot_cell_x),
    .slot_cell_y       (slot_cell_y),
    .slot_address      (slot_address),
    .lane_valid        (lane_valid),
    .lane_slot         (lane_slot),
    .lane_contribution (lane_contribution),
    .lane_age          (lane_age),
    .read_slot         (read_slot),
    .read_accumulator  (read_accumulator),
    .group_retiring    (group_retiring),
    .group_retired     (group_retired)
  );

  fie_sweep u_sweep (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_ready     (pass_ready),
    .pass_group     (pass_group),
    .pass_count     (pass_count),
    .pass_release   (pass_release),
    .slot_cell_x    (slot_cell_x),
    .slot_cell_y    (slot_cell_y),
    .written        (planes_written),
    .released       (planes_released),
    .write_hold     (write_hold),
    .read_valid     (read_valid),
    .read_odd       (read_odd),
    .read_address   (read_address),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_half     (issue_half),
    .issue_age      (issue_age),
    .issue_offset   (issue_offset),
    .issue_tag      (issue_tag),
    .group_free     (group_free),
    .group_retiring (group_retiring),
    .group_retired  (group_retired),
    .group_count    (group_count),
    .group_done     (group_done),
    .busy           (sweep_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fie_lane u_lane (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .issue_valid      (issue_valid[lane]),
      .issue_slot       (issue_slot[lane]),
      .issue_half       (issue_half[lane]),
      .issue_age        (issue_age[lane]),
      .issue_offset     (issue_offset[lane]),
      .issue_tag        (issue_tag[lane]),
      .slot_powers      (slot_powers),
      .history_data     (history_data),
      .history_valid    (history_valid),
      .history_tag      (history_tag),
      .out_valid        (lane_valid[lane]),
      .out_slot         (lane_slot[lane]),
      .out_contribution (lane_contribution[lane]),
      .out_age          (lane_age[lane])
    );
  end

  fie_force_out u_force_out (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .group_retired    (group_retired),
    .group_count      (group_count),
    .group_done       (group_done),
    .read_slot        (read_slot),
    .read_accumulator (read_accumulator),
    .slot_address     (slot_address),
    .force_request    (force_request),
    .force_address    (force_address),
    .force_grant      (force_grant),
    .force_data_valid (force_data_valid),
    .read_data        (particle_data),
    .bank_brick       (bank_brick),
    .bank_scale       (bank_scale),
    .bank_shift       (bank_shift),
    .credit_return    (pforce_credit_q),
    .force_send       (force_send),
    .force_record     (force_record),
    .force_sent_bank  (force_sent_bank),
    .busy             (force_busy)
  );

  // Busy while a brick's planes or particles are still held
  assign busy = !plane_empty || !ptcl_empty || plane_valid_q || ptcl_valid_q || (|bank_busy)
      || (planes_written != planes_released) || sweep_busy || force_busy || pforce_valid;

  // Output registers
  fie_clock_gate u_output_control_gate (
    .clk         (core_clk),
    .enable      (plane_pop || plane_credit || ptcl_pop || ptcl_credit || force_send || pforce_valid
                  || (busy != status_busy) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_control_clk)
  );

  always_ff @(posedge output_control_clk) begin
    if (!rst_n) begin
      plane_credit <= 1'b0;
      ptcl_credit <= 1'b0;
      pforce_valid <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      plane_credit <= plane_pop;
      ptcl_credit <= ptcl_pop;
      pforce_valid <= force_send;
      status_busy <= busy;
    end
  end

  fie_clock_gate u_force_output_gate (
    .clk         (core_clk),
    .enable      (force_send),
    .test_enable (scan_en),
    .gated_clk   (force_output_clk)
  );

  always_ff @(posedge force_output_clk) begin
    pforce_data <= force_record;
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Check that the top never sends past its credits, from two edges after the reset on
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) |-> !(plane_valid_q && plane_full))
    else $error("pipe: plane beat arrived with the plane queue full");

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) |-> !(ptcl_valid_q && ptcl_full))
    else $error("pipe: particle beat arrived with the particle queue full");

endmodule
