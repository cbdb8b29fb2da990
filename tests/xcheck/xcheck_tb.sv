`timescale 1ns/1ps

// The 256-key derivative runs with PZU_TOP=pzu_k256 and PZU_KEY_ID_BITS=8.
`ifndef PZU_TOP
`define PZU_TOP pzu
`endif
`ifndef PZU_KEY_ID_BITS
`define PZU_KEY_ID_BITS 7
`endif

module xcheck_tb;

  localparam real HALF_PERIOD_NS = 0.444;   // core_clk; the exact period does not matter at zero delay
  localparam int CORE_RESET_CYCLES = 8;     // minimum lengths from the specification
  localparam int AXI_RESET_CYCLES = 4;
  localparam int LEFT_RESET_EDGES = 3;      // pin sampled high, then two pipeline stages
  localparam int LINES_PER_PAGE = 64;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;
  localparam int KEY_ID_BITS = `PZU_KEY_ID_BITS;
  localparam logic [KEY_ID_BITS-1:0] KEY_ID = KEY_ID_BITS'(2 ** KEY_ID_BITS - 91);   // 37, or 165 across bit 7

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [39:0]  req_page;
  logic [KEY_ID_BITS-1:0]   req_key_id;
  logic         lk_valid;
  logic [45:0]  lk_line;
  logic         lk_resp_valid;
  logic         lk_resp_hit;
  logic         wr_valid;
  logic         wr_ready;
  logic [45:0]  wr_line;
  logic [511:0] wr_data;
  logic [55:0]  wr_mac;
  logic         kiw_valid;
  logic [KEY_ID_BITS-1:0]   kiw_key_id;
  logic [2:0]   kiw_word;
  logic [63:0]  kiw_data;
  logic         kie_valid;
  logic [KEY_ID_BITS-1:0]   kie_key_id;
  logic [2:0]   kie_word;
  logic [63:0]  kie_data;
  logic         krw_valid;
  logic [KEY_ID_BITS-1:0]   krw_key_id;
  logic         krw_busy;
  logic         kre_valid;
  logic [KEY_ID_BITS-1:0]   kre_key_id;
  logic         kre_busy;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  `PZU_TOP dut (.*);

  // CLOCKS
  // axi_clk toggles with every rising core_clk edge, in the same assignment, so the two stay phase-aligned.
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      {core_clk, axi_clk} = {1'b1, ~axi_clk};
      #(HALF_PERIOD_NS);
      core_clk = 1'b0;
    end
  end

  // UNKNOWN CHECKS
  int errors;
  int core_high_edges;
  int axi_high_edges;
  int core_cycles_checked;
  int axi_cycles_checked;

  task automatic report_unknown(string name, logic [1:0] value, int width, string domain, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("UNKNOWN %s = %s in %s cycle %0d after reset", name,
                 width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), domain, cycle);
      end
    end
  endtask

  // Outputs are sampled at the edge that ends their cycle.
  always @(posedge core_clk) begin
    core_high_edges = core_rst_n === 1'b1 ? core_high_edges + 1 : 0;
    if (core_high_edges >= LEFT_RESET_EDGES) begin
      core_cycles_checked++;
      report_unknown("req_ready", req_ready, 1, "core", core_cycles_checked);
      report_unknown("wr_valid", wr_valid, 1, "core", core_cycles_checked);
      report_unknown("lk_resp_valid", lk_resp_valid, 1, "core", core_cycles_checked);
      report_unknown("lk_resp_hit", lk_resp_hit, 1, "core", core_cycles_checked);
      report_unknown("kie_valid", kie_valid, 1, "core", core_cycles_checked);
      report_unknown("kre_valid", kre_valid, 1, "core", core_cycles_checked);
      report_unknown("kre_busy", kre_busy, 1, "core", core_cycles_checked);
    end
  end

  always @(posedge axi_clk) begin
    axi_high_edges = axi_rst_n === 1'b1 ? axi_high_edges + 1 : 0;
    if (axi_high_edges >= LEFT_RESET_EDGES) begin
      axi_cycles_checked++;
      report_unknown("s_axi_awready", s_axi_awready, 1, "AXI", axi_cycles_checked);
      report_unknown("s_axi_wready", s_axi_wready, 1, "AXI", axi_cycles_checked);
      report_unknown("s_axi_bvalid", s_axi_bvalid, 1, "AXI", axi_cycles_checked);
      report_unknown("s_axi_arready", s_axi_arready, 1, "AXI", axi_cycles_checked);
      report_unknown("s_axi_rvalid", s_axi_rvalid, 1, "AXI", axi_cycles_checked);
      if (s_axi_bvalid === 1'b1) begin
        report_unknown("s_axi_bresp", s_axi_bresp, 2, "AXI", axi_cycles_checked);
      end
      if (s_axi_rvalid === 1'b1) begin
        report_unknown("s_axi_rresp", s_axi_rresp, 2, "AXI", axi_cycles_checked);
      end
    end
  end

  // TRAFFIC COUNTS
  int installs_forwarded;
  int queries_answered;
  int pages_accepted;
  int lines_written;
  int lookups_answered;
  int lookup_hits;

  always @(posedge core_clk) begin
    installs_forwarded += int'(kie_valid === 1'b1);
    queries_answered += int'(kre_valid === 1'b1);
    pages_accepted += int'(req_valid === 1'b1 && req_ready === 1'b1);
    lines_written += int'(wr_valid === 1'b1 && wr_ready === 1'b1);
    lookups_answered += int'(lk_resp_valid === 1'b1);
    lookup_hits += int'(lk_resp_valid === 1'b1 && lk_resp_hit === 1'b1);
  end

  // Write stalls at random, about one cycle in four
  always @(negedge core_clk) begin
    wr_ready = $urandom_range(3) != 0;
  end

  // CORE-SIDE TRAFFIC
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic install_key(logic [KEY_ID_BITS-1:0] key_id);
    for (int word = 0; word < 5; word++) begin
      kiw_valid = 1'b1;
      kiw_key_id = key_id;
      kiw_word = 3'(word);
      kiw_data = {$urandom, $urandom};
      core_cycles(1);
    end
    kiw_valid = 1'b0;
  endtask

  task automatic retire_query(logic [KEY_ID_BITS-1:0] key_id);
    krw_valid = 1'b1;
    krw_key_id = key_id;
    krw_busy = 1'b0;
    core_cycles(1);
    krw_valid = 1'b0;
  endtask

  // req_ready is registered, so its value at the falling edge is the one the next rising edge takes.
  task automatic request_page(logic [39:0] page, logic [KEY_ID_BITS-1:0] key_id);
    req_valid = 1'b1;
    req_page = page;
    req_key_id = key_id;
    while (req_ready !== 1'b1) begin
      core_cycles(1);
    end
    core_cycles(1);
    req_valid = 1'b0;
  endtask

  task automatic lookup(logic [45:0] line);
    lk_valid = 1'b1;
    lk_line = line;
    core_cycles(1);
    lk_valid = 1'b0;
  endtask

  // AXI TRAFFIC
  // Each step ends at the falling core_clk edge just before a rising axi_clk edge.
  task automatic axi_step();
    do begin
      @(negedge core_clk);
    end while (axi_clk !== 1'b0);
  endtask

  int axi_reads;
  int axi_writes;

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (s_axi_arready !== 1'b1) begin
      axi_step();
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) begin
      axi_step();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
    s_axi_rready = 1'b0;
    axi_reads++;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (!(address_taken && data_taken)) begin
      address_taken |= s_axi_awready === 1'b1;
      data_taken |= s_axi_wready === 1'b1;
      axi_step();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) begin
      axi_step();
    end
    response = s_axi_bresp;
    axi_step();
    s_axi_bready = 1'b0;
    axi_writes++;
  endtask

  // A handshake that never comes ends the run.
  initial begin
    #(2.0 * HALF_PERIOD_NS * (TIMEOUT_CYCLES + 2000));
    $display("XCHECK FAIL: time-out after %0d core cycles, %0d errors before it", TIMEOUT_CYCLES + 2000, errors);
    $fatal(1, "four-state check timed out");
  end

  // SEQUENCE
  logic [39:0] page;
  logic [31:0] read_data;
  logic [1:0] response;

  task automatic expect_equal(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      $display("WRONG %s: %h, expected %h", what, actual, expected);
    end
  endtask

  initial begin
    // Inputs start known and idle; the state inside starts unknown.
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    req_valid = 1'b0;
    req_page = '0;
    req_key_id = '0;
    lk_valid = 1'b0;
    lk_line = '0;
    kiw_valid = 1'b0;
    kiw_key_id = '0;
    kiw_word = '0;
    kiw_data = '0;
    krw_valid = 1'b0;
    krw_key_id = '0;
    krw_busy = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets at their minimum length, released together
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
      end
    join
    core_cycles(LEFT_RESET_EDGES);

    // Control reads and a write while the table is empty
    axi_read(12'h000, read_data, response);
    expect_equal("ID[31:16]", {16'd0, read_data[31:16]}, 32'h505a);
    expect_equal("ID response", {30'd0, response}, 0);
    axi_write(12'h004, 32'h1, response);
    expect_equal("CTRL write response", {30'd0, response}, 0);

    // Key, page request and lookups during the page
    install_key(KEY_ID);
    retire_query(KEY_ID);
    page = {4'hf, 4'h0, $urandom};
    request_page(page, KEY_ID);
    retire_query(KEY_ID);
    for (int index = 0; index < 8; index++) begin
      lookup({page, 6'(index * 9)});
      lookup({page ^ 40'h1, 6'(index)});
    end
    axi_read(12'h008, read_data, response);

    // Drain the page, then look up its lines again
    fork
      begin
        while (lines_written < LINES_PER_PAGE) begin
          core_cycles(1);
        end
      end
      begin
        core_cycles(TIMEOUT_CYCLES);
      end
    join_any
    disable fork;
    core_cycles(8);
    for (int index = 0; index < 4; index++) begin
      lookup({page, 6'(index)});
    end
    retire_query(KEY_ID);
    axi_read(12'h014, read_data, response);
    expect_equal("LINES_WRITTEN", read_data, LINES_PER_PAGE);
    core_cycles(8);

    // RESULT
    if (pages_accepted != 1 || lines_written != LINES_PER_PAGE || installs_forwarded != 5 || queries_answered != 3
        || lookups_answered != 20 || axi_reads != 3 || axi_writes != 1) begin
      errors++;
      $display("TRAFFIC short: %0d pages, %0d lines, %0d installs, %0d queries, %0d lookups, %0d AXI reads, %0d writes",
               pages_accepted, lines_written, installs_forwarded, queries_answered, lookups_answered, axi_reads,
               axi_writes);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: 12 control outputs known in %0d core and %0d AXI cycles after reset; 1 page, %0d lines, %0d lookups (%0d hits), 5 installs, %0d AXI reads",
               core_cycles_checked, axi_cycles_checked, lines_written, lookups_answered, lookup_hits, axi_reads);
    end else begin
      $display("XCHECK FAIL: %0d errors in %0d core and %0d AXI cycles checked after reset", errors,
               core_cycles_checked, axi_cycles_checked);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
