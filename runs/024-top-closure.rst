024: the top of release 1.5 routed and signed off
=================================================

Run 024 lays out release 1.5's top again from run 023's clock tree, with
two changes to the flow: repair after the last global routes, and the
router's own repair of routed timing as the ECO. The RTL, the constraints,
the partition and the top's synthesis, floorplan, placement and tree are
run 023's. Every figure here is from the working build at eight threads.

Run 023 left the top unsigned: its ECO met timing and left 434 router
violations over the banks of group 2, which sign-off saw as 367 routing
faults, 236 DRC faults, 25 LVS shorts and 21 antenna nets.

Global route
------------

The flow repairs slew, capacitance and timing on the first global routes,
then routes the changed nets again. In run 023 its repair ended at
+0.863 ns by its own estimate, and the routes after it read -1.04 ns
(-1.198 ns in the stage report), with an ``a22oi_1`` driving 0.28 pF at a
3.6 ns slew: the repaired nets' new routes had detoured through the crowded
central column. A hook after the flow's global route
(``flow/scripts/hag_grt_repair.tcl``) repairs the cells of failing paths on
those routes and routes the changed nets again, in up to four rounds, and
writes the guides anew. Its rounds started at -1.043, -1.564, -0.441 and
-0.771 ns, and the routes after the fourth read +0.403 ns by the flow's
estimate with 15 bank inputs over the macro's slew limit. The stage report
reads +0.191 ns setup and +0.106 ns hold (from -1.198 and +0.078 ns).

Two variants of the hook were tried and dropped: six rounds with a buffer
at each bank input over its limit ended at -0.030 ns by the flow's estimate
(-0.193 ns in the stage report), and rounds that routed the whole design
again rather than the changed nets ended at -0.217 ns.

Route stage
-----------

The detailed route closed with no violation in 11 minutes, and the stage
report reads -1.351 ns setup (TNS -11.06 ns) at the slow corner and
+0.104 ns hold at the fast corner, against -1.814 ns and +0.008 ns in run
023. The loss against the global route is in wires that the detailed route
took round the banks: 309 nets run more than twice their pins' half
perimeter plus 200 um, with 336,000 um of wire over their spans. The
longest, a ``nand2_2`` in the strip under group 2 driving four cells in
group 2's channel, runs 3,084 um for a span of 689 um. Most cross the
southern row of group 2 upright, from the strip at x 2,100 to 2,600 um into
the channel, where only TopMetal1 runs upright over the banks.

The cells between the grant registers and each group's banks, and between
the banks and the group's read register, serve that group alone. In this
placement (run 023's) 12,600 um2 of group 1's 28,400 um2 stand in group 0's
channel, 15,000 um2 of group 3's 30,200 um2 in group 2's channel, and
6,800 um2 of group 2's in the strip under it and in the central column
beside its southern banks, so that their wires must cross one or two rows
of banks. Three changes were laid out to cut these crossings:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - global route
     - detailed route
   * - TopMetal1 held back by half at global routing, in place of given in
       full, so that the global routes see the upright layer over the
       banks as scarce
     - -0.296 ns, overflow 21,547 over the smaller capacity
     - -1.731 ns, clean in 16 minutes: worse, dropped
   * - each group's own cells kept in its channel by a region during global
       placement, given up after it
     - -0.008 ns, hold -0.013 ns; overflow 16,255 (13,652 before), 13% more
       global-route wire, crowding the strip at x 2,900 to 3,100 um
     - 6,167 violations after 14 minutes of its second start; stopped
   * - the same regions on the half of the central column beside each group
       and the channel's first 500 um
     - -1.969 ns, overflow 54,888: dropped
     -

With the cells spread along their channels, the ports' data must reach
every bank of a channel, where the RTL selects each bank's drive in the
central column so that a channel carries only its own banks' buses; packed
at the column, the selection crowds its mouths. Neither was kept, and the
flow keeps run 023's placement.

ECO
---

The ECO of run 023, in rounds of its own, was run on these routes with a
stop rule that reads the router's violations. Its shift round routed 1,254
nets again and left 61 violations; its func rounds started at -2.093 ns
(the slow corner's capacitance times 1.12), routed 3,144 nets again in the
first, and went through 75, 54, 48, 43 and 54 violations to end 1.149 ns
short with 74, over the southern banks of group 2 again.

The router's own repair of routed timing (``routed_repair``, ``tools/``) extracts,
repairs, routes each round's changes, and takes back the cells that do not
route or gain. On the route stage's database, at nominal capacitance, it
met +0.156 ns setup and +0.092 ns hold with no violation, which read
-0.559 ns with the slow corner's capacitance. Extracting with the slow
corner's capacitance from the start (rules scaled by 1.12,
``flow/scripts/scale_rules.py``), it read -1.833 ns and changed no cell for
setup. The ECO now:

- buffers the scan outputs on logic nets (3) and the one register clock pin
  over 0.16 ns of slew, and routes their 8 nets;
- repairs shift at the slow corner's capacitance: 15 rounds kept and 7
  taken back, hold from -0.024 to +0.091 ns, 258 pins at or over their
  limits at the repair's own margin to 5;
- repairs func at nominal capacitance (from -1.113 ns, two rounds) and then
  at the slow corner's (from -0.562 ns, five rounds kept).

It ends at +0.169 ns setup and +0.092 ns hold, timed at both corners as
sign-off scales them, with no slew or capacitance violation and no router
violation. The stage report, at nominal capacitance, reads +0.342 ns setup
and +0.092 ns hold. A second run of the ECO from the committed scripts gave
the same log, line for line.

Sign-off
--------

``make signoff-top SIGNOFF_TOP_ARGS=--record``: the first whole run passed
every check but four, which failed only because their pending rows
(``hag:routing``, ``hag:drc``, ``hag:lvs``, ``hag:antenna``) had nothing left
to excuse. With the rows removed the second run gave SIGNOFF PASS (30
checks), and ``signoff run --release`` on the same layout gave
SIGNOFF PASS (31 checks, the record compared: 17 of 17 figures):

::

  PASS  slack        48 of 48 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  antenna
  PASS  ir           2 of 2 items passed
  figures: ... power_mw=136.68 period_ns=8 setup_slack_ns=0.2321 hold_slack_ns=0.095356 ...
  SIGNOFF PASS hag: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.232 ns at the slow corner (bank 1 of group 2's read data into
its register), hold +0.095 ns at the fast corner, and the workload draws
136.68 mW. The ECO's own judgement, from its extraction scaled as sign-off
scales it, read +0.169 ns of setup and +0.092 ns of hold.

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - idle power, noisy pedestal (``make simchecks`` on the final
       databases with the sign-off runs' parasitics)
     - 19.9%: 19.56 mW idle (3,504 cycles) against 98.48 mW on the workload
       (10,012 cycles), typical corner; missed, listed as
       ``idle_power_ratio`` (19.8% on run 023's top)
   * - scan shift
     - 8 top chains of 81 to 1,486 flops and 4 of 655 in each partition,
       10,477 and 2,620 scan flops, 0 mismatches
   * - four-state reset
     - 0 unknown control outputs in 743 cycles on the top's netlist
   * - farthest-bank fetch, top netlist
     - 6 cycles against at most 7
   * - electromigration
     - 18.8% of the limit at the top (the partition's 10.1%, run 023)
   * - TopMetal2 spacing
     - no place under 5 um beside a line over 5 um wide
   * - static drop
     - 0.12% of VDD at the top (sign-off ``ir``)
   * - flat timing, 172,866 cells
     - func setup +0.232 ns (slow); hold +0.092 ns (func) and +0.091 ns
       (shift) at the fast corner
   * - hand-off read-back (``make handoff handoff-check``)
     - PASS: setup +0.232 ns, hold +0.096 ns against sign-off's +0.232 and
       +0.095 ns; ports adc +2.313 / +0.156, time +1.444 / +0.096,
       ``ro_ready_i`` +0.659 / +0.224, readout outputs +3.132 / +0.212, AXI
       inputs +3.831 / +0.130, AXI outputs +5.906 / +0.287 ns; hold between
       the clocks +0.196 ns (``clk`` to ``axi_clk``) and +0.228 ns; insertion
       at ``clk_i`` 1.925 to 3.332 ns (slow); 39 drivers without parasitics
       in the top's SPEF

CI and what was not run
-----------------------

``.ci/run`` passed on a clean clone of c8dff42 with an empty home folder
in 38.5 minutes, beside a ``make -k signoff`` of the same commit in another
clean clone, and alone on a clean clone of 67dd61d (documents changed
since) in 38.0 minutes. There the partition gave SIGNOFF PASS (28 checks), and the
top's global route, route stage and ECO printed the same rounds and
figures as the working build; its ECO's and final stage's DEF and the final
netlist are byte for byte those of the working build, whose sign-off runs
are above. Its whole sign-off of the top gave SIGNOFF PASS (30 checks,
setup +0.232 ns, hold +0.095 ns, 136.68 mW), and its own checks gave the
figures of the table above: idle 19.9%, scan shift and four-state reset
clean, fetch 6 cycles, EM 10.1% and 18.8%, TopMetal2 clean, flat timing
+0.091 ns at worst (read from the clean build's result files).

The ECO's scratch runs of the trials are not kept. The shift repair's
figures are its own readings (hold -0.024 ns at its start, with the slow
corner's capacitance at both corners).
