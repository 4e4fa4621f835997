// Sweep planner and pair issue
module fie_sweep
  import fie_pkg::*;
#(
  localparam int HOLD_ROWS = 12 - LANE_DEPTH,
  localparam int AGE_BITS = (HOLD_ROWS > 1) ? $clog2(HOLD_ROWS) : 1,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int COUNT_BITS = $clog2(PASS_SLOTS + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                pass_start,
  input  logic                                pass_ready,
  input  logic                                pass_group,
  input  logic [COUNT_BITS-1:0]               pass_count,
  input  logic [2:0]                          pass_release,

  input  logic [SLOTS-1:0][2:0]               slot_cell_x,
  input  logic [SLOTS-1:0][2:0]               slot_cell_y,

  input  logic [7:0]                          written,
  output logic [7:0]                          released,
  input  logic                                write_hold,

  output logic                                read_valid,
  output logic                                read_odd,
  output logic [7:0]                          read_address,

  output logic [LANES-1:0]                    issue_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0]     issue_slot,
  output logic [LANES-1:0]                    issue_half,
  output logic [LANES-1:0][AGE_BITS-1:0]      issue_age,
  output logic [LANES-1:0][2:0][1:0]          issue_offset,
  output logic [LANES-1:0][8:0]               issue_tag,

  output logic [1:0]                          group_free,
  output logic [1:0]                          group_retiring,
  output logic [1:0]                          group_retired,
  output logic [1:0][COUNT_BITS-1:0]          group_count,
  input  logic [1:0]                          group_done,

  output logic                                busy
);

  localparam int PASS = PASS_SLOTS;
  localparam int LOCAL_BITS = (PASS > 1) ? $clog2(PASS) : 1;
  localparam int LIST = 2 * PASS;
  localparam int RANK_BITS = $clog2(LIST + 1);
  localparam int WORDS = TILE_BEATS;
  localparam int CANDIDATE_DEPTH = 4;
  localparam int ENTRY_BITS = LOCAL_BITS + 4;
  localparam int CANDIDATE_BITS = LIST * ENTRY_BITS + 3 * RANK_BITS + 1 + 3 * RANK_BITS + 3 * (RANK_BITS + 1) + 2 + 9 + 1 + 1 + 1 + 3;

  // Tile geometry of the two points of each ring word
  function automatic logic [WORDS-1:0][1:0][7:0] word_points();
    for (int word = 0; word < WORDS; word++) begin
      for (int half = 0; half < 2; half++) begin
        int point;
        point = 2 * word + half;
        word_points[word][half] = {4'(point / TILE_SIDE), 4'(point % TILE_SIDE)};
      end
    end
  endfunction

  localparam logic [WORDS-1:0][1:0][7:0] WORD_POINTS = word_points();

  typedef enum logic [2:0] {
    FREE,
    LOADING,
    READY,
    ACTIVE,
    DRAINING,
    RETIRED
  } group_state_t;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    WALK
  } walk_state_t;

  // Group state
  group_state_t           group_state [2];
  logic [COUNT_BITS-1:0]  group_size [2];
  logic [2:0]             group_release [2];
  logic [3:0]             retire_count [2];
  logic                   walk_start;
  logic                   group_clk;

  // Word walk
  walk_state_t            walk_state;
  logic                   walk_group;
  logic [1:0]             walk_plane;
  logic [7:0]             walk_base;
  logic [WORDS-1:0]       word_cover;
  logic [WORDS-1:0]       remaining;
  logic [WORDS-1:0]       word_cover_next;
  logic [WORDS-1:0]       lowest_word;
  logic [WORDS-1:0]       remaining_after;
  logic                   plane_done;
  logic                   planes_ready;
  logic [7:0]             plane_margin;
  logic                   walk_emit;
  logic                   marker_emit;
  logic [2:0]             candidate_credit;
  logic                   walk_clk;
  logic                   cover_clk;

  // Word stage
  logic                   word_valid;
  logic                   word_marker;
  logic                   word_group;
  logic [1:0]             word_plane;
  logic [2:0]             word_ring_slot;
  logic [WORDS-1:0]       word_select;
  logic                   word_last;
  logic [2:0]             word_release;
  logic                   word_clk;
  logic                   word_control_clk;

  // Mask stage
  logic [1:0][7:0]        point_coordinate;
  logic [5:0]             word_index;
  logic [LIST-1:0]        mask_next;
  logic [LIST-1:0][3:0]   offset_next;
  logic                   mask_valid;
  logic                   mask_marker;
  logic                   mask_group;
  logic [1:0]             mask_plane;
  logic [8:0]             mask_tag;
  logic                   mask_last;
  logic [2:0]             mask_release;
  logic [LIST-1:0]        mask_bits;
  logic [LIST-1:0][3:0]   mask_offset;
  logic                   mask_clk;
  logic                   mask_control_clk;

  // Compaction into the candidate queue
  logic [LIST-1:0][RANK_BITS-1:0]  rank;
  logic [LIST-1:0][ENTRY_BITS-1:0] list_next;
  logic [RANK_BITS-1:0]            first_count;
  logic [RANK_BITS-1:0]            second_count;
  logic [CANDIDATE_BITS-1:0]       candidate_push;
  logic [CANDIDATE_BITS-1:0]       candidate_head;
  logic                            candidate_empty;
  logic                            candidate_full;
  logic                            candidate_pop;

  // Candidate at the head of the queue
  logic [LIST-1:0][ENTRY_BITS-1:0] head_list;
  logic [RANK_BITS-1:0]            head_first;
  logic [RANK_BITS-1:0]            head_second;
  logic [RANK_BITS-1:0]            head_both;
  logic                            head_both_fits;
  logic [RANK_BITS-1:0]            head_room_both;
  logic [RANK_BITS-1:0]            head_room_first;
  logic [RANK_BITS-1:0]            head_room_second;
  logic signed [RANK_BITS:0]       head_step_both;
  logic signed [RANK_BITS:0]       head_step_first;
  logic signed [RANK_BITS:0]       head_step_second;
  logic [1:0]                      head_plane;
  logic [8:0]                      head_tag;
  logic                            head_group;
  logic                            head_marker;
  logic                            head_last;
  logic [2:0]                      head_release;
  logic                            head_valid;

  // Issue table
  logic [PASS-1:0]                 table_valid;
  logic [PASS-1:0][SLOT_BITS-1:0]  table_slot;
  logic [PASS-1:0]                 table_half;
  logic [PASS-1:0][AGE_BITS-1:0]   table_age;
  logic [PASS-1:0][2:0][1:0]       table_offset;
  logic [PASS-1:0][8:0]            table_tag;
  logic [RANK_BITS-1:0]            queued_after;
  logic signed [RANK_BITS:0]       queued_step;
  logic signed [RANK_BITS+1:0]     queued_next;
  logic [RANK_BITS-1:0]            both_count;
  logic                            both_fits;
  logic [RANK_BITS-1:0]            room_both;
  logic [RANK_BITS-1:0]            room_first;
  logic [RANK_BITS-1:0]            room_second;
  logic signed [RANK_BITS:0]       step_both;
  logic signed [RANK_BITS:0]       step_first;
  logic signed [RANK_BITS:0]       step_second;
  logic                            first_taken;
  logic                            fit_both;
  logic                            fit_first;
  logic                            fit_second;
  logic                            take;
  logic                            take_read;
  logic [RANK_BITS-1:0]            take_count;
  logic [RANK_BITS-1:0]            take_offset;
  logic                            table_clk;
  logic                            read_clk;

  // Placement stage
  logic                            place_take;
  logic [2:0]                      place_release;
  logic                            place_read;
  logic [RANK_BITS-1:0]            place_queued_after;
  logic [RANK_BITS-1:0]            place_count;
  logic [RANK_BITS-1:0]            place_offset;
  logic [LIST-1:0][ENTRY_BITS-1:0] place_list;
  logic [RANK_BITS-1:0]            place_first;
  logic [1:0]                      place_plane;
  logic [8:0]                      place_tag;
  logic                            place_group;
  logic                            place_control_clk;
  logic                            place_clk;
  logic                            decision_clk;

  // Step each group through load, sweep, drain and force output
  assign walk_start = (walk_state == IDLE) && (group_state[walk_group] == READY) && planes_ready;
  assign walk_emit = (walk_state == WALK) && (candidate_credit != 3'd0);
  assign marker_emit = (walk_state == SETUP) && (group_size[walk_group] == '0) && (candidate_credit != 3'd0);

  fie_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (pass_start || pass_ready || walk_start || candidate_pop || (|group_done)
                  || (group_state[0] == DRAINING) || (group_state[1] == DRAINING) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic retire_now;

    assign retire_now = (group_state[group] == DRAINING) && (retire_count[group] == 4'd0);
    assign group_retiring[group] = retire_now;
    assign group_retired[group] = (group_state[group] == RETIRED);
    assign group_free[group] = (group_state[group] == FREE);
    assign group_count[group] = group_size[group];

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_state[group] <= FREE;
        retire_count[group] <= '0;
      end else begin
        case (group_state[group])
          FREE: begin
            if (pass_start && (pass_group == 1'(group))) begin
              group_state[group] <= LOADING;
            end
          end
          LOADING: begin
            if (pass_ready && (pass_group == 1'(group))) begin
              group_state[group] <= READY;
            end
          end
          READY: begin
            if (walk_start && (walk_group == 1'(group))) begin
              group_state[group] <= ACTIVE;
            end
          end
          // Retire twelve cycles after the read of the last point, which reaches the ring two cycles after this decision
          ACTIVE: begin
            if (candidate_pop && head_last && (head_group == 1'(group))) begin
              group_state[group] <= DRAINING;
              retire_count[group] <= 4'd13;
            end
          end
          DRAINING: begin
            if (retire_now) begin
              group_state[group] <= RETIRED;
            end else begin
              retire_count[group] <= retire_count[group] - 4'd1;
            end
          end
          default: begin
            if (group_done[group]) begin
              group_state[group] <= FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge group_clk) begin
      if (pass_ready && (pass_group == 1'(group))) begin
        group_size[group] <= pass_count;
        group_release[group] <= pass_release;
      end
    end
  end

  // Wait for the four planes of the bin before walking it
  assign plane_margin = written - walk_base;
  assign planes_ready = !plane_margin[7] && (plane_margin >= 8'd4);

  // Mark every ring word that some slot of the pass covers
  always_comb begin
    logic [TILE_SIDE*TILE_SIDE-1:0] point_cover;

    point_cover = '0;
    for (int local_slot = 0; local_slot < PASS; local_slot++) begin
      logic [TILE_SIDE-1:0] column_hit;
      logic [TILE_SIDE-1:0] row_hit;
      int slot;

      slot = int'(walk_group) * PASS + local_slot;
      for (int position = 0; position < TILE_SIDE; position++) begin
        column_hit[position] = (4'(position) >= {1'b0, slot_cell_x[slot]}) && (4'(position) <= {1'b0, slot_cell_x[slot]} + 4'd3);
        row_hit[position] = (4'(position) >= {1'b0, slot_cell_y[slot]}) && (4'(position) <= {1'b0, slot_cell_y[slot]} + 4'd3);
      end
      if (COUNT_BITS'(local_slot) < group_size[walk_group]) begin
        for (int point = 0; point < TILE_SIDE * TILE_SIDE; point++) begin
          point_cover[point] = point_cover[point] | (column_hit[point % TILE_SIDE] && row_hit[point / TILE_SIDE]);
        end
      end
    end
    for (int word = 0; word < WORDS; word++) begin
      word_cover_next[word] = point_cover[2 * word];
      if (2 * word + 1 < TILE_SIDE * TILE_SIDE) begin
        word_cover_next[word] = word_cover_next[word] | point_cover[2 * word + 1];
      end
    end
  end

  // Take the lowest covered word left in the plane
  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      lowest_word[word] = remaining[word] && !seen;
      seen = seen || remaining[word];
    end
  end

  assign remaining_after = remaining & ~lowest_word;
  assign plane_done = (remaining_after == '0);

  fie_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      ((walk_state != IDLE) || (group_state[walk_group] == READY) || walk_emit || candidate_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      walk_state <= IDLE;
      walk_group <= 1'b0;
      walk_plane <= '0;
      walk_base <= '0;
      candidate_credit <= 3'(CANDIDATE_DEPTH);
    end else begin
      candidate_credit <= candidate_credit - ((walk_emit || marker_emit) ? 3'd1 : 3'd0) + (candidate_pop ? 3'd1 : 3'd0);
      case (walk_state)
        IDLE: begin
          if (walk_start) begin
            walk_state <= SETUP;
          end
        end

        // An empty pass sends a marker alone, which releases its planes in order
        SETUP: begin
          walk_plane <= '0;
          if (group_size[walk_group] != '0) begin
            walk_state <= WALK;
          end else if (marker_emit) begin
            walk_base <= walk_base + 8'(group_release[walk_group]);
            walk_group <= !walk_group;
            walk_state <= IDLE;
          end
        end

        default: begin
          if (walk_emit && plane_done) begin
            walk_plane <= walk_plane + 2'd1;
            if (walk_plane == 2'd3) begin
              walk_base <= walk_base + 8'(group_release[walk_group]);
              walk_group <= !walk_group;
              walk_state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  fie_clock_gate u_cover_gate (
    .clk         (clk),
    .enable      ((walk_state == SETUP) || walk_emit),
    .test_enable (scan_en),
    .gated_clk   (cover_clk)
  );

  always_ff @(posedge cover_clk) begin
    if (walk_state == SETUP) begin
      word_cover <= word_cover_next;
      remaining <= word_cover_next;
    end else if (plane_done) begin
      remaining <= word_cover;
    end else begin
      remaining <= remaining_after;
    end
  end

  // Register the chosen word
  fie_clock_gate u_word_control_gate (
    .clk         (clk),
    .enable      (walk_emit || marker_emit || word_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_control_clk)
  );

  always_ff @(posedge word_control_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= walk_emit || marker_emit;
    end
  end

  fie_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (walk_emit || marker_emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_marker <= marker_emit;
    word_group <= walk_group;
    word_plane <= walk_plane;
    word_ring_slot <= walk_base[2:0] + {1'b0, walk_plane};
    word_select <= marker_emit ? '0 : lowest_word;
    word_last <= marker_emit || ((walk_plane == 2'd3) && plane_done);
    word_release <= group_release[walk_group];
  end

  // Look up the word's two points from the one-hot word
  always_comb begin
    point_coordinate = '0;
    word_index = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (word_select[word]) begin
        point_coordinate = point_coordinate | WORD_POINTS[word];
        word_index = word_index | 6'(word);
      end
    end
  end

  // Find the slots that each point covers and its offsets in their supports
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int local_slot = 0; local_slot < PASS; local_slot++) begin
        int slot;
        logic [4:0] column_offset;
        logic [4:0] row_offset;
        logic point_exists;

        slot = int'(word_group) * PASS + local_slot;
        column_offset = {1'b0, point_coordinate[half][3:0]} - {2'b00, slot_cell_x[slot]};
        row_offset = {1'b0, point_coordinate[half][7:4]} - {2'b00, slot_cell_y[slot]};
        point_exists = (half == 0) || (word_index != 6'(WORDS - 1));
        mask_next[half * PASS + local_slot] = point_exists && !word_marker
            && (COUNT_BITS'(local_slot) < group_size[word_group])
            && (column_offset < 5'd4) && (row_offset < 5'd4);
        offset_next[half * PASS + local_slot] = {row_offset[1:0], column_offset[1:0]};
      end
    end
  end

  fie_clock_gate u_mask_control_gate (
    .clk         (clk),
    .enable      (word_valid || mask_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_control_clk)
  );

  always_ff @(posedge mask_control_clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= word_valid;
    end
  end

  fie_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_marker <= word_marker;
    mask_group <= word_group;
    mask_plane <= word_plane;
    mask_tag <= {word_index[0], word_ring_slot, word_index[5:1]};
    mask_last <= word_last;
    mask_release <= word_release;
    mask_bits <= mask_next;
    mask_offset <= offset_next;
  end

  // Rank the pairs, first point ahead of the second, and pack them into a list
  always_comb begin
    logic [RANK_BITS-1:0] count;

    count = '0;
    for (int bit_index = 0; bit_index < LIST; bit_index++) begin
      rank[bit_index] = count;
      count = count + RANK_BITS'(mask_bits[bit_index]);
    end
    first_count = '0;
    for (int bit_index = 0; bit_index < PASS; bit_index++) begin
      first_count = first_count + RANK_BITS'(mask_bits[bit_index]);
    end
    second_count = count - first_count;
  end

  always_comb begin
    for (int position = 0; position < LIST; position++) begin
      list_next[position] = '0;
      for (int bit_index = 0; bit_index < LIST; bit_index++) begin
        if (mask_bits[bit_index] && (rank[bit_index] == RANK_BITS'(position))) begin
          list_next[position] = list_next[position]
              | {LOCAL_BITS'(bit_index % PASS), mask_offset[bit_index]};
        end
      end
    end
  end

  // Work out ahead of the queue how much room each way of taking the word needs
  assign both_count = first_count + second_count;
  assign both_fits = (both_count <= RANK_BITS'(PASS));
  assign room_both = RANK_BITS'(PASS) - both_count;
  assign room_first = RANK_BITS'(PASS) - first_count;
  assign room_second = RANK_BITS'(PASS) - second_count;
  assign step_both = $signed({1'b0, both_count}) - (RANK_BITS+1)'(LANES);
  assign step_first = $signed({1'b0, first_count}) - (RANK_BITS+1)'(LANES);
  assign step_second = $signed({1'b0, second_count}) - (RANK_BITS+1)'(LANES);

  assign candidate_push = {list_next, first_count, second_count, both_count, both_fits, room_both, room_first, room_second,
                           step_both, step_first, step_second, mask_plane, mask_tag, mask_group, mask_marker, mask_last, mask_release};

  fie_fifo #(
    .WIDTH (CANDIDATE_BITS),
    .DEPTH (CANDIDATE_DEPTH)
  ) u_candidates (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mask_valid),
    .push_data (candidate_push),
    .pop       (candidate_pop),
    .pop_data  (candidate_head),
    .empty     (candidate_empty),
    .full      (candidate_full),
    .count     ()
  );

  assign {head_list, head_first, head_second, head_both, head_both_fits, head_room_both, head_room_first, head_room_second,
          head_step_both, head_step_first, head_step_second, head_plane, head_tag, head_group, head_marker, head_last, head_release} = candidate_head;
  assign head_valid = !candidate_empty;

  // Read a word only if all its pairs issue within the hold limit
  assign fit_both = !first_taken && head_both_fits && (queued_after <= head_room_both);
  assign fit_first = !first_taken && (head_first != '0) && (queued_after <= head_room_first);
  assign fit_second = first_taken && (queued_after <= head_room_second);
  assign take = head_valid && (head_marker || (!write_hold && (fit_both || fit_first || fit_second)));
  assign take_read = take && !head_marker;
  assign candidate_pop = head_valid && (head_marker || (!write_hold && (fit_both || fit_second)));
  assign take_offset = first_taken ? head_first : '0;

  always_comb begin
    if (head_marker) begin
      take_count = '0;
      queued_step = -(RANK_BITS+1)'(LANES);
    end else if (fit_both) begin
      take_count = head_both;
      queued_step = head_step_both;
    end else if (fit_first) begin
      take_count = head_first;
      queued_step = head_step_first;
    end else begin
      take_count = head_second;
      queued_step = head_step_second;
    end
    if (!take) begin
      queued_step = -(RANK_BITS+1)'(LANES);
    end
  end

  // Keep the count of pairs that wait after the next pop
  assign queued_next = $signed({2'b00, queued_after}) + (RANK_BITS+2)'(queued_step);

  fie_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (take || (queued_after != '0) || first_taken || candidate_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!rst_n) begin
      queued_after <= '0;
      first_taken <= 1'b0;
    end else begin
      queued_after <= queued_next[RANK_BITS+1] ? '0 : RANK_BITS'(queued_next);
      if (candidate_pop) begin
        first_taken <= 1'b0;
      end else if (take) begin
        first_taken <= 1'b1;
      end
    end
  end

  // Place the pairs a cycle after the decision to keep the list rotation out of the decision loop.
  // Planes are released a cycle later still, once the last read of the bin has reached the ring.
  fie_clock_gate u_place_control_gate (
    .clk         (clk),
    .enable      (take || place_take || place_read || (queued_after != '0) || (place_queued_after != '0) || (place_release != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (place_control_clk)
  );

  always_ff @(posedge place_control_clk) begin
    if (!rst_n) begin
      place_take <= 1'b0;
      place_read <= 1'b0;
      place_queued_after <= '0;
      place_release <= '0;
      released <= '0;
    end else begin
      place_take <= take;
      place_read <= take_read;
      place_queued_after <= queued_after;
      place_release <= (candidate_pop && head_last) ? head_release : 3'd0;
      released <= released + 8'(place_release);
    end
  end

  fie_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_count <= take_count;
    place_offset <= take_offset;
    place_list <= head_list;
    place_first <= head_first;
    place_plane <= head_plane;
    place_tag <= head_tag;
    place_group <= head_group;
  end

  fie_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (place_take || (|table_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Shift the table by one row of lanes and place the new pairs behind the queue
  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      for (int position = 0; position < PASS; position++) begin
        logic [RANK_BITS-1:0] list_index;

        list_index = RANK_BITS'(position) - place_queued_after + place_offset;
        if (RANK_BITS'(position) < place_queued_after) begin
          if (position + LANES < PASS) begin
            table_valid[position] <= table_valid[position + LANES];
            table_slot[position] <= table_slot[position + LANES];
            table_half[position] <= table_half[position + LANES];
            table_age[position] <= table_age[position + LANES];
            table_offset[position] <= table_offset[position + LANES];
            table_tag[position] <= table_tag[position + LANES];
          end else begin
            table_valid[position] <= 1'b0;
          end
        end else if (place_take && (RANK_BITS'(position) < place_queued_after + place_count)) begin
          table_valid[position] <= 1'b1;
          table_slot[position] <= SLOT_BITS'(int'(place_group) * PASS + int'(place_list[list_index][ENTRY_BITS-1:4]));
          table_half[position] <= (list_index >= place_first);
          table_age[position] <= AGE_BITS'(position / LANES);
          table_offset[position] <= {place_plane, place_list[list_index][3:2], place_list[list_index][1:0]};
          table_tag[position] <= place_tag;
        end else begin
          table_valid[position] <= 1'b0;
        end
      end
    end
  end

  // Send the read to the ring
  fie_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (place_read || read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= place_read;
    end
  end

  always_ff @(posedge read_clk) begin
    read_odd <= place_tag[8];
    read_address <= place_tag[7:0];
  end

  // Pop the first row to the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    assign issue_valid[lane] = table_valid[lane];
    assign issue_slot[lane] = table_slot[lane];
    assign issue_half[lane] = table_half[lane];
    assign issue_age[lane] = table_age[lane];
    assign issue_offset[lane] = table_offset[lane];
    assign issue_tag[lane] = table_tag[lane];
  end

  assign busy = (walk_state != IDLE) || word_valid || mask_valid || head_valid || place_take || (|table_valid)
      || (group_state[0] != FREE) || (group_state[1] != FREE);

  // Checks wait two edges after the reset, so that no power-up value is judged
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) |-> !(mask_valid && candidate_full))
    else $error("sweep: candidate queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(rst_n, 2) |-> !(candidate_pop && head_last && (group_state[head_group] != ACTIVE)))
    else $error("sweep: pass ends in a group that is not active");

endmodule
