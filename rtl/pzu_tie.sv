// Constant bit from a tie cell of its own, so that a metal-only change can give it the other value.

module pzu_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_L u_cell (
      .H (value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_L u_cell (
      .L (value)
    );
  end

endmodule
