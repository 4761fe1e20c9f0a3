Placement of both levels with three lanes
==========================================

This run took the real RTL through detailed placement at both levels, with
the lane count at three and eight scan chains a lane, and wrote the lane's
views for the top from the placed lane.

The plan's two-by-two floorplan held four lanes. With three, lanes 0 and 1
stand north, lane 2 south-west, and the top's logic with the merger SRAMs
takes the south-east quadrant. To keep 66% flat utilization at 1.6:1, the
lane's width now follows from the whole block's content, so the lanes are
narrower and denser (87% of their own core) and the spine is 6.5 um. Six
chains a lane failed stitching by 18 flops (a lane has 4,518), which is why
the lane has eight.

Setup repair keeps a 20 ps margin for the coming clock tree, and ``scan_en``
got a buffer tree (284 buffers in a lane, 180 at the top, fanout at most 44).

Worst paths at SS, ideal clocks, 5% OCV, 25 ps setup and 8 ps hold
uncertainty, 10% on the SRAMs:

.. code-block:: text

   lane  u_ctxunit.u_search.mantissa[1] -> product[19]          +30.9 ps
   lane  u_ctxunit.input_half[1] -> u_scale.range_x[9]          +31.6 ps
   lane  scan_in[5] -> scan input (hold)                         +0.4 ps
   top   u_merger.expected[1] -> ended[0]                        +89.5 ps
   top   u_core_regs.cal_data[0] -> pair_sum[11]                +101.6 ps

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (placed)
     - Setup WNS
     - TNS
     - Hold WNS
     - Utilization
   * - lane
     - 25,511
     - +30.9 ps
     - 0
     - +0.4 ps
     - 87.2% of its core
   * - top
     - 9,814
     - +89.5 ps
     - 0
     - +34.0 ps
     - 66.2% flat

The floorplan checker passes at both levels, and the early sign-off passes
every check it makes on both placed DEFs. Nothing after placement ran here:
no clock tree, no routing and no hold repair at the fast corner.
