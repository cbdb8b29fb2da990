`timescale 1ns/1ps

// key ID width and top, set by the design description
`ifndef PZU_KEY_ID_BITS
`define PZU_KEY_ID_BITS 7
`endif
`ifndef PZU_TOP
`define PZU_TOP pzu
`endif

module pzu_tb;
  import pzu_ref_pkg::*;
  import pzu_tb_pkg::*;

  localparam int MaxPages = 1024;
  localparam int History = 1024;
  localparam int Never = 1 << 30;

  localparam int KeyIdBits = `PZU_KEY_ID_BITS;
  localparam int KeyCount = 1 << KeyIdBits;
  typedef logic [KeyIdBits-1:0] key_id_t;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrError = 12'h00c;
  localparam logic [11:0] AddrPagesDone = 12'h010;
  localparam logic [11:0] AddrLinesWritten = 12'h014;
  localparam logic [11:0] AddrStallCycles = 12'h018;
  localparam logic [11:0] AddrInstalls = 12'h01c;

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlvErr = 2'b10;

  localparam int ErrInstallPending = 0;
  localparam int ErrBadWord = 1;
  localparam int ErrNotInstalled = 2;

  // counter indexes, in register order
  localparam int CountPagesDone = 0;
  localparam int CountLines = 1;
  localparam int CountStalls = 2;
  localparam int CountInstalls = 3;

  // expected answer classes
  localparam int Miss = 0;
  localparam int Hit = 1;
  localparam int Either = 2;

  // CLOCKS

  real  period_ns = 0.888889;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  int   cycle = 0;                       // index of the core edge that samples next
  int   axi_cycle = 0;

  // axi_clk toggles on every core_clk rising edge in the same assignment, so the two stay phase-aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      {core_clk, axi_clk} = {1'b1, ~axi_clk};
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // DUT

  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [39:0]  req_page = '0;
  key_id_t      req_key_id = '0;
  logic         lk_valid = 1'b0;
  logic [45:0]  lk_line = '0;
  logic         lk_resp_valid;
  logic         lk_resp_hit;
  logic         wr_valid;
  logic         wr_ready = 1'b0;
  logic [45:0]  wr_line;
  logic [511:0] wr_data;
  logic [55:0]  wr_mac;
  logic         kiw_valid = 1'b0;
  key_id_t      kiw_key_id = '0;
  logic [2:0]   kiw_word = '0;
  logic [63:0]  kiw_data = '0;
  logic         kie_valid;
  key_id_t      kie_key_id;
  logic [2:0]   kie_word;
  logic [63:0]  kie_data;
  logic         krw_valid = 1'b0;
  key_id_t      krw_key_id = '0;
  logic         krw_busy = 1'b0;
  logic         kre_valid;
  key_id_t      kre_key_id;
  logic         kre_busy;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `PZU_TOP dut (.*);

  // RUN CONTROL

  string test_name = "";
  int    seed = 1;
  int    errors = 0;
  int    num_engines = 0;
  int    watchdog_cycles = 200000;
  bit    verbose = 0;
  int    trace_from = 0;

  function automatic void fail(string message);
    if (errors == 0) $display("BENCH FAIL");
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM STREAMS

  localparam int StreamMain = 0;
  localparam int StreamLookup = 1;
  localparam int StreamReady = 2;
  localparam int StreamQuery = 3;
  localparam int StreamAxi = 4;
  localparam int StreamInstall = 5;      // processes that run beside the main one draw from streams of their own
  localparam int StreamWrite = 6;
  localparam int StreamRetire = 7;

  function automatic int unsigned random_word(int stream);
    return random_streams::word(stream);
  endfunction

  function automatic int random_below(int stream, int n);
    return random_streams::below(stream, n);
  endfunction

  function automatic logic [63:0] random_64(int stream);
    return random_streams::wide(stream);
  endfunction

  // RESET HISTORY
  // Reset i has core_rst_n first sampled low at edge reset_low[i] and first sampled high again at reset_high[i].

  int reset_low [64];
  int reset_high [64];
  int reset_count = 0;
  bit core_pin_low = 0;
  int axi_reset_low [64];
  int axi_reset_high [64];
  int axi_reset_count = 0;
  bit axi_pin_low = 0;
  int core_first_up = Never;           // unknown outputs are judged from here on
  int axi_first_up = Never;

  function automatic bit in_window(int c, int low_offset, int high_offset);
    for (int i = reset_count - 1; i >= 0 && i >= reset_count - 4; i--)
      if (c >= reset_low[i % 64] + low_offset && c <= reset_high[i % 64] + high_offset) return 1;
    return 0;
  endfunction

  function automatic bit in_axi_window(int a, int low_offset, int high_offset);
    for (int i = axi_reset_count - 1; i >= 0 && i >= axi_reset_count - 4; i--)
      if (a >= axi_reset_low[i % 64] + low_offset && a <= axi_reset_high[i % 64] + high_offset) return 1;
    return 0;
  endfunction

  // a core reset first sampled low in first..last
  function automatic bit reset_starts(int first, int last);
    for (int i = reset_count - 1; i >= 0 && i >= reset_count - 4; i--)
      if (reset_low[i % 64] >= first && reset_low[i % 64] <= last) return 1;
    return 0;
  endfunction

  // 0 if a later reset clears the event, 1 if it may count, 2 if it must count
  function automatic int event_class(int c);
    for (int i = reset_count - 1; i >= 0 && i >= reset_count - 4; i--)
      if (reset_low[i % 64] >= c) return 0;
    if (in_window(c, 1, 1)) return 1;
    return 2;
  endfunction

  function automatic bit core_up(int c);
    return reset_count > 0 && !core_pin_low && c >= reset_high[(reset_count - 1) % 64] + 2;
  endfunction

  function automatic bit axi_up(int a);
    return axi_reset_count > 0 && !axi_pin_low && a >= axi_reset_high[(axi_reset_count - 1) % 64] + 2;
  endfunction

  // KEY MODEL

  logic [63:0] key_word [KeyCount][5];
  bit          key_known [KeyCount][5];
  int          key_installed [KeyCount];      // 0 no, 1 yes, 2 unknown
  int          key_installed_cycle [KeyCount];
  int          key_last_install [KeyCount];

  // PAGE MODEL

  logic [39:0]  page_number [MaxPages];
  key_id_t      page_key [MaxPages];
  int           page_accept [MaxPages];
  bit           page_checked [MaxPages];
  logic [127:0] page_k1 [MaxPages];
  logic [127:0] page_k2 [MaxPages];
  logic [63:0]  page_h [MaxPages];
  int           page_written [MaxPages][64];
  int           page_next [MaxPages];
  int           page_end [MaxPages];     // last line written or abandoned, Never while in the table
  bit           page_abandoned [MaxPages];
  int           page_count = 0;
  int           first_live = 0;
  int           table_q [$];
  int           last_release = -Never;      // cycle of the last page's final line
  int           lines_checked = 0;
  int           lines_seen = 0;

  function automatic bit table_hit(logic [45:0] line, int t);
    for (int s = first_live; s < page_count; s++) begin
      if (page_number[s] != line[45:6] || page_accept[s] > t) continue;
      if (page_abandoned[s]) begin
        if (page_end[s] >= t && page_written[s][line[5:0]] == Never) return 1;
        if (page_end[s] < t) continue;
      end
      if (page_written[s][line[5:0]] >= t) return 1;
    end
    return 0;
  endfunction

  function automatic int retire_class(key_id_t key, int t);
    int result;
    result = Miss;
    for (int s = first_live; s < page_count; s++) begin
      if (page_key[s] != key || page_accept[s] > t) continue;
      if (page_abandoned[s]) begin
        if (page_end[s] >= t) return Hit;
        continue;
      end
      if (page_end[s] == Never) return Hit;
      if (t <= page_end[s] + 2) result = Either;
    end
    return result;
  endfunction

  function automatic bit key_has_page(key_id_t key);
    foreach (table_q[i]) if (page_key[table_q[i]] == key) return 1;
    return 0;
  endfunction

  // COUNTER AND ERROR MODEL
  // Counts that lie in a reset window may or may not be seen, so each counter keeps a low and a high bound. Error
  // events and clears of ERROR keep their cycles, so that a read of ERROR is judged against the same window.

  int unsigned count_low [4];
  int unsigned count_high [4];
  int unsigned history_low [4][History];
  int unsigned history_high [4][History];
  int          history_pages [History];
  int          error_event_bit [$];
  int          error_event_cycle [$];
  bit          error_event_sure [$];     // 0 when the event may or may not set the bit
  bit [2:0]    error_clear_bits [$];
  int          error_clear_cycle [$];    // cycle in which the clearing write was performed, or its latest
  bit          error_clear_sure [$];     // 0 for a write cut off by an AXI reset
  bit [2:0]    error_clear_waiting = '0; // set by a write issued and not yet answered
  int          ctrl_value = 1;
  bit          ctrl_unsure = 0;
  int          ctrl_stable_from = 0;

  function automatic void count_event(int index, int c);
    count_high[index]++;
    if (!in_window(c, 1, 1)) count_low[index]++;
  endfunction

  // deferred judgements, kind 0 for an install to a pending key and kind 1 for a request
  int deferred_kind [$];
  int deferred_cycle [$];
  int deferred_key [$];

  function automatic void error_event(int index, int c, bit certain);
    int event_kind;
    event_kind = event_class(c);
    if (event_kind == 0) return;
    error_event_bit.push_back(index);
    error_event_cycle.push_back(c);
    error_event_sure.push_back(certain && event_kind == 2);
  endfunction

  function automatic void error_clear(logic [2:0] bits, int c, bit sure);
    error_clear_bits.push_back(bits);
    error_clear_cycle.push_back(c);
    error_clear_sure.push_back(sure);
  endfunction

  // Bits that a read of ERROR performed in cycle h must and may show. An event from six cycles before a read or a
  // clear to two cycles after it may or may not be seen by it.
  function automatic void error_bounds(int h, output bit [2:0] must, output bit [2:0] may);
    int maybe_cleared [3];
    int surely_cleared [3];
    for (int b = 0; b < 3; b++) begin
      maybe_cleared[b] = -Never;
      surely_cleared[b] = -Never;
    end
    foreach (error_clear_cycle[i]) begin
      if (error_clear_cycle[i] >= h) continue;
      for (int b = 0; b < 3; b++) if (error_clear_bits[i][b]) begin
        if (error_clear_cycle[i] > maybe_cleared[b]) maybe_cleared[b] = error_clear_cycle[i];
        if (error_clear_sure[i] && error_clear_cycle[i] > surely_cleared[b]) surely_cleared[b] = error_clear_cycle[i];
      end
    end
    must = '0;
    may = '0;
    foreach (error_event_cycle[i]) begin
      int b;
      int e;
      b = error_event_bit[i];
      e = error_event_cycle[i];
      if (error_event_sure[i] && e <= h - 7 && e >= maybe_cleared[b] + 3 && !error_clear_waiting[b]) must[b] = 1;
      if (e <= h + 2 && e >= surely_cleared[b] - 6) may[b] = 1;
    end
    // events not judged yet
    foreach (deferred_cycle[i]) begin
      int b;
      b = deferred_kind[i] == 0 ? ErrInstallPending : ErrNotInstalled;
      if (deferred_cycle[i] <= h + 2 && deferred_cycle[i] >= surely_cleared[b] - 6) may[b] = 1;
    end
  endfunction

  // drops events and clears that no read still in flight can see
  function automatic void error_prune(int c);
    int i;
    i = 0;
    while (i < error_event_cycle.size()) begin
      bit gone;
      gone = 0;
      foreach (error_clear_cycle[k])
        if (error_clear_sure[k] && error_clear_bits[k][error_event_bit[i]] && error_clear_cycle[k] < c - 600 &&
            error_event_cycle[i] <= error_clear_cycle[k] - 7) gone = 1;
      if (gone) begin
        error_event_bit.delete(i);
        error_event_cycle.delete(i);
        error_event_sure.delete(i);
      end else begin
        i++;
      end
    end
    while (error_clear_cycle.size() > 0 && error_clear_cycle[0] < c - 2000) begin
      void'(error_clear_bits.pop_front());
      void'(error_clear_cycle.pop_front());
      void'(error_clear_sure.pop_front());
    end
  endfunction

  function automatic void judge_install(key_id_t key, int t);
    bit must;
    bit may;
    must = 0;
    may = 0;
    for (int s = first_live; s < page_count; s++) begin
      if (page_key[s] != key || page_accept[s] > t) continue;
      if (t < page_end[s]) must = 1;
      else if (t <= page_end[s] + 2) may = 1;
    end
    if (must || may) error_event(ErrInstallPending, t, must);
  endfunction

  function automatic void judge_request(key_id_t key, int a);
    if (key_installed[key] == 1 && key_installed_cycle[key] <= a - 3) return;
    if (key_installed[key] == 2 || (key_installed[key] == 1 && key_installed_cycle[key] <= a + 2))
      error_event(ErrNotInstalled, a, 0);
    else
      error_event(ErrNotInstalled, a, 1);
  endfunction

  // PIN MONITOR STATE

  bit           req_fire = 0;
  int           req_fire_cycle = -1;
  int           last_accept_serial = -1;
  bit           wr_fire = 0;
  bit           prev_wr_wait = 0;
  logic [45:0]  prev_wr_line;
  logic [511:0] prev_wr_data;
  logic [55:0]  prev_wr_mac;
  int           last_kie_cycle = -1;
  int           last_kre_cycle = -1;
  int           last_lk_resp_cycle = -1;
  int           last_kre_busy = 0;
  logic [45:0]  last_written_line = '0;
  int           last_written_cycle = -1;
  int           seen_lookup_at_accept = 0;
  int           seen_lookup_at_write = 0;
  int           seen_lookup_after_write = 0;
  int           seen_full_table = 0;
  int           seen_query_at_accept = 0;
  int           seen_access_second = 0;       // taken in the second core cycle after a reset
  int           seen_access_before_reset = 0; // taken in the first core cycle, reset in the second
  int           seen_access_held = 0;         // AXI cycles with a valid held off by a core reset

  bit           pipe_lk_valid [8];
  int           pipe_lk_class [8];
  bit           pipe_ki_valid [8];
  key_id_t      pipe_ki_key [8];
  logic [2:0]   pipe_ki_word [8];
  logic [63:0]  pipe_ki_data [8];
  bit           pipe_kr_valid [8];
  key_id_t      pipe_kr_key [8];
  int           pipe_kr_class [8];     // Miss means kre_busy equals krw_busy
  logic         pipe_kr_busy [8];

  // AXI monitor state, read by the master tasks at the drive point after each axi edge
  bit           axi_aw_fire = 0;
  bit           axi_w_fire = 0;
  bit           axi_b_fire = 0;
  bit           axi_ar_fire = 0;
  bit           axi_r_fire = 0;
  logic [1:0]   axi_bresp_seen;
  logic [1:0]   axi_rresp_seen;
  logic [31:0]  axi_rdata_seen;
  bit           write_addr_done = 0;
  bit           write_data_done = 0;
  bit           write_issued = 0;
  int           write_ready_axi = 0;           // first AXI cycle in which the slave may start it
  bit           write_started = 0;
  bit           write_answered = 0;
  int           write_start_cycle = 0;         // core cycle of the AXI edge that starts it
  logic [11:0]  write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  bit           read_issued = 0;
  int           read_ready_axi = 0;
  bit           read_started = 0;
  bit           read_answered = 0;
  int           read_start_cycle = 0;
  logic [11:0]  read_addr;
  bit           prev_bvalid_wait = 0;
  logic [1:0]   prev_bresp;
  bit           prev_rvalid_wait = 0;
  logic [1:0]   prev_rresp;
  logic [31:0]  prev_rdata;
  int           slverr_reads = 0;
  int           slverr_writes = 0;
  int           okay_accesses = 0;
  int           last_ar_axi_cycle = -1;
  int           last_ar_cycle = -1;
  int           last_read_performed = -1;

  // CORE MONITOR

  always @(posedge core_clk) begin
    int c;
    int e;
    c = cycle;

    // reset pin
    if (core_rst_n !== 1'b1) begin
      if (!core_pin_low) begin
        core_pin_low = 1;
        reset_low[reset_count % 64] = c;
        reset_high[reset_count % 64] = Never;
        reset_count++;
      end
    end else if (core_pin_low) begin
      core_pin_low = 0;
      reset_high[(reset_count - 1) % 64] = c;
      if (reset_count == 1) core_first_up = c + 2;
    end

    // The design's assertions are judged once the first core reset has reached every unit.
    if (reset_count == 1 && c == reset_low[0] + 3) $asserton;

    if (verbose && c >= trace_from && c < trace_from + 12)
      $display("TRACE c=%0d req %b/%b wr %b/%b table %0d", c, req_valid, req_ready, wr_valid, wr_ready, table_q.size());
    check_core_outputs(c);

    // request
    req_fire = req_valid === 1'b1 && req_ready === 1'b1;
    if (req_fire) accept_page(c);

    // corner cases met, reported at the end
    if (lk_valid === 1'b1 && req_fire && req_page == lk_line[45:6]) seen_lookup_at_accept++;
    if (lk_valid === 1'b1 && wr_valid === 1'b1 && wr_ready === 1'b1 && wr_line == lk_line) seen_lookup_at_write++;
    if (lk_valid === 1'b1 && lk_line == last_written_line && c == last_written_cycle + 1) seen_lookup_after_write++;
    if (req_valid === 1'b1 && table_q.size() == 16) seen_full_table++;
    if (krw_valid === 1'b1 && req_fire && krw_key_id == req_key_id) seen_query_at_accept++;

    // lookup, judged before this cycle's write
    e = c % 8;
    pipe_lk_valid[e] = lk_valid === 1'b1;
    if (lk_valid === 1'b1) begin
      bit hit;
      hit = table_hit(lk_line, c);
      if (in_window(c, 1, 1)) pipe_lk_class[e] = Hit;
      else pipe_lk_class[e] = hit ? Hit : Miss;
    end

    // write port
    wr_fire = wr_valid === 1'b1 && wr_ready === 1'b1;
    if (wr_fire) begin
      accept_line(c);
      last_written_line = wr_line;
      last_written_cycle = c;
    end
    if (wr_valid === 1'b1 && wr_ready !== 1'b1) count_event(CountStalls, c);
    prev_wr_wait = wr_valid === 1'b1 && wr_ready !== 1'b1;
    prev_wr_line = wr_line;
    prev_wr_data = wr_data;
    prev_wr_mac = wr_mac;

    // retire query, judged after this cycle's write
    pipe_kr_valid[e] = krw_valid === 1'b1;
    pipe_kr_key[e] = krw_key_id;
    pipe_kr_busy[e] = krw_busy;
    pipe_kr_class[e] = krw_busy === 1'b1 ? Hit : retire_class(krw_key_id, c);

    // install
    pipe_ki_valid[e] = kiw_valid === 1'b1;
    pipe_ki_key[e] = kiw_key_id;
    pipe_ki_word[e] = kiw_word;
    pipe_ki_data[e] = kiw_data;
    if (kiw_valid === 1'b1) accept_install(c);

    // deferred judgements
    while (deferred_cycle.size() > 0 && deferred_cycle[0] + 4 <= c) begin
      if (deferred_kind[0] == 0) judge_install(key_id_t'(deferred_key[0]), deferred_cycle[0]);
      else judge_request(key_id_t'(deferred_key[0]), deferred_cycle[0]);
      void'(deferred_kind.pop_front());
      void'(deferred_cycle.pop_front());
      void'(deferred_key.pop_front());
    end

    // core reset abandons the table and clears the core state
    if (core_pin_low && reset_low[(reset_count - 1) % 64] == c) begin
      foreach (table_q[i]) begin
        page_abandoned[table_q[i]] = 1;
        page_end[table_q[i]] = c;
      end
      table_q.delete();
      for (int k = 0; k < 4; k++) begin
        count_low[k] = 0;
        count_high[k] = 0;
      end
      error_event_bit.delete();
      error_event_cycle.delete();
      error_event_sure.delete();
      for (int k = 0; k < KeyCount; k++) if (key_installed[k] == 1) key_installed[k] = 0;
      ctrl_value = 1;
      ctrl_unsure = 0;
      ctrl_stable_from = c;
    end

    while (first_live < page_count && page_end[first_live] != Never && page_end[first_live] < c - 16) first_live++;

    // history for register reads
    for (int k = 0; k < 4; k++) begin
      history_low[k][c % History] = count_low[k];
      history_high[k][c % History] = count_high[k];
    end
    history_pages[c % History] = table_q.size();
    if (c % 256 == 0) error_prune(c);

    if (axi_clk === 1'b1) axi_edge(c);

    cycle = c + 1;
  end

  function automatic void check_core_outputs(int c);
    int e;
    bit silent;
    e = (c + 5) % 8;

    if (in_window(c, 1, 1)) begin
      if (req_ready !== 1'b0) fail("req_ready not low during core reset");
      if (wr_valid !== 1'b0) fail("wr_valid not low during core reset");
    end else if (c >= core_first_up && !ctrl_unsure && c >= ctrl_stable_from + 1) begin
      // a page leaves the table in the cycle after its last line, so its entry frees req_ready one cycle later
      int occupied;
      occupied = table_q.size() + (last_release == c - 1 ? 1 : 0);
      if (occupied == 16 || ctrl_value == 0) begin
        if (req_ready !== 1'b0)
          fail($sformatf("req_ready %b with %0d pages in the table and ENABLE %0d", req_ready, occupied, ctrl_value));
      end else if (req_ready !== 1'b1) begin
        fail($sformatf("req_ready %b with %0d pages in the table", req_ready, occupied));
      end
    end

    if (c >= core_first_up && !in_window(c, 1, 1) && wr_valid === 1'b1 && table_q.size() == 0)
      fail("wr_valid with no page in the table");

    if (c >= core_first_up) begin
      if ($isunknown({req_ready, wr_valid, lk_resp_valid, lk_resp_hit, kie_valid, kre_valid, kre_busy}))
        fail($sformatf("unknown control output: req_ready %b wr_valid %b lk_resp %b%b kie_valid %b kre %b%b",
                       req_ready, wr_valid, lk_resp_valid, lk_resp_hit, kie_valid, kre_valid, kre_busy));
    end

    if (c < 3) return;

    // lookup answers, exactly three cycles after the lookup
    if (lk_resp_valid !== pipe_lk_valid[e])
      fail($sformatf("lk_resp_valid %b, expected %b", lk_resp_valid, pipe_lk_valid[e]));
    else if (!pipe_lk_valid[e] && lk_resp_hit !== 1'b0)
      fail("lk_resp_hit high without lk_resp_valid");
    else if (pipe_lk_valid[e] && pipe_lk_class[e] != Either && lk_resp_hit !== (pipe_lk_class[e] == Hit))
      fail($sformatf("lookup of cycle %0d answered hit %b, expected %0d", c - 3, lk_resp_hit, pipe_lk_class[e] == Hit));
    if (lk_resp_valid === 1'b1) last_lk_resp_cycle = c;

    // chains, silent from s+3 through t+4 and exact otherwise
    silent = in_window(c, 3, 4);
    if (kie_valid === 1'b1) last_kie_cycle = c;
    if (kre_valid === 1'b1) begin
      last_kre_cycle = c;
      last_kre_busy = kre_busy;
    end
    if (silent) begin
      if (kie_valid !== 1'b0) fail("install left the east pins during core reset");
      if (kre_valid !== 1'b0) fail("retire query left the east pins during core reset");
    end else begin
      begin
        if (kie_valid !== pipe_ki_valid[e])
          fail($sformatf("kie_valid %b, expected %b", kie_valid, pipe_ki_valid[e]));
        else if (pipe_ki_valid[e] && {kie_key_id, kie_word, kie_data} !== {pipe_ki_key[e], pipe_ki_word[e], pipe_ki_data[e]})
          fail($sformatf("install out key %0d word %0d data %h, expected key %0d word %0d data %h",
                         kie_key_id, kie_word, kie_data, pipe_ki_key[e], pipe_ki_word[e], pipe_ki_data[e]));
      end
      begin
        if (kre_valid !== pipe_kr_valid[e])
          fail($sformatf("kre_valid %b, expected %b", kre_valid, pipe_kr_valid[e]));
        else if (pipe_kr_valid[e] && kre_key_id !== pipe_kr_key[e])
          fail($sformatf("retire query out key %0d, expected %0d", kre_key_id, pipe_kr_key[e]));
        else if (pipe_kr_valid[e]) begin
          if (pipe_kr_class[e] == Hit && kre_busy !== 1'b1)
            fail($sformatf("retire query for key %0d from cycle %0d not busy", kre_key_id, c - 3));
          if (pipe_kr_class[e] == Miss && kre_busy !== pipe_kr_busy[e])
            fail($sformatf("retire query for key %0d from cycle %0d busy %b, expected %b", kre_key_id, c - 3,
                           kre_busy, pipe_kr_busy[e]));
        end
      end
    end

    // write port holds until accepted
    if (prev_wr_wait && !in_window(c, 1, 1)) begin
      if (wr_valid !== 1'b1) fail("wr_valid fell before wr_ready");
      else if (wr_line !== prev_wr_line || wr_data !== prev_wr_data || wr_mac !== prev_wr_mac)
        fail("write port changed before wr_ready");
    end
  endfunction

  function automatic void accept_page(int c);
    int s;
    key_id_t key;
    if (page_count >= MaxPages) begin
      fail("too many pages for the bench");
      return;
    end
    if (table_q.size() >= 16) fail("request accepted with 16 pages in the table");
    if (ctrl_value == 0 && !ctrl_unsure && c >= ctrl_stable_from + 3) fail("request accepted with CTRL.ENABLE 0");
    s = page_count++;
    key = req_key_id;
    page_number[s] = req_page;
    page_key[s] = key;
    page_accept[s] = c;
    page_next[s] = 0;
    page_end[s] = Never;
    page_abandoned[s] = 0;
    for (int i = 0; i < 64; i++) page_written[s][i] = Never;
    page_checked[s] = key_last_install[key] < c - 4;
    for (int w = 0; w < 5; w++) if (!key_known[key][w]) page_checked[s] = 0;
    page_k1[s] = {key_word[key][1], key_word[key][0]};
    page_k2[s] = {key_word[key][3], key_word[key][2]};
    page_h[s] = key_word[key][4];
    table_q.push_back(s);
    last_accept_serial = s;
    req_fire_cycle = c;
    deferred_kind.push_back(1);
    deferred_cycle.push_back(c);
    deferred_key.push_back(int'(key));
  endfunction

  // lines of the 256-key vectors, by page serial and line index
  logic [567:0] vector_lines [int];
  int           vectors_checked = 0;

  function automatic void accept_line(int c);
    int s;
    int n;
    logic [45:0] line;
    logic [511:0] data;
    logic [55:0] mac;
    lines_seen++;
    if (table_q.size() == 0) begin
      fail($sformatf("line %h written with no page in the table", wr_line));
      return;
    end
    s = table_q[0];
    n = page_next[s];
    line = {page_number[s], 6'(n)};
    if (wr_line !== line) fail($sformatf("line %h written, expected %h", wr_line, line));
    else if (page_checked[s]) begin
      line_model::line_ref(page_k1[s], page_k2[s], page_h[s], line, data, mac);
      if (wr_data !== data) fail($sformatf("line %h data\n  got      %h\n  expected %h", line, wr_data, data));
      if (wr_mac !== mac) fail($sformatf("line %h mac %h, expected %h", line, wr_mac, mac));
      lines_checked++;
    end
    if (wr_line === line && vector_lines.exists(s * 64 + n)) begin
      if ({wr_mac, wr_data} !== vector_lines[s * 64 + n])
        fail($sformatf("line %h of key %0d differs from its record\n  got      %h %h\n  expected %h", line, page_key[s],
                       wr_mac, wr_data, vector_lines[s * 64 + n]));
      vectors_checked++;
    end
    page_written[s][n] = c;
    page_next[s] = n + 1;
    count_event(CountLines, c);
    if (n == 63) begin
      page_end[s] = c;
      last_release = c;
      void'(table_q.pop_front());
      count_event(CountPagesDone, c);
      if (verbose) $display("cycle %0d: page %0d done", c, s);
    end
  endfunction

  function automatic void accept_install(int c);
    key_id_t key;
    int w;
    key = kiw_key_id;
    w = int'(kiw_word);
    if (w > 4) begin
      error_event(ErrBadWord, c, 1);
      return;
    end
    count_event(CountInstalls, c);
    // an install dropped by a core reset may or may not be written
    if (in_window(c, 0, 1)) begin
      key_known[key][w] = 0;
      if (w == 4) key_installed[key] = 2;
    end else begin
      key_word[key][w] = kiw_data;
      key_known[key][w] = 1;
      if (w == 4 && key_installed[key] != 1) begin
        key_installed[key] = 1;
        key_installed_cycle[key] = c;
      end
    end
    key_last_install[key] = c;
    foreach (table_q[i]) if (page_key[table_q[i]] == key) page_checked[table_q[i]] = 0;
    deferred_kind.push_back(0);
    deferred_cycle.push_back(c);
    deferred_key.push_back(int'(key));
  endfunction

  // AXI MONITOR

  function automatic void axi_edge(int c);
    int a;
    a = axi_cycle;

    if (axi_rst_n !== 1'b1) begin
      if (!axi_pin_low) begin
        axi_pin_low = 1;
        axi_reset_low[axi_reset_count % 64] = a;
        axi_reset_high[axi_reset_count % 64] = Never;
        axi_reset_count++;
        abandon_axi(c);
      end
    end else if (axi_pin_low) begin
      axi_pin_low = 0;
      axi_reset_high[(axi_reset_count - 1) % 64] = a;
      if (axi_reset_count == 1) axi_first_up = a + 2;
    end

    if (in_axi_window(a, 1, 1) && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      fail("AXI ready not low during AXI reset");

    // The AXI cycle sampled here begins with core cycle c-1, and the readies are low when that cycle lies in a core reset.
    if (in_window(c - 1, 1, 1)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("AXI ready %b%b%b in the AXI cycle that begins with core cycle %0d%s", s_axi_awready, s_axi_wready,
                       s_axi_arready, c - 1, reset_place(0)));
      if (s_axi_awvalid === 1'b1 || s_axi_wvalid === 1'b1 || s_axi_arvalid === 1'b1) seen_access_held++;
    end
    if (a >= axi_first_up) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown AXI control output");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("unknown bresp");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) fail("unknown rresp or rdata");
    end

    // responses hold until taken, away from AXI resets
    if (!in_axi_window(a, 0, 1)) begin
      if (prev_bvalid_wait && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp)) fail("B response dropped or changed");
      if (prev_rvalid_wait && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== {prev_rresp, prev_rdata}))
        fail("R response dropped or changed");
    end
    if (in_axi_window(a, 1, 1) && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("AXI response in AXI cycle %0d during the AXI reset first sampled in AXI cycle %0d (bvalid %b rvalid %b)",
                     a, axi_reset_low[(axi_reset_count - 1) % 64], s_axi_bvalid, s_axi_rvalid));
    prev_bvalid_wait = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    prev_bresp = s_axi_bresp;
    prev_rvalid_wait = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;

    // an answer with nothing outstanding was invented
    if (!in_axi_window(a, 0, 0)) begin
      if (s_axi_bvalid === 1'b1 && !write_issued) fail("B response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !read_issued) fail("R response with no read outstanding");
      if (s_axi_bvalid === 1'b1 && write_issued && !write_started) fail("B response before the slave could start the write");
      if (s_axi_rvalid === 1'b1 && read_issued && !read_started) fail("R response before the slave could start the read");
    end

    // The slave starts an access one AXI cycle after its last handshake, or when the other access's response is
    // first presented if it is still answering that one. A write goes first when both are ready.
    if (write_started && s_axi_bvalid === 1'b1) write_answered = 1;
    if (read_started && s_axi_rvalid === 1'b1) read_answered = 1;
    if (write_issued && !write_started && a >= write_ready_axi && !(read_started && !read_answered)) begin
      write_started = 1;
      write_start_cycle = c;
    end
    if (read_issued && !read_started && a >= read_ready_axi && !(write_started && !write_answered)) begin
      read_started = 1;
      read_start_cycle = c;
    end

    axi_aw_fire = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    axi_w_fire = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    axi_b_fire = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    axi_ar_fire = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    axi_r_fire = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    axi_bresp_seen = s_axi_bresp;
    axi_rresp_seen = s_axi_rresp;
    axi_rdata_seen = s_axi_rdata;

    if (axi_b_fire) finish_write(c);
    if (axi_r_fire) finish_read(c);
    if (axi_aw_fire) begin
      if (write_addr_done) fail("second write address before the response");
      write_addr_done = 1;
      write_addr = s_axi_awaddr;
    end
    if (axi_w_fire) begin
      if (write_data_done) fail("second write data before the response");
      write_data_done = 1;
      write_data = s_axi_wdata;
      write_strobe = s_axi_wstrb;
    end
    if (write_addr_done && write_data_done && !write_issued) begin
      write_issued = 1;
      write_ready_axi = a + 1;
      write_started = 0;
      write_answered = 0;
      if (write_addr[11:2] == AddrCtrl[11:2] && write_strobe[0]) ctrl_unsure = 1;
      if (write_addr[11:2] == AddrError[11:2] && write_strobe[0]) error_clear_waiting = write_data[2:0];
    end
    if (axi_ar_fire) begin
      last_ar_axi_cycle = a;
      last_ar_cycle = c;
      if (read_issued) fail("second read address before the response");
      read_issued = 1;
      read_ready_axi = a + 1;
      read_started = 0;
      read_answered = 0;
      read_addr = s_axi_araddr;
    end

    axi_cycle = a + 1;
  endfunction

  function automatic void abandon_axi(int c);
    // a write cut off by the AXI reset may or may not have been performed, at the latest before the slave's reset
    // pipeline has cleared its request
    if (write_addr_done && write_data_done && write_strobe[0]) begin
      if (write_addr[11:2] == AddrCtrl[11:2] && int'(write_data[0]) != ctrl_value) ctrl_unsure = 1;
      if (write_addr[11:2] == AddrError[11:2]) error_clear(write_data[2:0], c + 5, 0);
    end
    error_clear_waiting = '0;
    write_addr_done = 0;
    write_data_done = 0;
    write_issued = 0;
    write_started = 0;
    read_issued = 0;
    read_started = 0;
  endfunction

  function automatic string reset_place(int h);
    int i;
    i = (reset_count - 1) % 64;
    if (reset_count == 0) return "";
    if (reset_high[i] == Never) return $sformatf(" (core reset sampled low from cycle %0d)", reset_low[i]);
    return $sformatf(" (core reset sampled low from cycle %0d, high again in cycle %0d)", reset_low[i], reset_high[i]);
  endfunction

  function automatic logic [31:0] id_value(int engines);
    return {16'h505a, 8'h01, 4'(KeyIdBits - 7), 4'(engines)};
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    return addr[11:5] == 7'h00;
  endfunction

  // The core domain takes an access in the first core cycle of the AXI cycle after its start, or in the second if it is
  // in reset in the first. Returns the cycle, or Never when both find the domain in reset.
  function automatic int performed_cycle(int start);
    if (!in_window(start + 1, 1, 1)) begin
      if (in_window(start + 2, 1, 1)) seen_access_before_reset++;
      return start + 1;
    end
    if (!in_window(start + 2, 1, 1)) begin
      seen_access_second++;
      return start + 2;
    end
    return Never;
  endfunction

  function automatic void finish_write(int c);
    int         h;
    logic [1:0] resp;
    if (!write_issued) begin
      fail("B handshake with no write outstanding");
      return;
    end
    if (!write_started) begin
      fail("B handshake before the slave started the write");
      return;
    end
    h = performed_cycle(write_start_cycle);
    resp = s_axi_bresp;
    if (verbose) $display("cycle %0d: write %h <- %h strobe %b (%b), started at %0d, performed at %0d", c, write_addr, write_data,
                          write_strobe, resp, write_start_cycle, h);
    if (h == Never) begin
      if (resp !== SlvErr)
        fail($sformatf("write to %h decided in cycles %0d and %0d during core reset answered %b%s", write_addr,
                       write_start_cycle + 1, write_start_cycle + 2, resp, reset_place(0)));
      slverr_writes++;
    end else if (!register_mapped(write_addr)) begin
      if (resp !== SlvErr) fail($sformatf("write to unmapped %h answered %b", write_addr, resp));
      slverr_writes++;
    end else begin
      if (resp !== Okay) fail($sformatf("write to %h performed in cycle %0d answered %b%s", write_addr, h, resp, reset_place(h)));
      okay_accesses++;
      // a core reset starting after the write clears its effect
      if (!reset_starts(h, c)) begin
        if (write_addr[11:2] == AddrCtrl[11:2] && write_strobe[0]) begin
          ctrl_value = int'(write_data[0]);
          ctrl_stable_from = c + 1;
        end
        if (write_addr[11:2] == AddrError[11:2] && write_strobe[0]) error_clear(write_data[2:0], h, 1);
      end
    end
    if (write_addr[11:2] == AddrCtrl[11:2]) ctrl_unsure = 0;
    error_clear_waiting = '0;
    write_addr_done = 0;
    write_data_done = 0;
    write_issued = 0;
    write_started = 0;
  endfunction

  function automatic void finish_read(int c);
    int          h;
    int          first;
    int          last;
    logic [1:0]  resp;
    logic [31:0] data;
    int unsigned low;
    int unsigned high;
    if (!read_issued) begin
      fail("R handshake with no read outstanding");
      return;
    end
    read_issued = 0;
    if (!read_started) begin
      fail("R handshake before the slave started the read");
      return;
    end
    read_started = 0;
    h = performed_cycle(read_start_cycle);
    last_read_performed = h;
    resp = s_axi_rresp;
    data = s_axi_rdata;
    if (verbose) $display("cycle %0d: read %h -> %h (%b), started at %0d, performed at %0d", c, read_addr, data, resp,
                          read_start_cycle, h);
    if (h == Never) begin
      if (resp !== SlvErr || data !== 32'h0)
        fail($sformatf("read of %h decided in cycles %0d and %0d during core reset answered %b data %h%s", read_addr,
                       read_start_cycle + 1, read_start_cycle + 2, resp, data, reset_place(0)));
      slverr_reads++;
      return;
    end
    if (!register_mapped(read_addr)) begin
      if (resp !== SlvErr || data !== 32'h0)
        fail($sformatf("read of unmapped %h answered %b data %h", read_addr, resp, data));
      slverr_reads++;
      return;
    end
    if (resp !== Okay) begin
      fail($sformatf("read of %h performed in cycle %0d answered %b%s", read_addr, h, resp, reset_place(h)));
      return;
    end
    okay_accesses++;
    if (read_addr[4:2] == 3'd0) begin
      if (data[31:4] !== id_value(0) >> 4 || data[3:0] < 1 || data[3:0] > 3) fail($sformatf("ID reads %h", data));
      else num_engines = int'(data[3:0]);
      return;
    end
    if (c - h > History / 2) begin
      fail("read took too long to check");
      return;
    end

    // STATUS may lag or lead the table by a few cycles
    first = h - 3;
    last = h + 2 < c ? h + 2 : c;
    if (h < 8 || reset_starts(h - 8, h + 2)) return;
    case (read_addr[4:2])
      3'd1: if (!ctrl_unsure && h >= ctrl_stable_from && data !== 32'(ctrl_value))
        fail($sformatf("CTRL reads %h, expected %0d", data, ctrl_value));
      3'd2: begin
        int least;
        int most;
        least = 16;
        most = 0;
        for (int x = first; x <= last; x++) begin
          if (history_pages[x % History] < least) least = history_pages[x % History];
          if (history_pages[x % History] > most) most = history_pages[x % History];
        end
        if (data[31:5] !== '0 || int'(data[4:0]) < least || int'(data[4:0]) > most)
          fail($sformatf("STATUS reads %h, pages between %0d and %0d expected", data, least, most));
      end
      3'd3: begin
        bit [2:0] must;
        bit [2:0] may;
        error_bounds(h, must, may);
        if (data[31:3] !== '0 || (data[2:0] & must) != must || (data[2:0] & ~may) != 0)
          fail($sformatf("ERROR reads %h, must have %b, may have %b", data, must, may));
      end
      default: begin
        int index;
        // events from three AXI cycles before the read to one after it may or may not be counted
        index = int'(read_addr[4:2]) - 4;
        low = history_low[index][(h - 7) % History];
        high = history_high[index][last % History];
        if (data < low || data > high)
          fail($sformatf("counter at %h read in cycle %0d reads %0d, expected %0d (events to cycle %0d) to %0d (to cycle %0d)",
                         read_addr, h, data, low, h - 7, high, last));
      end
    endcase
  endfunction

  // DRIVERS

  task automatic core_step(int n = 1);
    repeat (n) @(negedge core_clk);
  endtask

  // next drive point before an axi_clk rising edge
  task automatic axi_step(int n = 1);
    repeat (n) begin
      @(negedge core_clk);
      while (axi_clk !== 1'b0) @(negedge core_clk);
    end
  endtask

  task automatic wait_core_up();
    while (!core_up(cycle)) core_step();
  endtask

  task automatic wait_axi_up();
    axi_step();
    while (!axi_up(axi_cycle)) axi_step();
  endtask

  // core_rst_n is sampled low by exactly `length` core edges
  task automatic pulse_core_reset(int length);
    core_step();
    core_rst_n = 1'b0;
    core_step(length);
    core_rst_n = 1'b1;
  endtask

  bit axi_abort = 0;

  // axi_rst_n is sampled low by exactly `length` axi edges, and the master drops its valids meanwhile
  task automatic pulse_axi_reset(int length);
    axi_step();
    axi_rst_n = 1'b0;
    axi_abort = 1;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    axi_step(length);
    axi_rst_n = 1'b1;
    axi_abort = 0;
  endtask

  // REQUESTS AND CHAINS

  bit key_locked [KeyCount];
  bit key_wanted [KeyCount];

  task automatic request_page(logic [39:0] page, key_id_t key, int limit = 20000);
    int waited = 0;
    key_wanted[key] = 1;
    req_valid = 1'b1;
    req_page = page;
    req_key_id = key;
    core_step();
    while (!req_fire) begin
      waited++;
      if (waited > limit) begin
        fail($sformatf("request for page %h not accepted", page));
        break;
      end
      core_step();
    end
    req_valid = 1'b0;
    key_wanted[key] = 0;
  endtask

  task automatic install_word(key_id_t key, logic [2:0] word, logic [63:0] data);
    kiw_valid = 1'b1;
    kiw_key_id = key;
    kiw_word = word;
    kiw_data = data;
    core_step();
    kiw_valid = 1'b0;
  endtask

  // five words on consecutive cycles
  task automatic install_key(key_id_t key, int stream = StreamMain);
    for (int w = 0; w < 5; w++) begin
      kiw_valid = 1'b1;
      kiw_key_id = key;
      kiw_word = 3'(w);
      kiw_data = random_64(stream);
      core_step();
    end
    kiw_valid = 1'b0;
  endtask

  task automatic retire_query(key_id_t key, logic busy = 1'b0);
    krw_valid = 1'b1;
    krw_key_id = key;
    krw_busy = busy;
    core_step();
    krw_valid = 1'b0;
  endtask

  task automatic wait_drained(int limit = 100000);
    int waited = 0;
    while (table_q.size() > 0 || req_valid === 1'b1) begin
      core_step();
      waited++;
      if (waited > limit) begin
        fail("pages did not drain");
        return;
      end
    end
    core_step(4);
  endtask

  // BACKGROUND TRAFFIC

  bit lookups_on = 0;
  bit queries_on = 0;
  int ready_mode = 0;                    // 0 held by the test, 1 always high, 2 random, 3 random phases
  int ready_percent = 50;
  int ready_phase_left = 0;
  logic [39:0] page_pool [16];
  int query_keys [$];

  function automatic logic [45:0] pick_line();
    int choice;
    int s;
    int n;
    logic [31:0] high;
    logic [31:0] low;
    choice = random_below(StreamLookup, 100);
    // the page being requested, so that some lookups meet its acceptance
    if (req_valid === 1'b1 && choice < 15) return {req_page, 6'(random_below(StreamLookup, 64))};
    // the line on the write port and the one written last, for the cycles around a write
    if (wr_valid === 1'b1 && choice < 30) return wr_line;
    if (choice < 38) return last_written_line;
    if (page_count > 0 && choice < 75) begin
      s = page_count - 1 - random_below(StreamLookup, page_count < 24 ? page_count : 24);
      if (choice < 45) begin
        n = page_next[s] + random_below(StreamLookup, 5) - 2;
        if (n < 0) n = 0;
        if (n > 63) n = 63;
      end else begin
        n = random_below(StreamLookup, 64);
      end
      return {page_number[s], 6'(n)};
    end
    if (choice < 88) begin
      s = random_below(StreamLookup, 16);
      return {page_pool[s], 6'(random_below(StreamLookup, 64))};
    end
    high = random_word(StreamLookup);
    low = random_word(StreamLookup);
    return {high[13:0], low};
  endfunction

  // A quarter period after the tests drive, so that every simulator sees their settings in the same order.
  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    if (lookups_on) begin
      lk_valid = 1'b1;
      lk_line = pick_line();
    end
    case (ready_mode)
      1: wr_ready = 1'b1;
      2: wr_ready = random_below(StreamReady, 100) < ready_percent;
      3: begin
        if (ready_phase_left == 0) begin
          int phase;
          phase = random_below(StreamReady, 6);
          ready_phase_left = 20 + random_below(StreamReady, 400);
          case (phase)
            0: ready_percent = 100;
            1: ready_percent = 0;
            2: ready_percent = 10;
            3: ready_percent = 50;
            4: ready_percent = 90;
            default: ready_percent = 75;
          endcase
        end
        ready_phase_left--;
        wr_ready = random_below(StreamReady, 100) < ready_percent;
      end
      default: ;
    endcase
    if (queries_on) begin
      if (random_below(StreamQuery, 100) < 40 && query_keys.size() > 0) begin
        krw_valid = 1'b1;
        krw_key_id = key_id_t'(query_keys[random_below(StreamQuery, query_keys.size())]);
        krw_busy = random_below(StreamQuery, 100) < 10;
      end else begin
        krw_valid = 1'b0;
      end
    end
  end

  // AXI MASTER
  // One process drives each direction, so a test only posts a request and waits for its answer.

  bit          write_go = 0;
  logic [11:0] write_go_addr;
  logic [31:0] write_go_data;
  logic [3:0]  write_go_strobe;
  int          write_go_order;
  int          write_go_delay;
  logic [1:0]  write_result;
  bit          read_go = 0;
  logic [11:0] read_go_addr;
  int          read_go_delay;
  logic [1:0]  read_result;
  logic [31:0] read_result_data;
  bit          read_go_check;
  logic [31:0] read_go_expected;
  logic [1:0]  read_go_expected_resp;

  // order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int order = 0, input int bready_delay = 0);
    write_go_addr = addr;
    write_go_data = data;
    write_go_strobe = strobe;
    write_go_order = order;
    write_go_delay = bready_delay;
    write_go = 1;
    wait (!write_go);
    resp = write_result;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int rready_delay = 0);
    read_go_addr = addr;
    read_go_delay = rready_delay;
    read_go_check = 0;
    read_go = 1;
    wait (!read_go);
    data = read_result_data;
    resp = read_result;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [1:0] expected_resp = Okay);
    read_go_addr = addr;
    read_go_delay = random_below(StreamAxi, 3);
    read_go_check = 1;
    read_go_expected = expected;
    read_go_expected_resp = expected_resp;
    read_go = 1;
    wait (!read_go);
  endtask

  task automatic serve_write();
    bit addr_done;
    bit data_done;
    int waited;
    addr_done = 0;
    data_done = 0;
    waited = 0;
    write_result = 2'bxx;
    axi_step();
    if (axi_abort) return;
    if (write_go_order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = write_go_addr;
    end
    if (write_go_order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = write_go_data;
      s_axi_wstrb = write_go_strobe;
    end
    while (!(addr_done && data_done)) begin
      axi_step();
      if (axi_abort) return;
      if (s_axi_awvalid && axi_aw_fire) begin
        s_axi_awvalid = 1'b0;
        addr_done = 1;
      end
      if (s_axi_wvalid && axi_w_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1;
      end
      if (write_go_order == 1 && addr_done && !data_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_go_data;
        s_axi_wstrb = write_go_strobe;
      end
      if (write_go_order == 2 && data_done && !addr_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_go_addr;
      end
      if (++waited > 64) begin
        fail($sformatf("AXI write to %h not accepted", write_go_addr));
        return;
      end
    end
    for (int i = 0; i < write_go_delay; i++) begin
      axi_step();
      if (axi_abort) return;
    end
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      axi_step();
      if (axi_abort) return;
      if (++waited > 64) begin
        fail($sformatf("no AXI write response from %h", write_go_addr));
        return;
      end
    end while (!axi_b_fire);
    write_result = axi_bresp_seen;
    s_axi_bready = 1'b0;
  endtask

  task automatic serve_read();
    int waited;
    waited = 0;
    read_result = 2'bxx;
    read_result_data = 'x;
    axi_step();
    if (axi_abort) return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_go_addr;
    do begin
      axi_step();
      if (axi_abort) return;
      if (++waited > 64) begin
        fail($sformatf("AXI read of %h not accepted", read_go_addr));
        return;
      end
    end while (!axi_ar_fire);
    s_axi_arvalid = 1'b0;
    for (int i = 0; i < read_go_delay; i++) begin
      axi_step();
      if (axi_abort) return;
    end
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      axi_step();
      if (axi_abort) return;
      if (++waited > 64) begin
        fail($sformatf("no AXI read response from %h", read_go_addr));
        return;
      end
    end while (!axi_r_fire);
    read_result_data = axi_rdata_seen;
    read_result = axi_rresp_seen;
    s_axi_rready = 1'b0;
  endtask

  initial forever begin
    wait (write_go);
    serve_write();
    write_go = 0;
  end

  initial forever begin
    wait (read_go);
    serve_read();
    if (read_go_check && (read_result !== read_go_expected_resp || read_result_data !== read_go_expected))
      fail($sformatf("read of %h gave %h (%b), expected %h (%b)", read_go_addr, read_result_data, read_result,
                     read_go_expected, read_go_expected_resp));
    read_go = 0;
  end

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [1:0] resp;
    int         order;
    order = random_below(StreamAxi, 3);
    axi_write(addr, data, strobe, resp, order, random_below(StreamAxi, 3));
  endtask


  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp, random_below(StreamAxi, 2));
  endtask

  // the monitor checks each value against the model
  task automatic read_all_registers();
    logic [31:0] data;
    for (int i = 0; i < 8; i++) read_reg(12'(4 * i), data);
  endtask

  // exact counters and errors once the block is idle
  task automatic expect_quiet_registers(int pages_done, int lines, int stalls, int installs, logic [2:0] error_bits);
    axi_step(4);
    expect_read(AddrStatus, 32'h0);
    expect_read(AddrPagesDone, 32'(pages_done));
    expect_read(AddrLinesWritten, 32'(lines));
    expect_read(AddrStallCycles, 32'(stalls));
    expect_read(AddrInstalls, 32'(installs));
    expect_read(AddrError, {29'h0, error_bits});
  endtask

  task automatic axi_background(ref bit stop);
    logic [31:0] data;
    while (!stop) begin
      if (random_below(StreamAxi, 4) == 0) write_reg(AddrCtrl, 32'h1, 4'hf);
      else read_reg(12'(4 * random_below(StreamAxi, 8)), data);
      axi_step(random_below(StreamAxi, 8));
    end
  endtask

  // START OF A RUN

  task automatic start_run(int core_length = 10, int axi_length = 5);
    logic [31:0] data;
    for (int k = 0; k < KeyCount; k++) begin
      key_installed[k] = 0;
      key_installed_cycle[k] = -Never;
      key_last_install[k] = -Never;
      key_locked[k] = 0;
      key_wanted[k] = 0;
      for (int w = 0; w < 5; w++) begin
        key_known[k][w] = 0;
        key_word[k][w] = '0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      count_low[k] = 0;
      count_high[k] = 0;
    end
    for (int i = 0; i < 16; i++) page_pool[i] = 40'(random_64(StreamMain));
    fork
      begin
        core_step(core_length);
        core_rst_n = 1'b1;
      end
      begin
        axi_step(axi_length);
        axi_rst_n = 1'b1;
      end
    join
    wait_core_up();
    wait_axi_up();
    core_step(4);
    read_reg(AddrId, data);
    if (num_engines == 0) fail($sformatf("ID reads %h", data));
    core_step();
  endtask

  // CROSS-CHECK OF THE REFERENCE

  task automatic check_reference();
    string path = "tests/cases/lines.memh";
    logic [959:0] records [512];
    int fd;
    int count = 0;
    logic [511:0] data;
    logic [55:0] mac;
    if (line_model::aes128(128'h0f0e0d0c0b0a09080706050403020100, 128'hffeeddccbbaa99887766554433221100) !==
        128'h5ac5b47080b7cdd830047b6ad8e0c469)
      fail("AES reference fails FIPS-197 appendix C.1");
    void'($value$plusargs("lines=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 512; i++) records[i] = '1;
    $readmemh(path, records);
    for (int i = 0; i < 512 && records[i] !== '1; i++) begin
      logic [959:0] r;
      r = records[i];
      if (r[639:622] !== '0 || r[575:568] !== '0) fail($sformatf("record %0d is malformed", i));
      line_model::line_ref(r[959:832], r[831:704], r[703:640], r[621:576], data, mac);
      if (data !== r[511:0] || mac !== r[567:512]) fail($sformatf("reference disagrees with record %0d of %s", i, path));
      count++;
    end
    if (count == 0) fail($sformatf("%s holds no records", path));
    $display("reference matches %0d records of %s", count, path);
  endtask

  // Records of the 256-key vectors carry their key ID above the line record.
  logic [1023:0] k256_records [64];
  int            k256_count = 0;

  task automatic check_reference_k256();
    string path = "tests/cases/lines_k256.memh";
    int fd;
    logic [511:0] data;
    logic [55:0] mac;
    void'($value$plusargs("lines_k256=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 64; i++) k256_records[i] = '1;
    $readmemh(path, k256_records);
    while (k256_count < 64 && k256_records[k256_count] !== '1) begin
      logic [1023:0] r;
      r = k256_records[k256_count];
      if (r[1023:960] >= 64'(KeyCount) || r[639:622] !== '0 || r[575:568] !== '0)
        fail($sformatf("record %0d of %s is malformed", k256_count, path));
      line_model::line_ref(r[959:832], r[831:704], r[703:640], r[621:576], data, mac);
      if (data !== r[511:0] || mac !== r[567:512]) fail($sformatf("reference disagrees with record %0d of %s", k256_count, path));
      k256_count++;
    end
    if (k256_count == 0) fail($sformatf("%s holds no records", path));
    $display("reference matches %0d records of %s", k256_count, path);
  endtask

  // TESTS

  `include "pzu_tb_tests.svh"

  // each test is its own process, which keeps the simulator's generated code in smaller pieces
  bit test_start = 0;
  bit test_done = 0;

  initial begin wait (test_start); if (test_name == "workload") begin test_workload(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "keys") begin test_keys(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "stalls") begin test_stalls(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "chain") begin test_chain(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "core_reset") begin test_core_reset(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "axi_reset") begin test_axi_reset(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "reset_min") begin test_reset_min(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "regs") begin test_regs(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "counters") begin test_counters(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "reset_access") begin test_reset_access(); test_done = 1; end end
  initial begin wait (test_start); if (test_name == "page_end") begin test_page_end(); test_done = 1; end end

  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace=%d", trace_from));
    random_streams::seed(seed);
    check_reference();
    if (KeyCount > 128) check_reference_k256();
    if (test_name inside {"workload", "keys", "stalls", "chain", "core_reset", "axi_reset", "reset_min", "regs", "counters", "reset_access", "page_end"}) begin
      test_start = 1;
      wait (test_done);
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    $display("lines written %0d, checked against the reference %0d, pages %0d, AXI OKAY %0d, SLVERR reads %0d writes %0d",
             lines_seen, lines_checked, page_count, okay_accesses, slverr_reads, slverr_writes);
    $display("lookups in the cycle of the page's acceptance %0d, of the line's write %0d, one cycle after the write %0d",
             seen_lookup_at_accept, seen_lookup_at_write, seen_lookup_after_write);
    $display("cycles with a request waiting on a full table %0d, retire queries in the cycle of their key's acceptance %0d",
             seen_full_table, seen_query_at_accept);
    $display("AXI accesses taken in the second core cycle after a core reset %0d, in the first with a reset in the second %0d",
             seen_access_second, seen_access_before_reset);
    $display("AXI cycles with an access held off by a core reset %0d", seen_access_held);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
