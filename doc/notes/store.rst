Hit store and readout
=====================

``hag_store`` holds the sixteen banks in four ``hag_bank_group`` instances,
the request queues of the five writing ports, the grant stage in the central
column and the readout engine ``hag_readout``. Every port makes at most one
request a cycle, from the head of its queue, and every bank grants at most one
port a cycle.

Ports of ``hag_store``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk_i``, ``rst_ni``, ``test_en_i``
     - 1, 1, 1
     - in
     - core clock, core reset, test enable of the store's clock gates
   * - ``wr_valid_i``, ``wr_data_i``, ``wr_ready_o``
     - 4, 4 x 64, 4
     - in, in, out
     - the four partition writers, bit ``p`` for raw ring ``p``
   * - ``pk_valid_i``, ``pk_data_i``, ``pk_ready_o``
     - 1, 64, 1
     - in, in, out
     - the packer
   * - ``pk_keep_i``
     - 1
     - in
     - the packer's word goes into the packed ring; low drops it
   * - ``ro_data_o``, ``ro_valid_o``, ``ro_ready_i``
     - 64, 1, 1
     - out, out, in
     - the readout port, wired straight to the top's ports
   * - ``ring_en_i``
     - 5
     - in
     - ``CTRL.ring_en``
   * - ``perf_run_i``
     - 1
     - in
     - ``PERF_CTRL.run``
   * - ``perf_offered_o``, ``perf_taken_o``
     - 6 x 16, 6 x 16
     - out
     - ``PERF_OFFERED[k]`` and ``PERF_TAKEN[k]``
   * - ``ring_lost_o``
     - 5 x 16
     - out
     - ``RING_LOST[r]``
   * - ``raw_lost_event_o``
     - 4
     - out
     - high in each cycle after raw ring ``p`` dropped a word, for the throttle

A writer's ready is high while its queue has room or its ring is disabled. It
is decoded from the queue's count register alone, so it carries no path from
the arbiters. A word granted in the same cycle does not make room, as in the
merge queues. A word offered to a disabled ring is taken and dropped. Words
already queued when a ring is disabled are still written.

The packer port decides by ``pk_keep_i`` instead of ``CTRL.ring_en[4]``. The
packer sets it from its own copy of the enable, which it takes between
items, so that its time base follows the words that the ring actually
takes (Merged stream units, Packer). The packer's ready is high while its
queue has room or ``pk_keep_i`` is low. The readout still uses
``ring_en_i[4]`` to decide whether it drains the packed ring.

Write path
----------

Each writer has a queue of four words and the packer one of two
(``hag_store_queue``). A queue holds data only. The ring address of its head
is the ring's visible write pointer plus one while a word of that port waits
in the grant stage, so no address is stored per entry.

In each cycle the arbiters compare the bank bits (address bits [3:0]) of the
readout request and of the five queue heads. A bank grants the readout first,
then the packer, then the writer with the most words queued. Writers with
equal queues take turns: each bank keeps its own round-robin pointer, which
moves to the writer after the one it granted. The granted port's queue pops
at once, so the next word of that port requests in the next cycle, and a
port's words reach the banks in order.

Writers fed at the full rate of one word every two cycles move on by half a
bank a cycle, so writers whose ring pointers agree in their bank bits share
a bank for as long as they are fed, and each is granted no faster than it is
fed. In turn, the third writer of such a train sits at three of its four
entries, and a cycle that the readout or the packer takes from the train's
bank stays in the queues. Two such cycles close together, such as the
readout's reads of one bank at a burst change or a packed burst read a
cycle ahead of the packer on the same banks, then refuse a record (release
1.5, sustained workload). Granting the fullest queue first lets the writer
that lost the cycle overtake the others on that bank, whose queues have
room, and spreads the train's backlog over its writers.

The grant stage registers a valid bit per port, the queue entry index of each
writing port and the readout's address. It needs no address of a writing port,
because that port's visible write pointer holds the granted word's address
until the word lands. We register no data there either. The granted entry
stays unchanged in its queue for the following cycle, because a push can
refill that slot only at the edge at which the bank samples it. The bank
drive of ``hag_store`` decodes the bank bits of the six grant registers and
forms each bank's enable, write enable, row address and write data as an
AND-OR of the granted port's fields, so an idle bank sees zeros. Each
``hag_bank_group`` then receives only its own four banks' drive (4 x 75
bits) rather than every port's data and address (5 x 64 + 6 x 13 bits), so
that a bank-port channel carries only its own banks' wires.

A ring's visible write pointer advances at the edge at which its bank writes
the word. The readout therefore sees a word in the cycle after it is written,
and never before.

Banks and groups
----------------

The plan places the banks in two blocks of two columns by four rows, with the
rows paired so that their pin edges face a shared channel. Each channel holds
one ``hag_bank_group``. Group ``g`` serves banks ``4g`` to ``4g + 3``, so
address bits [3:2] select the group and bits [1:0] the position in it.

.. list-table::
   :header-rows: 1

   * - banks
     - instance
     - block and channel
   * - 0 to 3
     - ``u_group0``
     - west, between rows 1 and 2 (south)
   * - 4 to 7
     - ``u_group1``
     - west, between rows 3 and 4 (north)
   * - 8 to 11
     - ``u_group2``
     - east, between rows 1 and 2 (south)
   * - 12 to 15
     - ``u_group3``
     - east, between rows 3 and 4 (north)

.. list-table::
   :header-rows: 1

   * - position (address bits [1:0])
     - instance in the group
     - place
   * - 0
     - ``u_bank0``
     - inner column, south of the channel
   * - 1
     - ``u_bank1``
     - outer column, south of the channel
   * - 2
     - ``u_bank2``
     - inner column, north of the channel
   * - 3
     - ``u_bank3``
     - outer column, north of the channel

Rows are counted from the south. A floorplan script finds a bank as
``u_store/u_group<g>/u_bank<k>/u_macro``. The farthest banks from the readout
at the north end of the central column are banks 1 and 9. The mapping has no
functional effect, since consecutive words of a ring always fall in
consecutive banks and only one read is in flight per cycle.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - where
   * - E0
     - ``ready_q``, ``ro_ready_i`` sampled
     - ``hag_readout``, north end of the central column
   * - E1
     - readout request (``rd_valid``, ``rd_addr``) and slot tag
     - ``hag_readout``
   * - E2
     - grant register of the readout port
     - ``hag_store``, central column
   * - E3
     - bank samples the address, group samples its read select
     - ``hag_bank_group``
   * - E4
     - group read-data register after the 4:1 select
     - ``hag_bank_group``, in the channel
   * - E5
     - return register, OR of the four group registers
     - ``hag_readout``
   * - E6
     - output register, ``ro_valid_o`` and ``ro_data_o``
     - ``hag_readout``

The readout has the highest priority at every bank, so its grant is the
request delayed by one register and a read never waits after it is issued. A
group's read-data register loads zero when none of its banks was read, which
lets the central column form the return word with an OR in place of a select.
Headers and fillers take a slot in the same pipeline, so the stream leaves in
issue order.

Between the macro's output and the group register there is only the AND-OR
select, because the macro's 5.2 ns access leaves about 2 ns of the cycle.
The wire budget of the plan falls on two register-to-register paths:
E2 to the bank pins, with the queue entry mux, the bank decode and the AND-OR
of the bank drive before the wire, and E4 to E5, with the four-input OR at
the near end.

Readout engine
--------------

The engine visits the rings in the order 0 to 4 and starts a burst on the
first enabled ring that holds unread words, searching from the ring after the
last one served. The header slot carries the ring, the words lost since the
ring's previous header and a count of ``min(unread, 32)``. Further slots of
the burst are reads of consecutive words. The next ring is chosen in the
cycle of the burst's last slot when that slot reads no bank, and its header
slot then issues in the following cycle (``header_pending``). An idle engine
chooses the ring and issues the header in one cycle.

Flow control uses a count of reserved places: slots issued and not yet taken
at the port, against the six skid entries and the output register. A slot is
issued when nothing is reserved, which fetches the first word without ready,
or when ``ready_q`` is high and fewer than seven places are reserved. With
ready held high the count settles at six, so the port delivers one word a
cycle. The count never exceeds seven: with the output holding a word, only
the slot issued as ``ro_ready_i`` falls and the five in flight can arrive
without a take. The derivation is in the top's notes (Storage). The skid
entries, the request address and the return data of a read are qualified by
pointers and valid bits. The return and output registers and the header
register keep their reset, because ``ro_data_o`` shows the return word also
while ``ro_valid_o`` is low. The output register loads on ``ro_ready_i`` itself and the skid buffer
takes every word that arrives while the output holds one.

The engine issues no read whose bank equals the bank of the packer's head in
the next cycle. The store gives that bank as the bank of the packer's head
address, plus one when the packer is granted in this cycle, and flags it only
when the packer will have a head in the next cycle. A read put off by one
cycle then meets the packer's following bank, so it waits once at most.

Because a burst and the packer both advance one bank a cycle, a burst that
starts on the packer's next bank would wait at its first read, and each wait
would leave a cycle without a word at the port six cycles later. The engine
therefore reads ahead. Every slot that needs no read of its own reads the
burst's next word instead, when its bank is free:

- the header slot, and the last slot of a burst with the next ring's first
  word when the next burst is chosen beside it,
- a filler, which reads the word at which the burst resumes,
- a slot whose own word was read ahead, while the burst has words left to
  read.

``ahead_count`` counts the words read and not yet issued as slots (at most
two). A read ahead carries the slot tag ``fetch``, and at the return stage its
word goes into a two-entry buffer with its discard flag. A slot whose word was
read ahead carries ``ahead`` and takes its word from that buffer in place of
the return register. Slot order and word order are the same, so the buffer is
a plain FIFO. While two words are read ahead, a read that meets the packer's
bank is put off and the slot issues from the buffer. A read ahead in a header
or filler slot follows that cycle's drop on its ring, so it reads the oldest
word after the drop, and the ring's read pointer moves past both.

Words ahead come back only in slots without a read of their own, one a burst
in steady state, while the packer can stop and restart on the bank of the
burst's next read any number of times in a burst. A put-off read costs a word
ahead, so with put-offs alone a burst ran out of them at the third restart and
held a slot (release 1.5, packed ring backlogged). Instead, when the next
slot would take the word on the packer's bank straight from its own read,
the engine passes it:

- In the pass cycle it reads the word after it, which goes into the buffer
  as a word ahead, and moves the ring's read pointer past both words. The
  flag ``passed`` marks ``burst_ptr`` as the passed word.
- In the next cycle it reads the passed word. The packer has moved on by one
  bank or stopped, so that bank is free. If the passed word's slot issues in
  that cycle, the read is its own. If the slot waits for the consumer, the
  read carries the tag ``hold``, and at the return stage its word goes into
  the buffer entry in front of the head, which is always free then, so that
  the slot takes it as a word read ahead. The passed word has left the
  ring's count, so it must be read before the writer can come round to it.

A pass is made from one word ahead in a data slot, from none in a pending
header or a filler, and from an idle engine's header when the chosen ring's
first word is on the packer's bank, whenever the burst has a word after the
passed one. A burst then keeps a word ahead whatever the packer does. A slot
meets the packer's bank with no word ahead only near the end of a burst,
after a read put off or a filler without a word after the passed one, and
the packer has left that bank when the slot reads it. The store bench holds
no slot for the packer's bank in six seeds (run 025).

Ring margin and losses
----------------------

For each ring the engine keeps a read pointer with a wrap bit (10 bits raw,
12 packed). In every cycle, after this cycle's read, a ring that would hold
more than its limit (448 raw, 1984 packed) drops its oldest word: the read
pointer moves on by one and ``RING_LOST`` and the ring's count since its last
header go up by one, saturating at 65535. A ring gains one word a cycle at
most, so one word a cycle is always enough. The check runs on the ungated
clock, also while the output is stalled.

The check counts the read of this cycle first, so a ring that is one word over
its limit when its oldest word is read loses nothing. This is one word looser
than the margin rule in Murphi models of the merge and the store (section
Rules for the RTL), which drops that word before the read. We keep it because
a dropped burst slot costs a cycle without a read. With the writer at one word
a cycle the ring would then stay one word over its limit, and every later slot
of the burst would be dropped in turn. The model shows that two slots of
margin suffice, so the 63 left here are ample. The check is made for every
slot of a burst, as that rule requires. A read of slot ``s`` is issued only
while ``s`` is at the read pointer, which leaves at most 449 (raw) or 1985
(packed) words from ``s`` to the visible write pointer. A read ahead in a
header or filler slot comes after that cycle's drop and leaves at most 448
or 1984. The writer's next
accepted word is at most five further on (four queue entries and the grant
stage), so it is at least 58 slots short of ``s`` plus the ring size. A read
reaches its bank two cycles after it is issued, so no read meets a write to
its slot. A pass reads the word after the read pointer and takes both words
from the count, and the passed word is read in the next cycle, while the
ring has gained one word at most, so it keeps the same margin.

Decisions where the specification is silent:

- A burst slot whose word was dropped is sent as the filler, and the burst
  goes on at the oldest word still held. Read literally, every later slot of
  such a burst has also fallen under the margin while the writer keeps pace,
  and a single wait would turn the rest of the burst into fillers. A filler
  therefore marks one or more lost words, and the next header gives the count.
- A word dropped in the cycle in which a ring is chosen is counted in that
  ring's header, because the burst starts after it. Words dropped later count in the ring's next
  header. At the end of a run ``RING_LOST`` can exceed the sum of the header
  counts by the drops after the last header.
- The discard of packed words after a loss starts with the first packed read
  issued after the drop, so words read before it are sent. A read ahead in a
  header or filler slot comes after that cycle's drop and starts the discard
  itself. At a pass the discard waits for the passed word, which comes first
  at the port, and not for the word read past it. A header issued without a packed read leaves the discard pending. It lasts across
  bursts of other rings and ends at the first FULL_TIME or SLICE word read,
  which is sent.
- A burst in flight is finished when its ring is disabled. The header has
  announced its length, and its words are still valid.
- At most one header is in the pipeline at a time, so that one header register
  serves the return stage. A header then follows the previous one by five
  cycles at least, so a burst of one word delays the next header by three
  cycles. Bursts of 32 words are not slowed.
- A drop on the ring of a burst makes the next slot whose word is not yet
  read a filler. When a filler of that burst is issued in the same cycle,
  that filler stands for the dropped word too.
- ``PERF_TAKEN[5]`` counts reads and headers, not fillers, in the cycle
  after the issue decision, when the slot is in the request register.
  ``PERF_OFFERED[5]`` counts the same slots and, one cycle after it, every
  cycle in which the engine may issue and a burst is under way or a ring
  holds unread words, but no slot issues (``held_q``). Writing
  ``PERF_CTRL.run`` from 0 to 1 restarts every counter with the events of
  that cycle.

When two requests meet
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - readout and any writer on one bank in one cycle
     - the readout is granted, the writer requests again in the next cycle
   * - packer and a partition writer on one bank
     - the packer is granted
   * - two or more partition writers on one bank
     - the writer with the most words queued, and among equal queues round
       robin per bank, starting after the writer that bank granted last
       (writer 0 after reset)
   * - readout read and the packer's next write on one bank
     - with two words ahead the read is put off by one cycle, with one (none
       in a header) the word is passed and read in the next cycle, and the
       packer is never held by it
   * - a read and a write on one slot
     - cannot occur, the readout drops words at the margin first
   * - a word written and read in the same cycle
     - cannot occur, a word is visible to the readout only in the cycle after
       its bank wrote it
   * - a word offered to a full queue whose head is granted in that cycle
     - not taken, ready rises in the next cycle
   * - ring disabled with words in its queue
     - the queued words are written, later words are taken and dropped
   * - packed ring disabled while the packer is part-way through an item
     - the item's words are still written, because they carry
       ``pk_keep_i`` from the item's start
   * - ring disabled during its burst
     - the burst completes

Clock gating
------------

Each queue sits behind its own ``hag_clock_gate``, enabled in cycles with a
push or a pop. The readout engine's data path (slot pipeline, return and
output registers, skid buffer, read-ahead buffer, header and burst state)
sits behind one gate, enabled by a cycle in which the engine may issue and has
a word to give, a held cycle to count, a slot in flight or ``ro_ready_i``. It closes while the
output waits for the consumer with nothing in flight. ``ready_q``, the read
pointers and the loss counters stay on the free clock.

``ro_ready_i`` reaches the output register's load enable and the engine's
gate enable in the cycle it arrives. With the 3.6 ns input budget about 4 ns
remain for the port buffer, the fanout to 65 enables and the gate's setup.

Size
----

Flops by part, as written in the RTL.

.. list-table::
   :header-rows: 1

   * - part
     - flops
   * - four writer queues (entries, pointers, count)
     - 1,052
   * - packer queue
     - 132
   * - skid buffer and its pointers
     - 393
   * - port statistics
     - 193
   * - read pointers, ``RING_LOST``, counts since the last header, loss events
     - 217
   * - group read selects and read-data registers
     - 272
   * - return and output registers
     - 129
   * - grant stage, visible write pointers, round-robin pointers
     - 111
   * - read-ahead buffer and its pointers
     - 132
   * - ready sample, slot pipeline, request, header, burst state, read-ahead
       count, reserved count, held flag, passed-word state
     - 114
   * - total
     - 2,745

A trial synthesis of ``hag_store`` alone at the slow corner gives about 20,100
cells, 2,739 of them flops. The read-ahead adds about 1,400 cells, and its
longest paths (ring search to the burst pointer and the request address)
stay shorter than the ring margin check into ``RING_LOST`` and the read
pointers. The read pointers take their next value by a late select between
outcomes formed ahead, so the read-ahead's step signals add one multiplexer
level there. The four groups take about 7,100 cells, most of them the five-input
AND-OR of the write data at each bank (1,024 bits). The five write ports need
it as long as every bank can take any of them in the same cycle. The queue
and skid entries are loaded by enable, and with clock gating in synthesis
those enables become gates of 64 flops each, which removes about 1,700
multiplexers.
