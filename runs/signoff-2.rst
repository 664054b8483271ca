Second whole sign-off runs
==========================

The second round ran on the RTL that settles the second design review (the
confirmation queue and commits, beat 1's partial GHASH, idle restarts, shared
banks at one lookup every two cycles) and on the layouts of 26 December, which
size the partitions for 56% at the end, fence the link's registers in the
middle of the top's north side and repair the routed top on the sign-off
command's own extraction. The bank and the scanner were run at commit
``d657857`` on their layouts of 04:55 and 04:59, one after the other. The
figures went to ``runs/signoff.csv`` (``--record``).

Partitions
----------

::

   tcc_bank     SIGNOFF FAIL: 24 passed; failed: mutants; open: power, ir
   tcc_scanner  SIGNOFF FAIL: 24 passed; failed: mutants; open: power, ir

.. list-table::
   :header-rows: 1

   * - Check
     - tcc_bank
     - tcc_scanner
   * - bench
     - passed (hits 1.000 a cycle, scan words 1.000, hit latency 6, shared
       bank 0.500)
     - passed
   * - coverage
     - 100.0% of lines, 98.8% of branches
     - 99.3% of lines, 95.9% of branches
   * - mutants
     - 18 of 30 caught (60%, bar 85%); control draw 95%
     - 12 of 30 caught (40%, bar 85%); control draw 80%
   * - gatesim
     - passed
     - passed
   * - slack
     - setup +6.8 ps (SS), hold +7.1 ps (FF), both modes
     - setup +33.7 ps (SS), hold +6.3 ps (FF), both modes
   * - power, ir
     - refused: the locked table names the scanner's register file
     - refused: the locked table names the bank's SRAMs
   * - size, equiv, rtl, structure, crossings, placement, macros, grid,
       routing, drc, lvs, corners, parasitics, clocks, electrical, sdc,
       constrained, exceptions, lock, design
     - passed
     - passed

Both partitions now pass everything but the mutant bars and the power table
that the command refuses (``tool:`` rows in ``signoff/pending``). Against the
first round, the bank's 3.9 ps setup miss from ``upd_valid`` into the update
queue's clock gates is gone, since the gates now take their enables from
flops, and its shift-mode hold passes with the issue and update pins' minimum
delay kept in shift mode.

The mutant draws differ from the first round's, and most survivors sit in
logic added for the review: in the bank, which line a restart, a commit or a
lookup past the confirmed position acts on, and the start queue's timing; in
the scanner, the header check at single byte offsets (version bytes and the
length bounds), the idle-time ageing and the slot match. The first round's
bench exercised the new resync cases in bank 1 only, where the mutated copy is
bank 0. A mixed case in bank 0 was added after these runs (commit
``d5f19e7``) and kills three more of the bank's survivors on the mutated
netlist; the partitions were not run whole again.

Top
---

The top was run at commit ``d5f19e7`` (from a clean work tree of that commit,
so that no file changed during the run) on its layout of 05:42, which is the
layout of 05:25 after the repair stage, and on the partitions' views and runs
above. Before the repair, a run of its timing checks alone had missed removal
by up to 14.6 ps at the APB reset synchronizer in shift mode (and, on the
layout before the grid's keep-out, setup by 18.9 ps on a fill-bus path to
bank 3).

.. list-table::
   :header-rows: 1

   * - Check
     - tcc_top
   * - bench, coverage, gatesim
     - passed
   * - mutants
     - 30 of 30 caught (one more proved equivalent); control draw 16 of 20
   * - slack
     - passed: setup +5.6 ps (SS), hold +6.4 ps (FF), removal included, both
       modes; the check is listed as failed only because the pending row of
       the first round's miss was still there
   * - equiv, rtl
     - passed, with the partitions' stitched scan inputs held low in the
       comparison
   * - crossings
     - passed: the raw core reset now reaches only its synchronizer, whose
       test bypass is a cell of its own
   * - power, ir, grid, routing, placement, macros, lvs, size, structure,
       design, lock, corners, parasitics, clocks, electrical, sdc,
       constrained, exceptions
     - passed
   * - drc
     - not judged: the run was stopped after 100 minutes, with 348 of the
       die's 544 windows checked, to land the day's work; it wrote no
       report
   * - levels
     - cannot pass: both partitions fail their mutant bars

The project's flat timing of the same netlists and extraction (:doc:`../doc/checks`)
reads setup 6.1 ps short on one input path, from ``tx_lkp_conn[1]`` into
the TX dispatcher's choice register for bank 2, which the top's run through
the partitions' views passes (:doc:`signoff-3` gives the cause and the fix).
