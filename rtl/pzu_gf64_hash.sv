// Polynomial hash over GF(2^64) with a 16-bit digit-serial multiplier and its own line tail.

module pzu_gf64_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tail_load,
  input  logic [45:0]  tail_line,
  input  logic [63:0]  tail_key,
  input  logic [55:0]  tail_mask,
  input  logic [5:0]   tail_slot,
  input  logic         block_write,   // one block of the tail's line written
  input  logic [511:0] line_data,     // {hi, lo}
  input  logic         data_pending,  // lo or hi not yet accepted
  output logic         tail_busy,
  output logic [5:0]   slot,
  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [55:0]  mac_data
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] MULTIPLY = 3'd1;
  localparam logic [2:0] WAIT     = 3'd2;
  localparam logic [2:0] FOLD     = 3'd3;
  localparam logic [2:0] DONE     = 3'd4;

  logic [2:0]  state;
  logic [1:0]  digit;
  logic [3:0]  word_index;    // next ciphertext word to load, 8 when all are in
  logic [2:0]  blocks;        // blocks of the tail's line written so far
  logic        multiplying;
  logic        digit_last;
  logic        words_left;
  logic        word_ready;
  logic        word_load;
  logic        fold;
  logic        tail_clk;
  logic        work_clk;
  logic        mac_clk;
  logic [63:0] key_q;
  logic [63:0] acc_q;
  logic [63:0] word_q;
  logic [63:0] operand;
  logic [15:0] operand_digit;
  logic [63:0] product;
  logic [63:0] next_word;

  // Horner step: acc * x^16 + digit * H, reduced by x^64 + x^4 + x^3 + x + 1.
  function automatic logic [63:0] times_x16(input logic [63:0] value);
    logic [15:0] top;
    top = value[63:48];
    return {value[47:0], 16'd0} ^ {44'd0, top, 4'd0} ^ {45'd0, top, 3'd0} ^ {47'd0, top, 1'b0} ^ {48'd0, top};
  endfunction

  function automatic logic [63:0] digit_times(input logic [15:0] digit_bits, input logic [63:0] key);
    logic [63:0] shifted_key;
    logic [63:0] sum;
    shifted_key = key;
    sum = 64'd0;
    for (int j = 0; j < 16; j++) begin
      sum = sum ^ (digit_bits[j] ? shifted_key : 64'd0);
      shifted_key = {shifted_key[62:0], 1'b0} ^ (shifted_key[63] ? 64'h1b : 64'h0);
    end
    return sum;
  endfunction

  // CONTROL
  assign multiplying = state == MULTIPLY;
  assign digit_last = digit == 2'd3;
  assign words_left = ~word_index[3];
  assign word_ready = blocks > {1'b0, word_index[2:1]};
  assign word_load = words_left & word_ready & ((state == WAIT) | (multiplying & digit_last));
  assign fold = state == FOLD;
  assign tail_busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      digit <= 2'd0;
      word_index <= 4'd0;
      blocks <= 3'd0;
      mac_valid <= 1'b0;
    end else begin
      if (tail_load) begin
        blocks <= {2'd0, block_write};
      end else begin
        blocks <= blocks + {2'd0, block_write};
      end

      if (multiplying) begin
        digit <= digit + 2'd1;
      end

      if (tail_load) begin
        word_index <= 4'd0;
      end else if (word_load) begin
        word_index <= word_index + 4'd1;
      end

      case (state)
        IDLE: begin
          if (tail_load) begin
            state <= MULTIPLY;
            digit <= 2'd0;
          end
        end
        MULTIPLY: begin
          if (digit_last && !words_left) begin
            state <= FOLD;
          end else if (digit_last && !word_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (word_ready) begin
            state <= MULTIPLY;
          end
        end
        FOLD: begin
          state <= DONE;
        end
        default: begin
          if (mac_valid && mac_ready) begin
            state <= IDLE;
          end
        end
      endcase

      // The MAC goes out only after lo and hi of its line were accepted.
      if (mac_valid) begin
        mac_valid <= ~mac_ready;
      end else begin
        mac_valid <= (state == DONE) & ~data_pending;
      end
    end
  end

  // Words read only from written blocks
  always_ff @(posedge clk) begin
    if (rst_n && word_load) begin
      word_written: assert (blocks > {1'b0, word_index[2:1]});
    end
  end

  // TAIL REGISTERS
  pzu_clock_gate u_tail_gate (
    .clk_in      (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .clk_out     (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    key_q <= tail_key;
    slot <= tail_slot;
  end

  // The MAC register holds the mask until the sum is folded in.
  pzu_clock_gate u_mac_gate (
    .clk_in      (clk),
    .enable      (tail_load | fold),
    .test_enable (scan_en),
    .clk_out     (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_data <= tail_load ? tail_mask : mac_data ^ acc_q[55:0];
  end

  // MULTIPLIER
  assign operand = acc_q ^ word_q;
  assign operand_digit = digit == 2'd0 ? operand[63:48] : word_q[63:48];
  assign product = (digit == 2'd0 ? 64'd0 : times_x16(acc_q)) ^ digit_times(operand_digit, key_q);
  assign next_word = digit == 2'd0 ? {operand[47:0], 16'd0} : {word_q[47:0], 16'd0};

  pzu_clock_gate u_work_gate (
    .clk_in      (clk),
    .enable      (tail_load | multiplying | word_load),
    .test_enable (scan_en),
    .clk_out     (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (tail_load) begin
      acc_q <= {18'd0, tail_line};
      word_q <= 64'd0;
    end else begin
      if (multiplying) begin
        acc_q <= product;
      end
      if (word_load) begin
        word_q <= line_data[64*word_index[2:0] +: 64];
      end else if (multiplying) begin
        word_q <= next_word;
      end
    end
  end

endmodule
