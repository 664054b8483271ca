-- Bank pipeline, cycle by cycle

const
  CONTEXTS: 4;
  WAYS: 2;
  MISS_ENTRIES: 4;
  STOP_FREE: 1;
  FILL_QUEUE: 2;
  OWED_LIMIT: 2;
  PIN_LIMIT: 2;
  COMMITS: 0;
  CONFIRMS: 0;
  HOLD_LIMIT: 11;

  ROW_BYPASS: true;
  BYPASS_WHILE_LANDING: true;
  ENTRY_PINS: true;
  WAIT_TAKES_WAY: true;
  HEAD_REPLAY: false;
  UPDATE_HOLD: true;
  UPDATE_COUNTED: true;
  COMMIT_KEEPS_LINE: true;
  STOP_WHILE_HELD: true;
  LINE_QUIET: true;
  STILL_WAITING: true;
  OWED_COUNT: true;
  RENEW_PASSED: true;

type
  context_t: scalarset(CONTEXTS);
  way_t: 0..WAYS-1;
  entry_t: 0..MISS_ENTRIES-1;
  entry_count_t: 0..MISS_ENTRIES;
  pin_t: 0..PIN_LIMIT;
  owed_t: 0..OWED_LIMIT;
  stale_t: 0..OWED_LIMIT+1;
  group_t: 0..3;

  -- fill pairs: all key words as one pair, then words 16 and 17, then 18 and 19
  pair_t: enum { KEY_PAIR, STATE_LOW_PAIR, STATE_HIGH_PAIR };
  operation_t: enum { NONE, LOOKUP, REPLAY, FILL };
  message_t: enum { ENGINE_UPDATE, COMMIT, CONFIRM };
  send_t: enum { SEND_NONE, SEND_UPDATE, SEND_COMMIT, SEND_CONFIRM };
  hold_phase_t: enum { HOLD_READ, HOLD_MERGE, HOLD_WRITE };

  -- a tag entry's spare bits hold the owed-update count
  tag_entry_t: record
    context: context_t;
    owed: pin_t;
  end;

  tag_row_t: array [way_t] of tag_entry_t;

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
    past: boolean;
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
  waiting: array [way_t] of boolean;
  lru: way_t;

  -- wait end registered after an RX result past the position
  wait_end: boolean;
  wait_way: way_t;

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

  -- update register and its tag read; commits and confirmations carry no pin
  update_valid: boolean;
  update_read: boolean;
  update_kind: message_t;
  update_context: context_t;
  update_passed: boolean;
  update_row: tag_row_t;
  update_ready: boolean;

  -- commit or confirmation held from its compare until it acts
  hold_valid: boolean;
  hold_phase: hold_phase_t;
  hold_confirm: boolean;
  hold_context: context_t;
  hold_way: way_t;
  hold_read: boolean;
  hold_row: tag_row_t;
  hold_passed: boolean;
  expected_passed: boolean;
  line_quiet: boolean;
  still_waiting: boolean;
  hold_cycles: 0..HOLD_LIMIT;
  commits_left: 0..COMMITS;
  confirms_left: 0..CONFIRMS;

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

  -- Ghost state for the checks: whether the flow of the held confirmation has passed
  -- its position, counting every lookup compared so far, whether a line still waits
  -- after the lookups compared so far, and the updates owed from before each commit.
  flow_passed: boolean;
  wait_open: array [way_t] of boolean;
  stale: array [context_t] of stale_t;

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
  if COMMIT_KEEPS_LINE & hold_valid & hold_way = w then
    return false;
  end;
  return !filling[w] & pins[w] = 0 & (ENTRY_PINS -> !any_entry_on_way(w));
end;

-- the way the LRU bit points to if eligible, else the other
function victim(): way_t;
begin
  if eligible(lru) then
    return lru;
  end;
  return 1 - lru;
end;

-- A dirty victim with the write-back buffer full is not passed over for the other way.
function has_victim(c: context_t): boolean;
var w: way_t;
begin
  if write_back_valid & write_back_context = c then
    return false;
  end;
  if !exists x: way_t do eligible(x) end then
    return false;
  end;
  w := victim();
  return !(valid[w] & dirty[w] & write_back_valid);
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
  if UPDATE_COUNTED & update_valid & update_kind = ENGINE_UPDATE & update_context = c then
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
  return (valid[w] | filling[w]) & !isundefined(row[w].context) & row[w].context = c;
end;

-- a line waits only while a confirmation is held or a line is waiting
function position_open(): boolean;
begin
  return (hold_valid & hold_confirm) | exists w: way_t do waiting[w] | wait_open[w] end;
end;

procedure end_hold();
begin
  hold_valid := false;
  undefine hold_phase;
  undefine hold_confirm;
  undefine hold_context;
  undefine hold_way;
  hold_read := false;
  undefine hold_row;
  undefine hold_passed;
  undefine expected_passed;
  undefine flow_passed;
  line_quiet := false;
  still_waiting := false;
  hold_cycles := 0;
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
    waiting[w] := false;
    wait_open[w] := false;
  end;
  lru := 0;
  wait_end := false;
  undefine wait_way;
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
  undefine update_kind;
  undefine update_context;
  undefine update_passed;
  undefine update_row;
  update_ready := true;
  end_hold();
  commits_left := COMMITS;
  confirms_left := CONFIRMS;
  stop_bank := false;
  stop_seen := false;
  req_replay := false;
  issued_last := false;
  undefine fills;
  fill_count := 0;
  fill_next := KEY_PAIR;
  for c: context_t do
    owed[c] := 0;
    stale[c] := 0;
  end;
end;

procedure load_row(row: tag_row_t; var loaded_row: boolean);
begin
  if loaded_row then
    error "tag row register overwritten";
  end;
  row_register := row;
  row_pending := true;
  loaded_row := true;
end;

procedure clear_update();
begin
  update_read := false;
  update_valid := false;
  undefine update_kind;
  undefine update_context;
  undefine update_passed;
  undefine update_row;
end;

-- one clock cycle
procedure clock(issue: operation_t; lookup_context: context_t; past: boolean;
                send: send_t; new_update: context_t; passed: boolean; drain: boolean);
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
  start_hold_read: boolean;
  fill_busy: boolean;
  next_req_replay: boolean;
  next_stop: boolean;
  lookup_comparing: boolean;
  writing_at_start: boolean;
  held_at_start: boolean;
  next_line_quiet: boolean;
  next_still_waiting: boolean;
  result_on_hold: boolean;
  result_past: boolean;
  next_wait_end: boolean;
  next_wait_way: way_t;
  act: boolean;
  finished: boolean;
  confirmed: boolean;
begin
  for g: group_t do
    state_use[g] := 0;
  end;
  key_use := 0;
  tag_use := 0;

  -- registered outputs from this cycle's state
  next_stop := (MISS_ENTRIES - entry_count <= STOP_FREE) | (STOP_WHILE_HELD & hold_valid);
  next_req_replay := ready_entry_exists() & issue != REPLAY & compare.kind != REPLAY;

  -- watch the held line: a lookup compare, a result of the line, its wait end
  lookup_comparing := compare.kind = LOOKUP | compare.kind = REPLAY;
  held_at_start := hold_valid;
  writing_at_start := hold_valid & hold_phase = HOLD_WRITE;
  next_line_quiet := false;
  next_still_waiting := false;
  if hold_valid then
    next_line_quiet := !lookup_comparing
                       & !((second.kind = LOOKUP | second.kind = REPLAY) & second.way = hold_way);
    next_still_waiting := waiting[hold_way] & !(wait_end & wait_way = hold_way);
  end;

  -- issue: the tag SRAMs sample the set straight from the pins
  clear_stage(next_compare);
  next_compare.kind := issue;
  if issue = LOOKUP | issue = REPLAY then
    tag_use := tag_use + 1;
    next_compare.past := past;
    for x: way_t do
      if !isundefined(tag_sram[x].context) then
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

  -- Give a free cycle to the update's tag read, or to the held message's once it is
  -- ready to act. No update reads its tags while a message is held.
  start_update_read := update_valid & !update_read & tag_use = 0 & !hold_valid;
  start_hold_read := hold_valid & hold_phase = HOLD_WRITE & !hold_read & tag_use = 0;
  if start_update_read | start_hold_read then
    tag_use := tag_use + 1;
  end;
  if tag_use > 1 then
    error "tag SRAM port conflict";
  end;

  -- second bank cycle: an RX hit writes its expected sequence number
  clear_stage(next_second);
  result_on_hold := false;
  next_wait_end := false;
  if second.kind = LOOKUP | second.kind = REPLAY then
    if second.hit then
      key_use := key_use + 1;
      assert key_owner[second.way] = second.context "beat 1 carries another context's keys";
      state_use[3] := state_use[3] + 1;
      next_wait_end := waiting[second.way] & second.past;
      next_wait_way := second.way;
      if hold_valid & hold_way = second.way then
        result_on_hold := true;
        result_past := second.past;
      end;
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
  if lookup_comparing then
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

      -- follow the flow's position for the checks
      if hold_valid & hold_confirm & hold_way = w then
        flow_passed := compare.past;
      end;
      if wait_open[w] & compare.past then
        wait_open[w] := false;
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
        assert !context_waiting(row[w].context, entry_count) "victim has waiting lookups";
        if dirty[w] then
          if write_back_valid then
            error "write-back buffer overflow";
          end;
          write_back_valid := true;
          write_back_context := row[w].context;
        end;
      end;
      row[w].context := c;
      row[w].owed := 0;
      load_row(row, loaded_row);
      valid[w] := false;
      filling[w] := true;
      pins[w] := 0;
      dirty[w] := false;
      wait_open[w] := false;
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
    undefine next_second.past;
  end;

  -- fill_last: the line becomes valid and stops waiting
  if fill_done then
    w := second.way;
    assert filling[w] "fill completes a line that is not filling";
    filling[w] := false;
    valid[w] := true;
    waiting[w] := false;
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

  -- held message: read SRAM 3 or SRAM 7 in a free cycle, compare in the next, then act
  -- at the end of a compare of its own tags
  act := false;
  finished := false;
  confirmed := false;
  if hold_valid then
    w := hold_way;
    if hold_phase = HOLD_READ then
      if !hold_confirm & state_use[1] = 0 then
        state_use[1] := 1;
        hold_phase := HOLD_MERGE;
      elsif hold_confirm & state_use[3] = 0 then
        state_use[3] := 1;
        hold_passed := expected_passed;
        undefine expected_passed;
        hold_phase := HOLD_MERGE;
      end;

    elsif hold_phase = HOLD_MERGE then
      -- a commit whose line no longer waits is refused
      if hold_confirm | waiting[w] then
        hold_phase := HOLD_WRITE;
      else
        finished := true;
      end;

    elsif hold_read then
      act := state_use[1] = 0 & (line_quiet | !LINE_QUIET)
             & (hold_confirm | ((still_waiting | !STILL_WAITING) & !row_pending));
      if act then
        assert valid[w] & state_owner[w] = hold_context "held message writes a line it does not hold";
        if !hold_confirm then
          -- commit: record written, wait ended, pins kept as the owed count
          assert wait_open[w] "commit applied after a lookup ended its wait";
          state_use[1] := 1;
          waiting[w] := false;
          wait_open[w] := false;
          if OWED_COUNT then
            row := row_seen(hold_row, land_row);
            row[w].owed := pins[w];
            load_row(row, loaded_row);
          end;
          c := hold_context;
          stale[c] := owed[c];
          if update_valid & update_kind = ENGINE_UPDATE & update_context = c then
            stale[c] := stale[c] + 1;
          end;
        elsif !hold_passed then
          -- confirmation: next header and offset written, the line waits
          assert !flow_passed "confirmation waits for a position that its flow has passed";
          state_use[1] := 1;
          waiting[w] := true;
          wait_open[w] := true;
          confirmed := true;
        else
          -- the flow has passed the position: restart
          waiting[w] := false;
          wait_open[w] := false;
        end;
        finished := true;
      elsif !hold_confirm & STILL_WAITING & !still_waiting then
        finished := true;
      end;
      hold_read := false;
      undefine hold_row;
    end;
  end;

  -- renew the held confirmation's comparison from each RX result of its line
  if hold_valid & !finished & hold_confirm & result_on_hold then
    if hold_phase = HOLD_READ then
      expected_passed := result_past;
    elsif writing_at_start & RENEW_PASSED then
      hold_passed := result_past;
    end;
  end;

  if finished then
    end_hold();
  elsif held_at_start then
    if hold_cycles = HOLD_LIMIT - 1 then
      error "held message waits past its bound";
    end;
    hold_cycles := hold_cycles + 1;
  end;

  -- update compare: a commit or confirmation is held if it applies, else dropped
  if update_read & update_kind != ENGINE_UPDATE then
    c := update_context;
    row := row_seen(update_row, land_row);
    found := false;
    for x: way_t do
      if match(row, c, x) & valid[x] & !(fill_done & second.way = x) then
        found := true;
        w := x;
      end;
    end;
    if found & (update_kind = CONFIRM | waiting[w]) then
      hold_valid := true;
      hold_phase := HOLD_READ;
      hold_confirm := update_kind = CONFIRM;
      hold_context := c;
      hold_way := w;
      hold_cycles := 0;
      dirty[w] := true;
      if hold_confirm then
        expected_passed := update_passed;
        flow_passed := update_passed;
      end;
    end;
    clear_update();
  end;

  -- update compare: release a pin and write state words 2 to 5, or only lower the
  -- owed count while it is not zero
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
    if row[w].owed > 0 & row_pending then
      -- the count write needs the tag row register: read the tags again
      update_read := false;
      undefine update_row;
    elsif row[w].owed > 0 then
      pins[w] := pins[w] - 1;
      row[w].owed := row[w].owed - 1;
      load_row(row, loaded_row);
      if stale[c] > 0 then
        stale[c] := stale[c] - 1;
      end;
      clear_update();
    else
      assert stale[c] = 0 "update owed from before the commit writes after it";
      pins[w] := pins[w] - 1;
      dirty[w] := true;
      state_use[1] := state_use[1] + 1;
      state_use[2] := state_use[2] + 1;
      clear_update();
    end;
  end;
  if start_update_read then
    update_read := true;
    for x: way_t do
      if !isundefined(tag_sram[x].context) then
        update_row[x] := tag_sram[x];
      end;
    end;
  end;
  if start_hold_read then
    hold_read := true;
    for x: way_t do
      if !isundefined(tag_sram[x].context) then
        hold_row[x] := tag_sram[x];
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

  -- registered wait end and the held line's watch flops; a confirmation wins
  if wait_end & !(confirmed & wait_way = hold_way) then
    waiting[wait_way] := false;
  end;
  wait_end := next_wait_end;
  if next_wait_end then
    wait_way := next_wait_way;
  else
    undefine wait_way;
  end;
  if hold_valid & held_at_start then
    line_quiet := next_line_quiet;
    still_waiting := next_still_waiting;
  else
    line_quiet := false;
    still_waiting := false;
  end;

  -- engine side: a new message is taken when ready
  if send != SEND_NONE then
    update_valid := true;
    update_context := new_update;
    if send = SEND_UPDATE then
      owed[new_update] := owed[new_update] - 1;
      update_kind := ENGINE_UPDATE;
    elsif send = SEND_COMMIT then
      commits_left := commits_left - 1;
      update_kind := COMMIT;
    else
      confirms_left := confirms_left - 1;
      update_kind := CONFIRM;
      update_passed := passed;
    end;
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

-- the dispatcher's choices, the engine's updates and the scanner's and host's messages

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

-- The scanner sends one confirmation at a time, to a flow that does not wait.
function may_send(send: send_t; u: context_t): boolean;
begin
  if send = SEND_NONE then
    return true;
  end;
  if !update_ready then
    return false;
  end;
  if send = SEND_UPDATE then
    return owed[u] > 0;
  end;
  if send = SEND_COMMIT then
    return commits_left > 0;
  end;
  return confirms_left > 0 & !hold_valid
         & !exists w: way_t do waiting[w] | wait_open[w] end;
end;

-- Inputs that a cycle ignores are tied to the others, so that the same cycle
-- is not fired once for every value of them. The choice is the lookup's position
-- against the flow's confirmed one while a position is open, or else whether the
-- flow has passed a confirmation's position; a confirmation is never sent while a
-- position is open, so one choice serves both.
ruleset issue: operation_t; c: context_t; choice: boolean; send: send_t; u: context_t;
        drain: boolean do
  rule "clock"
    (drain -> write_back_valid)
    & (issue != LOOKUP -> c = u)
    & (send = SEND_NONE -> (issue = LOOKUP | c = u))
    & (choice -> (send = SEND_CONFIRM | ((issue = LOOKUP | issue = REPLAY) & position_open())))
    & may_issue(issue, c)
    & may_send(send, u)
  ==>
  begin
    clock(issue, c, choice & send != SEND_CONFIRM, send, u, choice & send = SEND_CONFIRM, drain);
  end;
end;

-- properties

function current_tag(w: way_t): context_t;
begin
  if row_pending then
    return row_register[w].context;
  end;
  return tag_sram[w].context;
end;

function tag_known(w: way_t): boolean;
begin
  if row_pending then
    return !isundefined(row_register[w].context);
  end;
  return !isundefined(tag_sram[w].context);
end;

function current_owed(w: way_t): pin_t;
begin
  if row_pending then
    return row_register[w].owed;
  end;
  return tag_sram[w].owed;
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

-- The covers of held messages hold trivially in runs without them.
cover "commit held for its act"
  COMMITS = 0 | (hold_valid & !hold_confirm & hold_phase = HOLD_WRITE);

cover "held message waits while a lookup reads the state"
  COMMITS + CONFIRMS = 0 | (hold_valid & hold_phase = HOLD_READ & (compare.kind = LOOKUP | compare.kind = REPLAY));

cover "act held back by a lookup of its line"
  COMMITS + CONFIRMS = 0 | (hold_read & !line_quiet);

cover "commit refused at its act"
  COMMITS = 0 | (hold_read & !hold_confirm & !still_waiting & line_quiet);

cover "confirmation renewed by a result"
  CONFIRMS = 0 | (hold_valid & hold_confirm & hold_phase = HOLD_WRITE
                  & (second.kind = LOOKUP | second.kind = REPLAY) & second.way = hold_way);

cover "line waits for its record number"
  CONFIRMS = 0 | exists w: way_t do waiting[w] end;

cover "wait ended by a lookup"
  CONFIRMS = 0 | wait_end;

cover "owed count written by a commit"
  COMMITS = 0 | exists w: way_t do valid[w] & current_owed(w) > 0 end;

cover "update waits for the tag row register to lower the owed count"
  COMMITS = 0 | (update_read & update_kind = ENGINE_UPDATE & row_pending
                 & exists w: way_t do valid[w] & current_tag(w) = update_context & current_owed(w) > 0 end);

cover "miss waits for the write-back buffer"
  write_back_valid & exists i: entry_t do i < entry_count & !entries[i].has_way end;

cover "every way pinned"
  forall w: way_t do valid[w] & pins[w] > 0 end;

cover "filled line kept for its waiting lookups"
  exists w: way_t do valid[w] & pins[w] = 0 & any_entry_on_way(w) end
  & exists i: entry_t do i < entry_count & !entries[i].has_way end;

liveness "every lookup answered"
  entry_count = 0 & compare.kind != LOOKUP;
