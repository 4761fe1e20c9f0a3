=================
Integration notes
=================

These notes are for the chip team that places ``gdec`` on the die. The
specification and the interface description give the function and the
register map.

Instance and parameters
=======================

The block is the module ``gdec`` with ``LANES = 3`` and ``RING_ID = 0x21``.
The hand-off views are built for these values. Another lane count changes the
outline, the SRAM count and the width of the scan ports (``8 LANES + 5``), so
it needs a new layout run.

Clocks and resets
=================

``core_clk`` must be the 1.2 GHz command clock of the memory subsystem, so
that points reach the memory fabric without a crossing. It enters at the
middle of the north edge. ``ring_clk`` is a 100 MHz clock from the register
ring, asynchronous to ``core_clk``, on the south edge. In scan shift both run
at 100 MHz.

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be
asserted in any order and at any time. Each resets only its own domain. A
core reset keeps the calibration table in the lanes' SRAMs but clears
``CTRL.run``, which must be set again.

Power
=====

The block takes VDD and VSS from bumps at a 50 um pitch over its area,
alternating, landing on its M9 mesh. M8 and M9 carry only power. Signals use
M2 to M7. The IR-drop limit of the block (1.9% for the top level and 0.5%
inside a lane, at the sustained workload's power) leaves the remainder of the
chip's 3% budget to the package and the chip's own grid above the bumps.

Ports and timing
================

``s_axis`` sits on the west edge and ``m_axis`` on the east edge, with the
budgets of the specification's Top port budgets section: 333 ps on
``s_axis``, 415 ps on ``m_axis`` (its consumer is across the die), and 4.5 ns
on the ring ports. Every top port is registered at the boundary, and the
budgets count from the mean clock arrival at those registers. The chip's
timing must use the block's Liberty views at the corner it signs off.

Bring-up
========

After both resets, the host clears ``CTRL.run`` (it resets clear), writes
``CAL_INDEX`` as 0, writes the 128 calibration rows through ``CAL_ELEV``,
``CAL_MIX`` and ``CAL_OFFSET`` with the packets at least 12 ``ring_clk``
cycles apart, reads ``CAL_CHECKSUM`` to confirm the upload, writes
``PROFILE``, and then sets ``CTRL.run``. Slices offered before ``run`` is set
wait in the input stage with ``s_axis_tready`` low.

Hand-off views
==============

``make`` builds the views under ``build/``. The first pass through routing
is not complete yet, so today ``make ci-flow`` gives the placed DEF of both
levels and the lane's LEF and Liberty from its placed database. The routed
database, GDS, netlists, SPEF, LEF, Liberty and SDC of the top follow from the
routed flow.
