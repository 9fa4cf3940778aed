Channel partition
=================

``hag_part`` registers its pins, runs eight ``hag_channel`` instances, picks
their records in time order in ``hag_part_merge``, queues them in
``hag_hit_fifo`` and holds its configuration in ``hag_part_regs``. Each
channel's discriminator, integrator and hit builder sit behind their own
``hag_clock_gate``, enabled by the channel enable OR a busy flag of the
channel. Each lane's sample pin register and restorer accumulator are split
into low and high bits, with a gate for each part that opens only when those
bits would change (the specification, Clock gating). The merge, the FIFO and
the registers sit behind the hit and bus gates; the time pins, stamps and
watermark run on the ungated clock.

Time stamps
-----------

The stamp of a record must equal ``time_i`` of ``hag`` in the cycle in which
the crossing sample was on ``adc_i`` of ``hag`` (Rangitoto-HAG specification,
Data flow). We count partition cycles from that cycle, ``n``:

- The sample reaches the partition pins after ``TOP_ADC_STAGES`` (0) cycles
  and sits in the pin register in cycle ``n + TOP_ADC_STAGES + 1``. The
  discriminator decides on it in that same cycle, which we call stage 0.
- The partition pin ``time_i`` carries the value of cycle ``c -
  TOP_TIME_STAGES``, and the pin register ``time_q`` that of ``c -
  TOP_TIME_STAGES - 1``.
- In stage 0 of sample ``n`` the registered time therefore reads ``T(n) +
  TOP_ADC_STAGES - TOP_TIME_STAGES``, so the stamp is ``time_q +
  STAMP_OFFSET`` with ``STAMP_OFFSET = TOP_TIME_STAGES - TOP_ADC_STAGES = 2``.

We register the stamp once for the whole partition (``stamp_q <= time_q +
STAMP_OFFSET + 1``), so that the merge compares registered values. Because
the time advances by exactly one every cycle, ``stamp_q`` then equals ``time_q
+ STAMP_OFFSET`` in every cycle. The hit builder takes the stamp one cycle
after the crossing (see below) from ``time_q + STAMP_OFFSET - 1``, which is
combinational and shared by the eight channels. Both offsets follow the two
package constants, so a change of the top's register stages only needs the
package.

Channel
-------

Restorer and discriminator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The restorer update, the threshold compare and the discriminator state
close in one cycle (stage 0), because the freeze of the accumulator depends
on the decision about the same sample. The threshold sum ``thr + off`` is
formed in the same cycle from registers.

We read the specification as follows where it leaves room:

- A sample is frozen when it starts a pulse or adds one to its count. The
  closing sample, below threshold or the 256th over threshold, is not frozen.
- The count saturates at 255. A sample that is still over threshold when the
  count is 255 closes the record with the saturated flag and a time over
  threshold of 255, and the state goes to REARM.
- "At least ``TAPS`` samples since the previous crossing" means that the next
  crossing sample has an index of at least ``n0 + TAPS``.
- After an enable, the first sample that can cross is preceded by ``TAPS +
  INTEG_STAGES`` samples taken with the channel enabled. ``INTEG_STAGES`` is 2
  (product and sum registers behind the delay line).

One down-counter serves both the dead time and the warm-up. It loads ``TAPS -
1`` at a crossing and ``TAPS + INTEG_STAGES`` while the channel is disabled,
and a crossing needs it at zero.

Note that the window looks forward from the crossing, so the warm-up is not
needed for a correct charge. We keep it as specified, because it shares the
dead-time counter and costs almost nothing.

Integrator
~~~~~~~~~~

The delay line holds ``TAPS`` registered values of ``d``. Each tap has its own
multiply stage into an 18-bit product register (``|d| <= 1023`` and ``|w| <=
128`` keep the product within 18 bits), and the sum of the products is
saturated to 18 bits in the next stage, straight into the output register or
into the charge register when the pulse is still open.

Hit builder
~~~~~~~~~~~

The specification states that a dead time of ``TAPS`` samples keeps one
record under construction. With a pipelined integrator this is not quite so:
the charge of a record whose crossing is at ``n0`` is ready in stage 0 of
``n0 + TAPS + 2``, and the next crossing can come at ``n0 + TAPS``. We keep the
specified dead time and let the builder take a crossing one cycle late. The
discriminator marks the crossing in a flag, and the builder writes the new
stamp, taken from ``time_q + STAMP_OFFSET - 1``, in the next cycle. By then
the previous record has always completed, so both records never need the
builder at once. Pulse closes are taken at once, and the time over threshold
is copied from the discriminator's count when the pulse closes.

A record is complete in the cycle in which both its pulse has closed and its
charge is ready. It moves into the output register at the end of that cycle,
or is lost and counted in ``CH_DROPS`` when the output register stays full.

Lower bound
~~~~~~~~~~~

The channel keeps one 32-bit register ``lb_q``. While the output register is
full it holds the stamp of that record, which therefore needs no stamp field
of its own. While only a crossing or a record under construction is held, it
holds that crossing's stamp. While nothing is held, ``lb_o`` is the partition
stamp ``stamp_q``, the stamp a crossing in the current cycle would get. A
disabled and clear channel reports the same value, so it stops holding back
the frontier.

Enable and disable
~~~~~~~~~~~~~~~~~~

The channel enable is applied to the sample in stage 0. A disable clears the
discriminator, the builder, the output register and the warm-up counter at
the next edge, and ``busy_o`` holds the gate open until they are clear. A
record popped by the merge in the cycle of the disable leaves normally. A
record cleared from the output register or the builder is not counted in
``CH_DROPS``. The delay line, the products and the charge register keep their
values while the gate is closed. They are flushed by the warm-up before any
record can use them.

Merge
-----

The merge compares the lanes in pairs (the odd lane wins only when strictly
earlier), then compares the four pair winners with each other at once. This
keeps two subtractor delays between the channel registers and the pop, which
returns to the channel's output register and lower bound in the same cycle.
The frontier ``F`` is the lower bound of the winner.

The merge pops only when the FIFO has registered room. Room is judged on the
records in the macros plus the one in the merge output register, so the FIFO
never overruns.

The merge output register holds the stamp, the lane number and the lower 27
bits of the record. Bits [31:30] of the channel field are zero at the
partition pins, because the four partitions are one hardened block. The top
must set them to the partition number ``p`` before the record is stored or
merged.

Hit FIFO
--------

The FIFO writes port A from the merge output register and reads port B. A read
is issued only for an address that has been written at an earlier edge, and
the merge never fills the last free address while it is being read, so port B
never reads the address that port A writes. Read data lands in a 64-bit
register at the macro pins with no enable, one cycle later moves into the
prefetch buffer of three records, and from there into the output register.
A read is issued only when the prefetch buffer has a free slot for it,
counting the reads still in flight.

``hit_level_o`` counts a record from its write into the macros until the
partition sees its transfer. It can reach 516 (512 in the macros, three in the
prefetch buffer and one in the output register).

Output handshake
~~~~~~~~~~~~~~~~

``hit_ready_i`` is registered at the pin, so the partition learns of a
transfer one cycle after the edge on which it took place. ``hit_valid_o``
therefore stays high for one cycle only. In the next cycle it is low while the
registered ready tells whether the record was taken. If it was, the next
record is loaded and shown in the cycle after. If not, the same record is
shown again. A partition thus sends one record every two cycles at most, and
the top must take a record only in a cycle in which ``hit_valid_o`` is high.

Watermark
---------

The watermark register loads ``F`` in every cycle in which the merge output
register is empty and ``hit_level_o`` is zero, and holds otherwise. It follows
``F`` one cycle late while the partition holds nothing after the merge, and
keeps the frontier of the cycle in which the first held record was popped,
which is not later than any held record.

Register bus
------------

The bus pins are registered, the access is made in the next cycle, and
``cfg_ack_o`` and ``cfg_rdata_o`` come from registers one cycle later, two
cycles after the request was on the pins. ``cfg_rdata_o`` is zero in the ack
of a write. Bits [1:0] of the address are ignored. A write takes effect at the
edge that raises the ack. A write to ``CH_ENABLE`` in request cycle ``r``
therefore applies from the sample on ``adc_i`` in cycle ``r + 1``.

The drop counter adds the drops of all eight lanes in one cycle and saturates
at 65535. The drop flags are registered in the channels, so ``CH_DROPS`` lags
the loss by one cycle.

``rst_done_o`` is the last of four flops that shift in a one after reset.

Pipeline depths
---------------

Cycles count from the cycle ``n`` in which the crossing sample is on
``adc_i`` of ``hag`` (``TOP_ADC_STAGES`` is 0).

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - discriminator decision (stage 0), lower bound reports the crossing
     - ``n + 1``
   * - charge sum, short pulse (time over threshold at most ``TAPS + 1``)
     - ``n + TAPS + 2``
   * - record in the channel output register, short pulse
     - ``n + TAPS + 3``
   * - record in the channel output register, longer pulse
     - ``n + tot + 2``
   * - merge output register, macro write (earliest)
     - output register cycle + 1
   * - ``hit_valid_o`` high (earliest)
     - output register cycle + 6
   * - sample to ``hit_valid_o``, short pulse at 6 taps
     - ``n + 15``

Other depths:

- The lower bound follows a pop or a record move at the next edge.
- The watermark follows ``F`` one cycle late.
- ``cfg_ack_o`` comes two cycles after ``cfg_req_i``.
- ``hit_level_o`` falls at the second edge after the transfer, and rises at
  the second edge after the merge pops a record.
- ``rst_done_o`` rises four cycles after ``rst_ni`` is released.

Idle with a noisy input
-----------------------

A disabled channel still tracks its input, so on a real pedestal its pin
register and restorer change on most clock edges. We measure idle with one
LSB of noise on every channel (Own checks, Idle power). The table gives the
standard-cell power of the four partitions in the idle window by group, at
the typical corner with the flow's routed parasitics (run 023). The base layout has one gate
on each of ``adc_q`` and ``acc_q``, and the split layout the low and high
gates of Clock gating.

.. list-table::
   :header-rows: 1

   * - group (mW, four partitions)
     - base, steady pedestal
     - base, noisy pedestal
     - split, noisy pedestal
   * - ungated clock tree from ``clk_i``
     - 3.45
     - 3.45
     - 3.92
   * - restorer arithmetic and gate enables
     - 0.15
     - 3.20
     - 3.23
   * - restorer accumulators
     - 0.25
     - 1.66
     - 1.10
   * - sample pin registers
     - 0.01
     - 0.93
     - 0.65
   * - restorer and sample branches below their gates
     - 0.10
     - 1.08
     - 0.42
   * - restorer and sample gates and the sample compare
     - 0.13
     - 0.71
     - 0.79
   * - discriminator input (delay line input, threshold compare)
     - 0.02
     - 0.34
     - 0.23
   * - all partitions
     - 6.71
     - 14.12
     - 12.89

The split clocks only the low bits for a step of a few LSBs, and saves
1.23 mW in the partitions. Its 16 extra gates in each partition add
0.47 mW to the ungated tree. Two more changes that keep the function were laid out and measured on
top of the split, and neither was kept:

- Holding the discriminator's difference at zero while the lane gate is
  closed saved 0.17 mW of idle power, but the full-load power of that layout
  fell by 1.80 mW, so the ratio rose from 20.1% to 20.3%.
- Working out the restorer's step as a size and a direction, so that an
  error that crosses zero no longer flips a sign-extended word, left the
  restorer's logic at the same power, while that layout's ungated tree grew
  by 0.35 mW a partition (ratio 21.3%).

The rest of the increase is the restorer's subtract, shift and add and its
registers, which must follow the input in every cycle in which it moves.
The idle target is therefore not met with a noisy pedestal (the
specification, Clock gating).

Flop estimate
-------------

Counts at ``TAPS = 6`` from the RTL, before synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - flops
   * - restorer accumulator (behind its own two gates)
     - 16
   * - discriminator state, count, dead-time counter
     - 14
   * - delay line, ``11 x TAPS``
     - 66
   * - product registers, ``18 x TAPS``
     - 108
   * - builder (stamp, count, flags, span counter, charge)
     - 66
   * - output register without stamp, lower bound, drop flag
     - 61
   * - one channel
     - 331
   * - lane registers (threshold, shift, ``8 x TAPS`` weights)
     - 61 per lane
   * - pin registers and partition stamp
     - 151
   * - register bus, enables, drop counter, ack and read data
     - 99
   * - merge output register
     - 63
   * - FIFO (pointers, capture, prefetch, output, level)
     - 361
   * - watermark and reset done
     - 36
   * - partition
     - 3,846

A channel takes about ``157 + 29 x TAPS`` flops and its lane registers ``13 +
8 x TAPS``, so the partition changes by ``8 x 37 = 296`` flops per tap, from
about 2,660 at two taps to 4,440 at eight.
