Stuck-at patterns on unknown clocks, confirmed in simulation
============================================================

Release 1.6's six-pulse RAM-sequential patterns disagreed with the
independent simulation check at every level: 16 of the 17 that it sampled at
the lane, with unload bits that the generator expected at 0 or 1 and the
simulation gave as x, and SRAMs listed in ``sram_reads`` whose data the
simulation showed unknown before the last pulse. This run traces the first
difference to its cause, fixes the generator, makes the SRAM models and the
check agree on what a read is, and measures and checks every level again.
``git diff c9258d4 -- rtl/ flow/ constraints/ designs/ eco/test_pins.tcl
eco/test_pins.patch`` is empty, so the layouts, netlists and ECO are release
1.5's.

The trace
---------

The generator's new option ``--trace`` replays patterns of a pattern file on
the good machine and prints every SRAM and clock gate pin (and, in a
diagnostic build, every cell pin) for each frame. The same pins were printed
in the simulation from hierarchical references, just before each rising
clock edge for data pins and just after it for clock pins. For lane pattern
3513 of run 015 (ECO netlist, six pulses of ``core_clk``), the first pins that
differ are the address of the queue SRAM in frame 3:

.. code-block:: text

   frame 3: 7 differ; generator known, simulation x: 7
       u_queue.u_queue0_ram.u_macro/addr_in[1] gen 1 sim x
       ...
       u_queue.write_count[2]$_SDFFE_PP0P_/QN gen 0 sim x

Walking the address cone back, the first cell that differs is that flop. In
frame 2 its clock is unknown, because its bank gate's enable comes from SRAM
data that is not yet known, and its data equals its state:

.. code-block:: text

   generator  frame 2  CLK x  D 1  QN 0      frame 3  QN 0
   simulation pre 2    CLK 0  D 1  QN 0      post 2   CLK x  D x  QN x

The generator kept the state, since a pulse or no pulse gives the same value.
The kit's flop model does not. Its clock goes from 0 to x at the edge and
stays x through the high phase, and when other flops update and the data
changes while the clock is x, no row of the flop's table holds the state, so
it turns x. A zero-delay frame model cannot tell whether the data changes
after the edge, so the generator was optimistic against the cells' models.
The silicon would keep the value, but the patterns must agree with the
simulation of the models that they are checked and delivered with.

Two other suspects were ruled out on the same pattern. At each of the 30
capture edges that reached an SRAM, ``ce_in``, ``we_in`` and ``addr_in`` at
the edge equal their values before it, so the SRAMs do not sample addresses
that their driving flops have already changed. And the SRAM pins agree in
every frame once the flop above turns unknown on both sides.

The fix
-------

- The generator takes the state of a flop, the output of a clock gate and
  the read data of an SRAM as unknown after a pulse whose clock is unknown at
  that cell, in the simulators and in the SAT encoding alike. Replaying all
  50 sampled capture patterns of run 015 with the fixed model turned 156
  expected bits to x and none from x, and with those values the check's only
  failures left were the ``sram_reads`` items.
- ``sram_reads`` now has one definition, in the generator, the check and the
  test protocol: an SRAM is listed when its read data is known before at
  least one pulse after the first. The simulation prints the SRAMs' known
  read bits before every such pulse, where it printed them before the last
  pulse only.
- The SRAM models dropped a write at an unknown address or with an unknown
  ``we_in``, and took a clock that went to x as a pulse. The macro gives no
  such promise, so a write that may happen now makes unknown every word that
  it may hit, and the read data after an unknown clock is unknown. The
  generator already treated these cases so. The locked bench passes with the
  new models at all three levels (``signoff run --only bench``).
- The check's sample of patterns that read SRAMs is 20 at every level (4
  before).

``tests/cases/atpg_gate`` reproduces the difference with one gate, one SRAM
and six scan flops. Release 1.6's generator gives a pattern that expects the
gated flop to hold through a pulse of unknown clock, and the check fails on
it; the fixed generator's results pass, and a copy of them with one unload
bit of a six-pulse pattern flipped fails on that pattern alone. CI runs all
three.

.. code-block:: text

   pattern 1 capture core_clk 1: FAIL, 1 of 7 compared bits differ, first chain 1 sample 0: file 0, simulated x
   ATPG CHECK FAIL: 1 of 376 items disagree with the simulation of gdec_lane
   atpg-gate-release16: failed as expected
   pattern 7 capture core_clk 6 (reads u_ram.u_macro): FAIL, 1 of 7 compared bits differ, first chain 1 sample 0: file 0, simulated 1
   atpg-gate-bad: failed as expected
   ATPG CHECK PASS: 8 patterns (3 reading SRAMs), 88 detected (9 shadow) and 280 undetected (84 shadow) faults of gdec_lane agree with the simulation

Coverage of the ECO netlists
----------------------------

The fixed generator ran on the ECO's netlists at 4 threads, first in a
development build and then in the record run below, on the same netlists as
run 015. Both runs gave the same files byte for byte at every level. Being
more pessimistic did not cost the lane its figure. Its patterns changed, and
they detect a few more faults than release 1.6's:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.6 (run 015)
     - Release 1.7
     - DC
     - DT
     - SR
     - UD
     - ND
     - Patterns (of 6 pulses)
   * - ``gdec_lane``
     - 95.00%
     - 95.06%
     - 35,569
     - 142,887
     - 9,164
     - 95
     - 0
     - 3,746 (172)
   * - ``gdec``
     - 97.45%
     - 97.42%
     - 16,829
     - 47,546
     - 620
     - 110
     - 852
     - 810 (28)
   * - ``gdec_x4``
     - 97.42%
     - 97.41%
     - 18,184
     - 51,277
     - 646
     - 102
     - 976
     - 823 (25)

UT, UU, UR and PB are unchanged (lane 46, 0, 7,703, 8). The lane's shadow
holds 20,879 faults as before, of which RAM-sequential patterns detect 11,715
(release 1.6: 11,607). The read side of the queue SRAMs still holds most of
what is left:

.. list-table::
   :header-rows: 1

   * - SRAM, pin group
     - Shadow
     - Detected, release 1.6
     - Detected, release 1.7
     - SR left
   * - queue 0, read side
     - 7,779
     - 1,827
     - 1,835
     - 5,944
   * - queue 0, write side
     - 1,900
     - 1,052
     - 1,052
     - 848
   * - ctx, write side
     - 2,044
     - 1,801
     - 1,781
     - 263
   * - every SRAM and group
     - 20,879
     - 11,607
     - 11,715
     - 9,164

Summed over each block with the lane counted once for each lane (``make
coverage-block``), ``gdec`` comes to 95.31% (release 1.6: 95.26%) and
``gdec_x4`` to 95.27% (95.21%).

``make atpg-check`` on these three sets passed every item (record run):

.. code-block:: text

   ATPG CHECK PASS: 69 patterns (20 reading SRAMs), 60 detected (23 shadow) and 30 undetected (10 shadow) faults of gdec_lane agree with the simulation
   ATPG CHECK PASS: 47 patterns (20 reading SRAMs), 60 detected (20 shadow) and 30 undetected (10 shadow) faults of gdec agree with the simulation
   ATPG CHECK PASS: 54 patterns (20 reading SRAMs), 60 detected (21 shadow) and 30 undetected (10 shadow) faults of gdec_x4 agree with the simulation

One make signoff
----------------

``make signoff`` now runs, after the sign-off of all six levels, every
project script that stands for a target: ``checks``, ``power``,
``flat-timing``, ``clock-levels``, ``ir-map``, the ECO's checks and
equivalence, the coverage runs and ``make atpg-check`` of both sets, and
``make coverage-block``. They run side by side in three jobs, each keeps its
log and verdict in ``build/signoff/scripts``, the target prints one line for
each, and it fails if any failed. ``make -n signoff`` prints the commands and
runs nothing.

The record run
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``e629071`` in a clean
worktree from an empty build folder and took 190 minutes, beside CI and a
repeat run. Its 32 verdicts:

.. list-table::
   :header-rows: 1

   * - Run or script
     - Verdict
   * - ``gdec_lane``, ``gdec_lane_eco``
     - PASS, 27 and 29 checks
   * - ``gdec``, ``gdec_x4``, ``gdec_eco``, ``gdec_x4_eco``
     - OPEN on mutants, 28, 28, 29 and 29 checks pass
   * - every project script of both sets (26)
     - PASS

Release 1.4's sets were checked in the simulator for the first time. The
lane's coverage there is 92.25% as before (173,238 of 187,782), the tops'
96.15% and 95.84%, and every sampled item agrees:

.. code-block:: text

   ATPG CHECK PASS: 64 patterns (20 reading SRAMs), 60 detected (24 shadow) and 30 undetected (10 shadow) faults of gdec_lane agree with the simulation
   ATPG CHECK PASS: 31 patterns (11 reading SRAMs), 60 detected (20 shadow) and 30 undetected (10 shadow) faults of gdec agree with the simulation
   ATPG CHECK PASS: 32 patterns (9 reading SRAMs), 60 detected (20 shadow) and 30 undetected (10 shadow) faults of gdec_x4 agree with the simulation

The tops' base sets hold only 11 and 9 RAM-sequential patterns, so their
samples take all of them.

``record`` rewrote one figure of each level in ``runs/signoff.csv``, the
sign-off's own power, up by 0.02% to 0.03%:

.. code-block:: text

   -gdec,power_mw,112.067
   +gdec,power_mw,112.088
   -gdec_lane,power_mw,33.5882
   +gdec_lane,power_mw,33.595

Every slack, cell count and layout figure is unchanged. The SRAM models are
the only input of the sign-off that changed since run 015, so their handling
of unknown inputs is the likely cause, but it was not traced. ``make power``
gives run 015's figures.

The release runs of the three ECO levels followed on the same build. The
lane passed every bar (30 checks), and ``gdec_eco`` and ``gdec_x4_eco``
failed on the mutant bar alone (30 checks pass each), as the pending list
says.

What failed or was not checked
------------------------------

- The repeat at another thread count is not complete. A run of the ECO lane
  at 2 threads reached the same 172 RAM-sequential patterns and 11,939
  detections as the two runs at 4 threads, then passed its 2-hour limit
  under the load of the record run and left no results. A run at 6 threads
  was started too late and stopped.
- The release runs of release 1.4's levels were not repeated.
- The sign-off power change was not traced to its cause.
- CI passed on a clean clone of ``e629071`` in 36.6 minutes beside the
  record run (load 14 to 17 on 15 cores), not on an idle machine.
- The trace covered one lane pattern pin by pin. The other 49 sampled
  patterns were compared through their unload bits only.
