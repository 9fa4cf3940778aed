004: first top placement and the ADC rows
=========================================

The top was placed at full size from the flow's ``place-top`` target, first
with views written from an early partition placement, then with the views of
the partition flow. Placed timing is at the slow corner with scan flops, clock
gates, 5% derates, 0.25 ns of setup uncertainty and ideal clocks.

The first placement missed by 3.2 ns. Every failing path ended at one of the
register file's request registers for a partition:

::

  u_regs.addr_q[7]/CLK                     0.000
  rebuffer14502/Y (sg13g2_inv_1)           6.294
  _080042_/Y (sg13g2_a22oi_1)  0.297 pF    9.323
  u_regs.cfg_wdata_o[42]/D                10.427  arrival, 7.232 required
                                          -3.195  slack (VIOLATED)

The register had been placed at y = 7.6 um, in the ADC rows under
``u_part1``, a partition's height away from the logic that feeds it and from
the partition pin that it drives. Global placement pushes cells out of the
partitions to the nearest free rows, and for cells that start near the middle
of a partition those are the ADC rows. Repair then left a 1.6 mm wire on a
single gate.

The macro script now covers the ADC rows with a soft blockage. Global
placement keeps out of it, while the port buffers that repair adds later are
still legalised there. A 10 um halo on the partitions' south edge followed,
to keep cells off their ``adc_i`` pins.

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - cells
     - utilisation
   * - ADC rows open
     - early placement
     - -3.195
     - -40.247
     - 
     - 
     - 
   * - soft blockage
     - early placement
     - +0.245
     - 0
     - -0.021
     - 76,967
     - 57.4%
   * - soft blockage
     - partition flow
     - +0.089
     - 0
     - +0.199
     - 
     - 
   * - soft blockage, south halo
     - partition flow
     - +0.103
     - 0
     - -0.042
     - 76,757
     - 57.3%

Utilisation is standard-cell area over the core less the partitions, the
banks, their halos and the channels between the partitions. The worst paths
are now the coincidence compare (``u_coinc.input_data[35]`` to
``u_coinc.out_coinc_o``, +0.103 ns), the table read into the direction sums
(``u_coinc.out_mask_o[2]`` to ``u_dirsum.read_group[187]``, +0.224 ns) and
the store's write pointers to the bank enables of the far banks
(``u_store.raw_wptr[21]`` to ``u_store.u_group1.u_bank1.u_macro/A_MEN``,
+0.247 ns).

Two builds from a clean folder gave the same netlist and the same DEF, byte
for byte, at six threads.

Not checked
-----------

Hold is shown before any repair and with ideal clocks. The tree, routing and
the static drop are not run.
