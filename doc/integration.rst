Integration notes
=================

``hag`` is delivered to the chip as one hardened block. It holds the four
channel partitions (``hag_part``), themselves hardened, and the sixteen store
banks, and it is a rectangle of 3408.00 x 2026.08 um (release 1.5's LEF,
read back in run 025), with its long side against the ADC array to the
south. These notes give what the chip must provide at the block's edge and
how to build and read back the views that integration uses. Ports and
registers are in the interface document (Rangitoto-HAG interface), and the
behaviour behind them in the specification (Rangitoto-HAG specification).

Release 1.5
-----------

The chip receives release 1.5, laid out at both levels from its RTL (the
partition in run 023, the top in run 025). Against release 1.4 it differs in these points:

- ``ID`` reads 0x4841_4703 (release 1.4: 0x4841_4702, release 1.3:
  0x4841_4701), so that software can tell the releases apart.
- The first HIT word that the packed ring receives after reset, and after
  each enable of the packed ring, follows a FULL_TIME or SLICE word in the
  ring, so a consumer can decode every HIT word that it reads.
- After a loss of packed words, the readout sends fillers up to the next
  FULL_TIME or SLICE word also when the packed ring's own header waited at
  the output during the loss.
- With ``ro_ready_i`` held high the port gives a word in every cycle while
  the rings hold words, also while the packer pauses during the bursts of a
  backlogged packed ring, and ``PERF_OFFERED[5]`` counts a cycle in which
  the readout holds a read back as offered and not taken.
- Under the sustained workload the store takes every record that a
  partition offers: among writers on one bank the one with the most words
  queued goes first.
- Built with ``TAPS`` 4 to 8, bit 31 of ``WEIGHT_LO`` and ``WEIGHT_HI`` is
  stored. The delivered block is built at ``TAPS`` = 2, where nothing
  changes.

``COINC_COUNT`` (0x028) is in release 1.5's RTL and layout, as release 1.4
added it. The ports are release 1.4's, but the outline, the pins' places
and the supply straps are new, both levels give SIGNOFF PASS, and every
figure below is release 1.5's unless it names another run. The mends of
run 025 change no port and no register, and ``ID`` reads as before them.
Release 1.4's views, from its ECO on release 1.3's top, are built at commit
2533750.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``clk``
     - ``clk_i``
     - 8.0 ns (125 MHz)
     - func
   * - ``axi_clk``
     - ``clk_axi_i``
     - 16.0 ns (62.5 MHz)
     - func
   * - ``scan_clk``
     - ``clk_i`` and ``clk_axi_i``
     - 40.0 ns (25 MHz)
     - shift

``clk_axi_i`` must be the core clock divided by two outside the block, in
phase with it, so that every rising edge of ``clk_axi_i`` falls on a rising
edge of ``clk_i``. The constraints create both clocks from time zero and time the
paths between them as synchronous, with no synchroniser, so the block relies
on that phase.

The chip must bring the two rising edges to the pins together, since the
block's tree balances the registers of both clocks from the pins. On release
1.5's layout the paths between the clocks keep 0.174 ns of hold slack from
``axi_clk`` to ``clk`` and 0.187 ns from ``clk`` to ``axi_clk`` at the fast
corner, after the 50 ps hold uncertainty (hand-off read-back, run 025). An
offset between the pins beyond about 0.17 ns in either direction therefore
breaks hold. The read-back (``make handoff-check``) prints these slacks for
each layout.

The clock tree's insertion delay is inside the block. Port budgets count from
the mean clock arrival at the block's registers, not from the clock pins
(see Port budgets), and the Liberty view gives the insertion delay at each
clock pin as its clock tree paths. The read-back prints them at a 0 ns input
transition (run 025):

.. list-table::
   :header-rows: 1

   * - clock pin
     - slow, min to max (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_i``
     - 2.089 to 3.946
     - 1.317 to 2.404
     - 0.892 to 1.543
   * - ``clk_axi_i``
     - 3.156 to 3.185
     - 1.961 to 1.999
     - 1.310 to 1.352

The two figures of each pin are the model's ``min_clock_tree_path`` and
``max_clock_tree_path``, the earliest and the latest clock arrival inside
the block.

Resets
------

Both resets are active low and asynchronous to both clocks. Each passes a
two-flop synchroniser of its own domain, on assertion and on release, so
both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_ni``
     - the data path, store, configuration and partitions
     - 16 ``clk`` cycles
   * - ``rst_axi_ni``
     - the AXI slave alone
     - 8 ``axi_clk`` cycles

The resets may be asserted and released in either order, apart or together.
After ``rst_ni`` is released, each partition reports reset done four cycles
after its own reset register releases it, and ``STATUS`` shows it. The AXI
port accepts no transfer until every partition has reported reset done, and
holds its ready outputs low until then. A core reset during a transfer ends
that transfer with SLVERR. An AXI reset alone abandons a transfer in flight
without a response and leaves the configuration as it was.

The reset ports are timed into the first stage of their synchronisers only,
bounded by one period of their domain (8.0 and 16.0 ns) with no hold check.
In test mode the synchronisers are bypassed and the ports reach the
registers directly (see Scan).

Port budgets
------------

The budgets are the specification's, as the top's constraints state them.
Every minimum is 0. Inputs are driven by ``sg13g2_buf_2`` and every output
drives 20 fF. The budgets leave the rest of the period to the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ns)
     - output delay, max (ns)
     - source or sink
   * - ``adc_i``
     - ``clk``
     - 3.2
     -
     - the adjacent ADC array
   * - ``time_i``, ``time_slice_i``
     - ``clk``
     - 4.0
     -
     - the timing unit across the die
   * - ``ro_ready_i``
     - ``clk``
     - 3.6
     -
     - the readout consumer
   * - ``ro_data_o``, ``ro_valid_o``
     - ``clk``
     -
     - 3.6
     - the readout consumer
   * - ``axi_*`` inputs
     - ``axi_clk``
     - 7.2
     -
     - the AXI4-Lite master
   * - ``axi_*`` outputs
     - ``axi_clk``
     -
     - 7.2
     - the AXI4-Lite master
   * - ``scan_in_i``, ``scan_out_o``
     - ``clk`` in func, ``scan_clk`` in shift
     - 3.2 in func, 16.0 in shift
     - 3.2 in func, 16.0 in shift
     - the tester
   * - ``rst_ni``, ``rst_axi_ni``
     - none in func, ``scan_clk`` in shift
     - 16.0 in shift
     -
     - reset controller, tester

In shift the functional ports keep their func budgets on ``scan_clk``.

Each delay counts from the mean clock arrival at the block's registers. In
the hand-off constraints this is a ``-reference_pin`` on a register near the
mean. At the sign-off of run 025 the register nearest the mean arrival at
the port registers was reached this long after the clock pin:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 3.30
     - 2.08
     - 1.39
   * - ``axi_clk``
     - 3.20
     - 2.01
     - 1.35

A chip register that launches into the block or captures from it must be
clocked with this latency in mind, or the chip must time the boundary with
the block's Liberty view, which carries it.

Pins and layers
---------------

Every signal pin stands on the die edge. In release 1.5's LEF (hand-off
read-back, run 025) the pin centres lie as follows:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - place (um)
   * - south
     - ``adc_i``, 310 pins, channel ``c`` under lane ``c%8`` of partition
       ``c/8``
     - Metal2 and Metal4
     - x from 42.7 to 3192.5
   * - west
     - ``time_i[0]`` to ``time_i[47]``, then ``time_slice_i``
     - Metal3
     - y from 978.2 to 1018.5
   * - north
     - ``axi_*``, then ``rst_axi_ni``, ``rst_ni``, ``clk_axi_i``,
       ``clk_i``, then ``ro_*``, then ``scan_*`` and ``test_mode_i``, west
       to east, 226 pins
     - Metal2 and Metal4
     - x from 1579.7 to 1828.3

The east edge has no pin. The south pins stand straight under the
partition pins that they feed, so the ADC array must meet them there within
the 3.2 ns budget. The core sits 4.8 um inside the west and east edges and
3.78 um inside the south and north edges.

Power
-----

The block has one supply pair, VDD and VSS, and its supply pins are
horizontal TopMetal2 straps across the whole die, 57 of VDD and 56 of VSS in
release 1.5's LEF (run 025). They are 4.8 um wide but for the southmost VDD
strap, which is 2.4 um wide. VDD and VSS alternate every 18 um, and each
runs from 4.8 um inside the west edge to 4.8 um inside the east edge. The straps feed the TopMetal1 stripes,
which feed the Metal5 stripes over the banks, and they join the partitions'
TopMetal1 pins directly. The chip's grid joins the straps, and the block
needs no other supply connection.

The specification allows 3% of static drop per rail. The two levels share
it, because their drops add, so a partition has 1.5% and the top 1.5%. The
sign-off runs feed each level over its supply pins along their whole length,
so the figures (0.08% in a partition, run 023, and 0.13% at the top, run
025) hold
when the chip supplies every strap along its length. A feed at the
strap ends alone has not been analysed, and the chip's own drop up to the
straps comes on top of the block's. The banks' share of the current comes
from their power views, so the drop figures are estimates.

The straps stay under 5 um wide, so the kit's wide-line spacing rule
(TM2.bR) does not bind inside the block. A chip wire on TopMetal2 wider than
5 um must keep 5 um from the straps where it runs beside them for more than
50 um.

Keep-outs
---------

The block uses Metal1 to TopMetal1 for signals and TopMetal2 for its straps,
and its LEF abstract obstructs every layer over the whole outline. The chip
therefore routes nothing over the block, and reaches its pins and straps only
from outside the edge. The block's own cells keep to its core, inside the
margins given under Pins and layers, while its pins and straps reach into
them.

Scan
----

The block has full scan with muxed scan flops and 24 chains. Chain ``n``
runs from ``scan_in_i[n]`` to ``scan_out_o[n]``. The 18 flops of the reset
synchronisers and unit reset registers (``u_rst_*``) stay out of the
chains.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock tree
     - flops a chain
   * - 0 to 15
     - chain ``k`` of partition ``p`` on bit ``4p+k``
     - ``clk``
     - 655
   * - 16
     - bit 16
     - ``axi_clk``
     - 81
   * - 17 to 23
     - bits 17 to 23
     - ``clk``
     - 1,486 to 1,487

The lengths are those that the scan shift simulation traced through release
1.5's routed netlists (run 025), 10,484 flops at the top and 2,620 in each
partition. In shift the tester holds ``scan_en_i``
and ``test_mode_i`` at 1 and drives ``scan_clk`` into both clock ports.
``test_mode_i`` opens every clock gate and replaces each reset
synchroniser's output by its reset port, so the tester must hold
``rst_ni`` and ``rst_axi_ni`` high through shift, or the design resets. Only
shift is timed with ``test_mode_i`` at 1. Capture should therefore use
``scan_clk`` as well. In func both ``scan_en_i`` and ``test_mode_i`` must be
held at 0.

What the chip provides
----------------------

- ``clk_i`` at 125 MHz and ``clk_axi_i`` divided from it by two, in phase at
  the pins (see Clocks), and a 25 MHz scan clock on both in shift.
- ``rst_ni`` and ``rst_axi_ni`` low for at least their minimum times with
  both clocks running.
- ``time_i`` advancing by exactly one every ``clk`` cycle. The block forms
  its time stamps from a delayed copy of it plus a fixed offset, and rebuilds
  48-bit times from 32-bit stamps.
- The ADC array against the south edge, ``adc_i[10c+9:10c]`` for channel
  ``c``. ``adc_i[309:300]`` is channel 30, and channel 31 does not exist at
  the ports.
- A readout consumer that counts words by the burst headers, since raw
  records and packed words carry no ring of their own. A word
  ``0xFFFF_FFFF_FFFF_FFFF`` is a filler for a word lost to overwriting. The
  first waiting word is shown without ``ro_ready_i``, so the consumer may
  wait for ``ro_valid_o`` before it raises ready.
- An AXI4-Lite master on ``axi_clk`` that accepts SLVERR.
- Drivers no weaker than ``sg13g2_buf_2`` on every input and at most 20 fF
  on every output, within the budgets above.
- The supply on every TopMetal2 strap.
- ``scan_en_i`` and ``test_mode_i`` at 0 in func.

After reset, software waits for ``STATUS`` to show reset done, writes the
thresholds, baseline shifts and weights of each channel, the neighbour masks,
the direction weights and ``COINC_WINDOW``, enables the rings and the merge
in ``CTRL``, waits some hundred cycles for the baselines to settle (they
track while the channels are disabled), and then enables the channels.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder for each level, from the final stage of each. Make rebuilds the final stages first where they are out of
date, and a group of views is written again only when the content of its
inputs changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout, every pin labelled
   * - ``LEVEL.lef``
     - the abstract, with the pins' antenna areas
   * - ``LEVEL.v``
     - the netlist without fill, decap, taps or antenna diodes
   * - ``LEVEL_physical.v``
     - the netlist with every cell and the supply connections
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, one corner a session
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode
   * - ``hag_part_budgets.csv``
     - the partition's port budgets, as its constraints state them
   * - ``README.rst``
     - the list of files with their sizes and checksums, the commit and the
       final stages that they came from

The chip needs the views of ``hag``. Those of ``hag_part`` serve timing
across the hierarchy, and the top's own views are made with them.

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C) libraries. Each SPEF comes from one extraction at
nominal capacitance, from the final DEF, with the technology LEF's cut
resistance, scaled by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off times them. Each Liberty view is written in a session of its own,
because with several corners loaded the fast view gets the slow corner's
clock-to-output and hides hold misses. It is written from the func
constraints without the input drivers, which the model would otherwise count
into every arc, and with the clock's source latency at 0.

The SDC files are written by OpenSTA after the mode's constraints are read
on the hand-off netlist with all three corners loaded, so that each port's
reference register is near the mean arrival at every corner. They read in a
plain ``sta`` session without the sign-off helper, and they hold the derates
and the propagated clocks. Note that ``LEVEL.v`` leaves out the antenna
diodes, whose pins the SPEF still names, so a timer warns about each of them
and leaves out their 1.1 fF of pin load.

``make handoff-check`` reads the views back as integration would, and builds
nothing:

- Every file must be there.
- A plain ``sta`` session reads the top's netlist with the partition's
  Liberty view as a black box, the bank and kit Liberty, the hand-off SDC
  and the SPEF, in func at the slow corner for setup and at the fast corner
  for hold. Each worst slack must not be negative, and must lie within 2% of
  the period of the last sign-off run's figure, which is the tolerance of
  sign-off's own record.
- A fresh OpenROAD session reads both levels' LEF and all six Liberty views,
  which must read without error, and each Liberty view must name exactly the
  pins of its LEF.
- The top's clock insertion delay is read from each corner's Liberty view,
  and its outline, pins and supply straps from its LEF. A view without them
  fails the check.

On release 1.5's views it printed (run 025):

.. list-table::
   :header-rows: 1

   * - check
     - hand-off read-back (ns)
     - sign-off of ``hag`` (ns)
   * - setup, func, slow
     - +0.215
     - +0.215
   * - hold, func, fast
     - +0.097
     - +0.097

The read-back found 37 drivers without parasitics in the top's SPEF.

The read-back needs the corner's SPEF, the derates and the propagated
clocks, and without any one of them it misses sign-off's setup figure by
0.13 to 0.57 ns (run 014's layout: +0.260 ns with the nominal SPEF,
+0.702 ns without the derates and -0.126 ns with ideal clocks, against
+0.132 ns). The hand-off
SDC carries the derates and the propagated clocks, so nothing need be added
to it.
