Portrait floorplan of the top
=============================

This run replaced the top's landscape outline with an upright one so that the
top routes, moved the lane's interface pins to its east edge, and took both
levels through the clock tree, routing, the GDS and the whole sign-off.

Cause
-----

In run 003 lanes 0 and 1 stood side by side in the north half and lane 2 in
the south-west, with a spine between the halves. At 66% flat utilization and
1.6:1 the two rows of 87 um lanes left a spine of 6.2 um, and the lanes'
abstracts block M1 to M7, so every net between the west lanes and the rest of
the top had to cross x = 141.4 um inside the spine:

.. code-block:: text

   [WARNING GRT-1285] 322 nets must cross the edge of the area from (0.0, 0.0) to
   (141.4, 181.2) um, but at these settings the router counts 244 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

A wider spine costs utilization at that aspect, so the arrangement itself had
to change.

Floorplan
---------

The core now stands upright, 180.1 um wide and 288.4 um tall, at the same
66.2% flat utilization. The three lanes are stacked on its west edge, lane 0
north, lane 1 in the middle and lane 2 above a south strip of 25.4 um. The
38.6 um east column beside them is the spine and holds the merger with its two
SRAMs against the east edge, level with lane 1 and with ``m_axis`` in the
middle of them. The south strip holds the distributor beside ``s_axis``, the
ring node over the ring pins and the registers. ``core_clk`` and the scan
ports enter on the north edge above the east column. The lane takes its width
from the top's width less a 39 um column, which keeps it as wide as before
(141.26 um against 141.21), and the macro script derives the column and the
strip from what the lanes leave.

The lane's pins now lie on its east edge in thirds, slice pins south, point
pins north and the rest with the clock in the middle. Placed eight tracks
apart, each group fills its third. Packed at two tracks, the slice and point
pins had each taken 7 to 12 um of the edge, and the top's wires crowded at
their mouths.

The lane orientations come from the slack of the lane ports on the first
routed top, with all three lanes R0:

.. list-table::
   :header-rows: 1

   * - Lane ports (worst setup slack at SS)
     - Lane 0
     - Lane 1
     - Lane 2
   * - slice bus into the lane
     - +110 ps
     - +225 ps
     - +339 ps
   * - points out of the lane
     - +23 ps
     - +26 ps
     - +46 ps

The points had the least slack, so every lane turns its point pins toward the
merger: lane 2 stays R0 and lane 0 is mirrored (MX). On the final top the
points of lanes 0, 1 and 2 reach the merger with +100, +51 and +54 ps in the
flow's extracted timing.

A lane is 86.94 um tall, which is no multiple of the 2.16 um on which the
rows meet the M4 tracks, so the lanes stand 0 to 1.62 um apart and their
pins land on the top's tracks. The gaps are hard blockages.

Routing
-------

The first portrait route ended with 4 gcell edges over the adjusted
capacity, all with free tracks, at the foot of the east column and in front
of lane 1's slice pins. Three changes brought it to none, both after the
first route and after the repair on the routes:

- the ring region moved from the corner beside the east column to the middle
  of the south strip, where it no longer sits in the way of the buses turning
  north;
- the soft blockages along the pin faces of the lanes and the merger SRAMs
  grew from 1.5 to 5 um, and the placement density target went from 0.60 to
  0.50;
- a 6 um soft blockage keeps cells out of the corner under lane 2 where the
  south strip's buses turn into the east column.

The busiest cut of the east column now lies beside the merger SRAMs (y = 160
um), where 506 nets cross 1,453 tracks after the router's adjustments (606 on
M3, 749 on M5 and 537 on M7 before them).

Fixes after the first sign-off of the top
-----------------------------------------

.. code-block:: text

   FAIL  electrical  slew/func/SS: 10 pins over; worst _08955_/C 0.3534 ns (at most 0.32)
   FAIL  crossings   unlisted/func: 524 crossings with no [[crossing]] entry
   FAIL  ir          drop/VDD: 3.7793 % (at most 1.9), 26.5 mV at g_lane[2].u_lane (71.604, 69.39)
                     drop/VSS: 3.3783 % (at most 1.9), 23.6 mV at u_merger.u_buffer_hi_ram.u_macro

Slew. The slow pins were the loads of one ``INVx1`` that drives the inverse of
``test_mode`` across the south strip, 100 um of wire. The case analysis holds
that net constant, so the repair never saw its slew. The repair on the global
routes now runs with the case analysis of ``scan_en`` and ``test_mode``
lifted, at both levels.

Drop. The pairs of 1.6 um straps under the bump columns on M9, with M8 pairs
every 25 um, put about 20 mV between the bumps and even the small cells of the
east column. M8 and M9 may be at most 2 um wide, so the top now has a mesh of
2 um straps on both, VDD and VSS alternating every 5 um. The 10 um pitch
divides the bump pitch, so each 16 um bump pad covers two straps of its own
net (one in the east bump column), and ``[power]`` feeds both at five points.
Every source point was checked against the M9 straps of the routed DEF.

Crossings. The drafts of the first run became seven entries: the request and
acknowledge synchronizers, the reset echo, the held data of both handshakes,
the reset synchronizer chains of each pin, and the assertion of each reset
into the synchronous-reset flops behind its synchronizer.

Two faults of the flow also came to light. The GDS merge read the lane's LEF
and GDS by relative paths, which the reader takes from the DEF's folder, so
the lane stayed an empty cell. The paths are now absolute, and the merge
fails when a hardened block has no layout. The router writes its congestion
report only when a route overflows, so a stale one from an earlier run could
read as current; it is removed before each route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 003 (landscape)
     - Run 004 (portrait)
   * - top die (um)
     - 289.22 x 181.17
     - 181.22 x 289.44
   * - flat utilization
     - 66.2%
     - 66.2%
   * - spine
     - 6.2 um tall
     - 38.6 um wide
   * - busiest crossing
     - 322 nets over 244 tracks
     - 506 nets over 1,453 tracks
   * - top global route
     - failed, 11 edges short of tracks
     - no overflow
   * - top detailed route
     - not run
     - no violation
   * - top setup WNS, TNS at SS
     - +40.0 ps, 0 (after the tree)
     - +11.3 ps, 0 (sign-off)
   * - top hold at FF
     - +8.6 ps (after the tree)
     - +8.5 ps (sign-off)
   * - top drop, VDD and VSS
     - not run
     - 1.25%, 1.22% (at most 1.9%)
   * - lane setup WNS, TNS at SS
     - +34.9 ps, 0
     - +26.6 ps, 0
   * - lane hold at FF
     - +7.7 ps
     - +8.9 ps
   * - lane wire length
     - 175,660 um
     - 193,760 um

The lane's wire grew by 10%, because the slice bus now enters on the far side
from the context SRAM, and its setup slack fell by 8 ps.

The flow's own figures, at SS for setup and at SS and FF for hold:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold SS, FF (ps)
   * - lane, detailed placement
     - +27.3
     - 0
     - (ideal clock)
   * - lane, clock tree
     - +27.4
     - 0
     - +15.7, +8.7
   * - lane, global route
     - +19.6
     - 0
     - +24.2, +9.2
   * - lane, detailed route, extracted
     - +18.9
     - 0
     - +24.2, +9.1
   * - top, detailed placement
     - +35.7
     - 0
     - (ideal clock)
   * - top, clock tree
     - -43.9
     - -239.7
     - +22.8, +6.9
   * - top, global route
     - -15.9
     - -28.7
     - +27.9, +10.5
   * - top, detailed route, extracted
     - +18.1
     - 0
     - +28.3, +9.8

The top's misses before the detailed route are the scan inputs of lane 2 in
``func``. They enter on the north edge and cross the whole die to the lane,
whose clock pin the tree reaches about 270 ps before the top's port
registers, since the lane's own tree adds about 170 ps behind it. The
estimates of the earlier stages put 35 to 60 ps more on that path than the
extraction does. The core tree reaches the top's registers between 237 and
499 ps, and the repairs added 333 hold buffers after the tree and 894 on the
global routes.

Sign-off
--------

The lane passed its whole run and was recorded, since its figures had moved:

.. code-block:: text

   PASS  slack   setup/func/SS 0.026646 ns, u_arith.u_ctx_ram.u_macro/rd_out[13] to u_arith.product_carry[8]
                 hold/func/FF 0.008884 ns
   PASS  ir      drop/VDD: 0.41543 % (at most 0.5), 2.91 mV at clkbuf_sram_5
   SIGNOFF PASS gdec_lane: 28 passed

The top passed every layout, timing, logic and deck check, gate-level
simulation included, and failed two:

.. code-block:: text

   PASS  slack     setup/func/SS 0.011282 ns, scan_in[21] to g_lane[2].u_lane/scan_in[5]
                   hold/func/FF 0.008502 ns
   PASS  ir        drop/VDD: 1.252 % (at most 1.9), 8.76 mV at u_merger.u_buffer_lo_ram.u_macro
                   drop/VSS: 1.2169 % (at most 1.9), 8.52 mV at u_merger.u_buffer_hi_ram.u_macro
   PASS  levels    1 of 1 items passed
   FAIL  mutants   all: 73.333 % (at least 85), 22 of 30 caught
   ERROR record    run: runs/signoff.csv has no row for gdec

Both stand in the pending list. The top holds 11,474 placed cells (80,645
over both levels) and draws 130.2 mW in the sustained run, the lanes' own
runs and the SRAM estimates included.

Continuous integration now routes both levels. ``make ci`` from an empty
build folder passed in 13.5 minutes (809 s), with the project's own checks on
the routed databases: 98.9% and 97.1% of the flops behind clock gates, 6.2%
and 4.5% SLVT cells, scan shift through all 29 chains and the reset check.

Not run here: the power runs on the routed levels and a flat timing run
across both levels. The power and drop figures rest on the SRAMs' estimates.
