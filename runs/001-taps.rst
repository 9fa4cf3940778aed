001: first partition synthesis and the choice of TAPS
=====================================================

The partition was synthesized at the slow corner at ``TAPS`` = 6, as the
package has it, and at 2, 3 and 4 from a throwaway copy of the package. Every
run kept its registers as written. The outline follows from each netlist as
the physical design note derives it: scan flops in place of plain ones, 15%
for the tree and repair, 62% of the core less the FIFO macros and halos, on a
width of 820 um.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - flops
     - standard cells (um2)
     - partition outline (mm2)
     - partition height (um)
   * - 2
     - 18,084
     - 2,620
     - 274,153
     - 0.924
     - 1126.44
   * - 3
     - 21,773
     - 2,932
     - 323,013
     - 1.026
     - 1251.18
   * - 4
     - 25,388
     - 3,236
     - 370,171
     - 1.122
     - 1368.36
   * - 6
     - 32,721
     - 3,844
     - 467,960
     - 1.324
     - 1614.06

At ``TAPS`` = 6 the partition has 32,721 cells against the estimate of 25,000,
and its outline of 1.32 mm2 matches the plan's 1.27 mm2 closely, because the
flops are fewer (3,844 against 5,000) and the logic cells more.

Whole outline
-------------

With the plan's share for the top (2.61 mm2, an estimate) and three 40 um
channels beside the partitions, the whole outline comes to:

.. list-table::
   :header-rows: 1

   * - TAPS
     - four partitions (mm2)
     - channels (mm2)
     - whole outline (mm2)
   * - 2
     - 3.69
     - 0.14
     - 6.44
   * - 3
     - 4.10
     - 0.15
     - 6.86
   * - 4
     - 4.49
     - 0.16
     - 7.26
   * - 6
     - 5.29
     - 0.19
     - 8.10

``TAPS`` = 3 is the largest value whose outline fits the 7 mm2 limit, as the
plan expected. The package still holds 6, and the placement of run 002 was
made at both 6 and 3.

Not settled
-----------

The top's share rests on the plan's estimate. A trial synthesis of the top's
RTL as it stands, with the partitions as black boxes, gave 61,351 cells and
994,492 um2 of standard cells with 10,555 flops, about twice the estimate of
30,000 cells. At that size the top's share would be about 3.8 mm2, and no
``TAPS`` in 2 to 8 would fit 7 mm2. The top's size has to be confirmed before
``TAPS`` is fixed.
