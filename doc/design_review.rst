=============
Design review
=============

The plan was checked before design work against the requirements and the
plan alone. Each finding below was shown with a failing case and fixed in the
plan. A second set of cases came later from a reading of the plan and the
requirements, and is listed after the first. The changes made since (three
lanes, eight scan chains a lane, the payload ring, the vectoring laser search
and the slice-start clears) were checked again in the same way (CR), and the
findings of the closure runs on the routed block come last (CL). The four-lane
derivative was checked against the plan before its layout (DX-1 to DX-4), and
its first release was read again as an integrator would read it (DX-5 to
DX-7). The plan of the lane's power recovery in release 1.3 was checked the
same way before its work began (PR-1 to PR-4), and so was the plan of
release 1.4 for the top's power and the lane clock alignment (PT-1 to PT-5).
The last column names the bench run, check or layout run that covers each finding.
Bench runs are the ``+test=`` names of ``tb/gdec_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Calibration is uploaded while decoding is stopped. The lane gates open
       only on a slice, so the lanes' calibration flops and angular SRAMs
       never see a clock edge, and the next slice decodes with the power-up
       table.
     - high
     - "Stopped" means the run bit is clear and every lane is idle. A
       calibration write opens every lane gate and the context-unit gate with
       a one-cycle lead until every lane has written the row.
     - every run uploads the table to idle lanes before its slices, whose
       angular contexts depend on it; ``ring`` also writes while running and
       expects the write dropped and flagged
   * - DR-2
     - The last bin of a slice leaves its updated row in the write-back
       register, which is then written over the freshly initialized row or
       bypassed into the next slice's first bin.
     - high
     - Context initialization clears the write-back register's valid bit.
     - ``one_lane``: consecutive slices on one lane, where the second slice's
       first context bin reads the row of the first slice's last bin
   * - DR-3
     - The status changes while a refresh round to the ring shadows is in
       flight after the last point. Nothing keeps the block gate open, the
       core half of the handshake stops, and the shadows show "busy" forever.
     - high
     - The block gate also opens for a handshake that is not at rest and for
       a status value that differs from the last one sent.
     - ``ring`` and every run: ``STATUS`` read after the last point expects
       idle and the final counts
   * - DR-4
     - A gate that follows the lane's idle output closes again on the edge
       after the distributor opens it, before the lane takes the first word,
       and the block stops.
     - high
     - A busy flag per lane in the top drives its gate, set on assignment and
       cleared only by the lane's done pulse after the merger took the last
       point.
     - every run assigns lanes right after they finish; an assertion in the
       top holds the gate open from assignment to done
   * - DR-5
     - A ring read of calibration has no source reachable within the one-cycle
       forwarding, and shadowing the table in ``ring_clk`` would cost 3,000
       to 5,600 flops.
     - medium
     - The table is write-only on the ring, and ``CAL_CHECKSUM`` is computed
       in ``core_clk``.
     - every run compares the checksum after the upload with the model's
   * - DR-6
     - A flipped payload bit makes a lane overflow a level queue or stop, and
       the merger waits for its tag forever.
     - critical
     - The lane aborts on queue overflow, a last-level count other than the
       header's, or a read past the payload, and returns the tag as dropped.
       The merger skips it and status counts it.
     - ``malformed``: corrupted and truncated payloads followed by good
       slices
   * - DR-7
     - After an odd number of ring writes a toggle request is 1. A core reset
       returns the acknowledge to 0 and the core replays the last write.
     - high
     - Each reset clears both halves of every crossing through its own
       synchronizer, and a receiver takes a request only after seeing the
       handshake at rest.
     - ``reset_core`` and ``reset_ring``: each reset alone in mid-traffic with
       a ring write in flight, registers read back, no write replayed
   * - DR-8
     - Back-to-back ring writes of four bytes arrive while the handshake still
       holds the previous write, which is overwritten, torn or lost.
     - high
     - A write that meets a busy crossing is refused in its response. The
       interface gives the spacing at which every write is accepted.
     - ``ring``: back-to-back writes, each applied or refused by its
       response, none torn
   * - DR-9
     - The decode cycle of the context loop held a 16 by 16 product, the
       compare, renormalization and the update, about 1.2 ns at SS against
       650 ps, while the SRAM cycle had 400 ps unused.
     - critical
     - The work is spread over three cycles, and the LPS product is 8 by 8
       bits.
     - lane placed timing at SS within 5% of the period, then sign-off setup
       slack at SS
   * - DR-10
     - ``s_axis_tvalid`` fed the block gate's enable straight from the port,
       checked at the gate's clock pin, earlier than the registers by the
       whole tree below it.
     - high
     - An ungated wake flop registers ``s_axis_tvalid`` and drives the
       enable, and ``s_axis_tready`` is low while the block gate is closed.
     - sign-off setup in ``func`` at SS; ``idle`` and the reset runs offer a
       slice in the first cycle after idle or reset
   * - R2-1
     - A slice's ``tlast`` disagrees with its header length. Counting the
       header's length swallows the next slice, and stopping at ``tlast``
       decodes stale payload or wraps the load address into the context rows.
     - high
     - ``tlast`` alone ends a slice, words past ``L`` are discarded, and a
       count other than ``L`` drops the slice through the lane's end
       transfer.
     - ``malformed``: truncated and overlong slices followed by good ones
   * - R2-2
     - Planar, azimuth and atlas state survives from one slice into the next,
       or past an abort or a reset, so the decoded points depend on which
       lane took the slice.
     - high
     - At every header the lane invalidates the planar buffer, clears the
       last-azimuth valid bits and clears the atlas row-valid bits, alongside
       the context initialization.
     - ``lanes``: three aborted slices, each followed on the same lane by the
       same slice intact, and a core reset in mid-slice followed by that
       slice again
   * - R2-3
     - A cross-domain reset synchronizer asserts asynchronously into the
       synchronous-reset flops of a running domain, so part of a write can
       load while the rest does not.
     - high
     - Two ordinary flops in the receiving clock follow each cross-domain
       reset synchronizer, so the assertion is synchronous there, and a write
       already accepted by the receiver finishes.
     - ``reset_ring`` and ``reset_core`` with a write in flight; the
       crossing check of sign-off
   * - R2-4
     - A legal 512-point slice of scattered returns needs more than 256
       payload words and was dropped by a 256-word limit.
     - high
     - Rows 128 to 255 of the context SRAM form a payload ring refilled as
       decoding releases rows, with the input held while it is full. The
       limit is 1023 words.
     - ``sustained`` and ``malformed`` hold slices longer than 256 words
   * - CR-1
     - Three lanes of 87 um height in two rows with a spine need a die at
       least 184 um tall and 294 um wide, so flat utilization is 56 to 62%
       against 66%, with the south-east quadrant about 20% full.
     - high
     - A portrait outline at 1.6:1 with the three lanes stacked in the west,
       their pins on their east edge, and the spine as an east column. The
       two-row outline first kept 66% with a 6.2 um spine, which failed global
       routing (322 nets on 244 tracks).
     - floorplan checker on the placed top; runs 003 and 004
   * - CR-2
     - A slice longer than the payload ring aborts early. Decoding stops, no
       row is released, and the held input never reaches ``tlast``.
     - high
     - The lane takes and discards payload words after it stops, until the
       end transfer. The RTL already did so.
     - ``shapes``: case ``aborts``, whose 302-word slice ends its decoding
       after 82 bits
   * - CR-3
     - The distributor stays on a slice until its last word is in the ring,
       so slices longer than 384 words leave fewer than three lanes busy.
     - medium
     - The rule is stated in the specification. The sustained slices are 139
       to 189 words long.
     - ``sustained`` throughput figure
   * - CR-4
     - With three lanes, one busy lane draws a third of the lanes' power, so
       one-lane power stays under 40% of full load only if idle power is
       under about 10%.
     - high
     - Idle is budgeted at 9% in the specification, to be measured on the
       placed netlist.
     - run 005: idle 1.7% and one lane 39.7% of full load on the routed
       netlists; run 008, after CL-2: idle 1.7% and one lane 36.4%
   * - CR-5
     - A core reset clears ``run``, so no slice can be taken within 16 cycles
       of the reset's end.
     - medium
     - The input stage takes words from the fifth cycle, and headers wait in
       it until ``run`` is set. The interface now says so.
     - ``reset_core``: a slice offered in the first cycle after the reset
   * - CR-6
     - With the core idle and its gate closed, a ring reset clears the ring
       half of a crossing, and the core half might never see the reset.
     - medium
     - Each domain's view of the other's reset opens its gates, and the
       handshake is four-phase, so no request level is left set.
     - ``reset_ring``: the core stopped and idle after an odd number of
       accepted writes, then a ring reset; registers and checksum read back
       unchanged twice
   * - CR-7
     - Six chains of a lane's 4,399 flops hold 733 each against 750, so a
       hundred more flops force a port change after the views are frozen.
     - low
     - Eight chains a lane.
     - floorplan checker on the stitched chains
   * - CR-8
     - The specification lacked the floorplan, the IR split, the memory
       table, the top's port budgets and the crossing structure.
     - medium
     - Sections added to the specification.
     - none needed
   * - CL-1
     - ``test_mode`` reached each lane reset through the bypass of the core
       reset's synchronizer and again through the bypass of the lane's own
       second rank, which took the first one's bypassed output. The two
       paths reconverge, so a change of mode could pulse a lane reset.
     - medium
     - The second rank takes the first rank's own output, and each reset has
       one bypass, after its last rank.
     - ``make check-reset-bypass`` on the top's netlist, which fails on the
       earlier structure (``tests/cases/checks/reset_bypass_two_paths``)
   * - CL-2
     - One busy lane drew 39.7% of full load against at most 40%, because
       the merger's 936 flops and the registers' counters were clocked on
       every edge while any lane was busy (run 005).
     - medium
     - Gates on each merger lane port, the playback FIFO, the SRAM write
       data, the configuration registers and each counter segment.
     - ``make power`` on the final netlists: one lane 36.4% of full load
       (run 008)
   * - DX-1
     - Four slices go to lanes 0 to 3, one about twice as long as the others.
       The second finishes and fills the merger buffer, the third and fourth
       finish and wait with their points, and two lanes stand until the long
       slice drains. Over that window four lanes reach about 40 cycles a node
       against 30, and the gain over three lanes is about 1.2, not 4/3.
     - medium
     - The derivative's node rate is that of its own sustained run, which must
       meet 30 cycles a node; the plan claims no more than 4/3.
     - ``sustained`` at four lanes: 22.71 cycles a node and 2.27 a bin
       (DX-5); ``unbalanced``: one slice of 624 nodes ahead of three of about
       320, point order checked, 35.09 cycles a node over the first four
       slices
   * - DX-2
     - Four lanes of 24,132 cells and a top of about 9,500 hold about 106,000
       cells, near what one sign-off level can hold.
     - medium
     - None needed. The lanes are their own level, so the derivative's level
       holds only its own cells, and flat timing is the project's own script.
     - sign-off ``size`` of ``gdec_x4`` (9,025 cells of its own); ``make
       flat-timing`` through the four lanes (105,510 cells over both levels)
   * - DX-3
     - The derivative runs the frozen RTL, so its outline can be fixed before
       any placement.
     - low
     - The outline follows from the content at 66% and 1.6:1 and must stay
       within 68,700 um2, a goal of the derivative's limits.
     - sign-off ``goals`` (68,674 um2) and the floorplan check's
       utilization (66.1% placed)
   * - DX-4
     - The lane port list gave four scan chains a lane, so the shift check
       would find ports with no chain behind them.
     - low
     - None needed. The released lane has eight chains, and the
       specification says so.
     - ``make check-scan`` through all 37 chains of ``gdec_x4`` (eight a lane
       and five of the top)
   * - DX-5
     - The sustained case holds nine slices, three for each of three lanes.
       At four lanes they run as two rounds of four and one slice alone, so
       the lanes decode in 62.4% of the window. Full-load power then reads
       38.8 mW where a fourth lane should add about a third to 36.6 mW, the
       one-lane and idle shares are taken against too small a full load, the
       IR drop at 1.25 times full load is optimistic, and the node rate
       includes a tail with one lane busy.
     - medium
     - The sustained run takes a case written for its lane count, three
       street slices a lane, and fails when the lanes decode in less than 75%
       of the window (nine tenths of the 83% that a lane decoding without a
       break reaches).
     - ``sustained``: 77.5% at four lanes and 79.3% at three; with the
       nine-slice case at four lanes it fails at 62.4% (``make bench-run``,
       ``tests/cases/sustained_3``)
   * - DX-6
     - The derivative's netlists, LEF macro, Liberty cell and GDS top cell
       were named ``gdec``, as the released block's are, with other content.
       A chip library cannot hold both, and a GDS merge would take one
       block's layout for the other's.
     - high
     - ``GDEC_X4`` selects the module name ``gdec_x4`` in the design file of
       the derivative, and ``make views`` fails when a view's top is not the
       level's name.
     - ``make views``: 14 views of ``gdec_x4`` named ``gdec_x4``; it fails
       on release 1.1's views and on
       ``tests/cases/checks/view_named_gdec.lef``
   * - DX-7
     - Two checks were never seen to fail: that slice ``LANES`` + 1 of
       ``unbalanced`` waits for the long slice, and the ``NODES`` counter
       past 16 bits, where control mutant 106 (a stuck bit in the third
       byte's adder) survived at both tops.
     - low
     - The ``ring`` run sends the sustained slices until ``NODES`` passes
       65,536. A case with a header drop as slice 4 lets the next slice in
       early.
     - ``ring`` (catches mutant 106); ``unbalanced`` fails on
       ``tests/cases/unbalanced_drop`` at three and four lanes
   * - PR-1
     - The top's own part at full load (2.99 mW) does not fall, so the 15%
       target at ``gdec`` needs a busy lane at 9.37 mW, not the 9.5 mW that
       the plan used. With the top and two idle lanes at 2.12 mW in the
       ``one_lane`` run, a busy lane below about 4.6 mW puts one lane above
       40% of full load (4.5 mW gives 40.2%), and nothing in the plan
       stopped the work short of that.
     - medium
     - A busy lane is aimed at 4.8 to 9.3 mW at three lanes, power is
       measured after each step, and the work stops at the first step that
       meets both full-load targets with one lane under 40%.
     - ``make power`` after the bank gates and in run 011: a busy lane at
       5.4 mW, full load 19.152 and 24.470 mW, one lane 38.9% and 30.9%; the
       RTL steps were not taken
   * - PR-2
     - A unit enable in RTL for node preparation: a mutant that ties its
       pending-node term to 1 holds the gate open through the slice, the
       registers still hold through their own load enables, every output is
       the same and the locked bench passes, so the lane loses its mutant
       pass.
     - medium
     - A unit gated in RTL has no load enable of its own on its gated
       registers, so that the gate is their only hold. Synthesis gating
       comes first, since it adds no mutant.
     - No RTL enable was added, so the lane's RTL and its draw of mutants
       are release 1.2's; the lane's mutant check passes in run 011
   * - PR-3
     - The context SRAM's 128-bit read bus ranks high in combinational
       power, since it toggles in every bin slot while its products are
       thrown away. Isolating it puts a gate in series after the 240 ps
       access in the first cycle of the bin loop.
     - low
     - No isolation cell in series on a path of either loop.
     - No bus was isolated (the specification, Lane power recovery); lane
       setup at SS in run 011
   * - PR-4
     - Synthesis infers a gate for a bank whose enable comes from a lane
       input, such as the slice word on the slice valid. The top's path then
       ends at the gate's enable pin, whose clock arrives earlier than the
       flops' by the gate and its leaf net, so the input budget and the
       tops' timing, closed against a flop's D pin, lose that margin. The
       calibration row behaves the same way.
     - low
     - No inferred gate on a bank whose enable comes from a lane input with
       no register inside the lane. A trace of every inferred gate's enable
       cone found three: the point output on ``point_ready``, the copy
       stream's read position on ``point_ready``, and the calibration row on
       ``cal_valid``. The slice word has no enable of its own.
     - the specification's list of excluded banks; lane and top setup in
       ``func`` at SS and flat timing at both tops in run 011
   * - PT-1
     - The top's capture banks for a lane's point word load on that lane's
       point valid and the merger's ready through one gate, and the lanes'
       point buses are the boundary paths with the least flat slack. Gated,
       their enables are checked at a gate clock pin that leads the flops by
       the gate and its leaf.
     - high
     - No inferred top gate takes its enable from a lane output pin or a top
       input port through logic alone. The tops' exception list holds the
       merger's output stage (``m_axis_tready``), the port spare words (the
       lanes' ``point_valid``), the input stage's spare word
       (``s_axis_tvalid``) and the slice bus (the lanes' ``slice_ready``).
     - ``make check-gate-enables`` at both tops, seen to fail on 18 and 21
       gates without the list; flat timing at SS at both tops in run 012
   * - PT-2
     - Hanging the context SRAM earlier gains setup on its read path and
       loses it on the paths into it, and hold moves the other way. The bin
       loop's three cycles form a loop, so +26.6 ps on each needs their slack
       to sum to at least 79.8 ps whatever the arrivals.
     - medium
     - The loop's slack was read from release 1.3's lane before layout
       (153.0 ps in the flow's timing). Each SRAM hangs below its unit's
       gate and above every bank gate, on the net that gives the best of the
       two sides' setup at SS and then of their hold at FF.
     - ``make sram-timing`` and the lane's sign-off setup at SS and hold at
       FF in run 012
   * - PT-3
     - Release 1.3's lanes were within the 41.7 ps rule and flat hold still
       fell below 0, so the rule alone does not protect the boundary. A
       balance to the mean of all lane registers clocks the boundary
       registers late, and one delay set at SS can be off at FF.
     - medium
     - The lane's views carry the boundary registers' arrival at each
       corner. The delay ahead of a lane's pin is derived by the clock
       script at the worse of SS and FF, after the tree, on the global
       routes and on the extracted routes, and sits after the lane's gate.
     - ``make flat-timing`` at SS and FF and ``make clock-levels`` at both
       tops in run 012, on release 1.3's lane and on the new one
   * - PT-4
     - Idle is measured with the block gate closed, so top bank gates save
       nothing there and add leakage, and a large saving at full load raises
       the idle share.
     - low
     - Idle held in mW at release 1.3's figure, with the 15% share limit.
     - ``make power`` idle runs at both tops in run 012
   * - PT-5
     - The plan kept release 1.3's RTL yet allowed RTL enables in a later
       step, which would change the RTL, mutants and coverage under a locked
       bench with nothing saying so.
     - low
     - The RTL stays as in release 1.3 unless that step applies, and such a
       change runs equivalence, mutants and coverage again with its reason.
     - no RTL change was made in release 1.4; sign-off ``mutants``,
       ``coverage`` and ``equiv`` on the release commit in run 012
   * - TC-1
     - Moving the inferred gates' test pins to ``scan_en`` in ``rtl/`` and the
       scan step puts about 152 more loads a lane on ``scan_en``. Repair
       buffers both nets again, placement, tree and routes move, and make no
       longer rebuilds release 1.4, so the ECO has no start.
     - high
     - ``rtl/``, the flow and the constraints stay as in release 1.4. The
       RTL change is ``eco/test_pins.patch`` on a copy in ``build/eco/rtl``,
       named by the ECO's design files, and only ``eco/test_pins.tcl``
       rewires the inferred gates. Each ECO stage checks its start against
       release 1.4's digests in ``eco/start.sha256``.
     - the digest check of each ECO stage; the base levels' sign-off against
       run 013's record and each ECO's ``frozen`` check in run 014
   * - TC-2
     - A lane ECO that writes its views where the tops read them makes the
       next make synthesize and lay out both tops again, so their starts
       differ from release 1.4 and the digest stops both top ECOs.
     - high
     - The lane ECO's views go to ``build/eco/gdec_lane/abstract``. The tops'
       base builds read release 1.4's views, and only the tops' ECO stages,
       flat timing and ECO sign-off read the new ones.
     - ``make signoff`` from an empty build folder reaching all three ECO
       sign-offs, and the tops' digest checks, in run 014
   * - TC-3
     - With ``test_mode`` at 1 in capture every fault whose only load is a
       gate's enable is provably unobservable. Counted as untestable, such
       faults leave the denominator and release 1.4 meets the enable row by
       definition. After the change the same rule would drop the scan-in and
       scan-enable faults that the chain test detects.
     - high
     - Only faults undetectable with ``scan_en``, ``test_mode`` and both
       resets free leave the denominator. The chain test is pattern 0 and is
       fault-simulated. Faults blocked by the protocol, SRAM shadow faults,
       masked and undecided faults stay in as classes of their own.
     - the coverage reports before and after by class, and the independent
       netlist simulation of samples (``make atpg-check``), in run 014
   * - TC-4
     - A lane's six SRAMs have 1,339 pins, so at least 2,678 lane faults sit
       at them, and the read-modify-write merges and bypass multiplexers add
       more. Dropped, the coverage says nothing of a stuck address bit, and
       counted in they leave little room for other losses.
     - medium
     - SRAM shadow faults stay in the denominator as their own class, and
       patterns of up to three capture pulses in one domain write, read and
       capture through models of the SRAMs. A miss of 95% is listed with its
       classes.
     - the SRAM class of each level's coverage report in run 014
   * - TC-5
     - Moving each test pin onto a nearby ``scan_en`` leaf adds about 152
       pins a lane to nets sized for the scan flops, a metal-only change can
       neither buffer nor resize, and the lane's ``test_mode`` tree is left
       dead. The flow's ECO stage removes fillers and repairs by adding
       cells, so it cannot serve.
     - medium
     - A branch of the ``test_mode`` tree that feeds only test pins is
       re-driven whole from a ``scan_en`` net, so each pin keeps its driver
       and wire. Single pins move only where a branch also feeds a reset
       bypass or a lane pin. Slew and load are counted with the case lifted
       before routing, in a script of its own. The lane's unread
       ``test_mode`` port stays, with an entry and its reason.
     - the slew and load count of each ECO stage, and the ECO sign-offs'
       ``electrical``, ``structure`` and ``frozen`` in run 014
