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
`gdec_lane` is hardened once and placed three times under the top `gdec`, and
four times under the derivative `gdec_x4`, the same RTL with four lanes and 26
SRAMs.

![Routed top: the three lanes stacked in the west, the spine and the merger SRAMs in the east column, the distributor and ring node in the south strip](doc/images/gdec_routed.png)
![Routed four-lane derivative: the lanes two by two around the spine, the merger SRAMs in the spine, the south strip under the lanes](doc/images/gdec_x4_routed.png)
![Routed lane: the SRAMs in columns, the logic between them](doc/images/gdec_lane_routed.png)

The pictures are the routed top and derivative of run 017 and the lane of run
013, whose layout has not changed since (the ECO of release 1.5 changes only a
few wires), drawn by `scripts/layout_picture.tcl`.

## Status

Neither top is **signed off**: both are open on the mutant bar alone, before
and after the test-pin ECO. The figures of this section come from one build
of commit `db4965a` (run 017, release 1.8), made from an empty build folder
by `make signoff SIGNOFF_FLAGS=--record`, which laid out the lane and both
tops, signed them off, took each through the test-pin ECO, signed the ECOs
off, built both sets of hand-off views and ran every project script on that
build (119 minutes), unless a row names another source. The lane's layout is
release 1.4's, byte for byte.

- `gdec_lane`: **SIGNOFF PASS** (26 checks); its ECO `gdec_lane_eco`:
  **SIGNOFF PASS** (28 checks, `frozen` among them). Their `lock` check had
  no lock folder beside the build's worktree and was not applicable;
  `signoff lock` passed there.
- `gdec` and `gdec_eco`: **SIGNOFF OPEN**, 27 (`lock` not applicable) and 29
  checks pass, among them `levels` on the lane's run of the same kind.
  `mutants` is open at 24 of 30 caught against 26 (the control draw passes
  at 17 of 20).
- `gdec_x4` and `gdec_x4_eco`: **SIGNOFF OPEN**, 27 and 29 checks pass.
  `mutants` is open at 24 of 30, with the same six survivors (the control
  draw passes at 18 of 20).
- The mutant rows of all four top runs stand in `signoff/pending` with their
  causes.

| Target | Limit | `gdec` (three lanes) | `gdec_x4` (four lanes) | Source |
|---|---|---|---|---|
| Setup at SS with 5% OCV | >= 0 | lane +40.4 ps (ECO the same); top +41.3 ps (ECO +42.7); flat +36.4 ps (ECO the same) | top +99.0 ps (ECO +98.8); flat +36.4 ps (ECO the same) | sign-off, `make flat-timing`, `make eco-checks` |
| Hold at SS and FF | >= 0 | lane +8.7 ps, top +7.3 ps, both at FF; flat +21.1 ps at SS, +8.7 ps at FF (ECO: +8.7, +7.4; +20.7, +8.7) | top +7.4 ps at FF (ECO +8.9); flat +10.3 ps at SS, +8.7 ps at FF (ECO +11.5, +8.7) | sign-off, `make flat-timing`, `make eco-checks` |
| Router and DRC violations, LVS | none | 0 and 0, LVS clean | 0 and 0, LVS clean | sign-off, and the route and ECO stages, which fail on a violation |
| Static IR drop at 1.25 x full load | <= 3% | top 1.50% (VDD), 1.46% (VSS); with the lane 1.90%, 1.82% (release 1.3: 1.91%, 1.83%) | top 1.00%, 1.08%; with the lane 1.39%, 1.45% (release 1.3: 1.40%, 1.45%) | `make ir-map` on the sign-off runs |
| Cycles per context bin | <= 3 | 2.26 | 2.27 | bench `sustained` |
| Cycles per node | <= 30 | 22.23 | 22.71 (`unbalanced`: 35.09) | bench `sustained`, `unbalanced` |
| Lanes decoding in the full-load window | >= 75% | 79.3% | 77.5% | bench `sustained` (`busy_share`) |
| Flops behind clock gates | >= 92% | 99.60% of the block (98.89% of the lane, 97.09% of the top) | 99.67% of the block | `make checks` |
| SLVT share of cells | <= 35% | 8.90% of the block (4.30% of the top's cells) | 9.10% of the block (5.34% of the top's cells) | `make checks` |
| Flat utilization | 66% at RTL freeze | 65.13% routed, area recovered inside the fixed outline | 64.98% routed, the same | `make checks` |
| Die (goal) | 52,454 and 68,700 um2 | 52,453 um2, 181.224 x 289.440 um | 68,674 um2, 331.182 x 207.360 um | sign-off `goals` |
| SRAM enabled only with an access | `sustained`, `one_lane` | holds | holds | bench (every SRAM wrapper asserts it) |
| Full-load power | at most 31.10 and 40.19 mW | 18.594 mW (release 1.3: 19.152) | 23.780 mW (release 1.3: 24.470) | `make power` |
| Idle power | <= 15% of full load | 3.4% (0.640 mW) | 2.8% (0.676 mW) | `make power` |
| One lane busy | <= 40% of full load (release 1.4: 38.0% at `gdec`) | 39.0% (7.243 mW) | 30.4% (7.238 mW) | `make power` |
| Placed cells | about 78,000 | 68,357 over both levels (20,543 a lane) | 89,502 | sign-off `all_levels_cells` |
| Clock gate test pins on `scan_en` (release 1.5) | all | all, by the ECO (none left on `test_mode`) | all | ECO stage |
| Stuck-at test coverage (ECO netlists) | at least 95% at every level, repeatable | lane 95.06%; top 97.08%; block 95.27%; every sampled item of each set agrees with the simulation | top 97.28%; block 95.26%; the same | `make eco-coverage`, `make coverage-block`, `make atpg-check` |
| Bank-gate ENA faults behind the SRAMs (release 1.6) | each detected or proved undetectable | all 288 of the lane's bank-gate ENA faults detected | the same lane | `make eco-coverage` (run 015) |
| Reset pulse that holds no clock edge | resets its domain as a longer one does | no stale point, ready or ring byte leaves the block | the same | bench `reset_core`, `reset_ring` |

Power is standard-cell power at TT on the final routed netlists with their
extracted parasitics. Full load is the `sustained` run, whose case holds three
street slices for each lane, so that every lane decodes through the window
(design specification, Throughput). The full-load targets are 15% under
release 1.2 (design specification, Lane power recovery). The lane came out at
24,132 cells against the planned 17,000, so the size rule of the
specification set three lanes and 20 SRAMs for the released block
(`runs/001-first-synthesis.rst`). Three lanes in two rows could not route at
66% and 1.6:1, so that top stands upright with the lanes stacked
(`runs/004-portrait-floorplan.rst`). The derivative has the planned four lanes
two by two around a spine (`runs/009-four-lanes.rst`), and its full-load
figures come from its own four-lane case (`runs/010-full-load.rst`).

Closed: the specification, interface description and review table; the
reference model and its cases; the RTL (the lane unchanged since the freeze at
`e6ed1d8`, the top changed for the reasons in the design specification, RTL
freeze, and since release 1.0 in the source of its lane count, its module
name and the reset masks of three outputs); the testbench with twelve runs a
level, whose reset runs now also give pulses that hold no clock edge; every
level through the ECO stage and the GDS, with route and ECO stages that fail
on a router violation, an antenna or wiring fault or an unlisted negative
slack; the register-bank gates
of the lane and of both tops; the lane's SRAM clocks and the lane pin delays
that the tops' clock stage derives; clock cells kept off the rails beside
the SRAMs that are fed from one end, with the drop over both levels back at
release 1.3's figures; the lane's whole sign-off; every check of both tops' sign-off but the
mutant bar; the project's own checks of flat timing (failing on an unlisted
negative slack), clock arrival across
levels, scan shift through all chains (29 and 37), four-state reset, the reset
bypass, gating, the bank gates' enables, SLVT, utilization, power and IR maps
at both tops; the hand-off views, each named after its level; equivalence of
every routed netlist with the RTL; the metal-only ECO of release 1.5 at all
three levels, with every gate's test pin on `scan_en`, its sign-off, checks
and equivalence; the ECO's hand-off views; stuck-at coverage before and
after at every level from a generator whose limits are counts, with
RAM-sequential patterns through the SRAMs, repeatable byte for byte at one
and at different thread counts, and every sampled pattern and fault of all
six sets in agreement with the simulation of the final netlists; the block
figures of both tops; one `make signoff` that runs the sign-off and every
project script.

Open:

- The mutant bar of both tops: 24 of 30 caught. Mutants 28 and 29 only hold a
  clock gate open, and the other four (lane 2's occupied and select_slot, the
  distributor's tag reset, the write sender's clear) change values that are
  loaded again before use; no port shows any of them, and the sign-off's
  proofs were undecided (`runs/007-closure.rst`, `runs/009-four-lanes.rst`).
- Two mutants of the control draw survive at both tops although the draw
  passes: one loads a value that is already 0 (98 at `gdec`, 101 at
  `gdec_x4`), and one changes `m_axis_tlast` only while `m_axis_tvalid` is
  low, which AXI4-Stream leaves free (91 and 93; `runs/010-full-load.rst`).
  A third at `gdec`, 107, holds lane 1's slice gate open, which no port shows
  (`runs/017-reset-pulses.rst`).
- No fakeram GDS ships with the kit, so the SRAMs are empty cells in the GDS
  and the decks treat them as black boxes. SRAM power and every figure that
  rests on the SRAMs' typical-only timing views are estimates.
- The stuck-at generator's results repeat byte for byte at 4 threads
  (run 016), but the repeat at another thread count was not completed for
  release 1.7: a run at 2 threads reached the same RAM-sequential patterns,
  then passed its time limit under load (`runs/016-unknown-clocks.rst`).
- The sign-off's own power figure rose by 0.02% to 0.03% at every level in
  run 016 with no layout change, most likely because the SRAM models now
  treat unknown inputs more strictly; it was not traced. The lane's figure
  in run 017 is run 016's.
- One lane busy takes 39.0% of full load at `gdec` (38.6% at best, run
  012), over release 1.4's target of 38.0%: the top's largest banks load on
  the lanes' pins or on `m_axis_tready` and stay ungated (`signoff/pending`,
  `runs/012-top-power-clocks.rst`).

## Hand-off views

`make views` builds what chip integration takes for the block `gdec` and for
the derivative `gdec_x4`, from the final routed database of each level, in two
sets with the same rules, and `make signoff` builds both. The released set is
built from the ECO's databases into `build/eco/views/`; its tops take the
lane ECO's LEF, Liberty and GDS. The base set is built from the base
databases into `build/views/`. The SDC views keep the reset pins' 1.6 ns
bound, with only `ring_rst_n` to `ring_out_valid` excluded in `func` (release
1.8), and the Liberty views of run 017 hold arcs from each reset pin to the
outputs that it clears. `make eco-views` and
`make base-views` build one set, and `make eco-views-top` or
`make eco-views-x4` one top with its lane. A view that cannot be built fails
the target, and so does a view whose top (netlist module, LEF macro, Liberty
cell, GDS top cell, SPEF design or SDC current design) is not the level's own
name. The derivative's files are named `gdec_x4` in place of `gdec`
(`gdec_x4.gds`, `gdec_x4_SS.lib` and so on), and hold the module `gdec_x4`,
which the define `GDEC_X4` of its design file selects. Each set holds:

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

## Release 1.8

Release 1.8 mends the reset masks of three outputs. `s_axis_tready`,
`m_axis_tvalid` and `ring_out_valid` were masked with the reset pins, whose
flops behind them clear only at the next clock edge, so a reset pulse that
held no clock edge let a stale point, a ready of an input stage in reset or
the last forwarded ring byte out at the pin's rise. Each output is now masked
by the synchronized reset of the unit behind it, which the pin clears at once
and which rises only after its synchronizer has counted its edges
(interface description, Resets). The testbench's reset runs give such pulses
and fail on the top before the mend. The false path from both reset pins to
every output is gone from `func`: the pins' paths into the synchronizers keep
the 1.6 ns bound and the synchronizers' paths out are timed in the port
budgets. Only `ring_rst_n`'s path to `ring_out_valid` through the bypass
multiplexer that `test_mode` 0 closes stays excluded, since its 4.5 ns output
delay leaves no room under 1.6 ns, and in `shift` the false path names the
three outputs alone. The route, ECO and flat timing stages now fail on a
router violation, an antenna or wiring fault or a negative slack that
`signoff/pending` does not list, each shown failing on a bad input in CI
(`runs/017-reset-pulses.rst`).

The lane's RTL, constraints and layout are unchanged. Both tops were laid out
again, and the test-pin ECO of release 1.5 ran on their new base layouts, so
no script or patch of an earlier ECO fell out of use.

| Target | Release 1.7 (run 016) | Release 1.8 (run 017) |
|---|---|---|
| core reset pulse of 100 to 630 ps between two edges | stale point or ready at the rise (6 of 6 pulses each) | outputs low until the synchronized release |
| ring reset pulse of 0.2 to 9 ns between two edges | last byte forwarded again at edge 1 | first byte forwarded is the one taken at edge 3 |
| false path from the reset pins | to every output, in both modes | `ring_rst_n` to `ring_out_valid` in `func`, the three masked outputs in `shift` |
| route and ECO stages, flat timing | print their figures | fail on violations, faults and unlisted negative slack |
| sign-off setup, `gdec` and its ECO | +68.7, +64.2 ps | +41.3, +42.7 ps |
| sign-off setup, `gdec_x4` and its ECO | +95.5, +95.3 ps | +99.0, +98.8 ps |
| sign-off hold at FF, tops and ECOs | +7.8, +8.0, +8.0, +8.0 ps | +7.3, +7.4, +7.4, +8.9 ps |
| flat setup, hold at SS and FF, `gdec_x4` | +36.4, +18.4, +8.6 ps | +36.4, +10.3, +8.7 ps |
| full load, one lane at `gdec` | 18.655 mW, 38.7% | 18.594 mW, 39.0% |
| full load, one lane at `gdec_x4` | 24.066 mW, 30.8% | 23.780 mW, 30.4% |
| tops' coverage, ECO; block coverage | 97.42%, 97.41%; 95.31%, 95.27% | 97.08%, 97.28%; 95.27%, 95.26% |
| CI on a clean clone | 36.6 min beside the record run | 45.8 min beside the record run |

Release 1.8 is commit `db4965a`. Run 017 was made from an empty build folder
on it by `make signoff SIGNOFF_FLAGS=--record`. The commits after it hold
the run record, `runs/signoff.csv` as the record run wrote it, the pictures,
`signoff/pending` and the documents. The release runs (`--release`) of the
three ECO levels followed on the same build: the lane passes (30 checks), and
`gdec_eco` and `gdec_x4_eco` fail on the mutant bar alone (30 checks pass
each). Those of the base levels pass the lane (28 checks) and fail `gdec`
and `gdec_x4` on the mutant bar alone (29 checks pass each).

## Release 1.7

Release 1.7 corrects the stuck-at test generator and its simulation check and
changes nothing of the layout: `git diff c9258d4 -- rtl/ flow/ constraints/
designs/ eco/test_pins.tcl eco/test_pins.patch` is empty. Release 1.6's
six-pulse patterns expected flops behind a bank gate with an unknown enable
to keep their value through the pulse, where the data equalled the state.
The kit's flop model turns such a flop unknown once its data changes while
the clock is unknown, so the simulation gave x. A trace of one pattern, pin
by pin and frame by frame on both sides, found that flop as the first
difference (`runs/016-unknown-clocks.rst`). The generator now takes whatever
a pulse of unknown clock reaches as unknown. The SRAM models make unknown
every word that a write of unknown clock, enable or address may hit, and
the generator and the check share one definition of an SRAM read.

| Target | Release 1.6 (run 015) | Release 1.7 (run 016) |
|---|---|---|
| lane stuck-at test coverage, ECO | 95.00%, not confirmed | 95.06%, confirmed |
| tops' coverage, ECO | 97.45%, 97.42%, not confirmed | 97.42%, 97.41%, confirmed |
| block coverage, ECO | 95.26%, 95.21% | 95.31%, 95.27% |
| `make atpg-check`, ECO sets | fails at every level (lane 16 of 141 items) | passes at every level, 20 RAM-sequential patterns in each sample |
| lane's SRAM shadow left (SR) | 9,272 of 20,879 | 9,164 of 20,879 |
| patterns, lane, `gdec`, `gdec_x4` | 3,636, 795, 819 | 3,746, 810, 823 |
| sign-off | six runs, then scripts by hand | `make signoff` runs the six runs and every project script, one verdict line each |
| release runs (`--release`) of the ECO levels | not repeated | lane PASS (30 checks); `gdec` and `gdec_x4` FAIL on mutants alone (30 pass each) |
| sign-off power figure (`runs/signoff.csv`) | run 014's | up 0.02% to 0.03% at every level, for example 112.067 to 112.088 mW at `gdec` |
| CI on a clean clone | 27.5 min, idle | 36.6 min beside the record run |

Every one of the 32 verdicts of `make signoff` in run 016 was PASS, or OPEN
for the four top runs on the mutant bar, and the target passed. The base
sets (release 1.4's netlists) were checked in the simulator for the first
time and agree too, their tops holding 11 and 9 RAM-sequential patterns in
all. The ECO lane gave the same results byte for byte at 4 threads in two
builds. A third run at 2 threads reached the same 172 RAM-sequential
patterns and 11,939 detections, then passed its 2-hour limit under load, so
the repeat at another thread count is not complete for release 1.7.

The sign-off's power figure moved although no layout changed. The SRAM
models are the only input of the sign-off that changed since run 015, and
this release changes what they do with unknown inputs, which is the likely
cause. It was not traced further. The project's own power figures (`make
power`) are unchanged.

Release 1.7 is commit `e629071`. Run 016 was made from an empty build folder
on it by `make signoff SIGNOFF_FLAGS=--record`, and the release runs of the
three ECO levels followed on that build. The release runs of release 1.4's
three levels were not repeated.

## Release 1.6

Release 1.6 changes the stuck-at test generator, the hand-off views and
nothing of the layout: `git diff 52f1adb c9258d4 -- rtl/ flow/ constraints/
designs/ eco/test_pins.tcl eco/test_pins.patch` is empty, so the released
layout and views are still release 1.5's ECO, and every sign-off figure is
run 014's. The generator's limits are now counts only (solver conflicts,
encoded cells, rounds, faults), so a rerun gives the same patterns and
classes byte for byte. It sets the SRAMs' shadow apart and fills it with
RAM-sequential patterns: captures of six pulses in which each SRAM reads back
a word written earlier in the capture, the rest of the load random, made
eight at a time from one SAT encoding and fault-simulated on the whole shadow.
The lane's queue and atlas SRAMs cannot read back their own write in fewer
than five pulses, which is why release 1.5's three-pulse search never reached
them (`runs/015-sram-patterns.rst`).

| Target | Release 1.5 (run 014) | Release 1.6 (run 015) |
|---|---|---|
| lane stuck-at test coverage, ECO | 92.10%, wall-clock budget | 95.00%, the same from three runs at 4 and 6 threads; not confirmed by the simulation check on six-pulse patterns |
| tops' coverage, ECO | 97.42%, 96.25% | 97.45%, 97.42% |
| block coverage, ECO (lane counted once for each lane) | - | 95.26% (`gdec`), 95.21% (`gdec_x4`) |
| lane's SRAM shadow left (SR) | 14,660 | 9,272 of 20,879 |
| bank-gate ENA faults behind the SRAMs | 22 not decided | all detected (288 of 288 DT) |
| undecided (UD) at lane, `gdec`, `gdec_x4` | 101, 64, 3 | 100, 111, 103, each a search past its 5,000 conflicts |
| patterns and shift cycles, lane, `gdec`, `gdec_x4` | 3,287, 768, 802; 1.86, 0.43, 0.45 million | 3,636, 795, 819; 2.05, 0.45, 0.46 million |
| ECO hand-off views | GDS, DEF, SPEF; lane LEF and Liberty | every view at every level, in `build/eco/views/` |
| CI on a clean clone | 46 min under load | 27.5 min on an idle machine |
| sign-off, slack, power, IR, frozen | run 014 | unchanged (`runs/signoff.csv` as run 014 left it) |

The lane meets its 95% target by six faults (178,343 of 187,723). What stays
in its shadow lies mostly on the read side of the queue SRAMs (5,952 faults),
where by the RTL a stream's entry slots 2 and 3 fill only from a second row
read after the level swap, which six pulses seldom reach. The independent
simulation check disagrees with 16 of the 17 six-pulse patterns that it drew
at the lane, and with some at each top. The tops' figures rest on six-pulse
patterns too (33 at `gdec`, 26 at `gdec_x4`), so none of these figures was
confirmed; release 1.7 found the cause.

Release 1.6 is commit `c9258d4`. Run 015 was made from an empty build folder
on it by `make signoff SIGNOFF_FLAGS=--record`, followed by the checks, the
coverage runs and `make atpg-check` on that build.

## Release 1.5

Release 1.5 moves the test pin of every clock gate, the RTL's and the ones
that synthesis infers, from `test_mode` to `scan_en`, so that a stuck-at test
sees the gates' enables, and measures the block's stuck-at coverage before and
after. Release 1.4's layouts stand as handed off, so the change is a
metal-only ECO of each routed database (`eco/`): `rtl/`, the flow and the
constraints are release 1.4's, the RTL change is a patch that make applies to
a copy, and each ECO level has its own sign-off configuration with a
`[frozen]` table. Each ECO stage checks release 1.4's digests before it edits,
moves whole branches of the `test_mode` tree that feed only test pins and
single pins elsewhere onto the nearest `scan_en` net, and routes only the
changed nets with every other wire held. No cell is added, moved or resized,
and outside the rerouted nets each ECO's DEF is byte for byte release 1.4's
(`runs/014-test-pins-eco.rst`).

| Target | Release 1.4 (run 013) | Release 1.5 (run 014) |
|---|---|---|
| gate test pins on `test_mode` | all (152 a lane, 85 at `gdec`, 90 at `gdec_x4`) | none: all on `scan_en` |
| pins moved, nets rerouted (lane, `gdec`, `gdec_x4`) | - | 25, 48, 55 pins; 2, 39, 50 nets; 0 cells changed |
| base layers, pins, pin order, outline | - | unchanged at every level (`frozen`) |
| slew and load on rewired nets, case lifted | - | no violation before and after routing |
| sign-off | lane PASS, tops open on the mutant bar | the same, before and after the ECO |
| lane setup at SS, hold at FF | +40.4, +8.7 ps | +40.4, +8.7 ps |
| tops' setup at SS, hold at FF | +68.7, +7.8 ps; +95.5, +8.0 ps | +64.2, +8.0 ps (missed by 2.5 ps); +95.3, +8.0 ps |
| flat setup at SS, hold at SS and FF, `gdec` and `gdec_x4` | +36.4, +21.3, +8.2; +36.4, +18.4, +8.6 ps | +36.4, +20.9, +8.1; +36.4, +18.4, +8.6 ps |
| power at three loads, IR, cycles, gating, SLVT | run 013 | within 0.01% of run 013 |
| stuck-at test coverage (at least 95% after), lane, `gdec`, `gdec_x4` | 91.92%, 96.42%, 96.67% | 92.10% (missed), 97.42%, 96.25% |
| enable (ENA) faults detected or proved redundant | none detectable in capture (PB) | all but 22 of the lane's 288 bank-gate faults, which lie in the SRAMs' shadow |
| patterns and shift cycles, lane, `gdec`, `gdec_x4` | 3,047, 673, 762; 1.72, 0.38, 0.43 million | 3,287, 768, 802; 1.86, 0.43, 0.45 million |

The `gdec` ECO's setup figure is 4.5 ps under release 1.4's on the same
port paths with the same cells and delays: their input budget counts from the
register nearest the top's mean clock arrival, and the rerouted nets moved the
mean far enough for another register, 4.5 ps later, to be chosen. It stood
in `signoff/pending` until release 1.8, whose `gdec` ECO gains 1.4 ps on its
base.

Release 1.5 is commit `52f1adb`; the commits after it hold the coverage's
generator and check, which touch no signed-off input, the records and the
documents. Run 014 was made from an empty build folder on `52f1adb`, and the
coverage runs on that build with the generator of `3216317`. The release runs (`--release`) of the ECO on
the same build pass the lane (30 checks) and fail both tops on the mutant bar
alone (30 checks pass each). Continuous integration passed on a clean clone of
`3216317` in 46 minutes, beside the coverage runs.

## Release 1.4

Release 1.4 fixes the lane's SRAM clocks and the alignment of the lanes'
clocks at the tops, and gates the tops' register banks, with the RTL,
workload, throughput, outlines and names of release 1.3. Each lane SRAM now
has a clock buffer of its own, hung from the net of its unit's tree that
gives the best of both sides' slack, and the lane's setup rose from +19.7 to
+41.1 ps at sign-off. The lane's views carry the clock arrival of its
boundary registers, and the tops' clock stage derives the delay ahead of each
lane pin from them, after the tree, on the global routes and on the extracted
routes; no count is set by hand. Flat setup rose from +18.3 to +36.4 ps.
Synthesis gates the tops' banks with their own exception list (55 and 58
gates), and the top's own power at full load fell from 3.020 to 2.601 mW at
`gdec` and from 3.389 to 3.084 mW at `gdec_x4` (`runs/012-top-power-clocks.rst`).
The clock stage moves every clock cell off the rail stubs beside the SRAMs,
where the first build of the release (run 012) had its worst drop points,
and the drop over both levels is back at release 1.3's figures or under
them (`runs/013-ir-rail-stubs.rst`).

| Target | Release 1.3 | Release 1.4 |
|---|---|---|
| one lane busy at `gdec` (at most 38.0%) | 38.9% | 38.7% (best 38.6%, run 012), missed |
| the top's own power at full load, `gdec`, `gdec_x4` | 3.020, 3.389 mW | 2.601, 3.084 mW |
| full load and one lane at `gdec_x4` | 24.470 mW, 7.549 mW (30.9%) | 24.066 mW, 7.417 mW (30.8%) |
| idle, `gdec` and `gdec_x4` | 0.627, 0.698 mW | 0.612, 0.658 mW |
| lane setup at SS, hold at FF (+26.6, +8.0) | +19.7, +8.0 ps | +40.4, +8.7 ps |
| delay ahead of a lane clock pin | set by hand | derived by the clock stage (none at `gdec`, one `BUFx2` a lane at `gdec_x4`) |
| flat setup, hold at SS and FF (worst of both tops) | +18.3, +7.3, +8.0 ps | +36.4, +18.4, +8.2 ps |
| cycles a node and a bin | 22.23, 2.26 | the same |
| IR over both levels, `gdec` and `gdec_x4` (not above release 1.3) | 1.91%/1.83%, 1.40%/1.45% | 1.90%/1.82%, 1.40%/1.45% |
| flops behind gates, SLVT share | 99.60%, 7.21% | 99.60%, 9.05% |

Release 1.4 is commit `a1fa6b1`, tagged `v1.4`. It was built from an empty
build folder, and `make signoff SIGNOFF_FLAGS=--record` and the project's
checks ran on that build (run 013). **Neither top is signed off**: the lane
passes (27 checks), and `gdec` and `gdec_x4` are open on the mutant bar alone
(28 checks pass each). The release runs (`SIGNOFF_FLAGS=--release`) on the
same build pass the lane (28 checks) and fail both tops on the mutant bar
alone (29 checks pass each). Continuous integration passed on a clean clone
of `a1fa6b1` in 20 minutes 56 seconds. The first build of the release, commit
`8c434e6` (run 012), missed the drop target and is not the release.

## Release 1.3

Release 1.3 recovers the lanes' clock power at full load with the function,
workload, throughput, outlines and names of release 1.2. Synthesis gives each
bank of 8 to 32 lane register bits that share a load enable a clock gate of
its own (144 gates over 3,286 bits), and the RTL, the locked bench and its
cases are unchanged. A busy lane falls from 11.151 to 5.370 mW at TT, and full
load from 36.591 to 19.152 mW at `gdec` and from 47.288 to 24.470 mW
at `gdec_x4`. Banks whose enable comes straight from a lane input keep their
multiplexers, and `make checks` holds every inferred gate's enable to the
lane's own registers. Closing the tops on the new lane moved the scan ports of
lane 2's chains at `gdec` to the east edge beside lane 2, fixed the
derivative's outline at release 1.1's, kept cells off the rail stubs east of
its SRAM stack, held the input buffers through the repairs, and put buffers
ahead of each lane's clock pin at both tops (`runs/011-lane-power.rst`).

Release 1.3 is commit `d2f0d39`, tagged `v1.3`. It was built from an empty
build folder, and `make signoff SIGNOFF_FLAGS=--record` and the project's
checks ran on that commit (run 011). **Neither top is signed off**: the lane
passes (27 checks), and `gdec` and `gdec_x4` are open on the mutant bar alone
(28 checks pass each, 24 of 30 mutants caught against 26). Continuous
integration passed on a clean clone of `d2f0d39` in 20 minutes 39 seconds,
run at low priority beside the sign-off. The release runs
(`SIGNOFF_FLAGS=--release`) were not run for this release.

## Release 1.2

Release 1.2 measures the four-lane derivative at full load and gives it its
own name. The sustained run takes a case written for the lane count and fails
when the lanes decode in less than 75% of its window, so the derivative's
full-load power, its idle and one-lane shares, the IR drop and the node rate
come from a window in which every lane is busy. The derivative's netlists and
views are named `gdec_x4`, and `make views` checks every view's name. The
`unbalanced` run's second check and the `NODES` counter past 16 bits were seen
to fail on bad inputs. No logic, floorplan or flow setting changed, and the
three-lane block's figures stand (`runs/010-full-load.rst`).

Release 1.2 is commit `0f839c1`, tagged `v1.2`. It was built from an empty
build folder, and `make signoff SIGNOFF_FLAGS=--record` and the project's
checks ran on that commit (run 010). **Neither top is signed off**: the lane
passes (27 checks), and `gdec` and `gdec_x4` are open on the mutant bar alone
(28 checks pass each, 24 of 30 mutants caught against 26). Continuous
integration passed on a clean clone of `0f839c1` in 20 minutes 26 seconds.
The release runs (`make signoff SIGNOFF_FLAGS=--release`) on `0f839c1` read
the same build: the lane passes (28 checks), and `gdec` and `gdec_x4` each
fail on the mutant bar alone (29 checks pass each).

## Release 1.1

Release 1.1 adds the four-lane derivative `gdec_x4` beside the released block:
the frozen RTL at four lanes, four copies of the released lane (its database,
GDS, LEF and Liberty views unchanged), 26 SRAMs and its own outline, with its
layout flow, sign-off configuration and locked limits, bench runs at four
lanes, project checks and hand-off views. The three-lane block stays the
default build and its figures stand.

Release 1.1 is commit `4b8e059`, tagged `v1.1`. It was built from an empty
build folder; `make signoff SIGNOFF_FLAGS=--record` ran on commit `072dd6d`
(run 009), the project's checks on commit `3a25e37`, and the release runs
(`make signoff SIGNOFF_FLAGS=--release`) on `4b8e059`, all on the same build.
The commits between them change only the project's checks, the tools'
command lines, the records and the documents. **Neither top is signed off**:
the lane passes its release run (28 checks), and `gdec` and `gdec_x4` each
fail theirs on the mutant bar alone (29 checks pass, 24 of 30 mutants caught
against 26). Continuous integration passed on a clean clone of `3a25e37` in
18 minutes 41 seconds.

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
all three levels, takes every level through synthesis, placement, clock trees
and routing at full size, checks the floorplan and scan targets, runs the
early sign-off on every level, runs the project's own checks on the routed
databases, and proves every routed netlist equal to the RTL. It then takes
each level through the ECO of release 1.5, runs the ECO's `lock`, `design`
and `bench` groups, and proves each ECO netlist equal to the patched RTL.
Last it runs the stuck-at generator on its three small cases, one with an
SRAM and a RAM-sequential pattern through the SRAM's model and one with a
flop behind a clock gate whose enable is SRAM data, checks every pattern and
fault of each in the simulator, runs the generator twice on the SRAM case
and compares the digests of the results, and shows each of these checks, and
the block coverage sum, failing on a bad input (release 1.6's results on the
gate case among them). It also shows the verdicts of the route and ECO
stages and of flat timing failing on bad inputs (`make route-checks-bad`,
`make flat-timing-bad`). The route and ECO stages of every level fail on a
router violation, an antenna or wiring fault, and the ECO stages on a
negative slack that `signoff/pending` does not list. It took 45.8 minutes on
a clean clone of `db4965a` beside the record run of release 1.8 (load 13 to
19 on 15 cores).

What `make signoff` runs and CI does not: the whole sign-off of the six
levels (CI runs only the groups above, before and after the ECO), the GDS of
every level, the hand-off views, and the project's scripts on the full-size
levels of both sets. These are `make checks`, `make power`,
`make flat-timing`, `make clock-levels`, `make ir-map`, `make eco-checks`,
`make eco-equivalence`, and the coverage runs with `make coverage-block` and
`make atpg-check`.

The base levels and the ECO build side by side. `make gds views` and the
first three runs of `make signoff` build the base levels from `rtl/`, the
flow and the constraints: the lane exactly as release 1.4 built it, and the
tops as release 1.8 lays them out. `make eco` takes each of those databases
through the ECO into `build/eco/`, after checking them against the digests
in `eco/start.sha256`; the patched RTL is `build/eco/rtl`, which the ECO's design
files name, so the ECO's sign-off runs with `build/` as the build folder.
`make eco-signoff` signs the three ECO levels off, and `make eco-checks` and
`make eco-equivalence` run the project's checks and the equivalence proofs on
them. `make coverage` measures stuck-at coverage on the base netlists
(`build/coverage/base`), `make eco-coverage` on the ECO's after `make
eco-checks` has written them (`build/coverage/eco`), `make coverage-block`
sums a set's levels into the figure of each block, and `make atpg-check`
replays samples of a set in the simulator. The generator's limits are counts,
so a run repeats at the same `ATPG_THREADS` (4 unless given);
`make atpg-repeat ATPG_REPEAT_NETLIST=... ATPG_REPEAT_CHAINS=...` runs it
twice on one netlist and compares the results.

`make signoff` builds every level to GDS and both sets of hand-off views,
and runs the whole sign-off of `gdec_lane`, `gdec` and `gdec_x4` in turn,
then of their ECOs. Beside these runs it starts each script once what it
reads is there, with three jobs at once, so that about 15 threads are busy.
Every run and script goes on whatever the others gave and keeps its log and
verdict in `build/signoff/scripts/`. Make prints a line for each (for
example `signoff: gdec OPEN` or `signoff: checks FAIL (log
build/signoff/scripts/checks.log)`), and fails if any of them failed.
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` and
`SIGNOFF_FLAGS=--release` applies the release bars. Run it from the project's
root with `build/` inside the project (a folder or a link): the tops' `levels`
check finds the lane's run there, and a lane run whose build lies outside the
project names no GDS among its inputs. The stage sums hold the content of
their inputs and not their paths, so a second checkout with the same build
folder reuses what is built.

Other targets: `make cases` regenerates the test cases; `make checks` runs
the gating, SLVT, utilization, scan shift, reset and reset bypass checks on
the final databases and the check of the lane's inferred gates on its
netlist; `make power` runs the three power workloads on the final netlists
with their parasitics (about five minutes with `-j6`) and fails on a missed
target, and `make gate-duty` then gives the load duty of each of the first
lane's gates;
`make flat-timing`, `make clock-levels` and `make ir-map` read the folders of
the last `make signoff`; `make clock-tree-levels` reports the tops' clock
arrival by gate; `make views` builds both sets of hand-off views and checks
their names (`make eco-views` the released set alone); `make pictures` draws the routed levels. Each of these covers both
tops; a target ending in `-top` or `-x4` (for example `make power-x4`) runs
one of them. `make bench-run BENCH_LEVEL=gdec_x4 BENCH_ARGS="+test=sustained"`
runs one bench test on a top's RTL in the simulator, and `+case=NAME` in
`BENCH_ARGS` gives it another case. Everything is built under `build/`, which
is never committed.

The project needs the machine's `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, and
Python 3 with its standard library, `patch`, and g++ with the CaDiCaL SAT
library (Debian's `libcadical-dev`) for the stuck-at generator.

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
| `eco/` | the ECO of release 1.5: RTL patch, layout script, start digests and make rules |
| `atpg/` | stuck-at test generator and fault simulator, and the make rules of it and of its check |
| `tools/` | everything that names the tools, with their versions |
