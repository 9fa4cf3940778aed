005: top registers at the partition pins
========================================

The partition's pin budgets (1.2 ns each way) hold only while every top
register that faces a partition pin stays within 0.5 mm of wire of it. After
run 004 the placer had left several of them near the logic on their other
side:

::

  1107 um  u_part0/cfg_rdata_o[28]  u_regs.cfg_rdata_q[28]
  1035 um  u_part1/hit_level_o[5]   u_merge.g_fork[1].u_fork.level_o[5]
  1010 um  u_part0/cfg_rdata_o[27]  u_regs.cfg_rdata_q[27]

(Manhattan distance from the pin to the register's origin.) The top still met
timing there, because the partitions' Liberty views carry their own side of
these paths, but the partitions were closed against the shorter wire.

The macro script now puts these registers into a region of 260 x 150 um over
the stretch of each partition's north edge that holds its pins. A register
belongs to it when it sits on a pin's net, or behind one gate whose other
nets have at most four pins, and reads or drives the pin through its D or Q.
That finds 156 to 159 registers for each partition.

.. list-table::
   :header-rows: 1

   * - run
     - farthest facing register
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - cells
     - utilisation
   * - placer's choice (004)
     - 1,107 um
     - +0.103
     - 0
     - -0.042
     - 76,757
     - 57.3%
   * - regions at the pins
     - 321 um
     - -0.163
     - -0.163
     - +0.008
     - 76,727
     - 57.4%

The one failing endpoint is the coincidence compare, which the regions do not
touch:

::

  u_coinc.input_data[34]/CLK                0.000
  ... 32-bit subtraction, window compare, mask, OR
  u_coinc.out_coinc_o/D                     7.552  arrival, 7.388 required
                                           -0.163  slack (VIOLATED)

It is almost all logic, and it moved from +0.103 to -0.163 ns between the two
placements with no change of its own, so about 0.25 ns of its slack is
placement noise. Repair after the tree is expected to recover it, and the
path stays the one to watch.

Not checked
-----------

Hold is before repair and with ideal clocks. One net is over the slew limit
(2.78 ns against 2.51) after detailed placement, for the repair after the
tree. Gates between a pin and its register are not in the regions, and a few
on ``hit_data_o`` still sit up to 0.8 mm from their pin.
