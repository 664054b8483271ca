Top, first layout
=================

The top was laid out on the partitions' views of their first layouts. It
placed the four banks along the south edge and the scanner against the east
edge, with a band of 199 um above the banks for the response buses. Placement
grew the top from 24,468 to 70,441 cells, most of them repeaters on the
response buses and port buffers. Global routing reported 15,645 tracks over
the adjusted capacity, all with free tracks beside them, and detailed routing
ended with 0 violations. The router's estimate at the final stage was +123.2
ps setup and -46.9 ps hold.

The project checks on this layout found:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - Scan shift through every chain
     - chains 0 to 7 of 4,290 to 4,296 flops through all five partitions,
       chain 8 of 82 flops
     - pass
   * - Flat setup, function mode, SS
     - -285.9 ps, partition chain ends to ``scan_out``
     - fail, fixed in the constraints (:doc:`scanner-1`)
   * - Flat hold, FF
     - -16.6 ps at the scan inputs of the RX response register
     - fail
   * - Skew and insertion, ``core_clk``, SS
     - 58.7 ps and 515.2 ps (limits 100 and 595)
     - pass
   * - Pin sides
     - ``ctx_out_data[99:97]`` 0.14 um east of the west-third line
     - fail
