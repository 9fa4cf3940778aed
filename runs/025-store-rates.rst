025: the store's rates mended, the top laid out anew
=====================================================

Run 025 mends two faults of release 1.5's store and lays the top out anew
from the RTL. The partition is run 023's, unchanged. ``ID`` still reads
0x4841_4703. Every figure here is from the working build at eight threads
unless it names another.

Faults
------

Both inputs use the default build (``TAPS`` = 2) with a settled pedestal of
100, thresholds 32 and weights 1. Each fault has a bench run in
``patches/tb_7_store_rates.patch`` that fails on release 1.5's RTL and
passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - fault
     - cause
     - on release 1.5's RTL
     - mended
   * - a slot held when the packer pauses during a burst
     - words read ahead came back only in slots without a read of their
       own, and each restart of the packer on the bank of the burst's next
       read cost one of them
     - ``packer_pauses``: 4 cycles of 8,012 without a word, readout 8,008 of
       8,012 (the issue's 7 and 8,005 come with ready about 20 cycles
       earlier against the pulses)
     - 0 cycles without a word, 8,012 of 8,012, the packer 6,992 of 6,992
   * - a writer refused under the sustained workload
     - writers on one bank were granted in turn, no faster than fed, so a
       bank cycle taken by the readout or the packer stayed in their queues
     - ``writer_rate``: writer 2 offered 7,006 records and 7,005 were taken
     - every port takes every word, 7,006 per writer and 14,012 for the
       packer and the readout

The readout now passes the word on the packer's bank when the next slot
would need it at once: it reads the word after it and reads the passed word
in the next cycle, which the packer has left. A data slot does so with one
word ahead, a pending header, a filler or an idle engine's header with
none. When the passed word's slot waits for the consumer, the word goes
into the ahead buffer in front of the word read past it. Among the writers
on one bank the one with the most words queued is granted first, and
writers with equal queues take turns.

Beyond the two runs we swept the same inputs with the bench's own knobs.
Random spacings of 8 to 12 cycles over 4,012-cycle windows lost a writer
record in 7 of 264 patterns on release 1.5 and in none mended; the
sustained workload with channel phases (m c + a) mod 8 failed at 8 of 32
phases on release 1.5 and at none mended; periods of 9 to 12 cycles pass.
``packer_pauses`` at 32 pulse bases and phases holds no slot. These sweeps
are not part of the bench.

On the way
----------

The mend went through five steps, each in a commit of its own:

- The first pass (071646a) took the passed word off the ring's count and
  read it only when its slot issued. A new store bench case, which stalls
  the consumer whenever a passed word's slot waits, showed that the writer
  then came round to it: ``read of ring 4 word 614 finds word 2662 in its
  slot``. The passed word is now read in the next cycle in any case
  (121fbe1), and since 332e406 it waits in the ahead buffer rather than in
  a register of its own.
- After a drop, a filler whose resume word was on the packer's bank read
  nothing, and the burst went on with no word ahead. The store bench's
  model held 4 slots with ready high in 100,000 cycles of seed 1. A filler
  now passes that word too (bf2960b), and six seeds hold none.
- 071646a also kept reads ahead off the banks of the readout's two previous
  requests. With the fullest writer first it was not needed in any input
  above, and it was taken out with about 200 cells (5201f5d).
- The sign-off's mutants left one survivor in the new arbitration, the
  round-robin term stuck at 1 for writers 0 and 2, which stops both
  writers when their queues are equal. ``writer_ties`` gives partitions 0
  and 2 the same pulses from reset and catches it (0 of 4,012 records
  taken).
- The bench build of the sign-off splits large functions, and lost the
  handle of a fork nested in a fork of the first ``tb_7``; its watches now
  run as processes of their own.

Layout
------

The top is synthesized, placed and routed anew with run 024's flow: 57,093
cells against 56,858, in 3408.00 x 2026.08 um (6.91 mm2) at 61.7% after
placement. The mended readout's first layouts did not route. The central
column's stretch beside the southern bank row (y = 1,300 to 1,700 um),
where the southern groups' wires turn into the column, held its cells at 60
to 66% of its area against 47 to 57% in release 1.5 (bf2960b), and the detailed route began at 46,000 to
66,000 violations against 21,500:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - global route
     - detailed route
   * - first readout mend (passes, reads ahead off the readout's last two
       banks, no writer rule)
     - overflow total 10,585
     - -1.454 ns, 1,606 violations at the time limit
   * - bf2960b (passed word held, filler's pass, fullest writer first)
     - 690 gcell edges short of tracks
     - 66,600 violations in the first iteration, 36,331 at the time limit
   * - the same, wire bands kept at release 1.5's heights
     - 412 edges short, total 28,531
     - not routed
   * - the same, placement density 0.62, 0.68 and 0.70
     - 483, 357 and 139 edges short
     - at 0.70, 55,912 violations in the first iteration; stopped
   * - 332e406 (passed word in the ahead buffer)
     - 633 edges short
     - 46,387 violations in the first iteration; stopped
   * - 5201f5d (reads ahead off the packer's bank alone)
     - 134 edges short, total 13,206; the hook's rounds from -1.006 ns
     - 17,867 violations in the first iteration, 123 left where the count
       stopped falling, -2.535 ns setup (TNS -65.6 ns), +0.073 ns hold
   * - 5201f5d at density 0.70
     - 139 edges short
     - 677 violations left, -2.086 ns

The layout of 5201f5d at density 0.65 is kept. Its placement held the
column from y = 1,300 to 1,600 um at 41 to 53% of its area. Its route
stage misses setup by 2.535 ns at the readout's header loss count, behind
a ``nand2_1`` that drives 0.448 pF of wire detoured round group 2's banks,
and leaves 123 violations over the southern banks of group 2. Both stand in
``signoff/pending`` (``hag.routed_setup``, ``hag.router_violations``), and
CI judges them against it.

The ECO is run 024's: scan-output buffers (3), the router's repair of shift
at the slow corner's capacitance (hold from -0.025 to +0.082 ns, 38 router
violations left), then func at nominal capacitance (from -0.969 ns to
+0.009 ns) and at the slow corner's (to +0.177 ns), with no router
violation left. Sign-off then failed ``clocks``: scan_out_o[17]'s chain ends
on group 2's read flag, which the tree reached 0.705 ns after the mean of
clk's 525 port registers, against at most 0.5 ns. A last ECO step now gives
each port register more than 0.4 ns from that mean, by the placement
estimate, a buffer fed from the tree net nearest to the mean; it moved
``u_regs.wdata_q[1]`` and group 2's read flag from 3.818 and 3.819 ns to
3.095 and 3.057 ns (mean 3.130 ns) and repaired func once more. The ECO
ends at +0.177 ns setup and +0.064 ns hold as sign-off scales the corners,
with no slew, capacitance or router violation; the stage report reads
+0.432 ns setup and +0.087 ns hold at nominal capacitance. Its first names
gave the buffers their nets' names, which sign-off's extraction and
netlist reader confused; they differ now.

Sign-off
--------

``make signoff-top SIGNOFF_TOP_ARGS=--record`` on the layout with the port
register step gave SIGNOFF PASS (30 checks), and ``signoff run --release``
on the same layout gave SIGNOFF PASS (31 checks, the record compared: 17 of
17 figures):

::

  PASS  slack        48 of 48 items passed
  PASS  clocks       13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed
  figures: ... power_mw=134.33 period_ns=8 setup_slack_ns=0.21491 hold_slack_ns=0.097231 ...
  SIGNOFF PASS hag: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.215 ns at the slow corner (a writer's grant index into bank 1
of group 3's write data), hold +0.097 ns at the fast corner, and the
workload draws 134.33 mW. Three earlier runs on this session's layouts
failed and are not kept: the first, before the port register step, on
``clocks`` (0.705 ns) and on ``lvs``, which looked at the partition's
sign-off while it ran again beside it; the second on ``parasitics`` and
``gatesim``, where the new buffers bore their nets' names; the third on
``equiv``, ``rtl`` and ``gatesim``, where the step had fed the two
registers from a branch below a clock gate. The partition, unchanged, gave
SIGNOFF PASS again (29 checks, +0.538 ns, +0.094 ns, 18.59 mW).

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - idle power, noisy pedestal (``make simchecks`` on the final
       databases with the sign-off runs' parasitics)
     - 19.7%: 19.50 mW idle (3,504 cycles) against 98.78 mW on the workload
       (10,012 cycles), typical corner; missed, listed as
       ``idle_power_ratio``
   * - scan shift
     - 8 top chains of 81 to 1,487 flops and 4 of 655 in each partition,
       10,484 and 2,620 scan flops, 0 mismatches
   * - four-state reset
     - 0 unknown control outputs in 743 cycles on the RTL and on the top's
       netlist
   * - farthest-bank fetch, top netlist
     - 6 cycles against at most 7
   * - electromigration
     - 16.4% of the limit at the top, 10.1% in the partition
   * - TopMetal2 spacing
     - no place under 5 um beside a line over 5 um wide (113 shapes)
   * - static drop
     - 0.13% of VDD at the top (sign-off ``ir``)
   * - flat timing, 170,945 cells
     - func setup +0.215 ns (slow); hold +0.094 ns (func and shift) at the
       fast corner
   * - hand-off read-back (``make handoff handoff-check``)
     - PASS: setup +0.215 ns, hold +0.097 ns, as at sign-off; ports adc
       +2.310 / +0.187, time +1.032 / +0.263, ``ro_ready_i`` +0.656 /
       +0.209, readout outputs +2.881 / +0.242, AXI inputs +2.702 / +0.100,
       AXI outputs +5.704 / +0.335 ns; hold between the clocks +0.187 ns
       (``clk`` to ``axi_clk``) and +0.174 ns; insertion at ``clk_i`` 2.089
       to 3.946 ns (slow); 37 drivers without parasitics in the top's SPEF

The bench runs of the sign-off, its coverage (99.4% of lines, 97.6% of
branches) and mutants (29 of 30, 19 of 20) are those of the final RTL; the
bench at ``TAPS`` = 8 passes its nine entries, the store bench its four
seeds, and the readout proof still holds.


CI and what was not run
-----------------------

``.ci/run`` passed on a clean clone of 2a27f02 with an empty home folder in
39.4 minutes, beside the working build's layouts. Its route stage of the
top gave the working build's figures, since the route stage ends where the
violation count stops falling rather than at a time limit. Later commits
change the ECO step and the documents, which CI does not run.

Not done: ``make -k signoff`` from a clean checkout of the final commit,
which run 024 did; the working build's ECO output of the last step was
made by running that step's command by hand on the shift and func steps'
databases of the working build, with the stage's stamp brought up to date,
so a clean build runs the three steps in one go. The density trials of the
layout, the sweeps of the bench's inputs and the trials that did not route
are not kept.
