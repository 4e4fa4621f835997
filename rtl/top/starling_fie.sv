// Starling-FIE top level
module starling_fie
  import fie_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  input  logic                   grid_valid,
  output logic                   grid_ready,
  input  logic [63:0]            grid_data,
  input  logic                   grid_last,

  input  logic                   part_valid,
  output logic                   part_ready,
  input  logic [63:0]            part_data,
  input  logic                   part_last,

  output logic                   force_valid,
  input  logic                   force_ready,
  output logic [127:0]           force_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic core_rst_q;
  logic fabric_rst_sync_n;
  logic fabric_rst_q;
  logic core_reset_clk;
  logic fabric_reset_clk;
  logic fabric_core_rst_sync_n;
  logic fabric_core_rst_q;
  logic fabric_core_reset_clk;

  // Grid path
  logic              grid_ready_reg;
  logic [1:0]        buffer_busy;
  logic [1:0]        buffer_generation;
  logic [1:0][10:0]  plane_complete;
  logic              write_valid;
  logic [15:0]       write_target;
  logic              write_buffer;
  logic [7:0]        write_addr;
  logic [63:0]       write_data;
  logic              write_plane_done;
  logic [3:0]        write_plane;
  logic              write_brick_start;
  logic              write_generation;
  logic [3:0]        read_valid;
  logic [3:0][15:0]  read_target;
  logic [3:0][7:0]   read_addr;
  logic [3:0]        read_final;
  logic [3:0]        read_buffer;
  logic [3:0]        read_grant;
  logic [15:0][63:0] read_data;

  // Pipe links
  logic [3:0]        plane_valid;
  logic [3:0][63:0]  plane_data;
  logic [3:0]        plane_last;
  logic [3:0]        plane_credit;
  logic [3:0]        ptcl_valid;
  logic [3:0][1:0]   ptcl_kind;
  logic [3:0][63:0]  ptcl_data;
  logic [3:0]        ptcl_credit;
  logic [3:0]        pforce_valid;
  logic [3:0][127:0] pforce_data;
  logic [3:0]        pforce_credit;
  logic [3:0]        status_busy;

  // Particles, forces, configuration and status
  logic              part_ready_reg;
  logic              force_valid_reg;
  logic              hreadyout_reg;
  logic              hresp_reg;
  logic [51:0]       core_config;
  logic              core_config_valid;
  logic [51:0]       committed_config;
  logic              pull_request;
  logic              transfer_busy;
  logic              transfer_start;
  logic              transfer_end;
  logic [45:0]       snapshot;
  logic [45:0]       core_status;
  logic [3:0]        busy_q;
  logic              busy_clk;
  logic [7:0]        short_count;
  logic [7:0]        long_count;
  logic [7:0]        overflow_count;
  logic [7:0]        order_count;
  logic [7:0]        range_count;

  // Synchronize each reset in its own domain
  fie_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  fie_clock_gate u_core_reset_gate (
    .clk         (core_clk),
    .enable      (!core_rst_q || !core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (core_reset_clk)
  );

  always_ff @(posedge core_reset_clk) begin
    core_rst_q <= core_rst_sync_n;
  end

  fie_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  fie_clock_gate u_fabric_reset_gate (
    .clk         (fabric_clk),
    .enable      (!fabric_rst_q || !fabric_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (fabric_reset_clk)
  );

  always_ff @(posedge fabric_reset_clk) begin
    fabric_rst_q <= fabric_rst_sync_n;
  end

  // The core reset as the fabric domain sees it, for the status snapshot alone
  fie_reset_sync u_fabric_core_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_core_rst_sync_n)
  );

  fie_clock_gate u_fabric_core_reset_gate (
    .clk         (fabric_clk),
    .enable      (!fabric_core_rst_q || !fabric_core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (fabric_core_reset_clk)
  );

  always_ff @(posedge fabric_core_reset_clk) begin
    fabric_core_rst_q <= fabric_core_rst_sync_n;
  end

  // Drop every ready, force_valid and the ERROR response as soon as a reset is asserted, so that
  // no response starts at the first edge of a reset, before the registered reset takes hold
  assign grid_ready = grid_ready_reg && core_rst_sync_n;
  assign part_ready = part_ready_reg && core_rst_sync_n;
  assign force_valid = force_valid_reg && core_rst_sync_n;
  assign ahb_hreadyout = hreadyout_reg && fabric_rst_sync_n;
  assign ahb_hresp = hresp_reg && fabric_rst_sync_n;

  // Grid receiver, store and crossbar
  fie_grid_rx u_grid_rx (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .scan_en           (scan_en),
    .grid_valid        (grid_valid),
    .grid_data         (grid_data),
    .grid_last         (grid_last),
    .grid_ready_reg    (grid_ready_reg),
    .buffer_busy       (buffer_busy),
    .write_valid       (write_valid),
    .write_target      (write_target),
    .write_buffer      (write_buffer),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_plane_done  (write_plane_done),
    .write_plane       (write_plane),
    .write_brick_start (write_brick_start),
    .write_generation  (write_generation),
    .short_count       (short_count),
    .long_count        (long_count)
  );

  fie_grid_store u_grid_store (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_target      (write_target),
    .write_buffer      (write_buffer),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_plane_done  (write_plane_done),
    .write_plane       (write_plane),
    .write_brick_start (write_brick_start),
    .write_generation  (write_generation),
    .buffer_busy       (buffer_busy),
    .buffer_generation (buffer_generation),
    .plane_complete    (plane_complete),
    .read_valid        (read_valid),
    .read_target       (read_target),
    .read_addr         (read_addr),
    .read_final        (read_final),
    .read_buffer       (read_buffer),
    .read_grant        (read_grant),
    .read_data         (read_data)
  );

  fie_halo_xbar u_halo_xbar (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .scan_en           (scan_en),
    .buffer_generation (buffer_generation),
    .plane_complete    (plane_complete),
    .read_valid        (read_valid),
    .read_target       (read_target),
    .read_addr         (read_addr),
    .read_final        (read_final),
    .read_buffer       (read_buffer),
    .read_grant        (read_grant),
    .read_data         (read_data),
    .plane_valid       (plane_valid),
    .plane_data        (plane_data),
    .plane_last        (plane_last),
    .plane_credit      (plane_credit)
  );

  // Particle dispatcher and force merger
  fie_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .scan_en        (scan_en),
    .part_valid     (part_valid),
    .part_data      (part_data),
    .part_last      (part_last),
    .part_ready_reg (part_ready_reg),
    .config_copy    (core_config),
    .config_valid   (core_config_valid),
    .ptcl_valid     (ptcl_valid),
    .ptcl_kind      (ptcl_kind),
    .ptcl_data      (ptcl_data),
    .ptcl_credit    (ptcl_credit),
    .overflow_count (overflow_count),
    .order_count    (order_count),
    .range_count    (range_count)
  );

  fie_force_merge u_force_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_q),
    .scan_en         (scan_en),
    .pforce_valid    (pforce_valid),
    .pforce_data     (pforce_data),
    .pforce_credit   (pforce_credit),
    .force_valid_reg (force_valid_reg),
    .force_data      (force_data),
    .force_ready     (force_ready)
  );

  // Pipes, each on its own scan chains
  fie_pipe u_pipe0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .plane_valid   (plane_valid[0]),
    .plane_data    (plane_data[0]),
    .plane_last    (plane_last[0]),
    .plane_credit  (plane_credit[0]),
    .ptcl_valid    (ptcl_valid[0]),
    .ptcl_kind     (ptcl_kind[0]),
    .ptcl_data     (ptcl_data[0]),
    .ptcl_credit   (ptcl_credit[0]),
    .pforce_valid  (pforce_valid[0]),
    .pforce_data   (pforce_data[0]),
    .pforce_credit (pforce_credit[0]),
    .status_busy   (status_busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 0 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 0 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS])
  );

  fie_pipe u_pipe1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .plane_valid   (plane_valid[1]),
    .plane_data    (plane_data[1]),
    .plane_last    (plane_last[1]),
    .plane_credit  (plane_credit[1]),
    .ptcl_valid    (ptcl_valid[1]),
    .ptcl_kind     (ptcl_kind[1]),
    .ptcl_data     (ptcl_data[1]),
    .ptcl_credit   (ptcl_credit[1]),
    .pforce_valid  (pforce_valid[1]),
    .pforce_data   (pforce_data[1]),
    .pforce_credit (pforce_credit[1]),
    .status_busy   (status_busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 1 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 1 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS])
  );

  fie_pipe u_pipe2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .plane_valid   (plane_valid[2]),
    .plane_data    (plane_data[2]),
    .plane_last    (plane_last[2]),
    .plane_credit  (plane_credit[2]),
    .ptcl_valid    (ptcl_valid[2]),
    .ptcl_kind     (ptcl_kind[2]),
    .ptcl_data     (ptcl_data[2]),
    .ptcl_credit   (ptcl_credit[2]),
    .pforce_valid  (pforce_valid[2]),
    .pforce_data   (pforce_data[2]),
    .pforce_credit (pforce_credit[2]),
    .status_busy   (status_busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 2 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 2 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS])
  );

  fie_pipe u_pipe3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .plane_valid   (plane_valid[3]),
    .plane_data    (plane_data[3]),
    .plane_last    (plane_last[3]),
    .plane_credit  (plane_credit[3]),
    .ptcl_valid    (ptcl_valid[3]),
    .ptcl_kind     (ptcl_kind[3]),
    .ptcl_data     (ptcl_data[3]),
    .ptcl_credit   (ptcl_credit[3]),
    .pforce_valid  (pforce_valid[3]),
    .pforce_data   (pforce_data[3]),
    .pforce_credit (pforce_credit[3]),
    .status_busy   (status_busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 3 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 3 * PIPE_SCAN_CHAINS +: PIPE_SCAN_CHAINS])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Register the pipes' busy bits
  fie_clock_gate u_busy_gate (
    .clk         (core_clk),
    .enable      ((status_busy != busy_q) || !core_rst_q),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!core_rst_q) begin
      busy_q <= 4'd0;
    end else begin
      busy_q <= status_busy;
    end
  end

  assign core_status = {range_count, order_count, overflow_count, long_count, short_count, force_valid_reg, (buffer_busy != 2'd0), busy_q};

  // Register file and configuration crossing
  fie_ahb_regs u_ahb_regs (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_q),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .hreadyout_reg    (hreadyout_reg),
    .hresp_reg        (hresp_reg),
    .ahb_hrdata       (ahb_hrdata),
    .committed_config (committed_config),
    .pull_request     (pull_request),
    .transfer_busy    (transfer_busy),
    .transfer_start   (transfer_start),
    .transfer_end     (transfer_end),
    .snapshot         (snapshot)
  );

  fie_cfg_cdc u_cfg_cdc (
    .scan_en          (scan_en),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_q),
    .fabric_clear_n   (fabric_rst_sync_n),
    .fabric_core_rst_n (fabric_core_rst_q),
    .committed_config (committed_config),
    .pull_request     (pull_request),
    .transfer_busy    (transfer_busy),
    .transfer_start   (transfer_start),
    .transfer_end     (transfer_end),
    .snapshot         (snapshot),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_q),
    .core_clear_n     (core_rst_sync_n),
    .core_config      (core_config),
    .core_config_valid (core_config_valid),
    .core_status      (core_status)
  );

endmodule
