I/O ECO
=======

The chip floorplan's next revision moves the context link to the east third of
the north edge, beside the relocated memory-fabric port, and tightens the
output delay of the RX and TX responses. Both revisions ship. The base
revision is the layout that ``make`` builds from the frozen RTL and scripts.
The revised one is made by a script on the routed base database, so the base
stays as it is and can always be rebuilt.

Release 1.1 ships both revisions; the README names its commit and the release
record under ``runs/`` gives the ECO's sign-off run in it.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Revised
   * - Context link pins (``ctx_out_*``, ``ctx_in_*``, ``ctx_link_up``)
     - west third of the north edge
     - east third of the north edge
   * - Output delay of ``rx_rsp_*`` and ``tx_rsp_*``
     - 480 ps
     - 587 ps
   * - Port buffers of the link
     - beside the west-third pins
     - beside the east-third pins
   * - RTL, clock tree, partitions, outline, other pins
     - as built
     - unchanged

The link's port registers and credit logic are placed in the middle of the
band's north side, about halfway between both revisions' pins, so that the ECO
only has to move pins and port buffers. The response registers stay where the
base placed them, and the ECO's repair holds their paths to the 587 ps budget.

Limits
------

The specification sets these limits on the ECO. The table says how each one is
held.

.. list-table::
   :header-rows: 1

   * - Limit
     - How it is held
   * - The RTL stays as it is, and the ECO's netlist is equivalent to it
     - The ECO changes no RTL. ``make eco-equiv`` proves the ECO's final
       netlist against the frozen RTL.
   * - No clock cell is added, moved or resized
     - Repair runs with every clock net, clock cell and clock sink marked
       dont_touch. The script stops if a clock cell differs from the base, and
       sign-off compares the clock tree with the base (``[frozen]``).
   * - At most 12% of the top's instances are added or moved
     - The script counts both against the base's instances and stops above
       12%. Sign-off's goal ``eco_changed_pct`` counts them on the final
       layout, with the repair stage's cells, over the ECO's standard cells.
   * - At most 2% of a partition's instances are added or moved
     - The ECO does not touch the partitions. The top reads their base views
       and layouts.
   * - A bank change goes to the master, for all four placements
     - None is planned. A bank change would be made in the bank's own layout,
       and its views rebuilt, so that every placement gets it.

Revised pin order
-----------------

``eco/pins.py`` computes the revised placement from the base floorplan's pin
files. Each link pin is mirrored about the middle of the north edge and
snapped to a track of its own layer, so the pins keep their layers and
spacing, the west third maps onto the east third, and every bit keeps the
distance from the middle third that it has in the base. The order of the link
pins along the edge is therefore reversed. The thirds are those of the die.
Pins snap to their tracks, so a link pin near the end of the west third can
mirror to just west of the east third. The script then shifts the whole group
east by the least multiple of 0.192 um (a whole number of M5 and M7 tracks)
that clears the east third's edge. It stops if a pin would still land
outside the east third, or closer to its neighbour on the same layer than any
pair of the base. In release 1.1 the mirrored link pins (x 457.040 to 676.432)
land in the east third without a shift.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/tcc_top_eco/pins/pin_placement.tcl``
     - one ``place_pin`` command for every port of the top, the link pins at
       their revised places and the others as in the base
   * - ``build/tcc_top_eco/pins/pin_order.csv``
     - the pin groups with their edges and ranges, with the APB pins in the
       west third and the link pins in the east third

The base floorplan writes the same two files to ``build/tcc_top/pnr/``, so you
hand over both revisions' pin orders from there.

Running the ECO
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make eco``
     - the base layout if it is out of date, then the ECO, its finishing
       and repair stages and its GDS
   * - ``make eco-pins``
     - the revised pin order alone
   * - ``make eco-equiv``
     - the equivalence job of the ECO's netlist against the RTL, in
       ``build/tcc_top_eco/tcc_top/equiv/``
   * - ``make eco-checks``
     - the project's checks of the revised top after its sign-off run: pin
       sides with the link in the east third, flat timing with the revised
       response budget, and the IR sum, in ``build/tcc_top_eco/checks/``

The ECO's results stand in ``build/tcc_top_eco/``. Its ``tcc_top/pnr/`` folder
has the same files as the base's (``6_final.odb``, ``7_repair.odb``, ``final.def``,
``final.v``, ``final.spef``, ``final.gds`` and the reports), because the
base's finishing stage and GDS merge run on it unchanged. The folder also
links to the partitions' folders for that reason. Sign-off of the revised top
is

.. code-block:: sh

   signoff run signoff/tcc_top_eco.toml

``make checks`` runs ``make eco-checks`` with the base's checks.

How the script works
--------------------

``eco/io_move.tcl`` runs in the router with four threads and reports each step
on lines that begin with ``eco:``.

1. It reads the routed base with the revised constraints, records every
   instance and the cells of the clock tree, and checks that the base's pins
   stand where the base floorplan's pin placement says. A revised placement
   computed from another floorplan stops the script here.
2. It extracts the base's wires and times it, which gives the slack of the
   link and response ports before anything moves.
3. It marks out the ECO's paths: the cells from the link inputs to the first
   registers, the cells from the last registers to the link and response
   outputs, and the nets that these cells or the ports drive. Everything else,
   and the clock tree with its sinks, is marked dont_touch and locked in place
   whenever the script repairs.
4. It removes the fill, opens an incremental global route, moves every pin
   whose place differs between the two placements, and puts the cell on each
   moved port's net (the port buffer, or the inverter that repair put in its
   place) beside its new pin. The repeaters between that cell and the logic
   were sized and spaced for the wire to the base's pins, so it takes them
   out; buffers deeper in the logic stay as the base has them.
5. The buffers and inverters that stay between a moved port's cell and its
   logic, each with one input and a net with one load (such as the inverter
   that gives a register's QN the port's polarity), were placed for the base's
   pins too. The script moves each such chain onto the straight line from the
   logic to the port's cell: the cell next to the logic beside it, the others
   evenly spaced towards the port.
6. It legalizes the moved buffers and chains with every other cell locked,
   drops the wires of the nets that changed, closes the incremental route and
   routes in detail.
7. It extracts and times the result, and repairs slew (with a tenth of the
   limit in hand), load, setup and hold on the ECO's paths in up to eight
   rounds. Each round is routed in detail
   and extracted before the next, because the routed wires of the long link
   nets come out slower than repair estimates them. Misses of the base outside
   the ECO's paths are left out of each repair by false paths set in the
   session only, since repair goes by the worst slack and would stop on a path
   that it may not change.
8. After the move and after each round it checks that every moved port still
   has its buffer or inverter, that no clock cell was added, moved or resized, and that at
   most 12% of the instances were added or moved, and stops if one fails.
   Rerouting can undo a good round, so the script keeps the best round: the
   first whose link and response ports meet setup and hold, then the one with
   the fewest slew and load violations, then the one with the most setup
   slack. It saves that round's database and writes
   ``reports/eco_changes.rpt`` with every instance that it added, moved,
   resized or removed.

The base's finishing stage then fills the rows, extracts, reports and writes
the DEF, netlist and parasitics. A sign-off run of the parasitics check alone
extracts that database (``build/signoff/repair.tcc_top_eco``), and the base's
repair stage repairs slew, load, setup and hold on that extraction, as it does
for the base, and replaces the final outputs. The delay cell that the base's
repair put ahead of the APB reset synchronizer is already there, so the stage
leaves it. The base's GDS merge then writes the GDS.

Constraints
-----------

The base constraints give the response budget as a number, so the revised
function-mode constraints are the committed file with
``eco/constraints/tcc_top.func.sdc.patch`` applied. ``make`` writes the patched
copy to ``build/tcc_top_eco/constraints/`` for sign-off and patches the
layout's copy alike. The patch must apply exactly. The shift-mode constraints
are unchanged.

The ECO's own limits give the response ports the revised 587 ps budget, and
``signoff/tcc_top_eco.toml`` includes them in place of the top's, so sign-off's
``sdc`` and slack checks hold the ECO to 587 ps. ``make`` also stops if a
patched copy does not set 587 ps on ``rx_rsp_*`` and ``tx_rsp_*``, so a patch
that lands on the wrong line is caught before the layout runs.

Sign-off configuration
----------------------

``signoff/tcc_top_eco.toml`` includes the same locked limits as the base and
points at the ECO's DEF and GDS, the base synthesis netlist and the patched
constraints. It repeats the base configuration's partitions, SRAM models,
crossings and scan entries, so a change to one of those goes into both files.
Its ``[frozen]`` table starts from the base's ``final.def`` and keeps:

.. list-table::
   :header-rows: 1

   * - Kept
     - Reason
   * - ``ports``
     - The ECO adds and removes no port.
   * - ``clock_tree``
     - The specification freezes the clock tree.
   * - ``logic``
     - The ECO only sizes cells and adds or takes out buffers.
   * - ``outline``
     - Die and core stay as in the base.

Pins and pin order change by design. Placement and the netlist are not kept,
because port buffers move and buffers are added and taken out.

Results
-------

The ECO of release 1.1 was built by ``make eco`` in the release's ``make
signoff``, on that release's base (:doc:`../runs/release-1.1`). Slack in the
first table is the router's own timing of its extraction, with the revised
constraints, so the base column already has the 587 ps response budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the move
     - Kept round (5 of 5)
     - After the repair stage
   * - Worst setup slack, link and response ports (router)
     - -51.0 ps
     - -295.7 ps
     - +14.9 ps
     - +31.5 ps (whole top)
   * - Worst hold slack, link and response ports (router)
     - +16.5 ps
     - -60.6 ps
     - +30.7 ps
     - +3.4 ps (whole top)
   * - Slew and load violations
     - 0, 0
     - 1,030, 112
     - 0, 0
     - 0, 0

The move took out 2,321 buffers behind the moved ports and
moved 671 cells of chains onto the line from their logic
to the port. The repair stage then ran three rounds and added
5,030 cells and resized 3,863. Sign-off's
extraction and the router's disagree on the long link nets, so the router's
figures above are a guide only, and sign-off's slack below decides. The link's
registers, fill buffer and expander stand in the middle of the north side, so
the moved link inputs and outputs cross about half the die. The repeaters
taken out are only those between each moved port's cell and the logic.

The whole sign-off run of ``signoff/tcc_top_eco.toml`` says SIGNOFF PASS (30
checks passed), and ``make eco-checks`` ran after it in ``make checks``.

.. list-table::
   :header-rows: 1

   * - Check of the whole run
     - Result
   * - ``frozen``
     - pass: ports, clock tree, logic and outline unchanged
   * - ``goals``
     - pass: ``eco_changed_pct`` 11.62%, at most 12% (7,781 cells added and
       1,928 moved, over the ECO's 83,558 standard cells)
   * - ``slack``
     - pass: setup at SS +13.4 ps (``tx_lkp_valid`` into
       ``u_tx_dispatch.replay_choice[3]``), hold at FF +3.0 ps, setup to an
       output +89.4 ps (to ``tx_rsp_data[1010]``) with the 587 ps budget
   * - ``ir``, ``power``
     - pass: 0.534% on ``VDD`` and 0.654% on ``VSS``, 315.0 mW
   * - ``mutants``, ``coverage``
     - pass: 29 of 30 and 19 of 20; 99.9% of lines and 99.4% of branches
   * - every other check
     - pass, except four that do not apply: ``antenna`` (the kit has no
       antenna rules), ``rebuilt`` and ``faults`` (none is listed) and
       ``record`` (the run wrote its figures, and compared none)
   * - ``make eco-checks``
     - pass: pin sides pass (link in the east third), scan shift pass, flat
       timing setup +23.3 ps at SS and hold +3.0 ps at FF, IR sum at most
       1.70%

Known limits
------------

* The script takes a port's cell to be the single buffer or inverter on the
  port's net. A port net with no cell is moved alone, and any other structure
  stops the script.
* The script only repairs the ECO's own paths. If the base misses timing
  elsewhere, the revised top misses it too until the base is mended.
* The repair can converge slowly and unevenly, because every round
  reroutes long nets across the crowded band. In release 1.1 the setup slack
  of the link and response ports moved by at most 9.3 ps from one
  repair round to the next, and the move with its five rounds
  took about 4 minutes on four threads.

