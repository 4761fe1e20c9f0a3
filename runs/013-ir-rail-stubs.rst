Clock cells off the SRAMs' rail stubs
=====================================

Run 012 (release 1.4's first build, commit ``8c434e6``) met every target of
the release but two: one lane busy at ``gdec`` stayed at 38.6% against 38.0%,
and the IR drop over both levels rose over release 1.3 at both tops (1.93%
and 1.87% at ``gdec``, 1.58% and 1.67% at ``gdec_x4``, against 1.91%, 1.83%,
1.40% and 1.45%). This run finds the cause of the second, fixes it in the
clock stage and signs all three levels off again on commit ``a1fa6b1``, which
is now release 1.4. The RTL, the bench and its cases did not change.

The cause
---------

The worst points of run 012 were clock cells beside an SRAM:

.. list-table:: Worst points of run 012 at the workload's power (mV)
   :header-rows: 1

   * - Level
     - Cell
     - Place (um)
     - VDD, VSS
     - Release 1.3's worst
   * - ``gdec_lane``
     - ``clkbuf_sram_5`` (``BUFx6f``, queue 1 SRAM's clock)
     - (125.9, 86.1)
     - 2.48, 2.31
     - the angular SRAM, 2.23 and 2.04
   * - ``gdec_x4`` top
     - ``clkbuf_0__02821_`` (``BUFx16f``, root below the block gate)
     - (155.9, 87.3)
     - 6.36, 7.05
     - the merger SRAMs, 5.60 and 6.05

The rails end at an SRAM's halo, so between the SRAM's edge and the first M5
strap of each net beside it they are fed from one end alone. At the
derivative the merger SRAMs' west edge stands at 157.68 um and the last M5
straps that meet the rails at 152.04 um (VDD) and 152.23 um (VSS): the root
buffer, the block gate, the core tree's trunk buffers and the top's own SRAM
buffer ``clkbuf_sram_1`` (7.03 mV VSS) all stood on those 5 um. In the lane
the queue SRAMs' new ``BUFx6f`` buffers, placed beside their clock pins,
stood between the SRAM and the first strap pair of a 2.7 um pitch. Moving
them down the rows changed little (2.36 to 2.48 mV); moving them 1.35 um away
from the SRAM halved their drop (1.25 mV).

The figures of moved cells come from the sign-off's own solver scripts of
run 012, run again outside the flow on copies of its layouts, with the cells
moved by a short script that was not kept and with run 012's cell power. With every clock cell moved past its stub's straps, the worst
points of the lane and of the derivative's top were the SRAMs again (lane
2.23 and 2.04 mV; derivative 5.59 and 6.07 mV).

The fix
-------

The clock stage (``flow/clock_tree.tcl``) now moves every cell that drives
a clock net, the SRAMs' buffers and the gates included, past the strap pair
of the stub it stands on, once the tree and the SRAMs' buffers stand, and
legalizes. A cell that the legalizer puts back goes 1 um further each round,
for up to four rounds, and the log says how many moved and how many were
left. The straps are read from the database and the halo is the one that the
grid scripts give the SRAMs. In this build the lane's stage moved cells 95
times, the derivative's 25 and ``gdec``'s none, and none was left on a stub.

Each SRAM's clock net was chosen as before, and the chosen nets did not
change. The tops' clock stage derived its lane-pin delays from the new lane's
views (214.2 ps behind the pin at SS, 112.4 ps at FF): none at ``gdec`` and
one ``BUFx2`` a lane at ``gdec_x4``, against none at both in run 012. No
constant was edited.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``a1fa6b1`` from an
empty build folder in a clean worktree, in 43 minutes, and the project's
checks ran on the same build. Before is run 012.

.. list-table:: IR at 1.25 x full load (``make ir-map``), VDD and VSS
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 011)
     - Run 012
     - Run 013
   * - ``gdec`` over both levels
     - 1.91%, 1.83%
     - 1.93%, 1.87%
     - 1.90%, 1.82%
   * - ``gdec_x4`` over both levels
     - 1.40%, 1.45%
     - 1.58%, 1.67%
     - 1.40%, 1.45%
   * - the lane's own drop
     - 0.40%, 0.36%
     - 0.44%, 0.41%
     - 0.40%, 0.36%
   * - worst point, lane
     - angular SRAM
     - ``clkbuf_sram_5``
     - angular SRAM
   * - worst point, tops
     - merger SRAMs
     - ``gdec``: merger SRAMs; ``gdec_x4``: ``clkbuf_0__02821_``
     - merger SRAMs

Both tops are back at release 1.3's drop or under it at the precision of the
targets. Before rounding, the derivative's VSS is 1.450% against release
1.3's 1.445%: its worst point is the same SRAM, at 6.07 mV against 6.05 mV
at the workload's power. Its VDD is 1.398% against 1.401%.

.. image:: 013-ir-gdec_x4-VSS.png

.. list-table:: Sign-off setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Level
     - Release 1.3
     - Run 012
     - Run 013
   * - ``gdec_lane``
     - +19.7, +8.0
     - +41.1, +11.6
     - +40.4, +8.7
   * - ``gdec``
     - +25.7, +8.5
     - +37.1, +6.8
     - +68.7, +7.8
   * - ``gdec_x4``
     - +65.9, +6.4
     - +60.5, +4.8
     - +95.5, +8.0

.. list-table:: Flat timing across both levels (``make flat-timing``, ps)
   :header-rows: 1

   * - Level
     - Release 1.3: setup SS, hold SS, hold FF
     - Run 012
     - Run 013
   * - ``gdec``
     - +18.3, +21.4, +8.0
     - +36.7, +15.3, +8.1
     - +36.4, +21.3, +8.2
   * - ``gdec_x4``
     - +18.3, +7.3, +8.0
     - +40.3, +17.4, +9.4
     - +36.4, +18.4, +8.6

``make clock-levels`` puts every lane edge within the 41.7 ps rule at both
corners at both tops. The lane's hold at FF fell by 2.9 ps to +8.7 ps, over
its +8.0 ps target; the worst hold path is ``u_ctrl.level[3]`` to
``level[4]``. The lane's worst setup path stays in the context unit's laser
search (``front_position[32]`` to ``taken_near[2]``).

.. list-table:: Power at TT (``make power``, mW)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Run 012
     - Run 013
   * - ``gdec`` full load, one lane, idle
     - 19.152, 7.446 (38.9%), 0.627
     - 18.489, 7.143 (38.6%), 0.582
     - 18.655, 7.219 (38.7%), 0.612
   * - ``gdec_x4`` full load, one lane, idle
     - 24.470, 7.549 (30.9%), 0.698
     - 23.968, 7.390 (30.8%), 0.667
     - 24.066, 7.417 (30.8%), 0.658
   * - the top's own part at full load, ``gdec`` and ``gdec_x4``
     - 3.020, 3.389
     - 2.483, 3.049
     - 2.601, 3.084

The top's own part rose by 0.118 mW at ``gdec``, where no cell moved: the new
lane's views led to a new top synthesis and tree, with the same 55 bank
gates, whose clock cells draw 0.115 mW more (root branch 0.019, merger gate
0.023, merger port gates 0.048, distributor gate 0.030, one bank gate 0.017;
the block gate 0.013 less). One lane busy at ``gdec`` is 38.7%; run 012's
38.6% stays the best figure of this release.
Every other power target of release 1.4 holds.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - cycles a node and a bin, ``gdec`` and ``gdec_x4``
     - 22.23, 2.26 and 22.71, 2.27
     - the same
   * - flops behind gates over the block, ``gdec`` and ``gdec_x4``
     - 99.60%, 99.67%
     - 99.60%, 99.67%
   * - SLVT share over the block, ``gdec`` and ``gdec_x4`` (lane)
     - 8.02%, 7.93% (8.24%)
     - 9.05%, 9.13% (9.50%)
   * - cells over both levels, ``gdec`` and ``gdec_x4`` (lane placed)
     - 68,058 and 89,339 (23,082)
     - 68,238 and 89,351 (22,863)
   * - flat utilization after routing
     - 65.19%, 65.10%
     - 65.16%, 65.03%
   * - global route overflow, lane, ``gdec``, ``gdec_x4``
     - 1, 1, 3 tracks
     - 3, 1, 2 tracks; detailed routing and DRC clean

The bin loop's three cycles (``make sram-timing``, flow timing at SS) are
+44.5, +51.5 and +112.2 ps, 208.2 ps together.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN gdec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gdec_x4 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both tops stay open on the mutant bar alone, 24 of 30 with the six listed
survivors. The release runs (``SIGNOFF_FLAGS=--release``) then read the same
build: the lane passes (28 checks), and ``gdec`` and ``gdec_x4`` fail on the
mutant bar alone (29 checks pass each). A first release run of ``gdec`` had
also failed ``record``, because it read run 012's figures in ``runs/signoff.csv``
(5,830 excepted endpoints recorded against 5,828 measured); with the figures
that the record run wrote it passes. Continuous integration passed on a
clean clone of ``a1fa6b1`` in 20 minutes 56 seconds. The project's checks passed on the same build: gating, SLVT,
utilization, the gates' enables at all three levels, scan shift through 8,
29 and 37 chains, four-state reset at three and four lanes, the reset bypass,
the floorplan check, equivalence of every routed netlist, power with its
targets, gate duty, SRAM timing, flat timing, clock arrival, clock tree
levels and the drop maps.

What failed or was not checked
------------------------------

- One lane busy at ``gdec`` is 38.7% of full load against the 38.0% target
  (best 38.6%, run 012). Its cause is in run 012 and ``signoff/pending``.
- The derivative's VSS drop over both levels equals release 1.3's at two
  decimals and is 0.005 points over it before rounding, as above.
- The what-if drop figures of the cause were not a sign-off: they reused run
  012's cell power on copies of its layouts with cells moved, and only
  ranked the fix. The figures of the results are the sign-off's.
- The tops' SRAM estimates and black boxes are as in run 012.
