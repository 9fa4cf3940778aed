020: the top's utilisation and release 1.3
==========================================

Run 020 took up the one design target that release 1.2 (run 019) left open:
the top placed at 59.7% of its free core against at least 60%. It starts
from commit 476aec3 and ends with the layout of release 1.3.

Where the free core went
------------------------

Release 1.2's placed top was read by region. The four regions that hold the
registers facing the partitions' pins were 260 x 150 um each, and global
placement kept every other cell out of them, as the placed database shows:

::

  u_part0_pins members 170 area 9068 um2, region 39000 um2, cells inside 170
  u_part1_pins members 152 area 8722 um2, region 39000 um2, cells inside 152
  u_part2_pins members 161 area 8809 um2, region 39000 um2, cells inside 161
  u_part3_pins members 190 area 8981 um2, region 39000 um2, cells inside 190

So 120,000 um2 of the strip, 6% of the free core, stayed empty. A region is
now as deep as its registers need at the placement density with the growth
allowance (56.70 to 60.48 um, commit f966401).

The outer columns' stretch of the bank-port channels also takes few cells (2
to 8% of each 100 um square), since nothing there but the outer banks' own
drive wants to sit so far from the central column. That area counts as free
core, and the strip holds most of the logic at 70 to 80% locally.

Trials
------

All at global route unless noted, from the synthesized top and the
partition of release 1.2. Overflow is the global router's total after its
layer adjustments.

.. list-table::
   :header-rows: 1

   * - regions, density, die height
     - utilisation
     - setup placed
     - setup at the tree
     - setup at global route
     - overflow
   * - 150 um, 0.69, 2,026.08 um (release 1.2)
     - 59.7%
     - -0.248 ns
     - +0.730 ns
     - -1.029 ns
     - 4,574
   * - compact, 0.69, 2,010.96 um
     - 61.7%
     - -0.778 ns
     - +0.674 ns
     - -0.926 ns
     - 25,734
   * - compact, 0.69, 2,026.08 um
     - 60.0%
     - -0.286 ns
     - +0.963 ns
     - -0.460 ns
     - 21,536
   * - compact, 0.69, 2,018.52 um
     - 60.8%
     - -0.745 ns
     - +0.966 ns
     - -0.976 ns
     - 20,320
   * - compact, 0.65, 2,018.52 um
     - 60.7%
     - -1.072 ns
     - +0.905 ns
     - -0.915 ns
     - 8,400

With compact regions the overflow rose fivefold at the release's own die
height, so the die height was not its cause. The congestion report, binned
by 100 um, put it in the strip's middle (x 1,500 to 2,100 um) from the
partitions' halo up to the store, on the horizontal layers, and in the
southern bank-port channels. The cells' density there was about the same as
before, but the old regions had left two open areas of 260 x 150 um beside
that stretch, whose tracks the strip's wires had used. The placement's
wire length was the same (5.54 against 5.55 m of HPWL), and the global
route's was 8% longer, from detours. A density of 0.65 spreads the strip
and left 8,400.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - route
     - ECO
     - whole sign-off run
   * - compact regions, density 0.65, 2,018.52 um
     - no violation, setup -1.417 ns
     - five rounds, the fifth started at +0.127 ns and +0.111 ns
     - FAIL on drc (one NW.b1 marker) and record (wire length); setup
       +0.217 ns, hold +0.111 ns, 135.03 mW
   * - and 2.1 um beside the banks' west and east edges
     - no violation, setup -2.466 ns
     - three rounds, the third started at +0.185 ns and +0.110 ns
     - FAIL on clocks (one clock pin at 172 ps); setup +0.292 ns, hold
       +0.109 ns, 134.65 mW
   * - and a buffer at each clock pin over 0.16 ns
     - the same route
     - a shift round and four func rounds, the fourth started at +0.104 ns
       and +0.110 ns
     - release 1.3, below

The DRC marker of the first layout:

::

  fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
  (different net) is 1.8 um' at (1833.35, 1414.54) in hag

A bank's NWell runs along its west and east edges (0 to 0.78 um in from the
edge, read from the kit's GDS), and a cell's NWell reaches up to 0.30 um past
its outline (0.29 um for the o21ai_1 there, 0.24 um for the fill cells that
had stood on that site in release 1.2). With the 2 um edge halo the last site
stood 2.08 um from the bank. The banks' west and east edges now keep 2.1 um,
which moves the nearest site to 2.56 um (commit 14796a8).

The clock pin of the second layout:

::

  fail slew/func/typ_1p20V_25C: 172.27 ps (at most 150),
  u_regs.addr_q[7]$_DFFE_PP_/CLK; 1 of 10330 pins over

Its leaf buffer stood in the southern bank-port channel beside the other
register that it clocked, 290 um from ``u_regs.addr_q[7]`` in the northern
one. No other register's clock pin was over 120 ps at the typical corner.
The same pin read 213 ps at the slow corner. The ECO's first round now puts
a buffer beside each register whose clock pin reads over 0.16 ns at the slow
corner (commit 3594c97). It buffered that one register, in the shift round.

The ECO also keeps the best round's database when no round starts clean
(commit 5809507). Every ECO of this run converged, so that branch was not
taken.

Release 1.3
-----------

Release 1.3 is the layout of commit 4b59b92. The top was signed off in a
whole run with ``--record`` on a working checkout of its content, and
``signoff run --release`` ran on both levels' layouts. ``make -k signoff``
then rebuilt every level from a clean checkout of 4b59b92 at eight threads,
with the lock present, and ran the sign-off command and the project's own
checks on its layouts in 51.5 minutes. Its top placed, routed and closed
exactly as the working run did (the same global route guides, the same
sign-off figures). The hand-off views were written and read back in plain
``sta`` (``make handoff handoff-check``). ``signoff run --release`` passed
again on both levels in the clean checkout, after its ``make -k signoff``.
``.ci/run`` passed on a clean clone of the records' commit with an empty
home folder in 23 minutes. The partition is release 1.2's.

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - clean checkout
     - ``--release``
   * - ``hag_part``
     - release 1.2's record (run 019)
     - SIGNOFF PASS, 29 checks with the record
     - SIGNOFF PASS, 29 checks
   * - ``hag``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks with the record
     - SIGNOFF PASS, 31 checks

::

  SIGNOFF PASS hag: 31 passed; not applicable: frozen, rebuilt, faults
  figures: ... die_area_um2=6.8791e+06 ... power_mw=134.31 period_ns=8
           setup_slack_ns=0.12454 hold_slack_ns=0.10902 timed_endpoints=54687
  SIGNOFF PASS hag_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``hag_part``
     - ``hag``
   * - setup, func, slow
     - +0.045 ns
     - +0.125 ns
   * - hold, fast
     - +0.094 ns
     - +0.109 ns
   * - static IR drop
     - 0.10%
     - 0.12%
   * - power on the workload
     - 18.51 mW
     - 134.31 mW
   * - lines and branches covered
     - 99.7% and 98.4%
     - 99.9% and 98.7%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20

The project's own checks in the clean checkout:

::

  scan shift hag: 8 chains of 81 to 1462 flops and 16 chains through block
    stubs, 200,328 bits compared over 8,778 shifts, 0 mismatches: pass
  four-state reset hag netlist: 0 unknown values on control outputs in 743
    cycles after reset: pass
  farthest-bank fetch on the top's netlist: ro_latency_cycles 6 against at
    most 7: pass
  idle power hag: standard cells 13.11 mW idle against 96.18 mW workload,
    idle_power_ratio 13.6% against at most 15%, extracted parasitics: pass
  electromigration hag_part: worst 14.3% of the limit, 0 over it: PASS
  electromigration hag: worst 15.5% of the limit, 0 over it: PASS
  TopMetal2 spacing hag: 0 places under 5 um beside a line wider than 5 um: PASS
  flat timing hag: 169,272 cells, extracted parasitics: worst slack 0.045 ns: PASS
  PASS utilisation: 60.7% of 1965199 um2 free core (target 60% or more)
  pass hag.router_violations: 0 violations after the last iteration

Flat timing gives +0.045 ns of setup (func, slow) and +0.094 ns of hold
(func and shift, fast), both in the partition as before. The top's worst
setup path at sign-off is a bank's write data, from the grant stage's
``grant_wr_index[6]`` to bank 1 of group 0. The hand-off read-back gave
+0.124 ns of setup and +0.109 ns of hold.

Not run in this run: the ECO's branch that keeps an earlier round, which no
layout needed.
