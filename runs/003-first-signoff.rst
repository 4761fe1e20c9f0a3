First sign-off of the lane
==========================

This run took the lane from placement through the clock tree, global and
detailed routing, fill and the GDS, wrote its views for the top from the
routed database, and ran the whole sign-off on it: once as the flow first
came out, once after the three fixes below, and once more to record the
figures. The top was rebuilt on the routed lane's views and reached global
routing, where it stopped.

Flow
----

The tree runs from ``core_clk`` through the eight unit gates, with a skew
bound of 30 ps and clock wires estimated on M5. The six SRAM clock pins are
taken off before the tree, since the tree builder would otherwise give the
SRAMs a tree of their own. Timing is repaired after the tree and again on the
global routes, setup at SS and hold at SS and FF with an 8 ps margin, after
the SDC has been read again so that the port budgets count from the mean
clock arrival. The router has M2 to M7 and eight threads. Every gap in the
rows is filled with the plain filler of its threshold voltage before the
detailed route. The database and DEF are written before extraction, and
KLayout streams the DEF with the kit's cell GDS. The kit ships no GDS for its
SRAMs, so they stay empty cells, and sign-off takes them as black boxes.

Global routing ends with a few gcell edges over the capacity that the layer
adjustments leave (three in the last run, all at the pin faces of the two
queue SRAMs), and none over the real track count. The router then finished
with no violation in about three seconds.

Fixes after the first sign-off
------------------------------

The first sign-off failed ``electrical``, ``clocks`` and ``ir`` on the layout,
and ``gatesim``, ``mutants`` and ``record`` besides:

.. code-block:: text

   FAIL  electrical  port_buffers: 95 ports meet logic with no buffer or pad between
   FAIL  clocks      slew/func/TT: 68.885 ps (at most 60),
                     u_ctxunit.u_search.shift_select[11]$_SDFFE_PP0P_/CLK; 43 of 4518 pins over
   FAIL  ir          drop/VDD: 1.008 % (at most 0.5), 7.06 mV at clkbuf_leaf_3_core_clk (126.846, 24.57)
                     drop/VSS: 0.70957 % (at most 0.5), 4.97 mV at u_gate_queue.u_icg (126.9, 24.3)

Ports. Placement now buffers every port. ``buffer_ports`` leaves out the scan
outputs, which are constant in ``func``, so each of them gets a buffer of its
own as well.

Clock slew. The first flow hung each SRAM clock pin on the nearest leaf of
the register tree, which added 25 fF and up to 50 um of wire to a leaf that
already drove about 40 flops. Those leaves were the 43 slow pins. Each SRAM
now gets a copy of the nearest leaf buffer, driven from that leaf's input and
placed at the SRAM's clock pin. The SRAMs then clock a little earlier than
their neighbours, which also cut the hold buffers after the tree from 2,213
to 910.

Drop. The drop map was spread over the logic strips at 2 to 4.5 mV, not held
in one spot, and an estimate per layer put most of it in the single cuts from
the rails up to M5 (about 1.2 mV) and in the M6 straps between M7 pins (about
0.9 mV). M5 straps now stand every 2.7 um instead of 5.4, and the M7 pins
every 5.4 um instead of 10.8. M5 carried 16% of the signal wire and M7 16%, so
both have the room.

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off
     - After the fixes
   * - ports without a buffer
     - 95
     - 0
   * - clock slew at TT
     - 68.9 ps, 43 pins over 60 ps
     - 25.9 ps
   * - drop, VDD and VSS
     - 1.008%, 0.710%
     - 0.405%, 0.383%
   * - hold buffers after the tree (and on the global routes)
     - 2,213 (657)
     - 910 (369)
   * - setup and hold slack in sign-off
     - +29.5 ps (SS), +9.3 ps (FF)
     - +34.9 ps (SS), +7.7 ps (FF)
   * - wire length
     - 181,280 um
     - 175,660 um

Stage figures
-------------

Times are the flow's, at SS for setup and at SS and FF for hold, after the
last run. Placement itself now misses by 5.5 ps on an inner path of the
context unit (``input_corner[20]`` to ``u_scale.range_y[9]``), which the port
buffers moved; the repair after the tree recovers it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold SS, FF (ps)
     - Utilization
   * - detailed placement
     - -5.5
     - -7.1
     - (ideal clock)
     - 87.4%
   * - clock tree
     - +30.6
     - 0
     - +9.6, +8.0
     - 88.3%
   * - global route
     - +28.0
     - 0
     - +20.0, +8.8
     - 88.6%
   * - detailed route, extracted
     - +29.9
     - 0
     - +20.2, +8.0
     - 88.4%

The routed lane holds 27,126 placed cells without fill and taps, 3,898 um2 of
cell area and 175,660 um of signal wire with 286,519 vias. The router left no
violation. Sign-off gives 38.6 mW for the sustained run, of which the SRAM
estimates are most, and a clock latency of 158 ps at SS.

Sign-off
--------

The second run passed every layout, timing, logic and deck check:

.. code-block:: text

   PASS  slack   setup/func/SS 0.034868 ns, u_arith.product_carry[0] to u_arith.split_range[3]
                 hold/func/FF 0.007747 ns, u_ctxunit.input_level[4] to u_ctrl.u_seq.cur_planar_index[0]/SI
   PASS  clocks  port_skew/func/FF/core_clk 0.014471 ns (at most 0.041665); 0 of 207 port registers over
   PASS  ir      drop/VDD: 0.405 % (at most 0.5), 2.83 mV at clkbuf_sram_5 (125.874, 86.13)
   PASS  drc     28398 markers lie in 13 rules that stock blocks break too

It still failed on three checks that no layout change reaches:

.. code-block:: text

   FAIL   gatesim  synth/test=sustained: fails from seed1: gdec.sv:437: Assertion failed in
                   gdec_tb.dut.g_lane[1].gate_open_while_busy ... [0.000 ns]
   ERROR  mutants  with no mutant on, run test=sustained of gdec_tb does not pass on the RTL as Yosys
                   reads it: ERROR 226400.000 ns no word taken and no point out for 200000 cycles
   ERROR  record   runs/signoff.csv has no row for gdec_lane

A third run with ``--record`` wrote the figures, on the testbench as it then
stood, with twelve runs. The mutant runs passed there (two survivors), and
only ``gatesim`` failed: all 24 runs, on the synthesized and the routed
netlist, stop at 0 ns on three of the top's RTL assertions
(``gate_open_while_busy``, ``unit_inside_block`` and ``one_lane_at_a_time``),
whose ``disable iff`` reads a synchronized reset that starts random or high
as well. That row stands in the pending list.

The top
-------

On the routed lane's views the top meets timing after its tree (+40.0 ps
setup at SS, +8.6 ps hold at FF, 264 hold buffers). The core tree reaches
its registers and the lanes' clock pins between 230 and 406 ps, the lanes'
own insertion delay included. Its global route fails:

.. code-block:: text

   [WARNING GRT-1285] 322 nets must cross the edge of the area from (0.0, 0.0) to
   (141.4, 181.2) um, but at these settings the router counts 244 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Lanes 0 and 2 fill the west half, and their abstracts block M1 to M7, so
every net between them and the rest of the top (the points of both lanes to
the merger, the slice bus of lane 1, the calibration and status buses and the
scan chains) crosses x = 141.4 um inside the spine, which is 6.2 um tall in
this build, on M2, M4 and M6 alone. That is the next work, before any
detailed route of the top.

Not run here: the top's detailed routing and sign-off, and the project's
own checks (scan shift, reset, gating, SLVT, utilization) on the routed lane.
The power and drop figures rest on the SRAMs' estimates.
