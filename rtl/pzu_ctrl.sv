// Control port: the AXI4-Lite slave and the core-domain register file.

module pzu_ctrl #(
  parameter int NUM_ENGINES = 2,
  parameter int KEY_ID_BITS = 7
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset,
  input  logic        core_reset_next,
  input  logic        axi_in_reset,
  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // core side
  output logic        ctrl_enable,
  input  logic [4:0]  status_pages,
  input  logic        ev_page_done,
  input  logic        ev_line_written,
  input  logic        ev_write_stall,
  input  logic        ev_install,
  input  logic        err_install_pending,
  input  logic        err_bad_word,
  input  logic        err_not_installed
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [2:0]  request_wdata;
  logic        request_byte0;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  // AXI DOMAIN
  pzu_axi_slave u_axi (
    .clk             (axi_clk),
    .rst_n           (axi_rst_n),
    .in_reset        (axi_in_reset),
    .core_in_reset   (core_in_reset),
    .core_reset_next (core_reset_next),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_byte0   (request_byte0),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // CORE DOMAIN
  pzu_regs #(
    .NUM_ENGINES (NUM_ENGINES),
    .KEY_ID_BITS (KEY_ID_BITS)
  ) u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .in_reset            (core_in_reset),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_byte0       (request_byte0),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .ctrl_enable         (ctrl_enable),
    .status_pages        (status_pages),
    .ev_page_done        (ev_page_done),
    .ev_line_written     (ev_line_written),
    .ev_write_stall      (ev_write_stall),
    .ev_install          (ev_install),
    .err_install_pending (err_install_pending),
    .err_bad_word        (err_bad_word),
    .err_not_installed   (err_not_installed)
  );

endmodule
