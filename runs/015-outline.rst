015: outline within 7 mm2, idle gating at the branch roots
=========================================================

Run 014 signed the top off at 8.05 mm2. Its area went to the partitions
placed at 56.6% of their free core, the top's logic placed at 49.1%, halos
of 10 um on every edge of every macro, and soft wire bands in the bank-port
channels that kept cells out only where few wires ran. This run raised both
levels above their utilisation targets, sized each halo by its edge, made
the wire bands hard along the inner columns, and moved the idle power's
clock gates to the roots of their branches. Every trial was judged at global
route, the promising ones in the detailed route and the ECO.

Area budget
-----------

The final layout, from ``scripts/area_budget.py`` on its placed and routed
DEF (the derivation is in the physical design note, Area budget):

.. list-table::
   :header-rows: 1

   * - item
     - run 014 (um2)
     - run 015 (um2)
   * - die
     - 8,053,704
     - 7,151,657
   * - four partitions
     - 3,682,325
     - 3,012,811
   * - sixteen banks
     - 1,490,889
     - 1,490,889
   * - halos, channels between partitions, wire bands
     - 436,965
     - 472,672
   * - top's free core during placement
     - 2,395,110
     - 2,129,446
   * - top's cells placed (utilisation)
     - about 1,176,000 (49.1%)
     - 1,215,265 (57.1%)

The partitions went from 56.6% to 79.3% of their free core and take 0.67
mm2 less. Halos and the channels between the shorter partitions take 0.11
mm2 less (the wire bands, soft in run 014, are counted only in run 015),
and the top's free core during placement is 0.27 mm2 smaller.

Trials
------

All trials use the top's netlist of the run unless noted, and eight threads.
Overflow is over the capacity that global routing keeps after its
adjustments.

.. list-table::
   :header-rows: 1

   * - trial
     - die (mm2)
     - overflow (tracks)
     - setup at global route (ns)
     - outcome
   * - partition at 75%, top at 62%, halos by edge, soft bands
     - 7.24
     - 6,954
     - -2.145
     - over the limit; taken further below
   * - as above, no wire band (cells fill the channels)
     - 6.93
     - 60,300
     - -2.808
     - 18% of the die over; the channels and the column overflow
   * - top at 68%, four ADC rows, soft bands
     - 7.11
     - 18,738
     - -2.827
     - the first channel's mouths at up to 164%, filled with cells under the
       soft band
   * - hard bands along the inner columns only (b1)
     - 6.958
     - 11,456
     - -2.153
     - detailed route clean in 9.6 minutes at -2.976 ns; the ECO did not
       converge (round starts -4.17, -1.91, -2.88 ns, 99 and 86 router
       violations left in rounds 1 and 2); stopped
   * - as b1 with six ADC rows
     - 6.958
     - 37,895
     - -3.792
     - the strip gives up the rows' area; not routed
   * - channels for 545 and 346 wires, bank Metal5 straps 40 um apart
     - 6.971
     - 42,829
     - -15.336
     - the register file's read multiplexer spread over the strip; not routed
   * - the gating RTL, coincidence configuration in a region over the
       western strip
     - 7.010
     - 110,586
     - -0.660
     - the region packs 1,705 registers and their loads; taken back
   * - the gating RTL, as b1 (e1)
     - 7.010
     - 17,482
     - -0.636
     - the partition grew by 2.4% with its gates; over the limit
   * - e1 with the partition at 76% and channels for 400 and 334 wires (e2)
     - 6.997
     - 7,362
     - -0.362
     - detailed route clean in 6 minutes at -2.658 ns (the far banks' write
       data); the ECO ended at -1.611 ns and -0.017 ns of hold, rerouting
       3,000 to 3,600 nets a round with detours
   * - e2 with the partition at 79% and channels for 420 and 364 wires
     - 6.946
     - 62,339
     - -5.109
     - the strip gave up the outer channels' open area and packed; not routed
   * - partition at 79%, top at 64%, channels for 400 and 334 wires, bands
       released before global route, repair margins (g1)
     - 6.997
     - 7,182
     - -1.017
     - route clean in 3 minutes at -1.044 ns; the ECO, with only new cells moving,
routed 1,348, 184 and 19 nets again and ended at -0.510 ns (nominal), -1.42
ns at sign-off's slow corner with its critical-net buffers

Since both tighter layouts routed clean but missed setup after the ECO, the
last trials traded area back:

.. list-table::
   :header-rows: 1

   * - trial
     - die (mm2)
     - overflow (tracks)
     - setup at global route (ns)
     - outcome
   * - top at 64%, channels for 364 wires each
     - 6.984
     - 6,997
     - -3.293
     - detailed route stopped with 778 violations
   * - top at 64%, channels for 400 wires each
     - 7.049
     - 6,165
     - -0.813
     - route clean; ECO round starts -2.48, -1.69, -1.66 ns; stopped
   * - top at 55%, hard bands along both columns
     - 7.371
     - 8,759
     - -0.730
     - detailed route stopped with 979 violations over bank 0 of group 2
   * - top at 58%, hard bands along the inner columns (final)
     - 7.152
     - 12,262
     - -1.734
     - route clean in 9 minutes at -2.220 ns; ECO +0.267 ns and +0.105 ns
       nominal, +0.115 ns and +0.079 ns with sign-off's scaling

Final layout
------------

The final floorplan is the last row: partitions at 79%, the top at 58%
(57.1% after placement, under its target of 60%), halos of 2 um on edges
without pins, four ADC rows, hard wire bands along the inner columns that
global routing gives up, and the banks' Metal5 straps 40 um apart. Global
routing keeps 0.5 ns of setup margin, and the partition's 0.4 ns. The ECO
keeps unchanged cells in place, 5% of the slew and capacitance limits in
hand, and the router's repair effort raised by a hook in ``tools/``. Its
first round routed 2,132 nets again, against 5,349 in run 014.

The same flow at six and at eight threads gave the same placement, global
route, detailed route and ECO. The release run (run 016) rebuilt it from a
clean checkout and gives the sign-off figures.

What limits the outline
-----------------------

Every layout under 7.02 mm2 routed clean or nearly so, and every one missed
setup after the ECO on two kinds of path: a far bank's write data, from the
grant registers in the central column through the drive select and up to
1.6 mm of channel to the bank's input, and a group's read data, from the
bank's output 5.4 ns after its clock through the four-bank select to the
group's register. Both cross the bank-port channels in one cycle, and the
detailed route's detours in the crowded channels cost them up to 2.3 ns
against the global route's estimate. Each ECO round that repaired them
routed the repaired nets again with new detours. The outline stays open at
7.15 mm2 (``signoff/pending``). Registering each bank's drive beside the
bank would give those paths a cycle of their own within the 7-cycle fetch
bound, but its 1,184 flops would take the area that the denser floorplan
saves, and it was not tried.

Idle gating
-----------

Run 012's RTL enables and gates near the roots of the forks, the store's
queues and grant stage, the readout, the partition's hit path and its
register bus went in as six RTL changes (the specification, Clock gating).
A gate at the root of the top's register file was tried and left out: its
2,084 bits behind synthesis gates became multiplexers, and the idle ratio
rose from 10.8% to 11.4% on placed netlists. Measured on netlists with their
clock trees and placement parasitics:

.. list-table::
   :header-rows: 1

   * - build
     - stage
     - idle (mW)
     - workload (mW)
     - ratio
   * - run 014's RTL
     - placed
     - 12.36
     - 69.18
     - 17.9%
   * - the six changes
     - placed
     - 7.60
     - 70.28
     - 10.8%
   * - run 014's RTL
     - clock tree
     - 27.94
     - 99.78
     - 28.0%
   * - the six changes
     - clock tree
     - 16.50
     - 98.88
     - 16.7%

The breakdown by kind with the trees (the six changes and the register
file's gate) was 8.10 mW of tree above the gates, 6.35 mW of registers,
1.13 mW of logic, 0.62 mW of tree below the gates and 0.17 mW of gates. In
the partitions the restorers and ``adc_q`` take 2.53 mW, and at the top the
register file 0.86 mW (the idle window's register accesses), the time
pipeline 0.61 mW and the forks' watermark and level registers 0.58 mW. The
routed figure is in run 016.

Mutants
-------

The overflow run now drives three partitions' merge drop counters to
saturation (146,524 cycles in all), which kills the survivor of the
saturation constant. The readout compare (bit 2 of ``burst_ring``), the lost
reset of partition 2's reset-done register under the specification's
minimum reset lengths, and the FIFO prefetch slot that the FIFO's gating
left without reset are proved equal to the RTL by ``make formal``, each
with a control that fails.

Not checked
-----------

- The per-unit idle breakdown was taken with the top's register file behind
  a root gate, which the final RTL leaves out.
- The partition's mutants were rerun only in run 016, after the gating
  changes.
- The hold buffers' causes were not traced path by path.
