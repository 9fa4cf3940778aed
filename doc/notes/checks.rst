Own checks
==========

Besides the sign-off command, we run four simulation checks of our own on
the netlists that the router writes from the placed databases, and later from
the routed ones. Each is a make target, prints its figure in one line that
ends in ``pass``, ``PENDING`` or ``FAIL``, and keeps that line in
``result.txt`` beside its logs under ``build/simchecks``. ``make simchecks``
runs all of them.

A check fails when its figure misses the bar, unless ``signoff/pending`` has
a row with the check's own key, in which case it prints ``PENDING``. A
missing database, netlist, Liberty file or log, a line that cannot be read, a
crash or a simulator exit code other than 0 fails the check, whatever the
figure. The databases are only read, so the targets never start a flow stage.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - bar
     - key
   * - ``scan-sim-part``
     - mismatches and resets during shift, ``hag_part``
     - 0
     - ``scan_shift_part``
   * - ``scan-sim-top``
     - mismatches and resets during shift, ``hag``
     - 0
     - ``scan_shift_top``
   * - ``xcheck``
     - unknown values on control outputs, RTL and netlist
     - 0
     - ``xcheck_rtl``, ``xcheck_netlist``
   * - ``latency-netlist``
     - ``ro_latency_cycles`` on the top's netlist
     - at most 7
     - ``ro_latency_netlist``
   * - ``idle-power``
     - ``idle_power_ratio``, standard cells
     - at most 15%
     - ``idle_power_ratio``

``SIM_PART_DB`` and ``SIM_TOP_DB`` name the databases, and the SDC beside
each one is used for power. Each netlist is written from a copy of its
database, and power reads that copy, so that a flow stage which rewrites a
database during the runs cannot mix two layouts. ``SIM_PART_SPEF`` and
``SIM_TOP_SPEF`` give extracted parasitics, without which power uses
placement estimates. The commands of the simulator and the router are in
``tools/simchecks.mk``.

Cell models
-----------

Two sets of cell models are used:

- the kit's Verilog models without their timing, for the four-state reset
  check, since their tables give the kit's own handling of unknown inputs;
- models written from the typical Liberty by Yosys, with a model of the
  clock gate (``sim/sg13g2_slgcp_1.v``) that Yosys leaves out, for every run
  that must count edges exactly. Their flops update after every process of
  the edge has run, so that a clock buffer or gate in front of a flop cannot
  let it see the new value of its neighbour. This matters once the clock
  tree is built.

The SRAM macros use the kit's functional models in every run.

Scan shift
----------

``scripts/scan_chains.py`` first traces every chain in the netlist, from
``scan_out_o[k]`` back through buffers and inverters, scan flop by scan flop,
to ``scan_in_i[k]``. It fails on a chain that is tied, cut, looped or that
starts at another input, on a scan flop that is on no chain or on two, on a
plain flop other than the reset synchronisers (``SCAN_EXCLUDE`` of the top's
flow settings), on a synchroniser flop inside a chain, and on a scan enable
that does not come from ``scan_en_i``. It writes the chain lengths and the
list of nets on every flop's ``RESET_B`` pin for the simulation.

``sim/scan_shift_tb.sv`` then holds ``scan_en_i``, ``test_mode_i``,
``rst_ni`` and ``rst_axi_ni`` at 1, drives ``scan_clk`` (40 ns) into
``clk_i`` and ``clk_axi_i`` and shifts all chains at once. Each chain gets
zeros, ones and zeros again, each long enough to fill the longest chain, so
that every position holds a zero and a one, and then a scrambled stream three
chain lengths long that differs between chains. At every shift each
``scan_out_o`` bit is compared with its ``scan_in_i`` bit delayed by the
chain's length. Every reset pin is watched from the first edge on, which is
the case DR-09 of the design review: a reset pin that is not high at any time
counts as a reset during shift.

At the top the partitions are black boxes, so ``sim/hag_part_scan_stub.sv``
stands in for each with two shift stages per chain, which shift only while
its ``scan_en_i`` and ``test_mode_i`` pins are high. Chains 16 to 23 are
checked in full, and chains 0 to 15 from the ports through the top's wiring
to the partition pins and back. The partitions' own chains are checked on the
partition netlist by ``scan-sim-part``. The partition's ``rst_ni`` pins are
in the reset watch of the top.

Four-state reset
----------------

``sim/xcheck_tb.sv`` runs ``hag`` with every register and memory word
starting unknown, once as RTL (``xcheck-rtl``) and once as the netlists of
the top and the partitions (``xcheck-netlist``). Both resets are held low for
20 ``clk`` cycles with both clocks running, longer than the 16 ``clk`` and 8
``axi_clk`` cycles of the specification (Rangitoto-HAG specification, Clocks,
resets and modes), and released together at a falling ``clk_i`` edge. From
the release on, for about 740 cycles, these outputs must never be unknown or
floating at a falling ``clk_i`` edge:

- ``ro_valid_o``, ``axi_awready_o``, ``axi_wready_o``, ``axi_arready_o``,
  ``axi_bvalid_o``, ``axi_rvalid_o``, ``axi_bresp_o``, ``axi_rresp_o``;
- ``scan_out_o``, with ``scan_en_i``, ``test_mode_i`` and ``scan_in_i`` held
  at 0;
- ``ro_data_o`` while ``ro_valid_o`` is high, and ``axi_rdata_o`` while
  ``axi_rvalid_o`` is high.

So that the data outputs are seen at all, the testbench reads ``ID``,
enables every ring and the merge, enables lane 0 of partition 0, sends one
pulse and reads the readout with ``ro_ready_i`` high. A run that sees no
readout word or no AXI response fails, and so does an access that gets no
answer in 100 ``axi_clk`` cycles.

Fetch latency
-------------

``latency-netlist`` runs the testbench's ``latency`` run (Testbench, Runs) on
the netlists of the top and the partitions, or with ``LATENCY_PART=rtl`` on
the top's netlist with the partitions as RTL. It reads the run's single line
``FIGURE ro_latency_cycles N``, the worst of the sixteen banks. The bar is 7
cycles (Rangitoto-HAG specification, Readout). With the figure met, the run
must also end in ``BENCH PASS`` with exit code 0.

Idle power
----------

``idle-power`` compares the standard-cell power of the testbench's ``idle``
run with that of its ``workload`` run, each over its own window:

- workload: from the write response that sets ``PERF_CTRL.run`` to that of
  the write that clears it, as seen on the AXI ports (10,012 cycles);
- idle: while the run checks that ``ro_valid_o`` stays low (3,504 cycles).

The idle run draws every channel's pedestal afresh in every cycle from one
LSB below to one LSB above its nominal value, so that the pin registers and
restorers of the disabled channels see a real input. The workload run's
pedestal is steady, as before. The bench's own note gives the run
(Testbench, Noisy pedestal).

``sim/activity_window.sv`` marks these windows beside the testbench. Each run
first goes through the RTL to find the start of its window. It is then run
on the netlists of the top and of the partitions with switching activity
written from that start, and stopped at the end of the window. The netlist
run must open its window at the same time, and the activity's length must
equal the window's.

Power is taken by the router's power analysis with the activity annotated,
at the typical corner (1.20 V, 25 C), with placement parasitics or an
extracted SPEF when one is given. Each level is timed with its func
constraints (``constraints/hag_func.sdc``, ``constraints/hag_part_func.sdc``)
with the tree built, not with those that its database was last written
with: the power of a clock network follows the period that the constraints
give its clock, whatever the activity says, and the shift mode's scan clock
of 40 ns made release 1.0's top tree five times cheaper (run 019). Each
report lists the clocks that it was timed with, and the verdict fails one
whose clocks are not the func clocks given to it (clk 8 ns, axi_clk 16 ns),
or that lists none. The top's database gives the top's cells
(``hag_tb/dut``), and the partition's database is read once for each of
``u_part0`` to ``u_part3`` with that instance's activity. Standard-cell power
is the total less the macro and pad groups, so the banks, the FIFO macros
and the partition blocks at the top are left out. At least 90% of the pins
must have activity, or the check fails. The figure is the idle sum over the
workload sum, and the bar is 15%.

Note that the sign-off command's own power check reads the run named
``workload`` for the whole design. Ours adds the idle run and the ratio,
which it does not make.

Tests of the checks
-------------------

``tests/test_simchecks.py`` feeds each check a broken input and expects it to
fail:

- a copy of a small scan netlist (``tests/cases/simchecks/scan_case.v``)
  with one chain cut, which the trace rejects, and one in which a flop's
  reset follows a chain position, which the shift simulation rejects with
  resets and mismatches;
- a copy of the AXI slave whose ``bvalid_q`` has lost its reset, which the
  four-state RTL run rejects;
- logs and power reports with a latency of 8, an idle ratio of 20%, a
  missing figure, a missing power row, unannotated activity, a run that
  exercised nothing, a scan clock of 40 ns, a func clock of another period,
  or no clock listed.

The small scan netlist must pass as it stands.

Layout checks
-------------

Three more checks read the layout and the sign-off runs' own outputs for
what the sign-off command leaves to us. Each is a make target that builds
nothing and prints its figure and a last line that ends in ``PASS``,
``PENDING`` or ``FAIL``. The same rules hold as for the simulation checks.
A miss fails unless ``signoff/pending`` lists the check's key, and a missing
file, a line that cannot be read, a shape that cannot be found or a tool that
stops early fails the check whatever the figure. ``make layoutchecks`` runs
all of them, and the router's commands are in ``tools/layoutchecks.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - bar
     - key
   * - ``em-part``
     - worst DC current density in the supply grid of ``hag_part``, as a
       share of its limit
     - 100%
     - ``em_hag_part``
   * - ``em-top``
     - the same for ``hag``
     - 100%
     - ``em_hag``
   * - ``tm2-spacing``
     - places where a TopMetal2 line wider than 5 um has a neighbour closer
       than 5 um over a parallel run longer than 50 um
     - 0
     - ``tm2_spacing``
   * - ``flat-timing``
     - worst setup and hold slack of ``hag`` with the partitions linked in
     - 0 ns
     - ``flat_timing``

Electromigration
~~~~~~~~~~~~~~~~

The sign-off run's ir check writes, for each supply net, the current in
every resistor of its grid model (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, in amperes), but judges only the drop. ``em-part``
and ``em-top`` read these files from ``build/signoff/hag_part`` and
``build/signoff/hag`` (``EM_PART_OUT``, ``EM_TOP_OUT``), together with the
DEF that the same run exported (``layout/final.def``), and compare each
current with the technology LEF's ``DCCURRENTDENSITY``:

.. list-table::
   :header-rows: 1

   * - layers
     - limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1, TopMetal2
     - 15 and 16 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
   * - TopVia1, TopVia2
     - 1.4 and 10 mA a cut

A resistor between two nodes of one layer is a wire segment. It is matched
to the special wire or supply pin that holds both nodes, and its current is
divided by that shape's width across the segment's longer side (the solver
also joins nodes at a slant across a wide stripe). Where a segment runs
from one shape into an overlapping one, the narrower width is taken. A
resistor between two layers is a via. The solver may split one via array
into several resistors, so the currents of all resistors that meet the same
placed via are added and divided by its number of cuts, which is read from
the DEF's via definitions (``ROWCOL``) or the LEF's. On the top layers the
solver joins a via to the nearest node of each layer, up to a few um outside
the via, so a via resistor whose nodes lie outside every via is given to
the nearest via within 10 um of both nodes.

Supply pins are placed from their LEFs: the SRAMs' ``VDD!``, ``VDDARRAY!``
and ``VSS!``, the partitions' TopMetal1 pins at the top, and the standard
cells' own ``VDD`` and ``VSS``. A segment that lies only on a standard
cell's pin carries that cell's current alone, on metal that the library
sized, so its worst density is printed but not judged. Segments on the rails
themselves are judged.

A resistor that lies on no wire, pin or via of the layout fails the check,
as do a layer without a limit and a limit given as a table, which the
script does not read. The output gives, for each layer, the limit, the worst
density, its share of the limit, the number of segments or vias over it and
the place of the worst.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5 um between a TopMetal2 line wider than
5 um and any other TopMetal2 shape that runs beside it for more than 50 um.
It binds only on wide lines, so the top's straps are drawn 4.8 um wide
(Rangitoto-HAG physical design, Top level, Power grid). The check guards
that choice, since two straps or a strap and a pin shape that overlap make a
wider line.

``tm2-spacing`` reads the top's GDS (``build/hag/final/hag.gds``) once it
exists, and until then the newest DEF of the top (final, else placed), with
the special nets, the block pins and any signal wire on TopMetal2, and the
TopMetal2 pins of the macros from their LEFs. All shapes are merged, a line
counts as wide where it survives shrinking by 2.5 um on each side and
growing back, and the merged shapes are then checked against the wide lines
for a space under 5 um with a projection over 50 um. In the GDS, TopMetal2
is layer 134/0, less the inductor layer 27/0, which the rule leaves out. The
check prints the widest line, the number of wide lines and the least space
between any two shapes over a run longer than 50 um, then each violation.

Clock-path slew
~~~~~~~~~~~~~~~

Neither level's constraints limit the slew on clock paths: no
``set_max_transition -clock_path`` stands in any of the four SDC files. So
there is no bar of our own for the clock tree's slew, and no target. The
clock pins' slew is bound only by Liberty's limits, which the sign-off
command's electrical check judges.

Flat timing
~~~~~~~~~~~

The sign-off run of the top times each partition by its Liberty view, so it
sees neither the partition's own paths under the top's clock tree nor the
real wire at both ends of a boundary path. ``flat-timing`` times the whole
design in ``sta`` (``scripts/flat_timing.tcl``). It reads the top's final
netlist and links the partition's final netlist under each of ``u_part0``
to ``u_part3``, reads the top's SPEF and then the partition's SPEF once for
each instance with ``read_spef -path``, and reads the top's SDC of the mode.
The clocks are propagated (``clock_tree_built``), so the top's tree and the
partitions' trees are timed together. Each mode (func, shift) and corner
(slow with the slow libraries and SPEF, fast with the fast ones) is a
session of its own, which writes the setup and hold WNS and TNS, the worst
paths through a partition pin, and the number of failing endpoints of such
paths.

The netlists are ``layout/final.v`` and the SPEFs
``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` of both
sign-off runs (``FLAT_PART_OUT``, ``FLAT_TOP_OUT``). Until all eight files
exist, the placed databases stand in (``FLAT_PART_DB``, ``FLAT_TOP_DB``): the
router writes each one's netlist and the parasitics that it estimates from
placement as SPEF, and the clocks stay ideal. The output then says that its
parasitics are estimated, and those figures are never reported as
extracted. ``FLAT_SOURCE=extracted`` forces the routed files, and fails if
one is missing.

The check fails if any driver that has a load and is not held constant has
no parasitics, if the timer prints a warning or an error, if a session ends
without its last line, or if the runs mix extracted and estimated
parasitics. Note that with the clocks propagated, the port budgets of the
top's SDC count from the mean arrival of every register, the partitions'
included, not the top's alone as in the sign-off run.

Tests of the layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/test_layoutchecks.py`` runs each check on small inputs in
``tests/cases/layoutchecks``:

- a grid of one Metal1 rail, one Metal2 stripe and a via array of five
  cuts (``grid.def``), whose currents pass (``VDD.current.csv``) and fail
  once the rail carries 0.6 mA (``over``); copies with a via over its limit,
  a segment off the layout, a via resistor 20 um from the via, an unreadable
  number and no current file fail, and one whose via nodes lie 3 um outside
  the via passes;
- two TopMetal2 straps 4 um apart, which pass at 4.8 um wide
  (``straps.def``) and fail with one 6 um wide (``wide.def``); two
  overlapping 4.8 um straps fail as one 6 um line, a GDS of the wide pair
  fails, a parallel run of 40 um passes, and a missing DEF fails;
- a top of two registers around a one-register partition, whose netlists
  and SPEFs the test writes, timed by the real script in ``sta`` with the
  constraints in ``flat``: it passes at a 2.0 ns period (``tiny.sdc``) and
  fails at 0.3 ns (``tight.sdc``), and a result cut short, a timer warning
  and a missing partition SPEF fail.

A miss that ``signoff/pending`` lists prints ``PENDING`` in each test set.
