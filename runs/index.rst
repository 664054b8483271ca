Runs
====

Each row is a run that decided something. Slack figures are in ps; a layout
stage's figures are the router's own estimate at the slow corner (setup) and
the fast corner (hold), and a sign-off figure is marked as such. Overflow is
the global router's count of tracks over the adjusted capacity. Area is the
standard-cell area of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`synthesis-1`
     - all
     - synthesis
     - +3.5 / +5.3 / +4.4 (estimate)
     - 0
     -
     -
     -
     - 3,310 / 3,776 / 3,720
   * - :doc:`bank-1`
     - tcc_bank
     - final
     - -10.5
     - -74.8
     - -20.3
     - 2,802 at global route
     - 0
     - 4,089
   * - :doc:`bank-1` (sign-off, timing and layout groups)
     - tcc_bank
     - sign-off
     - met
     - 0
     - -29.1 (FF)
     -
     - 0 router markers
     - 4,089
   * - :doc:`scanner-1`
     - tcc_scanner
     - final
     - +50.2
     - 0
     - -5.1
     - 5
     - 0
     - 4,633
   * - :doc:`scanner-1` (sign-off, timing and layout groups)
     - tcc_scanner
     - sign-off
     - -90.5 (scan_out, func)
     - -109.4
     - met
     -
     - 0 router markers
     - 4,633
   * - :doc:`top-1`
     - tcc_top
     - final
     - +123.2
     - 0
     - -46.9
     - 15,645 at global route
     - 0
     - 8,041
   * - :doc:`signoff-1`
     - tcc_bank
     - sign-off
     - -3.9
     - -22.3
     - -24.9 (shift, FF)
     -
     - 0
     - 4,277
   * - :doc:`signoff-1`
     - tcc_scanner
     - sign-off
     - +39.9
     - 0
     - +4.8
     -
     - 0
     - 4,561
   * - :doc:`signoff-1`
     - tcc_top
     - sign-off
     - -17.6
     - -63.0
     - -10.4 (removal, shift)
     -
     - 0
     - 9,590
   * - :doc:`signoff-2`
     - tcc_bank
     - sign-off
     - +6.8
     - 0
     - +7.1
     -
     - 0
     - 4,289
   * - :doc:`signoff-2`
     - tcc_scanner
     - sign-off
     - +33.7
     - 0
     - +6.3
     -
     - 0
     - 4,779
   * - :doc:`signoff-2`
     - tcc_top
     - sign-off
     - +5.6
     - 0
     - +6.4
     -
     - 0 (router)
     - 9,695
   * - :doc:`signoff-3`
     - tcc_bank
     - sign-off
     - +6.8
     - 0
     - +7.1
     -
     - 0
     - 4,289
   * - :doc:`signoff-3`
     - tcc_top
     - sign-off
     - +27.6
     - 0
     - +6.4
     -
     - 0
     - 9,696
   * - :doc:`signoff-4`
     - tcc_bank
     - sign-off
     - +1.3
     - 0
     - +8.7
     -
     - 0
     - 4,056
   * - :doc:`signoff-4`
     - tcc_scanner
     - sign-off
     - +33.7
     - 0
     - +6.3
     -
     - 0
     - 4,779
   * - :doc:`signoff-4`
     - tcc_top
     - sign-off
     - +30.6
     - 0
     - +7.6
     -
     - 0
     - 9,909
   * - :doc:`signoff-4`
     - tcc_top_eco
     - sign-off
     - +26.8
     - 0
     - +4.5
     -
     - 0
     - 9,988
   * - :doc:`signoff-5` (tag SRAM straps)
     - tcc_bank
     - sign-off, PASS
     - +6.6
     - 0
     - +8.0
     -
     - 0
     - 3,958
   * - :doc:`signoff-5`
     - tcc_scanner
     - sign-off, PASS
     - +33.7
     - 0
     - +6.3
     -
     - 0
     - 4,779
   * - :doc:`signoff-5` (scanner 40 um above bank 3)
     - tcc_top
     - repair (router), sign-off stopped after 20 checks
     - +30.2
     - 0
     - +5.5
     - 10,037 markers at global route
     - 1 slew pin at sign-off
     -
   * - :doc:`signoff-5` (scanner 50 um above bank 3)
     - tcc_top
     - sign-off, FAIL on ir (VSS 1.42%)
     - +44.4
     - 0
     - +4.4
     - 7,570 markers at global route
     - 0
     - 9,690
   * - :doc:`signoff-5`
     - tcc_top_eco
     - sign-off, equiv, frozen, electrical and slack only
     - +26.2
     - 0
     - +1.6
     -
     - 0
     - 9,779
   * - :doc:`signoff-6` (area weight, no input shift)
     - tcc_bank
     - sign-off, slack check alone: FAIL
     - -4.9
     -
     - +7.5
     -
     - 0
     - 4,038
   * - :doc:`signoff-6`
     - tcc_bank
     - sign-off, PASS
     - +10.6
     - 0
     - +9.2
     -
     - 0
     - 4,041
   * - :doc:`signoff-6`
     - tcc_scanner
     - sign-off, PASS
     - +33.7
     - 0
     - +6.3
     -
     - 0
     - 4,779
   * - :doc:`signoff-6` (15 ps hold shift on every input)
     - tcc_top
     - global route, stopped
     - -36.3
     -
     - +8.6
     -
     -
     - 9,423
   * - :doc:`signoff-6`
     - tcc_top
     - sign-off, FAIL on the stale pending row of ir only
     - +33.6
     - 0
     - +6.8
     - 7,587 markers at global route
     - 0
     - 9,974
   * - :doc:`signoff-6`
     - tcc_top_eco
     - sign-off, PASS
     - +32.7
     - 0
     - +3.0
     -
     - 0
     - 9,936
   * - :doc:`release-1.0` (clean checkout of ``352f926``)
     - tcc_bank
     - sign-off, PASS
     - +10.6
     - 0
     - +9.2
     -
     - 0
     - 4,041
   * - :doc:`release-1.0`
     - tcc_scanner
     - sign-off, PASS
     - +33.7
     - 0
     - +6.3
     -
     - 0
     - 4,779
   * - :doc:`release-1.0`
     - tcc_top
     - sign-off, PASS
     - +33.6
     - 0
     - +6.8
     -
     - 0
     - 9,974
   * - :doc:`release-1.0`
     - tcc_top_eco
     - sign-off, PASS
     - +32.7
     - 0
     - +3.0
     -
     - 0
     - 9,936
   * - :doc:`release-1.1` (clean checkout of ``1022b2c``)
     - tcc_bank
     - sign-off, PASS
     - +9.3
     - 0
     - +8.7
     -
     - 0
     - 4,143
   * - :doc:`release-1.1`
     - tcc_scanner
     - sign-off, PASS
     - +32.0
     - 0
     - +4.8
     -
     - 0
     - 4,770
   * - :doc:`release-1.1`
     - tcc_top
     - sign-off, PASS
     - +21.5
     - 0
     - +8.3
     -
     - 0
     - 9,833
   * - :doc:`release-1.1`
     - tcc_top_eco
     - sign-off, PASS
     - +13.4
     - 0
     - +3.0
     -
     - 0
     - 10,455
   * - :doc:`release-1.1` (clean checkout of ``49499cc``, release bars)
     - tcc_bank
     - sign-off, PASS
     - +9.3
     - 0
     - +8.7
     -
     - 0
     - 4,143
   * - :doc:`release-1.1`
     - tcc_scanner
     - sign-off, PASS
     - +32.0
     - 0
     - +4.8
     -
     - 0
     - 4,770
   * - :doc:`release-1.1`
     - tcc_top
     - sign-off, PASS
     - +21.5
     - 0
     - +8.3
     -
     - 0
     - 9,833
   * - :doc:`release-1.1`
     - tcc_top_eco
     - sign-off, PASS
     - +13.4
     - 0
     - +3.0
     -
     - 0
     - 10,455
