-- Bank pipeline, cycle by cycle

const
  CONTEXTS: 4;
  WAYS: 2;
  MISS_ENTRIES: 4;
  STOP_FREE: 1;
  FILL_QUEUE: 2;
  OWED_LIMIT: 2;
  PIN_LIMIT: 2;

  ROW_BYPASS: true;
  BYPASS_WHILE_LANDING: true;
  ENTRY_PINS: true;
  WAIT_TAKES_WAY: true;
  HEAD_REPLAY: false;
  UPDATE_HOLD: true;
  UPDATE_COUNTED: true;
  COMMITS: 0;
  COMMIT_KEEPS_LINE: true;

type
  context_t: scalarset(CONTEXTS);
  way_t: 0..WAYS-1;
  entry_t: 0..MISS_ENTRIES-1;
  entry_count_t: 0..MISS_ENTRIES;
  pin_t: 0..PIN_LIMIT;
  owed_t: 0..OWED_LIMIT;
  group_t: 0..3;

  -- fill pairs: all key words as one pair, then words 16 and 17, then 18 and 19
  pair_t: enum { KEY_PAIR, STATE_LOW_PAIR, STATE_HIGH_PAIR };
  operation_t: enum { NONE, LOOKUP, REPLAY, FILL };
  hold_phase_t: enum { HOLD_READ, HOLD_MERGE, HOLD_WRITE };

  tag_row_t: array [way_t] of context_t;

  entry_record_t: record
    context: context_t;
    has_way: boolean;
    way: way_t;
  end;

  stage_t: record
    kind: operation_t;
    context: context_t;
    entry: entry_t;
    row: tag_row_t;
    pair: pair_t;
    way: way_t;
    hit: boolean;
  end;

  fill_record_t: record
    context: context_t;
    way: way_t;
  end;

var
  -- tag SRAM row of the one set, and the last row written
  tag_sram: tag_row_t;
  row_pending: boolean;
  row_register: tag_row_t;

  -- per-way flops
  valid: array [way_t] of boolean;
  filling: array [way_t] of boolean;
  pins: array [way_t] of pin_t;
  dirty: array [way_t] of boolean;
  lru: way_t;

  -- what the key and state SRAMs of each way hold
  key_owner: array [way_t] of context_t;
  state_owner: array [way_t] of context_t;

  -- miss table, oldest first
  entries: array [entry_t] of entry_record_t;
  entry_count: entry_count_t;

  -- write-back buffer, one entry
  write_back_valid: boolean;
  write_back_context: context_t;

  -- pipeline: compare cycle and second bank cycle
  compare: stage_t;
  second: stage_t;

  -- update register and its tag read; a commit is a host message without a pin
  update_valid: boolean;
  update_read: boolean;
  update_commit: boolean;
  update_context: context_t;
  update_row: tag_row_t;
  update_ready: boolean;

  -- commit held from its compare until its write
  hold_valid: boolean;
  hold_phase: hold_phase_t;
  hold_context: context_t;
  hold_way: way_t;
  commits_left: 0..COMMITS;

  -- registered requests to the dispatcher
  stop_bank: boolean;
  stop_seen: boolean;
  req_replay: boolean;
  issued_last: boolean;

  -- expander side: fills requested and in progress
  fills: array [0..FILL_QUEUE-1] of fill_record_t;
  fill_count: 0..FILL_QUEUE;
  fill_next: pair_t;

  -- engine side: updates still owed per context
  owed: array [context_t] of owed_t;

-- helpers

function any_entry_on_way(w: way_t): boolean;
begin
  for i: entry_t do
    if i < entry_count & entries[i].has_way & entries[i].way = w then
      return true;
    end;
  end;
  return false;
end;

function context_waiting(c: context_t; before: entry_count_t): boolean;
begin
  for i: entry_t do
    if i < before & entries[i].context = c then
      return true;
    end;
  end;
  return false;
end;

function eligible(w: way_t): boolean;
begin
  if !valid[w] & !filling[w] then
    return true;
  end;
  if COMMIT_KEEPS_LINE & hold_valid & hold_way = w then
    return false;
  end;
  return valid[w] & pins[w] = 0 & (ENTRY_PINS -> !any_entry_on_way(w))
         & (!dirty[w] | !write_back_valid);
end;

function has_victim(c: context_t): boolean;
begin
  if write_back_valid & write_back_context = c then
    return false;
  end;
  return exists w: way_t do eligible(w) end;
end;

function victim(): way_t;
begin
  for w: way_t do
    if !valid[w] & !filling[w] then
      return w;
    end;
  end;
  if eligible(lru) then
    return lru;
  end;
  return 1 - lru;
end;

-- an entry may replay once its fill is done or a victim is free
function ready(i: entry_t): boolean;
begin
  if context_waiting(entries[i].context, i) then
    return false;
  end;
  if entries[i].has_way then
    return valid[entries[i].way];
  end;
  return has_victim(entries[i].context);
end;

function ready_entry_exists(): boolean;
begin
  if HEAD_REPLAY then
    return entry_count > 0 & ready(0);
  end;
  return exists i: entry_t do i < entry_count & ready(i) end;
end;

function replay_choice(): entry_t;
begin
  for i: entry_t do
    if i < entry_count & ready(i) & (HEAD_REPLAY -> i = 0) then
      return i;
    end;
  end;
  return 0;
end;

function in_flight(c: context_t): 0..MISS_ENTRIES+2;
var n: 0..MISS_ENTRIES+2;
begin
  n := 0;
  for i: entry_t do
    if i < entry_count & entries[i].context = c then
      n := n + 1;
    end;
  end;
  if compare.kind = LOOKUP & compare.context = c then
    n := n + 1;
  end;
  if UPDATE_COUNTED & update_valid & !update_commit & update_context = c then
    n := n + 1;
  end;
  return n;
end;

-- the tag row as the compare sees it
function row_seen(sampled: tag_row_t; landing: boolean): tag_row_t;
begin
  if ROW_BYPASS & row_pending & (BYPASS_WHILE_LANDING | !landing) then
    return row_register;
  end;
  return sampled;
end;

function match(row: tag_row_t; c: context_t; w: way_t): boolean;
begin
  return (valid[w] | filling[w]) & !isundefined(row[w]) & row[w] = c;
end;

-- Later lookups of a context that found no victim wait without a line, so
-- they take the way when the context's first entry allocates it.
procedure assign_way(c: context_t; w: way_t);
begin
  for j: entry_t do
    if j < entry_count & entries[j].context = c then
      entries[j].has_way := true;
      entries[j].way := w;
    end;
  end;
end;

procedure add_entry(c: context_t; has_way: boolean; w: way_t);
begin
  if entry_count = MISS_ENTRIES then
    error "miss table overflow";
  end;
  entries[entry_count].context := c;
  entries[entry_count].has_way := has_way;
  if has_way then
    entries[entry_count].way := w;
  end;
  entry_count := entry_count + 1;
end;

procedure remove_entry(i: entry_t);
begin
  for j: entry_t do
    if j >= i & j + 1 < entry_count then
      entries[j] := entries[j + 1];
    end;
  end;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := NONE;
end;

startstate "reset"
begin
  undefine tag_sram;
  row_pending := false;
  undefine row_register;
  for w: way_t do
    valid[w] := false;
    filling[w] := false;
    pins[w] := 0;
    dirty[w] := false;
  end;
  lru := 0;
  undefine key_owner;
  undefine state_owner;
  undefine entries;
  entry_count := 0;
  write_back_valid := false;
  undefine write_back_context;
  clear_stage(compare);
  clear_stage(second);
  update_valid := false;
  update_read := false;
  update_commit := false;
  undefine update_context;
  undefine update_row;
  update_ready := true;
  hold_valid := false;
  undefine hold_phase;
  undefine hold_context;
  undefine hold_way;
  commits_left := COMMITS;
  stop_bank := false;
  stop_seen := false;
  req_replay := false;
  issued_last := false;
  undefine fills;
  fill_count := 0;
  fill_next := KEY_PAIR;
  for c: context_t do
    owed[c] := 0;
  end;
end;

-- one clock cycle
procedure clock(issue: operation_t; lookup_context: context_t;
                send_update: boolean; commit: boolean; new_update: context_t; drain: boolean);
var
  state_use: array [group_t] of 0..3;
  key_use: 0..2;
  tag_use: 0..2;
  next_compare: stage_t;
  next_second: stage_t;
  row: tag_row_t;
  c: context_t;
  w: way_t;
  i: entry_t;
  found: boolean;
  fill_done: boolean;
  land_row: boolean;
  loaded_row: boolean;
  start_update_read: boolean;
  fill_busy: boolean;
  next_req_replay: boolean;
  next_stop: boolean;
begin
  for g: group_t do
    state_use[g] := 0;
  end;
  key_use := 0;
  tag_use := 0;

  -- registered outputs from this cycle's state
  next_stop := MISS_ENTRIES - entry_count <= STOP_FREE;
  next_req_replay := ready_entry_exists() & issue != REPLAY & compare.kind != REPLAY;

  -- issue: the tag SRAMs sample the set straight from the pins
  clear_stage(next_compare);
  next_compare.kind := issue;
  if issue = LOOKUP | issue = REPLAY then
    tag_use := tag_use + 1;
    for x: way_t do
      if !isundefined(tag_sram[x]) then
        next_compare.row[x] := tag_sram[x];
      end;
    end;
  end;
  if issue = LOOKUP then
    next_compare.context := lookup_context;
  end;
  if issue = REPLAY then
    next_compare.entry := replay_choice();
    next_compare.context := entries[next_compare.entry].context;
  end;
  if issue = FILL then
    next_compare.pair := fill_next;
    next_compare.context := fills[0].context;
    next_compare.way := fills[0].way;
    if fill_next = KEY_PAIR then
      fill_next := STATE_LOW_PAIR;
    elsif fill_next = STATE_LOW_PAIR then
      fill_next := STATE_HIGH_PAIR;
    else
      fill_next := KEY_PAIR;
      for j: 0..FILL_QUEUE-2 do
        if j + 1 < fill_count then
          fills[j] := fills[j + 1];
        end;
      end;
      fill_count := fill_count - 1;
      undefine fills[fill_count];
    end;
  end;

  -- pending tag row lands at the end of a cycle without an issue
  land_row := row_pending & tag_use = 0;
  if land_row then
    tag_use := tag_use + 1;
  end;

  -- update tag read in a free cycle, none while a commit is held
  start_update_read := update_valid & !update_read & tag_use = 0 & !hold_valid;
  if start_update_read then
    tag_use := tag_use + 1;
  end;
  if tag_use > 1 then
    error "tag SRAM port conflict";
  end;

  -- second bank cycle
  clear_stage(next_second);
  if second.kind = LOOKUP | second.kind = REPLAY then
    if second.hit then
      key_use := key_use + 1;
      assert key_owner[second.way] = second.context "beat 1 carries another context's keys";
      state_use[3] := state_use[3] + 1;
    end;
  end;
  fill_done := false;
  if second.kind = FILL then
    w := second.way;
    if second.pair = KEY_PAIR then
      key_use := key_use + 1;
      key_owner[w] := second.context;
    elsif second.pair = STATE_LOW_PAIR then
      state_use[1] := state_use[1] + 1;
    else
      state_use[3] := state_use[3] + 1;
      state_owner[w] := second.context;
      fill_done := true;
    end;
  end;

  -- the compare still sees the register while its write lands
  if land_row then
    tag_sram := row_register;
  end;
  loaded_row := false;

  -- compare cycle: tag compare, way select, victim selection
  if compare.kind = LOOKUP | compare.kind = REPLAY then
    c := compare.context;
    row := row_seen(compare.row, land_row);
    state_use[0] := state_use[0] + 1;
    state_use[1] := state_use[1] + 1;
    state_use[2] := state_use[2] + 1;
    state_use[3] := state_use[3] + 1;
    found := false;
    for x: way_t do
      if match(row, c, x) then
        found := true;
        w := x;
      end;
    end;
    if compare.kind = REPLAY then
      i := compare.entry;
    end;

    if found & valid[w] & !(compare.kind = LOOKUP & context_waiting(c, entry_count))
       & !(compare.kind = REPLAY & context_waiting(c, i)) then
      -- hit: in order behind every earlier lookup of the context
      if pins[w] = PIN_LIMIT then
        error "pin count overflow";
      end;
      assert key_owner[w] = c "beat 0 carries another context's keys";
      assert state_owner[w] = c "sideband carries another context's state";
      pins[w] := pins[w] + 1;
      dirty[w] := true;
      lru := 1 - w;
      owed[c] := owed[c] + 1;
      key_use := key_use + 1;
      if compare.kind = REPLAY then
        remove_entry(i);
      end;
      next_second := compare;
      next_second.hit := true;
      next_second.way := w;
      undefine next_second.row;
      undefine next_second.pair;
      undefine next_second.entry;

    elsif found then
      -- line filling or with lookups waiting: join behind them
      if compare.kind = LOOKUP then
        add_entry(c, true, w);
      else
        entries[i].has_way := true;
        entries[i].way := w;
      end;

    elsif has_victim(c) then
      -- miss: take the victim, write back a dirty one, request the fill
      w := victim();
      if valid[w] then
        assert !context_waiting(row[w], entry_count) "victim has waiting lookups";
        if dirty[w] then
          if write_back_valid then
            error "write-back buffer overflow";
          end;
          write_back_valid := true;
          write_back_context := row[w];
        end;
      end;
      row[w] := c;
      row_register := row;
      row_pending := true;
      loaded_row := true;
      valid[w] := false;
      filling[w] := true;
      pins[w] := 0;
      dirty[w] := false;
      if fill_count = FILL_QUEUE then
        error "fill queue overflow";
      end;
      fills[fill_count].context := c;
      fills[fill_count].way := w;
      fill_count := fill_count + 1;
      if compare.kind = LOOKUP then
        add_entry(c, true, w);
      elsif !WAIT_TAKES_WAY then
        entries[i].has_way := true;
        entries[i].way := w;
      end;
      if WAIT_TAKES_WAY then
        assign_way(c, w);
      end;

    else
      -- no victim: wait in the miss table
      if compare.kind = LOOKUP then
        add_entry(c, false, 0);
      end;
    end;
  end;

  if compare.kind = FILL then
    w := compare.way;
    if !filling[w] then
      error "fill for a line that is not filling";
    end;
    if compare.pair = KEY_PAIR then
      key_use := key_use + 1;
      key_owner[w] := compare.context;
    elsif compare.pair = STATE_LOW_PAIR then
      state_use[0] := state_use[0] + 1;
    else
      state_use[2] := state_use[2] + 1;
    end;
    next_second := compare;
    undefine next_second.row;
    undefine next_second.entry;
    undefine next_second.hit;
  end;

  -- fill_last: the line becomes valid
  if fill_done then
    w := second.way;
    assert filling[w] "fill completes a line that is not filling";
    filling[w] := false;
    valid[w] := true;
    lru := 1 - w;
  end;

  -- A fill word for state SRAMs 2 to 5 in the fill word register (word 17 in the second
  -- cycle of the low pair, word 18 in the first of the high pair) voids the update's
  -- compare, and the update reads its tags again.
  fill_busy := (second.kind = FILL & second.pair = STATE_LOW_PAIR)
               | (compare.kind = FILL & compare.pair = STATE_HIGH_PAIR);
  if update_read & UPDATE_HOLD & fill_busy then
    update_read := false;
    undefine update_row;
  end;

  -- commit held: read SRAM 3 in a free cycle, compare, then write SRAMs 2 and 3 in a
  -- free cycle
  if hold_valid then
    if hold_phase = HOLD_READ then
      if state_use[1] = 0 then
        state_use[1] := 1;
        hold_phase := HOLD_MERGE;
      end;
    elsif hold_phase = HOLD_MERGE then
      hold_phase := HOLD_WRITE;
    elsif state_use[1] = 0 then
      state_use[1] := 1;
      assert valid[hold_way] & state_owner[hold_way] = hold_context "commit writes a line it does not hold";
      hold_valid := false;
      undefine hold_phase;
      undefine hold_context;
      undefine hold_way;
    end;
  end;

  -- commit compare: hold the line
  if update_read & update_commit then
    c := update_context;
    row := row_seen(update_row, land_row);
    found := false;
    for x: way_t do
      if match(row, c, x) & valid[x] then
        found := true;
        w := x;
      end;
    end;
    if found then
      hold_valid := true;
      hold_phase := HOLD_READ;
      hold_context := c;
      hold_way := w;
      dirty[w] := true;
    end;
    update_read := false;
    update_valid := false;
    update_commit := false;
    undefine update_context;
    undefine update_row;
  end;

  -- update compare: release a pin and write state words 2 to 5
  if update_read then
    c := update_context;
    row := row_seen(update_row, land_row);
    found := false;
    for x: way_t do
      if match(row, c, x) & valid[x] then
        found := true;
        w := x;
      end;
    end;
    if !found | pins[w] = 0 then
      error "update dropped";
    end;
    pins[w] := pins[w] - 1;
    dirty[w] := true;
    state_use[1] := state_use[1] + 1;
    state_use[2] := state_use[2] + 1;
    update_read := false;
    update_valid := false;
    undefine update_context;
    undefine update_row;
  end;
  if start_update_read then
    update_read := true;
    for x: way_t do
      if !isundefined(tag_sram[x]) then
        update_row[x] := tag_sram[x];
      end;
    end;
  end;

  -- port checks for this edge
  for g: group_t do
    if state_use[g] > 1 then
      error "state SRAM port conflict";
    end;
  end;
  if key_use > 1 then
    error "key SRAM port conflict";
  end;

  -- engine side: a new update is taken when ready; the host sends commits
  if send_update then
    if commit then
      commits_left := commits_left - 1;
    else
      owed[new_update] := owed[new_update] - 1;
    end;
    update_valid := true;
    update_commit := commit;
    update_context := new_update;
  end;
  update_ready := !update_valid;

  -- the write-back leaves the bank
  if drain then
    write_back_valid := false;
    undefine write_back_context;
  end;

  if land_row & !loaded_row then
    row_pending := false;
    undefine row_register;
  end;
  compare := next_compare;
  second := next_second;
  stop_seen := stop_bank;
  stop_bank := next_stop;
  req_replay := next_req_replay;
  issued_last := issue != NONE;
end;

-- the dispatcher's choices and the engine's updates

function may_issue(issue: operation_t; c: context_t): boolean;
begin
  if issue = NONE then
    return true;
  end;
  if issued_last then
    return false;
  end;
  if issue = LOOKUP then
    return !stop_seen & owed[c] + in_flight(c) < OWED_LIMIT;
  end;
  if issue = REPLAY then
    return req_replay;
  end;
  return fill_count > 0;
end;

-- Inputs that a cycle ignores are tied to the others, so that the same cycle
-- is not fired once for every value of them.
ruleset issue: operation_t; c: context_t; send_update: boolean; commit: boolean; u: context_t;
        drain: boolean do
  rule "clock"
    may_issue(issue, c)
    & (issue != LOOKUP -> c = u)
    & (send_update -> update_ready)
    & (send_update & !commit -> owed[u] > 0)
    & (commit -> (send_update & commits_left > 0))
    & (!send_update -> (issue = LOOKUP | c = u))
    & (drain -> write_back_valid)
  ==>
  begin
    clock(issue, c, send_update, commit, u, drain);
  end;
end;

-- properties

function current_tag(w: way_t): context_t;
begin
  if row_pending then
    return row_register[w];
  end;
  return tag_sram[w];
end;

function tag_known(w: way_t): boolean;
begin
  if row_pending then
    return !isundefined(row_register[w]);
  end;
  return !isundefined(tag_sram[w]);
end;

invariant "live lines keep their tags"
  forall w: way_t do
    (valid[w] | filling[w]) -> tag_known(w)
  end;

invariant "one line per context"
  forall w: way_t do
    forall x: way_t do
      (w != x & (valid[w] | filling[w]) & (valid[x] | filling[x]) & tag_known(w) & tag_known(x))
      -> current_tag(w) != current_tag(x)
    end
  end;

invariant "keys follow the tag"
  forall w: way_t do
    (valid[w] & tag_known(w)) -> key_owner[w] = current_tag(w) & state_owner[w] = current_tag(w)
  end;

cover "miss table full"
  entry_count = MISS_ENTRIES;

cover "stop seen by the dispatcher"
  stop_seen & entry_count < MISS_ENTRIES;

cover "compare takes the tag row register"
  (compare.kind = LOOKUP | compare.kind = REPLAY) & row_pending;

cover "update waits beside a fill pair"
  update_valid & !update_read & (compare.kind = FILL | second.kind = FILL);

-- The commit covers hold trivially in runs without commits.
cover "commit held"
  COMMITS = 0 | (hold_valid & hold_phase = HOLD_WRITE);

cover "commit held while a lookup reads the state"
  COMMITS = 0 | (hold_valid & hold_phase = HOLD_READ & (compare.kind = LOOKUP | compare.kind = REPLAY));

cover "miss waits for the write-back buffer"
  write_back_valid & exists i: entry_t do i < entry_count & !entries[i].has_way end;

cover "every way pinned"
  forall w: way_t do valid[w] & pins[w] > 0 end;

cover "filled line kept for its waiting lookups"
  exists w: way_t do valid[w] & pins[w] = 0 & any_entry_on_way(w) end
  & exists i: entry_t do i < entry_count & !entries[i].has_way end;

liveness "every lookup answered"
  entry_count = 0 & compare.kind != LOOKUP;
