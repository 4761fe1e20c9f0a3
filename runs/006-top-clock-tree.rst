Clock tree of the top
=====================

This run read the top's core tree of run 004 level by level, found where its
hold buffers come from, and moved the merger SRAMs' clock pins one buffer up
their gate's tree. The netlist, the floorplan and the placement are those of
run 004, and the lane was not run again.

The tree
--------

``core_clk`` enters on the north edge above the east column. The ungated
registers (reset synchronizers, gate enables, the wake flop) hang on the root.
The block gate drives the three lane gates, the distributor, merger and
snapshot gates and 289 registers of its own. Each lane gate drives one lane
clock pin, behind which the lane's own tree reaches its 4,518 registers. The
lane's Liberty view gives that latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` (220 and 265 ps at SS for the slew at the pin), and
the tree builder balances the pin against it. The merger SRAMs leave the tree
while it is built and are hung back on a copy of the leaf buffer nearest to
each.

Cause
-----

The builder's summary of run 004 reads as a wide spread:

.. code-block:: text

   [INFO CTS-0901]  Latency 237.0 - 498.9 ps, skew 261.9 ps, largest slew at a register 37.6 ps, wire 3879 um
   [WARNING CTS-0912] The tree of core_clk has a skew of 14.0 ps, and routing may add 33.9 ps. That passes -max_skew.

The 237 ps belong to the three lane clock pins, which the summary counts as
sinks without the lane's own latency. The registers themselves are level.
``scripts/clock_tree_levels.tcl`` reports each gate level of a top database,
with the lanes through their views, and the extended ``scripts/clock_levels.tcl``
does the same for the flat block with the lane netlists. On the tree of run
004 at SS (estimated wires, mean of early and late) the top's 1,858 registers
lie within 14.5 ps of each other, and every lane's view window is centred
within 7 ps of them:

.. code-block:: text

   level gate or sink                   registers  clk pin     mean      min      max   spread
   0     core_clk                              40             485.1    482.2    493.6     11.4
   1       u_gate_block                       289    106.0    481.7    480.2    483.7      3.5
   2         g_lane[0].u_gate_lane              0    201.6
               lane g_lane[0]                view    234.3    476.1    453.4    498.8     45.4
   2         u_gate_dist                      386    334.9    481.2    479.7    486.5      6.8
   2         u_gate_merge                     985    365.3    481.1    479.1    483.0      3.9
               sram buffer_hi_ram               -    487.7
   2         u_gate_snap                      158    416.2    481.1    480.0    481.6      1.6

Flat on the extracted routes, the lane side of each lane edge sits 3 to 10 ps
after the top side at SS and 0.5 to 2.5 ps before it at FF, well inside the rule of
41.7 ps at the lane edges. The insertion delay of about 480 ps (430 ps
extracted) is set by the lanes: the pins are reached at 233 ps and the lane
adds about 240 ps behind them. The top's own registers would need less, so the
builder pads every top branch with a run of single buffers after the split
(nine on the ungated root branch).

The hold buffers did not come from a spread of the tree. Counted by the worst
path through each buffer:

.. list-table::
   :header-rows: 1

   * - Paths (hold buffers)
     - After the tree
     - On the global routes
   * - lane points into the merger's skid registers
     - 1
     - 502
   * - ``s_axis`` and ``m_axis_tready`` into their registers
     - 161
     - 173
   * - merger into its SRAMs
     - 96
     - 44
   * - scan shift between units
     - 77
     - 94
   * - other
     - 0
     - 81
   * - total
     - 333
     - 894

Two causes stand out. First, most buffers pad ends that already meet the hold
margin. The repair keeps hold in hand on narrow ends unless it is told
``-hold_missed_only``. A copy of the stage with that option inserted 183
buffers after the tree instead of 317 and 7 on the global routes instead of
892. The padded ends are chiefly the lane points, whose hold slack at FF was
at least 15 ps before the repair and at least 36 ps after it. Second, the SRAMs were
clocked with their registers although their paths leaned the other way after
the tree:

.. code-block:: text

   to SRAM setup SS      148 ends worst   425.3  10th   516.5 median   531.0
   to SRAM hold FF       148 ends worst   -15.3  10th     7.5 median    17.0
   from SRAM setup SS    256 ends worst   337.7  10th   340.8 median   379.3
   from SRAM hold FF     256 ends worst   215.4  10th   216.2 median   225.1

The SRAMs want 50 ps of hold at their inputs, so the repair put 140 buffers on
the merger's write data and address. The input ports' buffers follow from their
budgets, which count from the mean register arrival with no common path to
credit, so 10% of the latency (26 ps at FF) separates the early reference from
the late capture register.

Fix
---

``flow/gdec/clock.tcl`` defines ``after_sram_clocks``. It drives each SRAM's
copy buffer from one buffer further up its branch (``sram_levels``), never
past a clock gate, so each SRAM keeps its gate. On the merger this is the
merge gate's own output, which clocks the SRAMs 26 ps ahead of the merger's
registers at SS and 15 ps at FF on the extracted routes (7 ps and 3 ps behind
them before). After the tree the
SRAM paths read:

.. code-block:: text

   to SRAM setup SS      148 ends worst   397.3  10th   483.7 median   496.2
   to SRAM hold FF       148 ends worst    -1.0  10th    24.6 median    33.3
   from SRAM setup SS    256 ends worst   375.1  10th   378.2 median   416.6
   from SRAM hold FF     256 ends worst   197.0  10th   197.9 median   207.2

and the SRAM hold buffers fell from 140 to 2.

Structures that were tried and not kept, each from the same placement:

- A tree of our own: the lanes on the block gate's net, one trunk buffer for
  every other load, a tap buffer beside gates, every gate placed among its
  loads, ``-clk_nets`` for each net and delay cells to balance. The builder
  then balances each net alone, so the trunk to the south strip and the gates'
  own trees set 543 ps at the registers (481 before, both the mean at
  SS), and repair added 533
  hold buffers after the tree and 754 on the routes, with -57 ps of setup after the tree and -37 ps on the routes.
- One trunk buffer for the block gate's loads other than lanes, with
  ``-no_gate_clones`` so that the builder cannot split it: 282 and 899.
- Gates placed among their loads ahead of the builder, which moves them
  again: 436 and 873.
- The registers that take the lane points and the input ports moved one
  buffer earlier: 523 and 1,121, and with the input ports alone 340 and
  1,134, because their own fanout then needed the buffers.
- The lanes made later than the top with a delay cell at each clock pin. One
  cell added 43 ps and closed setup on the global routes, but the flat run
  already finds the lanes later than the top at SS, so this would press on the
  rule at the lane edges.

Results
-------

Both runs took the stages from the clock tree to the ECO with the present
scripts. Slack is the flow's own: worst setup at SS, hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 004
     - This run
   * - hold buffers after the tree
     - 333
     - 297
   * - hold buffers on the global routes
     - 894
     - 623
   * - setup after the tree (WNS, TNS)
     - -43.9, -239.7 ps
     - -49.6, -323.1 ps
   * - setup on the global routes (WNS, TNS)
     - -15.9, -28.7 ps
     - -7.6, -11.3 ps
   * - hold on the global routes, SS and FF
     - +27.9, +10.5 ps
     - +33.3, +10.0 ps
   * - setup after the ECO, extracted
     - +18.1 ps
     - +34.7 ps
   * - hold after the ECO, SS and FF
     - +28.3, +9.8 ps
     - +31.1, +10.2 ps
   * - cells without fillers and taps
     - 11,479
     - 11,135
   * - design area
     - 39,975 um2
     - 39,930 um2

Neither ECO changed anything, and both routes ended with no violation.

Clock arrival by level on the extracted routes, through the lane views. Each
cell gives the mean of the registers under the gate and their spread, and a
lane counts at the middle of its view's window.

.. list-table::
   :header-rows: 1

   * - Level
     - SS before
     - SS after
     - FF before
     - FF after
   * - ungated (40)
     - 447.5, 9.1
     - 442.7, 9.4
     - 236.9, 9.8
     - 234.8, 10.0
   * - block gate (289), at 89.2 ps SS
     - 430.4, 9.2
     - 439.3, 9.3
     - 235.4, 7.5
     - 242.7, 8.0
   * - lane pins at SS 203.6 to 210.5 before, 209.5 to 212.0 after
     - 445.6 to 452.5
     - 451.3 to 453.8
     - 243.9 to 245.5
     - 244.5 to 251.0
   * - distributor gate (386)
     - 431.1, 8.5
     - 438.9, 10.4
     - 240.6, 5.3
     - 247.5, 7.3
   * - merge gate (985)
     - 427.3, 4.2
     - 439.9, 5.7
     - 240.4, 3.4
     - 249.7, 3.9
   * - merger SRAMs
     - 434.3
     - 413.3
     - 243.3
     - 234.3
   * - snapshot gate (158)
     - 430.1, 2.8
     - 439.5, 3.3
     - 239.3, 2.6
     - 246.7, 3.2
   * - top (1,858)
     - 429.3, 28.9
     - 439.6, 18.1
     - 239.5, 12.1
     - 247.6, 21.3
   * - block through the views
     - 422.9 to 475.2
     - 428.6 to 476.5
     - 230.2 to 259.2
     - 230.3 to 264.7

Flat, with the lane netlists and parasitics of the lane's sign-off:

.. list-table::
   :header-rows: 1

   * - Registers (mean, spread)
     - SS before
     - SS after
     - FF before
     - FF after
   * - block (15,412)
     - 436.8, 31.5
     - 440.5, 26.6
     - 241.6, 21.2
     - 244.6, 26.6
   * - top (1,858)
     - 429.3, 28.9
     - 439.6, 18.1
     - 239.5, 12.1
     - 247.6, 21.3
   * - lanes 0, 1, 2
     - 440.8, 438.9, 434.0
     - 442.1, 439.6, 440.2
     - 242.1, 240.9, 242.6
     - 243.0, 241.5, 248.2
   * - lane edge offsets (lane less top)
     - +9.7, +6.9, +3.1
     - +1.5, -2.6, -1.2
     - -1.4, -2.5, -0.5
     - -8.0, -10.1, -3.4

Every lane edge stays within 41.7 ps of its own mean and of the block's. The
tree itself came out the same in both runs (the builder's summary is
unchanged), so the moves of 5 to 10 ps at the registers come from the repairs,
which resize clock buffers.

Not checked
-----------

The sign-off was not run on either database. The netlist is that of run 004,
so the finer gates of the new RTL are untested here, although nothing in the
hook counts gates. The lane's view puts the middle of its window about 10 ps
later than its registers' mean in the flat run, so the view rows read the
lanes late. Hold buffer counts are not stable under small changes: the same
fix with one more parasitic estimate after the tree gave 308 and 778 buffers.
The SRAM buffers went in every such run, the others moved by tens to hundreds.
The repair's padding on the global routes lives in the shared stage script. A
copy with ``-hold_missed_only`` there added no hold buffer on the routes and
ended, after the detailed route and the ECO, at +35.5 ps of setup and +21.1
and +5.7 ps of hold at SS and FF, with 10,512 cells. That was not adopted.
