Bank, first layout and sign-off probe
=====================================

The first bank layout reached the final stage with 0 router markers. At global
route the setup slack was -74.5 ps, with 5,542 hold buffers inserted (the
SRAMs need 50 ps of hold on about 1,800 inputs). After routing the router's
estimate was -10.5 ps setup and -20.3 ps hold.

The sign-off command was then run on it with the logic, timing, layout and
decks groups only (``--only logic,timing,layout,decks``), because the bench did
not pass yet. Setup passed at every corner. Placement, grid, routing, LVS and
DRC passed. Three faults showed:

::

   fail macros: 8 of 1812 macro inputs differ from the synthesised netlist:
     u_state.g_port[7].u_state.u_macro/clk, ... u_keys.g_macro[4].u_key.u_macro/clk
   error run: the workload test=workload fails on the final netlist: ...
     beat 0 keys: word 4 is 00000000000000000000000000000000
   fail hold/func/FF: -0.029144 ns, iss_valid to u_tags.g_macro[0].u_tag.u_macro/addr_in[1]

The first two have one cause. The clock tree stage takes the SRAM clock pins
off the clock, builds the tree for the flops, and hangs each SRAM on a buffer
fed from the nearest leaf. Eight SRAMs were hung on leaves behind clock
gates, so key SRAMs 4 to 7 and state SRAMs 4 to 7 were clocked only when the
gated registers were. The fix traces each candidate leaf up to the clock port
through buffers only, and leaves out any leaf behind a gate. The rerun hung
all 18 SRAMs on the free-running tree (for example ``clkbuf_macro_0`` from
``clknet_leaf_5_clk`` in the scanner).

The hold miss is on the unregistered path from the bank's issue pins to the
tag SRAMs, where the input's minimum delay is 0 ps. It is left to the final
hold repair on the routed database.

Structure also listed 46 constant outputs (``rsp_side[255:210]``, zero by the
specification) and 29 unread inputs (``ans_conn``, ``upd_conn[1:0]``, which
are the bank number, and ``upd_flags[3:1]``, which are reserved). These are
listed under ``[[allow]]`` with their reasons.
