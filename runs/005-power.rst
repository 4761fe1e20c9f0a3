Standard-cell power of the routed levels
========================================

``make power`` ran the ``sustained``, ``one_lane`` and ``idle`` runs on the
routed netlists of run 004 (lane and top linked, the kit's cell models), with
each level's extracted parasitics from the flow, at TT. Every pin of every
level took its activity from the window of the run (100% annotated).

Before this run the figures came from the placed netlists, without clock
trees, and from an eight-slice workload in which lane 2 decoded two slices
against three for the others and idled at the end of the window. One lane
then read 42.0% of full load. The workload now has nine slices, three a lane.

.. code-block:: text

   run        level     clock  sequential  combinat.  leakage   total (mW)
   sustained  block    13.051      21.021      3.446    0.086   37.518
   one_lane   block     5.141       8.326      1.429    0.103   14.896
   idle       block     0.169       0.124      0.339    0.114    0.632

.. list-table::
   :header-rows: 1

   * - Run
     - Placed, eight slices
     - Routed, nine slices
     - Target
   * - one lane busy
     - 42.0%
     - 39.7%
     - at most 40%
   * - idle
     - 0.4%
     - 1.7%
     - at most 15%

One lane meets its target with 0.3 points to spare, because a busy lane keeps
its unit gates open for the whole slice, so its power is the same busy or
alone, and the top's gates stay open while any lane is busy. The figures leave
out glitches (the simulation has no delays) and the SRAMs, whose Liberty power
is printed apart (66.7 mW at full load) and rests on typical-only views, so it
is an estimate.
