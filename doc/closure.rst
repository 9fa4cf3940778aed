Closure report
==============

Rangitoto-HAG is built in IHP SG13G2 at 125 MHz as four hardened channel
partitions (``hag_part``) and a top (``hag``) with sixteen store banks.
Release 1.5 lays both levels out from the RTL, which mends four faults of
release 1.4 and holds its coincidence count: the partition in run 023, the
top in run 025, which also mends two faults of release 1.5's store rates
(the readout's slot held while the packer pauses, a partition writer
refused under the sustained workload). Both give SIGNOFF PASS, with
``--record`` and ``signoff run --release``. One of the design's own targets
is missed: the idle power with a noisy pedestal is 19.7% of full load
against at most 15% (Idle power). Every other own target is met. The placed
slack of both levels and the top's route-stage setup and router violations,
which the tree, global routing and the top's ECO repair, are listed open.

Each figure below names the run that measured it, and each run its commit.
Where a section gives the figures of an earlier run, they explain how a
setting was chosen, and the table of release 1.5 holds the current figure.
The SRAM macros are the kit's black boxes, so every figure that rests on
their abstracts or on their own timing and power views is marked as an
estimate.

Release 1.5
-----------

.. list-table::
   :header-rows: 1

   * - item
     - required
     - release 1.5
     - run
   * - faults of release 1.4
     - a bench run for each, failing on release 1.4's RTL
     - ``packed_base``, ``header_loss``, ``full_rate`` and ``weights`` fail
       on release 1.4's RTL and pass, ``weights`` at ``TAPS`` 2 and 8
     - 023
   * - faults of release 1.5
     - a bench run for each, failing on release 1.5's RTL
     - ``packer_pauses`` and ``writer_rate`` fail on release 1.5's RTL and
       pass, at ``TAPS`` 2 and 8
     - 025
   * - testbench, coverage and mutants
     - every run passes, 90%, 85% and 70%
     - 12 runs at each level and 9 at ``TAPS`` = 8 pass; lines and branches
       99.4% and 97.6% at the top (run 025), 99.7% and 97.9% in the
       partition; mutants 29 of 30 and 19 of 20 at the top (run 025), 28 of
       30 and 20 of 20 in the partition
     - 023, 025
   * - store rate and readout rate
     - 100%, a word every cycle under full load
     - 100%, with held-back readout cycles counted as offered; every port
       takes every word of the sustained workload over 14,012 cycles
       (``writer_rate``); a word in each of 4,012 cycles with the packer
       writing in every cycle (``full_rate``) and in each of 8,012 with the
       packer pausing during bursts (``packer_pauses``)
     - 025
   * - sign-off of ``hag_part``
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--record`` (28 checks) and ``--release`` (29):
       setup +0.538 ns (slow), hold +0.094 ns (fast), 18.59 mW; the same
       layout passed again in run 025 (29 checks)
     - 023, 025
   * - sign-off of ``hag``
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--record`` (30 checks) and ``--release``: setup
       +0.215 ns (slow), hold +0.097 ns (fast), 134.33 mW
     - 025
   * - idle power
     - at most 15% of full load
     - missed: 19.7% (19.50 against 98.78 mW)
     - 025
   * - routed slack in CI
     - judged at both levels, misses listed
     - partition +0.603 ns setup and +0.097 ns hold at the route stage
       (run 023); top -2.535 ns setup and 123 router violations (listed,
       before the ECO) and +0.073 ns hold (run 025)
     - 023, 025

The own checks ran on the final layouts with ``make simchecks
layoutchecks check-floorplan``, and the hand-off read-back with ``make
handoff handoff-check`` (Targets).

These stay open for release 1.5:

- The top's route stage ends 2.535 ns short with 123 router violations over
  the southern banks of group 2 (run 025): the detailed route takes nets
  round the banks, because part of the logic that selects a bank's drive
  stands in another group's channel or in the strip under the banks, and
  the central column beside the southern bank row is crowded. The ECO
  repairs both (+0.215 ns at sign-off), but a placement that keeps each
  group's logic at its own channel would leave the ECO less to do; regions
  that held it in the channels during global placement crowded the strip
  and did not route in time (run 024), and the mended store's first
  placements did not route at all (run 025).
- The idle target (above, and Idle power).
- ``check_floorplan``'s scan chain trace cannot judge a routed layout. With
  ``--routed`` it leaves the chains to the scan shift simulation, which
  passes.
- The base holds no spare cells, so any later change needs new base layers.
- At ``TAPS`` = 8 three bench runs are left out (``channel``, ``coinc`` and
  ``model``), because their stimulus or locked data is fixed for two taps
  (``signoff/pending``, ``bench_taps8_runs``).
- CI takes 39 minutes against an aim of 30: 39.4 minutes on a clean clone
  of 2a27f02 beside the working build's layout runs (run 025). The top's
  detailed route, which CI needs for its routed slack, takes about 14 of
  them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - required
     - final figure
     - run
     - status
   * - setup and hold uncertainty
     - 250 ps, 50 ps
     - 250 ps and 50 ps on every clock of both levels in both modes
     - 023
     - met
   * - port budgets
     - ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns
     - met at both levels' sign-off, in flat timing and in the hand-off read-back
     - 023, 025
     - met
   * - utilisation after placement
     - partitions 62%, top 60%, or more
     - 79.4% in the partition (run 023), 61.7% at the top (run 025)
     - 023, 025
     - met
   * - plain channels between partitions
     - at most 40 um
     - 9.6 um, no cell in them
     - 023
     - met
   * - store rate
     - 100%
     - 100%, held-back readout cycles counted as offered; every port takes
       every word of the sustained workload (``writer_rate``)
     - 025
     - met
   * - farthest-bank read
     - at most 7 cycles
     - 6 cycles, RTL and routed netlist (timing an estimate)
     - 025
     - met
   * - four-state reset
     - no control output unknown after reset
     - none, on the RTL and on the top's routed netlist
     - 025
     - met
   * - idle power
     - at most 15% of full load
     - 19.7% (19.50 against 98.78 mW), standard cells only, extracted parasitics, noisy pedestal (an estimate)
     - 025
     - missed, listed in ``signoff/pending``
   * - static IR drop
     - 3% per rail, 1.5% for each level
     - 0.08% in the partition (run 023), 0.13% at the top (run 025; banks an estimate)
     - 023, 025
     - met
   * - electromigration
     - within the LEF's DC limits
     - 10.1% of the limit in the partition (run 023), 16.4% at the top (run 025)
     - 023, 025
     - met
   * - outline
     - at most 7 mm2
     - 6.91 mm2 (3408.00 x 2026.08 um)
     - 025
     - met
   * - cells
     - about 130,000 as placed, ``TAPS`` 2 to 8
     - 132,637 synthesized at ``TAPS`` = 2
     - 025
     - near the estimate when synthesized
   * - sign-off of every level
     - SIGNOFF PASS
     - SIGNOFF PASS for ``hag_part`` (run 023) and ``hag`` (run 025), each
       with ``--record`` and ``--release``
     - 023, 025
     - met
   * - flat timing
     - closes in every mode, extracted parasitics
     - closes: func setup +0.215 ns (slow), hold +0.094 ns (func) and +0.094 ns (shift) at the fast corner, extracted parasitics of both levels, 170,945 cells
     - 025
     - met

Timing
------

Both levels' constraints carry 0.25 ns of setup and 0.05 ns of hold
uncertainty on every clock, with 5% early and late derates on cells and nets,
and sign-off's ``sdc`` check holds them to the specification's limits.

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - hold, fast (ns)
     - run
   * - ``hag_part``
     - +0.538
     - +0.094
     - 023
   * - ``hag``
     - +0.215
     - +0.097
     - 025
   * - both, flat
     - +0.215
     - +0.094
     - 025

The top's worst setup paths are the store's: the banks' write data and a
group's read data, which cross the bank-port channels in one cycle (run 025:
a writer's grant index into bank 1 of group 3, +0.215 ns). In runs 019
and 020 the partition's worst was a channel's hit builder, from ``start_q``
to its lower-bound stamp (``lb_q``), at +0.045 ns; its recovery from
``rst_ni``, whose budget at the pin is 1.2 ns, had +0.848 ns. The top's bank reads and
writes and the partition's FIFO reads (6.56 ns from the macro's clock at the
slow corner) rest on the macros' timing views, so the slack of the store's
read and write paths and of the FIFO reads is an estimate. Both levels
reached their figures through these changes:

- The FIFO's read registers are fixed at the macro pins (run 002), and the
  FIFO macros are clocked 1.0 ns ahead of the registers (run 008).
- The coincidence compare subtracts only the lower 16 bits in its one-cycle
  loop (run 010).
- The banks and ``axi_clk`` are scheduled after the tree from their read and
  write slack (run 011).
- The bank drive moved into ``hag_store`` and the bank-port channels were
  sized from their wires, which made the top routable (run 014).
- An ECO on the routed database repairs slew, capacitance, setup and hold,
  shift first (run 016), and buffers a register whose clock pin slews over
  0.16 ns at the slow corner (run 020). Since run 024 the repair is the
  router's own repair of routed timing, which takes back what does not
  route, at nominal capacitance and then at the slow corner's 1.12 times,
  and the global route repairs again after the repaired nets' new routes.
  Since run 025 a last step gives the port registers that the tree reaches
  far from their clock's mean an earlier net of their own branch.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers (Integration
notes, Port budgets). The top's port paths, read back from release 1.5's
hand-off views in plain ``sta`` (``make handoff-check``, run 025):

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ns)
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``adc_i``
     - 3.2 in
     - +2.310
     - +0.187
   * - ``time_i``, ``time_slice_i``
     - 4.0 in
     - +1.032
     - +0.263
   * - ``ro_ready_i``
     - 3.6 in
     - +0.656
     - +0.209
   * - ``ro_data_o``, ``ro_valid_o``
     - 3.6 out
     - +2.881
     - +0.242
   * - AXI inputs
     - 7.2 in
     - +2.702
     - +0.100
   * - AXI outputs
     - 7.2 out
     - +5.704
     - +0.335

Its worst paths read back at +0.215 ns of setup and +0.097 ns of hold,
against sign-off's +0.215 and +0.097 ns. ``ro_ready_i`` has less in hand
than in release 1.4 (+0.765 ns, run 022): its paths run into the readout's
issue logic, which the reads ahead made deeper.

One set of partition budgets holds in all four placements: 3.5 ns for
``adc_i`` and 1.2 ns for every other pin, derived in the physical design note
(Rangitoto-HAG physical design, Partition budgets). They hold because the
top keeps every register that faces a partition pin in a region over that
partition's pins, the farthest 321 um from its pin (run 005), and because
the ADC rows carry a soft blockage that keeps the top's logic out of them
(run 004). Flat timing confirms them (run 023).

Floorplan
---------

Outline
~~~~~~~

The outline is 6.88 mm2 against 7 mm2 (3408.00 x 2018.52 um, run 020), 1.7%
in hand. It took these attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - outline (mm2)
     - outcome
     - run
   * - ``TAPS`` at 2, the smallest
     - 7.87
     - placed, before the store's channels were sized from their wires
     - 006
   * - synthesis clock gating, 59,976 to 54,804 top cells, strip from
       461.16 to 446.04 um
     - 8.05
     - routes and signs off
     - 014
   * - bank-port channels for 70% of their tracks
     - 7.92
     - the detailed route stopped itself with 667 violations
     - 014
   * - both levels above their utilisation targets, halos of 2 um on edges
       without pins
     - 7.24
     - routable at global route, over the limit
     - 015
   * - hard wire bands along the inner columns, channels sized apart, the
       partition at 76% to 79%, the top at 64% to 68%
     - 6.95 to 7.01
     - routes clean, but the ECO leaves 0.5 to 1.4 ns of setup missed on
       the far banks' write data and the groups' read data
     - 015
   * - an ECO that moves only new cells and buffers the worst nets, with
       the top at 58%
     - 7.15
     - routes and signs off but for the outline
     - 015, 016
   * - partitions 842.4 um wide with 9.6 um channels, bank-port channels
       from their routed wires, the storage audit, scan chains by clock
       gate, the top at 61%
     - 6.92
     - routes and signs off
     - 017, 018
   * - the idle gates of run 019 (fewer cells in the register file), the
       top at 61.5%
     - 6.90
     - routes and signs off
     - 019
   * - pin regions sized to their registers, placement density 0.65, the
       top at 62.5%
     - 6.88
     - routes and signs off
     - 020

The partitions and banks take 4.51 mm2. The area plan and the trials behind
the last row are in the physical design note (Area plan for release 1.1)
and the run record 017. The store's write path was not changed: both
variants raised the central column's overflow at global route, and the
floorplan closes the crossings without them.

Utilisation
~~~~~~~~~~~

After placement the standard cells fill 79.6% of the partition's free core
and 60.7% of the top's, against the 62% and 60% that the specification names
as the least (``make check-floorplan``, run 020). The free core leaves out
the macros, their halos and the hard placement blockages, among them the
wire bands. Release 1.2 placed the top at 59.7%, because the regions that
hold the registers at the partitions' pins kept every other cell out of
their 260 x 150 um and left 120,000 um2 of the strip empty. Sized to their
registers, they let a die two rows lower place at 60.7%. The strip then
packed its middle to 75 to 80% at a placement density of 0.69 and
overflowed at global routing, so the density is 0.65 (run 020). Before
that, the row below release 1.2's die placed at 59.9% and 60.1% but its ECO
ended 0.52 and 1.42 ns short (run 019), and in run 017 the top planned at
64% did not converge in the detailed route.

Channels between partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition pitch is 842.4 um plus the channel, rounded down to the 0.48
um site, which gives channels of 9.6 um. They are blocked whole, so they
hold no cell, and they carry the grid's VDD and VSS stripes that join the
ADC rows and the straps over the partitions to the rest of the grid
(``make check-floorplan``, run 017).

Store read latency
------------------

A read of the farthest bank takes 6 cycles from ready to data, against at
most 7, on the RTL and on the routed netlist (``make simchecks``, run 020).
The count is the pipeline's. That the bank read and its select fit one cycle
rests on the bank's timing view, so the timing behind the count is an
estimate.

Idle power
----------

The idle run's pedestal carries one LSB of random noise on every channel in
every cycle. Its standard cells draw 19.7% (19.50 against 98.78 mW) of those of the workload run,
on the routed netlists of both levels with their clock trees and the
sign-off runs' extracted parasitics at the typical corner (``make
simchecks``, run 025; 19.9% on run 024's top, 19.8% on run 023's). The target of at most 15% is missed, and
``idle_power_ratio`` stands in ``signoff/pending``. With a steady pedestal
release 1.3 gave 13.6% (13.11 against 96.18 mW, run 020), but that figure
holds only for an ADC input that never changes. The figure leaves the
macros out, whose power rests on their own views, so it is an estimate of
the block's idle behaviour.
Each level is timed with its func constraints, and the check fails a report
whose clocks are not the func clocks: the power of a clock network follows
the period that the constraints give its clock. Release 1.0's 13.5% had been
taken with the shift mode's 40 ns scan clock on the top, which its ECO wrote
last; timed with the func clocks release 1.0 gives 18.2% and release 1.1
18.1% (placement parasitics, run 019).

.. list-table::
   :header-rows: 1

   * - attempt
     - idle ratio with clock trees
     - run
   * - none, 128 bits of the top behind synthesis gates
     - 36.7%
     - 012
   * - reset ports timed for synthesis alone, so that it gates 2,356 bits of
       the top, and the partition's FIFO read side and merge gated as well
     - 27.7%
     - 012 to 014
   * - run 012's RTL enables, and gates at the roots of the forks, the
       store, the readout, the partition's hit path and its register bus
     - 16.7% with placement parasitics (run 015); 18.2% routed with the func
       clocks (the 13.5% of run 016 had the shift mode's clock)
     - 015, 016, 019
   * - release 1.1: the storage audit, data without reset, reset stages,
       wider partitions, chains by clock gate, the ECO's bank clocks
     - 18.0% routed (18.1% with placement parasitics)
     - 018
   * - a gate at the root of the top's register file
     - 18.0% (route stage): the idle run's reads open it
     - 019
   * - one gate for the coincidence's tables
     - 17.6% (route stage); the tree came 1.3 ns later
     - 019
   * - a gate for each table word, and gates on each lane's restorer and
       sample register that open only when the register changes
     - 13.4% with placement parasitics; 13.6% in release 1.2
     - 019
   * - the same layout, measured with the noisy pedestal
     - 21.4% (the flow's extraction; 13.6% with the steady one)
     - 023
   * - low and high gates on each lane's sample and restorer registers, so
       that a one-LSB change clocks only bits 3 to 0 (kept)
     - 20.1% (the flow's extraction); 19.8% at sign-off
     - 023
   * - as above, and the discriminator's input held while the lane is off
     - 20.3%: the full load fell more than idle
     - 023
   * - as above, and the restorer's step as size and direction
     - 21.3%: the restorer's logic drew as much, the tree more
     - 023

The earlier rows of runs 012 to 015 were taken with the constraints of each
database's last stage, so their clock periods are not known from the record
alone. With release 1.1's netlists timed by the func clocks, the top drew
6.96 mW in idle, 4.31 mW of it in the tree above its gates, and each
partition 2.69 mW, 1.41 mW of it in its tree and 0.97 mW in its free
registers; the restorers' accumulators and the sample registers were 1.3 mW
of each partition's, with their tree. What runs in idle now is what the
specification keeps alive (Clock gating): the time pipeline, the
partitions' time and stamp registers and watermarks, the forks' watermarks
and levels, the throttle, the AXI slave and the bank groups' read selects,
and the restorers and sample registers in the cycles in which they change. With the noisy pedestal the restorers' arithmetic, their accumulators,
the sample registers and the clock branches below their gates rise from
0.51 to 6.87 mW over the four partitions (run 023, the base layout). They
must follow a moving input while a channel is disabled (Rangitoto-HAG
specification, Baseline restorer), so no further gate removes that power.

Power grid
----------

The 3% of static drop per rail is shared, 1.5% to a partition and 1.5% to
the top, because their drops add. Sign-off's drop is 0.10% in the partition
and 0.12% at the top (run 020), each fed over its supply pins. The banks'
current comes from their power views, so the banks' supply drop is an
estimate.

The electromigration check reads each sign-off run's grid currents and finds
the worst density at 14.3% of the technology LEF's DC limit in the
partition and 15.5% at the top (``make layoutchecks``, run 020). The top's
TopMetal2 straps are 4.8 um wide, under the kit's wide-line spacing rule:
no line over 5 um wide in the top's GDS, none closer than 5 um to one
(``make layoutchecks``, run 020).

Cells
-----

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed, with tree and repair
   * - ``hag_part``, each
     - 25,000
     - 18,736
     - 22,391
   * - ``hag``, own logic
     - 30,000
     - 54,893
     - 78,192
   * - whole design
     - about 130,000
     - 129,837
     - 167,756

``TAPS`` is 2, the value that comes nearest to the outline (runs 001 and
006). The partition is below its estimate, and the top's own logic is about
twice its own, with 10,330 flops against 4,500 after the storage audit
(run 017; the audit is in the top's unit notes, Storage). Synthesized, the
design is at its estimate. Sign-off's size check, against 1.5 times each
level's planned cells, passes at both levels.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run (commit)
   * - ``hag_part``, release 1.5
     - SIGNOFF PASS, and with ``--release``
     - 023 (b3c4b5a)
   * - ``hag``, release 1.5
     - SIGNOFF PASS, and with ``--release``
     - 025 (37c812f, layout of 42eed43)
   * - ``hag_part`` and ``hag``, release 1.3
     - SIGNOFF PASS, and with ``--release``
     - 020 (4b59b92)
   * - ``hag_eco1``, release 1.4
     - SIGNOFF PASS, and with ``--release``
     - 021 (b5ee6d5)

Flat timing links the partition's routed netlist under each of ``u_part0`` to
``u_part3``, reads both levels' extracted parasitics and closes in func and
shift at both corners (``make layoutchecks``, run 025).

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - figure
     - before
     - after
   * - 002
     - FIFO read registers fixed at the macro pins
     - partition setup, placed
     - +0.089 ns
     - +0.515 ns
   * - 004
     - soft blockage over the ADC rows
     - top setup, placed
     - -3.195 ns
     - +0.245 ns
   * - 005
     - top registers held over the partition pins
     - farthest facing register
     - 1,107 um
     - 321 um
   * - 006
     - ``TAPS`` from 6 to 2
     - top outline
     - 9.52 mm2
     - 7.87 mm2
   * - 008
     - FIFO macros clocked 1.0 ns early, not 0.5 ns
     - read registers, setup at slow
     - +0.875 ns
     - +1.313 ns
   * - 010
     - coincidence compare on the lower 16 bits
     - top setup, placed
     - -0.744 ns
     - +0.008 ns
   * - 011
     - banks and ``axi_clk`` scheduled after the tree, then repair
     - top hold at slow
     - -1.539 ns, stock tree before repair
     - +0.181 ns
   * - 012, 013
     - synthesis clock gating at both levels
     - idle ratio with clock trees
     - 36.7%
     - 27.7%
   * - 014
     - bank drive in ``hag_store``, channels sized from their wires
     - top router violations at sign-off
     - 10,035 (run 011)
     - 0
   * - 014
     - ECO timed with the extraction scaled as sign-off scales it
     - top setup at sign-off
     - -1.228 ns
     - +0.132 ns
   * - 015
     - partitions at 79%, halos by edge, hard wire bands
     - outline
     - 8.05 mm2
     - 7.15 mm2
   * - 015
     - ECO that moves only new and resized cells
     - nets routed again in the first round
     - 3,614
     - 1,348
   * - 015
     - RTL enables and gates at the branch roots
     - idle ratio with clock trees, placement parasitics
     - 28.0%
     - 16.7%
   * - 016
     - an ECO round in shift
     - top hold in shift, fast, at sign-off
     - -0.063 ns
     - +0.098 ns
   * - 017
     - partitions 842.4 um wide, channels from routed wires, top at 61%
     - outline
     - 7.15 mm2
     - 6.92 mm2
   * - 017
     - scan chains stitched by clock gate
     - hold buffers, routed
     - 41,348 um2
     - 12,331 um2
   * - 017
     - grid stripes in the channels between the partitions
     - pieces of VDD and VSS at sign-off
     - 3
     - 1
   * - 017
     - ECO until a timed round is clean, bank clocks delayed by their routed
       slack
     - top setup at sign-off
     - -0.225 ns
     - +0.208
   * - 019
     - idle power timed with the func clocks
     - release 1.0's idle ratio, placement parasitics
     - 13.6%
     - 18.2%
   * - 019
     - gates per table word, on the restorers and on the sample registers
     - idle ratio, placement parasitics
     - 18.1%
     - 13.4%
   * - 019
     - chains ending on flops with a reset
     - unknown control outputs of the top's netlist after reset
     - 743 cycles
     - 0
   * - 020
     - pin regions sized to their registers
     - top utilisation after placement
     - 59.7%
     - 60.7%
   * - 020
     - placement density 0.65 in place of 0.69
     - overflow at global route, compact regions
     - 20,320
     - 8,400
   * - 020
     - 2.1 um beside the banks' west and east edges
     - NW.b1 markers at sign-off
     - 1
     - 0
   * - 020
     - a buffer at each register clock pin over 0.16 ns
     - worst register clock slew, typical corner
     - 172.27 ps
     - within 150 ps
   * - 023
     - split gates on each lane's sample and restorer registers
     - idle ratio, noisy pedestal, the flow's extraction
     - 21.4%
     - 20.1%
   * - 024
     - repair again after the repaired nets' new global routes
     - top setup at global route
     - -1.198 ns
     - +0.191 ns
   * - 024
     - the router's own repair of routed timing as the top's ECO
     - router violations after the ECO
     - 434 (run 023), 74 (run 023's ECO on run 024's routes)
     - 0, SIGNOFF PASS
   * - 025
     - the readout's rule against its own recent banks taken out
     - violations in the top's first detailed-route iteration
     - 46,387
     - 17,867, 123 at the route stage's end
   * - 025
     - earlier tree nets for the port registers far from their mean
     - port register clock skew at sign-off
     - 0.705 ns
     - within 0.5 ns, SIGNOFF PASS

Not checked
-----------

- The macros' insides, their timing and their power, which the kit gives
  only as views.
- Static drop alone, with each level fed along its supply pins, and no
  dynamic drop.
- The flat run is the project's own, in ``sta``, and sign-off does not judge
  it.
