// Single-port SRAM of 256 words by 32 bits.

module pzu_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // CLOCK GATE
  // The macro is clocked only in a cycle that accesses it, since an edge with ce low does nothing. The
  // macro is in no scan chain, so shift needs no edge either and the test enable stays low.
  logic macro_clk;

  pzu_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .clk_out     (macro_clk)
  );

  // MACRO
  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
