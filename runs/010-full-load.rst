Full load at four lanes and the derivative's name
=================================================

Release 1.1 took the full-load figures of ``gdec_x4`` from the ``sustained``
case, which was written for three lanes. Its nine slices ran at four lanes as
two rounds of four and then one slice alone, so a quarter of the lanes'
cycles in the window were idle. Full-load power read 38.796 mW against
36.591 mW at three lanes, although one busy lane draws about 12.8 mW over
idle, and every figure taken against full load leaned the same way. The
derivative's views also carried the module name ``gdec``. This run fixes
both, shows the checks that release 1.1 left unseen failing, and signs off
every level again, since the bench's inputs changed.

Full load
---------

The sustained run now loads ``sustained_3`` or ``sustained_4``, three street
slices a lane. ``sustained_3`` is the old case unchanged. ``sustained_4``
adds three slices (steps 800, 1100 and 1600 of the same scene), picked among
about 80 trial sets so that the four lanes end close together. The bench
prints ``FIGURE busy_share``, the decoder-busy cycles over ``LANES`` times the
window, and fails the run below 75%. A lane that decodes without a break has
a bin in progress in about 83% of its cycles (a probe inside lane 0 counted
88,992 busy cycles of 107,049 in its decoding state), and the floor is nine
tenths of that.

The old case at four lanes fails the floor, which is the bad input of the
check (``make bench-run``, simulator on the RTL):

.. code-block:: text

   $ make bench-run BENCH_LEVEL=gdec_x4 BENCH_ARGS="+test=sustained +case=sustained_3"
   FIGURE cycles_per_node 28.25
   FIGURE busy_share 62.4
   ERROR 136548.217 ns the lanes decode in 62.4% of the window, below 75%, so the window is not full load
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gdec`` before
     - ``gdec`` after
     - ``gdec_x4`` before
     - ``gdec_x4`` after
   * - busy share of the window
     - 79.3%
     - 79.3%
     - 62.4%
     - 77.5%
   * - cycles a node, a bin
     - 22.23, 2.26
     - 22.23, 2.26
     - 28.25, 2.26
     - 22.71, 2.27
   * - full-load power at TT
     - 36.591 mW
     - 36.591 mW
     - 38.796 mW
     - 47.288 mW
   * - one lane busy
     - 13.324 mW (36.4%)
     - 13.324 mW (36.4%)
     - 13.428 mW (34.6%)
     - 13.428 mW (28.4%)
   * - idle
     - 0.629 mW (1.7%)
     - 0.629 mW (1.7%)
     - 0.650 mW (1.7%)
     - 0.650 mW (1.4%)
   * - drop of the top at the workload (sign-off)
     - 1.24%
     - 1.24%
     - 0.89%
     - 0.90%
   * - drop at 1.25 x full load, top, VDD and VSS
     - 1.55%, 1.48%
     - 1.55%, 1.48%
     - 1.03%, 1.11%
     - 1.03%, 1.12%
   * - drop at 1.25 x full load over both levels, VDD and VSS
     - 2.07%, 1.96%
     - 2.07%, 1.96%
     - 1.55%, 1.59%
     - 1.55%, 1.59%
   * - sign-off power with the SRAM estimates
     - 129.2 mW
     - 129.2 mW
     - 168.5 mW
     - 168.8 mW

"Before" is run 009 on release 1.1, "after" this run on commit ``0f839c1``.

Power is standard-cell power at TT on the final routed netlists with their
extracted parasitics (``make power``), and the drop is the sign-off's at the
workload drawn at 1.25 times (``make ir-map``). The three-lane case did not
change, so the three-lane figures are those of run 009 again. At four lanes
full load rose by 8.5 mW, as three lanes that were idle for part of the window
now decode through it, and one busy lane takes 28.4% of it, as the plan
expected.

The drop barely moved. The sign-off counts each lane at the 39.17 mW of the
lane's own run, in which the lane decodes throughout, so the lanes' currents
were already those of full load, and only the top's own cells follow the new
window. The top's worst point stays at the lower merger SRAM in the spine
(``010-ir-gdec_x4-VDD.png`` and ``010-ir-gdec_x4-VSS.png``). The release 1.1
figure of 1.55% and 1.59% over both levels was therefore not optimistic by
much, and it stands.

The derivative under its own name
---------------------------------

``gdec.sv`` names its module ``gdec_x4`` when ``GDEC_X4`` is defined, which
the derivative's design file does beside ``GDEC_LANES=4``. A first version
took the name from a macro (``module `GDEC_TOP``), and the sign-off's mutant
check, which finds the top module by its name in the source, could not swap
in its mutated copy: the bench ran the unmutated RTL and caught none of 50
mutants. Both names are now spelled out under the ``ifdef``. The three-lane
netlist is unchanged (the same file as release 1.1's synthesis).

``make views`` now ends with ``scripts/check_view_names.py``, which reads the
top of every view of a level and fails unless it is the level's name. On
release 1.1's views of ``gdec_x4``:

.. code-block:: text

   FAIL .../gdec_x4.gds: GDS top cell is gdec, expected gdec_x4 alone
   FAIL .../gdec_x4.lef: LEF macro is gdec, expected gdec_x4 alone
   FAIL .../gdec_x4.func.SS.sdc: SDC current design is none, expected gdec_x4 alone
   VIEW NAMES FAIL gdec_x4: 14 of 14 views

The SDC views now state ``current_design``. On this build every view of the
three levels passes (7 of the lane, 14 of each top). The committed bad input
is ``tests/cases/checks/view_named_gdec.lef``.

Checks left open in release 1.1
-------------------------------

The ``unbalanced`` run's check that slice ``LANES`` + 1 waits for the long
slice fails on ``tests/cases/unbalanced_drop``, the same case with a header
drop as slice 4. A dropped header needs no lane, so the next slice goes in
while the long one still decodes:

.. code-block:: text

   $ make bench-run BENCH_LEVEL=gdec_x4 BENCH_ARGS="+test=unbalanced +case=unbalanced_drop"
   ERROR 63828.217 ns slice 5 went in before the long slice's last point, while 4 lanes and the merger buffer held slices
   BENCH FAIL

At three lanes it fails the same way on slice 4.

The control draw's three survivors at both tops:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 106
     - bit 18 of ``NODES`` stuck at 1 in the third byte's adder
     - caught by ``ring``, which now sends the sustained slices until
       ``NODES`` passes 65,536 (the mutant read 341,063 for 78,919)
   * - 101
     - the bin sequencer's ``planes`` clear on a direct node's first bin
       held off
     - survives. Every node start clears ``planes``, and a direct node's
       only context bin is its first, so the branch loads a value that is
       already 0. A probe over the twelve three-lane runs found ``planes``
       non-zero in none of about 440,000 direct-phase cycles while the
       branch ran about 21,000 times. No port can show it.
   * - 93
     - ``point_last`` of a lane raised in ``DROP``
     - survives. The only difference at a port is ``m_axis_tlast`` while
       ``m_axis_tvalid`` is low, on a drop whose queue position is N - 1. A
       scratch case showed it in 6 cycles, but AXI4-Stream leaves ``tlast``
       free while ``tvalid`` is low, and the block drives it high then in
       ordinary runs too, so no test from the specification can tell the
       two apart.

The ``ring`` run's own check that ``NODES`` passed 65,536 was seen to fail
once, on a first version of the run that counted its passes short:

.. code-block:: text

   ERROR ... NODES reads 64004, short of the 65536 that the run must pass

The sign-off allows at most twelve bench runs a level, and both lists were
full, so the new checks sit in the ``sustained``, ``unbalanced`` and ``ring``
runs. The ``ring`` run now takes about four seconds in the sign-off's
simulator, against one before. The
six survivors of the whole draw stand as recorded in runs 007 and 009, and
no further attempt was made on them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``0f839c1`` from an
empty build folder in a clean worktree, lane first, in 44 minutes:

.. code-block:: text

   SIGNOFF PASS gdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN gdec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gdec_x4 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The layout is that of release 1.1: the three-lane netlist is the same file,
and the derivative's netlist and final DEF differ from release 1.1's only in
the module name. Setup and hold are
unchanged at every level (lane +26.6 ps and +8.9 ps, ``gdec`` +7.4 ps and
+8.3 ps, ``gdec_x4`` +45.4 ps and +6.7 ps). Both tops are open on the mutant
bar alone, at 24 of 30 with the six survivors of runs 007 and 009. The
control draw now passes at 17 of 20 for ``gdec`` (16 before) and 18 of 20 for
``gdec_x4`` (17 before), mutant 106 being caught at both.

The project's checks ran on the same build: gating, SLVT, utilization, scan
shift through 8, 29 and 37 chains, four-state reset at three and four lanes,
the reset bypass, the floorplan check and equivalence of every routed
netlist pass, and flat timing and clock arrival across the levels give the
figures of run 009 (``gdec_x4`` flat: setup +24.5 ps and hold +4.0 ps at SS,
hold +8.4 ps at FF). Every view of the three levels carries its level's name.
Continuous integration passed on a clean clone of ``0f839c1`` in 20 minutes
26 seconds, run at low priority beside the sign-off. The release runs
(``SIGNOFF_FLAGS=--release``) on ``0f839c1`` then read the same build:

.. code-block:: text

   SIGNOFF PASS gdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL gdec (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL gdec_x4 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Not checked
-----------

Mutants 93 and 101 survive, as above. The busy share counts decoder-busy
cycles, so the node set-up between bins is idle time in it, and the floor
rests on one probe of one lane's decoding state. ``make bench-run`` uses the
simulator, whose window differs from the sign-off bench's by about 1 ns at
four lanes (22.70 against 22.71 cycles a node).
