// One fabric transmit lane: output registers and the forwarded lane clock
module tm_lane_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] data,
  input  logic        marker,
  output logic [15:0] lane_data,
  output logic        lane_frame,
  output logic        lane_parity,
  output logic        lane_clk
);

  // Output registers, nothing between them and the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_data <= '0;
      lane_frame <= 1'b0;
      lane_parity <= 1'b0;
    end else begin
      lane_data <= data;
      lane_frame <= marker;
      lane_parity <= ^{data, marker};
    end
  end

  // Forwarded clock through an always-open gate, placed beside the lane registers
  tm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

endmodule
