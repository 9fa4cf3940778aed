Merged stream units
===================

The merged path runs from the forks in ``hag_merge4`` through ``hag_coinc``
and ``hag_dirsum`` to ``hag_packer``. Every unit hands items on with a valid,
a ready and registered data, and a transfer takes place on a rising edge with
valid and ready high. Each ready that crosses a unit boundary is the output of
a flop, as the specification asks for the merge's ready.

Valid bits, counts and state are reset. The data registers of every stage,
the merge and slice queue entries, the coincidence table's times and
products and the packer's time base are qualified by a valid bit, a count or
``base_valid`` and take no reset.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 1
     - fork holding register (``held_data_o``), loaded from the ``hit_*``
       pins on a transfer
     - ``hag_fork``
   * - 2
     - merge queue, two records per partition
     - ``hag_merge4``
   * - 3
     - merge output register (``out_*``)
     - ``hag_merge4``
   * - 4
     - select stage: item, ``DIR_WEIGHT`` row of the hit's PMT
     - ``hag_coinc``
   * - 5
     - input stage: item, three products, ``NEIGHBOUR`` row without the own
       bit
     - ``hag_coinc``
   * - 6
     - compare and update: table entry of the hit, match mask, coincidence
       flag (``out_*``)
     - ``hag_coinc``
   * - 7
     - table read: four group sums of eight entries per direction
     - ``hag_dirsum``
   * - 8
     - direction sums (``out_*``)
     - ``hag_dirsum``
   * - 9
     - input buffer (``hag_skid``), the item being packed
     - ``hag_packer``
   * - 10
     - packed word (``pk_data_o``)
     - ``hag_packer``

Without stalls a record reaches the merge output three edges after its
transfer at the pins, and an item leaves as a packed word seven edges after
the merge output. A HIT with a FULL_TIME word, or with a coincidence, holds
the packer's input for two to four cycles.

Ports between the units
-----------------------

``hag_coinc`` and ``hag_dirsum`` advance in lockstep on one ready, the
registered ready of the packer's input buffer. The top wires it straight
through: ``hag_packer.in_ready_o`` drives ``hag_dirsum.out_ready_i``,
``hag_dirsum.in_ready_o`` drives ``hag_coinc.out_ready_i``, and
``hag_coinc.in_ready_o`` drives ``hag_merge4.out_ready_i``. The ready outputs
of ``hag_coinc`` and ``hag_dirsum`` are wires of their ready inputs.

.. list-table:: ``hag_coinc`` to ``hag_dirsum``
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``out_valid_o`` / ``in_valid_i``
     - 1
     - item valid
   * - ``out_kind_o`` / ``in_kind_i``
     - 2
     - item kind (HIT, SLICE, GAP)
   * - ``out_data_o`` / ``in_data_i``
     - 64
     - item data, unchanged
   * - ``out_mask_o`` / ``in_mask_i``
     - 31
     - matched PMTs and the hit's own PMT
   * - ``out_coinc_o`` / ``in_coinc_i``
     - 1
     - the hit has at least one match
   * - ``table_prod_o`` / ``table_prod_i``
     - 31 x 3 x 18
     - products of every table entry, X, Y, Z from bit 0 up
   * - ``in_ready_o`` / ``out_ready_i``
     - 1
     - advance of both units

.. list-table:: ``hag_dirsum`` to ``hag_packer``
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``out_valid_o`` / ``in_valid_i``
     - 1
     - item valid
   * - ``out_kind_o`` / ``in_kind_i``
     - 2
     - item kind
   * - ``out_data_o`` / ``in_data_i``
     - 64
     - item data
   * - ``out_mask_o`` / ``in_mask_i``
     - 31
     - coincidence mask
   * - ``out_coinc_o`` / ``in_coinc_i``
     - 1
     - coincidence flag
   * - ``out_sum_o`` / ``in_sum_i``
     - 3 x 23
     - direction sums X, Y, Z from bit 0 up
   * - ``in_ready_o`` / ``out_ready_i``
     - 1
     - registered ready of the packer

The mask, the flag and the sums are defined for HIT items only. For SLICE and
GAP items they carry whatever the table gave and the packer ignores them.

Each of ``hag_merge4``, ``hag_coinc``, ``hag_dirsum`` and ``hag_packer`` has a
``test_en_i`` input for its clock gates. ``hag_throttle`` has none, since it
is ungated.

Fork
----

Each partition has a ``hag_fork`` inside ``hag_merge4``, on the ungated
clock. Its holding register is the top's register on ``hit_data_o``, and
``hit_wmark_o`` and ``hit_level_o`` go into plain registers every cycle.
``hit_ready_i`` comes from a flop that is high only while the holding
register is empty, so the record data loads on that flop alone and the pins
see nothing but the load mux. A transfer (``hit_valid_o`` and the ready high)
sets the holding register's valid bit. The ready rises again in the cycle
after the held record is accepted, which is in time for the partition's next
record two cycles after the last one, so a partition keeps its full rate of
one record every two cycles.

Bits [31:30] of a record are the fork's partition number, which the fork
adds to ``held_data_o`` and the merge queue adds to its entries. Neither
stores them, and the partition pins for these bits are not read.

The rules of the Murphi merge model put a pin register without enable in
front of the holding register, with a ready that follows acceptance in the
same cycle and a watermark two registers deep. We depart from them and merge
the two registers. ``hit_ready_i`` must come from a top register, and
acceptance depends on the store's writer queue in the same cycle, so a ready
that follows it cannot be a flop. With the model's ready rule moved into a
flop, the two-register fork takes one record every four cycles. The single
register also saves 392 flops (pin data, valid, drop flag and a second
watermark register, for four partitions).

The held record is accepted when the writer can take it and the merge side
allows it:

- the writer side allows it when ``wr_ready_i`` is high or the raw ring is
  disabled. A disabled ring is offered nothing (``wr_valid_o`` stays low);
- the merge side allows it when the merge is disabled, the merge queue has
  room, or the registered level is at or above ``DROP_MARK``.

On acceptance the copy enters the merge queue when the merge is enabled and
the queue has room. Otherwise, with the merge enabled, the copy is dropped,
``MERGE_DROPS`` counts it (saturating at 65535) and ``drop_event_o`` pulses
in the next cycle. Queue room is judged on the registered count alone, so a
pop in the same cycle does not make room. The writer is offered the record
only when the merge side allows it, so a word is never written twice and the
store's offered count does not include cycles held by the merge.

Four-way merge
--------------

Each partition has a head, taken in this order: the first record of its merge
queue, the record held at its fork, its registered watermark. A record at the
fork is a head but is merged only from the queue. It stays a head while the
merge is disabled, so that enabling the merge never brings in a record
earlier than one already emitted.

The watermark passes one register, the pin register. A record is a head from
the edge of its transfer, and the partition raises its watermark past a record
at the handover edge at the earliest, so the record covers that watermark one
edge before the merge sees it. This is the same edge of slack that the Murphi
merge model keeps with its two registers. The partition's own rules keep its
watermark at or below every record that it still holds, so the head of a
partition is never later than any record still to come from it.

The heads are ordered by time (compared modulo 2^32) and then by partition
number, watermarks included. The first head is emitted when it is a record in
a queue. The Murphi merge model lets a record leave when its time equals a
lower partition's watermark. We hold it until that partition's head has moved
on, so that equal times always leave in partition order, as the reference
model expects.

Six 32-bit subtractors decide the order, and four more compare every head with
the oldest slice time, so the loop from the head registers through the select
to the queue and output registers holds one subtractor delay.

A strobe's time enters the slice queue of four. A SLICE item is emitted when
every head is at or after the oldest slice time, ahead of any record. A
strobe that finds four slices queued is lost and counted in ``SLICE_DROPS``,
even if a slice leaves in the same cycle.

Drop events collect in a partition mask and a count that saturates at 65535.
A GAP item carries them when the output register is free and no SLICE or
record is ready to go. Drops of the cycle in which a GAP leaves go into the
next GAP.

A GAP waits only for a free cycle, so it cannot take the merged path away
from records while copies are being dropped. The merge leaves a cycle free
whenever it waits for a watermark, which happens often under load, so a GAP
goes out soon after its drops. It can wait longer only while the merge emits
in every cycle, and its count keeps collecting meanwhile.

The output register moves when it is empty or ``out_ready_i`` is high.

The merged part (queues, slice queue, GAP account, output) sits behind one
clock gate. It is open while the output holds an item, a strobe arrives, a
slice, drop or GAP is pending, a fork holds a record, or a queue is not
empty. Every one of these comes from a register, and each input that the
merged part must store opens the gate in the cycle in which it appears.

Coincidence
-----------

The select stage picks the hit's ``DIR_WEIGHT`` row, and the input stage
forms the three 18 x 8 products and picks the ``NEIGHBOUR`` row, with the own
bit cleared there. The compare cycle then holds only a 32-bit subtract per
entry, the compare with the window, the mask with the row and the valid bits,
and the OR for the flag. An entry matches when ``(t - t_j) mod 2^32`` read as
unsigned is at most ``COINC_WINDOW``. A difference equal to the window matches
and one more does not. The hit's own entry is written at the end of the same
cycle, so the next hit compares against it.

A stall must freeze the input stage and the table write together. We do this
with the clock: the unit's gate opens only when the ready is high and an item
is inside, and each of the 31 entries has a gate of its own that opens only
for its write. The stage registers therefore need no enable muxes, and the
table none at all. Enable muxes on the 2,697 table flops would cost about two
cells a flop.

Entries stay valid until a core reset. An entry left alone for 2^32 cycles
(34 s) can come back inside the window, because the difference wraps. We
accept this, since a PMT with a dark rate hits far more often, and only the
entry of a disabled channel can grow that old.

Direction sums
--------------

``hag_dirsum`` reads the 93 products in the cycle after the compare, masks
them with the registered match mask (own bit included), and adds them in a
balanced tree of two-input adders: three levels into four group sums of eight
entries per direction in the read cycle, two levels into the 23-bit sums in
the next. A product is at most 2^16 in magnitude (weight -128 with charge
-2^17 gives +2^16), so a group sum of eight stays within 21 bits and the
sum of 31 within 22 (2,031,616 < 2^21). The sums are registered in 22 bits
and sign-extended to the 23-bit ports and fields, and the packer's input
buffer holds 22 bits of each.

The read stage and the compare stage move on the same ready and behind gates
with the same condition, so the read sees the table after the hit's own
update and before any later hit's. The only buffer that can absorb an item is
the packer's input buffer after the sums, which takes every item offered while
its registered ready is high.

Packer
------

The packer works on the item at the head of its input buffer and issues one
word a cycle into its output register, which moves when it is empty or the
store's packer queue has room (``pk_ready_i``). The item leaves the buffer
with its last word.

.. list-table::
   :header-rows: 1

   * - item
     - words
   * - HIT
     - FULL_TIME if needed, HIT, then COINC_A and COINC_B for a coincidence
   * - SLICE
     - SLICE
   * - GAP
     - GAP

A FULL_TIME word goes before a HIT when any of these holds:

- the packed ring has taken no FULL_TIME, SLICE or HIT word since reset or
  since the packer last saw it disabled (``base_valid`` low);
- the difference to the time base does not fit in 28 bits;
- 63 or more words have been written since the last FULL_TIME or SLICE word.

Every word counts, HIT, COINC_A, COINC_B and GAP included, and the count
saturates at 63. Without coincidences and GAPs a time-base word therefore
comes every 64 words. A coincident HIT issued at a count of 61 or 62 can take
the count past 63, so time-base words can lie up to 66 words apart, and GAP
items can stretch this further. This follows the specification's rule as
written. If a hard bound of 64 is wanted, the FULL_TIME test should include
the words of the item itself (count plus 1 or 3 above 63).

The 48-bit time of a hit is rebuilt from the stamp and ``now_i`` (the time
one cycle late). A stamp is always older than ``now_i``, so a stamp above the
low half of ``now_i`` belongs to the previous epoch and takes the high half
less one. The time base is kept as 48 bits. The difference is the 32-bit
difference of the stamp and the base's low half, and it fits when its top four
bits are zero and the base is less than 2^31 cycles older than ``now_i``. The
age test catches a base so old that the 32-bit difference has wrapped, and it
is made from ``now_i`` each cycle, so it holds after any time with the gate
closed.

The packer keeps its own copy of ``CTRL.ring_en[4]`` (``ring_on``), loaded
only where no item is part-way through (``ring_take``: the last word of an
item leaves, or no word leaves with the step at the first word). Each word
takes ``ring_on`` into ``pk_keep_o`` beside ``pk_data_o``, and the store
pushes a word into the packer queue only with that bit set. A word without
it is taken and dropped. The time base follows the ring:

- a load of ``ring_on`` with the enable low clears ``base_valid``;
- a FULL_TIME, SLICE or HIT word sets ``base_valid`` only with ``ring_on``
  set, so a dropped word never sets it;
- with ``ring_on`` low no FULL_TIME word is issued, so dropping an item
  costs the merged path no extra cycle.

The first item after an enable therefore starts with a FULL_TIME or SLICE
word. The mark travels with the word, so a word that waits in the output
register while the enable changes keeps its fate, and the words already in
the store's packer queue are written.

The clock gate is open while an item is offered or held, while a word waits
for the store, after reset until the input buffer has raised its ready, and
while ``CTRL.ring_en[4]`` differs from ``ring_on``. A slice still waiting in
the merge needs no packer clock, because the SLICE item opens the gate when
it arrives.

Occupancy throttle
------------------

The period counter counts cycles from 0 and ends a period when it reaches
``THR_PERIOD - 1``. For each partition a pressure flag collects, over the
period, a level at or above ``THR_HIGH``, a drop event and, with
``THR_CTRL.ring`` set, a ring overwrite. A quiet flag stays set while the
level is at or below ``THR_LOW``. The last cycle of the period counts in both.
At the end of the period the offset rises by the step (saturating at 63) on
pressure, else falls by the step (saturating at 0) when quiet, and both flags
start again. A period of 0 holds the counter and the flags cleared, and the
offsets keep their values. A smaller period takes effect at once, because the
end test is ``count + 1 >= THR_PERIOD``.

Ordering outcomes
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records of equal time from two partitions
     - the lower partition first
   * - record at ``t`` and a lower partition's watermark at ``t``
     - the record waits until that partition's head passes ``t`` or is a
       record at ``t``, so equal times always leave in partition order
   * - SLICE and a record of equal time
     - the SLICE first
   * - SLICE and GAP ready in one cycle
     - the SLICE first
   * - GAP and a record ready in one cycle
     - the record first. The GAP waits for a cycle with nothing else to go
   * - drop in the cycle in which a GAP leaves
     - counted in the next GAP
   * - strobe with four slices queued and one leaving
     - the strobe is lost and counted
   * - push and pop of one merge queue in one cycle
     - both take place
   * - hits on neighbour PMTs in consecutive cycles
     - the second sees the first
   * - two hits on one PMT in consecutive cycles
     - the second overwrites the entry, and neither sees the other
   * - difference equal to the window, and one more
     - a match, and no match
   * - merge disabled
     - no copies and no GAP items; a GAP already pending is still emitted.
       SLICE items are still emitted once every
       head has passed them
   * - hit stamp older than the time base
     - cannot occur in order. It would read as a difference that does not
       fit, and a FULL_TIME word would follow
   * - ``CTRL.ring_en[4]`` changes while an item is part-way through the
       packer
     - the item's remaining words keep the enable that its first word took,
       and the change applies from the next item
   * - packed ring disabled and enabled with the packer idle
     - the gate opens for the change, ``base_valid`` clears, and the next
       HIT gets a FULL_TIME word

Size
----

Counted by synthesis at full size, at the slow corner with an 8 ns clock.
The flops are those of the narrowed RTL (the top's notes, Storage). The
cells are from the synthesis before it, since the top's netlist is flat and
gives no cells by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - flops by group
   * - ``hag_merge4``
     - 5,998
     - 1,294
     - forks 492, merge queues 504, slice queue 195, GAP account and slice
       drops 36, output 67
   * - ``hag_coinc``
     - 12,801
     - 3,055
     - table 2,697, select stage 91, input stage 168, compare stage 99
   * - ``hag_dirsum``
     - 9,375
     - 516
     - read stage 351, sums 165
   * - ``hag_packer``
     - 2,418
     - 455
     - input buffer 331, word and its ring mark 66, time base and ring
       enable 50, count and step 8
   * - ``hag_throttle``
     - 546
     - 48
     - period 16, offsets 24, flags 8
   * - all
     - 31,138
     - 5,368
     -

The three adder trees take most of ``hag_dirsum``, and the 31 window
compares and the two row selects most of the logic of ``hag_coinc``. The
coincidence table is written through its own clock gates, which saved about
6,800 cells of enable muxes against the first synthesis.
