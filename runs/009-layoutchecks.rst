009: layout checks on the routed partition and the placed top
=============================================================

The layout checks described in Own checks (Layout checks) ran for the first
time. The partition's electromigration check read the ir folder and the
exported DEF of the sign-off runs of the routed partition of run 008, and
gave the same figures on two of them. The top is only placed, so the
TopMetal2 check read its placed DEF, and flat timing ran on the placed
databases of both levels with parasitics estimated from placement and ideal
clocks. The top's electromigration check cannot run until the top has a
sign-off run.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - bar
     - result
     - wall time
   * - ``em-part``
     - worst 13.2% of the limit (Metal1, VSS rail), none over
     - 100%
     - pass
     - 10 s
   * - ``em-top``
     - no ``build/signoff/hag``
     - 100%
     - fail, not run
     -
   * - ``tm2-spacing``
     - widest TopMetal2 line 4.80 um, 0 wider than 5 um, 0 violations
     - 0
     - pass
     - 2 s
   * - ``flat-timing``
     - setup -0.744 ns, hold -0.315 ns, estimated
     - 0 ns
     - pending
     - 3 min

Electromigration of the partition
---------------------------------

The solver's model of the two supply nets has 222,495 resistors. All of
them were matched to the layout: 181,049 wire segments on the grid and the
SRAM pins, 26,835 segments inside standard cells' supply pins, and 14,611
via resistors on 13,136 placed vias::

  layer      limit         worst            share  over  where
  Metal1     1      mA/um  0.1322  mA/um    13.2%     0  VSS (234.65, 215.46) to (234.91, 215.46), 0.44 um
  Via1       0.4    mA/cut 0.0073  mA/cut    1.8%     0  VSS via1_2_2200_440_1_5_410_410 at (698.8, 585.9), 5 cuts
  Metal4     2      mA/um  0.0057  mA/um     0.3%     0  VDD (355.27, 1012.77) to (355.27, 1018.89), 2.81 um
  Metal5     2      mA/um  0.0079  mA/um     0.4%     0  VDD (278.835, 918.17) to (283, 918.89), 2 um
  TopVia1    1.4    mA/cut 0.0183  mA/cut    1.3%     0  VSS via5_6_2200_440_1_2_840_840 at (698.8, 585.9), 2 cuts
  TopMetal1  15     mA/um  0.0000  mA/um     0.0%     0  VDD (56.2, 7.56) to (56.2, 15.12), 2.2 um
  Metal1     cell pins, not judged: 26,835 segments, worst 0.1168 mA/um (11.7%)
  electromigration hag_part: worst 13.2% of the limit, 0 over it: PASS

Via2 to Via4 carry the same 0.0073 mA a cut as Via1, since every via stack
from the rails to TopMetal1 is one column. The TopMetal1 stripes show no
current because the ir check feeds the partition at every node of its
TopMetal1 pins, so all the current enters through TopVia1. The figure
follows the workload's power and that feed, and it will change once the top
feeds the partition from its TopMetal2 straps.

The first attempt stopped on slanted Metal1 segments, which lie in the
standard cells' supply pins, and the check now reads the cells' pins from
the standard-cell LEF. A trial on the placed top's VDD, solved by OpenROAD's
grid analysis fed over every supply pin at default activity and no sign-off
result, matched all 424,236 resistors once a via could be joined to nodes up to 10 um
outside it, as the solver does on TopMetal1 and TopMetal2.

TopMetal2 spacing
-----------------

::

  TopMetal2 spacing hag: 131 shapes in build/hag/place/hag.def
  widest line 4.80 um, 0 wider than 5 um
  least space over a parallel run of more than 50 um: 4.18 um
  TopMetal2 spacing hag: 0 places under 5 um beside a line wider than 5 um: PASS

The two least spaces are 4.18 um, between the two 2.4 um strap pieces at
y = 1,970 um and the strap above them, and 4.98 um, between the strap at the
south edge (y = 3.6 to 8.4 um) and the next one. All these lines are
narrower than 5 um, so only the 2 um of TM2.b applies. Elsewhere the straps
are 13.2 um apart.

Flat timing on the placed databases
-----------------------------------

The router wrote each level's netlist and placement estimate in under a
second, and each of the four sessions in ``sta`` took about 45 s for
160,111 cells. No loaded driver lacked parasitics, and the timer printed no
warning. These figures are estimated, with ideal clocks, and are no
sign-off result:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - failing boundary endpoints, setup and hold
   * - func
     - slow
     - -0.744
     - -1.341
     - -0.315
     - -20.924
     - 2, 0
   * - func
     - fast
     - +2.044
     - 0.000
     - -0.151
     - -11.437
     - 0, 0
   * - shift
     - slow
     - +15.922
     - 0.000
     - -0.315
     - -20.933
     - 0, 0
   * - shift
     - fast
     - +20.345
     - 0.000
     - -0.151
     - -11.434
     - 0, 0

The top was placed again while the checks were being written. The first
runs read the earlier placement:

.. list-table::
   :header-rows: 1

   * - func, slow corner
     - earlier top placement
     - current top placement
   * - cells, both levels
     - 159,331
     - 160,111
   * - setup WNS (ns)
     - +0.044
     - -0.744
   * - hold WNS (ns)
     - -0.315
     - -0.315
   * - failing boundary endpoints, setup
     - 0
     - 2

The worst setup path is the top's coincidence compare, the same path and
figure as the top's own placed timing (``worst slack max -0.744``)::

  func   slow   setup    -0.744  u_coinc.input_data[36]$_DFF_PP0_/Q -> u_coinc.out_coinc_o$_DFF_PP0_/D

Two paths across the partition boundary now miss setup, both scan data
paths that func times with 3.2 ns budgets at the ports::

  func   slow   setup    -0.219  scan_in_i[8] -> u_part2/adc_q[29]$_DFF_PN0_/SCD
  func   slow   setup    -0.008  u_part3/u_regs.g_lane[7].weights_q[15]$_DFFE_PN0P_/Q -> scan_out_o[12]

Every hold miss lies inside the partitions, the worst from
``u_fifo.rd_ptr_q[1]`` into the FIFO macro's ``B_ADDR[1]``, which is the
placed partition's known hold miss. The partition meets it only after its
tree advances the macro clock and hold is repaired (run 008). The worst hold
across the boundary is +0.394 ns, from ``adc_i`` into the partitions' sample
registers.

The misses are listed as ``flat_timing`` in ``signoff/pending``. They must
be measured again on the routed levels, with extracted parasitics and both
trees built, before that row can go.

Tests
-----

``tests/test_layoutchecks.py`` passes with its 22 cases. Each check was seen
to fail on a broken input: a rail over its current limit, a via over its
limit, a segment off the layout, an unreadable current file, a 6 um strap
4 um from its neighbour in a DEF and in a GDS, two overlapping straps that
form a 6 um line, a flat run that misses a tight clock, a result cut short,
a timer warning and a missing SPEF.

Not run
-------

- ``em-top``: the top has no sign-off run.
- ``flat-timing`` with extracted parasitics: the top is not routed. One
  trial session linked the partition's final netlist from its sign-off run
  under the placed top and read the partition's extracted SPEF under each
  instance. Every loaded driver had parasitics, so the names of the two
  files agree, but its slack means nothing (-69 ns of setup), because the
  placed top has no clock tree to propagate through.
- ``tm2-spacing`` on a GDS of the top: there is none yet. The GDS path ran
  only in the tests.
- Clock-path slew: no constraint limits it, so there is no check.

On the routed top
-----------------

Once the top was routed and its first sign-off run had written the grid's
currents (run 011), the two layout checks ran on it:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - ``em-top``
     - worst 14.1% of the LEF's limit, none over
     - pass
   * - ``tm2-spacing`` on the top's GDS
     - widest TopMetal2 line 4.80 um, none wider than 5 um; least space over
       a run longer than 50 um 4.09 um
     - pass

Flat timing was not run on the routed levels, because the top's route does
not close (run 011).
