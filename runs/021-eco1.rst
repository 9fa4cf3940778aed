021: release 1.4, the coincidence count as an ECO
==================================================

Run 021 adds ``COINC_COUNT`` at 0x028 and the ID 0x4841_4702 to release 1.3
(commit 4b59b92) as an ECO on its final top. Release 1.3's RTL, testbench and
scripts are unchanged; ``make`` rebuilds its databases with run 020's
figures. The RTL and testbench changes are patches in ``eco/``, and the
layout change is ``flow/scripts/hag_eco1.tcl`` on ``build/hag/final/hag.odb``.
Sign-off runs on ``signoff/hag_eco1.toml``, which includes the top's locked
limits and adds a ``[frozen]`` table and the ECO's own goals.

The patch
---------

The resynthesised patched RTL has 55,329 cells against release 1.3's 54,813
(synthesis's own counts), 16 registers more, but synthesis rebuilt the logic around
the change: 346 fewer ``nor2_1`` and 340 more ``nand2_1``, for instance. So
the ECO does not copy cones from that netlist. The cells that the change
needs are written against release 1.3's nets (``eco/hag_eco1_cells.sv``) and
synthesised alone with the same library and barred cells: 101 cells, 17 of
them flops and 2 clock gates. The resynthesised netlist stays the reference
for sign-off's equivalence check.

The first RTL patch ORed the count into the read mux. Its patch cells sat at
the D pins of ``rdata_q``, whose paths had 0.13 to 0.85 ns in release 1.3,
and the first layout missed by 1.915 ns there:

::

  u_regs.addr_q[9] -> ... _081504_ (nand4_1, slew 1.198 ns)
    -> u_regs.eco1_098 (a21o_1) -> u_regs.rdata_q[2]/D      -1.915 (slow)

The path from ``rdata_q`` to the AXI slave had 5.5 ns, so the count now joins
``rdata_o`` behind the answer register, and only the ID bits and the error
flag (2.2 ns) change at D pins. The specification says which cycle's count a
read returns.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - outcome at the ECO's extraction, or sign-off
   * - 1
     - count in the read mux
     - setup -1.915 ns at ``rdata_q[2]``
   * - 2
     - count behind the answer register
     - -1.743 ns at ``rdata_q[1]``: the patch loaded ``addr_q[8]`` directly
       (0.248 pF, 1.27 ns slew), and the read mux paths behind it slowed
   * - 3
     - a buffer at each start net's driver that the patch reads; the cells
       that drive a D pin beside their register
     - -0.146 ns inside the patch, repaired to +0.062 ns in two rounds;
       sign-off FAIL: fanout 16 at the count's gate, 223 ps clock slew,
       no parasitics for 42 nets and a power run that could not read them
       (new names with unescaped brackets), ``[frozen]`` layers that listed
       the routing layers as kept
   * - 4
     - a gate for each byte, a clock buffer amid each byte, escaped names,
       ``[frozen]`` layers TopMetal2 and TopVia2
     - SIGNOFF PASS, setup +0.124 ns; our scan shift check FAIL: "chain
       22: cut at u_regs.eco1_103 (sg13g2_a21o_1 pin X) after 1411 flops",
       because the read data split moved the hold delay cell on
       ``rdata_q[7]``'s scan link behind the patch
   * - 5
     - scan links stay with Q
     - the guard on start cells stopped the ECO: setup repair had moved two
       tie cells by a site to seat its buffers
   * - 6
     - start cells locked through repair, nets of start cells alone held
     - repair chained 30 buffers onto a bank's write data, -0.599 ns
   * - 7
     - repair may change only the patch's nets and start nets on missing
       paths
     - -0.075 ns left on release 1.3's write data into bank 3 of group 3,
       whose nets were still held
   * - 8
     - start nets on missing paths opened to repair
     - +0.056 ns; sign-off FAIL: ``rebuffer20612/A`` 2.566 ns against
       2.507 ns of slew, a start net that the patch's route had rerouted and
       that the ECO's rounds ignored
   * - 9
     - start nets over a slew or capacitance limit opened to repair; new
       flops chained by clock branch
     - SIGNOFF PASS, below

In layout 8 the patch session's rounds started at -0.250, +0.020, +0.047,
+0.048 and +0.056 ns, opening 32 and 15 start nets and routing 48, 14, 4
and 4 nets again. Its worst path was release 1.3's write data into bank 3
of group 3, which read +0.104 ns at the end of release 1.3's ECO. In layout
9 the new scan order changed the patch's route: the first round started at
-1.040 ns with four nets over a limit, opened 43 start nets and routed 34
nets again, and the second started at +0.063 ns with no violation. The
shift and func sessions started clean.

Release 1.4
-----------

Layout 9 is release 1.4, signed off with ``--record``:

::

  PASS  frozen       7 of 7 items passed
  PASS  goals        9 of 9 items passed
  figures: ... power_mw=134.38 ... setup_slack_ns=0.10819 hold_slack_ns=0.10902
  SIGNOFF PASS hag_eco1: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``hag``, run 020)
     - release 1.4 (``hag_eco1``)
   * - setup, slow corner
     - +0.125 ns
     - +0.108 ns
   * - hold, fast corner
     - +0.109 ns
     - +0.109 ns
   * - power on the workload
     - 134.31 mW
     - 134.38 mW
   * - cells added, moved, removed, resized
     -
     - 142, 0, 0, 0
   * - nets rerouted
     -
     - 629
   * - synthesised cells (reference netlist)
     - 54,793
     - 55,329
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - scan flops in chains
     - 10,312
     - 10,329
   * - utilisation (``check-floorplan``)
     - 60.7% (placed)
     - 60.9% (final, ``--routed``)

Own checks on release 1.4's layout (``make simchecks-eco1
layoutchecks-eco1 check-floorplan-eco1``): scan shift through all 24
chains with 0 mismatches, four-state reset on the patched RTL and the
routed netlist with 0 unknown control outputs, fetch latency 6 cycles on the
routed netlist, EM 15.5% of the limit, TopMetal2 spacing clean, utilisation
60.9% and 9.60 um channels, the idle ratio 13.6% (13.12 mW idle against
96.28 mW on the workload, extracted parasitics; release 1.3: 13.11 against
96.18 mW), and flat timing with the partitions at +0.045 ns setup and
+0.094 ns hold over 169,415 cells in func and shift, as in release 1.3.

The region of the change in release 1.4's layout, drawn afterwards from the
same database (``make image-region-eco1``, run 022): the 142 new cells as
red squares and their 190 nets in red, the count's two clock buffers in
cyan, over the rest of the layout in grey. The cluster east of the middle is
the patch beside the register file. The buffers on the start nets that the
patch reads stand beside their drivers, west as far as the coincidence unit
and the packer.

.. image:: ../doc/images/hag_eco1_region.png
   :width: 700

CI
--

``.ci/run`` passed on a clean clone of b5ee6d5 with an empty HOME in 25.4
minutes, with the ECO's bench and mutants (``make function-eco1``, 484 s of
mutants at six threads) beside the other steps, while a clean ``make -k
signoff`` ran on the same machine.

Clean checkout
--------------

``make -k signoff`` in a clean checkout of b5ee6d5 with an empty build
folder took 87.1 minutes at eight threads, beside the CI run. It rebuilt
release 1.3's levels with run 020's figures (``hag_part`` and ``hag``
SIGNOFF PASS with the record compared, scan shift, four-state reset, fetch
latency 6, idle 13.6% at 13.11 against 96.18 mW, EM 14.3% and 15.5%,
TopMetal2 spacing, flat timing +0.045 ns over 169,272 cells), then the ECO,
whose sessions printed the same lines as in the working checkout, and
``hag_eco1`` gave SIGNOFF PASS with its record compared (32 checks). The
ECO's own checks passed as above: scan shift, four-state reset, fetch
latency 6, idle 13.6% (13.12 against 96.28 mW), EM 15.5%, TopMetal2
spacing, flat timing +0.045 ns over 169,415 cells, utilisation 60.9% and
9.60 um channels.

``signoff run signoff/hag_eco1.toml --release`` passed on the working
checkout's layout (32 checks).

Open
----

- The detailed route moved the wires of 629 nets for 162 whose pins the
  patch changed, and left release 1.3's worst path 0.041 ns shorter at the
  ECO's extraction (+0.104 to +0.063 ns; sign-off +0.125 to +0.108 ns).
  Holding the start's other wires while the patch's nets route would keep
  them; that was not tried.
- The count's flops stand up to 130 um from their first places, because
  the register file's neighbourhood has few gaps as wide as a scan flop.
- Hand-off views of release 1.4 (``make handoff``) were not built: the
  hand-off targets build release 1.3's levels. Run 022 builds them.

Targets of the ECO
------------------

The goals in ``signoff/hag_eco1.toml`` bound the frozen figures:

- ``cells_moved``, ``cells_removed`` and ``cells_resized`` at 0: the patch
  adds cells and rewires pins, and repair neither moves nor resizes a start
  cell.
- ``cells_added`` from 101 to 160: the patch's 101 synthesised cells, one
  buffer on each of the 17 start nets that it reads, one clock buffer for
  each of its two gates, and up to 40 more for repair (layout 3 added 24).
- ``nets_rerouted`` at most 1,000: the ECO changes the pins of about 200
  nets (162 for the patch, 46 in repair in layout 3), and the detailed route
  moves the wires of neighbours to fit them. Layout 3 rerouted 837 nets in
  all, about four neighbours for each changed net.

Checks that failed on a bad input
---------------------------------

- The four-state reset bench read ``ID`` on the patched RTL and failed:
  "xcheck: ID reads 48414702". It now takes the expected ID as a plusarg,
  release 1.3's by default.
- The scan shift check failed on layout 4 (above).
- The testbench's fourteen wrong variants of the patch each failed a run
  (the testbench note).
