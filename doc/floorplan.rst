Floorplan
=========

The layout is built bottom up. The cache bank and the resync scanner are
hardened partitions that route on M1 to M6 and hand the top a LEF abstract and
one Liberty view a corner. The top places four banks and one scanner, routes on
M1 to M7 and holds the dispatchers, the response crossbar, the context link and
the APB slave. Every size below is worked out by the floorplan scripts from the
synthesized netlist and the macro abstracts, so a new netlist gives a new
outline without an edit. The worked figures below come from the layout runs
of 26 December at commit ``d657857`` (bank 21,206 cells, scanner 26,477 cells,
top 27,109 cells synthesized, ``WB_DEPTH`` = 2). The layouts of the fourth
round, at ``WB_DEPTH`` = 1 with 20,574 bank cells, came out at 159.084 x
138.240 um (bank, core 137.160 um high with a 30.600 um north strip),
95.040 x 95.040 um (scanner) and 677.430 x 387.990 um (top), by the same
rules.

Utilization is standard-cell area over core area less macro area. The floorplan
sizes each partition so that the routed design ends at 56%. The port buffers,
repair, the clock tree and the hold buffers add to the synthesized cell area,
21% in the bank and 13% in the scanner on the first full layouts, so the
scripts count that growth in before they divide by 0.56. The partitions are
therefore placed at about 48% and 51% and end at 54.4% and 55.6%.

The bank counts 19% of growth: its core is 158.004 x 136.890 um, and its
layout ends at 56.2% (4,143.2 um2 of cells on 3,330.8 um2 synthesized, from
the router's final report), with a die of 21,949 um2 against the goal of
22,000 um2.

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
     - 3,386.7 um2
     - netlist, 5,644 flops swapped to SDFH
   * - Expected once placed
     - 3,667.6 um2
     - 1,995 port buffers and 4% repair
   * - Free area at 56%
     - 6,549.3 um2
     - 3,667.6 / 0.56
   * - Macros
     - 14,261.2 um2
     - 8 x 256x128, 8 x 128x64, 2 x 32x46
   * - Core width
     - 158.004 um
     - 8 x 16.72 um of SRAM and pin channels of 5, 7, 7 and 5 um
   * - Core height
     - 131.760 um
     - (6,549.3 + 14,261.2) / 158.004, rounded up to a row
   * - North strip
     - 25.200 um
     - core height less 84 + 21.6 um of SRAM rows and two 0.48 um gaps
   * - Die
     - 159.084 x 132.840 um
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
(with the rows touching, every channel mouth kept one M4 spacing fault). The two
middle channels are 7 um wide and the outer ones 5 um: the middle pairs hold
state SRAMs 2 to 5, which the record-advance updates write, and they sit under
most of the control pins, so their mouths carry most of the traffic into the
strip. The SRAM origins lie on the M4 pitch, which puts their M4 pins on
tracks.

The tag SRAMs face each other across a 3 um channel on top of the middle of the
state row, under the issue pins, because they sample ``iss_valid`` and the set
straight from the pins. Everything else is placed by the timing-driven placer
in the north strip and the channels. About two thirds of the output register
lands in the key channels beside the read pins without a fence. Fencing all of
it into the lower channel halves, with the write-back buffer in the upper
halves, was tried and overflowed global routing badly: the response bits then
squeeze through the upper channel halves, and every write-back bit crosses the
top of the key row twice.

Pins
~~~~

Every bank pin is on the north edge, on M3 and M5, two tracks apart. Response
data and sideband bits are held to the span of the SRAM pair that reads them.
The issue, fill, update, write-back queue, resync, event and scan pins may use
the whole edge, and the pin placer puts each near its logic. Holding these 761
pins to a 63 um stretch in the middle, as first tried, doubled the overflow of
global routing. The pin groups that were used are written to ``pin_order.csv``
and the pin positions to ``pin_placement.tcl`` beside the databases.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. M5 straps (0.12 um, a pair every 5.4 um) run
north-south over the whole bank and join each SRAM's M4 supply pins, and M6
straps (0.288 um, a pair every 5.4 um) run east-west and are the bank's supply
pins. With 1.5 mW in each 256x128 SRAM and 0.4 mW in each smaller one, the
router's own solver puts the static drop at 0.87% on VDD and 0.81% on VSS,
against the bank's share of 1.2%, at the slow corner with default switching
activity. These are estimates, and signoff's figures with the workload's
activity govern. An M6 pitch of 10.8 um was tried to free M6 tracks over the
SRAMs, and raised the estimate to 1.27%.

Clock tree
~~~~~~~~~~

The tree is built for the flops alone with BUFx24, BUFx16f and BUFx12f, and
clock wires are estimated on M5. The SRAM clock pins are taken off the clock
before the tree is built, and each then gets a BUFx12 of its own fed from the
net one level above the nearest leaf buffer. That gives the SRAMs about the
flops' latency without putting 25 fF on a leaf. The tree's own report gives
252 to 277 ps of insertion delay and 25 ps of skew at the slow corner. A tree
of BUFx12, BUFx8 and BUFx4 was 25 ps slower, which the top's budget of 595 ps
could not afford.

Resync scanner
--------------

The scanner is square. Its 3,952.2 um2 of cells after the scan swap and 732
port buffers come to 4,124.2 um2 once placed, which needs 7,364.6 um2 of free
area at 56%. With the 234.1 um2 register file the core is 87.21 um square and
the die 88.29 um. The flow-state register file stands on the south edge in the
middle, mirrored so that its pins face east towards the datapath. The 578
payload pins are on the east edge, where the payload tap enters the chip, and
the 154 others are on the west edge, towards the banks and the top's arbiters.
Cells are placed with a site of padding on each side for room to reach their
pins. The grid and the clock tree are built as in the bank, with the register
file's two clock pins on buffers of their own. The tree's own report gives 192
to 220 ps of insertion delay.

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

The band is therefore 233.6 um and the die 677.430 x 387.990 um, taller than
the first estimate of 335 um because of the RX pins.

The stretch over bank 3 was 40 um, with the RX response pins at 80% use, until
the fifth round. The global router then put 2,790 of the top's 10,037
congestion markers in the 160 um east of x = 520 um between bank 3 and the
scanner, and nets that the repair stage added detoured round the scanner. One
slew buffer's net took 376 um of wire for the 35 um to its load, by the die's
east edge and over the scanner's north side, and missed the 320 ps slew limit
with 382 ps at sign-off. At 50 um, with the response pins packed to 90% so that
the outline stays, the same netlist has 122 markers there and 7,570 in all,
the finished layout has +35.1 ps of setup by the router's estimate (+0.8 ps
before), and one repair round meets setup, slew and load. The scanner stands against
the east edge above bank 3. The RX lookup and update pins are on the east edge
below the scanner and the RX response pins above it. The TX pins are on the
west edge, the context link and APB pins in the west third of the north edge,
and the clock, reset, test and scan pins in the middle third. The thirds are
counted on the die, and the link's pins stop 0.5 um short of the west third's
end, since pins snap to their tracks. The link's registers, the fill buffer
and the expander (1,511 flops in this netlist) are fenced in a region of 140
by 40 um in the middle of the north side, about halfway between this
revision's link pins and the revised chip's in the east third, so that the
I/O ECO moves only pins and port cells. The middle also evens out the fill
bus's wires to the four banks. The partitions
are placed on a 0.144 by 0.192 um grid, which keeps their M3, M4, M5 and M6
pins on the top's tracks.

The placer keeps its cell density to 15% in the 50 um strip over the bank pins
during global placement. Without that limit the response logic gathered along
the foot of the band, and 4% of the die was over capacity in global routing,
against 0.2% with it. Signal wires are kept off M7 over the partitions, whose
timing views count on nothing over them.

The top's grid stops 0.3 um short of each partition: cut at the edge, an M6
strap end stood 0.06 um from a bank's own M6 shape. The grid has M1 and M2
rails and M5 and M6 straps in the band, and M7
straps (0.544 um, a pair every 5.4 um) over the whole die, which are the top's
supply pins. Sign-off draws each partition's current at the partition's
middle, so the drop at a bank is set by the distance from there to the
nearest strap of each net. With a pair every 10.8 um the top read 1.42% on
VSS at bank 1, 4.3 um from its nearest strap (limit 0.8%). With 5.4 um,
sign-off's ir analysis, run by hand on the routed top before its repair
stage, reads
0.53% on VDD and 0.65% on VSS (``runs/signoff-5.rst``). The straps start
2.6 um in from the core's west edge. That offset is the one that was
checked; the trial at 1.0 um was not judged (see the run record). Over each partition the M7 straps join the partition's M6 pins.
The vias between M6 and M7 are spaced 0.34 by 0.08 um apart, because the
default arrays break the via spacing rule there. The clock enters on the north
edge. The tree builder takes each partition's clock pin as a sink with the
insertion delay of its timing view, so the top's own flops are balanced to the
partitions' flops.

The router's own repair buffers wires among hardened blocks against crosstalk,
which no limit of this design asks for. At the top it added 52,000 buffers at
global routing and left setup 490 ps short, so a setting kept with the tool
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
unclocked register or a loop. Run on constraints with the fill port delays
taken out, it stopped with 141 unconstrained endpoints and saved no database.

The flow's copy of the function-mode constraints leaves ``scan_en`` free, so
that hold on the scan paths is repaired with the rest, and leaves out setup
from ``scan_en`` and through the scan ports, which only carry data at the 10 ns
shift clock. Hold is repaired once the clock wires are routed globally, not
right after the tree, because the tree's latencies move by up to 45 ps between
the placement estimate and the routed wires, and the last repair, on extracted
wires, keeps 10 ps of hold in hand. The global router stops the flow on
overflow. Gcell edges that only ate into the 25% headroom of the layer
adjustment are counted in the route stage's log and do not stop it.

Results
-------

.. list-table:: Layout runs of 26 December at WB_DEPTH 1 (bank 15:28, scanner 15:29, top 17:03), slow and fast corners, extracted wires (router's timing)
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router DRC
     - Placed / final utilization
     - IR estimate VDD / VSS
   * - bank
     - +1.0
     - +9.0
     - 0
     - 48.3% / 54.7%
     - 0.98% / 0.74%
   * - scanner
     - +15.7
     - +6.8
     - 0
     - 50.8% / 55.6%
     - 0.45% / 0.42%
   * - top, after its repair stage
     - +30.5
     - +9.1
     - 0
     - not held to 56%
     - 0.44% / 0.63%

The routed top reads +27.8 ps of setup before its repair stage. The repair
stage (``flow/stages/7_repair.tcl``) reads the sign-off run's own extraction
of the routed top, repairs slew, load, setup and hold with 10%, 30 ps and
3 ps in hand, puts a hold buffer ahead of the APB reset synchronizer's reset
pins, legalizes only the new and resized cells and routes only the nets that
changed. It then extracts the layout and repeats on its own extraction until
setup, slew and load are met, at most six rounds. The rounds are needed
because a net that the repair adds can be routed round the crowded band
between bank 3's pins and the scanner: after one round the top read
-108.0 ps, where a new slew buffer had 406 um of wire to a load 52 um away.
Five rounds brought it to +30.5 ps with no slew or load violation
(:doc:`../runs/signoff-4`). The 30 ps of setup cover the later mean clock
arrival that the partitions' registers give the port budgets in flat timing
(:doc:`checks`).

The router's IR estimate of the top is sensitive to local hot spots: the
previous layout read 1.11% on VDD at a worst point, this one 0.44%, with
nearly the same power (35.4 and 31.6 mW) and the same average drop (0.02%).

Open items
~~~~~~~~~~

* The static IR figures are the router's estimates at the slow corner, not
  sign-off's, which refuses the locked power table in the partitions.
* The RX lookup and update pins share 40 um of the east edge, between bank 3
  and the scanner, with the bank's own wires. With the scanner raised to 50 um
  above the bank the global router puts 122 of its 7,570 congestion markers
  there, but the stretch has no margin left in the outline for a further
  rise.
