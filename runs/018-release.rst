018: release 1.1
================

Release 1.1 is the layout of run 017 at commit b5fa484. Both levels were
signed off in whole runs with ``--record`` on the working checkout, and then
``make -k signoff`` rebuilt every level from a clean checkout of b5fa484 at
eight threads, with the lock present, and ran the sign-off command and the
project's own checks on its layouts. ``signoff run --release`` ran on each
level's layout. The hand-off views were written and read back in plain
``sta`` (``make handoff handoff-check``).

Sign-off
--------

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
  figures: ... die_area_um2=6.9178e+06 ... power_mw=139.38 period_ns=8
           setup_slack_ns=0.20779 hold_slack_ns=0.05327 timed_endpoints=54997
  SIGNOFF PASS hag_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``hag_part``
     - ``hag``
   * - setup, func, slow
     - +0.024 ns
     - +0.208 ns
   * - hold, func, fast
     - +0.098 ns
     - +0.054 ns
   * - hold, shift, fast
     - +0.098 ns
     - +0.053 ns
   * - static IR drop
     - 0.11%
     - 0.11%
   * - power on the workload
     - 19.38 mW
     - 139.38 mW
   * - lines and branches covered
     - 99.7% and 98.9%
     - 99.9% and 98.8%
   * - mutants caught, drawn and control
     - 29 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - die
     - 0.7547 mm2
     - 6.9178 mm2

The top's worst setup path is the store's reset: from ``u_rst_store`` to the
read-data register of group 2 across the store. The partition's is the
recovery of its registers from ``rst_ni``. The top's worst hold path in func
is ``time_i`` into its first register (the hand-off read-back).

The surviving mutants are the four of run 017 and one of the partition: a
prefetch slot of the hit FIFO never reset and the FIFO's output valid never
reset (both proved equal to the RTL by ``make formal``), partition 2's
reset-done register never reset (proved under the specification's minimum
reset lengths), and the store's reset stage bypassed and a stuck bit of
partition 2's offset register, which the stage bench catches.

Own checks
----------

``make -k signoff`` ran the project's own checks on the clean checkout's
layouts (``make simchecks layoutchecks``, 57 minutes in all with both
sign-off runs):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: partition 4 chains of 655 flops, top 8 chains of 81 to 1,462
       flops and 16 through the partition stubs, 0 mismatches
   * - four-state reset, RTL
     - pass: 0 unknown control outputs in 743 cycles
   * - four-state reset, netlist
     - **fail**: ``scan_out_o`` unknown in all 743 cycles; some of the top's
       chains end on data registers without reset, whose power-up value the
       chain output shows in func (``signoff/pending``)
   * - farthest-bank fetch, routed netlists
     - pass: 6 cycles against at most 7
   * - idle power, extracted parasitics
     - **fail**: 18.0% against at most 15% (17.89 mW idle, 99.18 mW workload;
       ``signoff/pending``)
   * - electromigration
     - partition pass, 10.0% of the limit; top first failed to run (six
       segments of the channel stripes' via stacks on no wire), and passed
       at 12.7% once the check counted a via's metal as wire (commit
       4b13f29, run on the same layouts)
   * - TopMetal2 spacing
     - pass: no line over 5 um wide
   * - flat timing, extracted
     - pass: func setup +0.024 ns (slow), hold +0.042 ns (func and shift,
       fast), 167,784 cells

The idle power rose from 13.5% (run 016) to 18.0%. With placement
parasitics the run gives 18.1%, and from a random two-state start in place
of unknown registers 18.0%, so neither the extraction nor the registers
without reset explain it. Its cause is not traced yet.

The top's equivalence with its RTL, which CI runs, found no relation between
the registers in 1,500 s once the skid buffer had six words behind a
three-bit pointer. With the RTL's x taken as don't care, as synthesis takes
it, the proof takes 93 s (commit 845fffe).

Hand-off
--------

``make handoff-check`` read back the views of both levels in plain ``sta``:
setup +0.208 ns at the slow corner and hold +0.054 ns at the fast one, equal
to sign-off's, and every port interface met its budget (the closure report,
Port budgets). On a result with one port interface set to -0.010 ns the
check failed with one miss.

Not checked
-----------

- The hand-off views were written from the working checkout's layouts, which
  the clean checkout's layouts equal by every figure above.
