Power and IR drop of the final layout
=====================================

This run measured the standard-cell power of the ``sustained``, ``one_lane``
and ``idle`` runs on the final routed netlists of run 007, with the extracted
parasitics of both levels, and drew the static IR drop of both levels from
the voltage files of their sign-off runs.

Standard-cell power
-------------------

``make power`` on the final databases and their extracted parasitics, at TT:

.. list-table::
   :header-rows: 1

   * - Run
     - Run 005 (mW)
     - This run (mW)
     - Share of full load
     - Target
   * - ``sustained``
     - 37.518
     - 36.591
     -
     -
   * - ``one_lane``
     - 14.896
     - 13.324
     - 36.4% (39.7% in run 005)
     - at most 40%
   * - ``idle``
     - 0.632
     - 0.629
     - 1.7%
     - at most 15%

The top's own power fell from about 3.5 mW with one lane busy (3.9 mW at full
load) to 1.944 mW (3.020 mW at full load). With three lanes the share of one
lane is (L + T) / (3L + T), where L is a busy lane and T the top, so the top's
part that does not fall with load sets it. The top by unit:

.. code-block:: text

   unit                sustained   one_lane       idle
   clock tree              1.257      0.845      0.168
   other logic             0.160      0.279      0.250
   u_clock_reset           0.089      0.081      0.056
   u_core_regs             0.069      0.056      0.000
   u_distributor           0.366      0.025      0.020
   u_lane_tracker          0.045      0.038      0.000
   u_merger                0.965      0.552      0.001
   u_ring_node             0.011      0.011      0.012
   u_status_receiver       0.014      0.013      0.014
   u_status_sender         0.021      0.020      0.003
   u_write_receiver        0.022      0.022      0.003
   u_write_sender          0.001      0.001      0.001

In run 005 the merger alone drew about 1.4 mW with one lane busy, since its
936 flops were clocked while any lane was busy. The figures leave out glitch
power and the SRAMs, whose Liberty power is printed apart (66.7 mW at full
load, an estimate).

By level, from ``make power`` (``build/power/summary.txt``):

.. code-block:: text

   run        level                 clock  sequential   combinat.   leakage     total      SRAM  annotated
                                       mW          mW          mW        mW        mW        mW       pins
   sustained  top                   1.355       1.506       0.160     0.014     3.020     6.723     100.0%
   sustained  g_lane[0].u_lane      3.836       6.211       1.103     0.025    11.151    19.899     100.0%
   sustained  g_lane[1].u_lane      3.845       6.238       1.107     0.025    11.189    19.948     100.0%
   sustained  g_lane[2].u_lane      3.881       6.275       1.074     0.024    11.231    20.110     100.0%
   sustained  block                12.917      20.230       3.444     0.088    36.591    66.680

   one_lane   top                   0.901       0.764       0.279     0.014     1.944     6.718     100.0%
   one_lane   g_lane[0].u_lane      3.898       6.327       1.084     0.025    11.310    20.193     100.0%
   one_lane   g_lane[1].u_lane      0.001       0.005       0.029     0.033     0.035     0.773     100.0%
   one_lane   g_lane[2].u_lane      0.001       0.005       0.029     0.033     0.035     0.773     100.0%
   one_lane   block                 4.801       7.102       1.421     0.106    13.324    28.458

   idle       top                   0.170       0.109       0.250     0.016     0.529     0.258     100.0%
   idle       g_lane[0].u_lane      0.001       0.005       0.028     0.033     0.033     0.773     100.0%
   idle       g_lane[1].u_lane      0.001       0.005       0.028     0.033     0.033     0.773     100.0%
   idle       g_lane[2].u_lane      0.001       0.005       0.028     0.033     0.033     0.773     100.0%
   idle       block                 0.172       0.124       0.333     0.116     0.629     2.578

Every pin of both levels took its activity from the run's window (100%
annotated), at TT.

Static IR drop
--------------

Sign-off computes the static drop at the ``sustained`` workload's power, with
the bumps of the top (run 004) as sources at the top and the lane's M7 pin
shapes as ideal sources in the lane. A static drop is linear in the currents,
so ``make ir-map`` draws it at 1.25 times that power, the load at which the
requirements judge it. The limits hold 1.9% for the top and 0.5% for a lane
at the workload, which is 2.4% and 0.6% at 1.25 times.

Worst drop at 1.25 times the workload (``make ir-map`` on the sign-off runs
of both levels in run 007):

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Worst drop
     - Share of 0.70 V
     - Limit at 1.25 x
     - Where
   * - top VDD
     - 10.86 mV
     - 1.55%
     - 2.4%
     - (172.3, 135.6) um, the merger's low buffer SRAM
   * - top VSS
     - 10.39 mV
     - 1.48%
     - 2.4%
     - (172.3, 178.5) um, the merger's high buffer SRAM
   * - lane VDD
     - 3.63 mV
     - 0.52%
     - 0.6%
     - (125.9, 86.1) um, an SRAM clock buffer on the north edge
   * - lane VSS
     - 3.31 mV
     - 0.47%
     - 0.6%
     - (125.9, 85.9) um, the same buffer

The drops of the two levels add, so a lane cell sees at most 1.55% + 0.52% =
2.07% on VDD and 1.48% + 0.47% = 1.95% on VSS at 1.25 times full load,
against the requirements' 3%. The top's drop counts the lanes' currents only
when its ``levels`` check passes: a first top run of the same build, with
``levels`` open, read 1.23% and 1.27% at 1.25 times, because the lanes' power
was then left out. The top's worst lies at the merger SRAMs in the
east column. The lanes are dark in the top's maps because the drop inside
them is drawn in the lane's maps. The SRAMs' power rests on estimates, so
these drops are estimates too.

.. image:: 008-ir-gdec-VDD.png
.. image:: 008-ir-gdec-VSS.png
.. image:: 008-ir-gdec_lane-VDD.png
.. image:: 008-ir-gdec_lane-VSS.png

Not checked
-----------

The drop is static. No dynamic drop, electromigration or package model was
run. The power leaves out glitches, since the simulation has no delays.
