Design review
=============

The plan was reviewed once, before design work, by reviewers who were given
only the requirements and the plan. Each row is a fault they showed with a
failing case. The plan was then changed as the fix column says. The last
column names the test or run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An RX lookup accepted in an odd cycle waits one cycle for its issue
       slot; with the tag read behind the bank input register the first beat
       reached the engine at E8.
     - high
     - The tag SRAMs sample the set straight from the bank's pins, so the
       pipeline takes six cycles and the slot wait fits in the seventh.
     - Testbench run ``test=workload`` (figure ``bench_hit_latency_cycles``,
       both launch phases, RX and TX); placed timing of the issue path.
   * - Flow A misses with three segments queued for one bank. With a
       two-entry miss table and stop seen two cycles late, A3 finds no entry
       after its tag read and is lost or overtakes A1 and A2.
     - high
     - Four-entry miss table; stop raised while the free entries are no more
       than the lookups still in flight; a miss with no victim or write-back
       entry keeps its entry and retries.
     - Bank pipeline model in :doc:`protocol_model`; testbench run
       ``test=misses`` (back-to-back segments of a new flow, dirty victims),
       at ``WB_DEPTH`` 1 in the bench and at 1, 2 and 3 in
       ``make bench-depths``.
   * - With RX at full rate, bank 0 replays a filled miss in the slot that RX
       gives bank 1, and the engine receives the OR of two responses. A fill
       write in a key-read cycle is a port conflict.
     - high
     - Replays and fill-write pairs are requested from the dispatchers and
       granted with slots under the same rule as lookups.
     - Testbench check that every beat 0 is followed by its beat 1 and every
       response matches the model; runs ``test=workload`` and
       ``test=misses``.
   * - RX sends one flow in bank 0 every even cycle; TX is barred from bank 0
       in every odd cycle, its bank 0 queue fills and TX stops.
     - medium
     - A turn flag per bank and queue-not-empty flags exchanged between the
       dispatchers; the engine that issued last skips the bank once.
     - Testbench run ``test=fairness`` (TX progress within a bound).
   * - X misses and takes way 2 of set s while Y's tag read of s is already
       sampled. Y rewrites the row from its stale copy, X's tag is lost, and
       a later lookup hits the line that X's fill wrote.
     - high
     - The last tag row written is held in a register until the write lands;
       reads of that set take it and writes are built from it.
     - Bank pipeline model; testbench run ``test=tag_race`` (two misses and a
       hit in one set on consecutive issues, keys checked).
   * - Segments 1 and 2 of a flow hit two cycles apart; only the engine's
       later update advanced the expected sequence, so segment 2 mismatched
       and the flow fell into resync.
     - high
     - Every RX hit writes sequence plus length into the expected-sequence
       word in its second bank cycle, in a state SRAM that updates never
       write.
     - Testbench run ``test=resync`` (in-order segments give no start, one
       out-of-order segment gives exactly one).
   * - The kit's SRAM models OR a write into the old data, so a tag or a
       schedule written over a used line simulates wrongly.
     - medium
     - The project models all four SRAMs itself.
     - Testbench run ``test=misses`` (lines rewritten with different keys).
   * - 64 flows enter resync and close or are evicted before N headers; no
       slot is ever freed and the next flow never resyncs.
     - high
     - Resync cancel on eviction, an answer to every start with a resend on
       the next lookup, the resync flag kept in the written-back state, and
       an idle timeout.
     - Testbench run ``test=slots`` (64 slots taken, a 65th flow refused,
       flows evicted and idled, 64 new flows resync).
   * - Ways 0 to 2 pinned, X fills way 3, Y misses in the same set before X
       replays, evicts X, and X gets Y's keys or the two trade way 3.
     - high
     - Each miss-table entry counts as a pin until its replay hits.
     - Bank pipeline model, which holds the case itself. The testbench run
       ``test=tag_race`` pins all four ways of a set by hits while a fifth
       context misses. In ``test=misses`` a waiting miss holds its way
       while its fill is in flight and, once the fill has landed, by its
       entry alone, while the tree LRU points at the way and another context
       misses in the set.
   * - A core reset mid-fill leaves context memory one credit ahead, and
       outbound credits restart while write-backs are outstanding.
     - medium
     - ``ctx_link_up`` is low from reset until credits and buffers are clear,
       and both sides start from zero credits; a core reset voids the
       engines' tags.
     - Testbench reset runs with a credit-checking context-memory model.
   * - A word of zero-length records holds 13 headers, a chain 13 selections
       deep, about 2.6 ns against 0.89 ns.
     - high
     - Plausible lengths are 17 to 16,640 bytes, so at most three headers a
       word; the slot is read one stage early.
     - Placed timing of the scanner; testbench run ``test=resync`` (three
       minimum-length records in one word, a header across two words).
   * - The bank could not reach 56% utilization with 37% of its free area in
       pin channels.
     - medium
     - The output register is placed in the key channels and the write-back
       buffer in the upper key channels; the bank shrinks to about
       155 x 125 um.
     - Floorplan check in CI and the placed congestion map.
   * - The top's 13,000-cell estimate cannot hold its contents.
     - medium
     - The top is carried at its measured size, without padding or cutting
       function.
     - Cell counts of the first synthesis of every level, in the run records.
   * - Moving the context link's pins to the east third for the revised chip
       floorplan would add a moved buffer and a repeater on about 1,080
       signals, near the whole 12% ECO allowance.
     - medium
     - The link's registers are placed in the middle third, halfway between
       both revisions' pins, so the ECO moves only pins and port buffers.
     - A trial of the moved pins on the placed top, and the ECO's frozen
       check.

Second review
-------------

A second reading of the plan found five more cases. Each is listed with what
the design now does and the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - After a resync the record number of the confirmed record is not known
       to anyone, so the stored number and the GCM nonce are wrong.
     - high
     - Fixed. A confirmation leaves the flow in resync, waiting for its
       record number. The host reads the confirmed position from the
       confirmation queue (RESYNC_CONN, RESYNC_POS) and commits the number
       with RECORD_LO, RECORD_HI, RECORD_POS and RESYNC_COMMIT; the bank
       applies a commit only at the confirmed position.
     - ``+test=resync`` (commit, wrong position, late commit, full queue),
       ``+test=core_reset``; the message model's resync configuration; the
       reference model's scenarios.
   * - The stored partial GHASH is never returned in a response.
     - high
     - Fixed. Beat 1's sideband carries it in bits 127:0, from the same
       state read as beat 0's fields.
     - ``+test=misses`` (while cached and after eviction and fill); the
       testbench's model checks beat 1's sideband of every response.
   * - A scanner slot freed by the idle time leaves its flow in resync.
     - medium
     - Fixed. The scanner reports the freed slot, and the bank restarts the
       flow's search on its next RX lookup.
     - ``+test=slots`` (idle restart, then confirmation).
   * - A fill requested before a core reset arrives after the link restarts.
     - medium
     - Already handled by the specification: context memory drops every
       unanswered fill request when it sees ``ctx_link_up`` low, within four
       cycles, and the minimum reset covers that.
     - ``+test=core_reset``, whose context memory counts the fills that it
       drops at each reset; the message model's reset configurations.
   * - A bank used by both engines takes a lookup every three cycles.
     - medium
     - Fixed. Both dispatchers issue in either parity and alternate on a
       shared bank by its turn flag, and the bank applies an engine update
       every two cycles, so that its pins do not hold the engines back.
     - ``+test=workload`` prints ``FIGURE shared_bank_hits_per_cycle``
       (0.500); ``+test=fairness``.

Findings after the review
-------------------------

These differences between the RTL and its rules were found after the
review, each with the test that covers it now. All are fixed.

.. list-table::
   :header-rows: 1

   * - Finding
     - How it was found
     - What covers it now
   * - The bank replayed only the oldest miss-table entry of each engine. The
       specification and the bank pipeline model replay the oldest entry
       that can proceed, so a miss whose fill had landed waited behind an
       older one that could not. The miss table now picks the oldest entry
       of the engine whose fill is in, or which may retry for a victim, and
       keeps that choice from its request to the grant.
     - Trace of the waiting-miss case in ``+test=misses``.
     - ``+test=misses``, case "a way held only by a waiting miss": the miss
       whose fill has landed must be answered within 100 cycles while the
       older miss in the pinned set waits. One mutant of the choice is not
       caught: an older entry of the other engine that can proceed holds an
       engine back, which delays a replay by a few cycles and changes no
       answer. One would have to time a replay across engines to the cycle.
   * - Writing ``SCAN_IDLE`` = 0 cleared the scanner's idle tick counter, so
       the part of a tick counted before the pause was lost and a slot could
       be freed up to *T*/8 after 9\ *T*/8 of counted idle time.
     - Reasoning on the RTL.
     - ``+test=idle_pause_phase`` (five tick phases, four rounds).
   * - An APB transfer whose setup phase fell in the two ``apb_pclk`` cycles
       after the APB reset, while the slave's synchronized reset was still
       low, never completed.
     - A directed case at the ports.
     - ``+test=early_apb_transfer`` (40 transfers over ten release phases).
   * - A commit compared the line's waiting flag in one cycle and wrote in a
       later one, so a lookup that ended the wait in between was followed by
       an applied commit.
     - A directed case at the ports.
     - ``+test=commit_race`` (a lookup in every cycle around the commit's
       arrival); the protocol model's ``protocol_commit_race``.
   * - A confirmation that reached its flow after a lookup had passed its
       position made the flow wait for a header that its data had passed.
     - A directed case at the ports.
     - ``+test=late_confirmation`` (the lookup 0 to 15 cycles after the
       confirming word); ``protocol_confirm_passed``.
   * - An update owed by a hit answered before a resync wrote its stale
       record after the commit.
     - A directed case at the ports.
     - ``+test=held_update`` (one to three held updates);
       ``protocol_update_after_commit``.
   * - ``counter_valid`` could change under a core reset while the APB side
       sampled it after the acknowledge.
     - Reasoning on the RTL; a two-state simulation cannot show it.
     - The crossing check's qualified scheme, whose reason states that the
       flag changes only at the acknowledge edge.
   * - A held confirmation or commit could wait without bound while a
       saturated bank left it no free state or tag cycle.
     - Reasoning on the mended RTL.
     - ``+test=saturated_confirmation``.
   * - No test had two flows of one bank waiting at once, so a wait end that
       also cleared another line's wait went unseen (a surviving mutant).
     - The bank's mutation check.
     - ``+test=two_waiting_flows``.
