// Simulation model of the kit's clock gate: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Enables come from rising-edge logic, so the value at the falling edge is the latched one
  always_ff @(negedge CLK) begin
    enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
