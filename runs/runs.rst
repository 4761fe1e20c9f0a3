Runs
====

One line a run that decided something. Times are at SS with 5% OCV and the
specification's uncertainty unless the stage says otherwise. Each record
beside this file gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - lane, top
     - synthesis
     - +1, -104 (estimate)
     - 
     - 
     - 
     - 
     - 9,828 (lane)
   * - 002
     - lane
     - detailed placement
     - +30.9
     - 0
     - +0.4
     - 
     - 
     - 12,277 (die)
   * - 002
     - top
     - detailed placement
     - +89.5
     - 0
     - +34.0
     - 
     - 
     - 52,488 (die)
   * - 003
     - lane
     - sign-off (first)
     - +29.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 12,277 (die)
   * - 003
     - lane
     - sign-off (after fixes)
     - +34.9
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 12,277 (die)
   * - 003
     - top
     - global route (failed)
     - +40.0
     - 0
     - +8.6 (FF)
     - 322 nets over 244 tracks
     - 
     - 52,399 (die)
   * - 004
     - lane
     - sign-off (pins on the east edge)
     - +26.6
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 12,281 (die)
   * - 004
     - top
     - sign-off (portrait outline)
     - +11.3
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 52,453 (die)
   * - 005
     - block
     - power on the routed netlists
     - 
     - 
     - 
     - 
     - 
     - idle 1.7%, one lane 39.7%
   * - 006
     - top
     - clock tree to ECO on run 004's netlist (SRAM clocks one buffer up)
     - +34.7 (flow)
     - 0
     - +10.2 (FF, flow)
     - 0
     - 0
     - 52,453 (die)
   * - 007
     - lane
     - sign-off (fixed outline, ECO stage)
     - +26.6
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 12,281 (die)
   * - 007
     - top
     - sign-off (finer gates, one reset bypass, ECO stage)
     - +7.4
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 52,453 (die)
   * - 008
     - block
     - power and IR of the final layout
     - 
     - 
     - 
     - 
     - 
     - idle 1.7%, one lane 36.4%
   * - 009
     - four-lane top
     - global route (all scan ports at the north end)
     - +15.0
     - 0
     - +10.0 (FF)
     - 0
     - 
     - 68,674 (die)
   * - 009
     - four-lane top
     - sign-off (south lanes' scan ports at the south end)
     - +45.4
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 68,674 (die)
   * - 010
     - lane, both tops
     - sign-off (four-lane full-load case, derivative named ``gdec_x4``)
     - +26.6, +7.4, +45.4
     - 0
     - +8.9, +8.3, +6.7 (FF)
     - 0
     - 0
     - 68,674 (die of ``gdec_x4``)
   * - 011
     - lane, both tops
     - sign-off (register-bank gates in the lane)
     - +19.7, +25.7, +65.9
     - 0
     - +8.0, +8.5, +6.4 (FF)
     - 1 track (lane, global route)
     - 0
     - 12,281 (lane die)
   * - 012
     - lane, both tops
     - sign-off (SRAM clocks, derived lane pin delays, top bank gates)
     - +41.1, +37.1, +60.5
     - 0
     - +11.6, +6.8, +4.8 (FF)
     - 1 track (lane, global route)
     - 0
     - 12,281 (lane die)
   * - 013
     - lane, both tops
     - sign-off (clock cells off the SRAMs' rail stubs)
     - +40.4, +68.7, +95.5
     - 0
     - +8.7, +7.8, +8.0 (FF)
     - 3 tracks (lane, global route)
     - 0
     - 12,281 (lane die)
   * - 014
     - lane, both tops, and their ECOs
     - sign-off of release 1.4 rebuilt, then of the metal-only ECO of the gates' test pins
     - +40.4, +68.7, +95.5; ECO +40.4, +64.2, +95.3
     - 0
     - +8.7, +7.8, +8.0; ECO +8.7, +8.0, +8.0 (FF)
     - 3 tracks (lane, global route, base)
     - 0
     - 12,281 (lane die), outlines unchanged
   * - 015
     - lane, both tops, and their ECOs
     - sign-off of release 1.5's layouts rebuilt; stuck-at patterns through the SRAMs, limits by count
     - +40.4, +68.7, +95.5; ECO +40.4, +64.2, +95.3
     - 0
     - +8.7, +7.8, +8.0; ECO +8.7, +8.0, +8.0 (FF)
     - 3 tracks (lane, global route, base)
     - 0
     - 12,281 (lane die), outlines unchanged
   * - 016
     - lane, both tops, and their ECOs
     - stuck-at patterns on unknown clocks confirmed in simulation; one make signoff for the runs and every project script
     - as run 015 (layouts unchanged)
     - 0
     - as run 015
     - as run 015
     - 0
     - 12,281 (lane die), outlines unchanged
   * - 017
     - both tops and their ECOs (lane unchanged)
     - reset-cleared outputs masked by the synchronized resets; reset exception narrowed; route, ECO and flat timing verdicts
     - +40.4, +41.3, +99.0; ECO +40.4, +42.7, +98.8
     - 0
     - +8.7, +7.3, +7.4; ECO +8.7, +7.4, +8.9 (FF)
     - 1 track at each top (global route); router violations 0
     - 0
     - 12,281 (lane die), outlines unchanged
