Fifth whole sign-off runs
=========================

The locked limits now give each partition an SRAM power table of its own
SRAMs, the I/O ECO limits of its own with the 587 ps response budget, and
every level a die-area goal. With the tables mended, sign-off judges the
partitions' power and IR for the first time. Each level below was run whole
from a clean work tree of the commit named, one run at a time, with
``--record``.

Partition power and IR
----------------------

Run alone on the layouts of the fourth round, the power and ir checks passed
the scanner (7.70 mW, 1.13% on VDD and 1.03% on VSS) and failed the bank:

.. code-block:: text

   PASS  power        3 of 3 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.3201 % (at most 1.2), 9.24 mV at u_tags.g_macro[1].u_tag.u_macro (84.094, 112.56)
         fail drop/VSS: 1.3094 % (at most 1.2), 9.17 mV at u_tags.g_macro[1].u_tag.u_macro (84.094, 112.56)
   figures: power_mw=71.815

Every SRAM of the bank draws about 2.65 mW in the workload, and the two tag
SRAMs (6.08 x 11.2 um) do so from a sixth of a key SRAM's area. The drop map
showed 8.5 and 9.2 mV at the two tag SRAMs, 2.4 mV at most at the others and
4.5 mV at the worst standard cell. The current file showed why: one M5 strap
of each net crossed a tag SRAM, and all of its 3.8 mA ran along that 0.12 um
strap to the M6 straps. Each tag SRAM now has M5 straps of its own, a pair
every 1.08 um over its area, joined to its M4 pins and to the M6 straps
(``flow/settings/tcc_bank.tcl``). A static analysis in the router with the
SRAMs' power alone read 10.8 mV before and 2.2 mV after.

.. list-table:: The bank's static drop (sign-off's ir check)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - one core M5 strap over each tag SRAM
     - 1.32%
     - 1.31%
     - tag SRAM 1
   * - M5 straps of their own over the tag SRAMs
     - 0.586%
     - 0.577%
     - ``clkbuf_macro_2``, a clock buffer beside a state SRAM

The bank then ran whole at ``2fc755d``: SIGNOFF PASS with 28 checks passed,
setup +6.6 ps (from the ``fill_last`` input to ``u_fill.done``), hold +8.0 ps
(FF), power 71.7 mW. The scanner ran whole at ``d7e0bdf`` on an unchanged
layout: SIGNOFF PASS with 28 checks passed, setup +33.7 ps, hold +6.3 ps,
power 7.70 mW, and a drop of 1.13% on VDD and 1.03% on VSS at its register
file, which draws like the bank's tag SRAMs and is crossed by one M5 strap of
each net as they were. It is within the 1.2% share, by 0.5 mV.

The top's supply with the partitions' power
-------------------------------------------

Sign-off now takes each hardened partition's power from that partition's own
run, 71.7 mW for each bank and 7.70 mW for the scanner. Before the top was
run, the router's static analysis of the fourth round's top with those powers
added read 0.31% on VDD (2.2 mV), with the banks' pins at 1.3 mV, because the
top's M7 straps are its supply pins and the partitions' M6 pins join them
under every crossing. The top's grid was therefore left as it was.

The top's slew miss and the raised scanner
------------------------------------------

The top was rebuilt on the new bank views and its repair stage stopped after
six rounds with setup met (+30.2 ps by the router) and one slew violation
that no round mended. Its whole run at ``f58d3c4`` failed the electrical
check on that one pin and was stopped after 20 checks, the 19 others passed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst hold151169/A 0.3819 ns (at most 0.32)

The net from the slew buffer ``load_slew164300`` to ``hold151169`` is 35 um
long as the crow flies and had 376 um of wire: from the driver east along
the foot of the scanner to the die's edge, north on M7 past the scanner's
whole height, west along its north side and south again. The stretch between
bank 3 and the scanner held 2,790 of the top's 10,037 global-routing
congestion markers, so the incremental route of each net that the repair
added went round the scanner. The repair cannot see such a detour, since it
buffers by the net's estimated length.

The scanner now stands 50 um above bank 3 instead of 40 um, and the RX
response pins above it are packed to 90% of their slots instead of 80%, so
the band and the outline are unchanged (``flow/settings/tcc_top.tcl``,
:doc:`../doc/floorplan`).

.. list-table:: The top, same netlist and partitions (router's figures at SS)
   :header-rows: 1

   * - Figure
     - Scanner 40 um above bank 3
     - Scanner 50 um above bank 3
   * - Congestion markers after global routing, all
     - 10,037
     - 7,570
   * - Markers between bank 3 and the scanner (x > 520 um)
     - 2,790
     - 122
   * - Setup after global routing
     - -80.8 ps
     - +15.4 ps
   * - Setup after the finishing stage
     - +0.8 ps
     - +35.1 ps
   * - Repair rounds, and what they left
     - 6, one slew violation
     - 1, none

The top's whole run
-------------------

The top ran whole at ``0c1c8ad`` (testbench with the agents stepped from one
process, partitions of the runs above): 28 checks passed, among them
electrical, slack (setup +44.4 ps at SS, hold +4.4 ps), power (313.3 mW with
the partitions' own), drc, routing, lvs, levels (both partitions PASS),
goals (die area 262,836 um2), mutants (30 of 30 and 20 of 20) and coverage
(99.86% of lines, 99.21% of branches). It fails one check, ir, on VSS; VDD
passes at 0.64%:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 4365 s
         fail drop/VSS: 1.423 % (at most 0.8), 9.96 mV at u_bank1 (254.039, 74.367)
         note: static, with ideal supplies: VDD over its 192 pin shapes on M7; VSS over its 191 pin shapes on M7

The router's analysis before the run had read 0.31%, because it spreads a
partition's current over the partition's pins. Sign-off draws each
partition's current from one point at the middle of the partition, so the
drop is set by how far that point lies from the nearest M7 strap of the net
and by the M6 strap between them. The drops at the five partitions on VSS
were 5.3, 9.96, 4.4, 5.0 and 0.8 mV; bank 1's middle lies 4.3 um from its
nearest VSS strap, bank 2's 1.0 um. The script that sign-off's run wrote for
this analysis, run by hand outside the project on the placed top's DEF,
reproduced 9.96 mV exactly, so a grid can be judged in about ten minutes on
the placed database, before routing. Nothing of that script is kept in the
project. A pitch of 5.4 um
for the top's M7 straps, in place of 10.8 um, halves that distance; with
the same netlist it placed and routed globally with 7,418 congestion markers
(7,570 before) and +23.3 ps of setup (+15.4 ps), and that script
on its placed database read 4.57 mV (0.65%) on VSS, with 3.5 to 4.6 mV at the
four banks. Routed (before the repair stage), the top with that grid has no
router violation, +40.4 ps of setup and +9.5 ps of hold by the router, and
the script reads 3.73 mV (0.53%) on VDD and 4.57 mV (0.65%) on VSS.
The straps start 2.6 um in from the core's west edge. A first trial at
1.0 um stopped on an unconnected VSS shape east of bank 3, but that trial
gave the script the old grid's pin shapes as its sources, so it decided
nothing about the offset; the 2.6 um grid was then checked with the
database's own pins as sources, as sign-off takes them. The settings carry this
grid from the commit after this record, but the recorded top does not: the
top has to be built and run whole again with it, and the ECO after it.

Testbench and scanner mutants
-----------------------------

The testbench now steps its four agents from one process at the falling
edge, and the test after them on an event, where each agent and the test had
waited for its own small delay past the edge. The simulator had evaluated
the design about 8 times a cycle and now does 2.2 times, and the twelve runs
took 21.8 s instead of 29.2 s back to back on the same loaded machine, with
coverage and the mutant kills unchanged. The fourth round's 39.3 s was read
under another load, so the two figures are not comparable.

New directed cases catch three of the scanner's survivors. Mutants 21 and
106, which ``runs/signoff-3.rst`` reasoned to be unobservable, are caught:
21 by flows whose next word starts past a header that the chain expects
inside it, 106 by an idle slot whose first tick falls on either parity.
Mutant 91 is caught by pausing the idle time through ``SCAN_IDLE``. Mutant 4
is proved equivalent, and mutant 90 with ``test_mode`` held at 0, both only
in the context of the top's resync arbiter and the scanner's reset register
(``make proof-request-ready`` and ``proof-request-unreset``); the same jobs
on the whole scanner ended undecided. Mutant 11 is neither caught nor
proved: four equivalence jobs ended undecided on their budget. With the new
cases the scanner's mutants check reads 28 of 30 and 19 of 20 (run alone).

The directed case for a way held only by a waiting miss passes. Its trace
shows that a miss whose fill has landed still waits behind an older entry of
its engine that cannot proceed, because the bank replays only the oldest
entry of each engine. The specification and the bank pipeline model replay
the oldest entry that can proceed. The answers stay correct, and no test
checks the order yet, because it would fail.

Project checks
--------------

The project's checks ran on these layouts, the top's before the end of its
sign-off run (27 December, 01:35). The reset simulation, the scan shift of
every level and the targets of the scanner and the top pass. Two fail:

* ``check-targets-tcc_bank``: utilization 53.4%, outside 54% to 58%. The
  tag SRAMs' straps changed the bank's repair, which now ends with 2,771
  hold buffers instead of 3,110 and fewer repeaters, so the same outline
  holds fewer cells (27,890 against 28,390).
* ``check-flat-timing``: hold -0.5 ps at FF in both modes, on the input port
  path from ``ctx_in_data[413]`` through a hold buffer into
  ``u_fill.g_port[3].slice[29]``. Setup +31.0 ps at SS, skew 65.9 ps,
  insertion delay 543.8 ps. The input budget counts from the registers' mean
  clock arrival, which at FF lies about 15 ps earlier with the partitions'
  registers counted, as in the flat check, than over the top's own; the
  top's repair keeps only 5 ps of hold in hand.

The IR sum was not run, since the top's ir check failed. The ECO was rebuilt
on this top (3.54% of instances added or moved by its own count, and its
repair stage ended at +25.4 ps with no slew or load violation) and run only
for its equiv, frozen, electrical and slack checks (``--only``): all pass,
with setup +26.2 ps at SS, hold +1.6 ps, and ports, clock tree, logic and
outline unchanged. Its goals check needs the placement check's count and
failed for that reason in that run. It has not run whole.

Not run in this round
---------------------

* A ``make signoff`` from a clean checkout. Each level was built by ``make``
  targets in one build folder and run by hand, in the order that ``make
  signoff`` takes.
* The ECO's whole run, its project checks and the release runs.
* The partitions' whole runs with the testbench of ``0c1c8ad`` and later.
  Their bench and gate-level checks were run alone with the faster
  testbench (both pass), and the scanner's mutants with the new directed
  cases (28 of 30 and 19 of 20); coverage and the bank's and top's mutants
  were not run with them.

.. list-table:: Verdicts of this round
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup, hold (ps)
     - Static drop VDD / VSS
     - Power
   * - ``tcc_bank``
     - ``2fc755d``
     - SIGNOFF PASS, 28 passed
     - +6.6, +8.0
     - 0.59% / 0.58%
     - 71.7 mW
   * - ``tcc_scanner``
     - ``d7e0bdf``
     - SIGNOFF PASS, 28 passed
     - +33.7, +6.3
     - 1.13% / 1.03%
     - 7.70 mW
   * - ``tcc_top``
     - ``0c1c8ad``
     - SIGNOFF FAIL, 28 passed, ir failed
     - +44.4, +4.4
     - 0.64% / 1.42%
     - 313.3 mW
   * - ``tcc_top_eco``
     - ``0c1c8ad``
     - not run whole (equiv, frozen, electrical, slack pass)
     - +26.2, +1.6
     -
     -
