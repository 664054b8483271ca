I/O ECO
=======

The chip floorplan's next revision moves the context link to the east third of
the north edge, beside the relocated memory-fabric port, and tightens the
output delay of the RX and TX responses. Both revisions ship. The base
revision is the layout that ``make`` builds from the frozen RTL and scripts.
The revised one is made by a script on the routed base database, so the base
stays as it is and can always be rebuilt.

Release 1.0 ships both revisions; the README names its commit and the release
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

The link's port registers and credit logic were planned for the middle third
of the band, about halfway between both revisions' pins, so that the ECO only
has to move pins and port buffers. The response registers were planned for the
587 ps budget from the start, so the tighter budget needs no change if the base
meets it.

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
     - The script counts both against the base and stops above 12%. Sign-off
       computes the same share as the goal ``eco_changed_pct``.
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
The base floorplan counts them on the core, so its easternmost link pins stand
up to 0.14 um inside the middle third, and their mirror images would too. The
script then shifts the whole group east by the least multiple of 0.192 um (a
whole number of M5 and M7 tracks) that clears the east third's edge, which
was 0.192 um in the run under Results. It stops if a pin would still land outside the
east third, or closer to its neighbour on the same layer than any pair of the
base.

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
   evenly spaced towards the port. On the sixth round's base, one such
   inverter stood 160 um west of its register beside the base's pin, and the
   link outputs ended 45.3 ps short after repair without this step.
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

In the sixth round (``runs/signoff-6.rst``) the ECO was built by ``make eco``
at ``39038de`` on the base of that round, and ran whole at ``09140d8``:
SIGNOFF PASS with 30 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the move
     - Kept round (3 of 8)
     - After the repair stage
   * - Worst setup slack, link and response ports (router)
     - -13.2 ps
     - -221.9 ps
     - +10.4 ps
     - +24.1 ps (whole top)
   * - Worst hold slack, link and response ports (router)
     - 25.6 ps
     - -61.3 ps
     - 17.1 ps
     - +3.2 ps (whole top)
   * - Slew and load violations
     - 0, 0
     - 1,012, 66
     - 0, 0
     - 0, 0

The move took out 2,562 buffers behind the moved ports and moved 839 cells
of chains onto the line from their logic to the port. The kept round left 12
scan-input hold ends outside the ECO's paths at -3.4 ps, which the repair
stage mended in its two rounds (226 cells added, 343 resized).

.. list-table::
   :header-rows: 1

   * - Check of the whole run at ``09140d8``
     - Result
   * - ``frozen``
     - pass: ports, clock tree, logic and outline unchanged
   * - ``goals``
     - pass: ``eco_changed_pct`` 5.03 of at most 12
   * - ``slack``
     - pass: setup +32.7 ps at SS (``tx_lkp_valid`` into the TX
       dispatcher), hold +3.0 ps at FF (a scan input of the link's
       registers), +69.9 ps to ``rx_rsp_side[190]`` with the 587 ps budget
   * - ``ir``, ``power``
     - pass: 0.555% on VDD and 0.680% on VSS, as in the base; 313.6 mW
   * - ``mutants``, ``coverage``
     - pass: 29 of 30 and 20 of 20; 99.9% of lines and 99.2% of branches
   * - every other check
     - pass
   * - ``make eco-checks``
     - pass: link pins in the east third, flat timing setup +5.0 ps at SS
       and hold +3.0 ps at FF, IR sum at most 1.71%

The rest of this section gives the fourth and fifth rounds' figures, on
earlier bases. In the fifth round the ECO was rebuilt on the top
with the scanner 50 um above bank 3. Its move took out 1,104 buffers and its
six repair rounds ended at +10.4 ps on the link and response ports (3.54% of
instances added or moved by the script's count); the repair stage then ran
five rounds to +25.4 ps with no slew or load violation. Sign-off's equiv,
frozen, electrical and slack checks passed on it (setup +26.2 ps at SS from
``ctx_in_data[511]`` into the fill buffer, hold +1.6 ps); it did not run
whole.

The figures come from the ECO run of 26 December at 17:12 (``make
handoff``) on the base top of 17:03, with ``WB_DEPTH`` = 1 and the partition
views of 15:28. Slack is the router's own timing of its extraction, with the
revised constraints, so the base column already has the 587 ps response
budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the move
     - Kept round (5 of 5)
     - After the repair stage
   * - Worst setup slack, link and response ports
     - -5.1 ps
     - -482.6 ps
     - +10.8 ps
     - +29.0 ps (whole top)
   * - Worst hold slack, link and response ports
     - 16.1 ps
     - -60.0 ps
     - 21.7 ps
     - +6.6 ps (whole top)
   * - Slew and load violations
     - 0, 0
     - 1,177, 190
     - 0, 0
     - 0, 0
   * - Routing violations
     - 0
     - 0
     - 0
     - 0

The finishing stage read the kept round at +3.0 ps. The repair stage then ran
four rounds, the first on sign-off's extraction and the others on the
router's own: round 1 added 78 cells and left -36.6 ps, and rounds 2 to 4
reached +8.3, +15.3 and +29.0 ps with no slew or load violation (126 cells
added over all rounds, 344 resized). The two extractions disagree on the long
link nets in both directions, so the router's figures for them are a guide
only; sign-off's, which decides, are in the run record. A repair stage with
30% of slew in hand instead of 10% was tried on the second round's ECO and
made it worse (1,192 cells added, setup -49.3 ps), so it was dropped.

.. list-table::
   :header-rows: 1

   * - Change against the base (78,075 instances), counted by sign-off
     - Figure
   * - Added or moved (limit 12%)
     - 3.90%
   * - Ports, clock tree, logic and outline
     - unchanged

The whole sign-off run of the ECO configuration (commit ``d948ea5``, 26
December 19:07 to 20:42) is SIGNOFF OPEN with 29 checks passed, open only on
levels, because both partitions' runs are OPEN on the power table that the
command refuses.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - pass: ports, clock tree, logic and outline unchanged
   * - ``slack``
     - pass: setup +26.8 ps at SS (``ctx_in_line[5]`` into the fill
       buffer), hold +4.5 ps at FF, both modes, with the 587 ps response
       budget
   * - ``drc``, ``routing``, ``lvs``
     - pass, no marker
   * - ``ir``, ``power``
     - pass: 0.26% on VDD and 0.24% on VSS; 19.1 mW
   * - ``goals``
     - pass, ``eco_changed_pct`` 3.90 of at most 12
   * - ``bench``, ``coverage``, ``mutants``
     - pass: 99.9% and 99.2%, 30 of 30 and 20 of 20
   * - ``equiv``, ``rtl``, ``gatesim``, ``electrical``, ``clocks``, ``sdc``,
       ``constrained``, ``exceptions``, ``corners``, ``parasitics``,
       ``grid``, ``macros``, ``placement``, ``structure``, ``crossings``,
       ``size``, ``lock``, ``design``
     - pass
   * - ``levels``
     - open (``tool:`` row)

The base misses the revised 587 ps response budget by 26.3 ps, since its
response registers were placed for 480 ps; the ECO's repair rounds mend that
together with the link paths. The link's registers, fill buffer and expander
stand in the middle of the north side, so the moved link inputs and outputs
cross about half the die. The repeaters taken out are only those between each
moved port's cell and the logic.

Known limits
------------

* The script takes a port's cell to be the single buffer or inverter on the
  port's net. A port net with no cell is moved alone, and any other structure
  stops the script.
* The script only repairs the ECO's own paths. If the base misses timing
  elsewhere, the revised top misses it too until the base is mended.
* The repair converges slowly and unevenly (slack moved by up to 60 ps
  between rounds), because every round reroutes long nets across the crowded
  band. Eight rounds take about 12 minutes on four threads.

