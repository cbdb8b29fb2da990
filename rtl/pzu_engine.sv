// Line engine: the four XTS blocks and the MAC of one zero line.

module pzu_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [45:0]  cmd_line,
  input  logic [127:0] cmd_k1,
  input  logic [127:0] cmd_k2,
  input  logic [63:0]  cmd_h,
  input  logic [5:0]   cmd_slot,
  output logic         lo_valid,
  input  logic         lo_ready,
  output logic [5:0]   lo_slot,
  output logic [255:0] lo_data,
  output logic         hi_valid,
  input  logic         hi_ready,
  output logic [5:0]   hi_slot,
  output logic [255:0] hi_data,
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [5:0]   mac_slot,
  output logic [55:0]  mac_data
);

  // A line runs three pairs of AES operations, 20 cycles each.
  localparam logic [1:0] PAIR_TWEAK = 2'd0;   // T0 and the mask, under K2
  localparam logic [1:0] PAIR_LOW   = 2'd1;   // blocks 0 and 1, under K1
  localparam logic [1:0] PAIR_HIGH  = 2'd2;   // blocks 2 and 3, under K1
  localparam logic [4:0] LAST_STEP  = 5'd19;

  logic         command_clk;
  logic         command_take;
  logic         command_release;
  logic         command_full;
  logic         command_full_next;
  logic [45:0]  line_q;
  logic [127:0] k1_q;
  logic [127:0] k2_q;
  logic [63:0]  h_q;
  logic [5:0]   slot_q;

  logic [4:0]   step;
  logic         pair_valid;      // pair in its rounds
  logic [1:0]   pair_kind;
  logic         last_valid;      // pair whose last round falls in steps 0 and 1
  logic [1:0]   last_kind;
  logic         next_valid;
  logic [1:0]   next_kind;
  logic         first_step;
  logic         second_step;
  logic         loading;         // steps 0 and 1, registered for the wide load muxes
  logic         stall_low;
  logic         stall_high;
  logic         stall;
  logic         advance;
  logic         final_first;
  logic         final_second;
  logic         load_first;
  logic         load_second;

  logic [127:0] cipher_key;
  logic [127:0] round_key;
  logic [127:0] load_block;
  logic [127:0] last_round;

  logic         tweak_clk;
  logic         tweak_take;
  logic [127:0] tweak_q;
  logic [127:0] tweak_alpha;
  logic [127:0] tweak_alpha2;
  logic [127:0] tweak_alpha3;
  logic         mask_clk;
  logic [55:0]  mask_q;

  logic [127:0] lo_low_q;
  logic [127:0] lo_high_q;
  logic [127:0] hi_low_q;
  logic [127:0] hi_high_q;
  logic         lo_low_clk;
  logic         lo_high_clk;
  logic         hi_low_clk;
  logic         hi_high_clk;
  logic         lo_low_take;
  logic         lo_high_take;
  logic         hi_low_take;
  logic         hi_high_take;
  logic         block_write;
  logic         tail_load;
  logic         tail_busy;
  logic [5:0]   tail_slot;

  // Multiplication by alpha in GF(2^128), IEEE 1619 byte order
  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  // LINE COMMAND
  assign command_take = cmd_valid & cmd_ready;
  assign command_full_next = command_take | (command_full & ~command_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_full <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      command_full <= command_full_next;
      cmd_ready <= ~command_full_next;
    end
  end

  pzu_clock_gate u_command_gate (
    .clk_in      (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .clk_out     (command_clk)
  );

  always_ff @(posedge command_clk) begin
    line_q <= cmd_line;
    k1_q <= cmd_k1;
    k2_q <= cmd_k2;
    h_q <= cmd_h;
    slot_q <= cmd_slot;
  end

  // Command register free when written
  always_ff @(posedge clk) begin
    if (rst_n && command_take) begin
      command_free: assert (!command_full);
    end
  end

  // PAIR SEQUENCE
  // Steps 0 and 1 load the new pair and finish the last one. Steps 2 to 19
  // run rounds 1 to 9, so round 10 lands in steps 0 and 1 of the next pair.
  assign first_step = step == 5'd0;
  assign second_step = step == 5'd1;

  // Blocks 0 and 1 wait for the hash tail of the line before and for lo.
  // Blocks 2 and 3 wait for lo and hi, which keeps the order lo, hi, mac.
  // A wait freezes the whole round datapath at step 0.
  assign stall_low = (last_kind == PAIR_LOW) & (tail_busy | lo_valid);
  assign stall_high = (last_kind == PAIR_HIGH) & (lo_valid | hi_valid);
  assign stall = first_step & last_valid & (stall_low | stall_high);
  assign advance = ~stall;

  assign final_first = last_valid & first_step & advance;
  assign final_second = last_valid & second_step;
  assign load_first = pair_valid & first_step & advance;
  assign load_second = pair_valid & second_step;

  always_comb begin
    next_valid = 1'b1;
    next_kind = PAIR_TWEAK;
    if (pair_valid && pair_kind == PAIR_TWEAK) begin
      next_kind = PAIR_LOW;
    end else if (pair_valid && pair_kind == PAIR_LOW) begin
      next_kind = PAIR_HIGH;
    end else begin
      next_valid = command_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= LAST_STEP;
      loading <= 1'b0;
      pair_valid <= 1'b0;
      pair_kind <= PAIR_TWEAK;
      last_valid <= 1'b0;
      last_kind <= PAIR_TWEAK;
    end else if (advance) begin
      loading <= step == LAST_STEP ? pair_valid | next_valid : first_step;
      if (step == LAST_STEP) begin
        step <= (pair_valid | next_valid) ? 5'd0 : LAST_STEP;
        last_valid <= pair_valid;
        last_kind <= pair_kind;
        pair_valid <= next_valid;
        pair_kind <= next_kind;
      end else if (second_step && !pair_valid) begin
        step <= LAST_STEP;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // The command is free once the last pair of its line has loaded.
  assign command_release = load_second & (pair_kind == PAIR_HIGH);

  // AES DATAPATH
  assign cipher_key = pair_kind == PAIR_TWEAK ? k2_q : k1_q;

  // T0 comes straight from the last round of the tweak pair.
  always_comb begin
    case ({pair_kind, step[0]})
      {PAIR_TWEAK, 1'b0}: load_block = {82'd0, line_q};
      {PAIR_TWEAK, 1'b1}: load_block = {1'b1, 81'd0, line_q};
      {PAIR_LOW, 1'b0}:   load_block = last_round;
      {PAIR_LOW, 1'b1}:   load_block = tweak_alpha;
      {PAIR_HIGH, 1'b0}:  load_block = tweak_alpha2;
      default:            load_block = tweak_alpha3;
    endcase
  end

  pzu_key_expand u_key_expand (
    .clk        (clk),
    .scan_en    (scan_en),
    .advance    (pair_valid & advance),
    .restart    (loading),
    .step       (step),
    .cipher_key (cipher_key),
    .round_key  (round_key)
  );

  pzu_aes_round u_round (
    .clk        (clk),
    .scan_en    (scan_en),
    .advance    ((pair_valid | last_valid) & advance),
    .load       (loading),
    .load_block (load_block),
    .load_key   (cipher_key),
    .round_key  (round_key),
    .last_round (last_round)
  );

  // TWEAK AND MASK
  // The tweak register holds T0 for blocks 0 and 1, then T2 for blocks 2 and 3.
  assign tweak_alpha = times_alpha(tweak_q);
  assign tweak_alpha2 = times_alpha(tweak_alpha);
  assign tweak_alpha3 = times_alpha(tweak_alpha2);
  assign tweak_take = (final_first & (last_kind == PAIR_TWEAK)) | (load_second & (pair_kind == PAIR_HIGH));

  pzu_clock_gate u_tweak_gate (
    .clk_in      (clk),
    .enable      (tweak_take),
    .test_enable (scan_en),
    .clk_out     (tweak_clk)
  );

  always_ff @(posedge tweak_clk) begin
    tweak_q <= first_step ? last_round : tweak_alpha2;
  end

  pzu_clock_gate u_mask_gate (
    .clk_in      (clk),
    .enable      (final_second & (last_kind == PAIR_TWEAK)),
    .test_enable (scan_en),
    .clk_out     (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_q <= last_round[55:0];
  end

  // CIPHERTEXT BLOCKS
  assign lo_low_take = final_first & (last_kind == PAIR_LOW);
  assign lo_high_take = final_second & (last_kind == PAIR_LOW);
  assign hi_low_take = final_first & (last_kind == PAIR_HIGH);
  assign hi_high_take = final_second & (last_kind == PAIR_HIGH);
  assign block_write = lo_low_take | lo_high_take | hi_low_take | hi_high_take;

  pzu_clock_gate u_lo_low_gate (
    .clk_in      (clk),
    .enable      (lo_low_take),
    .test_enable (scan_en),
    .clk_out     (lo_low_clk)
  );

  pzu_clock_gate u_lo_high_gate (
    .clk_in      (clk),
    .enable      (lo_high_take),
    .test_enable (scan_en),
    .clk_out     (lo_high_clk)
  );

  pzu_clock_gate u_hi_low_gate (
    .clk_in      (clk),
    .enable      (hi_low_take),
    .test_enable (scan_en),
    .clk_out     (hi_low_clk)
  );

  pzu_clock_gate u_hi_high_gate (
    .clk_in      (clk),
    .enable      (hi_high_take),
    .test_enable (scan_en),
    .clk_out     (hi_high_clk)
  );

  always_ff @(posedge lo_low_clk) begin
    lo_low_q <= last_round ^ tweak_q;
  end

  always_ff @(posedge lo_high_clk) begin
    lo_high_q <= last_round ^ tweak_alpha;
  end

  always_ff @(posedge hi_low_clk) begin
    hi_low_q <= last_round ^ tweak_q;
  end

  always_ff @(posedge hi_high_clk) begin
    hi_high_q <= last_round ^ tweak_alpha;
  end

  assign lo_data = {lo_high_q, lo_low_q};
  assign hi_data = {hi_high_q, hi_low_q};

  // WRITE HANDSHAKES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_valid <= 1'b0;
      hi_valid <= 1'b0;
    end else begin
      lo_valid <= lo_high_take | (lo_valid & ~lo_ready);
      hi_valid <= hi_high_take | (hi_valid & ~hi_ready);
    end
  end

  assign lo_slot = tail_slot;
  assign hi_slot = tail_slot;
  assign mac_slot = tail_slot;

  // HASH
  // The tail takes the line when its last pair starts, so the next
  // command can load while the hash of this line runs on.
  assign tail_load = load_first & (pair_kind == PAIR_HIGH);

  pzu_gf64_hash u_hash (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tail_load    (tail_load),
    .tail_line    (line_q),
    .tail_key     (h_q),
    .tail_mask    (mask_q),
    .tail_slot    (slot_q),
    .block_write  (block_write),
    .line_data    ({hi_data, lo_data}),
    .data_pending (lo_valid | hi_valid),
    .tail_busy    (tail_busy),
    .slot         (tail_slot),
    .mac_valid    (mac_valid),
    .mac_ready    (mac_ready),
    .mac_data     (mac_data)
  );

endmodule
