010: coincidence compare after the partitions were routed
=========================================================

With the views of the routed partition, the top's placement missed by
0.74 ns on the coincidence unit's one-cycle compare, from a build of a clean
checkout::

  Startpoint: u_coinc.input_data[36]
  Endpoint: u_coinc.out_coinc_o
  -0.744   slack (VIOLATED)

The path spends 1.3 ns fanning the incoming time out to the 31 entries and
about 4 ns in a 32-bit subtract per entry before the window compare, the
mask and the OR. The age of an entry is below 2^16 only when the upper
halves of the two times are equal, or differ by one with a borrow from the
lower half. The compare now subtracts the lower 16 bits and tests the upper
halves for equality against the time and against the time less one, which
is registered a stage earlier. The function is unchanged, and the
testbench's coincidence run, with its window edges, passes.

.. list-table::
   :header-rows: 1

   * - top, placed, slow corner, ideal clocks
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - 32-bit subtract
     - -0.744
     - -1.114
     - +0.089
   * - upper halves compared for equality
     - +0.008
     - 0
     - +0.056

The margin at placement is small, and the clock tree and extraction move it.
The top's routed figures follow in its own record.
