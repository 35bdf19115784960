// Revision field of the ID register, set in metal
// Each bit has one tie-high and one tie-low cell of the kit side by side, and reads
// the one that VALUE names. The layout keeps both cells, so that a metal-only ECO
// flips a bit by moving its wire from one cell to the other, with no base-layer change
// (plan: Spare cells and metal revisions).
module tm_revision #(
  parameter logic [15:0] VALUE = 16'h0001
) (
  output logic [15:0] revision
);

  for (genvar i = 0; i < 16; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
