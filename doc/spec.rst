Rangitoto-HAG specification
===========================

Rangitoto-HAG is the hit aggregator of the readout ASIC of a 31-PMT optical
module. Every cycle it takes one 10-bit ADC sample per channel, finds pulses,
measures their charge and time over threshold, and writes 64-bit hit records
into a hit store that a readout port drains. A copy of every record also goes
through a time-ordered merge, a coincidence unit, direction-weighted charge
sums and a packer, which writes delta-time-compressed words into the same
store.

The block is built in IHP SG13G2 and runs at 125 MHz at the slow corner
(1.08 V, 125 C). It is hardened as four identical channel partitions
(``hag_part``, instances ``u_part0`` to ``u_part3`` from west to east) and a
top (``hag``) that holds the 16 store banks. Ports, registers and what is seen
at them are in the interface document (Rangitoto-HAG interface). This document
gives the behaviour behind them, the units, the pipeline depths, the sizes and
the floorplan.

We write ``t`` for a 32-bit time stamp and compare time stamps modulo
2\ :sup:`32`: ``a`` is earlier than ``b`` when ``(a - b)`` read as a 32-bit
signed number is negative. Two stamps in use at once never lie 2\ :sup:`31`
cycles apart, because the longest time a record stays in the block is a few
thousand cycles.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - sustained rate
   * - ADC samples into each channel
     - ``hag_channel``
     - 1 sample a cycle
   * - channel records into the partition merge
     - ``hag_part_merge``
     - 1 record a cycle for the partition
   * - partition hit FIFO, 512 x 64
     - ``hag_hit_fifo``
     - 1 write and 1 read a cycle
   * - partition output to the top
     - ``hit_*`` pins
     - 1 record every 2 cycles
   * - raw records into the store
     - four writer ports
     - 1 record every 2 cycles each
   * - four-way time-sorted merge
     - ``hag_merge4``
     - 1 item a cycle
   * - coincidence, direction sums
     - ``hag_coinc``, ``hag_dirsum``
     - 1 item a cycle
   * - packer into the store
     - packer port
     - 1 word a cycle
   * - store to readout
     - readout port, ``hag_readout``
     - 1 word a cycle

The time stamp of a record is the value that ``time_i`` had in the cycle in
which the crossing sample was on ``adc_i``. We require the timing unit to
advance ``time_i`` by exactly one every cycle; ``time_i`` counts modulo 2^48,
and the times of FULL_TIME and SLICE words and the time differences wrap with
it. The design relies on the advance by one in
two places: the time stamp is formed from a delayed copy of the time plus a
fixed offset, and the packer rebuilds 48-bit times from 32-bit stamps.

Formats
-------

Hit record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - time stamp, low 32 bits of the time
   * - 31:27
     - channel, 0 to 30 (partition ``p``, lane ``l`` is channel ``8p+l``)
   * - 26
     - saturated: the pulse was closed at the time-over-threshold limit
   * - 25:8
     - charge, 18-bit two's complement, saturated
   * - 7:0
     - time over threshold in cycles, 1 to 255

Channel 31 is tied off, so no record carries channel number 31. The readout
uses this to mark filler words (see Readout).

Stream items
~~~~~~~~~~~~

Between ``hag_merge4``, ``hag_coinc``, ``hag_dirsum`` and ``hag_packer`` the
merged path carries items of 2-bit kind and 64-bit data:

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - data
   * - 0
     - HIT
     - a hit record
   * - 1
     - SLICE
     - [47:0] slice time, the 48-bit time of the strobe
   * - 2
     - GAP
     - [35:32] partitions whose merge copies were dropped, [15:0] number of
       copies dropped since the previous GAP item, saturated at 65535

Packed words
~~~~~~~~~~~~

Bits [63:60] give the type of every packed word.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - layout
   * - 1
     - HIT
     - [59:32] time difference to the time base, [31:0] the record's low
       32 bits (channel, saturated, charge, time over threshold)
   * - 2
     - FULL_TIME
     - [47:0] 48-bit time of the hit that follows; [59:48] zero
   * - 3
     - SLICE
     - [47:0] slice time; [59:48] zero
   * - 4
     - COINC_A
     - [56:26] coincidence mask (bit ``j`` for PMT ``j``, the hit's own PMT
       included), [22:0] direction sum X; other bits zero
   * - 5
     - COINC_B
     - [45:23] direction sum Y, [22:0] direction sum Z; other bits zero
   * - 6
     - GAP
     - [35:32] partition mask, [15:0] dropped copies, as in the GAP item

The time base is the time of the last FULL_TIME, SLICE or HIT word that the
packed ring took. A HIT word's difference is its time stamp less the time
base. Every HIT word in the ring follows a FULL_TIME or SLICE word that the
ring took after reset and after the last enable of the ring, so a consumer
can rebuild the time of every HIT word that it receives.

Burst header
~~~~~~~~~~~~

The readout sends the store's words in bursts, each led by a header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - ``0xA0`` plus the ring number (0 to 3 raw, 4 packed)
   * - 55:40
     - words of this ring lost to overwriting since its previous header,
       saturated at 65535
   * - 39:16
     - zero
   * - 15:0
     - words that follow in this burst, 1 to 32

Channel
-------

Each of the 31 channels has an input register, a baseline restorer, a
discriminator, an integrator and a hit builder. Below, ``x[n]`` is the
``n``-th sample of a channel, ``thr`` its threshold register and ``off`` its
partition's throttle offset, and the channel is enabled when its bit of
``CH_ENABLE`` is 1.

Baseline restorer
~~~~~~~~~~~~~~~~~

The restorer keeps a 16-bit accumulator ``acc`` that holds the pedestal with
six fraction bits. Its integer part ``b[n] = acc >> 6`` is the baseline used
for sample ``n``. After the sample, unless the sample is frozen,

``acc <= acc + (((x[n] << 6) - acc) >>> s)``

where ``s`` is the channel's ``BASELINE.shift`` (0 to 7) and the subtraction
is 17-bit signed. A sample is frozen when the channel is enabled and the
sample starts a pulse or adds one to its time over threshold. The sample that
closes a pulse is not frozen. The accumulator resets to 0
and keeps tracking while the channel is disabled, so an enabled channel starts
with a settled pedestal. With ``s = 4`` a step of the pedestal settles to one
count in about 100 samples.

Discriminator
~~~~~~~~~~~~~

The baseline-subtracted sample is ``d[n] = x[n] - b[n]`` (11-bit signed). It
is over threshold when ``d[n] > thr + off``. The discriminator has three
states:

- IDLE: a sample over threshold starts a pulse, provided its index is at
  least ``n0 + TAPS`` for the previous crossing ``n0``. That sample is the
  crossing sample, and the time over threshold counts from 1.
- PULSE: each further sample over threshold adds one. The first sample at or
  below threshold closes the record with its count and returns to IDLE. A
  sample still over threshold when the count is already 255 closes the record
  with the saturated flag and a count of 255, and the state goes to REARM. A
  pulse of exactly 255 samples is therefore not flagged.
- REARM: the restorer tracks again, and the state returns to IDLE at the first
  sample at or below threshold.

The dead time of ``TAPS`` samples bounds the records under construction in a
channel to two, of which only the older can be waiting for its charge. A pedestal step larger than the threshold therefore ends as one
saturated record, after which the restorer follows the new pedestal and the
channel re-arms.

Integrator
~~~~~~~~~~

The charge of a pulse whose crossing sample is ``n0`` is

``q = sum(k = 0 .. TAPS-1) w[k] * d[n0 + k]``

with the channel's signed 8-bit weights ``w[k]``. It is formed as a pipelined
multiply and adder tree over a delay line of ``d`` and saturated to 18 bits.
The window runs on after the pulse has closed when the pulse is shorter than
``TAPS`` samples. All taps of a record are weighted with the weights in force
when its last sample is weighted.

Hit builder
~~~~~~~~~~~

A record is complete when both its pulse has closed and its charge window has
passed through the integrator. It then moves into the channel's output
register, which holds one record for the partition merge. If the output
register is still full, the new record is lost and ``CH_DROPS`` counts it.

Enable and disable
~~~~~~~~~~~~~~~~~~

Disabling a channel clears its discriminator state, its record under
construction and its output register in the next cycle. Its clock gate stays
open until that state is clear, and the channel then stops contributing to the
partition's time frontier. After an enable, no pulse can start until
``TAPS + INTEG_STAGES`` samples (``INTEG_STAGES`` is 2) have been taken with
the channel enabled, so that the delay line holds only such samples. A record
cleared by a disable is not counted in ``CH_DROPS``.

Time frontier
~~~~~~~~~~~~~

Each channel reports a lower bound ``lb`` of the time of any record it can
still produce: the time of the record in its output register, else the crossing
time of the record under construction, else the time stamp that a crossing in
the current cycle would get. A disabled channel reports the last of these.

Partition
---------

Merge
~~~~~

``hag_part_merge`` picks, every cycle, the channel with the earliest ``lb``
(the lower lane on a tie). If that channel's output register holds a record,
the record moves to the FIFO in that cycle. The pick and the pop close in one
cycle from the channels' registers. A record therefore leaves the merge only
when no channel can still produce an earlier one, so the FIFO is in time
order. The partition frontier ``F`` is the earliest ``lb`` over the eight
lanes. Note that a pulse of up to 255 samples holds the merge back for its
whole length, and the other lanes can each keep only one finished record
meanwhile. Their further records in that time are lost and counted in
``CH_DROPS``. When the FIFO is full the merge stops, and new records are lost at the
channels' output registers.

Hit FIFO
~~~~~~~~

``hag_hit_fifo`` holds 512 records in two two-port 512 x 32 macros, port A
writing and port B reading. A read lands in a register at the macros' pins in
the next cycle, with no logic or enable in between, and then moves into a
prefetch buffer of three records in front of the output register. The level
(``hit_level_o``) counts the records in the macros, the prefetch buffer and the
output register.

Output and watermark
~~~~~~~~~~~~~~~~~~~~

The partition presents its oldest record on ``hit_data_o`` with
``hit_valid_o``. A transfer takes place on a rising edge with both
``hit_valid_o`` and ``hit_ready_i`` high. After a transfer ``hit_valid_o`` is
low for one cycle, so a partition sends at most one record every two cycles.

``hit_wmark_o`` is a time below which the partition will send no further
record. While the partition holds no record after the merge (merge output,
FIFO, prefetch and output register empty) it follows ``F``, one cycle late.
Otherwise it holds the value it had when the first of those records entered,
which is not later than any of them.

Register bus
~~~~~~~~~~~~

The top reaches the partition registers over a core-domain bus. A request is a
one-cycle pulse on ``cfg_req_i`` with ``cfg_we_i``, ``cfg_addr_i`` and
``cfg_wdata_i``. The partition answers with a one-cycle ``cfg_ack_o`` and
``cfg_rdata_o`` exactly two cycles after the request is on its pins. Writes to
read-only or unused addresses are ignored, and reads of unused addresses
return 0. A request on the pins in the cycle of an ack is not allowed; the top
issues one request at a time.

Reset done
~~~~~~~~~~

``rst_done_o`` is 0 while ``rst_ni`` is low and rises four cycles after it is
released, when every pipeline and pointer of the partition is clear.

Top
---

Time pipeline
~~~~~~~~~~~~~

``time_i`` and ``time_slice_i`` are registered at the west edge. The
registered time feeds the packer's current time and one register per
partition near its ``time_i`` pin. A partition therefore sees ``time_i`` two
cycles late (``TOP_TIME_STAGES``), and registers it again at its pins. The ADC
bits reach the partition pins through buffers alone and are registered first
in the partition (``TOP_ADC_STAGES`` is 0). From these depths the partition
forms each channel's time stamp as its registered time plus a fixed offset.
A slice strobe records the 48-bit time that was on ``time_i`` in the strobe's
cycle.

Fork
~~~~

Each partition's stream is registered at the top and forked. The partitions
are one hardened block, so their records leave with bits [31:30] of the
channel field at zero, and the fork sets them to the partition number. The store writer
of that partition takes every record, unless the partition's raw ring is
disabled. The merge takes a copy into a queue of two records for that
partition. A record is accepted from the partition when the writer queue has
room and one of these holds:

- the merge queue has room;
- the partition's FIFO level is at or above ``DROP_MARK``, in which case the
  copy is not merged and ``MERGE_DROPS`` counts it;
- the merge is disabled (``CTRL.merge_en`` low), in which case no copy is
  made.

Holding the partition while its merge queue is full lets the partition FIFO
absorb the wait for a slower partition, so that light traffic is not dropped
behind another partition's backlog. Drops start only when the FIFO is nearly
full.

Four-way merge
~~~~~~~~~~~~~~

``hag_merge4`` sees for each partition a head time: the first record of its
merge queue, else the record held at the fork, else the partition's
watermark. The watermark is delayed by exactly the latency of a record from
the partition pins to the merge head, so that it never overtakes the record
it covers. The merge emits the earliest head that is a record (the lower
partition on a tie) when it is not later than every other head. The frontier
is the earliest head. A watermark bounds records from below but does not
exclude a later record of equal time, so a record waits while a lower
partition's head is a watermark of its time: records of equal time from
different partitions leave the lower partition first.

A slice strobe's time goes into a queue of four. A SLICE item is emitted once
the frontier is not earlier than the slice time, ahead of any record with a
time at or after it. A strobe that finds the queue full is counted in
``SLICE_DROPS`` and lost. Copies dropped at the forks are reported by a GAP
item at the next free cycle. Items leave at one a cycle at most, under a
registered ready from ``hag_coinc``.

Coincidence
~~~~~~~~~~~

``hag_coinc`` keeps for every PMT the last hit's time, three weighted charge
products and a valid bit. For each HIT on PMT ``i`` it compares the hit's time
``t`` with every entry ``j`` whose bit is set in the neighbour mask of ``i``
(``NEIGHBOUR[i]``; bit ``i`` itself is ignored). Entry ``j`` matches when it is
valid and ``t - t_j`` is at most ``COINC_WINDOW``. In the same cycle entry
``i`` is written with the hit. The difference is taken unsigned modulo
2\ :sup:`32`. Entries do not expire, so an entry older than 2\ :sup:`32`
cycles (34 s) can match again. Compare and update take one cycle, so a hit
sees a hit of the previous cycle. The neighbour row and the products are
formed in the stages before. The products of entry ``i`` are
``(W[i].d * q) >>> 8`` for the three directions ``d`` of ``DIR_WEIGHT[i]``.
SLICE and GAP items pass unchanged. A core reset clears the table.

Direction sums
~~~~~~~~~~~~~~

A HIT with at least one match is a coincidence. ``hag_dirsum`` forms for each
direction the sum of the products of the hit's own entry and of every matched
entry, as they were after the hit's update, in 23 bits. The table is read in
the cycle after the compare. Because a stall freezes the coincidence input
stage and its table write together, no later hit can change the table between
the compare and that read.

Packer
~~~~~~

``hag_packer`` writes words into the packed ring in this order for each item:

- HIT: a FULL_TIME word first if the packed ring has taken no time base
  since reset or since the packer last saw it disabled, if the difference
  (unsigned) does not fit in 28 bits, or if 63 words or more of any type
  have been written since the last FULL_TIME or SLICE word; then the HIT
  word; then COINC_A and COINC_B for a coincidence.
- SLICE: the SLICE word.
- GAP: the GAP word.

A time-base word is therefore never more than 66 words behind a HIT word,
unless GAP words follow each other. The 48-bit time of a FULL_TIME word is
rebuilt from the stamp and the current time. With ``CTRL.merge_en`` low no
hits reach the packer, but slice strobes still do, so the packed ring then
holds SLICE words alone. A word waits while the packer's store port is full, and the packer's
ready then holds the merged path. A pending item opens the packer's clock
gate.

The packer takes ``CTRL.ring_en[4]`` only between items and marks every word
of an item with it. The store drops the marked words of a disabled ring
(Hit store), so an item reaches the packed ring whole or not at all. While
the packer sees the ring disabled it keeps no time base and writes no
FULL_TIME words, so the first HIT after an enable is preceded by a FULL_TIME
word unless a SLICE word comes first. A change of ``CTRL.ring_en[4]`` opens
the packer's clock gate, so that a switch is seen while the packer is idle.

Occupancy throttle
~~~~~~~~~~~~~~~~~~

``hag_throttle`` keeps a 6-bit threshold offset for each partition. At the end
of every ``THR_PERIOD`` cycles it raises the offset of a partition by
``THR_STEP`` (saturating at 63) if, during the period, that partition's FIFO
level reached ``THR_HIGH``, a merge copy of it was dropped, or, with
``THR_CTRL.ring`` set, its raw ring overwrote a word. Otherwise it lowers the
offset by ``THR_STEP`` (saturating at 0) if the level stayed at or below
``THR_LOW`` throughout. The offsets are registered to the partitions and
added to every threshold of that partition.

Hit store
~~~~~~~~~

The store holds 4096 words in sixteen 256 x 64 banks, interleaved by the low
four address bits. Raw ring ``p`` occupies words ``512p`` to ``512p+511`` and
the packed ring words 2048 to 4095.

Six ports reach the banks: four partition writers, the packer and the
readout. Each writer has a queue of four words and the packer one of two. In
each cycle every bank grants one port: the readout first, then the packer,
then the partition writer with the most words queued, and writers with equal
queues in round robin. Only a queue's head requests, so a port's words land
in order. A granted request is registered in the central
column and reaches the bank's pins in the next cycle. A ring's write pointer,
as the readout sees it, advances over a word in the cycle after the word is
written.

A writer never waits for ring space. A full ring overwrites its oldest word,
and a ring that is disabled in ``CTRL.ring_en`` takes no writes. The packed
ring follows the packer's copy of the enable (Packer), so the words of an
item that the packer started before a disable are still written, and those
of an item started before an enable are dropped. To keep a
read in flight from meeting a write to the same slot, the readout keeps
``RING_MARGIN`` (64) slots between each word that it reads and the ring's
visible write pointer: when a ring holds more than 1984 (raw 448) unread
words, the readout skips the oldest ones and counts them as overwritten. It
checks every word against the margin before its read, including words that a
burst header has already announced. The Murphi store model shows that two
slots plus one for each cycle by which the readout's copy of the pointer
lags the bank write are enough, so 64 leaves a wide margin.

Port statistics
~~~~~~~~~~~~~~~

While ``PERF_CTRL.run`` is 1 the store counts, for each of its six ports, the
cycles in which the port had a word to give and the cycles in which the store
took it. A writer or the packer gives a word when it presents one to its
queue, and the store takes it when the queue has room. The readout has a word
to give in every cycle in which a burst is under way or an enabled ring holds
unread words and its flow control allows an issue (Readout). The store takes
it in the cycles in which the readout issues a slot with a word, read then or
before, or sends a header. A cycle in which the readout holds its word back,
for the packer's bank with no word read ahead or for the spacing of its
headers, is therefore offered and not taken. Filler slots count
as neither. The figure ``store_rate_pct`` is the lowest ratio of taken to
offered over the six ports, in percent, over a window in which every writer
offers at least one word every two cycles, the packer one every cycle and the
consumer holds ``ro_ready_i`` high.

Coincidence count
~~~~~~~~~~~~~~~~~

The read-only register ``COINC_COUNT`` counts the
coincidences that leave ``hag_coinc``. A coincidence leaves in the cycle in
which the unit's output holds it (``out_valid_o`` and ``out_coinc_o``) and
``hag_dirsum`` takes it (``out_ready_i``), so one held at the output by a
stall counts once. The count runs while ``PERF_CTRL.run`` reads 1 and
saturates at 0xFFFF. The register file clears it in the cycle of a write that
sets ``run`` from 0 to 1, so it holds the coincidences from the first cycle
in which ``run`` reads 1, the cycle in which the port statistics restart. A
coincidence that leaves in the cycle of that write is not counted, and one
that leaves in the next cycle is. A write of 0 stops the count and keeps its
value, and a write of 1 while ``run`` is 1 changes nothing. The core reset
clears the count. The count joins the read data behind the register file's
answer register, so a read returns the count of the cycle in which the AXI
slave takes the answer, while counting goes on.

Readout
~~~~~~~

``hag_readout`` drains the enabled rings in the fixed order 0, 1, 2, 3, 4,
one burst of up to 32 words per visit, skipping empty and disabled rings. Each
burst begins with a header, which the readout forms itself. The first word
that waits at the output, header or data, is fetched without waiting for
``ro_ready_i``. Further reads are issued only in cycles after ``ro_ready_i``
was sampled high, into a skid buffer of six words. Six is the slot issued in
the cycle in which ``ro_ready_i`` falls and the five in flight behind it,
which is all that can arrive while the output register holds a word. A word of a burst whose slot has fallen under the margin before
its read is sent as the filler ``0xFFFF_FFFF_FFFF_FFFF`` and counted as
overwritten. After the packed ring has lost words, the readout replaces
packed words of every type by fillers up to the next FULL_TIME or SLICE word,
since their time differences have lost their base. These fillers stand for
words that were read, so they are not counted as lost.

The readout issues no read to a bank on which the packer will have a queue
head in the next cycle, so that the packer never loses a bank cycle. That bank
is the one after the current head's bank when the packer holds a head, else
the bank of its next address, and the rule applies only when the packer will
in fact have a head: it holds two words, or holds one and is offered another,
or holds none and is offered one. Applied to an idle packer the rule would
stall the readout for good on that bank.

The packer and a burst both move on by one bank a cycle, so a burst that
meets the packer's bank gets past it only by falling a cycle behind. To keep
one word a cycle at the port, the readout reads up to two words of a
burst ahead of their slots. A slot that needs no read of its own (a header, a
filler, a slot whose word was read ahead, or the last slot of a burst) reads
the burst's next word in its place. The next burst is chosen together with
the last slot of a burst when that slot reads no bank, so that its first word
can be read in that cycle and its second in the header's cycle. While two
words are read ahead, a read that meets the packer's bank is put off by one
cycle and the slot still issues. When the next slot would need the word on
the packer's bank at once (one word ahead in a data slot, none in a header
or a filler),
the readout reads the word after it instead and reads the passed word in the
next cycle, which the packer has left by then. A burst therefore keeps a word
ahead however often the packer stops and restarts on the bank of its next
read. The passed word is read in that cycle even if its slot has to wait for
the consumer, and the slot then takes it as a word read ahead.

Partition writers whose heads share a bank are granted no faster than they
are fed, so a bank cycle that the readout or the packer takes from them
stays in their queues. The writer with the most words queued is granted
first, so that the one that lost the cycle catches up on the others.

The read pipeline is:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - E0
     - ``ro_ready_i`` sampled high at the port
   * - E1
     - readout request
   * - E2
     - grant, in the central column
   * - E3
     - bank samples the address
   * - E4
     - read data, after the select among the four banks of a bank-port channel
   * - E5
     - return register in the central column
   * - E6
     - output register, ``ro_valid_o`` and ``ro_data_o``

A read of the farthest bank therefore takes six cycles from ready to data,
also when a burst's first word is on the packer's bank, against a limit of
seven.

Register file and AXI slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk`` and handles one transfer at a time.
It passes each access to the core-domain register file by a four-phase
handshake: the slave raises a request with the address, data and direction
held, the register file performs the access and raises an acknowledge with
the read data held, the slave lowers the request and the register file lowers
the acknowledge. The read data of ``COINC_COUNT`` follows the
count until the slave takes it, two ``clk`` cycles after the decode cycle
(Coincidence count). Both clocks come from one source, so the handshake signals
cross as timed synchronous paths. A write happens entirely or not at all,
whatever reset of the AXI domain comes in between.

When a complete write (address and data) and a read address are both waiting,
the write goes first. A write with ``WSTRB`` other than ``0xF``, or to an
unmapped address, is answered with SLVERR and changes nothing. A read of an
unmapped address returns 0 with SLVERR.

Partition registers are reached over the register bus, which adds a round trip
of about six ``clk`` cycles to the access.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - ``clk_i``
     - 8.0 ns
     - data path, store, register file, partitions
   * - ``axi_clk``
     - ``clk_axi_i``
     - 16.0 ns
     - AXI4-Lite slave
   * - ``scan_clk``
     - ``clk_i`` and ``clk_axi_i``
     - 40.0 ns
     - every scan flop in ``shift``

``axi_clk`` is divided from the core clock outside the block and rises with
every second rising edge of ``clk``. The constraints create both clocks from
time zero and time the paths between them as synchronous.

Resets
~~~~~~

Each reset port passes through a two-flop synchroniser in its own domain
(``hag_reset_sync``). Both assertion and release are clocked through the two
flops, so every reset that reaches running logic changes only on its clock's
edge, and the clocks must run while a reset is low. The synchronised core
reset is registered once more for each partition and for each unit of the
top, so every unit of the core domain leaves reset on the same edge. Only
configuration, valid bits, pointers, counts, state, counters and registers
that drive a port in every cycle are reset. Data behind a valid bit or a
pointer is not. The core reset also reaches
the AXI slave through a two-flop synchroniser on ``axi_clk``, which is the one
crossing between the clocks. With ``test_mode_i`` at 1 each synchroniser's
output is replaced by its reset port through a mux, and the synchroniser flops
stay out of the scan chains.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - minimum length
   * - ``rst_ni``
     - configuration to defaults, table, queues, rings, counters and every
       pipeline cleared. The AXI slave holds its ready outputs low from two
       ``axi_clk`` edges after the synchronised reset asserts until the
       partitions report reset done; a transfer in flight ends with SLVERR.
     - 16 ``clk`` cycles
   * - ``rst_axi_ni``
     - the AXI slave returns to idle: its ready and valid outputs go low, and a
       transfer in flight is abandoned without a response. Configuration and
       the data path are unchanged. A core access already started completes,
       and the slave starts no new request until its acknowledge has fallen.
     - 8 ``axi_clk`` cycles

The core length covers the two synchroniser stages, the partition and unit
reset registers, the partitions' four cycles to reset done and the register
bus with margin. The first slice strobe taken after a core reset is the one
sampled at the fourth rising ``clk`` edge after ``rst_ni`` rises, the edge of
the partitions' first ADC sample. The AXI length covers the synchroniser and a register-bus round trip,
so that an acknowledge of a request from before the reset has fallen by the
time the first new request can be raised.

Modes
~~~~~

In ``func``, ``scan_en_i`` and ``test_mode_i`` are held at 0. In ``shift``
both are held at 1, every clock gate passes its clock and both clock ports
carry ``scan_clk``. Full scan uses muxed scan flops: four chains in each
partition and, at the top, chains for each clock tree, each near 1,200 flops
long. The scan ports are declared in the RTL with their outputs tied low until
insertion.

Clock gating
~~~~~~~~~~~~

Every gate is a ``hag_clock_gate`` (the kit's ``sg13g2_slgcp_1``), whose test
enable is ``test_mode_i``, so that every gate passes its clock in shift. A
branch that is idle most of the time has one gate near its root, and the
tree above that gate stops with it. The enables are registered signals, or
an OR of a few, so that each has most of a cycle ahead of its gate.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - clocks
     - enable
   * - partition
     - ``g_lane[l].u_gate``
     - discriminator, integrator and hit builder of channel ``l``
     - channel enabled, or its state not yet clear
   * - partition
     - ``g_lane[l].u_adc_gate``
     - bits 3 to 0 of the samples' pin register ``adc_q`` of lane ``l``
     - those bits of the sample at the pins differ from ``adc_q``, or the
       partition's reset
   * - partition
     - ``g_lane[l].u_adc_high_gate``
     - bits 9 to 4 of ``adc_q`` of lane ``l``
     - those bits of the sample at the pins differ from ``adc_q``, or the
       partition's reset
   * - partition
     - ``g_lane[l].u_base_gate``
     - bits 3 to 0 of the baseline restorer's accumulator of lane ``l``
     - the restorer is not frozen and its step changes those bits, or the
       partition's reset
   * - partition
     - ``g_lane[l].u_base_high_gate``
     - bits 15 to 4 of the restorer's accumulator of lane ``l``
     - the restorer is not frozen and its step changes those bits, or the
       partition's reset
   * - partition
     - ``u_hit_gate``
     - merge, FIFO registers, ``ready_q``
     - a channel holds a record, the merge holds one, FIFO level not zero,
       no room, or reset not done
   * - partition
     - ``u_fifo.u_capture_gate``, ``u_fifo.g_slot[s].u_slot_gate``,
       ``u_fifo.u_out_gate``
     - FIFO read capture, prefetch slot ``s``, output register
     - a read in the cycle before, a record landing in slot ``s``, a load
       of the output register
   * - partition
     - ``u_bus_gate``
     - register bus and all partition registers
     - ``cfg_req_i``, a request or acknowledge in flight, a drop, or reset
       not done
   * - top
     - ``u_regs.g_pmt[i].u_neighbour_gate``, ``u_regs.g_pmt[i].u_weight_gate``
     - the words ``neighbour_o[i]`` and ``dir_weight_o[i]`` of the register
       file
     - a write of that word, or the register file's reset
   * - top
     - ``u_merge.g_fork[p].u_fork.u_fork_gate``
     - holding registers, ready and drop count of partition ``p``
     - partition level not zero, a record held, a drop reported, or the
       ready still low from reset
   * - top
     - ``u_merge.u_gate``
     - merge queues, slice queue, gap account, merge output
     - an item pending anywhere in the merge
   * - top
     - ``u_coinc``, ``u_dirsum``, ``u_packer`` gates
     - merged path after the merge
     - an item pending in the unit, and for the packer a change of
       ``CTRL.ring_en[4]``
   * - top
     - ``u_store.u_store_gate``
     - store queues, grant stage, write pointers, port statistics
     - a word offered, queued or granted, a readout request, or a change of
       ``perf_run``
   * - top
     - queue gates in ``u_store``
     - entries and pointers of one store port
     - a push or a pop
   * - top
     - ``u_store.u_group0.u_rdata_gate`` to ``u_group3``
     - read data of one bank group
     - a read select in this cycle or the one before
   * - top
     - ``u_store.u_readout.u_readout_gate``
     - the whole readout
     - the engine enable, ``ready_q``, a ring over its limit, or a loss
       event
   * - top
     - ``u_store.u_readout.u_gate``
     - readout engine
     - an issue, ``ro_ready_i``, or a slot in flight
   * - top
     - ``u_regs.g_count_byte[b].u_count_gate``
     - one byte of ``COINC_COUNT``
     - the write that starts the statistics, or a coincidence leaving with
       ``run`` at 1 and the count below 0xFFFF

The FIFO's slot, capture and output gates sit behind ``u_hit_gate``, and
the store's queue and readout engine gates behind the store and readout
gates. The units that synthesis may gate (``u_regs``, ``u_fifo`` and
``u_merge`` in the partition, ``u_store`` at the top) now all sit behind
planned gates, and synthesis adds no gate behind a planned gate, so their
load enables stay multiplexers. In the top's register file each word of
the coincidence's tables (``neighbour_o[i]`` and ``dir_weight_o[i]``, 1,705
bits in all) has a gate of its own, which opens for a write of that word and
in the register file's reset, and the word loads on every edge that passes.
Synthesis had gated these words with 217 of its 260 gates, eight bits to a
gate, since a gate of the kit drives at most eight pins; those gates stood on
the free tree, spread over the strip east of the store. One gate for all
1,721 bits of the tables was tried as well (run 019): its branch over the
tables was 1.4 ns deep and the whole tree followed it, 1.3 ns later than
before, and the ECO then needed all its rounds. A gate at the root of the
whole register file opens for every access, reads too, and the idle run
reads the register file every few hundred cycles (run 019: such a gate
passed 516 of the idle run's 3,504 clock edges). The rest of the register
file (291 bits) keeps the gates that synthesis gives its load enables.

The count gates break the rule that an enable is a registered signal or an
OR of a few: the enable decodes the register address and compares the count
with 0xFFFF. Their clock pins switch in idle, as the other gates' do.

In each partition lane the pin register of the samples (``adc_q``) and the
restorer's accumulator (``acc_q``) are each split into their bits 3 to 0 and
their high bits, with a gate for each part. A sample gate opens when its bits
of the sample at the pins differ from those that ``adc_q`` holds. A restorer
gate opens when the restorer is not frozen and the step changes its bits of
the accumulator. The low bits change when the step's low bits are not zero,
and the high bits when the step's high bits plus the carry out of the low
bits are not zero. All four gates open in the partition's reset too. Each
part then loads exactly when its value would change, so the baseline tracks
the input as before, but a quiet input clocks none of them. With one gate
each, the idle run's 3,504 clock edges passed 0 to 24 sample gates and 8 to
1,176 restorer gates, the most in the partition whose lanes the run pulses
(run 019, lanes 0, 3 and 6 of each partition). A noisy input opens the low
gates on most edges, and the high gates only when a carry or a borrow
crosses bit 4. The plan left the restorers ungated; the idle target (at most
15%, Requirements, Targets) is not met without these gates (run 019).

In idle (channels disabled, readout stalled with a word shown, register
bus quiet) only these run:

- the baseline restorers and ``adc_q``, because the baseline must track the
  input while a channel is disabled, but each part only in the cycles in
  which it changes (above),
- the time pipeline, the partitions' ``time_q``, ``stamp_q`` and
  ``hit_wmark_o``, and the forks' ``wmark_o`` and ``level_o``, because slice
  strobes still pass the merge, which orders them against the watermarks,
- the throttle, the throttle offset registers and the reset synchronisers,
- the AXI slave,
- the bank groups' read selects.

A real pedestal is noisy, so the idle figure is taken with one LSB of noise
on every channel (Own checks, Idle power). The restorers and ``adc_q`` then
change on most clock edges. With the split gates the standard-cell idle
power is 19.56 mW against 98.48 mW under full load, a ratio of 19.9% (run
024), and the 15% target is not met (Channel partition, Idle with a noisy
input). The layout before the split gave 13.6% with a steady pedestal and
21.4% with the noisy one.

The partition's bus and hit gates stay open until reset is done, because
several registers behind them reset to nonzero values and a simulation that
starts in reset sees no reset edge. The lanes' restorer and sample gates,
and the register file's table-word gates, open in their reset for the same
reason.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contains
   * - top
     - ``hag``
     - ``hag_reset_sync``, ``hag_time_pipe``, ``hag_merge4`` (with a
       ``hag_fork`` per partition), ``hag_coinc``, ``hag_dirsum``,
       ``hag_packer``, ``hag_throttle``, ``hag_store`` (with
       ``hag_readout``), ``hag_regfile``, ``hag_axi_slave``, four
       ``hag_part``
   * - partition
     - ``hag_part``
     - eight ``hag_channel``, ``hag_part_merge``, ``hag_hit_fifo``,
       ``hag_part_regs``, five ``hag_clock_gate`` per channel
   * - wrappers
     - ``hag_sram_2p_512x32``, ``hag_sram_1p_256x64``, ``hag_clock_gate``
     - one macro or cell each, with the BIST inputs tied low and ``*_DLY``
       tied high

Sizes
-----

The first syntheses gave 18,084 cells for a partition at ``TAPS`` = 2 and
61,351 for the top's own logic with 10,555 flops, against estimates of 25,000
and 30,000. No ``TAPS`` from 2 to 8 brings the outline within 7 mm2 at the
first floorplan, so ``TAPS`` is 2, which comes nearest. With the clock gating
of Clock gating and the storage audit of the top's unit notes (Storage), the
RTL gives 18,736 cells a partition and 54,893 at the top, with 10,330 flops.
The die is 3408.00 x 2029.86 um, 6.92 mm2, with the partitions placed at 79%
of their free core and the top at 59.8%. The derivation is in the physical
design note (Rangitoto-HAG physical design, Outline, Area budget and Area
plan for release 1.1) and the runs behind it in the run records 001, 003,
006, 011, 013, 014, 015 and 017.

RTL freeze
----------

The RTL is frozen at commit b27d6fe, the move of the bank drive into
``hag_store`` that the top's first sign-off run called for (run 011). From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The idle power ratio of run 014 (27.7%
against 15%) is such a reason. Run 012's clock enables on the FIFO capture
register, the partition's register-bus registers and the groups' read data
were made for it, and the gates near the branch roots listed under Clock
gating were added. The outline miss of run 016 (7.15 mm2 against 7) and its
worst setup path, the core reset's recovery through a net of 10,483 loads,
are the reasons for the storage audit, for data registers without reset and
for the units' reset registers (commit c5cb7c9).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - partition hit FIFO
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.49 x 219.77
   * - store banks
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 16
     - 784.48 x 118.78

The 24 macros take 2.70 mm2. The FIFO macro's clock-to-output of 6.56 ns at
the slow corner leaves about 0.5 ns for its output register after 0.25 ns of
uncertainty, 5% derate and setup, which is why the read data lands in a
register at the pins. The bank's 5.2 ns leaves about 2 ns for the select among
four banks.

Unit notes
----------

Each unit's notes give its pipeline depths, flop counts, the decisions that
this specification leaves to the unit, and every outcome where two requests
meet on one resource. They are part of this specification:

- Channel partition
- Hit store and readout
- Merged stream units
- Top, resets and register access
- Murphi models of the merge and the store
- Reference model
- Testbench

