// AXI4-Lite slave that passes one access at a time to the core-domain registers.

module pzu_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_reset,
  input  logic        core_in_reset,
  input  logic        core_reset_next,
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
  // access to the core side
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,  // byte address bits 11:2
  output logic [2:0]  request_wdata,    // CTRL and ERROR use bits 2:0 only
  output logic        request_byte0,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic bresp_error;
  logic rresp_error;
  logic bvalid;
  logic rvalid;
  logic core_held;

  // CORE RESET AS SEEN HERE
  // Sampled at each AXI edge, this is high when the core domain is in reset in the first core cycle
  // of the AXI cycle. It needs no reset of its own.
  always_ff @(posedge clk) begin
    core_held <= core_reset_next;
  end

  // READY AND VALID
  // Responses are masked like the readies, so no transfer shows in the two cycles before the
  // reset reaches the control registers. No transfer is taken either while the core registers are
  // in reset at the start of the AXI cycle.
  assign s_axi_awready = ~aw_full & ~bvalid & ~in_reset & ~core_held;
  assign s_axi_wready = ~w_full & ~bvalid & ~in_reset & ~core_held;
  assign s_axi_arready = ~ar_full & ~rvalid & ~in_reset & ~core_held;
  assign s_axi_bvalid = bvalid & ~in_reset;
  assign s_axi_rvalid = rvalid & ~in_reset;

  // HANDSHAKES
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic start_write;
  logic start_read;
  logic finish;
  logic answer_error;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign start_write = ~request & aw_full & w_full;
  assign start_read = ~request & ar_full & ~start_write;

  // An acknowledge wins over the core reset: the access was then taken and keeps its answer.
  assign finish = request & (acknowledge | core_in_reset);
  assign answer_error = ~acknowledge | response_error;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      request <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end
      if (ar_take) begin
        ar_full <= 1'b1;
      end

      if (start_write | start_read) begin
        request <= 1'b1;
      end

      if (finish) begin
        request <= 1'b0;
        if (request_write) begin
          aw_full <= 1'b0;
          w_full <= 1'b0;
          bvalid <= 1'b1;
          bresp_error <= answer_error;
        end else begin
          ar_full <= 1'b0;
          rvalid <= 1'b1;
          rresp_error <= answer_error;
        end
      end

      if (s_axi_bvalid & s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // HELD ADDRESS AND DATA
  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      request_wdata <= s_axi_wdata[2:0];
      request_byte0 <= s_axi_wstrb[0];
    end
    if (ar_take) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (start_write | start_read) begin
      request_write <= start_write;
    end
    if (finish & ~request_write) begin
      s_axi_rdata <= acknowledge ? response_rdata : 32'd0;
    end
  end

  assign request_address = request_write ? write_address : read_address;

  // RESPONSE
  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

endmodule
