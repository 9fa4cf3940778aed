Rangitoto-HAG physical design
=============================

The block is hardened as four identical channel partitions (``hag_part``) in a
row along the south edge and a top (``hag``) that holds the store banks above
them. This note gives the partition's floorplan, its power grid, clock tree,
scan and routing, the budgets at its pins, and the constraints of both
levels. The partition is taken to GDS by the flow's ``place-part``,
``cts-part``, ``grt-part``, ``route-part`` and ``final-part`` targets, each
of which reruns only when its inputs change; the top's floorplan follows
with the same infrastructure.

.. image:: images/hag_part_placed.png
   :width: 300

Partition floorplan
-------------------

Samples enter on the south edge, flow north through the channels and the
merge into the hit FIFO, and leave on the north edge towards the top's forks.
The floorplan follows that flow:

- The eight channels stand side by side over the south edge, lane 0 to the
  west, each above its own ``adc_i`` pins.
- The two FIFO macros stand on top of each other against the north and west
  core edges. Their pin edges face each other across the FIFO channel, the
  northern macro as drawn (pins on its south edge) and the southern one
  mirrored (pins on its north edge).
- East of the macros a corridor runs the full height of the partition. It
  carries the merge output up to the FIFO channel's mouth and the FIFO output
  up to the north pins, and it is the stretch of north edge that holds every
  north pin, because the macros block Metal1 to Metal4.
- The 64 read registers of the FIFO (``u_fifo.capture_q``) are fixed in the
  channel rows next to their ``B_DOUT`` pins, one row per macro, before global
  placement. The macro's read leaves about half a nanosecond after 6.56 ns of
  clock-to-output, 5% derate, 0.25 ns of uncertainty and setup, which a
  placer-chosen spot does not reliably keep.

The macros and read registers are found by master and by the nets at the
macro pins, and every place is derived from the core and the macro sizes, so
the same scripts serve any outline.

Outline
~~~~~~~

The die width comes from the top. The store's banks set the die at about
3.4 mm, and four partitions with three 9.6 um channels between them share
it, so each partition is (3398.4 - 3 x 9.6) / 4 = 842.4 um wide. No signal
of the top crosses those channels (run 016 had none in its 40 um channels),
so they hold only the halos. The core sits one row (3.78 um) inside the die
at top and bottom and ten sites (4.8 um) at the sides.

The height comes from the synthesized area. The specification asks for 62%
or more of the free core (the core less the macros, their halos and the hard
blockages) after placement. The partition is planned at 79%, with 5% for the
buffers of placement, because every square micrometre saved in the partition
row is saved four times across the die. At 82% global routing stopped with
congestion, and at 79% the route closes with no violation (run 015). The
figures of run 017:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis (18,736 cells, 2,620 flops)
     - 277,761 um2
   * - scan flops in place of plain ones
     - 38,102 um2
   * - planned cell area, with 5% for the buffers of placement
     - 331,657 um2
   * - free core needed at 79%
     - 419,819 um2
   * - macro stack and halos, less the FIFO channel's free rows
     - 317,364 um2
   * - core, 832.8 um wide
     - 832.8 x 888.30 um
   * - die
     - 842.4 x 895.86 um, 0.7547 mm2
   * - utilisation of the free core after placement
     - 79.1%

The macro stack is 687.49 um wide (macro and east halo) and 491.54 um high
(two macros, the 50 um FIFO channel and the south halo). The north and west
halos fall outside the core. Of the channel, 30 um between the two halos is
placeable.

Macros and halos
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pins face
   * - ``u_fifo.u_sram_hi.u_macro``
     - R0
     - 4.80, 694.99
     - south
   * - ``u_fifo.u_sram_lo.u_macro``
     - MX
     - 4.80, 425.22
     - north

Each macro keeps 10 um on its pin edge, for pin access, and 2 um on its other
edges, for the kit's spacing and the site grid. The halos are hard placement
blockages, so that no cell, repair buffers included, enters them. The FIFO
channel is 50 um: a halo on each pin edge and 30 um of rows for the read
registers and the write data.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east
   * - south
     - ``adc_i``, lane ``l`` within the ``l``-th eighth of the core width
   * - north, east of the macros
     - ``hit_*`` next to the FIFO channel's mouth, then ``cfg_*``, then
       ``clk_i``, ``rst_ni``, ``rst_done_o``, then ``time_i`` and
       ``thr_offset_i``, then ``scan_*`` and ``test_mode_i``

The north groups share the 115 um above the corridor in proportion to their
pin counts. With 234 pins there, pins take every track of Metal2 and Metal4.

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, with pins on Metal2 and Metal4. Tracks on
Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up), because
the kit's own tracks miss it. Global routing keeps 65% of Metal2, 50% of
Metal3 and 15% of the layers above free for pin access.

Power grid
----------

The partition has one supply pair, VDD and VSS. The FIFO macros' ``VDD!`` and
``VDDARRAY!`` both join VDD.

- Metal1 rails, 0.44 um wide, along the cell rows.
- TopMetal1 stripes, 2.2 um wide on a 75.6 um pitch, over the whole core and
  the macros, joined to the rails by via stacks. They are the block's supply
  pins, and the top joins them from TopMetal2.
- Over each macro, Metal5 stripes 2.0 um wide on a 20 um pitch cross its
  upright Metal4 supply pins and join TopMetal1 above.

The partition's share of the static drop is 1.5% per rail. On the routed
layout, fed at the TopMetal1 pins, the workload's 21 mW give a drop of
0.06% (0.72 mV).

Clock tree
----------

``clk_i`` enters on the north edge in the corridor, so the tree's trunk runs
from the north-east corner down to the channels in the south half. The tree
is built by the flow's ``cts-part`` target in three steps:

- Before the tree, the eight channel gates (``g_lane[*].u_gate``) are moved
  to the centre of the channels' registers and fixed there. That point is
  where the trunk meets the channels, so each gated branch starts beside the
  restorers' branch, and the tree balances the branches from one point.
  Left alone, the tree builder drags each gate to its own cluster. Each
  lane's four restorer and sample gates (``g_lane[*].u_base_gate``,
  ``u_base_high_gate``, ``u_adc_gate`` and ``u_adc_high_gate``) are fixed at
  the centre of the registers that they clock, so that their branches stay
  short (run 019).
- The tree is built with clusters of at most 8 sinks, the kit's fanout limit.
  The 36 gates that synthesis puts on the configuration registers stay next
  to their registers as leaves of the tree.
- After the tree, the FIFO macros' four clock pins leave it and get a buffer
  of their own (``fifo_clock_buffer``) in the FIFO channel. Its input is
  the tree net that brings the pins closest to 1.0 ns
  (``FIFO_CLOCK_ADVANCE``) ahead of the registers' mean latency.

The macros are clocked early for two reasons. The read data leaves
``B_DOUT`` 6.56 ns after the clock at the slow corner, so the read
registers at the pins gain what the macro is advanced by. The macro's input
hold times are long (1.0 ns at the slow corner on ``A_DIN``) and its setup
times are negative, so an early macro clock also spares hold buffers on the
write port. Routed and extracted, against an advance of 0.5 ns:

.. list-table::
   :header-rows: 1

   * - advance
     - read registers, setup at slow (ns)
     - macro inputs, hold at fast (ns)
     - macro inputs, setup at slow (ns)
     - hold buffers
   * - 0.5 ns
     - +0.88
     - +0.09
     - +4.18
     - 121
   * - 1.0 ns
     - +1.31
     - +0.17
     - +4.01
     - 98

Latency at the slow corner, routed and extracted:

.. list-table::
   :header-rows: 1

   * - branch
     - clock pins
     - min (ns)
     - mean (ns)
     - max (ns)
   * - channel gates
     - 8
     - 0.86
     - 0.93
     - 1.06
   * - FIFO macros
     - 4
     - 0.73
     - 0.73
     - 0.73
   * - registers behind the channel gates
     - 1,560
     - 1.66
     - 1.70
     - 1.77
   * - restorers
     - 136
     - 1.66
     - 1.70
     - 1.75
   * - ``u_fifo``, ``u_merge``, ``u_regs`` and the rest
     - 684
     - 1.64
     - 1.70
     - 1.78
   * - registers behind synthesis's gates
     - 240
     - 1.68
     - 1.72
     - 1.77

The registers lie within 0.14 ns of each other, and the channel gates
sit at about half the tree's latency.

After the tree the flow reads the constraints again with
``clock_tree_built`` set, so that port budgets count from the registers'
mean clock arrival, and repairs setup and hold with both corners loaded and
a hold margin of 0.1 ns, which hold into the kit's SRAMs needs.

``scan_en_i`` is constant in both modes, so no timing repair sees it. The
placement's design repair gives it a buffer tree for the fanout limit: 2,620
scan enables behind 489 buffers and inverters in 17 levels, at most 8 loads
a net.

Scan
----

Every reset flop is replaced by its muxed-scan twin (``sg13g2_sdfrbpq_1``
family) after the floorplan and before the power grid, with its test enable
on ``scan_en_i``. The gates that synthesis adds come with their test enable
tied low; they are moved to ``test_mode_i``, as the planned gates are, so
every gate passes the clock in shift.

After global placement the scan flops are ordered along a serpentine over
20 um bands of rows, from the south edge up, and the order is cut into four
chains of equal length, ``scan_in_i[k]`` to ``scan_out_o[k]``. At ``TAPS`` = 2
that gives four chains of 655 flops. The partition has no synchroniser, so
no chain can end on one.

Routing
-------

Global routing keeps the layer adjustments of the floorplan (Metal2 65%,
Metal3 50%, Metal4 and Metal5 15%). It ends with no edge over its full
capacity. 115 gcell edges exceed the adjusted capacity by 177 tracks in
all, most of them on Metal2 in the corridor east of the macros (tightest at
705.6, 820.8 um), where the merge output and the FIFO output run north.
Timing at global route is met at both corners, so the detailed route follows
without changes.

Before global routing every port whose net still reached a flop gets a
buffer at its pin (the scan chains' ends, which are stitched after the ports
were buffered), and every input gets an ``sg13g2_antennanp`` diode beside
its first cell, because the top's router sees only the pin. Fill cells
without decap go in ahead of the detailed route. The router clears its own
antenna violations.

.. image:: images/hag_part_routed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells and macros over the core
     - 71%
   * - signal wire
     - 1,068 mm, 165,976 vias
   * - router violations, antenna violations
     - 0, 0
   * - setup slack, slow corner
     - +0.78 ns
   * - hold slack, fast corner
     - +0.07 ns

Timing here is the flow's own, extracted with the kit's rules and the
technology LEF's cut resistance at nominal capacitance. Sign-off's figures
are in the run records.

Views for the top
~~~~~~~~~~~~~~~~~

The flow's ``views-part`` target writes the LEF and one Liberty view per
corner from the routed database, each corner in a session of its own, with
the tree built, extracted wires and no driving cells on the inputs. The LEF
carries the pins' antenna areas, the diodes included. The clock's insertion
delay is in each view at ``clk_i``, as ``max_clock_tree_path`` for the latest
register and ``min_clock_tree_path`` for the FIFO macros' early branch:

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ns)
     - FIFO macros (ns)
   * - slow
     - 1.58 to 1.98
     - 0.59 to 0.98
   * - typ
     - 1.04 to 1.32
     - 0.41 to 0.69
   * - fast
     - 0.73 to 0.94
     - 0.31 to 0.51

The range follows the slew at ``clk_i`` (0 to 2.5 ns). The top's tree must
deliver the partition's clock that much ahead of its own registers, and
must balance to the registers' figure, not to the macros'.

Partition budgets
-----------------

One set of budgets serves all four placements, because the partitions stand in
one row with the same orientation and the top registers every partition
signal near its pins. The budgets count from the partition's mean clock
arrival, as the top's port budgets do, and every minimum is 0.

.. list-table::
   :header-rows: 1

   * - pins
     - mode
     - input (ns)
     - output (ns)
   * - ``adc_i``
     - func, shift
     - 3.5
     -
   * - every other input
     - func, shift
     - 1.2
     -
   * - every output
     - func, shift
     - 
     - 1.2
   * - ``scan_in_i``, ``scan_out_o``
     - shift
     - 16.0
     - 16.0

``adc_i`` comes from the top's ``adc_i`` ports through buffers alone. Its
budget is the top's 3.2 ns plus the top's port buffer and the wire up to the
farthest partition pin. The ports stand on the die's south edge under their
lanes, and the top keeps its strip of rows under the partitions below 40 um,
so the wire stays under 100 um. A buffer driving that wire and a partition
input takes about 0.15 ns at the slow corner with the 5% derate, and we allow
0.3 ns.

Every other input leaves a top register. Its budget is the register's
clock-to-output, the wire to the pin and the skew between that register and
the partition's mean arrival:

- clock-to-output of a scan flop at the slow corner, derated: 0.32 ns;
- one repeater and up to 0.5 mm of Metal3 to Metal5: 0.45 ns;
- skew between the top's register and the partition: 0.15 ns.

That is 0.92 ns, which we round up to 1.2 ns. Every output ends at a top
register: 0.45 ns of wire, 0.39 ns of derated setup and 0.15 ns of skew come to
0.99 ns, also budgeted at 1.2 ns. These budgets hold only while the top keeps
each register that faces a partition within 0.5 mm of wire of its pin, in all
four placements.

In shift, the chain ends run to the top's scan ports, so they get 40% of the
40 ns shift period each way. The functional pins keep their func budgets on
the shift clock.

Constraints
-----------

Each level has one file per mode, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - ``clk`` 8.0 ns on ``clk_i``; at the top also ``axi_clk`` 16.0 ns on
       ``clk_axi_i``, from time zero and timed as synchronous with ``clk``
     - ``scan_en_i`` and ``test_mode_i`` at 0
   * - shift
     - ``scan_clk`` 40 ns on ``clk_i`` (at the top also on ``clk_axi_i``)
     - ``scan_en_i`` and ``test_mode_i`` at 1

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty, and cells
and nets carry 5% early and late derates. Inputs are driven by
``sg13g2_buf_2`` and outputs load 20 fF.

The top's port budgets are the specification's: ``adc_*`` 3.2 ns, ``time_*``
4.0 ns, ``ro_*`` 3.6 ns in and out, and ``axi_*`` 7.2 ns in and out of
``axi_clk``. Scan ports get 3.2 ns in func, where they carry nothing but the
scan data pins are still timed, and 16 ns in shift.

The only paths that are not timed as synchronous are at the top, in func:

- ``rst_ni`` and ``rst_axi_ni`` into the first stage of their synchronisers,
  bounded by one period of their domain (8.0 and 16.0 ns) with no hold check;
- the synchronised core reset into the first stage of its synchroniser on
  ``axi_clk``, bounded by 8.0 ns with no hold check.

In shift ``test_mode_i`` bypasses the synchronisers, so the reset ports are
timed as inputs held by the tester. The partition has no asynchronous path:
its ``rst_ni`` comes from a top register and is timed like any other input.

Top level
---------

The top stands over the partitions and carries the data from their north
pins up into the store. Its floorplan follows that flow from south to north:

- Four rows under the partitions hold the ADC port buffers. Each ``adc_i``
  port stands on the die's south edge straight under the partition pin that
  it feeds, on the same layer, so the samples run up through these rows
  alone. The rows carry a soft blockage, because global placement would
  otherwise push logic out of the partitions into them, a partition's height
  away from everything it drives.
- ``u_part0`` to ``u_part3`` stand in one row, west to east, in the same
  orientation, with channels of 9.6 um between them that hold no cells.
- A strip across the whole width between the partitions and the store holds
  the time pipeline, the registers at the partition pins, the forks and
  merge, the coincidence unit, the direction sums, the packer, the throttle
  and the configuration registers that the coincidence unit reads. Time
  enters on the west edge just above the partitions, and its pipeline runs
  east along the strip.
- The top registers that face a partition's pins are held in a region 260
  um wide over the stretch of that partition's north edge that holds its
  pins, because the partition's 1.2 ns budgets assume at most 0.5 mm of wire
  between a pin and its top register. A register belongs to the region when
  it reads or drives the pin through its D or Q, directly or behind one gate
  whose other nets have at most four pins (134 to 138 registers a
  partition). Global placement keeps every other cell out of a region, so a
  region is only as deep as its registers need at the placement density,
  with the growth allowance for the buffers that join them: 56.70 to 60.48
  um. Until run 020 they were 150 um deep, and each held about 9,000 um2 of
  cells in 39,000 um2, which left 120,000 um2 of the strip empty.
- The store fills the north of the die. Its sixteen banks form a west and an
  east block of two columns by four rows, and each pair of rows faces a
  bank-port channel that holds its ``hag_bank_group``. A channel is as high
  as its wires need (143.64 um in the south, 86.94 um in the north), and its
  middle is a wire band that keeps cells out (see Outline).
- A central column between the two blocks runs from the strip to the north
  edge. Its south end meets the merged path in the strip, and its north end
  is meant for the readout, the AXI slave and the register file's access
  logic next to their ports. Each bank's drive (enable, write enable,
  address and write data) is selected in ``hag_store`` and runs east or west
  along its channel, and read data returns the same way. The placer is free
  to put the selects along the column and at the channels' mouths; regions
  that held them in the column made the column unroutable (run 014).

.. image:: images/hag_placed.png
   :width: 500

Every position is derived from the core, the masters and the heights in the
outline, and every block is found by master and instance name, so the same
scripts serve any outline (``flow/scripts/hag_outline.py``,
``hag_macros.tcl``, ``hag_pins.tcl`` and ``hag_pdn.tcl``).

Top synthesis
~~~~~~~~~~~~~

The top is synthesized with the partitions as black boxes, timed by their slow
Liberty view, and the banks as macros. The configuration registers of
``u_regs`` and the store's registers get clock gates on their load enables,
except behind a planned gate. Every top register is cleared behind the
reset's test bypass, so synthesis reads the func constraints with the reset
ports timed into their first synchroniser stage, without which it gates
only 128 bits (run 012). It placed 302 gates over 2,356 bits in run 014,
and 268 once the store sits behind planned gates at its root (run 015),
since synthesis adds no gate behind a planned one.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``u_coinc``
     - 3,055
   * - ``u_regs``
     - 2,157
   * - ``u_store`` without the readout
     - 1,760
   * - ``u_merge``, with the forks and merge queues
     - 1,318
   * - ``u_store.u_readout``
     - 962
   * - ``u_dirsum``
     - 519
   * - ``u_packer``
     - 459
   * - ``u_time``, ``u_axi``, ``u_throttle``, the offset registers and the
       reset stages
     - 341
   * - top
     - 10,571

The top has 55,174 cells, 10,575 of them flops, against estimates of 30,000
cells and 4,500 flops (run 015, with the planned gates at the branch roots,
which leave synthesis 268 gates of its own).

Outline
~~~~~~~

The partition row sets the width. The partition pitch is 842.4 um plus the
9.6 um channel, rounded down to the 0.48 um site, so that the partitions'
tracks fall on the top's. The height follows from the synthesized area, so
that standard cells fill the planned share of the core less the partitions,
the banks, their halos, the channels between the partitions and the wire
bands, and from the bank-port channels' wires
(``flow/scripts/hag_outline.py``). The figures of run 020 (release 1.3):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis (54,793 cells, 10,330 flops)
     - 932,797 um2
   * - scan flops in place of plain ones
     - 150,051 um2
   * - planned cell area, with 10% for the buffers of placement
     - 1,191,133 um2
   * - free core needed at 62.5%
     - 1,905,813 um2
   * - partition row, 4 x 842.4 + 3 x 9.6
     - 3,398.40 um on the site grid
   * - central column, core less four bank columns of 784.48
     - 260.48 um
   * - ADC rows, four rows of 3.78 (10 um of it the partitions' south halo)
     - 15.12 um
   * - partitions and their north halo
     - 895.86 + 10 um
   * - strip
     - 378.00 um
   * - store: four bank rows, 4 um between the pairs, two channels
     - 709.70 um
   * - southern bank-port channel, from its wires
     - 143.64 um, of which a 64.26 um wire band
   * - northern bank-port channel, from its cells' area
     - 86.94 um, of which a 7.56 um wire band
   * - core
     - 3,398.40 x 2,010.96 um
   * - die, with 4.8 um and 3.78 um margins
     - 3,408.00 x 2,018.52 um, 6.88 mm2

Each side of a southern bank-port channel took 489 (west) and 510 (east)
routed wires at the central column's edge in run 016, of which 364 are the
group's own: four banks' drive of 75 bits and the group's 64 bits of read
data. The northern channels took 304 and 265. Over a bank only Metal5 runs
along the channel and only TopMetal1 across it, so these wires keep to the
channel's own Metal3 and Metal5, at a 0.42 um pitch, and the channels are
sized for the counted wires at 75% of those tracks. The southern channel of
run 016 routed at 83% of them, with fewer cells in it. The rows above the
area's share form a wire band in the middle of the channel, along the inner
columns, where all four banks' wires pass. The band is a hard blockage
during placement, so that the logic stays out of it, and global routing
gives it up, so that repair can buffer the channel's wires in it. A soft
band kept global placement out only where few wires run: at the channels'
mouths the placer filled it (run 015). Along the outer columns the channel
takes cells in full, and the strip gives up as much area.

The routed top of run 019 took 495 and 534 wires at the southern channels'
edges and 252 and 270 at the northern ones (``scripts/channel_wires.py``).
The southern channel then routed without violations at 78% of its tracks,
so the channels keep the heights derived from run 016. The outer columns'
stretch of channel takes few cells in practice (2 to 8% of each 100 um
square in run 020), because nothing there but the outer banks' own drive
wants to sit so far from the central column. The strip therefore holds
most of the logic at a higher density than the top's utilisation, and its
horizontal layers set the placement density (Placement).

Area budget
~~~~~~~~~~~

From the placed and the routed top of run 020 (``scripts/area_budget.py``):

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - die
     - 6,879,116
   * - margins between die and core
     - 45,070
   * - four partitions, 842.4 x 895.86 um each
     - 3,018,690
   * - sixteen banks
     - 1,490,889
   * - halos of banks and partitions
     - 231,095
   * - channels between the partitions and wire bands, during placement
     - 128,069
   * - free core during placement
     - 1,965,304
   * - standard cells placed: synthesis and scan, repair, port buffers
     - 1,075,181 + 113,890 + 4,186 = 1,193,257 (60.7%)
   * - standard cells routed: synthesis and scan, clock tree, repair, hold,
       port buffers
     - 1,080,631 + 45,126 + 133,921 + 10,237 + 4,424 = 1,274,339

The partitions and banks take 4.51 mm2 of the 6.88, and the partitions are
placed at 79.6% of their own free core, above their target of 62%. The
top's cells grow by 7% from placement to sign-off. Most of the growth is
buffering that the kit's fanout limit of 8 and the strip's width ask for: in
run 014's routed top, of 14,650 repair buffers 9,542 drove trees of more
than eight loads and 5,108 split long wires. The clock tree adds 45,126 um2
and hold buffers 10,237 um2, against 49,495 and 41,348 um2 in run 016, since
the scan chains follow the clock gates (Hold buffers by cause). Release 1.2
(run 019) placed 1,189,401 um2 at 59.7% of a core two rows taller, with the
pin regions 150 um deep.

Area plan for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 016 missed the outline by 0.15 mm2. We aimed at about 2% in hand,
6.86 mm2, and derived the gain of each change from run 016's figures with
``flow/scripts/hag_outline.py``, which sizes the die from the synthesized
cells with scan flops, 10% for the buffers of placement and the placement
target. Its outline for run 016's netlist and settings is 7.139 mm2
(7.152 mm2 as laid out, one row taller). The changes in order of gain:

.. list-table::
   :header-rows: 1

   * - change
     - gain alone (mm2)
     - outline after it (mm2)
   * - top planned at 64% of its free core in place of 58% (about 63% after
       placement), once its paths no longer cross the bank-port channels
       with logic in the same cycle
     - 0.155
     - 6.984
   * - partitions 842.4 um wide with 9.6 um channels between them, in place
       of 820 um and 39.7 um: run 016's routed top has no signal wire in
       those channels, and the partitions become 22.7 um lower
     - 0.079
     - 6.905
   * - bank-port channels sized from run 016's routed wires (510 at the
       busiest cut of the southern channels, 304 of the northern ones) at
       the 83% of tracks that the southern channel routed at, in place of
       364 wires each at 60%: the northern channel needs no wire band
     - 0.077
     - 6.828
   * - the storage audit and data without reset: 245 fewer flops, fewer
       reset buffers
     - about 0.03
     - about 6.80
   * - bank drive registered at the grant stage (407 more flops), if the
       far banks' write data still misses after the ECO
     - about -0.04
     - about 6.84

The sums leave 2.3% in hand with the store change and 2.9% without it. The
hold buffers and the clock tree do not enter the outline, which counts the
cells of placement, but they take free core after it: run 016 placed 41,348
um2 of hold buffers and 49,495 um2 of tree buffers (Hold buffers by cause).

The outcome (run 017) is 6.92 mm2, 1.2% in hand. The top is planned at 61%
rather than 64%: at 64% global routing left Metal3 at 78% of its tracks and
the detailed route did not converge, and 60%, 61.5% and 62% gave worse
placements or missed after the ECO. The store change was not taken. Both of
its variants raised the overflow in the central column at global route, and
with the rest of the plan the ECO closes the far banks' write data and the
groups' read data without it (Rangitoto-HAG design review, WR-1).

Blocks and halos
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - place
     - orientation
   * - ``u_part0`` to ``u_part3``
     - x = 4.80, 856.80, 1,708.80, 2,560.80 um, y = 18.90 um
     - R0
   * - ``u_store.u_group0``, banks 0 to 3
     - west block, rows 1 and 2 from the south
     - 
   * - ``u_store.u_group1``, banks 4 to 7
     - west block, rows 3 and 4
     - 
   * - ``u_store.u_group2``, banks 8 to 11
     - east block, rows 1 and 2
     - 
   * - ``u_store.u_group3``, banks 12 to 15
     - east block, rows 3 and 4
     - 
   * - ``u_bank0``, ``u_bank1`` of a group
     - inner and outer column, south of the channel
     - MX, pins north
   * - ``u_bank2``, ``u_bank3`` of a group
     - inner and outer column, north of the channel
     - R0, pins south

The bank rows start at y = 1,302.76 um, and the outer columns stand against
the west and east core edges. Banks 1 and 9 are the farthest from the
readout. Each bank keeps 10 um on its pin edge, for pin access, and 2 um on
its north or south edge without pins, so that the pairs meet 4 um apart. The
west and east edges keep 2.1 um. A bank's NWell runs along them, and a
cell's NWell reaches up to 0.30 um past its outline, so the kit's 1.8 um of
PWell between NWells of different nets (NW.b1) needs 2.1 um. With 2 um the
last site stood 2.08 um from the bank, and an o21ai_1 there broke the rule
at sign-off (run 020). Each partition has a 10 um halo on its north and south
edges, which carry its pins. The channels between the partitions are blocked
whole. All halos are hard placement blockages.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``adc_i``, channel ``c`` under lane ``c%8`` of partition ``c/8``
   * - west, 120 um above the partitions' halo
     - ``time_i[0]`` to ``time_i[47]``, then ``time_slice_i``
   * - north, over the central column, west to east
     - ``axi_*``, then ``clk_i``, ``clk_axi_i``, ``rst_ni``, ``rst_axi_ni``,
       then ``ro_*``, then ``scan_*`` and ``test_mode_i``

The north groups share the central column's width less 5 um at each side, in
proportion to their pin counts, on Metal2 and Metal4.

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to TopMetal1, and the cells' pins are on Metal1.
TopMetal2 carries chip power only. Global routing keeps 65% of Metal2, 50% of
Metal3, 15% of Metal4 and Metal5 and 30% of TopMetal1 free. Over the
partitions only TopMetal1 is open to the top's signals, and over the banks
mainly Metal5 and TopMetal1.

Power grid
~~~~~~~~~~

The top has one supply pair, VDD and VSS. The banks' ``VDD!`` and
``VDDARRAY!`` and the partitions' ``VDD`` join VDD.

- Metal1 rails, 0.44 um wide, along the cell rows.
- TopMetal1 stripes, 2.2 um wide, VDD and VSS 38.76 um apart (77.52 um
  pitch), outside the partitions and over the banks. Each is centred on a
  TopMetal1 track, so it takes as few signal tracks as it can, and the
  stripes are in place before any signal is routed.
- Over each bank, Metal5 stripes 2.0 um wide on a 20 um pitch cross its
  upright Metal4 supply pins and join the TopMetal1 stripes above.
- TopMetal2 straps across the whole die, 4.8 um wide, VDD and VSS 18 um
  apart. They are the block's supply pins, they join the TopMetal1 stripes,
  and over each partition a grid with only a TopMetal1 to TopMetal2
  connection joins them to the partition's own TopMetal1 supply pins. At
  4.8 um the straps stay under the width from which the kit's wide-line
  spacing (TM2.bR) applies, and 13.2 um lie between neighbours.

None of the TopMetal1 stripes falls into the 9.6 um channels between the
partitions. Before global routing, one VDD and one VSS stripe of 2.2 um go
up each channel, 4 um apart and 1.7 um from the partitions' edges, from the
core's bottom edge to the first TopMetal2 strap of their net above the
partitions' halo, with a via to each strap of their net that they cross
(``flow/scripts/hag_gap_power.tcl``). Without them the ADC rows under the
partitions and the straps over the partitions met the rest of the grid only
through the chip's grid, and sign-off found both nets in three pieces (run
017).

Both nets pass the grid's connectivity check after placement. The top's share
of the static drop is 1.5% per rail. The sign-off run measured 0.10% on the
worse rail (run 016), with the straps fed along their whole length and the
banks' currents taken from their power views, so the figure is an estimate.

Scan
~~~~

The top's flops become scan flops after the floorplan, as in the partition,
except the reset synchronisers (``u_rst_*``), which stay plain. After global
placement each clock tree gets chains of its own, so no chain crosses
between ``clk`` and ``axi_clk``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 16
     - ``axi_clk``
     - 82
   * - 17 to 23
     - ``clk``
     - 1,497 or 1,498 each (run 015)

Chains 0 to 15 run through the partitions, straight from and to the ports.

Placement
~~~~~~~~~

The top is placed from the flow's ``place-top`` target, which also joins the
``place`` target. Placed timing is at the slow corner with scan flops, clock
gates, 5% derates, 0.25 ns of setup uncertainty and ideal clocks, with the
partitions timed by their slow Liberty view.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005, ``TAPS`` = 6
     - run 014
     - run 015
   * - utilisation of the free core
     - 57.4%
     - 49.1%
     - 57.1%
   * - worst setup slack
     - -0.163 ns
     - +0.303 ns
     - +0.216 ns
   * - total negative slack
     - -0.163 ns
     - 0
     - 0
   * - worst hold slack, before repair
     - +0.008 ns
     - +0.002 ns
     - -0.033 ns

Run 014 has ``TAPS`` = 2, the bank drive in ``hag_store`` and the taller
channels. Run 015 counts the wire bands as blocked, since they are hard
blockages during placement, and has the gates at the branch roots. The worst paths of run 005 were the designed single-cycle loops
and the far banks:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
   * - ``u_coinc.input_data[34]``
     - ``u_coinc.out_coinc_o``
     - -0.163
   * - ``u_coinc.input_data[34]``
     - ``u_coinc.out_mask_o[12]``
     - +0.144
   * - ``u_store.u_group2.u_bank1.u_macro``
     - ``u_store.u_group2.rdata_o[45]``
     - +0.287
   * - ``u_store.pk_wptr[6]``
     - ``u_store.u_readout.header_lost[14]``
     - +0.343
   * - ``u_store.raw_wptr[31]``
     - ``u_store.u_group1.u_bank1.u_macro/A_MEN``
     - +0.362

The coincidence compare is a 32-bit subtraction, the window compare, the
mask and the OR in one cycle, about 7.2 ns of logic with little wire. Its
slack moved by 0.27 ns between two placements that did not touch it, so it
sits within placement noise of the period. The write pointer to a far bank's
enable carries the bank decode and the AND-OR across about 1.5 mm. Both are
the first to watch once the tree is built.

The placement density is 0.65. Most of the top's logic lies in the strip,
since the outer columns' stretch of the bank-port channels takes few cells,
and the strip's horizontal layers carry the merged path and the store's
inputs across the die. With the pin regions sized to their registers (run
020), a density of 0.69 packed the strip's middle to 75 to 80% and global
routing overflowed there. The old regions of 150 um had kept that area
open, empty:

.. list-table::
   :header-rows: 1

   * - pin regions, density, die height
     - utilisation
     - setup at the tree
     - setup at global route
     - overflow at global route
   * - 150 um, 0.69, 2,026.08 um (run 019)
     - 59.7%
     - +0.730 ns
     - -1.029 ns
     - 4,574
   * - compact, 0.69, 2,026.08 um
     - 60.0%
     - +0.963 ns
     - -0.460 ns
     - 21,536
   * - compact, 0.69, 2,018.52 um
     - 60.8%
     - +0.966 ns
     - -0.976 ns
     - 20,320
   * - compact, 0.69, 2,010.96 um
     - 61.7%
     - +0.674 ns
     - -0.926 ns
     - 25,734
   * - compact, 0.65, 2,018.52 um
     - 60.7%
     - +0.905 ns
     - -0.915 ns
     - 8,400

The last one routed without violations and its ECO closed in five rounds.
With the banks' sides at 2.1 um it placed at 60.7% again, routed clean, and
its ECO closed in three rounds (release 1.3, run 020).

Both checks of the placed top pass: the floorplan check (utilisation, halos,
pin sides, macro pairs, routing layers, scan flops and chains), and the
early sign-off run (constraints, exceptions and the lock).

Clock tree
~~~~~~~~~~

The tree is built by the flow's ``cts-top`` target. Left to the tree builder
with the planned gates fixed, the registers of ``clk`` lie within 0.25 ns of
each other, but ``axi_clk``'s 86 registers come 1.9 ns ahead of them, and
the banks are clocked with the registers whatever their read paths need.
The tree is therefore built in three steps:

- Before the tree, the 113 planned gates of the RTL move to the centre of
  the registers that they clock and are fixed there: the merged path's four
  (``u_merge``, ``u_coinc``, ``u_dirsum``, ``u_packer``), the readout's, the
  five store ports' queues, the coincidence table's 31 entry gates and,
  since run 019, the register file's 62 table-word gates. The tree then
  reaches each gate from its trunk and balances the gated branch below it
  against the ungated registers. The 43 gates that synthesis adds stay free.
  One gate for all of the tables' 1,721 bits made its branch 1.4 ns deep
  and the whole tree 1.3 ns later (run 019); a word's gate clocks 24 or 31
  bits.
- The tree is built with clusters of at most 8 sinks. The partitions'
  ``clk_i`` pins are sinks with the insertion delay of their views, so the
  tree delivers them about 1.8 ns ahead of the top's registers.
- After the tree, each bank's ``A_CLK`` leaves it for a buffer of its own
  beside the pin, fed from the tree net that brings the pin to its
  scheduled time, and buffers go in after ``clk_axi_i`` until ``axi_clk``'s
  registers are within 0.05 ns of ``clk``'s
  (``flow/scripts/hag_clock_schedule.tcl``).

A bank's read data leaves 5.2 ns after its clock at the slow corner, and
its address, enables and write data come from the grant registers in the
central column. Each bank is moved by half the difference between its
read slack and its write slack, at most 1.0 ns earlier
(``BANK_CLOCK_EARLIEST``) and 0.5 ns later (``BANK_CLOCK_LATEST``). On the
current placement that moves the sixteen banks between 0.53 ns earlier and
0.17 ns later than the registers.

After the tree the constraints are read again with ``clock_tree_built`` set,
and setup and hold are repaired with both corners loaded and a hold margin
of 0.1 ns. ``scan_en_i`` reaches its 10,565 loads through a buffer tree
that placement repair builds, with at most 8 loads a net.

Latency at the slow corner, routed and extracted, on the top of run 011:

.. list-table::
   :header-rows: 1

   * - branch
     - clock pins
     - min (ns)
     - mean (ns)
     - max (ns)
   * - partitions' ``clk_i``
     - 4
     - 1.85
     - 1.90
     - 1.95
   * - planned gates of the table entries
     - 31
     - 1.78
     - 2.09
     - 2.50
   * - other planned gates
     - 10
     - 1.32
     - 2.44
     - 2.88
   * - banks
     - 16
     - 2.92
     - 3.58
     - 4.01
   * - registers behind the table entries' gates
     - 2,697
     - 3.57
     - 3.69
     - 3.81
   * - registers behind the merged path's, readout's and store ports' gates
     - 4,082
     - 3.59
     - 3.65
     - 3.77
   * - ungated registers of ``clk``
     - 3,578
     - 3.59
     - 3.70
     - 4.68
   * - registers of ``axi_clk``
     - 86
     - 3.62
     - 3.63
     - 3.63

After placement estimates every register lay below 4.0 ns. Routed, 105 of
them come later, the read-data registers of ``u_store.u_group0`` and
``u_group1``, whose clock wires detour round the crowded channels as the
data does. With the views' 1.58 to 1.66 ns inside a partition, the
partitions' registers fall within 0.1 ns of the top's mean.

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_causes.py`` follows each hold buffer of a routed top to the
pins that it feeds and sorts it by the worst hold path at each pin, in
func mode at the fast corner with the sign-off run's parasitics. Skew is the
capture clock's late arrival less the launch clock's early arrival, both
from their last common tree cell, and the derate part is what the 5% early
and late derates add on the two branches below it. On run 016's top
(4,703 hold buffers, medians over 3,156 protected pins):

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area (um2)
     - skew (ns)
     - derate part (ns)
     - needed at 0.1 ns
   * - scan links (``SCD``, ``SCE``)
     - 3,667
     - 32,106
     - 0.102
     - 0.089
     - 754
   * - clock-gated branches
     - 497
     - 4,547
     - 0.150
     - 0.132
     - 42
   * - ports
     - 300
     - 2,722
     - 0.165
     - 0.172
     - 24
   * - bank pins
     - 184
     - 2,036
     - 0.112
     - 0.133
     - 7
   * - partition pins
     - 41
     - 544
     - 0.960
     - 0.066
     - 1
   * - reset removal, common tree, no timed path
     - 14
     - 119
     - 0.015
     - 0.013
     - 2

The "needed" column is an estimate, linear in the delay that each pin would
lack without its hold cells. Nothing was removed and timed again.

- The chains were stitched by place alone, so 2,343 of the 2,347 padded scan
  links joined flops under two different clock gates. Their clocks part
  about ten levels down the tree and leave 0.93 ns of branch at the fast
  corner, whose derates make up nearly all of the skew. A shift path has no
  logic, so the skew is its whole hold margin.
- Gated branches and banks part at the fourth level, with 1.4 ns below.
- Most buffers went in against estimates: after the tree and at global
  route the worst hold slacks were -0.037 and -0.041 ns, so nearly every
  repaired pin met hold and lay only under the 0.1 ns margin.
- The tree is deep because the top's registers are balanced against the
  partitions' pins (1.9 to 2.2 ns at the slow corner) plus the partitions'
  own 1.6 to 2.0 ns: 19 to 26 levels to the registers, 955 of its buffers
  driving a single load, and a run of six on the core reset synchroniser's
  branch.

The chains are therefore stitched by clock gate now
(``flow/scripts/hag_scan_stitch.tcl``), so that neighbours in a chain share
their branch down to the leaves. On run 017's top the same script counts
1,207 hold buffers (12,352 um2) in place of 4,703:

.. list-table::
   :header-rows: 1

   * - cause
     - run 016
     - run 017
   * - scan links
     - 3,667
     - 56
   * - clock-gated branches
     - 497
     - 413
   * - bank pins
     - 184
     - 413
   * - ports
     - 300
     - 288
   * - partition pins, reset removal, common tree
     - 55
     - 37

The bank pins gained buffers: run 017's ECO clocked two banks later, which
took hold margin from their inputs. The registers of
``clk`` are clocked 3.0 to 3.75 ns after ``clk_i`` at the slow corner, in
place of 4.25 to 5.25 ns, and the partitions' pins 1.0 to 1.5 ns after it.
The tree has 3,880 cells (52,803 um2 with its gates), 121 of its buffers
drive a single load, and the core reset synchroniser's branch has no run of
more than one such buffer. ``axi_clk``'s synchronisers still sit behind the
run of delay buffers that brings ``axi_clk`` to ``clk``'s registers.

The ECO repairs hold to 0.08 ns. It times with its own extraction, scaled
0.88 at the fast corner as sign-off scales it, but sign-off's extraction
differs: at a margin of 0.03 ns the shift round's reset input came out
0.024 ns short of hold at sign-off (run 017).

Routing
~~~~~~~

Routing, the ECO, fill and the GDS follow from the ``route-top``,
``eco-top`` and ``final-top`` targets:

- Global routing gets TopMetal1 in full. Over the banks it is the only
  upright layer open to the top, and its supply stripes are blockages to the
  global router already.
- Before global routing an ``sg13g2_antennanp`` goes beside each of the
  partitions' inputs and beside the gate inputs that their outputs drive,
  because the partitions' abstracts show the router their pins alone.
- Fill cells without decap go in ahead of the detailed route, which is held
  to 25 minutes and one round of antenna repair.
- Global routing first gives up the wire bands, so that repair can buffer
  the channels' wires in them, and its repair keeps 0.5 ns of setup margin,
  since the detailed route costs the far banks' write data up to 2.3 ns
  against the global route's estimate (run 015). The repaired nets' new
  routes detour through the central column, so repair runs again on them,
  changing only the cells of failing paths, in up to four rounds, and the
  guides are written anew (``flow/scripts/hag_grt_repair.tcl``): in run 024
  the stage report went from -1.198 to +0.191 ns.
- An ECO on the routed database (``flow/scripts/hag_eco.tcl``) first buffers
  the scan outputs that sit on logic nets and the register clock pins over
  0.16 ns of slew, and routes them. Then the router's own repair of routed
  timing (``routed_repair`` in the router hook) repairs slew, capacitance, setup and
  hold on extracted wires with 5% of the slew and capacitance limits in
  hand, routes each round's changes, and takes back the cells that do not
  route or gain. Shift is repaired first, for the reset ports' paths into
  their synchronisers, with extraction rules whose capacitance is scaled by
  1.12 (``flow/scripts/scale_rules.py``). Func follows, first at nominal
  capacitance and then at 1.12 times, since with 1.12 times from the start
  the repair left run 024's 1.83 ns miss untouched. The result is judged at
  both corners with the capacitance times 1.12 (slow) and 0.88 (fast), as
  sign-off times them, and the router's violations are counted.
- A last ECO step finds the port registers as sign-off counts them (525 of
  ``clk`` in run 025) and gives each one whose clock arrives more than
  0.4 ns from their mean, by the placement estimate, a buffer beside its
  clock pin. The buffer is fed from the net of the register's own branch of
  the tree, below the same clock gate, that brings it nearest to the mean,
  and func is repaired once more at 1.12 times the capacitance. Sign-off
  allows 0.5 ns with its extraction, which read the late register of run
  025 1.35 times as far off as the estimate.
- The ECO repairs hold to 0.08 ns. At 0.03 ns the shift round's reset input
  came out 0.024 ns short at sign-off's fast corner, where the extraction
  differs from the ECO's (run 017).
- The GDS merges the banks' and the routed partitions' GDS, and every top
  pin shape is copied to its layer's label datatype.

The store's wires decide whether the top routes (run 014). With the bank
drive in ``hag_store`` each side of a bank-port channel takes 364 wires
from the central column, and with channels of 128.52 um global routing
leaves 8,708 tracks of overflow over the capacity that it keeps after its
adjustments, mostly in the first channel (run 014), and 12,262 in the 7.15
mm2 outline of run 015. The detailed route closes with no violation in
both, in 9 minutes in run 015. Holding the drive logic in regions in the column, or at the
channels' mouths, made the column or the mouths unroutable.

.. image:: images/hag_routed.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - figure
     - route stage
     - after the ECO
   * - router violations
     - 0
     - 0
   * - setup slack, slow corner
     - -2.220 ns
     - +0.267 ns
   * - hold slack, fast corner
     - +0.072 ns
     - +0.105 ns
   * - slew and capacitance violations
     - 50
     - 0

Both columns come from the flow's own extraction at nominal capacitance
(run 015). At the route stage the misses are the far banks' write data. The
ECO's three rounds start at -3.174, -0.952 and +0.064 ns with the scaled
capacitance, insert 121 buffers and 1,128 hold buffers, resize 185 cells and
buffer 4 bank inputs, and route 2,132, 261 and 64 nets again. A last round
timed from the shift constraints adds 68 hold buffers for the reset ports'
paths into their synchronisers and routes 123 nets again (run 016). No net
over 0.1 pF was left on a missing path for the critical-net step in this
layout (an ECO step that the router's own repair has replaced since run 024).
In run 014, where every cell could move, the first round routed 5,349 nets
again. The sign-off figures are in the run record.

In release 1.3 (run 020) the route stage ended at -2.466 ns. The shift round
buffered the one register whose clock pin slewed over 0.16 ns, and the func
rounds started at -1.725, -0.408, +0.109 and +0.104 ns, the second of them
delaying the clocks of three banks whose write side fell short, and routed
186, 175 and 18 nets again. The fourth round started clean.

In release 1.5 (run 023) the route stage ended at -1.814 ns, and the ECO's
own rounds then met timing and left 434 violations among the store's wires
over the banks of group 2, where the router found more nets than tracks.
In run 024 the same placement and tree, with repair after the last global
routes, routed clean at -1.351 ns; the old rounds, now stopping on router
violations, ended 1.149 ns short with 74 violations, and the router's own
repair ended at +0.169 ns setup and +0.092 ns hold with none. The detailed
route takes 309 nets round the banks, up to 3,084 um for a span of 689 um,
because the cells that select a bank's drive stand partly in another
group's channel or in the strip under the banks; regions that held each
group's cells in its channel during global placement left the strip
crowded and did not route in time (run 024).

The mended store of run 025 added about 1,100 cells to the top, most of
them in the readout and the arbitration in the central column. Its first
placements held the column beside the southern bank row at 60 to 66% of
its area against 47 to 57% before, and their detailed routes began at
46,000 to 66,000 violations against 21,500 and did not converge. With the
readout's rule against its own recent banks taken out again (about 200
cells), the column there held 41 to 53%, and the route began at 17,867 and
ended at 123 violations and -2.535 ns. The ECO met +0.177 ns with none.
Scan chain 17 now ends on group 2's read flag, which the tree reached
0.705 ns after the mean of the port registers at sign-off, and the port
register step moved it and one more register to earlier nets.

Release 1.4's ECO
~~~~~~~~~~~~~~~~~

Release 1.4 added ``COINC_COUNT`` as an ECO on release 1.3's final top, with
142 cells on free sites and 629 nets routed again, and no start cell moved,
removed or resized (run 021). Release 1.5 is laid out anew from its RTL,
which holds the count, so the ECO's scripts and patches are outside the
build and CI: ``flow/hag_eco1/eco1.mk``, ``flow/scripts/hag_eco1.tcl``,
``flow/scripts/hag_eco1_region.tcl``, ``flow/scripts/eco_cells.py``,
``flow/scripts/eco_new_cells.py``, ``eco/``, ``designs/hag_eco1.json`` and
``signoff/hag_eco1.toml``. They run at commit 2533750 (``make eco-eco1
final-eco1 signoff-eco1``), and the run record holds the method, the
figures and the pictures of the change.

Open items
~~~~~~~~~~

- The tree's depth is unchanged: the top's registers are balanced against
  the partitions' own 1.6 to 2.0 ns of insertion delay (Hold buffers by
  cause).
