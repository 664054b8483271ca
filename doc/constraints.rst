Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``. Times are in
picoseconds and loads in femtofarads, the units of the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Level
     - Function mode
     - Scan shift mode
   * - ``tcc_top``
     - ``tcc_top.func.sdc``
     - ``tcc_top.shift.sdc``
   * - ``tcc_bank``
     - ``tcc_bank.func.sdc``
     - ``tcc_bank.shift.sdc``
   * - ``tcc_scanner``
     - ``tcc_scanner.func.sdc``
     - ``tcc_scanner.shift.sdc``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function
     - Shift
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``clk``
     - 1067 ps
     - 10000 ps
     - 32 ps, 8 ps
   * - ``apb_clk``
     - ``apb_pclk`` (top only)
     - 10000 ps
     - 10000 ps
     - 32 ps, 8 ps

Function mode holds ``scan_en`` and ``test_mode`` at 0. Shift mode holds
both at 1, so every scan flop takes its scan input, every clock gate is open
and the reset synchronizers are bypassed.

Every file derates cell and net delays by 5% early and late. The SRAMs and the
register file have one typical timing view only, so the partitions derate
their delays by 10%. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every
output has a 5 fF load.

Port delays count from the mean clock arrival at the level's registers, as
the sign-off measures them. The files source the sign-off's ``sdc.tcl`` and
take the clock and reference pin from ``at_mean_arrival``. Before the clock
tree is built this gives the clock alone. You must source the SDC again after
clock tree synthesis, with ``clock_tree_built`` set to 1, so that the delays
take their reference pin.

Top-level budgets
-----------------

These budgets are the specification's. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - Lookups
     - ``rx_lkp_*``, ``tx_lkp_*``
     - ``core_clk``
     - 427 ps
     - 427 ps
   * - Responses
     - ``rx_rsp_*``, ``tx_rsp_*``
     - ``core_clk``
     -
     - 480 ps (587 ps after the I/O ECO)
   * - Record-advance updates
     - ``rx_upd_*``, ``tx_upd_*``
     - ``core_clk``
     - 427 ps
     - 427 ps
   * - Payload tap
     - ``rx_pay_*``
     - ``core_clk``
     - 533 ps
     -
   * - Context link
     - ``ctx_*``
     - ``core_clk``
     - 427 ps
     - 427 ps
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 4000 ps
     - 4000 ps
   * - Scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 100 ps
     - 100 ps
   * - Scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 4000 ps
     - 4000 ps

The specification gives the scan ports no budget in function mode, because
they carry data only in shift mode. They keep a delay of 100 ps, so that no
port is left unconstrained and their hold checks stay, and the chains take
most of the period. Chain 8 takes the APB budget. The same holds for the
partitions' scan ports, which are therefore left out of the partitions'
function-mode port budgets. In shift mode every port has 4000 ps in and
out.

Partition budgets
-----------------

The bank's issue and update inputs reach the tag SRAMs through little logic,
and the SRAMs need 50 ps of hold at every corner. With a minimum input delay of
0 ps no buffer fits both the 50 ps of hold at the fast corner and the setup
budget at the slow one, so these inputs carry a minimum delay of 50 ps. The
top's register and wire before the bank's pins supply it, and the top's hold
check at the bank's pins, which reads the bank's timing view, holds the top to
it.

The partitions' budgets are derived from the hit path (design specification,
section Hit path). Its two long paths, from the top's lookup register to a
bank's tag SRAMs (E1 to E2) and from a bank's output register to the top's
response register (E4 to E5), each share one period between the top and the
bank.

.. list-table:: One period of the hit path
   :header-rows: 1

   * - Share
     - Budget
   * - Setup uncertainty
     - 32 ps
   * - Clock skew across the hierarchy, the specification's limit
     - 100 ps
   * - Top: register, dispatch choice or AND-OR, wire, port buffers
     - 675 ps
   * - Partition: pin to register or SRAM, or register to pin
     - 260 ps
   * - Period
     - 1067 ps

Each share carries its own 5% of OCV. The 100 ps of skew and the 32 ps of
uncertainty leave 935 ps, and the OCV of both shares brings the usable time to
about 890 ps. The estimates behind the two shares are below.

.. list-table:: E1 to E2, lookup issue
   :header-rows: 1

   * - Part
     - Estimate
   * - Top register, clock to output
     - 60 ps
   * - Dispatch choice
     - 50 ps
   * - Up to 800 um of repeated M4 at 0.57 ps/um
     - 456 ps
   * - Port buffers on the top's side
     - 40 ps
   * - OCV, 5%
     - 30 ps
   * - **Top total, against 675 ps**
     - **636 ps**
   * - Bank input buffer
     - 25 ps
   * - Delay cells for the 50 ps hold of the tag SRAM pins, about five at SS
     - 125 ps
   * - About 30 um from the north edge to the tag SRAMs
     - 20 ps
   * - Tag SRAM setup, 50 ps with 10% derate
     - 55 ps
   * - OCV, 5%
     - 10 ps
   * - **Bank total, against 260 ps**
     - **235 ps**

On the return path the bank's share is the output register's clock to output
(60 ps), about 125 um from the key channels to the north edge (70 ps) and two
buffers (30 ps), 170 ps with OCV. The top's share is the four-way AND-OR
(50 ps), the wire (456 ps), the port buffers (40 ps) and the response
register's setup (20 ps), 594 ps with OCV.

A partition port delay is the period less the uncertainty and the partition's
share, 1067 - 32 - 260 = 775 ps. Every other bank port, and every scanner port
but the payload, is registered on both sides and crosses the same band of the
top, so it takes the same 775 ps.

The payload reaches the scanner's pins from the top's payload ports with no
register between them. Its delay is the top's input budget, the top's port
buffer and at most 100 um to the scanner on the east edge, and the skew:
533 + 110 + 100 = 743 ps. The scanner then has 1067 - 32 - 743 = 292 ps to
its payload register.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input
     - Output
   * - ``tcc_bank``
     - all
     - 775 ps
     - 775 ps
   * - ``tcc_scanner``
     - ``pay_*``
     - 743 ps
     -
   * - ``tcc_scanner``
     - all others
     - 775 ps
     - 775 ps

Minimum delays are 0 on the partitions too. The hold of the SRAM pins is
therefore repaired inside the partition, which is what the bank's share above
allows for. In shift mode every partition port has 4000 ps in and out, as at
the top.

Exceptions
----------

The files hold no multicycle path and no false path between registers of one
clock.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Where
     - Reason
   * - Case analysis on ``scan_en`` and ``test_mode``
     - every file
     - sets the mode
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` (1067 ps) and
       ``apb_presetn`` (10000 ps), with ``set_false_path -hold``
     - top, function mode
     - both resets are asserted asynchronously and reach only the clear pins
       of their synchronizers
   * - ``set_max_delay -ignore_clock_latency`` between ``core_clk`` and
       ``apb_clk``, one period of the destination clock, with
       ``set_false_path -hold``
     - top, both modes
     - every crossing passes a two-flop synchronizer or is a word held until
       a synchronized toggle qualifies it, two destination cycles later

In shift mode ``test_mode`` makes both resets synchronous to their clocks, so
they get port delays like the other inputs.

Synthesis and hand-off views
----------------------------

Synthesis reads the function-mode SDC and sets the clock latency to 0 in its
own session, so that port delays count from the registers' clock edge as
above. It adds 5% of derate to register paths as margin for placement.

A partition's timing views must be written from its SDC without the
``set_driving_cell`` line, one corner in each session, because the timing
model would otherwise count the clock port's driver into every arc.
