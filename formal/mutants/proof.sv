// Environment of the miter: the two clocks, the core reset rule and, for a witness, functional mode.

module proof #(
  parameter int MIN_CYCLES = 8,
  parameter bit FUNCTIONAL = 1'b0
);

  // CLOCKS
  // axi_clk is core_clk divided by 2, and both rise in the same step.
  logic [1:0] phase = 2'd0;
  logic       core_clk;
  logic       axi_clk;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign core_clk = phase[0];
  assign axi_clk = phase[0] ^ phase[1];

  // FREE INPUTS
  (* anyseq *) logic core_rst_n;
  (* anyseq *) logic axi_rst_n;
  (* anyseq *) logic scan_en;
  (* anyseq *) logic s_axi_awvalid;
  (* anyseq *) logic s_axi_wvalid;
  (* anyseq *) logic s_axi_arvalid;

  miter u_miter (
    .in_core_clk      (core_clk),
    .in_core_rst_n    (core_rst_n),
    .in_axi_clk       (axi_clk),
    .in_axi_rst_n     (axi_rst_n),
    .in_scan_en       (scan_en),
    .in_s_axi_awvalid (s_axi_awvalid),
    .in_s_axi_wvalid  (s_axi_wvalid),
    .in_s_axi_arvalid (s_axi_arvalid)
  );

  // CORE RESET RULE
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

  // FUNCTIONAL MODE
  // A witness runs with scan off, the AXI port idle and the AXI reset taken
  // from the core reset, so that nothing outside the core rules helps it.
  always @($global_clock) begin
    if (FUNCTIONAL) begin
      assume (!scan_en);
      assume (!s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid);
      assume (axi_rst_n == core_rst_n);
    end
  end

endmodule
