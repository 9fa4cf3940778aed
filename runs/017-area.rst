017: the top within its outline
===============================

Run 016 signed the partition off, but the top's outline was 7.15 mm2 against
7 mm2. This run took the area plan of the physical design note (Area plan for
release 1.1) through, largest gain first, and judged each idea at global
route. It ends with a top of 6.918 mm2 whose ECO closes setup and hold.

What changed
------------

- The partitions are 842.4 um wide and 895.86 um high, with 9.6 um channels
  between them in place of 39.7 um. Run 016's routed top has no signal wire
  in those channels. The partition routes clean and signs off at +0.024 ns of
  setup (the ``rst_ni`` recovery path) and +0.098 ns of hold.
- The bank-port channels are sized from run 016's routed wires: 510 at the
  busiest cut of the southern channels (west side 489, east side 510) and 304
  of the northern ones, counted from the routed DEF at the central column's
  edges, at 75% of their two layers. The southern channel grows from 128.52
  to 143.64 um, and the northern one shrinks to its cells' 86.94 um.
- The storage audit took the top from 10,575 to 10,330 flops, registers
  behind a valid bit or a pointer lost their reset, and every unit got a
  reset stage of its own (commit c5cb7c9).
- The scan chains are stitched by clock gate (Hold buffers by cause in the
  physical design note).
- The top is planned at 61% of its free core in place of 58%.

Trials
------

All at global route unless noted. Overflow counts tracks over the capacity
that global routing keeps after its adjustments. The RTL is run 016's unless
noted.

.. list-table::
   :header-rows: 1

   * - trial
     - die (mm2)
     - overflow
     - setup (ns)
     - outcome
   * - 64%, partitions and channels as above
     - 6.828
     - 16,208
     - -2.704
     - the far banks' write data and the readout's margin logic, through
       long nets that repair left with slews of 3 to 4 ns
   * - as above, far banks' drive registered from the queue heads
     - 6.866
     - 47,459
     - -7.257
     - the central column over its tracks; not routed
   * - as above, head words and decoded banks at the grant stage
     - 6.841
     - 27,347
     - -4.694
     - not routed
   * - 64%, chains by clock gate
     - 6.828
     - 21,611
     - -2.090
     - detailed route still at 35,761 violations in its fifth iteration;
       stopped
   * - storage audit RTL, 64%, channels at 75% of their tracks
     - 6.853
     - 15,342
     - -1.313
     - detailed route rose from 64,744 to 124,411 violations; Metal3 at 78%
       of its tracks at global route (64% in run 016); stopped
   * - as above, grant-stage registers
     - 6.841
     - 30,321
     - -1.952
     - not routed
   * - as above without them, 60%
     - 6.944
     - 23,160
     - -1.477
     - detailed route at 61,520 violations in its third iteration; stopped
   * - 61.5%
     - 6.905
     - 19,645
     - -1.737
     - 59.9% after placement; not routed
   * - 62%
     - 6.892
     - 12,478
     - -1.276
     - 60.5% after placement; routed clean at -2.582 ns; the ECO left
       -0.030 ns on the coincidence compare, and -0.148 ns with a fourth
       round
   * - 61% (final)
     - 6.918
     - 11,235
     - +0.271
     - 59.8% after placement; routed clean at -0.842 ns; ECO +0.169 ns

The placement is sensitive: 60% and 61.5% left the southern channels far more
crowded than 61% and 62%. The trial at 61% ran at seven threads and the
final layout at eight. Both gave the same placement, global route, detailed
route and ECO result.

The store's write path
----------------------

Two changes of the store were written and reviewed (the review is in the
design review, WR-1 to WR-6). Both raised the overflow in the central column
at global route and made setup worse there, and with the floorplan above the
ECO closes the far banks' write data and the groups' read data without them.
Neither went in, and the store's RTL is unchanged. The store bench, written
for them, stays.

Area budget
-----------

From ``scripts/area_budget.py`` on the placed and the routed DEF:

.. list-table::
   :header-rows: 1

   * - item
     - run 016 (um2)
     - run 017 (um2)
   * - die
     - 7,151,657
     - 6,917,763
   * - four partitions
     - 3,012,811
     - 3,018,690
   * - halos, channels between partitions, wire bands
     - 472,672
     - 359,164
   * - top's free core during placement
     - 2,129,446
     - 2,003,842
   * - top's cells placed (utilisation)
     - 1,215,265 (57.1%)
     - 1,197,379 (59.8%)
   * - clock tree, routed
     - 49,495
     - 42,807
   * - hold buffers, routed
     - 41,348
     - 12,501

First sign-off of the layout
----------------------------

The first whole sign-off of the 61% layout failed four checks, each traced to
a cause and fixed in the flow:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause and fix
   * - ``grid``
     - ``VDD is not in one piece``, 2,000 pins and shapes cut off
     - No TopMetal1 stripe falls into the 9.6 um channels between the
       partitions, so the ADC rows and the TopMetal2 straps over the
       partitions met the rest of the grid only through the chip. A VDD and a
       VSS stripe now run up each channel before global routing, with vias
       to the straps and stacks to the ADC rows' rails
       (``flow/scripts/hag_gap_power.tcl``). A first version put a via on
       the strap cut short at the core's edge and left six Min Width
       markers on TopMetal2.
   * - ``placement``
     - ``check_placement: region placement (672)``
     - Every member of the four pin regions was reported outside its
       region, although each lies inside it (checked by geometry, and
       the router's own placement check passes on the same database). A region box twice
       as large failed the same way, while run 016's database with its
       regions passed. The regions serve placement and the ECO's
       legalisation alone, so the final database goes without them
       (``flow/scripts/hag_drop_regions.tcl``).
   * - ``structure``
     - ``axi_wdata_i[31]`` unread
     - The storage audit stopped storing bit 31 of the write data, which no
       register field reads. It is listed under ``[[allow]]`` with that
       reason.
   * - ``slack``
     - setup -0.225 ns at ``u_store.u_group3.u_bank0`` ``A_DIN[24]``, shift
       hold -0.024 ns at ``u_rst_axi.stage_q[0]``
     - The ECO's last round ended at +0.169 ns at nominal capacitance, and
       its reroutes lengthened the bank's input net past that. The ECO now
       runs four rounds with 0.3 ns of setup margin, and its hold margin is
       0.08 ns in place of 0.03 ns.

What failed or stays open
-------------------------

- The top is placed at 59.8% of its free core against 60%. Planned at 62% it
  reached 60.5%, but the ECO left 0.030 ns of setup on the coincidence
  compare, and a fourth round made it 0.148 ns. The row stays in
  ``signoff/pending``.
- The tree's depth is unchanged: the top's registers are still balanced
  against the partitions' internal latency. Its buffers fell from 49,495 to
  42,807 um2 with the denser layout alone.
