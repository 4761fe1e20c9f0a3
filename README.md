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
built in ASAP7 for 1.2 GHz and timed for sign-off at SS, 0.63 V, 100 C. The lane
`gdec_lane` is hardened once and placed three times under the top `gdec`.

![Routed top: the three lanes stacked in the west, the spine and the merger SRAMs in the east column, the distributor and ring node in the south strip](doc/images/gdec_routed.png)
![Routed lane: the SRAMs in columns, the logic between them](doc/images/gdec_lane_routed.png)

The pictures are the routed top and lane of run 007, drawn by
`scripts/layout_picture.tcl`.

## Status

The block is **not signed off**: the top's sign-off is open on its mutant
bar. Figures of this section come from one build of commit `18ee0f2`
(run 007), made from an empty build folder by `make signoff
SIGNOFF_FLAGS=--record`, unless a row names another source.

- `gdec_lane`: **SIGNOFF PASS** (27 checks pass, the rest not applicable).
- `gdec`: **SIGNOFF OPEN**. 28 checks pass, among them `levels` on the lane's
  run and the outline goal. `mutants` is open at 24 of 30 caught against 26
  (the control draw passes at 16 of 20), and stands in `signoff/pending` with
  its causes.
- The release runs (`make signoff SIGNOFF_FLAGS=--release` on commit
  `5d53563`, the same build) give SIGNOFF PASS for `gdec_lane` (28 checks)
  and SIGNOFF FAIL for `gdec`: 29 checks pass and `mutants` fails, since a
  release allows nothing open.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | >= 0 | lane +26.6 ps, top +7.4 ps (`scan_in[21]` into lane 2 in `func`; the top's own registers close at +41.2 ps flat); flat +11.7 ps, worst functional flat +24.5 ps (inside lane 1) | sign-off, `make flat-timing` |
| Hold at SS and FF | >= 0 | lane +8.9 ps, top +8.3 ps, both at FF; flat +8.1 ps | sign-off, `make flat-timing` |
| Router and DRC violations, LVS | none | 0 and 0 at both levels, LVS clean | sign-off |
| Static IR drop at 1.25 x full load | <= 3% | top 1.55% (VDD), 1.48% (VSS); lane 0.52%, 0.47%; so at most 2.07% at a lane cell (limits 2.4% and 0.6% at 1.25 x) | `make ir-map` on the sign-off runs (run 008) |
| Cycles per context bin | <= 3 | 2.26 | bench `sustained` |
| Cycles per node | <= 30 | 22.23 | bench `sustained` |
| Flops behind clock gates | >= 92% | 99.60% of the block (lane 98.89%, top 97.09%) | `make checks` |
| SLVT share of cells | <= 35% | 6.21% of the block (lane 6.20%, top 6.29%) | `make checks` |
| Flat utilization | 66% | 67.81% routed (taps, tree and repair included) | `make checks` |
| Die of the top (goal) | <= 52,454 um2 | 52,453 um2, 181.224 x 289.440 um | sign-off `goals` |
| SRAM enabled only with an access | `sustained`, `one_lane` | holds: every SRAM wrapper asserts it in every run | bench |
| Idle power | <= 15% of full load | 1.7% (0.629 of 36.591 mW) | `make power` (run 008) |
| One lane busy | <= 40% of full load | 36.4% (13.324 of 36.591 mW) | `make power` (run 008) |
| Placed cells | about 78,000 | 80,688 logic cells over both levels with three lanes (24,123 a lane, 8,319 at the top) | sign-off `all_levels_cells` |

Power is standard-cell power at TT on the final routed netlists with their
extracted parasitics. The lane came out at 24,132 cells against the planned
17,000, so the size rule of the specification set three lanes and 20 SRAMs
instead of four lanes and 26 (`runs/001-first-synthesis.rst`). Three lanes
in two rows could not route at 66% and 1.6:1, so the top stands upright with
the lanes stacked (`runs/004-portrait-floorplan.rst`).

Closed: the specification, interface description and review table; the
reference model and its cases; the RTL of both levels (the lane unchanged
since the freeze at `e6ed1d8`, the top changed twice after it, for the reasons
in the design specification, RTL freeze); the testbench with twelve runs,
99.6% line and 98.9% branch coverage; both levels through the ECO stage and
the GDS; the lane's whole and release sign-off runs; every check of the top's
sign-off but the mutant bar; the project's own checks of flat timing, clock
arrival across levels, scan shift through all 29 chains, four-state reset, the
reset bypass, gating, SLVT, utilization, power and IR maps; the hand-off
views; equivalence of both routed netlists with the RTL.

Open:

- The top's mutant bar: 24 of 30 caught. Mutants 28 and 29 only hold a clock
  gate open, and 16, 18, 24 and 25 change values that are loaded again before
  use; no port shows any of them, and the sign-off's proofs of the last four
  were undecided (`runs/007-closure.rst`).
- No fakeram GDS ships with the kit, so the SRAMs are empty cells in the GDS
  and the decks treat them as black boxes. SRAM power and every figure that
  rests on the SRAMs' typical-only timing views are estimates.

## Hand-off views

`make views` builds into `build/views/`, from the final routed database of
each level, what chip integration takes for the block `gdec`, and `make
signoff` builds them first. A view that cannot be built fails the target.

| View | Files | Corners |
|---|---|---|
| GDS, the lanes' layout merged in; the SRAMs stay empty cells | `gdec.gds` | |
| LEF abstract with pins, obstructions and the M8 and M9 supply straps | `gdec.lef` | |
| Liberty of the extracted block, with the mean clock arrival that the port budgets count from in its comment | `gdec_SS.lib`, `gdec_TT.lib`, `gdec_FF.lib` | SS, TT, FF |
| Netlists without and with fill, taps and supplies | `gdec.v`, `gdec.physical.v`, `gdec_lane.v`, `gdec_lane.physical.v` | |
| Parasitics of each level | `gdec.spef`, `gdec_lane.spef` | the kit's one extraction corner |
| Constraints of `func` and `shift`, as signed off | `gdec.func.SS.sdc` and the like | SS, TT, FF |
| The lane's own abstract and timing views | `gdec_lane.lef`, `gdec_lane_*.lib` | SS, TT, FF |

The Liberty views are written one corner a session, from constraints without
the driving cell. Timing through the SRAMs, SRAM power and the IR drop rest on
the SRAMs' typical-only views and on power estimates, so they are estimates.
The integration notes (`doc/integration.rst`) describe the outline, pins,
port budgets, clocks, resets, scan, power hookup and known limits.

## Release 1.0

Release 1.0 is commit `5d53563`, tagged `v1.0`. It was built from an empty
build folder; `make signoff SIGNOFF_FLAGS=--record` on commit `18ee0f2` (run
007) and the release runs on `5d53563` read the same build; the commits
between them change only the project's own reports, the records and the
documents. **The block is not signed off**: the lane passes its whole and
release runs, and the top fails its release run on the mutant bar alone (24 of
30 caught against 26).

The release holds the RTL of both levels, the testbench, the layout flow to
the GDS with its ECO stage, the sign-off configurations with the locked
limits, the project's own checks, the hand-off views that `make views`
builds, the integration notes and the run records.

Known limits:

- the top's mutant bar (see Open above and `signoff/pending`);
- three lanes and 20 SRAMs where the requirements plan four and 26, from the
  specification's size rule on the measured lane;
- the SRAMs are empty cells in the GDS and black boxes to DRC and LVS;
- timing through the SRAMs, SRAM power, full-load power and IR drop rest on
  the SRAMs' typical-only views and power estimates;
- the power figures leave out glitches, and the IR drop is static only.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the model's tests and checks every case, runs the sign-off groups that
need only the sources (`lock`, `design`, `bench`, `coverage`, `mutants`) at
both levels, takes both levels through synthesis, placement, clock trees and
routing at full size, checks the floorplan and scan targets, runs the early
sign-off on both levels, runs the project's own checks on the routed
databases, and proves both routed netlists equal to the RTL.

`make signoff` builds both levels to GDS and the hand-off views, and runs
the whole sign-off, lane first; `SIGNOFF_FLAGS=--record` writes
`runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars.
Run it from the project's root with `build/` inside the project (a folder or
a link): the top's `levels` check finds the lane's run there, and a lane run
whose build lies outside the project names no GDS among its inputs.

Other targets: `make cases` regenerates the test cases; `make checks` runs
the gating, SLVT, utilization, scan shift, reset and reset bypass checks on
the final databases; `make power` runs the three power workloads on the
final netlists with their parasitics (about seven minutes with `-j3`);
`make flat-timing`, `make clock-levels` and `make ir-map` read the folders of
the last `make signoff`; `make clock-tree-levels` reports the top's clock
arrival by gate; `make views` builds the hand-off views; `make pictures`
draws the routed levels. Everything is built under `build/`, which is never
committed.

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
