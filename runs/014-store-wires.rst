014: store wires, bank-port channels and the top's first clean route
===================================================================

Run 011 left the top unroutable: every ``hag_bank_group`` received all five
ports' write data and six addresses (398 wires) and selected them at the
bank pins, so those wires ran the whole 1.57 mm of each bank-port channel.
This run moved the bank drive into ``hag_store``, derived the channel height
from its wires, and tried where the drive logic should stand, judging each
idea at global route and the promising ones in the detailed route. All runs
use the same RTL and the partition views of run 013. The trial floorplans
were built in folders of their own (``build/exp_*``, ``TOP=``).

What the store sends into a channel
-----------------------------------

With the drive in ``hag_store`` a group takes 4 x (64 + 8 + 3) = 300 wires
from the central column and returns 64, so 364 wires leave the column into
each side of a channel. Counting nets whose pins lie on both sides of a cut
across the first pair of rows (placed netlist, drive in the column):

.. list-table::
   :header-rows: 1

   * - cut at x
     - nets across
     - main kinds
   * - 900 um (west end of the inner bank)
     - 294
     - drive to the outer banks, their read data into the select
   * - 1,200 um (middle of the inner bank)
     - 386
     - as above, with half the inner banks' drive
   * - 1,500 um (near the column)
     - 434
     - all four banks' drive

Over a bank only Metal5 runs along the channel and only TopMetal1 across it,
so a wire for a pin in the channel cannot leave the channel on Metal5 over
the bank without a TopMetal1 jog down at its end. The global router used the
Metal5 over the banks for 76 to 90 wires at the same cut, against 461 in
the channel. The channel therefore has to hold its wires on Metal3 and
Metal5, two layers at a 0.42 um pitch. At a fill of 60% that takes 127.4 um,
128.52 um on whole rows, against the 86.94 um that the channel's share of
the cell area gives (``flow/scripts/hag_outline.py``). The 41.58 um above
the area's share form a wire band in the middle of each channel, under a
soft blockage, so that the logic keeps its share of the area. The die grew
from 3,408.96 x 2,279.34 um to 3,408.96 x 2,362.50 um (8.05 mm2).

Trials at global route
----------------------

Overflow is over the capacity that global routing keeps after its
adjustments (65% of Metal2 and 50% of Metal3 held back for pin access), so
it reads high where the real tracks are still free.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
     - worst gcell
     - outcome
   * - run 011: drive at the banks, 86.94 um channels
     - 47,318
     - 214%
     - detailed route stopped at 8,883 violations after 10 minutes
   * - drive in the column, each group's cells in a region over half the
       column and the pair's height, 86.94 um channels
     - 60,498
     - 633%, west mouth of the first channel
     - wires of four banks all leave at the mouth
   * - as above, 128.52 um channels with wire bands
     - 45,246
     - 642%
     - the column's upright tracks now overflow
   * - as above, AXI and scan ports over the bank blocks
     - 37,925
     - 448%
     - those pins sit on Metal2 and Metal4 over the banks, where only
       TopMetal1 reaches them; not taken further
   * - as above, Metal2 given back in the column by a region adjustment
     - 46,101
     - 430%
     - the region adjustment cuts capacity further; taken back
   * - drive regions compact, half the column wide at the channel's height
     - 36,227
     - 190%
     - detailed route: 113,691 violations after 8 minutes, in the column;
       stopped
   * - drive regions at the channels' mouths, readout in the column, ports
       back in the column
     - 159,935
     - 1,630%
     - the readout's 963 registers fill the column; taken back
   * - no drive regions, 128.52 um channels with wire bands, ports in the
       column
     - 8,708
     - 190%, first channel
     - detailed route: 40 violations after 10 minutes
   * - as above, with repair keeping 30% of the slew and capacitance limits
     - 19,192
     - 
     - 2,588 violations after 10 minutes; taken back

The regions hurt: they packed the select logic of a pair's eight banks into
the column, where the ports' data (320 bits, in buffer trees of at most
eight loads) and the drive (4 x 300 wires) then met in a few hundred
micrometres. Left to the placer, the selects spread along the column and
into the channels' mouths, next to the banks that they drive, and the
column keeps its upright tracks for the ports' data. The trial floorplan
with no regions is the one committed.

Timing of the routed trial
--------------------------

The trial without regions, routed with the flow's 10-minute limit and
extracted at nominal capacitance, missed setup at the slow corner by
1.669 ns on 27 endpoints, the far banks' write data, with select gates
driving up to 0.30 pF at slews of 4 ns. Hold at the fast corner was
-0.003 ns. Repair that kept 30% of the slew and capacitance limits in hand
from placement on added enough buffers to the channels to more than double
the overflow (table above), so the routed database gets an ECO instead
(``flow/scripts/hag_eco.tcl``): repair of slew, capacitance, setup and hold
from its extraction, then the changed nets routed again.

.. list-table::
   :header-rows: 1

   * - ECO on the trial
     - setup, slow (ns)
     - TNS (ns)
     - hold, fast (ns)
     - electrical violations
     - router violations
   * - before
     - -1.669
     - -9.868
     - -0.003
     -
     - 40
   * - one round, hold margin 0.05 ns (1,576 hold buffers)
     - -0.702
     - -4.807
     - +0.067
     - 16
     - 0
   * - two rounds, setup margin 0.1 ns, hold margin 0.03 ns
     - -0.880
     - -1.010
     - +0.067
     - 13
     - 0

Wires that the ECO routes again can come out longer than repair
estimates, so a round can leave a new miss. The bank inputs over the
macro's 0.38 ns slew limit stayed, because the last buffer stood far from
the pin.

Committed flow and first sign-off
---------------------------------

The committed flow routes the top with a 25-minute limit. The detailed
route closed with no violation and no antenna fault in 16 minutes, but its
longer search left worse detours: -4.076 ns on 49 endpoints at the slow
corner. A first ECO of three rounds at nominal capacitance reached
-0.704 ns on one endpoint, and the whole sign-off run then read::

  fail setup/func/slow_1p08V_125C: -1.2275 ns (at least 0),
  u_store.grant_wr_index[7]$_DFF_PP0_/Q to u_store.u_group3.u_bank3.u_macro/A_DIN[53];
  76 of 23233 endpoints miss, by 12.57 ns in all
  fail slew/func/fast_1p32V_m40C: 5 pins over; worst
  u_store.u_group3.u_bank0.u_macro/A_DIN[37] 0.8068 ns (at most 0.38)

Routing, DRC, LVS and antennas passed. Sign-off's slow corner takes the
nominal extraction's capacitance times 1.12, and its fast corner 0.88, so
the ECO's own timing had missed the far banks' margin. The ECO now times
each corner from a copy of its extraction scaled the same way
(``flow/scripts/scale_spef.py``), and puts a buffer beside each bank input
still over its slew limit. Each round's detailed route is held to
10 minutes.

.. list-table::
   :header-rows: 1

   * - ECO round
     - slack at its start, slow, scaled (ns)
     - hold at its start, fast, scaled (ns)
     - nets routed again
   * - 1 (5 bank inputs buffered)
     - -5.239
     - +0.006
     - 5,349
   * - 2
     - -1.214
     - +0.072
     - 294
   * - 3
     - -0.453
     -
     - 36

After the third round the flow's nominal timing reads +0.257 ns of setup
and +0.067 ns of hold, with no slew, capacitance, router or antenna
violation.

Sign-off
--------

The whole run on that layout (with ``--record``) failed only on the pending
rows of run 011 that nothing fails under any longer. With them removed the
second whole run passes::

  SIGNOFF PASS hag: 31 passed; not applicable: frozen, rebuilt, faults
  figures: setup_slack_ns=0.132469 hold_slack_ns=0.070948 synth_cells=54784
  die_area_um2=8.0537e+06 cell_area_um2=1.3131e+06 power_mw=142.55 drc_violations=0
  router_violations=0 ir_drop_pct=0.0936

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 014
   * - setup slack, slow / typical / fast (ns)
     - -5.949 / -0.096 / +2.44
     - +0.132 / +1.974 / +2.795
   * - hold slack, fast (ns)
     - +0.064
     - +0.071
   * - router violations
     - 10,035
     - 0
   * - DRC markers
     - 5,207
     - 0
   * - LVS shorts
     - 150
     - 0
   * - nets over the antenna ratio
     - 449
     - 0
   * - placed standard cells
     - 82,664
     - 79,937
   * - static IR drop
     - 0.21%
     - 0.09%
   * - power, workload (mW)
     - 162
     - 142.5
   * - die (mm2)
     - 7.83
     - 8.05

Own checks on the same layout
-----------------------------

``make simchecks`` with the final databases and ``make layoutchecks`` on
this run's outputs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, partition 4 chains of 655 flops, top 8 chains of 82 to 1,497
       flops and 16 through partition stubs, 0 mismatches
   * - four-state reset, RTL and top netlist
     - pass, 0 unknown control outputs in 743 cycles
   * - farthest-bank fetch on the routed netlist
     - 6 cycles against at most 7
   * - idle power ratio, with the clock trees, placement parasitics
     - 27.9% against 15% (28.06 mW idle, 100.58 mW workload), open
   * - the same with both levels' extracted parasitics (typical corner)
     - 27.7% (27.85 mW idle, 100.68 mW workload), open
   * - electromigration
     - partition 11.5%, top 13.7% of the LEF's limits
   * - TopMetal2 spacing
     - pass, widest line 4.80 um
   * - flat timing, both levels extracted
     - pass: func slow setup +0.132 ns, func fast hold +0.071 ns, shift
       fast hold +0.070 ns, no negative slack in either mode

The idle ratio fell from 36.7% (run 012, same kind of netlists) with the
synthesis gating of the top's registers (2,356 bits) and of the partitions'
FIFO read side and merge (run 013). The flat run times 165,037 cells with
no loaded driver left without parasitics. Its worst setup is the top's own
far-bank write path, and its worst paths across the partition boundary are
scan inputs at +0.628 ns and ADC inputs at +0.134 ns of hold.

Narrower channels, for the outline
----------------------------------

The outline is 8.05 mm2, and the wire bands take 0.28 mm2 of it. As a third
attempt at the outline, the channels were sized for 70% of their tracks
in place of 60% (``hag_outline.py --wire-fill 0.7``, trial folder
``build/exp_fill70``): 109.62 um channels and a 3408.96 x 2324.70 um die,
7.92 mm2. Global routing left 12,152 tracks of overflow (8,708 at 60%),
and the detailed route stopped itself after 10 minutes with 667
violations, where the 60% channels had 18 at the same iteration. The
router's note (``tools/log_excerpts.rst``) found that the count fell too
slowly (723 to 722 in 16 passes) and named fewer wires over the banks,
most over bank 0 of group 0, as the cure: turn them so that buses go round,
widen the channels, or thin out the supply straps that cross them.

The channels stay at 60% of their tracks, and the outline stays open at
8.05 mm2.
