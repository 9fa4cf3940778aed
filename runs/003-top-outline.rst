003: top synthesis and the top's outline
=======================================

The top was synthesized at the slow corner with the four partitions as black
boxes, timed by their slow Liberty view, and the sixteen store banks as
macros. Registers were kept as written, and the configuration registers of
``u_regs`` and the store's queues were allowed clock gates on their write
enables.

Synthesis counted 60,931 cells, 10,555 of them registers, and an area of
5,889,052 um2, and estimated that the 8.00 ns clock is met with 0.04 ns to
spare, wires, clock tree and port buffers included (its note is in
``tools/log_excerpts.rst``).

The area includes the banks and the partitions' Liberty area. The top's own
logic is about twice the plan's estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - synthesis
   * - cells
     - 30,000
     - 60,931
   * - flops
     - 4,500
     - 10,555
   * - standard-cell area with scan flops (um2)
     - 515,000
     - 1,144,516
   * - free core needed at 60% with 15% growth (mm2)
     - 1.0
     - 2.19

Most of the flops are the coincidence table (``u_coinc``, 3,039), the
register file (``u_regs``, 2,157, of which the neighbour masks and direction
weights take 1,705), the store and its readout (2,722) and the merge with its
forks and queues (``u_merge``, 1,318).

The outline derived from these figures is 3408.96 x 2793.42 um, 9.52 mm2,
which is 2.52 mm2 over the limit of 7 mm2. The derivation and what would fit
are in the top-level section of the physical design note.

Note that 60,931 cells already exceed the 60,000 cells that the top's locked
limits allow, before any tree or repair buffer.

Not checked
-----------

The partition views were those of the placed partition with ideal clocks.
Equivalence of the netlist with the RTL was not run.
