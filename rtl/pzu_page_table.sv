// In-flight page table with request accept and hazard lookup.

module pzu_page_table #(
  parameter int KEY_ID_BITS = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             domain_rst_n,     // first reset stage of the core domain
  input  logic             scan_en,
  input  logic             ctrl_enable,

  // REQUEST
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [39:0]      req_page,
  input  logic [KEY_ID_BITS-1:0]       req_key_id,

  // LOOKUP
  input  logic             lk_valid,
  input  logic [45:0]      lk_line,
  output logic             lk_resp_valid,
  output logic             lk_resp_hit,

  // WRITE PORT PROGRESS
  input  logic             line_done,        // write handshake of the previous cycle
  input  logic             line_last,

  // ENTRIES
  output logic [15:0]      entry_valid,
  output logic [15:0][39:0] entry_page,
  output logic [15:0][KEY_ID_BITS-1:0] entry_key_id,
  output logic             accept_valid,     // request handshake of the previous cycle
  output logic [KEY_ID_BITS-1:0]       accept_key_id,
  output logic [4:0]       page_count,
  output logic             page_done
);

  // REQUEST ACCEPT
  logic       ready_q;
  logic       accept;
  logic       release_head;
  logic [3:0] tail;
  logic [3:0] head;
  logic [5:0] head_lines;                    // lines of the head page accepted on the write port
  logic [4:0] page_count_next;

  assign req_ready = ready_q & domain_rst_n;
  assign accept = req_valid & req_ready;
  assign release_head = line_done & line_last;

  always_comb begin
    page_count_next = page_count;
    if (accept & ~release_head) begin
      page_count_next = page_count + 5'd1;
    end
    if (~accept & release_head) begin
      page_count_next = page_count - 5'd1;
    end
  end

  // The ready register restarts from the first reset stage, so that a request
  // can be taken in the first cycle the unit is out of reset.
  always_ff @(posedge clk) begin
    if (!domain_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ctrl_enable & (page_count_next != 5'd16);
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      tail <= '0;
      head <= '0;
      head_lines <= '0;
      page_count <= '0;
      accept_valid <= 1'b0;
      page_done <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (accept & (tail == i[3:0])) begin
          entry_valid[i] <= 1'b1;
        end
        if (release_head & (head == i[3:0])) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (accept) begin
        tail <= tail + 4'd1;
      end
      if (release_head) begin
        head <= head + 4'd1;
        head_lines <= '0;
      end else if (line_done) begin
        head_lines <= head_lines + 6'd1;
      end
      page_count <= page_count_next;
      accept_valid <= accept;
      page_done <= release_head;
    end
  end

  always_ff @(posedge clk) begin
    accept_key_id <= req_key_id;
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] page_q;
    logic [KEY_ID_BITS-1:0]  key_id_q;

    pzu_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (accept & (tail == i[3:0])),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      page_q <= req_page;
      key_id_q <= req_key_id;
    end

    assign entry_page[i] = page_q;
    assign entry_key_id[i] = key_id_q;
  end

  // LOOKUP PIPELINE
  // The valid bits of this pipeline are not reset, and the hit is forced for
  // a lookup presented while either reset stage is low, because the table
  // cannot judge it then.
  logic        lookup_valid_1;
  logic        lookup_force_1;
  logic [45:0] lookup_line_1;
  logic        lookup_valid_2;
  logic        lookup_force_2;
  logic [15:0] lookup_match_2;
  logic [15:0] lookup_match;

  always_ff @(posedge clk) begin
    lookup_valid_1 <= lk_valid;
    lookup_force_1 <= ~(domain_rst_n & rst_n);
    lookup_line_1 <= lk_line;
  end

  // A line of the head page stays a hit until its write handshake has reached
  // head_lines, which happens one cycle after the handshake. So a lookup made
  // in the cycle of the handshake still hits.
  logic [15:0] page_equal;
  logic [15:0] line_open;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      page_equal[i] = entry_page[i] == lookup_line_1[45:6];
      line_open[i] = (head != i[3:0]) | (lookup_line_1[5:0] >= head_lines);
      lookup_match[i] = entry_valid[i] & page_equal[i] & line_open[i];
    end
  end

  always_ff @(posedge clk) begin
    lookup_valid_2 <= lookup_valid_1;
    lookup_force_2 <= lookup_force_1;
    lookup_match_2 <= lookup_match;
  end

  always_ff @(posedge clk) begin
    lk_resp_valid <= lookup_valid_2;
    lk_resp_hit <= lookup_valid_2 & (lookup_force_2 | (|lookup_match_2));
  end

endmodule
