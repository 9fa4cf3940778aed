002: first placement of the partition and its FIFO read registers
=================================================================

The partition was placed from the committed scripts at ``TAPS`` = 6 and timed
at the slow corner with scan flops, clock gates, 5% derates, 0.25 ns of setup
uncertainty and ideal clocks. All of the worst paths ran from a FIFO macro's
read port to its read register:

::

  u_fifo.u_sram_hi.u_macro/B_DOUT[17]   6.902  (clock-to-output, derated)
  max_cap4890/X (sg13g2_buf_2)          0.235
  rebuffer1628/X (sg13g2_buf_8)         0.196
  u_fifo.capture_q[49]/D                7.333  arrival, 7.423 required
                                        0.089  slack (MET)

The placer had pulled the read registers towards their readers, up to a few
hundred microns from the pins, and repair then put buffers on the wire. The
``TAPS`` = 3 netlist, with a smaller core, missed by 0.234 ns on the same kind
of path (``u_fifo.capture_q[23]``).

The macro's read leaves only about half a nanosecond, so the macro script now
fixes each read register in the channel row next to its ``B_DOUT`` pin before
global placement. The registers are found through the nets at the pins, and
those of each macro fill one row, in the order of the pins.

.. list-table::
   :header-rows: 1

   * - TAPS
     - read registers
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - utilisation
   * - 6
     - placed by the placer
     - +0.089
     - 0
     - -0.240
     - 56.4%
   * - 6
     - fixed at the pins
     - +0.515
     - 0
     - -0.338
     - 56.4%
   * - 3
     - placed by the placer
     - -0.234
     - -0.234
     - -0.235
     -
   * - 3
     - fixed at the pins
     - +0.515
     - 0
     - -0.368
     - 56.8%

The read paths now end at +0.515 ns. The worst paths after them run through
the partition merge's pick of the earliest lane and its pop, from a
channel's frontier register to the merge output and back to the channels'
output registers (``hag_part_merge``, from ``g_lane[6].u_channel.lb_q[26]``
to ``u_merge.out_rec_q[0]`` at +0.64 ns and to
``g_lane[2].u_channel.out_charge_q[11]`` at +0.57 ns). They are the first
logic to watch once the tree and routing are in.

Not checked
-----------

Hold is shown before any repair and with ideal clocks; the tree, hold repair,
routing and the power grid's drop are for the next stage. The views written
from this placement have ideal clocks, so the top can use them for its
floorplan but not for its timing.
