// Starling-FIE top-level testbench
module fie_tb;
  import fie_pkg::*;

  // Case memories
  localparam int MAX_GRIDS = 8;
  localparam int MAX_BRICKS = 64;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_FORCES = 8192;
  localparam int CONFIGS = 4;
  localparam int MAX_SENT = 512;
  localparam int MAX_EPOCHS = 256;

  // Brick library, in the generator's order
  localparam int KIND_WORK = 1;
  localparam int KIND_SMALL = 2;
  localparam int KIND_UNEVEN = 3;
  localparam int KIND_BINS = 4;
  localparam int KIND_SHORT = 5;
  localparam int KIND_LONG = 6;
  localparam int KIND_OVERFLOW = 7;
  localparam int KIND_ORDER = 8;
  localparam int KIND_RANGE = 9;
  localparam int KIND_EMPTY = 10;
  localparam int KIND_SATURATE = 11;
  localparam int KIND_RANDOM = 12;
  localparam int KIND_CLUSTER = 13;
  localparam int KIND_REORDER = 14;
  localparam int WORK_BRICKS = 9;
  localparam int DEF_WORK = 0;
  localparam int DEF_SMALL = 9;
  localparam int DEF_UNEVEN = 17;
  localparam int DEF_BINS = 21;
  localparam int DEF_SHORT = 23;
  localparam int DEF_LONG = 24;
  localparam int DEF_OVERFLOW = 25;
  localparam int DEF_ORDER = 26;
  localparam int DEF_RANGE = 27;
  localparam int DEF_EMPTY = 28;
  localparam int DEF_SATURATE = 29;
  localparam int DEF_RANDOM = 30;
  localparam int DEF_CLUSTER = 34;
  localparam int DEF_REORDER = 36;
  localparam int DEF_COUNT = 37;

  // Register map
  localparam logic [11:0] REG_SCALE_X = 12'h000;
  localparam logic [11:0] REG_SCALE_Y = 12'h004;
  localparam logic [11:0] REG_SCALE_Z = 12'h008;
  localparam logic [11:0] REG_GEOMETRY = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_GRID_ERRORS = 12'h018;
  localparam logic [11:0] REG_PART_ERRORS = 12'h01C;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam longint STALL_CYCLES = 15000;
  localparam int MAX_ERRORS = 20;
  localparam int SYNC_STAGES = 2;
  localparam int POLL_READS = 64;

  // Ports of the design
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic grid_valid;
  logic grid_ready;
  logic [63:0] grid_data;
  logic grid_last;
  logic part_valid;
  logic part_ready;
  logic [63:0] part_data;
  logic part_last;
  logic force_valid;
  logic force_ready;
  logic [127:0] force_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  starling_fie dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .grid_valid    (grid_valid),
    .grid_ready    (grid_ready),
    .grid_data     (grid_data),
    .grid_last     (grid_last),
    .part_valid    (part_valid),
    .part_ready    (part_ready),
    .part_data     (part_data),
    .part_last     (part_last),
    .force_valid   (force_valid),
    .force_ready   (force_ready),
    .force_data    (force_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name;
  string cases_dir;
  int seed;
  int phases;
  real core_period_ns;
  real fabric_period_ns;
  longint max_cycles;

  // Cases
  logic [31:0] meta [0:7];
  logic [63:0] configs [0:CONFIGS-1];
  logic [63:0] grids [0:MAX_GRIDS*BRICK_BEATS-1];
  logic [319:0] bricks [0:MAX_BRICKS-1];
  logic [67:0] beats [0:MAX_BEATS-1];
  logic [399:0] forces [0:MAX_FORCES-1];
  int local_force [MAX_BRICKS][512];

  // Bookkeeping of the bricks opened since the core reset
  int sent_count;
  int sent_def [MAX_SENT];
  int sent_epoch [MAX_SENT];
  int sent_received [MAX_SENT];
  int sent_tile_received [MAX_SENT][4];
  longint sent_done_cycle [MAX_SENT];
  logic [511:0] sent_seen [MAX_SENT];
  int low_open [4];
  int outstanding;
  int epoch_count;
  int current_epoch;
  logic [3:0] epoch_mask [MAX_EPOCHS];
  int expect_short;
  int expect_long;
  int expect_overflow;
  int expect_order;
  int expect_range;

  // Progress and verdict
  longint cycle = 0;
  longint last_record_cycle;
  longint records_checked;
  int error_count;
  bit finished;

  // Link drivers
  int grid_queue [$];
  int grid_opened;
  int grid_def;
  int grid_beat;
  bit grid_fire;
  int grid_gap_pct;
  longint grid_beats_taken;
  int part_queue [$];
  int part_epoch_queue [$];
  int part_def;
  int part_beat;
  bit part_fire;
  int part_gap_pct;
  longint part_beats_taken;
  int force_ready_pct;
  bit force_hold;

  // Bus master
  typedef struct packed {
    logic        sel;
    logic [11:0] addr;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        error;
    logic        check;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [7:0]  other_wait;
    logic [31:0] tag;
  } ahb_transfer_t;

  ahb_transfer_t ahb_queue [$];
  ahb_transfer_t address_phase;
  ahb_transfer_t data_phase;
  bit data_busy;
  int data_cycles;
  int reset_waits;
  bit error_started;
  bit fabric_reset_seen;
  bit bus_live;
  longint address_reset_cycle;
  bit ahb_taken;
  bit other_ready;
  bit fabric_up;
  int ahb_next_tag;
  logic [31:0] ahb_result [int];
  bit ahb_done [int];

  // Reporting
  function automatic void fail(input string text);
    error_count++;
    $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  function automatic int def_field(input int def, input int field);
    return int'(bricks[def][32*field +: 32]);
  endfunction

  function automatic int def_tile_count(input int def, input int tile);
    return int'(bricks[def][288 + 8*tile +: 8]);
  endfunction

  function automatic int saturated(input int value);
    return value > 255 ? 255 : value;
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    fabric_period_ns = 2.0;
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    #(0.37);
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Load the cases and index the force records
  task automatic load_cases();
    string prefix;
    prefix = {cases_dir, "/"};
    $readmemh({prefix, "meta.hex"}, meta);
    $readmemh({prefix, "configs.hex"}, configs);
    $readmemh({prefix, "grids.hex"}, grids);
    $readmemh({prefix, "bricks.hex"}, bricks);
    $readmemh({prefix, "particles.hex"}, beats);
    $readmemh({prefix, "forces.hex"}, forces);
    if ($isunknown(meta[0]) || meta[0] != LANES)
      fail($sformatf("cases were generated for LANES %0d, the design has %0d: run model/gen_cases.py", meta[0], LANES));
    if (meta[2] != DEF_COUNT || meta[5] != CONFIGS)
      fail($sformatf("cases hold %0d bricks and %0d configurations, the bench expects %0d and %0d", meta[2], meta[5], DEF_COUNT, CONFIGS));
    for (int def = 0; def < MAX_BRICKS; def++)
      for (int ident = 0; ident < 512; ident++)
        local_force[def][ident] = -1;
    for (int def = 0; def < DEF_COUNT; def++) begin
      int first;
      int count;
      if (def_field(def, 0) != expected_kind(def))
        fail($sformatf("brick %0d of the cases is of kind %0d, the bench expects %0d", def, def_field(def, 0), expected_kind(def)));
      first = def_field(def, 5);
      count = def_field(def, 6);
      for (int index = first; index < first + count; index++)
        local_force[def][int'(forces[index][392:384])] = index;
    end
    $display("bench: loaded %0d bricks, %0d particle beats and %0d force records from %s", meta[2], meta[3], meta[4], cases_dir);
  endtask

  function automatic int expected_kind(input int def);
    if (def < DEF_SMALL)
      return KIND_WORK;
    if (def < DEF_UNEVEN)
      return KIND_SMALL;
    if (def < DEF_BINS)
      return KIND_UNEVEN;
    if (def < DEF_SHORT)
      return KIND_BINS;
    if (def < DEF_RANDOM)
      return KIND_SHORT + def - DEF_SHORT;
    if (def < DEF_CLUSTER)
      return KIND_RANDOM;
    if (def < DEF_REORDER)
      return KIND_CLUSTER;
    return KIND_REORDER;
  endfunction

  // Configuration epochs
  // Bricks that open while the core's configuration cannot change share an epoch. Its mask holds the
  // configurations still possible, and the first record of the epoch narrows it to the one taken.
  function automatic int new_epoch(input logic [3:0] mask);
    epoch_mask[epoch_count] = mask;
    current_epoch = epoch_count;
    epoch_count++;
    return current_epoch;
  endfunction

  function automatic void register_brick(input int def, input int epoch);
    if (sent_count >= MAX_SENT) begin
      fail("too many bricks for the bench's tables");
      return;
    end
    sent_def[sent_count] = def;
    sent_epoch[sent_count] = epoch;
    sent_received[sent_count] = 0;
    sent_seen[sent_count] = '0;
    sent_done_cycle[sent_count] = 0;
    for (int tile = 0; tile < 4; tile++)
      sent_tile_received[sent_count][tile] = 0;
    outstanding += def_field(def, 6);
    expect_short = saturated(expect_short + def_field(def, 7) % 256);
    expect_long = saturated(expect_long + (def_field(def, 7) >> 8) % 256);
    expect_overflow = saturated(expect_overflow + def_field(def, 8) % 256);
    expect_order = saturated(expect_order + (def_field(def, 8) >> 8) % 256);
    expect_range = saturated(expect_range + (def_field(def, 8) >> 16) % 256);
    sent_count++;
  endfunction

  // Check one force record against the model
  function automatic void check_record(input logic [127:0] record);
    int brick;
    int ident;
    int def;
    int index;
    int tile;
    logic [3:0] matched;
    logic [3:0] mask;
    string expected;
    records_checked++;
    last_record_cycle = cycle;
    if ($isunknown(record)) begin
      fail($sformatf("force record with unknown bits: %h", record));
      return;
    end
    brick = int'(record[127:105]);
    ident = int'(record[104:96]);
    tile = int'(record[104:103]);
    if (brick >= sent_count) begin
      fail($sformatf("force record %h names brick %0d, but %0d bricks were opened since the core reset", record, brick, sent_count));
      return;
    end
    def = sent_def[brick];
    index = local_force[def][ident];
    if (index < 0) begin
      fail($sformatf("force record %h: brick %0d (case %0d) has no particle with tile %0d index %0d", record, brick, def, tile, ident % 128));
      return;
    end
    if (sent_seen[brick][ident]) begin
      fail($sformatf("force record %h: particle ID %h came twice", record, record[127:96]));
      return;
    end
    sent_seen[brick][ident] = 1'b1;
    mask = epoch_mask[sent_epoch[brick]];
    matched = '0;
    for (int config_index = 0; config_index < CONFIGS; config_index++)
      if (mask[config_index] && forces[index][96*config_index +: 96] == record[95:0])
        matched[config_index] = 1'b1;
    if (matched == '0) begin
      expected = "";
      for (int config_index = 0; config_index < CONFIGS; config_index++)
        if (mask[config_index])
          expected = {expected, $sformatf(" config %0d: %h", config_index, forces[index][96*config_index +: 96])};
      fail($sformatf("force record ID %h (brick %0d, case %0d, tile %0d, index %0d): Fz Fy Fx %h, expected%s",
                     record[127:96], brick, def, tile, ident % 128, record[95:0], expected));
    end else
      epoch_mask[sent_epoch[brick]] = matched;
    sent_received[brick]++;
    sent_tile_received[brick][tile]++;
    outstanding--;
    if (sent_received[brick] == def_field(def, 6))
      sent_done_cycle[brick] = cycle;

    // Check the ordering rule of the force link
    while (low_open[tile] < sent_count && sent_tile_received[low_open[tile]][tile] == def_tile_count(sent_def[low_open[tile]], tile))
      low_open[tile]++;
    if (low_open[tile] <= brick - 2)
      fail($sformatf("force record of brick %0d tile %0d left before brick %0d of that tile was complete", brick, tile, low_open[tile]));
  endfunction

  // Ready and valid outputs while the core domain is in reset
  function automatic void check_core_quiet(input string when);
    if (grid_ready !== 1'b0 || part_ready !== 1'b0 || force_valid !== 1'b0)
      fail($sformatf("core reset %s: grid_ready %b part_ready %b force_valid %b, all must be low", when, grid_ready, part_ready, force_valid));
  endfunction

  always @(negedge core_rst_n) begin
    #(0.001);
    if (core_rst_n === 1'b0 && cycle > 2)
      check_core_quiet("as it falls");
  end

  always @(negedge fabric_rst_n) begin
    #(0.001);
    if (fabric_rst_n === 1'b0 && ahb_hreadyout !== 1'b0 && $realtime > 3.0 * fabric_period_ns)
      fail($sformatf("fabric reset as it falls: ahb_hreadyout %b, must be low", ahb_hreadyout));
  end

  // Grid link source
  function automatic logic [63:0] grid_word(input int def, input int beat);
    if (beat < BRICK_BEATS)
      return grids[def_field(def, 1) * BRICK_BEATS + beat];
    return 64'hDEAD_0000_0BAD_0000 | 64'(beat);
  endfunction

  initial begin
    grid_valid = 1'b0;
    grid_data = '0;
    grid_last = 1'b0;
    grid_def = -1;
    grid_opened = 0;
    grid_beat = 0;
    grid_fire = 1'b0;
    grid_beats_taken = 0;
    forever begin
      @(negedge core_clk);
      if (grid_fire) begin
        grid_fire = 1'b0;
        grid_beats_taken++;
        grid_valid = 1'b0;
        if (grid_last)
          grid_def = -1;
        else
          grid_beat++;
      end
      if (!grid_valid) begin
        if (grid_def < 0 && grid_queue.size() > 0) begin
          grid_def = grid_queue.pop_front();
          grid_beat = 0;
          grid_opened++;
        end
        if (grid_def >= 0 && $urandom_range(99) >= grid_gap_pct) begin
          grid_valid = 1'b1;
          grid_data = grid_word(grid_def, grid_beat);
          grid_last = grid_beat == def_field(grid_def, 2) - 1;
        end else begin
          grid_data = {$urandom, $urandom};
          grid_last = 1'(($urandom));
        end
      end
      #(core_period_ns / 4.0);
      grid_fire = grid_valid && grid_ready === 1'b1;
    end
  end

  // Particle link source
  initial begin
    part_valid = 1'b0;
    part_data = '0;
    part_last = 1'b0;
    part_def = -1;
    part_beat = 0;
    part_fire = 1'b0;
    part_beats_taken = 0;
    forever begin
      @(negedge core_clk);
      if (part_fire) begin
        part_fire = 1'b0;
        part_beats_taken++;
        part_valid = 1'b0;
        if (part_last)
          part_def = -1;
        else
          part_beat++;
      end
      if (!part_valid) begin
        if (part_def < 0 && part_queue.size() > 0) begin
          part_def = part_queue.pop_front();
          part_beat = 0;
          register_brick(part_def, part_epoch_queue.pop_front());
        end
        if (part_def >= 0 && $urandom_range(99) >= part_gap_pct) begin
          part_valid = 1'b1;
          {part_last, part_data} = beats[def_field(part_def, 3) + part_beat][64:0];
        end else begin
          part_data = {$urandom, $urandom};
          part_last = 1'(($urandom));
        end
      end
      #(core_period_ns / 4.0);
      part_fire = part_valid && part_ready === 1'b1;
    end
  end

  // Force link sink and checks of every cycle
  initial begin
    force_ready = 1'b0;
    forever begin
      @(negedge core_clk);
      force_ready = !force_hold && $urandom_range(99) < force_ready_pct;
      #(core_period_ns / 4.0);
      if (core_rst_n === 1'b0 && cycle > 2)
        check_core_quiet("asserted");
      else if (cycle > 4) begin
        if ($isunknown({grid_ready, part_ready, force_valid}))
          fail($sformatf("unknown link control: grid_ready %b part_ready %b force_valid %b", grid_ready, part_ready, force_valid));
        else if (force_valid && force_ready)
          check_record(force_data);
      end
    end
  end

  // Watchdogs
  always @(posedge core_clk) begin
    if (!finished && cycle > max_cycles) begin
      $display("ERROR: time-out after %0d cycles, %0d records outstanding", cycle, outstanding);
      $display("BENCH FAIL");
      $finish;
    end
    if (!finished && outstanding > 0 && !force_hold && cycle - last_record_cycle > STALL_CYCLES) begin
      $display("ERROR: no force record for %0d cycles with %0d outstanding", STALL_CYCLES, outstanding);
      report_missing();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Bus master with one address phase and one data phase in flight
  // ahb_hready follows the slave of the data phase, and a default slave answers at once while no
  // data phase is open, as after a reset of the master.
  assign ahb_hready = !data_busy ? 1'b1 : data_phase.sel ? ahb_hreadyout : other_ready;

  function automatic ahb_transfer_t idle_transfer();
    ahb_transfer_t transfer;
    transfer = '0;
    transfer.sel = 1'b1;
    transfer.addr = 12'($urandom);
    transfer.trans = HTRANS_IDLE;
    transfer.write = 1'($urandom);
    transfer.size = 3'd2;
    return transfer;
  endfunction

  // A data phase that the fabric reset holds may wait after the reset too, with an OKAY response,
  // before it ends as it would have without the reset
  function automatic void ahb_check_cycle();
    int step;
    // The slave's outputs mean nothing before its first reset
    if (!fabric_reset_seen) begin
      if (fabric_rst_n !== 1'b0)
        return;
      fabric_reset_seen = 1'b1;
    end
    if (fabric_rst_n === 1'b0) begin
      if (ahb_hreadyout !== 1'b0 && $realtime > 3.0 * fabric_period_ns)
        fail($sformatf("fabric reset asserted: ahb_hreadyout %b, must be low", ahb_hreadyout));
      // An ERROR response never starts while the reset holds the transfer
      if (data_busy && data_phase.sel && ahb_hresp === 1'b1 && !error_started && $realtime > 3.0 * fabric_period_ns)
        fail($sformatf("fabric reset asserted: first ERROR cycle to the transfer to %h, which must get both cycles after the reset",
                       data_phase.addr));
      error_started = ahb_hresp === 1'b1;
      if (data_busy)
        reset_waits++;
      return;
    end
    error_started = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    if (!fabric_up) begin
      if (ahb_hreadyout === 1'b1)
        fabric_up = 1'b1;
      return;
    end
    if (!data_busy || !data_phase.sel) begin
      return;
    end
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("unknown bus response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      return;
    end
    if (reset_waits > 0 && reset_waits == data_cycles && ahb_hreadyout == 1'b0 && ahb_hresp == 1'b0) begin
      reset_waits++;
      return;
    end
    step = data_cycles - reset_waits;
    if (data_phase.trans[1] && data_phase.error) begin
      if (step == 0 && !(ahb_hreadyout == 1'b0 && ahb_hresp == 1'b1))
        fail($sformatf("transfer to %h (write %b, size %0d): first cycle of an ERROR response expected, got hreadyout %b hresp %b",
                       data_phase.addr, data_phase.write, data_phase.size, ahb_hreadyout, ahb_hresp));
      if (step == 1 && !(ahb_hreadyout == 1'b1 && ahb_hresp == 1'b1))
        fail($sformatf("transfer to %h: second cycle of an ERROR response expected, got hreadyout %b hresp %b",
                       data_phase.addr, ahb_hreadyout, ahb_hresp));
    end else begin
      if (!(ahb_hreadyout == 1'b1 && ahb_hresp == 1'b0))
        fail($sformatf("transfer to %h (htrans %b, write %b): OKAY without wait expected, got hreadyout %b hresp %b",
                       data_phase.addr, data_phase.trans, data_phase.write, ahb_hreadyout, ahb_hresp));
      if (data_phase.trans[1] && !data_phase.write && data_phase.check
          && (ahb_hrdata & data_phase.expect_mask) !== (data_phase.expect_data & data_phase.expect_mask))
        fail($sformatf("read of %h gave %h, expected %h under mask %h", data_phase.addr, ahb_hrdata, data_phase.expect_data,
                       data_phase.expect_mask));
    end
    if (step > 16)
      fail($sformatf("data phase of the transfer to %h lasts %0d cycles", data_phase.addr, data_cycles));
  endfunction

  initial begin
    data_busy = 1'b0;
    data_cycles = 0;
    reset_waits = 0;
    error_started = 1'b0;
    fabric_reset_seen = 1'b0;
    bus_live = 1'b0;
    address_reset_cycle = -1;
    ahb_taken = 1'b0;
    fabric_up = 1'b0;
    other_ready = 1'b1;
    ahb_next_tag = 1;
    address_phase = idle_transfer();
    data_phase = idle_transfer();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    forever begin
      @(negedge fabric_clk);
      if (ahb_taken) begin
        if (data_busy && data_phase.tag != 0)
          ahb_done[int'(data_phase.tag)] = 1'b1;
        data_busy = 1'b1;
        data_phase = address_phase;
        data_cycles = 0;
        reset_waits = 0;
        if (data_phase.sel && data_phase.trans[1] && fabric_rst_n === 1'b0)
          address_reset_cycle = cycle;
        address_phase = idle_transfer();
      end else if (data_busy)
        data_cycles++;

      // An idle address phase may turn into a transfer even while the bus waits
      if (address_phase.tag == 0 && ahb_queue.size() > 0)
        address_phase = ahb_queue.pop_front();
      ahb_hsel = address_phase.sel;
      ahb_haddr = address_phase.addr;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
      ahb_hburst = address_phase.trans == HTRANS_SEQ ? 3'd1 : 3'd0;
      ahb_hwdata = (data_busy && data_phase.write) ? data_phase.wdata : $urandom;
      other_ready = !(data_busy && !data_phase.sel) || data_cycles >= int'(data_phase.other_wait);
      #(fabric_period_ns / 4.0);
      ahb_check_cycle();
      ahb_taken = ahb_hready === 1'b1;
      if (ahb_taken && data_busy && data_phase.tag != 0)
        ahb_result[int'(data_phase.tag)] = ahb_hrdata;
    end
  end

  function automatic int ahb_push(input logic sel, input logic [11:0] addr, input logic [1:0] trans, input logic write,
                                  input logic [2:0] size, input logic [31:0] wdata, input logic error, input logic check,
                                  input logic [31:0] expect_data, input logic [31:0] expect_mask, input int other_wait);
    ahb_transfer_t transfer;
    transfer.sel = sel;
    transfer.addr = addr;
    transfer.trans = trans;
    transfer.write = write;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.error = error;
    transfer.check = check;
    transfer.expect_data = expect_data;
    transfer.expect_mask = expect_mask;
    transfer.other_wait = 8'(other_wait);
    transfer.tag = 32'(ahb_next_tag);
    ahb_queue.push_back(transfer);
    ahb_next_tag++;
    return ahb_next_tag - 1;
  endfunction

  task automatic ahb_wait(input int tag);
    int waited;
    waited = 0;
    while (!ahb_done.exists(tag)) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("bus transfer %0d did not end", tag));
        return;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_wait(ahb_push(1'b1, addr, HTRANS_NONSEQ, 1'b1, 3'd2, data, 1'b0, 1'b0, '0, '0, 0));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int tag;
    tag = ahb_push(1'b1, addr, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b0, '0, '0, 0);
    ahb_wait(tag);
    data = ahb_result.exists(tag) ? ahb_result[tag] : 'x;
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expect_data);
    ahb_wait(ahb_push(1'b1, addr, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, expect_data, '1, 0));
  endtask

  task automatic ahb_all_done();
    ahb_wait(ahb_push(1'b1, REG_SCALE_X, HTRANS_IDLE, 1'b0, 3'd2, '0, 1'b0, 1'b0, '0, '0, 0));
  endtask

  // Time slots
  // The drivers act on the falling edge and sample a quarter period later, so the sequence acts a tenth
  // of a period after the falling edge to avoid racing them.
  task automatic core_slot();
    @(negedge core_clk);
    #(core_period_ns / 10.0);
  endtask

  task automatic fabric_slot();
    @(negedge fabric_clk);
    #(fabric_period_ns / 10.0);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // Sequence helpers
  task automatic send(input int def);
    grid_queue.push_back(def);
    part_queue.push_back(def);
    part_epoch_queue.push_back(current_epoch);
  endtask

  function automatic bit lists_sent();
    return part_def < 0 && part_queue.size() == 0 && !part_valid;
  endfunction

  function automatic bit grid_sent();
    return grid_def < 0 && grid_queue.size() == 0 && !grid_valid;
  endfunction

  task automatic wait_lists_sent();
    longint start;
    start = cycle;
    while (!lists_sent()) begin
      @(negedge core_clk);
      if (cycle - start > 200000) begin
        fail("particle lists not taken");
        return;
      end
    end
  endtask

  task automatic wait_forces(input string what);
    longint start;
    start = cycle;
    while (outstanding > 0 || !lists_sent() || !grid_sent()) begin
      @(negedge core_clk);
      if (cycle - start > 300000) begin
        fail($sformatf("%s: %0d force records missing", what, outstanding));
        report_missing();
        return;
      end
    end
    $display("bench: %s done at cycle %0d, %0d records checked", what, cycle, records_checked);
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int brick = 0; brick < sent_count; brick++) begin
      int def;
      def = sent_def[brick];
      if (sent_received[brick] != def_field(def, 6)) begin
        $display("  brick %0d (case %0d): %0d of %0d records, tiles %0d %0d %0d %0d", brick, def, sent_received[brick],
                 def_field(def, 6), sent_tile_received[brick][0], sent_tile_received[brick][1],
                 sent_tile_received[brick][2], sent_tile_received[brick][3]);
        shown++;
        if (shown > 8)
          break;
      end
    end
  endfunction

  // A core reset makes both senders drop the brick in progress and start again at the first beat of a
  // brick and of its list
  function automatic void flush_core();
    grid_queue.delete();
    grid_opened = 0;
    grid_def = -1;
    grid_valid = 1'b0;
    grid_fire = 1'b0;
    part_queue.delete();
    part_epoch_queue.delete();
    part_def = -1;
    part_valid = 1'b0;
    part_fire = 1'b0;
    sent_count = 0;
    outstanding = 0;
    for (int tile = 0; tile < 4; tile++)
      low_open[tile] = 0;
    expect_short = 0;
    expect_long = 0;
    expect_overflow = 0;
    expect_order = 0;
    expect_range = 0;
  endfunction

  task automatic core_reset_start();
    core_slot();
    core_rst_n = 1'b0;
    flush_core();
    $display("bench: core reset at cycle %0d", cycle);
  endtask

  task automatic core_reset_end();
    core_slot();
    core_rst_n = 1'b1;
    expect_synchronized_core_release();
  endtask

  task automatic core_reset(input int cycles);
    core_reset_start();
    core_cycles(cycles);
    core_reset_end();
  endtask

  // A release passes the two synchronizer stages, which test_mode bypasses, and one register before the
  // flops behind the ready outputs take it on the next edge
  function automatic int release_quiet_edges();
    return (test_mode === 1'b1 ? 0 : SYNC_STAGES) + 1;
  endfunction

  task automatic expect_synchronized_core_release();
    for (int edge_count = 0; edge_count <= release_quiet_edges(); edge_count++) begin
      if (edge_count > 0)
        @(negedge core_clk);
      #(core_period_ns * 0.15);
      if (grid_ready !== 1'b0 || part_ready !== 1'b0 || force_valid !== 1'b0)
        fail($sformatf("grid_ready %b part_ready %b force_valid %b before rising edge %0d after the core reset ended", grid_ready,
                       part_ready, force_valid, edge_count + 1));
    end
  endtask

  // Ready outputs must rise soon after a core reset that leaves the buffers empty
  task automatic expect_ready_after_reset();
    longint start;
    start = cycle;
    while (!(grid_ready === 1'b1 && part_ready === 1'b1)) begin
      @(negedge core_clk);
      if (cycle - start > 500) begin
        fail("grid_ready and part_ready not high 500 cycles after the core reset ended");
        return;
      end
    end
  endtask

  function automatic void abort_transfers();
    if (data_busy && data_phase.tag != 0) begin
      ahb_done[int'(data_phase.tag)] = 1'b1;
    end
    if (address_phase.tag != 0) begin
      ahb_done[int'(address_phase.tag)] = 1'b1;
    end
    foreach (ahb_queue[index]) begin
      ahb_done[int'(ahb_queue[index].tag)] = 1'b1;
    end
    ahb_queue.delete();
    data_busy = 1'b0;
    ahb_taken = 1'b0;
    address_phase = idle_transfer();
  endfunction

  task automatic fabric_reset_start();
    fabric_slot();
    fabric_rst_n = 1'b0;
    fabric_up = 1'b0;
    abort_transfers();
    $display("bench: fabric reset at cycle %0d", cycle);
  endtask

  task automatic fabric_reset_end();
    fabric_slot();
    fabric_rst_n = 1'b1;
    expect_synchronized_fabric_release();
  endtask

  task automatic fabric_reset(input int cycles);
    fabric_reset_start();
    fabric_cycles(cycles);
    fabric_reset_end();
  endtask

  // Reset the slave alone in the data phase of a bus transfer, while the master goes on
  task automatic fabric_reset_alone(input int tag, input int cycles);
    longint start;
    start = cycle;
    while (!(data_busy && data_phase.tag == 32'(tag))) begin
      fabric_slot();
      if (cycle - start > 5000) begin
        fail($sformatf("bus transfer %0d did not reach its data phase", tag));
        return;
      end
    end
    fabric_rst_n = 1'b0;
    $display("bench: fabric reset alone in the data phase of bus transfer %0d (address %h, slave selected %b) at cycle %0d", tag,
             data_phase.addr, data_phase.sel, cycle);
    fabric_cycles(cycles);
    fabric_reset_end();
  endtask

  task automatic expect_synchronized_fabric_release();
    for (int edge_count = 0; edge_count <= release_quiet_edges(); edge_count++) begin
      if (edge_count > 0)
        @(negedge fabric_clk);
      #(fabric_period_ns * 0.15);
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("ahb_hreadyout high before rising edge %0d after the fabric reset ended", edge_count + 1));
    end
  endtask

  // Count the rising edges from a reset release until the ready output is high
  task automatic measure_core_release(output int edges);
    core_reset_start();
    core_cycles(8);
    core_slot();
    core_rst_n = 1'b1;
    edges = 0;
    #(core_period_ns * 0.15);
    while (grid_ready !== 1'b1 && edges < 100) begin
      @(negedge core_clk);
      #(core_period_ns * 0.15);
      edges++;
    end
    $display("bench: grid_ready high after rising edge %0d of the core release, test_mode %b", edges, test_mode);
    if (edges <= release_quiet_edges())
      fail($sformatf("grid_ready high after rising edge %0d of the core release, test_mode %b", edges, test_mode));
  endtask

  task automatic measure_fabric_release(output int edges);
    fabric_reset_start();
    fabric_cycles(6);
    fabric_slot();
    fabric_rst_n = 1'b1;
    edges = 0;
    #(fabric_period_ns * 0.15);
    while (ahb_hreadyout !== 1'b1 && edges < 100) begin
      @(negedge fabric_clk);
      #(fabric_period_ns * 0.15);
      edges++;
    end
    $display("bench: ahb_hreadyout high after rising edge %0d of the fabric release, test_mode %b", edges, test_mode);
    if (edges <= release_quiet_edges())
      fail($sformatf("ahb_hreadyout high after rising edge %0d of the fabric release, test_mode %b", edges, test_mode));
  endtask

  // The bus must answer soon after a fabric reset ends
  task automatic expect_bus_after_reset();
    int waited;
    waited = 0;
    while (!fabric_up) begin
      @(negedge fabric_clk);
      waited++;
      if (waited > 20) begin
        fail("ahb_hreadyout not high 20 cycles after the fabric reset ended");
        return;
      end
    end
  endtask

  // Configuration
  function automatic logic [15:0] config_scale(input int config_index, input int axis);
    return configs[config_index][16*axis +: 16];
  endfunction

  function automatic logic [3:0] config_shift(input int config_index);
    return configs[config_index][51:48];
  endfunction

  task automatic write_config(input int config_index);
    ahb_write(REG_SCALE_X, {16'($urandom), config_scale(config_index, 0)});
    ahb_write(REG_SCALE_Y, {16'($urandom), config_scale(config_index, 1)});
    ahb_write(REG_SCALE_Z, {16'($urandom), config_scale(config_index, 2)});
    ahb_write(REG_GEOMETRY, {28'($urandom), config_shift(config_index)});
  endtask

  task automatic expect_software_copy(input int config_index);
    ahb_expect(REG_SCALE_X, {16'h0, config_scale(config_index, 0)});
    ahb_expect(REG_SCALE_Y, {16'h0, config_scale(config_index, 1)});
    ahb_expect(REG_SCALE_Z, {16'h0, config_scale(config_index, 2)});
    ahb_expect(REG_GEOMETRY, {28'h0, config_shift(config_index)});
  endtask

  task automatic commit();
    ahb_write(REG_COMMIT, {31'($urandom), 1'b1});
  endtask

  task automatic wait_commit();
    logic [31:0] value;
    for (int poll = 0; poll < 1000; poll++) begin
      ahb_read(REG_COMMIT, value);
      if (value[31:1] !== '0)
        fail($sformatf("COMMIT reads %h, unused bits must be zero", value));
      if (value[0] === 1'b0)
        return;
    end
    fail("COMMIT[0] still high after 1000 polls");
  endtask

  task automatic set_config(input int config_index);
    wait_lists_sent();
    write_config(config_index);
    commit();
    wait_commit();
    void'(new_epoch(4'(1 << config_index)));
    $display("bench: configuration %0d committed at cycle %0d", config_index, cycle);
  endtask

  task automatic expect_errors();
    ahb_expect(REG_GRID_ERRORS, {16'h0, 8'(expect_long), 8'(expect_short)});
    ahb_expect(REG_PART_ERRORS, {8'h0, 8'(expect_range), 8'(expect_order), 8'(expect_overflow)});
  endtask

  task automatic expect_idle_status();
    fabric_cycles(64);
    ahb_expect(REG_STATUS, 32'h0);
  endtask

  // Common start
  // The malformed run powers up with the core reset first, and the fabric reset some fabric cycles after
  // the core reset has ended, before the first status snapshot has crossed. The core reset has cleared the
  // counters and the core is idle, so the first reads after the fabric reset give zero.
  task automatic start_up();
    bit core_first;
    core_first = test_name == "malformed";
    core_rst_n = 1'b0;
    fabric_rst_n = core_first;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    grid_gap_pct = 0;
    part_gap_pct = 0;
    force_ready_pct = 100;
    force_hold = 1'b0;
    void'(new_epoch(4'b0001));
    core_cycles(10);
    if (core_first) begin
      core_reset_end();
      fabric_cycles(2);
      fabric_reset(4);
      expect_bus_after_reset();
      expect_errors();
      ahb_expect(REG_STATUS, 32'h0);
    end else begin
      fabric_reset_end();
      core_reset_end();
      expect_bus_after_reset();
    end
    expect_ready_after_reset();
  endtask

  // Tests
  task automatic test_workload();
    real rate;
    int particles;
    set_config(1);
    for (int index = 0; index < WORK_BRICKS; index++) begin
      if (def_field(DEF_WORK + index, 6) != 128 * LANES)
        fail($sformatf("workload brick %0d holds %0d particles, the design density is %0d", index, def_field(DEF_WORK + index, 6), 128 * LANES));
      send(DEF_WORK + index);
    end
    wait_forces("workload");
    particles = 0;
    for (int brick = 1; brick < WORK_BRICKS; brick++)
      particles += def_field(sent_def[brick], 6);
    rate = real'(sent_done_cycle[WORK_BRICKS-1] - sent_done_cycle[0]) / real'(particles);
    $display("bench: last records of the first and last bricks at cycles %0d and %0d, %0d particles between",
             sent_done_cycle[0], sent_done_cycle[WORK_BRICKS-1], particles);
    $display("FIGURE cycles_per_particle %.3f", rate);
    $display("FIGURE lanes %0d", LANES);
    if (rate * real'(LANES) / 2.0 > 8.0)
      fail($sformatf("cycles_per_particle %.3f at %0d lanes gives %.3f at the two-lane scale, above the goal of 8.0", rate, LANES,
                     rate * real'(LANES) / 2.0));
    expect_errors();
    expect_idle_status();
  endtask

  task automatic test_core_reset();
    int config_index;
    set_config(1);

    // Reset while grid beats, particles and forces all move
    part_gap_pct = 93;
    force_ready_pct = 30;
    send(DEF_SMALL);
    send(DEF_RANDOM);
    send(DEF_SMALL + 1);
    while (!(grid_def == DEF_RANDOM && grid_beat > 900))
      @(negedge core_clk);
    for (int wait_cycles = 0; wait_cycles < 2000 && !(part_def >= 0 && force_valid === 1'b1); wait_cycles++)
      @(negedge core_clk);
    $display("bench: links busy at the reset: grid %b, particles %b, forces %b", grid_def >= 0, part_def >= 0, force_valid === 1'b1);
    core_reset_start();
    fabric_cycles(2);
    ahb_expect(REG_SCALE_X, {16'h0, config_scale(1, 0)});
    ahb_expect(REG_COMMIT, 32'h0);
    core_reset_end();
    part_gap_pct = 0;
    force_ready_pct = 100;
    expect_ready_after_reset();
    core_cycles(300);
    send(DEF_SMALL + 2);
    wait_forces("first reset");
    expect_errors();

    // Reset while records wait at the force link, and offer a brick during it
    send(DEF_RANDOM + 1);
    force_hold = 1'b1;
    while (force_valid !== 1'b1)
      @(negedge core_clk);
    core_cycles(400);
    core_reset_start();
    core_cycles(2);
    void'(new_epoch(4'b0011));
    send(DEF_SMALL + 3);
    core_cycles(3);
    core_reset_end();
    force_hold = 1'b0;
    core_cycles(300);
    void'(new_epoch(4'b0010));
    send(DEF_SMALL + 4);
    wait_forces("second reset");
    expect_errors();

    // Reset with the grid link inside one brick and the particle link inside the next list
    grid_gap_pct = 60;
    send(DEF_SMALL + 5);
    send(DEF_SMALL + 6);
    send(DEF_SMALL + 7);
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      if (grid_def >= 0 && part_def >= 0 && grid_beat > 400 && part_beat > 0 && grid_opened != sent_count)
        break;
      @(negedge core_clk);
    end
    if (!(grid_def >= 0 && part_def >= 0 && grid_opened != sent_count))
      fail("the grid and particle links were not inside different bricks for the reset");
    $display("bench: core reset with grid brick %0d at beat %0d and particle list %0d at beat %0d", grid_opened - 1, grid_beat,
             sent_count - 1, part_beat);
    core_reset(4);
    grid_gap_pct = 0;
    expect_ready_after_reset();
    send(DEF_SMALL + 2);
    send(DEF_SMALL + 3);
    wait_forces("reset with the links on different bricks");
    expect_errors();

    // Commit new factors while the core is in reset, with a particle list waiting when the reset ends.
    // The first brick after the reset must use them.
    set_config(2);
    core_reset_start();
    write_config(3);
    commit();
    void'(new_epoch(4'b1000));
    send(DEF_SMALL + 6);
    core_cycles(2);
    if (part_valid !== 1'b1)
      fail("no particle beat waits at the port at the end of the core reset");
    core_reset_end();
    wait_commit();
    wait_forces("commit during the core reset");
    expect_errors();

    // Reset at each phase of a commit
    config_index = 1;
    for (int phase = 0; phase < phases; phase++) begin
      int delay;
      delay = 5 * phase;
      config_index = config_index == 3 ? 2 : 3;
      write_config(config_index);
      commit();
      core_cycles(delay);
      if (phase % 2 == 0) begin
        core_reset(4 + phase % 7);
        core_cycles(300);
        void'(new_epoch(4'(1 << config_index)));
        send(DEF_SMALL + phase % 8);
      end else begin
        core_reset_start();
        core_cycles(1);
        void'(new_epoch(4'(1 | 1 << config_index)));
        send(DEF_SMALL + phase % 8);
        core_cycles(3 + phase % 7);
        core_reset_end();
        core_cycles(300);
        void'(new_epoch(4'(1 << config_index)));
      end
      wait_commit();
      if (phase % 2 == 1)
        send(DEF_SMALL + (phase + 5) % 8);
      wait_forces($sformatf("core reset %0d cycles into a commit", delay));
    end
    expect_errors();
    expect_idle_status();
  endtask

  task automatic test_fabric_reset();
    int first_tag;
    int old_config;
    logic [3:0] previous_mask;
    set_config(1);

    // Reset the bus in mid-traffic while the core goes on
    force_ready_pct = 60;
    send(DEF_RANDOM + 1);
    send(DEF_SMALL + 5);
    while (records_checked < 20)
      @(negedge core_clk);
    for (int index = 0; index < 40; index++)
      void'(ahb_push(1'b1, REG_STATUS, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b0, '0, '0, 0));
    fabric_cycles(15);
    fabric_reset_start();
    fabric_cycles(2);
    void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_1000, '1, 0));
    fabric_cycles(4);
    fabric_reset_end();
    expect_bus_after_reset();
    ahb_expect(REG_SCALE_Y, 32'h0000_1000);
    ahb_expect(REG_SCALE_Z, 32'h0000_1000);
    ahb_expect(REG_GEOMETRY, 32'h0);
    ahb_expect(REG_COMMIT, 32'h0);

    // The core keeps the configuration it holds
    send(DEF_SMALL + 6);
    wait_forces("fabric reset in traffic");
    force_ready_pct = 100;

    // Reset at each phase of a commit
    old_config = 1;
    for (int phase = 0; phase < phases; phase++) begin
      int new_config;
      new_config = old_config == 2 ? 3 : 2;
      wait_lists_sent();
      previous_mask = epoch_mask[current_epoch];
      write_config(new_config);
      commit();
      fabric_cycles(2 * phase);
      fabric_reset_start();
      fabric_cycles(1);
      void'(ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0, '1, 0));
      fabric_cycles(2 + phase % 5);
      fabric_reset_end();
      expect_bus_after_reset();
      expect_software_copy(0);
      fabric_cycles(200);
      void'(new_epoch(previous_mask | 4'(1 << new_config) | 4'b0001));
      send(DEF_SMALL + phase % 8);
      set_config(new_config);
      send(DEF_SMALL + (phase + 3) % 8);
      old_config = new_config;
      $display("bench: fabric reset %0d cycles into a commit", 2 * phase);
    end
    wait_forces("commit phases");
    expect_errors();

    // Writes whose data phase the reset of the slave alone holds complete after it. The reset falls in
    // the data phase of the first write, and the rest wait on the bus.
    first_tag = ahb_push(1'b1, REG_SCALE_X, HTRANS_NONSEQ, 1'b1, 3'd2, {16'h0, config_scale(1, 0)}, 1'b0, 1'b0, '0, '0, 0);
    void'(ahb_push(1'b1, REG_SCALE_Y, HTRANS_NONSEQ, 1'b1, 3'd2, {16'h0, config_scale(1, 1)}, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_SCALE_Z, HTRANS_NONSEQ, 1'b1, 3'd2, {16'h0, config_scale(1, 2)}, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_GEOMETRY, HTRANS_NONSEQ, 1'b1, 3'd2, {28'h0, config_shift(1)}, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h1, 1'b0, 1'b0, '0, '0, 0));
    fabric_reset_alone(first_tag, 4);
    ahb_all_done();
    expect_software_copy(1);
    wait_commit();
    void'(new_epoch(4'b0010));
    send(DEF_SMALL + 1);
    wait_forces("writes held by the fabric reset");

    // Address phases that the bus takes while the slave alone is in reset: another slave's transfer
    // ends during the reset, and the next transfer, to this slave, waits until the reset has ended
    // The last kind takes the address phase at the first edge of the reset.
    for (int kind = 0; kind < 4; kind++) begin
      int other_tag;
      int tag;
      wait_lists_sent();
      ahb_write(REG_SCALE_Y, 32'h0000_0777);
      other_tag = ahb_push(1'b0, REG_SCALE_Z, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_5A5A, 1'b0, 1'b0, '0, '0, kind == 3 ? 0 : 2);
      case (kind)
        0: tag = ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h1, 1'b0, 1'b0, '0, '0, 0);
        1: tag = ahb_push(1'b1, REG_SCALE_Y, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_1000, '1, 0);
        default: tag = ahb_push(1'b1, REG_STATUS, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0, 1'b1, 1'b0, '0, '0, 0);
      endcase
      address_reset_cycle = -1;
      fabric_reset_alone(other_tag, 6);
      ahb_wait(tag);
      if (address_reset_cycle < 0)
        fail($sformatf("the address phase of bus transfer %0d was not taken during the fabric reset", tag));
      if (kind == 0) begin
        // The commit takes the software copy that the reset left, so the core returns to the reset values
        wait_commit();
        void'(new_epoch(4'b0001));
        send(DEF_SMALL + 2);
        wait_forces("commit taken during the fabric reset");
      end
    end
    ahb_all_done();
    expect_idle_status();
  endtask

  task automatic test_commit();
    // Commits between bricks whose heavy tiles differ, so that the pipes work on different bricks
    set_config(1);
    send(DEF_UNEVEN);
    set_config(2);
    send(DEF_UNEVEN + 1);
    set_config(3);
    send(DEF_UNEVEN + 2);
    set_config(0);
    send(DEF_UNEVEN + 3);
    set_config(2);
    send(DEF_UNEVEN);
    set_config(1);
    send(DEF_UNEVEN + 1);

    // A write while a commit is pending goes to the next commit
    wait_lists_sent();
    write_config(3);
    commit();
    write_config(2);
    expect_software_copy(2);
    wait_commit();
    void'(new_epoch(4'b1000));
    send(DEF_SMALL);
    set_config(2);
    send(DEF_SMALL + 1);

    // Commits written back to back take the last software copy
    wait_lists_sent();
    write_config(1);
    commit();
    write_config(0);
    commit();
    write_config(3);
    commit();
    wait_commit();
    void'(new_epoch(4'b1000));
    send(DEF_SMALL + 2);

    // A COMMIT write with bit 0 low commits nothing
    wait_lists_sent();
    write_config(0);
    ahb_write(REG_COMMIT, 32'hFFFF_FFFE);
    ahb_expect(REG_COMMIT, 32'h0);
    fabric_cycles(100);
    send(DEF_SMALL + 3);
    wait_forces("commits");
    expect_errors();
    expect_idle_status();
  endtask

  task automatic test_bins();
    set_config(3);
    send(DEF_BINS);
    set_config(1);
    send(DEF_BINS + 1);

    // Clustered bins with points covered an odd number of times
    send(DEF_CLUSTER);
    set_config(2);
    send(DEF_CLUSTER + 1);
    wait_forces("bins");
    expect_errors();
    expect_idle_status();
  endtask

  task automatic test_malformed();
    set_config(1);
    send(DEF_SHORT);
    send(DEF_SMALL + 7);
    send(DEF_LONG);
    send(DEF_OVERFLOW);
    send(DEF_ORDER);
    send(DEF_REORDER);
    send(DEF_EMPTY);
    send(DEF_RANGE);
    send(DEF_EMPTY);
    send(DEF_SMALL);
    wait_forces("malformed input");
    fabric_cycles(64);
    expect_errors();

    // Counters stop at 255
    send(DEF_SATURATE);
    send(DEF_SATURATE);
    wait_forces("saturated counters");
    fabric_cycles(64);
    expect_errors();

    // Only the core reset clears them, so the first reads after a fabric reset give them too
    fabric_reset(4);
    expect_bus_after_reset();
    expect_errors();
    fabric_cycles(64);
    expect_errors();
    core_reset(8);
    expect_ready_after_reset();
    fabric_cycles(64);
    expect_errors();
    expect_idle_status();
  endtask

  task automatic test_backpressure();
    longint grid_before;
    longint part_before;
    logic [31:0] status;
    set_config(3);
    grid_gap_pct = 10;
    part_gap_pct = 30;
    force_hold = 1'b1;
    send(DEF_RANDOM);
    send(DEF_RANDOM + 2);
    send(DEF_SMALL + 3);
    send(DEF_RANDOM + 3);
    core_cycles(6000);
    ahb_read(REG_STATUS, status);
    if (status[5] !== 1'b1 || status[4] !== 1'b1 || status[3:0] == 4'h0 || status[31:6] !== '0)
      fail($sformatf("STATUS %h while force records wait: bits 5 and 4 and some pipe busy bits must be high", status));
    grid_before = grid_beats_taken;
    part_before = part_beats_taken;
    core_cycles(3000);
    if (grid_beats_taken != grid_before || part_beats_taken != part_before)
      fail($sformatf("links still take beats after 6000 cycles of force back-pressure: %0d grid and %0d particle beats",
                     grid_beats_taken - grid_before, part_beats_taken - part_before));
    if (outstanding == 0 || grid_sent())
      fail("back-pressure run sent too little to fill the buffers");
    $display("bench: links stalled under back-pressure at cycle %0d", cycle);
    force_hold = 1'b0;
    force_ready_pct = 15;
    core_cycles(4000);
    force_ready_pct = 70;
    wait_forces("back-pressure");
    force_ready_pct = 100;
    grid_gap_pct = 0;
    part_gap_pct = 0;
    expect_errors();
    expect_idle_status();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    int tag;
    logic [11:0] bad_addresses [9];
    logic [11:0] read_only [3];
    bad_addresses = '{12'h020, 12'h024, 12'h040, 12'h100, 12'hFFC, 12'h002, 12'h001, 12'h00B, 12'h013};
    read_only = '{REG_STATUS, REG_GRID_ERRORS, REG_PART_ERRORS};

    // Reset values
    ahb_expect(REG_SCALE_X, 32'h0000_1000);
    ahb_expect(REG_SCALE_Y, 32'h0000_1000);
    ahb_expect(REG_SCALE_Z, 32'h0000_1000);
    ahb_expect(REG_GEOMETRY, 32'h0);
    ahb_expect(REG_COMMIT, 32'h0);
    ahb_expect(REG_STATUS, 32'h0);
    ahb_expect(REG_GRID_ERRORS, 32'h0);
    ahb_expect(REG_PART_ERRORS, 32'h0);

    // Unused bits read as zero
    ahb_write(REG_SCALE_X, 32'hFFFF_8001);
    ahb_write(REG_SCALE_Y, 32'h1234_7FFE);
    ahb_write(REG_SCALE_Z, 32'hA5A5_0000);
    ahb_write(REG_GEOMETRY, 32'hFFFF_FFF7);
    ahb_expect(REG_SCALE_X, 32'h0000_8001);
    ahb_expect(REG_SCALE_Y, 32'h0000_7FFE);
    ahb_expect(REG_SCALE_Z, 32'h0000_0000);
    ahb_expect(REG_GEOMETRY, 32'h0000_0007);

    // Back-to-back write and read of one register
    void'(ahb_push(1'b1, REG_SCALE_Z, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_3C3C, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_SCALE_Z, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_3C3C, '1, 0));
    void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_SEQ, 1'b1, 3'd2, 32'h0000_1111, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_SCALE_Y, HTRANS_SEQ, 1'b1, 3'd2, 32'h0000_2222, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_1111, '1, 0));
    void'(ahb_push(1'b1, REG_SCALE_Y, HTRANS_SEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_2222, '1, 0));
    ahb_all_done();

    // ERROR responses change nothing
    $display("bench: error responses");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_NONSEQ, 1'b1, 3'(size), 32'h0000_7777, 1'b1, 1'b0, '0, '0, 0));
        void'(ahb_push(1'b1, REG_SCALE_Y, HTRANS_NONSEQ, 1'b0, 3'(size), '0, 1'b1, 1'b0, '0, '0, 0));
      end
    foreach (bad_addresses[index]) begin
      logic [11:0] address;
      address = bad_addresses[index];
      void'(ahb_push(1'b1, address, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_6666, 1'b1, 1'b0, '0, '0, 0));
      void'(ahb_push(1'b1, address, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b1, 1'b0, '0, '0, 0));
    end
    foreach (read_only[index]) begin
      logic [11:0] address;
      address = read_only[index];
      void'(ahb_push(1'b1, address, HTRANS_NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFF, 1'b1, 1'b0, '0, '0, 0));
      void'(ahb_push(1'b1, address, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0, '1, 0));
    end
    void'(ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b1, 3'd1, 32'h0000_0001, 1'b1, 1'b0, '0, '0, 0));
    ahb_all_done();
    ahb_expect(REG_SCALE_X, 32'h0000_1111);
    ahb_expect(REG_SCALE_Y, 32'h0000_2222);
    ahb_expect(REG_SCALE_Z, 32'h0000_3C3C);
    ahb_expect(REG_GEOMETRY, 32'h0000_0007);
    ahb_expect(REG_COMMIT, 32'h0);

    // IDLE and BUSY transfers, and transfers to another slave, change nothing
    $display("bench: idle, busy and other slaves");
    void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_IDLE, 1'b1, 3'd2, 32'h0000_5555, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_BUSY, 1'b1, 3'd2, 32'h0000_5555, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_COMMIT, HTRANS_BUSY, 1'b1, 3'd2, 32'h0000_0001, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b0, REG_SCALE_Y, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_5555, 1'b0, 1'b0, '0, '0, 3));
    void'(ahb_push(1'b0, REG_COMMIT, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_0001, 1'b0, 1'b0, '0, '0, 0));
    ahb_all_done();
    ahb_expect(REG_SCALE_X, 32'h0000_1111);
    ahb_expect(REG_SCALE_Y, 32'h0000_2222);
    ahb_expect(REG_COMMIT, 32'h0);

    // An address phase held while another slave inserts wait states
    void'(ahb_push(1'b0, REG_SCALE_Z, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_9999, 1'b0, 1'b0, '0, '0, 5));
    void'(ahb_push(1'b1, REG_SCALE_Z, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_4242, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b0, REG_SCALE_X, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b0, '0, '0, 4));
    void'(ahb_push(1'b1, REG_SCALE_Z, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_4242, '1, 0));
    void'(ahb_push(1'b0, REG_SCALE_X, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_0123, 1'b0, 1'b0, '0, '0, 2));
    void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_1111, '1, 0));
    ahb_all_done();
    ahb_expect(REG_SCALE_Z, 32'h0000_4242);

    // An ERROR followed at once by a transfer that must go through
    void'(ahb_push(1'b1, REG_STATUS, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0, 1'b1, 1'b0, '0, '0, 0));
    tag = ahb_push(1'b1, REG_SCALE_Y, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_0777, 1'b0, 1'b0, '0, '0, 0);
    ahb_wait(tag);
    ahb_expect(REG_SCALE_Y, 32'h0000_0777);

    // A commit reads as pending in the next transfer, and bricks go on under its configuration
    write_config(3);
    void'(ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_0001, 1'b0, 1'b0, '0, '0, 0));
    void'(ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_0001, '1, 0));
    ahb_all_done();
    wait_commit();
    void'(new_epoch(4'b1000));

    // A COMMIT write held while another slave waits must not see that slave's write data
    write_config(1);
    void'(ahb_push(1'b0, REG_COMMIT, HTRANS_NONSEQ, 1'b1, 3'd2, 32'h0000_0001, 1'b0, 1'b0, '0, '0, 6));
    void'(ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b1, 3'd2, 32'hFFFF_FFFE, 1'b0, 1'b0, '0, '0, 0));
    ahb_all_done();
    ahb_expect(REG_COMMIT, 32'h0);
    fabric_cycles(100);
    send(DEF_SMALL + 7);
    core_cycles(200);
    ahb_read(REG_STATUS, value);
    if (value[31:6] !== '0)
      fail($sformatf("STATUS %h: unused bits must be zero", value));
    wait_forces("bus");
    expect_errors();
    expect_idle_status();
  endtask

  task automatic test_test_mode();
    int functional_core;
    int functional_fabric;
    int bypass_core;
    int bypass_fabric;

    // Release latency through the synchronizers, then around them
    measure_fabric_release(functional_fabric);
    measure_core_release(functional_core);
    expect_ready_after_reset();
    fabric_slot();
    test_mode = 1'b1;
    measure_fabric_release(bypass_fabric);
    measure_core_release(bypass_core);
    expect_ready_after_reset();
    if (functional_fabric - bypass_fabric != SYNC_STAGES)
      fail($sformatf("ahb_hreadyout rose %0d edges after the fabric release with test_mode low and %0d with it high, %0d apart expected",
                     functional_fabric, bypass_fabric, SYNC_STAGES));
    if (functional_core - bypass_core != SYNC_STAGES)
      fail($sformatf("grid_ready rose %0d edges after the core release with test_mode low and %0d with it high, %0d apart expected",
                     functional_core, bypass_core, SYNC_STAGES));

    // Resets in mid-traffic with the synchronizers bypassed, and a transfer offered in the first ready cycle
    force_ready_pct = 50;
    send(DEF_SMALL + 1);
    while (records_checked < 5)
      @(negedge core_clk);
    fabric_reset_start();
    fabric_cycles(2);
    void'(ahb_push(1'b1, REG_SCALE_X, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b1, 32'h0000_1000, '1, 0));
    fabric_cycles(3);
    fabric_reset_end();
    expect_bus_after_reset();
    wait_forces("fabric reset with test_mode high");
    send(DEF_SMALL + 2);
    while (!(grid_def == DEF_SMALL + 2 && grid_beat > 700))
      @(negedge core_clk);
    core_reset_start();
    core_cycles(2);
    void'(new_epoch(4'b0001));
    send(DEF_SMALL + 4);
    core_cycles(4);
    core_reset_end();
    force_ready_pct = 100;
    wait_forces("core reset with test_mode high");
    set_config(2);
    send(DEF_SMALL + 5);
    wait_forces("commit with test_mode high");
    expect_errors();
    expect_idle_status();
  endtask

  // Read COMMIT in every bus cycle after a commit, and open a brick as soon as it reads low, so that brick
  // must take the new configuration. The run uses a fabric clock faster than the core clock, because at
  // 500 MHz the core holds the copy before any read could see COMMIT[0] fall early.
  task automatic test_commit_poll(input int trials);
    int config_index;
    config_index = 1;
    set_config(config_index);
    for (int trial = 0; trial < trials; trial++) begin
      int first_tag;
      int next_tag;
      bit cleared;
      longint cleared_cycle;
      longint taken_before;
      config_index = config_index == 2 ? 3 : 2;
      wait_forces($sformatf("commit poll %0d", trial));
      write_config(config_index);
      commit();

      // Queue back-to-back reads and act on the edge that ends the first one that reads low
      first_tag = ahb_next_tag;
      for (int read = 0; read < POLL_READS; read++)
        void'(ahb_push(1'b1, REG_COMMIT, HTRANS_NONSEQ, 1'b0, 3'd2, '0, 1'b0, 1'b0, '0, '0, 0));
      next_tag = first_tag;
      cleared = 1'b0;
      while (!cleared && next_tag < first_tag + POLL_READS) begin
        @(posedge fabric_clk);
        while (!cleared && ahb_result.exists(next_tag)) begin
          if (ahb_result[next_tag][0] === 1'b0)
            cleared = 1'b1;
          else
            next_tag++;
        end
      end
      if (!cleared) begin
        fail($sformatf("COMMIT[0] still high after %0d back-to-back reads", POLL_READS));
        return;
      end
      cleared_cycle = cycle;
      taken_before = part_beats_taken;
      void'(new_epoch(4'(1 << config_index)));
      send(DEF_SMALL + trial % 8);
      while (part_beats_taken == taken_before)
        @(negedge core_clk);
      $display("bench: COMMIT read low after %0d reads, configuration %0d, first particle beat taken %0d cycles later",
               next_tag - first_tag + 1, config_index, cycle - cleared_cycle);
      ahb_all_done();
    end
    wait_forces("commit poll");
    expect_errors();
    expect_idle_status();
  endtask

  // Main sequence
  initial begin
    last_record_cycle = 0;
    records_checked = 0;
    error_count = 0;
    finished = 1'b0;
    sent_count = 0;
    outstanding = 0;
    epoch_count = 0;
    current_epoch = 0;
    for (int tile = 0; tile < 4; tile++)
      low_open[tile] = 0;
    expect_short = 0;
    expect_long = 0;
    expect_overflow = 0;
    expect_order = 0;
    expect_range = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    grid_gap_pct = 0;
    part_gap_pct = 0;
    force_ready_pct = 100;
    force_hold = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("phases=%d", phases))
      phases = test_name == "fabric_reset" ? 16 : 8;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, LANES %0d", test_name, seed, LANES);
    load_cases();
    start_up();
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "commit": test_commit();
      "bins": test_bins();
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "test_mode": test_test_mode();
      "commit_poll": test_commit_poll(4);
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finished = 1'b1;
    $display("bench: %0d force records checked in %0d cycles", records_checked, cycle);
    if (error_count == 0 && records_checked > 0)
      $display("BENCH PASS");
    else begin
      if (records_checked == 0)
        $display("ERROR: no force record was checked");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
