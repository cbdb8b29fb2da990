// Encrypted-memory page zeroing unit of one cache slice.

module pzu #(
  parameter int NUM_ENGINES = 3,
  parameter int KEY_ID_BITS = 7     // 7 or 8: 128 or 256 keys
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // PAGE REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_page,
  input  logic [KEY_ID_BITS-1:0] req_key_id,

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
  input  logic [KEY_ID_BITS-1:0] kiw_key_id,
  input  logic [2:0]   kiw_word,
  input  logic [63:0]  kiw_data,
  output logic         kie_valid,
  output logic [KEY_ID_BITS-1:0] kie_key_id,
  output logic [2:0]   kie_word,
  output logic [63:0]  kie_data,

  // RETIRE QUERY CHAIN
  input  logic         krw_valid,
  input  logic [KEY_ID_BITS-1:0] krw_key_id,
  input  logic         krw_busy,
  output logic         kre_valid,
  output logic [KEY_ID_BITS-1:0] kre_key_id,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Chains are stitched in layout, which connects scan_in and scan_out.
  assign scan_out = '0;

  // RESET PIPELINES
  // Stage 1 per domain, stage 2 per unit
  logic core_rst_n_stage1;
  logic axi_rst_n_stage1;
  logic rst_n_chain;
  logic rst_n_pending;
  logic rst_n_key_store;
  logic rst_n_page_table;
  logic rst_n_sequencer;
  logic rst_n_line_buffer;
  logic rst_n_drain;
  logic rst_n_ctrl_core;
  logic rst_n_ctrl_axi;
  logic core_in_reset;
  logic core_reset_next;
  logic axi_in_reset;

  pzu_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .rst_n_out(core_rst_n_stage1));
  pzu_reset_sync u_axi_reset (.clk(axi_clk), .rst_n_in(axi_rst_n), .rst_n_out(axi_rst_n_stage1));

  pzu_reset_sync u_chain_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_chain));
  pzu_reset_sync u_pending_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_pending));
  pzu_reset_sync u_key_store_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_key_store));
  pzu_reset_sync u_page_table_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_page_table));
  pzu_reset_sync u_sequencer_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_sequencer));
  pzu_reset_sync u_line_buffer_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_line_buffer));
  pzu_reset_sync u_drain_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_drain));
  pzu_reset_sync u_ctrl_core_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_ctrl_core));
  pzu_reset_sync u_ctrl_axi_reset (.clk(axi_clk), .rst_n_in(axi_rst_n_stage1), .rst_n_out(rst_n_ctrl_axi));

  assign core_in_reset = ~(core_rst_n_stage1 & rst_n_ctrl_core);
  assign core_reset_next = ~(core_rst_n & core_rst_n_stage1);   // core_in_reset one core cycle ahead
  assign axi_in_reset = ~(axi_rst_n_stage1 & rst_n_ctrl_axi);

  // KEY CHAIN
  logic [KEY_ID_BITS-1:0]  query_key_id;
  logic [KEY_ID_BITS-1:0]  probe_key_id;
  logic        query_pending;
  logic        probe_pending;
  logic        install_valid;
  logic [KEY_ID_BITS-1:0]  install_key_id;
  logic [2:0]  install_word;
  logic [63:0] install_data;
  logic        install_pending;

  pzu_key_chain #(.KEY_ID_BITS(KEY_ID_BITS)) u_key_chain (
    .clk             (core_clk),
    .rst_n           (rst_n_chain),
    .kiw_valid       (kiw_valid),
    .kiw_key_id      (kiw_key_id),
    .kiw_word        (kiw_word),
    .kiw_data        (kiw_data),
    .krw_valid       (krw_valid),
    .krw_key_id      (krw_key_id),
    .krw_busy        (krw_busy),
    .kie_valid       (kie_valid),
    .kie_key_id      (kie_key_id),
    .kie_word        (kie_word),
    .kie_data        (kie_data),
    .kre_valid       (kre_valid),
    .kre_key_id      (kre_key_id),
    .kre_busy        (kre_busy),
    .query_key_id    (query_key_id),
    .probe_key_id    (probe_key_id),
    .query_pending   (query_pending),
    .probe_pending   (probe_pending),
    .install_valid   (install_valid),
    .install_key_id  (install_key_id),
    .install_word    (install_word),
    .install_data    (install_data),
    .install_pending (install_pending)
  );

  // PAGE TABLE
  logic             ctrl_enable;
  logic             line_done;
  logic             line_last;
  logic [15:0]      entry_valid;
  logic [15:0][39:0] entry_page;
  logic [15:0][KEY_ID_BITS-1:0] entry_key_id;
  logic             accept_valid;
  logic [KEY_ID_BITS-1:0]       accept_key_id;
  logic [4:0]       status_pages;
  logic             ev_page_done;

  pzu_page_table #(.KEY_ID_BITS(KEY_ID_BITS)) u_page_table (
    .clk           (core_clk),
    .rst_n         (rst_n_page_table),
    .domain_rst_n  (core_rst_n_stage1),
    .scan_en       (scan_en),
    .ctrl_enable   (ctrl_enable),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_page      (req_page),
    .req_key_id    (req_key_id),
    .lk_valid      (lk_valid),
    .lk_line       (lk_line),
    .lk_resp_valid (lk_resp_valid),
    .lk_resp_hit   (lk_resp_hit),
    .line_done     (line_done),
    .line_last     (line_last),
    .entry_valid   (entry_valid),
    .entry_page    (entry_page),
    .entry_key_id  (entry_key_id),
    .accept_valid  (accept_valid),
    .accept_key_id (accept_key_id),
    .page_count    (status_pages),
    .page_done     (ev_page_done)
  );

  // KEY PENDING
  pzu_key_pending #(.KEY_ID_BITS(KEY_ID_BITS)) u_key_pending (
    .clk           (core_clk),
    .rst_n         (rst_n_pending),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_key_id  (entry_key_id),
    .accept_valid  (accept_valid),
    .accept_key_id (accept_key_id),
    .query_key_id  (query_key_id),
    .probe_key_id  (probe_key_id),
    .query_pending (query_pending),
    .probe_pending (probe_pending)
  );

  // KEY STORE
  logic [4:0]       key_read_request;
  logic [KEY_ID_BITS-1:0]       key_read_key_id;
  logic [4:0]       key_read_grant;
  logic [4:0][63:0] key_read_data;
  logic             ev_install;
  logic             err_install_pending;
  logic             err_bad_word;
  logic             err_not_installed;

  pzu_key_store #(.KEY_ID_BITS(KEY_ID_BITS)) u_key_store (
    .clk                 (core_clk),
    .rst_n               (rst_n_key_store),
    .scan_en             (scan_en),
    .install_valid       (install_valid),
    .install_key_id      (install_key_id),
    .install_word        (install_word),
    .install_data        (install_data),
    .install_pending     (install_pending),
    .read_request        (key_read_request),
    .read_key_id         (key_read_key_id),
    .read_grant          (key_read_grant),
    .read_data           (key_read_data),
    .accept_valid        (accept_valid),
    .accept_key_id       (accept_key_id),
    .ev_install          (ev_install),
    .err_install_pending (err_install_pending),
    .err_bad_word        (err_bad_word),
    .err_not_installed   (err_not_installed)
  );

  // SEQUENCER
  logic [NUM_ENGINES-1:0] cmd_valid;
  logic [NUM_ENGINES-1:0] cmd_ready;
  logic [45:0]            cmd_line;
  logic [127:0]           cmd_k1;
  logic [127:0]           cmd_k2;
  logic [63:0]            cmd_h;
  logic [5:0]             cmd_slot;
  logic                   slot_drained;

  pzu_sequencer #(.NUM_ENGINES(NUM_ENGINES), .KEY_ID_BITS(KEY_ID_BITS)) u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n_sequencer),
    .scan_en          (scan_en),
    .page_added       (accept_valid),
    .entry_page       (entry_page),
    .entry_key_id     (entry_key_id),
    .key_read_request (key_read_request),
    .key_read_key_id  (key_read_key_id),
    .key_read_grant   (key_read_grant),
    .key_read_data    (key_read_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_line         (cmd_line),
    .cmd_k1           (cmd_k1),
    .cmd_k2           (cmd_k2),
    .cmd_h            (cmd_h),
    .cmd_slot         (cmd_slot),
    .slot_drained     (slot_drained)
  );

  // ENGINES
  logic [NUM_ENGINES-1:0]        lo_valid;
  logic [NUM_ENGINES-1:0]        lo_ready;
  logic [NUM_ENGINES-1:0][5:0]   lo_slot;
  logic [NUM_ENGINES-1:0][255:0] lo_data;
  logic [NUM_ENGINES-1:0]        hi_valid;
  logic [NUM_ENGINES-1:0]        hi_ready;
  logic [NUM_ENGINES-1:0][5:0]   hi_slot;
  logic [NUM_ENGINES-1:0][255:0] hi_data;
  logic [NUM_ENGINES-1:0]        mac_valid;
  logic [NUM_ENGINES-1:0]        mac_ready;
  logic [NUM_ENGINES-1:0][5:0]   mac_slot;
  logic [NUM_ENGINES-1:0][55:0]  mac_data;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic rst_n_engine;

    pzu_reset_sync u_reset (.clk(core_clk), .rst_n_in(core_rst_n_stage1), .rst_n_out(rst_n_engine));

    pzu_engine u_engine (
      .clk       (core_clk),
      .rst_n     (rst_n_engine),
      .scan_en   (scan_en),
      .cmd_valid (cmd_valid[e]),
      .cmd_ready (cmd_ready[e]),
      .cmd_line  (cmd_line),
      .cmd_k1    (cmd_k1),
      .cmd_k2    (cmd_k2),
      .cmd_h     (cmd_h),
      .cmd_slot  (cmd_slot),
      .lo_valid  (lo_valid[e]),
      .lo_ready  (lo_ready[e]),
      .lo_slot   (lo_slot[e]),
      .lo_data   (lo_data[e]),
      .hi_valid  (hi_valid[e]),
      .hi_ready  (hi_ready[e]),
      .hi_slot   (hi_slot[e]),
      .hi_data   (hi_data[e]),
      .mac_valid (mac_valid[e]),
      .mac_ready (mac_ready[e]),
      .mac_slot  (mac_slot[e]),
      .mac_data  (mac_data[e])
    );
  end

  // LINE BUFFER
  logic         drain_read_request;
  logic [5:0]   drain_read_slot;
  logic         slot_complete;
  logic [255:0] read_lo;
  logic [255:0] read_hi;
  logic [55:0]  read_mac;

  pzu_line_buffer #(.NUM_ENGINES(NUM_ENGINES)) u_line_buffer (
    .clk           (core_clk),
    .rst_n         (rst_n_line_buffer),
    .lo_valid      (lo_valid),
    .lo_ready      (lo_ready),
    .lo_slot       (lo_slot),
    .lo_data       (lo_data),
    .hi_valid      (hi_valid),
    .hi_ready      (hi_ready),
    .hi_slot       (hi_slot),
    .hi_data       (hi_data),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_slot      (mac_slot),
    .mac_data      (mac_data),
    .read_request  (drain_read_request),
    .read_slot     (drain_read_slot),
    .read_grant    (slot_drained),
    .slot_complete (slot_complete),
    .read_lo       (read_lo),
    .read_hi       (read_hi),
    .read_mac      (read_mac)
  );

  // DRAIN
  logic ev_write_stall;

  pzu_drain u_drain (
    .clk            (core_clk),
    .rst_n          (rst_n_drain),
    .domain_rst_n   (core_rst_n_stage1),
    .scan_en        (scan_en),
    .read_request   (drain_read_request),
    .read_slot      (drain_read_slot),
    .read_grant     (slot_drained),
    .slot_complete  (slot_complete),
    .read_lo        (read_lo),
    .read_hi        (read_hi),
    .read_mac       (read_mac),
    .entry_page     (entry_page),
    .line_done      (line_done),
    .line_last      (line_last),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_line        (wr_line),
    .wr_data        (wr_data),
    .wr_mac         (wr_mac),
    .ev_write_stall (ev_write_stall)
  );

  // CONTROL
  pzu_ctrl #(.NUM_ENGINES(NUM_ENGINES), .KEY_ID_BITS(KEY_ID_BITS)) u_ctrl (
    .axi_clk             (axi_clk),
    .axi_rst_n           (rst_n_ctrl_axi),
    .core_clk            (core_clk),
    .core_rst_n          (rst_n_ctrl_core),
    .core_in_reset       (core_in_reset),
    .core_reset_next     (core_reset_next),
    .axi_in_reset        (axi_in_reset),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .ctrl_enable         (ctrl_enable),
    .status_pages        (status_pages),
    .ev_page_done        (ev_page_done),
    .ev_line_written     (line_done),
    .ev_write_stall      (ev_write_stall),
    .ev_install          (ev_install),
    .err_install_pending (err_install_pending),
    .err_bad_word        (err_bad_word),
    .err_not_installed   (err_not_installed)
  );

endmodule
