// Key prefetch and line issue to the engines, one page after another.

module pzu_sequencer #(
  parameter int NUM_ENGINES = 2,
  parameter int KEY_ID_BITS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PAGE TABLE
  input  logic                   page_added,     // request handshake of the previous cycle
  input  logic [15:0][39:0]      entry_page,
  input  logic [15:0][KEY_ID_BITS-1:0]       entry_key_id,

  // KEY STORE
  output logic [4:0]             key_read_request,
  output logic [KEY_ID_BITS-1:0]             key_read_key_id,
  input  logic [4:0]             key_read_grant,
  input  logic [4:0][63:0]       key_read_data,

  // ENGINES
  output logic [NUM_ENGINES-1:0] cmd_valid,
  input  logic [NUM_ENGINES-1:0] cmd_ready,
  output logic [45:0]            cmd_line,
  output logic [127:0]           cmd_k1,
  output logic [127:0]           cmd_k2,
  output logic [63:0]            cmd_h,
  output logic [5:0]             cmd_slot,

  // LINE BUFFER
  input  logic                   slot_drained
);

  // KEY BUFFERS
  // One buffer serves the page being issued while the other loads the next
  // page's keys, so a page change costs no cycle.
  logic [4:0] queued;                       // accepted pages not yet loading
  logic [3:0] fetch_entry;
  logic       load_buffer;
  logic       loading;
  logic [4:0] read_pending;
  logic [4:0] read_returned;
  logic [KEY_ID_BITS-1:0] load_key_id;
  logic [1:0] buffer_ready;
  logic [1:0] buffer_ready_next;
  logic       start_load;
  logic       load_done;

  assign start_load = ~loading & ~buffer_ready[load_buffer] & (queued != 5'd0);
  assign load_done = loading & (read_pending == 5'd0) & (read_returned == 5'd0);
  assign key_read_request = read_pending;
  assign key_read_key_id = load_key_id;

  // LINE ISSUE
  // The engine pointer rotates on every line and carries over page
  // boundaries, so line 0 of a page never waits for the engine that took
  // line 63 of the page before. Issues are spaced at least one cycle short
  // of an engine's line time over N, and a line also waits until its engine
  // has taken the previous command, so a command register is never
  // overwritten. The spacing then settles at 19, 19 and 22 cycles at N = 3.
  localparam int LineCycles = 60;
  localparam int IssueSpacing = LineCycles / NUM_ENGINES - 1;
  localparam int SpacingBits = $clog2(IssueSpacing + 1);

  logic                   issue_buffer;
  logic                   issue_ready;       // issue buffer loaded
  logic [3:0]             issue_entry;       // pages are issued in table order
  logic [5:0]             issue_line;
  logic [NUM_ENGINES-1:0] issue_engine;      // one-hot
  logic [6:0]             lines_buffered;    // issued lines whose slot is not yet drained
  logic [6:0]             lines_buffered_next;
  logic                   lines_full;
  logic [SpacingBits-1:0] spacing_count;
  logic                   spacing_done;
  logic                   issue_open;
  logic                   issued;
  logic                   page_end;

  // Every term is a register, so the issue decision stays off the wide
  // select of the key buffers.
  assign issue_open = issue_ready & ~lines_full & spacing_done;
  assign cmd_valid = issue_open ? issue_engine : '0;
  assign issued = |(cmd_valid & cmd_ready);
  assign page_end = issued & (issue_line == 6'd63);

  always_comb begin
    buffer_ready_next = buffer_ready;
    if (load_done) begin
      buffer_ready_next[load_buffer] = 1'b1;
    end
    if (page_end) begin
      buffer_ready_next[issue_buffer] = 1'b0;
    end
  end

  // The drain grant arrives late from the line buffer arbitration, so it
  // selects between precomputed counts instead of entering an adder.
  always_comb begin
    case ({issued, slot_drained})
      2'b10:   lines_buffered_next = lines_buffered + 7'd1;
      2'b01:   lines_buffered_next = lines_buffered - 7'd1;
      default: lines_buffered_next = lines_buffered;
    endcase
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      fetch_entry <= '0;
      load_buffer <= 1'b0;
      loading <= 1'b0;
      read_pending <= '0;
      read_returned <= '0;
      buffer_ready <= '0;
      issue_buffer <= 1'b0;
      issue_ready <= 1'b0;
      issue_entry <= '0;
      issue_line <= '0;
      issue_engine <= NUM_ENGINES'(1);
      lines_buffered <= '0;
      lines_full <= 1'b0;
      spacing_count <= '0;
      spacing_done <= 1'b1;
    end else begin
      queued <= queued + {4'd0, page_added} - {4'd0, start_load};
      read_returned <= read_pending & key_read_grant;
      if (start_load) begin
        fetch_entry <= fetch_entry + 4'd1;
        loading <= 1'b1;
        read_pending <= 5'b11111;
      end else begin
        read_pending <= read_pending & ~key_read_grant;
      end
      if (load_done) begin
        loading <= 1'b0;
        load_buffer <= ~load_buffer;
      end
      buffer_ready <= buffer_ready_next;
      issue_ready <= buffer_ready_next[issue_buffer ^ page_end];

      if (issued) begin
        issue_line <= issue_line + 6'd1;
        issue_engine <= (issue_engine << 1) | (issue_engine >> (NUM_ENGINES - 1));
        spacing_count <= SpacingBits'(IssueSpacing - 1);
        spacing_done <= 1'b0;
      end else if (!spacing_done) begin
        spacing_count <= spacing_count - 1'b1;
        spacing_done <= spacing_count == SpacingBits'(1);
      end
      if (page_end) begin
        issue_buffer <= ~issue_buffer;
        issue_entry <= issue_entry + 4'd1;
      end

      lines_buffered <= lines_buffered_next;
      lines_full <= (lines_full | (issued & (lines_buffered == 7'd63))) & ~slot_drained;
    end
  end

  // LOAD TARGET
  always_ff @(posedge clk) begin
    if (start_load) begin
      load_key_id <= entry_key_id[fetch_entry];
    end
  end

  // KEY WORDS
  // No logic between macro and register, because the macro output is late.
  logic [1:0][4:0][63:0] buffer_word;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 5; w++) begin : g_word
      logic        word_clk;
      logic [63:0] word_q;

      pzu_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (read_returned[w] & (load_buffer == b[0])),
        .test_enable (scan_en),
        .clk_out     (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= key_read_data[w];
      end

      assign buffer_word[b][w] = word_q;
    end
  end

  // COMMAND
  assign cmd_line = {entry_page[issue_entry], issue_line};
  assign cmd_k1 = {buffer_word[issue_buffer][1], buffer_word[issue_buffer][0]};
  assign cmd_k2 = {buffer_word[issue_buffer][3], buffer_word[issue_buffer][2]};
  assign cmd_h = buffer_word[issue_buffer][4];
  assign cmd_slot = issue_line;

endmodule
