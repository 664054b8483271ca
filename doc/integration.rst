Integration notes
=================

This page is for the chip integrator. It lists what the block hands over,
how the levels fit together, and what changes between the two revisions.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout. The views are not
committed, because they are rebuilt from the committed sources.

.. list-table::
   :header-rows: 1

   * - View
     - Base revision
     - Revised chip floorplan (I/O ECO)
   * - GDS
     - ``build/tcc_top/pnr/final.gds``
     - ``build/tcc_top_eco/final.gds``
   * - DEF (routed database)
     - ``build/tcc_top/pnr/final.def``
     - ``build/tcc_top_eco/final.def``
   * - Netlist
     - ``build/tcc_top/pnr/final.v``
     - ``build/tcc_top_eco/final.v``
   * - Parasitics
     - ``build/tcc_top/pnr/final.spef``
     - ``build/tcc_top_eco/final.spef``
   * - Constraints
     - ``constraints/tcc_top.func.sdc``, ``constraints/tcc_top.shift.sdc``
     - the same, with the response output delay of the revised floorplan
   * - Pin order
     - ``build/tcc_top/pnr/pin_order.csv``
     - ``build/tcc_top_eco/pin_order.csv``

Each partition hands the top a LEF abstract and one Liberty view for each
corner (``build/tcc_bank/views/`` and ``build/tcc_scanner/views/``), written
one corner to a session from constraints without the ports' driving cells.
The bank's views serve all four placements. The partitions' GDS files are
merged into the top's GDS, and their own GDS, DEF, netlist and parasitics are
under ``build/tcc_bank/pnr/`` and ``build/tcc_scanner/pnr/``. The pin orders
are written by the floorplan scripts in ``flow/floorplan/``, one CSV per
level, with each edge's pins from its start to its end.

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
