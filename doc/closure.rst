Closure report
==============

Rangitoto-HAG is built in IHP SG13G2 at 125 MHz as four hardened channel
partitions (``hag_part``) and a top (``hag``) with sixteen store banks. Both
levels pass their whole sign-off runs on the RTL frozen at commit b27d6fe,
the partition in run 013 and the top in run 014, and flat timing across both
levels closes in every mode. Three targets that the sign-off command does not
measure are missed: the outline (8.05 mm2 against 7 mm2), the idle power
(27.7% of full load against 15%) and the placed utilisation of both levels.

Each figure below names the run that measured it and the commit that
recorded the run. The SRAM macros are the kit's black boxes, so every figure
that rests on their abstracts or on their own timing and power views is
marked as an estimate.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - required
     - final figure
     - run (commit)
     - status
   * - setup and hold uncertainty
     - 250 ps, 50 ps
     - 250 ps and 50 ps on every clock of both levels in both modes
     - 013 (ed1544b), 014 (ae55d00)
     - met
   * - port budgets
     - ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns
     - met at the top's sign-off, and the partition's own budgets at its
       sign-off and in flat timing
     - 013 (ed1544b), 014 (ae55d00)
     - met
   * - utilisation
     - partitions 62%, top 60%
     - 56.6% in the partition, 49.1% at the top, placed
     - 013 (ed1544b), 014 (ae55d00)
     - missed
   * - plain channels between partitions
     - at most 40 um
     - 39.68 um, no cell in them
     - 014 (ae55d00)
     - met
   * - farthest-bank read
     - at most 7 cycles
     - 6 cycles on the RTL and the routed netlist (timing an estimate)
     - 014 (ae55d00)
     - met
   * - idle power
     - at most 15% of full load
     - 27.7%, standard cells only (an estimate)
     - 014 (075e1f6)
     - missed
   * - static IR drop
     - 3% per rail, 1.5% for each level
     - 0.07% in the partition, 0.09% at the top (banks an estimate)
     - 013 (ed1544b), 014 (ae55d00)
     - met
   * - electromigration
     - within the LEF's DC limits
     - 11.5% of the limit in the partition, 13.7% at the top
     - 014 (ae55d00)
     - met
   * - outline
     - at most 7 mm2
     - 8.05 mm2 (3408.96 x 2362.50 um)
     - 014 (d67be76)
     - missed
   * - cells
     - about 130,000 as placed, ``TAPS`` 2 to 8
     - 125,504 synthesized and 165,009 placed at ``TAPS`` = 2
     - 013 (ed1544b), 014 (ae55d00)
     - over the estimate
   * - sign-off of every level
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels
     - 013 (ed1544b), 014 (ae55d00)
     - met
   * - flat timing
     - closes in every mode, extracted parasitics
     - func setup +0.132 ns (slow), hold +0.070 ns (shift, fast)
     - 014 (ae55d00)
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
     - +0.993
     - +0.084
     - 013
   * - ``hag``
     - +0.132
     - +0.071
     - 014
   * - both, flat
     - +0.132
     - +0.070
     - 014

The top's worst setup path is a bank read into a bank-port read register
(``u_store.u_group2.u_bank3.u_macro/A_DOUT[13]``). The top's bank reads and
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
- An ECO on the routed database repairs slew, capacitance, setup and hold
  from an extraction scaled as sign-off scales it, in three rounds (run 014).

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers (Integration
notes, Port budgets). The top's port paths, read back from the hand-off
views of the run 014 layout:

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ns)
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``adc_i``
     - 3.2 in
     - +2.734
     - +0.124
   * - ``time_i``, ``time_slice_i``
     - 4.0 in
     - +1.681
     - +0.076
   * - ``ro_ready_i``
     - 3.6 in
     - +0.523
     - +0.124
   * - ``ro_data_o``, ``ro_valid_o``
     - 3.6 out
     - +2.667
     - +0.359
   * - AXI inputs
     - 7.2 in
     - +4.398
     - +0.081
   * - AXI outputs
     - 7.2 out
     - +5.939
     - +0.173

One set of partition budgets holds in all four placements: 3.5 ns for
``adc_i`` and 1.2 ns for every other pin, derived in the physical design note
(Rangitoto-HAG physical design, Partition budgets). They hold because the
top keeps every register that faces a partition pin in a region over that
partition's pins, the farthest 321 um from its pin (run 005), and because
the ADC rows carry a soft blockage that keeps the top's logic out of them
(run 004). Flat timing confirms them. Its worst paths across the partition
boundary are scan inputs at +0.628 ns and ADC inputs at +0.134 ns of hold
(run 014).

Floorplan
---------

Outline
~~~~~~~

The outline is 8.05 mm2 against 7 mm2, and stays open after three attempts:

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

The best routed figure is 8.05 mm2. The partitions, banks and halos take
5.61 mm2. The top's own logic, at 10,571 flops more than twice its estimate
of 4,500, needs 2.11 mm2 of free core at 60%, and the bank-port channels'
wire bands add 0.28 mm2 (Rangitoto-HAG physical design, Top level, Outline).

Utilisation
~~~~~~~~~~~

After placement the standard cells fill 56.6% of the partition's core less
its macros and halos, and 49.1% of the top's, against the 62% and 60% that
the specification names. The outline scripts size each level's core for that
fill at the planned area, which counts 15% for the tree and repair, so the
placed figure starts below it. At the top the wire bands of the bank-port
channels are free core that the logic may not use, and bring the planned
figure to 52.8%. The committed floorplan check holds the figure as a ceiling
and so passes it. The remedies are those of the outline, and none of its
attempts reached the target.

Channels between partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition pitch is 820 um plus the channel, rounded down to the 0.48 um
site, which gives channels of 39.68 um. They are blocked whole, so they hold
no cell (``make check-floorplan``, run 014).

Store read latency
------------------

A read of the farthest bank takes 6 cycles from ready to data, against at
most 7, on the RTL and on the routed netlist (``make simchecks``, run 014).
The count is the pipeline's. That the bank read and its select fit one cycle
rests on the bank's timing view, so the timing behind the count is an
estimate.

Idle power
----------

The standard cells of the idle run draw 27.7% of those of the workload run
(27.85 mW against 100.68 mW), on the routed netlists of both levels with
their clock trees and extracted parasitics at the typical corner (run 014).
The figure leaves the macros out, whose power rests on their own views, so it
is an estimate of the block's idle behaviour. Two attempts so far:

.. list-table::
   :header-rows: 1

   * - attempt
     - idle ratio with clock trees
     - run
   * - none, 128 bits of the top behind synthesis gates
     - 36.7%
     - 012
   * - reset ports timed for synthesis alone, so that it gates 2,356 bits of
       the top, none behind a planned gate
     - 30.8% (estimated from the measured change)
     - 012
   * - the partition's FIFO read side and merge gated as well (560 bits)
     - 27.7%
     - 013, 014

The rest lies in units that the specification keeps running (the baseline
restorers, the time pipeline, the forks, the throttle and the AXI slave), in
the clock pins of registers whose data stand still, and in the tree buffers
above the gates. The three RTL changes that run 012 estimated would bring
the ratio only to 22.4%, still over the target, so they were not made.

Power grid
----------

The 3% of static drop per rail is shared, 1.5% to a partition and 1.5% to
the top, because their drops add. Sign-off's drop is 0.07% in the partition
(run 013) and 0.09% at the top (run 014), each fed over its supply pins. The
banks' current comes from their power views, so the banks' supply drop is an
estimate.

The electromigration check reads each sign-off run's grid currents and finds
the worst density at 11.5% of the technology LEF's DC limit in the partition
and 13.7% at the top (``make layoutchecks``, run 014). The top's TopMetal2
straps are 4.8 um wide, under the kit's wide-line spacing rule, and the
TopMetal2 check passes with the widest line at 4.80 um.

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
     - 17,675
     - 21,268
   * - ``hag``, own logic
     - 30,000
     - 54,804
     - 79,937
   * - whole design
     - about 130,000
     - 125,504
     - 165,009

``TAPS`` is 2, the value that comes nearest to the outline (runs 001 and
006). The partition is below its estimate, and the top's own logic is about
twice its own, with 10,571 flops against 4,500 (run 003). Placed, the design
is 27% over the figure of the requirement. Sign-off's size check, against 1.5
times each level's planned cells, passes at both levels.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run (commit)
   * - ``hag_part``
     - SIGNOFF PASS, 28 checks passed
     - 013 (ed1544b)
   * - ``hag``
     - SIGNOFF PASS, 31 checks passed
     - 014 (ae55d00)

Flat timing links the partition's routed netlist under each of ``u_part0`` to
``u_part3``, reads both levels' extracted parasitics and closes in func and
shift at both corners (``make layoutchecks``, run 014).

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

Not checked
-----------

- The macros' insides, their timing and their power, which the kit gives
  only as views.
- Static drop alone, with each level fed along its supply pins, and no
  dynamic drop.
- The flat run is the project's own, in ``sta``, and sign-off does not judge
  it.
