Design specification
====================

launceston-tcc is the TLS record context cache of a 400 Gb/s crypto-offload
NIC. The RX and TX crypto engines look up a context once for every TCP
segment and get back the AES-GCM round keys, the GHASH key and a 256-bit
sideband with the static IV, the record sequence number and the position in
the record. Four banks hold 128 contexts each. A shared key expander turns the
raw keys of fills into schedules, and a scanner finds record boundaries again
for RX flows that went out of order. The ports and registers are specified in
:doc:`interface`. This page gives the structure, the clocking and the
floorplan.

The block runs at 937.5 MHz (1.067 ns) in ASAP7, which is 400 Gb/s on a
512-bit word plus 20% for packet gaps.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (requirements' estimate)
     - Macros
     - Routing layers
   * - top
     - ``tcc_top``
     - 1
     - 13,000
     - none of its own
     - M1 to M7
   * - bank partition
     - ``tcc_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - 21,000
     - 18
     - M1 to M6
   * - scanner partition
     - ``tcc_scanner``
     - 1 (``u_scanner``)
     - 18,000
     - 1
     - M1 to M6

The top's estimate cannot hold what the top contains. Its 2,576 response
flops, 1,216 queue flops, about 1,700 port and link flops, a buffer on each of
about 5,000 switching ports and the 7,680 cells of the response AND-OR come to
about 18,500 cells before the expander, the link control and the APB slave.
The top is therefore carried at its synthesized size, recorded in
:doc:`../runs/index`. The bank is the same netlist in all four places, so a
bank change is made once, in the master.

The write-back buffer depth ``WB_DEPTH`` (package ``tcc_pkg``) is the sizing
parameter, accepted from 1 to 3. It is 1, the depth that comes nearest the
estimate of 115,000 placed cells. Each entry holds a 512-bit record state and
its header, and one entry less took the bank from 21,206 to 20,574
synthesized cells and 5,685 to 5,140 registers. At 1 entry a dirty eviction
that finds the buffer full keeps its miss-table entry and chooses again once
the entry has left, so back-to-back evictions stall a fill for one
write-back. The hit path and its rates are not affected. The measured design
stays far above the estimate, at 135,882 cells synthesized over all five
partition places and the top (bank 20,574, scanner 26,477, top 27,109), and
223,859 placed with the repeaters, clock trees and hold buffers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.067 ns
     - 10 ns
     - everything but the APB slave
   * - ``apb_clk``
     - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB slave and its side of the register crossing

The clocks are asynchronous. Setup is timed at SS, 0.63 V, 100 C with 32 ps
of uncertainty and 5% OCV; hold at SS and FF with 8 ps. The SRAMs have a
single timing view, so they are derated by 10%.

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each is
asserted asynchronously and released through a synchronizer, which
``test_mode`` bypasses. Every other flop has a synchronous reset or none,
because the kit's scan flops have no asynchronous reset. The partitions take
the synchronized core reset on their ``rst_n`` port and register it once more.

The register crossing uses a request and acknowledge toggle pair through
two-flop synchronizers. Configuration written over APB is held in the APB
domain and sent to the core as qualified data. Counter reads make a round
trip. A core reset seen by the APB side through its own synchronizer ends a
waiting access with an error.

Hit path
--------

A lookup is accepted at edge E1 (launched by the engine at E0). Its first
beat is captured by the engine at E6, or at E7 after one cycle of waiting for
its engine's issue slot, when nothing contends.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register or macro
   * - E1
     - top, engine's edge
     - lookup port register, per-bank queues behind it
   * - E2 (E3 after a slot wait)
     - bank, north edge
     - tag SRAMs sample the set straight from the bank's pins; the rest of
       the lookup enters the bank input register
   * - E3
     - bank
     - tag compare, bypass and way select are done; key and state SRAMs
       sample beat 0's address
   * - E4
     - bank, key channels
     - the bank output register holds beat 0 and the sideband (beat 1 at E5)
   * - E5
     - top, engine's edge
     - the response register drives the port; the engine captures at E6

The E1 to E2 and E4 to E5 paths cross up to about 800 um of the top and
carry only the dispatch choice and a four-way AND-OR. At about 0.57 ps/um of
repeated M4 they take about 700 ps of the 890 ps that remain after
uncertainty, skew and OCV. SRAM read data is valid only in the cycle after the
read, so a bank never stalls a lookup after its tag read.

The response registers sit at the response pins. Their path to the port is
planned for the revised chip floorplan's 587 ps output delay, which leaves
about 450 ps for clock-to-output, the port buffer and the wire. The base
revision's 480 ps then holds with margin, and the I/O ECO does not touch the
response path.

Dispatch and the response buses
-------------------------------

Each engine has a dispatcher at its edge with a two-deep queue for each bank.
Each dispatcher issues at most once in two cycles, in either parity, to any
bank with a queued lookup that neither dispatcher issued to in the cycle
before. A bank is busy for the two cycles of its key reads, and every issue
reserves the two beats of its engine's response bus, so beats never collide
and the banks need no arbiter. When both dispatchers can issue to the same
bank in one cycle, the bank's turn flag picks one and the other takes a
different bank or waits a cycle, which moves its issue phase by one. Two
engines with work for one bank therefore alternate on it every two cycles,
and the bank still takes one lookup every two cycles.

A bank asks for a replay of its miss table by a registered request. The
replay's own engine grants it ahead of new lookups for that bank, with its two
response beats. The fill sequencer asks for fill-write pairs, and either
dispatcher grants them; a pair takes the bank for two cycles and no bus beats.
Each bank has a turn flag, which points to the engine that did not issue to
the bank last. The dispatchers see each other's queued work for each bank in
the same cycle, so the choice between them costs no bank cycle. A lookup
that arrives at a dispatcher cannot be seen at the other edge of the die in
the cycle of its arrival: when lookups for one idle bank arrive at both
dispatchers in the same cycle, TX issues first and RX two cycles later, and
an arriving lookup does not take a bank for which the other dispatcher has
work queued.

A bank raises stop while its free miss-table entries are no more than the
lookups that can still reach its tag compare after stop is seen. Stop bars
new lookups only. Each response bus is a four-way AND-OR of the four bank
output registers along the top band, so 1,280 bits of each bus cross every
vertical cut of the die.

Miss, fill and write-back
-------------------------

Tags (17 bits of the connection ID and the direction, 23 bits a way with
reserved bits) are held in the tag SRAMs, two ways to a row. The tag SRAMs
have no write mask, so a tag write rewrites the row. The last row written and
its set are held in a register until the write lands; a read of that set
takes the register in place of the SRAM data, and every write is built from
it. Valid, filling, dirty, five-bit pin counts and a three-bit tree LRU per
set are flops, so a reset needs no SRAM sweep.

1. A hit pins its line, updates the LRU, reads two key rows and the state.
   An RX hit also writes its sequence number plus its length, with the resync
   flag, into the expected-sequence word in its second bank cycle. That word
   is in a state SRAM that updates never write.
2. A miss enters the bank's four-entry miss table and gives up its bus slot.
   The victim is the least recently used line with no pins, no miss-table
   entry and no fill in flight. A dirty victim's state is read into the
   write-back buffer in the miss's own state read. The line becomes FILLING
   with the new tag and a fill request is queued. A miss with no victim, or
   no free write-back entry, keeps its entry and retries in a later replay
   slot.
3. A later lookup of a FILLING line, or of a line with a miss-table entry,
   joins the miss table behind it, so no lookup overtakes an earlier one of
   its flow. Each miss-table entry counts as a pin until its replay hits.
4. Fill requests and write-backs leave a bank in one ordered queue, and the
   link keeps the order.
5. A fill arrives as a key beat and a state beat. The expander builds the
   AES-128 or AES-256 schedule (FIPS-197, Advanced Encryption Standard,
   section 5.2), one round key a cycle, and the fill sequencer writes 16 key
   words and 4 state words over a 128-bit fill bus shared by the four banks.
   The line then becomes valid and its waiting lookups replay.
6. A record-advance update finds its line by a tag read in a cycle that no
   issue uses. At the end of the next cycle it releases a pin and writes
   state SRAMs 2 to 5, or SRAM 3 alone for a confirmation, with no read
   first. That edge lies between two lookup reads, so a bank that takes a
   lookup every two cycles also applies an update every two cycles. An
   update of an RX line in resync only releases the pin.
7. A commit reads SRAM 3 in a cycle without a lookup read or a fill of that
   SRAM, compares the stored next header in the next cycle, and writes SRAMs
   2 and 3 in a later such cycle. No update reads its tags while a commit is
   held.

Victim selection sees the pin counts, valid, filling and LRU bits written by
the update, hit or miss of the cycle before. The message protocol and the
bank pipeline are model-checked in :doc:`protocol_model`, and the models
settled these rules of the bank:

* Miss-table entries are matched by context (connection ID and direction). A
  lookup joins behind any entry of its context, also one that still waits
  for a line, and when an entry is given a line every entry of its context
  takes that way, so that all of them pin it.
* The tag row register bypasses reads of its set up to and including the
  cycle in which its row is written. The row write takes the tag port in the
  first cycle without an issue, ahead of an update.
* An update reads its tags only in a cycle with no issue and no tag row
  write. It releases its pin and writes its state words at the end of the
  next cycle, so a victim selection never sees the release before the write
  has landed. When the fill word register holds word 17 or 18 in that cycle,
  the update changes nothing and reads its tags again.
* A held commit's line is never chosen as a victim, so the commit cannot
  write a line that has been given to another context.
* Stop rises while at most one miss-table entry is free. With the registers
  at the bank and at the dispatcher, one lookup issued before the dispatcher
  sees stop can still reach its compare.
* A granted replay takes the oldest entry of that engine that can proceed
  (its line is valid, or its set has an eligible way and the write-back
  buffer has room). ``req_replay`` is raised while such an entry exists.
* A victim is the way that the tree LRU points to among the ways with no
  pins, no miss-table entry and no fill in flight, valid or not, whose
  write-back fits in the buffer. The tree LRU's bit 0 set means ways 2
  and 3 are older, bit 1 set means way 1 is the older of 0 and 1, and bit 2
  set means way 3 is the older of 2 and 3.
* The resync flag of each line is a flop, copied into state bit 480 on a
  write-back and loaded from it by a fill, so that a confirmation and an RX
  hit never undo each other's write of state SRAM 7.

Scanner
-------

An RX lookup that does not find the expected sequence number puts its flow
into resync, and the bank sends the scanner a start. The scanner answers each
start, takes the flow into one of 64 slots (a CAM of connection IDs in flops)
and keeps each slot's expected header position and the previous word's last
four bytes in a 64x64 two-port register file. For every payload word it
checks all 64 byte offsets, and the four bytes carried over, for a plausible
TLS header, forms each candidate's next-header position and follows the chain
within the word and across words. The shortest AES-GCM record has 17 bytes,
so headers are at least 22 bytes apart, a word holds at most three that can
be checked, and the in-word chain is at most three selections deep. The
pipeline has four stages and takes one word a cycle. Consecutive words of one
flow are the common case, so the slot is read one stage early and the state
written by one word is bypassed to the next.

Confirmations, restarts and the host's record-number commits reach a bank
over its update port with ``upd_confirm`` set, and ``upd_flags`` bits 2:1
give their kind:

.. list-table::
   :header-rows: 1

   * - Bits 2:1
     - Kind
     - Fields used
     - Effect in the bank, on a resident context
   * - 0
     - confirmation
     - ``next_hdr``
     - Next header to the position, offset zero, the line waits for its number
   * - 1
     - restart
     - none
     - A line in resync sends a new start on its next RX lookup and stops
       waiting
   * - 2
     - commit
     - ``rec_seq``, ``next_hdr``
     - On a waiting line whose next header equals ``next_hdr``: record number
       and next header written, offset zero, resync flag and wait cleared;
       otherwise dropped and counted

Code 3 is never sent. The scanner marks a slot freed by the idle time with ``cfm_timeout`` on its
confirmation port, and the top turns it into a restart. The top enters every
confirmation into the host's confirmation queue as it passes it to the bank,
or, with the queue full, passes a restart in its place. The waiting flag is a
flop for each line, next to the resync flag. A fill clears it, and it is not
written back.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per bank
     - Total
     - Wrapper
   * - tags
     - ``fakeram_32x46``
     - 6.08 x 11.20
     - 2
     - 8
     - ``tcc_sram_32x46``
   * - key schedules
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 8
     - 32
     - ``tcc_sram_256x128``
   * - record and resync state
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 8
     - 32
     - ``tcc_sram_128x64``
   * - scanner flow state
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     -
     - 1
     - ``tcc_rf_64x64``

A key row is 1,024 bits across the eight key SRAMs and a context takes two
rows. A context's state is 512 bits across the eight state SRAMs. The kit
ships no usable simulation model for ``fakeram7_128x64`` and
``fakeregfile_64x64``, and its models of the other two OR a write into the
old data, so the project has its own model of all four (``models/``). All
macro pins are on the left edge on M4. Clock to output is 218 ps and setup
and hold 50 ps from one view.

Test
----

Every flop but the synchronizers is a mux-D scan flop (the kit's SDFH, which
has only an inverted output, so chains invert). Each partition has 8 chains.
Top chains 0 to 7 run through the top's own core flops and then the matching
chain of each partition; chain 8 holds the APB domain. Clock gates are the
kit's ICG with ``scan_en`` as test enable. ``test_mode`` bypasses the reset
synchronizers.

Floorplan
---------

The floorplan, power grid and clock tree are given in :doc:`floorplan`,
derived from the synthesized sizes.
