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

The figures below are those of release 1.1, signed off by one ``make
signoff`` from a clean checkout of ``1022b2c`` (:doc:`../runs/release-1.1`).
Each comes from one of its whole sign-off runs, of the bank, the scanner,
the base top and the I/O ECO, or from the project checks that followed on
the same layouts. The bank's run says SIGNOFF PASS (28 checks passed), the
scanner's SIGNOFF PASS (28 checks passed), the base top's SIGNOFF PASS (29
checks passed) and the I/O ECO's SIGNOFF PASS (30 checks passed), and ``make
checks`` ends ``checks: PASS``.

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
     - 677.430 x 387.720
     - 265,000
     -
     - M5 and M7 on the north edge, M4 and M6 on the east and west edges
   * - ``tcc_bank``
     - 159.084 x 137.970
     - 22,000
     - (5.616, 5.568), (174.672, 5.568), (343.728, 5.568) and (512.928, 5.568), all N
     - M3 and M5
   * - ``tcc_scanner``
     - 94.986 x 95.040
     - 9,100
     - (577.008, 193.728), N
     - M4

The core lies 0.54 um inside the die on all four sides at all three
levels. The outline, the partitions and their places are the same in both
revisions.
The banks stand along the south edge of the top, which has no pins, and the
scanner stands against the east edge above bank 3.

The top's pins are placed in groups. A group may use a span of one edge,
and the pin placer puts each pin within it, at least two tracks from its
neighbour on the same layer. The exact places are in the abstract and the
DEF. The spans below are those of the layouts' pin orders (see "Pin
orders"), with x counted from the west edge and y from the south edge. The
thirds of the north edge are those of the die.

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
     - west edge, y 153.510 to 387.180
     - as in the base
   * - RX lookups and updates
     - ``rx_lkp_*``, ``rx_upd_*``
     - 348
     - east edge, y 153.510 to 193.590
     - as in the base
   * - Payload tap
     - ``rx_pay_*``
     - 578
     - east edge, y 193.590 to 288.630
     - as in the base
   * - RX responses
     - ``rx_rsp_*``
     - 1,288
     - east edge, y 298.630 to 387.180
     - as in the base
   * - Context link
     - ``ctx_*``
     - 1,096
     - north edge, west third, x 0.540 to 225.310, shared with the APB
       pins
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
tree does with each partition's clock pin (:doc:`floorplan`, "Top").

.. list-table:: Clock arrival inside the block, base revision
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the port registers
     - Latest arrival at a flop
     - Skew
   * - ``core_clk``
     - SS
     - 483.4 ps
     - 527.4 ps
     - 64.8 ps
   * - ``core_clk``
     - FF
     - 306.0 ps
     - 341.9 ps
     - 52.0 ps
   * - ``apb_clk``
     - SS
     - 126.4 ps
     - 133.3 ps
     - 5.2 ps
   * - ``apb_clk``
     - FF
     - 82.8 ps
     - 88.3 ps
     - 6.4 ps

The mean arrivals come from the clocks check of the top's whole sign-off
run, which reads the partitions' Liberty models. The latest arrivals and the
skew come from the project's flat timing check, which reads that run's
netlist and extraction with the partitions' own. The specification holds
``core_clk`` to 100 ps of skew and 595 ps of insertion delay across the
hierarchy. The I/O ECO keeps the base's clock tree, and sign-off's frozen
check compares it with the base's (see "Revisions").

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
     - +21.5 ps (``tx_lkp_valid`` into ``u_tx_dispatch.replay_choice[3]``)
     - +13.4 ps (``tx_lkp_valid`` into ``u_tx_dispatch.replay_choice[3]``)
   * - Setup to an output pin, function mode, SS
     - +95.9 ps (``u_tx_response.g_payload[7].slice[85]`` to ``tx_rsp_data[981]``)
     - +89.4 ps (to ``tx_rsp_data[1010]``), with the 587 ps budget
   * - Hold, FF, both modes
     - +8.3 ps
     - +3.0 ps
   * - Flat timing of the top with the partitions' netlists
     - setup +27.6 ps at SS, hold +4.8 ps at FF
     - setup +23.3 ps at SS, hold +3.0 ps at FF

Each revision's sign-off figures come from its own whole run, and the flat
figures from ``make check-flat-timing`` and ``make eco-checks`` on those runs'
netlists and extractions. The sign-off figures time the partitions through
their Liberty models, and all figures take the SRAM paths from one typical
view, so they are estimates (see "Estimates and open items").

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
from 2.6 um in, which run north to south over the whole die
(375 pin shapes of each net in sign-off's ir check). Connect the chip's grid to them from M8. Inside the block, the M7 straps join each
partition's supply pins, which are the partition's M6 straps (0.288 um, a
pair every 5.4 um). The vias between M6 and M7 are spaced 0.34 by 0.08 um,
because the default arrays break the via spacing rule there.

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
     - 0.534%, at ``u_bank0``
     - 0.654%, at ``u_bank2``
     - the top's whole run
   * - ``tcc_bank``
     - 1.2%
     - 0.593%
     - 0.602%
     - the bank's whole run
   * - ``tcc_scanner``
     - 1.2%
     - 1.149%
     - 1.045%
     - the scanner's whole run
   * - top and bank
     - 2%
     - 1.127%
     - 1.256%
     - ``make check-ir-sum`` on these reports
   * - top and scanner
     - 2%
     - 1.683%
     - 1.699%
     - ``make check-ir-sum`` on these reports

The top's drop includes each partition's power, which sign-off takes from
that partition's own run and draws at the partition's middle. The I/O ECO
keeps the base's grid, and its whole run reads 0.534% on ``VDD`` and 0.654%
on ``VSS``.

.. list-table:: Power on the testbench's workload at TT
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - ``tcc_top``
     - 314.3 mW with the partitions, 19.0 mW of it in the
       top's own cells
     - the top's whole run
   * - ``tcc_bank``
     - 71.9 mW with the activity of ``u_bank0``
     - the bank's whole run
   * - ``tcc_scanner``
     - 7.69 mW
     - the scanner's whole run

Sign-off counts each bank with the activity of the bank's own run, so the
block's figure assumes that all four banks draw what ``u_bank0`` does.
The power and drop figures rest on the SRAMs' estimated power (see
"Estimates and open items").

Layers over the block
---------------------

The partitions route on M1 to M6 and the top on M1 to M7, as the locked
routing limits require, and sign-off's routing check holds each level to
them. The top's signal wires use M2 to M7 and its clock wires M4 to M7. The
top keeps signal wires off M7 over each partition, because the partitions'
timing views count on nothing above them, so that only the top's M7 supply
straps cross the partitions. The flow does this by closing M7 over the partitions
to the global router. No check of the project holds a layout to it. Read
outside the checks, the final DEFs of both revisions have one signal wire on
M7 over a partition: the scanner's ``scan_in[6]`` net runs on M7 along the
scanner's west edge, 0.032 um inside its outline, from y 192.976 to 288.912
um. It carries data only in scan shift mode.

The top's abstract blocks M1 to M7 over the whole outline and leaves M8 and
M9 free, in both revisions. The chip's grid must
cross the block on M8 to reach the M7 supply pins. The abstract also lets
the chip route signals on M8 and M9 over the block, but the block was
extracted with nothing above M7, and the coupling of such wires onto the
top's M7 wires is in none of the figures here. If you route chip signals
over the block, extract and time the top again with them.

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
chain. Chains 0 to 7 run through the top's core flops and then through the
matching chain of each partition, from ``u_bank0`` to ``u_bank3`` and on
to ``u_scanner``. Chain 8 holds the APB domain and is shifted by
``apb_pclk``.

.. list-table:: Chains of the base revision (``make check-scan-tcc_top`` in the ``make signoff`` of release 1.1)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inversions
   * - 0
     - ``clk``
     - 4,208
     - 5,218
   * - 1
     - ``clk``
     - 4,209
     - 4,423
   * - 2
     - ``clk``
     - 4,209
     - 4,367
   * - 3
     - ``clk``
     - 4,213
     - 4,323
   * - 4
     - ``clk``
     - 4,209
     - 4,479
   * - 5
     - ``clk``
     - 4,209
     - 4,347
   * - 6
     - ``clk``
     - 4,209
     - 4,337
   * - 7
     - ``clk``
     - 4,214
     - 4,276
   * - 8
     - ``apb_pclk``
     - 300
     - 302

Each flop inverts, because the kit's scan flop has only an inverted output,
and inverters on a chain add more. Chains 0, 7 and 8 of the base invert an
even number of times and chains 1 to 6 an odd number. After as many shift cycles as a chain has flops, ``scan_out`` gives
back the bits shifted in, inverted on a chain with an odd count. The count
depends on the layout's repair, so take it from the revision that you test.
The ECO keeps the base's chains, and ``make eco-checks`` shifts every chain
of the ECO's netlist through. The ECO's flop and inversion counts are
those of the table above, except that chain 0 inverts 5,226 times,
chain 5 4,357 times and chain 6 4,343 times, each with the base's parity.

The block is constrained in function mode and scan shift mode only. Capture
with ``test_mode`` high and ``scan_en`` low has no constraints, and the
transitions of ``scan_en`` and ``test_mode`` are timed in neither mode,
because both modes hold them by case analysis. Allow ``scan_en`` to settle
before the next edge of either clock. No settling time has been measured, no
test patterns have been generated and the fault coverage is not known.

Revisions
---------

Use the base revision with the current chip floorplan and the I/O ECO
revision with the revised one. The base is laid out and signed off for the
base budget only. Its slack against the revised budget is given in
:doc:`eco`, "Results".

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
     - 11.62% (limit 12%), by sign-off's goal check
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
  flat. Only the project's flat timing check reads the partitions' netlists,
  for both revisions.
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

A ``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a fresh clone
with the regenerated pin orders passed: every level and both revisions were
laid out again, each release run passed, and ``check-pins`` matched the
committed pin orders (README, "Status", and :doc:`../runs/release-1.1`).

These items are open:

* The top's signal wire on M7 over the scanner (``scan_in[6]``, see "Layers
  over the block") is held by no check, and its coupling onto the scanner's
  wires is in neither level's extraction.
* The coupling of chip wires on M8 and M9 over the block, the capture mode
  and the settling of the test controls have not been analysed (see "Layers
  over the block" and "Scan and test").
