First synthesis of every level
==============================

The first synthesis ran on the complete RTL of every level at full size, with
the partitions as black boxes at the top (``make synth``, 4 threads, 7 to 10 s
a level). It measured the sizes that the plan had only estimated.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SLVT
     - Slack, layout estimate
     - Slack, ideal clocks
     - Estimate in the plan
   * - tcc_bank
     - 19,609
     - 5,529
     - 0.6%
     - +3.5 ps
     - -69.1 ps
     - 21,000
   * - tcc_scanner
     - 25,166
     - 5,565
     - 2.6%
     - +5.3 ps
     - -226.9 ps
     - 18,000
   * - tcc_top
     - 24,468
     - 6,747
     - 0.1%
     - +4.4 ps
     - -0.9 ps
     - 13,000 (24,000 after review)

The top came out at the size that the design review predicted (about 24,000
cells), not the requirements' 13,000, and is carried at that size. The
scanner is 40% over its estimate. Its 64-slot CAM and per-slot chain state in
flops take 10,500 cells, and the 64 header checks with the chain walk another
13,000. Storing a summary of the last four bytes in the register file instead
of flops would save about 2,400 cells, but changes the planned memory layout,
so it was not done. The negative ideal-clock slacks are on nets of up to 64
loads that synthesis leaves for the layout to buffer.

After the fix of the bank's resync starts, the bank is 20,016 cells with
5,644 flops (+1.7 ps by the estimate).
