011: top clock tree, routing and first sign-off
===============================================

The top was taken from its placement to GDS with the new ``cts-top``,
``grt-top``, ``route-top`` and ``final-top`` targets, on the routed
partition's views and the coincidence compare of run 010, and the whole
sign-off was run on it with ``make signoff-top SIGNOFF_TOP_ARGS=--record``.
From placement to GDS the flow takes about 20 minutes at 6 threads, half
of it in the detailed route, and sign-off about 28 minutes.

Clock tree
----------

A first tree on the earlier netlist, with the planned gates fixed at their
registers, balanced every register of ``clk`` within 0.25 ns, the table
entries' 2,697 registers included, and delivered the partitions' ``clk_i``
1.6 ns early by their views. It left ``axi_clk``'s 86 registers 1.9 ns ahead
of ``clk``'s, so the register file's handshake from the AXI slave
(``u_axi.wdata_q`` into ``u_regs.wdata_q``) missed hold by 1.54 ns before
repair, and it clocked the banks with the registers whatever their read
paths needed::

  bank clock: u_store.u_group0.u_bank1.u_macro read -0.225 ns, write 0.737 ns

After the tree the flow now moves each bank's clock by half the difference
between its read and write slack, and puts buffers after ``clk_axi_i`` until
its registers meet ``clk``'s mean::

  axi clock: 24 buffers after the port, clk registers at 3.501 ns, axi_clk registers at 3.478 ns

.. list-table::
   :header-rows: 1

   * - first tree, earlier netlist, before repair
     - ``axi_clk`` registers, mean (ns)
     - ``clk`` registers, mean (ns)
     - hold, slow corner (ns)
     - hold, fast corner (ns)
   * - stock schedule
     - 0.82
     - 2.77
     - -1.539
     - -0.726
   * - banks and ``axi_clk`` scheduled, after repair
     - 2.76
     - 2.78
     - +0.181
     - +0.072

Global route
------------

Global routing did not converge. The overflow lies over the first bank-port
channel and the two bank rows beside it, where global routing asks for up
to twice the tracks: 10% of the die asked for more than the detailed route
can fill, up to 233% near (1843.2, 1828.8) um, with 14,504 tracks over 115%
and 417 gcell edges short of free tracks (``tools/log_excerpts.rst``).

Every ``hag_bank_group`` receives the five ports' write data and selects it
per bank at the bank's pins, so about 400 wires run the whole 1.57 mm of a
90.72 um channel, with only Metal5 and TopMetal1 over the banks on either
side. The group's logic also spreads from its channel into the strip below
and the channel above, since no region holds it. Over the banks TopMetal1
is the only upright layer, and the floorplan's layer adjustment held 30% of
it back for supply stripes that are blockages already. Giving it back took
the flow's worst slack at global route from -3.90 to -1.92 ns on the earlier
netlist, since fewer nets detour round the channel, and is kept. It also
crowds more tracks past their real capacity, so it treats the symptom.
Lower adjustments on Metal2 to Metal5 as well gained another 0.2 ns and
crowded still more, and were not kept.

.. list-table::
   :header-rows: 1

   * - global route, earlier netlist
     - overflow, adjusted capacity (tracks)
     - over 115% of real capacity (tracks)
     - flow's worst setup slack (ns)
   * - floorplan's adjustments
     - 47,318
     - 15,213
     - -3.90
   * - TopMetal1 in full
     - 36,051
     - 17,747
     - -1.92
   * - Metal2 0.5, Metal3 0.35, Metal4 and Metal5 0.1, TopMetal1 0
     - 17,678
     - 18,468
     - -1.71

Global routing now ends with its overflow, and the detailed route runs to a
limit of 10 minutes and one round of antenna repair. A first detailed route
of 30 minutes on the earlier netlist ended with 20,106 violations, and its
antenna round routed the channel afresh from 27,643, so it was stopped. On
the current netlist the route stops at 8,883 violations, and the antenna
repair declines while the route is so far from closing
(``tools/log_excerpts.rst``).

Sign-off
--------

The run fails on nine checks::

  FAIL  routing      4 of 21 items passed, 961 s
        fail rules/Metal_Spacing/Metal5: 2246 in .../routing/violations.txt
        fail rules/Metal_Spacing/TopMetal1: 2760 in .../routing/violations.txt
  FAIL  drc          3 of 13 items passed, 1340 s
        fail rule/TM1.b: 2621 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.'
  FAIL  slack        46 of 48 items passed, 270 s
        fail setup/func/slow_1p08V_125C: -5.9491 ns (at least 0),
        u_store.grant_wr_index[7]$_DFF_PP0_/Q to u_store.u_group0.u_bank1.u_macro/A_DIN[24];
        315 of 22947 endpoints miss, by 373 ns in all
  FAIL  levels       0 of 1 items passed, 0 s
        fail hag_part: build/signoff/hag_part/report.json says PASS, but changed since: rtl/hag_coinc.sv
  SIGNOFF FAIL hag (not signed off): 21 passed; failed: structure, crossings, routing,
  antenna, drc, lvs, slack, electrical, levels; not applicable: frozen, rebuilt, faults, record

The clock tree, the constraints and the power grid pass: ``clocks`` (clock
pins at 99 ps of slew at most, the port registers within the limits at every
corner), ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``grid``,
``ir`` (0.21%, 2.5 mV) and ``power`` (162.3 mW, 104.2 mW of it in the
partitions and banks). Hold is met at every corner, +0.064 ns at the fast
one, and setup at the fast corner. The bench, equivalence, coverage and
mutant checks pass. ``record`` wrote the top's figures to runs/signoff.csv.

What failed, with its cause:

- ``routing``, ``drc``, ``lvs``, ``antenna``, ``electrical`` (slew and
  capacitance), ``slack``: the store channel above. 10,035 router markers,
  8,283 of them on Metal5 and TopMetal1 over the first two bank rows,
  3,020 shorts, 5,207 DRC markers (M5.b and TM1.b make 4,566), 150 LVS
  shorts, 449 nets over the antenna ratio, and setup missed at the slow and
  typical corners on the bank write paths, where the detours put up to
  0.63 pF on one gate. Three ``adc_i`` ports on the south edge also break
  NS_Metal and Cut_Spacing on Metal4 and Via3 where the router's via meets
  the pin.
- ``electrical``, port_buffers: ``scan_in_i[20]``, ``[21]`` and ``[23]``
  meet a flop with no buffer. The top's chains are stitched after the
  ports are buffered, and the top has no port buffering before global
  routing as the partition has.
- ``structure``: ``axi_bresp_o[0]`` and ``axi_rresp_o[0]`` are constant and
  ``axi_araddr_i[1:0]`` and ``axi_awaddr_i[1:0]`` unread, since the slave
  answers only OKAY or SLVERR and the register file decodes word
  addresses. They need ``[[allow]]`` entries or RTL changes.
- ``crossings``: the entry for the core reset into ``u_rst_core_axi``
  matches no crossing, because ``related_clocks`` makes ``clk`` and
  ``axi_clk`` one domain. The entry has to go from the configuration.
- ``levels``: the partition's passing run predates the coincidence change
  of run 010, which the partition's bench reads. It must run again.

Each failing item stands in signoff/pending.

The fix is in the floorplan and the store's RTL, not in the routing
settings. ``hag_store`` should select the write data per bank in the central
column, so that each bank gets only its own address, enables and 64 data
bits, from the grant registers (``u_store.grant_*``) to the bank pins
(``u_store.u_groupN.u_bankM.u_macro/A_DIN``, ``A_ADDR``, ``A_MEN``). The
bank-port channels also need regions that hold each group's logic, and
room for the read data that returns from the four banks to
``u_store.u_groupN.rdata_o``. The top's whole floorplan would then need
its channel heights derived from these wires, not from the groups' area.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup, slow (ns)
     - TNS (ns)
     - hold, fast (ns)
     - overflow (tracks)
     - router violations
   * - placed, ideal clocks
     - 75,004
     - +0.008
     - 0
     - +0.056
     -
     -
   * - clock tree, estimated
     - 79,328
     - +0.230
     - 0
     - +0.089
     -
     -
   * - global route, estimated
     - 82,664
     - -4.912
     - -177.8
     - +0.097
     - 29,014
     -
   * - routed, extracted with shorts
     - 82,664
     - -5.664
     - -269.8
     - +0.065
     -
     - 8,883
   * - sign-off
     - 82,664
     - -5.949
     - -373
     - +0.064
     -
     - 10,035

The die is 3408.96 x 2298.24 um (7.83 mm2) with cells, taps and macros
over 83.6% of the core. Not checked: the routed timing inside the
partitions, which sign-off takes from their views, and the stricter
antenna deck for nets into hardened blocks, which was left out while 449
nets already fail.
