const
  PAGE_COUNT    : 2;
  LINE_COUNT    : 2;
  ENTRY_COUNT   : 2;
  KEY_COUNT     : 2;
  VERSION_COUNT : 3;
  WORD_COUNT    : 2;    -- word 0 stands for key words 0 to 3, word 1 for word 4
  RESET_COUNT   : 1;    -- core resets per run

  -- The run script sets FAULT to seed one wrong behaviour at a time.
  --   1: the key manager installs without a retire query
  --   2: the key manager retires a key while a request for it waits at the port
  --   3: the key manager carries on through a core reset as if nothing happened
  --   4: the key manager installs again after a core reset but still waits
  --      for the answer to a query that the reset dropped
  --   5: the instance sends the lines of a page in reverse order
  --   6: a lookup looks only at the oldest entry of its page
  --   7: a lookup counts the line offered on the write port as written
  --      before the slice accepts it
  --   8: the line offered on the write port survives a core reset
  --   9: a retire answer on the east chain survives a core reset
  --  10: the pending counters survive a core reset
  FAULT         : 0;
  FLAG_CHECKS   : true; -- false lets a fault run reach the data and order checks

type
  page_t      : scalarset(PAGE_COUNT);
  key_t       : scalarset(KEY_COUNT);
  line_t      : 0 .. LINE_COUNT - 1;
  word_t      : 0 .. WORD_COUNT - 1;
  version_t   : 0 .. VERSION_COUNT - 1;
  slot_t      : 0 .. ENTRY_COUNT - 1;
  count_t     : 0 .. ENTRY_COUNT;
  key_words_t : array [word_t] of version_t;

  key_state_t : enum {
    KEY_INSTALL,        -- words still to send
    KEY_SETTLE,         -- last word sent, not yet written
    KEY_ACTIVE,         -- the slice may request pages under the key
    KEY_RETIRE,         -- no new pages, a retire query is due
    KEY_QUERY           -- retire query sent, answer awaited
  };

  entry_t : record
    page    : page_t;
    key     : key_t;
    written : line_t;
    fetched : array [word_t] of boolean;
    data    : key_words_t;
  end;

  expect_t : record
    page    : page_t;
    version : version_t;
  end;

var
  -- INSTANCE
  in_reset            : boolean;
  table               : array [slot_t] of entry_t;      -- oldest first
  table_count         : count_t;
  key_store           : array [key_t] of key_words_t;
  installed           : array [key_t] of boolean;
  pending             : array [key_t] of count_t;
  err_install_pending : boolean;
  err_not_installed   : boolean;

  -- PORTS AND CHAINS
  request : record
    valid   : boolean;
    page    : page_t;
    key     : key_t;
    version : version_t;    -- key the slice asked for
  end;
  write : record
    valid : boolean;
    page  : page_t;
    line  : line_t;
    data  : key_words_t;
  end;
  lookup_answer : record
    valid    : boolean;
    hit      : boolean;
    must_hit : boolean;
  end;
  install : record
    valid   : boolean;
    key     : key_t;
    word    : word_t;
    version : version_t;
  end;
  query : record
    valid : boolean;
    key   : key_t;
  end;
  answer : record
    valid : boolean;
    key   : key_t;
    busy  : boolean;
  end;

  -- SLICE
  expected       : array [slot_t] of expect_t;          -- accepted pages, oldest first
  expected_count : count_t;
  next_line      : line_t;

  -- KEY MANAGER
  manager : array [key_t] of record
    state   : key_state_t;
    version : version_t;
    word    : word_t;
  end;

  resets_left : 0 .. RESET_COUNT;

-- LOOKUP FUNCTIONS

function table_hit(p : page_t; l : line_t) : boolean;
begin
  for e : slot_t do
    if e < table_count then
      if table[e].page = p then
        if table[e].written <= l then
          return true;
        elsif FAULT = 6 then
          return false;
        end;
      end;
    end;
  end;
  return false;
end;

-- answer given by the instance
function answer_hit(p : page_t; l : line_t) : boolean;
begin
  if FAULT = 7 & write.valid & table[0].page = p & table[0].written = l then
    for e : slot_t do
      if e > 0 & e < table_count then
        if table[e].page = p then
          return true;
        end;
      end;
    end;
    return false;
  end;
  return table_hit(p, l);
end;

function slice_stale(p : page_t; l : line_t) : boolean;
begin
  for e : slot_t do
    if e < expected_count then
      if expected[e].page = p & (e > 0 | next_line <= l) then
        return true;
      end;
    end;
  end;
  return false;
end;

function entries_of(k : key_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : slot_t do
    if e < table_count then
      if table[e].key = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- STATE CHANGES

procedure clear_entry(e : slot_t);
begin
  undefine table[e];
  for w : word_t do
    table[e].fetched[w] := false;
  end;
end;

procedure pop_table();
begin
  for e : slot_t do
    if e + 1 < table_count then
      table[e] := table[e + 1];
    end;
  end;
  table_count := table_count - 1;
  clear_entry(table_count);
end;

procedure pop_expected();
begin
  for e : slot_t do
    if e + 1 < expected_count then
      expected[e] := expected[e + 1];
    end;
  end;
  expected_count := expected_count - 1;
  undefine expected[expected_count];
end;

procedure drop_chains(keep_answer : boolean);
begin
  install.valid := false;
  undefine install.key;
  undefine install.word;
  undefine install.version;
  query.valid := false;
  undefine query.key;
  if !keep_answer then
    answer.valid := false;
    undefine answer.key;
    undefine answer.busy;
  end;
end;

startstate "power up"
begin
  in_reset := false;
  for e : slot_t do
    clear_entry(e);
  end;
  table_count := 0;
  for k : key_t do
    for w : word_t do
      key_store[k][w] := VERSION_COUNT - 1;
    end;
    installed[k] := false;
    pending[k] := 0;
    manager[k].state := KEY_INSTALL;
    manager[k].version := 0;
    manager[k].word := 0;
  end;
  err_install_pending := false;
  err_not_installed := false;

  request.valid := false;
  undefine request.page;
  undefine request.key;
  undefine request.version;
  write.valid := false;
  undefine write.page;
  undefine write.line;
  undefine write.data;
  lookup_answer.valid := false;
  undefine lookup_answer.hit;
  undefine lookup_answer.must_hit;
  drop_chains(false);

  undefine expected;
  expected_count := 0;
  next_line := 0;
  resets_left := RESET_COUNT;
end;

-- SLICE

ruleset p : page_t; k : key_t do
  rule "slice requests a page"
    !request.valid & manager[k].state = KEY_ACTIVE
  ==>
  begin
    request.valid := true;
    request.page := p;
    request.key := k;
    request.version := manager[k].version;
  end;
end;

ruleset p : page_t; l : line_t do
  rule "slice looks up a line"
    !lookup_answer.valid
  ==>
  begin
    lookup_answer.valid := true;
    lookup_answer.hit := in_reset | answer_hit(p, l);
    lookup_answer.must_hit := slice_stale(p, l);
  end;
end;

rule "slice takes a lookup answer"
  lookup_answer.valid
==>
begin
  if lookup_answer.must_hit & !lookup_answer.hit then
    error "a stale line was readable";
  end;
  lookup_answer.valid := false;
  undefine lookup_answer.hit;
  undefine lookup_answer.must_hit;
end;

rule "slice accepts a line write"
  write.valid
==>
begin
  if expected_count = 0 then
    error "line write with no page requested";
  end;
  if write.page != expected[0].page | write.line != next_line then
    error "line write out of order";
  end;
  for w : word_t do
    if write.data[w] != expected[0].version then
      error "line written under another key";
    end;
  end;

  if next_line = LINE_COUNT - 1 then
    pop_expected();
    next_line := 0;
  else
    next_line := next_line + 1;
  end;

  if table[0].written = LINE_COUNT - 1 then
    pending[table[0].key] := pending[table[0].key] - 1;
    pop_table();
  else
    table[0].written := table[0].written + 1;
  end;

  write.valid := false;
  undefine write.page;
  undefine write.line;
  undefine write.data;
end;

-- INSTANCE

rule "instance accepts a request"
  request.valid & !in_reset & table_count < ENTRY_COUNT
==>
begin
  table[table_count].page := request.page;
  table[table_count].key := request.key;
  table[table_count].written := 0;
  table_count := table_count + 1;
  pending[request.key] := pending[request.key] + 1;
  if !installed[request.key] then
    err_not_installed := true;
  end;

  expected[expected_count].page := request.page;
  expected[expected_count].version := request.version;
  expected_count := expected_count + 1;

  request.valid := false;
  undefine request.page;
  undefine request.key;
  undefine request.version;
end;

-- Each key macro is read on its own, so the words of one page are
-- fetched in separate steps with installs possibly between them.
ruleset e : slot_t; w : word_t do
  rule "instance prefetches a key word"
    !in_reset & e < table_count & !table[e].fetched[w]
    & forall f : slot_t do f < e -> table[f].fetched[w] end
  ==>
  begin
    table[e].data[w] := key_store[table[e].key][w];
    table[e].fetched[w] := true;
  end;
end;

rule "instance offers a line"
  !in_reset & !write.valid & table_count > 0
  & forall w : word_t do table[0].fetched[w] end
==>
begin
  write.valid := true;
  write.page := table[0].page;
  if FAULT = 5 then
    write.line := LINE_COUNT - 1 - table[0].written;
  else
    write.line := table[0].written;
  end;
  write.data := table[0].data;
end;

rule "instance takes an install"
  install.valid
==>
begin
  if !in_reset then
    key_store[install.key][install.word] := install.version;
    if install.word = WORD_COUNT - 1 then
      installed[install.key] := true;
    end;
    if pending[install.key] > 0 then
      err_install_pending := true;
    end;
  end;
  install.valid := false;
  undefine install.key;
  undefine install.word;
  undefine install.version;
end;

rule "instance takes a retire query"
  query.valid & !answer.valid
==>
begin
  if !in_reset then
    answer.valid := true;
    answer.key := query.key;
    answer.busy := pending[query.key] > 0;
  end;
  query.valid := false;
  undefine query.key;
end;

-- KEY MANAGER

ruleset k : key_t do
  rule "manager sends an install word"
    manager[k].state = KEY_INSTALL & !install.valid & (FAULT = 3 | !in_reset)
  ==>
  begin
    install.valid := true;
    install.key := k;
    install.word := manager[k].word;
    install.version := manager[k].version;
    if manager[k].word = WORD_COUNT - 1 then
      manager[k].state := KEY_SETTLE;
      manager[k].word := 0;
    else
      manager[k].word := manager[k].word + 1;
    end;
  end;

  rule "manager sees the last word written"
    manager[k].state = KEY_SETTLE & !(install.valid & install.key = k)
  ==>
  begin
    manager[k].state := KEY_ACTIVE;
  end;

  rule "manager retires a key"
    manager[k].state = KEY_ACTIVE
    & (FAULT = 2 | !(request.valid & request.key = k))
  ==>
  begin
    manager[k].state := KEY_RETIRE;
  end;

  rule "manager sends a retire query"
    manager[k].state = KEY_RETIRE & !query.valid & (FAULT = 3 | !in_reset)
  ==>
  begin
    if FAULT = 1 then
      manager[k].state := KEY_INSTALL;
      manager[k].version := (manager[k].version + 1) % VERSION_COUNT;
    else
      query.valid := true;
      query.key := k;
      manager[k].state := KEY_QUERY;
    end;
  end;
end;

rule "manager takes a retire answer"
  answer.valid
==>
begin
  if manager[answer.key].state != KEY_QUERY then
    error "retire answer not expected";
  end;
  if answer.busy then
    manager[answer.key].state := KEY_RETIRE;
  else
    manager[answer.key].state := KEY_INSTALL;
    manager[answer.key].version := (manager[answer.key].version + 1) % VERSION_COUNT;
  end;
  answer.valid := false;
  undefine answer.key;
  undefine answer.busy;
end;

-- CORE RESET

-- The slice shares the core reset, so its request, its expectations and
-- the line on the write port go with the table. A lookup already judged
-- keeps its answer.
rule "core reset asserted"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;

  for e : slot_t do
    clear_entry(e);
  end;
  table_count := 0;
  for k : key_t do
    installed[k] := false;
    if FAULT != 10 then
      pending[k] := 0;
    end;
  end;
  err_install_pending := false;
  err_not_installed := false;

  request.valid := false;
  undefine request.page;
  undefine request.key;
  undefine request.version;
  if FAULT != 8 then
    write.valid := false;
    undefine write.page;
    undefine write.line;
    undefine write.data;
  end;
  drop_chains(FAULT = 9);

  undefine expected;
  expected_count := 0;
  next_line := 0;

  -- Installed bits are cleared, so every key goes in again, and a query
  -- lost on the chain is sent again.
  if FAULT != 3 then
    for k : key_t do
      switch manager[k].state
        case KEY_SETTLE, KEY_ACTIVE:
          manager[k].state := KEY_INSTALL;
          manager[k].word := 0;
        case KEY_INSTALL:
          manager[k].word := 0;
        case KEY_QUERY:
          if FAULT != 4 then
            manager[k].state := KEY_RETIRE;
          end;
      end;
    end;
  end;
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- PROPERTIES

invariant "a stale line always hits"
  !in_reset ->
  forall p : page_t do forall l : line_t do
    slice_stale(p, l) -> table_hit(p, l)
  end end;

invariant "pending counters match the table"
  forall k : key_t do pending[k] = entries_of(k) end;

invariant "no install to a key with pending pages"
  FLAG_CHECKS -> !err_install_pending;

invariant "no request for a key never installed"
  FLAG_CHECKS -> !err_not_installed;

liveness "pages finish and every key settles"
  table_count = 0 & expected_count = 0 & !in_reset
  & forall k : key_t do manager[k].state = KEY_ACTIVE end;
