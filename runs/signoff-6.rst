Sixth whole sign-off runs
=========================

This round fixes the bank's replay order in the RTL, brings the bank's
utilization into the project's window, gives the top the M7 grid that the
fifth round's ir failure asked for, and mends the flat check's hold miss and
the ECO's link outputs. Each level below was run whole from a clean work tree
of the commit named, one run at a time, with ``--record``, on layouts built by
``make`` in one build folder.

Replay order in the bank
------------------------

The specification and the bank pipeline model replay the oldest miss-table
entry of an engine that can proceed; the RTL replayed only the oldest entry
of each engine. The waiting-miss case of ``+test=misses`` now requires the
miss whose fill has landed to be answered within 100 cycles while the older
miss in the pinned set waits. On the RTL before the fix it failed:

.. code-block:: text

   [27448] misses: fill of way 0 landed in cycle 27349, its miss was not answered while the head entry waits
   ERROR at 29287000 ps: waiting way: 0x016d17 not answered 100 cycles after its fill landed, behind an older miss that cannot proceed
   BENCH FAIL: 1 errors

The miss table now picks the oldest entry of the engine whose fill is in, or
which may retry for a victim. A first version chose again at the grant; a new
lookup that found no victim could clear the retry's turn between request and
grant, and the grant then fell on an entry whose fill was still in flight,
which allocated a second line for the same context. ``+test=misses`` caught
it (seven errors, the first "fill request for RX conn 0x002338 (bank 0 set
14), which is already cached"). The entry is now chosen with the request and
held to the grant; in between, only that lookup can change what may proceed,
and the chosen entry stays valid with its line or its lack of one. The twelve
bench runs, ten more random seeds and four more seeds of ``+test=misses``
pass in the simulator (``5aa0d39``).

Bank
----

The replay change moved the bank's synthesis, and its first layout ended
8.4 ps short (router) on the tag SRAMs' address from ``iss_replay``, with
the setup repair stopped while 2,457 um2 of the core were free, because each
step cost more area than it was worth at the repair's default weight. With a
weight of 20 (``repair_area_per_period``, passed by the router hook) the
routed bank read +3.0 ps, but sign-off's slack check read -4.9 ps, on
``ans_taken`` into ``u_resync.answer_taken``: sign-off's extraction puts the
mean clock arrival at the slow corner at 285 ps against the router's 270 ps,
and the port budgets count from that mean. The flow's copy of the bank's
constraints now ends the core clock's maximum input delays 15 ps late
(``flow/shift_inputs.py``); the router then read -4.1 ps, and sign-off
+10.6 ps.

The bank's core is also sized for the growth measured in the fifth round (16%
instead of 21%), so the outline is 158.004 x 134.730 um of core (was 137.160
um high) and the routed bank is at 57.5%, inside the window of 54% to 58%
(was 53.4%).

Whole run at ``9b7afd6``: SIGNOFF PASS, 28 checks passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.46343 % (at most 1.2), 3.24 mV at clkbuf_macro_5
         drop/VSS: 0.53529 % (at most 1.2), 3.75 mV at clkbuf_macro_5
   PASS  mutants      2 of 2 items passed (30 of 30, 20 of 20)
   figures: synth_cells=20227 die_area_um2=21605 cell_area_um2=4041 power_mw=71.856
            setup_slack_ns=0.010595 hold_slack_ns=0.009249
   SIGNOFF PASS tcc_bank: 28 passed

Scanner
-------

The router hook changed, so the scanner was laid out again; its layout came
out with the same figures as in the fifth round. Whole run at ``5a8fb1d``:
SIGNOFF PASS, 28 checks passed, setup +33.7 ps, hold +6.3 ps, 7.70 mW, drop
1.13% on VDD and 1.03% on VSS at the register file, mutants 28 of 30 and 19
of 20 (survivors 4 and 11, and 90 in the control draw, as before).

Top
---

The top was laid out again on the new bank's views with the M7 grid of
``50ae2c9`` (a VDD and VSS pair every 5.4 um, from 2.6 um in; was 10.8 um
from 1.0 um), which the fifth round's ir failure (VSS 1.42% at bank 1) had
asked for.

The flat timing check of the fifth round missed hold by 0.5 ps at FF on
``ctx_in_data[413]`` into the fill buffer: the port budgets count from the
registers' mean clock arrival, which at FF lies up to 15 ps earlier with the
partitions' registers in the mean than over the top's own. A first try
started every core-clock input of the flow's constraints 15 ps early for
hold. At global route it put 10,000 hold buffers into the top (297, 2,612
and 7,065 in three repair passes, one stopped at the buffer limit) and left
``tx_lkp_valid`` into ``u_tx_dispatch.u_port_gate``'s enable 36.3 ps short;
it was stopped there. The fifth round's near misses in the flat check were
all on the context link, so the shift now applies to the link's inputs only,
10 ps early (``9b7afd6``). The top then routed with 0 router violations
(7,587 congestion markers at global route, 7,570 in the fifth round), +5.2 ps
by the router, and its repair stage on sign-off's extraction took it to
+20.4 ps and +8.5 ps of hold in one round (443 cells added).

Whole run at ``349a796`` (2 h 26 min): SIGNOFF FAIL, 28 checks passed,
failed: ir, on the pending row alone. The drop passes; the run fails the
check because ``signoff/pending`` still held the row for the fifth round's
drop, under which nothing failed any more. The row is gone since
``09140d8``; the top has not run whole again since.

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         drop/VDD: 0.555 % (at most 0.8), 3.88 mV at u_bank0 (85.064, 72.546)
         drop/VSS: 0.67986 % (at most 0.8), 4.76 mV at u_bank2 (423.091, 72.333)
         fail pending/*: nothing fails under the pending row tcc_top:ir: remove the row
   PASS  slack        45 of 45 items passed
         setup/func/SS: 0.033627 ns, u_counters.bank_seen[9] to u_counters.count[95]
         hold/func/FF: 0.006845 ns, u_fill.g_port[2].slice[86] to u_fill.g_port[3].slice[80]/SI
   PASS  mutants      29 of 30 caught, 20 of 20
   PASS  levels       tcc_bank and tcc_scanner say PASS
   PASS  goals        die_area_um2 2.6119e+05 (at most 2.65e+05)
   figures: synth_cells=27109 cell_area_um2=9973.6 power_mw=313.56
            setup_slack_ns=0.033627 hold_slack_ns=0.006845
   SIGNOFF FAIL tcc_top (not signed off): 28 passed; failed: ir

The top's surviving mutant (number 4 of the draw) is in the new replay
choice: in ``u_bank3.u_miss_table``, the term that limits the entries which
can keep an entry from being its engine's head to that engine is held at 1,
so an older entry of the other engine that can proceed holds the engine
back until the other engine replays it. Answers stay correct and only the
order and timing change; no test checks the order across engines yet.

Project checks on these layouts
-------------------------------

``make checks`` ran as one command after the ECO's run, at ``bb86f79`` on
the layouts of this record, and passed in 5 min 25 s: reset, scan and
targets of every level, flat timing, IR sum and ``make eco-checks``. Before
that, each target had been run alone, with these results:

* ``check-targets-tcc_bank``: PASS, utilization 57.5% (4,041.0 um2 of cells
  over 21,287.9 um2 of core less 14,261.2 um2 of macros), die 159.08 x
  135.81 um. ``check-targets-tcc_scanner`` (55.6%) and
  ``check-targets-tcc_top`` (die 677.43 x 385.56 um): PASS.
* ``check-reset``, ``check-scan-tcc_bank``, ``check-scan-tcc_scanner``,
  ``check-scan-tcc_top``: PASS.
* ``check-flat-timing`` on the sign-off runs' netlists and extraction: PASS.
  Setup +32.9 ps at SS, hold +6.4 ps at FF (was -0.5 ps), skew 77.6 ps and
  insertion delay 559.2 ps at SS (limits 100 and 595 ps), 56.2 and 358.4 ps
  at FF.
* ``check-ir-sum`` from the three sign-off reports: PASS. VDD 0.555% +
  0.463% (bank) = 1.018% and + 1.130% (scanner) = 1.685%; VSS 0.680% +
  0.535% = 1.215% and + 1.028% = 1.707%, against 2%.
* ``make cell-classes-spec``: 132,941 cells of function and 228,460 placed
  standard cells, written into the specification's "Levels" section.

I/O ECO
-------

The ECO was built on this base with the I/O move of ``39038de``. Before it,
the move took the link outputs to -45.3 ps after eight repair rounds: on
``ctx_out_data[75]`` the register at x 338 um drove a buffer at 307 um, then
the inverter that gives the port its polarity at 178 um, beside the base's
pin in the west third, and from there the repaired wire ran back east to the
new pin at 525 um. The script now moves the buffers and inverters left
between a moved port's cell and its logic (one input, a net with one load)
onto the line from the logic to the port's cell. Set halfway, a lone inverter
left its register's net, which repair may not change, 100 um long, and 158
slew violations stayed; placed beside the logic, the first of a chain leaves
none. The move now touches 839 such cells; the kept round (3 of 8) ends at
+10.4 ps on the ECO's ports, with 12 scan-input hold ends outside them at
-3.4 ps, which the finishing repair mends. The repair stage ended at
+24.1 ps and +3.2 ps by the router, with 4.73% of instances added or moved by
the script's count.

Whole run at ``09140d8`` (2 h 8 min): SIGNOFF PASS, 30 checks passed.

.. code-block:: text

   PASS  frozen       ports, clock_tree, logic, outline: 0 changes
   PASS  slack        45 of 45 items passed
         setup/func/SS: 0.032704 ns, tx_lkp_valid to u_tx_dispatch.chosen[3]
         hold/func/FF: 0.002964 ns, u_link_out.g_slot[0].slot[63] to u_link_out.g_slot[1].slot[63]/SI
         output_setup/func/SS: 0.069881 ns, to rx_rsp_side[190] (587 ps budget)
   PASS  ir           drop/VDD 0.555 %, drop/VSS 0.67986 % (at most 0.8)
   PASS  goals        eco_changed_pct 5.0283 (at most 12), die_area_um2 2.6119e+05
   PASS  mutants      29 of 30 caught, 20 of 20
   figures: cell_area_um2=9935.9 power_mw=313.57 setup_slack_ns=0.032704 hold_slack_ns=0.002964
   SIGNOFF PASS tcc_top_eco: 30 passed

The ECO's project checks (``make eco-checks``): the targets script with the
link in the east third passes, and flat timing passes with setup +5.0 ps at
SS and hold +3.0 ps at FF (skew 80.2 ps and insertion delay 559.7 ps at SS).
The IR sum over the ECO's top passes with the same figures as the base's
(1.685% on VDD and 1.707% on VSS at most), since the ECO keeps the grid and
its drop is the base's to the hundredth.

Replay-order checker
--------------------

After the top's run, a checker was bound into every copy of the miss table
(``66021ff``). From the table's state it worked out which engine and entry
each replay request must take, and compared the request in the next cycle.
In the simulator it passed the twelve bench runs on the RTL and failed nine
of them on the top's surviving mutant (the first error:
``u_bank1.u_miss_table.u_order_check: replay request for engine 1 entry 0
(raised 0), expected engine 0 entry 1, the oldest that can proceed``), and
sign-off's bench and gatesim checks of the bank passed with it, run alone.
The CI run of a fresh clone of ``66021ff`` then failed sign-off's design
check on it (``fail bench/inside: 1 places where the bench reaches inside
the design: tb/tcc_miss_order_check.sv:85 bind tcc_bank_miss_table``), and
its mutants check still left mutant 4 alive, since the mutants run on a
netlist where the binding does not apply. The checker was taken out again.
The mutant stays a listed survivor.

The negative check of the bank's placed utilization expected the window of
the old repair growth (44.3% to 56.0%) and failed the CI run of a fresh clone
of ``09140d8``; it expects 46.3% to 56.0% since ``cda9600``.

Not run in this round
---------------------

* ``make signoff`` from a clean checkout. One was started on a fresh clone of
  ``349a796`` and stopped in its build stage, because its whole runs, one at
  a time, take about 6.5 hours (bank 47 min, scanner 45 min, top 2 h 26 min
  in this round, and the ECO about as long as the top), after about 1.5
  hours of builds.
* The top's whole run again, without the stale pending row.
* The release runs.
