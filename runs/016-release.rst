016: release 1.0
================

The release run rebuilt both levels from a clean checkout of commit 68ba821
with ``make -k signoff``. The partition's layout and the top's up to its ECO
came out the same as run 015's final trial, at eight threads as at six: the
top's ECO again read +0.267 ns of setup and +0.105 ns of hold at nominal
capacitance.

The partition's whole run passed every check but ``record``, whose figures
had moved with the new floorplan (die 0.7532 against 0.9206 mm2 recorded,
setup +0.521 against +0.993 ns). The top's run found one miss::

  fail hold/shift/fast_1p32V_m40C: -0.063111 ns (at least 0),
  rst_axi_ni to u_rst_axi.stage_q[0]$_DFF_P_/D; 1 of 23210 endpoints miss

In shift the reset ports are timed into their synchronisers' first stage
with no input delay, and the ECO timed func alone. The ECO now ends with a
round from the shift constraints (commit fe2753f), which added 68 hold
buffers and routed 123 nets again, with the func figures unchanged. The
clean run was stopped there, and the final runs below were made on the
layouts of fe2753f: the partition's is the clean run's, and the top's is
the clean run's with the shift round.

Sign-off
--------

Both whole runs were made with ``--record``, which writes their figures to
``runs/signoff.csv``::

  SIGNOFF PASS hag_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: synth_cells=18736 die_area_um2=7.532e+05 cell_area_um2=3.504e+05 power_mw=19.53
  setup_slack_ns=0.52101 hold_slack_ns=0.092345 timed_endpoints=16250

  SIGNOFF FAIL hag (not signed off): 27 passed; failed: lvs, levels; open: goals
  figures: synth_cells=55174 die_area_um2=7.1517e+06 cell_area_um2=1.3115e+06
  power_mw=62.344 setup_slack_ns=0.060909 hold_slack_ns=0.098359

The top's first run started while the partition's run on the same GDS was
still going, so its ``levels`` and ``lvs`` checks found no partition run that
had judged that GDS, and its power counted the partitions as zero (62.34 mW
in place of 140.46 mW). Every other check passed, the goal stayed open, and
the runs made after the partition's (below) pass ``levels`` and ``lvs``. The
top's figures were recorded again from such a run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hag_part``
     - ``hag``
   * - setup slack, slow (ns)
     - +0.521
     - +0.061
   * - hold slack, fast (ns)
     - +0.092
     - +0.098
   * - die (mm2)
     - 0.7532 (820 x 918.54 um)
     - 7.1517 (3408.96 x 2097.90 um)
   * - synthesized cells
     - 18,736
     - 55,174
   * - placed cells
     - 22,647
     - 79,005
   * - static IR drop
     - 0.07%
     - 0.10%
   * - power of the workload run (mW)
     - 19.53
     - 140.46, the partitions' four copies included
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.7%, 98.9%
     - 99.9%, 99.0%
   * - mutants caught, general and control
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20

Own checks
----------

``make simchecks layoutchecks`` on the final databases, with the typical
corner's extraction of both sign-off runs for the idle ratio:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: partition 4 chains of 655 flops, 13,124 bits; top 8 chains of 82
       to 1,498 flops and 16 through partition stubs, 205,259 bits; 0
       mismatches
   * - four-state reset, RTL and top netlist
     - pass, 0 unknown control outputs in 743 cycles
   * - farthest-bank fetch on the routed netlist
     - 6 cycles against at most 7
   * - idle power ratio, extracted parasitics of both levels, typical corner
     - 13.5% against at most 15% (12.70 mW idle, 94.41 mW workload)
   * - electromigration
     - partition 10.3%, top 15.2% of the LEF's limits
   * - TopMetal2 spacing
     - pass, widest line 4.80 um
   * - flat timing, both levels extracted, 169,621 cells
     - pass: func slow setup +0.061 ns, func fast hold +0.092 ns, shift fast
       hold +0.063 ns
   * - hand-off read-back (``make handoff-check``)
     - pass: setup +0.061 ns and hold +0.098 ns in plain ``sta``, equal to
       sign-off's; hold between the clocks +0.252 and +0.289 ns

The idle ratio fell from 27.7% (run 014) to 13.5% with the gates at the
branch roots and run 012's RTL enables. It is measured on the standard
cells only, so it is an estimate of the block's idle behaviour.

``signoff run --release``
-------------------------

With the release bars every open item fails::

  SIGNOFF PASS hag_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF FAIL hag (not signed off): 29 passed; failed: goals, record
        fail die_area_um2: 7.1517e+06 (at most 7e+06)
        fail power_mw: 140.46, recorded as 62.344 (within 1.25)

The top's release run fails on the outline goal, which is open, and on the
power that its first run had recorded without the partitions. The top's
figures were then recorded again with ``--record`` from a whole run made
after the partition's, which reads::

  SIGNOFF OPEN hag (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The release stays failed while the outline goal is open.

Clean checkout at 486a37c
-------------------------

``make -k signoff`` from a clean checkout of 486a37c, at eight threads, took
49 minutes and rebuilt both levels to GDS, ECO included, with the same
layouts and figures as above::

  SIGNOFF PASS hag_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
  SIGNOFF FAIL hag (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, frozen, rebuilt, faults
        fail power_mw: 140.46, recorded as 62.344 (within 1.25)

The top's record still held the power of its first run at that commit; the
record of commit 96ea69a holds 140.46 mW, and every other figure came out
exactly as recorded (setup +0.060909 ns, hold +0.098359 ns, 7.1517 mm2,
55,174 cells). Its own checks all passed: scan shift through every chain,
four-state reset on RTL and netlist, the farthest-bank fetch in 6 cycles,
the idle ratio at 13.6% with placement parasitics, electromigration at
10.3% and 15.2%, TopMetal2 spacing, and flat timing at +0.061 ns.
``make handoff handoff-check`` in the same checkout then built every view
and read them back (below).

Not checked
-----------

- The lock check is not applicable in a checkout without the lock folder.
- The hand-off read-back times func only, and the partition's own timing is
  not read back.

Hand-off
--------

``make handoff handoff-check`` in the clean checkout of 486a37c::

  handoff: 25 files listed in build/handoff/README.rst
  check  corner  hand-off  sign-off    diff
  setup  slow      +0.061    +0.061  -0.000
  hold   fast      +0.098    +0.098  +0.000
  handoff check: PASS

Every LEF and Liberty view read in a fresh OpenROAD session with matching
pins (314 for ``hag_part``, 585 for ``hag``).
