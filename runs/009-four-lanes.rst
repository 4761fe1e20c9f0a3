Four-lane derivative
====================

This run laid out ``gdec_x4``, the released RTL with four lanes, on the
released lane's views, and signed it off beside the other two levels. The
netlist has 9,031 cells of the top's own at synthesis (9,025 by the sign-off's
count) and four lane instances.

Outline
-------

The floorplan script derives the outline from the netlist. At 66% and 1.6:1
the content of 44,995 um2 asks for a die of 68,755 um2, 55 um2 over the
derivative's goal, so the script took the largest 1.6:1 core under the goal:

.. code-block:: text

   Content 44995 um2: 4 lanes of 10486, own cells 1287 (1647 placed), SRAMs 1404
   At 66% the die would be 68755 um2, over the goal of 68700
   Core 330.102 x 206.280 um (6113 sites, 764 rows), die 331.182 x 207.360 um = 68674 um2, content at 66.08%

The placed content came to 44,996 um2, so the released top's growth factor
held for the derivative to within 1 um2.

Floorplan
---------

The lanes stand as the plan draws them, with the north lanes flipped so that
all four point buses end near the middle of the spine. The first placement
took the plan's other choices as well: the merger SRAMs in the spine, here in
its middle beside the south lanes, and every scan port at the spine's north
end. After global route the worst setup path was a scan input into lane 2 in
mode ``func``, whose budget counts from the registers' mean clock arrival
while the port reaches the lane's pin near its middle, about 130 um south of
the north edge:

.. code-block:: text

   slow | Startpoint: scan_in[17] (input port clocked by core_clk) | Endpoint: g_lane[2].u_lane | 15.0
   slow | Startpoint: scan_in[21] (input port clocked by core_clk) | Endpoint: g_lane[2].u_lane | 19.4

The released block's worst sign-off path is of the same kind (``scan_in[21]``
into lane 2, +7.4 ps), and there sign-off read the worst setup 28 ps below the
flow's last stage (+35.3 ps).
We therefore moved the scan ports of the south lanes' chains (16 to 31) and
of the top's own chains (32 to 36) to the spine's south end, where the south
strip meets it. The north lanes' chains, the clock, ``scan_en`` and
``test_mode`` stay at the north end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Scan ports at the north end
     - South lanes' and top's scan ports at the south end
   * - clock tree, setup at SS
     - -15.4 ps (``scan_in[17]`` into lane 2)
     - 
   * - global route, setup at SS
     - +15.0 ps (``scan_in[17]`` into lane 2)
     - +30.0 ps
   * - global route, hold at FF
     - +10.0 ps
     - +10.0 ps
   * - global route, overflow
     - 0
     - 0
   * - after the ECO, setup at SS and hold at FF (flow)
     - not routed
     - +41.6 ps, +7.4 ps
   * - sign-off, setup at SS and hold at FF
     - 
     - +45.4 ps, +6.7 ps

The router left no violation and the ECO changed one buffer. Hold buffers:
172 after the tree, 141 on the global routes and none in the ECO, against
349, 143 and 2 in the released top.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``072dd6d`` from an
empty build folder, lane first. The lane and the three-lane top came out as
in run 007, with the same figures.

.. code-block:: text

   SIGNOFF PASS gdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN gdec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gdec_x4 (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gdec``
     - ``gdec_x4``
   * - setup at SS, hold at FF
     - +7.4 ps, +8.3 ps
     - +45.4 ps, +6.7 ps
   * - cells of the top's own (synthesis), over both levels
     - 8,326, 80,688
     - 9,025, 105,510
   * - die
     - 52,453 um2
     - 68,674 um2 (goal 68,700)
   * - drop of the top at the workload
     - 1.24%
     - 0.89%
   * - power of the sustained run with SRAM estimates
     - 129.2 mW
     - 168.5 mW
   * - cycles a node and a bin (``sustained``)
     - 22.23, 2.26
     - 28.25, 2.26

The project's checks ran on the same build at commit ``3a25e37``, whose
changes since ``072dd6d`` touch only the checks and the tools' command lines:

.. list-table::
   :header-rows: 1

   * - Check
     - ``gdec_x4``
   * - flat timing, func at SS (setup, hold) and FF (hold)
     - +24.5 ps, +4.0 ps, +8.4 ps
   * - clock arrival at SS, flat over 20,099 registers
     - mean 443.9 ps, spread 33.8 ps, no lane edge over 41.7 ps
   * - clock arrival at SS by gate, the top's 2,027 ``core_clk`` registers
     - mean 449.8 ps, spread 26.1 ps; lane windows centred at 453.5 to
       456.3 ps
   * - static drop at 1.25 x full load, top and over both levels
     - 1.03% and 1.55% (VDD), 1.11% and 1.59% (VSS)
   * - power at TT: full load, one lane, idle
     - 38.796 mW, 13.428 mW (34.6%), 0.650 mW (1.7%)
   * - flops behind gates, SLVT share, flat utilization
     - 99.67%, 5.93%, 67.71% routed
   * - scan shift, reset, reset bypass, equivalence
     - 37 chains, four lanes, one bypass a reset, proved

The drop maps at 1.25 x are ``009-ir-gdec_x4-VDD.png`` and
``009-ir-gdec_x4-VSS.png``; the worst point lies at the lower merger SRAM in
the spine. The smallest flat margin is hold at SS, 4.0 ps from ``s_axis_tvalid`` into
the wake flop of ``u_clock_reset``, whose input budget starts at 0 ps. It
passes, as does the same path in the sign-off's own timing (hold +6.7 ps at
FF). The worst setup path is the laser search inside each lane (+24.5 ps), and
the top's own registers close at +50.7 ps (``s_axis_tvalid`` into the
distributor).

The release runs on commit ``4b8e059`` read the same build: the lane passes
(28 checks), and both tops fail on the mutant bar alone (29 checks pass each).
Continuous integration passed on a clean clone of ``3a25e37`` in 18 minutes
41 seconds, against 15 minutes 24 seconds before the derivative.

Mutants
-------

The six survivors of the whole draw are the three-lane top's, at the same
lines of the same RTL (``signoff/pending``): 17 and 18 in lane 2's bin
sequencer and occupancy decoder, 24 in the distributor's tag reset, 25 in the
write sender's clear, and 28 and 29, which only hold a clock gate open. Run
007 records the attempts on them at three lanes. At four lanes the bench adds
the ``unbalanced`` run, which caught one control mutant that survived at
three lanes (lane 1's slice enable stuck at 1) but none of the six. The control
draw passes, 17 of 20.

Not checked
-----------

The bench's check that the fifth slice waits for the long slice of
``unbalanced`` has not been seen to fail on a bad input in its final form.
The sustained case was written for three lanes, so its figure at four lanes
(28.25 cycles a node) includes a tail with one lane busy.
