// Grid store with two brick buffers
module fie_grid_store
  import fie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [15:0]           write_target,
  input  logic                  write_buffer,
  input  logic [7:0]            write_addr,
  input  logic [63:0]           write_data,
  input  logic                  write_plane_done,
  input  logic [3:0]            write_plane,
  input  logic                  write_brick_start,
  input  logic                  write_generation,

  output logic [1:0]            buffer_busy,
  output logic [1:0]            buffer_generation,
  output logic [1:0][10:0]      plane_complete,

  input  logic [3:0]            read_valid,
  input  logic [3:0][15:0]      read_target,
  input  logic [3:0][7:0]       read_addr,
  input  logic [3:0]            read_final,
  input  logic [3:0]            read_buffer,
  output logic [3:0]            read_grant,
  output logic [15:0][63:0]     read_data
);

  logic [15:0]          write_hit;
  logic [15:0][3:0]     request;
  logic [15:0][3:0]     win;
  logic [15:0][1:0]     win_index;
  logic [15:0]          enable_next;
  logic [15:0][7:0]     addr_next;

  logic [15:0]          enable_q;
  logic [15:0]          write_enable_q;
  logic [15:0][1:0]     last_q;
  logic [15:0][7:0]     addr_q;
  logic [1:0][63:0]     wdata_q;

  logic [1:0]           busy_q;
  logic [1:0]           generation_q;
  logic [1:0][10:0]     complete_q;
  logic [1:0][3:0]      taken_q;
  logic [1:0]           free;
  logic [1:0][3:0]      take;
  logic                 state_change;

  logic                 port_clk;
  logic                 state_clk;

  // Arbitrate each SRAM, writes first
  for (genvar s = 0; s < 16; s++) begin : g_arbiter
    assign write_hit[s] = write_target[s];
    for (genvar q = 0; q < 4; q++) begin : g_request
      assign request[s][q] = read_valid[q] && read_target[q][s] && !write_hit[s];
    end

    fie_round_robin u_round_robin (
      .request     (request[s]),
      .last        (last_q[s]),
      .grant       (win[s]),
      .grant_index (win_index[s])
    );

    assign enable_next[s] = write_hit[s] || (win[s] != 4'd0);

    always_comb begin
      addr_next[s] = write_hit[s] ? write_addr : 8'd0;
      for (int q = 0; q < 4; q++) begin
        addr_next[s] = addr_next[s] | (win[s][q] ? read_addr[q] : 8'd0);
      end
    end
  end

  always_comb begin
    read_grant = 4'd0;
    for (int s = 0; s < 16; s++) begin
      read_grant = read_grant | win[s];
    end
  end

  // SRAM port registers
  fie_clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((enable_next != 16'd0) || (enable_q != 16'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      enable_q <= 16'd0;
      write_enable_q <= 16'd0;
      last_q <= '0;
    end else begin
      enable_q <= enable_next;
      write_enable_q <= write_hit;
      for (int s = 0; s < 16; s++) begin
        if (win[s] != 4'd0) begin
          last_q[s] <= win_index[s];
        end
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_addr
    logic addr_clk;

    fie_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (enable_next[s]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q[s] <= addr_next[s];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_wdata
    logic wdata_clk;

    fie_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_valid && (write_buffer == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q[b] <= write_data;
    end
  end

  // Brick buffers A (SRAMs 0-7) and B (SRAMs 8-15)
  for (genvar s = 0; s < 16; s++) begin : g_sram
    fie_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (enable_q[s]),
      .we          (write_enable_q[s]),
      .addr        (addr_q[s]),
      .wdata       (wdata_q[s / 8]),
      .rdata       (read_data[s])
    );
  end

  // Free a buffer once every pipe has taken its plane 10
  for (genvar b = 0; b < 2; b++) begin : g_free
    assign free[b] = (taken_q[b] == 4'hf);
    for (genvar q = 0; q < 4; q++) begin : g_take
      assign take[b][q] = read_grant[q] && read_final[q] && (read_buffer[q] == 1'(b));
    end
  end

  // Open the gate on a pending final read, so the grant stays off the enable path
  assign state_change = (write_valid && (write_plane_done || write_brick_start)) || ((read_valid & read_final) != 4'd0) || (free != 2'd0);

  fie_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_change || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      busy_q <= 2'd0;
      generation_q <= 2'd0;
      complete_q <= '0;
      taken_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (free[b]) begin
          busy_q[b] <= 1'b0;
          complete_q[b] <= 11'd0;
          taken_q[b] <= 4'd0;
        end else begin
          taken_q[b] <= taken_q[b] | take[b];
          if (write_valid && (write_buffer == 1'(b))) begin
            if (write_brick_start) begin
              busy_q[b] <= 1'b1;
              generation_q[b] <= write_generation;
            end
            if (write_plane_done) begin
              complete_q[b][write_plane] <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign buffer_busy = busy_q;
  assign buffer_generation = generation_q;
  assign plane_complete = complete_q;

  // Check that no write lands in a buffer that is being freed, from two edges after the reset on
  write_not_freed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 2) |-> !(write_valid && free[write_buffer]));

endmodule
