Integration guide
=================

The context cache reaches the chip as one hardened block, ``tcc_top``. It
holds four placements of the bank partition (``u_bank0`` to ``u_bank3``) and
one of the scanner partition (``u_scanner``), and it routes on seven metal
layers with one supply pair. The block ships in two revisions. The base
revision is the layout that the flow builds from the frozen RTL. The I/O ECO
revision is made from the routed base for the revised chip floorplan. It moves
the context link's pins and tightens the output budget of the responses, and
the cells on those paths are moved and repaired to suit (:doc:`eco`). The
ports, registers and resets are specified in :doc:`interface` and the
structure in :doc:`spec`. This guide gives what you need to place, supply,
time and test the block, and says which of its figures are estimates.

Each figure below names the run or file that it comes from. The outlines,
pins, clock arrivals, base slacks, supplies, drop, power and scan chains are
those of the sixth round (``runs/signoff-6.rst``): the bank signed off at
``9b7afd6``, the scanner at ``5a8fb1d``, the base top's whole run at
``349a796`` (every check passes; the verdict fails on a stale pending row of
its ir check) and the project checks on those layouts. The I/O ECO's
figures come from the ECO of ``39038de`` and its whole run at ``09140d8``. Where
a table names an earlier run, its figures were not taken again.

Outline and pins
----------------

.. list-table:: Outlines, from the final DEFs
   :header-rows: 1

   * - Level
     - Die (um)
     - Die-area goal of the locked limits (um2)
     - Origin in the top (um)
     - Signal pin layers
   * - ``tcc_top``
     - 677.430 x 385.560
     - 265,000
     -
     - M5 and M7 on the north edge, M4 and M6 on the east and west edges
   * - ``tcc_bank``
     - 159.084 x 135.810
     - 22,000
     - (5.616, 5.568), (174.672, 5.568), (343.728, 5.568) and
       (512.928, 5.568), all N
     - M3 and M5
   * - ``tcc_scanner``
     - 95.040 x 95.040
     - 9,100
     - (577.008, 191.616), N
     - M4

The core lies 0.54 um inside the die on all four sides at all three
levels. The
outline, the partitions and their places are the same in both revisions.
The banks stand along the south edge of the top, which has no pins, and the
scanner stands against the east edge above bank 3.

The top's pins are placed in groups. A group may use a span of one edge,
and the pin placer puts each pin within it, at least two tracks from its
neighbour on the same layer. The exact places are in the abstract and the
DEF. The spans below are those of the committed pin orders (``doc/pins/``),
with x counted from the west edge and y from the south edge. The thirds of
the north edge are those of the die.

.. list-table:: Pin groups of ``tcc_top``
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Base revision
     - I/O ECO revision
   * - TX engine
     - ``tx_lkp_*``, ``tx_upd_*``, ``tx_rsp_*``
     - 1,636
     - west edge, y 151.350 to 385.020
     - as in the base
   * - RX lookups and updates
     - ``rx_lkp_*``, ``rx_upd_*``
     - 348
     - east edge, y 151.350 to 191.430
     - as in the base
   * - Payload tap
     - ``rx_pay_*``
     - 578
     - east edge, y 191.430 to 286.470
     - as in the base
   * - RX responses
     - ``rx_rsp_*``
     - 1,288
     - east edge, y 296.470 to 385.020
     - as in the base
   * - Context link
     - ``ctx_*``
     - 1,096
     - north edge, west third, x 0.540 to 225.310, shared with the APB pins
     - north edge, east third, x 451.620 to 676.890
   * - APB
     - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - 83
     - north edge, west third, x 0.540 to 225.310
     - as in the base
   * - Clock, core reset and test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 22
     - north edge, middle third, x 225.810 to 451.620
     - as in the base

The ECO mirrors each link pin about the middle of the north edge and keeps
its layer and spacing, so the link pins run in reverse order along the edge.
The specification places ``clk`` and ``rst_n`` nowhere in particular, and the
project's pin side check leaves them free, so their place in the middle third
is the floorplan's choice.

Inside the block, all bank pins are on the bank's north edge, and the scanner
has its 578 payload pins on its east edge and 155 others on its west edge.
These places matter only if you time or place a partition alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function mode
     - Scan shift mode
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.067 ns (937.5 MHz)
     - 10 ns (100 MHz)
     - everything but the APB slave
   * - ``apb_clk``
     - ``apb_pclk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - the APB slave and its side of the register crossing

The two clocks are asynchronous to each other in both modes. Every crossing
inside passes a two-flop synchronizer or is a word that a synchronized toggle
qualifies (:doc:`spec`, "Clocks, modes and resets"), so you may run them from
unrelated sources.

The port budgets count from the clock edge as it reaches the block's
registers, not from the clock pins. Their reference is the register nearest
the mean arrival over the top's registers (see "Reading the constraints").
Balance the chip's clock tree so that the registers
at the other end of each port see the clock edge when the block's registers
do. The timing models give ``clk`` and ``apb_pclk`` the insertion delay of
the tree inside, so a clock tree tool can balance to them, as the top's
tree does with each partition's clock pin (:doc:`floorplan`, "Top"). The
ECO's clock tree is the base's, which sign-off's frozen check confirms.

.. list-table:: Clock arrival inside the block, base revision
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the port registers
     - Latest arrival at a flop
     - Skew
   * - ``core_clk``
     - SS
     - 510.8 ps
     - 559.2 ps
     - 77.6 ps
   * - ``core_clk``
     - FF
     - 325.2 ps
     - 358.4 ps
     - 56.2 ps
   * - ``apb_clk``
     - SS
     - 145.4 ps
     - 154.4 ps
     - 8.6 ps
   * - ``apb_clk``
     - FF
     - 95.6 ps
     - 102.8 ps
     - 9.3 ps

The mean arrivals come from the clocks check of the top's whole sign-off run
at ``349a796``, which reads the partitions' Liberty models, and the latest
arrivals and the skew from the flat timing check on that run's netlist and
extraction with the partitions' own, which reads the partitions' netlists
too. The specification holds ``core_clk`` to 100 ps of skew and 595 ps of
insertion delay across the hierarchy. The ECO keeps the base's clock tree,
which its frozen check confirms.

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both
are active low. You may assert either asynchronously, alone or with the
other, in any order, and each is released through a synchronizer inside.
Hold each reset low for at least 40 ns, and for at least 16 rising edges of
``clk`` and 4 of ``apb_pclk``, so both clocks must run during a reset. What
a reset of one domain alone does to the ports, the link and the registers is
given in :doc:`interface`, "Clocks and resets". In scan shift mode
``test_mode`` bypasses the synchronizers, and the tester must drive
``rst_n`` in step with ``clk`` and ``apb_presetn`` with ``apb_pclk``.

Port timing budgets
-------------------

An input budget is the time after the clock edge at which the chip delivers
the input at the pin. An output budget is the time that the chip keeps after
the pin for its own wire and register. Both count from the clock edge as it
reaches the block's registers. The minimum delay is 0 ps on all ports in
both modes, so any hold margin that the chip's registers need at these pins
must come from the chip. The constraints drive the inputs with
``BUFx2_ASAP7_75t_L`` and load the outputs with 5 fF.

.. list-table:: Function mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - Lookups
     - ``rx_lkp_*``, ``tx_lkp_*``
     - ``core_clk``
     - 427 ps
     - 427 ps
   * - Responses
     - ``rx_rsp_*``, ``tx_rsp_*``
     - ``core_clk``
     -
     - 480 ps in the base, 587 ps in the ECO
   * - Record-advance updates
     - ``rx_upd_*``, ``tx_upd_*``
     - ``core_clk``
     - 427 ps
     - 427 ps
   * - Payload tap
     - ``rx_pay_*``
     - ``core_clk``
     - 533 ps
     -
   * - Context link
     - ``ctx_*``
     - ``core_clk``
     - 427 ps
     - 427 ps
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 4,000 ps
     - 4,000 ps
   * - Scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 100 ps
     - 100 ps
   * - Scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 4,000 ps
     - 4,000 ps
   * - Core reset
     - ``rst_n``
     -
     - at most 1,067 ps to its synchronizer, no hold check
     -
   * - APB reset
     - ``apb_presetn``
     -
     - at most 10,000 ps to its synchronizer, no hold check
     -
   * - Test controls
     - ``scan_en``, ``test_mode``
     -
     - held at 0, not timed
     -

The scan ports carry data only in shift mode. In function mode they keep a
small budget so that their hold checks stay (:doc:`constraints`, "Top-level
budgets").

In scan shift mode both clocks run at their shift period, and all ports,
the resets included, has 4,000 ps in and out against the clock of its
domain. The core ports and chains 0 to 7 count from ``core_clk``, and the
APB ports and chain 8 from ``apb_clk``. ``scan_en`` and ``test_mode`` are
held at 1. The crossings keep their synchronizers and are bounded by one
shift period, so the tester may run the two shift clocks apart.

The partitions' port budgets are internal to the block. They are derived
in :doc:`constraints`, "Partition budgets", and you need them only to time a
partition alone.

.. list-table:: Worst slack
   :header-rows: 1

   * - Figure
     - Base revision
     - I/O ECO revision
   * - Setup, function mode, SS
     - +33.6 ps, ``u_counters.bank_seen[9]`` into ``u_counters.count[95]``
     - +32.7 ps, ``tx_lkp_valid`` into the TX dispatcher
   * - Setup to an output pin, function mode, SS
     - +123.6 ps, ``u_tx_dispatch.lookup_ready`` to ``tx_lkp_ready``
     - +69.9 ps, to ``rx_rsp_side[190]``, with the 587 ps budget
   * - Hold, FF
     - +6.8 ps
     - +3.0 ps
   * - Flat timing of the top with the partitions' netlists
     - setup +32.9 ps at SS, hold +6.4 ps at FF
     - setup +5.0 ps at SS, hold +3.0 ps at FF

The base figures come from the top's whole sign-off run at ``349a796``, the
ECO's from its whole run at ``09140d8`` (SIGNOFF PASS), and the flat figures
from ``make check-flat-timing`` and ``make eco-checks`` on those runs. The sign-off
figures time the partitions through their Liberty models, and all figures
take the SRAM paths from one typical view, so they are estimates (see
"Estimates and open items").

Reading the constraints
~~~~~~~~~~~~~~~~~~~~~~~

Each SDC file sources the sign-off command's ``sdc.tcl`` by its installed path
and takes the clock and reference pin of each budget from its
``at_mean_arrival``. That names the clock pin of the register nearest the mean
clock arrival over the level's registers on the layout, the partitions and
SRAMs left out. You need that file to read the constraints in another tool.
Read the routed netlist and parasitics and set ``clock_tree_built`` to 1
before you source an SDC file. Otherwise the budgets count from the clock
pins, which is not how the block was signed off.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The top's supply pins
are its M7 straps, 0.544 um wide, a ``VDD`` and ``VSS`` pair every 5.4 um
from 2.6 um in, which run north to south over the whole die (375 pin shapes
of each net in sign-off's ir check). The pitch was 10.8 um until the fifth
round, whose drop on ``VSS`` (1.42% at a bank) it halved. Connect the chip's grid to them from
M8. Inside the block, the M7 straps join each partition's supply pins, which
are the partition's M6 straps (0.288 um, a pair every 5.4 um). The vias
between M6 and M7 are spaced 0.34 by 0.08 um, because the default arrays
break the via spacing rule there.

The block takes 2% of the supply for its static drop, counted from its M7
pins. The locked limits give 0.8% to the top and 1.2% to each partition, and
the project's IR sum holds the top's drop plus each partition's within 2%.
Sign-off's ir check takes the supply as 0.70 V, so the block's share is
14 mV. Each level is analysed with its supply pins held ideal, so the
chip's drop from its supply to the block's M7 pins comes on top of these
figures. The block's documents do not give the chip's whole budget.

.. list-table:: Static drop by sign-off's ir check
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - ``tcc_top``, base
     - 0.8%
     - 0.555%, at ``u_bank0``
     - 0.680%, at ``u_bank2``
     - whole run at ``349a796``
   * - ``tcc_bank``
     - 1.2%
     - 0.463%
     - 0.535%
     - whole run at ``9b7afd6``
   * - ``tcc_scanner``
     - 1.2%
     - 1.130%
     - 1.028%
     - whole run at ``5a8fb1d``
   * - top and bank
     - 2%
     - 1.018%
     - 1.215%
     - ``make check-ir-sum`` on these reports
   * - top and scanner
     - 2%
     - 1.685%
     - 1.707%
     - ``make check-ir-sum`` on these reports

The top's drop includes each partition's power, which sign-off takes from
that partition's own run and draws at the partition's middle. The I/O ECO
keeps the base's grid, and its whole run at ``09140d8`` reads the same drop
(0.555% and 0.680%).

.. list-table:: Power on the testbench's workload at TT
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - ``tcc_top``
     - 313.6 mW with the partitions, 18.4 mW of it in the top's own cells
     - whole run at ``349a796``
   * - ``tcc_bank``
     - 71.9 mW with the activity of ``u_bank0``
     - whole run at ``9b7afd6``
   * - ``tcc_scanner``
     - 7.70 mW
     - whole run at ``5a8fb1d``

Sign-off counts each bank with the activity of the bank's own run, so the
block's 313.6 mW assumes that all four banks draw what ``u_bank0`` does.
The power and drop figures rest on the SRAMs' estimated power (see
"Estimates and open items").

Layers over the block
---------------------

The partitions route on M1 to M6 and the top on M1 to M7, as the locked
routing limits require, and sign-off's routing check finds no net above
those layers. The top's signal wires use M2 to M7 and its clock wires M4 to
M7. The top keeps signal wires off M7 over each partition, because the
partitions' timing views count on nothing above them, so only the top's M7
supply straps cross the partitions. The flow
does this by closing M7 over the partitions to the global router. No check
holds a layout to it, but the final DEFs of both revisions were read once
for it, outside the project's checks, and have no signal wire on M7 over a
partition.

The top's abstract blocks M1 to M7 over the whole outline and leaves M8 and
M9 free, in both revisions (read in the abstracts ``tcc_top.lef`` of
``build/handoff/base`` and ``build/handoff/eco`` that the clean-checkout
``make signoff`` of ``352f926`` wrote). The chip's grid must cross the block on M8 to reach the M7 supply
pins. The abstract also lets the chip route signals on M8 and M9 over the
block, but the block was extracted with nothing above M7, and the coupling
of such wires onto the top's M7 wires is in none of the figures here. If you
route chip signals over the block, extract and time the top again with them.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, and the test enable of every clock gate
   * - ``test_mode``
     - 1
     - held high in test, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 9
     - chains 0 to 8

Both test controls are low in function mode. All flops are mux-D scan flops
except the 16 flops of the top's two-flop synchronizers, which are on no
chain. Chains 0 to 7 run through the top's core flops and then through
the matching chain of each partition, from ``u_bank0`` to ``u_bank3`` and on
to ``u_scanner``. Chain 8 holds the APB domain and is shifted by
``apb_pclk``.

.. list-table:: Chains of the base revision (``make check-scan-tcc_top`` in the ``make signoff`` of release 1.0)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inversions
   * - 0
     - ``clk``
     - 4,204
     - 4,550
   * - 1
     - ``clk``
     - 4,209
     - 4,271
   * - 2
     - ``clk``
     - 4,209
     - 4,333
   * - 3
     - ``clk``
     - 4,209
     - 4,369
   * - 4
     - ``clk``
     - 4,205
     - 4,507
   * - 5
     - ``clk``
     - 4,209
     - 4,379
   * - 6
     - ``clk``
     - 4,209
     - 4,341
   * - 7
     - ``clk``
     - 4,210
     - 4,258
   * - 8
     - ``apb_pclk``
     - 300
     - 302

Each flop inverts, because the kit's scan flop has only an inverted output,
and inverters on a chain add more. Chains 0, 7 and 8 of the base invert an
even number of times and chains 1 to 6 an odd number, so after as many shift
cycles as the chain has flops ``scan_out`` gives back the bits shifted in,
inverted on chains 1 to 6. The count depends on the layout's repair, so take
it from the table of the revision that you test. The ECO keeps the same
chains, with the same flop and inversion counts: the scan-shift check on the
ECO's netlist, now part of ``make eco-checks``, shifted every chain through
and passed on the layouts of release 1.0 (27 December; the release's own
``make signoff`` ran the ECO's checks without it).

The block is constrained in function mode and scan shift mode only. Capture
with ``test_mode`` high and ``scan_en`` low has no constraints, and the
transitions of ``scan_en`` and ``test_mode`` are timed in neither mode,
because both modes hold them by case analysis. Allow ``scan_en`` to settle
before the next edge of either clock. No settling time has been measured, no
test patterns have been generated and the fault coverage is not known.

Revisions
---------

Use the base revision with the current chip floorplan and the I/O ECO
revision with the revised one. The base's response registers were placed
for the base budget, and its layout does not meet the revised one
(:doc:`eco`, "Results").

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - I/O ECO revision
   * - Context link pins
     - west third of the north edge
     - east third of the north edge
   * - Function-mode constraints
     - the committed files
     - the committed files with the response budget patched (see "Port
       timing budgets")
   * - Port cells of the link
     - beside the west-third pins
     - beside the east-third pins
   * - Top's instances added or moved against the base
     -
     - 3.90% (limit 12%), by sign-off's goal check
   * - Ports, clock tree, logic and outline
     -
     - unchanged, by sign-off's frozen check
   * - Partitions and their views
     - as built
     - the same files

Hand-off views
--------------

``make handoff`` builds both revisions and copies the files that chip
integration takes into a folder for each: ``build/handoff/base/`` for the base
revision and ``build/handoff/eco/`` for the I/O ECO revision. The files are
copies, so you can take a folder away from the build. Each folder also holds
``manifest.tsv``, which lists every file with its size, SHA-256 digest,
source in the build and purpose.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tcc_top.odb``
     - routed database of the top, which only the layout flow's router reads
       (other tools take the DEF)
   * - ``tcc_top.def``
     - routed layout of the top, with the partitions placed as blocks
   * - ``tcc_top.gds``
     - layout of the top merged with the partitions' and the cells' layouts,
       with the SRAMs left as empty black boxes
   * - ``tcc_top.v``, ``tcc_bank.v``, ``tcc_scanner.v``
     - routed netlist of each level
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - parasitics of each level at each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each level in each mode, as signed off
   * - ``LEVEL.lef``
     - abstract of each level
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model of each level at each corner
   * - ``LEVEL.pins.csv``
     - pin order of each level
   * - ``manifest.tsv``
     - the list of the folder's files

``LEVEL`` is ``tcc_top``, ``tcc_bank`` or ``tcc_scanner``. The bank's views
serve all four placements. In the ECO folder the top's files come from the
ECO's layout under ``build/tcc_top_eco/``, and its function-mode constraints
are the patched copy with the revised response budget. The partitions' files
are the same in both folders, because the ECO does not change the
partitions.

The abstracts and timing models of every level are written in the same way.
Each corner's model is written in a router session of its own, from the
function-mode constraints without the ports' driving cells. Note that the
router leaves out of the top's models the exceptions that name an end point
(``-to`` or ``-through``), which at the top are the bounds and hold
exceptions of the clock crossings, so the top's models can be tighter than
its constraints.

The kit's extraction rules hold one process corner. The three SPEF files of
a level therefore hold the same extraction, the layout's final one, and the
corners differ only in their Liberty. ``make handoff`` fails if the rules
ever hold more than one corner.

The constraints source the sign-off command's ``sdc.tcl``, as "Reading the
constraints" above describes, so you need that file with them.

Pin orders
~~~~~~~~~~

The floorplan scripts write each level's pin order, and the ECO writes the
revised top's. After a row that gives the width of the die, each row names a
group of pins, the edge that holds them and the span of that edge that they
may use, in microns. The pin placer sets each pin's place within its span,
and the abstract and the DEF give the exact places. Copies of all four are
committed as generated files in ``doc/pins/`` (``tcc_bank.csv``,
``tcc_scanner.csv``, ``tcc_top.csv`` and ``tcc_top_eco.csv``), each under a
comment line that names ``make pins``. ``make handoff`` runs ``make
check-pins`` before it copies anything, and stops if a committed copy
differs from the build. After a floorplan or pin change, run ``make pins``
and commit the new copies with the change.

Estimates and open items
------------------------

These figures rest on views that are not sign-off quality, so treat them as
estimates:

* The kit's SRAMs and register file have one typical Liberty view, which
  all corners use with a 10% derate. Paths through them, in the partitions'
  sign-off and in their timing models, are estimates.
* The top's sign-off times the partitions through their Liberty models, not
  flat. Only the base has been timed flat, by the project's check.
* The three SPEF corners of a level hold one extraction, and the top's
  timing models can be tighter than its constraints (see "Hand-off views").
* Power and static drop take the SRAMs' power from the kit's SRAM Liberty
  and the locked power table (1.5 mW for each 256x128 SRAM and 0.4 mW for
  each smaller one), and the activity from a simulation without cell delays,
  which leaves out glitches.
* The port budgets take their reference from the mean clock arrival on the
  layout, so they move with the layout (see "Reading the constraints").
* The SRAMs have no layout. They are black boxes in the GDS, and DRC and LVS
  take them as their LEF pins.

These items are open:

* Nothing is signed off. The partitions' whole runs at ``084a252`` are
  SIGNOFF OPEN on power and ir, which the command refused with the power
  table of that time, and the top and the ECO are SIGNOFF OPEN on levels
  because of them (:doc:`../runs/signoff-4`). Run alone with the present
  locked limits, both partitions pass the power check, the scanner passes
  the ir check and the bank of 15:28 fails it.
* The bank's whole sign-off run on the grid of 21:52 has no recorded
  verdict, and the top has not been laid out on that bank's views (see
  "Supplies").
* The ECO's flat timing and IR sum have no recorded result.
* The coupling of chip wires on M8 and M9 over the block, the capture mode
  and the settling of the test controls have not been analysed (see "Layers
  over the block" and "Scan and test").
