Closure of both levels
======================

This run took the top RTL with finer clock gates and one bypass for each
reset through the fixed outlines, the new hold repair and the ECO stage, and
ran the whole sign-off of both levels on one build of commit ``18ee0f2``.
Every figure below comes from that build unless a row names another run.

What changed since run 004
--------------------------

- Top RTL: clock gates on the merger's lane ports, the playback FIFO, the
  SRAM write data, the configuration registers and each counter segment,
  with the closing rule of every gate in the design specification (Clocks,
  resets, gating and scan). ``test_mode`` reaches these gates' test pins.
- Top RTL: each reset has one bypass multiplexer, after its last
  synchronizer rank. The second rank takes the first rank's own output, so a
  change of ``test_mode`` can no longer pulse a lane reset through two
  reconverging paths (review case CL-1). ``make check-reset-bypass`` traces
  the structure in the routed netlist, and fails on the earlier one
  (``tests/cases/checks/reset_bypass_two_paths``).
- Layout: both outlines are fixed settings, the top's at 181.224 x 289.440 um,
  which the limits hold as the goal of at most 52,454 um2. The lane's sources
  are its own files, so that a change of the top does not rebuild the lane.
- Layout: the merger SRAMs hang one buffer up their gate's tree (run 006).
- Layout: hold repair on the global routes treats only ends under 10 ps, and
  the ECO only ends under 8 ps. Before, the repair padded ends that already
  met their margin, chiefly on the lane point buses.
- Layout: stage ``13_eco`` after the detailed route, on extracted
  parasitics at both corners. It repairs setup, hold, slew and capacitance
  where they miss their margins, places only the new and moved cells,
  reroutes the touched nets, fills, extracts again and writes the final DEF
  and SPEF. Its log states what it changed, and a run with nothing to fix
  still reports.
- Bench: the ``ring`` run checks every write response against the write
  crossing's timing and the spacing of the shadow refreshes, the reset runs
  sweep short ring and core resets over the first eight edges, and the
  ``lanes`` run trickles a directly coded slice into lane 2 one word every
  250 cycles.

Clock tree of the top
---------------------

Hold buffers of the top by stage, from the layout logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 004
     - This run
   * - after the clock tree
     - 333
     - 349
   * - on the global routes
     - 894
     - 143
   * - ECO
     - 0
     - 2

Clock arrival by gate level on the final database with its extracted
parasitics, the lanes through their views (``make clock-tree-levels``, mean
of early and late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - top ``core_clk`` (1,858)
     - 469.6
     - 27.2
     - 257.0
     - 24.1
   * - block ``core_clk`` through the lane views
     - 451.0 to 498.5
     - 47.5
     - 240.8 to 279.9
     - 39.1
   * - top ``ring_clk`` (310)
     - 142.5
     - 5.2
     - 78.6
     - 11.4

Flat, with the lane netlists and parasitics of the lane's sign-off and the
top's ECO extraction (``make clock-levels``, ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS mean
     - SS spread
     - FF mean
     - FF spread
   * - block (15,412)
     - 464.0
     - 30.7
     - 261.4
     - 31.2
   * - top (1,858)
     - 469.6
     - 27.2
     - 257.0
     - 24.1
   * - lanes 0, 1, 2 (4,518 each)
     - 463.7, 464.1, 462.0
     - 23.9
     - 263.2, 262.5, 260.4
     - 19.6
   * - lane edge offsets (lane side less top side)
     - -7.0, -6.6, -7.7
     -
     - +1.0, +1.1, -1.0
     -

Every register of each lane edge lies within 20.5 ps of the edge's own mean
and of the block's at SS, and within 15.5 ps at FF, against the rule of
41.7 ps. Run 004's figure of 237 to 499 ps compared the lane clock pins with
the registers, as run 006 found; the registers themselves spread over 31 ps.

Setup, hold and the ECO
-----------------------

The ECO of the lane changed nothing. The top's ECO read:

.. code-block:: text

   ECO repairs: hold (setup margin 10 ps, hold margin 8 ps)
   ECO cells: 2 (BUF 2) inserted, 0 resized, 0 removed, 0 moved, 2 rewired in place
   ECO nets: 4 rerouted
   ECO slow setup: worst +35.3 ps and 0 failing before, worst +35.3 ps and 0 failing after
   ECO slow hold: worst +8.6 ps and 0 failing before, worst +15.2 ps and 0 failing after
   ECO fast setup: worst +193.2 ps and 0 failing before, worst +193.2 ps and 0 failing after
   ECO fast hold: worst +6.8 ps and 0 failing before, worst +8.1 ps and 0 failing after
   ECO limits: 0 slew and 0 capacitance violations before, 0 and 0 after

The top's sign-off closes setup at +7.4 ps at SS in ``func``, on
``scan_in[21]`` into lane 2's scan input, a path that ``scan_en`` holds off
in that mode. The next four are ``scan_in`` into lane 2 as well, between
+8.4 and +22.9 ps. Flat (``make flat-timing``, section ``worst paths``), at
SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - From, to
   * - worst of all
     - +11.7 ps
     - ``scan_in[21]``, the SI pin of ``g_lane[2].u_lane/u_ctrl.u_prep.slot1[21]``
   * - worst functional
     - +24.5 ps
     - inside each lane, ``u_ctxunit.u_search.offset_gain[17]`` to
       ``u_ctxunit.u_search.beam_lo[21]`` (the laser search)
   * - worst functional at the top's registers
     - +41.2 ps
     - ``s_axis_tvalid`` to ``u_distributor.u_input.spare_data[50]``
   * - worst hold at FF
     - +8.1 ps
     - ``u_distributor.header[13]`` to the SI pin of
       ``u_core_regs.u_slices_dropped.value[4]`` (scan shift)
   * - worst functional hold at FF
     - +11.4 ps
     - ``u_merger.ram_write_data[9]`` into the high buffer SRAM

The top's functional path carries the input budget of ``s_axis`` (333 ps
after the clock at the reference register of the constraints) and four hold
buffers that its minimum budget needs. The lane's path is the one
that the lane's own sign-off closes at +26.6 ps. So the thin figure of the
top's sign-off belongs to the scan inputs into lane 2, which enter on the north
edge and run the height of the die to the south lane, not to a functional
path.

Power
-----

With the finer gates one lane busy draws 36.4% of full load (39.7% in run
005) and idle 1.7%, on the final routed netlists with their parasitics. Run
008 gives the figures by level and by unit.

Mutants of the top
------------------

The top's draw of 30 mutants is at 24 caught, against 26 needed; the control
draw is at 16 of 20, against 14. Three attempts were made on the survivors:

1. Tests at the ports. The ring timing of a write and of a status transfer
   went into the interface description (Ring timing), and the ``ring`` run
   now checks each response edge by edge; the reset runs sweep short resets
   over the first eight edges; the ``lanes`` run trickles a directly coded
   slice into lane 2. This caught mutants 17 and 26 (22 to 24 of 30).
2. Seeds and sweeps on the four mutants whose values are loaded again before
   use: 16 (lane 2's ``occupied`` without reset), 18 (lane 2's
   ``select_slot`` in one idle case), 24 (``current_tag`` reset to 1) and 25
   (the write sender's ``clear`` held off). Each ran the reset runs under 20
   seeds and the edge sweeps with no port difference. From the RTL: lane 2's
   ``occupied`` and ``select_slot`` are loaded before the next node reads
   them; ``current_tag`` reaches only the slice bus, whose tag the lanes read
   only with a valid word, and is loaded with the first assignment; in a
   core reset the receiver's acknowledge resets high and in a ring reset the
   sender's synchronizer of it does, so the request falls in either reset
   without ``clear``. The sign-off's proofs of these four stayed undecided,
   so they stay survivors.
3. The gates held open: 28 (lane 0's gate through its test pin) and 29 (the
   block gate through ``handshake_busy``). The closing rule of every top gate
   is now in the design specification, but the bench may not reach inside
   the block, and no port showed the extra edges in any run: the registers
   behind these gates load on their own conditions, which the extra edges
   do not change.

The row ``gdec:mutants:all`` in ``signoff/pending`` gives the figure and these
causes.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, the lane
first, wrote the rows of both levels in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1109 s
   SIGNOFF OPEN gdec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup at SS
     - +26.6 ps
     - +7.4 ps
   * - hold at FF
     - +8.9 ps
     - +8.3 ps
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - static IR drop at the workload
     - 0.42%
     - 1.24%
   * - power at the workload (SRAM estimates included)
     - 39.2 mW
     - 129.2 mW, the lanes included
   * - die
     - 12,281 um2
     - 52,453 um2 (goal at most 52,454)
   * - cells
     - 24,123
     - 8,319 (80,688 over both levels)
   * - mutants, control mutants caught
     - 93%, 95%
     - 80% (24 of 30), 80% (16 of 20)
   * - line and branch coverage
     - 99.6%, 98.9%
     - 99.6%, 98.9%

An earlier top run of the same build failed ``levels``: its lane run had been
made from a checkout without a build folder of its own, with the build given
as an absolute path outside the project, and such a run lists no GDS among
its inputs. The previous run failed the same way, which was then put down to
the lane's GDS being written again. Run from the project with ``build/`` as a
link, ``levels`` passes.

``make signoff SIGNOFF_FLAGS=--release`` on commit ``5d53563``, which
changes only reports and documents after ``18ee0f2``, read the same build:

.. code-block:: text

   SIGNOFF PASS gdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  mutants      1 of 2 items passed, 1474 s
   SIGNOFF FAIL gdec (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The own checks on the same databases: ``make checks`` (gating 99.60%, SLVT
6.21%, flat utilization 67.81%, scan shift through 8 chains of the lane and
29 of the block, the four-state reset check, one bypass for each lane reset),
``make flat-timing`` (no miss in either mode at SS or FF),
``make clock-levels`` (above), ``make power`` and ``make ir-map`` (run 008).

Continuous integration (``.ci/run`` on a clean clone of ``18d7562`` with an
empty home folder and an empty build folder) passed in 15 min 24 s.

Not checked
-----------

- The mutant bar of the top is unmet, and the four survivors that are argued
  to be equivalent are not proved so.
- The ECO stage ran with little to fix (two hold buffers at the top, nothing
  in the lane), so its incremental routing of many nets is untried.
- The top's flat timing reads the top's parasitics from the ECO stage's
  extraction, not from the sign-off's.
- The lane's sign-off draws DRC windows (36 of 135) and the top's (111 of
  551); the windows not drawn were not run.
