Scanner, first layout and sign-off probe
========================================

The scanner's first layout was placed at 56.0% utilization and routed with 0
router markers; after the tree and repair it stood at 62.8%. The router's
estimate was +50.2 ps setup and -5.1 ps hold.

The sign-off command was run with the logic, timing, layout and decks groups.
Two faults showed:

::

   fail macros: 2 of 144 macro inputs differ from the synthesised netlist:
     u_flow_file.u_macro/rclk, u_flow_file.u_macro/wclk
   fail output_setup/func/SS: -0.090503 ns,
     u_slots.g_slot[6].conn_value[20]$_DFF_P_/QN to scan_out[7]

The register file's clocks had the same cause as the bank's SRAM clocks
(:doc:`bank-1`) and the same fix. The scan output path carried the 775 ps
partition budget in function mode, although the scan ports carry data only
in shift mode. The function-mode constraints of every level now give the scan
ports a delay of 0 ps, which keeps their hold checks, and the partitions'
function-mode budgets name the functional ports only.

``pay_sop`` and ``pay_eop`` are not read by the scanner (the specification
says so) and are listed under ``[[allow]]``.
