Floorplan
=========

The layout is built bottom up. The cache bank and the resync scanner are
hardened partitions that route on M1 to M6 and hand the top a LEF abstract and
one Liberty view a corner. The top places four banks and one scanner, routes on
M1 to M7 and holds the dispatchers, the response crossbar, the context link and
the APB slave. Every size below is worked out by the floorplan scripts from the
synthesized netlist and the macro abstracts, so a new netlist gives a new
outline without an edit. The worked figures below are those of the layouts of
release 1.1 (:doc:`../runs/release-1.1`), at ``WB_DEPTH`` = 1, whose
synthesized netlists hold 20,863 bank cells, 26,368 scanner cells and 26,577
top cells.

Utilization is standard-cell area over core area less macro area. The floorplan
sizes each partition so that the routed design ends at 56%. The port buffers,
repair, the clock tree and the hold buffers add to the synthesized cell area,
so the scripts count that growth in before they divide by 0.56: a buffer on
every port, and 19% of the cell area in the bank and 13% in the scanner. The
partitions are therefore placed below 56% and end close to it (see
"Results").

The bank's layout ends with 4,143.2 um2 of cells on 3,330.8 um2
synthesized, by the router's final report, and its die of 21,949 um2
is within the goal of 22,000 um2.

Cache bank
----------

Size
~~~~

The bank is as wide as its SRAM columns and as tall as the area asks for.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells after the scan swap
     - 3,330.8 um2
     - netlist, 5,146 flops swapped to SDFH
   * - Expected once placed
     - 4,109.1 um2
     - 1,995 port buffers and 19% repair
   * - Free area at 56%
     - 7,337.6 um2
     - 4,109.1 / 0.56
   * - Macros
     - 14,261.2 um2
     - 8 x 256x128, 8 x 128x64, 2 x 32x46
   * - Core width
     - 158.004 um
     - 8 x 16.72 um of SRAM and pin channels of 5, 7, 7 and 5 um
   * - Core height
     - 136.890 um
     - (7,337.6 + 14,261.2) / 158.004, rounded up to a row
   * - North strip
     - 30.330 um
     - core height less 84 + 21.6 um of SRAM rows and two 0.48 um gaps
   * - Die
     - 159.084 x 137.970 um
     - core and a 0.54 um margin all round

Macro placement
~~~~~~~~~~~~~~~

The eight key SRAMs stand in a row on the south edge, in four pairs. In each
pair the western SRAM is mirrored (MY) and the eastern one is not (R0), so that
the pins of both face a pin channel between them. Pairs stand back to back and
abut, since no pins are there. Key SRAM k carries response bits 128k to
128k+127, so pair p reads response bits 256p to 256p+255 into its channel.

The eight state SRAMs stand above the key SRAMs with the same pairing and the
same channels, 0.48 um higher, so that wires can reach the lowest state pins
(with the rows touching, every channel mouth has an M4 spacing fault). The two
middle channels are 7 um wide and the outer ones 5 um: the middle pairs hold
state SRAMs 2 to 5, which the record-advance updates write, and they sit under
most of the control pins, so their mouths carry most of the traffic into the
strip. The SRAM origins lie on the M4 pitch, which puts their M4 pins on
tracks.

The tag SRAMs face each other across a 3 um channel on top of the middle of the
state row, under the issue pins, because they sample ``iss_valid`` and the set
straight from the pins. Everything else is placed by the timing-driven placer
in the north strip and the channels. The output register has no fence. A fence
in the lower channel halves, with the write-back buffer in the upper halves,
would squeeze the response bits through the upper halves and make every
write-back bit cross the top of the key row twice, which overflows global
routing.

Pins
~~~~

Every bank pin is on the north edge, on M3 and M5, two tracks apart. Response
data and sideband bits are held to the span of the SRAM pair that reads them.
The issue, fill, update, write-back queue, resync, event and scan pins may use
the whole edge, and the pin placer puts each near its logic. The pin groups
are written to ``pin_order.csv`` and the pin positions to
``pin_placement.tcl`` beside the databases.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 straps (0.12 um, a pair every 5.4 um) run
north-south over the whole bank and join each SRAM's M4 supply pins, and M6
straps (0.288 um, a pair every 5.4 um) run east-west and are the bank's supply
pins. With 1.5 mW in each 256x128 SRAM and 0.4 mW in each smaller one, the
router's own solver estimates the static drop at the slow corner with default
switching activity (see "Results"), against the bank's share of 1.2%.
Sign-off's figures, with the workload's activity, govern
(:doc:`integration`, "Supplies").

Clock tree
~~~~~~~~~~

The tree is built for the flops alone with BUFx24, BUFx16f and BUFx12f, and
clock wires are estimated on M5. The SRAM clock pins are taken off the clock
before the tree is built, and each then gets a BUFx12 of its own fed from the
net one level above the nearest leaf buffer. That gives the SRAMs about the
flops' latency without putting 25 fF on a leaf. The tree's own report gives
247.5 to 270.5 ps of insertion delay and 23.0 ps of skew at the slow corner.
The large buffers are used for speed, because the insertion delay across the
hierarchy is held to 595 ps.

Resync scanner
--------------

The scanner is about square. Its 4,204.3 um2 of cells after the scan swap, with
13% repair and 733 port buffers, come to 4,804.3 um2 once placed, which needs
8,579.1 um2 of free area at 56%. With the 234.1 um2 register file the core is
93.906 x 93.960 um and the die 94.986 x 95.040 um. The flow-state register file
stands on the south edge in the middle, mirrored so that its pins face east
towards the datapath. The 578 payload pins are on the east edge, where the
payload tap enters the chip, and the 155 others are on the west edge, towards
the banks and the top's arbiters. Cells are placed with a site of padding on
each side for room to reach their pins. The grid and the clock tree are built
as in the bank, with the register file's two clock pins on buffers of their
own. The tree's own report gives 216.1 to 237.5 ps of insertion delay.

Top
---

The four banks stand on the south edge, west to east, 10 um apart and 5 um in
from the die edge. The band above them holds the top's logic and carries both
response buses across the die. Its height is the larger of two figures:

* the horizontal wires that cross every vertical cut of the band, 2,576
  response bits and about 1,300 others, over the M4 and M6 tracks at 60% use,
  which gives 177.2 um;
* the east edge, which takes 50 um over bank 3 for its pins to fan out, the
  scanner with its 578 payload pins beside it, a 10 um gap and the 1,288 RX
  response pins above, on M4 and M6 two tracks apart at 90% use, which gives
  233.5 um.

The band is therefore 233.6 um and the die 677.430 x 387.720 um.

The 50 um also let the nets that the repair stage adds pass between bank 3 and
the scanner instead of detouring round the scanner. The scanner stands against
the east edge above bank 3. The RX lookup and update pins are on the east edge
below the scanner and the RX response pins above it. The TX pins are on the
west edge, the context link and APB pins in the west third of the north edge,
and the clock, reset, test and scan pins in the middle third. The thirds are
counted on the die, and the link's pins stop 0.5 um short of the west third's
end, since pins snap to their tracks. The link's registers, the fill buffer and
the expander are fenced in a region of 140 by 40 um in the middle of the north
side, about halfway between this revision's link pins and the revised chip's in
the east third, so that the I/O ECO moves only pins and port cells. The middle
also evens out the fill bus's wires to the four banks. The partitions are
placed on a 0.144 by 0.192 um grid, which keeps their M3, M4, M5 and M6 pins on
the top's tracks.

The placer keeps its cell density to 15% in the 50 um strip over the bank pins
during global placement, so that the response logic does not gather along the
foot of the band and overflow global routing there. Signal wires are kept off
M7 over the partitions, whose timing views count on nothing over them.

The top's grid stops 0.3 um short of each partition, because an M6 strap cut at
the partition's edge would end 0.06 um from a bank's own M6 shape. The grid has
M1 and M2 rails and M5 and M6 straps in the band, and M7 straps (0.544 um, a
pair every 5.4 um) over the whole die, which are the top's supply pins.
Sign-off draws each partition's current at the partition's middle, so the drop
at a bank is set by the distance from there to the nearest strap of each net,
and the pitch of 5.4 um is chosen to keep that distance short. The straps start
2.6 um in from the core's west edge. Sign-off's drop figures are given in
:doc:`integration`, "Supplies". Over each partition the M7 straps join the
partition's M6 pins. The vias between M6 and M7 are spaced 0.34 by 0.08 um
apart, because the default arrays break the via spacing rule there. The clock
enters on the north edge. The tree builder takes each partition's clock pin as
a sink with the insertion delay of its timing view, so the top's own flops are
balanced to the partitions' flops.

The router's own repair buffers wires among hardened blocks against crosstalk,
which no limit of this design asks for. At the top it fills the band with
buffers at global routing and costs setup, so a setting kept with the tool
files turns it off.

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
     - global placement, scan stitch, port buffers, repair, legalization,
       checks of the supplies and the constraints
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

The place stage stops when a supply net is not joined in one piece or when the
function-mode constraints, as written, leave an endpoint unconstrained, an
unclocked register or a loop. Constraints with the fill port delays taken
out stop it at the unconstrained fill endpoints, before any database is
saved.

The flow's copy of the function-mode constraints leaves ``scan_en`` free, so
that hold on the scan paths is repaired with the rest, and leaves out setup
from ``scan_en`` and through the scan ports, which only carry data at the 10 ns
shift clock. Hold is repaired once the clock wires are routed globally, not
right after the tree, because the tree's latencies move between the
placement estimate and the routed wires, and the last repair, on extracted
wires, keeps 10 ps of hold in hand. The global router stops the flow on
overflow. Gcell edges that only ate into the 25% headroom of the layer
adjustment are counted in the route stage's log and do not stop it.

Results
-------

.. list-table:: Layout runs of release 1.1, slow and fast corners, extracted wires (router's timing)
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router DRC
     - Placed / final utilization
     - IR estimate VDD / VSS
   * - bank
     - +2.8
     - +8.5
     - 0
     - 49.8% / 56.2%
     - 0.84% / 0.89%
   * - scanner
     - +21.4
     - +4.8
     - 0
     - 50.8% / 55.5%
     - 0.29% / 0.32%
   * - top, after its repair stage
     - +15.6
     - +8.8
     - 0
     - not held to 56%
     - 0.70% / 0.56%

The routed top reads +1.8 ps of setup before its
repair stage. The repair stage (``flow/stages/7_repair.tcl``) reads the
sign-off run's own extraction of the routed top, repairs slew, load, setup
and hold with 10%, 30 ps and 3 ps in hand, puts a hold buffer ahead of the APB
reset synchronizer's reset pins, legalizes only the new and resized cells and
routes only the nets that changed. It then extracts the layout and repeats on
its own extraction until setup, slew and load are met, at most six rounds.
The rounds are needed because a net that the repair adds can be routed round
the crowded band between bank 3's pins and the scanner. In release 1.1 the
stage ran one round and ended with no slew or load violation. The
30 ps of setup cover the later mean clock arrival that the partitions'
registers give the port budgets in flat timing (:doc:`checks`).

The router's IR estimate of the top is sensitive to local hot spots, so
sign-off's figures govern (:doc:`integration`, "Supplies").

Open items
~~~~~~~~~~

* The RX lookup and update pins share 40 um of the east edge, between bank 3
  and the scanner, with the bank's own wires. The global router puts
  1 of its 862 congestion markers
  there, and the outline leaves no margin for raising the scanner further.
