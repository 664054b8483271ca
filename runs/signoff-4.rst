Fourth whole sign-off runs
==========================

The fourth round builds every level again with ``WB_DEPTH`` = 1, the
write-back depth that comes nearest the plan's size estimate
(:doc:`../doc/spec`), and runs each level whole from a clean work tree of the
commit named, one run at a time, with ``--record``.

One write-back entry
--------------------

With one entry the bench failed two of its twelve runs, and neither was a
fault of the RTL:

* ``test=random,seed=2``: an update of RX context 0x0000d8 entered bank 0 in
  the same cycle as an out-of-order lookup of that context, which put it into
  resync. The bank wrote the update, and the model, which had applied the
  resync first, expected it dropped. The specification had no rule for the
  case. It now has one (:doc:`../doc/interface`, "Record-advance updates"):
  an update accepted 16 or more cycles before the lookup is written, one
  accepted 16 or more cycles after it and after its beat 0 writes nothing,
  and in between either outcome is allowed, and later lookups see the one the
  block chose. The model keeps both outcomes until a response shows which.
  With the window ended at acceptance + 16 alone, 20 of 120 random runs
  (seeds 1 to 40 at each depth) failed where the lookup waited in its bank's
  queue or behind a fill; with beat 0 counted, all 120 pass.
* ``test=slots``: the tests evicted resyncing flows by looking up four new
  contexts in each of their sets. The bank chooses victims by a three-bit tree
  LRU, and with one entry a miss whose dirty victim finds the buffer full
  tries again later, after other ways of the set were filled and hit, so four
  misses do not always evict four ways (bank 3, set 0: the retry chose way 1,
  just filled, instead of the old line in way 2). The tests now send further
  misses into a set until its old line has gone, with a bound.

``make bench-depths`` now runs the miss, eviction, fill, resync and random runs
at depths 1, 2 and 3 in the simulator (18 of 18 pass), and CI runs it. The
bench's twelve runs take 39.3 s of simulation at depth 1, near the 40 s that
the sign-off command asks for; the resync and slots runs are the longest
(10.8 s and 9.1 s).

Top repair in rounds
--------------------

The rebuilt top came out of its finishing stage at +27.8 ps of setup, and one
round of its repair stage on sign-off's extraction left it at -108.0 ps with
15 slew violations. A slew buffer that the repair added near
``u_update.rx_record[158]`` got 406 um of wire for the 52 um to its load:
the incremental route took it round the crowded band between bank 3's pins
and the scanner, where the global router counts 1,484 of its 9,332
congestion markers. The repair stage now runs in rounds, each after the first
on the layout's own extraction, until setup, slew and load are met.

.. list-table:: Repair rounds of the top (``make handoff``, router's figures at SS)
   :header-rows: 1

   * - Round
     - Worst setup
     - Slew violations
     - Cells added, resized
   * - before (sign-off's extraction)
     - +31.8 ps
     - 15
     -
   * - 1
     - -108.0 ps
     - 15
     - 130, 77
   * - 2
     - -54.3 ps
     - 5
     - 28, 26
   * - 3
     - -19.2 ps
     - 2
     - 14, 19
   * - 4
     - +30.5 ps
     - 1
     -
   * - 5
     - +30.5 ps
     - 0
     - 0, 1

The rebuild from the committed flow gave the same rounds as the run by hand.
The crowding itself is not mended: the RX lookup and update pins share a
30 um stretch of the east edge between bank 3 and the scanner with the
bank's own wires.

Bank
----

::

   tcc_bank  SIGNOFF OPEN: 25 passed; open: power, ir

The bank was run at commit ``084a252`` on the layout of 15:28.

.. list-table::
   :header-rows: 1

   * - Check
     - tcc_bank
   * - bench
     - passed (hits 1.000 a cycle, scan words 1.000, hit latency 6, shared
       bank 0.500)
   * - coverage
     - 100.0% of lines (520 of 520), 99.2% of branches (240 of 242)
   * - mutants
     - 30 of 30 caught (bar 85%); control draw 20 of 20 (bar 70%)
   * - slack
     - setup +1.3 ps (SS, ``wbq_ready`` into the write-back output
       register), hold +8.7 ps, both modes
   * - size
     - 20,574 cells synthesized, 4,055.9 um2 of cells, core 21,671.8 um2
   * - power, ir
     - refused by the command, as before: the locked table names the
       scanner's register file (``tool:`` rows, tried again with 1.6d)
   * - drc, lvs, routing, equiv, gatesim and the rest
     - passed

The uncovered branches are the else of a commit that waits for a free port
in its write state (``tcc_bank_update.sv``) and the test-mode side of the
partition's reset select, which no function-mode run reaches.

Scanner
-------

::

   tcc_scanner  SIGNOFF OPEN: 25 passed; open: power, ir

The scanner was run at commit ``084a252`` on the layout of 15:29, which is
the same layout as the second round's: its netlist does not use
``WB_DEPTH``. Its first whole run since the second round passes the mutant
bar that the second round missed.

.. list-table::
   :header-rows: 1

   * - Check
     - tcc_scanner
   * - coverage
     - 99.3% of lines (271 of 273), 95.9% of branches (93 of 97)
   * - mutants
     - 27 of 30 caught (90%, bar 85%); control draw 17 of 20 (85%, bar 70%)
   * - slack
     - setup +33.7 ps (SS), hold +6.3 ps, both modes
   * - power, ir
     - refused by the command (``tool:`` rows)
   * - drc, lvs, routing, equiv, gatesim and the rest
     - passed

The survivors are mutants 4, 11 and 21 of the main draw and 90, 91 and 106 of
the control draw, with the reasoning of :doc:`signoff-3`; mutant 99 is now
caught by the chain-hold case of ``test=slots``. None was proved equivalent.
The uncovered lines are the restart of a slot on a second start for a flow
that still holds it (``tcc_scanner_slots.sv``), which the bank is not seen
to send: no sequence at the top's ports was found that reaches it.

Top
---

::

   tcc_top  SIGNOFF OPEN: 28 passed; open: levels

The top was run at commit ``160906f`` on the layout of 17:03 (five repair
rounds), with the partitions' views of 15:28 and 15:29. Its levels check
reads both partitions' runs above, which are OPEN, and is open under its
``tool:`` row; nothing else is open.

.. list-table::
   :header-rows: 1

   * - Check
     - tcc_top
   * - bench, goals
     - passed; goals 3 of 3 (hits 1.000 a cycle, scan words 1.000, hit
       latency 6 of at most 7); 34.0 s of simulation in this run
   * - coverage
     - 99.9% of lines (1,461 of 1,463), 99.2% of branches (749 of 755)
   * - mutants
     - 30 of 30 caught (one more proved equivalent), control draw 20 of 20
   * - slack
     - setup +30.6 ps (func, SS), hold +7.6 ps (FF), both modes
   * - ir
     - 0.26% on VDD and 0.24% on VSS (limit 0.8%)
   * - power
     - 19.0 mW on the workload at TT
   * - drc, routing, lvs
     - passed, no marker
   * - size
     - 27,109 cells synthesized, 78,070 placed, 9,909 um2 of cells
   * - equiv, rtl, gatesim, crossings, clocks, sdc, constrained,
       exceptions, electrical, corners, parasitics, grid, macros, placement,
       structure
     - passed

Project checks
--------------

On the layouts and sign-off extractions above, ``make checks`` passes every
project check (26 December, 19:07 to 19:10):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (top with its five partition copies, sign-off's
       extractions)
     - setup +26.7 ps at SS, hold +6.4 ps at FF; skew 77.3 ps and insertion
       530.3 ps at SS (limits 100 ps and 595 ps)
   * - IR sum over the levels (router estimates of the routed layouts,
       the top's before its repair stage)
     - 1.42% on VDD through the bank (top 0.44% + bank 0.98%), 1.37% on VSS,
       against 2%; the previous layouts read 2.01%, mostly from a hot spot of
       the top's estimate
   * - targets and scan shift of every level, four-state reset
     - pass; SLVT 0.2% (bank), 0.8% (scanner), 0.0% (top)

The picture of the top in ``runs/tcc_top.png`` is the router's image of this
layout (17:04), written by ``flow/picture.tcl``.

I/O ECO
-------

::

   tcc_top_eco  SIGNOFF OPEN: 29 passed; open: levels

The ECO was rebuilt on the new top by ``make handoff`` (17:12) and run whole
at commit ``d948ea5``. Its repair stage took four rounds (-36.6, +8.3, +15.3
and +29.0 ps by the router). Sign-off counts 3.90% of the base's 78,075
instances added or moved, ports, clock tree, logic and outline unchanged, and
reads setup +26.8 ps (``ctx_in_line[5]`` into the fill buffer) and hold
+4.5 ps with the 587 ps response budget, ir 0.26%, power 19.1 mW, drc,
routing and lvs clean, mutants 30 of 30 and 20 of 20. Levels is open for the
same reason as at the top.
