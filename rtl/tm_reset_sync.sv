// Reset synchronizer: asserts at once, releases on the second clock edge
module tm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic functional;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the reset directly from the pin. The bypass is built from
  // kept kit cells, because synthesis otherwise folds it into the logic behind
  // it, where holding test_mode at 0 no longer cuts the raw reset off.
  INVx1_ASAP7_75t_R u_reset_mode (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_reset_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
