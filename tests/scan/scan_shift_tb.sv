`timescale 1ns/1ps

// The 256-key derivative runs with PZU_TOP=pzu_k256.
`ifndef PZU_TOP
`define PZU_TOP pzu
`endif

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 5.0;                    // shift clock, 200 MHz
  localparam int CODE_FRAMES = $clog2(MAX_LENGTH + 1);
  localparam int CHAIN_BITS = CHAIN_COUNT > 1 ? $clog2(CHAIN_COUNT) : 1;
  localparam int FRAMES = CODE_FRAMES + 3;            // position code, walking one, two random
  localparam int CYCLES = (FRAMES + 1) * MAX_LENGTH;  // one more frame flushes the last
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;
  int unsigned seed;
  int errors;
  longint scan_out_bits;
  longint flop_bits;

  always #(PERIOD_NS / 2) clk = ~clk;

  // DUT
  // Both clocks run at the shift period and every functional input rests at 0.
  `PZU_TOP dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .axi_clk       (clk),
    .axi_rst_n     (1'b0),
    .req_valid     (1'b0),
    .req_page      (40'd0),
    .req_key_id    ('0),
    .lk_valid      (1'b0),
    .lk_line       (46'd0),
    .wr_ready      (1'b0),
    .kiw_valid     (1'b0),
    .kiw_key_id    ('0),
    .kiw_word      (3'd0),
    .kiw_data      (64'd0),
    .krw_valid     (1'b0),
    .krw_key_id    ('0),
    .krw_busy      (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STIMULUS
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  // Bit entering a chain in a cycle. At the end of each frame, the bit of position p sits in the
  // chain's flop p. The code frames give every position its own sequence, and flip it by the chain
  // number, so that flops at one position of two chains differ too.
  function automatic logic stream_bit(int chain, int cycle);
    int frame = cycle / MAX_LENGTH;
    int position = MAX_LENGTH - 1 - cycle % MAX_LENGTH;
    if (frame < CODE_FRAMES) begin
      return position[frame] ^ chain[frame % CHAIN_BITS];
    end
    if (frame == CODE_FRAMES) begin
      return position % CHAIN_COUNT == chain;
    end
    begin
      int unsigned hashed = mix(seed ^ mix(chain * CYCLES + cycle));
      return hashed[0];
    end
  endfunction

  // SDFH has QN only, so each stage inverts: flop p holds the bit from p cycles back, inverted
  // unless p is odd, and scan_out inverts once more for each flop.
  function automatic logic expected_flop(int chain, int position, int cycle);
    return stream_bit(chain, cycle - position) ^ ~position[0];
  endfunction

  // CHECKS
  task automatic check_scan_out(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      if (cycle >= length - 1) begin
        logic expected = expected_flop(chain, length - 1, cycle);
        scan_out_bits++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("MISMATCH scan_out[%0d] cycle %0d: expected %b, got %b", chain, cycle, expected, scan_out[chain]);
          end
        end
      end
    end
  endtask

  task automatic check_flops(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = expected_flop(chain, position, cycle);
        flop_bits++;
        if (flop_out[chain][position] !== expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("MISMATCH chain %0d position %0d cycle %0d: QN expected %b, got %b", chain, position, cycle,
                     expected, flop_out[chain][position]);
          end
        end
      end
    end
  endtask

  // SHIFT
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      @(posedge clk);
      @(negedge clk);
      check_scan_out(cycle);
      if (cycle % MAX_LENGTH == MAX_LENGTH - 1 && cycle / MAX_LENGTH < FRAMES) begin
        check_flops(cycle);
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles, %0d scan_out bits and %0d flop states checked",
               CHAIN_COUNT, FLOP_COUNT, CYCLES, scan_out_bits, flop_bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches in %0d scan_out bits and %0d flop states (%0d chains, %0d flops)",
               errors, scan_out_bits, flop_bits, CHAIN_COUNT, FLOP_COUNT);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
