// Control and status registers and event counters in the core clock domain.

module pzu_regs #(
  parameter int NUM_ENGINES = 2,
  parameter int KEY_ID_BITS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_reset,
  // access from the AXI side
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,  // byte address bits 11:2
  input  logic [2:0]  request_wdata,    // CTRL and ERROR use bits 2:0 only
  input  logic        request_byte0,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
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

  // REGISTER MAP
  localparam logic [2:0] REG_ID            = 3'd0;
  localparam logic [2:0] REG_CTRL          = 3'd1;
  localparam logic [2:0] REG_STATUS        = 3'd2;
  localparam logic [2:0] REG_ERROR         = 3'd3;
  localparam logic [2:0] REG_PAGES_DONE    = 3'd4;
  localparam logic [2:0] REG_LINES_WRITTEN = 3'd5;
  localparam logic [2:0] REG_STALL_CYCLES  = 3'd6;
  localparam logic [2:0] REG_INSTALLS      = 3'd7;

  localparam logic [7:0] VERSION = 8'h01;

  // VERSION
  // Each bit comes from a tie cell of its own, which a metal-only change can swap for one of the other value.
  logic [7:0] version;

  for (genvar i = 0; i < 8; i++) begin : g_version
    pzu_tie #(
      .VALUE (VERSION[i])
    ) u_tie (
      .value (version[i])
    );
  end

  // HANDSHAKE
  // A request is taken in the first core cycle that sees it outside reset, and the acknowledge
  // holds until the request falls. The AXI side refuses a request that meets the core reset
  // instead, so an access is never taken after the reset that it waited through.
  logic access;
  logic mapped;
  logic [2:0] index;

  assign access = request & ~acknowledge & ~in_reset;
  assign mapped = (request_address[9:3] == 7'd0);
  assign index = request_address[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request & (acknowledge | ~in_reset);
    end
  end

  // WRITE DECODE
  logic write_byte0;
  logic write_ctrl;
  logic write_error;

  assign write_byte0 = access & request_write & request_byte0 & mapped;
  assign write_ctrl = write_byte0 & (index == REG_CTRL);
  assign write_error = write_byte0 & (index == REG_ERROR);

  // EVENT STROBES
  // Registered once to keep the event logic of other units off the counter adders. Counts lag
  // their events by one cycle.
  logic [3:0] count_strobe;
  logic [2:0] error_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_strobe <= 4'd0;
      error_strobe <= 3'd0;
    end else begin
      count_strobe <= {ev_install, ev_write_stall, ev_line_written, ev_page_done};
      error_strobe <= {err_not_installed, err_bad_word, err_install_pending};
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_enable <= request_wdata[0];
    end
  end

  // ERROR
  // A set in the cycle of a clear wins, so that no event is lost.
  logic [2:0] error_bits;
  logic [2:0] error_clear;

  assign error_clear = write_error ? request_wdata : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 3'd0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_strobe;
    end
  end

  // COUNTERS
  logic [3:0][31:0] counter;  // pages done, lines written, stall cycles, installs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (count_strobe[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (index)
      REG_ID:            read_value = {16'h505A, version, 4'(KEY_ID_BITS - 7), 4'(NUM_ENGINES)};
      REG_CTRL:          read_value = {31'd0, ctrl_enable};
      REG_STATUS:        read_value = {27'd0, status_pages};
      REG_ERROR:         read_value = {29'd0, error_bits};
      REG_PAGES_DONE:    read_value = counter[0];
      REG_LINES_WRITTEN: read_value = counter[1];
      REG_STALL_CYCLES:  read_value = counter[2];
      REG_INSTALLS:      read_value = counter[3];
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= ~mapped;
      response_rdata <= mapped ? read_value : 32'd0;
    end
  end

endmodule
