Release 1.0: clean-checkout sign-off
====================================

Release 1.0 is commit ``352f926``. This record is its ``make signoff``: a
fresh clone of that commit with an empty ``build/``, run as one command with
``SIGNOFF_FLAGS=--record`` and ``SIGNOFF_JOBS=12``, with no other run beside
it. It rebuilt every level and the I/O ECO to GDS and both revisions'
hand-off folders, ran sign-off at every level and the ECO, one whole run at a
time, and then the project checks.

Two earlier starts of this run did not get through, and both causes were
mended before it:

* At ``6ae246e`` the scanner's detailed routing stopped in the build: the
  stage read the global router's congestion report, which the router writes
  only when an edge is above the adjusted capacity. The scanner has none, and
  the report that every earlier build had read was left over from a build of
  25 December. The global-route stage now deletes old reports, and detailed
  routing reads a missing one as none (``352f926``).
* The second start passed ``--record --release`` together, which the
  sign-off command refuses ("CI and releases compare figures with the
  record; write it in a run of your own"): a release run compares its
  figures with ``runs/signoff.csv``, so the record is written by this run
  and the release runs follow on their own.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - synthesis, layout and views of both partitions
     - 11:14
     - 11:20
     - built
   * - ``tcc_bank`` whole run (6 jobs, beside the builds below)
     - 11:20
     - 11:53
     - SIGNOFF PASS, 28 checks
   * - ``tcc_scanner`` whole run (6 jobs)
     - 11:53
     - 12:19
     - SIGNOFF PASS, 28 checks
   * - top layout and repair, ECO, hand-off folders (beside the runs above)
     - 11:20
     - 12:13
     - built; committed pin orders match
   * - ``tcc_top`` whole run (12 jobs)
     - 12:19
     - 13:42
     - SIGNOFF PASS, 29 checks
   * - ``tcc_top_eco`` whole run (12 jobs)
     - 13:42
     - 15:05
     - SIGNOFF PASS, 30 checks
   * - ``make checks``
     - 15:05
     - 15:09
     - PASS

``make signoff`` ran from 11:14 to 15:09 on 27 December (3 h 55 min) and ended with
status 0.

Every layout came out byte for byte as in the sixth round: the final DEFs of
the bank, the scanner, the top and the ECO equal those that the sixth round's
whole runs read, and so does the top's picture. The layout threads are now
pinned per level (``2ef0f80``), at the counts those layouts were made with.
``runs/signoff.csv`` was written again by the four runs with the same
values, so the commit's record is the run's.

Results
-------

.. code-block:: text

   SIGNOFF PASS tcc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tcc_scanner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tcc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   tcc_bank     setup +10.595 ps, hold +9.249 ps; ir 0.46343 % / 0.53529 % (at most 1.2) at clkbuf_macro_5
                71.856 mW; mutants 30 of 30, 20 of 20; die 21,605 um2
   tcc_scanner  setup +33.702 ps, hold +6.346 ps; ir 1.1304 % / 1.0276 % (at most 1.2) at u_flow_file.u_macro
                7.702 mW; mutants 28 of 30, 19 of 20 (survivors 4, 11; 90 in the control draw)
   tcc_top      setup +33.627 ps (u_counters.bank_seen[9] to u_counters.count[95]),
                hold +6.845 ps at FF; ir 0.555 % / 0.67986 % (at most 0.8) at u_bank0 and u_bank2
                313.56 mW; mutants 29 of 30, 20 of 20 (survivor 4); die 261,190 um2 (at most 265,000)
                levels: tcc_bank and tcc_scanner say PASS
   tcc_top_eco  setup +32.704 ps (tx_lkp_valid to u_tx_dispatch.chosen[3]), hold +2.964 ps at FF
                responses +69.881 ps at the 587 ps budget (to rx_rsp_side[190])
                frozen: ports, clock_tree, logic, outline 0 changes; eco_changed_pct 5.0283 (at most 12)
                ir as the base's; 313.57 mW; mutants 29 of 30, 20 of 20

``make checks`` then passed on these layouts: the four-state reset
simulation, scan shift through every chain of the bank (8 chains of 642 or
643 flops), the scanner (8 of 729 or 730) and the top with its partitions
(8 chains of 4,204 to 4,210 flops and the APB chain of 300), the targets of
every level, flat timing and the IR sum, and the ECO's checks:

.. code-block:: text

   flat timing, base   func SS: setup +32.9 ps, skew 77.6 ps, insertion 559.2 ps (limits 100, 595)
                       func FF: hold +6.4 ps, skew 56.2 ps, insertion 358.4 ps
   flat timing, ECO    func SS: setup +5.0 ps, skew 80.2 ps, insertion 559.7 ps
                       func FF: hold +3.0 ps, skew 57.4 ps, insertion 358.0 ps
   IR sum              VDD 0.555% (top) + 1.130% (scanner) = 1.685%, VSS 0.680% + 1.028% = 1.707% (at most 2%)
   ECO targets         link pins in the east third of the north edge: PASS

The ECO's checks in this run did not yet shift its scan chains. Run after it
on the same layouts, the scan-shift check on the ECO's netlist passed, with
the base's chains, flop counts and inversions; ``make eco-checks`` now runs
it.

Release runs
------------

The release runs followed in the same clone and build, one at a time, with
``--release``, which also compares each run's figures with the committed
``runs/signoff.csv``:

.. code-block:: text

   tcc_bank     15:12-15:33  PASS  record  18 of 18 items passed
                SIGNOFF PASS tcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tcc_scanner  15:33-15:50  PASS  record  18 of 18 items passed
                SIGNOFF PASS tcc_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tcc_top      15:50-17:11  PASS  record  19 of 19 items passed
                SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What this record does not hold
------------------------------

* The release run of ``tcc_top_eco``; it has not run.
* The surviving mutants are those of the sixth round: the top's number 4 in
  the bank's replay choice (no black-box test yet) and the scanner's 4, 11
  and 90 (4 and 90 proved equivalent in the top's context only; 11 neither
  caught nor proved).
* The scanner's partial idle tick when ``SCAN_IDLE`` is written 0 (found by
  reasoning) is not fixed and not tested.
