Clock gates' test pins onto scan_en, by a metal-only ECO
========================================================

Release 1.4 put every clock gate's test pin on ``test_mode``, which stays 1 in
a capture cycle, so no stuck-at test could see a fault on a gate's enable.
This run takes release 1.4's three routed databases as make builds them,
moves every test pin to ``scan_en`` by a metal-only ECO, signs off both the
base levels and the ECO levels, and measures stuck-at coverage before and
after with the project's own test generator. It was made with ``make signoff
SIGNOFF_FLAGS=--record`` on commit ``52f1adb`` in a clean worktree from an
empty build folder (93 minutes), followed by the project's checks, the ECO's
checks and the coverage runs on that build. ``git diff a1fa6b1 52f1adb --
rtl/ flow/ constraints/`` is empty.

Start
-----

Each ECO stage first compares the base database, DEF and SPEF of its level
with the digests of release 1.4's build (run 013), kept in
``eco/start.sha256``, and stops on a mismatch. All three matched:

.. list-table::
   :header-rows: 1

   * - Level
     - ``13_eco.odb`` (sha256, first 16)
     - ``final.def``
   * - ``gdec_lane``
     - ``dc296ea62ee3e457``
     - ``eb3b806da6e42090``
   * - ``gdec``
     - ``66d4feee2949163558``
     - ``373dac1748b615b4``
   * - ``gdec_x4``
     - ``be60c65485172edb``
     - ``4f8e9db534ea89c2``

What the ECO changed
--------------------

The stage walks the ``test_mode`` repeater tree. A branch that feeds only
gates' test pins moves at its input, a single test pin moves where its net
also feeds a reset bypass or a lane pin, and each moved pin joins the nearest
``scan_en`` net of its polarity. In the lane the whole tree feeds test pins,
so its 25 loads (23 gates and the inputs of its two branches) join the net of
``rebuffer250``, the ``BUFx8`` on the ``scan_en`` port's net. A first try put
them on the port's own net, which raised the lane's ``scan_en`` pin from 15.7
to 46.2 fF and gave the tops three and four slew misses of up to 13.6 ps on
the lanes' ``scan_en`` pins with the case lifted. Behind the buffer the pin
stays at 15.7 fF.

The changed nets are routed with every other signal wire held as fixed
special shapes of its own net, then given back unchanged. At every level the
ECO's DEF outside the rerouted nets is byte for byte release 1.4's.

.. list-table::
   :header-rows: 1

   * - Level
     - Pins moved (branch inputs)
     - Nets rerouted
     - Wires held
     - Slew, load violations with the case lifted, before and after
     - ``frozen``
   * - ``gdec_lane``
     - 25 (2)
     - 2
     - 23,998
     - 0, 0 and 0, 0
     - base layers, pins, pin order, outline: 0 changes
   * - ``gdec``
     - 48 (3)
     - 39
     - 9,476
     - 0, 0 and 0, 0
     - 0 changes
   * - ``gdec_x4``
     - 55 (5)
     - 50
     - 10,229
     - 0, 0 and 0, 0
     - 0 changes

No cell was added, removed, moved or resized (the ECO configurations' goals
on ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``,
all 0). The lane's ``test_mode`` port now has no load and stays, listed
under ``[[allow]]``. At the tops the lanes' ``test_mode`` pins and the reset
bypasses stay on ``test_mode``. The router reported no violation at any
level.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (record run)
     - Setup at SS
     - Hold at FF
     - IR of the level (VDD)
   * - ``gdec_lane``
     - PASS, 27 checks
     - +40.4 ps
     - +8.7 ps
     - 0.319%
   * - ``gdec``
     - OPEN on mutants, 28 pass
     - +68.7 ps
     - +7.8 ps
     - 1.198%
   * - ``gdec_x4``
     - OPEN on mutants, 28 pass
     - +95.5 ps
     - +8.0 ps
     - 0.868%
   * - ``gdec_lane_eco``
     - PASS, 29 checks
     - +40.4 ps
     - +8.7 ps
     - 0.319%
   * - ``gdec_eco``
     - OPEN on mutants, 29 pass
     - +64.2 ps
     - +8.0 ps
     - 1.198%
   * - ``gdec_x4_eco``
     - OPEN on mutants, 29 pass
     - +95.3 ps
     - +8.0 ps
     - 0.868%

The base levels match run 013 in every figure that ``record`` keeps. Each
ECO passes ``frozen``, ``equiv`` and ``rtl`` against the patched RTL,
``structure``, ``electrical`` and ``levels`` (the tops on the lane ECO's run).
The tops' mutant bar stays at 24 of 30 with the base tops' six survivors,
listed for the ECO configurations too.

``gdec_eco`` setup fell 4.5 ps against the 2 ps allowed. The worst paths are
the same ``scan_in`` port paths into lane 1 with the same cells and delays:

.. code-block:: text

   release 1.4:  0.4390 ^ u_lane_tracker.done_in[0]$_DFF_P_/CLK      0.4160 0.8550 ^ input external delay   0.0687 slack
   ECO:          0.4435 ^ u_merger.g_port[2].u_skid.out_data[61]/CLK  0.4160 0.8595 ^ input external delay   0.0642 slack

The input budget counts from the register nearest the top's mean clock
arrival. The rerouted ``scan_en`` nets moved that mean by a fraction of a
picosecond, and two registers 4.5 ps apart lie about equally near it, so the
reference changed. Flat setup is unchanged, so the miss is listed in
``signoff/pending`` and was not worked further.

Flat timing and the rest
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 013)
     - ECO (run 014)
   * - ``gdec`` flat setup at SS, hold at SS, hold at FF
     - +36.4, +21.3, +8.2 ps
     - +36.4, +20.9, +8.1 ps
   * - ``gdec_x4`` flat setup at SS, hold at SS, hold at FF
     - +36.4, +18.4, +8.6 ps
     - +36.4, +18.4, +8.6 ps
   * - full load, one lane, idle at ``gdec``
     - 18.655, 7.219, 0.612 mW
     - 18.655, 7.219, 0.612 mW
   * - IR over both levels, VDD and VSS, ``gdec`` and ``gdec_x4``
     - 1.90%, 1.82% and 1.40%, 1.45%
     - the same
   * - gated flops, SLVT share of the block
     - 99.60%, 9.05%
     - the same
   * - scan shift, reset, reset bypass, gate enables
     - pass
     - pass

Equivalence of every ECO netlist with the patched RTL (``make
eco-equivalence``, ``scan_en`` and ``test_mode`` held low) gave EQUIVALENT at
all three levels.

Coverage
--------

.. list-table:: Stuck-at coverage by fault class (run 014)
   :header-rows: 1

   * - Level
     - Run
     - Test coverage
     - DC
     - DT
     - UT
     - UU
     - UR
     - PB
     - SR
     - MA
     - UD
     - ND
     - All
     - Patterns
     - Shift cycles
     - Run time
   * - ``gdec_lane``
     - release 1.4
     - 91.92%
     - 35,576
     - 137,036
     - 46
     - 0
     - 7,644
     - 1,420
     - 13,672
     - 0
     - 47
     - 31
     - 195,472
     - 3,047 (113 of 3 pulses)
     - 1,722,120
     - 898 s
   * - ``gdec_lane``
     - ECO
     - 92.10%
     - 35,574
     - 137,324
     - 46
     - 0
     - 7,703
     - 8
     - 14,660
     - 0
     - 101
     - 56
     - 195,472
     - 3,287 (52 of 3 pulses)
     - 1,857,720
     - 978 s
   * - ``gdec``
     - release 1.4
     - 96.42%
     - 16,853
     - 46,988
     - 67
     - 0
     - 2,351
     - 837
     - 648
     - 0
     - 69
     - 817
     - 68,630
     - 673 (8 of 3 pulses)
     - 380,810
     - 652 s
   * - ``gdec``
     - ECO
     - 97.42%
     - 16,831
     - 47,544
     - 67
     - 8
     - 2,478
     - 120
     - 635
     - 0
     - 64
     - 883
     - 68,630
     - 768 (6 of 3 pulses)
     - 434,485
     - 330 s
   * - ``gdec_x4``
     - release 1.4
     - 96.67%
     - 18,206
     - 50,867
     - 69
     - 0
     - 2,518
     - 822
     - 649
     - 0
     - 41
     - 870
     - 74,042
     - 762 (74 of 3 pulses)
     - 431,095
     - 720 s
   * - ``gdec_x4``
     - ECO
     - 96.25%
     - 18,186
     - 50,450
     - 69
     - 24
     - 2,642
     - 122
     - 1,477
     - 0
     - 3
     - 1,069
     - 74,042
     - 802 (9 of 3 pulses)
     - 453,695
     - 616 s

.. list-table:: Faults on the gates' ENA pins by gate kind (run 014)
   :header-rows: 1

   * - Level
     - Kind
     - Gates
     - Release 1.4
     - ECO
   * - ``gdec_lane``
     - unit
     - 8
     - PB 16
     - DT 16
   * - ``gdec_lane``
     - bank
     - 144
     - PB 288
     - DT 266 SR 22
   * - ``gdec``
     - block
     - 1
     - UD 2
     - DT 2
   * - ``gdec``
     - lane
     - 3
     - PB 6
     - DT 6
   * - ``gdec``
     - port
     - 3
     - PB 6
     - DT 6
   * - ``gdec``
     - bank
     - 55
     - UR 2 PB 108
     - DT 108 UR 2
   * - ``gdec``
     - unit
     - 23
     - UR 2 PB 44
     - DT 28 UR 18
   * - ``gdec_x4``
     - block
     - 1
     - UD 2
     - DT 2
   * - ``gdec_x4``
     - lane
     - 4
     - PB 8
     - DT 8
   * - ``gdec_x4``
     - port
     - 4
     - PB 8
     - DT 8
   * - ``gdec_x4``
     - bank
     - 58
     - UR 2 PB 114
     - DT 114 UR 2
   * - ``gdec_x4``
     - unit
     - 23
     - UR 2 PB 44
     - DT 28 UR 18

Test coverage is (DC + DT) over all faults less UT, UU and UR, the faults
proved undetectable with ``scan_en``, ``test_mode`` and both resets free. DC
is detected by the chain test, DT by a capture pattern, PB blocked only by the
protocol's pin settings, SR the SRAMs' shadow, UD undecided and ND not
detected for a reason that the report gives. The lane's figures come from
runs with a 600 s budget for the search of patterns of three pulses
(``ATPG_FLAGS='--deep-seconds 600'``), the tops' with the default 180 s. That
budget is wall-clock time, so the SR class moves with the machine's load: the
ECO's lane run at 180 s under load left 19,962 faults in SR (89.19%), and its
``gdec_x4`` run found 9 patterns of three pulses against the base run's 74.

The ECO moved nearly every fault of class PB into DT: every ENA fault of
every gate kind is detected or proved redundant, but for 22 ENA faults of the
lane's bank gates, whose detection runs through an SRAM, which the three-pulse
search did not reach (SR). The lane stays under the 95% target at 92.10%, with 14,660
SRAM shadow faults (7.5% of its faults), 101 undecided and 56 not detected.
Both tops are over it. The independent simulation (``make atpg-check``)
passed on all six sets: at each, a seeded sample of 8 patterns plus the
detecting patterns of 40 detected faults, and 20 faults proved undetectable.

.. code-block:: text

   ATPG CHECK PASS: 33 patterns, 40 detected and 20 undetectable faults of gdec_lane agree with the simulation
   ATPG CHECK PASS: 34 patterns, 40 detected and 20 undetectable faults of gdec_lane agree with the simulation
   ATPG CHECK PASS: 20 patterns, 40 detected and 20 undetectable faults of gdec agree with the simulation
   ATPG CHECK PASS: 28 patterns, 40 detected and 20 undetectable faults of gdec agree with the simulation
   ATPG CHECK PASS: 22 patterns, 40 detected and 20 undetectable faults of gdec_x4 agree with the simulation
   ATPG CHECK PASS: 31 patterns, 40 detected and 20 undetectable faults of gdec_x4 agree with the simulation

The check first stopped at both tops on the gates that the netlist writes as
``\clockgate$_45`` although the name needs no escape, and was fixed in
``cc694b4``. The coverage runs used the generator of ``3216317``.

What failed or was not checked
------------------------------

- ``gdec_eco`` setup, 4.5 ps under release 1.4 (above).
- The lane's coverage, 92.10% against 95%, held back by the SRAM shadow.
- 22 ENA faults of the lane's bank gates (SR), and some SE faults at every
  level (UD and ND), are neither detected nor proved redundant.
- The release runs (``--release``) of the ECO on the same build: the lane
  passed (30 checks), and both tops failed on the mutant bar alone (30 checks
  pass each). Those of the base levels were not run again; run 013 has them.
- The hand-off views (``make views``) were built for the base levels only;
  the ECO has its GDS, DEF, SPEF and the lane's LEF and Liberty, but no
  top-level Liberty or SDC views.
- The "before" slack in the tops' ECO logs is timed with the lane ECO's
  views, which differ from release 1.4's only at the lane's ``test_mode`` pin.
