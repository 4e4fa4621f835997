// Configuration and status crossing
module fie_cfg_cdc (
  input  logic        scan_en,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_clear_n,
  input  logic        fabric_core_rst_n,
  input  logic [51:0] committed_config,
  input  logic        pull_request,
  output logic        transfer_busy,
  output logic        transfer_start,
  output logic        transfer_end,
  output logic [45:0] snapshot,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear_n,
  output logic [51:0] core_config,
  output logic        core_config_valid,
  input  logic [45:0] core_status
);

  localparam logic [15:0] SCALE_RESET = 16'h1000;

  // Core half of the configuration pull
  logic        config_ack_core;
  logic        pull_request_core;
  logic        config_request;
  logic        config_started;
  logic        config_capture;
  logic        config_accept;
  logic        need_pull_q;
  logic [51:0] config_capture_q;
  logic [51:0] config_q;
  logic        config_valid_q;

  // Fabric half of the configuration pull
  logic        config_request_fabric;
  logic        config_ack_q;

  // Status snapshot, fabric and core halves
  logic        snapshot_ack_fabric;
  logic        snapshot_request;
  logic        snapshot_capture;
  logic        snapshot_accept;
  logic [45:0] snapshot_capture_q;
  logic [45:0] snapshot_q;
  logic        snapshot_request_core;
  logic        snapshot_ack_q;
  logic [45:0] status_q;
  logic        status_load;
  logic        snapshot_clear;
  logic        snapshot_seen_q;

  logic        need_clk;
  logic        config_capture_clk;
  logic        config_clk;
  logic        ack_clk;
  logic        snapshot_capture_clk;
  logic        snapshot_clk;
  logic        snapshot_ack_clk;
  logic        snapshot_seen_clk;
  logic        status_clk;

  // Pull the committed copy after the core reset and after each commit
  fie_sync u_config_ack_sync (
    .clk     (core_clk),
    .clear_n (core_clear_n),
    .d       (config_ack_q),
    .q       (config_ack_core)
  );

  fie_sync u_pull_request_sync (
    .clk     (core_clk),
    .clear_n (core_clear_n),
    .d       (pull_request),
    .q       (pull_request_core)
  );

  fie_cdc_pull u_config_pull (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .start    (need_pull_q || pull_request_core),
    .ack_sync (config_ack_core),
    .request  (config_request),
    .started  (config_started),
    .capture  (config_capture),
    .accept   (config_accept)
  );

  fie_clock_gate u_need_gate (
    .clk         (core_clk),
    .enable      (config_started || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (need_clk)
  );

  always_ff @(posedge need_clk) begin
    if (!core_rst_n) begin
      need_pull_q <= 1'b1;
    end else begin
      need_pull_q <= 1'b0;
    end
  end

  // Sample the fabric copy, which holds still while the handshake runs
  fie_clock_gate u_config_capture_gate (
    .clk         (core_clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (config_capture_clk)
  );

  always_ff @(posedge config_capture_clk) begin
    config_capture_q <= committed_config;
  end

  fie_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_accept || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      config_q <= {4'd0, SCALE_RESET, SCALE_RESET, SCALE_RESET};
      config_valid_q <= 1'b0;
    end else begin
      config_q <= config_capture_q;
      config_valid_q <= 1'b1;
    end
  end

  assign core_config = config_q;
  assign core_config_valid = config_valid_q;

  // Acknowledge one fabric cycle after the request is seen, so a commit applied at that edge has settled
  fie_sync u_config_request_sync (
    .clk     (fabric_clk),
    .clear_n (fabric_clear_n),
    .d       (config_request),
    .q       (config_request_fabric)
  );

  fie_clock_gate u_ack_gate (
    .clk         (fabric_clk),
    .enable      ((config_request_fabric != config_ack_q) || !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (!fabric_rst_n) begin
      config_ack_q <= 1'b0;
    end else begin
      config_ack_q <= config_request_fabric;
    end
  end

  assign transfer_busy = config_request_fabric || config_ack_q;
  assign transfer_start = config_request_fabric && !config_ack_q;
  assign transfer_end = !config_request_fabric && config_ack_q;

  // Pull the status snapshot continuously
  fie_sync u_snapshot_ack_sync (
    .clk     (fabric_clk),
    .clear_n (fabric_clear_n),
    .d       (snapshot_ack_q),
    .q       (snapshot_ack_fabric)
  );

  fie_cdc_pull u_snapshot_pull (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .scan_en  (scan_en),
    .start    (1'b1),
    .ack_sync (snapshot_ack_fabric),
    .request  (snapshot_request),
    .started  (),
    .capture  (snapshot_capture),
    .accept   (snapshot_accept)
  );

  fie_clock_gate u_snapshot_capture_gate (
    .clk         (fabric_clk),
    .enable      (snapshot_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_capture_clk)
  );

  always_ff @(posedge snapshot_capture_clk) begin
    snapshot_capture_q <= status_q;
  end

  // Note whether a snapshot has been accepted since the last core reset
  fie_clock_gate u_snapshot_seen_gate (
    .clk         (fabric_clk),
    .enable      (snapshot_accept || !fabric_core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_seen_clk)
  );

  always_ff @(posedge snapshot_seen_clk) begin
    if (!fabric_core_rst_n) begin
      snapshot_seen_q <= 1'b0;
    end else begin
      snapshot_seen_q <= 1'b1;
    end
  end

  // Clear the snapshot at a fabric reset while the core reset is asserted or while no snapshot has
  // been accepted since it, when the counters read zero; a fabric reset after that keeps the last
  // snapshot until a new one arrives, and so does a core reset alone
  assign snapshot_clear = !fabric_rst_n && (!fabric_core_rst_n || !snapshot_seen_q);

  fie_clock_gate u_snapshot_gate (
    .clk         (fabric_clk),
    .enable      (snapshot_accept || snapshot_clear),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_clear) begin
      snapshot_q <= 46'd0;
    end else begin
      snapshot_q <= snapshot_capture_q;
    end
  end

  assign snapshot = snapshot_q;

  // Load the status in the core, then acknowledge
  fie_sync u_snapshot_request_sync (
    .clk     (core_clk),
    .clear_n (core_clear_n),
    .d       (snapshot_request),
    .q       (snapshot_request_core)
  );

  assign status_load = snapshot_request_core && !snapshot_ack_q;

  fie_clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= core_status;
  end

  fie_clock_gate u_snapshot_ack_gate (
    .clk         (core_clk),
    .enable      ((snapshot_request_core != snapshot_ack_q) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_ack_clk)
  );

  always_ff @(posedge snapshot_ack_clk) begin
    if (!core_rst_n) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_request_core;
    end
  end

endmodule
