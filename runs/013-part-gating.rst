013: partition with its FIFO read side and merge gated
======================================================

Run 012 measured that synthesis gates 560 of the partition's bits, rather
than 240, once ``u_fifo.*`` and ``u_merge.*`` join ``u_regs.*`` in the units
that it may gate, and that the partition's idle power then falls by
3.15 mW. The synthesis script also stopped putting a gate behind a planned
one. The partition was rebuilt from synthesis to GDS, its views written one
corner a session, and its whole sign-off run repeated.

Synthesis::

  [SEQ-011] module hag_part: 77 clock gates for 560 bits, of which 24 keep a
  multiplexer; no gate for 22 bits in small sets and 0 with a late or
  untimed enable

The die shrank from 820 x 1126.44 um to 820 x 1122.66 um (17,675 cells, was
18,084).

Fault found by the first sign-off run
-------------------------------------

The first whole run failed ``structure``, ``equiv`` and ``rtl`` on a loop
through ``scan_out_o[3]``::

  fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (hold4521)
  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out_o[3]

Hold repair had left a delay cell (``hold4521``) driving the port's net.
The port buffer that the flow adds before global routing then moved the
port to a new net and left the delay cell on a net that still carried the
port's name, so the written netlist joined the two. The port buffer of an
output now moves the cells to the new net and drives the port's own net
(``flow/scripts/hag_part_ports.tcl``).

Sign-off
--------

The second run, with ``--record``, passes::

  SIGNOFF PASS hag_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  figures: synth_cells=17675 die_area_um2=9.2058e+05 cell_area_um2=3.3923e+05
  wire_length_um=1.0339e+06 power_mw=19.743 period_ns=8 setup_slack_ns=0.99323
  hold_slack_ns=0.08434 timed_endpoints=16378

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 013
   * - cells after synthesis
     - 18,084
     - 17,675
   * - setup slack, slow (ns)
     - +0.679
     - +0.993
   * - hold slack, fast (ns)
     - +0.098
     - +0.084
   * - power, workload (mW)
     - 21.27
     - 19.74

The top reads the views of this run (``build/hag_part/views``).
