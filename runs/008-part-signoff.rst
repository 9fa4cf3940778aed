008: partition clock tree, routing and first sign-off
=====================================================

The partition was taken from its committed placement to GDS with the new
``cts-part``, ``grt-part``, ``route-part`` and ``final-part`` targets, its
views were written from the routed database, and the whole sign-off was run
on it. From placement to GDS the flow takes about 40 s at 6 threads, and
sign-off about 9 minutes.

Clock tree
----------

Left to itself, the tree builder dragged each channel gate into its own
cluster, deep in the tree, and hung the FIFO macros on a leaf buffer about
0.5 ns ahead of the registers. We now fix the channel gates at the centre of
the channels' registers before the tree, and after it give the macros a
buffer of their own, fed from the tree net that brings them 1.0 ns ahead of
the registers' mean latency::

  fifo clock: registers' mean latency 1.662 ns, macros at 0.728 ns

The macro's input hold times are long and its setup times negative, so the
larger advance pays on both sides of the macro (routed, extracted at
nominal capacitance):

.. list-table::
   :header-rows: 1

   * - FIFO clock advance
     - read registers, setup at slow (ns)
     - macro inputs, hold at fast (ns)
     - macro inputs, setup at slow (ns)
     - hold buffers
   * - 0.5 ns
     - +0.875
     - +0.090
     - +4.183
     - 121
   * - 1.0 ns
     - +1.313
     - +0.165
     - +4.009
     - 98

Faults found before the sign-off run
------------------------------------

A first run of the slack and electrical checks failed on the ports at the
scan chains' ends::

  fail port_buffers: 6 ports meet logic with no buffer or pad between:
  scan_in_i[0], scan_in_i[1], scan_in_i[2], scan_in_i[3], scan_out_o[2] and 1 more

The chains are stitched after the ports are buffered, so their ends met a
flop at the pin. Before global routing the flow now gives every such port a
buffer of its own (7 ports).

The flow's own routed timing first disagreed with sign-off's by 0.4 ns of
clock latency. The router's extraction leaves the timer without parasitics
unless the SPEF is written and read back, and the platform's wire settings
leave 2 ohm cuts in the database against the technology LEF's 20. The
route report and the views now extract with the LEF's cut resistance and
read the SPEF back. The flow then reads +0.777 ns of setup and +0.074 ns of
hold, against sign-off's +0.679 and +0.098 ns at its wider corners.

Sign-off
--------

The first full run failed on two checks::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input":
        cfg_addr_i[0], cfg_addr_i[1], cfg_wdata_i[16], cfg_wdata_i[17], cfg_wdata_i[18] and 13 more
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for hag_part: run once with --record, and commit it
  SIGNOFF FAIL hag_part (not signed off): 27 passed; failed: structure, record

A second run with ``--record`` wrote the partition's figures to
runs/signoff.csv, and a third, with the unread inputs in signoff/pending,
ends::

  OPEN  structure    5 of 6 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF OPEN hag_part (not signed off): 28 passed; open: structure

The unread inputs are ``cfg_addr_i[1:0]`` and
``cfg_wdata_i[31:16]``: the register block decodes word addresses and holds
no field above bit 15, so synthesis drops those bits. They need an
``[[allow]]`` entry in the locked sign-off configuration, or narrower ports
in the RTL of ``hag_part`` and ``hag_part_regs``, and stand in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - first check run
     - sign-off
   * - electrical
     - FAIL (port buffers)
     - PASS
   * - record
     -
     - PASS (recorded)
   * - structure
     -
     - OPEN (18 unread inputs, pending)
   * - setup slack, slow corner
     - +0.717 ns
     - +0.679 ns
   * - hold slack, fast corner
     - +0.092 ns
     - +0.098 ns
   * - clock latency, skew (slow)
     -
     - 1.653 ns, 0.149 ns
   * - router violations, DRC, LVS
     -
     - 0, PASS, PASS
   * - static drop
     -
     - 0.06% (0.72 mV)
   * - power, workload
     -
     - 21.27 mW

Every other check passed: 21,825 cells on 0.906 mm2 of core at 71.2% with
the macros, 1,068 mm of signal wire with 165,976 vias.

Fourth run
----------

With the two register-bus bit groups listed under ``[[allow]]`` with their
reasons, in place of the pending row, the whole run passes::

  PASS  structure    7 of 7 items passed, 7 s
          note: unread inputs that are listed: 18
  SIGNOFF PASS hag_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Not checked
-----------

- Metal density, which the kit's deck leaves out unless asked.
- 191 of 8,625 compare points of the RTL comparison, multiplier products
  among them, rest on 20,000 random cycles rather than a proof.
- The inside of the FIFO macros, which are the kit's black boxes.
- Static drop only, with ideal supplies at the TopMetal1 pins, and no
  glitch power.
