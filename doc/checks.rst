Project checks
==============

The sign-off command judges the block's function, logic, timing, layout and
decks at each level. A few targets of the specification are outside what it
measures, and the project checks them with its own scripts in
``flow/checks/``. Each script prints its progress, writes a report under
``build/checks/`` and ends with a line that says ``PASS`` or ``FAIL``. A
missing input, a line that can't be read, a crash or a time-out is a
failure.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make check-scan-LEVEL``
     - the scan shift simulation of one level's final netlist
   * - ``make check-reset``
     - the four-state reset simulation of the RTL
   * - ``make check-flat-timing``
     - flat timing of the top with its five partition copies
   * - ``make check-ir-sum``
     - static IR drop summed over the levels: the top's drop plus each
       partition's own, on each supply net, at most 2%
   * - ``make check-targets-LEVEL``
     - the floorplan, scan and layout targets on the final database
   * - ``make check-placed-LEVEL``
     - the same targets on the database after global placement, as CI runs
       them
   * - ``make check-pins``
     - the committed pin orders in ``doc/pins/`` against the build's, which
       ``make handoff`` runs before it copies anything
   * - ``make cell-classes``
     - the placed cells of every level by class, with the whole design and
       the top of the I/O ECO
   * - ``make cell-classes-spec``
     - the same, with the table written into the specification's
       "Levels" section
   * - ``make checks``
     - every check on the final results, then a list of those that failed
   * - ``make check-negative``
     - every check on its bad input in ``tests/checks/``
   * - ``make bench-depths``
     - the testbench's miss, eviction, fill, resync and random runs at
       ``WB_DEPTH`` 1, 2 and 3 in the simulator, each depth on its own copy
       of the package (``BENCH_SEEDS`` and ``BENCH_DEPTH_TESTS`` choose the
       runs); part of CI

``LEVEL`` is ``tcc_bank``, ``tcc_scanner`` or ``tcc_top``. The checks read
only committed files and build results, so you must build the layouts (and,
for flat timing, run sign-off at every level) before you run them. The
simulator and router command lines come from ``tools/``. Set
``LINK_THIRD=east`` for the revised chip floorplan, in which the context link
pins move to the east third of the north edge. Set ``FLAT_SOURCE=layout`` to
time the layout's own netlist and extraction instead of sign-off's.

What each check does
--------------------

The scan shift simulation traces every chain of a level's final netlist from
``scan_in[k]`` through buffers, inverters and partition ports to the next
``SI`` pin, and on to ``scan_out[k]``. At the top it reads the partitions'
final netlists too, so a top chain is simulated through every partition that
it passes. It then shifts a random pattern into all chains at once with
``scan_en`` and ``test_mode`` high, using the kit's cell models and the
project's SRAM models, and compares what leaves each chain with the pattern
delayed by the chain's length and inverted as often as the chain inverts.
Each flop inverts once, because the kit's scan flop has only an inverted
output. A scan flop on no chain is a failure too.

The reset simulation runs the RTL of ``tcc_top`` in four states. Both resets
are held for the shortest time that the interface allows (40 ns, 16 edges of
``clk`` and 4 of ``apb_pclk``), with every input but the clocks, the resets,
``scan_en`` and ``test_mode`` at X. The resets are then released with every
valid low and the data still X, and the control outputs (every valid, ready
and credit, ``ctx_link_up``, ``apb_pready``, ``apb_pslverr``, and the beat,
tag and status of both response ports) are sampled at the end of the reset
and in each of the next 512 core cycles (APB outputs in each APB cycle). Any
X fails.

Flat timing links the top's final netlist with the netlists of the bank and
the scanner, reads the top's parasitics and each partition copy's own with
its instance path, and times each mode at the slow and the fast corner in a
session of its own with the top's constraints and the SRAM derates of the
partitions' constraints. It reports setup and hold
slack with the derates of the constraints, and then the clock arrival at
every flip-flop of every level without them. Insertion delay is the latest
arrival at a flip-flop, counted from the clock port. Skew is the spread of
the latest arrivals over the flip-flops of one clock.
SRAM clock pins and clock gates are reported but not judged.

The target check reads a level's database (``.odb``, or a DEF with the
abstracts) and measures the figures below. Utilization counts every
standard cell except fill, decap and tap cells, over the core area less the
macro area, as the layout's own stage reports do. The SLVT share counts the
same cells. A channel at the top is the gap between a partition and its
nearest neighbour (another partition or the core edge) in one direction,
where the gap is longer than it is wide. A wider gap is open area of the
top. A channel is plain when no cell other than a buffer, an inverter or a
physical cell has its centre in it. A non-scan flop is accepted only in a synchronizer
(a register named ``meta`` and the flop that it drives). After global
placement the check skips only the routing layers of wires, and says so.

The cell class check reads the final database of every level, and of the
I/O ECO's top, with the kit's SS Liberty, and puts every instance into one
class. Blocks are SRAMs when their Liberty cell is a memory, or partitions.
Fill and taps are told by their LEF class and by the names that the finishing
and floorplan stages give them. Cells that a layout stage inserted carry the
source type ``TIMING`` and the name of their stage: ``input`` and ``output``
for the port buffers, ``clkbuf_`` for the clock tree, ``hold`` and
``removal_delay`` for hold and removal delay buffers, ``rebuffer``,
``load_slew`` and ``wire`` for repeaters and ``remap`` for logic that setup
repair rebuilt. Port, hold and removal delay cells must be buffers in the
Liberty, tree cells and repeaters buffers or inverters, and ``remap`` cells
logic. The SRAM clock buffers, which the clock stage makes itself, are named
``clkbuf_macro_`` and have no source type. Tie cells that repair adds are
named after their load. Every other cell without a source type is the
synthesized netlist's, sequential when its Liberty cell is a flop, latch or
clock gate and logic otherwise. An instance that no rule takes fails the
check. The whole design counts each partition as often as the top places it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Check
     - Reads
     - Limit from the specification
     - Seen to fail on
   * - Scan shift
     - ``build/LEVEL/pnr/final.v`` of the level (and of the partitions at
       the top), kit cell models, ``models/``
     - every chain shifts its pattern, 8 chains a partition, 9 at the top,
       full scan
     - ``tests/checks/scan_shift/tcc_bank.v``, whose chain 3 flop has its
       scan enable tied low (101 of 201 bits wrong)
   * - Reset
     - RTL, ``models/``, the kit's clock gate model
     - no control output is X after the shortest reset
     - ``tests/checks/reset_x/tcc_top.sv``, whose ``rx_lkp_ready`` comes from
       a flop without reset
   * - Flat timing
     - ``build/signoff/LEVEL/layout/final.v`` and
       ``parasitics/SS.spef`` and ``FF.spef`` of each level, the top's
       constraints of both modes
     - setup and hold slack not negative at SS and FF in both modes, skew
       at most 100 ps across the hierarchy, insertion delay at most 595 ps
     - ``tests/checks/flat_timing/``, whose second bank is clocked through
       twenty buffers (skew 458 ps at SS)
   * - IR drop summed
     - ``build/signoff/LEVEL/report.json`` of every level, the drop on each
       supply net from sign-off's own ir check (set ``IR_SUM_TOP=tcc_top_eco``
       for the ECO's top); the router's estimates are not read
     - the top's drop plus each partition's, at most 2% on VDD and on VSS
     - ``tests/checks/ir_sum/``, reports of a top at 1.5% over a partition at
       0.8% on VDD (2.3%)
   * - SLVT share
     - the level's database
     - at most 25% of cells
     - ``tests/checks/targets/tcc_bank_bad.def`` (50%)
   * - Utilization
     - the partition's database
     - 56%, within 2 points, when routed; when placed, at most 56% and at
       least 56% less the growth that the floorplan counts in, less 2 points
     - ``tcc_bank_bad.def`` (0.0%), routed and placed
   * - Plain channels
     - the top's database
     - at most 10 um wide
     - ``tcc_top_bad.def``, with 30 um between two banks
   * - Routing layers
     - pins, and wires of the final database
     - partitions to M6, top to M7
     - ``tcc_bank_bad.def``, with a wire on M7
   * - Pin sides
     - the level's database
     - bank pins on the north edge; scanner payload pins on the east edge;
       at the top RX and payload east, TX west, context link and APB in the
       west third of the north edge, scan in its middle third
     - ``tcc_bank_bad.def`` (``scan_in[5]`` on the south edge),
       ``tcc_top_bad.def`` (``rx_lkp_valid`` on the west edge)
   * - Macro orientation
     - the bank's database
     - key and state SRAMs in facing pairs, MY west of R0, state row above
       the key row
     - ``tcc_bank_bad.def``, whose second key pair is R0 and R0
   * - Cell classes
     - ``build/LEVEL/pnr/final.odb`` of every level and
       ``build/tcc_top_eco/tcc_top/pnr/final.odb``, the kit's SS Liberty
     - every instance in exactly one class (the counts have no limit here,
       and the specification compares them with its estimate)
     - ``tests/checks/cell_classes/tcc_bank_bad.def``, whose repeater
       ``split5`` has a name that no stage gives
   * - Scan chains
     - the level's database
     - 8 chains a partition, 9 at the top, chains 0 to 7 through the top's
       core flops and then every partition, chain 8 the APB domain, no scan
       flop left out
     - ``tcc_bank_bad.def`` (chain 1 unstitched), ``tcc_top_bad.def``
       (a scan flop on no chain)

Results
-------

These figures come from ``make checks`` at 19:07 on 26 December, on the
layouts built with ``WB_DEPTH`` = 1 (bank and scanner routed at 15:28 and
15:29, top routed and repaired in five rounds at 17:03, flow of commit
``d47d27c``). Flat timing read the netlists and extractions of the whole
sign-off runs of those layouts (``FLAT_SOURCE=signoff``).

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Figure
     - Result
   * - Scan shift
     - ``tcc_bank``
     - 8 chains of 642 or 643 flops, about 200 bits compared on each
     - pass
   * - Scan shift
     - ``tcc_scanner``
     - 8 chains of 729 or 730 flops
     - pass
   * - Scan shift
     - ``tcc_top``
     - chains 0 to 7 of 4,204 to 4,210 flops through all five partitions,
       chain 8 of 300 APB flops
     - pass
   * - Reset
     - ``tcc_top``
     - no control output X in 512 cycles after the shortest reset
     - pass
   * - Utilization
     - ``tcc_bank``, ``tcc_scanner``
     - 54.7% and 55.6% routed; 48.3% and 50.8% placed, inside the room that
       the floorplan leaves for growth
     - pass
   * - SLVT share
     - all three
     - 0.2%, 0.8% and 0.0%
     - pass
   * - Pin sides, routing layers, SRAM pairs, chains, channels
     - all three
     - every pin on its edge and in its third, no wire above the level's top
       layer, four facing pairs in each SRAM row, 8 or 9 chains stitched, no
       plain channel over 10 um
     - pass
   * - Flat setup
     - func at SS
     - +26.7 ps; shift mode +1,378 ps
     - pass
   * - Flat hold
     - both modes
     - +18.7 ps at SS, +6.4 ps at FF
     - pass
   * - IR drop summed over the levels
     - all three
     - VDD: top 0.44% + bank 0.98% = 1.42%, top + scanner 0.89%; VSS: 1.37%
       and 1.05% (router's static estimates of the layouts, slow corner)
     - pass
   * - Flat skew and insertion
     - ``core_clk`` at SS and FF
     - 77.3 ps and 530.3 ps at SS, 63.4 ps and 348.4 ps at FF
     - pass

``make cell-classes`` passes on the same layouts and on the I/O ECO's top
(run at commit ``c7f683a``, 11 s), with every instance in a class. Its table
is in :doc:`spec`, "Levels".

On the layouts of the third round the flat check first read setup 6.1 ps
short on an input port path, from ``tx_lkp_conn[1]`` into the TX
dispatcher's choice register for bank 2, where the top's own run read
+5.6 ps. The port budgets count from the mean clock arrival of the
registers, and with the partitions' registers in that mean, as in the flat
check, it lies 11 to 12 ps later than over the top's own registers. The
top's repair stage has kept 30 ps of setup in hand since. The IR sum of the
third round's layouts read 2.01% on VDD (fail), mostly from a hot spot in
the router's estimate of that top (1.11%, against 0.44% now at nearly the
same power).

Limits of the checks
--------------------

The IR sum reads sign-off's static drop of each level, each taken with the
level's own supply pins held ideal. It adds the worst drops, wherever they
are, so it overstates the drop at a partition cell far from the top's worst
spot.

Flat timing applies the top's constraints and, of the partitions' own, only
the derates of library cells. Exceptions in the partitions' constraints are
not applied (there are none now), and the report counts them, so a path that
needs one shows as a violation there. The pin side rules leave
``clk`` and ``rst_n`` free, because the specification places them nowhere.
The target check does not check keep-outs, the band of the top or the
position of the partitions beyond their channels.

The cell classes rest on the names that the router gives inserted cells, so a
repair step that brings a new name fails the check until a rule is added for
it. A synthesized buffer or inverter counts as logic wherever it lies, and a
synthesized cell that repair resized keeps its class. The check compares the
class counts only with the instance total of their own database, and does
not read sign-off's runs.
