=================
Integration notes
=================

``gdec`` reaches the chip as one hard block. It is built with ``LANES = 3``
and ``RING_ID = 0x21``, and every view below is for those values. Inside it,
three copies of the hardened lane ``gdec_lane`` stand in a column on the west
side, and an east column holds the spine and the point merger with its two
SRAMs. A strip along the south edge holds the slice distributor, the ring node
and the registers. The function and the register map are in the design
specification and the interface description.

Another lane count changes the outline, the SRAM count and the width of the
scan ports, so it needs a new layout run and new views. The four-lane
derivative ``gdec_x4`` has its own layout and views, and its own section near
the end of these notes.

Outline and pins
================

The outline is an upright rectangle of 181.224 by 289.440 um (52,453 um2),
fixed at RTL freeze (design specification, RTL freeze). Each lane is 141.26 by
86.94 um, and the east column is 38.6 um wide (run 004). Signals use M2 to
M7. M8 and M9 carry the supply mesh over the whole block, so the LEF abstract
blocks M1 to M9 over the whole outline and the chip routes nothing across the
block.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Position
   * - ``s_axis_*``
     - west
     - M4, M6
     - beside the distributor, in the south strip below the lanes
   * - ``m_axis_*``
     - east
     - M6, four tracks apart
     - centred on the merger SRAMs, level with lane 1
   * - ``ring_*``, clock and reset included
     - south
     - M5, M7
     - under the ring node in the middle of the south strip
   * - ``core_clk``
     - north
     - M5
     - over the middle of the east column
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_*`` of chains 0
       to 15 and 24 to 28
     - north
     - M5, M7
     - over the east column
   * - ``scan_in``, ``scan_out`` of chains 16 to 23 (lane 2)
     - east
     - M4, M6
     - beside lane 2, below the merger SRAMs

The lanes leave no tracks for the top above them, which is why every north
pin stands over the east column. The scan ports of lane 2's chains moved to
the east edge in release 1.3 (run 011). The exact pin shapes are in the LEF.

Clocks
======

``core_clk`` must be the 1.2 GHz command clock of the LPDDR5X-9600 memory
subsystem, so that points reach the memory fabric without a crossing.
``ring_clk`` is the 100 MHz clock of the register ring and is asynchronous to
``core_clk``. The block crosses between them itself, through handshakes with
two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 833.3 ps
     - 10 ns
     - 25 ps
     - 8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

Each clock has its own tree inside the block. In run 007 the core tree
reaches the top's registers 457 to 485 ps after the pin at SS (241 to 265 ps
at FF), and the lanes' registers 451 to 499 ps through the lane views, whose
own tree adds about 240 ps at SS behind the lane's clock pin
(``make clock-tree-levels``). ``ring_clk`` reaches its registers 139 to 144 ps
after the pin at SS. The
Liberty views carry the insertion delay of each clock as its clock tree path,
so the chip's tree can balance the block's clock pins against it.

Port budgets
============

Every top port is registered at the boundary. The budgets below are the share
of the cycle that the chip may spend outside the block. They count from the
mean clock arrival at the top's registers, not from the clock pin, so a chip
register that talks to the block should be clocked at that same time. For
example, an ``s_axis`` word launched by a chip register clocked with the
block's port registers must reach the block's pin within 333 ps, clock to
output included. The minimum delays are 0, because the block keeps its hold
margins inside. The chip's data need only not change before the reference
edge, and the block's outputs do not change before it either.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - ``s_axis_*``
     - west
     - ``core_clk``
     - 333 ps
     - 4.0 ns
   * - ``m_axis_*``
     - east
     - ``core_clk``
     - 415 ps
     - 4.0 ns
   * - ``ring_*``
     - south
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in``, ``scan_out`` of the 28 ``core_clk`` chains
     - north
     - ``core_clk``
     - 416 ps
     - 4.0 ns
   * - ``scan_in[28]``, ``scan_out[28]`` (the ``ring_clk`` chain)
     - north
     - ``ring_clk``
     - 5.0 ns
     - 4.5 ns

The block was signed off with every input driven by ``BUFx4_ASAP7_75t_R`` and
5 fF on every output. The resets are asynchronous and have no budget. Their
path from the pin to the synchronizers is bounded to 1.6 ns. Assertion clears
``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` without a clock,
because each is masked by its unit's synchronized reset, and the path from
the synchronizer to each of them is timed in its port budget. The outputs
stay low until the reset has been released through its synchronizer, even
after a pulse that holds no clock edge.

The mean arrival moves with the corner and with every layout run. Each
Liberty view states it for its corner in its library comment, and the SDC
views name the register that stands for it.

.. list-table:: Mean clock arrival at the top's registers after the clock pins (views of run 007)
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``ring_clk``
   * - SS
     - 444.3 ps
     - 117.4 ps
   * - TT
     - 320.0 ps
     - 86.0 ps
   * - FF
     - 248.3 ps
     - 68.3 ps

The Liberty arcs count from the clock pins. The setup and hold checks at the
inputs already hold the block's 5% OCV derate. The clock to output arcs are
nominal, so the chip's own 5% derate must be applied to them, as it is to any
cell. Reset pins have no hold check, as in the block's constraints.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own clock
domain, and the two may be asserted in any order and at any time. A reset of
one domain alone resets only that domain (interface description, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is low
     - After it rises
   * - ``core_rst_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0, slices in flight are
       lost and the core registers return to their reset values. A ring
       response formed at the third ``ring_clk`` edge after the fall, or
       later, is 0x03. The ring keeps forwarding.
     - With ``s_axis_tvalid`` at 1 from the rise, ``s_axis_tready`` rises
       within 16 ``core_clk`` cycles. Ring accesses are served again within
       10 ``ring_clk`` cycles. ``CTRL.run``
       is clear and must be set again. The calibration table and the lanes'
       SRAMs keep their contents.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0, and ring bytes are neither forwarded nor
       served. The core keeps its configuration and goes on decoding.
     - Forwarding resumes within three ``ring_clk`` cycles, and reads get
       0x03 until the shadows are refreshed, within 10 ``ring_clk`` cycles.

A ring write that is still crossing to the core can be lost in either
reset, and none is replayed (interface description, Resets).

Scan and test mode
==================

The block has 29 scan chains, and each stays in one clock domain. Bits ``8j``
to ``8j+7`` of ``scan_in`` and ``scan_out`` belong to lane ``j``, bits 24 to
27 to the top's ``core_clk`` flops and bit 28 to its ``ring_clk`` flops. No
chain holds more than 750 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 23, eight a lane
     - ``core_clk``
     - 564 or 565 each
   * - 24 to 27
     - ``core_clk``
     - 459 each
   * - 28
     - ``ring_clk``
     - 306

To shift, set ``scan_en`` and ``test_mode`` to 1 and run both clocks at
100 MHz. ``scan_en`` enables every clock gate through its test pin (from
release 1.5; ``test_mode`` in earlier releases), and ``test_mode`` lets the
reset pins drive the flops past their synchronizers, so both resets must be
held inactive while the chains shift. The scan flops are mux-D flops with
an inverted output only, so a chain may invert from ``scan_in`` to
``scan_out``. ``make check-scan`` shifts a pattern through every chain of the
final netlists and prints each chain's length and whether it inverts.
``scan_out`` is 0 while ``scan_en`` is 0. In functional mode ``scan_en`` and
``test_mode`` must be tied to 0, as the constraints of mode ``func`` assume.

Stuck-at test
=============

From release 1.5 every clock gate's test pin is on ``scan_en``. While the
chains shift every gate is open, and in a capture cycle each gate follows its
enable, so a fault on an enable changes what its registers capture. The
project's test generator writes a pattern set for each level, and a tester
applies it in three phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``scan_en``
     - ``test_mode``
     - Resets
     - Clocks
     - Other inputs
   * - shift
     - 1
     - 1
     - both inactive (1)
     - both at 100 MHz together
     - 0; ``scan_in`` from the pattern
   * - capture
     - 0
     - 1
     - from the pattern
     - one to six pulses of one domain, the other held at 0
     - from the pattern, held through the pulses; ``scan_in`` at 0
   * - unload
     - 1
     - 1
     - both inactive (1)
     - both at 100 MHz together
     - as in shift, with the next pattern's load

In each shift cycle the scan-in bits are applied first, then every
``scan_out`` is sampled, then the clocks rise. A chain shorter than the
longest takes filler zeros first. The outputs are compared before the first
capture pulse. Pattern 0 is the chain test, a flush pattern loaded and
unloaded with no capture. RAM-sequential patterns of six pulses write SRAM
words and read them back within the capture, so that the capture sees what
each read feeds, and patterns of two or three pulses reach faults that need a
second capture cycle. A RAM-sequential capture takes the pins of any other:
``scan_en`` at 0, ``test_mode`` at 1, the resets and other inputs from the
pattern and held, and six pulses of ``core_clk``, the SRAMs' clock, with
``ring_clk`` at 0. Each pattern's ``sram_reads`` line names the SRAMs whose
read data is known before at least one pulse after the first, which only a
word written earlier in the same capture can give, and the check asks exactly
that. The SRAMs' own cells are the chip's memory test and are not covered here.

A pulse can reach a flop, a clock gate or an SRAM on an unknown clock, for
example behind a bank gate whose enable comes from SRAM data that is not yet
known. The silicon either pulses or not, but the kit's flop model turns the
state unknown when the data changes while the clock is unknown, and a
zero-delay capture cannot rule that out. The generator therefore takes
whatever such a pulse clocks as unknown after it, even where the data equals
the state. An unknown ``ce_in``, ``we_in`` or address bit makes every word
that a write may hit unknown, in the generator and in the SRAM models of the
simulation alike.

``make coverage`` writes, for each level, ``patterns.txt`` (a header with the
chains, the capture inputs and the compared outputs in order, then one block a
pattern with its ``load``, ``inputs``, ``outputs`` and ``unload`` lines, in
0, 1 and x), ``faults.txt`` (each fault with its class) and ``report.txt`` to
``build/coverage/<name>/<level>``, and ``make atpg-check`` replays samples of
them on the final netlists in the simulator. The lane's set is for one lane
alone with its ports driven and observed at its pins, and each top's set
drives the whole block.

The simulation takes every SRAM word as unknown until the capture writes it,
and the read data as unknown in every shift cycle, as the generator does. Its
samples include patterns that read back a word written earlier in the same
capture and faults in the SRAMs' shadow, each with a count of its own, and a
level with SRAMs whose set holds none of them fails. ``make atpg-repeat``
runs the generator twice on one netlist with the same thread count and
compares the digests of the results, which must match but for the report's
run times.

The released patterns are those of the ECO's netlists. Every limit of the
generator is a count, so a rerun gives the same files at any thread count.
Release 1.6's six-pulse patterns disagreed with the simulation because they
expected flops on an unknown clock to hold. Release 1.7's generator takes
them as unknown, and the simulation check agrees with every item that it
sampled at all six levels, among them 20 RAM-sequential patterns of each ECO
set and every one of the base tops' 13 and 7 (run 017).
The lane's set is for one lane and serves each lane of a top, whose own set
counts only the top's cells.

.. list-table:: Stuck-at coverage by fault class (run 017)
   :header-rows: 1

   * - Level
     - Netlists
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
     - 92.25%
     - 35,571
     - 137,667
     - 46
     - 0
     - 7,644
     - 1,420
     - 13,043
     - 0
     - 50
     - 31
     - 195,472
     - 3,322 (3 of 3, 145 of 6 pulses)
     - 1,877,495
     - 1007 s
   * - ``gdec_lane``
     - ECO
     - 95.06%
     - 35,569
     - 142,887
     - 46
     - 0
     - 7,703
     - 8
     - 9,164
     - 0
     - 95
     - 0
     - 195,472
     - 3,746 (172 of 6 pulses)
     - 2,117,055
     - 3078 s
   * - ``gdec``
     - base
     - 96.05%
     - 16,362
     - 47,242
     - 64
     - 0
     - 2,362
     - 825
     - 844
     - 0
     - 84
     - 861
     - 68,644
     - 712 (13 of 6 pulses)
     - 402,845
     - 1409 s
   * - ``gdec``
     - ECO
     - 97.08%
     - 16,348
     - 47,784
     - 64
     - 16
     - 2,500
     - 129
     - 634
     - 0
     - 96
     - 1,073
     - 68,644
     - 831 (27 of 6 pulses)
     - 470,080
     - 1076 s
   * - ``gdec_x4``
     - base
     - 96.11%
     - 17,517
     - 51,365
     - 71
     - 0
     - 2,511
     - 894
     - 901
     - 0
     - 101
     - 892
     - 74,252
     - 730 (7 of 6 pulses)
     - 413,015
     - 1888 s
   * - ``gdec_x4``
     - ECO
     - 97.28%
     - 17,501
     - 52,063
     - 71
     - 24
     - 2,645
     - 143
     - 632
     - 0
     - 116
     - 1,057
     - 74,252
     - 862 (30 of 6 pulses)
     - 487,595
     - 1102 s

Test coverage counts the detected faults over all faults less those proved
undetectable with ``scan_en``, ``test_mode`` and both resets free (UT, UU,
UR). DC is detected by the chain test, DT by a capture pattern, PB is blocked
only by the protocol's pin settings, SR lies in the SRAMs' shadow, UD is
undecided (a search ran out of its conflict count) and ND not detected for a
reason that the report gives. Summed with each lane counted once, the block
``gdec`` reaches 95.27% and ``gdec_x4`` 95.26% on the ECO's netlists.

Power hookup
============

The supply comes from bumps over the block, 50 um apart from (25, 25) um in
the block's frame, in four columns and six rows. VDD and VSS alternate in a
checkerboard with VDD at (25, 25). The bumps land on a mesh of 2 um straps on
M9 (vertical) and M8 (horizontal), VDD and VSS alternating every 5 um, so
every 16 um bump pad covers two straps of its own net, or one in the east
column. The M8 mesh lands on the M7 supply straps of the lanes, and the top's
own rows take M5 to M7 straps of their own. In the LEF the M9 and M8 straps
are the shapes of the ``VDD`` and ``VSS`` pins.

The requirements allow 3% of static drop per rail at 1.25 times full-load
power, so the sustained workload's own power may drop 2.4%. We share that as
1.9% for the top (bumps to the lane pins and the top's cells) and 0.5% inside
a lane, since the drops add. The drop in the package and the bumps lies
outside the block and belongs to the chip's budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 004
     - Run 007
   * - drop of the top, VDD and VSS, at the workload
     - 1.9%
     - 1.25%, 1.22%
     - 1.24%, 1.19%
   * - drop inside a lane, VDD and VSS, at the workload
     - 0.5%
     - 0.42%
     - 0.42%, 0.38%
   * - power of the sustained run, SRAM estimates included
     -
     - 130.2 mW (estimate)
     - 129.2 mW (estimate: the top's 11.7 mW and three times lane 0's 39.2 mW)

Sign-off counts each SRAM at 1.6 mW (256x128), 1.0 mW (256x64) or 0.6 mW
(128x64) when active, which are estimates.

Views
=====

The released views are those of release 1.5's layout, the ECO of release
1.4's three routed databases. ``make views`` builds them into
``build/eco/views/`` from the ECO's final database of each level, the tops
with the lane ECO's views, and builds release 1.4's set with the same rules
into ``build/views/``. Both sets hold the files below under the same names,
and the target fails if any view cannot be built. The
Liberty views are written one corner a session, from a copy of the
constraints without the driving cell and without case analysis, so that the
driver is not counted into the arcs and one view serves both modes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corners
   * - ``gdec.gds``
     - layout of the block with the lanes' layout merged in. The SRAMs are
       empty cells, since the kit has no layouts of them.
     -
   * - ``gdec.lef``
     - abstract with the signal pins, the M8 and M9 supply straps as pins,
       and obstructions on every layer over the outline
     -
   * - ``gdec_SS.lib``, ``gdec_TT.lib``, ``gdec_FF.lib``
     - timing model of the extracted block, one cell ``gdec``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``gdec.v``, ``gdec_lane.v``
     - final netlists without fill, taps or supplies, for simulation and
       timing. ``gdec`` instantiates ``gdec_lane`` three times.
     -
   * - ``gdec.physical.v``, ``gdec_lane.physical.v``
     - the same with fill, taps and supply connections, for layout checks
     -
   * - ``gdec.spef``, ``gdec_lane.spef``
     - parasitics of each level. A lane's SPEF serves each of its three
       instances (``g_lane[0..2].u_lane``).
     - the kit's single extraction corner
   * - ``gdec.func.SS.sdc`` and the like, one for each mode and corner
     - the block's constraints of each mode as signed off, with the port
       budgets tied to the register nearest the mean clock arrival at that
       corner
     - SS, TT, FF
   * - ``gdec_lane.lef``, ``gdec_lane_*.lib``
     - the lane's own abstract and timing views, as the top was built and
       signed off with them
     - SS, TT, FF

The kit has one set of extraction rules, so each SPEF serves every timing
corner. The block can be timed at the chip level either flat, from both
netlists and both SPEFs, or as one cell from its Liberty views.

In mode ``shift``, ``test_mode`` holds every clock gate open. Some timers,
OpenSTA among them, then pass no rising edge through the gates and leave every
register behind a gate untimed. The reference registers of the shift mode's SDC
views sit behind gates too, so such a timer also leaves the shift budgets of the
ports without a reference. Sign-off times these registers, and the chip's
timer must do the same for the shift mode to mean anything.

Four-lane derivative
====================

``gdec_x4`` is the RTL of ``gdec`` built with ``GDEC_LANES`` defined as 4
and ``GDEC_X4`` defined: four lanes, 26 SRAMs and the same ports, except that
``scan_in`` and ``scan_out`` are 37 bits wide. Its clocks, modes, port
budgets, uncertainty and register map are those of ``gdec``, so everything
above holds for it except the outline, the pins' places, the chain count and
the bumps. ``GDEC_X4`` names the top module ``gdec_x4``, so the netlists, LEF
macro, Liberty cell, GDS top cell, SPEF design and the SDC's current design
are all ``gdec_x4``, and a chip library can hold both blocks. The lane inside
is the same hard cell ``gdec_lane`` in both.

The outline is a landscape rectangle of 331.182 by 207.360 um (68,674 um2).
The four lanes stand two by two around a spine 47.1 um wide in the middle,
and a south strip 31.9 um tall runs under them (design specification,
Four-lane derivative).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``s_axis_*``
     - west
     - beside the south strip
   * - ``m_axis_*``
     - east
     - beside the south strip
   * - ``ring_*``, clock and reset included
     - south
     - under the ring node, below lane 2
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_*[0]`` to ``[15]``
     - north
     - over the spine
   * - ``scan_*[16]`` to ``[36]``
     - south
     - under the spine

Bits ``8j`` to ``8j+7`` of ``scan_in`` and ``scan_out`` belong to lane ``j``
(chains of 564 or 565 flops), bits 32 to 35 to the top's ``core_clk`` flops
(500 or 501 each) and bit 36 to its ``ring_clk`` flops (306).

The core tree is balanced against the lanes' own insertion delay, as in
``gdec``. At SS the top's 2,027 ``core_clk`` registers see a mean arrival of
449.8 ps within 26.1 ps, the four lanes' registers are centred at 453.5 to
456.3 ps, and the 20,099 registers of both levels lie within 33.8 ps (run
009). The Liberty views state the mean arrival that the port budgets count
from, as for ``gdec``.

The bumps stand on the same 50 um grid from (25, 25) um, seven columns by
four rows, VDD at (25, 25), and land on the same M8 and M9 mesh. VDD bumps in
the east column cover one strap, since their second would lie outside the
core. The drop shares of 1.9% for the top and 0.5% for a lane hold as for
``gdec``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 010
   * - drop of the top at the workload
     - 1.9%
     - 0.90%
   * - drop over both levels at 1.25 x full load, VDD and VSS
     - 3%
     - 1.55%, 1.59%
   * - power of the sustained run, SRAM estimates included
     -
     - 168.8 mW (estimate: the top's own cells and SRAMs, and four times the
       lane's 39.2 mW)
   * - standard-cell power at TT: full load, one lane, idle
     - one lane 40%, idle 15%
     - 47.288 mW, 13.428 mW (28.4%), 0.650 mW (1.4%)

``make views`` writes the derivative's GDS with the lanes merged in, LEF,
Liberty at SS, TT and FF, netlists, SPEF and SDC of both modes at each corner
as ``gdec_x4.*`` beside those of ``gdec``, and fails if any view of a level
carries a name other than the level's own.

Release 1.3
===========

Release 1.3 keeps the RTL, the ports, the outlines and the names, and
replaces the lane's layout: synthesis gave its register banks clock gates of
their own, and the lane was laid out again in its outline with the same pins.
For the chip this changes the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - lane views: clock tree paths behind the lane's clock pin at SS
     - 207 to 278 ps
     - 178 to 262 ps
   * - ``gdec``: the top's registers of ``core_clk`` at SS, at FF
     - 457 to 485 ps (mean 470), 241 to 265 ps (mean 257)
     - 410 to 433 ps (mean 420), 228 to 239 ps (mean 234)
   * - ``gdec_x4``: the top's registers of ``core_clk`` at SS, at FF
     - 441 to 467 ps (mean 450), 243 to 258 ps (mean 252)
     - 434 to 463 ps (mean 450), 240 to 256 ps (mean 251)
   * - ``gdec``: ``scan_in`` and ``scan_out`` of chains 16 to 23
     - north edge, over the east column
     - east edge, beside lane 2
   * - full-load power at TT, ``gdec`` and ``gdec_x4``
     - 36.591 and 47.288 mW
     - 19.152 and 24.470 mW
   * - sign-off power of the sustained run with the SRAM estimates
     - 129.2 and 168.8 mW
     - 112.6 and 146.6 mW

Each Liberty view states in its comment the mean clock arrival that its port
budgets count from, so a chip that reads the views takes the new arrivals
with them. Each lane's clock pin sits behind one ``BUFx2`` at ``gdec`` and
two at ``gdec_x4``, which the trees of release 1.3 added so that the lanes'
registers are clocked with the top's. The drop figures of both tops are in run 011.

Release 1.4
===========

Release 1.4 keeps the RTL, the ports, the outlines and the names. The lane
was laid out again with new SRAM clocks, and the tops were synthesized again
with clock gates on their register banks and laid out on the new lane.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - lane views: clock tree paths behind the lane's clock pin at SS
     - 178 to 262 ps
     - 130 to 240 ps
   * - lane views: boundary registers behind the lane's clock pin, SS and FF
     - not given
     - 214.2 and 112.4 ps (``gdec_lane_SS.arrival``, ``gdec_lane_FF.arrival``)
   * - ``gdec``: the top's registers of ``core_clk`` at SS, at FF (mean)
     - 420 ps, 234 ps
     - 403 ps, 228 ps
   * - ``gdec_x4``: the top's registers of ``core_clk`` at SS, at FF (mean)
     - 450 ps, 251 ps
     - 411 ps, 227 ps
   * - buffers ahead of each lane's clock pin
     - one at ``gdec``, two at ``gdec_x4``, set by hand
     - derived by the clock stage: none at ``gdec``, one ``BUFx2`` a lane at
       ``gdec_x4`` in this layout
   * - full-load power at TT, ``gdec`` and ``gdec_x4``
     - 19.152 and 24.470 mW
     - 18.655 and 24.066 mW
   * - drop over both levels at 1.25 x full load, VDD and VSS, ``gdec`` and
       ``gdec_x4``
     - 1.91%, 1.83% and 1.40%, 1.45%
     - 1.90%, 1.82% and 1.40%, 1.45%

The figures are those of run 013 on the release commit. The clock stage of
every level keeps the cells that drive clock nets off the rails beside the
SRAMs that are fed from one end alone, where the release's first build had
its worst drop points (run 012).

The boundary registers are those that launch the lane's ``point_*``,
``status_*`` and ``slice_ready`` outputs and capture its ``slice_*``,
``point_ready``, ``cal_*`` and ``cfg_*`` inputs. A chip that builds its own
tree to a lane should balance to their arrival, not to the clock tree path,
which the SRAMs stretch.

The tops now hold 55 (``gdec``) and 58 (``gdec_x4``) clock gates that
synthesis inferred on register banks, beside the RTL's gates. None takes its
enable from a port or a lane pin through logic alone, and none clocks a
synchronizer. Their test pins are on ``test_mode``, as the lane's are.

Release 1.5
===========

Release 1.5 is release 1.4's layout with one change in metal: every clock
gate's test pin, the RTL's and the inferred ones, is on ``scan_en`` instead
of ``test_mode``. Cells, places, pins, outlines and the hand-off pin order are
release 1.4's, and so is every function in mode ``func``, where both pins
are 0. A chip that holds ``scan_en`` and ``test_mode`` as the
constraints assume sees no difference. The lane's ``test_mode`` pin now has
no load inside the lane, and at the tops ``test_mode`` still drives the reset
bypasses and the lanes' pins. The lane's ``scan_en`` pin keeps its
capacitance of 15.7 fF.

The stuck-at coverage of each level before and after the change, as release
1.6's generator measures it, is in the section on the stuck-at test. Release
1.5's own figures, from a generator with wall-clock budgets, are in run 014.

Known limits
============

The block has three lanes and 20 SRAMs, where the requirements plan four lanes
and 26. The first synthesis gave 22,995 cells a lane against the planned
17,000, and the size rule of the specification sets the lane count whose
total comes nearest 78,000 cells, which is three (run 001, and the design
specification, Levels and units). Throughput scales with the count, so the
block retires 120 million nodes a second at the node budget. The derivative
``gdec_x4`` has the planned four lanes and 26 SRAMs, and retires about 211
million nodes a second in its sustained run (run 010).

The kit ships no layouts of its SRAMs (``fakeram_256x128``,
``fakeram_256x64``, ``fakeram7_128x64``), so they are empty cells in the GDS,
and DRC and LVS treat them as black boxes. The chip must merge real memory
layouts before its own checks. The kit has no simulation model of
``fakeram7_128x64`` either, and ``sim/`` holds ours, with the pins of its LEF.

The SRAMs have typical timing views only. Their arcs carry a 10% derate each
way, and every figure that rests on them is an estimate: timing through the
SRAMs (the lane's context loop among them), SRAM power, the full-load power
and the IR drop that follows from it.

The block is not signed off. The lane passes its whole sign-off, and the
top's is open only on its mutant bar, 24 of 30 mutants caught against 26
(runs 007 and 011, and the pending list in ``signoff/``). The derivative's
sign-off is open on the same bar with the same six survivors (run 011). No
port shows the six survivors, but the bar is unmet. One lane busy draws 39.0%
of full-load power at ``gdec`` against the limit of 40% and release 1.4's
target of 38.0%, and idle 3.4% (run 017).

The layouts hold no spare cells, so a later functional fix that needs logic
cannot be taken as a metal-only ECO of the released base layers.

Bring-up
========

After both resets, the host writes ``CAL_INDEX`` as 0, writes the 128
calibration rows through ``CAL_ELEV``, ``CAL_MIX`` and ``CAL_OFFSET`` with
the packets at least 12 ``ring_clk`` cycles apart, reads ``CAL_CHECKSUM`` to
confirm the upload, writes ``PROFILE`` and then sets ``CTRL.run``. Slices
offered before ``run`` is set wait in the input stage with ``s_axis_tready``
low.
