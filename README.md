# Canakkale-GDEC

Canakkale-GDEC is the octree geometry decoder, with planar and angular coding,
of an automotive lidar point-cloud decoder. Compressed slices (four azimuth
steps of one 128-beam sensor, at most 512 points) arrive on a 64-bit
AXI4-Stream, a distributor hands each slice to a free decode lane, and a merger
sends the points out in slice order on a second 64-bit AXI4-Stream.
Configuration, laser calibration and status travel on an 8-bit register ring.
Each lane holds a context-adaptive binary arithmetic decoder, a planar and
angular context unit, an occupancy decoder with six-neighbor contexts, a
direct decoder for isolated points and breadth-first node queues. The block is
built in ASAP7 for 1.2 GHz and signed off at SS, 0.63 V, 100 C. The lane
`gdec_lane` is hardened once and placed three times under the top `gdec`.

![Placed top: lanes 0 and 1 north, lane 2 south-west, the top's logic and the merger SRAMs south-east](doc/images/gdec_placed.png)

The picture is the placed top of run 002, drawn by `scripts/layout_picture.tcl`
(`make pictures`).

## Status

The block is **not signed off**. Both levels are placed at full size on the
designed floorplan and meet timing there, and the testbench passes every run.
Clock trees, routing, GDS and the whole sign-off are the next work. The
figures below come from commit `39f1b6e` and the runs named in each row
(records in [runs/](runs/runs.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV | WNS >= 0 | lane +30.9 ps, top +89.5 ps, placed, ideal clocks | 002 |
| Hold at SS and FF | >= 0 | lane +0.4 ps, top +34.0 ps at SS, placed; FF not run | 002 |
| Cycles per context bin | <= 3 | 2.27 | bench `sustained` |
| Cycles per node | <= 30 | 24.87 | bench `sustained` |
| Flops behind clock gates | >= 92% | 99.6% of the block (lane 98.9%, top 97.1%) | `make checks` on 002 |
| SLVT share of cells | <= 35% | 7.2% of the block | `make checks` on 002 |
| Flat utilization | 66% | 66.3% | `make checks` on 002 |
| SRAM enabled only with an access | every cycle of `sustained`, `one_lane` | holds: every wrapper asserts it | bench |
| Idle power | <= 15% of full load | not measured yet | |
| One lane busy | <= 40% of full load | not measured yet | |
| Static IR drop | <= 3% at 1.25 x full load | not measured yet | |
| Placed cells | about 78,000 | 86,347 (three lanes) | 002 |

Closed: the specification and interface description, the reference model and
its cases, the RTL of both levels, the testbench (all eleven runs pass at both
levels), constraints for both modes, the flow through placement at both
levels, the floorplan and scan checker, and the project's own checks of
gating, SLVT share, utilization, scan shift and four-state reset.

Open: clock trees, routing and GDS, the whole sign-off with its pending list,
flat timing across the levels, power and IR drop, equivalence of the last
netlists, coverage, and RTL freeze. The lane came out at 24,138 cells against
the planned 17,000, so the size rule of the specification set three lanes and
20 SRAMs instead of four lanes and 26 (see `runs/001-first-synthesis.rst`).

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the model's tests and checks every case, runs the sign-off groups that
need only the sources (`lock`, `design`, `bench`) at both levels, takes both
levels through synthesis and placement at full size, checks the floorplan and
scan targets, and runs the early sign-off on both placed DEFs. It takes about
three minutes on this machine.

Other targets: `make cases` regenerates the test cases, `make checks` runs
the project's own checks, and `make pictures` draws the placed levels.
Everything is built under `build/`, which is never committed.

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, and
Python 3 with its standard library.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review |
| `rtl/` | the top, the lane, their units and the wrappers of SRAMs, clock gates and synchronizers |
| `sim/` | behavioral models of the kit's SRAM macros |
| `model/` | reference model, street scenes and the case generator |
| `tb/` | top-level testbench |
| `tests/` | generated cases, bad inputs of the checks, the model's unit tests |
| `constraints/` | SDC of both levels by mode |
| `flow/` | layout scripts by stage |
| `scripts/` | floorplan checker, own checks, layout pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the tools, with their versions |
