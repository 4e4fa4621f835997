// Halo crossbar from the grid store to the pipes
module fie_halo_xbar
  import fie_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        buffer_generation,
  input  logic [1:0][10:0]  plane_complete,

  output logic [3:0]        read_valid,
  output logic [3:0][15:0]  read_target,
  output logic [3:0][7:0]   read_addr,
  output logic [3:0]        read_final,
  output logic [3:0]        read_buffer,
  input  logic [3:0]        read_grant,
  input  logic [15:0][63:0] read_data,

  output logic [3:0]        plane_valid,
  output logic [3:0][63:0]  plane_data,
  output logic [3:0]        plane_last,
  input  logic [3:0]        plane_credit
);

  for (genvar q = 0; q < 4; q++) begin : g_pipe
    logic take_low;
    logic take_high;
    logic read_plane_last;

    // Pipe q reads the 11x11 points from (x0, y0)
    fie_plane_reader #(
      .X0 (8 * (q % 2)),
      .Y0 (8 * (q / 2))
    ) u_reader (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .buffer_generation  (buffer_generation),
      .plane_complete     (plane_complete),
      .request_valid      (read_valid[q]),
      .request_target     (read_target[q]),
      .request_addr       (read_addr[q]),
      .request_final      (read_final[q]),
      .request_buffer     (read_buffer[q]),
      .request_take_low   (take_low),
      .request_take_high  (take_high),
      .request_plane_last (read_plane_last),
      .grant              (read_grant[q]),
      .plane_credit       (plane_credit[q])
    );

    fie_plane_packer u_packer (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .issue            (read_grant[q]),
      .issue_target     (read_target[q]),
      .issue_take_low   (take_low),
      .issue_take_high  (take_high),
      .issue_plane_last (read_plane_last),
      .read_data        (read_data),
      .plane_valid      (plane_valid[q]),
      .plane_data       (plane_data[q]),
      .plane_last       (plane_last[q])
    );
  end

endmodule
