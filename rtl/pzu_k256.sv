// The unit with 8-bit key IDs, 256 keys, as a macro of its own name.

module pzu_k256 (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // PAGE REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_page,
  input  logic [7:0]   req_key_id,

  // HAZARD LOOKUP
  input  logic         lk_valid,
  input  logic [45:0]  lk_line,
  output logic         lk_resp_valid,
  output logic         lk_resp_hit,

  // LINE WRITE
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [45:0]  wr_line,
  output logic [511:0] wr_data,
  output logic [55:0]  wr_mac,

  // KEY INSTALL CHAIN
  input  logic         kiw_valid,
  input  logic [7:0]   kiw_key_id,
  input  logic [2:0]   kiw_word,
  input  logic [63:0]  kiw_data,
  output logic         kie_valid,
  output logic [7:0]   kie_key_id,
  output logic [2:0]   kie_word,
  output logic [63:0]  kie_data,

  // RETIRE QUERY CHAIN
  input  logic         krw_valid,
  input  logic [7:0]   krw_key_id,
  input  logic         krw_busy,
  output logic         kre_valid,
  output logic [7:0]   kre_key_id,
  output logic         kre_busy,

  // AXI4-LITE CONTROL
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  pzu #(
    .KEY_ID_BITS (8)
  ) u_pzu (
    .*
  );

endmodule
