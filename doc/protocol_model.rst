Protocol models
===============

The cache's protocol is checked with two Murphi models, run by the Rumur model
checker. The message model follows two contexts that share one cache line
through the bank, the ordered fill-request and write-back queue, the context
link with its credits, the expander and context memory, across core resets.
With resync enabled, it also follows the RX context through the scanner's
starts, cancels, confirmations and idle restarts, the confirmation queue and
the host's record-number commits.
The bank pipeline model follows one bank cycle by cycle, with its tag SRAM
row, the tag row register, the per-way flops, the miss table, the write-back
buffer, stop, replays, fill pairs, updates, and the commits and
confirmations held in the update stage. Both run at the smallest size
at which requests collide, with one write-back buffer entry (``WB_DEPTH`` = 1).

The models are in ``model/murphi``. What they found is listed as decisions
for the specification, findings on the plan, and one testbench case for each
counterexample in ``tests/cases/protocol_*.txt``.

Running the models
------------------

You need Debian's ``rumur`` package (``apt-get install rumur``). From the
repository root, run::

   make model

This runs ``make -C model/murphi model``. For every run, ``run_model.sh``
sets the run's constants in a copy of the model, generates the verifier with
Rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads with a
limit of five minutes. It prints a line for every step and one result line
for every run, and the last line counts the runs that passed and failed.
Logs, traces and generated files go to ``build/model`` (``OUT=`` moves them).
A run fails when the verifier cannot be generated or built, when it is
stopped at the time limit, or when its log has no state count. ``make model``
is not part of CI.

There are two kinds of run. The models as specified must pass: no invariant,
assertion or liveness property fails, every ``cover`` property is reached,
and no state is stuck. The broken variants each set one constant that undoes
one rule of the design, and must fail with the message named in the
Makefile. They show that every check can fail, and their counterexamples are
the testbench cases below.

.. list-table:: Runs as specified, from one ``make model`` (Rumur 2025.02.02, two threads, 13 min 28 s for all 30 runs)
   :header-rows: 1

   * - Run
     - Model and constants
     - States
     - Rules fired
     - Time
   * - ``protocol``
     - message model, up to two core resets
     - 264,981
     - 1,513,679
     - 9 s
   * - ``protocol_no_reset``
     - message model, ``RESETS`` = 0
     - 87,172
     - 442,594
     - 4 s
   * - ``protocol_resync``
     - message model with resync, ``RESETS`` = 0, one lookup a context
     - 3,821,254
     - 29,781,926
     - 152 s
   * - ``bank_pipeline``
     - bank model, oldest ready entry replays
     - 138,302
     - 1,696,867
     - 126 s
   * - ``bank_head_replay``
     - bank model, the head entry replays, ``MISS_ENTRIES`` = 2
     - 7,291
     - 79,777
     - 6 s
   * - ``bank_commit``
     - bank model with one confirmation and one commit, three contexts,
       ``MISS_ENTRIES`` = 2, one update owed a context
     - 149,594
     - 1,209,482
     - 79 s

The link part of the message model is run twice because a reset reaches a
quiescent state from anywhere, so with resets allowed the liveness properties
hold trivially before the last reset. The run without resets checks them on
every path.

Message model
-------------

``protocol.m`` has one bank with one set of one way, so contexts A and B
evict each other. Context A is an RX context, whose every hit writes its
record state, and context B is a TX context, written only by updates that
have flag bit 0 set. Each context has its own engine with up to three
lookups outstanding.

.. list-table:: Message model
   :header-rows: 1

   * - Part
     - What the model holds
   * - Engines
     - Lookups with a per-context order number, updates owed per context.
       A lookup is accepted only while the miss table has a free entry.
       An engine sends the updates of a context in the order of the hit
       responses that pinned it.
   * - Bank
     - The line (invalid, filling or valid, with pins, dirty bit and keys
       written), a four-entry miss table, and the ordered queue of fill
       requests and write-backs. A write-back holds the write-back buffer
       entry until it leaves the bank, and a miss whose victim is dirty
       waits while the buffer is full.
   * - Outbound link
     - Three outbound credits (15 in the design), credits in flight, and
       messages in context memory's buffer.
   * - Inbound link
     - Two inbound credits for the two-beat fill buffer, fill beats in
       flight, and the fill buffer. The block's credits, ``ctx_link_up`` low
       and ``ctx_link_up`` high travel to context memory in one ordered
       channel.
   * - Expander
     - Takes the key beat (the line's keys are written) and then the state
       beat (the line becomes valid), and returns one inbound credit for
       each beat.
   * - Context memory
     - The record state of each context, one fill at a time, messages of
       different contexts served in any order.
   * - Core reset
     - Clears the bank, the engines' tags and the block's credits, and
       lowers ``ctx_link_up``. It ends only once context memory has seen
       ``ctx_link_up`` low and everything that memory sent before then has
       arrived and been dropped.

Record state is abstracted to one bit for each copy (the line, a write-back,
a fill beat, context memory): fresh or stale. A write to the line makes every
other copy of that context stale. After a core reset, context memory's state
is the latest by definition, since the block's dirty state is lost.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Property
   * - Unexpected message
     - A key or state beat for a line that is not filling for its context, a
       beat or credit without a free place, a credit while the link is down,
       and an update that finds no pinned line are errors.
   * - Ownership
     - A context that is valid in the cache has no write-back in flight, and
       a context has at most one write-back in flight.
   * - Data
     - Every response and every fill carries fresh record state.
   * - Order
     - Responses of a context come in the order of its lookups.
   * - Credits
     - While the link is up on both sides, credits held, in flight and in use
       add up to three outbound and two inbound.
   * - Deadlock
     - From every state, a state with no lookup outstanding and a state with
       the link up on both sides can be reached, and no state is stuck.

The message model leaves out:

* more than one way and more than one bank. At one way the rule that a miss
  waits while its context's write-back is still in the buffer never takes
  effect, because the context that took the way must be filled first;
* the expander's sharing between banks and its 20 fill words, which are
  collapsed into the two beats;
* dispatch, pipeline timing, stop and replay requests, since a lookup is
  handled in one step;
* the top's link queue, which is merged with the bank's queue;
* APB and the counters.

Resync
~~~~~~

With ``RESYNC`` set, context A (the RX context) can go out of order, and
the model adds the scanner and the host. An RX hit of A chooses whether its
segment jumps: out of order when A is not in resync, or past the confirmed
position when A waits for its record number. When a confirmation reaches A
in resync, the model chooses whether A's expected sequence number has
already passed the confirmed position.

.. list-table:: Resync part of the message model
   :header-rows: 1

   * - Part
     - What the model holds
   * - Line
     - The resync flag, the wait flag, the start-needed mark and, while the
       line waits, the position it waits for (one of two). The count of pins
       that the line held when its record number was committed.
   * - Bank to scanner
     - One ordered channel of starts and cancels (two places). A lookup or
       replay waits while it is full. An eviction of A sends a cancel.
   * - Scanner
     - A's slot. A start is taken or, without a slot, refused. A slot can
       confirm a boundary at either position or be freed by the idle time.
       The refusal is one message back to the bank.
   * - Top
     - Passes the scanner's event to the bank. A confirmation is entered
       into the confirmation queue (one place for A). The queue may also be
       full with other flows' entries, and the confirmation then becomes a
       restart. An idle-time event becomes a restart.
   * - Host
     - Takes the oldest entry and sends one commit of its position at a
       time. A commit and an RX lookup of A are each one step, so each sees
       the whole effect of the other.
   * - Context memory
     - A's resync flag, written back with the record state and loaded by a
       fill, which also sets the start-needed mark and ends the wait.

.. list-table:: Resync checks
   :header-rows: 1

   * - Check
     - Property
   * - Never stranded
     - A resident flow in resync has a slot without a cancel behind it, a
       start or refusal on its way, a scanner event on its way, the
       start-needed mark, or a wait with a queue entry or commit in flight
       for its own position.
   * - Commit position
     - A commit is applied only to a position that a confirmation set.
   * - Passed position
     - No flow waits for a position that its expected sequence number has
       passed.
   * - Commit and lookup
     - A commit is never applied after an RX lookup ended the wait for its
       position (and was answered *resync*).
   * - Updates after a commit
     - An update owed by a hit answered before a commit never writes after
       the commit. The engine counts the updates it owes at each applied
       commit, and sends them first.
   * - Unexpected message
     - A confirmation that would rewrite a resident flow in sequence is an
       error. With decision 11 below it is dropped instead.
   * - Leaving resync
     - From every state, a state in which A is not resident in resync can be
       reached.
   * - Coverage
     - A confirmation, a commit and A's refill in flight together, the same
       with an idle restart in place of the confirmation, a waiting flow
       that sends a new start, a commit on its way to a flow whose wait a
       lookup ended, and an update owed from before the commit of a flow
       back in sequence.

The resync run is cut down to stay within the time limit. Each context has
one lookup outstanding, the pin limit is two, there are two outbound
credits and no core reset, and the scanner's port to the top holds one
event. The link part of the model is unchanged by resync (``protocol`` and
``protocol_no_reset`` give the same state counts with ``RESYNC`` off).
The resync part leaves out:

* record-number values and sequence numbers, which are reduced to a choice
  of two positions, a choice of jump on each RX hit and a choice, for each
  confirmation, of whether the flow has passed its position. The model
  cannot tell an expected number equal to the position from one short of
  it, which the reference model checks;
* the scanner's chain and payload words, so a slot may confirm at any time;
* other flows, except that they may fill the confirmation queue or every
  slot;
* timing, in particular the 32-cycle bound on a confirmation, the 16 cycles
  within which a commit and a lookup may take effect in either order, and
  the idle time, so a stale confirmation may arrive after any number of
  steps;
* core resets together with resync. One run of the resync model with
  ``RESETS`` = 1 passed in 226 s on two threads, too close to the time
  limit to be kept in ``make model``.

Bank pipeline model
-------------------

``bank_pipeline.m`` has one bank with one set of two ways (one row of a tag
SRAM), four contexts, a four-entry miss table and one write-back buffer
entry. The contexts are a scalar set, so states that differ only by a
renaming of contexts are stored once. Every rule is one clock cycle. The
environment chooses, for the cycle, what is issued, whether the engine sends
an update, and whether the write-back leaves the bank.

.. list-table:: Cycles of an issue in cycle t
   :header-rows: 1

   * - Cycle
     - Lookup or replay
     - Fill pair
   * - t
     - Issue. The tag SRAM samples the row at the end of the cycle.
     - Issue.
   * - t+1
     - Compare with the tag row register's bypass, way select and victim
       selection from the flops. Flops and miss table are written and the
       key and state SRAMs read at the end of the cycle. A miss loads the new
       row into the tag row register.
     - First word written.
   * - t+2
     - Beat 1's key read. A hit writes state SRAM 7.
     - Second word written. The last pair makes the line valid.

The bank cannot be issued to in the cycle after an issue. The tag row
register writes its row in the first cycle without a lookup or replay issue.
An update is taken when ``upd_ready`` (registered) is high, reads its tags in
a later cycle without an issue or a landing row, and releases its pin and
writes state SRAMs 2 to 5 in the next cycle, on the state SRAM edge between
two lookup reads. A fill word 17 or 18 in the bank's fill register voids
that compare, and the update reads its tags again.

A commit from the host (``COMMITS``) or a confirmation from the scanner
(``CONFIRMS``) is loaded into the update stage's hold at the end of its
compare cycle if it applies: a commit to a resident line that waits for its
record number, a confirmation to any resident line. While a message is
held, no update reads its tags, its line is never chosen as a victim, and
the bank raises stop. A commit reads state SRAM 3 in a cycle without a
lookup read or fill word 17 and is refused in the next cycle if its line no
longer waits. A confirmation reads state SRAM 7 in a cycle without a lookup
read, an RX result or fill word 19, and registers whether the flow has
passed its position. Each later result of the line renews that comparison.
The held message then reads its own tags in a free cycle and acts at the
end of that compare cycle X, provided that:

* X has no fill word 17;
* in cycle X-1 no lookup was in its compare cycle and no result of the line
  was in flight (``line_quiet``);
* for a commit, the line waited in X-1 without a wait end
  (``still_waiting``), and no tag row write is pending.

A commit whose line stopped waiting is refused at X. Otherwise a message
that cannot act reads its tags again. A commit writes the record, ends the
wait and writes the line's pin count into the owed count, the spare bits of
its tag entry, through the tag row register. A confirmation whose flow has
not passed its position makes the line wait, and one whose flow has passed
it restarts the flow. An update whose line has a non-zero owed count
releases its pin, writes no state and lowers the count through the tag row
register. If a row write is already pending, it reads its tags again.

Sequence numbers are reduced to choices. While a confirmation is held or a
line waits, each lookup chooses whether its segment runs past the line's
position, and a confirmation chooses whether the flow had already passed
its position when it is loaded. The scanner sends one confirmation at a
time, and only while no line waits.

Stop is computed from the miss table and the hold, registered at the bank
and again at the dispatcher, and bars new lookups only. ``req_replay`` is
registered and is low while a replay is in flight.

.. list-table:: Bank pipeline model checks
   :header-rows: 1

   * - Check
     - Property
   * - Keys (DR-5)
     - Both beats and the sideband of a hit come from the hit context's
       fill. A valid or filling line keeps its tag, and no context has two
       lines.
   * - Filled lines (DR-9)
     - A victim has no lookup waiting in the miss table.
   * - Miss table (DR-2)
     - No lookup finds the miss table full, and the fourth entry is used.
   * - Ports
     - At most one access to the tag SRAM, to each key SRAM and to each state
       SRAM in a cycle.
   * - Pins
     - No pin count passes its limit, and no update finds its line unpinned.
   * - Held messages
     - A commit or confirmation writes only a line that it holds. A commit
       is never applied after a lookup compared before its act ended the
       wait. A confirmation never makes a line wait for a position that its
       flow has passed, counting every lookup compared before the act. An
       update owed by a hit compared before a commit never writes state
       after the commit.
   * - Hold bound
     - A held message acts or is refused within ``HOLD_LIMIT`` (11) cycles
       of its load.
   * - Lost lookups and deadlock
     - From every state, a state with an empty miss table and no lookup in
       its compare can be reached, and no state is stuck.
   * - Coverage
     - A ``cover`` property for each of: full miss table, stop seen by the
       dispatcher, compare through the row register, update waiting beside
       a fill pair, miss waiting for the write-back buffer, every way
       pinned, filled line kept for its waiting lookups. With held messages
       also: a commit ready to act, a lookup beside a held message's read,
       an act held back by a lookup, a commit refused at its act, a
       confirmation renewed by a result, a waiting line, a wait ended by a
       lookup, an owed count in a tag entry, and an update that waits for
       the tag row register to lower it.

The checks of held messages follow the flow in ghost state that changes at
a lookup's compare, so that a lookup counts from the cycle in which it
compares, however late its result lands. The engine's count of the updates
it owes is taken at each commit. Order is not checked as a separate
property in this model, because the rule that a lookup joins behind every
entry of its context is what keeps it. The message model checks order.

A held message needs at least four cycles: its state read, the compare of
that read, its tag read and its tag compare. Stop reaches the dispatcher
three cycles after the load, so new lookups end there, but the entries
already in the miss table can still replay, and fill pairs still run. In
the longest wait the model finds, fill word 17 takes the read cycle once,
and each of the two entries replays after the hold is ready to act. A
replay takes the tag port in its issue cycle, and its compare and its
result each keep the line from being quiet in the next cycle, so each costs
the hold three cycles. That gives 3 + 2 × 3 + 2 = 11 cycles. The bound is
exact at the run's size, because a run with ``HOLD_LIMIT`` = 10 fails. The
bound for the design's four entries is not established. Without stop while
held, new lookups keep the line busy and the bound fails
(``bank_hold_no_stop``).

The bank pipeline model leaves out:

* more than one set, so the set compare of the tag row register is not
  checked;
* the second tag SRAM and the three-bit tree LRU of four ways;
* the two engines' issue phases and the turn flag. Issues come from one
  source that may issue in any cycle in which the bank is free, which covers
  both engines' slots, and a lookup may be issued while a replay is
  requested, as the other engine's dispatcher can;
* the eight key fill pairs, collapsed into one;
* the link, the expander and context memory, replaced by an in-order queue of
  fill requests, and the order of write-backs and fill requests, which the
  message model covers;
* TX hits (every context writes state SRAM 7 on a hit), the response beats
  after the key reads, the resync flag (a confirmation applies to any
  resident line), the scanner's slot flag, restarts other than a passed
  confirmation, the commit's compare of the next header (a commit fails
  only for a line that no longer waits), the event outputs and the second
  place of the update queue;
* sequence numbers, reduced to the choices described above;
* pin counts above two and more than two updates owed for a context. The
  held-message runs have three contexts, two miss-table entries and at most
  one update owed for a context, to stay within the time limit.

Broken variants
---------------

.. list-table:: Broken variants (``make model``)
   :header-rows: 1

   * - Run
     - Constant
     - What is broken
     - Failure shown
   * - ``protocol_memory_order``
     - ``MEMORY_KEEPS_ORDER``
     - Context memory may serve a fill request before an earlier write-back
       of the same context.
     - fill carries stale record state
   * - ``protocol_short_reset``
     - ``RESET_WAITS``
     - The reset may end before context memory has seen the link go down.
     - outbound credits conserved, or inbound credit overflow on the link,
       whichever the two threads reach first
   * - ``protocol_credit_apart``
     - ``CREDITS_WITH_LINK``
     - Context memory samples credits apart from ``ctx_link_up``.
     - inbound credits conserved
   * - ``protocol_confirm_in_sequence``
     - ``CONFIRM_NEEDS_RESYNC``
     - A confirmation is applied to a resident context whatever its resync
       flag.
     - confirmation rewrites a flow that is in sequence
   * - ``protocol_confirm_passed``
     - ``PASSED_CONFIRM_RESTARTS``
     - A confirmation makes the flow wait even when its expected sequence
       number has passed the position.
     - no flow waits for a position that it has passed
   * - ``protocol_update_in_resync``
     - ``UPDATE_WRITES_IN_RESYNC``
     - An update with flag bit 0 writes the next header of a line that
       waits for its record number.
     - a flow in resync is never stranded
   * - ``protocol_update_after_commit``
     - ``COMMIT_COUNTS_PINS``
     - The bank keeps no count of the pins held at a commit, so updates
       owed from before it write once the flow is in sequence.
     - update owed from before the commit writes after it
   * - ``protocol_commit_race``
     - ``COMMIT_SEES_LOOKUP``
     - A commit compares the line as it was before an RX lookup that ended
       the wait, so both take effect.
     - commit applied after a lookup ended its wait
   * - ``protocol_start_after_cancel``
     - ``STARTS_WITH_CANCELS``
     - The scanner may take a start ahead of an earlier cancel of its flow.
     - a flow in resync is never stranded
   * - ``bank_no_row_bypass``
     - ``ROW_BYPASS``
     - No tag row register.
     - live lines keep their tags
   * - ``bank_row_landing``
     - ``BYPASS_WHILE_LANDING``
     - The register stops bypassing in the cycle its row is written.
     - live lines keep their tags
   * - ``bank_no_entry_pins``
     - ``ENTRY_PINS``
     - Miss-table entries do not pin their line.
     - victim has waiting lookups
   * - ``bank_waiting_entry_way``
     - ``WAIT_TAKES_WAY``
     - An entry that waited without a line keeps no way when its context is
       allocated.
     - victim has waiting lookups
   * - ``bank_stop_late``
     - ``STOP_FREE`` = 0
     - Stop rises only when no entry is free.
     - miss table overflow
   * - ``bank_stop_planned``
     - ``STOP_FREE`` = 2
     - The plan's threshold.
     - cover "miss table full" not hit
   * - ``bank_update_no_hold``
     - ``UPDATE_HOLD``
     - A fill word in the fill register does not void an update's compare.
     - state SRAM port conflict
   * - ``bank_commit_unkept``
     - ``COMMIT_KEEPS_LINE``
     - A held message's line can be taken as a victim between its load and
       its act.
     - held message writes a line it does not hold
   * - ``bank_hold_no_quiet``
     - ``LINE_QUIET``
     - A held message acts without waiting for a cycle with no lookup in
       its compare cycle and no result of its line before the act.
     - confirmation waits for a position that its flow has passed, or
       commit applied after a lookup ended its wait, whichever the two
       threads reach first
   * - ``bank_hold_no_still_waiting``
     - ``STILL_WAITING``
     - A commit acts without checking that its line still waited in the
       cycle before.
     - commit applied after a lookup ended its wait
   * - ``bank_hold_no_stop``
     - ``STOP_WHILE_HELD``
     - Stop does not rise while a message is held.
     - held message waits past its bound
   * - ``bank_commit_no_owed_count``
     - ``OWED_COUNT``
     - A commit writes no owed count, so every later update writes.
     - update owed from before the commit writes after it
   * - ``bank_confirm_not_renewed``
     - ``RENEW_PASSED``
     - A held confirmation keeps the comparison of its SRAM 7 read and
       ignores later results of its line.
     - confirmation waits for a position that its flow has passed
   * - ``bank_update_uncounted``
     - ``UPDATE_COUNTED``
     - The engine counts an update as applied once the bank has taken it.
     - pin count overflow
   * - ``bank_head_replay_four``
     - ``HEAD_REPLAY``
     - Only the head entry replays, with four entries at two ways.
     - liveness "every lookup answered" violated

Decisions for the specification
-------------------------------

These rules were needed to make the models pass, and the specification does
not state them yet. They belong in the interface specification's sections
Context link, Pins and Replacement, and in the bank's own specification.

1. Context memory samples ``ctx_in_credit`` together with ``ctx_link_up`` and
   counts every credit that arrives with ``ctx_link_up`` high. The block
   sends no credit before the cycle in which ``ctx_link_up`` is high.
2. When context memory sees ``ctx_link_up`` low, it applies every write-back
   it has taken, drops every fill request it has not answered and any fill
   in progress, and forgets all credits. The specification must give the
   longest time context memory may take to see ``ctx_link_up`` low. The
   minimum core reset (16 cycles) must cover that time plus the link's delay
   in both directions, so that everything memory sent before it saw the link
   go down arrives while the block is still in reset.
3. Context memory may answer messages of different contexts in any order, but
   applies a write-back before it answers any later fill request of the same
   context.
4. The pin count (five bits) must not pass 31. An engine must therefore
   keep the lookups of one context that are outstanding, or answered and
   without an applied update, within a stated bound. An update counts as
   applied only when the bank has read its tags, so the bound must leave room
   for the updates that the top and the bank can hold (24 leaves room for
   seven).
5. Miss-table entries are matched by context (connection ID and direction).
   A lookup joins behind any entry of its context, also one that waits
   without a line, and when an entry is given a line every entry of its
   context takes that way, so that all of them pin it.
6. The tag row register bypasses reads of its set up to and including the
   cycle in which its row is written, because the data read in that cycle
   was sampled before the write. Its write takes the tag SRAM port in the
   first cycle without a lookup or replay issue, ahead of an update.
7. An update reads its tags only in a cycle with no lookup or replay issue
   and no tag row write. It releases its pin and writes state SRAMs 2 to 5 at
   the end of the next cycle, which no lookup read uses, so that a bank that
   takes a lookup every two cycles also applies an update every two cycles.
   A fill word 17 or 18 in the bank's fill word register at that compare
   voids it, and the update reads its tags again. Its pin release is then never seen by a victim selection
   before its state write has landed.
8. Stop rises while at most one miss-table entry is free. With the registers
   at the bank and the dispatcher, one lookup issued before the dispatcher
   sees stop can still reach its compare, so one free entry is enough. The
   plan's two never lets the fourth entry be used.
9. For a granted replay, the bank replays the oldest entry of that engine
   that can proceed: its line is valid, or it has no line and its set offers
   a victim (decision 10) that is clean or finds room in the write-back
   buffer. ``req_replay`` is raised while such an entry exists and no replay
   is in flight. A replay granted when none can proceed replays the oldest
   entry, which keeps its entry and sends no response.
10. A miss takes the way that the tree LRU points to among the eligible
    ways, valid or not. A way is eligible when it has no pins, no miss-table
    entry and no fill in flight. When that way is dirty and the write-back
    buffer is full, the miss keeps its entry, takes no other way, and
    chooses again once an entry has left the buffer. A miss whose context is
    still in the write-back buffer waits.

The message model has one way, where decision 10 is the model's own rule. The
bank pipeline model follows decision 10 with its two ways and one LRU bit.
At the model's size it reaches the same states as a rule that takes an
invalid way first and passes over a dirty way while the buffer is full, but
its steps differ: a miss whose least recently used way is dirty waits for
the buffer even when the other way is eligible.

The resync part of the message model needed six more rules, which the
interface specification states under Payload tap and resync, Pins and
Record-advance updates.

11. A confirmation is applied only to a resident context whose resync flag
    is set and whose expected sequence number has not passed the position
    (an expected number equal to the position has not passed it). A
    confirmation of a flow in resync that has passed the position acts as a
    restart, so the flow stays in resync, does not wait and sends a new
    start on its next RX lookup. It is counted in UPDATES_DROPPED, as is
    any other confirmation that is not applied. Every confirmation is still
    entered into the confirmation queue, because the top does not know the
    line's state, and the host's commit for a confirmation that was not
    applied is dropped.
12. An update of an RX context whose resync flag is set releases its pin
    and writes nothing. An engine may send the update of an earlier
    in-sequence hit after the flow has gone into resync and been
    confirmed, and its next header would replace the confirmed position.
13. Starts and cancels reach the scanner in the order in which the bank
    sent them.
14. A commit records the line's pin count. Each later update of the line
    releases its pin and, while that count is non-zero, lowers it and
    writes nothing. A fill or an allocation of the line clears the count.
    The engine sends the updates of a context in the order of the hit
    responses that pinned it, so these updates are exactly those owed by
    hits answered before the commit, whose record state the commit has
    replaced.
15. A commit and an RX lookup of the same flow take effect in one order or
    the other, and each sees the whole effect of the other. A commit that
    comes after the lookup that ended the wait is dropped and counted, and
    the flow stays in resync.
16. An RX lookup whose ``seq + len`` has passed the position that its flow
    waits for ends the wait, also when it finds the start-needed mark. The
    start then goes out on the next RX lookup.

Findings on the plan
--------------------

The models found these faults and gaps in the plan and the interface
specification. The last three were found by reasoning while writing the
models and are not modelled.

* The interface specification puts no bound on the updates an engine may
  leave unsent (Pins: "at any time after beat 0"). With 16 tags and
  unanswered updates, one context's pin count can pass 31, wrap, and leave a
  pinned line evictable. Decision 4 closes it.
* Replaying only the head entry for an engine is deadlock-free only while
  the miss table holds no more entries than a set has ways. The full design
  meets this with no margin (four and four). The model shows the deadlock at
  two ways and four entries: a miss that waits without a line at the head,
  with lines taken behind it by later misses that count as pins. Decision 9
  removes the limit and lets other flows' misses be answered while one
  waits.
* The plan's join rule (a lookup joins when its line is filling or has
  entries) misses a context that waits without a line. Decision 5 is needed
  for DR-9 to hold.
* The plan gives no rule for when an update writes the state SRAMs. It can
  collide with the state words of a fill pair (decision 7).
* Stop is raised one entry early (decision 8). This wastes an entry and
  leaves miss-table logic that no test can reach, against the coverage
  target.
* The interface specification does not say how context memory counts a
  credit sent as the link comes up, or how soon it must react to
  ``ctx_link_up`` low (decisions 1 and 2).
* A confirmation must clear the resync flag (bit 480), which is in state
  SRAM 7 with the expected sequence number. The state SRAMs have no write
  mask, so both a confirmation and an RX hit rewrite that word from a copy
  each read earlier, and one can undo the other (a lost confirmation leaves
  the flow in resync for good). Keeping the resync flag of each line in a
  flop, written into bit 480 on a write-back and loaded from fill word 19,
  avoids it. The bank-top contract also says updates write state SRAMs 2 to
  5 only, which a confirmation cannot keep.
* An update writes the next header and the offset into state word 3, whose
  bits 223:208 are to be kept as filled. Without a write mask the bank must
  read the word first or the specification must make those bits zero.
* A set whose ways are kept pinned by another engine's steady hits can hold
  a miss for as long as those hits go on. Its engine's queue for that bank
  fills and the engine's lookup port stalls. The models check only that an
  answer stays reachable, not that it comes within a bound.
* A flow that waits for its record number leaves the wait only by a commit,
  a restart, a fill or an RX lookup that passes the position. A host that
  pops an entry without committing it leaves a paused flow in resync until
  its next RX lookup passes the position. The host model always commits.

Counterexamples and testbench cases
-----------------------------------

Each case file gives the sequence of messages or cycles that broke a model
and the testbench case that covers it.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - The testbench case must check
   * - ``protocol_link_up_credit``
     - message model (first version), ``protocol_credit_apart``
     - Two inbound credits counted after the link comes up, and two fills
       back to back.
   * - ``protocol_short_reset``
     - ``protocol_short_reset``
     - No more messages than credits granted after a minimum-length core
       reset during credit grants.
   * - ``protocol_write_back_order``
     - ``protocol_memory_order``
     - Every fill of a context after its earlier write-backs, with a
       reordering context-memory model.
   * - ``protocol_tag_row_bypass``
     - bank model (first version), ``bank_no_row_bypass``,
       ``bank_row_landing``
     - One fill request and in-order answers for two lookups of a new
       context two cycles apart.
   * - ``protocol_filled_line_pins``
     - ``bank_no_entry_pins``
     - A just-filled line kept until its waiting lookup is answered.
   * - ``protocol_waiting_entry_way``
     - bank model (first version), ``bank_waiting_entry_way``
     - A context's second waiting lookup answered before its line is
       evicted.
   * - ``protocol_stop_delay``
     - ``bank_stop_late``
     - No lost lookup, all four entries used, with misses every second
       cycle.
   * - ``protocol_update_fill_conflict``
     - bank model (first version), ``bank_update_no_hold``
     - An update during another line's state fill words lands, and the fill
       is intact.
   * - ``protocol_pin_limit``
     - bank model (first version), ``bank_update_uncounted``
     - No eviction of a pinned context with updates held back to the bound.
   * - ``protocol_head_of_line``
     - ``bank_head_replay_four``
     - Every lookup answered when ways are released one at a time to new
       misses while an older miss waits.
   * - ``protocol_stale_confirmation``
     - ``protocol_confirm_in_sequence`` (the specified rule)
     - A second confirmation of a flow after its commit is dropped and
       counted, and the flow's record state is kept.
   * - ``protocol_update_in_resync``
     - ``protocol_update_in_resync`` (the specified rule)
     - A held-back update that arrives after the confirmation leaves the
       confirmed position, and the commit is applied.
   * - ``protocol_start_after_cancel``
     - ``protocol_start_after_cancel``
     - A flow evicted in resync and refilled at once is taken by the
       scanner again and confirmed.

The counterexamples of ``protocol_confirm_passed``,
``protocol_update_after_commit`` and ``protocol_commit_race`` have no case
file in ``tests/cases``, so no testbench case is bound to them here.

Reference model
---------------

``model/ref`` holds a transaction-level model of ``tcc_top`` in Python,
written from the interface specification. It keeps the contexts of both
directions in four banks of 32 sets of four ways with the tree LRU, pins
and miss tables, answers lookups with both beats and their sidebands, and
applies updates, fills and write-backs at the level of whole contexts. It
also holds the scanner's slots and chains, the confirmation queue, commits,
restarts and the registers. Round keys come from its own AES-128 and
AES-256 key expansion. The model has no cycle timing, so every order that
the specification leaves free is taken one way only.

You run its directed scenarios with plain Python 3 and the standard library::

   python3 model/ref/run_tests.py

Each scenario prints its name, its number of checks and PASS or FAIL, and
the run exits non-zero when one fails. The expansion is checked against the
expansion words of FIPS-197 (Advanced Encryption Standard, Appendix A.1
and A.3), typed into the test. ``--self-check-negative`` changes one of
those words and must end in FAIL.

.. list-table:: Reference model scenarios
   :header-rows: 1

   * - Scenario
     - What it checks
   * - ``key_expansion_appendix_a``
     - AES-128 and AES-256 expansion words and the S-box
   * - ``miss_fill_and_beats``, ``aes_256_context``
     - Fill request line, round keys on both beats, GHASH key, sideband
       fields, zero places of an AES-128 context
   * - ``expected_sequence``
     - Status hit, out of order and resync, the expected number across the
       wrap, TX lookups
   * - ``pins_and_updates``, ``replacement_order``
     - Pins, applied and dropped updates, saturation, tree LRU victims,
       write-back ahead of the fill request, miss order
   * - ``partial_ghash_after_refill``
     - Beat 1 sideband after an eviction and refill
   * - ``record_number_after_resync``, ``commit_rules``
     - Confirmation, queue registers, commit and the record number on the
       next hit, dropped commits, the wait ended by a lookup past the
       position
   * - ``confirmation_behind_the_flow``
     - A confirmation at a position that the flow has passed acts as a
       restart and is counted as dropped, in both orders with the lookup,
       the commit for it is dropped, an expected number equal to the
       position still waits, and a lookup past the position ends the wait
       with a start pending
   * - ``update_owed_before_commit``
     - Updates owed by hits answered before a commit release their pins and
       write nothing, and the next hit's update writes
   * - ``idle_restart``, ``full_confirmation_queue``, ``refused_start``,
       ``eviction_in_resync``
     - New starts after an idle restart, a full queue, a refusal and a
       refill
   * - ``fill_requested_before_core_reset``
     - A fill requested before a core reset is dropped in the reset and
       refused after it, and the context is filled again
   * - ``scanner_headers``, ``registers``
     - Header plausibility, headers across words, chain breaks, register
       access and reset values

The reference model follows the interface specification, decisions 11, 12,
14 and 16 above included. Decision 15 holds in it by construction, because
it handles a commit and a lookup one after the other. Where the
specification left a choice, the model takes these: a start refused or a
restart sets the mark on the line only, an RX lookup that finds both the
mark and a wait that it does not pass sends the start and keeps the wait, a
commit also clears the mark, and reads of the write-only registers return
zero without an error.
