Integration notes
=================

These notes are for the chip around ``hag``. Ports and registers are in the
interface document (Rangitoto-HAG interface), and the behaviour behind them in
the specification (Rangitoto-HAG specification).

Clocks and resets
-----------------

- ``clk_axi_i`` must be divided from ``clk_i`` by two and rise with every
  second rising edge of ``clk_i``. The paths between the two clocks are timed
  as synchronous and carry no synchroniser.
- Both resets are clocked through two flops on assertion and on release, so
  both clocks must run while a reset is low. The minimum lengths are 16
  ``clk`` cycles for ``rst_ni`` and 8 ``axi_clk`` cycles for ``rst_axi_ni``.
- After a core reset, ``STATUS`` shows the four partitions' reset done. The
  AXI port accepts no transfer until then.

Inputs
------

- ``time_i`` must advance by exactly one every cycle. The block forms time
  stamps from a delayed copy of it plus a fixed offset, and rebuilds 48-bit
  times from 32-bit stamps.
- The ADC samples go through port buffers to the partitions' input
  registers, so the ADC array must sit against the south edge with its
  output delay within the 3.2 ns budget.
- ``adc_i[309:300]`` is channel 30. Channel 31 does not exist at the ports.

Readout
-------

The readout sends bursts of up to 32 words, each led by a header that names
the ring and the number of words. The consumer must count words by the
header, because raw records and packed words carry no ring of their own. A
word ``0xFFFF_FFFF_FFFF_FFFF`` is a filler for a word lost to overwriting.
The first waiting word is shown without ``ro_ready_i``, so a consumer may
wait for ``ro_valid_o`` before raising ready.

Bring-up
--------

A typical sequence after reset is: wait for ``STATUS`` to show reset done,
write thresholds, baseline shifts and weights of each channel, the neighbour
masks, direction weights and ``COINC_WINDOW``, enable the rings and the merge
in ``CTRL``, wait some hundred cycles for the baselines to settle (they track
while the channels are disabled), then enable the channels.

Physical
--------

- The outline is a rectangle with its long side on the south edge. Samples
  enter on the south edge, time on the west, and readout, AXI, clocks, resets
  and scan leave on the north edge.
- Signals use Metal1 to TopMetal1. TopMetal2 carries chip power in
  horizontal straps, which the chip's grid joins.
- The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built by
  the flow once the block is routed. They are not delivered yet.
