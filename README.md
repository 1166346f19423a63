# Pacer

The pacer is the transmit pacing scheduler of a 400G SmartNIC. It keeps the next departure time of
each of 16,384 flows and hands the transmit scheduler the earliest flow whose time has come. It is
built on ASAP7 at 800 MHz as four hardened tree slices (`pacer_slice`, one partition placed four
times) and a top (`pacer`) with the flow table, the successor select, the departure queue and the
APB registers. Each slice holds a radix tree of departure times in nine SRAMs and flops, and the
top holds the flow table in eight SRAMs, 44 macros in all.

![routed top of the release 1.3 candidate](doc/pacer_eco3_routed.png)

The picture is the routed top of the release 1.3 candidate (runs/eco3_round_3.rst): release 1.2's
layout with 148 spare cells connected in metal and vias. Release 1.2's own picture is
`doc/pacer_eco2_routed.png`. The figures below are from commit `df85cb5` and the runs they name.

## Releases

| release | commit | what it is | status | record |
| --- | --- | --- | --- | --- |
| 1.0 | `d466c13` | both levels from the RTL to GDS | signed off at both levels | runs/release_1_0.rst |
| 1.1 | `36d93f0` | release 1.0 with a functional ECO of the top, which keeps departures at their rate through the scrubber's aging round | signed off: `pacer_slice`, `pacer` and `pacer_eco1` | runs/release_1_1.rst |
| 1.2 | `e40bebb` | releases 1.0's slice and 1.1's top with spare cells at both levels, and the top's boundary clock margin restored, as base-layer changes with no change of function | signed off: all five levels, with the release runs of `pacer_slice_eco2` and `pacer_eco2` | runs/release_1_2.rst |
| 1.3 | none | finding C2 of *Pacer design review* fixed as a metal-only change on release 1.2's spares | not released: the rule misses the gap target in the review's cases | runs/late_leaves_4.rst |

Release 1.2 is the current release. No tag names a release, so each is named by its commit. Each
release keeps every port, pin and outline of the one before, and its LEFs and pin lists are byte
for byte those of release 1.0. The netlists, timing views, SPEF and GDS change (*Pacer
integration notes*). `make signoff` from a fresh clone of commit 0647f2a gave SIGNOFF PASS at all
five levels of releases 1.0 to 1.2 and passed every `make checks*` set, in 88 min 10 s.

## Targets and results

The release 1.0 column is from the release run of release 1.0 (runs/release_1_0.rst), the 1.2
columns from that of release 1.2 (runs/release_1_2.rst), and the 1.3 column from sign-off's run of
the candidate's layout (runs/eco3_round_3.rst) and its function check (runs/late_leaves_4.rst).
Every path through an SRAM rests on the typical-only SRAM views, so slack and power figures that
include SRAMs are estimates.

| target | limit | `pacer_slice` 1.0 | `pacer` 1.0 | `pacer_slice` 1.2 | `pacer` 1.2 | `pacer` 1.3 candidate |
| --- | --- | --- | --- | --- | --- | --- |
| setup at SS, func, 1.25 ns, 5% OCV, 35 ps | >= 0 | +107.9 ps | +48.6 ps | +107.8 ps | +32.6 ps | +9.3 ps |
| hold at FF (and every corner), 8 ps | >= 0 | +16.4 ps | +10.5 ps | +17.0 ps | +9.1 ps | +8.9 ps |
| scan shift at 100 MHz, setup at SS | >= 0 | +4.75 ns | +0.77 ns | +4.75 ns | +0.77 ns | +0.77 ns |
| slew at SS | <= 320 ps | passes | passes | passes | passes | passes |
| flat timing of the top with its slices, func and shift, SS and FF | >= 0 | | passes (`make checks`) | | passes (`make checks-eco2`) | passes (`make checks-eco3`) |
| static IR drop per rail | slice 1.0%, top 2.0%, sum 3% | 0.31% (VDD), 0.29% (VSS) | 1.82% (VDD), 1.58% (VSS) | 0.31%, 0.29% | 1.82%, 1.58% | 1.82% (worst rail) |
| SLVT share of cells | <= 28% | 3.8% | 8.0% | 3.8% | 10.3% | as 1.2 |
| clock skew across each slice boundary, SS | <= 62.5 ps (1.2 and 1.3: 52.5 ps) | | 18.3 to 29.5 ps | | 36.3 to 45.8 ps | 36.4 to 46.2 ps |
| outline 1.5:1, long edge south; channels | 12 um | | 536.652 x 357.75 um, 12 um | | the same | the same |
| commands | one per 2 cycles | | 2.000 cycles a command | | 2.000 | 2.000 |
| departures, with commands | one per 5 cycles | | 3.78 cycles a departure | | 3.00 | 3.00 |
| departures through an aging round | one per 5 cycles | | 9.85 (miss, runs/aging_1.rst) | | 3.09 | 3.02 |
| departures after a long hold, late flows in every slice | one per 5 cycles | | | | 3.52 (runs/late_leaves_1.rst) | 3.01 |
| longest run without a departure, a flow due and picks allowed, after a long hold | <= 11 cycles | | | | 41 (runs/late_leaves_3.rst) | 34 (miss) |
| power at TT (estimate) | | 50.8 mW | 248.4 mW | 50.8 mW | 249.4 mW | 249.4 mW |
| cells, spares aside: synthesized, routed | sign-off allows 75,000 (slice), 39,000 (top) | 10,060, 14,647 | 12,927, 18,190 | 10,060, 14,647 | 15,574, 21,979 | 15,558, 21,979 |
| bench coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.6% | 100%, 100% | 100%, 99.6% | 100%, 99.6% |
| mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 100% | 96.7%, 95% | 93.3%, 100% | 93.3%, 100% |

The release 1.1 column, equal to 1.2's in function and timing, is in runs/release_1_1.rst. The
flat-timing, targets and spare rows are the project's own checks (`make checks*`). The cell rows
count no spare cell. 

## Spare cells

Release 1.2 put 4,396 spares and 1,256 ties in 314 groups into the top and 462 spares and 132
ties in 33 groups into the slice (*Pacer specification*, Spare cells), so that no standard cell is
more than 18 um from a group. Each group holds one spare of each of 14 types. The release 1.3
candidate uses 148 of the top's spares and none of the slice's:

| type | used | left at the top |
| --- | --- | --- |
| buf4 | 38 | 276 |
| or2 | 22 | 292 |
| oai21 | 21 | 293 |
| aoi21 | 19 | 295 |
| and2 | 18 | 296 |
| inv1 | 16 | 298 |
| xor2 | 5 | 309 |
| flop | 4 | 310 |
| buf2 | 2 | 312 |
| nor2 | 2 | 312 |
| nand2 | 1 | 313 |
| inv4, ao222, clkbuf | 0 | 314 each |

## Open items

`signoff/pending` holds two rows, both for the unreleased release 1.3. Sign-off's whole run of
the candidate with `--record` ends SIGNOFF OPEN, 28 passed, with those two open
(runs/eco3_round_3.rst):

- The late-leaf rule of release 1.3 misses the gap target in the review's cases now in the bench:
  34 cycles without a departure in a clamped `set_time` burst over two slices and 13 after a
  release (findings LR1 and LR3), and two burst starts left out of the bench carry departures
  past release 1.1's lag bound (runs/late_leaves_4.rst). The review of the lane form also found
  that the `aging` run no longer meets an aging round at 16 ticks a cycle (LN1) and a possible
  chain through configured leaves (LN4), both serious and open (*Pacer design review*, Release
  1.3).
- A fourth rule, in which no `age` blocks a pick, meets 11 cycles in every case of the bench and
  the reviews and passed its review once finding LP1 was fixed (runs/late_leaves_4.rst, with its
  patch beside it). It is not in `eco/` yet: release 1.2's netlist merges the index compares that
  it reads. A netlist study found a metal-only plan of 52 spares and 78 pin moves, proved against
  the RTL only by random simulation; the patch and its layout are still to be made.
- Sign-off's frozen check reads each new V1 on a cell pin as an M1 change (a `tool:` row). The
  GDS comparison of release 1.2's and 1.3's layouts, which finds V0 and M1 unchanged, stands in
  for it (runs/eco3_round_3.rst).
- The candidate's setup and hold at the top (+9.3 and +8.9 ps) lie below release 1.2's. The worst
  setup path reads slice 3's late bit through a spare, and the worst hold path is a release path
  that the router's moves touched (runs/eco3_round_3.rst).
- Release 1.1's setup slack at SS fell from +48.6 to +32.6 ps, and its patch is larger than the
  change needs (runs/eco1_round_1.rst). In the flow's own `flow` mode, which sign-off does not
  time, release 1.2's top reads -23.3 ps.
- Mutant survivors: top mutant 9 in every draw, mutant 30 argued equivalent at the ports, seven
  survivors of the later draws on `pacer_eco1` argued equivalent or timing-only, and slice
  mutants 26 and 109, all without a proof by a tool (runs/bench_mutants_1.rst to
  runs/bench_mutants_7.rst). The half of the lane form's control mutant 92 that leaves a word past
  `QUARTER` unaged has no case (runs/late_leaves_4.rst).
- The slices' `scan_en` hangs on the top's buffer tree, since global placement removes the buffer
  that the floorplan puts there (runs/top_scan_enable_1.rst). The cross-level skew is judged on the
  boundary registers in flat timing (runs/top_cts_2.rst).
- DRC runs on a seeded share of the windows: no run covered a whole die (runs/drc_draws_1.rst to
  runs/drc_draws_3.rst).

## Layout

| level | die (um) | core (um) | SRAMs | utilization |
| --- | --- | --- | --- | --- |
| `pacer_slice` | 101.088 x 176.04 (17,796 um2) | 98.928 x 173.88 | 8 x `fakeram_256x64`, 1 x `fakeram7_64x256` | 52% at the floorplan, 55.6% routed |
| `pacer`, release 1.0 | 536.652 x 357.75 (191,987 um2) | 534.492 x 355.59 | 8 x `fakeram7_2048x39` and 4 slices | 53.5% routed |
| `pacer`, release 1.1 | the same | the same | the same | 53.7% routed |

The slice outline is 52% utilization of its frozen netlist, and the top is the smallest 1.5:1
rectangle that holds the slice row and a slice above an upright flow-table strip. Both derivations
are in `doc/spec.rst`, and `doc/integration.rst` has the pins, supplies and clocks for the chip
integrator.

## Test command

    make ci

`.ci/run` calls it. It runs the benches of both levels with their mutants and coverage, the
directed bench at 2,048 flows per slice, the slice through global placement with its floorplan
and constraint checks, the equivalence of that netlist with the RTL, and the top placed, with
sign-off's early constraint and tap checks on that placement and the floorplan check, and the
bench of release 1.1's patched RTL with its aging runs, and the bench of release 1.3's patched RTL
with the late-leaf cases, its mutants and coverage. It ends with a line `N passed, N failed`.
From a fresh clone of commit f8c14ff, with an empty home folder, it gave `10 passed, 0 failed` in
16 min 23 s, beside a sign-off run on the same machine.

`make signoff` rebuilds every level from the RTL to GDS, runs the sign-off command on each level
and then the project's own checks (`make checks`: reset X simulation, scan shift through every
chain, flat timing, and the targets above that the command does not measure). `make views` builds
the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, one SDC a
mode and the pin list) into `build/handoff`, and `make check-handoff` reads them back. The views
are listed in `doc/integration.rst`. `make signoff` also builds release 1.1's ECO (`make eco`),
signs it off (`signoff/pacer_eco1.toml`) and runs the own checks on it (`make checks-eco1`), and
`make views` writes its views into `build/handoff/pacer_eco1`. In the same way it builds release
1.2's stages (`make eco2-slice`, `make eco2`), signs off both 1.2 levels
(`signoff/pacer_slice_eco2.toml`, `signoff/pacer_eco2.toml`) and runs the own checks on them with
the spare plan check (`make checks-eco2`), and `make views` writes their views into
`build/handoff/pacer_slice_eco2` and `build/handoff/pacer_eco2`. From a clean clone
`make signoff` took 95 min 24 s in release_1_2.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at
every level is signed off. Synthesis, place and route, simulation and equivalence run on the
installed tools named in `tools/README.rst`, inside OpenROAD-flow-scripts with the ASAP7 platform.
Everything that names those tools is kept in `tools/`.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, SRAM models in `rtl/models/` |
| `model/`, `tb/` | reference model and testbenches |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | flow configuration and the floorplan, grid, scan, clock tree and repair scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `eco/` | the RTL and bench changes of releases 1.1 and 1.3 as patches on the released sources |
| `flow/spare_plan.json` | the spare groups, lattice and distance bound of release 1.2 |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own tests and the bad inputs its checks fail on |
