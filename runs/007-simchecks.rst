007: simulation checks on the placed netlists
=============================================

The checks described in Own checks ran for the first time, with
``make scan-sim-part scan-sim-top xcheck latency-netlist idle-power``, on
netlists written from ``build/hag_part/place/hag_part.odb`` and
``build/hag/place/hag.odb`` at ``TAPS`` = 2. Scan, the four-state reset and
the fetch latency pass. The idle power ratio misses its bar.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - bar
     - result
     - wall time
   * - ``scan-sim-part``
     - 4 chains of 655 flops, 13,124 bits compared, 0 mismatches, 0 resets
     - 0
     - pass
     - 2 s
   * - ``scan-sim-top``
     - chains 16 to 23 of 82 to 1,495 flops and 16 partition chains through
       stubs, 204,847 bits compared, 0 mismatches, 0 resets
     - 0
     - pass
     - 10 s
   * - ``xcheck``
     - 0 unknown control outputs in 743 cycles, RTL and netlist, 6 readout
       words and 3 AXI responses checked
     - 0
     - pass
     - 2 s
   * - ``latency-netlist``
     - ``ro_latency_cycles`` 6, partitions as RTL and as netlist
     - at most 7
     - pass
     - 7 s
   * - ``idle-power``
     - ``idle_power_ratio`` 27.4%
     - at most 15%
     - pending
     - 5 min

The chain trace matches the chains of the physical design (Rangitoto-HAG
physical design, Scan): four equal chains of 655 flops in the partition, and
at the top 10,545 scan flops in chains of 82 (``axi_clk``) and 1,494 or 1,495
(``clk``), with the ten synchroniser flops ``u_rst_*`` kept out. The reset
watch covered 480 reset nets in the partition and 1,869 at the top, the
partitions' ``rst_ni`` pins included, and none went low during shift. The
partition check also passed on the database after the clock tree
(``build/hag_part/cts/hag_part.odb``), whose clock buffers and hold delay
cells lie in the chains' clock and data paths.

Idle power
----------

Standard-cell power at the typical corner with placement parasitics, in mW:

.. list-table::
   :header-rows: 1

   * - level
     - workload
     - idle
   * - top (``hag_tb/dut``)
     - 35.80
     - 10.52
   * - four partitions
     - 40.78
     - 10.48
   * - all
     - 76.58
     - 21.00

Nearly all the idle power is the internal power of flops whose clock runs.
Counting the flops whose clock net toggles in the idle window:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clocked at idle
   * - ``u_regs``
     - 2,157
     - 2,029
   * - ``u_store``
     - 2,722
     - 794
   * - ``u_merge``
     - 1,318
     - 500
   * - ``u_time``, ``u_axi``, ``u_throttle``, partition pins, synchronisers
     - 341
     - 341
   * - ``u_coinc``, ``u_dirsum``, ``u_packer``
     - 4,017
     - 0
   * - each partition
     - 2,620
     - 820

In ``u_regs`` only the 128 bits of ``cfg_rdata_q`` got clock gates in
synthesis, sixteen gates of eight bits each. ``neighbour_o`` (961
flops), ``dir_weight_o`` (744) and the other configuration words stay on
``clk_i``, although the specification gates configuration registers by their
write enables (Rangitoto-HAG specification, Clock gating). In each partition
the FIFO's read side (``pf_data_q``, ``capture_q``, ``out_data_o``, 320
flops), the ADC input registers (80) and the restorers clock every cycle.

By these counts, gating ``u_regs`` alone would take the ratio to about 22%,
since those flops clock in both runs. The row ``idle_power_ratio`` stands in
signoff/pending until the gates and the FIFO read side are mended and the
ratio is measured again on the routed netlists.

Not checked
-----------

- The flow rewrote the partition's placed database at the start of these
  runs and the top's during them. The figures above are from the last runs,
  on the current databases. The first idle power run, on the partition's
  earlier database, gave 27.3%. One run failed with only 61% of the top's
  pins annotated, because the top had been placed again between its netlist
  and its power analysis. Each netlist is now written from a copy of its
  database, which power reads too.
- No clock tree at either level, so the tree's own power is missing from
  both windows. The routed netlists and extracted parasitics are needed for
  the figure that counts (``SIM_PART_DB``, ``SIM_TOP_DB``, ``SIM_*_SPEF``).
- The top's scan run sees the partitions as stubs, so chains 0 to 15 are
  checked end to end only in two parts.
- The four-state netlist run takes the kit's cell models, whose flops could
  race a clock buffer in a routed netlist. It checks unknown values only.
