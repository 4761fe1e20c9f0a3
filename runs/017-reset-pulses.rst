Reset pulses without a clock edge, the reset exception and routed verdicts
=========================================================================

``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` were masked with
the reset pins themselves. The flops behind them have synchronous resets and
clear only at the next edge of their clock, so a reset pulse that held no
clock edge lifted the mask before they had cleared. At the rise of such a
core pulse a point of the discarded slice came out again, or ``s_axis_tready``
was 1 while the input stage was still in reset and the next word was lost. At
the rise of such a ring pulse the byte forwarded before the pulse came out a
second time and every later packet was framed wrongly. This run mends the
three masks, bounds the reset assertion path instead of removing it, makes
the route, ECO and flat timing stages fail on what they used to print, and
lays out and signs off both tops again. The lane's RTL and layout are
unchanged.

The mend
--------

Each output is now masked by the synchronized reset of the unit behind it:

.. code-block:: systemverilog

   assign s_axis_tready  = stream_ready & dist_rst_n;
   assign m_axis_tvalid  = points_valid & merge_rst_n;
   assign ring_out_valid = forward_valid & ring_rst_sync_n;

The pin clears these resets asynchronously, and they rise only after their
synchronizers have counted their edges (two for the ring, four for the core's
second rank), by when the flops behind the masks have cleared. ``test_mode``
still gives the pin through the bypass.

The testbench's ``reset_core`` run now ends with twelve core reset pulses of
100 to 630 ps that hold no ``core_clk`` edge, half while a payload streams in
and half while a point waits, and ``reset_ring`` with six ring pulses of 0.2 to
9 ns amid a byte in every ``ring_clk`` cycle. Both runs fail on the top before
the mend, on the new checks alone (the simulator at ``gdec`` and ``gdec_x4``,
and the sign-off's bench at ``gdec``):

.. code-block:: text

   ERROR ... s_axis_tready 1, m_axis_tvalid 0 as core_rst_n rises from a pulse that held no core edge
   ERROR ... stream: point 15603d97bbb58f1c last 0 taken 1 cycles after a core reset, before slice 0 was sent again
   ERROR ... ring: ring_out_valid is 1 with byte 0x01 at edge 1 after a ring reset that held no edge

Before the mend ``reset_core`` stops at the bench's limit of 20 errors
during its eleventh pulse. After the mend both pass at every level and seed
that was run, in both simulators, and the sign-off's bench passes its twelve
runs at all three levels.

The reset exception
-------------------

Both constraint files had ``set_false_path -from [get_ports {core_rst_n
ring_rst_n}] -to [all_outputs]``. It covered the pins' rising edge too and
overrode the 1.6 ns bound from the pins. In ``func`` it is gone. The pins'
paths into the synchronizers keep the 1.6 ns bound, and each synchronizer's
path out to the three outputs is the one that its release launches, timed in
the port budgets. The timer also finds each pin through the bypass
multiplexer that ``test_mode`` 0 closes, merged by synthesis into an OA222
cell. The core pin's paths of that kind meet the bound, and only ``ring_rst_n`` to
``ring_out_valid``, whose 4.5 ns output delay leaves no room under 1.6 ns,
stays excluded, by a false path of its own. In ``shift`` the bypass takes the
pins straight to the three outputs while they are held, and the false path
there names those three outputs alone.

The merged multiplexers also tripped the project's gate-enable check. Each
OA222 repeats the pin's net and the synchronizer's net in a consensus term,
and the check took every pin of a cell as a free input, so it saw
``core_rst_n`` reach 32 bank gates of each top under ``test_mode`` 0. It now
gives the pins of one net one value. ``tests/cases/checks/gate_enables_mux``
holds that multiplexer, which now passes and failed before, and the same
cell with a free select, which fails on ``core_rst_n``.

Routed verdicts
---------------

The detailed route, the ECO stage and the test-pin ECO ran the router's DRC,
antenna and wiring checks and printed routed slack, and flat timing reported
negative slack as a miss. They now fail:

- the route stage and both ECO stages on a non-empty router DRC report, an
  antenna violation or a wiring fault;
- both ECO stages, whose databases are the final ones, on a negative setup or
  hold slack at either corner unless ``signoff/pending`` has a row
  ``LEVEL_routed_setup`` or ``LEVEL_routed_hold``;
- each flat timing session on a negative slack unless ``signoff/pending`` has
  ``LEVEL_flat_setup`` or ``LEVEL_flat_hold``.

``make route-checks-bad`` and ``make flat-timing-bad``, both in CI, run the
verdicts on the inputs in ``tests/cases/route_checks`` and
``tests/cases/flat_timing``:

.. code-block:: text

   route_drc: failed as expected, 4 router violations in tests/cases/route_checks/route_drc.rpt
   route_antenna: failed as expected, 1 antenna violations in .../route_antenna/antenna.rpt
   route_open: failed as expected, 3 wiring faults (opens, dead ends, rings or joints)
   eco_slack: failed as expected, setup slack -37.2 ps at slow, and signoff/pending has no row route_case_routed_setup
   eco_slack_listed: passed as expected, ... listed as route_case_routed_setup in tests/cases/route_checks/pending
   flat_slack: failed as expected, setup slack -86.4 ps at func SS, and signoff/pending has no row flat_case_flat_setup

The kit's LEFs carry no antenna rules, so ``check_antennas`` reports 0 on
these layouts, and the antenna case uses a small technology of its own. No
pending row was needed. The checks run after each stage has written its
database, DEF and SPEF, which stay byte for byte as before: the lane's digests
are release 1.4's.

Layout
------

The lane's RTL, constraints and layout are unchanged, and its database, DEF
and SPEF have release 1.4's digests. Both tops were laid out again from the
mended RTL and constraints, through the same flow, and the test-pin ECO of
release 1.5 ran on the new base layouts. ``eco/start.sha256`` now holds the
tops' new digests beside the lane's. The ECO moved 64 gate test pins at
``gdec`` and 61 at ``gdec_x4`` and rerouted 51 nets at each, with no cell
added, moved or resized and ``frozen`` clean. Every route and ECO stage of
the run printed ``ECO checks: pass``.

The tops' new placements moved the worst setup path of ``gdec`` to the
``s_axis_tvalid`` input paths into the input stage's spare word, which now
carry three hold buffers, at +41.3 ps. On run 017's ``gdec`` at SS, with its
extracted parasitics in the flow's own timer, the reset paths to the three
masked outputs are:

.. list-table::
   :header-rows: 1

   * - Output
     - From the pin, against 1.6 ns
     - From the synchronizer, in the port budget
   * - ``s_axis_tready``
     - +565.6 ps
     - +134.0 ps, and the output's worst path
   * - ``m_axis_tvalid``
     - +830.5 ps
     - +138.7 ps, and the output's worst path
   * - ``ring_out_valid``
     - excluded
     - +4,836.2 ps

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``db4965a`` from an
empty build folder in a clean worktree, in 119 minutes, beside CI on a clean
clone of the same commit. Every one of its 33 verdict lines was PASS, or OPEN
for the four top runs on the mutant bar alone, and the target passed. No
lock folder stood beside the worktree when the first four runs started, so
their ``lock`` check was not applicable; ``gdec_eco`` and ``gdec_x4_eco``
compared the lock and passed it, and ``signoff lock`` in the worktree passed.
The release runs of the three ECO levels followed on the same build, with
the lock beside it: ``gdec_lane_eco`` passes (30 checks), and ``gdec_eco``
and ``gdec_x4_eco`` fail on the mutant bar alone (30 checks pass each). Those
of the base levels followed: ``gdec_lane`` passes (28 checks), and ``gdec``
and ``gdec_x4`` fail on the mutant bar alone (29 checks pass each).

.. code-block:: text

   SIGNOFF PASS gdec_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN gdec (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gdec_x4 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gdec_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gdec_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN gdec_x4_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 1134 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

.. list-table:: Run 016 (release 1.7) against run 017
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - sign-off, lane and lane ECO
     - PASS, 27 and 29 checks
     - PASS, 26 and 28 checks (``lock`` not applicable)
   * - sign-off, tops and their ECOs
     - OPEN on mutants, 28 and 29 checks pass
     - OPEN on mutants, 27 (``lock`` not applicable) and 29 pass
   * - setup at SS, ``gdec`` and its ECO
     - +68.7, +64.2 ps
     - +41.3, +42.7 ps
   * - setup at SS, ``gdec_x4`` and its ECO
     - +95.5, +95.3 ps
     - +99.0, +98.8 ps
   * - hold at FF, ``gdec``, ``gdec_eco``, ``gdec_x4``, ``gdec_x4_eco``
     - +7.8, +8.0, +8.0, +8.0 ps
     - +7.3, +7.4, +7.4, +8.9 ps
   * - lane setup, hold
     - +40.4, +8.7 ps
     - the same
   * - flat setup at SS, hold at SS and FF, ``gdec`` (ECO)
     - +36.4, +21.3, +8.2 (+36.4, +20.9, +8.1) ps
     - +36.4, +21.1, +8.7 (+36.4, +20.7, +8.7) ps
   * - flat setup at SS, hold at SS and FF, ``gdec_x4`` (ECO)
     - +36.4, +18.4, +8.6 (the same) ps
     - +36.4, +10.3, +8.7 (+36.4, +11.5, +8.7) ps
   * - excepted endpoints, ``gdec`` and ``gdec_x4``
     - 5,828 and 6,180, 18 exceptions each
     - 7,800 and 8,188, 18 exceptions each
   * - full load, one lane, idle at ``gdec``
     - 18.655, 7.219 (38.7%), 0.612 mW
     - 18.594, 7.243 (39.0%), 0.640 mW
   * - full load, one lane, idle at ``gdec_x4``
     - 24.066, 7.417 (30.8%), 0.658 mW
     - 23.780, 7.238 (30.4%), 0.676 mW
   * - IR drop over both levels, VDD and VSS
     - 1.90%, 1.82%; 1.40%, 1.45%
     - 1.90%, 1.82%; 1.39%, 1.45%
   * - placed cells over both levels
     - 68,238 and 89,351
     - 68,357 and 89,502
   * - SLVT share of the block, gated flops
     - 9.05%, 9.13%; 99.60%, 99.67%
     - 8.90%, 9.10%; 99.60%, 99.67%
   * - stuck-at coverage of the tops, base and ECO
     - 96.15%, 95.84%; 97.42%, 97.41%
     - 96.05%, 96.11%; 97.08%, 97.28%
   * - block coverage, ECO
     - 95.31%, 95.27%
     - 95.27%, 95.26%
   * - lane coverage, base and ECO
     - 92.25%, 95.06%
     - the same
   * - sign-off power figure, ``gdec`` and ``gdec_x4``
     - 112.088, 146.157 mW
     - 112.025, 145.875 mW

The mutant draws of both tops keep the six survivors of runs 007 and 009 at
the same lines. The control draw passes at 17 of 20 at ``gdec`` and 18 of 20
at ``gdec_x4``, with the survivors of run 010, renumbered at ``gdec`` (91 and
98 there, 93 and 101 at ``gdec_x4``) because the top's RTL changed, and
``gdec``'s third, 107, which holds lane 1's slice gate open and which no port
shows.

The exceptions are as many as before, but they cover about 2,000 more
endpoints at each top, and the new false path accounts for one of them. The
likely cause is that the reset pins now reach more flops structurally
through the merged bypass multiplexers, whose pin input ``test_mode``
closes, so that the bound and the hold exception from the pins apply to more
endpoints. This was not traced.

What was not run
----------------

- The repeat of the lane's stuck-at run at a thread count other than 4. The
  lane's netlist is release 1.5's, and its coverage figures equal run 016's.
- The bench's Verilator runs before the mend were made at ``gdec`` only.
