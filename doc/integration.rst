Integration notes
=================

This page is for the chip integrator. It lists what the block hands over,
how the levels fit together, and what changes between the two revisions.

Hand-off views
--------------

``make handoff`` builds both revisions and copies the files that chip
integration takes into a folder for each: ``build/handoff/base/`` for the base
revision and ``build/handoff/eco/`` for the revised chip floorplan (I/O ECO).
The files are copies, so you can take a folder away from the build. Each
folder also holds ``manifest.tsv``, which lists every file with its size,
SHA-256 digest, source in the build and purpose.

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
are the patched copy with the 587 ps response budget. The partitions' files
are the same in both folders, because the ECO does not change the partitions.

The abstracts and timing models of every level are written in the same way.
Each corner's model is written in a router session of its own, from the
function-mode constraints without the ports' driving cells. Note that the
router leaves out of the top's models the exceptions that name an end point
(``-to`` or ``-through``), which at the top are the bounds and hold exceptions
of the clock crossings, so the top's models can be tighter than its
constraints.

The kit's extraction rules hold one process corner. The three SPEF files of a
level therefore hold the same extraction, the layout's final one, and the
corners differ only in their Liberty. ``make handoff`` fails if the rules ever
hold more than one corner.

The constraints source the sign-off command's ``sdc.tcl``, which takes each
port budget from the mean clock arrival of the registers on the layout. You
need that file to read the constraints in another tool.

Pin orders
~~~~~~~~~~

The floorplan scripts write each level's pin order, and the ECO writes the
revised top's. After a row that gives the width of the die, each row names a
group of pins, the edge that holds them and the span of that edge that they
may use, in microns. The pin placer sets each pin's place within its span,
and the abstract and the DEF give the exact places. Copies of all four are committed as generated files in
``doc/pins/`` (``tcc_bank.csv``, ``tcc_scanner.csv``, ``tcc_top.csv`` and
``tcc_top_eco.csv``), each under a comment line that names ``make pins``.
``make handoff`` runs ``make check-pins`` before it copies anything, and stops
if a committed copy differs from the build. After a floorplan or pin change,
run ``make pins`` and commit the new copies with the change.

Levels and boundaries
---------------------

The top instantiates ``u_bank0`` to ``u_bank3`` and ``u_scanner``. Every
partition port is registered inside the partition, except the bank's
``iss_valid`` and ``iss_conn[6:2]``, which go straight to the tag SRAMs. The
partition port budgets are derived in :doc:`constraints`. The SRAMs of the
kit have no layout; they are black boxes in the GDS and in LVS, taken as
their LEF pins.

Clocks and resets
-----------------

The core clock enters on ``clk`` in the north middle third and the APB clock
on ``apb_pclk``. Skew is held within 100 ps across the hierarchy and
insertion delay within 595 ps; the top's tree is balanced to the latencies in
the partitions' timing views. Both resets are asynchronous at the ports and
are synchronized inside. Their minimum length and what a reset of one domain
alone does are in :doc:`interface`.

Revisions
---------

Both revisions ship. The revised chip floorplan moves every ``ctx_`` pin to
the east third of the north edge and tightens the response output delay from
480 ps to 587 ps. The response registers were placed at the response pins for
587 ps from the first layout, and the link's registers sit in the middle third
of the north side, so the ECO moves only pins and port buffers. It is
described in :doc:`eco`. The partitions are the same in both revisions.

Power
-----

The top's grid ends on M7 and each partition's on M6, where the top joins
them. Static drop is shared out as 1.2% in a partition and 0.8% at the top,
with 1.5 mW for each 256x128 SRAM and 0.4 mW for each smaller one.
