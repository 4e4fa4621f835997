// Ring of eight plane slots
module fie_plane_ring
  import fie_pkg::*;
#(
  localparam int HOLD_ROWS = 12 - LANE_DEPTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       beat_valid,
  input  logic [63:0]                beat_data,
  input  logic                       beat_last,
  output logic                       beat_pop,

  input  logic [7:0]                 released,
  output logic [7:0]                 written,
  output logic                       write_hold,

  input  logic                       read_valid,
  input  logic                       read_odd,
  input  logic [7:0]                 read_address,

  output logic [HOLD_ROWS-1:0][63:0] history_data,
  output logic [HOLD_ROWS-1:0]       history_valid,
  output logic [HOLD_ROWS-1:0][8:0]  history_tag
);

  // Write side
  logic [5:0]  beat_index;
  logic        write_odd;
  logic [7:0]  write_address;
  logic [7:0]  ring_fill;
  logic        slot_free;
  logic        write_blocked;
  logic        do_write;
  logic [1:0]  write_wait;
  logic        write_clk;

  // Macro pins
  logic        even_ce;
  logic        even_we;
  logic [7:0]  even_address;
  logic [63:0] even_rdata;
  logic        odd_ce;
  logic        odd_we;
  logic [7:0]  odd_address;
  logic [63:0] odd_rdata;

  // Read side
  logic        read_pending;
  logic        read_pending_odd;
  logic [8:0]  read_pending_tag;
  logic        pending_clk;
  logic        history_clk;
  logic        history_control_clk;

  // Write a beat once its slot is released and the read leaves its macro free
  assign write_odd = beat_index[0];
  assign write_address = {written[2:0], beat_index[5:1]};
  assign ring_fill = written - released;
  assign slot_free = (ring_fill < 8'd8);
  assign write_blocked = read_valid && (read_odd == write_odd);
  assign do_write = beat_valid && slot_free && !write_blocked;
  assign beat_pop = do_write;

  // Hold reads off after three lost cycles so that writes never starve
  assign write_hold = (write_wait == 2'd3);

  fie_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid || (write_wait != 2'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      written <= '0;
      write_wait <= '0;
    end else begin
      if (do_write) begin
        write_wait <= '0;
        if (beat_last) begin
          beat_index <= '0;
          written <= written + 8'd1;
        end else begin
          beat_index <= beat_index + 6'd1;
        end
      end else if (beat_valid && slot_free && (write_wait != 2'd3)) begin
        write_wait <= write_wait + 2'd1;
      end
    end
  end

  // Give the macros to the read first
  assign even_ce = (read_valid && !read_odd) || (do_write && !write_odd);
  assign even_we = do_write && !write_odd;
  assign even_address = (read_valid && !read_odd) ? read_address : write_address;
  assign odd_ce = (read_valid && read_odd) || (do_write && write_odd);
  assign odd_we = do_write && write_odd;
  assign odd_address = (read_valid && read_odd) ? read_address : write_address;

  fie_sram_256x64 u_even_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (even_ce),
    .we          (even_we),
    .addr        (even_address),
    .wdata       (beat_data),
    .rdata       (even_rdata)
  );

  fie_sram_256x64 u_odd_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (odd_ce),
    .we          (odd_we),
    .addr        (odd_address),
    .wdata       (beat_data),
    .rdata       (odd_rdata)
  );

  // Note which macro answers in the next cycle
  fie_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read_valid || read_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge pending_clk) begin
    read_pending_odd <= read_odd;
    read_pending_tag <= {read_odd, read_address};
  end

  // Keep the last reads for pairs that wait to issue
  fie_clock_gate u_history_control_gate (
    .clk         (clk),
    .enable      (read_pending || (|history_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_control_clk)
  );

  always_ff @(posedge history_control_clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HOLD_ROWS-2:0], read_pending};
    end
  end

  fie_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (read_pending || (|history_valid)),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_data[0] <= read_pending_odd ? odd_rdata : even_rdata;
    history_tag[0] <= read_pending_tag;
    for (int row = 1; row < HOLD_ROWS; row++) begin
      history_data[row] <= history_data[row-1];
      history_tag[row] <= history_tag[row-1];
    end
  end

endmodule
