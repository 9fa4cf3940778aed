Murphi models of the merge and the store
========================================

Two Murphi models check the cycle-level rules of the top's time-ordered merge
and of the hit store. Each model fires one rule per clock edge, in which every
register takes its next value from the state before the edge. Inputs that the
environment drives (a partition's next record, a full writer queue, a port
offering a word, a downstream ready) are chosen freely at every edge. Rumur
checks them, and ``make model`` runs every case of the table in Results.
Generated C, binaries and logs are placed in ``build/murphi/``.

We fixed several rules that the specification (Rangitoto-HAG specification,
sections Top: Fork, Four-way merge, Hit store and Readout) leaves open. They
are listed in Rules for the RTL, and the RTL of ``hag_fork``, ``hag_merge4``,
``hag_store`` and ``hag_readout`` must follow them.

Merge model
-----------

The merge model has two partitions, each with its fork, and the merge reduced
to two inputs. Times are bounded, from 0 to 2, and do not wrap. A partition
that has finished raises its watermark to 3.

A partition is modelled by its interface contract, not by its RTL. It keeps
its records in time order, presents at most one record every two cycles, and
drives ``hit_wmark_o`` as high as the contract allows at every edge: the time
of the record in its output register, else the lower bound of any record still
to come. The watermark may therefore rise at the very edge of a handover. The
partition as specified rises one edge later, so the model is the harder case.

.. list-table::
   :header-rows: 1

   * - model register
     - design register
   * - ``pin``
     - pin register of the fork: ``hit_valid_o && hit_ready_i``, ``hit_data_o``
   * - ``pin_wmark``
     - pin register of ``hit_wmark_o``
   * - ``wmark_delay``
     - watermark delay register
   * - ``hold``
     - record held at the fork
   * - ``queue``, ``count``
     - merge queue of two records
   * - ``last``
     - time of the last record the merge emitted

The writer queue is a free choice of "room" or "full" at every edge, and the
partition's FIFO level at or above ``DROP_MARK`` is another free choice.

Record path and watermark delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record handed over at edge E0 is in the pin register after E0, at the fork
after E1, where it becomes its partition's head, and in the merge queue after
E2 at the earliest. The merge can emit it at E3. Its latency from the pins to
the merge head is thus two edges, and the watermark passes through two
registers, the pin register and one delay register, before the merge uses it.

The record in the pin register is not a head. This is why the delay is needed:
without it, a watermark that rose at the handover edge reaches the merge while
its record sits in the pin register (case 1). With one register the model
passes as well, because the partition cannot raise its watermark before the
handover edge. We keep two registers as the specification requires. The one
register of slack covers a partition that raises its watermark early.

Checks
~~~~~~

- Order: every record the merge emits is not earlier than the previous one.
- No loss: for each partition, the records handed over and not yet emitted or
  dropped equal the records in the pin register, the fork and the queue. A
  record dropped at the fork in drop mode is counted as dropped.
- Cover: each partition's head is not later than any of its records still in
  the pin register, the fork, the queue or the partition.
- No deadlock: once both partitions have finished, with the writer queues
  free and the downstream ready, every reachable state empties within 10
  edges.

Left out
~~~~~~~~

The model leaves out the other two partitions, ``CTRL.merge_en`` low, SLICE
and GAP items, the slice queue and the modular compare of 32-bit stamps. The
downstream path is a free ready, and the drop counter is checked only through
the record count. A partition's lower bound rises by at most two per edge.

Store model
-----------

The store model has one raw ring of 8 words on two banks (bank is address bit
0), its writer with a queue of four words, the packer with a queue of two, and
the readout. The packer writes its own ring. Its data are not modelled, only
the bank that each of its words uses. Words carry sequence numbers modulo 16,
so a word and the word that overwrites it in the same slot differ.

Bank and pointer timing
~~~~~~~~~~~~~~~~~~~~~~~

In every cycle each bank grants the readout, else the packer, else the writer.
Only the head of a queue requests. The grant is registered, and the bank
samples the granted read or write one edge later. The readout's request is
registered at E1 from the state of the cycle before, granted at E2 and read
by the bank at E3. The write pointer that the readout sees advances at the
edge at which the bank samples the write, and the readout uses its registered
value.

Read data are checked at E3. The stages E4 to E6, the skid buffer and the
header carry data without a choice, so the model leaves them out.

Margin
~~~~~~

The readout compares its read pointer with the visible write pointer. When
more than ``ring words - RING_MARGIN`` words are unread, it moves the read
pointer to ``visible - (ring words - RING_MARGIN)`` and counts the skipped
words as overwritten. The check is made for every read before it is issued.

The model needs a margin of 2 slots, and fails with 1 (case 2). The word
that overwrites the oldest unread slot can be granted in the edge at which
the readout issues its read, and it lands one edge later, before the bank
samples the read at E3. For that word to be at its queue head, every earlier
word of the ring must already have landed except one in the grant register,
because a port's words land in order. Therefore the margin does not depend
on the depth of the writer queue. It grows by one slot for every edge by which
the readout's copy of the write pointer lags the bank write. The design's 64
slots leave a wide margin.

Measured against the writer's next accepted word, which the specification
uses to define the margin, the model needs no margin at all. We use the
visible pointer in the RTL because the readout holds it already.

Packer's bank
~~~~~~~~~~~~~

The readout issues no read to the bank that the packer's next write will use.
A packer head present in this cycle is granted at this edge, so the packer's
next head uses the following bank. The rule applies only when the packer will
have a head in the next cycle: when it holds two words, or holds one and
presents another, or holds none and presents one. Applied to an idle packer,
the rule stops the readout for good whenever its next word lies on the idle
packer's next bank (case 4).

Checks
~~~~~~

- Data: the word read from a slot is the word with the sequence number that
  the ring order asks for.
- Order: words are read in ring order, except for a forward jump after a skip.
- No read of a slot being overwritten: no write lands on a slot while a read
  of that slot is in the request or grant register.
- Writes land in the order accepted, and the visible pointer never passes the
  writer.
- The packer never loses a bank cycle to the readout.
- No deadlock: once the writer and the packer stop offering words and the
  readout's ready is held high, every reachable state empties within 20 edges.

Left out
~~~~~~~~

The model leaves out the other three writers and their arbitration, the
other banks, the packer's data and ring, bursts, headers and their counts,
filler words, the packed ring's replacement of words up to the next time
base, the lost-word counters and the port statistics. It reads one word a
slot in ring order, so it also leaves out the reads ahead and the passes of
the packer's bank, which read a word before the one ahead of it; the store
bench checks those against the margin (Store bench).

Results
-------

Rumur v2025.02.02 with three threads for the passing cases and one for the
failing ones, so that their traces are the shortest.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - expected
     - states
     - time (s)
   * - ``merge``
     - none
     - pass
     - 291,364
     - 45
   * - ``merge_wmark1``
     - one watermark register
     - pass
     - 125,349
     - 22
   * - ``merge_nodelay``
     - watermark straight from the pins, cover check off
     - order fails
     - 37,428
     - 7
   * - ``store``
     - none
     - pass
     - 184,064
     - 1.2
   * - ``store_margin1``
     - ``MARGIN`` 1
     - write meets a read in flight
     - 7,641
     - 0.1
   * - ``store_nomargin``
     - ``MARGIN`` 0, meet check off
     - read returns a newer word
     - 9,872
     - 0.2
   * - ``store_nopackrule``
     - no packer rule
     - packer loses a bank cycle
     - 257
     - 0.0
   * - ``store_idlepacker``
     - packer rule applied to an idle packer
     - deadlock
     - 49,669
     - 0.7

The whole run takes about 90 s. The ``merge_nodelay`` and ``store_nomargin``
variants switch off the check that fires first (the cover check and the check
that a write meets a read in flight), so that their traces end in the symptom
a testbench sees.

Counterexamples
---------------

Edges are numbered from the first edge after reset. "Cycle Ek" is the cycle
after edge Ek. Each case is a directed test.

Case 1: watermark not delayed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition 1 sends a record at time 110 ahead of partition 0's record at time
100. The model's times 0 and 1 are written as 100 and 110.

.. list-table::
   :header-rows: 1

   * - edge
     - partition 0
     - partition 1
     - merge
   * - E1
     - idle, watermark 100
     - record 110 into output register, watermark 110
     -
   * - E2
     -
     - 110 handed over, in pin register
     -
   * - E3
     - record 100 into output register
     - 110 at the fork
     -
   * - E4
     - 100 handed over, in pin register; watermark rises to 110
     - 110 into merge queue
     - head 0 is the watermark 110, head 1 is 110
   * - E5
     - 100 at the fork
     -
     - emits 110
   * - E6
     - 100 into merge queue
     -
     -
   * - E7
     -
     -
     - emits 100, earlier than 110

With the two watermark registers, partition 0's head in cycle E4 is the
watermark from two edges earlier (100), so 110 waits. In cycle E5 the head is
the record 100 at the fork, and the merge emits it at E7, ahead of 110. The
directed test drives the fork inputs of partitions 0 and 1 directly, with one
record on partition 1 and an earlier record on partition 0 two cycles later,
raises partition 0's watermark to 110 at its handover edge, and
checks that the merge emits 100 before 110. Coincidence's ready can stay high
throughout.

Case 2: margin too small
~~~~~~~~~~~~~~~~~~~~~~~~

Ring of 8 words, readout ready low until the ring holds 7 unread words.

.. list-table::
   :header-rows: 1

   * - edge
     - writer
     - readout
   * - E1
     - word 0 accepted
     -
   * - E2 to E9
     - word ``k`` granted at E(k+2) and written at E(k+3); word 8 accepted at E9
     - ready low
   * - E10
     - word 7 written (visible pointer 8); word 8 granted for slot 0, bank 0
     - sees visible pointer 7 and read pointer 0: 7 words unread, no skip
       with a margin of 0 or 1; requests word 0 (slot 0, bank 0)
   * - E11
     - word 8 written into slot 0
     - grant register holds word 0
   * - E12
     -
     - bank 0 samples the read of slot 0 and returns word 8

With a margin of 2 the readout skips word 0 at E10, counts it as overwritten
and reads word 1, which is not overwritten before word 9. A directed test on
the full design fills raw ring 0 past 448 unread words while ``ro_ready_i`` is
low, then raises ``ro_ready_i`` in the cycle in which the word that overwrites
the oldest unread slot is granted. It checks that no word read is newer than
its slot's place in the ring and that ``RING_LOST`` counts the skipped words.

Case 3: packer loses its bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - writer and packer
     - readout
   * - E1 to E3
     - word 0 of the ring accepted, granted, written at E3 (bank 0)
     -
   * - E4
     - a packer word, presented in cycle E3, enters the empty packer queue;
       its address is on bank 0
     - ready high in cycle E3, request register holds word 0 on bank 0
   * - E5
     - packer head requests bank 0 and loses it to the readout
     - granted

The rule makes the readout wait at E4, so the packer is granted bank 0 at E5
and the readout requests word 0 at E5. A directed test repeats this with the
packer's next address and the readout's next word on the same bank, and
checks that the packer port's taken count equals its offered count.

Case 4: readout behind an idle packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packer is idle, with its next address on bank 0. Word 0 of the ring is
written at E3 on bank 0. If the readout keeps off the idle packer's next bank,
it never requests word 0 although ``ro_ready_i`` stays high. A directed test
writes one raw word into a bank that matches the packed ring's next address,
with the merge disabled, and checks that the word is read out.

Rules for the RTL
-----------------

Fork and merge:

- The pin register samples ``hit_valid_o && hit_ready_i``, ``hit_data_o``,
  ``hit_wmark_o`` and the drop condition at every edge, with no enable.
- The fork register takes the pin register's record. ``hit_ready_i`` is high
  when the pin register is empty and the fork register is empty or accepts
  its record in this cycle.
- The fork accepts when the writer queue has room and the merge queue holds
  fewer than two records at the start of the cycle, or the level is at or
  above ``DROP_MARK`` (copy dropped and counted), or the merge is disabled.
- A partition's head is the first record of its merge queue, else the record
  at the fork, else its watermark after exactly two registers. A record in
  the pin register is not a head.
- The merge emits only from a merge queue. It takes the earliest head that is
  a record, the lower partition on a tie, when that time is not later than
  every other head. A head that is the fork's record blocks every later record
  until it has entered its queue.

Store and readout:

- Each bank grants the readout, else the packer, else the writers in round
  robin. Only a queue's head requests. The grant is registered and the bank
  samples it one edge later, for reads and writes alike.
- The visible write pointer of a ring advances at the edge of the bank write,
  one word at a time, in the order the words were accepted.
- The readout decides each read in the cycle before its request register
  (E1), from registered state. It skips when more than ``ring words -
  RING_MARGIN`` words lie between its read pointer and the visible write
  pointer, and makes that check for every word, including the words of a
  burst already announced in its header.
- ``RING_MARGIN`` must be at least 2 plus the number of edges by which the
  readout's copy of the visible write pointer lags the bank write.
- The readout issues no read to bank ``b`` when the packer will have a queue
  head in the next cycle on bank ``b``. That bank is the one after the
  current head's bank when the packer holds a head, else the bank of the
  packer's next address. The packer will have a head when it holds two
  words, holds one and presents another, or holds none and presents one.

Status: final
