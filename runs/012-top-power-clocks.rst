Top power and lane clock alignment
==================================

Release 1.3 halved full load, but left two things at the top. The top's own
cells still drew 3.020 mW at full load and 1.945 mW with one lane busy, so
one busy lane took 38.9% of full load at ``gdec``. And in the gated lane the
SRAMs were clocked 30 to 46 ps behind the registers, which stretched the
clock tree path of the lane's views, so the tops' trees clocked the lanes
early and each top carried a hand-set count of buffers ahead of every lane
clock pin. This run fixes the lane's SRAM clocks, derives the delay ahead of
each lane pin in the clock stage, measures the top and gates its register
banks in synthesis, and signs all three levels off again. The bench, its
cases and ``tb/pending`` are locked as in release 1.3, and the RTL did not
change.

The bin loop before layout
--------------------------

Before any layout the slack of the bin loop's three cycles was read from
release 1.3's routed lane with ``scripts/sram_timing.tcl`` (now
``make sram-timing``), in the flow's timing at SS:

.. code-block:: text

   cycle 1     35.5  u_arith.u_ctx_ram.u_macro/rd_out[61] -> u_arith.product_sum[10]$_SDFFE_PP0P_/D
   cycle 2     25.7  u_arith.product_sum[1]$_SDFFE_PP0P_/QN -> u_arith.split_range[11]$_SDFFE_PP0P_/D
   cycle 3     91.8  u_arith.window_bits[1]$_SDFF_PP0_/QN -> u_arith.u_ctx_ram.u_macro/wd_in[94]
   sum        153.0
   into addr   105.0  into ce 128.6  into we 149.9  into wd 91.8

The sum is well over the 79.8 ps that +26.6 ps on each cycle needs, so skew
alone can reach the lane's target and no logic change was needed. Note that
release 1.3's worst sign-off path (+19.7 ps) was not in the loop: it ran in
the context unit's laser search, from ``u_ctxunit.front_position[17]``
behind a bank gate (launched at 208.7 ps) into the ungated
``u_ctxunit.taken_near[1]`` (captured at 183.9 ps), and lost 11 ps to that
skew. The context SRAM's read path was the loop's tightest cycle at +35.5 ps
in the flow's timing.

The lane's SRAM clocks
----------------------

In release 1.3 each SRAM hung on a copy of the leaf buffer nearest to it. In
the gated lane those leaves had become ``BUFx2`` cells, and one took 75 to
91 ps to drive an SRAM's 25 fF clock pin:

.. code-block:: text

   121.6 ^ u_gate_arith.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
   189.2 ^ clkbuf_leaf_9__05164_/Y (BUFx6f_ASAP7_75t_SL)
   271.3 ^ clkbuf_sram_0/Y (BUFx2_ASAP7_75t_SL)         cap 25.1 fF, 82.1 ps
   273.5 ^ u_arith.u_ctx_ram.u_macro/clk (fakeram_256x128)

Each SRAM now gets a ``BUFx6f`` of its own beside its clock pin. The clock
stage tries each net of the unit's tree from the leaf nearest the SRAM up to
the unit's gate, never below a bank gate, and keeps the one with the best of
the worse setup into and out of the SRAM at SS (capped at 60 ps), then the
best hold at FF. For the context SRAM:

.. code-block:: text

   u_arith.u_ctx_ram.u_macro from clknet_leaf_7__05164_: setup in 170.3 out 34.6, hold in -12.7 out 199.3
   u_arith.u_ctx_ram.u_macro from clknet_1_0__f__05164_: setup in 143.1 out 68.9, hold in 2.7 out 185.0
   u_arith.u_ctx_ram.u_macro from _05164_: setup in 101.4 out 99.8, hold in 22.4 out 157.3

These are the figures after the tree and before its repair. The context,
planar and atlas SRAMs hang from their unit's gate output, the angular SRAM
from a leaf net, and the two queue SRAMs one level above their leaves. Both
sides of every SRAM in the released lane (``make sram-timing``, ps):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock at SS
     - Setup into, out of (SS)
     - Hold into, out of (FF)
   * - context (``u_arith.u_ctx_ram``)
     - 175.4
     - +98.1, +45.4
     - +29.9, +157.5
   * - angular (``u_ctxunit.u_angular_ram``)
     - 235.8
     - +46.1, +294.0
     - +22.9, +192.0
   * - planar (``u_ctxunit.u_planar_ram``)
     - 146.9
     - +104.1, +545.0
     - +36.1, +144.0
   * - atlas (``u_occ.u_atlas_ram``)
     - 184.7
     - +65.1, +505.0
     - +28.7, +162.0
   * - node queue 0 (``u_queue.u_queue0_ram``)
     - 207.9
     - +66.3, +282.0
     - +21.1, +203.0
   * - node queue 1 (``u_queue.u_queue1_ram``)
     - 206.6
     - +62.3, +283.0
     - +21.9, +200.0

The registers are clocked 205.7 to 235.9 ps after the lane's pin at SS. The
hold figures out of the SRAMs (read side) are estimates, since the SRAMs
have typical timing views only, with the 10% derate each way. The loop's
cycles are now +45.4, +40.9 and +98.1 ps (sum 184.4) in the flow's timing.

Two other settings of the lane were tried and set back. A tree bound of
15 ps of skew balanced the gated branches against the free ones, but once the
SRAMs had their own buffers it gained nothing and cost about 0.35 mW of lane
clock power at full load (lane clock 2.24 to 2.59 mW in ``make power``). A
repair margin of 25 ps after the tree and 20 ps in the ECO gave 4 ps more
flow setup than 15 ps, but more leaky cells and 3 ps less hold, and idle at
``gdec_x4`` rose over release 1.3's. A leakage recovery pass in the ECO
(``repair_timing -recover_power``) was tried on the lane too: it cut the
lane's leakage by about 0.5% and took flow setup to +12.9 ps, so it was not
kept.

The delay ahead of each lane pin
--------------------------------

The lane's abstract stage now writes the clock arrival of its boundary
registers at each corner, one session a corner (``gdec_lane_SS.arrival``
and the like). For the released lane:

.. code-block:: text

   gdec_lane_SS.arrival  launch registers 76 mean 214.5 min 206.6 max 215.7
                         capture registers 194 mean 214.6 min 202.5 max 217.6
   gdec_lane_FF.arrival  launch registers 76 mean 113.5 min 108.1 max 114.6
                         capture registers 194 mean 112.2 min 107.5 max 114.6

The tops' clock script puts ``BUFx2`` delays ahead of each lane's clock pin,
after the lane's gate, one at a time while they bring the lane's boundary
registers closer to the top's registers on the other side of its edge, at
the worse of SS and FF. It runs after the tree with the placement estimate,
again on the global routes, and once more in the ECO on the extracted
routes, where each buffer's own delay tells whether taking it out or adding
one brings the lane closer. The last step was added after the first full
layout: the estimates read the top's deeper branches 12 to 17 ps slow, and
the lanes came out 15 to 25 ps late in flat timing, which cost the flat
setup of ``s_axis_tvalid`` into the distributor, counted from the block's
mean arrival, 20 ps (+8.5 ps).

The same top scripts on release 1.3's lane and on the new one, with no
setting changed, give (buffers after the tree, on the global routes, after
the ECO):

.. list-table::
   :header-rows: 1

   * - Level, lane
     - Release 1.3's lane
     - Release 1.4's lane
   * - ``gdec``, lanes 0 to 2
     - 3/3/3, 1/3/2, 2/2/2
     - 0/0/1, 0/0/1, 0/0/0
   * - ``gdec_x4``, lanes 0 to 3
     - 3/3/3/3, 3/3/3/3, 2/3/2/2
     - 0/0/0/0, 0/0/0/0, 0/0/0/0

Release 1.3's lane has about the same boundary arrival (215.6 and 113.1 ps),
but its late SRAMs stretched the views' clock tree path to 262 ps, against
240 ps now, so the tops' trees clocked its pin earlier and the stage put
more delay ahead of it. On the released layout the ECO found the lanes'
boundary registers within these offsets of the top's:

.. code-block:: text

   gdec     lane 0 +2.1 (SS) +17.2 (FF), lane 1 +3.9 +15.3, lane 2 +25.3 +26.4 -> one taken out, about -4.0 +13.6
   gdec_x4  lane 0 -3.2 +10.3, lane 1 -2.4 +12.4, lane 2 +4.8 +11.6, lane 3 +5.6 +12.4

Measure the top first
---------------------

``make power`` now finds the top's register banks, the flops that share a
load enable below one gate, from the netlist and the cells' functions, and
gives the top's power by unit, by clock branch and by bank. ``make
gate-duty`` gives each top bank's load duty against its gate's. On release
1.3's layout at ``gdec`` in the ``sustained`` run the candidates ranked:

.. list-table:: Bank gating candidates at ``gdec``, release 1.3's layout
   :header-rows: 1

   * - Bank
     - Flops
     - mW (full load, one lane)
     - Bank duty, gate duty
     - Estimated saving, mW
   * - merger ports 0 to 2, spare words
     - 69 each
     - 0.14, 0 or 0.14
     - 1.4%, 98.5 to 99.6%
     - 0.134 to 0.137 each
   * - merger output, spare word
     - 65
     - 0.133, 0.133
     - 4.2%, 100%
     - 0.127
   * - distributor header and checks
     - 68
     - 0.094, 0.001
     - 0.01%, 67.0%
     - 0.094
   * - distributor spare word
     - 72
     - 0.095, 0.001
     - 1.2%, 67.0%
     - 0.093
   * - input stage, spare word
     - 65
     - 0.085, 0.001
     - 1.2%, 67.0%
     - 0.083
   * - input stage, output word
     - 65
     - 0.089, 0.020
     - 34.3%, 67.0%
     - 0.043
   * - write receiver's apply word, merger buffer tags
     - 11, 12
     - 0.024 each
     - 0%, 100%
     - 0.024 each

All 44 banks of 8 or more flops (1,788 of 2,168 flops) would save about
0.97 mW at ``gdec`` and 1.12 mW at ``gdec_x4`` with gates of their own. The
saving is an estimate, the flops' and leaf clock share of power times one
less the bank's duty over its gate's.

Top bank gates
--------------

The tops' synthesis now infers bank gates as the lane's does. With the
constraints as written it inferred none, because every synchronous reset of
the top passes the reset bypass, so ``core_rst_n`` and ``test_mode`` lie in
every enable, and the tool takes an input with path exceptions as
asynchronous. For the tops' synthesis alone both are timed as ``core_clk``
inputs (``tools/README.rst``). A synthesis without an exception list gave 73
gates at ``gdec``, and the enable check failed on 18 of them:

.. code-block:: text

   clockgate$_15: enable from input port m_axis_tready              (x3)
   clockgate$_40: enable from block pin g_lane[2].u_lane/point_valid (x3 per lane)
   clockgate$_57: enable from block pin g_lane[0..2].u_lane/slice_ready (x3)
   clockgate$_70: enable from input port s_axis_tvalid              (x3)
   FAIL: inferred gates break the enable rules

The exception list keeps these banks on their multiplexers: the merger's
output stage (``m_axis_tready``), the merger ports' spare words (each lane's
``point_valid``), the input stage's spare word (``s_axis_tvalid``) and the
slice bus (the lanes' ``slice_ready``). No bank on ``ring_in_valid`` or the
lanes' status and done pins was inferred, and no gate clocks a synchronizer
flop. With the list synthesis infers 55 gates over 1,124 bits at ``gdec``
and 58 over 1,196 at ``gdec_x4``, and the tops fall from 8,154 to 6,464 and
from 8,732 to 7,015 cells. The least gating-check slack is +144.5 ps (setup,
SS) and +46.9 ps (hold, FF). The spare words that would save most stay
ungated by these rules.

Power
-----

Standard-cell power at TT on the final routed netlists with their extracted
parasitics (``make power``). Before is release 1.3 (run 011).

.. list-table:: The top's own power by unit at full load (mW)
   :header-rows: 1

   * - Unit
     - ``gdec`` before
     - ``gdec`` after
     - ``gdec_x4`` before
     - ``gdec_x4`` after
   * - clock tree and gates
     - 1.250
     - 1.037
     - 1.370
     - 1.388
   * - merger
     - 0.976
     - 0.867
     - 1.187
     - 1.050
   * - distributor
     - 0.365
     - 0.159
     - 0.394
     - 0.173
   * - clock and reset unit
     - 0.091
     - 0.113
     - 0.076
     - 0.103
   * - write receiver
     - 0.022
     - 0.006
     - 0.022
     - 0.006
   * - other units and logic
     - 0.316
     - 0.301
     - 0.340
     - 0.329
   * - top
     - 3.020
     - 2.483
     - 3.389
     - 3.049

.. list-table:: Power by level and run (mW)
   :header-rows: 1

   * - Figure
     - ``gdec`` before
     - ``gdec`` after
     - ``gdec_x4`` before
     - ``gdec_x4`` after
   * - full load
     - 19.152
     - 18.489
     - 24.470
     - 23.968
   * - clock / sequential / combinational at full load
     - 8.121 / 7.940 / 3.091
     - 8.009 / 7.579 / 2.901
     - 10.305 / 10.160 / 4.006
     - 10.414 / 9.793 / 3.761
   * - a busy lane (lane 0)
     - 5.370
     - 5.327
     - 5.297
     - 5.260
   * - one lane busy
     - 7.446, 38.9%
     - 7.143, 38.6%
     - 7.549, 30.9%
     - 7.390, 30.8%
   * - the top's part with one lane busy
     - 1.945
     - 1.675
     - 2.006
     - 1.877
   * - idle
     - 0.627, 3.3%
     - 0.582, 3.1%
     - 0.698, 2.9%
     - 0.667, 2.8%

The top gates saved what synthesis could reach, and the new lane layout a
little more. One lane busy at ``gdec`` stays at 38.6%, over the 38.0%
target. The share is (L + T1 + 2I) / (3L + T3), and the top fell by 0.54 mW
at full load but only 0.27 mW with one lane busy, because the block and
merger gates stay open while any lane is busy and the largest banks are the
ungated spare words. With the same lanes, 38.0% needs the top's part with one
lane busy under about 1.49 mW (0.19 mW less, saved at full load too). The
banks that could give it load on the lanes' pins or on ``m_axis_tready``,
so only an RTL change of the merger's and distributor's capture stages could
reach it. The plan allows that only with a measured gain that the gates
cannot give, and it was not made in this release.

Slack, flat timing and IR
-------------------------

.. list-table:: Sign-off setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Level
     - Release 1.3
     - Release 1.4
   * - ``gdec_lane``
     - +19.7, +8.0
     - +41.1, +11.6
   * - ``gdec``
     - +25.7, +8.5
     - +37.1, +6.8
   * - ``gdec_x4``
     - +65.9, +6.4
     - +60.5, +4.8

.. list-table:: Flat timing across both levels (``make flat-timing``, ps)
   :header-rows: 1

   * - Level
     - Release 1.3: setup SS, hold SS, hold FF
     - Release 1.4: setup SS, hold SS, hold FF
   * - ``gdec``
     - +18.3, +21.4, +8.0
     - +36.7, +15.3, +8.1
   * - ``gdec_x4``
     - +18.3, +7.3, +8.0
     - +40.3, +17.4, +9.4

``make clock-levels`` puts every lane edge within the 41.7 ps rule at both
corners at both tops. The tops' own hold at FF fell by 1.7 ps at ``gdec``
and 1.6 ps at ``gdec_x4``, in paths inside the top; both stay positive.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cycles a node and a bin, ``gdec`` and ``gdec_x4``
     - 22.23, 2.26 and 22.71, 2.27
     - the same
   * - IR at 1.25 x full load over both levels, VDD and VSS, ``gdec``
     - 1.91%, 1.83%
     - 1.93%, 1.87%
   * - the same, ``gdec_x4``
     - 1.40%, 1.45%
     - 1.58%, 1.67%
   * - the lane's own drop, VDD and VSS
     - 0.40%, 0.36%
     - 0.44%, 0.41%
   * - flops behind gates over the block, ``gdec`` and ``gdec_x4``
     - 99.60%, 99.67%
     - 99.60%, 99.67% (97.09% of each top's own)
   * - SLVT share over the block, ``gdec`` and ``gdec_x4``
     - 7.21%, 7.03%
     - 8.02%, 7.93% (lane 8.24%)
   * - cells over both levels, ``gdec`` and ``gdec_x4``
     - 69,771 and 90,891
     - 68,058 and 89,339 (lane 23,082 placed)
   * - flat utilization after routing
     - 66.07%, 65.90%
     - 65.19%, 65.10%

The IR drop over both levels rose over release 1.3, which misses that
target, though it stays far under the 3% limit. The lane's worst point is
now the node queue 1 SRAM's new ``BUFx6f`` clock buffer, on the lane's top
row beside the SRAM pin (3.10 mV, 0.44%), where release 1.3's was a leaf
buffer at 2.80 mV. At ``gdec_x4`` the top's worst point is a ``BUFx16f``
root buffer of a merger clock branch at (155.3, 87.2) um in the spine
(7.9 mV VDD, 8.8 mV VSS), where the tree moved with the top's new gates.
Neither was moved in this release. The maps of the derivative's drop
(``make ir-map``) are ``012-ir-gdec_x4-VDD.png`` and
``012-ir-gdec_x4-VSS.png``, and those of ``gdec`` sit beside them.

.. image:: 012-ir-gdec_x4-VSS.png

The flat utilization under 66% is the
area that the gates recovered inside outlines fixed at RTL freeze, and the
check reports it as such.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``8c434e6`` from an
empty build folder in a clean worktree, in 43 minutes:

.. code-block:: text

   SIGNOFF PASS gdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN gdec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gdec_x4 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both tops stay open on the mutant bar alone, 24 of 30 with the six listed
survivors, and the control draw passes at 17 and 18 of 20. The release runs
(``SIGNOFF_FLAGS=--release``) then read the same build in 41 minutes: the lane
passes (28 checks), and ``gdec`` and ``gdec_x4`` fail on the mutant bar alone
(29 checks pass each). The project's checks ran on the same build: gating,
SLVT, utilization, the gates' enables at all three levels, scan shift through
8, 29 and 37 chains, four-state reset at three and four lanes, the reset
bypass, the floorplan check, equivalence of every routed netlist, power with
its targets, gate duty, SRAM timing, flat timing, clock arrival and the drop
maps. ``make clock-tree-levels`` took the gated derivative for a database
without a tree and was fixed at commit ``22e069a`` (see below). Continuous
integration passed on a clean clone of ``8c434e6`` in 21 minutes 2 seconds.

What failed or was not checked
------------------------------

- One lane busy at ``gdec`` is 38.6% of full load against the 38.0% target.
  Its cause is above, and it stands in ``signoff/pending``.
- The IR drop over both levels rose over release 1.3 at both tops, as above.
- ``make clock-tree-levels`` failed on the gated derivative, since the bank
  gates drive their flops without a tree buffer between. It now counts such
  a sink as bare only where no tree buffer feeds the gate, and still fails on
  a placed database. It ran with the fix on the release build.
- The power runs did not simulate again when a netlist changed, since the
  file list kept its date when its content was the same. A first measurement
  of the gated tops read only 55% of the pins' activity and stopped. The
  runs now depend on the netlists.
- The first estimates of the top's clock wires read 12 to 17 ps slow, so the
  delay chosen after the tree and on the global routes is corrected in the
  ECO. The correction rests on each buffer's own delay and reroutes the
  changed nets, and flat timing is the judge.
- Equivalence of the tops holds ``test_mode`` at 0 beside ``scan_en``, as the
  lane's does, so scan mode rests on the scan shift and reset bypass checks.
- The top's synthesis times ``core_rst_n`` and ``test_mode`` as ``core_clk``
  inputs without exceptions, for the tool's gate inference alone. Layout and
  sign-off read the constraints as written.
- The read-side hold of every SRAM is an estimate (typical-only views).
