First synthesis and the lane count
==================================

The lane and the top were synthesized at SS with the flow's synthesis script
as soon as the RTL decoded every case, to set ``LANES`` as the specification
asks: the count whose placed-cell total comes nearest 78,000.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate in the plan
   * - lane (context unit before the vectoring search)
     - 22,995
     - 4,399
     - 17,000
   * - lane (vectoring search)
     - 24,138
     - 4,518
     - 17,000
   * - top with four lanes
     - 8,942
     - 2,337
     - 10,000
   * - top with three lanes
     - 8,072
     - 2,168
     - 10,000

The lane is 35% over its estimate. Most of it is the context unit (about
7,500 cells with the vectoring range, the per-node division and the cached
search rows), the arithmetic decoder (about 4,000) and lane control with the
bin sequencer (about 5,400). Three lanes give 3 x 24,138 + 8,072 = 80,500
cells, and four give 104,600, so ``LANES`` is 3 and the block holds 20 SRAMs.
Nothing was removed from or added to the function to move the count.

A lane then has about 4,500 flops, which four chains of at most 750 cannot
hold, so each lane has eight scan chains.

The synthesis estimate at this point met 833 ps at the lane with 1 ps to
spare, and missed by 104 ps at the top on a path from ``ring_rst_n`` into the
write crossing's register, which the constraints bound as a reset path.
