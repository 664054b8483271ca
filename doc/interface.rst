Interface
=========

This page gives what the RX and TX crypto engines, context memory, the payload
tap and the register master see at the ports of ``tcc_top``. It is written so
that the block can be verified from it. Sizes and field positions are given
once, here. Bit 0 is the least significant bit of a field.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 937.5 MHz (1.067 ns) in function mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``apb_pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - APB reset, active low. Asserted asynchronously, released through a
       synchronizer.

Each reset must be held low for at least 40 ns, and for at least 16 rising
edges of ``clk`` and 4 rising edges of ``apb_pclk``. That covers the
synchronizers, the partitions' own reset register, the deepest pipeline (the
scanner's four stages and the bank's five) and one round trip of the register
crossing. The two resets may be asserted together or alone, in any order.

A core reset alone (``rst_n`` low, ``apb_presetn`` high):

* invalidates every cached context without a write-back, so dirty record state
  in the cache is lost, and voids every outstanding lookup tag. The engines
  are reset with ``rst_n`` and must drop their outstanding tags;
* lowers ``ctx_link_up``, clears both link credit counts and drops any fill
  in progress (context memory must drop its own state for the link when it
  sees ``ctx_link_up`` low);
* frees every scanner slot and clears every counter;
* keeps the APB configuration registers. Their values are sent to the core
  again after the reset ends, before ``ctx_link_up`` rises;
* ends any APB access to a counter that is waiting for the core: it completes
  with ``apb_pslverr`` high. Counter reads and COUNTER_CLEAR writes during
  the reset complete with ``apb_pslverr`` high, and the reads return
  ``apb_prdata`` zero.

An APB reset alone returns the configuration registers to their reset values,
drops an access in progress, and sends the reset values to the core. Lookups,
updates, the link and the scanner go on unaffected, and counters keep
counting.

No port accepts a transfer while the logic behind it is in reset:
``rx_lkp_ready``, ``tx_lkp_ready``, ``rx_upd_ready`` and ``tx_upd_ready`` are
low, ``ctx_link_up`` is low, no credit is sent, payload words are ignored and
``apb_pready`` is low while ``apb_presetn`` is low. The first transfer may be
made in the first cycle in which the ready (or ``ctx_link_up``) is high again.

Outputs launched before ``rst_n`` falls can still be seen after it. A
response beat can be sampled at the first three rising edges of ``clk`` after
the fall, and a beat 0 sampled there may have no beat 1. A link message
launched before the fall can be sampled at the first edge, with
``ctx_link_up`` already low. The engines, which are in reset, and context
memory, which is dropping its link state, may ignore both.

Lookups
-------

Both engines have the same lookup port, with prefix ``rx_lkp_`` or ``tx_lkp_``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``valid``
     - 1
     - in
     - A lookup is offered. Once raised it must stay high, with the fields
       unchanged, until the cycle in which ``ready`` is high.
   * - ``ready``
     - 1
     - out
     - The lookup is accepted in a cycle where ``valid`` and ``ready`` are
       both high.
   * - ``conn``
     - 24
     - in
     - Connection ID. Bits 1:0 select the bank, bits 6:2 the set.
   * - ``seq``
     - 32
     - in
     - TCP sequence number of the segment's first payload byte.
   * - ``len``
     - 16
     - in
     - Payload length of the segment in bytes.
   * - ``tag``
     - 4
     - in
     - Request tag, echoed in the response.

A context is named by its connection ID and its direction: an RX lookup and a
TX lookup of one connection ID use two different contexts. An engine may have
at most 16 lookups outstanding (a tag is outstanding from acceptance until its
beat 1 is delivered). The block never refuses a lookup for lack of response
space, because responses have no ready.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Port (``rx_rsp_``, ``tx_rsp_``)
     - Width
     - Description
   * - ``valid``
     - 1
     - A beat is delivered this cycle. The engine must take it.
   * - ``beat``
     - 1
     - 0 for the first beat, 1 for the second. Beat 1 follows beat 0 in the
       next cycle.
   * - ``tag``
     - 4
     - The lookup's tag.
   * - ``status``
     - 2
     - See below; the same on both beats.
   * - ``data``
     - 1024
     - Round keys and GHASH key.
   * - ``side``
     - 256
     - Sideband; its fields differ between the beats (below).

All response outputs are zero in a cycle without ``valid``.

Round key *i* is the 128-bit word ``w[4i..4i+3]`` of the AES key expansion in
FIPS-197 (Advanced Encryption Standard, section 5.2), with its first byte in
bits 127:120. Beat 0 carries round keys 0 to 7, round key *i* in
``data[128*i+127:128*i]``. Beat 1 carries round keys 8 to 14 in
``data[128*(i-8)+127:128*(i-8)]`` and the GHASH key in ``data[1023:896]``. An
AES-128 context has round keys 0 to 10, and the places of 11 to 14 are zero.

.. list-table:: Sideband, beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - Static IV
   * - 159:96
     - Record sequence number
   * - 175:160
     - Offset into the record
   * - 207:176
     - TCP sequence number of the next record header
   * - 208
     - Key size: 1 for AES-256, 0 for AES-128
   * - 209
     - Resync flag after this lookup. For a TX context it is the flag as
       filled, which has no effect.
   * - 255:210
     - Zero

On beat 1 the sideband carries the context's partial GHASH in bits 127:0,
as the last applied update wrote it (zero after a fill that brought none),
and zero in bits 255:128. It is read with the rest of the state, so it
belongs to the same snapshot as beat 0's fields. A record that spans many
segments therefore continues its GHASH from the value that the previous
segment's update stored, also after the context was evicted and filled.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - hit
     - TX lookups, and RX lookups in sequence on a flow that is not in resync.
   * - 1
     - out of order
     - RX only: the segment's ``seq`` differs from the expected sequence
       number and the flow was not in resync. The flow enters resync.
   * - 2
     - resync
     - RX only: the flow is in resync, whatever ``seq`` is.

Every RX lookup sets the context's expected sequence number to ``seq + len``
(modulo 2\ :sup:`32`). The sideband's fields are the context's state as the
lookup found it, before its own change of the expected sequence number, and
with the resync flag as it stands after the lookup. TX lookups change no
state but the pin count.

Latency and order
~~~~~~~~~~~~~~~~~

Call the edge of ``clk`` that ends the cycle in which a lookup is accepted E1,
so the engine launched it at E0. A hit's beat 0 is valid in the cycle that
E5 starts, so the engine captures it at E6, or at E7 when the lookup waited
one cycle for its engine's issue slot. This holds when the lookup finds its
bank's queue empty and the bank free, and no earlier lookup of its engine is
still waiting to issue. A bank is not free while its miss table is nearly
full, or while it applies a confirmation or a commit. Each port issues at most one lookup in two cycles, in
either parity, and a bank takes at most one lookup in two cycles. Three
lookups of one engine accepted in consecutive cycles for three idle banks
therefore get beat 0 at E6, E7 and E8, each counted from its own acceptance.
When both engines have lookups queued for one bank, they take it in turn, so
that bank still takes one lookup every two cycles.

With both engines offering a lookup every cycle, every lookup a hit, and the
RX and TX lookups in different banks, the block delivers one hit a cycle (one
beat 0 a cycle over both response ports). Bank conflicts lower the rate, as
a full bank queue stops its port (:doc:`spec`, "Dispatch and the response
buses"). For random traffic with both engines spread over the four banks, the
block delivers about 0.94 hits a cycle. With both engines over the same two
banks it delivers about 0.89 when each takes them in turn, and about 0.80 when
each chooses between them at random.

Responses to one engine stay in acceptance order for lookups of the same
context, and may return in any order across contexts. A miss is answered once
its context has been filled, after every earlier lookup of that context.

Pins
~~~~

Every hit pins its context: the pin count rises by one when the hit's
response is sent. Every record-advance update that is applied releases one
pin. A pinned context is never evicted. The engine must send exactly one
update for every hit response, and may send it at any time after beat 0, in
the order that "Record-advance updates" gives.

The pin count is five bits wide. An engine must keep, for each context, at
most 24 lookups that are outstanding or answered and not yet released by an
update that the block has accepted. The remaining seven counts cover the
updates that the top and the bank can hold before they are applied. Beyond
31 the count saturates, and the line can then be released early.

Record-advance updates
----------------------

.. list-table::
   :header-rows: 1

   * - Port (``rx_upd_``, ``tx_upd_``)
     - Width
     - Description
   * - ``valid``, ``ready``
     - 1, 1
     - Handshake, as for lookups.
   * - ``conn``
     - 24
     - Connection ID; the direction is the port's.
   * - ``rec_seq``
     - 64
     - New record sequence number.
   * - ``next_hdr``
     - 32
     - TCP sequence number of the next record header.
   * - ``offset``
     - 16
     - Offset into the record.
   * - ``ghash``
     - 128
     - Partial GHASH of the record in progress.
   * - ``flags``
     - 4
     - Bit 0: write the fields above into the context. Bits 3:1 are ignored.

An update to a context that is resident and pinned releases one pin and, with
flag bit 0 set, writes the record sequence number, offset, next header and
partial GHASH. An RX update releases its pin and writes nothing while the
context is in resync, and also when the pin that it releases is one that the
context held when its record number was committed. Such an update is applied
and not counted as dropped. Both cases stop an update that an earlier hit
owes from overwriting a confirmed position or a committed record. The RX
engine must send the updates of each context in the order of the hit
responses that pinned it. Each bank applies one update every two cycles
while it takes a lookup every two cycles, so an engine that sends one update
for each hit is never held back by its pins. An update that releases a pin
held at a commit takes two cycles more, and a bank applies no update while it
applies a confirmation or a commit. An update to a context that is not
resident, or that has no pin, is dropped and counted. An update never changes the expected sequence
number or the resync flag.

A lookup accepted 16 or more cycles after an update of its context, on the
same engine, sees that update. For a lookup accepted earlier, or within 16
cycles, the order is free: its sideband holds the state before or after the
update.

The same window decides an update that meets an RX lookup which puts its
context into resync. An update accepted 16 or more cycles before that lookup
is written. One accepted 16 or more cycles after that lookup, and after the
lookup's beat 0 has reached the engine, writes nothing. A lookup that waits
in its bank's queue or behind a fill can act long after it was accepted,
which is why its beat 0 counts. For an update in between, the order is free:
the update is written or not, and later lookups see the one outcome that the
block chose.

Context link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ctx_out_valid``
     - 1
     - out
     - A message is sent this cycle, costing one credit.
   * - ``ctx_out_type``
     - 2
     - out
     - 0 fill request, 1 write-back.
   * - ``ctx_out_conn``, ``ctx_out_dir``
     - 24, 1
     - out
     - The context: connection ID and direction (0 RX, 1 TX).
   * - ``ctx_out_line``
     - 7
     - out
     - Cache line, with the set in bits 6:2 and the way in bits 1:0. For a
       fill request it is the line to be returned with the fill, and for a
       write-back the line that the context leaves.
   * - ``ctx_out_data``
     - 512
     - out
     - Record state of a write-back; zero for a fill request.
   * - ``ctx_out_credit``
     - 1
     - in
     - Returns one outbound credit a cycle.
   * - ``ctx_in_valid``
     - 1
     - in
     - A fill beat arrives, costing one inbound credit.
   * - ``ctx_in_beat``
     - 1
     - in
     - 0 for the key beat, 1 for the state beat.
   * - ``ctx_in_conn``, ``ctx_in_dir``, ``ctx_in_line``
     - 24, 1, 7
     - in
     - As sent in the fill request.
   * - ``ctx_in_data``
     - 512
     - in
     - The beat's data.
   * - ``ctx_in_credit``
     - 1
     - out
     - Returns one inbound credit a cycle.
   * - ``ctx_link_up``
     - 1
     - out
     - Low from core reset until both credit counts are zero and every link
       buffer is empty.

When ``ctx_link_up`` rises, both sides hold zero credits. Context memory then
grants outbound credits (at most 15 outstanding) and the block grants one
inbound credit for each beat of its fill buffer (two). Neither side sends or
returns anything while ``ctx_link_up`` is low.

Context memory counts every ``ctx_in_credit`` pulse that arrives with
``ctx_link_up`` high, and the block sends none before the first cycle in which
``ctx_link_up`` is high. When context memory sees ``ctx_link_up`` low, it
applies every write-back it has taken, drops every fill request that it has
not answered and any fill in progress, and forgets its credits. It must see
``ctx_link_up`` low within four cycles, and whatever it sent before then must
arrive within four more, so that it arrives while the block is still in
reset. Context memory may answer messages of different contexts in any order,
but must apply a write-back before it answers any later fill request of the
same context.

A fill answers a fill request with its key beat and then its state beat, with
no other fill's beat between them. The key beat holds the raw key in bits
255:0 (AES-256, first key byte in bits 255:248; an AES-128 key is in bits
255:128 and bits 127:0 are ignored), the GHASH key in bits 383:256 and the key
size in bit 384 (1 for AES-256). The state beat holds the record state:

.. list-table:: Record state
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - Static IV
   * - 191:128
     - Record sequence number
   * - 207:192
     - Offset into the record
   * - 223:208
     - Reserved; written back as zero, whatever the fill held
   * - 255:224
     - TCP sequence number of the next record header
   * - 383:256
     - Partial GHASH
   * - 384
     - Key size; the fill's key beat sets it, whatever the state beat holds
   * - 479:448
     - Expected TCP sequence number of the next RX segment
   * - 480
     - Resync flag
   * - others
     - Kept as filled and written back unchanged

Each bank sends its fill requests and write-backs in one ordered queue, and
the link keeps that order, so a write-back of a context always leaves before a
later fill request of the same context. A context is written back when it is
evicted after any change of its state since its fill (an RX lookup changes the
expected sequence number, so RX contexts are written back whenever they are
evicted). A miss on a context whose write-back has not yet left waits until it
has.

Replacement
~~~~~~~~~~~

Each bank has 32 sets of four ways. A miss takes the least recently used way
(three-bit tree LRU, updated by every hit and fill) that is unpinned, has no
lookup waiting in the bank's miss table and no fill in flight. A miss that
finds no such way waits in the miss table and tries again. When the way
found holds a context that must be written back and the bank's write-back
buffer is full, the miss also waits, takes no other way, and chooses again
once an entry has left the buffer. A lookup of a context whose fill is in
flight waits behind it and is answered after the fill, in order.

Payload tap and resync
----------------------

.. list-table::
   :header-rows: 1

   * - Port (``rx_pay_``)
     - Width
     - Description
   * - ``valid``
     - 1
     - A payload word this cycle; there is no ready.
   * - ``data``
     - 512
     - Payload bytes; byte *i* is ``data[8*i+7:8*i]``, at TCP sequence
       number ``seq + i``.
   * - ``conn``
     - 24
     - Connection ID of the RX flow.
   * - ``seq``
     - 32
     - TCP sequence number of byte 0.
   * - ``bytes``
     - 7
     - Valid bytes, 1 to 64, from byte 0 up.
   * - ``sop``, ``eop``
     - 1, 1
     - First and last word of a segment; not used by the scanner.

An RX lookup with status *out of order* sends a resync start for its flow to
the scanner. A bank queues up to four starts besides the one that waits for
its answer; a start that finds them all in use is not sent (and not counted
in RESYNC_STARTS), and its flow, still in resync without a slot, sends one
on its next RX lookup. Starts and cancels of one bank reach the scanner in
the order in which the bank sent them, since a start that overtook an earlier cancel of
its flow would be cancelled in turn. A start that still waits in the bank's
queue when its context is evicted is dropped there, and is not counted in
RESYNC_STARTS. The scanner takes the flow into one of its 64 slots, or refuses
it when all are in use. A flow whose start was refused, or whose context was
evicted and filled again while in resync, sends a new start on its next RX
lookup. A flow that already has a slot and is started again keeps its slot
and begins a new chain.

For each payload word of a flow with a slot, the scanner looks for TLS record
headers. A header at sequence number *p* is plausible when byte *p* is 20 to
24, bytes *p+1* and *p+2* are 3, and the length *L* in bytes *p+3* (high) and
*p+4* (low) is 17 to 16,640. Its next header is at *p + 5 + L*. A word can be
checked at every position whose five bytes are in the word, or in the word
and the last four bytes of the flow's previous word when the new word starts
where the previous one ended.

The scanner keeps one chain for each slot:

* With no chain, the plausible header at the lowest position of the word
  starts a chain of one.
* With a chain, the header expected at its next-header position extends it by
  one when that position can be checked in this word and is plausible.
  Several headers can extend it in one word.
* The chain breaks when the expected position can be checked in this word
  and is not plausible, or when the word starts beyond it. A chain that
  breaks in a word is not restarted in the same word.
* When the chain reaches *N* headers (register SCAN_CHAIN), the scanner
  confirms a boundary at the next-header position and frees the slot.

A sequence number *E* has passed a position *P* when *E* - *P*, modulo
2\ :sup:`32`, lies in 1 to 2\ :sup:`31` - 1. *E* equal to *P* has not passed
it.

A confirmation at position *P* of a resident RX context in resync sets the
flow's next record header to *P* and its offset to zero, and the flow then
waits for its record number. When the context's expected sequence number has
passed *P*, the confirmation acts as a restart instead (below). The flow does
not wait, stays in resync and sends a new start on its next RX lookup, and
the confirmation is counted as a dropped update. A confirmation of a context
that is not resident, or not in resync, is dropped and counted as well, so
that a late confirmation cannot rewrite a flow that is back in sequence
after an eviction and fill. A dropped confirmation is still entered into the
confirmation queue (step 1 below), and the host's commit for it is then
dropped. The confirmation reaches the context within 32 cycles of the payload
word that completed the chain. The order between it and a lookup of the same
flow within that time is free, and both orders give the same result: the flow
does not wait for a position that its expected sequence number has passed,
and sends a new start on its next RX lookup. A TLS header carries no record
number, and the scanner cannot count records in bytes that were lost, so the
host supplies it:

1. Each confirmation that reaches a bank is also entered into the
   confirmation queue (eight entries), which the host reads through
   RESYNC_CONN and RESYNC_POS and empties through RESYNC_POP.
2. The host looks up the record number of the record whose header is at the
   confirmed position and writes it with RECORD_LO, RECORD_HI, RECORD_POS and
   RESYNC_COMMIT.
3. The commit reaches the flow's bank as a record-number update. If the
   context is resident and waits for its record number, and the commit's
   position equals the confirmed position, the bank writes the record
   sequence number, sets the next record header to the position and the
   offset to zero, and clears the resync flag. The next in-sequence RX lookup
   then gets status *hit*, and its sideband gives the number of the record
   at the next-header position. The engine passes bytes ahead of that
   position on without decryption. Any other commit is dropped and counted
   as a dropped update.

While a flow waits for its record number, its RX lookups get status
*resync*. An RX lookup of a waiting flow whose ``seq + len`` has passed the
confirmed position ends the wait, since the record at that position has
begun without its number, and the flow sends a new start on its next RX
lookup. A fill of the context also ends the wait, as the flow then sends a
new start.

A commit and an RX lookup of the same flow within 16 cycles of each other
may take effect in either order, but each sees the whole effect of the
other. When the commit comes first, the lookup is answered as for a
committed context (status *hit* with the committed record, when it is in
sequence). When the lookup comes first and ends the wait (its status is then
*resync*), the commit is dropped and counted as a dropped update, and the
flow stays in resync and sends a new start on its next RX lookup. A lookup
that ends the wait and an applied commit never occur together. The host
should therefore commit well before the flow's data reaches the confirmed
position.

When the confirmation queue is full, a confirmation is not entered. The bank
then treats it as a restart (below) and counts it in RESYNC_RETRIED, so that
no flow waits for a number that the host cannot learn.

A slot is also freed when its flow is evicted from the cache, and when no
payload word of its flow has arrived for the idle time in register SCAN_IDLE.
The scanner takes one payload word every cycle.

These details are fixed as follows:

* A slot is freed by the idle time between *T* and 9\ *T*/8 after its last
  payload word, start or restart, where *T* is SCAN_IDLE times 256 cycles. At
  most one slot is freed in a cycle, and none while a freed slot's restart
  waits for the confirmation port, which can delay a freeing beyond
  9\ *T*/8. The restart reaches its bank within 32 cycles of the freeing, as
  a confirmation does.
* While SCAN_IDLE is 0, slots do not age. The idle time that a slot had
  counted before is kept, and counting goes on once a non-zero value is
  written, so the time spent at 0 does not count towards *T*. When SCAN_IDLE
  changes from one non-zero value to another, a slot keeps the eighths of
  the old *T* that it has counted and counts the rest in eighths of the new
  *T*.
* When the previous word held fewer than four bytes, only its own bytes count
  for a header across the two words.
* Lowering SCAN_CHAIN below a chain's current length makes the chain confirm
  once its next header has been checked and is plausible, at the position
  that header points to. A next header that is not plausible breaks the
  chain as usual.
* A start is answered two cycles after it is taken. A restart is answered
  *taken*. Payload words that reach the scanner within three cycles before a
  cancel or restart of their flow are dropped by a cancel, and count only for
  the byte history after a restart. A new slot sees the words from the cycle
  after its start. The scanner therefore sees a flow's payload words from 8
  cycles after its out-of-order lookup is accepted when the bank has no other
  start queued, and later otherwise.
* ``bytes`` of 0 or above 64 is not allowed.
* When the idle time frees a slot, the scanner reports it to the flow's bank
  as a restart. A restart of a resident context in resync makes the flow
  send a new start on its next RX lookup, as a refused start does, so a flow
  that pauses and then resumes in order searches again. A restart of a
  context that is not resident, or not in resync, changes nothing.

Registers
---------

The registers are 32 bits wide, at byte addresses on ``apb_paddr`` (APB3,
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``,
``apb_prdata``, ``apb_pready``, ``apb_pslverr``). Counters count in the core
domain, wrap at 2\ :sup:`32`, and are cleared by a core reset. A counter read
waits (``apb_pready`` low) for the crossing to the core and back, at most 12
cycles of ``apb_pclk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x7CC0_0001
     - Block identifier
   * - 0x004
     - SCAN_CHAIN
     - RW
     - 3
     - Bits 2:0: chained headers that confirm a boundary, N; 0 acts as 1
   * - 0x008
     - SCAN_IDLE
     - RW
     - 0x0100
     - Bits 15:0: slot idle time in units of 256 core cycles; 0 disables
   * - 0x00C
     - STATUS
     - RO
     - 0
     - Bit 0: core out of reset; bit 1: ``ctx_link_up``
   * - 0x010
     - HITS
     - RO
     - 0
     - Lookups answered (both engines)
   * - 0x014
     - MISSES
     - RO
     - 0
     - Lookups that entered the miss table, those that joined a fill in
       flight included (counted once each)
   * - 0x018
     - EVICTIONS
     - RO
     - 0
     - Valid contexts replaced
   * - 0x01C
     - WRITE_BACKS
     - RO
     - 0
     - Write-backs sent
   * - 0x020
     - UPDATES_DROPPED
     - RO
     - 0
     - Updates, confirmations and commits dropped
   * - 0x024
     - RESYNC_STARTS
     - RO
     - 0
     - Resync starts sent to the scanner
   * - 0x028
     - RESYNC_TAKEN
     - RO
     - 0
     - Starts taken
   * - 0x02C
     - RESYNC_REFUSED
     - RO
     - 0
     - Starts refused
   * - 0x030
     - RESYNC_CONFIRMED
     - RO
     - 0
     - Boundaries confirmed, those turned into restarts by a full
       confirmation queue included (also counted in RESYNC_RETRIED)
   * - 0x034
     - RESYNC_TIMEOUTS
     - RO
     - 0
     - Slots freed by the idle time
   * - 0x038
     - FILLS
     - RO
     - 0
     - Fills written into the cache
   * - 0x03C
     - RESYNC_RETRIED
     - RO
     - 0
     - Confirmations turned into restarts because the confirmation queue was
       full
   * - 0x040
     - COUNTER_CLEAR
     - WO
     - 0
     - Writing 1 to bit 0 clears every counter
   * - 0x044
     - RESYNC_CONN
     - RO
     - 0
     - Bit 31: the confirmation queue holds an entry; bits 23:0: connection ID
       of its oldest entry (zero when empty)
   * - 0x048
     - RESYNC_POS
     - RO
     - 0
     - Confirmed position (TCP sequence number) of the oldest entry; zero when
       empty
   * - 0x04C
     - RESYNC_POP
     - WO
     - 0
     - Writing 1 to bit 0 removes the oldest entry; nothing when empty
   * - 0x050
     - RECORD_LO
     - RW
     - 0
     - Bits 31:0 of the record number to commit
   * - 0x054
     - RECORD_HI
     - RW
     - 0
     - Bits 63:32 of the record number to commit
   * - 0x058
     - RECORD_POS
     - RW
     - 0
     - Header position of the record to commit
   * - 0x05C
     - RESYNC_COMMIT
     - WO
     - 0
     - Writing sends a commit of RECORD_HI, RECORD_LO and RECORD_POS for the
       RX context of the connection ID in bits 23:0

Bits that a register does not list read as zero and are ignored on write
(SCAN_CHAIN bits 31:3, SCAN_IDLE bits 31:16 and RESYNC_COMMIT bits 31:24,
for example).

A counter read samples the counter in the core while the access waits,
before ``apb_pready`` rises, and a COUNTER_CLEAR write clears the counters
there in the same way. Reads of RESYNC_CONN and RESYNC_POS and writes of
RESYNC_POP and RESYNC_COMMIT act in the core too. They wait for the crossing,
and complete with ``apb_pslverr`` high, changing nothing, while the core is
in reset. A queue read samples the queue and a RESYNC_POP write removes the
entry before ``apb_pready`` rises. A RESYNC_COMMIT write completes once the
core has taken the commit for its bank. Reads of COUNTER_CLEAR, RESYNC_POP
and RESYNC_COMMIT return zero without an error and do not wait for the core,
also during a core reset. A core reset empties the confirmation queue.
RECORD_LO, RECORD_HI and RECORD_POS are APB-domain registers, and an APB
reset clears them.

A write to a read-only register, and any access to an address not listed,
completes with ``apb_pslverr`` high and changes nothing. Reads of unlisted
addresses return zero. SCAN_CHAIN and SCAN_IDLE act in the core within 12
cycles of ``apb_pclk`` after the write completes.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable; also the test enable of every clock gate.
   * - ``test_mode``
     - 1
     - Held high in test; bypasses the reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - 9
     - Chains 0 to 7 run through the top's core flops and the matching chain
       of each partition; chain 8 holds the APB domain.

In function mode ``scan_en`` and ``test_mode`` are low.
