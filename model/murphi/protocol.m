-- Context cache message protocol

const
  CONTEXTS: 2;
  LOOKUPS: 3;
  MISS_ENTRIES: 4;
  WB_DEPTH: 1;
  QUEUE_DEPTH: 2;
  MEMORY_SLOTS: 3;
  FILL_BEATS: 2;
  PIN_LIMIT: 3;
  RESETS: 2;
  SIGNALS: FILL_BEATS + 2 * RESETS + 1;

  MEMORY_KEEPS_ORDER: true;
  RESET_WAITS: true;
  CREDITS_WITH_LINK: true;

  RESYNC: true;
  POSITIONS: 2;
  QUEUE_ENTRIES: 2;
  SCANNER_MESSAGES: 3;
  CONFIRM_NEEDS_RESYNC: true;
  PASSED_CONFIRM_RESTARTS: true;
  UPDATE_WRITES_IN_RESYNC: false;
  COMMIT_COUNTS_PINS: true;
  COMMIT_SEES_LOOKUP: true;
  STARTS_WITH_CANCELS: true;

type
  context_t: 0..CONTEXTS-1;
  order_t: 0..3;
  entry_t: 0..MISS_ENTRIES-1;
  entry_count_t: 0..MISS_ENTRIES;
  queue_count_t: 0..QUEUE_DEPTH;
  slot_count_t: 0..MEMORY_SLOTS;
  beat_count_t: 0..FILL_BEATS;
  pin_t: 0..PIN_LIMIT;

  line_state_t: enum { INVALID, FILLING, VALID };
  signal_t: enum { CREDIT, DOWN, UP };
  position_t: 0..POSITIONS-1;
  scanner_message_t: enum { START, CANCEL };
  scanner_event_t: enum { CONFIRM, TIMEOUT };

  message_t: record
    write_back: boolean;
    context: context_t;
    fresh: boolean;
    resync: boolean;
  end;

  beat_t: record
    state_beat: boolean;
    context: context_t;
    fresh: boolean;
    resync: boolean;
  end;

  event_t: record
    kind: scanner_event_t;
    position: position_t;
  end;

  entry_record_t: record
    context: context_t;
    order: order_t;
  end;

var
  -- engines
  issued: array [context_t] of order_t;
  answered: array [context_t] of order_t;
  owed: array [context_t] of pin_t;
  owed_before_commit: pin_t;

  -- one set of one way
  line: record
    state: line_state_t;
    context: context_t;
    keys: boolean;
    pins: pin_t;
    dirty: boolean;
    fresh: boolean;
    resync: boolean;
    waiting: boolean;
    start_needed: boolean;
    position: position_t;
    confirmed: boolean;
    passed: boolean;
    ended: boolean;
    ended_position: position_t;
    committed_pins: pin_t;
  end;

  -- miss table, oldest first
  entries: array [entry_t] of entry_record_t;
  entry_count: entry_count_t;

  -- ordered fill-request and write-back queue
  queue: array [0..QUEUE_DEPTH-1] of message_t;
  queue_count: queue_count_t;

  -- outbound link
  out_credits: slot_count_t;
  out_credit_wire: slot_count_t;
  to_memory: array [0..MEMORY_SLOTS-1] of message_t;
  to_memory_count: slot_count_t;

  -- inbound link
  in_ungranted: beat_count_t;
  signals: array [0..SIGNALS-1] of signal_t;
  signal_count: 0..SIGNALS;
  from_memory: array [0..FILL_BEATS-1] of beat_t;
  from_memory_count: beat_count_t;
  fill_buffer: array [0..FILL_BEATS-1] of beat_t;
  fill_count: beat_count_t;

  -- context memory
  memory: array [context_t] of boolean;
  memory_up: boolean;
  memory_ungranted: slot_count_t;
  memory_in_credits: beat_count_t;
  fill_active: boolean;
  fill_context: context_t;
  fill_next_state: boolean;

  -- core reset
  link_up: boolean;
  in_reset: boolean;
  resets: 0..RESETS;

  -- scanner and host, for the RX context
  memory_resync: boolean;
  to_scanner: array [0..SCANNER_MESSAGES-1] of scanner_message_t;
  to_scanner_count: 0..SCANNER_MESSAGES;
  slot: boolean;
  refused_start: boolean;
  event: event_t;
  event_pending: boolean;
  confirm_queue: array [0..QUEUE_ENTRIES-1] of position_t;
  queue_entries: 0..QUEUE_ENTRIES;
  commit_pending: boolean;
  commit_position: position_t;

-- helpers

function outstanding(c: context_t): order_t;
begin
  return (issued[c] + 4 - answered[c]) % 4;
end;

function is_rx(c: context_t): boolean;
begin
  return c = 0;
end;

function holds(c: context_t): boolean;
begin
  return line.state != INVALID & line.context = c;
end;

function waiting(c: context_t): boolean;
begin
  for i: entry_t do
    if i < entry_count & entries[i].context = c then
      return true;
    end;
  end;
  return false;
end;

function write_back_queued(c: context_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].write_back & queue[i].context = c then
      return true;
    end;
  end;
  return false;
end;

function write_back_on_link(c: context_t): boolean;
begin
  for i: 0..MEMORY_SLOTS-1 do
    if i < to_memory_count & to_memory[i].write_back & to_memory[i].context = c then
      return true;
    end;
  end;
  return false;
end;

function write_backs_queued(): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].write_back then
      n := n + 1;
    end;
  end;
  return n;
end;

function rx_resident(): boolean;
begin
  return line.state = VALID & line.context = 0;
end;

function scanner_room(): boolean;
begin
  return !RESYNC | to_scanner_count < SCANNER_MESSAGES;
end;

function scanner_holds(message: scanner_message_t): boolean;
begin
  for i: 0..SCANNER_MESSAGES-1 do
    if i < to_scanner_count & to_scanner[i] = message then
      return true;
    end;
  end;
  return false;
end;

function entry_for(position: position_t): boolean;
begin
  for i: 0..QUEUE_ENTRIES-1 do
    if i < queue_entries & confirm_queue[i] = position then
      return true;
    end;
  end;
  return false;
end;

procedure send_scanner(message: scanner_message_t);
begin
  if to_scanner_count = SCANNER_MESSAGES then
    error "scanner channel overflow";
  end;
  to_scanner[to_scanner_count] := message;
  to_scanner_count := to_scanner_count + 1;
end;

procedure take_scanner(i: 0..SCANNER_MESSAGES-1);
begin
  for j: 0..SCANNER_MESSAGES-2 do
    if j >= i & j + 1 < to_scanner_count then
      to_scanner[j] := to_scanner[j + 1];
    end;
  end;
  to_scanner_count := to_scanner_count - 1;
  undefine to_scanner[to_scanner_count];
end;

procedure end_wait();
begin
  line.waiting := false;
  undefine line.position;
  undefine line.confirmed;
  undefine line.passed;
end;

procedure clear_resync();
begin
  undefine line.resync;
  undefine line.waiting;
  undefine line.start_needed;
  undefine line.position;
  undefine line.confirmed;
  undefine line.passed;
  undefine line.ended;
  undefine line.ended_position;
end;

-- resync rules of an RX hit (jump: out of order, or past the position)
procedure resync_lookup(jump: boolean);
begin
  if !line.resync then
    if jump then
      line.resync := true;
      send_scanner(START);
    end;
  elsif line.waiting & jump then
    -- Mark the wait as ended by this lookup while a commit for its position
    -- can still reach the line.
    if entry_for(line.position) | commit_pending & commit_position = line.position then
      line.ended := true;
      line.ended_position := line.position;
    end;
    end_wait();
    line.start_needed := true;
  else
    -- the new expected number falls short of the position
    if line.waiting then
      line.passed := false;
    end;
    if line.start_needed then
      line.start_needed := false;
      send_scanner(START);
    end;
  end;
end;

-- a miss may take the way once it is free or evictable
function can_allocate(c: context_t): boolean;
begin
  if holds(c) | write_back_queued(c) then
    return false;
  end;
  if line.state = INVALID then
    return true;
  end;
  return line.state = VALID & line.pins = 0 & !waiting(line.context)
         & (!line.dirty | write_backs_queued() < WB_DEPTH);
end;

function first_of_context(i: entry_t): boolean;
begin
  for j: entry_t do
    if j < i & entries[j].context = entries[i].context then
      return false;
    end;
  end;
  return true;
end;

function ready(i: entry_t): boolean;
var c: context_t;
begin
  c := entries[i].context;
  if !first_of_context(i) then
    return false;
  end;
  return (line.state = VALID & line.context = c) | can_allocate(c);
end;

-- copies of a context other than the line go stale on a write
procedure write_line();
var c: context_t;
begin
  c := line.context;
  memory[c] := false;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].write_back & queue[i].context = c then
      queue[i].fresh := false;
    end;
  end;
  for i: 0..MEMORY_SLOTS-1 do
    if i < to_memory_count & to_memory[i].write_back & to_memory[i].context = c then
      to_memory[i].fresh := false;
    end;
  end;
  for i: 0..FILL_BEATS-1 do
    if i < from_memory_count & from_memory[i].state_beat & from_memory[i].context = c then
      from_memory[i].fresh := false;
    end;
    if i < fill_count & fill_buffer[i].state_beat & fill_buffer[i].context = c then
      fill_buffer[i].fresh := false;
    end;
  end;
end;

procedure push_queue(write_back: boolean; c: context_t; fresh: boolean);
begin
  if queue_count = QUEUE_DEPTH then
    error "bank queue overflow";
  end;
  queue[queue_count].write_back := write_back;
  queue[queue_count].context := c;
  if write_back then
    queue[queue_count].fresh := fresh;
  end;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function first_on_link(i: 0..MEMORY_SLOTS-1): boolean;
begin
  if !MEMORY_KEEPS_ORDER then
    return true;
  end;
  for j: 0..MEMORY_SLOTS-1 do
    if j < i & to_memory[j].context = to_memory[i].context then
      return false;
    end;
  end;
  return true;
end;

procedure remove_to_memory(i: 0..MEMORY_SLOTS-1);
begin
  for j: 0..MEMORY_SLOTS-2 do
    if j >= i & j + 1 < to_memory_count then
      to_memory[j] := to_memory[j + 1];
    end;
  end;
  to_memory_count := to_memory_count - 1;
  undefine to_memory[to_memory_count];
end;

procedure pop_from_memory();
begin
  for i: 0..FILL_BEATS-2 do
    if i + 1 < from_memory_count then
      from_memory[i] := from_memory[i + 1];
    end;
  end;
  from_memory_count := from_memory_count - 1;
  undefine from_memory[from_memory_count];
end;

procedure pop_fill_buffer();
begin
  for i: 0..FILL_BEATS-2 do
    if i + 1 < fill_count then
      fill_buffer[i] := fill_buffer[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
  in_ungranted := in_ungranted + 1;
end;

-- The channel has room for every credit and link change that can be in
-- flight, so only surplus credits overflow it.
procedure push_signal(event: signal_t);
begin
  if signal_count = SIGNALS then
    error "inbound credit overflow on the link";
  end;
  signals[signal_count] := event;
  signal_count := signal_count + 1;
end;

procedure pop_signal();
begin
  for i: 0..SIGNALS-2 do
    if i + 1 < signal_count then
      signals[i] := signals[i + 1];
    end;
  end;
  signal_count := signal_count - 1;
  undefine signals[signal_count];
end;

function inbound_credits_on_wire(): beat_count_t;
var n: beat_count_t;
begin
  n := 0;
  for i: 0..SIGNALS-1 do
    if i < signal_count & signals[i] = CREDIT then
      n := n + 1;
    end;
  end;
  return n;
end;

function down_pending(): boolean;
begin
  for i: 0..SIGNALS-1 do
    if i < signal_count & signals[i] = DOWN then
      return true;
    end;
  end;
  return false;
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

procedure answer(c: context_t; order: order_t);
begin
  assert order = answered[c] "response out of order";
  assert line.fresh "response carries stale record state";
  answered[c] := (answered[c] + 1) % 4;
  if issued[c] = answered[c] then
    issued[c] := 0;
    answered[c] := 0;
  end;
end;

procedure hit(c: context_t; order: order_t; jump: boolean);
begin
  if line.pins = PIN_LIMIT then
    error "pin count overflow";
  end;
  line.pins := line.pins + 1;
  owed[c] := owed[c] + 1;
  if is_rx(c) then
    line.dirty := true;
    write_line();
    if RESYNC then
      resync_lookup(jump);
    end;
  end;
  answer(c, order);
end;

-- victim selection and fill request
procedure allocate(c: context_t);
begin
  if line.state = VALID then
    assert !waiting(line.context) "victim has waiting lookups";
    if line.dirty then
      push_queue(true, line.context, line.fresh);
      if RESYNC & is_rx(line.context) then
        queue[queue_count - 1].resync := line.resync;
      end;
    end;
    if RESYNC & is_rx(line.context) then
      send_scanner(CANCEL);
    end;
  end;
  clear_resync();
  line.state := FILLING;
  line.context := c;
  line.keys := false;
  line.pins := 0;
  line.committed_pins := 0;
  line.dirty := false;
  undefine line.fresh;
  push_queue(false, c, false);
end;

procedure clear_block();
begin
  line.state := INVALID;
  undefine line.context;
  undefine line.keys;
  line.pins := 0;
  line.committed_pins := 0;
  undefine line.dirty;
  undefine line.fresh;
  clear_resync();
  undefine entries;
  entry_count := 0;
  undefine queue;
  queue_count := 0;
  undefine fill_buffer;
  fill_count := 0;
  out_credits := 0;
  in_ungranted := 0;
  for c: context_t do
    issued[c] := 0;
    answered[c] := 0;
    owed[c] := 0;
  end;
  owed_before_commit := 0;
  undefine to_scanner;
  to_scanner_count := 0;
  slot := false;
  refused_start := false;
  undefine event;
  event_pending := false;
  undefine confirm_queue;
  queue_entries := 0;
  commit_pending := false;
  undefine commit_position;
end;

startstate "core reset released"
begin
  clear_block();
  undefine to_memory;
  to_memory_count := 0;
  out_credit_wire := 0;
  undefine signals;
  signal_count := 0;
  undefine from_memory;
  from_memory_count := 0;
  for c: context_t do
    memory[c] := true;
  end;
  memory_up := false;
  memory_ungranted := 0;
  memory_in_credits := 0;
  fill_active := false;
  undefine fill_context;
  undefine fill_next_state;
  link_up := false;
  in_reset := true;
  resets := 0;
  memory_resync := false;
end;

-- engines

ruleset c: context_t; jump: boolean do

  rule "lookup"
    !in_reset & entry_count < MISS_ENTRIES
    & outstanding(c) < LOOKUPS & outstanding(c) + owed[c] < PIN_LIMIT
    & scanner_room() & (jump -> RESYNC & is_rx(c))
  ==>
  var order: order_t;
  begin
    order := issued[c];
    issued[c] := (issued[c] + 1) % 4;
    if line.state = VALID & line.context = c & !waiting(c) then
      hit(c, order, jump);
    else
      if entry_count = MISS_ENTRIES then
        error "miss table overflow";
      end;
      entries[entry_count].context := c;
      entries[entry_count].order := order;
      entry_count := entry_count + 1;
      if first_of_context(entry_count - 1) & can_allocate(c) then
        allocate(c);
      end;
    end;
  end;

end;

ruleset c: context_t; write: boolean; position: position_t do
    rule "update"
      !in_reset & owed[c] > 0
      & (position != 0 -> write & RESYNC & is_rx(c) & UPDATE_WRITES_IN_RESYNC & rx_resident() & line.waiting)
    ==>
    var earlier: boolean;
    var held: boolean;
    begin
      -- The engine sends the updates of a context in the order of the hit
      -- responses, so those owed at a commit arrive first after it.
      earlier := is_rx(c) & owed_before_commit > 0;
      if earlier then
        owed_before_commit := owed_before_commit - 1;
      end;
      owed[c] := owed[c] - 1;

      if line.state = VALID & line.context = c & line.pins > 0 then
        line.pins := line.pins - 1;
        held := line.committed_pins > 0;
        if held then
          line.committed_pins := line.committed_pins - 1;
        end;

        -- An update of a line in resync writes nothing, or it could replace the
        -- position that the line waits for. One that releases a pin held at the
        -- commit carries a record from before it, so it writes nothing either.
        if write & !held & !(RESYNC & is_rx(c) & line.resync & !UPDATE_WRITES_IN_RESYNC) then
          assert !earlier "update owed from before the commit writes after it";
          line.dirty := true;
          write_line();
          if RESYNC & is_rx(c) & line.waiting then
            line.position := position;
            line.confirmed := false;
          end;
        end;
      else
        error "update dropped";
      end;
    end;
end;

-- replays

ruleset i: entry_t; jump: boolean do
  rule "replay"
    !in_reset & i < entry_count & ready(i)
    & scanner_room() & (jump -> RESYNC & is_rx(entries[i].context))
  ==>
  var c: context_t;
  var order: order_t;
  begin
    c := entries[i].context;
    order := entries[i].order;
    if line.state = VALID & line.context = c then
      remove_entry(i);
      hit(c, order, jump);
    else
      allocate(c);
    end;
  end;
end;

-- outbound link

rule "send to context memory"
  link_up & out_credits > 0 & queue_count > 0
==>
begin
  if to_memory_count = MEMORY_SLOTS then
    error "context memory buffer overflow";
  end;
  to_memory[to_memory_count] := queue[0];
  to_memory_count := to_memory_count + 1;
  out_credits := out_credits - 1;
  pop_queue();
end;

rule "grant outbound credit"
  memory_up & memory_ungranted > 0
==>
begin
  memory_ungranted := memory_ungranted - 1;
  out_credit_wire := out_credit_wire + 1;
end;

rule "receive outbound credit"
  out_credit_wire > 0
==>
begin
  out_credit_wire := out_credit_wire - 1;
  if link_up then
    if out_credits = MEMORY_SLOTS then
      error "outbound credit overflow";
    end;
    out_credits := out_credits + 1;
  end;
end;

-- context memory

-- Memory may serve messages out of order, but never overtakes an earlier
-- message of the same context.
ruleset i: 0..MEMORY_SLOTS-1 do

  rule "apply write-back"
    memory_up & i < to_memory_count & to_memory[i].write_back & first_on_link(i)
  ==>
  begin
    memory[to_memory[i].context] := to_memory[i].fresh;
    if RESYNC & is_rx(to_memory[i].context) then
      memory_resync := to_memory[i].resync;
    end;
    remove_to_memory(i);
    memory_ungranted := memory_ungranted + 1;
  end;

  rule "take fill request"
    memory_up & i < to_memory_count & !to_memory[i].write_back & first_on_link(i)
    & !fill_active
  ==>
  begin
    fill_active := true;
    fill_context := to_memory[i].context;
    fill_next_state := false;
    remove_to_memory(i);
    memory_ungranted := memory_ungranted + 1;
  end;

end;

rule "send fill beat"
  memory_up & fill_active & memory_in_credits > 0
==>
begin
  from_memory[from_memory_count].state_beat := fill_next_state;
  from_memory[from_memory_count].context := fill_context;
  if fill_next_state then
    from_memory[from_memory_count].fresh := memory[fill_context];
    if RESYNC & is_rx(fill_context) then
      from_memory[from_memory_count].resync := memory_resync;
    end;
    fill_active := false;
    undefine fill_context;
    undefine fill_next_state;
  else
    undefine from_memory[from_memory_count].fresh;
    fill_next_state := true;
  end;
  from_memory_count := from_memory_count + 1;
  memory_in_credits := memory_in_credits - 1;
end;

-- inbound link

rule "grant inbound credit"
  link_up & in_ungranted > 0
==>
begin
  in_ungranted := in_ungranted - 1;
  push_signal(CREDIT);
end;

rule "receive fill beat"
  from_memory_count > 0
==>
begin
  if link_up then
    if fill_count = FILL_BEATS then
      error "fill beat without credit";
    end;
    fill_buffer[fill_count] := from_memory[0];
    fill_count := fill_count + 1;
  end;
  pop_from_memory();
end;

-- expander and fill writes

rule "write keys"
  fill_count > 0 & !fill_buffer[0].state_beat
==>
begin
  if !(line.state = FILLING & line.context = fill_buffer[0].context & !line.keys) then
    error "unexpected key beat";
  end;
  line.keys := true;
  pop_fill_buffer();
end;

rule "write state"
  fill_count > 0 & fill_buffer[0].state_beat
==>
begin
  if !(line.state = FILLING & line.context = fill_buffer[0].context & line.keys) then
    error "unexpected state beat";
  end;
  assert fill_buffer[0].fresh "fill carries stale record state";
  line.state := VALID;
  line.fresh := fill_buffer[0].fresh;
  undefine line.keys;
  if RESYNC & is_rx(line.context) then
    line.resync := fill_buffer[0].resync;
    line.start_needed := fill_buffer[0].resync;
    line.waiting := false;
    line.ended := false;
  end;
  pop_fill_buffer();
end;

-- scanner

ruleset i: 0..SCANNER_MESSAGES-1; refused: boolean do
  rule "scanner takes a start or cancel"
    i < to_scanner_count & (i > 0 -> !STARTS_WITH_CANCELS & to_scanner[i] = START)
    & (refused -> to_scanner[i] = START & !slot & !refused_start)
  ==>
  begin
    if to_scanner[i] = CANCEL then
      slot := false;
    elsif refused then
      refused_start := true;
    else
      slot := true;
    end;
    take_scanner(i);
  end;
end;

rule "refusal reaches the bank"
  refused_start
==>
begin
  refused_start := false;
  if rx_resident() & line.resync then
    line.start_needed := true;
  end;
end;

ruleset position: position_t do
  rule "scanner confirms a boundary"
    slot & !event_pending
  ==>
  begin
    slot := false;
    event.kind := CONFIRM;
    event.position := position;
    event_pending := true;
  end;
end;

rule "slot freed by the idle time"
  slot & !event_pending
==>
begin
  slot := false;
  event.kind := TIMEOUT;
  event_pending := true;
end;

-- A restart makes a flow in resync send a new start.
procedure restart();
begin
  if rx_resident() & line.resync then
    line.start_needed := true;
    end_wait();
  end;
end;

-- Other flows can fill the confirmation queue, so the top may find it full
-- whatever this flow holds in it.
-- The environment also chooses whether the flow's expected sequence number
-- has passed the confirmed position.
ruleset full: boolean; passed: boolean do
  rule "top passes a scanner event to the bank"
    event_pending & (queue_entries = QUEUE_ENTRIES -> full)
    & (event.kind = TIMEOUT -> !full)
    & (passed -> event.kind = CONFIRM & !full & rx_resident() & line.resync)
  ==>
  begin
    event_pending := false;
    if event.kind = TIMEOUT | full then
      restart();
    else
      confirm_queue[queue_entries] := event.position;
      queue_entries := queue_entries + 1;
      if rx_resident() then
        if !line.resync then
          if !CONFIRM_NEEDS_RESYNC then
            error "confirmation rewrites a flow that is in sequence";
          end;
        elsif passed & PASSED_CONFIRM_RESTARTS then
          restart();
        else
          line.waiting := true;
          line.position := event.position;
          line.confirmed := true;
          line.passed := passed;
          line.ended := false;
          undefine line.ended_position;
          line.dirty := true;
          write_line();
        end;
      end;
    end;
    undefine event;
  end;
end;

rule "host commits the oldest confirmation"
  !in_reset & queue_entries > 0 & !commit_pending
==>
begin
  commit_pending := true;
  commit_position := confirm_queue[0];
  for i: 0..QUEUE_ENTRIES-1 do
    if i + 1 < queue_entries then
      confirm_queue[i] := confirm_queue[i + 1];
    end;
  end;
  queue_entries := queue_entries - 1;
  undefine confirm_queue[queue_entries];
end;

rule "commit reaches the bank"
  commit_pending
==>
var applied: boolean;
var raced: boolean;
begin
  if rx_resident() & line.resync then
    applied := line.waiting & line.position = commit_position;
    raced := line.ended & line.ended_position = commit_position;

    -- a commit that compares the line as it was before the lookup
    if !COMMIT_SEES_LOOKUP & raced then
      applied := true;
    end;

    if applied then
      assert !line.waiting | line.confirmed "commit applies to a position that no confirmation set";
      assert !raced "commit applied after a lookup ended its wait";
      line.resync := false;
      line.start_needed := false;
      end_wait();
      if COMMIT_COUNTS_PINS then
        line.committed_pins := line.pins;
      end;
      owed_before_commit := owed[0];
      line.dirty := true;
      write_line();
    end;
    line.ended := false;
    undefine line.ended_position;
  end;
  commit_pending := false;
  undefine commit_position;
end;

-- core reset

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_block();
  link_up := false;
  in_reset := true;
  push_signal(DOWN);
end;

-- The block's credits and ctx_link_up reach context memory through the same
-- registers, so memory sees them in the order they were sent.
rule "context memory takes inbound credit"
  signal_count > 0 & signals[0] = CREDIT
==>
begin
  if !memory_up then
    error "inbound credit while the link is down";
  end;
  if memory_in_credits = FILL_BEATS then
    error "inbound credit overflow";
  end;
  memory_in_credits := memory_in_credits + 1;
  pop_signal();
end;

-- a memory that samples credits apart from ctx_link_up
ruleset i: 0..SIGNALS-1 do
  rule "context memory takes a credit ahead of the link state"
    !CREDITS_WITH_LINK & i > 0 & i < signal_count & signals[i] = CREDIT
  ==>
  begin
    if memory_up then
      memory_in_credits := memory_in_credits + 1;
    end;
    for j: 0..SIGNALS-2 do
      if j >= i & j + 1 < signal_count then
        signals[j] := signals[j + 1];
      end;
    end;
    signal_count := signal_count - 1;
    undefine signals[signal_count];
  end;
end;

-- Context memory keeps the write-backs it has taken and drops the rest. The
-- block's dirty lines are lost, so what memory then holds is the latest state.
rule "context memory sees link down"
  signal_count > 0 & signals[0] = DOWN
==>
begin
  for i: 0..MEMORY_SLOTS-1 do
    if i < to_memory_count & to_memory[i].write_back then
      memory[to_memory[i].context] := to_memory[i].fresh;
      if RESYNC & is_rx(to_memory[i].context) then
        memory_resync := to_memory[i].resync;
      end;
    end;
  end;
  undefine to_memory;
  to_memory_count := 0;
  fill_active := false;
  undefine fill_context;
  undefine fill_next_state;
  memory_ungranted := 0;
  memory_in_credits := 0;
  memory_up := false;
  for c: context_t do
    memory[c] := true;
  end;
  pop_signal();
end;

-- The reset lasts until memory has seen the link go down and everything it
-- sent before then has arrived and been dropped.
rule "core reset ends"
  in_reset
  & (RESET_WAITS -> (!down_pending() & !memory_up & from_memory_count = 0 & out_credit_wire = 0))
==>
begin
  in_reset := false;
  link_up := true;
  in_ungranted := FILL_BEATS;
  push_signal(UP);
end;

rule "context memory sees link up"
  signal_count > 0 & signals[0] = UP
==>
begin
  memory_up := true;
  memory_ungranted := MEMORY_SLOTS;
  pop_signal();
end;

-- properties

invariant "outbound credits conserved"
  (link_up & memory_up & !down_pending())
  -> out_credits + out_credit_wire + to_memory_count + memory_ungranted = MEMORY_SLOTS;

invariant "inbound credits conserved"
  (link_up & memory_up & !down_pending())
  -> in_ungranted + inbound_credits_on_wire() + memory_in_credits
     + from_memory_count + fill_count = FILL_BEATS;

invariant "one owner"
  forall c: context_t do
    (line.state = VALID & line.context = c)
    -> !(write_back_queued(c) | write_back_on_link(c))
  end;

invariant "one write-back in flight"
  forall c: context_t do
    !(write_back_queued(c) & write_back_on_link(c))
  end;

function fill_request_queued(c: context_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & !queue[i].write_back & queue[i].context = c then
      return true;
    end;
  end;
  for i: 0..MEMORY_SLOTS-1 do
    if i < to_memory_count & !to_memory[i].write_back & to_memory[i].context = c then
      return true;
    end;
  end;
  return false;
end;

cover "write-back and fill request of one context in flight"
  exists c: context_t do
    (write_back_queued(c) | write_back_on_link(c)) & fill_request_queued(c)
  end;

cover "fill served ahead of an earlier write-back"
  fill_active & to_memory_count > 0 & to_memory[0].write_back;

-- The reset covers are met at once in the run without resets.
cover "core reset with a fill on the link"
  RESETS = 0 | in_reset & (fill_active | from_memory_count > 0);

cover "core reset with a write-back at memory"
  RESETS = 0 | in_reset & memory_up & exists i: 0..MEMORY_SLOTS-1 do
    i < to_memory_count & to_memory[i].write_back
  end;

cover "lookups of both contexts waiting"
  exists c: context_t do exists d: context_t do
    c != d & waiting(c) & waiting(d)
  end end;

cover "every outbound credit in use"
  link_up & memory_up & out_credits = 0 & out_credit_wire = 0 & memory_ungranted = 0;

invariant "a flow in resync is never stranded"
  (RESYNC & rx_resident() & line.resync)
  -> (slot & !scanner_holds(CANCEL)) | scanner_holds(START) | refused_start
     | line.start_needed | event_pending
     | (line.waiting & (entry_for(line.position)
                        | commit_pending & commit_position = line.position));

cover "confirmation, commit and refill of the flow in flight together"
  !RESYNC | event_pending & event.kind = CONFIRM & commit_pending
  & line.state = FILLING & line.context = 0;

cover "restart, commit and refill of the flow in flight together"
  !RESYNC | event_pending & event.kind = TIMEOUT & commit_pending
  & line.state = FILLING & line.context = 0;

cover "waiting flow sends a new start"
  !RESYNC | rx_resident() & line.waiting & scanner_holds(START);

invariant "no flow waits for a position that it has passed"
  (RESYNC & rx_resident() & line.resync & line.waiting) -> !line.passed;

cover "commit on its way to a flow whose wait a lookup ended"
  !RESYNC | rx_resident() & line.resync & line.ended & commit_pending
  & commit_position = line.ended_position;

cover "update owed from before the commit of a flow in sequence"
  !RESYNC | owed_before_commit > 0 & rx_resident() & !line.resync;

liveness "flow leaves resync"
  !(RESYNC & rx_resident() & line.resync);

liveness "every lookup answered"
  forall c: context_t do outstanding(c) = 0 end;

liveness "link comes up"
  link_up & memory_up;
