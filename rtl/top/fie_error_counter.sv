// Sticky saturating error counter
module fie_error_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       increment,
  output logic [7:0] count
);

  logic counter_clk;

  // Clock only on an error that still counts
  fie_clock_gate u_gate (
    .clk         (clk),
    .enable      ((increment && (count != 8'hff)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else begin
      count <= count + 8'd1;
    end
  end

endmodule
