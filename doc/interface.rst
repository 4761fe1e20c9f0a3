=========================
Canakkale-GDEC interface
=========================

This is what is seen at the ports and registers of ``gdec``, and at the ports
of the lane ``gdec_lane``. The coding of slices is in the design
specification.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.2 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz ring clock, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - slice words
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - core
     - AXI4-Stream valid and last
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - AXI4-Stream ready
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - point words
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - core
     - valid, and last point of a slice
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - AXI4-Stream ready
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
     - ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift. ``test_mode`` takes each reset
       from its pin in place of its synchronizer, through one multiplexer a
       reset, so it may change while the block runs, although the resets
       then follow the pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``8 LANES + 5``
     - both
     - scan chains. Bits ``8j`` to ``8j+7`` belong to lane ``j``, the next
       four to the top's ``core_clk`` chains and the last to the
       ``ring_clk`` chain. ``scan_out`` is 0 while ``scan_en`` is 0.

The parameters are ``LANES`` (2 to 5, default 3) and ``RING_ID`` (the block's
ring address, default 0x21).

Both streams follow AXI4-Stream: a word moves in a cycle where valid and ready
are both 1, and valid, once high, holds with its data until the transfer.
``m_axis_tlast`` marks the last point of every slice. Every top port is
registered at the boundary.

Slices in and points out
========================

A slice is accepted word by word whenever ``s_axis_tready`` is 1.
``s_axis_tready`` may stay 0 until ``s_axis_tvalid`` is 1, and then rises
within three cycles while the input stage has room. The distributor checks the
header. A slice with a bad header is consumed up to its ``tlast`` and counted in
``SLICES_DROPPED``. A good header waits until a lane is free, and the lowest
free lane takes the slice. Its payload then streams to that lane at up to two
words in three cycles, with ``s_axis_tready`` low while the lane's payload ring
is full. The cycles between ``tlast`` and the next header are free.

While a header waits, at most two further words are taken.
While ``run`` is clear every header waits, a bad one too.

Points leave in slice order. Each slice that decodes gives exactly ``N``
points, the last with ``m_axis_tlast``, and a dropped slice gives nothing.
``m_axis_tvalid`` may stay low for any time between points, and the design
holds points under backpressure without limit.

Two lanes never send points at the same time. The lane with the oldest slice
streams to ``m_axis``. A lane that finishes a younger slice copies it into the
merger buffer (512 points) when that is empty, or waits. When the buffered
slice becomes the oldest, it is played from the buffer. The order of points on
``m_axis`` is fixed by the slice order alone, whatever the lanes' timing and
the backpressure.

Register ring
=============

The ring carries bytes with a valid bit, one a ``ring_clk`` cycle. The block
forwards every byte to ``ring_out`` one cycle later, changed only where the
block answers a packet addressed to it. A run of consecutive valid bytes is cut
into packets of four bytes from its first byte. A run that ends before a
packet is complete has no effect on the block. Byte 2 of a read addressed to
the block is replaced as it passes, before the block can see whether byte 3
follows. After ``ring_rst_n`` rises, the first forwarded byte starts a new
run.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bits 7:6 the operation (``10`` write, ``11`` read, other values are
       forwarded unchanged), bits 5:0 the ring address
   * - 1
     - register address
   * - 2
     - write data, or for a read the register value that the block puts in
   * - 3
     - response, sent as 0x00. The addressed block replaces it.

.. list-table:: Responses
   :header-rows: 1

   * - Code
     - Meaning
   * - 0x01
     - done. A write has been taken into the core crossing, and a read returns
       the value in byte 2.
   * - 0x02
     - refused because the write crossing is still busy with an earlier write
   * - 0x03
     - refused because the core domain is in reset
   * - 0x04
     - refused because the address is not a register, or a write goes to a
       read-only register

Where several codes apply, 0x04 comes first, then 0x03, then 0x02. A read is
answered 0x01 only when byte 2 carries its value. A refused write
has no effect. Writes whose packets start at least 12
``ring_clk`` cycles apart are always accepted while the core is out of reset.
Writes at shorter spacing, down to back-to-back packets, are each either
applied or refused, never torn or lost without a refusal.

Reads are served from shadow registers in the ring domain, refreshed from the
core within 20 ``ring_clk`` cycles of a change. Each multi-byte register has its own
latch, loaded by a read of its lowest byte that is answered 0x01, so that a
read of the low byte followed by the higher bytes gives one consistent value.
The latches serve one reader, so two hosts must not interleave reads of one
multi-byte register. A higher byte read before any such read since the ring
reset returns 0.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CTRL``
     - RW
     - 0x00
     - bit 0 ``run``: slices are taken only while set. Writing bit 1 as 1
       clears ``WRITE_DROPPED`` (bit 1 reads 0).
   * - 0x01
     - ``PROFILE``
     - RW
     - 0x07
     - bit 0 planar coding, bit 1 angular coding, bit 2 direct coding
   * - 0x02
     - ``STATUS``
     - RO
     - 0x06
     - bit 0 ``run``, bit 1 ``stopped`` (``run`` clear, no slice being
       received and every lane idle), bit 2 ``idle`` (every lane idle, no
       slice being received and no point pending), bit 3
       ``WRITE_DROPPED``. A header waiting in the input stage for ``run`` is
       not being received.
   * - 0x04, 0x05
     - ``SLICES_DONE``
     - RO
     - 0
     - slices decoded and fully sent, 16 bits
   * - 0x06, 0x07
     - ``SLICES_DROPPED``
     - RO
     - 0
     - slices dropped for their header or by a lane, 16 bits
   * - 0x08 to 0x0B
     - ``BINS``
     - RO
     - 0
     - bins decoded by all lanes, context and bypass, 32 bits
   * - 0x0C to 0x0F
     - ``BUSY_CYCLES``
     - RO
     - 0
     - decoder-busy cycles summed over the lanes, 32 bits
   * - 0x10 to 0x13
     - ``NODES``
     - RO
     - 0
     - nodes whose decoding began, over all lanes, 32 bits
   * - 0x14, 0x15
     - ``CAL_CHECKSUM``
     - RO
     - 0
     - checksum of the calibration rows written since ``CAL_INDEX`` was last
       written
   * - 0x20
     - ``CAL_INDEX``
     - RW
     - 0
     - laser of the next calibration row (7 bits). A write clears
       ``CAL_CHECKSUM``.
   * - 0x21
     - ``CAL_ELEV``
     - WO
     - 0
     - bits 7:0 of the elevation tangent
   * - 0x22
     - ``CAL_MIX``
     - WO
     - 0
     - bits 3:0 the elevation's bits 11:8, bits 7:4 the offset's bits 3:0
   * - 0x23
     - ``CAL_OFFSET``
     - WO
     - 0
     - bits 11:4 of the offset. A write commits the row to laser
       ``CAL_INDEX`` in every lane, adds it to the checksum and increments
       ``CAL_INDEX``. ``CAL_ELEV`` and ``CAL_MIX`` keep their values after a
       commit.

``BINS`` and ``NODES`` count the work of every slice that reaches a lane,
including slices that the lane drops. An abort stops the count at once. The bin
whose renormalization consumes a bit beyond the payload is counted, and so is
the node whose child would be the 513th entry of a queue.
``BUSY_CYCLES`` counts the cycles in which a lane's arithmetic decoder has a
bin in progress, from the cycle its context row is read to the cycle its value
is ready, including any wait for payload bits. A context bin takes three such
cycles and a bypass bin one.

Multi-byte registers are little-endian, the lowest address holding bits 7:0.
Write-only registers read as 0. Reserved bits read as 0, and writes to them
are ignored. The calibration table powers up undefined and
must be written before use. A committed row adds ``elevation + offset +
index`` to ``CAL_CHECKSUM`` modulo 2^16, each field taken as an unsigned
value.

``PROFILE`` and the calibration registers accept writes only while the block
is stopped. A write that arrives otherwise is dropped and sets
``WRITE_DROPPED``, although its ring response is 0x01, because the core
decides. ``CTRL`` can be written at any time. Clearing ``run`` lets every
slice already taken finish. A slice is taken when the distributor takes its
header from the input stage. It does so while ``run`` is set as soon as it is
done with the slice before, so a slice that waits for a lane has been taken. A
header still waiting in the input stage when ``run`` clears waits for ``run``
and decodes under the ``PROFILE`` then in force, so before ``PROFILE`` changes
the source stops at a slice boundary and the host waits for STATUS ``idle``
before it clears ``run``. The counters wrap.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A reset of one domain alone resets only that domain. A pulse
that holds no clock edge resets its domain as a longer one does.

While ``core_rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0,
slices in flight are lost, and the core registers return to their reset
values. A response formed at the third ``ring_clk`` edge after ``core_rst_n``
falls, or later, is 0x03, and a write answered 0x01 at the first two is not
applied. A write already taken by the core half of the crossing is either
completed before the reset or not at all. A core reset clears ``run``. After
``core_rst_n`` rises, ``s_axis_tready`` stays 0 for at least two ``core_clk``
cycles and, with ``s_axis_tvalid`` at 1 from the rise, rises within 16,
because the input stage takes words while ``run`` is clear and holds a header
until ``run`` is set. Ring accesses are served again within 10 ``ring_clk``
cycles. In those first cycles a write may also be refused with 0x02. The
calibration table and the lanes' SRAMs keep their contents.

While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and ring bytes are
neither forwarded nor served. The core keeps its configuration and goes on
decoding. A ring write that had not yet been taken by the core is lost without
effect, and none is replayed after either reset. Forwarding resumes within
three ``ring_clk`` cycles after ``ring_rst_n`` rises, and reads get 0x03
until the shadows have been refreshed from the core, within 10 ``ring_clk``
cycles.

Ring timing
===========

The core half of each crossing runs at 1.2 GHz and answers a request or an
acknowledge within ten ``core_clk`` cycles, inside one ``ring_clk`` cycle.
The timing seen on the ring is therefore fixed to the edge, apart from one
edge after a core reset. Edges below are rising edges of ``ring_clk``, and a
packet starts at edge ``P`` when the block takes its byte 0 at ``P``. Its
response byte is formed at ``P + 3`` from the state before that edge.

A write answered 0x01 holds the write crossing until edge ``P + 9``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ring half, at the edge
     - Core half, in the cycle after it
   * - ``P + 4``
     - request raised
     - request synchronized and taken, acknowledge raised
   * - ``P + 6``
     - acknowledge seen through its synchronizer
     -
   * - ``P + 7``
     - request dropped
     - request seen low, acknowledge dropped
   * - ``P + 9``
     - acknowledge seen low, crossing free
     -

So a write whose packet starts at ``P + 4`` to ``P + 6`` is refused with 0x02,
and one that starts at ``P + 7`` or later is taken. Back-to-back write packets
are taken every other packet, and writes seven or more cycles apart are all
taken once the first cycles after a reset, given below, have passed.

The shadows load a status word on the edge after the synchronized request is
seen, and hold the acknowledge until the request is seen low again. For a load
at edge ``A`` the request is seen low at ``A + 2`` at the earliest, the
acknowledge drops at ``A + 3``, the core half raises the next request within
that cycle, and it is seen at ``A + 5``. Two refreshes of the shadows are
therefore at least six cycles apart, so among reads four cycles apart no three
in a row can each show a new value. A load also waits while a read of the
block is between its value byte and its response.

After a reset the responses depend on the edge at which the packet starts,
edge 1 being the first rising edge after the reset pin rises:

.. list-table::
   :header-rows: 1

   * - Packet starts at
     - Read after ``ring_rst_n``
     - Write after ``ring_rst_n``
     - Read after ``core_rst_n``
     - Write after ``core_rst_n``
   * - edge 1
     - not forwarded
     - not forwarded
     - 0x03
     - 0x03
   * - edge 2
     - not forwarded
     - not forwarded
     - 0x03
     - 0x03 or 0x02
   * - edge 3
     - 0x03
     - 0x01
     - 0x03 or 0x01
     - 0x02
   * - edge 4
     - 0x03
     - 0x01
     - 0x01
     - 0x02
   * - edge 5
     - 0x03
     - 0x01
     - 0x01
     - 0x02 or 0x01
   * - edge 6
     - 0x03
     - 0x01
     - 0x01
     - 0x01
   * - edge 7 on
     - 0x01
     - 0x01
     - 0x01
     - 0x01

The ring reset releases its synchronizer at edge 2, so the byte taken at edge
3 is the first one forwarded. The core half of the write crossing drops its
acknowledge within the cycle after that, so writes are taken at once. Reads
wait for the core's first status word after the reset, which the shadows load
at edge 8. After a core reset the ring sees the release through its
synchronizer and two more flops, and reads are served from the reset values
from edge 3. Writes are refused until the core half has seen the ring's echo
of the reset and dropped its acknowledge. When edge 1 comes before the second
``core_clk`` edge after the rise, the ring takes the release one edge later,
and every entry with two codes gives the first. None of these figures depends
on whether the lanes are decoding, and the testbench checks each of them in its
ring and reset runs.

Lane ports
==========

The lane runs on the lane-gated ``core_clk`` and takes the top's synchronized
core reset. Every lane port is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``slice_valid``, ``slice_ready``
     - in, out
     - 1
     - handshake of slice transfers
   * - ``slice_kind``
     - in
     - 2
     - 0 header, 1 payload word, 2 end of a good slice, 3 end of a bad slice
   * - ``slice_data``
     - in
     - 64
     - header or payload word
   * - ``slice_tag``
     - in
     - 3
     - sequence tag, with the header
   * - ``point_valid``, ``point_ready``
     - out, in
     - 1
     - handshake of point transfers
   * - ``point_data``
     - out
     - 64
     - point word
   * - ``point_last``
     - out
     - 1
     - last point of the slice
   * - ``point_drop``
     - out
     - 1
     - the one transfer of a dropped slice, carrying no point
   * - ``point_tag``
     - out
     - 3
     - the slice's tag, with every transfer
   * - ``cal_valid``, ``cal_addr``, ``cal_data``
     - in
     - 1, 7, 24
     - calibration row write: bits 11:0 elevation, 23:12 offset
   * - ``cfg_profile``
     - in
     - 3
     - ``PROFILE`` bits 2:0, static while a slice decodes
   * - ``status_idle``
     - out
     - 1
     - no slice in the lane
   * - ``status_done``
     - out
     - 1
     - one-cycle pulse after the merger has taken the last point or the drop
   * - ``status_busy``, ``status_bin``, ``status_node``
     - out
     - 1
     - decoder busy this cycle, a bin decoded this cycle, a node began
       decoding this cycle
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - the lane's eight scan chains

A lane accepts a header only while idle. A slice is a header, up to ``L``
payload words and one end transfer. The lane sends a slice's points only after
its end transfer says the slice was good and its last level is complete, and
it sends a single drop transfer otherwise. A calibration write reaches the
angular state within three cycles of ``cal_valid``, and the top keeps the lane
gate open for four cycles after it.
