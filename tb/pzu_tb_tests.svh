  // SHARED STEPS

  // requests on consecutive cycles, each held until accepted
  task automatic request_burst(logic [39:0] pages [$], key_id_t keys [$]);
    foreach (pages[i]) request_page(pages[i], keys[i]);
  endtask

  function automatic logic [39:0] random_page();
    return 40'(random_64(StreamMain));
  endfunction

  // retire queries for every key, one a cycle
  task automatic query_all_keys();
    for (int k = 0; k < KeyCount; k++) begin
      krw_valid = 1'b1;
      krw_key_id = key_id_t'(k);
      krw_busy = 1'b0;
      core_step();
    end
    krw_valid = 1'b0;
    core_step(4);
  endtask

  // exact counters once the block is idle
  task automatic expect_counts(int pages_done, int lines, int installs, logic [2:0] error_bits);
    axi_step(4);
    if (count_low[CountStalls] != count_high[CountStalls]) fail("stall count uncertain at a quiet point");
    expect_read(AddrStatus, 32'h0);
    expect_read(AddrPagesDone, 32'(pages_done));
    expect_read(AddrLinesWritten, 32'(lines));
    expect_read(AddrStallCycles, count_low[CountStalls]);
    expect_read(AddrInstalls, 32'(installs));
    expect_read(AddrError, {29'h0, error_bits});
  endtask

  task automatic stop_background();
    lookups_on = 0;
    queries_on = 0;
    core_step();
    lk_valid = 1'b0;
    krw_valid = 1'b0;
  endtask

  // WORKLOAD

  task automatic test_workload();
    key_id_t     keys [$];
    logic [39:0] pages [$];
    key_id_t     page_keys [$];
    int          first_serial;
    int          start;
    int          lookup_latency;
    int          install_latency;
    int          query_latency;
    int          first_write;
    int          last_write;
    int          write_times [$];
    int          rounds;
    int          span;

    // With 256 keys the pages take keys over the whole range, and the queries also ask for two idle keys whose
    // partners k + 128 have pages.
    if (KeyCount > 128) keys = '{key_id_t'(0), key_id_t'(128), key_id_t'(42), key_id_t'(127), key_id_t'(213), key_id_t'(255)};
    else keys = '{7'd3, 7'd17, 7'd64, 7'd127};
    start_run();
    foreach (keys[i]) install_key(keys[i]);
    core_step(8);

    // latencies through idle pipelines
    start = cycle;
    lk_valid = 1'b1;
    lk_line = pick_line();
    core_step();
    lk_valid = 1'b0;
    core_step(6);
    lookup_latency = last_lk_resp_cycle - start;
    start = cycle;
    install_word(7'd100, 3'd0, random_64(StreamMain));
    core_step(6);
    install_latency = last_kie_cycle - start;
    start = cycle;
    retire_query(7'd100);
    core_step(6);
    query_latency = last_kre_cycle - start;
    if (lookup_latency != 3 || install_latency != 3 || query_latency != 3)
      fail($sformatf("latencies: lookup %0d, install %0d, retire query %0d", lookup_latency, install_latency, query_latency));

    // sixteen pages queued and one more waiting for a free entry, no back-pressure
    ready_mode = 1;
    lookups_on = 1;
    queries_on = 1;
    foreach (keys[i]) query_keys.push_back(int'(keys[i]));
    if (KeyCount > 128) begin
      query_keys.push_back(170);
      query_keys.push_back(85);
    end
    for (int i = 0; i < 17; i++) begin
      pages.push_back(random_page());
      page_keys.push_back(keys[i % keys.size()]);
    end
    first_serial = page_count;
    request_burst(pages, page_keys);
    if (page_accept[first_serial + 15] - page_accept[first_serial] != 15) fail("16 requests were not accepted back to back");
    if (page_accept[first_serial + 16] < page_written[first_serial][63]) fail("a 17th page was accepted into a full table");
    wait_drained();
    stop_background();

    first_write = page_written[first_serial + 1][0];
    last_write = page_written[first_serial + 15][63];
    $display("FIGURE cycles_per_line %0.2f", real'(last_write - first_write) / real'(15 * 64 - 1));

    // engines finish in turn, so the rate is judged over whole rounds of NUM_ENGINES lines
    for (int s = first_serial + 1; s <= first_serial + 15; s++)
      for (int i = 0; i < 64; i++) write_times.push_back(page_written[s][i]);
    rounds = (write_times.size() - 1) / num_engines;
    span = write_times[rounds * num_engines] - write_times[0];
    if (span > rounds * 60)
      fail($sformatf("%0d rounds of %0d lines took %0d cycles, more than 60 each", rounds, num_engines, span));
    $display("FIGURE lookup_latency_cycles %0d", lookup_latency);
    $display("FIGURE chain_latency_cycles %0d", install_latency > query_latency ? install_latency : query_latency);
    $display("first line after %0d cycles, %0d lines in %0d cycles", page_written[first_serial][0] - page_accept[first_serial],
             16 * 64, last_write - page_accept[first_serial]);
    if (lines_checked != 17 * 64) fail($sformatf("%0d lines checked against the reference, 1088 expected", lines_checked));
    expect_counts(17, 17 * 64, 5 * keys.size() + 1, 3'b000);
    if (count_low[CountStalls] != 0) fail("write stalls with wr_ready held high");
  endtask

  // KEYS

  task automatic test_keys();
    key_id_t     key_a;
    key_id_t     key_b;
    key_id_t     key_c;
    key_id_t     key_d;
    logic [39:0] base [$];
    logic [39:0] extra;
    logic [39:0] pages [$];
    key_id_t     page_keys [$];
    int          first_serial;
    int          changes;

    key_a = 7'd10;
    key_b = 7'd11;
    key_c = 7'd12;
    key_d = 7'd13;
    start_run();
    install_key(key_a);
    install_key(key_b);
    install_key(key_c);
    install_key(key_d);
    core_step(8);
    ready_mode = 1;
    lookups_on = 1;
    queries_on = 1;
    query_keys = '{10, 11, 12, 13};
    for (int i = 0; i < 4; i++) base.push_back(random_page());

    // key changes at every page boundary, high page bits, duplicates under the same and another key
    pages = '{base[0], base[1], base[2], {4'h9, base[3][35:0]}, {4'h0, base[3][35:0]}, {4'hf, base[0][35:0]},
              base[1], base[1], base[2], random_page()};
    page_keys = '{key_a, key_b, key_a, key_c, key_c, key_a, key_b, key_d, key_c, key_d};
    first_serial = page_count;
    request_burst(pages, page_keys);
    wait_drained();

    // the same under random back-pressure
    ready_mode = 2;
    ready_percent = 60;
    extra = random_page();
    pages = '{base[2], base[2], extra, {4'h5, base[1][35:0]}, base[0], random_page()};
    page_keys = '{key_b, key_b, key_d, key_a, key_a, key_c};
    request_burst(pages, page_keys);
    wait_drained();
    stop_background();
    ready_mode = 1;

    changes = 0;
    for (int s = first_serial; s + 1 < page_count; s++)
      if (page_checked[s] && page_written[s][63] != Never && page_key[s + 1] != page_key[s]) changes++;
    $display("%0d pages checked through lines 62 and 63 before a key change", changes);
    if (changes < 10) fail("too few key changes at page boundaries were checked");
    if (lines_checked != 16 * 64) fail($sformatf("%0d lines checked against the reference, 1024 expected", lines_checked));
    expect_counts(16, 16 * 64, 20, 3'b000);
    if (KeyCount > 128) vector_pairs(16, 20);
  endtask

  // STALLS

  task automatic test_stalls();
    key_id_t    keys [$];
    bit         stop_axi;
    bit         requests_done;
    int         page_total;

    start_run();
    while (keys.size() < 6) begin
      key_id_t k;
      k = key_id_t'(random_below(StreamMain, KeyCount));
      foreach (keys[i]) if (keys[i] == k) k = 7'd0;
      if (k != 7'd0) keys.push_back(k);
    end
    foreach (keys[i]) begin
      install_key(keys[i]);
      query_keys.push_back(int'(keys[i]));
    end
    core_step(8);
    ready_mode = 3;
    lookups_on = 1;
    queries_on = 1;
    stop_axi = 0;
    requests_done = 0;
    page_total = 30;

    fork
      begin
        for (int i = 0; i < page_total; i++) begin
          int gap;
          int choice;
          logic [39:0] page;
          key_id_t key;
          choice = random_below(StreamMain, 100);
          gap = choice < 55 ? 0 : choice < 85 ? random_below(StreamMain, 20) : 50 + random_below(StreamMain, 400);
          core_step(gap);
          choice = random_below(StreamMain, 100);
          if (choice < 20 && page_count > 0) page = page_number[page_count - 1 - random_below(StreamMain, page_count < 8 ? page_count : 8)];
          else if (choice < 30) begin
            page[39:36] = 4'(1 + random_below(StreamMain, 15));
            page[35:0] = 36'(random_64(StreamMain));
          end else begin
            page = random_page();
          end
          do key = keys[random_below(StreamMain, 6)]; while (key_locked[key]);
          request_page(page, key);
        end
        requests_done = 1;
      end
      // reinstalls of idle keys between pages
      while (!requests_done) begin
        key_id_t k;
        core_step(300 + random_below(StreamInstall, 900));
        k = keys[random_below(StreamInstall, 6)];
        if (!key_has_page(k) && !key_wanted[k] && !requests_done) begin
          key_locked[k] = 1;
          install_key(k, StreamInstall);
          core_step(6);
          key_locked[k] = 0;
        end
      end
      begin
        axi_background(stop_axi);
      end
      begin
        wait (requests_done);
        wait_drained();
        stop_axi = 1;
      end
    join
    stop_background();
    ready_mode = 1;
    $display("%0d pages, %0d lines checked, %0d stall cycles", page_count, lines_checked, count_low[CountStalls]);
    if (lines_checked != page_total * 64) fail("not every line was checked against the reference");
    if (count_low[CountStalls] < 1000) fail("too little back-pressure");
    expect_counts(page_total, page_total * 64, int'(count_low[CountInstalls]), 3'b000);
  endtask

  // CHAIN

  task automatic test_chain();
    logic [39:0] page;
    logic [1:0]  resp;
    int          start;
    int          serial;
    int          installs;

    start_run();
    ready_mode = 1;
    lookups_on = 1;

    // installs back to back, with retire queries alongside
    fork
      for (int k = 20; k < 24; k++) install_key(7'(k));
      for (int i = 0; i < 20; i++) begin
        key_id_t key;
        key = 7'(20 + random_below(StreamRetire, 8));
        retire_query(key, random_below(StreamRetire, 2));
      end
    join
    installs = 20;
    core_step(8);

    // word indexes 5 to 7 are forwarded and not written
    for (int w = 5; w < 8; w++) install_word(7'd20, 3'(w), random_64(StreamMain));
    install_word(7'd21, 3'd7, 64'h0);
    core_step(8);
    expect_read(AddrError, 32'h2);
    expect_read(AddrInstalls, 32'(installs));

    // retire queries for a busy and an idle key, and a busy bit passed through
    page = random_page();
    request_page(page, 7'd20);
    serial = last_accept_serial;
    core_step(20);
    start = cycle;
    retire_query(7'd20);
    retire_query(7'd21);
    retire_query(7'd21, 1'b1);
    retire_query(7'd22, 1'b0);
    core_step(4);
    wait_drained();
    if (!page_checked[serial]) fail("page under key 20 not checked");

    // a key never installed
    request_page(random_page(), 7'd99);
    wait_drained();
    expect_read(AddrError, 32'h6);

    // key 5 idle, then a page for it accepted in the cycle of a retire query and one cycle before the next
    install_key(7'd5);
    core_step(8);
    installs += 5;
    req_valid = 1'b1;
    req_page = random_page();
    req_key_id = 7'd5;
    krw_valid = 1'b1;
    krw_key_id = 7'd5;
    krw_busy = 1'b0;
    start = cycle;
    core_step();
    req_valid = 1'b0;
    if (!req_fire || req_fire_cycle != start) fail("page for key 5 not accepted in the cycle of the query");
    core_step();
    krw_valid = 1'b0;
    while (cycle <= start + 3) core_step();
    if (last_kre_cycle != start + 3 || last_kre_busy != 1) fail("query in the cycle of the acceptance not busy");
    core_step();
    if (last_kre_cycle != start + 4 || last_kre_busy != 1) fail("query one cycle after the acceptance not busy");

    // install to a key with a page in the table
    wait_drained();
    request_page(random_page(), 7'd21);
    serial = last_accept_serial;
    while (page_next[serial] < 10) core_step();
    install_word(7'd21, 3'd2, random_64(StreamMain));
    installs += 1;
    wait_drained();
    if (page_checked[serial]) fail("page written under a changed key was still checked");
    expect_read(AddrError, 32'h7);

    // the key installed again is used by the next page
    install_key(7'd21);
    installs += 5;
    core_step(8);
    request_page(random_page(), 7'd21);
    serial = last_accept_serial;
    wait_drained();
    if (!page_checked[serial]) fail("page under the reinstalled key not checked");

    // busy ends after the last line
    retire_query(7'd21);
    core_step(4);
    if (last_kre_busy != 0) fail("key 21 still busy after its last page");
    expect_counts(5, 5 * 64, installs, 3'b111);
    write_reg(AddrError, 32'h7);
    expect_read(AddrError, 32'h0);

    // a full table with a key of its own in every entry, each met by a query and an install
    for (int k = 0; k < 16; k++) install_key(7'(70 + k));
    installs += 80;
    core_step(8);
    ready_mode = 0;
    wr_ready = 1'b0;
    for (int k = 0; k < 16; k++) request_page(random_page(), 7'(70 + k));
    core_step(4);
    for (int k = 0; k < 16; k++) begin
      retire_query(7'(70 + k));
      install_word(7'(70 + k), 3'd3, random_64(StreamMain));
      installs += 1;
      core_step(4);
      expect_read(AddrError, 32'h1);
      write_reg(AddrError, 32'h1);
      expect_read(AddrError, 32'h0);
    end
    ready_mode = 1;
    wait_drained();
    expect_counts(21, 21 * 64, installs, 3'b000);
    if (KeyCount > 128) chain_key_range(21, installs);
  endtask

  // CORE RESET

  task automatic test_core_reset();
    key_id_t     key_a;
    key_id_t     key_b;
    key_id_t     key_c;
    logic [39:0] pages [$];
    key_id_t     page_keys [$];
    logic [31:0] data;
    logic [1:0]  resp;
    int          base;
    int          first;
    int          serial_a;
    int          serial_b;
    logic [39:0] page;

    key_a = 7'd30;
    key_b = 7'd31;
    key_c = 7'd32;
    start_run();
    install_key(key_a);
    install_key(key_b);
    core_step(8);
    lookups_on = 1;
    queries_on = 1;
    query_keys = '{30, 31, 32, 33};
    ready_mode = 2;
    ready_percent = 80;

    // reset in mid-traffic and mid-install
    for (int i = 0; i < 6; i++) begin
      pages.push_back(random_page());
      page_keys.push_back(i % 2 ? key_b : key_a);
    end
    request_burst(pages, page_keys);
    base = lines_seen;
    while (lines_seen < base + 20) core_step();
    stop_background();
    lookups_on = 1;
    page = random_page();
    fork
      install_key(key_c);
      begin
        core_step(2);
        core_rst_n = 1'b0;
        core_step();
        req_valid = 1'b1;
        req_page = page;
        req_key_id = key_a;
        core_step(7);
        core_rst_n = 1'b1;
        core_step(2);
      end
    join

    // a request, an install, a retire query and an AXI access in the first cycle after the reset
    first = cycle;
    fork
      begin
        core_step();
        req_valid = 1'b0;
        if (!req_fire || req_fire_cycle != first) fail("request not accepted in the first cycle after core reset");
        serial_a = last_accept_serial;
      end
      install_key(key_b);
      retire_query(key_a);
      begin
        axi_read(AddrLinesWritten, data, resp);
        if (resp !== Okay || data !== 32'h0) fail($sformatf("first read after core reset gave %h (%b)", data, resp));
      end
    join
    if (last_kie_cycle < first + 3) fail("install in the first cycle after core reset not forwarded");
    core_step(8);
    request_page(random_page(), key_b);
    serial_b = last_accept_serial;
    wait_drained();
    if (!page_checked[serial_a]) fail("page under a kept key not checked after core reset");
    if (!page_checked[serial_b]) fail("page under a key installed after core reset not checked");
    expect_counts(2, 128, 5, 3'b100);

    // reset with the write port held, CTRL cleared and ERROR set beforehand
    ready_mode = 0;
    wr_ready = 1'b0;
    request_page(random_page(), key_b);
    write_reg(AddrCtrl, 32'h0);
    expect_read(AddrCtrl, 32'h0);
    install_word(key_c, 3'd6, 64'h0);
    while (wr_valid !== 1'b1) core_step();
    core_step(5);
    pulse_core_reset(12);
    core_step(2);
    first = cycle;
    ready_mode = 1;
    request_page(random_page(), key_a);
    if (req_fire_cycle != first) fail("request not accepted in the first cycle after the second core reset");
    expect_read(AddrCtrl, 32'h1);
    wait_drained();
    expect_counts(1, 64, 0, 3'b100);

    // reset alone during an install, then the abandoned and kept state
    fork
      install_key(key_c);
      begin
        core_step(1);
        pulse_core_reset(8);
      end
    join
    core_step(2);
    query_all_keys();
    expect_counts(0, 0, 0, 3'b000);
    install_key(key_c);
    core_step(8);
    request_page(random_page(), key_c);
    serial_a = last_accept_serial;
    wait_drained();
    if (!page_checked[serial_a]) fail("page under a key installed after the third reset not checked");
    stop_background();
    expect_counts(1, 64, 5, 3'b000);
  endtask

  // AXI RESET

  task automatic test_axi_reset();
    bit          stop_traffic;
    logic [31:0] data;
    logic [1:0]  resp;
    int          pages_before;

    start_run();
    install_key(7'd40);
    install_key(7'd41);
    core_step(8);
    lookups_on = 1;
    queries_on = 1;
    query_keys = '{40, 41};
    ready_mode = 2;
    ready_percent = 70;
    stop_traffic = 0;
    pages_before = page_count;

    fork
      while (!stop_traffic) begin
        logic [39:0] page;
        page = random_page();
        request_page(page, 7'(40 + random_below(StreamMain, 2)));
        core_step(random_below(StreamMain, 200));
      end
      begin
        // reset in each cycle of each kind of transfer
        for (int kind = 0; kind < 5; kind++) begin
          for (int offset = 0; offset < 9; offset++) begin
            fork
              case (kind)
                0: axi_write(AddrCtrl, 32'h1, 4'hf, resp, 0, 0);
                1: axi_write(AddrCtrl, 32'h1, 4'hf, resp, 1, 1);
                2: axi_write(AddrError, 32'h0, 4'hf, resp, 2, 0);
                3: axi_write(AddrCtrl, 32'h1, 4'hf, resp, 0, 4);
                default: axi_read(AddrLinesWritten, data, resp, offset % 3);
              endcase
              begin
                axi_step(offset);
                pulse_axi_reset(4);
              end
            join
            // the first cycle after the AXI domain leaves reset
            axi_step(1);
            expect_read(AddrId, id_value(num_engines));
            if (last_ar_axi_cycle != axi_reset_high[(axi_reset_count - 1) % 64] + 2)
              fail("read in the first cycle after AXI reset not accepted in that cycle");
            axi_write(AddrCtrl, 32'h1, 4'hf, resp);
            if (resp !== Okay) fail("write after AXI reset not answered OKAY");
            read_all_registers();
          end
        end

        // CTRL is core state and survives an AXI reset
        write_reg(AddrCtrl, 32'h0);
        pulse_axi_reset(4);
        axi_step(1);
        expect_read(AddrCtrl, 32'h0);
        core_step(100);
        write_reg(AddrCtrl, 32'h1);
        expect_read(AddrCtrl, 32'h1);
        stop_traffic = 1;
      end
    join
    wait_drained();
    stop_background();
    if (page_count - pages_before < 3) fail("too few pages ran across the AXI resets");
    $display("%0d AXI resets, %0d pages, %0d lines checked", axi_reset_count, page_count, lines_checked);
    expect_counts(page_count, page_count * 64, 10, 3'b000);
  endtask

  // RESETS AT MINIMUM LENGTH

  task automatic test_reset_min();
    logic [31:0] data;
    logic [1:0]  resp;

    // both at minimum length from the simulator's random start
    start_run(8, 4);
    lookups_on = 1;
    query_all_keys();
    expect_read(AddrCtrl, 32'h1);
    expect_counts(0, 0, 0, 3'b000);
    install_key(7'd50);
    install_key(7'd51);
    core_step(8);
    ready_mode = 2;
    ready_percent = 50;

    // kind 0 is a core reset, 1 an AXI reset and 2 both, at offsets over every core cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        request_page(random_page(), 7'd50);
        request_page(random_page(), 7'd51);
        core_step(random_below(StreamMain, 40));
        axi_step();
        fork
          begin
            if (offset % 2) axi_write(AddrCtrl, 32'h1, 4'hf, resp, offset % 3, 0);
            else axi_read(AddrStatus, data, resp, 0);
          end
          begin
            core_step(offset);
            case (kind)
              0: pulse_core_reset(8);
              1: pulse_axi_reset(4);
              default: begin
                // start both at the same drive point
                axi_step();
                fork
                  begin
                    core_rst_n = 1'b0;
                    core_step(8);
                    core_rst_n = 1'b1;
                  end
                  pulse_axi_reset_here(4);
                join
              end
            endcase
          end
        join
        wait_core_up();
        wait_axi_up();
        if (kind != 1) begin
          query_all_keys();
          if (table_q.size() != 0) fail("model table not empty after core reset");
        end
        expect_read(AddrId, id_value(num_engines));
        wait_drained();
      end
    end
    stop_background();
    $display("%0d core resets, %0d AXI resets", reset_count, axi_reset_count);
  endtask

  // as pulse_axi_reset, from the current drive point
  task automatic pulse_axi_reset_here(int length);
    axi_rst_n = 1'b0;
    axi_abort = 1;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
    axi_step(length);
    axi_rst_n = 1'b1;
    axi_abort = 0;
  endtask

  // REGISTERS

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] id;
    int          installs;
    int          serial;
    int          slverr_before;
    int          held_before;
    logic [11:0] addresses [$];

    start_run();
    id = id_value(num_engines);

    // reset values, and address bits 1:0 ignored
    expect_read(AddrId, id);
    if (KeyCount > 128) expect_read(AddrId, 32'h505a0113);
    expect_read(AddrCtrl, 32'h1);
    expect_counts(0, 0, 0, 3'b000);
    expect_read(12'h001, id);
    expect_read(12'h006, 32'h1);
    expect_read(12'h00b, 32'h0);

    // unmapped addresses
    addresses = '{12'h020, 12'h024, 12'h03c, 12'h100, 12'h800, 12'hffc};
    foreach (addresses[i]) begin
      logic [11:0] addr;
      addr = addresses[i];
      expect_read(addr, 32'h0, SlvErr);
      axi_write(addr, 32'hffff_ffff, 4'hf, resp, i % 3, 0);
      if (resp !== SlvErr) fail($sformatf("write to unmapped %h answered %b", addr, resp));
    end

    // read-only registers ignore writes
    addresses = '{AddrId, AddrStatus, AddrPagesDone, AddrLinesWritten, AddrStallCycles, AddrInstalls};
    foreach (addresses[i]) begin
      logic [11:0] addr;
      addr = addresses[i];
      axi_write(addr, 32'hffff_ffff, 4'hf, resp, i % 3, 0);
      if (resp !== Okay) fail($sformatf("write to read-only %h answered %b", addr, resp));
    end
    expect_read(AddrId, id);
    expect_counts(0, 0, 0, 3'b000);

    // CTRL bit 0 and its byte strobe
    write_reg(AddrCtrl, 32'hffff_fffe);
    expect_read(AddrCtrl, 32'h0);
    write_reg(AddrCtrl, 32'hffff_ffff, 4'b1110);
    expect_read(AddrCtrl, 32'h0);
    write_reg(AddrCtrl, 32'hffff_ffff);
    expect_read(AddrCtrl, 32'h1);
    write_reg(AddrCtrl, 32'h0, 4'b1110);
    expect_read(AddrCtrl, 32'h1);

    // ENABLE holds new requests while pages in the table finish
    install_key(7'd60);
    install_key(7'd61);
    installs = 10;
    core_step(8);
    ready_mode = 1;
    request_page(random_page(), 7'd60);
    request_page(random_page(), 7'd61);
    write_reg(AddrCtrl, 32'h0);
    fork
      request_page(random_page(), 7'd60);
      begin
        wait (table_q.size() == 0);
        core_step(50);
        if (page_count != 2) fail("request accepted with ENABLE 0");
        write_reg(AddrCtrl, 32'h1);
      end
    join
    wait_drained();

    // ERROR bits, write 1 to clear, byte strobe
    install_word(7'd60, 3'd5, 64'h0);
    request_page(random_page(), 7'd77);
    request_page(random_page(), 7'd61);
    serial = last_accept_serial;
    core_step(100);
    install_word(7'd61, 3'd1, random_64(StreamMain));
    installs += 1;
    wait_drained();
    expect_read(AddrError, 32'h7);
    write_reg(AddrError, 32'h2, 4'b1110);
    expect_read(AddrError, 32'h7);
    write_reg(AddrError, 32'hffff_fffd);
    expect_read(AddrError, 32'h2);
    write_reg(AddrError, 32'h2);
    expect_read(AddrError, 32'h0);
    install_key(7'd61);
    installs += 5;

    // back-to-back installs and write stalls against the counters
    for (int k = 0; k < 20; k++) install_key(7'(100 + k));
    installs += 100;
    core_step(4);
    expect_read(AddrInstalls, 32'(installs));
    ready_mode = 2;
    ready_percent = 30;
    request_page(random_page(), 7'd60);
    wait_drained();
    ready_mode = 1;
    $display("%0d stall cycles", count_low[CountStalls]);
    expect_counts(6, 6 * 64, installs, 3'b000);

    // Traffic across a core reset. Accesses taken just before the readies fall answer SLVERR without effect, and the
    // others wait for the readies.
    slverr_before = slverr_reads + slverr_writes;
    held_before = seen_access_held;
    for (int offset = 0; offset < 12; offset++) begin
      bit stop_access;
      stop_access = 0;
      fork
        begin
          core_step(12 + offset);
          pulse_core_reset(24);
          core_step(2);
          stop_access = 1;
        end
        begin
          while (!stop_access) begin
            axi_read(12'(4 * random_below(StreamAxi, 8)), data, resp, 0);
          end
        end
        begin
          axi_step(1);
          while (!stop_access) begin
            logic [11:0] addr;
            addr = random_below(StreamWrite, 2) ? AddrCtrl : AddrError;
            axi_write(addr, 32'h0, 4'hf, resp, random_below(StreamWrite, 3), 0);
          end
        end
      join
      read_reg(AddrCtrl, data);
      read_reg(AddrError, data);
      write_reg(AddrCtrl, 32'h1);
    end
    $display("around 12 core resets: %0d accesses answered SLVERR, %0d AXI cycles held off", slverr_reads + slverr_writes - slverr_before,
             seen_access_held - held_before);
    if (slverr_reads + slverr_writes - slverr_before < 6) fail("too few accesses answered SLVERR around core reset");
    if (seen_access_held - held_before < 48) fail("too few accesses held off by core reset");
    expect_counts(0, 0, 0, 3'b000);

    // a write and a read close together around both ends of a core reset, so that the order of the two decides which
    // one meets the reset; lead 0 hands both over in one AXI cycle, 1 the read first and 2 the write first
    for (int lead = 0; lead < 3; lead++) begin
      for (int offset = 0; offset < 40; offset++) begin
        logic [1:0] write_resp;
        fork
          begin
            core_step(8 + offset % 2);
            pulse_core_reset(12 + (offset / 2) % 2);
          end
          begin
            axi_step(offset / 4);
            fork
              begin
                if (lead == 1) axi_step();
                axi_write(AddrCtrl, 32'h0, 4'hf, write_resp, 0, 0);
              end
              begin
                if (lead == 2) axi_step();
                axi_read(AddrCtrl, data, resp, 0);
              end
            join
          end
        join
        wait_core_up();
        write_reg(AddrCtrl, 32'h1);
        expect_read(AddrCtrl, 32'h1);
      end
    end
    expect_counts(0, 0, 0, 3'b000);
  endtask

  // COUNTER READS AT THE EDGES OF THEIR WINDOW

  int bad_word_cycle = -1;

  // Kind 0 accepts the line waiting on the write port, 1 installs a word of key 62 and 2 sends a bad word index. Each
  // is sampled at the next edge.
  task automatic counter_event(int kind);
    case (kind)
      0: begin
        if (wr_valid !== 1'b1) fail("no line waiting for a counted write");
        wr_ready = 1'b1;
        core_step();
        wr_ready = 1'b0;
      end
      1: install_word(7'd62, 3'd0, random_64(StreamMain));
      default: begin
        bad_word_cycle = cycle;
        install_word(7'd62, 3'd5, random_64(StreamMain));
      end
    endcase
  endtask

  function automatic int counter_event_cycle(int kind);
    case (kind)
      0: return last_written_cycle;
      1: return key_last_install[62];
      default: return bad_word_cycle;
    endcase
  endfunction

  // The read is performed seven core cycles after the event, one cycle past the window, so it must count the event.
  task automatic event_before_read(logic [11:0] addr, int kind);
    logic [31:0] data;
    logic [1:0]  resp;
    int          event_cycle;
    axi_step();
    event_cycle = cycle;
    counter_event(kind);
    axi_step();
    axi_read(addr, data, resp, 0);
    if (counter_event_cycle(kind) != event_cycle || last_read_performed != event_cycle + 7)
      fail($sformatf("read of %h performed in cycle %0d, not 7 cycles after the event of cycle %0d", addr,
                     last_read_performed, counter_event_cycle(kind)));
  endtask

  // The event comes three core cycles after the read is performed, one cycle past the window, so it must not be counted.
  task automatic read_before_event(logic [11:0] addr, int kind);
    logic [31:0] data;
    logic [1:0]  resp;
    int          start;
    axi_step();
    start = cycle;
    fork
      axi_read(addr, data, resp, 0);
      begin
        core_step(8);
        counter_event(kind);
      end
    join
    if (counter_event_cycle(kind) != start + 8 || last_read_performed != start + 5)
      fail($sformatf("read of %h performed in cycle %0d, not 3 cycles before the event of cycle %0d", addr,
                     last_read_performed, counter_event_cycle(kind)));
  endtask

  task automatic wait_last_line();
    while (!(wr_valid === 1'b1 && wr_line[5:0] == 6'd63)) begin
      wr_ready = wr_valid === 1'b1;
      core_step();
    end
    wr_ready = 1'b0;
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [1:0]  resp;
    int          installs;

    start_run();
    install_key(7'd62);
    installs = 5;
    core_step(8);
    ready_mode = 0;
    wr_ready = 1'b0;

    // line writes on both sides of the window
    request_page(random_page(), 7'd62);
    while (wr_valid !== 1'b1) core_step();
    event_before_read(AddrLinesWritten, 0);
    while (wr_valid !== 1'b1) core_step();
    read_before_event(AddrLinesWritten, 0);

    // a stall in every cycle, so both ends of the window bound the value read
    while (wr_valid !== 1'b1) core_step();
    core_step(30);
    axi_read(AddrStallCycles, data, resp, 0);
    axi_step(3);
    axi_read(AddrStallCycles, data, resp, 1);

    // the last line of a page before a read, and of the next page after one
    wait_last_line();
    event_before_read(AddrPagesDone, 0);
    request_page(random_page(), 7'd62);
    wait_last_line();
    read_before_event(AddrPagesDone, 0);

    // installs once the key is idle, and the same for a bad word index and its ERROR bit
    core_step(8);
    event_before_read(AddrInstalls, 1);
    read_before_event(AddrInstalls, 1);
    installs += 2;
    event_before_read(AddrError, 2);
    write_reg(AddrError, 32'h2);
    read_before_event(AddrError, 2);
    write_reg(AddrError, 32'h2);
    ready_mode = 1;
    core_step(8);
    expect_counts(2, 128, installs, 3'b000);
  endtask

  // CORE RESET AT THE AXI PORT

  // One access against a core reset of minimum length, presented first in the AXI cycle `lead` cycles after the one
  // that holds s. Kind 0 reads STATUS, 1 writes 0 to CTRL with address and data together, and 2 sends the same write's
  // address in that AXI cycle and its data in the next. With `second` set, s is the second core cycle of its AXI cycle.
  task automatic reset_access(bit second, int kind, int lead);
    int          s;
    int          t;
    int          first_axi;           // AXI edge that samples the AXI cycle holding s
    int          up;                  // AXI edge that samples the first AXI cycle out of reset
    int          present;
    int          data_present;
    int          aw_at;
    int          w_at;
    int          ar_at;
    int          aw_expected;
    int          w_expected;
    logic [1:0]  resp;
    logic [31:0] data;
    bit          performed_after;
    int          last_lead;

    // an AXI cycle sampled at edge E begins with core cycle E-1
    axi_step();
    s = cycle + (second ? 4 : 5);
    t = s + 8;
    first_axi = second ? s : s + 1;
    up = second ? t + 4 : t + 3;
    present = first_axi + 2 * lead;
    data_present = kind == 2 ? present + 2 : present;
    aw_at = Never;
    w_at = Never;
    ar_at = Never;
    resp = 2'bxx;
    data = 'x;

    fork
      begin
        while (cycle < s) core_step();
        core_rst_n = 1'b0;
        while (cycle < t) core_step();
        core_rst_n = 1'b1;
      end
      begin
        int waited;
        waited = 0;
        while (cycle < present) core_step();
        if (kind == 0) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = AddrStatus;
          s_axi_rready = 1'b1;
        end else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = AddrCtrl;
          s_axi_bready = 1'b1;
        end
        while (1) begin
          if (kind != 0 && w_at == Never && !s_axi_wvalid && cycle >= data_present) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata = 32'h0;
            s_axi_wstrb = 4'hf;
          end
          axi_step();
          if (s_axi_arvalid && axi_ar_fire) begin
            s_axi_arvalid = 1'b0;
            ar_at = cycle - 2;
          end
          if (s_axi_awvalid && axi_aw_fire) begin
            s_axi_awvalid = 1'b0;
            aw_at = cycle - 2;
          end
          if (s_axi_wvalid && axi_w_fire) begin
            s_axi_wvalid = 1'b0;
            w_at = cycle - 2;
          end
          if (axi_r_fire) begin
            resp = axi_rresp_seen;
            data = axi_rdata_seen;
            break;
          end
          if (axi_b_fire) begin
            resp = axi_bresp_seen;
            break;
          end
          if (++waited > 40) begin
            fail($sformatf("no AXI response for kind %0d, lead %0d", kind, lead));
            break;
          end
        end
        {s_axi_arvalid, s_axi_awvalid, s_axi_wvalid, s_axi_rready, s_axi_bready} = '0;
      end
    join
    wait_core_up();
    core_step(4);

    if (verbose) $display("s %0d kind %0d lead %0d: presented at edge %0d, taken at %0d %0d %0d, answered %b %h", s, kind, lead,
                          present, ar_at, aw_at, w_at, resp, data);

    // a valid waits through the AXI cycles that begin in s+1 to t+1, and is taken in the first one after them
    aw_expected = present - 1 >= s + 1 && present - 1 <= t + 1 ? up : present;
    w_expected = data_present - 1 >= s + 1 && data_present - 1 <= t + 1 ? up : data_present;
    if (kind == 0 && ar_at != aw_expected)
      fail($sformatf("read presented in AXI cycle %0d of the core reset taken at edge %0d, expected %0d (s %0d)", lead, ar_at,
                     aw_expected, s));
    if (kind != 0 && (aw_at != aw_expected || w_at != w_expected))
      fail($sformatf("write presented in AXI cycle %0d of the core reset taken at edges %0d and %0d, expected %0d and %0d (s %0d)",
                     lead, aw_at, w_at, aw_expected, w_expected, s));

    // A lone access whose last handshake falls in the AXI cycle holding s or the one before answers SLVERR. One taken
    // earlier is performed before the reset, and one taken after the reset is performed normally.
    performed_after = (kind == 0 ? ar_at : w_at > aw_at ? w_at : aw_at) >= up;
    last_lead = kind == 2 ? lead + 1 : lead;
    if (performed_after || last_lead < -1) begin
      if (resp !== Okay) fail($sformatf("access of kind %0d presented in AXI cycle %0d of the core reset answered %b", kind, lead, resp));
    end else if (resp !== SlvErr) begin
      fail($sformatf("access of kind %0d taken in AXI cycle %0d of the core reset answered %b", kind, lead, resp));
    end
    if (kind == 0 && data !== 32'h0) fail($sformatf("STATUS read across a core reset gave %h", data));
    if (kind != 0) begin
      expect_read(AddrCtrl, performed_after ? 32'h0 : 32'h1);
      if (performed_after) write_reg(AddrCtrl, 32'h1);
    end
  endtask

  task automatic test_reset_access();
    int count;
    start_run();
    count = 0;
    for (int second = 0; second < 2; second++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int lead = -2; lead <= 6; lead++) begin
          reset_access(second, kind, lead);
          count++;
        end
      end
    end
    $display("%0d accesses against a core reset of minimum length", count);
    expect_counts(0, 0, 0, 3'b000);
  endtask

  // END OF A PAGE

  // The next page is requested at each offset from the write of line 58 of the page before, so that its line 0 reaches
  // an engine in each cycle around the end of that engine's previous line. An engine that takes a command after its
  // line has ended starts it two cycles later, so a request one cycle later can delay the first line by at most the
  // two cycles of that rule, plus one cycle of drain arbitration. Pages follow one another and the rotation carries
  // over, so each engine meets every offset in turn.
  task automatic page_end_requests(int first, int last);
    int serial;
    int latency [$];             // by request, three in a row for each offset
    request_page(random_page(), 7'd80);
    serial = last_accept_serial;
    for (int i = 0; i < 3 * (last - first + 1); i++) begin
      int offset;
      int next;
      offset = first + i / 3;
      while (page_written[serial][58] == Never) core_step();
      while (cycle < page_written[serial][58] + offset) core_step();
      request_page(random_page(), 7'd80);
      next = last_accept_serial;
      while (page_written[next][0] == Never) core_step();
      latency.push_back(page_written[next][0] - page_accept[next]);
      if (verbose) $display("offset %0d rotation %0d: request %0d, line 0 written %0d after it", offset, i % 3,
                            page_accept[next] - page_written[serial][58], page_written[next][0] - page_accept[next]);
      serial = next;
    end
    wait_drained();
    for (int i = 3; i < latency.size(); i++)
      if (latency[i] > latency[i - 3] + 3)
        fail($sformatf("first line of a page requested %0d cycles after line 58 of the page before took %0d cycles, %0d one cycle earlier",
                       first + i / 3, latency[i], latency[i - 3]));
  endtask

  // A core reset of minimum length in each cycle around the last line of a page, with lookups, queries and random
  // back-pressure, and a request in the first cycle after it, which is the page of the next offset. The reset clears
  // the installed bits, so that request sets NOT_INSTALLED, and its lines come from the key words that the key store
  // kept.
  task automatic page_end_resets(int first, int last);
    int serial;
    request_page(random_page(), 7'd80);
    serial = last_accept_serial;
    for (int offset = first; offset <= last; offset++) begin
      int up;
      while (page_written[serial][62] == Never) core_step();
      core_step(offset);
      pulse_core_reset(8);
      if (verbose) $display("core reset from cycle %0d, line 62 written in %0d, line 63 in %0d", reset_low[(reset_count - 1) % 64],
                            page_written[serial][62], page_written[serial][63]);
      core_step(2);
      up = cycle;
      request_page(random_page(), 7'd80);
      if (req_fire_cycle != up) fail("request not accepted in the first cycle after a core reset of minimum length");
      serial = last_accept_serial;
    end
    wait_drained();
    if (!page_checked[serial]) fail("page after a core reset not checked against the reference");
    expect_counts(1, 64, 0, 3'b100);
    write_reg(AddrError, 32'h4);
  endtask

  task automatic test_page_end();
    start_run();
    install_key(7'd80);
    query_keys = '{80, 81};
    core_step(8);
    watchdog_cycles = 300000;
    ready_mode = 1;
    page_end_requests(18, 40);
    lookups_on = 1;
    queries_on = 1;
    ready_mode = 2;
    ready_percent = 70;
    page_end_resets(0, 40);
    stop_background();
  endtask

  // KEY IDS ACROSS BIT 7
  // With 256 keys the keys, chain and registers tests go on with these steps. Keys k and k + 128 are separate keys.

  // a query with krw_busy low, against the busy bit that leaves 3 cycles later
  task automatic expect_busy(key_id_t key, bit expected);
    int start;
    start = cycle;
    retire_query(key);
    while (cycle <= start + 3) core_step();
    if (last_kre_cycle != start + 3 || last_kre_busy != int'(expected))
      fail($sformatf("retire query for key %0d answered busy %0d in cycle %0d, expected %0d in cycle %0d", key, last_kre_busy,
                     last_kre_cycle, expected, start + 3));
  endtask

  // The records' keys are installed, k and k + 128 one after the other, and every record's page is requested under
  // its key, so that the pages of both keys of each pair are in the table together.
  task automatic vector_pairs(int pages, int installs);
    key_id_t     group_key [$];
    logic [39:0] group_page [$];
    int          lines_before;
    key_id_t     key;

    for (int i = 0; i < k256_count; i++) begin
      logic [1023:0] r;
      bit            known;
      r = k256_records[i];
      key = key_id_t'(r[1023:960]);
      known = 0;
      foreach (group_key[g]) if (group_key[g] == key) known = 1;
      if (!known) begin
        install_word(key, 3'd0, r[895:832]);
        install_word(key, 3'd1, r[959:896]);
        install_word(key, 3'd2, r[767:704]);
        install_word(key, 3'd3, r[831:768]);
        install_word(key, 3'd4, r[703:640]);
        installs += 5;
      end
      known = 0;
      foreach (group_key[g]) if (group_key[g] == key && group_page[g] == r[621:582]) known = 1;
      if (!known) begin
        group_key.push_back(key);
        group_page.push_back(r[621:582]);
      end
    end
    core_step(8);

    // all pairs in flight under back-pressure, with queries for the pairs and for two idle keys
    lines_before = lines_checked;
    ready_mode = 2;
    ready_percent = 40;
    lookups_on = 1;
    queries_on = 1;
    query_keys = '{1, 129};
    foreach (group_key[g]) query_keys.push_back(int'(group_key[g]));
    foreach (group_key[g]) begin
      int serial;
      request_page(group_page[g], group_key[g]);
      serial = last_accept_serial;
      for (int i = 0; i < k256_count; i++) begin
        logic [1023:0] r;
        r = k256_records[i];
        if (key_id_t'(r[1023:960]) == group_key[g] && r[621:582] == group_page[g])
          vector_lines[serial * 64 + int'(r[581:576])] = r[567:0];
      end
    end
    if (table_q.size() != group_key.size()) fail($sformatf("%0d of %0d pages of the pairs in the table together", table_q.size(),
                                                           group_key.size()));
    wait_drained();
    stop_background();
    pages += group_key.size();
    $display("%0d pages of %0d keys, %0d lines checked against %0d records of the 256-key vectors", group_key.size(),
             group_key.size(), vectors_checked, k256_count);
    if (vectors_checked != k256_count) fail("not every record of the 256-key vectors was met on the write port");
    if (lines_checked - lines_before != 64 * group_key.size()) fail("not every line of the pairs was checked");

    // one key of a pair busy and the other idle, while the write port holds the pages
    ready_mode = 0;
    wr_ready = 1'b0;
    request_page(random_page(), key_id_t'(128));
    core_step(2);
    expect_busy(key_id_t'(0), 0);
    expect_busy(key_id_t'(128), 1);
    expect_busy(key_id_t'(255), 0);
    request_page(random_page(), key_id_t'(127));
    core_step(2);
    expect_busy(key_id_t'(127), 1);
    expect_busy(key_id_t'(255), 0);
    expect_busy(key_id_t'(0), 0);
    expect_busy(key_id_t'(128), 1);

    // installs to the idle partners set no INSTALL_PENDING and leave the busy keys' lines as they were
    install_word(key_id_t'(0), 3'd2, random_64(StreamMain));
    install_word(key_id_t'(255), 3'd4, random_64(StreamMain));
    installs += 2;
    core_step(8);
    expect_read(AddrError, 32'h0);
    install_word(key_id_t'(127), 3'd1, random_64(StreamMain));
    installs += 1;
    core_step(8);
    expect_read(AddrError, 32'h1);
    write_reg(AddrError, 32'h1);
    ready_mode = 1;
    wait_drained();
    if (!page_checked[last_accept_serial - 1]) fail("page under key 128 not checked after installs to keys 0 and 255");
    pages += 2;
    expect_busy(key_id_t'(127), 0);
    expect_busy(key_id_t'(128), 0);
    expect_counts(pages, pages * 64, installs, 3'b000);
  endtask

  // Installs and queries at both ends of the range and across bit 7, installed bits and ERROR across it, and every
  // key queried while pages of keys 0 and 255 are held.
  task automatic chain_key_range(int pages, int installs);
    key_id_t ends [$];

    ends = '{key_id_t'(0), key_id_t'(127), key_id_t'(128), key_id_t'(255), key_id_t'(1), key_id_t'(129)};
    fork
      foreach (ends[i]) if (i < 4) install_key(ends[i]);
      for (int i = 0; i < 24; i++) retire_query(ends[random_below(StreamRetire, 6)], random_below(StreamRetire, 2));
    join
    installs += 20;
    install_word(key_id_t'(255), 3'd7, random_64(StreamMain));
    install_word(key_id_t'(128), 3'd5, random_64(StreamMain));
    core_step(8);
    expect_read(AddrError, 32'h2);
    write_reg(AddrError, 32'h2);

    // installed bits: 230 and 50 installed, 102 and 178 not
    install_key(key_id_t'(230));
    install_key(key_id_t'(50));
    installs += 10;
    core_step(8);
    request_page(random_page(), key_id_t'(230));
    request_page(random_page(), key_id_t'(50));
    core_step(8);
    expect_read(AddrError, 32'h0);
    request_page(random_page(), key_id_t'(102));
    core_step(8);
    expect_read(AddrError, 32'h4);
    write_reg(AddrError, 32'h4);
    request_page(random_page(), key_id_t'(178));
    core_step(8);
    expect_read(AddrError, 32'h4);
    write_reg(AddrError, 32'h4);
    pages += 4;
    wait_drained();

    // word 4 sets the installed bit of its own key only
    install_word(key_id_t'(102), 3'd4, random_64(StreamMain));
    installs += 1;
    core_step(8);
    request_page(random_page(), key_id_t'(102));
    core_step(8);
    expect_read(AddrError, 32'h0);
    request_page(random_page(), key_id_t'(178));
    core_step(8);
    expect_read(AddrError, 32'h4);
    write_reg(AddrError, 32'h4);
    pages += 2;
    wait_drained();

    // a request accepted in the cycle of a query and an install for its partner, and one cycle before the next
    ends = '{key_id_t'(128), key_id_t'(0), key_id_t'(127), key_id_t'(255)};
    for (int pair = 0; pair < 2; pair++) begin
      int start;
      req_valid = 1'b1;
      req_page = random_page();
      req_key_id = ends[2 * pair];
      start = cycle;
      for (int i = 0; i < 2; i++) begin
        krw_valid = 1'b1;
        krw_key_id = ends[2 * pair + 1];
        krw_busy = 1'b0;
        kiw_valid = 1'b1;
        kiw_key_id = ends[2 * pair + 1];
        kiw_word = 3'(i);
        kiw_data = random_64(StreamMain);
        core_step();
        req_valid = 1'b0;
      end
      krw_valid = 1'b0;
      kiw_valid = 1'b0;
      installs += 2;
      if (req_fire_cycle != start) fail($sformatf("page for key %0d not accepted in the cycle of the query", ends[2 * pair]));
      while (cycle <= start + 3) core_step();
      if (last_kre_cycle != start + 3 || last_kre_busy != 0)
        fail($sformatf("query for key %0d in the cycle of an acceptance for key %0d busy", ends[2 * pair + 1], ends[2 * pair]));
      core_step();
      if (last_kre_cycle != start + 4 || last_kre_busy != 0)
        fail($sformatf("query for key %0d one cycle after an acceptance for key %0d busy", ends[2 * pair + 1], ends[2 * pair]));
      core_step(4);
      expect_read(AddrError, 32'h0);
      wait_drained();
      pages += 1;
    end

    // pages of keys 0 and 255 held on the write port
    ready_mode = 0;
    wr_ready = 1'b0;
    request_page(random_page(), key_id_t'(0));
    request_page(random_page(), key_id_t'(255));
    core_step(4);
    query_all_keys();
    expect_busy(key_id_t'(128), 0);
    expect_busy(key_id_t'(127), 0);
    expect_busy(key_id_t'(0), 1);
    expect_busy(key_id_t'(255), 1);
    retire_query(key_id_t'(128), 1'b1);
    install_word(key_id_t'(128), 3'd0, random_64(StreamMain));
    install_word(key_id_t'(127), 3'd4, random_64(StreamMain));
    installs += 2;
    core_step(8);
    expect_read(AddrError, 32'h0);
    install_word(key_id_t'(255), 3'd3, random_64(StreamMain));
    installs += 1;
    core_step(8);
    expect_read(AddrError, 32'h1);
    write_reg(AddrError, 32'h1);
    ready_mode = 1;
    wait_drained();
    if (!page_checked[last_accept_serial - 1]) fail("page under key 0 not checked after installs to keys 127 and 128");
    pages += 2;
    expect_busy(key_id_t'(0), 0);
    expect_busy(key_id_t'(255), 0);
    expect_counts(pages, pages * 64, installs, 3'b000);

    // a core reset clears the installed bits of both halves, and the key words stay
    pulse_core_reset(8);
    wait_core_up();
    request_page(random_page(), key_id_t'(255));
    core_step(8);
    expect_read(AddrError, 32'h4);
    write_reg(AddrError, 32'h4);
    wait_drained();
    install_word(key_id_t'(255), 3'd4, random_64(StreamMain));
    core_step(8);
    request_page(random_page(), key_id_t'(255));
    request_page(random_page(), key_id_t'(127));
    wait_drained();
    if (!page_checked[last_accept_serial - 1]) fail("page under key 255 not checked after a core reset");
    expect_counts(3, 3 * 64, 1, 3'b100);
    write_reg(AddrError, 32'h4);
  endtask
