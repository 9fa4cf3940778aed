006: TAPS set to 2, both levels placed
======================================

Runs 001 and 003 showed that no value of ``TAPS`` brings the outline within
7 mm2. The partitions alone, the banks, the halos and the channels take
7.28 mm2 at six taps, and the top's own logic is twice its estimate (10,555
flops against 4,500; run 003 lists the groups). We set ``TAPS`` to 2, the
value that comes nearest to the limit, which also brings the whole design to
about 133,000 synthesized cells against the estimate of 130,000. Both levels
were then synthesized and placed again from the committed files with
``make place``.

The first top placement at two taps missed by 0.44 ns on one path of the
readout, from a ring's read pointer through the ring search and a 16-bit
increment into the header's lost count::

  Startpoint: u_store.u_readout.g_ring[4].read_ptr[11]
  Endpoint: u_store.u_readout.header_lost[7]
  -0.439   slack (VIOLATED)

Each ring's next header count is now formed beside the ring search, so the
search only selects it. The function is unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - die (um)
     - outline (mm2)
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - ``hag_part``
     - 20,706
     - 820.00 x 1126.44
     - 0.92
     - +0.372
     - 0
     - -0.315
   * - ``hag``, before the readout change
     - 76,768
     - 3408.96 x 2309.58
     - 7.87
     - -0.439
     - -0.843
     - +0.015
   * - ``hag``, after it
     - 76,768
     - 3408.96 x 2309.58
     - 7.87
     - +0.051
     - 0
     - +0.015

Timing is at the slow corner with placement parasitics, scan flops, clock
gates, 5% derate and 250 ps of uncertainty, with ideal clocks, so hold is
before any repair. The worst top paths are now the bank reads into the
bank-port read registers (+0.05 ns) and the coincidence compare (+0.11 ns).
The worst partition path is the baseline restorer's accumulator loop
(+0.37 ns).

The outline, 7.87 mm2, is 0.87 mm2 over the limit. It stays open in
signoff/pending.
