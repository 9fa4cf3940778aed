Rangitoto-HAG interface
=======================

This is what is seen at the ports and registers of ``hag`` and at the pins of
``hag_part``. Behaviour behind them is in the specification (Rangitoto-HAG
specification). Every input is sampled on the rising edge of its clock and
every output changes only after a rising edge.

Ports of ``hag``
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_i``
     - 1
     - in
     - 
     - core clock, 125 MHz
   * - ``clk_axi_i``
     - 1
     - in
     - 
     - AXI clock, 62.5 MHz, rising with every second rising edge of ``clk_i``
   * - ``rst_ni``
     - 1
     - in
     - 
     - core reset, active low
   * - ``rst_axi_ni``
     - 1
     - in
     - 
     - AXI reset, active low
   * - ``adc_i``
     - 310
     - in
     - ``clk``
     - one sample per channel per cycle, channel ``c`` on ``[10c+9:10c]``
   * - ``time_i``
     - 48
     - in
     - ``clk``
     - time, advancing by one every cycle
   * - ``time_slice_i``
     - 1
     - in
     - ``clk``
     - slice strobe, one cycle; each cycle with ``time_slice_i`` high is one
       strobe, and the slice time is ``time_i`` in that cycle.
       After a core reset the first strobe taken is the one sampled at the
       fourth rising edge after ``rst_ni`` rises, with the first ADC sample
   * - ``ro_data_o``
     - 64
     - out
     - ``clk``
     - readout word
   * - ``ro_valid_o``
     - 1
     - out
     - ``clk``
     - readout word valid
   * - ``ro_ready_i``
     - 1
     - in
     - ``clk``
     - readout ready; a word moves on an edge with valid and ready high
   * - ``axi_awaddr_i``
     - 12
     - in
     - ``axi_clk``
     - write address (byte address, bits [1:0] ignored)
   * - ``axi_awvalid_i``, ``axi_awready_o``
     - 1, 1
     - in, out
     - ``axi_clk``
     - write address handshake
   * - ``axi_wdata_i``, ``axi_wstrb_i``
     - 32, 4
     - in
     - ``axi_clk``
     - write data and strobes
   * - ``axi_wvalid_i``, ``axi_wready_o``
     - 1, 1
     - in, out
     - ``axi_clk``
     - write data handshake
   * - ``axi_bresp_o``
     - 2
     - out
     - ``axi_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``axi_bvalid_o``, ``axi_bready_i``
     - 1, 1
     - out, in
     - ``axi_clk``
     - write response handshake
   * - ``axi_araddr_i``
     - 12
     - in
     - ``axi_clk``
     - read address
   * - ``axi_arvalid_i``, ``axi_arready_o``
     - 1, 1
     - in, out
     - ``axi_clk``
     - read address handshake
   * - ``axi_rdata_o``, ``axi_rresp_o``
     - 32, 2
     - out
     - ``axi_clk``
     - read data and response
   * - ``axi_rvalid_o``, ``axi_rready_i``
     - 1, 1
     - out, in
     - ``axi_clk``
     - read data handshake
   * - ``scan_en_i``
     - 1
     - in
     - 
     - scan shift enable, 0 in ``func``
   * - ``test_mode_i``
     - 1
     - in
     - 
     - test mode, 0 in ``func``; bypasses the reset synchronisers
   * - ``scan_in_i``
     - 24
     - in
     - ``scan_clk``
     - chains 0 to 15: partition ``p`` chain ``k`` on bit ``4p+k``; 16 to 23 top
   * - ``scan_out_o``
     - 24
     - out
     - ``scan_clk``
     - as ``scan_in_i``; 0 until scan insertion

AXI4-Lite has no ``AWPROT`` or ``ARPROT`` here, since the slave has no use for
them. The slave handles one transfer at a time and keeps ``AWREADY`` and
``WREADY`` low while a write response waits, and ``ARREADY`` low while read
data waits.

Pins of ``hag_part``
--------------------

.. list-table::
   :header-rows: 1

   * - pin
     - width
     - dir
     - meaning
   * - ``clk_i``, ``rst_ni``
     - 1, 1
     - in
     - core clock and the top's registered core reset
   * - ``adc_i``
     - 80
     - in
     - lane ``l`` on ``[10l+9:10l]``, straight from the top's ports
   * - ``time_i``
     - 32
     - in
     - low 32 bits of the time, two cycles after ``time_i`` of ``hag``
   * - ``thr_offset_i``
     - 6
     - in
     - throttle offset added to every threshold
   * - ``hit_data_o``, ``hit_valid_o``, ``hit_ready_i``
     - 64, 1, 1
     - out, out, in
     - hit stream, at most one record every two cycles
   * - ``hit_wmark_o``
     - 32
     - out
     - watermark: no later record has an earlier time
   * - ``hit_level_o``
     - 10
     - out
     - records held after the merge
   * - ``cfg_req_i``, ``cfg_we_i``
     - 1, 1
     - in
     - register request pulse and its direction
   * - ``cfg_addr_i``, ``cfg_wdata_i``
     - 8, 32
     - in
     - register byte address and write data
   * - ``cfg_ack_o``, ``cfg_rdata_o``
     - 1, 32
     - out
     - acknowledge pulse, two cycles after the request, and read data
   * - ``rst_done_o``
     - 1
     - out
     - high from four cycles after ``rst_ni`` rises
   * - ``scan_en_i``, ``test_mode_i``
     - 1, 1
     - in
     - as at the top
   * - ``scan_in_i``, ``scan_out_o``
     - 4, 4
     - in, out
     - four chains

Every input pin of ``hag_part`` except ``adc_i`` comes from a register of the
top, and every output pin is read by a register of the top.

Top registers
-------------

Addresses are byte addresses on the AXI port. Every register is 32 bits wide.
Bits not listed read as 0 and ignore writes. Counters saturate at their
largest value and are cleared only by the core reset, except the port
statistics and ``COINC_COUNT``, which a start of ``PERF_CTRL.run`` clears as
well.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4841_4703
     - [31:8] 0x4841_47, [7:0] release (0x01 release 1.3, 0x02 release 1.4,
       0x03 release 1.5)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [4:0] ring_en (bit ``p`` raw ring ``p``, bit 4 packed ring), [8] merge_en
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - [3:0] partition reset done
   * - 0x00C
     - ``COINC_WINDOW``
     - RW
     - 16
     - [15:0] window in cycles
   * - 0x010
     - ``THR_HIGH``
     - RW
     - 384
     - [9:0] FIFO level that raises a partition's offset
   * - 0x014
     - ``THR_LOW``
     - RW
     - 128
     - [9:0] FIFO level at or below which the offset falls
   * - 0x018
     - ``THR_PERIOD``
     - RW
     - 1024
     - [15:0] throttle period in cycles, 0 stops the throttle
   * - 0x01C
     - ``THR_CTRL``
     - RW
     - 4
     - [5:0] step, [8] ring: raw ring overwrites count as pressure
   * - 0x020
     - ``DROP_MARK``
     - RW
     - 448
     - [9:0] FIFO level from which merge copies are dropped
   * - 0x024
     - ``SLICE_DROPS``
     - RO
     - 0
     - [15:0] slice strobes lost to a full slice queue
   * - 0x028
     - ``COINC_COUNT``
     - RO
     - 0
     - [15:0] coincidences (HIT words with at least one match) that left the
       coincidence unit while ``PERF_CTRL.run`` read 1
   * - 0x030 + 4p
     - ``MERGE_DROPS[p]``
     - RO
     - 0
     - [15:0] merge copies dropped for partition ``p``
   * - 0x040 + 4r
     - ``RING_LOST[r]``
     - RO
     - 0
     - [15:0] words of ring ``r`` overwritten or skipped before readout
   * - 0x060 + 4p
     - ``THR_OFFSET[p]``
     - RO
     - 0
     - [5:0] current throttle offset of partition ``p``
   * - 0x080 + 4i
     - ``NEIGHBOUR[i]``
     - RW
     - 0
     - [30:0] neighbours of PMT ``i``, ``i`` = 0 to 30
   * - 0x100 + 4i
     - ``DIR_WEIGHT[i]``
     - RW
     - 0
     - [7:0] X, [15:8] Y, [23:16] Z, signed, PMT ``i`` = 0 to 30
   * - 0x180
     - ``PERF_CTRL``
     - RW
     - 0
     - [0] run: the port statistics and ``COINC_COUNT`` count while 1, and
       are cleared when it is written from 0 to 1
   * - 0x1A0 + 4k
     - ``PERF_OFFERED[k]``
     - RO
     - 0
     - [15:0] cycles in which store port ``k`` had a word to give (0 to 3
       writers, 4 packer, 5 readout). The readout also counts the cycles in
       which it holds a read or header back.
   * - 0x1C0 + 4k
     - ``PERF_TAKEN[k]``
     - RO
     - 0
     - [15:0] of those cycles, the ones in which the store took the word
       (for the readout, those with a read or header issued)
   * - 0x800 + 0x100p + a
     - partition ``p``
     - 
     - 
     - partition register at offset ``a``

Partition registers
-------------------

Offsets below are added to ``0x800 + 0x100p`` on the AXI port, and are the
``cfg_addr_i`` values at the partition's pins. Lane ``l`` is channel ``8p+l``.
Bit 7 of ``CH_ENABLE`` in partition 3 (channel 31) is held at 0 by the top:
writes to it are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CH_ENABLE``
     - RW
     - 0
     - [7:0] lane enables
   * - 0x04
     - ``PART_STATUS``
     - RO
     - 
     - [9:0] FIFO level, [16] reset done
   * - 0x08
     - ``CH_DROPS``
     - RO
     - 0
     - [15:0] records lost at full channel output registers
   * - 0x20 + 0x10l
     - ``THRESHOLD[l]``
     - RW
     - 32
     - [9:0] threshold above the baseline
   * - 0x24 + 0x10l
     - ``BASELINE[l]``
     - RW/RO
     - 4
     - [2:0] shift (RW), [25:16] current baseline (RO)
   * - 0x28 + 0x10l
     - ``WEIGHT_LO[l]``
     - RW
     - 0x0101_0101
     - tap ``k`` = 0 to 3 on [8k+7:8k], signed
   * - 0x2C + 0x10l
     - ``WEIGHT_HI[l]``
     - RW
     - 0x0101_0101
     - tap ``k`` = 4 to 7 on [8(k-4)+7:8(k-4)], signed

Weights of taps at or above ``TAPS`` are not stored and read as 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write and a read address waiting at the AXI port in one cycle
     - the write goes first, so a read of the same register returns the new
       value
   * - a write to a read-only register
     - OKAY, and nothing changes
   * - an access to an unmapped address, including unused partition offsets
       and 0xC00 to 0xFFF
     - SLVERR; a read returns 0
   * - a core reset during an AXI transfer
     - SLVERR, unless the register file's acknowledge reached the slave
       before the reset did; then the normal response. The port accepts again
       once every partition reports reset done
   * - an AXI reset during a transfer
     - the transfer is dropped without a response; a register write already
       passed to the register file completes, one not yet passed never
       happens, so a register never holds a mix of old and new bits
   * - two store ports on one bank in one cycle
     - the readout first, then the packer, then the partition writer with
       the most words queued, and writers with equal queues in turn; a
       port's own words land in the order it sent them
   * - the packed ring disabled in ``CTRL`` and enabled again
     - items that the packer took while it saw the ring disabled are dropped
       whole, and the first HIT word after the enable follows a FULL_TIME or
       SLICE word, so the consumer can rebuild every HIT word's time from
       what it receives. An item started before the disable is still written
       whole
   * - a write to a ring that is full
     - the oldest word is overwritten and counted in ``RING_LOST`` and in the
       next header of that ring; a word announced by a header and lost
       before its read is sent as a filler
   * - a read and a write of one ring slot
     - never in flight together, because the readout keeps 64 slots between
       its next read and the ring's write pointer
   * - a coincidence held at the coincidence unit's output by a stall
     - counted once in ``COINC_COUNT``, in the cycle in which it leaves
   * - a coincidence that leaves in the cycle of the write that sets
       ``PERF_CTRL.run`` from 0 to 1
     - not counted: the write clears ``COINC_COUNT`` in that cycle, and the
       count includes coincidences from the next cycle on
   * - a coincidence while ``COINC_COUNT`` is 0xFFFF
     - the count stays at 0xFFFF
   * - an AXI read of ``COINC_COUNT`` while it counts
     - the value of the cycle in which the AXI slave takes the register
       file's answer; the count goes on and loses nothing
   * - a core reset while ``COINC_COUNT`` counts
     - the count and ``PERF_CTRL.run`` return to 0, and it counts again only
       after a write sets ``run``; an access in the first cycle after the
       reset ends waits, as every access does, until every partition reports
       reset done, and then reads 0
   * - records of equal time from two partitions
     - the lower partition first in the merged stream
   * - a slice strobe and a record of the same time
     - the SLICE word comes first, and the record belongs to the new slice
