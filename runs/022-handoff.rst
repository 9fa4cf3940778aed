022: release 1.4's hand-off views
=================================

Run 022 builds release 1.4's hand-off views from the ECO's final database
and reads them back, brings the integration notes and the closure report to
release 1.4, draws the ECO's region and traces why the bench hung under
another release of the simulator. No layout changed: release 1.3's and
release 1.4's databases are those of run 021.

Views
-----

``make handoff`` now takes the top's views from ``build/hag_eco1/final``
(``HANDOFF_RELEASE`` 1.4, the default) and the partition's from its own
final stage, which release 1.4 did not change. ``HANDOFF_RELEASE=1.3``
makes release 1.3's views from the top's own final stage. The read-back
compares with ``hag_eco1``'s sign-off figures, from its last report or from
its row of ``runs/signoff.csv``.

The read-back now also prints the Liberty view's clock insertion delay at
each clock pin and corner, and the outline, pins by edge and supply straps
of the top's LEF, which the integration notes quote. Its judge fails on a
Liberty view without a clock tree path, on views without an outline and on
a record of another name (``tests/test_handoff_check.py``).

On the working build at c8f0c6e, ``make handoff`` took 4.0 minutes and
``make handoff-check`` passed, and a clean checkout of 005653c gave the same
(below):

::

  setup  slow      +0.108    +0.108  +0.000  u_store.grant_wr_index[6]$_DFF_PP0_/Q to u_store.u_group0.u_bank1.u_macro/A_DIN[14]
  hold   fast      +0.109    +0.109  -0.000  u_rst_axi.stage_q[0]$_DFF_P_/Q to u_rst_axi.stage_q[1]$_DFF_P_/D
                hold clk to axi_clk: +0.212 ns
                hold axi_clk to clk: +0.228 ns
  handoff check: insertion at clk_i, slow: 1.829 to 3.459 ns
  handoff check: insertion at clk_axi_i, slow: 2.913 to 2.928 ns
  handoff check: outline 3408.00 x 2018.52 um
  handoff check: pins south: 310 on Metal2 Metal4, x 56.6 to 3214.6: adc_i (310)
  handoff check: supply VDD on TopMetal2: 57 shapes 2.4/4.8 um wide, x 4.8 to 3403.2
  handoff check: PASS

.. list-table::
   :header-rows: 1

   * - read-back
     - release 1.3 (run 020)
     - release 1.4
   * - setup, func, slow
     - +0.124 ns (sign-off +0.125)
     - +0.108 ns (sign-off +0.108)
   * - hold, func, fast
     - +0.109 ns (sign-off +0.109)
     - +0.109 ns (sign-off +0.109)
   * - worst port path, setup and hold
     - +0.765 ns, +0.159 ns
     - +0.765 ns, +0.159 ns
   * - AXI outputs, setup
     - +5.949 ns
     - +5.915 ns

The figures of run 016 in the integration notes (a 3408.96 x 2097.90 um
outline, hold between the clocks, mean arrival, pins, drop, chain lengths)
were replaced by release 1.4's, each with the run that measured it. The
closure report opens with release 1.4 and has a section for it.

ECO region
----------

``make image-region-eco1`` draws the region of release 1.4's change
(``doc/images/hag_eco1_region.png``). It lists the cells of the ECO's final
DEF that release 1.3's lacks, leaving out 135 fillers and one antenna diode
by their LEF class, which leaves 142, the count that sign-off gives. The
region is their bounding box plus 20 um, from (1220.8, 1034.6) to (3006.1,
1853.3) um, with the new cells and their 190 nets in red and the count's two
clock buffers in cyan. OpenROAD draws highlights only with ``-gui``, so the
target runs it so, headless.

Simulator release
-----------------

A release check had run the bench with Debian's Verilator 5.032 ahead of
the installed 5.046 on ``PATH``, and ten runs stopped at the watchdog. With
both releases built from sign-off's command lines, ``model`` is equal cycle
by cycle, bench and design, up to cycle 9,600. At 76,804 ns 5.032 leaves
the test process suspended in ``request_checkpoint``'s ``wait``, whose flag
the cycle process clears in the same evaluation pass, and idles to the
watchdog. The cause is 5.032's scheduler, which samples a ``wait``'s operand
once per pass (the testbench note, Simulator release, has the trace).

::

  5.032: cyc 4369: request_checkpoint sets req
         cyc 4370: core_cycle clears req
         ERROR cycle 30001 (240004000): watchdog: run still busy after 30001 cycles
  5.046: cyc 4459: request_checkpoint sets req
         cyc 4460: core_cycle clears req
         cyc 4460: request_checkpoint resumes

``make check-simulator`` builds the case (``tests/cases/simulator``) with
the Verilator on ``PATH``. It failed with 5.032 and passed with 5.046:

::

  check-simulator: FAIL, Verilator 5.032 2025-01-01 rev (Debian 5.032-1+b2) misses the bench's wake-up
  Verilator 5.046 2026-02-28 rev conda-forge build 0: PASS: the wait woke at 10

The bench's order dependence at that handshake stands in
``signoff/pending`` as a weakness (``bench_checkpoint_order``), since the
bench is locked. In copies, polling at each falling edge in place of the
``wait`` passed all twelve runs under both releases on the RTL of both
levels, and under 5.032 on the top's routed netlist. A second variant,
clearing the flag with a non-blocking assignment, failed ``channel`` and
``overflow`` under 5.032 and was dropped.

Clean checkout
--------------

``make -k signoff`` and then ``make handoff handoff-check`` ran from a clean
checkout of 005653c. Sign-off took 99.5 minutes, 31 of them beside the CI
run below, and passed every target: ``hag_part``, ``hag`` and ``hag_eco1``
gave SIGNOFF PASS with their records compared, with run 020's and run 021's
figures, and every own check passed.

::

  SIGNOFF PASS hag_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS hag: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS hag_eco1: 31 passed; not applicable: lock, rebuilt, faults
  handoff check: PASS

The lock check has nothing to compare in a checkout outside the project's
folder, as in run 021. The hand-off took 5.0 minutes and read back the
figures above line for line. Its LEF, netlists, Liberty, SDC and budgets
are byte-equal to the working build's. The SPEF files differ only in their
date line and the GDS files only in the time stamps of their library and
cell records.

A first clean run of 42eb764 stopped at ``signoff-part``, whose rule named
``/result.txt``: the simulator check's folder was set after the levels'
rules, which expand their prerequisites where they are read. 005653c sets it
before them.

CI
--

``.ci/run`` passed on a clean clone of 005653c with an empty ``HOME`` in
30.9 minutes, beside the clean sign-off run (25.4 minutes alone in run 021).
It ran ``make check-simulator`` first. A first attempt that also emptied
the environment lost ``FLOW_HOME`` and failed in synthesis, and was
discarded.

Not run
-------

- The synthesised netlists were not simulated under 5.032.
- Which Verilator release first samples a ``wait``'s operand at the
  suspension was not established. Only 5.032 and 5.046 were run.
