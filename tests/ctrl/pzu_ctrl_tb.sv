// Unit testbench of the control port.
`timescale 1ns/1ps

module pzu_ctrl_tb #(
  parameter int ENGINES = 2,
  parameter int KEY_ID_BITS = 7
);

  localparam realtime HALF = 0.444;
  localparam realtime SKEW = 0.1;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_ERROR         = 12'h00C;
  localparam logic [11:0] ADDR_PAGES_DONE    = 12'h010;
  localparam logic [11:0] ADDR_LINES_WRITTEN = 12'h014;
  localparam logic [11:0] ADDR_STALL_CYCLES  = 12'h018;
  localparam logic [11:0] ADDR_INSTALLS      = 12'h01C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h505A, 8'h01, 4'(KEY_ID_BITS - 7), 4'(ENGINES)};   // key count 128 x 2^[7:4]

  // CLOCKS
  // Both clocks change in one process, so every axi_clk rising edge is a core_clk rising edge.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #HALF;
    core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #HALF;
    core_clk = 1'b0;
  end

  // RESET PIPELINES
  logic core_rst_pin = 1'b0;
  logic axi_rst_pin = 1'b0;
  logic core_stage1;
  logic core_stage2;
  logic axi_stage1;
  logic axi_stage2;
  logic core_in_reset;
  logic axi_in_reset;
  logic core_reset_next;

  pzu_reset_sync u_core_stage1 (.clk(core_clk), .rst_n_in(core_rst_pin), .rst_n_out(core_stage1));
  pzu_reset_sync u_core_stage2 (.clk(core_clk), .rst_n_in(core_stage1), .rst_n_out(core_stage2));
  pzu_reset_sync u_axi_stage1 (.clk(axi_clk), .rst_n_in(axi_rst_pin), .rst_n_out(axi_stage1));
  pzu_reset_sync u_axi_stage2 (.clk(axi_clk), .rst_n_in(axi_stage1), .rst_n_out(axi_stage2));

  assign core_in_reset = ~core_stage1 | ~core_stage2;
  assign axi_in_reset = ~axi_stage1 | ~axi_stage2;

  // Early core reset for the slave, one core cycle ahead of core_in_reset as in the block's pipeline. The
  // readies fall from the AXI cycle after the one that contains core cycle s (Interface specification,
  // section Core reset).
  assign core_reset_next = ~core_rst_pin | ~core_stage1;

  // DUT
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = 12'd0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = 32'd0;
  logic [3:0]  wstrb = 4'd0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = 12'd0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        ctrl_enable;
  logic [4:0]  status_pages = 5'd0;
  logic        ev_page_done = 1'b0;
  logic        ev_line_written = 1'b0;
  logic        ev_write_stall = 1'b0;
  logic        ev_install = 1'b0;
  logic        err_install_pending = 1'b0;
  logic        err_bad_word = 1'b0;
  logic        err_not_installed = 1'b0;

  pzu_ctrl #(
    .NUM_ENGINES (ENGINES),
    .KEY_ID_BITS (KEY_ID_BITS)
  ) dut (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_stage2),
    .core_clk            (core_clk),
    .core_rst_n          (core_stage2),
    .core_in_reset       (core_in_reset),
    .core_reset_next     (core_reset_next),
    .axi_in_reset        (axi_in_reset),
    .s_axi_awvalid       (awvalid),
    .s_axi_awready       (awready),
    .s_axi_awaddr        (awaddr),
    .s_axi_wvalid        (wvalid),
    .s_axi_wready        (wready),
    .s_axi_wdata         (wdata),
    .s_axi_wstrb         (wstrb),
    .s_axi_bvalid        (bvalid),
    .s_axi_bready        (bready),
    .s_axi_bresp         (bresp),
    .s_axi_arvalid       (arvalid),
    .s_axi_arready       (arready),
    .s_axi_araddr        (araddr),
    .s_axi_rvalid        (rvalid),
    .s_axi_rready        (rready),
    .s_axi_rdata         (rdata),
    .s_axi_rresp         (rresp),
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

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks += 1;
    if (!condition) begin
      errors += 1;
      $display("FAIL at %t: %s", $realtime, message);
    end
  endtask

  // CORE MONITOR
  // The register file's own take signal counts accesses, so a lost or repeated access is seen.
  int core_cycle = 0;
  int perform_count = 0;
  int perform_cycle = -1;
  int strobe_cycle = -1;
  int reset_first_cycle = -1;
  int free_cycle = -1;
  int events [4] = '{0, 0, 0, 0};
  bit was_in_reset = 1'b1;
  bit armed = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_regs.access) begin
      perform_count += 1;
      perform_cycle = core_cycle;
      if (armed) begin
        check(!core_in_reset, "access taken while the core domain is in reset");
      end
    end
    if (err_install_pending) begin
      strobe_cycle = core_cycle;
    end
    if (!core_stage2) begin
      events = '{0, 0, 0, 0};
    end else begin
      events[0] += int'(ev_page_done);
      events[1] += int'(ev_line_written);
      events[2] += int'(ev_write_stall);
      events[3] += int'(ev_install);
    end
    if (core_in_reset && !was_in_reset) begin
      reset_first_cycle = core_cycle;
    end
    if (!core_in_reset && was_in_reset) begin
      free_cycle = core_cycle;
    end
    was_in_reset = core_in_reset;
    core_cycle += 1;
  end

  // AXI MONITOR
  bit write_open = 1'b0;
  bit read_open = 1'b0;

  // Core reset in the first core cycle of each AXI cycle, sampled at the core edge inside it
  bit core_reset_first = 1'b1;

  always @(negedge axi_clk) begin
    core_reset_first = core_in_reset;
  end

  always @(posedge axi_clk) begin
    if (axi_in_reset) begin
      check(!awready && !wready && !arready, "AXI ready high while the AXI domain is in reset");
    end
    if (armed && core_reset_first) begin
      check(!awready && !wready && !arready, "AXI ready high while the core domain is in reset");
    end
    if (armed && axi_stage2) begin
      check(!bvalid || write_open, "write response with no write open");
      check(!rvalid || read_open, "read response with no read open");
    end
  end

  int accept_cycle = -1;  // first core cycle after the last address and data handshake

  // AXI MASTER
  // Drives only its own channels, so a read and a write can run side by side. It stops when the AXI
  // reset pin falls and then forgets the transfer once the slave is in reset.
  task automatic axi_transfer(
    input  bit          is_write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    input  int          address_delay,
    input  int          data_delay,
    input  int          response_delay,
    output logic [1:0]  response,
    output logic [31:0] read_data,
    output bit          aborted,
    output int          address_wait
  );
    bit address_done;
    bit data_done;
    bit response_done;
    int cycle;
    int address_start;

    address_done = 1'b0;
    data_done = !is_write;
    response_done = 1'b0;
    aborted = 1'b0;
    response = 2'bxx;
    read_data = 32'hxxxxxxxx;
    address_wait = 0;
    address_start = -1;
    cycle = 0;
    accept_cycle = -1;
    if (is_write) begin
      write_open = 1'b1;
    end else begin
      read_open = 1'b1;
    end

    while (!response_done) begin
      #SKEW;
      if (is_write) begin
        awvalid = !address_done && cycle >= address_delay;
        awaddr = address;
        wvalid = !data_done && cycle >= data_delay;
        wdata = data;
        wstrb = strobe;
        bready = address_done && data_done && cycle >= response_delay;
      end else begin
        arvalid = !address_done && cycle >= address_delay;
        araddr = address;
        rready = address_done && cycle >= response_delay;
      end
      if (address_start < 0 && (awvalid || arvalid)) begin
        address_start = cycle;
      end

      @(posedge axi_clk);
      if (is_write) begin
        if (awvalid && awready) begin
          address_done = 1'b1;
          address_wait = cycle - address_start;
        end
        if (wvalid && wready) begin
          data_done = 1'b1;
        end
        if (bready && bvalid) begin
          response = bresp;
          response_done = 1'b1;
        end
      end else begin
        if (arvalid && arready) begin
          address_done = 1'b1;
          address_wait = cycle - address_start;
        end
        if (rready && rvalid) begin
          response = rresp;
          read_data = rdata;
          response_done = 1'b1;
        end
      end
      if (!axi_rst_pin && !response_done) begin
        aborted = 1'b1;
        break;
      end
      if (address_done && data_done && accept_cycle < 0) begin
        #SKEW;
        accept_cycle = core_cycle;
      end
      cycle += 1;
      if (cycle > 200) begin
        check(1'b0, $sformatf("transfer to %03h timed out", address));
        break;
      end
    end

    #SKEW;
    if (is_write) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
    end else begin
      arvalid = 1'b0;
      rready = 1'b0;
    end
    if (aborted) begin
      wait (!axi_stage2);
    end
    if (is_write) begin
      write_open = 1'b0;
    end else begin
      read_open = 1'b0;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] unused;
    bit aborted;
    int waited;

    axi_transfer(1'b1, address, data, strobe, 0, 0, 0, response, unused, aborted, waited);
    check(response === expected, $sformatf("write %03h answered %b, expected %b", address, response, expected));
  endtask

  task automatic reg_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    int waited;

    axi_transfer(1'b0, address, 32'd0, 4'd0, 0, 0, 0, response, value, aborted, waited);
    check(response === expected_response, $sformatf("read %03h answered %b, expected %b", address, response, expected_response));
    check(value === expected, $sformatf("read %03h gave %08h, expected %08h", address, value, expected));
  endtask

  // CORE SIDE DRIVERS
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
    #SKEW;
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) begin
      @(posedge axi_clk);
    end
  endtask

  task automatic pulse_errors(input logic [2:0] bits);
    @(posedge core_clk);
    #SKEW;
    {err_not_installed, err_bad_word, err_install_pending} = bits;
    @(posedge core_clk);
    #SKEW;
    {err_not_installed, err_bad_word, err_install_pending} = 3'd0;
  endtask

  task automatic pulse_installs(input int count);
    @(posedge core_clk);
    #SKEW;
    ev_install = 1'b1;
    repeat (count) begin
      @(posedge core_clk);
    end
    #SKEW;
    ev_install = 1'b0;
  endtask

  task automatic core_reset(input int length);
    #SKEW;
    core_rst_pin = 1'b0;
    repeat (length) begin
      @(posedge core_clk);
    end
    #SKEW;
    core_rst_pin = 1'b1;
  endtask

  // Starts just after an axi_clk edge.
  task automatic axi_reset(input int length);
    #SKEW;
    axi_rst_pin = 1'b0;
    repeat (length) begin
      @(posedge axi_clk);
    end
    #SKEW;
    axi_rst_pin = 1'b1;
  endtask

  task automatic wait_core_free();
    while (core_in_reset) begin
      @(posedge core_clk);
      #SKEW;
    end
  endtask

  // Returns just after the edge that starts the first cycle with the AXI domain out of reset.
  task automatic wait_axi_free();
    do begin
      @(posedge axi_clk);
      #SKEW;
    end while (axi_in_reset);
  endtask

  task automatic settle();
    axi_cycles(6);
  endtask

  // REGISTER TESTS
  task automatic test_reset_values();
    $display("test: reset values");
    check(!$isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp, ctrl_enable}),
          "control output unknown after reset");
    status_pages = 5'd16;
    reg_read(ADDR_ID, ID_VALUE, OKAY);
    reg_read(ADDR_CTRL, 32'd1, OKAY);
    reg_read(ADDR_STATUS, 32'd16, OKAY);
    reg_read(ADDR_ERROR, 32'd0, OKAY);
    reg_read(ADDR_PAGES_DONE, 32'd0, OKAY);
    reg_read(ADDR_LINES_WRITTEN, 32'd0, OKAY);
    reg_read(ADDR_STALL_CYCLES, 32'd0, OKAY);
    reg_read(ADDR_INSTALLS, 32'd0, OKAY);
    check(ctrl_enable === 1'b1, "ctrl_enable after reset");
  endtask

  task automatic test_ctrl();
    $display("test: CTRL and STATUS");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
    check(ctrl_enable === 1'b0, "CTRL write 0");
    reg_read(ADDR_CTRL, 32'd0, OKAY);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, OKAY);
    check(ctrl_enable === 1'b0, "CTRL write without byte 0 strobe");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h1, OKAY);
    check(ctrl_enable === 1'b1, "CTRL write 1");
    reg_read(ADDR_CTRL, 32'd1, OKAY);
    reg_write(ADDR_CTRL | 12'h3, 32'd0, 4'h1, OKAY);
    check(ctrl_enable === 1'b0, "CTRL write with address bits 1:0 set");
    reg_read(ADDR_CTRL | 12'h2, 32'd0, OKAY);
    reg_write(ADDR_CTRL, 32'd1, 4'hF, OKAY);
    for (int pages = 0; pages <= 16; pages += 4) begin
      status_pages = 5'(pages);
      reg_read(ADDR_STATUS, 32'(pages), OKAY);
    end
    status_pages = 5'd9;
    reg_read(ADDR_STATUS | 12'h1, 32'd9, OKAY);
  endtask

  task automatic test_error();
    $display("test: ERROR");
    pulse_errors(3'b001);
    reg_read(ADDR_ERROR, 32'd1, OKAY);
    pulse_errors(3'b010);
    reg_read(ADDR_ERROR, 32'd3, OKAY);
    pulse_errors(3'b100);
    reg_read(ADDR_ERROR, 32'd7, OKAY);
    reg_write(ADDR_ERROR, 32'hFFFF_FFF2, 4'h1, OKAY);
    reg_read(ADDR_ERROR, 32'd5, OKAY);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hE, OKAY);
    reg_read(ADDR_ERROR, 32'd5, OKAY);
    reg_write(ADDR_ERROR, 32'd4, 4'h1, OKAY);
    reg_read(ADDR_ERROR, 32'd1, OKAY);
    reg_write(ADDR_ERROR, 32'd1, 4'hF, OKAY);
    reg_read(ADDR_ERROR, 32'd0, OKAY);
    pulse_errors(3'b111);
    pulse_errors(3'b111);
    reg_read(ADDR_ERROR, 32'd7, OKAY);
    reg_write(ADDR_ERROR, 32'd7, 4'h1, OKAY);
    reg_read(ADDR_ERROR, 32'd0, OKAY);
  endtask

  task automatic test_read_only();
    $display("test: writes to read-only registers");
    pulse_installs(3);
    reg_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_write(ADDR_PAGES_DONE, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_write(ADDR_LINES_WRITTEN, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_write(ADDR_STALL_CYCLES, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_write(ADDR_INSTALLS, 32'hFFFF_FFFF, 4'hF, OKAY);
    reg_read(ADDR_ID, ID_VALUE, OKAY);
    reg_read(ADDR_STATUS, 32'd9, OKAY);
    reg_read(ADDR_PAGES_DONE, 32'd0, OKAY);
    reg_read(ADDR_LINES_WRITTEN, 32'd0, OKAY);
    reg_read(ADDR_STALL_CYCLES, 32'd0, OKAY);
    reg_read(ADDR_INSTALLS, 32'd3, OKAY);
    check(ctrl_enable === 1'b1, "ctrl_enable after read-only writes");
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses [8] = '{12'h020, 12'h024, 12'h02C, 12'h03C, 12'h100, 12'h404, 12'h80C, 12'hFFF};
    $display("test: unmapped offsets");
    pulse_errors(3'b101);
    foreach (addresses[i]) begin
      reg_read(addresses[i], 32'd0, SLVERR);
      reg_write(addresses[i], 32'd0, 4'hF, SLVERR);
      reg_write(addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check(ctrl_enable === 1'b1, "ctrl_enable after unmapped writes");
    reg_read(ADDR_ERROR, 32'd5, OKAY);
    reg_read(ADDR_INSTALLS, 32'd3, OKAY);
    reg_write(ADDR_ERROR, 32'd7, 4'h1, OKAY);
  endtask

  // CHANNEL ORDER
  task automatic test_channel_order();
    int delays [7][3] = '{'{0, 0, 0}, '{0, 1, 0}, '{0, 3, 2}, '{1, 0, 0}, '{3, 0, 1}, '{2, 2, 0}, '{4, 1, 3}};
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    int waited;
    logic expected;

    $display("test: AW and W order");
    expected = 1'b1;
    foreach (delays[i]) begin
      expected = ~expected;
      axi_transfer(1'b1, ADDR_CTRL, 32'(expected), 4'h1, delays[i][0], delays[i][1], delays[i][2],
                   response, value, aborted, waited);
      check(response === OKAY, "ordered write answered");
      check(ctrl_enable === expected, $sformatf("ctrl_enable after write with delays %0d %0d", delays[i][0], delays[i][1]));
      axi_transfer(1'b0, ADDR_CTRL, 32'd0, 4'd0, delays[i][1], 0, delays[i][2], response, value, aborted, waited);
      check(response === OKAY && value === 32'(expected), "read back after ordered write");
    end
    reg_write(ADDR_CTRL, 32'd1, 4'h1, OKAY);
  endtask

  task automatic test_concurrent();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    logic [31:0] unused;
    bit aborted;
    int waited;

    $display("test: read and write together");
    for (int i = 0; i < 6; i++) begin
      @(posedge axi_clk);
      fork
        axi_transfer(1'b1, ADDR_CTRL, 32'(i & 1), 4'h1, i % 3, i % 2, 0, write_response, unused, aborted, waited);
        axi_transfer(1'b0, ADDR_ID, 32'd0, 4'd0, i % 2, 0, i % 3, read_response, value, aborted, waited);
      join
      check(write_response === OKAY && read_response === OKAY, "concurrent transfers answered");
      check(value === ID_VALUE, "concurrent read value");
      check(ctrl_enable === 1'(i & 1), "concurrent write value");
    end
    reg_write(ADDR_CTRL, 32'd1, 4'h1, OKAY);
  endtask

  // COUNTERS
  task automatic check_counters();
    reg_read(ADDR_PAGES_DONE, 32'(events[0]), OKAY);
    reg_read(ADDR_LINES_WRITTEN, 32'(events[1]), OKAY);
    reg_read(ADDR_STALL_CYCLES, 32'(events[2]), OKAY);
    reg_read(ADDR_INSTALLS, 32'(events[3]), OKAY);
  endtask

  task automatic test_counters();
    int low;
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    int waited;

    $display("test: counters");
    @(posedge core_clk);
    for (int i = 0; i < 150; i++) begin
      #SKEW;
      ev_page_done = i < 100;
      ev_line_written = i[0];
      ev_write_stall = ($urandom % 3) != 0;
      ev_install = i >= 20 && i < 57;
      @(posedge core_clk);
    end
    #SKEW;
    {ev_page_done, ev_line_written, ev_write_stall, ev_install} = 4'd0;
    check(events[0] == 100 && events[1] == 75 && events[3] == 40, "event counts driven");
    core_cycles(3);
    check_counters();

    // reads while every counter steps each cycle
    #SKEW;
    {ev_page_done, ev_line_written, ev_write_stall, ev_install} = 4'hF;
    for (int i = 0; i < 4; i++) begin
      @(posedge axi_clk);
      #SKEW;
      low = events[i];
      axi_transfer(1'b0, ADDR_PAGES_DONE + 12'(4 * i), 32'd0, 4'd0, 0, 0, 0, response, value, aborted, waited);
      check(response === OKAY && int'(value) >= low && int'(value) <= events[i],
            $sformatf("counter %0d read %0d while counting, window %0d..%0d", i, value, low, events[i]));
    end
    #SKEW;
    {ev_page_done, ev_line_written, ev_write_stall, ev_install} = 4'd0;
    core_cycles(3);
    check_counters();
  endtask

  // A set strobe is placed in each cycle around the clearing write. A set in the cycle of the clear,
  // or later, must survive it.
  task automatic test_set_wins();
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    int waited;
    int start;
    bit same_cycle_seen;
    logic [31:0] expected;

    $display("test: ERROR set against clear");
    same_cycle_seen = 1'b0;
    for (int offset = 0; offset < 14; offset++) begin
      reg_write(ADDR_ERROR, 32'd7, 4'h1, OKAY);
      pulse_errors(3'b111);
      @(posedge axi_clk);
      start = perform_count;
      fork
        axi_transfer(1'b1, ADDR_ERROR, 32'd7, 4'h1, 0, 0, 0, response, value, aborted, waited);
        begin
          core_cycles(offset);
          pulse_errors(3'b111);
        end
      join
      check(response === OKAY && perform_count == start + 1, "clearing write taken once");
      expected = (strobe_cycle + 1 >= perform_cycle) ? 32'd7 : 32'd0;
      same_cycle_seen |= (strobe_cycle + 1 == perform_cycle);
      core_cycles(2);
      reg_read(ADDR_ERROR, expected, OKAY);
    end
    check(same_cycle_seen, "set and clear never met in one cycle");
    reg_write(ADDR_ERROR, 32'd7, 4'h1, OKAY);
  endtask

  // AXI RESET ALONE
  task automatic test_axi_reset();
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    int waited;
    int start;
    int taken;
    logic previous;
    bit is_write;
    int outcome [3] = '{0, 0, 0};  // finished, dropped, taken without answer

    $display("test: AXI reset in each cycle of a transfer");
    pulse_installs(5);
    pulse_errors(3'b010);
    core_cycles(3);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 10; offset++) begin
        is_write = kind != 2;
        previous = ctrl_enable;
        @(posedge axi_clk);
        start = perform_count;
        fork
          axi_transfer(is_write, ADDR_CTRL, 32'(~previous), 4'h1, (kind == 1) ? 2 : 0, (kind == 0) ? 2 : 0, 0,
                       response, value, aborted, waited);
          begin
            axi_cycles(offset);
            axi_reset(AXI_RESET_CYCLES);
          end
        join
        wait_axi_free();
        taken = perform_count - start;
        check(taken <= 1, $sformatf("AXI reset at %0d: access taken %0d times", offset, taken));
        outcome[aborted ? 1 + taken : 0] += 1;
        if (!aborted) begin
          check(taken == 1 && response === OKAY, "transfer finished before the AXI reset");
          if (!is_write) begin
            check(value === 32'(previous), "read finished before the AXI reset");
          end
        end
        check(ctrl_enable === ((is_write && taken == 1) ? ~previous : previous),
              $sformatf("AXI reset at %0d: ctrl_enable does not match the accesses taken", offset));

        // first cycle out of reset
        previous = ctrl_enable;
        start = perform_count;
        axi_transfer(1'b1, ADDR_CTRL, 32'(~previous), 4'h1, 0, 0, 0, response, value, aborted, waited);
        check(waited == 0 && response === OKAY && perform_count == start + 1,
              "write in the first cycle after the AXI reset");
        check(ctrl_enable === ~previous, "write in the first cycle after the AXI reset took effect");
      end
    end
    $display("  %0d finished, %0d dropped, %0d taken without answer", outcome[0], outcome[1], outcome[2]);
    check(outcome[1] > 0 && outcome[2] > 0, "AXI reset sweep missed a case");
    reg_read(ADDR_INSTALLS, 32'(events[3]), OKAY);
    reg_read(ADDR_ERROR, 32'd2, OKAY);
    start = perform_count;
    settle();
    check(perform_count == start, "access taken with no transfer");
    reg_write(ADDR_CTRL, 32'd1, 4'h1, OKAY);
    reg_write(ADDR_ERROR, 32'd7, 4'h1, OKAY);
  endtask

  // CORE RESET ALONE
  // Offsets below zero start the reset before the transfer, so its end sweeps across the access.
  // A write of 0 to CTRL shows at ctrl_enable whether it was taken before or after the reset.
  bit [1:0] first_cycle_seen = 2'b00;

  task automatic test_core_reset();
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    int waited;
    int start;
    int taken;
    bit is_write;
    bit before_reset;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int outcome [3] = '{0, 0, 0};  // taken before the reset, refused, taken after it
    int held_in_reset = 0;

    $display("test: core reset in each cycle of a transfer");
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -14; offset <= 16; offset++) begin
        // known state ahead of the reset
        wait_core_free();
        reg_write(ADDR_CTRL, (kind == 1) ? 32'd0 : 32'd1, 4'h1, OKAY);
        pulse_errors(3'b111);
        pulse_installs(6);
        core_cycles(3);
        is_write = kind == 0;
        case (kind)
          0: begin
            address = ADDR_CTRL;
            old_value = 32'd0;
            new_value = 32'd0;
          end
          1: begin
            address = ADDR_CTRL;
            old_value = 32'd0;
            new_value = 32'd1;
          end
          2: begin
            address = ADDR_INSTALLS;
            old_value = 32'(events[3]);
            new_value = 32'd0;
          end
          default: begin
            address = ADDR_ERROR;
            old_value = 32'd7;
            new_value = 32'd0;
          end
        endcase

        @(posedge axi_clk);
        start = perform_count;
        reset_first_cycle = -1;
        fork
          begin
            if (offset < 0) begin
              axi_cycles(8);
            end
            axi_transfer(is_write, address, new_value, 4'h1, 0, 0, 0, response, value, aborted, waited);
          end
          begin
            core_cycles((offset < 0) ? 16 + offset : offset);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        wait_core_free();
        core_cycles(2);
        taken = perform_count - start;
        before_reset = taken == 1 && perform_cycle < reset_first_cycle;

        outcome[taken == 0 ? 1 : (before_reset ? 0 : 2)] += 1;
        check(!aborted, "transfer lost in a core reset");
        check(taken <= 1, $sformatf("core reset at %0d: access taken %0d times", offset, taken));
        check((response === OKAY) == (taken == 1),
              $sformatf("core reset at %0d, kind %0d: answer %b with %0d accesses taken", offset, kind, response, taken));
        check(response === OKAY || response === SLVERR, "answer during core reset");
        if (accept_cycle >= reset_first_cycle && accept_cycle + 3 < free_cycle) begin
          held_in_reset += 1;
          check(response === SLVERR, $sformatf("core reset at %0d, kind %0d: access held in reset answered %b", offset, kind, response));
        end
        if (!is_write) begin
          if (response === OKAY) begin
            check(value === (before_reset ? old_value : new_value),
                  $sformatf("core reset at %0d, kind %0d: read %08h", offset, kind, value));
          end else begin
            check(value === 32'd0, "read data of an access refused in reset");
          end
        end
        // The first AXI cycle with both core cycles out of reset begins with free_cycle or the cycle after,
        // so a handshake in it starts core cycle free_cycle + 2 or + 3.
        if (taken == 1 && accept_cycle - free_cycle inside {2, 3}) begin
          first_cycle_seen[free_cycle & 1] = 1'b1;
          check(response === OKAY && perform_cycle > free_cycle, "access in the first AXI cycle after the core reset");
        end

        // state after the reset
        check(ctrl_enable === !(is_write && taken == 1 && !before_reset),
              $sformatf("core reset at %0d, kind %0d: ctrl_enable %b", offset, kind, ctrl_enable));
        reg_read(ADDR_ERROR, 32'd0, OKAY);
        reg_read(ADDR_INSTALLS, 32'd0, OKAY);
        reg_read(ADDR_PAGES_DONE, 32'd0, OKAY);
      end
    end
    $display("  %0d taken before the reset, %0d refused, %0d taken after it", outcome[0], outcome[1], outcome[2]);
    check(outcome[0] > 0 && outcome[1] > 0 && outcome[2] > 0 && held_in_reset > 0, "core reset sweep missed a case");
    reg_write(ADDR_CTRL, 32'd1, 4'h1, OKAY);
  endtask

  // BOTH RESETS
  task automatic test_both_resets();
    logic [1:0] response;
    logic [31:0] value;
    bit aborted;
    int waited;
    int start;
    int taken;
    int outcome [2] = '{0, 0};  // not taken, taken

    $display("test: both resets in each cycle of a transfer");
    for (int skew = 0; skew < 2; skew++) begin
      for (int offset = 0; offset < 8; offset++) begin
        wait_core_free();
        reg_write(ADDR_CTRL, 32'd0, 4'h1, OKAY);
        pulse_errors(3'b011);
        pulse_installs(2);
        @(posedge axi_clk);
        start = perform_count;
        fork
          axi_transfer(offset[0], ADDR_CTRL, 32'd1, 4'h1, 0, offset / 2, 0, response, value, aborted, waited);
          begin
            axi_cycles(offset);
            axi_reset(AXI_RESET_CYCLES);
          end
          begin
            axi_cycles(offset);
            core_cycles(skew);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        wait_axi_free();
        taken = perform_count - start;
        check(taken <= 1, $sformatf("both resets at %0d: access taken %0d times", offset, taken));
        outcome[taken] += 1;
        check(ctrl_enable === 1'b1, "ctrl_enable after both resets");

        // first cycle out of reset
        start = perform_count;
        axi_transfer(1'b0, ADDR_ERROR, 32'd0, 4'd0, 0, 0, 0, response, value, aborted, waited);
        check(waited == 0 && response === OKAY && value === 32'd0 && perform_count == start + 1,
              "read in the first cycle after both resets");
        reg_read(ADDR_CTRL, 32'd1, OKAY);
        reg_read(ADDR_INSTALLS, 32'd0, OKAY);
      end
    end
    $display("  %0d not taken, %0d taken", outcome[0], outcome[1]);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 12);
    // both resets from power-up at their minimum length
    repeat (CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #SKEW;
    core_rst_pin = 1'b1;
    axi_rst_pin = 1'b1;
    wait_axi_free();
    armed = 1'b1;

    test_reset_values();
    test_ctrl();
    test_error();
    test_read_only();
    test_unmapped();
    test_channel_order();
    test_concurrent();
    test_counters();
    test_set_wins();
    test_axi_reset();
    test_core_reset();
    check(first_cycle_seen == 2'b11, $sformatf("first cycle after the core reset reached in phases %b", first_cycle_seen));
    test_both_resets();

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d checks", errors, checks);
    end
    $display("PASS: %0d checks", checks);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
