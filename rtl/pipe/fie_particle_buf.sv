// Particle buffer and brick banks
module fie_particle_buf
  import fie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  item_valid,
  input  logic [1:0]            item_kind,
  input  logic [63:0]           item_data,
  output logic                  item_pop,

  input  logic                  load_request,
  input  logic [7:0]            load_address,
  output logic                  load_grant,
  output logic                  load_data_valid,

  input  logic                  force_request,
  input  logic [7:0]            force_address,
  output logic                  force_grant,
  output logic                  force_data_valid,

  output logic [63:0]           read_data,

  input  logic                  brick_loaded,
  input  logic                  brick_loaded_bank,
  input  logic                  force_sent,
  input  logic                  force_sent_bank,

  output logic [1:0]            bank_busy,
  output logic [1:0]            bank_closed,
  output logic [1:0][7:0][7:0]  bank_bin_count,
  output logic [1:0][22:0]      bank_brick,
  output logic [1:0][2:0][15:0] bank_scale,
  output logic [1:0][3:0]       bank_shift
);

  // Input side
  logic [22:0] open_count;
  logic        input_bank;
  logic [6:0]  record_index;
  logic        open_bank;
  logic        head_open;
  logic        head_record;
  logic        head_close;
  logic        head_other;
  logic        do_open;
  logic        do_write;
  logic        do_close;
  logic [2:0]  record_bin;
  logic        input_clk;

  // Bank state
  logic [1:0]       bank_finished;
  logic [1:0]       bank_event;

  // Macro pins
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_address;
  logic        grant_clk;

  // Decode the head of the particle queue
  assign head_open = item_valid && (item_kind == PTCL_OPEN);
  assign head_record = item_valid && (item_kind == PTCL_RECORD);
  assign head_close = item_valid && (item_kind == PTCL_CLOSE);
  assign head_other = item_valid && (item_kind == 2'd3);
  assign open_bank = open_count[0];
  assign record_bin = item_data[46:44];

  // Open a brick only into a free bank, which holds the queue back until then
  assign do_open = head_open && !bank_busy[open_bank];
  assign do_write = head_record && !force_request && !load_request;
  assign do_close = head_close;
  assign item_pop = do_open || do_write || do_close || head_other;

  fie_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (do_open || do_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      open_count <= '0;
      input_bank <= 1'b0;
      record_index <= '0;
    end else if (do_open) begin
      open_count <= open_count + 23'd1;
      input_bank <= open_bank;
      record_index <= '0;
    end else begin
      record_index <= record_index + 7'd1;
    end
  end

  // Keep each bank's brick state
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic state_clk;
    logic config_clk;
    logic bank_open;
    logic bank_write;
    logic bank_close;
    logic bank_sent;
    logic bank_loaded;
    logic busy_flag;
    logic closed_flag;
    logic swept_flag;
    logic [7:0] pending;
    logic [7:0][7:0] bin_count;
    logic [22:0] brick_count;
    logic [2:0][15:0] scale;
    logic [3:0] shift;

    assign bank_open = do_open && (open_bank == 1'(bank));
    assign bank_write = do_write && (input_bank == 1'(bank));
    assign bank_close = do_close && (input_bank == 1'(bank));
    assign bank_sent = force_sent && (force_sent_bank == 1'(bank));
    assign bank_loaded = brick_loaded && (brick_loaded_bank == 1'(bank));
    assign bank_busy[bank] = busy_flag;
    assign bank_closed[bank] = closed_flag;
    assign bank_bin_count[bank] = bin_count;
    assign bank_brick[bank] = brick_count;
    assign bank_scale[bank] = scale;
    assign bank_shift[bank] = shift;
    assign bank_finished[bank] = busy_flag && closed_flag && swept_flag && (pending == 8'd0);
    assign bank_event[bank] = bank_open || bank_write || bank_close || bank_sent || bank_loaded || bank_finished[bank];

    fie_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (bank_event[bank] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        busy_flag <= 1'b0;
        closed_flag <= 1'b0;
        swept_flag <= 1'b0;
        pending <= '0;
      end else if (bank_open) begin
        busy_flag <= 1'b1;
        closed_flag <= 1'b0;
        swept_flag <= 1'b0;
        pending <= '0;
      end else begin
        if (bank_finished[bank]) begin
          busy_flag <= 1'b0;
        end
        if (bank_close) begin
          closed_flag <= 1'b1;
        end
        if (bank_loaded) begin
          swept_flag <= 1'b1;
        end
        if (bank_write && !bank_sent) begin
          pending <= pending + 8'd1;
        end else if (bank_sent && !bank_write) begin
          pending <= pending - 8'd1;
        end
      end
    end

    // Count the records of each bin
    always_ff @(posedge state_clk) begin
      for (int bin = 0; bin < 8; bin++) begin
        if (bank_open) begin
          bin_count[bin] <= '0;
        end else if (bank_write && (record_bin == 3'(bin))) begin
          bin_count[bin] <= bin_count[bin] + 8'd1;
        end
      end
    end

    fie_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (bank_open),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      brick_count <= open_count;
      scale[0] <= item_data[15:0];
      scale[1] <= item_data[31:16];
      scale[2] <= item_data[47:32];
      shift <= item_data[51:48];
    end

    // Checks wait two edges after the reset, so that no power-up value is judged
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 2) |-> !(bank_sent && (pending == 8'd0)))
      else $error("particle buffer: force sent for a bank with no pending record");
  end

  // Serve force reads first, then slot loads, then record writes
  assign force_grant = force_request;
  assign load_grant = load_request && !force_request;
  assign ram_ce = force_request || load_request || do_write;
  assign ram_we = do_write;

  always_comb begin
    if (force_request) begin
      ram_address = force_address;
    end else if (load_request) begin
      ram_address = load_address;
    end else begin
      ram_address = {input_bank, record_index};
    end
  end

  fie_sram_256x64 u_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_address),
    .wdata       (item_data),
    .rdata       (read_data)
  );

  fie_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (force_request || load_request || force_data_valid || load_data_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      force_data_valid <= 1'b0;
      load_data_valid <= 1'b0;
    end else begin
      force_data_valid <= force_grant;
      load_data_valid <= load_grant;
    end
  end

endmodule
