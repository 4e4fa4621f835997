// AHB-Lite slave and register file
module fie_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        hreadyout_reg,
  output logic        hresp_reg,
  output logic [31:0] ahb_hrdata,

  output logic [51:0] committed_config,
  output logic        pull_request,
  input  logic        transfer_busy,
  input  logic        transfer_start,
  input  logic        transfer_end,
  input  logic [45:0] snapshot
);

  localparam logic [2:0]  SIZE_WORD = 3'd2;
  localparam logic [15:0] SCALE_RESET = 16'h1000;

  localparam logic [2:0] SCALE_X = 3'd0;
  localparam logic [2:0] SCALE_Y = 3'd1;
  localparam logic [2:0] SCALE_Z = 3'd2;
  localparam logic [2:0] GEOMETRY = 3'd3;
  localparam logic [2:0] COMMIT = 3'd4;
  localparam logic [2:0] STATUS = 3'd5;
  localparam logic [2:0] GRID_ERRORS = 3'd6;
  localparam logic [2:0] PART_ERRORS = 3'd7;

  logic        address_phase;
  logic [2:0]  index;
  logic        bad_offset;
  logic        bad_access;

  logic        phase_valid_q;
  logic        phase_write_q;
  logic        phase_bad_q;
  logic [2:0]  index_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        write_fire;
  logic        read_fire;

  logic [15:0] software_scale_x_q;
  logic [15:0] software_scale_y_q;
  logic [15:0] software_scale_z_q;
  logic [3:0]  software_shift_q;
  logic [51:0] committed_q;

  logic        commit_write;
  logic        commit_waiting;
  logic        apply;
  logic        commit_wait_q;
  logic        pull_wait_q;
  logic        carry_q;
  logic        commit_pending;
  logic [31:0] read_value;

  logic        phase_clk;
  logic        bus_clk;
  logic        software_clk;
  logic        committed_clk;
  logic        commit_clk;

  // Decode the address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign index = ahb_haddr[4:2];
  assign bad_offset = (ahb_haddr[11:5] != 7'd0) || (ahb_haddr[1:0] != 2'd0);
  assign bad_access = bad_offset || (ahb_hsize != SIZE_WORD) || (ahb_hwrite && (index >= STATUS));

  // Hold the data phase through the fabric reset
  // The bus takes an address phase whenever ahb_hready is high, even while this slave is in reset,
  // so these registers have no reset and load on every edge that ends a data phase. The transfer
  // then waits behind the low ahb_hreadyout and completes once the reset has ended.
  fie_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (ahb_hready && (address_phase || phase_valid_q || !rst_n)),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_valid_q <= address_phase;
    phase_write_q <= ahb_hwrite;
    phase_bad_q <= bad_access;
    index_q <= index;
  end

  // Answer OKAY without wait states and ERROR in two cycles. Take an address phase in the
  // first cycle after reset too, because the bus can offer one there.
  fie_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (address_phase || !hreadyout_q || hresp_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
    end else if (!hreadyout_q && hresp_q) begin
      hreadyout_q <= 1'b1;
    end else if (!hreadyout_q && phase_valid_q && phase_bad_q) begin
      hresp_q <= 1'b1;
    end else begin
      hreadyout_q <= !(address_phase && bad_access);
      hresp_q <= address_phase && bad_access;
    end
  end

  // Act on a transfer in the cycle that ends its data phase
  assign write_fire = phase_valid_q && phase_write_q && !phase_bad_q && hreadyout_q;
  assign read_fire = phase_valid_q && !phase_write_q && !phase_bad_q && hreadyout_q;

  assign hreadyout_reg = hreadyout_q;
  assign hresp_reg = hresp_q;

  // Software copy
  fie_clock_gate u_software_gate (
    .clk         (clk),
    .enable      ((write_fire && (index_q <= GEOMETRY)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (software_clk)
  );

  always_ff @(posedge software_clk) begin
    if (!rst_n) begin
      software_scale_x_q <= SCALE_RESET;
      software_scale_y_q <= SCALE_RESET;
      software_scale_z_q <= SCALE_RESET;
      software_shift_q <= 4'd0;
    end else begin
      case (index_q)
        SCALE_X: software_scale_x_q <= ahb_hwdata[15:0];
        SCALE_Y: software_scale_y_q <= ahb_hwdata[15:0];
        SCALE_Z: software_scale_z_q <= ahb_hwdata[15:0];
        default: software_shift_q <= ahb_hwdata[3:0];
      endcase
    end
  end

  // Apply a commit only while no transfer to the core is running
  assign commit_write = write_fire && (index_q == COMMIT) && ahb_hwdata[0];
  assign commit_waiting = commit_write || commit_wait_q;
  assign apply = commit_waiting && !transfer_busy;

  fie_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (apply || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed_q <= {4'd0, SCALE_RESET, SCALE_RESET, SCALE_RESET};
    end else begin
      committed_q <= {software_shift_q, software_scale_z_q, software_scale_y_q, software_scale_x_q};
    end
  end

  assign committed_config = committed_q;

  // Track a commit until the core holds it
  fie_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_waiting || transfer_start || transfer_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      commit_wait_q <= 1'b0;
      pull_wait_q <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      commit_wait_q <= commit_waiting && transfer_busy;
      if (apply) begin
        pull_wait_q <= 1'b1;
      end else if (transfer_start) begin
        pull_wait_q <= 1'b0;
      end
      if (transfer_start) begin
        carry_q <= pull_wait_q;
      end else if (transfer_end) begin
        carry_q <= 1'b0;
      end
    end
  end

  assign pull_request = pull_wait_q;
  assign commit_pending = commit_wait_q || pull_wait_q || carry_q;

  // Read data of the data phase
  always_comb begin
    case (index_q)
      SCALE_X: read_value = {16'd0, software_scale_x_q};
      SCALE_Y: read_value = {16'd0, software_scale_y_q};
      SCALE_Z: read_value = {16'd0, software_scale_z_q};
      GEOMETRY: read_value = {28'd0, software_shift_q};
      COMMIT: read_value = {31'd0, commit_pending};
      STATUS: read_value = {26'd0, snapshot[5:0]};
      GRID_ERRORS: read_value = {16'd0, snapshot[21:6]};
      PART_ERRORS: read_value = {8'd0, snapshot[45:22]};
    endcase
  end

  assign ahb_hrdata = read_fire ? read_value : 32'd0;

endmodule
