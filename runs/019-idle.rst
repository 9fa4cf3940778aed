019: idle power, chain ends and the layout of release 1.2
========================================================

Run 019 took up the three open items of release 1.1 (run 018): the idle
ratio of 18.0% against at most 15%, the top netlist's scan outputs unknown
after reset in func, and the top's utilisation of 59.8% against 60%. It
starts from commit 94a7842 and ends with the layout of release 1.2.

The idle ratio of release 1.0
-----------------------------

Release 1.0 (run 016) was rebuilt from commit 486a37c and its netlists were
run through the idle and workload windows again. Per unit and level, with
placement parasitics, the partitions drew the same in both releases (2.69
mW idle each), and the whole rise of release 1.1 lay in the top's clock
tree above the gates (0.99 mW in release 1.0, 4.31 mW in 1.1) and in its
free-running registers (0.59 and 1.82 mW). Both tables of constraints were
then compared: the power check took the constraints that each level's final
database was written with, and release 1.0's top was written last by the
ECO's shift round, with a 40 ns scan clock on both clock ports. The power of
a clock network follows the period that the constraints give its clock, not
the activity file. Timed with the func clocks:

.. list-table::
   :header-rows: 1

   * - netlists
     - constraints of the top
     - idle
     - workload
     - ratio
   * - release 1.0 (run 016 layout, rebuilt)
     - shift, as written by its ECO
     - 12.77 mW
     - 93.83 mW
     - 13.6%
   * - release 1.0 (run 016 layout, rebuilt)
     - func
     - 18.02 mW
     - 99.08 mW
     - 18.2%
   * - release 1.1 (run 018 layout)
     - func
     - 17.90 mW
     - 99.28 mW
     - 18.1%

All three with placement parasitics on the routed netlists. Release 1.0 never
met the target: its 13.5% (extracted) came from the shift mode's clock. The
check now times each level with its func constraints and fails a report
whose clocks are not the func clocks (commits 3d66ed0 and 110e125); run on
release 1.0's report with its own constraints it fails with "clock scan_clk
is not a func clock".

Where the idle power went
-------------------------

Release 1.1 with the func clocks, placement parasitics, standard cells only:

.. list-table::
   :header-rows: 1

   * - level
     - tree above the gates
     - free-running registers
     - clock gates
     - logic
     - total
   * - top
     - 4.31 mW
     - 1.82 mW
     - 0.57 mW
     - 0.26 mW
     - 6.96 mW
   * - each partition
     - 1.41 mW
     - 0.97 mW
     - 0.02 mW
     - 0.29 mW
     - 2.69 mW

Of the top's tree, 0.92 mW (shared out by sinks) reached the register
file's 260 synthesis gates, 0.75 mW the time pipeline and 0.67 mW the forks'
watermark and level registers. Of a partition's, 0.52 mW reached the eight
restorers' accumulators (128 flops) and 0.28 mW the samples' pin registers
(80 flops); 0.49 mW of it was in chains of buffers of fanout one that
balance the free registers against the gated branches.

Attempts
--------

Each attempt was judged on the routed netlists with placement parasitics
(the route stage, before the ECO, unless said otherwise):

.. list-table::
   :header-rows: 1

   * - attempt
     - idle
     - workload
     - ratio
     - outcome
   * - a gate at the root of the top's register file, open for a request,
       an access in flight, a partition's answer or the reset
     - 17.70 mW
     - 98.28 mW
     - 18.0%
     - left out: the idle run reads the register file every few hundred
       cycles, and the gate passed 516 of its 3,504 edges; the branch below
       it made the tree 1.8 ns later (4.7 ns mean at the registers against
       2.95), and global routing read -2.37 ns
   * - one gate for the coincidence's tables (1,721 bits), open for a local
       write or the reset
     - 16.81 mW
     - 95.58 mW
     - 17.6%
     - left out: the tree came 1.3 ns later, since the tables lie east of
       the store and the gate's branch was 1.4 ns deep; the ECO took all
       seven rounds and ended at +0.064 ns
   * - the partition's tree built without the insertion delay behind its
       gates (``-no_insertion_delay``)
     - --
     - --
     - --
     - left out at the tree: 722 buffers against 723, a depth of 13 to 35
       against 14 to 21, and 2.08 ns of skew against 0.56
   * - the table gate, and a gate on each restorer's accumulator
     - 14.04 mW
     - 92.58 mW
     - 15.2%
     - a partition drew 2.02 mW in idle against 2.69
   * - a gate for each table word (62), a gate on each restorer and one on
       each lane's sample register, after the ECO
     - 12.75 mW
     - 94.78 mW
     - 13.4%
     - taken (commit a65a4e3); the tree's latency 3.2 ns at the registers

The restorer's gate opens when its step, cut to the accumulator's width, is
not zero and the restorer is not frozen; the sample register's when the
sample at the pins differs from the one that it holds. Both open in the
partition's reset, whose input they read rather than the reset-done
register, so that the proofs of the reset-done register's lost reset still
hold (``make formal``, 15 proofs). In the idle run the sample gates passed 0
to 24 of 3,504 edges and the restorer gates 8 to 1,176.

The partition
-------------

The gates changed the partition's layout, and its sign-off needed two
changes to the flow:

.. list-table::
   :header-rows: 1

   * - partition flow
     - sign-off
   * - gates alone
     - one repair buffer at 304.5 fF against its 300 fF limit; setup
       +0.284 ns
   * - with 15% of each capacitance limit kept by repair
     - setup -0.341 ns from the FIFO level to the watermark, 0.55 ns less
       than the route stage read
   * - with 0.7 ns of setup kept at global routing
     - setup +0.227 ns; a buffer of timing repair at 320.7 fF
   * - and design repair once more after timing repair
     - SIGNOFF PASS: setup +0.110 ns, hold +0.097 ns, 18.53 mW

Chain ends
----------

The scan stitch now ends each of the top's chains on a flop with a reset,
the last of its slice, passing over the reset synchronisers (commit
9b4f332). Four of the eight chains moved their end, by 17 to 298 places.
The four-state check of the top's netlist then passed: 0 unknown control
outputs in 743 cycles.

Utilisation
-----------

The outline moves in steps of one row of 3.78 um:

.. list-table::
   :header-rows: 1

   * - target
     - die height
     - after placement
     - ECO
   * - 61.7% (first cells)
     - 2026.08 um
     - 59.7%
     - four rounds, +0.361 ns setup and +0.111 ns hold
   * - 62% (first cells)
     - 2022.30 um
     - 60.1%
     - rounds started at -1.908, -0.275, +0.063, +0.030, -0.895, -1.415
       and -1.420 ns; not converged
   * - 61.7% (final cells)
     - 2022.30 um
     - 59.9%
     - seven rounds, ended at -0.521 ns on a bank's write data and -0.575 ns
       of recovery
   * - 61.5% (final cells)
     - 2026.08 um
     - 59.7%
     - four rounds, the fourth started clean (+0.107 ns setup, +0.115 ns
       hold); taken

At the row under 2026.08 um the banks' write data from the grant registers
missed by 1.1 to 2.4 ns at the ECO's second round, more than the banks'
clock schedule can give back, as in run 017 at 62%.

Sign-off of the scan ports
--------------------------

The first whole sign-off run of the top on this layout failed its port
check: three chain ends (``scan_out_o[16]``, ``[18]`` and ``[19]``) were
flops whose outputs also fed logic. The ECO's first round now buffers each
such port at its pin (commit d5a1b74); it buffered four, and the ECO and
final stages were run again on the same routed database.

Release 1.2
-----------

Release 1.2 is the layout of commit 016782a. Both levels were signed off in
whole runs with ``--record`` on the working checkout, ``signoff run
--release`` ran on the same layouts, and ``make -k signoff`` rebuilt every
level from a clean checkout of 016782a at eight threads, with the lock
present, and ran the sign-off command and the project's own checks on its
layouts. The hand-off views were written and read back in plain ``sta``
(``make handoff handoff-check``).

.. list-table::
   :header-rows: 1

   * - level
     - whole run with ``--record``
     - clean checkout
     - ``--release``
   * - ``hag_part``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks with the record
     - SIGNOFF PASS, 29 checks
   * - ``hag``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks with the record
     - SIGNOFF PASS, 31 checks

::

  SIGNOFF PASS hag: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: ... die_area_um2=6.9049e+06 ... power_mw=134.42 period_ns=8
           setup_slack_ns=0.16297 hold_slack_ns=0.11473 timed_endpoints=54687
  SIGNOFF PASS hag_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: ... power_mw=18.508 period_ns=8 setup_slack_ns=0.044992 hold_slack_ns=0.093884

.. list-table::
   :header-rows: 1

   * - figure
     - ``hag_part``
     - ``hag``
   * - setup, slow
     - +0.045 ns
     - +0.163 ns
   * - hold, fast
     - +0.094 ns
     - +0.115 ns
   * - static IR drop
     - 0.10%
     - 0.14%
   * - power on the workload
     - 18.51 mW
     - 134.42 mW
   * - lines and branches covered
     - 99.7% and 98.4%
     - 99.9% and 98.7%
   * - mutants caught, drawn and control
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - die
     - 0.7547 mm2
     - 6.9049 mm2

The surviving mutants: at the top a prefetch slot of the hit FIFO never reset
(proved equal to the RTL by ``make formal``), the store's reset stage
bypassed and a stuck bit of partition 2's offset register (both caught by
the stage bench), and partition 2's reset-done register never reset (proved
under the specification's minimum reset lengths); in the partition the
FIFO's output valid never reset and the restorer gate's step term stuck at
1 (both proved equal to the RTL).

Own checks
----------

``make -k signoff`` ran the project's own checks on the clean checkout's
layouts (``make simchecks layoutchecks``), after both sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: partition 4 chains of 655 flops, top 8 chains of 81 to 1,462
       flops and 16 through the partition stubs, 0 mismatches
   * - four-state reset, RTL and top netlist
     - pass: 0 unknown control outputs in 743 cycles
   * - farthest-bank fetch, routed netlists
     - pass: 6 cycles against at most 7
   * - idle power, extracted parasitics
     - pass: 13.6% against at most 15% (13.12 mW idle, 96.38 mW workload)
   * - electromigration
     - pass: partition 14.3%, top 10.6% of the LEF's limits
   * - TopMetal2 spacing
     - pass: no line over 5 um wide
   * - flat timing, extracted
     - closes: func setup +0.045 ns (slow), hold +0.094 ns (func and shift, fast), extracted parasitics of both levels, 172,394 cells

Hand-off
--------

``make handoff-check`` read back the views of both levels in plain ``sta``:
setup +0.163 ns at the slow corner and hold +0.115 ns at the fast one, equal
to sign-off's, and every port interface met its budget (the closure report,
Port budgets).

Not checked
-----------

- The hand-off views and the ``--release`` runs are of the working
  checkout's layouts, which the clean checkout's layouts equal by every
  figure above.
- The idle figures of the attempts are of the route stage with placement
  parasitics, before the ECO, but for the last row.
