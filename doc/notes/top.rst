Top, resets and register access
===============================

The top's own logic is small: the reset synchronisers, the time pipeline, the
registers in front of the partition pins, the register file and the AXI
slave. Everything else in ``hag`` is an instance of a unit described in its
own notes.

Partition pins
--------------

The top drives every partition input except the ADC bits from a register of
its own, placed at the partition's edge, and reads every partition output
into a register. Below, ``P`` is the partition number (``u_part0`` to
``u_part3``).

.. list-table::
   :header-rows: 1

   * - pins
     - top register
     - unit
   * - ``rst_ni``
     - ``u_rst_partP``, one stage
     - ``hag``
   * - ``time_i``
     - ``part_time_o[P]``, stage 2 of the time
     - ``hag_time_pipe``
   * - ``thr_offset_i``
     - ``part_offset_q[P]``
     - ``hag``
   * - ``cfg_req_i``, ``cfg_we_i``, ``cfg_addr_i``, ``cfg_wdata_i``
     - request registers of partition ``P``
     - ``hag_regfile``
   * - ``cfg_ack_o``, ``cfg_rdata_o``, ``rst_done_o``
     - answer and reset-done registers
     - ``hag_regfile``
   * - ``hit_*``
     - fork registers
     - ``hag_merge4``

The four partitions are one hardened block, so a record leaves a partition
with the lane alone in its channel field. Each fork inserts its own partition
number as bits [31:30] of the records it hands on. These bits are constant
for a fork, so neither the holding register nor the merge queue stores them.

The ADC bits of channel ``c`` go straight from ``adc_i[10c+9:10c]`` to lane
``c%8`` of partition ``c/8``. Lane 7 of ``u_part3`` gets zero. The throttle
offset register adds one cycle between the throttle and the thresholds,
which the throttle's period makes irrelevant.

Scan chains 0 to 15 go to the partitions (``scan_in_i[4p+k]`` to chain ``k``
of ``u_partP``, and back on ``scan_out_o[4p+k]``). Chains 16 to 23 belong to
the top and read 0 until the chains are stitched. Every ``hag_clock_gate`` at
the top takes ``test_mode_i`` as its test enable. It is static through shift
and capture, so the gated branches clock in both.

Time pipeline
-------------

.. list-table::
   :header-rows: 1

   * - register
     - stage
     - width
     - feeds
   * - ``time_q``
     - 1, at the west edge
     - 48
     - ``now_o`` (packer), ``slice_time_o`` (merge), stage 2
   * - ``slice_q``
     - 1, at the west edge
     - 1
     - ``slice_valid_o`` (merge)
   * - ``part_time_o[p]``
     - 2, at partition ``p``
     - 32
     - ``time_i`` of ``u_partP``

The strobe and the time are registered together, so ``slice_time_o`` is the
time that was on ``time_i`` in the strobe's cycle whenever ``slice_valid_o``
is high. ``now_o`` lags ``time_i`` by one cycle. The pipeline is ungated and
reset by the core reset.

Resets
------

Each reset port feeds a ``hag_reset_sync``. Its flops have no reset of their
own: the port is the data input of the first flop, so both assertion and
release reach the design on a clock edge. In test mode a mux replaces the
output by the instance's reset input.

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - input
     - stages
     - drives
   * - ``u_rst_core``
     - ``clk``
     - ``rst_ni``
     - 2
     - ``u_rst_core_axi``, ``u_rst_partP`` and the unit stages
   * - ``u_rst_partP`` (P = 0 to 3)
     - ``clk``
     - output of ``u_rst_core``
     - 1
     - ``rst_ni`` of ``u_partP``
   * - ``u_rst_time``, ``u_rst_merge``, ``u_rst_coinc``, ``u_rst_dirsum``,
       ``u_rst_packer``, ``u_rst_throttle``, ``u_rst_store``, ``u_rst_regs``
     - ``clk``
     - output of ``u_rst_core``
     - 1
     - the unit of the same name (``u_rst_throttle`` also the throttle offset
       registers, ``u_rst_store`` also ``u_store.u_readout``)
   * - ``u_rst_axi``
     - ``axi_clk``
     - ``rst_axi_ni``
     - 2
     - every flop of ``hag_axi_slave``
   * - ``u_rst_core_axi``
     - ``axi_clk``
     - output of ``u_rst_core``
     - 2
     - ``core_rst_ni`` of ``hag_axi_slave`` (a data input)

The partition and unit reset registers are the same module with one stage,
so they have the same bypass. Every unit of the core domain, partitions
included, therefore leaves reset on the same edge, one cycle after the
output of ``u_rst_core`` rises, and each unit's reset net starts at a flop
of its own with a whole cycle to reach its registers. In test mode
``u_rst_core`` passes ``rst_ni``, and each one-stage register passes that
on, so every reset in the design follows the port and scan shifting with
``rst_ni`` high never resets anything. ``u_rst_core_axi`` is the one
crossing between the clocks.

Only registers whose value matters without a valid bit are reset:
configuration, valid bits, pointers, counts, state, counters and every
register that drives a port of ``hag`` in each cycle. Pipeline data behind a
valid bit, queue and skid entries behind their pointers and the coincidence
table's times and products behind the entry valid bits take no reset. A
flop without reset gets a tie on its reset pin. The storage table below
gives the reset of every group.

Flops kept out of scan
~~~~~~~~~~~~~~~~~~~~~~

The scan script must leave these eighteen flops out of the chains. They all
match ``u_rst_*/stage_q*``.

.. list-table::
   :header-rows: 1

   * - instance
     - flops
   * - ``u_rst_core``
     - ``stage_q[0]``, ``stage_q[1]``
   * - ``u_rst_axi``
     - ``stage_q[0]``, ``stage_q[1]``
   * - ``u_rst_core_axi``
     - ``stage_q[0]``, ``stage_q[1]``
   * - ``u_rst_part0`` to ``u_rst_part3``
     - ``stage_q[0]``
   * - ``u_rst_time``, ``u_rst_merge``, ``u_rst_coinc``, ``u_rst_dirsum``,
       ``u_rst_packer``, ``u_rst_throttle``, ``u_rst_store``, ``u_rst_regs``
     - ``stage_q[0]``

Flops that cross between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request flops of the slave (``req_q``, ``we_q``) are cleared by the
synchronised AXI reset, and the answer flops of the register file
(``ack_q``, ``err_q``, ``rdata_q``, ``ready_q``, ``count_read_q`` and
``coinc_count_q``, which reach the slave through
``rdata_o``) by the register file's reset stage. The slave's ``addr_q`` and ``wdata_q`` have no reset and change only
on a take. A synchronised reset changes just after an edge of its own clock,
so these flops change at the same point of the cycle as in a normal
update. Because every ``axi_clk`` edge is also a ``clk`` edge, the
other domain sees the new value at its next edge at the earliest, a full
``clk`` period later.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must outlast the time the slave takes to notice it, so that a
request raised before the reset is gone when the register file leaves reset.
Cycles are ``clk`` cycles from the edge at which the output of ``u_rst_core``
falls.

.. list-table::
   :header-rows: 1

   * - event
     - cycle, at the latest
   * - ``u_rst_core`` output falls
     - 0
   * - unit stages fall, register file, top units and partitions cleared
     - 1
   * - first ``axi_clk`` edge samples it (``u_rst_core_axi`` stage 1)
     - 2
   * - ``core_rst_ni`` of the slave falls (stage 2)
     - 4
   * - slave ends the transfer with SLVERR and lowers its request
     - 6
   * - register file must still be in reset at this edge
     - 6

The synchronised reset copies the port's low time, and the register file's
stage holds it one cycle later at both ends, so ``rst_ni`` must be low for at
least 6 cycles. The partitions are cleared in the first cycle of their reset
and report done four cycles after release, which adds nothing to the length.
The specification's 16 cycles leave 10 cycles of margin.

Every port that takes a transfer stays closed while the units behind it are
in reset. The slave opens only once the register file, which leaves reset
with the partitions, reports every partition done. ``ro_valid_o`` is low
until the store has written a word. The first slice strobe that the time
pipeline takes is the one sampled at the fourth rising ``clk`` edge after
``rst_ni`` rises, the edge at which the partitions take their first ADC
sample.

The AXI reset must let an access that the register file has already started
finish before the slave raises a new request. In the worst case the register
file samples the request at the last ``axi_clk`` edge before the synchronised
AXI reset clears it. A partition access then raises its acknowledge five
``clk`` cycles later and lowers it in the next cycle, because the request has
gone, so the acknowledge is low again three ``axi_clk`` cycles after that
edge. The slave then needs three
``axi_clk`` edges after release (core state, ready, acceptance) before its
request rises. The handshake is therefore safe from one ``axi_clk`` cycle of
reset, which the synchroniser needs anyway to see the port low. The
specification's 8 ``axi_clk`` cycles cover the two synchroniser stages and a
whole register-bus round trip without counting on the slave's own edges.

AXI slave
---------

The slave runs on ``axi_clk`` and all its outputs come from flops. Its ready
outputs rise for one cycle, one cycle after it sees the valids, and only
while it is idle, the core is open and the acknowledge from the register file
is low. ``AWREADY`` and ``WREADY`` rise together once address and data are
both valid, so a write is always taken whole. A read is taken only when no
complete write is waiting. A transfer is taken only if its valids are still
high at the edge, which keeps a master that is being reset from starting a
write of stale bus values.

A taken transfer with ``WSTRB`` other than ``0xF`` is answered SLVERR at once,
without a request. Otherwise the slave raises ``req`` with direction, address
and data held, waits for the acknowledge, lowers ``req`` and presents the
response, which carries SLVERR when the register file flags the address as
unmapped. ``BRESP`` and ``RRESP`` come from one flop, so their bit 0 is always
0. Read data is 0 with SLVERR.

.. list-table::
   :header-rows: 1

   * - transfer
     - ``axi_clk`` edges from valids first sampled to response valid,
       counting the edge that first samples the valids as the first
   * - top register, read or write
     - 4
   * - partition register, read or write
     - 6

Core state
~~~~~~~~~~

The slave keeps a flop that closes it when ``core_rst_ni`` (the output of
``u_rst_core_axi``) is seen low, and opens it again once ``core_rst_ni`` is
high and the register file's ready flag shows every partition reset done.
While closed, the ready outputs stay low, a request in flight ends with
SLVERR and its request falls, and a transfer taken in the edge at which the
reset is first seen is answered SLVERR without a request. The ready outputs
can therefore rise for the last time at the second ``axi_clk`` edge after the
synchronised core reset falls, and are low from the third edge on.

Register file
-------------

The register file samples ``req`` on every ``clk`` edge. At the first edge
that sees it while idle, it registers direction, address and data. The paths
from ``axi_clk`` thus end at flops, and an AXI reset after that edge can no
longer tear the access. In the next cycle it decodes the registered address,
writes a top register or registers its read data, and raises the acknowledge,
or it issues a partition request. The acknowledge falls one cycle after
``req`` is seen low.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - top register
     - partition register
   * - 0
     - request sampled and registered
     - request sampled and registered
   * - 1
     - register written, read data and acknowledge registered
     - partition request registered at the pins
   * - 3
     -
     - ``cfg_ack_o`` on the pins, two cycles after the request
   * - 4
     -
     - acknowledge and read data registered at the top
   * - 5
     -
     - read data and acknowledge to the slave

The request registers are duplicated for each partition. Only the addressed
partition's registers load, so the others see no toggling. They hold the 16
write-data bits that a partition reads at ``TAPS`` = 2 (its widest field is
one bus word of weights) and the low 26 answer bits, since a partition
answers 0 above its baseline field [25:16]. The pins above these are tied
to 0. The register
address is the byte offset with bits [1:0] at 0. A write to offset 0x00 of
partition 3 has bit 7 cleared on its way to the pins, so channel 31 can never
be enabled.

Configuration registers load only on their own write, and synthesis may turn
the enables into clock gates. Counters and status are read from their units
in the decode cycle. ``COINC_COUNT`` is the exception: the
register file keeps the count itself (``coinc_count_q``, behind a clock gate
for each byte) and ORs it into ``rdata_o`` behind the answer register while
``count_read_q`` marks a read of 0x028, so the slave takes the count of the
cycle in which it takes the answer.

Address map decisions
~~~~~~~~~~~~~~~~~~~~~

- Every address not listed in the interface document is unmapped, including
  0xC00 to 0xFFF and the gaps in the top map (0x02C,
  0x054 to 0x05C,
  0x070 to 0x07C, 0x0FC, 0x17C, 0x184 to 0x19C, 0x1B8, 0x1BC and 0x1D8 to
  0x7FC).
- Partition offsets other than 0x00, 0x04, 0x08 and 0x20 to 0x9F are
  unmapped. They are answered SLVERR by the register file without a bus
  request.
- A write to a read-only register (ID, STATUS, counters, THR_OFFSET, and the
  read-only partition registers) is answered OKAY and changes nothing,
  because the address is mapped.
- Address bits [1:0] are ignored.

Ordering outcomes
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - complete write and read address valid in one cycle
     - the write is taken first. The read is taken after the write response
       has been accepted and returns the written value.
   * - read address valid, write address or data alone
     - the read is taken. A write waits for both halves.
   * - write and then read of one register
     - the read returns the written value, since one transfer runs at a time.
   * - read of a counter or status that is changing
     - the value in the register file's decode cycle, and for
       ``COINC_COUNT`` the value in the cycle in which the slave takes the
       answer, two cycles after the decode cycle.
   * - register bus
     - one request at a time, so no request ever meets an acknowledge on the
       pins.
   * - AXI reset before the register file samples ``req``
     - nothing is written and no response is given.
   * - AXI reset after the register file samples ``req``
     - the access completes (a write takes effect entirely) and no response
       is given. The next request waits until the acknowledge has fallen.
   * - AXI reset while a response waits
     - the response is dropped.
   * - core reset before the slave takes a transfer
     - the ready outputs stay low, and the transfer is taken once every
       partition reports reset done.
   * - core reset with a transfer in flight
     - SLVERR with read data 0. A write may have taken effect before the
       reset cleared it.
   * - core reset after the acknowledge reached the slave
     - the normal response.
   * - both resets together
     - the slave stays idle and opens once every partition reports reset
       done.

Storage
-------

The table lists every register group of the top with its size, the size
that the specification derives and its reset. Flops are counted from the
RTL and agree with synthesis of the top (``*.registers.tsv``) for every
unit. Where a group was wider or deeper than derived, the flops column
gives the count before and after narrowing, and the function at the ports
of ``hag`` is unchanged. "Valid" in the reset column means that the group
takes no reset, because a valid bit, a count or a pointer qualifies it.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - width x depth
     - flops
     - derived size and reason
     - reset
   * - ``hag``
     - throttle offsets at the partitions
     - 6 x 4
     - 24
     - offset 0 to 63, one copy per partition for placement
     - yes
   * - ``hag``
     - reset synchronisers and stages
     - 1 x 18
     - 10, 18
     - two stages per synchroniser, one per partition and unit
     - data is the reset
   * - ``u_time``
     - ``time_q``, ``slice_q``
     - 48 + 1
     - 49
     - the packer's ``now`` and the slice time are 48 bits
     - yes
   * - ``u_time``
     - ``part_time_o``
     - 32 x 4
     - 128
     - stamp width, one copy per partition for placement
     - yes
   * - ``u_merge``
     - fork holding registers
     - 62 x 4
     - 256, 248
     - bits [31:30] are the fork's partition number, added when read
     - valid
   * - ``u_merge``
     - fork valid, ready, drop event, drop count
     - 19 x 4
     - 76
     - ``MERGE_DROPS`` saturates at 65535
     - yes
   * - ``u_merge``
     - fork watermark and level
     - 42 x 4
     - 168
     - 32-bit stamp, level 0 to 516 of the partition FIFO
     - yes
   * - ``u_merge``
     - merge queues
     - 62 x 2 x 4
     - 512, 496
     - queue of two records, partition bits as in the forks
     - valid
   * - ``u_merge``
     - queue counts
     - 2 x 4
     - 8
     - 0 to 2
     - yes
   * - ``u_merge``
     - slice queue and count
     - 48 x 4 + 3
     - 195
     - queue of four 48-bit slice times, a full queue drops the strobe
     - count only
   * - ``u_merge``
     - GAP mask and count, ``SLICE_DROPS``
     - 4 + 16 + 16
     - 36
     - partition mask, counts saturating at 65535
     - yes
   * - ``u_merge``
     - output register
     - 1 + 2 + 64
     - 67
     - item kind 0 to 2 and 64-bit data
     - valid only
   * - ``u_coinc``
     - select stage
     - 1 + 2 + 64 + 24
     - 91
     - item and the hit's ``DIR_WEIGHT`` row
     - valid only
   * - ``u_coinc``
     - input stage
     - 1 + 2 + 64 + 54 + 31 + 16
     - 168
     - item, three 18-bit products, neighbour row, upper stamp half less one
       (kept out of the one-cycle compare)
     - valid only
   * - ``u_coinc``
     - compare stage
     - 1 + 2 + 64 + 31 + 1
     - 99
     - item, mask and flag
     - valid only
   * - ``u_coinc``
     - table
     - (1 + 32 + 54) x 31
     - 2,697
     - 32-bit times compared modulo 2^32, products reach +2^16 (weight
       -128, charge -2^17), so 18 bits
     - valid bits only
   * - ``u_dirsum``
     - read stage
     - 1 + 2 + 64 + 31 + 1 + 21 x 12
     - 351
     - group sums of eight products reach 2^19, so 21 bits
     - valid only
   * - ``u_dirsum``
     - sum stage
     - 1 + 2 + 64 + 31 + 1 + 22 x 3
     - 168, 165
     - 31 products of at most 2^16 stay within 22 bits; the packed word's
       23-bit field takes the sign extension
     - valid only
   * - ``u_packer``
     - input buffer
     - 164 x 2 + 3
     - 337, 331
     - one item with its 22-bit sums, two entries for a registered ready
     - valid, ready only
   * - ``u_packer``
     - word, time base, step, count
     - 65 + 49 + 2 + 6
     - 122
     - 48-bit base, count saturating at 63
     - all but word data and base
   * - ``u_throttle``
     - period, offsets, flags
     - 16 + 24 + 8
     - 48
     - 16-bit ``THR_PERIOD``, 6-bit offsets
     - yes
   * - ``u_regs``
     - configuration registers
     - 1,781
     - 1,781
     - the register map's fields, ``NEIGHBOUR`` bit ``i`` included since it
       reads back
     - yes
   * - ``u_regs``
     - request capture, handshake, read data
     - 1 + 10 + 31 + 4 + 32
     - 79, 78
     - write data is kept up to the widest field written, a 31-bit
       ``NEIGHBOUR`` row at ``TAPS`` = 2 and a 32-bit weight word from four
       taps on
     - capture only valid
   * - ``u_regs``
     - partition requests
     - (1 + 1 + 6 + 16) x 4
     - 160, 96
     - a partition reads write data bits [15:0] at ``TAPS`` = 2
     - request only
   * - ``u_regs``
     - partition answers
     - (1 + 26) x 4
     - 132, 108
     - partition read data is 0 above bit 25
     - acknowledge only
   * - ``u_regs``
     - reset done and ready
     - 4 + 1
     - 5
     -
     - yes
   * - ``u_regs``
     - coincidence count and its read flag
     - 16 + 1
     - 17
     - ``COINC_COUNT`` [15:0]
     - yes
   * - ``u_axi``
     - slave
     - 81
     - 82, 81
     - write data bit 31 is kept only from four taps on, like the register
       file's
     - address and data valid
   * - ``u_store``
     - writer queues, packer queue
     - (64 x 4 + 7) x 4, 64 x 2 + 4
     - 1,052, 132
     - queues of four and two words
     - not changed here
   * - ``u_store``
     - grant stage, write pointers, statistics, group read path
     - 580
     - 580
     - statistics are twelve 16-bit counters and a run flag
     - not changed here
   * - ``u_readout``
     - skid buffer and pointers
     - 64 x 6 + 9
     - 522, 393
     - at most six words can arrive after the output holds one, see below
     - pointers only
   * - ``u_readout``
     - return and output registers
     - 64 + 65
     - 129
     - both reach ``ro_data_o`` in every cycle
     - yes
   * - ``u_readout``
     - ring pointers, ``RING_LOST``, counts since header, loss events
     - 217
     - 217
     - 10-bit raw and 12-bit packed pointers with wrap bit, 16-bit counters
     - yes
   * - ``u_readout``
     - ready sample, burst, header, request, slots, reserved count
     - 1 + 25 + 25 + 13 + 25 + 1 + 3
     - 94, 93
     - reserved count 0 to 7 needs 3 bits
     - all but the request address

The top keeps 10,330 flops against 10,575 before, and 5,652 of them take no
reset. The readout skid depth follows from its flow control. A slot is
issued only with ``ready_q`` high, so a slot issued while the output holds a
word either meets a take in the same cycle or is the one issued in the cycle
in which ``ro_ready_i`` falls. Once the output holds a word, the words that
can still arrive without a take are that slot and the five in flight (E1 to
E5), so the skid holds at most six words and at most seven places are
reserved. An exhaustive search over the reserved count, the five slot
stages, the held words and ``ready_q`` (every ready and every issue the
engine may make) finds no state above seven. The limit of seven reserved
places therefore never stops an issue that nine would have allowed.

Sign-off settings
-----------------

By design the top leaves ``axi_awaddr_i[1:0]``, ``axi_araddr_i[1:0]`` and
``scan_in_i[23:16]`` unread, and ties ``axi_bresp_o[0]``, ``axi_rresp_o[0]``
and ``scan_out_o[23:16]`` to 0. The crossing is the synchroniser
``u_rst_core_axi``, whose input is the output of ``u_rst_core``.

The four stage-2 time registers (``u_time.part_time_o``) hold equal values,
and so do the four partition reset registers and the eight unit reset
registers. Synthesis must keep each copy, because each is placed at its own
partition or unit.
