Release 1.1: RTL mends and clean-checkout sign-off
==================================================

Release 1.1 mends six faults of release 1.0 in the RTL of the bank, the
scanner and the top, tightens two sign-off waivers and runs coverage in CI.
Every level and both revisions of the top were laid out again from the
mended RTL and signed off by one ``make signoff`` from a fresh clone of
commit ``1022b2c``, with an empty ``build/``, ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_JOBS=12``.

Faults and mends
----------------

APB transfer right after the APB reset
  The slave runs on the synchronized APB reset, two ``apb_pclk`` edges
  behind the pin, and acted only on a transfer's setup cycle, so a setup
  phase in those two cycles was never seen and its access phase waited for
  ever. The slave now starts a transfer in an access cycle that it has not
  answered (``rtl/top/tcc_top_apb.sv``).

Commit against a lookup that ends the wait
  A commit compared the line's waiting flag in one cycle and wrote in a
  later one. A lookup whose wait end landed in between was answered
  *resync*, and the commit was applied after it.

Confirmation behind the flow
  A confirmation was applied to any resident line in resync. One that
  arrived after a lookup had passed its position made the flow wait for a
  header that its data had passed, and the host's commit was then taken.

Update owed from before a commit
  An RX update wrote nothing only while its line was in resync. The commit
  clears that flag, so an update held back from a hit before the resync
  wrote its stale record after the commit.

  The bank mends these three together. A confirmation now goes through the
  hold that a commit uses: it reads the expected sequence number and acts as
  a restart, counted as a dropped update, when that number has passed its
  position. Both act only after a tag read of their own, in a cycle whose
  previous cycle had no lookup compare of the set and no result of the line
  in flight, and a commit only on a line that still waits, so every lookup
  that compared before the act has written its wait end and expected
  sequence number, and every later lookup sees the act. The commit writes
  the line's pin count into the spare bits of its tag entry. The engine
  sends each context's updates in the order of its responses (a new rule of
  the interface), so the updates that release those pins come first and
  write nothing. The bank raises stop while a confirmation or commit is
  held, so that the lookups in flight drain: without it, a bank that takes
  a lookup every two cycles left a held confirmation no free cycle, and in
  the test below it landed 156 to 160 cycles after its word, against the
  interface's 32.

SCAN_IDLE written 0
  The idle timer cleared its tick counter while the idle time was 0, so a
  slot lost the part of a tick counted before the pause and could be freed
  up to *T*/8 late. The counter now holds.

``counter_valid`` under a core reset
  The core cleared the flag at the first ``clk`` edge of a core reset, while
  the APB side could be sampling it, unsynchronized, after the acknowledge
  toggle. Its flops and the 32 data flops could then resolve apart. The flag
  is now written only at the edge that toggles the acknowledge: high with
  the value on a capture, low on a request refused during a core reset. It
  has no reset, so it holds from that edge until the next request, and the
  APB side reads it two synchronizer stages after the toggle. The crossing
  reasons of the top and the ECO say so, and the APB-to-core reason now
  states what an APB reset does to the request fields of a waiting commit.

Tests
-----

Each test was run on the release 1.0 RTL (or, for the last two, on a copy
of the mended RTL without the named part) and on the mended RTL, in the
simulator with seed 1:

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``early_apb_transfer``: ID reads and RECORD_LO writes with the setup
       phase in the first or second cycle after the APB reset, ten release
       phases
     - 30 of 40 transfers hang (120 ``apb_pclk`` cycles)
     - 40 of 40 complete
   * - ``commit_race``: an RX lookup accepted 0 to 65 cycles after the
       commit write's setup edge
     - at offsets 14 to 16 the lookup ends the wait and the commit is
       applied
     - 17 offsets lookup first, 49 commit first, each whole
   * - ``late_confirmation``: the lookup that passes the position 1 to 16
       cycles after the confirming word
     - delays 0 to 5: the flow waits and the commit is taken
     - restart, commit dropped, in every delay
   * - ``held_update``: one to three held updates sent after the commit
     - the stale record overwrites the committed one
     - the committed record stays
   * - ``idle_pause_phase``: SCAN_IDLE at 0 for 2\ *T* at five tick phases
     - 6 slots freed after 9\ *T*/8
     - none
   * - ``saturated_confirmation``: confirmation and commit with one bank
       taking a lookup every two cycles
     - without the stop while held: the confirmation lands 156 to 160
       cycles after its word, every seed of 1 to 5
     - within the interface's bounds, seeds 1 to 5
   * - ``two_waiting_flows``: two flows of one bank wait, one wait is ended
       and the other committed
     - a copy with the bank mutation check's surviving mutant (a wait end
       that also clears line 92): 13 errors
     - passes

The reference model and the bench's engine follow the mended rules. Since a
confirmation behind its flow no longer makes the flow wait, the payload of
the resync tests now follows the flow's sequence numbers; with random bases
about half of their confirmations would land behind the flow. The protocol
model has a variant for each mended rule that restores the old behaviour and
fails (``protocol_confirm_passed``, ``protocol_update_after_commit``,
``protocol_commit_race``).

Checks run before the clean checkout, on the same RTL, in the working
build: the top's lock, design, bench, coverage and mutants groups passed,
with two survivors (the replay choice below, and mutant 95, the commit's
waiting flag in its compare cycle stuck at 1, which a commit meets again in
its act cycle, so the mutant changes only when a refused commit is counted);
the bank's coverage and mutants passed with survivor 20, which
``two_waiting_flows`` was then written for.

Sign-off
--------

The clean checkout started at 01:39 on 28 December, with nothing else
running beside it but the protocol models' runs (two threads) and, from
02:51, one CI run (below).

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - synthesis, layout and views of both partitions
     - 01:39
     - 01:44
     - built
   * - ``tcc_bank`` whole run (6 jobs, beside the builds below)
     - 01:44
     - 02:04
     - SIGNOFF PASS, 28 checks
   * - ``tcc_scanner`` whole run (6 jobs)
     - 02:04
     - 02:23
     - SIGNOFF PASS, 28 checks
   * - top layout and repair, ECO and its repair (beside the runs above)
     - 01:44
     - 02:21
     - built; then ``check-pins`` failed (below), so the hand-off
       folders and the top's views were not written
   * - ``tcc_top`` whole run (12 jobs)
     - 02:23
     - 03:16
     - SIGNOFF PASS, 29 checks
   * - ``tcc_top_eco`` whole run (12 jobs)
     - 03:16
     - 04:11
     - SIGNOFF PASS, 30 checks
   * - ``make checks``
     - 04:11
     - 04:15
     - passed; ``make signoff`` then exited 1 for the build step
       above

``make handoff`` stopped at ``check-pins``: the committed pin orders in
``doc/pins/`` were those of release 1.0, and the new layouts move them (the
scanner is 0.054 um narrower, and the top's side spans are 2.16 um higher
around the taller banks). The committed orders were regenerated from this
build (``6aa4df3``) and ``make handoff``, run again
in the same build at 04:16, passed: it wrote the top's and the ECO's views
and both hand-off folders without laying anything out again.

Figures of the whole runs (sign-off; slack at SS for setup and FF for hold):

.. code-block:: text

   tcc_bank     setup +9.273 ps (iss_valid to a tag SRAM address), hold +8.692 ps
                lines 100%, branches 99.6%, mutants 30 of 30 and 20 of 20
                die 21,949 um2, 28,939 cells, IR 0.593% / 0.602%, 71.9 mW
   tcc_scanner  setup +32.039 ps (cfm_ready to u_confirm.count[1]), hold +4.772 ps
                lines 99.3%, branches 95.9%, mutants 28 of 30 and 19 of 20
                die 9,027 um2, 32,154 cells, IR 1.149% / 1.045%, 7.69 mW
   tcc_top      setup +21.484 ps (tx_lkp_valid to u_tx_dispatch.replay_choice[3]),
                hold +8.338 ps; lines 99.9%, branches 99.4%,
                mutants 29 of 30 and 19 of 20; die 262,653 um2, 78,098 cells,
                IR 0.534% / 0.654%, 314.3 mW; levels PASS
   tcc_top_eco  setup +13.424 ps (tx_lkp_valid to u_tx_dispatch.replay_choice[3]),
                hold +3.045 ps; responses +89.4 ps at the 587 ps budget
                (to tx_rsp_data[1010]); frozen: ports, clock_tree, logic,
                outline 0 changes; eco_changed_pct 11.619 (at most 12);
                mutants 29 of 30 and 19 of 20; IR and power as the base's

``make checks`` then passed on these layouts:

.. code-block:: text

   flat timing, base   func SS: setup +27.6 ps, skew 64.8 ps, insertion 527.4 ps (limits 100, 595)
                       func FF: hold +4.8 ps, skew 52.0 ps, insertion 341.9 ps
   flat timing, ECO    func SS: setup +23.3 ps, skew 72.5 ps, insertion 533.3 ps
                       func FF: hold +3.0 ps, skew 52.0 ps, insertion 340.2 ps
   IR sum              VDD 0.534% (top) + 1.149% (scanner) = 1.683%, VSS 0.654% + 1.045% = 1.699% (at most 2%)
   utilization         bank 56.2%, scanner 55.5% (54% to 58%)
   checks: PASS        (reset, scan shift of every level, targets, flat timing, IR sum, the ECO's checks)

Against release 1.0, the bank lost 1.3 ps of setup and 0.5 ps of hold, the
scanner 1.7 ps and 1.5 ps, and the top 12.1 ps of setup (its worst path is
now the TX dispatcher's replay choice), with 1.5 ps more hold. Before its
repair stage the top read +1.8 ps: the taller banks lengthen the fill bus
to bank 3. One round of repair on sign-off's own extraction brought it to
+15.6 ps by the router's timing.

The ECO's repair stage took three rounds. The first ended with four slew
misses, so a second ran, and its timing repair added 4,880 cells to reach
its setup margin: the ECO's share of added or moved instances is
11.62%, against 12% allowed (5.03% in release 1.0): sign-off counts 7,781
instances added and 1,928 moved over the ECO's 83,558 standard cells.

CI
--

A fresh clone of ``09fa46d`` with an empty HOME passed ``.ci/run`` in 28
minutes, beside the top's and the ECO's whole runs. It ran, among the rest,
the top's bench, coverage and mutation checks and the partitions' coverage.
The first CI run, at ``622def9``, failed in ``make check-negative``: the
negative case for a placed bank's utilization expected the window that 16%
of growth gives. The expected text now follows the bank's 19%
(``09fa46d``).

Release runs
------------

The release runs (``--release``, which compares the main figures with the
recorded ``runs/signoff.csv``) followed in the same clone and build, one at
a time with 13 jobs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Time (28 December)
     - Result
   * - ``tcc_bank``
     - ``4e78618``
     - 04:17 to 04:31
     - SIGNOFF PASS, 29 checks, record 18 of 18
   * - ``tcc_scanner``
     - ``4e78618``
     - 04:31 to 04:40
     - SIGNOFF PASS, 29 checks, record 18 of 18
   * - ``tcc_top``
     - ``4e78618``
     - 04:40 to 05:35
     - SIGNOFF PASS, 30 checks, record 19 of 19
   * - ``tcc_top_eco``
     - ``49499cc``
     - 06:40 to 07:47
     - SIGNOFF PASS, 31 checks, record 20 of 20

The commits after ``1022b2c`` change no design file, so each release run
read the layouts of the clean checkout. The ECO's run ended with::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tcc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release run of the ECO of 1.0, which was left open, was not made: 1.1
replaces that layout.

Second clean checkout with the release bars
-------------------------------------------

A second fresh clone, of ``49499cc`` (the regenerated pin orders and the
corrected interface committed, no design file changed since ``1022b2c``),
ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` with an empty
``build/`` from 07:47 to 11:00 on 28 December, with nothing beside it. It
laid out every level and both revisions again, ran each configuration's
sign-off as a release run against the recorded ``runs/signoff.csv``, wrote
both hand-off folders and exited 0::

   pins: PASS
   SIGNOFF PASS tcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tcc_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tcc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   eco-checks: PASS
   checks: PASS

The record check passed at every level (18, 18, 19 and 20 figures). Every
figure that the runs print equals the recorded one at the printed precision
(five significant digits): setup and hold slack +9.273 / +8.692 ps for the
bank, +32.039 / +4.772 for the scanner, +21.484 / +8.338 for the top and
+13.424 / +3.045 for the ECO, 11.619% of the ECO's instances changed. The
flat timing of the ECO again read +23.3 ps of setup at SS and +3.0 ps of
hold at FF, and the summed static drop 1.683% (VDD) and 1.699% (VSS).

Interface corrections after the release
---------------------------------------

Two sentences of the interface document were not true of release 1.1 and
were corrected after it. The design and its layouts are unchanged.

The document said that a response beat under way when ``rst_n`` falls can
be sampled at the first two rising edges of ``clk`` after the fall. A
simulation of the released RTL outside the project's testbench, with both
engines loading all four banks and ``rst_n`` pulled low for 40 ns at 24
random points, saw ``rx_rsp_valid`` or ``tx_rsp_valid`` high at the third
edge every time, sometimes with a beat 0 whose beat 1 never followed, and
never at the fourth. The bank registers its synchronized reset once more
(``rst_delayed_n``), so its output register can load a beat at the first
edge and is cleared at the second, and the top's response register, which
has no reset, follows one edge later. The interface now says three edges,
and that a beat 0 seen there may have no beat 1.

The document gave about 0.89 hits a cycle for both engines spread evenly
over the same two banks. The same outside simulation measured 0.871 to
0.904 when each engine takes the two banks in turn (12 measurements of 4,000
cycles) and 0.795 to 0.820 when each chooses one of them at random for
every lookup (10 measurements), against 0.942 to 0.945 over all four banks.
Under random choice, runs of lookups for one bank fill its queue, which
stops the port. The interface now names both patterns.

What this record does not hold
------------------------------

* Mutants not caught: the top's replay choice (described in the README),
  the top's mutant 95 above, whose only effect is the cycle at which a
  refused commit is counted and the bank's stop falls, and the scanner's
  mutants 4, 11 and 90, as in release 1.0.
* One signal wire of each revision's top, the scanner's ``scan_in[6]`` on
  M7, overlaps the scanner's outline by 0.032 um along its edge (x 577.040,
  y 192.976 to 288.912). It was found by reading the final DEFs outside the
  project's checks; no check holds a layout to the rule that M7 stays clear
  of the partitions.
* ``two_waiting_flows`` puts the second flow on every way of one set of bank
  0 and the first in one other set; a wait end that also cleared a line of
  another set or bank, other than all lines at once, would not be seen.
* The project's testbench has no test that measures the hit rates of the
  interface or samples the response ports after a core reset falls; the
  corrected figures come from the outside simulation described above.
* The 16-cycle window of the commit against a lookup and the interface's
  32-cycle bound on a confirmation are checked by the bench at the offsets
  its tests sweep, not proved. No bound on a commit write's completion is
  given by the interface; the bench checks it only against its hang limit.
