Floorplan
=========

The layout is built bottom up. The cache bank and the resync scanner are
hardened partitions that route on M1 to M6 and hand the top a LEF abstract and
one Liberty view a corner. The top places four banks and one scanner, routes
on M1 to M7 and holds the response crossbar, the dispatchers, the context link
and the APB slave. Every size below is worked out by the floorplan scripts from
the synthesized netlist and the macro abstracts, so a new netlist gives a new
outline without an edit. The figures come from the layout run on the netlists
of 25 December (bank 19,609 cells, scanner 25,166 cells, top 24,468 cells).

Utilization is standard-cell area over core area less macro area. The floorplan
sizes each partition so that the placed design sits at 56%. Placement adds a
buffer on every port and about 3 to 4% of repair, measured on the first runs,
so the script counts those in before it divides by 0.56.

Cache bank
----------

Size
~~~~

The bank is as wide as its two SRAM rows and as tall as the area asks for.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells after the scan swap
     - 3,309.8 um2
     - netlist, 5,529 flops swapped to SDFH
   * - Expected once placed
     - 3,587.6 um2
     - 1,995 port buffers and 4% repair
   * - Free area at 56%
     - 6,406.5 um2
     - 3,587.6 / 0.56
   * - Macros
     - 14,261.2 um2
     - 8 x 256x128, 8 x 128x64, 2 x 32x46
   * - Core width
     - 158.004 um
     - 8 x 16.72 um of SRAM and pin channels of 5, 7, 7 and 5 um
   * - Core height
     - 130.950 um
     - (6,406.5 + 14,261.2) / 158.004, rounded up to a row
   * - North strip
     - 24.390 um
     - core height less 84 + 21.6 um of SRAM rows and two 0.48 um gaps
   * - Die
     - 159.084 x 132.030 um
     - core and a 0.54 um margin all round

Macro placement
~~~~~~~~~~~~~~~

The eight key SRAMs stand in a row on the south edge, in four pairs. In each
pair the western SRAM is mirrored (MY) and the eastern one is not (R0), so the
read, write and address pins of both face a pin channel between them. Pairs
stand back to back, which costs no channel where no pins are. Key SRAM k
carries response bits 128k to 128k+127, so pair p reads response bits 256p to
256p+255 into its channel.

The eight state SRAMs stand above the key SRAMs with the same pairing and the
same channels, 0.48 um higher so that wires can reach the lowest state pins
(with the rows touching, every channel mouth kept one M4 spacing fault). The two
middle channels are 7 um wide and the outer ones 5 um: the middle pairs hold
state SRAMs 2 to 5, which the record-advance updates write, and they sit under
the control pins, so their mouths carry most of the traffic into the strip.

The tag SRAMs face each other across a 3 um channel on top of the middle of the
state row, under the issue pins, because they sample ``iss_valid`` and the set
straight from the pins. Everything else is placed by the timing-driven placer
in the north strip and the channels. About two thirds of the output register
lands in the key channels beside the read pins without a fence. Fencing all of
it into the lower channel halves, and the write-back buffer into the upper
halves, was tried and overflowed global routing, because every write-back bit
then crosses the top of the key row twice.

Pins
~~~~

Every bank pin is on the north edge, on M3 and M5, two tracks apart. Response
data and sideband bits are held to the span of the SRAM pair that reads them.
The issue, fill, update, write-back queue, resync, event and scan pins may use
the whole edge, and the pin placer puts each near its logic. The pin order that
was used is written to ``pin_order.csv`` beside the databases.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 straps (0.12 um, a pair every 5.4 um) run
north-south over the whole bank and join each SRAM's M4 supply pins, and M6
straps (0.288 um, a pair every 10.8 um) run east-west and are the bank's supply
pins. The M6 pitch was widened from 5.4 um after the first global routes showed
most overflow on M6 over the SRAMs. With 1.5 mW in each 256x128 SRAM and 0.4 mW
in each smaller one, the router's own solver puts the static drop at 0.98%
against the bank's share of 1.2%, at the slow corner with default switching
activity. This is an estimate, and signoff's figure with the workload's
activity governs.

Clock tree
~~~~~~~~~~

The tree is built for the flops alone with BUFx24, BUFx16f and BUFx12f, and
clock wires are estimated on M5. The SRAM clock pins are taken off the clock
before the tree is built, and each then gets a BUFx12 of its own fed from the
net one level above the nearest leaf buffer. That gives the SRAMs the flops'
latency without putting 25 fF on a leaf. The tree's own report gives 240 to
261 ps of insertion delay and 21 ps of skew at the slow corner.

Resync scanner
--------------

The scanner is square. Its 3,952.2 um2 of cells after the scan swap and 732
port buffers come to 4,124.2 um2 once placed, which needs 7,364.6 um2 of free
area at 56%. With the 234.1 um2 register file the core is 87.21 um square. The
flow-state register file stands on the south edge in the middle, mirrored so
that its pins face east towards the datapath. The 578 payload pins are on the
east edge, where the payload tap enters the chip, and the 154 others are on the
west edge, towards the banks and the top's arbiters. The grid and the clock
tree are built as in the bank, with the register file's two clock pins on
buffers of their own.

Top
---

The four banks stand on the south edge, west to east, 10 um apart and 5 um in
from the die edge. The band above them holds the top's logic and carries both
response buses across the die. Its height is the larger of two figures:

* the horizontal wires that cross every vertical cut of the band, 2,576
  response bits and about 1,300 others, over the M4 and M6 tracks at 60% use,
  which is 177.2 um;
* the east edge, which takes the 578 payload pins beside the scanner and the
  1,636 other RX pins above it, on M4 and M6 two tracks apart at 80% use,
  which is 220.5 um.

The band is therefore 220.6 um, and the die 676.350 x 367.740 um, taller than
the first estimate of 335 um because of the RX pins. The scanner stands against
the east edge directly above bank 3, clear of the north edge. The RX pins are on
the east edge, the TX pins on the west edge, the context link and APB pins in
the west third of the north edge, and the clock, reset, test and scan pins in
the middle third.

The top's grid has M1 and M2 rails and M5 and M6 straps in the band, and M7
straps (0.544 um, a pair every 10.8 um) over the whole die, which are the top's
supply pins. Over each partition the M7 straps join the partition's M6 pins.
The vias between M6 and M7 are spaced 0.34 by 0.08 um apart, because the
default arrays break the via spacing rule there. The clock enters on the north
edge. The tree builder takes each partition's clock pin as a sink with the
insertion delay of its timing view, so the top's own flops are balanced to the
partitions' flops.

Flow
----

``make pnr-LEVEL`` runs the stages below in the router, one script each, and
saves a database after each. A stage reruns when its script, the level's
netlist or constraints, or its own section of the level's settings file
change, so a change to the clock tree settings restarts from the clock tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - floorplan
     - ``1_floorplan.odb``
     - scan flop swap, outline, macros, rows and taps, power grid, pins
   * - place
     - ``2_place.odb``
     - global placement, scan stitch, port buffers, repair, legalization
   * - clock tree
     - ``3_cts.odb``
     - tree, SRAM clock buffers, constraints read again, setup repair
   * - global route
     - ``4_groute.odb``
     - global route, setup and hold repair on routed wires
   * - route
     - ``5_route.odb``
     - detailed route, repair on extracted wires, detailed route of the changes
   * - finish
     - ``6_final.odb``
     - fill, extraction, timing at both corners, IR estimate, DEF and netlist

Then ``final.gds`` is merged from the kit's cell layouts, and for a partition
``make views-LEVEL`` writes the abstract and one Liberty view a corner, each
corner in a session of its own from the function-mode constraints without
their driving cells. The SRAMs have no layout and stay black boxes in the GDS.

The flow's copy of the function-mode constraints leaves ``scan_en`` free, so
that hold on the scan paths is repaired with the rest, and leaves out setup
from ``scan_en``, which only changes at the 10 ns shift clock. Hold is repaired
once the clock wires are routed globally, not right after the tree, because
the tree's latencies move by up to 45 ps between the placement estimate and
the routed wires. The global router stops the flow on overflow. Gcell edges
that only ate into the 25% headroom of the layer adjustment are counted in the
route stage's log and do not stop it.

Results
-------

.. list-table:: Layout run of 25 December
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Router DRC
     - Placed / final utilization
   * - bank
     - final
     - +41.4
     - 0
     - -34.2
     - 0
     - 55.9% / 63.4%
   * - scanner
     - final
     - +46.0
     - 0
     - -6.5
     - 0
     - 56.0% / 61.3%

Open items
~~~~~~~~~~

* Hold into the tag SRAMs from the issue pins misses by up to 34 ps at the fast
  corner on 14 pins. The constraints give these inputs a minimum delay of 0 and
  a maximum of 775 ps, and the SRAMs need 50 ps of hold. A hold buffer costs
  about twice its fast-corner delay at the slow corner, so no delay fits both
  checks. The path needs a minimum input delay from the top's side.
* Utilization is 56% as placed but 61 to 63% at the end, mostly hold buffers.
  About 1,700 of the bank's hold buffers sit on scan paths between flops of
  different clock gates.
* The static IR figures are the router's estimates at the slow corner, not
  signoff's.
