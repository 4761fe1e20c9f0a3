=====================================
Canakkale-GDEC design specification
=====================================

Canakkale-GDEC decodes octree-coded lidar geometry. Compressed slices arrive
on a 64-bit AXI4-Stream, a slice distributor hands each whole slice to a free
decode lane, three lanes decode in parallel, and a point merger sends the
points out in slice order on a second 64-bit AXI4-Stream. Configuration, laser
calibration and status travel on an 8-bit register ring. The block is built in
ASAP7 for a 1.2 GHz ``core_clk`` and is signed off at SS, 0.63 V and 100 C.

This document is the specification. The ports and registers, with every rule
that the testbench checks, are in the interface description. The coding
defined here is implemented bit for bit by the Python reference model in
``model/``, which encodes the test slices and gives the expected points.

Levels and units
================

The lane ``gdec_lane`` is hardened once and placed three times. The top
``gdec`` holds the distributor, the merger, the ring node, the registers, the
clock gates above the lanes and the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Planned cells
     - Macros
   * - lane
     - ``gdec_lane``
     - 17,000 planned, 23,000 at the first synthesis
     - 4 of 256x128, 1 of 256x64, 1 of 128x64
   * - top
     - ``gdec``
     - 10,000 planned, 8,900 at the first synthesis
     - 3 lanes, 2 of 256x64

The lane count is the parameter ``LANES`` (2 to 5), whose default comes from
the define ``GDEC_LANES`` (3 when it is not given). The requirements plan four
lanes of 17,000 cells and 10,000 shared cells, about 78,000 in all, and let
the count follow the first synthesis: it is the value whose total comes
nearest 78,000. The first synthesis gave 22,995 cells a lane (4,399 flops) and
8,942 at the top with four lanes, which is 34% over the lane's estimate. Three
lanes give about 78,000 and four about 101,000, so ``LANES`` is 3 and the
block holds 20 SRAMs instead of the 26 that four lanes would have. The
throughput scales with the count, so the block retires 3 x 1.2 GHz / 30 = 120
million nodes a second at the budget. The function was neither cut nor padded
to reach a count, and the runs record in ``runs/`` gives the figures.

Lane units, each behind its own clock gate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - arithmetic decoder
     - ``gdec_arith``
     - payload store, context store, context initialization, bin decoding
   * - context unit
     - ``gdec_ctxunit``
     - planar buffer, angular state, laser search, calibration rows
   * - occupancy decoder
     - ``gdec_occ``
     - atlas of the current level, six-neighbor patterns, occupancy bins
   * - direct decoder
     - ``gdec_direct``
     - isolated-point positions
   * - node queue
     - ``gdec_queue``
     - current and next level queues
   * - lane control
     - ``gdec_lane_ctrl``
     - slice load, level sequencing, bin sequencing, abort, point drain

Memories
========

Every SRAM is a single-port kit macro behind a wrapper. Its enable is driven
only in a cycle with a write or with a read whose data is registered in the
next cycle, because the kit's model gives unknown data after a cycle without
an enable. The macros have no write mask, so partial updates are
read-modify-write with a bypass. Only typical timing views exist for them, so
their arcs carry a 10% derate and every figure that rests on them is an
estimate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Where
     - Content
   * - context
     - ``fakeram_256x128``
     - each lane
     - rows 0 to 127 hold the 1,024 probabilities, rows 128 to 255 the
       payload ring of 256 words
   * - atlas
     - ``fakeram_256x128``
     - each lane
     - occupancy of the current level in one 32-cube
   * - queue 0 and 1
     - ``fakeram_256x128``
     - each lane
     - 512 entries each, two to a row
   * - planar buffer
     - ``fakeram_256x64``
     - each lane
     - 256 entries
   * - angular state
     - ``fakeram7_128x64``
     - each lane
     - calibration and last azimuth of 128 lasers. The kit ships no model for
       this macro, so ``sim/`` holds our own, with the pins of its LEF.
   * - merger buffer
     - ``fakeram_256x64``
     - two at the top
     - one slice of up to 512 points

Slice format
============

A slice is one header word followed by its payload words, and
``s_axis_tlast`` marks its last word. The header word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Legal values
   * - 63:61
     - sensor
     - 0 to 7
   * - 60:56
     - depth ``D``
     - 1 to 18
   * - 55:46
     - point count ``N``
     - 1 to 512
   * - 45:36
     - payload length ``L`` in words
     - 1 to 1023
   * - 35:0
     - reserved
     - ignored

A slice whose header breaks a bound is consumed up to its ``tlast``, dropped
and counted, and produces no output. A slice whose header passes is handed to
a lane, and ``tlast`` alone ends it. Words beyond the ``L``-th are discarded.
If ``tlast`` does not come with exactly the ``L``-th payload word, the lane
drops the slice and returns its tag as dropped. The lane also drops a slice
when decoding goes wrong (see Abort rules below).

The maximum length covers the worst legal slice. A slice of 512 points
coded directly from level 1 takes 512 x 51 bypass bins plus at most a few
context bins per point, which is under 30,000 bits or 470 words.

Point format
============

Each point is one 64-bit word: x in bits 17:0, y in bits 35:18, z in bits
53:36, the laser index in bits 60:54 and the sensor in bits 63:61. The points
of a slice leave in the order of the last level queue, and slices leave in
the order in which they arrived.

Geometry
========

Coordinates are unsigned 18-bit values in the frame of the sensor, with the
sensor at (131072, 131072, 131072). The root node is the cube of side
``2^D`` with its lower corner at the origin, so a slice with ``D`` below 18
holds coordinates below ``2^D``. A node at level ``l`` (the root is level 0)
has side ``s = 2^(D-l)`` and is stored by its lower corner ``P = (Px, Py,
Pz)``. Its position in level units is ``p = P >> (D-l)`` on each axis. Its
eight children have side ``h = s/2``. Child ``i`` has the bits ``bx = i[2]``,
``by = i[1]``, ``bz = i[0]`` and its corner is ``P + (bx h, by h, bz h)``.

Arithmetic coding
=================

The payload is one bit string: word 0 first, and within a word bit 63 first.
The decoder holds a range ``R`` and a value ``V``, both 16 bits, with
``0x8000 <= R <= 0xFFFF`` and ``V < R`` between bins. At the start of a slice
``R = 0xFFFF`` and ``V`` is the first 16 payload bits.

A context holds a 16-bit probability ``p`` that the bin is 1, within 0x0100
and 0xFF00. A context bin is decoded as follows:

.. code-block:: text

   r1 = R[15:8] * p[15:8]                 (8 by 8 bits)
   if V < r1:  bin = 1, R = r1
   else:       bin = 0, V = V - r1, R = R - r1
   n  = leading zeros of R in 16 bits     (0 to 8)
   R  = R << n,  V = (V << n) | next n payload bits
   if bin: p = p + ((0x10000 - p) >> 5)
   else:   p = p - (p >> 5)
   p  = min(max(p, 0x0100), 0xFF00)

Both parts of the split are at least 128, so ``R`` never collapses. A bypass
bin uses ``r1 = R[15:8] << 7`` with no context and no update, and always
shifts exactly one bit in. The decoder consumes exactly as many bits as the
encoder wrote, which is 16 plus the sum of all shifts. The encoder keeps the
low end of the interval as an exact integer and writes it out at the end,
padded with zeros to a whole word.

All 1,024 contexts start at 0x8000 for every slice. They are numbered as
follows, where ``a`` is the axis (0 for x, 1 for y, 2 for z):

.. list-table::
   :header-rows: 1

   * - Contexts
     - Bin
     - Index
   * - 0 to 7
     - direct flag
     - ``min(D - l - 2, 7)``
   * - 16 to 37
     - planar flag
     - ``16 + 8a + 2 ptype + near``
   * - 64 to 149
     - plane position
     - ``64 + 32a + 8 ang + 2 pp + near``
   * - 512 to 1023
     - occupancy bit
     - ``512 + 256 dense + 32 nb + 8 count + i``

The fields are defined in the sections below.

Node coding
===========

Decoding runs breadth first. The current queue starts with the root entry, and
each level reads the current queue in order and writes the next one:

.. code-block:: text

   for l in 0 .. D-1:
       for each entry e of the current queue, in order:
           if e is terminal: append e to the next queue
           else:             decode node e, appending its children
       abort if the next queue ever holds more than 512 entries
       swap the queues
   abort unless the queue holds exactly N entries
   send one point for each entry, in order

A queue entry is one 64-bit word. Bits 53:0 hold the corner (x, y, z as in a
point), 60:54 the laser index, bit 61 marks a terminal entry (a point that was
coded directly) and bit 62 marks an only child (its parent had one occupied
child). The root entry is all zeros with bit 62 set. Entries at level ``D``
are points. A point's laser index is the laser found for the node that
produced it.

A node is decoded in these steps.

1. **Neighbors.** ``NB`` has six bits, for the face neighbors at ``p - 1`` and
   ``p + 1`` along x (bits 0 and 1), y (bits 2 and 3) and z (bits 4 and 5). A
   bit is set when a non-terminal entry of the current level occupies that
   position and lies in the same 32-cube, meaning that ``p >> 5`` is equal on
   all three axes. ``dense`` is 1 when three or more bits of ``NB`` are set.

2. **Laser.** The laser search below gives the laser ``k`` and the angular
   predictions. It runs for every node, and the profile only decides whether
   the predictions enter contexts.

3. **Direct coding.** The node is eligible when direct coding is enabled,
   ``NB`` is zero, the entry is an only child and ``D - l >= 2``. An eligible
   node decodes the direct flag. When the flag is 1, the node holds exactly one
   point. Its offset from ``P`` follows as ``D - l`` bypass bins for x, most
   significant first, then as many for y and for z. The point is appended as a
   terminal entry with laser ``k``, the angular state of laser ``k`` is
   updated, and the node is done.

4. **Planar coding.** When planar coding is enabled, for each axis in the
   order x, y, z the node decodes its planar flag. A flag of 1 says that every
   occupied child lies on one side of the node's mid-plane on that axis, and
   the plane position bin that follows gives the side. When planar coding is
   disabled, no planar bins are coded.

5. **Occupancy.** The children that the plane positions allow are coded in
   increasing ``i``. The last allowed child is not coded when no earlier child
   is occupied, because a node always has at least one. The context uses
   ``nb``, the three neighbor bits on the child's outer faces (``NB[0 + bx]``,
   ``NB[2 + by]``, ``NB[4 + bz]`` as bits 2, 1 and 0), and ``count``, the
   number of children found occupied so far (at most 3).

6. **Children.** Each occupied child is appended, in increasing ``i``, as a
   non-terminal entry with laser ``k`` and the only-child bit set when the node
   has exactly one occupied child. The planar buffer entry and the angular
   state are updated.

Planar buffer
-------------

The planar buffer has 256 entries, indexed by ``{px[3:0], py[3:0]}`` of the
node, so an entry records the last node decoded in a column of the level. An
entry holds the low 16 bits of ``px``, ``py`` and ``pz``, the three planar
flags, the three plane positions, the level and a valid bit. All entries are
invalid at the start of a slice. An entry hits when it is valid and its level
is ``l``. For axis ``a``:

- ``near`` is 1 when the entry hits and ``(p_a - last_a) mod 2^16`` is 0, 1
  or 0xFFFF.
- ``ptype`` is 0 without a hit, 1 when the entry's flag on ``a`` is 0, and 2
  when it is 1.
- ``pp`` is 0 unless the entry hits with its flag on ``a`` set, and then
  ``1 + plane_a``.

Every node that decodes planar bins writes its entry after its last planar
bin, with flags and plane positions of 0 for axes that are not planar. A
directly coded node writes no entry. When planar coding is disabled the buffer
is neither read nor written.

Angular state and laser search
------------------------------

The angular store has one row for each of 128 lasers. Calibration gives
``T_k``, the tangent of the laser's elevation as a signed 12-bit value in units
of 1/1024, and ``O_k``, its vertical offset as a signed 12-bit value in
coordinate units. Decoding keeps the last azimuth of each laser as the x and y
of the last node decoded on it, with a valid bit that is cleared at the start
of every slice. Lasers are expected sorted by rising elevation, but the search
below gives a defined result for any table.

For a node with center ``c = P + h`` on each axis, the horizontal range is
taken from six vectoring (CORDIC) steps, which leave it multiplied by the
constant gain 1.6465, and the height is scaled by the same gain (1686/1024):

.. code-block:: text

   dx, dy, dz = |cx - 131072|, |cy - 131072|, cz - 131072
   x, y = max(dx, dy), min(dx, dy)
   for i in 0 .. 5:
       if y >= 0: x, y = x + (y >> i), y - (x >> i)
       else:      x, y = x - (y >> i), y + (x >> i)
   r   = max(x, 1)
   sh  = max(bit length of r - 8, 0)
   m   = r >> sh                              (128 to 255 once r >= 128)
   zs  = (dz * 1686) >> sh                    (arithmetic shift,
                                               saturated to 20 bits signed)
   above(t) = zs >= T_t * m
   k0  = 0
   for b in 6 .. 0: if above(k0 | 1 << b): k0 = k0 | 1 << b
   beam(t) = T_t * m + ((O_t * 1686) >> sh)
   k   = k0 + 1 if k0 < 127 and beam(k0+1) - zs < zs - beam(k0), else k0
   zpred = 1 if beam(k) > zs, else 0

The right-hand sides of each step use the values from before the step, and
every shift of a negative value rounds toward minus infinity. On the street
scenes the search finds the laser that produced a point for 84% of the points
and a neighbor of it for 96% (the model's street accuracy test, 12,288
points), the rest being range noise.

With angular coding enabled, ``ang`` for the z plane position is
``1 + zpred``. For x and y it is ``1 + (last_a of laser k >= c_a)`` when
laser ``k`` has a valid last azimuth, and 0 otherwise. With angular coding
disabled ``ang`` is 0. After every decoded node, laser ``k`` takes the node's
center x and y as its last azimuth (a direct point gives its own x and y).

Atlas
-----

The atlas holds the occupancy of the current level's non-terminal nodes in the
32-cube of the node being decoded, one bit a node, with the row
``{qz[4:1], qy[4:2], qx[4]}`` and the bit ``{qz[0], qy[1:0], qx[3:0]}`` for
the local position ``q = p & 31``. The eight children of a node then share
one row, so the fill keeps the row in a register while a parent's children
arrive. A row-valid flop per row lets a clear take one cycle, since a row
whose flop is clear reads as zeros. Nodes of one 32-cube are adjacent in the queue, apart from terminal
entries between them, because every level is in Morton order. The lane fills
the atlas with a group before its first node and clears the group's rows after
its last.

Abort rules
===========

The lane drops a slice and returns its tag as dropped when:

- a level queue would hold more than 512 entries,
- the last level holds a number of entries other than ``N``,
- the decoder consumes a payload bit beyond ``64 L`` (a valid payload never
  needs one), or
- ``tlast`` did not come with exactly the ``L``-th payload word.

Dropped slices produce no output, and the status registers count them
together with the slices dropped for their header.

Lane pipeline
=============

A lane takes one slice at a time. At the header it initializes the 128
probability rows, invalidates the planar buffer, clears every last-azimuth
valid bit, and clears the atlas. These take about 256 cycles, overlapped with
the payload load into rows 128 to 255 of the context SRAM. Those rows form a
ring of 256 words, refilled as decoding releases them, with the input held
while the ring is full. Decoding starts once initialization ends and the first
payload row is in.

The context loop
----------------

Each context bin selects the next bin's context, read from the context SRAM,
within three cycles. The loop cannot be pipelined, so its work is spread over
the three cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at
   * - 1
     - SRAM read of the row for bin n (218 ps, 240 ps derated), write-back
       bypass, probability select, partial products in carry-save form
     - E1
   * - 2
     - final add of ``r1``, compare with ``V``, bin value, range and value
       before renormalization
     - E2
   * - 3
     - renormalization, next context index from the bin, row address
     - E3 (E0 of bin n+1)

In every three-cycle slot the context SRAM performs one context read, one
write-back of the previous bin's row and one payload read or write. The
updated probability of bin n is computed alongside cycle 3 and held with its
row in a write-back register. A read of the row that is still in the register
takes the register's data. Context initialization clears the register's valid
bit, so a pending update from the previous slice is never written over fresh
rows. Bypass bins need no context and are decoded one per cycle.

The planar loop
---------------

A node's decoded planes reach the planar context of the next node that reads
the same entry within six cycles. The context unit reads the entry for the
next node while the current one decodes, and compares entry indices to take a
pending update from the write path. The last-azimuth state is forwarded in the
same way.

Throughput
==========

Each lane decodes one context bin every three cycles while it has bins, and
retires one node every 30 cycles at full load. The node work that does not
depend on the previous node's bins (queue read, atlas fill and neighbor reads,
laser search, planar read) is done for the next node while the current one
decodes. A node here is a non-terminal entry that is decoded; copying a
terminal entry forward is not counted.

We measure the rate in the ``sustained`` run. Its window runs from the first
header taken on ``s_axis`` to the last point sent on ``m_axis``, and the same
window gives the full-load activity for power and IR drop. The run's case
follows the lane count: ``sustained_3`` holds nine street slices and
``sustained_4`` twelve, three for each lane, chosen so that the lanes finish
close together. Every lane then holds a slice from the start of the window
nearly to its end, which is what full load means here. The nine slices at four
lanes would run as two rounds of four and then one slice alone, and that
window would not be full load.

The testbench prints ``FIGURE cycles_per_bin``, the decoder-busy cycles over
the bins decoded (both counters are status registers), and ``FIGURE
cycles_per_node``, ``LANES`` times the cycles of the window over the nodes that
all lanes retired in it. The specification holds them to at most 3 and 30.

The testbench also prints ``FIGURE busy_share``, the decoder-busy cycles over
``LANES`` times the cycles of the window, in percent, and fails the run below
75%. A lane that decodes without a break has a bin in progress in about 83% of
its cycles, the rest being node set-up between bins, so 83% is the highest
share. The floor is 90% of that, so the lanes must decode through at least
nine tenths of the window on average.

The distributor stays with a slice until its last word is in the lane's
payload ring, so a slice longer than the ring holds the input while its lane
decodes the first 256 words. Three lanes stay busy as long as slices are at
most about 384 words, and the street slices of the sustained workload are 138
to 174 words with their headers.

Clocks, resets, gating and scan
===============================

``core_clk`` runs at 1.2 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. In the ``shift`` mode both run at 100 MHz. The core tree runs from the
root through the block gate to the lane gates and the top's unit gates.
Inside a lane it runs from the clock pin to the unit gates.

An ungated wake flop samples ``s_axis_tvalid``. The block gate opens on that
flop, a slice in flight, points pending, a ring access to the core, a crossing
handshake that is not at rest, or a status value that differs from the last one
sent to the ring shadows. Each lane gate is driven by a busy flag in the top,
set when the distributor assigns the lane a slice and cleared only by the
lane's done pulse, which follows the merger's acceptance of the lane's last
point. A calibration write opens every lane gate in the same way until every
lane has written the row. The distributor opens a lane's gate one cycle before
it starts a transfer. Every gate is also open while its domain's reset is
active, because the flops behind it use a synchronous reset. Only the reset
synchronizers, the crossing synchronizers, the gate-enable registers and the
ring's forwarding stage run ungated.

Below the unit gates the top has finer gates on register banks that load
rarely. Their enables are the banks' own load conditions, taken straight from
flops, so a bank sees exactly the edges on which it can change. The merger's
lane ports follow their lane's gate and stay open until they have drained, so
with one lane busy the ports of the other two are stopped.

Every top gate is closed within a fixed number of ``core_clk`` (or
``ring_clk``) edges after the last cycle of its request, as below. "Edges"
counts the edges that the gate still passes after that cycle, so 0 means that
the gate passes only edges that follow a cycle with its request set.

.. list-table::
   :header-rows: 1
   :widths: 20 12 50 10

   * - Gate
     - Below
     - Request
     - Edges
   * - block
     - root
     - wake flop, slice in flight, points pending, ring access, a crossing
       handshake not at rest, status differing from the shadows
     - 1
   * - distributor
     - block
     - wake flop, input words held or being taken, header drop, assignment
     - 1
   * - merger
     - block
     - merger not empty, any lane busy, a retired or dropped slice pending,
       a lane port ready, a drop or a sent slice in the last cycle
     - 1
   * - snapshot
     - block
     - status sender in its lead or segment states
     - 1
   * - lane ``j``
     - block
     - lane ``j`` busy or assigned, calibration window
     - 1
   * - ring unit
     - ``ring_clk``
     - ring byte in or being forwarded, write or status crossing busy, core
       reset seen in the ring domain
     - 1
   * - merger lane port ``j``
     - merger
     - lane ``j``'s gate enable, port not empty, port ready
     - 0
   * - playback FIFO
     - merger
     - SRAM read data valid
     - 0
   * - SRAM write data
     - merger
     - merger copying a slice into the buffer
     - 0
   * - configuration
     - block
     - ring write applied, calibration window
     - 0
   * - counter segment
     - block
     - a non-zero step (lowest segment) or a carry in
     - 0

Every gate is open while its domain's reset is active, and while the chains
shift. From release 1.5 each gate's test pin is on ``scan_en``, so in a
capture cycle of a stuck-at test every gate follows its enable.
A design assertion checks in every bench run that a shut lane port holds no
point and is not ready, and the ``idle`` and ``one_lane`` runs measure what
the gates save (see the power section). The bench cannot see a gate that is
held open, since no port shows it.

Inside a lane, each unit has its own gate. The arithmetic decoder, the
occupancy decoder, the node queue and the lane controller share one enable,
because every node of a slice passes through all four within a few cycles,
so separate enables would close them only for a cycle or two at a time and
would cost more in enable logic and tree branches than they save. The context
unit's gate also opens for calibration writes, the direct decoder's only for
direct-coded nodes and the slice port's only while the lane takes words. The
requirement of unit-level gating is met in that sense: no unit is clocked
while its lane is idle, and the units with a different duty have their own
enables.

Register-bank gates
-------------------

Most of a busy lane's flops load a new value about once a node, every 22
cycles, but until release 1.2 they took every edge that their unit's gate
passed, and their clock pins drew most of the lane's power. From release 1.3
synthesis gives each bank of 8 to 32 register bits that share a load enable a
gate of its own, the same ``ICGx2_ASAP7_75t_R`` as the RTL's gates, below the
unit gate. The gate replaces the bank's hold multiplexers, so the RTL does not
change and the equivalence proof follows the synthesis stages. The tool ties
an inferred gate's test pin low, and the scan swap of the layout connects it
to ``test_mode``, so that every gate is open in ``shift``. Release 1.5 moves
it, as every RTL gate's, to ``scan_en`` by a metal-only ECO (see Test pins and
stuck-at test). Smaller sets keep
their multiplexers: the 547 bits of per-bit flags (such as the atlas row
valid bits and the last-azimuth valid bits) and of words whose bits load
under enables of their own.

In the released lane synthesis infers 144 gates over 3,286 register bits and
the lane loses about 3,600 hold multiplexers. In the ``sustained`` run the
busy share of a bank's enable ranges from about 0.2% (the arithmetic decoder's
pair and row buffers) to 82% (the context unit's held update words), against
98.5% for the unit gates (``make gate-duty``).

Two kinds of banks stay on their multiplexers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Registers
     - Enable from
     - Reason
   * - ``point_data``, ``point_last``, ``point_drop``, ``point_tag``, and
       the copy stream's ``head_index`` and ``read_pointer`` in the node
       queue
     - ``point_ready``
     - The enable comes from a lane input with no register inside the lane.
       A gate's clock pin sees the clock earlier than a flop's by the gate
       and its leaf net, so the path from the merger would lose that margin
       against the input budget, which was closed against a flop's D pin.
   * - ``cal_write_addr``, ``cal_write_data``
     - ``cal_valid``
     - as above, for the calibration row from the top's registers

The slice word needs no entry: it loads in every cycle in which the slice
gate is open and has no load enable of its own. No bank of the bin loop or
the planar loop is excluded. Their gates' enables come from the decoder's own
flops, and at SS the least gating-check slack of any inferred gate is
+50.8 ps after the ECO, above the lane's worst path (+12.4 ps in the same
extraction), so no gate takes a loop's slack.

As before, 4,468 of the lane's 4,518 flops stand behind a gate (98.9%), and
3,286 of them now behind two. The lane's tree is balanced through them.

From release 1.4 the tops' synthesis gates their banks by the same rules,
with a list of its own. At ``gdec`` it infers 55 gates over 1,124 bits and at
``gdec_x4`` 58 over 1,196. These banks stay on their multiplexers:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Registers
     - Enable from
     - Reason
   * - the merger's output stage (``u_merger.u_output.out_data``,
       ``out_valid``)
     - ``m_axis_tready``
     - a top input, whose budget counts from a flop's D pin
   * - the merger ports' spare words (``u_merger.g_port*.u_skid.spare_data``)
     - each lane's ``point_valid``
     - the point buses are the boundary paths with the least flat slack
   * - the input stage's spare word (``u_distributor.u_input.spare_data``)
     - ``s_axis_tvalid``
     - a top input
   * - the slice bus (``u_distributor.slice_data``, ``slice_kind``,
       ``slice_tag``, ``slice_valid``)
     - the lanes' ``slice_ready``
     - a lane output pin

No top gate clocks a synchronizer flop, and no enable crosses between
``core_clk`` and ``ring_clk``. ``make check-gate-enables`` traces every
inferred gate's enable at all three levels and fails on any of these.

SRAM clocks and the lanes' clock pins
-------------------------------------

The tree builder would give the SRAMs a tree of their own, so their clock
pins leave the tree before it is built. Each SRAM then gets a ``BUFx6f`` of
its own beside its clock pin, driven from a net of its unit's tree between
the unit's gate and the first bank gate or register. Clocked earlier, an
SRAM's read paths gain setup and lose hold, and the paths into it the
reverse, so the stage tries each net on the way from the leaf nearest the
SRAM up to the unit's gate and keeps the one with the best of the worse
setup at SS (anything over 60 ps counts as 60), then the best hold at FF.
Until release 1.3 each SRAM hung on a copy of its nearest leaf buffer, which
in the gated lane was a ``BUFx2`` that took 75 to 91 ps to drive the SRAM's
25 fF clock pin. In release 1.4's lane the registers are clocked 206 to
236 ps after the lane's pin at SS and the SRAMs 147 to 236 ps after it
(``make sram-timing``). The context SRAM hangs from its unit's gate, 48 ps
ahead of the registers' mean, since its read path into the partial products
is the tighter side.

The bin loop's three cycles only trade slack through clock arrivals, so the
lane's setup target needs their slack to add up to at least three times
+26.6 ps. Release 1.3's lane had 35.5, 25.7 and 91.8 ps in the flow's timing
(153.0 ps), and release 1.4's has 45.4, 40.9 and 98.1 ps.

The lane's views give a clock tree path behind the lane's pin that the SRAMs
stretch, while the paths across a lane's edge start or end at its boundary
registers, those that launch its outputs and capture its inputs. The abstract
stage writes their clock arrival at each corner beside the Liberty views
(``gdec_lane_<corner>.arrival``). The tops' clock script puts ``BUFx2``
delays ahead of each lane's clock pin, after the lane's gate, one at a time
while they bring the lane's boundary registers closer to the top's registers
on the other side of the edge, at the worse of SS and FF. The boundary paths
were closed with ideal clocks, so both their setup at SS and their hold at FF
are best with the two sides clocked together. The estimates of the top's
clock wires after the tree and on the global routes read the top's deeper
branches 12 to 17 ps slow, so the script runs after the tree, again on the
global routes, and once more on the extracted routes in the ECO, where each
delay buffer's own delay tells whether taking it out or adding one brings the
lane closer. No count is set by hand. With release 1.3's lane the tops ended
with two or three buffers a lane, and with release 1.4's first lane with
none, since its SRAMs no longer stretch the views' clock tree path (run 012).
With the lane laid out again for its clock cells (run 013) they ended with
none at ``gdec`` and one a lane at ``gdec_x4``.

Full scan uses the kit's mux-D scan flop, which has no asynchronous reset, so
every flop but the reset synchronizers uses a synchronous reset. In ``shift``
mode ``scan_en`` and ``test_mode`` are 1, every clock gate is enabled through
its test pin, and ``test_mode`` bypasses the reset synchronizers. Each reset
has one bypass multiplexer, after its last synchronizer rank: a second rank
takes the first rank's own output, never the bypassed one, so that a change
of ``test_mode`` cannot pulse a lane or unit reset through two reconverging
paths. ``make check-reset-bypass`` traces this in the top's netlist. Each chain
stays in one clock domain and holds at most 750 flops. A lane has 4,518
flops, more than four chains can hold (six would hold at most 4,500), so each
lane has eight chains of 564 or 565 flops, which leaves room for growth
without another port change. The top
has four ``core_clk`` chains and one ``ring_clk`` chain.

Test pins and stuck-at test
---------------------------

Release 1.4 put every gate's test pin on ``test_mode``, which is 1 in capture
as well as in shift, so a capture cycle saw every gate open. Since release
1.3 a bank gate is the only hold of its registers, so a stuck enable would
load a bank in every cycle or never, and a scan test could not see either.
Release 1.5 moves every test pin to ``scan_en``: while the chains shift
every gate is open, and in capture ``scan_en`` is 0 and each gate follows its
enable. ``test_mode`` keeps its other duty, the reset bypass. In mode ``func``
both pins are 0, so the function is unchanged and the equivalence proofs
hold.

Release 1.4's layouts stand as handed off, so the change is a metal-only ECO
(``eco/``). The RTL gates take ``scan_en`` in a patch that make applies to a
copy of the RTL, and a script rewires each routed database, inferred gates
included. A branch of the ``test_mode`` tree that feeds only test pins is
re-driven whole at its input, so each pin keeps its driver and wire, and a
single pin moves only where its net also feeds a reset bypass or a lane pin.
In the lane the whole tree feeds test pins, so it moves behind the strongest
buffer on the ``scan_en`` port's net, and the port keeps the load that the
tops were sized for. Each pin goes to the nearest ``scan_en`` net of its
polarity. Only the nets whose pins change are routed again, with every other
wire held, and no cell is added, moved or resized.

The project's own test generator (``atpg/``) measures stuck-at coverage on
the final netlists: faults of both polarities on every cell pin, the chain
test first, then random patterns, then SAT for each fault left. Test coverage
is the detected faults over all faults less those proved undetectable with
``scan_en``, ``test_mode`` and both resets free. Faults that only the
protocol's pin settings block, SRAM shadow faults and undecided faults stay
in the denominator. The protocol and the figures are in the integration
notes.

An SRAM word holds an unknown value until a capture writes it, so a fault
whose every detection runs through an SRAM (its shadow) needs a capture that
writes a word, reads it back and captures what the read feeds. Release 1.6
makes such RAM-sequential patterns in rounds. One SAT encoding of a capture of
several pulses asks each SRAM of the level to read, after its first pulse, a
word that an earlier pulse wrote, and serves eight patterns with the solver's
phases drawn at random, so everything the reads leave free is random. Each
pattern is then fault-simulated on every fault left, the whole shadow at once.
The lane's queue SRAMs swap roles only at a level change, and their streams
restart from row 0 after it, so a queue SRAM reads back its own write only in
a capture of five pulses or more. Every limit of the generator is a count (solver
conflicts, encoded cells, rounds, faults), so two runs at one thread count
give the same patterns and classes.

Lane port budgets
=================

Every lane port is a flop output on one side of the boundary and goes into a
flop on the other, with at most a gate or two of logic beside it. The wire
across the spine and into the top's strip is at most about 100 um, which we
count as 80 ps with its repeaters. Each side then gets about half of the
remaining ``833 - 80 = 753`` ps, or 376 ps. Seen from inside the lane, the
outside takes its own 376 ps plus the wire, so the lane's constraints put
450 ps of input and output delay on every port in ``func``. In ``shift`` every
lane port gets 4.0 ns, as the top's ports do.

The lane's views for the top are written from its placed, and later routed,
database at each corner, in a session with that corner alone and from
constraints without a driving cell, so that the top times the lane's ports
with the lane's own arcs.

Crossings and resets
====================

Ring writes to core registers cross through a held-data four-phase handshake,
with a two-flop synchronizer on the request and on the acknowledge. The ring
half holds the address and data until the acknowledge has returned, and the
core half takes a request only after it has seen the handshake at rest. Core
status crosses the other way into the ring-domain shadows with the same kind
of handshake, started whenever the status differs from the last value sent.
Each crossing's data path is bounded by 1.6 ns (``set_max_delay``) with its
hold check removed, since the data is stable for at least two cycles of the
receiving clock before the synchronized request uses it.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, bypassed by ``test_mode`` in scan shift. Each
domain also takes the other's reset, already synchronized there, through two
more flops of its own clock, so that the clear of its half of a crossing is
synchronous at both edges. That view of the other reset also opens the
domain's gates, so an idle core still sees a ring reset. A core reset clears
``run``.

Top port budgets
================

Every top port is registered at the boundary. The budgets count from the mean
clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay in ``func``
   * - ``s_axis_*``
     - west
     - ``core_clk``
     - 333 ps
   * - ``m_axis_*``
     - east
     - ``core_clk``
     - 415 ps
   * - ``ring_*``
     - south
     - ``ring_clk``
     - 4.5 ns
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - north
     - both
     - 4.0 ns in ``shift``

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.
``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` are also cleared
the moment their domain's reset is asserted, because each is masked by its
unit's synchronized reset, which the synchronizer's asynchronous clear drops.
The pin's path into the synchronizer is bounded by ``set_max_delay``, and the
synchronizer's path out to each of them is the one that its release launches,
timed in the port budget above.

Floorplan
=========

The die is a 1.6:1 rectangle whose area follows from the flat content of both
levels (cells, taps and SRAMs) at 66% utilization. A lane counts as its
contents and not as its outline. The scripts in ``flow/`` derive every size
from the measured content and find macros and pins by query.

A lane stands its SRAMs in five columns, the 256x64 and 128x64 macros stacked
in one, with their pins facing logic strips. The context SRAM and the
planar and angular stack face the decode strip, which holds the arithmetic
decoder and the context unit. The atlas and the two queues face the tree
strips. Macros are placed only as R0, MX, MY or R180, on the manufacturing
grid, with hard blockages between back-to-back macros and soft blockages at
the channel mouths. The lane's 256x128 SRAMs are 84 um tall, so a lane is
about 87 um tall and its width follows from its content.

At the top the three lanes stand in a column on the west side, lane 0 north,
lane 1 in the middle and lane 2 south, with their interface pins on their east
edge. An east column about 39 um wide is the spine, running north to south,
with the merger and its two SRAMs beside ``m_axis`` on the east edge. A south
strip under the lanes holds the distributor near ``s_axis`` (on the west edge
below the lanes), the ring node near the ring pins and the registers.
``core_clk`` and the scan ports enter on the north edge above the east column,
except the scan ports of lane 2's chains (16 to 23), which stand on the east
edge beside lane 2. From the north edge their wire crossed the whole die, and
with the gated lane's earlier clock ``scan_in[19]`` into lane 2 missed setup
in ``func`` by 5.2 ps (run 011). Signals use M2 to M7 at both levels.

The outline is a portrait rectangle at 1.6:1. The plan's landscape outline
held four lanes in two rows. With three lanes of 87 um in two rows, 66% at
1.6:1 left a spine of 6.2 um, through which 322 nets had to pass where the
router found 244 tracks (run 003), because a lane's abstract blocks M1 to M7.
Stacking the lanes in one column moves all of those nets into the east
column. The sizes follow from the content: the top's area is the flat content
of three lanes and the top's own cells over 0.66, its height is 1.6 times its
width, the lanes' height of 3 x 87 um leaves the south strip, and the die
width less the lane's width leaves the east column. Run 004 gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - die (um)
     - 141.26 x 86.94
     - 181.22 x 289.44
   * - flat content (um2)
     - 
     - 34,258
   * - utilization
     - 85.6% of the lane's core
     - 66% flat
   * - strips or channels (um)
     - decode, tree and east strips of at least 14
     - east column 38.6, south strip 25.4

Power and IR drop
=================

The lane grid has M1 and M2 rails, M5 and M6 straps and M7 straps that are its
supply pins. The top adds M5 to M7 straps over its own rows and an M8 and M9
mesh under the bumps, at a 50 um pitch with VDD and VSS alternating, which
joins the lanes' M7 pins. The drop limit of 3% holds at 1.25 times full-load
power, so the sustained workload's own power may drop 2.4%, shared as 1.9% for
the top (bumps to the lane pins and the top's cells) and 0.5% for the lane.
Sign-off adds the SRAM estimates to each macro: 1.6 mW for 256x128, 1.0 mW for
256x64 and 0.6 mW for 128x64.

The rails end at each SRAM's halo, so between an SRAM's edge and the first M5
strap of each net beside it they are fed from one end alone. A clock cell
draws more current than any other cell, and in run 012 the worst points of
both levels were clock cells on such stubs: the queue SRAMs' own clock
buffers in the lane, and a ``BUFx16f`` root buffer, a gate and an SRAM buffer
beside the derivative's SRAM stack. The clock stage therefore moves every
cell that drives a clock net past the strap pair once the tree and the SRAMs'
buffers stand, and legalizes. The worst points are then the SRAMs themselves
at both levels (run 013).

Standard-cell power is measured at the typical corner on the final netlists
with extracted parasitics, from the ``sustained``, ``one_lane`` and ``idle``
runs. With three lanes a busy lane draws about a third of the lanes' power, so
one-lane power stays at most 40% of full load only if idle power is at most
about 10%. We therefore budget idle at 9%: the ungated part of the core tree
(root to the lane gates), the ring node and the leakage.

Lane power recovery
-------------------

From release 1.3 full load is at most 31.10 mW at ``gdec`` and 40.19 mW at
``gdec_x4``, 15% under release 1.2's 36.591 and 47.288 mW, and ``make power``
fails above these. The top's own part at full load (about 3.0 mW) does not
fall with the lane, so the ``gdec`` target leaves at most about 9.3 mW for a
busy lane. In the ``one_lane`` run the top and two idle lanes draw about
2.1 mW, so one lane stays under 40% of full load only while a busy lane draws
at least about 4.8 mW. A busy lane was therefore aimed at 4.8 to 9.3 mW, and
the work stopped at the first step that met both full-load targets with one
lane under 40%.

The register-bank gates were that step. A busy lane fell from 11.2 to 5.4 mW,
most of it in the flops' clock pins (sequential power 6.2 to 2.1 mW) and in
the leaf nets behind the new gates (clock tree 3.8 to 2.2 mW). No unit enable
was added to the RTL and no bus was isolated: with the targets met, neither
had a measured gain to justify an RTL change after freeze. The figures of
run 011 are:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gdec``
     - ``gdec_x4``
   * - full load (target)
     - 19.152 mW (31.10)
     - 24.470 mW (40.19)
   * - one lane busy
     - 7.446 mW, 38.9%
     - 7.549 mW, 30.9%
   * - idle
     - 0.627 mW, 3.3%
     - 0.698 mW, 2.9%

One lane busy now sits close to its 40% limit at ``gdec``, because the top's
own part did not fall. A further cut in the lanes alone would push it over.

Top power
---------

In release 1.4 the target for one lane busy at ``gdec`` is at most 38.0% of
full load, with full load, one lane and idle at ``gdec_x4`` and idle in mW at
both tops not above release 1.3. The share is (L + T1 + 2I) / (3L + T3), with
L a busy lane, I an idle one, and T1 and T3 the top's own part with one lane
and at full load, so only a smaller top moves it. The top's banks were
measured first (``make power`` and ``make gate-duty`` now cover the tops),
then gated in synthesis. The lane was laid out again for its SRAM clocks and
its repair margins. The figures of run 012 are:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gdec``
     - ``gdec_x4``
   * - full load
     - 18.489 mW
     - 23.968 mW
   * - the top's own part at full load
     - 2.483 mW
     - 3.049 mW
   * - one lane busy
     - 7.143 mW, 38.6%
     - 7.390 mW, 30.8%
   * - idle
     - 0.582 mW, 3.1%
     - 0.667 mW, 2.8%

One lane busy stays above the 38.0% target at ``gdec``. The banks that would
save most at the top, the merger ports' and output stage's spare words and
the slice bus, load on the lanes' point and slice pins or on
``m_axis_tready`` and stay ungated, and with one lane busy the block and
merger gates stay open, so the top's part fell by 0.27 mW there against
0.54 mW at full load. The RTL was not changed for it. In run 013, with the
lane laid out again and the top synthesized again from its new views, the
top's own part at full load is 2.601 and 3.084 mW, and one lane busy at
``gdec`` is 38.7% (7.219 of 18.655 mW).

RTL freeze
==========

The RTL was frozen at commit ``e6ed1d8``, after the whole sign-off of both
levels had run on it. The lane's RTL is unchanged since. The top's changed
twice after the freeze, each with its reason: the reset bypass moved behind
the last synchronizer rank (a mode change could pulse a lane reset), and the
finer gates of the merger and the registers were added (run 005 measured one
busy lane at 39.7% of full load, with the top drawing 3.5 mW of its 3.9 mW at
full load). The outline that 66% flat utilization gives at 1.6:1 from
the measured content (34,258 um2) is a die of 181.224 by 289.440 um, 52,453
um2, standing upright. Later RTL changes need a reason from a report, a review
or a failing test.

Four-lane derivative
====================

The derivative ``gdec_x4`` is the same RTL built with ``GDEC_LANES`` set to 4
and ``GDEC_X4`` defined by its design file: four copies of the released lane
and 26 SRAMs (six in each lane and the two merger SRAMs). ``GDEC_X4`` selects
the module name ``gdec_x4`` in ``gdec.sv``, so every netlist and view of the
derivative is ``gdec_x4``, and a chip library tells it from ``gdec``. The lane is reused as released, with its
database, GDS, LEF and Liberty views unchanged. Clocks, modes, port budgets,
uncertainty, the drop shares and the throughput goals are those of ``gdec``,
and it reads the top's constraints, which find the lanes, the chains and the
ports by query. The top level holds 9,025 cells of its own at synthesis, so
the two levels hold about 105,500 cells.

Outline
-------

The outline was derived from the netlist of release 1.1 and is fixed since,
as the three-lane top's is. Four lanes count as four times the placed lane's
content (10,486 um2). The top's own cells grow from synthesis to placement
by scan flops, taps and repair, by a factor of 1.28 in the released top (1,189
um2 in its netlist, 1,521 um2 placed), so the derivative's 1,287 um2 count as
1,647. With the merger SRAMs (1,404 um2) the content is 44,995 um2. At 66% and 1.6:1 that asks
for a die of 68,755 um2, just over the goal of 68,700 um2, so the outline is
the largest 1.6:1 core whose die meets the goal. With the gated lane of
release 1.3 (10,159 um2 placed) the content falls to about 43,700 um2, or 64%
of the same core:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 330.102 x 206.280 um (6,113 sites, 764 rows)
   * - die
     - 331.182 x 207.360 um, 68,674 um2
   * - content at placement
     - 44,996 um2, 66.1% of the core (release 1.1); 43,665 um2, 64.1%
       (release 1.3)
   * - spine
     - 47.1 um (core width less two lane widths)
   * - south strip
     - 31.9 um (core height less two lane heights and the rows that put
       the lanes on the top's tracks)

Floorplan
---------

The lanes stand two by two with their pins facing the spine: lanes 0 and 2 on
the west side (MX and R0), lanes 1 and 3 on the east side (R180 and MY). The
point buses had the least slack of the lane ports in the released block, so
the north lanes are flipped to bring their point pins to the middle of the
spine, where the south lanes' point pins also end. The merger SRAMs stand one
over the other in the middle of the spine beside the south lanes, R0 with
their pins to the west, which leaves channels of 15.6 and 14.8 um to the lane
pins on either side. The distributor, the ring node and the registers sit in
the south strip, the ring node in a region over the ring pins under lane 2.

``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en`` and the scan ports of
the north lanes' chains (0 to 15) enter at the spine's north end. The scan
ports of the south lanes' chains (16 to 31) and of the top's own chains (32
to 36) enter at its south end. With every scan port at the north end, as
first planned, ``scan_in[17]`` into lane 2 was the worst path after global
route at +15 ps, and +30 ps once those ports moved south (run 009).
``s_axis`` enters on the west edge and ``m_axis`` leaves on the east edge,
both beside the south strip, and the ring pins lie on the south edge.

The grid is the top's: M5 to M7 straps over the top's rows and the M8 and M9
mesh at a 50 um bump pitch over the whole die, joined to each lane's M7
supply pins. The outline holds 28 bumps, seven columns by four rows. East of
the SRAM stack the rows end against the SRAMs' pinless edge, those in the gap
between the two SRAMs included, so their rails are fed from the east alone up
to the first M5 strap, and no cell stands on those 3.7 um: a clock buffer
there took the top's VSS drop at 1.25 times full load to 1.34% (run 011). The
core tree is built as at the top, balanced against the lanes' clock pins,
and the delay ahead of each lane's pin is derived in the same way (see SRAM
clocks and the lanes' clock pins).

Power and rate
--------------

With four lanes one busy lane draws about a quarter of the lanes' power, so
we expected its share of full load to fall from 36.4% to about 28%. With the
four-lane sustained case it is 28.4% (13.428 of 47.288 mW at TT), and idle is
1.4% (run 010). Static drop at the sustained workload is 0.90% at the top
(limit 1.9%), and 1.55% for VDD and 1.59% for VSS over both levels at 1.25
times full load (limit 3%).

The sustained run gives 22.71 cycles a node and 2.27 a bin at four lanes, with
the lanes decoding in 77.5% of the window. That is 4 x 1.2 GHz / 22.71 = 211
million nodes a second, 1.31 times the three-lane block's 162 million, where
4/3 would be the most. One long slice ahead of shorter ones holds lanes while
the merger waits for it: the ``unbalanced`` run gives 35.09 cycles a node over
its first four slices (32.97 with three lanes), against 30.
