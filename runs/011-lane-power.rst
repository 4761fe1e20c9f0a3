Lane power recovery with register-bank gates
============================================

Release 1.2 met every power target, but a busy lane drew 11.2 mW of
standard-cell power at TT, and the lanes carried 33.6 of the 36.6 mW of
``gdec`` at full load. Inside a lane the unit gates open for the whole life of
a slice, so every one of the lane's 4,518 flops took every clock edge,
although most of them load a new value about once a node. This run measures
where the power goes, lets synthesis gate the register banks, closes all
three levels again on the new lane, and signs them off. The workload is
locked: the bench and its cases are release 1.2's, byte for byte, and the
RTL did not change.

Measure first
-------------

The busy lane is lane 0 of ``gdec`` in the ``sustained`` run, at TT on the
final routed netlist with its parasitics. The power of each register comes
from ``make power``'s instance figures, which now also give power by register.
The load duty is the share of the window in which a bank's load enable is
true, read at the enable pin of the gate that synthesis infers for the bank
(``make gate-duty``). The unit gates are open for 98.5% of the window.

.. list-table:: A busy lane by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - clock tree (buffers and gates)
     - 3.771
     - 2.202
   * - lane controller (``u_ctrl``)
     - 1.672
     - 0.563
   * - context unit (``u_ctxunit``)
     - 1.717
     - 0.523
   * - node queue (``u_queue``)
     - 1.019
     - 0.111
   * - arithmetic decoder (``u_arith``)
     - 0.964
     - 0.327
   * - occupancy decoder (``u_occ``)
     - 0.646
     - 0.424
   * - logic without a unit name
     - 1.275
     - 1.157
   * - lane total
     - 11.151
     - 5.370

The units count their own flops and the cells that keep their names; the
sequential part of the lane fell from 6.211 to 2.138 mW. The largest
registers of release 1.2:

.. list-table:: Largest register groups of a busy lane
   :header-rows: 1

   * - Register
     - Bits
     - Release 1.2 (mW)
     - Load duty
     - Release 1.3 (mW)
   * - ``u_occ.row_valid``
     - 256
     - 0.360
     - per-bit enables, ungated
     - 0.359
   * - ``u_queue.u_copy_stream.queue``
     - 252
     - 0.337
     - 2.3%
     - 0.011
   * - ``u_queue.u_fill_stream.queue``
     - 220
     - 0.294
     - 2.1%
     - 0.008
   * - ``u_ctrl.u_copy.records``
     - 213
     - 0.281
     - 1.5%
     - 0.006
   * - ``u_ctxunit.u_search.cache``
     - 192
     - 0.275
     - under 0.1%
     - 0.001
   * - ``u_arith.wb_data``
     - 128
     - 0.192
     - 24.7%
     - 0.078
   * - ``u_occ.row_data``
     - 128
     - 0.182
     - 12.8%
     - 0.025
   * - ``u_ctrl.in_queue``
     - 132
     - 0.179
     - 0.2%
     - 0.001
   * - ``u_ctxunit.azimuth_valid``
     - 128
     - 0.177
     - per-bit enables, ungated
     - 0.176
   * - ``u_ctrl.u_prep.slot0``, ``slot1``
     - 246
     - 0.334
     - 12.4%, 12.7%
     - 0.042
   * - ``u_arith.row_buffer``
     - 128
     - 0.167
     - 0.2%
     - 0.006
   * - ``u_ctrl.u_seq.candidate_one``, ``candidate_zero``
     - 164
     - 0.241
     - per-bit enables, ungated
     - 0.241

Most banks load in a few percent of the cycles, so their clock pins were
nearly all waste, and their gates recover it. The largest that stay are per-bit
flags and words whose bits load under enables of their own, which no bank of 8
can share. Before any layout, synthesis reported 144 gates over 3,286 register
bits, and 547 bits in smaller sets kept their multiplexers. The netlist fell
from 24,132 to 20,552 cells, about 3,600 hold multiplexers less for 144
gates.

Register-bank gates
-------------------

``tools/synth.tcl`` turns on the tool's clock gating for the lane with the
RTL's own gate cell, banks of 8 to 32 bits and an exception list. A first
synthesis without the list gated five banks whose enable comes straight from
a lane input. The new ``make check-gate-enables`` walks each inferred gate's
enable back to registers and ports, and on that netlist it fails:

.. code-block:: text

   Inferred clock gates of gdec_lane: 149, 5 with an enable from an input port
     clockgate$_1: enable from point_ready
     clockgate$_13: enable from point_ready
     clockgate$_149: enable from cal_valid
   FAIL: inferred gates take their enable from input ports

With the list (the point output, the copy stream's read position and the
calibration row) it passes with 144 gates. The slice word has no enable of
its own, so nothing was inferred for it. No bank of the two loops needed
excluding: the least gating-check slack of any inferred gate after the ECO is
+50.8 ps of setup at SS (``clockgate$_97``, the occupancy decoder's fill row
and bit, enabled from the fill stream's read pointer) and +71.9 ps of hold
at FF, against +12.4 ps for the lane's worst path in the same extraction.

The tool ties an inferred gate's test pin low. The scan swap now connects it
to ``test_mode`` (144 pins), so every gate is open in ``shift``, and the scan
shift passes through all eight chains of the lane. The gating check counts
flops behind any ``ICG`` cell, so it needed no change: 4,468 of 4,518 lane
flops stand behind a gate (98.89%), as in release 1.2, and 3,286 of them now
behind two. The equivalence proof of the routed lane
holds ``test_mode`` low beside ``scan_en`` and passes with the synthesis
stages as hints, and the sign-off configuration holds it in the same way for
its functional compare.

What the step saved
-------------------

Power was measured after this step on the new lane, and both full-load
targets were met with one lane under 40% at both tops, so the work stopped
there. No unit enable went into the RTL and no bus was isolated.

.. list-table:: Standard-cell power at TT (mW)
   :header-rows: 1

   * - Figure
     - ``gdec`` before
     - ``gdec`` after
     - ``gdec_x4`` before
     - ``gdec_x4`` after
   * - full load (target)
     - 36.591
     - 19.152 (31.10)
     - 47.288
     - 24.470 (40.19)
   * - clock, sequential, combinational at full load
     - 12.917, 20.230, 3.444
     - 8.121, 7.940, 3.091
     - 16.562, 26.267, 4.459
     - 10.305, 10.160, 4.006
   * - a busy lane (lane 0)
     - 11.151
     - 5.370
     - 11.054
     - 5.297
   * - the top's own cells at full load
     - 3.020
     - 3.020
     - 3.394
     - 3.389
   * - one lane busy
     - 13.324 (36.4%)
     - 7.446 (38.9%)
     - 13.428 (28.4%)
     - 7.549 (30.9%)
   * - idle
     - 0.629 (1.7%)
     - 0.627 (3.3%)
     - 0.650 (1.4%)
     - 0.698 (2.9%)

"Before" is run 010 on release 1.2. A busy lane lands at 5.4 mW, inside the
4.8 to 9.3 mW that the two power targets leave. One lane busy takes 38.9% of
full load at ``gdec``, close to its limit, because the top's own part does not
fall: that is why the work stopped after the first step that met the targets.
Idle power is what it was (0.627 against 0.629 mW), so its share of the
smaller full load doubles, to 3.3%.

The lane
--------

The lane was rebuilt from synthesis to GDS in its outline, with the same pins.
Its tree is balanced through the new gates (the tool upsized most of them to
``ICGx8DC``), with registers at 203 to 236 ps after the clock pin at SS
against 267 to 289 ps before, in the routed lane with its parasitics. The
ECO stage found nothing to repair. Global route ends with 1 track of
overflow (2 before), and detailed routing is clean. The picture in the
README is this lane.

Closure at the tops
-------------------

Both tops were laid out again on the new lane views, with their RTL
unchanged. Several things broke on the way.

The derivative's floorplan script derived its outline from the lane's
content, so the smaller lane shrank the die to 66,818 um2, and the blockage
between the lane rows was drawn with no height, which stopped the macro stage
(ODB-1011). The outline is now fixed at release 1.1's 6113 sites by 764 rows,
68,674 um2, as the three-lane top's is fixed at RTL freeze, and a blockage is
only drawn where the rows leave a gap.

At ``gdec``, sign-off gave -5.2 ps of setup in ``func`` at SS from
``scan_in[19]`` to lane 2:

.. code-block:: text

   0.4626 ^ u_merger.play_index[2]$_DFFE_PP_/CLK   (mean register arrival)
   0.4160   0.8786 ^ input external delay
            0.9763 ^ g_lane[2].u_lane/scan_in[3]   (three BUFx12f from the north edge)
            1.0141 ^ g_lane[2].u_lane/core_clk
   -0.0180  0.9711   library setup time
                    -0.0052   slack (VIOLATED)

Against release 1.2's path the reference arrival came 47 ps earlier, which
helps, but the lane's clock pin came 37 ps earlier and the lane's setup arc
at ``scan_in`` grew by 24 ps, because the gated lane's clock reaches the chain
heads about 50 ps sooner. The wire from the north edge down the east column to
lane 2 took 98 ps. The scan ports of lane 2's chains now stand on the east
edge beside lane 2, and the top's worst setup is +36.6 ps (``scan_in[11]``
into lane 1). The floorplan check holds the new places and fails on release
1.2's placed top (``scan_in[16]`` to ``[21]`` on the north edge).

The first whole sign-off of the new layout (commit ``f2870b6``) passed the
lane and left both tops open on the mutant bar alone, but the project's
checks on that build found two misses at the derivative.

Flat timing gave -21.6 ps of hold at SS from ``s_axis_tvalid`` into the wake
flop, and every lane edge broke the 41.7 ps rule of ``make clock-levels``:

.. code-block:: text

   SS: 20099 registers, mean 376.0, spread 74.4 (top mean 412.3); 4 of 4 lane edges over 41.7 ps
   g_lane[0].u_lane      -33.8           31.1            49.6   over

The lane's views give clock tree paths of 178 to 262 ps behind the pin at
SS (207 to 278 before). In the routed lane its registers are clocked 203 to
236 ps after the pin (267 to 289 before) and its SRAMs 234 to 282 ps after
it (280 to 301 before), so the SRAMs now lie further behind the registers.
The top's tree, balanced to the views, clocked the lanes' registers 33 ps
ahead of its own, and flat timing, which counts the port budgets from the
mean of all registers, launched the inputs that much earlier. One ``BUFx2`` ahead of each lane's clock pin put the derivative's
lane edges 9 to 13 ps early at SS and 5 to 9 ps late at FF. The three-lane
top's lanes came 23 ps early at first, within the rule.

The derivative's VSS drop at 1.25 times full load was 1.34% at the top, and
1.70% over both levels against release 1.2's 1.59%. The worst point was the
merger gate's ``BUFx24`` at (176.6, 82.1) um, on a row that ends against the
pinless east edge of the SRAM stack. Its rail is fed from the east alone, and
the drop climbed along it from 3.9 mV at the first M5 strap, 3.7 um away, to
7.5 mV at the buffer. The grid stage now keeps cells off those stubs, from
the end caps to the strap. The top's own drop without the lanes' currents
fell from 0.83% to 0.69% (``signoff run --only power,ir``). At ``gdec`` the
SRAMs stand against the core's east edge, so its layout did not change (the
same final DEF).

The whole sign-off ran again from an empty build folder on commit
``a30068f``. The lane passed and ``gdec`` was open on the mutant bar alone,
but the derivative failed ``electrical``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 50 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready

Placement had buffered the port, but the setup repair after the clock tree
took the buffer out and wired ``m_axis_tready`` into two gates and a buffer.
The buffers that input ports drive are now held through the later repairs.
Holding the output buffers as well left four scan-output buffers at
``BUFx2``, over the 320 ps slew limit at ``gdec``, so those stay free. The
held buffers changed the repairs at every level, and with them the
three-lane top's tree, whose lanes then came 33 ps early too (flat hold
-2.6 ps at SS, every lane edge over the rule). Both tops now take the buffer
ahead of each lane's clock pin.

The third whole sign-off, on commit ``8b23a1c``, passed the lane and left
both tops open on the mutant bar alone, and flat timing held at both tops.
But the derivative's VSS drop over both levels was still 1.63% at 1.25 times
full load, against 1.59% in release 1.2. The merger gate's ``BUFx24`` now
stood at (176.1, 75.3) um, on a row in the gap between the two SRAMs, whose
rows end against the stack too and lay outside the blockage. The blockage
now reaches the taps stage's row halo (0.54 um) above and below each SRAM,
and the top's own VSS drop without the lanes' currents fell from 0.83% to
0.69%, its worst point back at the SRAM pins as in release 1.2. The merger's
tree moved with the buffer, the top's registers came 40 ps later, and with
one buffer the lanes were 27 ps early again (flat hold -8.2 ps at SS). The
derivative now takes two buffers ahead of each lane's clock pin.

The whole sign-off was then run a fourth time from an empty build folder,
on commit ``d2f0d39``, and its figures are those below. The three-lane top's
layout is the same as in the third run (the same final DEF), and so is the
lane's.

Slack at every level
--------------------

.. list-table:: Sign-off setup and hold (ps)
   :header-rows: 1

   * - Level
     - Setup, release 1.2
     - Setup, release 1.3
     - Hold, release 1.2
     - Hold, release 1.3
   * - ``gdec_lane``
     - +26.6
     - +19.7
     - +8.9
     - +8.0
   * - ``gdec``
     - +7.4
     - +25.7
     - +8.3
     - +8.5
   * - ``gdec_x4``
     - +45.4
     - +65.9
     - +6.7
     - +6.4

Hold is at FF at every level. The lane's worst setup path is still the
first cycle of the bin loop, from the context SRAM's read into the
arithmetic decoder. It fell by 6.9 ps: its capture flops now sit behind their
bank's gate, one cell deeper in the tree, which the OCV derate charges, and
the held input buffers changed the repairs around it. Its hold fell by
0.9 ps. ``gdec`` gained 18.3 ps of setup once lane 2's scan ports moved
beside it, and its hold fell by 0.2 ps. The derivative gained 20.5 ps of
setup, its worst path now ``m_axis_tready`` into the merger's output
register, and its hold fell by 0.3 ps, on ``s_axis_tdata[11]`` into the
distributor.

.. list-table:: Flat timing across both levels (``make flat-timing``, ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Release 1.2 (setup, hold at SS, hold at FF)
   * - ``gdec``
     - +18.3
     - +21.4
     - +8.0
     - +11.7, +14.6, +8.1
   * - ``gdec_x4``
     - +18.3
     - +7.3
     - +8.0
     - +24.5, +4.0, +8.4

The worst flat setup path lies inside every lane, in the laser search.
``make clock-levels`` puts every lane edge within its 41.7 ps rule at both
corners: at SS the top's registers of ``core_clk`` have a mean arrival of
420.3 ps at ``gdec`` and 450.3 ps at ``gdec_x4``, against 408.1 and 443.4 ps
for all registers of both levels.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - lane cells, synthesized and placed
     - 24,132 and 27,842
     - 20,552 and 24,429
   * - lane clock gates (RTL and inferred)
     - 8
     - 152
   * - flops behind gates: lane, ``gdec`` block, ``gdec_x4`` block
     - 98.89%, 99.60%, 99.67%
     - 98.89%, 99.60%, 99.67% (the same flops, now behind a second gate)
   * - SLVT share: lane, ``gdec`` block, ``gdec_x4`` block
     - 6.20%, 6.21%, 5.93%
     - 7.43%, 7.21%, 7.03%
   * - cells over both levels, ``gdec`` and ``gdec_x4``
     - 80,688 and 105,510
     - 69,771 and 90,891
   * - flat utilization after routing, ``gdec`` and ``gdec_x4``
     - 67.81% and 67.71%
     - 66.07% and 65.90%
   * - IR at 1.25 x full load over both levels, VDD and VSS, ``gdec``
     - 2.07%, 1.96%
     - 1.91%, 1.83%
   * - the same, ``gdec_x4``
     - 1.55%, 1.59%
     - 1.40%, 1.45%
   * - the lane's own drop at 1.25 x its sign-off power, VDD and VSS
     - 0.52%, 0.47%
     - 0.40%, 0.36%
   * - sign-off power with the SRAM estimates: lane, ``gdec``, ``gdec_x4``
     - 39.2, 129.2, 168.8 mW
     - 33.6, 112.6, 146.6 mW
   * - cycles a node and a bin, ``gdec`` and ``gdec_x4``
     - 22.23 and 2.26, 22.71 and 2.27
     - the same (the RTL and the bench did not change)

The drop maps at 1.25 times full load are ``011-ir-gdec-VDD.png``,
``011-ir-gdec-VSS.png``, ``011-ir-gdec_x4-VDD.png`` and
``011-ir-gdec_x4-VSS.png``. The derivative's worst points are back at the
merger SRAMs' pins. The sign-off counts each lane at its own run's power,
which fell from 39.2 to 33.6 mW with the SRAM estimates, so the lanes'
currents at the tops fell with it.

The derivative's flat utilization after routing is 65.90%, under the 66%
that its fixed outline was drawn at, since each lane lost about 300 um2 of
cells. It stands in ``signoff/pending``. The outlines are fixed, and raising
the share would take logic that the function does not need.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``d2f0d39`` from an
empty build folder in a clean worktree, lane first, in 44 minutes:

.. code-block:: text

   SIGNOFF PASS gdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN gdec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gdec_x4 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both tops are open on the mutant bar alone, at 24 of 30 with the six
survivors of runs 007 and 009, and the control draw passes at 17 of 20 and
18 of 20, as in release 1.2. The lane's mutant check passes at 29 of 30 and
19 of 20, the same as before, since its RTL and draw did not change. The
project's checks ran on the same build: gating, SLVT, utilization, the bank
gates' enables, scan shift through 8, 29 and 37 chains, four-state reset at
three and four lanes, the reset bypass, the floorplan check, equivalence of
every routed netlist, power with its targets, flat timing, clock arrival and
the drop maps. Continuous integration passed on a clean clone of
``d2f0d39`` in 20 minutes 39 seconds, run at low priority beside the
sign-off.

What failed or was not checked
------------------------------

- The power summary printed ``POWER TARGETS MISSED`` and still exited 0, so
  a miss never failed ``make power``. It now fails, as seen on release 1.2's
  reports against the new full-load target (36.591 mW against at most
  31.10 mW).
- The load duty comes from the enables of the gates that synthesis inferred.
  Registers that got no gate have no duty of their own in the table; their
  unit gate's share is given instead.
- The RTL steps of the plan (unit enables, operand isolation) were not
  tried, since the first step met the targets. Their gain is not measured.
- One lane busy sits at 38.9% of full load at ``gdec``, about one point
  under its limit.
- The release runs (``SIGNOFF_FLAGS=--release``) were not run on
  ``d2f0d39``.
- The hold repair and the trees of the tops move with small changes: each of
  the four layouts of the derivative in this run clocked its lanes between
  23 and 33 ps ahead of its registers before the buffers, and the buffer
  count was set by hand from the flat figures of each layout.
