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

![Routed top: the three lanes stacked in the west, the spine and the merger SRAMs in the east column, the distributor and ring node in the south strip](doc/images/gdec_routed.png)

The picture is the routed top of run 004, drawn by
`scripts/layout_picture.tcl`.

## Status

The block is **not signed off**. Figures of this section come from commit
`b0f8b20`. The lane passes its whole sign-off on that commit's flow (SIGNOFF
PASS, setup +26.6 ps, hold +8.9 ps at FF). The top's whole run with
`--record` passes 27 checks (setup +7.4 ps, hold +8.3 ps, outline goal 52,453
um2 of 52,454, crossings, gatesim, power, IR, DRC, LVS) and is open on the
mutant bar (24 of 30 caught) and on `levels`, because the lane's GDS was
written again after the lane's run. Both stand in `signoff/pending`. Since
run 005 the top has finer clock gates, one reset bypass a reset, fixed
outlines, an ECO stage after the detailed route, a clock-tree fix for the
merger SRAMs (run 006) and hold repair only at ends that miss their margin.
With the finer gates one lane busy draws 36.4% of full load and idle 1.7%
(`make power` on the final routed netlists at TT). `make checks` passes on
the final databases (gating 99.60%, SLVT 6.21%, flat utilization 67.81%,
scan shift through 29 chains, reset and reset bypass). Hand-off views come
from `make views`. The table below still holds run 004's figures where no
newer run is named; the release run is still open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with 5% OCV | >= 0 | lane +26.6 ps, top +11.3 ps (sign-off); flat +7.6 ps | 004, `make flat-timing` |
| Hold at SS and FF | >= 0 | lane +8.9 ps, top +8.5 ps at FF; flat +8.7 ps | 004, `make flat-timing` |
| Router and DRC violations, LVS | none | 0 and 0 at both levels, LVS clean | 004 |
| Static IR drop at 1.25 x full load | <= 3% | 1.25% top + 0.42% lane at the workload, so 2.1% at 1.25 x (limits 1.9% and 0.5% at the workload) | 004 |
| Cycles per context bin | <= 3 | 2.26 | bench `sustained` |
| Cycles per node | <= 30 | 22.23 | bench `sustained` |
| Flops behind clock gates | >= 92% | 99.6% of the block (lane 98.9%, top 97.1%) | `make checks` on run 004 |
| SLVT share of cells | <= 35% | 6.0% of the block (lane 6.2%, top 4.5%) | `make checks` on run 004 |
| Flat utilization | 66% | 66.2% placed, 67.9% routed (taps, tree and repair) | 004, `make checks` |
| SRAM enabled only with an access | `sustained`, `one_lane` | holds: every SRAM wrapper asserts it in every run | bench |
| Idle power | <= 15% of full load | 1.7% (routed, TT, with parasitics) | 005 |
| One lane busy | <= 40% of full load | 36.4% (routed, TT, with parasitics) | `make power` on `b0f8b20` |
| Placed cells | about 78,000 | 80,645 over both levels (three lanes) | 004 |

The lane came out at 24,138 cells against the planned 17,000, so the size
rule of the specification set three lanes and 20 SRAMs instead of four lanes
and 26 (`runs/001-first-synthesis.rst`). Three lanes in two rows could not
route at 66% and 1.6:1, so the top stands upright with the lanes stacked
(`runs/004-portrait-floorplan.rst`).

Closed: the specification, interface description and review table; the
reference model and its cases; the RTL of both levels (frozen); the testbench
with twelve runs, 99.6% line and 99.0% branch coverage; layout of both levels
through GDS; the whole sign-off at both levels; the project's own checks of
flat timing, clock arrival across levels, scan shift through every chain,
four-state reset, gating, SLVT, utilization, power and IR maps; equivalence of
both routed netlists with the RTL.

Open: the top's mutant bar and its figure record (see `signoff/pending`). One
lane busy meets its power target with only 0.3 points to spare. No fakeram GDS ships with the
kit, so the SRAMs are empty cells in the GDS and the decks treat them as
black boxes. SRAM power and every figure that rests on the SRAMs' typical-only
timing views are estimates.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the model's tests and checks every case, runs the sign-off groups that
need only the sources (`lock`, `design`, `bench`, `coverage`, `mutants`) at
both levels, takes both levels through synthesis, placement, clock trees and
routing at full size, checks the floorplan and scan targets, runs the early
sign-off on both levels, runs the project's own checks on the routed
databases, and proves both routed netlists equal to the RTL.

`make signoff` builds both levels to GDS and runs the whole sign-off, lane
first. Other targets: `make cases` regenerates the test cases, `make checks`,
`make flat-timing`, `make clock-levels`, `make power` and `make ir-map` run
the project's own checks, and `make pictures` draws the levels. Everything is
built under `build/`, which is never committed.

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, and
Python 3 with its standard library.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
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
