// Retire busy bit as seen with its valid, for the comparison of dropped queries.

module kre_busy_seen (
  input  logic valid,
  input  logic busy,
  output logic seen
);

  assign seen = valid & busy;

endmodule

bind pzu kre_busy_seen u_kre_busy_seen (
  .valid (kre_valid),
  .busy  (kre_busy),
  .seen  ()
);
