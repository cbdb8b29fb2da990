// Environment of the miter: a running core clock and the core reset as the interface allows it.

module proof #(
  parameter int MIN_CYCLES = 8
);

  logic core_clk = 1'b0;
  (* anyseq *) logic core_rst_n;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  miter u_miter (
    .in_core_clk   (core_clk),
    .in_core_rst_n (core_rst_n)
  );

  // RESET RULE
  logic [3:0] low_run = 4'd0;        // low samples since the last high one, saturating
  logic       started = 1'b0;
  logic [1:0] releases = 2'd0;       // for the cover only

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      low_run <= 4'd0;
    end else if (low_run != MIN_CYCLES) begin
      low_run <= low_run + 4'd1;
    end
    if (core_rst_n && low_run != 4'd0 && releases != 2'd3) begin
      releases <= releases + 2'd1;
    end
    started <= 1'b1;
  end

  // The block starts in reset, and every reset lasts at least MIN_CYCLES.
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assume (started && (low_run == 4'd0 || low_run == MIN_CYCLES));
    end
  end

  // A second reset can follow the first.
  always @(posedge core_clk) begin
    cover (releases == 2'd2);
  end

endmodule
