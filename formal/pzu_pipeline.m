const
  PAGE_COUNT  : 2;
  LINE_COUNT  : 2;
  ENTRY_COUNT : 2;
  KEY_COUNT   : 2;

  -- Switches for the run script. All true in the real design.
  RETIRE_BYPASS      : true;   -- query compare ORs in the registered accept
  INSTALL_BYPASS     : true;   -- the same for the install pending check
  COPY_LOADS_LATE    : true;   -- key copy loads on the registered accept, not on the accept
  COUNT_LOADS_LATE   : true;   -- written count takes the write handshake one cycle late
  READY_NEXT_COUNT   : true;   -- ready register takes the count with this cycle's accept and release
  READY_RESET        : true;   -- ready register is cleared while stage 1 is low
  WEST_LIVE_GATE     : true;   -- a transfer taken from the pins in reset is not passed on
  CHAIN_VALID_RESET  : true;   -- middle and east valid bits are cleared by stage 2
  MIDDLE_KEY_WEST    : true;   -- middle query key loads from the west register, not the pins
  EAST_VALID_EVERY   : true;   -- east query valid loads every cycle, not only behind a middle query
  COPY_VALID_EVERY   : true;   -- copy valid bits load every cycle, not only on the registered accept
  QUERY_VALID_GATE   : true;   -- query compare looks only at valid copy entries

  -- False lets a new lookup, or a new chain transfer, in only when the
  -- last one has left. A query and an install never share a cycle.
  LOOKUPS_BACK_TO_BACK : true;
  CHAINS_BACK_TO_BACK  : false;

type
  page_t  : 0 .. PAGE_COUNT - 1;
  key_t   : 0 .. KEY_COUNT - 1;
  line_t  : 0 .. LINE_COUNT - 1;
  slot_t  : 0 .. ENTRY_COUNT - 1;
  count_t : 0 .. ENTRY_COUNT;
  taken_t : 0 .. LINE_COUNT;

  -- inputs of one cycle, 0 for none
  request_t : 0 .. PAGE_COUNT * KEY_COUNT;    -- 1 + page * KEY_COUNT + key
  lookup_t  : 0 .. PAGE_COUNT * LINE_COUNT;   -- 1 + page * LINE_COUNT + line
  chain_t   : 0 .. 2 * KEY_COUNT;             -- 1 + key for a query, 1 + KEY_COUNT + key for an install

  key_tag_t : record
    valid : boolean;
    key   : key_t;
  end;

  check_t : record
    valid : boolean;
    alive : boolean;    -- presented outside the reset window
    key   : key_t;
    must  : boolean;    -- the answer must be busy
    may   : boolean;    -- the answer may be busy
  end;

var
  -- RESET PIPELINE
  reset_stage1 : boolean;               -- high when out of reset
  reset_stage2 : boolean;

  -- PAGE TABLE
  entry : array [slot_t] of record
    valid      : boolean;
    page       : page_t;
    key        : key_t;
    reset_seen : boolean;               -- check only, core_rst_n was low since acceptance
  end;
  head         : slot_t;
  tail         : slot_t;
  head_lines   : line_t;                -- lines of the head page taken by the count
  ready        : boolean;               -- ready_q
  accept_valid : boolean;               -- request handshake of the previous cycle
  accept_key   : key_t;

  -- DRAIN
  line_done : boolean;                  -- write handshake of the previous cycle

  -- PENDING COPY
  -- A key that the copy holds for an entry no longer valid is left
  -- undefined, so any read of a stale key stops the run. Only the variant
  -- whose query compare ignores the valid bits keeps stale keys, as the
  -- key registers do.
  copy : array [slot_t] of key_tag_t;

  -- LOOKUP PIPELINE
  lookup1 : record
    valid  : boolean;
    page   : page_t;
    line   : line_t;
    forced : boolean;
    expect : boolean;                   -- check only
  end;
  lookup2 : record
    valid  : boolean;
    hit    : boolean;
    expect : boolean;
  end;
  lookup3 : record                      -- lk_resp_valid, lk_resp_hit
    valid  : boolean;
    hit    : boolean;
    expect : boolean;
  end;

  -- CHAIN WEST STAGE
  west_live    : boolean;
  query_west   : key_tag_t;
  install_west : key_tag_t;

  -- CHAIN MIDDLE AND EAST STAGES
  query_middle : record
    valid : boolean;
    key   : key_t;
    busy  : boolean;
  end;
  query_east : record                   -- kre_valid, kre_key_id, kre_busy
    valid : boolean;
    key   : key_t;
    busy  : boolean;
  end;

  -- CHECK STATE
  query_check   : array [1 .. 3] of check_t;  -- queries presented 1 to 3 cycles ago
  install_check : check_t;                    -- install presented one cycle ago
  completion2   : key_tag_t;                  -- page whose last line was accepted two cycles ago

-- TABLE FUNCTIONS

function entries_used() : count_t;
var n : count_t;
begin
  n := 0;
  for e : slot_t do
    if entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_reset() : boolean;
begin
  return !reset_stage1 | !reset_stage2;
end;

-- lines of the head page accepted on the write port before this cycle
function lines_taken() : taken_t;
begin
  if line_done then
    return head_lines + 1;
  else
    return head_lines;
  end;
end;

function write_slot() : slot_t;
begin
  if lines_taken() = LINE_COUNT then
    return (head + 1) % ENTRY_COUNT;
  else
    return head;
  end;
end;

function write_line() : line_t;
begin
  if lines_taken() = LINE_COUNT then
    return 0;
  else
    return lines_taken();
  end;
end;

function write_possible() : boolean;
begin
  return entry[write_slot()].valid & reset_stage1;
end;

-- the rule of the interface, at the cycle of presentation
function table_hit(p : page_t; l : line_t) : boolean;
begin
  for e : slot_t do
    if entry[e].valid then
      if entry[e].page = p & (e != head | l >= lines_taken()) then
        return true;
      end;
    end;
  end;
  return false;
end;

function copy_match(k : key_t; valid_only : boolean) : boolean;
begin
  for e : slot_t do
    if copy[e].valid then
      if isundefined(copy[e].key) then
        error "copy entry valid without its key";
      end;
      if copy[e].key = k then
        return true;
      end;
    elsif !valid_only & !isundefined(copy[e].key) then
      if copy[e].key = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function chain_empty() : boolean;
begin
  return !install_check.valid
         & forall i : 1 .. 3 do !query_check[i].valid end;
end;

-- CLEARING

procedure clear_entry(e : slot_t);
begin
  entry[e].valid := false;
  undefine entry[e].page;
  undefine entry[e].key;
  undefine entry[e].reset_seen;
end;

procedure clear_tag(var tag : key_tag_t);
begin
  tag.valid := false;
  undefine tag.key;
end;

procedure clear_check(var check : check_t);
begin
  check.valid := false;
  undefine check.alive;
  undefine check.key;
  undefine check.must;
  undefine check.may;
end;

procedure clear_middle();
begin
  query_middle.valid := false;
  undefine query_middle.key;
  undefine query_middle.busy;
end;

procedure clear_east();
begin
  query_east.valid := false;
  undefine query_east.key;
  undefine query_east.busy;
end;

startstate "power up with core_rst_n low"
begin
  reset_stage1 := false;
  reset_stage2 := false;

  for e : slot_t do
    clear_entry(e);
    clear_tag(copy[e]);
  end;
  head := 0;
  tail := 0;
  head_lines := 0;
  ready := false;
  accept_valid := false;
  undefine accept_key;
  line_done := false;

  undefine lookup1;
  lookup1.valid := false;
  undefine lookup2;
  lookup2.valid := false;
  undefine lookup3;
  lookup3.valid := false;

  west_live := false;
  clear_tag(query_west);
  clear_tag(install_west);
  clear_middle();
  clear_east();

  for i : 1 .. 3 do
    clear_check(query_check[i]);
  end;
  clear_check(install_check);
  clear_tag(completion2);
end;

-- ONE CYCLE

ruleset request : request_t; lookup : lookup_t; write_accept : boolean;
        chain : chain_t; reset_pin_low : boolean do
  rule "cycle"
    (request != 0 -> ready & reset_stage1)
    & (write_accept -> write_possible())
    & (reset_stage1 | !reset_stage2 | reset_pin_low)    -- a core reset lasts two cycles or more
    & (LOOKUPS_BACK_TO_BACK | lookup = 0 | !(lookup1.valid | lookup2.valid | lookup3.valid))
    & (CHAINS_BACK_TO_BACK | chain = 0 | chain_empty())
  ==>
  var
    request_page    : page_t;
    request_key     : key_t;
    domain_in_reset : boolean;
    release         : boolean;
    completing      : boolean;
    completing_slot : slot_t;
    used_next       : count_t;
    compare_hit     : boolean;
    middle_busy     : boolean;
    query           : 0 .. KEY_COUNT;
    install         : 0 .. KEY_COUNT;
    install_flag    : boolean;
    key             : key_t;
    must            : boolean;
    may             : boolean;
  begin
    if request != 0 then
      request_page := (request - 1) / KEY_COUNT;
      request_key := (request - 1) % KEY_COUNT;
    end;
    query := 0;
    install := 0;
    if chain > KEY_COUNT then
      install := chain - KEY_COUNT;
    else
      query := chain;
    end;
    domain_in_reset := in_reset();

    -- OUTPUT CHECKS
    if !domain_in_reset then
      if ready != (entries_used() < ENTRY_COUNT) then
        error "req_ready differs from a free entry out of reset";
      end;
    end;

    if lookup3.valid then
      if lookup3.hit != lookup3.expect then
        error "lookup answer differs from the table at presentation";
      end;
    end;

    if query_check[3].valid then
      if query_east.valid != query_check[3].alive then
        error "retire query dropped or invented";
      end;
      if query_check[3].alive then
        if isundefined(query_east.key) | query_east.key != query_check[3].key then
          error "retire query key changed";
        end;
        if query_check[3].must & !query_east.busy then
          error "retire query left idle while a page of its key was held";
        end;
        if query_east.busy & !query_check[3].may then
          error "retire query left busy with no page of its key held";
        end;
      end;
    elsif query_east.valid then
      error "retire query with none three cycles earlier";
    end;

    -- LOOKUP COMPARE
    -- The count has not yet taken a handshake of the previous cycle, so
    -- a lookup presented in the cycle of the handshake still hits.
    if lookup1.valid then
      compare_hit := lookup1.forced;
      for e : slot_t do
        if entry[e].valid then
          if entry[e].page = lookup1.page then
            if e != head | lookup1.line >= head_lines then
              if COUNT_LOADS_LATE | e != head | lookup1.line >= lines_taken() then
                compare_hit := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- PENDING CHECK AT THE MIDDLE STAGE
    if query_west.valid then
      middle_busy := copy_match(query_west.key, QUERY_VALID_GATE);
      if RETIRE_BYPASS & accept_valid then
        if accept_key = query_west.key then
          middle_busy := true;
        end;
      end;
    end;

    install_flag := false;
    if install_west.valid then
      install_flag := copy_match(install_west.key, true);
      if INSTALL_BYPASS & accept_valid then
        if accept_key = install_west.key then
          install_flag := true;
        end;
      end;
    end;

    if install_check.valid then
      if install_check.alive then
        if install_check.must & !install_flag then
          error "install to a key with a held page not flagged";
        end;
        if install_flag & !install_check.may then
          error "install flagged with no page of its key held";
        end;
      end;
    end;

    -- PAGE COMPLETION
    release := line_done & head_lines = LINE_COUNT - 1;
    completing := write_accept & write_line() = LINE_COUNT - 1;
    if completing then
      completing_slot := write_slot();
    end;

    -- EXPECTED ANSWERS
    query_check[3] := query_check[2];
    query_check[2] := query_check[1];
    clear_check(query_check[1]);
    clear_check(install_check);
    if chain != 0 then
      if query != 0 then
        key := query - 1;
      else
        key := install - 1;
      end;
      must := request != 0 & request_key = key;
      may := completion2.valid & completion2.key = key;
      for e : slot_t do
        if entry[e].valid & entry[e].key = key then
          may := true;
          if !(e = head & release) & !(completing & completing_slot = e) then
            must := true;
          end;
        end;
      end;
      may := may | must;
      if query != 0 then
        query_check[1].valid := true;
        query_check[1].alive := !reset_pin_low & !domain_in_reset;
        query_check[1].key := key;
        query_check[1].must := must;
        query_check[1].may := may;
      else
        install_check.valid := true;
        install_check.alive := !reset_pin_low & !domain_in_reset;
        install_check.key := key;
        install_check.must := must;
        install_check.may := may;
      end;
    end;

    -- LOOKUP PIPELINE (valid bits are not reset)
    if lookup2.valid then
      lookup3 := lookup2;
    else
      undefine lookup3;
      lookup3.valid := false;
    end;
    if lookup1.valid then
      lookup2.valid := true;
      lookup2.hit := compare_hit;
      lookup2.expect := lookup1.expect;
    else
      undefine lookup2;
      lookup2.valid := false;
    end;
    if lookup != 0 then
      lookup1.valid := true;
      lookup1.page := (lookup - 1) / LINE_COUNT;
      lookup1.line := (lookup - 1) % LINE_COUNT;
      lookup1.forced := domain_in_reset;
      lookup1.expect := domain_in_reset | table_hit(lookup1.page, lookup1.line)
                        | (request != 0 & request_page = lookup1.page);
    else
      undefine lookup1;
      lookup1.valid := false;
    end;

    -- CHAIN REGISTERS
    if CHAIN_VALID_RESET & !reset_stage2 then
      clear_east();
      clear_middle();
    else
      if EAST_VALID_EVERY | query_middle.valid then
        query_east := query_middle;
      end;
      if query_west.valid & (west_live | !WEST_LIVE_GATE) then
        query_middle.valid := true;
        if MIDDLE_KEY_WEST then
          query_middle.key := query_west.key;
        elsif query != 0 then
          query_middle.key := query - 1;
        else
          undefine query_middle.key;
        end;
        query_middle.busy := middle_busy;
      else
        clear_middle();
      end;
    end;
    west_live := reset_stage2;
    clear_tag(query_west);
    clear_tag(install_west);
    if query != 0 then
      query_west.valid := true;
      query_west.key := query - 1;
    end;
    if install != 0 then
      install_west.valid := true;
      install_west.key := install - 1;
    end;

    -- PENDING COPY
    -- Valid bits follow the table one cycle late. The key IDs load only
    -- when the registered accept is high, one cycle after the entry took
    -- its key.
    for e : slot_t do
      if reset_stage2 & entry[e].valid then
        if COPY_LOADS_LATE & accept_valid | !COPY_LOADS_LATE & request != 0 then
          copy[e].key := entry[e].key;
        end;
        copy[e].valid := true;
      elsif !reset_stage2 | COPY_VALID_EVERY | accept_valid then
        if QUERY_VALID_GATE then
          clear_tag(copy[e]);
        else
          copy[e].valid := false;
        end;
      end;
    end;

    -- RECENT COMPLETION
    if reset_stage2 & release then
      completion2.valid := true;
      completion2.key := entry[head].key;
    else
      clear_tag(completion2);
    end;

    -- READY REGISTER
    used_next := entries_used();
    if READY_NEXT_COUNT then
      if request != 0 then
        used_next := used_next + 1;
      end;
      if release then
        used_next := used_next - 1;
      end;
    end;
    ready := (reset_stage1 | !READY_RESET) & used_next < ENTRY_COUNT;

    -- PAGE TABLE AND DRAIN
    if reset_pin_low then
      for e : slot_t do
        if entry[e].valid then
          entry[e].reset_seen := true;
        end;
      end;
    end;

    if !reset_stage2 then
      for e : slot_t do
        if entry[e].valid & !entry[e].reset_seen then
          error "accepted page lost without a reset after its acceptance";
        end;
      end;
      if request != 0 & !reset_pin_low then
        error "accepted page lost without a reset after its acceptance";
      end;
      for e : slot_t do
        clear_entry(e);
      end;
      head := 0;
      tail := 0;
      head_lines := 0;
      accept_valid := false;
      undefine accept_key;
      line_done := false;
    else
      if release then
        clear_entry(head);
        head := (head + 1) % ENTRY_COUNT;
        head_lines := 0;
      elsif line_done then
        head_lines := head_lines + 1;
      end;

      accept_valid := request != 0;
      if request != 0 then
        entry[tail].valid := true;
        entry[tail].page := request_page;
        entry[tail].key := request_key;
        entry[tail].reset_seen := reset_pin_low;
        tail := (tail + 1) % ENTRY_COUNT;
        accept_key := request_key;
      else
        undefine accept_key;
      end;

      line_done := write_accept;
    end;

    -- RESET PIPELINE
    reset_stage2 := reset_stage1;
    reset_stage1 := !reset_pin_low;
  end;
end;
