// One constant bit from one named kit tie cell, kept through synthesis and layout as a
// cell of its own, so that a metal-only change can move its net to the opposite tie
// cell that the layout places beside it.
module txf_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic y
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_L u_tie (
      .H (y)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_L u_tie (
      .L (y)
    );
  end

endmodule
