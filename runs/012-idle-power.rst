012: idle power by unit, and the gates it takes
================================================

The idle power ratio stood at 27.4% on the placed netlists at ``TAPS`` = 2
(run 007), against a bar of 15% (Own checks, Idle power). We broke the power
of both windows down by instance, repeated the check on netlists with their
clock trees, found why synthesis gates only 128 bits of the top, and measured
the synthesis changes on synthesized netlists. All runs use the testbench's
windows of the check (10,012 workload and 3,504 idle cycles) at the typical
corner. Trial scripts, constraints and netlists are under ``build/idle``.

Measured ratio
--------------

``make idle-power`` with ``SIMCHECKS`` under ``build/idle`` and the databases
copied there first:

.. list-table::
   :header-rows: 1

   * - netlists
     - workload (mW)
     - idle (mW)
     - ratio
   * - both placed, placement parasitics (as run 007)
     - 76.58
     - 21.00
     - 27.4%
   * - partition routed with extracted parasitics, top after its clock tree
       with placement parasitics
     - 111.28
     - 40.79
     - 36.7%

The first row repeats run 007 exactly. The second is the figure that counts,
since the placed netlists have no clock tree. Their trees are 19.97 mW of the
40.79 mW idle.

Breakdown
---------

Power by instance from the second run, summed by unit. Registers are counted
as clocked in idle when their internal power is over 1 uW. Logic and tree
cells carry no unit name in the flat netlists, so they stand in rows of their
own.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - registers
     - clocked in idle
     - idle (mW)
     - workload (mW)
   * - top
     - ``u_regs``
     - 2,157
     - 2,029
     - 5.40
     - 5.52
   * - top
     - ``u_store``
     - 2,722
     - 794
     - 2.11
     - 8.65
   * - top
     - ``u_merge`` forks
     - 500
     - 500
     - 1.41
     - 1.69
   * - top
     - ``u_merge`` behind its gate
     - 818
     - 0
     - 0.00
     - 2.33
   * - top
     - ``u_coinc``, ``u_dirsum``, ``u_packer``
     - 4,033
     - 3
     - 0.01
     - 3.93
   * - top
     - ``u_time``
     - 177
     - 177
     - 0.61
     - 0.62
   * - top
     - ``u_throttle``, ``u_axi``, synchronisers, ``part_offset_q``
     - 164
     - 164
     - 0.35
     - 0.34
   * - top
     - clock gates
     -
     -
     - 0.11
     - 0.15
   * - top
     - clock tree
     -
     -
     - 9.84
     - 16.98
   * - top
     - logic
     -
     -
     - 0.44
     - 10.74
   * - partitions
     - FIFO read registers (``pf_data_q``, ``capture_q``, ``out_data_o``)
     - 1,280
     - 1,280
     - 3.41
     - 4.15
   * - partitions
     - FIFO pointers and level
     - 164
     - 164
     - 0.44
     - 0.80
   * - partitions
     - restorers (``acc_q``)
     - 512
     - 512
     - 1.47
     - 1.42
   * - partitions
     - channels behind their gates
     - 6,272
     - 40
     - 0.12
     - 18.69
   * - partitions
     - ``adc_q``
     - 320
     - 320
     - 0.87
     - 1.17
   * - partitions
     - ``time_q``, ``stamp_q``, ``hit_wmark_o``
     - 384
     - 384
     - 1.27
     - 1.18
   * - partitions
     - ``u_merge``
     - 252
     - 252
     - 0.68
     - 0.90
   * - partitions
     - ``u_regs``
     - 1,252
     - 292
     - 0.79
     - 0.87
   * - partitions
     - other registers
     - 44
     - 44
     - 0.12
     - 0.16
   * - partitions
     - clock gates
     -
     -
     - 0.33
     - 0.47
   * - partitions
     - clock tree
     -
     -
     - 10.13
     - 23.01
   * - partitions
     - logic
     -
     -
     - 0.84
     - 7.61

By kind, the idle power is 19.06 mW in registers, 19.97 mW in the trees,
0.44 mW in clock gates and 1.28 mW in logic. The registers' share is the
internal power of their clock pins, since their data do not move: each of
the 961 ``neighbour_o`` bits draws 2.65 to 2.69 uW. The tree adds about
2.2 uW at the top and 2.4 uW in a partition for every clocked register, from
the buffers whose branches end only at registers (7.97 mW at each level). The
buffers that also feed gates are 1.87 mW at the top and 2.17 mW in the four
partitions, and keep running whatever is gated below them.

Why synthesis gates 128 bits
----------------------------

Synthesis leaves the load multiplexer in place for a register whose
asynchronous clear is neither a reset input that it has been given nor a
timed signal, and a signal with a timing exception on its path counts as
untimed. Every core register of the top is cleared by ``core_rst_n``, the
output of ``u_rst_core``'s test bypass (``test_mode_i ? rst_ni :
stage_q[1]``). In the func constraints ``rst_ni`` has only its max-delay
exception, ``test_mode_i`` has a case value but no input delay, and
``u_rst_core.stage_q[1]`` starts the max-delay and hold exceptions to
``u_rst_core_axi``. The only set that got gates was ``cfg_rdata_q``, whose
enable is the partitions' ``cfg_ack`` pins. The partition is not affected,
because its registers are cleared from its own ``rst_ni`` port.

The register policy is not the cause. Each trial below ran the command line
of the ``synthesize`` function with a copy of the script or constraints:

.. list-table::
   :header-rows: 1

   * - trial
     - design
     - bits gated
   * - as committed
     - ``hag``
     - 128
   * - registers not kept, or free register policy
     - ``hag``
     - 128
   * - clock at 16 ns
     - ``hag``
     - 128
   * - both reset ports named as resets, or gates shut by the reset
     - ``hag``
     - 128
   * - every register of the top a candidate
     - ``hag``
     - 160
   * - ``hag_regfile`` alone, cleared from its port
     - ``hag_regfile``
     - 2,127
   * - ``hag_regfile`` behind ``hag_reset_sync``, func-style constraints
     - wrapper
     - 0
   * - the same with ``rst_ni`` and ``test_mode_i`` timed, no exception
     - wrapper
     - 1,841
   * - the same with the max-delay exception on ``rst_ni`` added back
     - wrapper
     - 0
   * - reset ports timed, their max-delay limited to the first stage
     - ``hag``
     - 128
   * - core-to-AXI reset exceptions left out, reset ports as committed or
       only given input delays
     - ``hag``
     - 128
   * - reset ports timed with their max-delay limited, core-to-AXI reset
       exceptions left out
     - ``hag``
     - 4,135
   * - as above, with only one of the two core-to-AXI exceptions left
     - ``hag``
     - 128

The setting that works
----------------------

The register settings of the synthesis script stay as they are, with the
register policy ``keep`` and every register kept. Synthesis reads a copy of the func constraints
(``build/idle/synth/hag_func_gating2.sdc``) whose reset section is::

  set_input_delay 0.0 -clock clk [get_ports {rst_ni test_mode_i}]
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_ni] -to [get_pins {u_rst_core.stage_q[0]*/D}]
  set_input_delay 0.0 -clock axi_clk [get_ports rst_axi_ni]
  set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_axi_ni] -to [get_pins {u_rst_axi.stage_q[0]*/D}]
  set_false_path -hold -from [get_ports {rst_ni rst_axi_ni}]

with the two lines from ``u_rst_core.stage_q[1]`` to ``u_rst_core_axi``
left out. In func the bypass is off, so the first four lines bind nothing
that the committed ones did not. Synthesis times no hold and bounds the
crossing at one core period anyway, so the crossing's exceptions can stay
in the constraints of the layout and sign-off. The measured build was::

  make TOP=build/idle/mk/hag TOP_SDC=build/idle/synth/hag_func_gating2.sdc TOOL_THREADS=2 build/idle/mk/hag/synth/hag.v
  make PART=build/idle/mk/hag_part 'PART_GATED=u_regs.* u_fifo.* u_merge.*' TOOL_THREADS=2 build/idle/mk/hag_part/synth/hag_part.v

.. list-table::
   :header-rows: 1

   * - level
     - build
     - gates
     - bits gated
     - cells
     - cell area (um2)
   * - ``hag``
     - as committed
     - 16
     - 128
     - 59,747
     - 982,930
   * - ``hag``
     - reset constraints changed
     - 526
     - 4,135
     - 51,681
     - 923,604
   * - ``hag``
     - the same, no gate behind a planned gate
     - 302
     - 2,356
     - 54,841
     - 945,600
   * - ``hag_part``
     - ``u_regs.*`` (as committed)
     - 36
     - 240
     - 18,086
     - 274,153
   * - ``hag_part``
     - ``u_regs.*``, ``u_fifo.*``, ``u_merge.*``
     - 77
     - 560
     - 17,677
     - 271,189

Cells count the macros and the partition blocks, and the area is that of the
standard cells. At the top, 2,084 of the 2,157 ``u_regs`` bits get gates, and
``u_store`` gets 272 more. The other 1,779 gated ``u_store`` bits already sit
behind planned gates, which would put two gates in series on their clocks.
The build without a gate behind a planned gate (``build/idle/synth/notbehind.tcl``)
avoids that, gates the same bits in idle and loses less workload power, so
it is the one to take. It differs from the committed script in one option of
its clock gating line. In the partition, ``pf_data_q``, ``out_data_o`` and
the merge's output registers get gates. Every build kept the same register
names and instances as the committed one (10,571 at the top, 2,620 in the
partition), by a comparison of their register records. All meet 8 ns by the
synthesis estimate.

Effect of each change
---------------------

The synthesized netlists of the changed level were run through both windows
beside the placed netlist of the other level, and their power was taken
without wire load. The change in mW against the synthesized netlist of the
committed build was then applied to the measured figures of the two runs
above. For the runs with trees, each register that stops also takes its
tree share from the breakdown, and each new gate adds one. The RTL changes
are estimated from the measured power of the registers that they stop. Their
workload saving is taken at the measured duty of ``read_q`` for
``capture_q`` (high in half the workload cycles), in full for the
register-bus registers, whose bus is taken as quiet in both windows, and at
half for the bank-group read data.

.. list-table::
   :header-rows: 1

   * - change, cumulative
     - cells idle / workload (mW)
     - found by
     - placed
     - with trees
   * - none
     - 21.00 / 76.58
     - measured
     - 27.4%
     - 36.7%
   * - top gating by synthesis, no gate behind a planned gate
     - -5.53 / -6.90
     - measured change, tree estimated
     - 22.2%
     - 30.8%
   * - partition FIFO read side and merge by synthesis
     - -3.15 / -2.53
     - measured change, tree estimated
     - 18.3%
     - 25.8%
   * - ``capture_q`` behind ``read_q``
     - -0.69 / -0.52
     - estimated
     - 17.5%
     - 24.7%
   * - partition register-bus registers
     - -0.74 / -0.74
     - estimated
     - 16.5%
     - 23.6%
   * - bank-group read data
     - -0.69 / -0.40
     - estimated
     - 15.6%
     - 22.4%

The top build with gates behind the planned ones saves the same idle power
(-5.53 mW) but 11.45 mW of workload, and gives 23.8% placed and 33.7% with
trees in the second row.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - enable
     - idle saved (mW)
   * - ``hag_hit_fifo``
     - ``capture_q``, 64 bits
     - a planned gate on ``read_q``, the read issued in the cycle before, so
       that the path from the macro stays free of logic
     - 0.69, and 0.62 of tree
   * - ``hag_part_regs``
     - ``cfg_rdata_o`` (32), ``drops_q`` (16), ``addr_q`` and ``wdata_q``
       (22)
     - ``req_q`` or ``cfg_ack_o`` for the read data, so that it still returns
       to zero, a registered drop event for ``drops_q``, ``cfg_req_i`` for
       the request registers
     - 0.74, and 0.66 of tree
   * - ``hag_bank_group``
     - ``rdata_o``, 64 bits a group
     - a read in this cycle or the one before, so that it still returns to
       zero
     - 0.69, and 0.55 of tree

The partition's synthesis gating needs no RTL change, only ``u_fifo.*`` and
``u_merge.*`` added to ``PART_GATED``.

What 15% takes
--------------

With all five changes the check as it stands, without trees, comes to about
15.6%. With the trees counted it comes to about 22.4%, at 21.3 mW idle
against 94.7 mW workload. For 15% the idle must lose another 7 mW. What is
left, with each unit's tree share:

.. list-table::
   :header-rows: 1

   * - remaining in idle
     - cells (mW)
     - with tree share (mW)
   * - restorers (``acc_q``) and ``adc_q``
     - 2.34
     - 4.4
   * - time registers: ``u_time``, partitions' ``time_q``, ``stamp_q``,
       ``hit_wmark_o``, forks' ``wmark_o``
     - 2.30
     - 3.9
   * - forks, other registers
     - 0.99
     - 1.8
   * - tree buffers that also feed gates
     -
     - 4.0
   * - clock gates, logic, throttle, AXI slave and the rest
     - 4.6
     - 7.2

The restorers, the time pipeline and the forks are the units that the plan
keeps ungated (Rangitoto-HAG specification, Clock gating), and the tree
costs nearly as much per clocked register as the register itself. So the
bar cannot be met with the trees counted unless one of these changes: the
restorers or the forks stop in idle, or the tree costs less per register.
Gating the forks' ``held_data_o`` on a transfer would save 1.3 mW with its
tree share, but puts the record pins' valid into a gate enable.

Not checked
-----------

- The synthesis changes were measured on synthesized netlists without
  placement or trees. Their placed and routed effect, and the tree effect of
  every change, are estimates.
- The changed constraints went through synthesis only. Layout, the clock
  tree with 300 to 500 more gates, equivalence and the sign-off RTL check
  were not run on the gated netlists.
- The RTL changes were not made.
- The partition's new gates on ``pf_data_q`` and ``out_data_o`` were not
  tried against the FIFO clock, which runs 1.0 ns ahead in layout.
- The top's run with trees read its clock-tree database with placement
  parasitics, not a routed one.
