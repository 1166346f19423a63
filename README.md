# Pacer

The pacer is the transmit pacing scheduler of a 400G SmartNIC. It keeps the next departure time of
each of 16,384 flows and hands the transmit scheduler the earliest flow whose time has come. It is
built on ASAP7 at 800 MHz as four hardened tree slices (`pacer_slice`, one partition placed four
times) and a top (`pacer`) with the flow table, the successor select, the departure queue and the
APB registers. Each slice holds a radix tree of departure times in nine SRAMs and flops, and the
top holds the flow table in eight SRAMs, 44 macros in all.

![routed top of release 1.2](doc/pacer_eco2_routed.png)

## Releases

| release | commit | what it is | status | record |
| --- | --- | --- | --- | --- |
| 1.0 | `d466c13` | both levels from the RTL to GDS | signed off at both levels | runs/release_1_0.rst |
| 1.1 | `36d93f0` | release 1.0 with a functional ECO of the top, which keeps departures at their rate through the scrubber's aging round | signed off: `pacer_slice`, `pacer` and `pacer_eco1` | runs/release_1_1.rst |
| 1.2 | `e40bebb` | releases 1.0's slice and 1.1's top with spare cells at both levels, and the top's boundary clock margin restored, as base-layer changes with no change of function | signed off: all five levels, with the release runs of `pacer_slice_eco2` and `pacer_eco2` | runs/release_1_2.rst |

Release 1.3, the fix of finding C2 (*Pacer design review*) as a metal-only change on release
1.2's spare cells, is not released: the late-leaf cases are in the bench and show the stall on
release 1.1 (runs/late_leaves_1.rst), and three rules were built and reviewed. The third answers
the second review (drop-then-hold lag 1.250 x 2^24, configured flows 11 cycles), but its review
found a backlog in one slice that passes its window and chains again, and 12 to 13 cycles for the
first pick after a release (*Pacer design review*, Release 1.3, LR1 and LR3; runs/late_leaves_3.rst).
Its lane form stands in `eco/` and maps onto 121 spares; sign-off read setup 0.7 ps short at SS and
62 pins over the slew limit (runs/eco3_round_2.rst). The metal-only stage and its checks are in the make files, outside
`make signoff`. `make signoff` from a fresh clone of commit 0647f2a gave SIGNOFF PASS at all five
levels of releases 1.0 to 1.2 and passed every `make checks*` set, in 88 min 10 s.

No tag names a release, so each is named by its commit. The commits after `e40bebb` change
documents and run records only. Release 1.1 keeps the slice partition, its layout and its views
as released, and keeps the top's module name, ports, pins, pin order and outline, so the LEF and
the pin list are byte for byte those of release 1.0. Release 1.2 keeps every port, pin and outline
of both levels, and both LEFs, both pin lists and the slice's SDCs are byte for byte those of the
release before. The netlists, timing views, SPEF and GDS change (*Pacer integration notes*,
Release 1.1 and Release 1.2).

## Targets and results

The `pacer_slice` and release 1.0 columns are from the release run of release 1.0
(runs/release_1_0.rst), the release 1.1 column from that of release 1.1 (runs/release_1_1.rst)
and the two 1.2 columns from that of release 1.2 (runs/release_1_2.rst), unless a row names
another run. The slice was rebuilt in release_1_1
with the same figures. Every path through an SRAM rests on the typical-only SRAM views, so slack
and power figures that include SRAMs are estimates.

| target | limit | `pacer_slice` | `pacer` 1.0 | `pacer` 1.1 | `pacer_slice` 1.2 | `pacer` 1.2 |
| --- | --- | --- | --- | --- | --- | --- |
| setup at SS, func, 1.25 ns, 5% OCV, 35 ps | >= 0 | +107.9 ps | +48.6 ps | +32.6 ps | +107.8 ps | +32.6 ps |
| hold at FF (and every corner), 8 ps | >= 0 | +16.4 ps | +10.5 ps | +9.1 ps | +17.0 ps | +9.1 ps |
| scan shift at 100 MHz, setup at SS | >= 0 | +4.75 ns | +0.77 ns | +0.77 ns | +4.75 ns | +0.77 ns |
| flat timing of the top with its slices, func and shift, SS and FF | >= 0 | | passes (`make checks`) | passes (`make checks-eco1`) | | passes (`make checks-eco2`) |
| static IR drop per rail | slice 1.0%, top 2.0%, sum 3% | 0.31% (VDD), 0.29% (VSS) | 1.82% (VDD), 1.58% (VSS); sums 2.13% and 1.87% | 1.82% (VDD), 1.58% (VSS); sums 2.13% and 1.87% | 0.31% (VDD), 0.29% (VSS) | 1.82% (VDD), 1.58% (VSS); sums 2.13% and 1.87% |
| SLVT share of cells | <= 28% | 3.8% | 8.0% | 10.3% | 3.8% (3.6% with the spares and ties) | 10.3% (8.2% with the spares and ties) |
| channels between slices | <= 12 um | | 12 um | 12 um | | 12 um |
| clock skew across each slice boundary, registers that exchange data, SS | <= 62.5 ps | | 18.3 to 29.5 ps | 36.2 to 61.2 ps | | 36.3 to 45.8 ps (1.2 bound 52.5 ps) |
| outline 1.5:1, long edge south | | | 536.652 x 357.75 um | the same | the same | the same |
| layers: slice M1-M6, top M1-M7, M8-M9 power | | M6 | M7, power on M9 | M7, power on M9 | M6 | M7, power on M9 |
| ops per slice | one per 2 cycles | 2.000 cycles a op | | | 2.000 cycles a op | |
| op latency at a slice | <= 13 cycles | 9 | | | 9 | |
| commands | one per 2 cycles | | 2.000 cycles a command | 2.000 cycles a command | | 2.000 cycles a command |
| departures, with commands | one per 5 cycles | | 3.78 cycles a departure | 3.00 cycles a departure | | 3.00 cycles a departure |
| departures through an aging round | one per 5 cycles | | 9.85 (miss, runs/aging_1.rst) | 3.09 cycles a departure | | 3.09 cycles a departure |
| power at TT (estimate) | | 50.8 mW | 248.4 mW | 249.4 mW | 50.8 mW | 249.4 mW |
| cells: requirements' estimate (placed) | | 25,000 | 13,000 | | | |
| cells: plan, corrected to the measured size | `cells` 50,000 and 26,000 | 10,060 synthesized, 14,647 routed | 12,927 synthesized, 18,190 routed | | | |
| cells: measured, spares aside | sign-off allows 1.5 x `cells`: 75,000 (slice), 39,000 (top and its ECOs) | 10,060 synthesized, 14,647 routed | 12,927 synthesized, 18,190 routed | 15,574 synthesized, 21,981 routed | 10,060 synthesized, 14,647 routed | 15,574 synthesized, 21,979 routed |
| spare cells and their ties, outside every cell count | at least 1% of routed cells, none over 18 um from a group | | | | 462 spares and 132 ties in 33 groups, 16.4 um at most | 4,396 spares and 1,256 ties in 314 groups, 17.8 um at most |
| bench coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.6% | 100%, 99.6% | 100%, 100% | 100%, 99.6% |
| mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 100% | 93.3%, 100% | 96.7%, 95% | 93.3%, 100% |
| mutants caught, second draw (`--seed 2`) | >= 85%, >= 70% | 100%, 95% | 93.3%, 85% (bench_mutants_6) | 96.7%, 90% (bench_mutants_7) | not drawn (release 1.0's RTL) | not drawn (release 1.1's RTL) |
| mutants caught, third draw (`--seed 3`) | >= 85%, >= 70% | 93.3%, 85% | 93.3%, 85% (bench_mutants_6) | 93.3%, 90% (bench_mutants_7) | not drawn (release 1.0's RTL) | not drawn (release 1.1's RTL) |

The flat-timing, targets and spare rows are the project's own checks (`make checks`,
`make checks-eco1`, `make checks-eco2`) in the `make signoff` of each release run. The cell rows
count no spare cell. The outline and layer rows of release 1.0 come from
`make check-top` and `make check-slice`; for release 1.1 the frozen check of sign-off holds the
outline and pins to release 1.0's, and its routing check found no net above M7.

## Release 1.2

Release 1.2 readies the released layouts for tape-out. Neither level had a spare cell, so any later
fix would have needed new base layers, and release 1.1 had left 1.3 ps of the 62.5 ps skew limit
at slice 3's boundary. Release 1.2 adds spare groups to release 1.0's routed slice
(`pacer_slice_eco2`) and to release 1.1's routed top (`pacer_eco2`), and moves the clock buffers
of release 1.1's new flops nearer to them, as scripted base-layer stages on those databases. The
RTL, benches, constraints, ports, pins and outlines are those of releases 1.0 and 1.1, and `make`
still rebuilds both earlier releases exactly.

- The plan is in *Pacer specification*, Spare cells and Spare distance. A group holds 14 spares
  (inverters and buffers in two strengths, NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, AO222, a
  scan flop and a clock buffer of the level's tree) and 4 tie cells. Groups stand on a staggered
  30 um lattice, so that no standard cell is more than 18 um from a group, the distance at which a
  spare gate and its wire use up 5% of the period at SS. *Pacer specification*, Metal-only
  changes, says how a later fix uses them.
- The clock fix (runs/eco2_round_1.rst) hands the leaves of a branch copy that spread over 84 um
  to its neighbours, moves the two changed branch copies to the centre of their leaves and sizes
  the copies on slice 3's path. The skew across the slice boundaries went from 36.2 to 61.2 ps to
  36.3 to 45.8 ps, against a bound of 52.5 ps for this release. Setup and hold are those of
  release 1.1.
- Spare cells are the one kind of cell that does not serve the function. Every one is named
  `spare_`, and no cell count of this README or the specification includes them. At the top they
  are 20% as many as the routed cells, because the lattice covers the narrow strips between the
  macros as well as the logic.

- `make signoff` from a clean clone of `e40bebb` gave `SIGNOFF PASS` for `pacer_slice` (29
  passed), `pacer` (30), `pacer_eco1` (31), `pacer_slice_eco2` (30) and `pacer_eco2` (31), and
  `make checks`, `make checks-eco1` and `make checks-eco2` passed, with the spare plan check on
  both 1.2 layouts and the skew judged against 52.5 ps (runs/release_1_2.rst).
- `signoff run --release` gave `SIGNOFF PASS` on `pacer_slice_eco2` (30 passed) and
  `pacer_eco2` (31 passed). Both frozen checks passed with only the spares and the clock fix's
  buffers excepted, and the top's report names the 1.2 slice's Liberty.
- `make views` wrote the views of release 1.2 into `build/handoff/pacer_slice_eco2` and
  `build/handoff/pacer_eco2`, and `make check-handoff` read them back without a fault. Both LEFs
  and both pin lists equal those of the release before.

## Release 1.1

Release 1.0 stalls departures once every round of the scrubber, in which every idle flow-table
word is aged (about 41 us every 33.5 ms at the NIC's rate): an `age` op blocks picks from its whole
slice, and each slice gets one every eight cycles. Release 1.1 changes the top alone, as an ECO of
release 1.0's routed database. A pick is blocked only while an `age` for the successor's own flow
issues or is in flight, the scrubber's macros take turns at the age port, a pick no longer refuses
an age, and an age refused twice for room holds commands off until it is queued. The RTL and bench
change stand as patches in `eco/`, and `make` applies them to a copy of the released sources, so
`make` still rebuilds release 1.0 exactly. The design review of the change is in
`doc/design_review.rst` (E1 to E4, C1 to C3); C1 found that release 1.0's scrubber all but stops
when every command goes to one slice.

| aging figure (top bench, runs/aging_1.rst and release_1_1) | limit | release 1.0 | release 1.1 |
| --- | --- | --- | --- |
| cycles per departure through a round | <= 5.0 | 9.849 (miss) | 3.087 |
| longest run without a departure, flow due | <= 11 cycles | 111 (miss) | 9 |
| longest run without a departure at 256 ticks a cycle | none | 93 | 11 |
| held leaf behind `now` at release, 256 ticks a cycle | <= 2^24 + 2^23 ticks | 1.565 x 2^24 (miss) | 1.023 x 2^24 |
| idle words after every command on one slice | depart at once | not aged (miss, seen with the 1.1 claim cut out) | pass |
| commands (workload run) | 2.0 cycles | 2.000 | 2.000 |
| departures with commands (workload run) | 5.0 cycles | 3.78 | 3.00 |

The release 1.0 figures are from aging_1, which ran the patched bench on release 1.0's RTL; the
release 1.1 figures are sign-off's bench figures of `pacer_eco1` in release_1_1, and equal those of
aging_1.

The ECO (runs/eco1_round_1.rst, runs/eco1_round_2.rst) added 5,185 cells and removed 1,394, moved
and resized no release cell, and rerouted 9,004 nets. Its new flops hang on copies of the clock
branch buffers, so that no branch of release 1.0's tree gained a load.

- `make signoff` from a clean clone of `36d93f0` gave `SIGNOFF PASS` for `pacer_slice` (28
  passed), `pacer` (29 passed) and `pacer_eco1` (31 passed), and `make checks` and
  `make checks-eco1` passed. The first two runs found no lock to compare, since the clone's
  folder had none when they started; `signoff run --only lock` then passed on both.
- `signoff run signoff/pacer_eco1.toml --release` gave `SIGNOFF PASS` (31 passed), and the
  slice's release run passed too.
- `make views` wrote the views of release 1.1 into `build/handoff/pacer_eco1`, and
  `make check-handoff` read them back without a fault. Reset X also passes on the ECO's final
  netlist.

## Status of release 1.0

**Release 1.0** is commit `d466c13`. Its release run (runs/release_1_0.rst)
rebuilt both levels from a fresh clone with an empty build folder. The RTL is frozen at commit
`252ad38` (the last change under `rtl/`), with the outlines below.

- `pacer_slice` is **signed off**: `make signoff` and `signoff run --release` both give
  `SIGNOFF PASS` (29 passed).
- `pacer` is **signed off**: both give `SIGNOFF PASS` (30 passed), after the slice's.
- `make checks` passes on those layouts: reset X at both levels, scan shift through every chain,
  flat timing in `func` and `shift` at SS and FF, and the targets check. Reset X also passes on
  the final netlists of both levels. `signoff/pending` is empty.
- The hand-off views of both levels are built by `make views` and read back by
  `make check-handoff` without a fault.
- DRC with eight more seeds on the top and four more on the slice passes too, with no marker
  beyond the rules that stock blocks break. The nine draws of the top cover 1,463 of its 1,944
  windows and the five of the slice 74 of its 198 (runs/drc_draws_1.rst to runs/drc_draws_3.rst,
  on the same layouts). No run covered a whole die.
- The layouts equal byte for byte those of the earlier clean run at commit `7c5c88d`
  (runs/clean_signoff_1.rst).
- After the release the reset X check was made to catch register banks whose clock gates ignore
  the reset (runs/reset_x_gate_1.rst). Its bench is newer than the release commit, and it passes
  on the release's RTL and netlists.
- Also after the release, the top bench gained directed cases and the reference model ages
  long-idle words (runs/bench_mutants_4.rst to runs/bench_mutants_6.rst). With it, a whole
  sign-off run of the top at commit `0e66c11` on the release layout gives `SIGNOFF PASS` (30
  passed), and the top's run in release_1_1 passes too.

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

## Open items

`signoff/pending` holds one `tool:` row, for the frozen check of the unreleased release 1.3. These
weaknesses were seen in testing and break no target of the specification:

- Release 1.0 stalls departures through every aging round of the scrubber (9.85 cycles per
  departure and gaps of 111 cycles in the aging run, runs/aging_1.rst), and its scrubber all but
  stops when every command at full rate goes to one slice (finding C1). These are misses against
  release 1.0, which release 1.1 fixes (above).
- In releases 1.1 and 1.2, a slice whose due leaves are more than `AGE_THRESHOLD` late (after
  departures were held that long) can stay blocked while the next round's ages pass its leaves
  (finding C2). The late-leaf cases of the `aging` run measured runs of 33 to 35 cycles without
  a departure on release 1.1's RTL against the 11 of an ordinary round (runs/late_leaves_1.rst).
  The third rule of release 1.3 meets both figures of those cases and the new drop-then-hold and
  configured cases, but a clamped `set_time` backlog in one slice at 256 ticks a cycle passes its
  window and chains again (12 cycles on the lane form, 23 on the port form, 189 on release 1.1),
  and the first pick after a release can take 12 to 13 cycles (findings LR1 and LR3). No window
  answers LR1 within the range bound; the reviewer's proposal changes the slice, so that an `age`
  need not block a pick. The lane form has had no review of its own, and control mutant 90 of its
  draw survives (runs/late_leaves_3.rst).
- The metal-only stage (`make eco3`) maps the lane form of the third rule onto 121 spares of
  release 1.2 with no cell added, moved or removed. Sign-off reads hold at FF +8.9 ps and setup at
  SS -0.7 ps, through slice 3's late bit on the lateness path into the departure queue, and 62 pins
  over the slew limit where spares read weak drivers across the die (runs/eco3_round_2.rst).
  Sign-off's frozen check reads each new V1 on a pin as an M1 change, again with signoff 1.6d; the
  GDS comparison of the second rule's layout showed M1 unchanged, and the item stands in
  `signoff/pending` as a `tool:` row (runs/eco3_round_1.rst).
- Release 1.1's setup slack at SS is +32.6 ps, down from +48.6 ps, on a path from `now` into a
  departure-queue entry. The patch copies the pick logic
  whole, since it is reached through the four `blocked` nets, and is larger than the change needs
  (runs/eco1_round_1.rst).
- In release 1.1 the clock skew across slice 3's boundary is 61.2 ps against the 62.5 ps bound, a
  margin of 1.3 ps (runs/eco1_round_2.rst). Release 1.2 brings it to 38.7 ps. Slice 0's 45.8 ps is
  now the largest, and is set by release 1.0's flops, which the fix leaves alone.
- In the flow's own `flow` mode, where `scan_en` is free and which sign-off does not time, release
  1.2's top reads -23.3 ps of setup (TNS -110 ps) against -21.3 ps (TNS -83.1 ps) in release 1.1.
  Sign-off's modes hold `scan_en` by case analysis and pass.
- The targets check's SLVT lines for release 1.2 count the spares and ties among their cells
  (3.6% and 8.2%). No spare is SLVT, so the shares without them are release 1.0's and 1.1's
  3.8% and 10.3%.
- The spare plan's mix and distance rest on release 1.1's patch and on a timed estimate
  (`scripts/spare_reach.tcl`). AO222x2 and XOR2x1 were not timed, the hold side of a fix on a spare
  was not analysed, and no metal-only change has yet been made on the spares.
- In the draw that sign-off judges on `pacer_eco1`, top mutant 9 survives as in release 1.0, and
  mutant 30 survives too. Mutant 30 holds the low bit of the queue head's op code at 1 in the
  `age` compare, which changes only a `clear_if` code that the queue's entries never hold; it is
  argued to be equivalent at the ports from the RTL, with no proof by a tool
  (runs/eco1_round_2.rst). The second and third draws on `pacer_eco1`, run after the release,
  pass their bars with seven survivors (12, 97 and 104; 17, 20, 94 and 100). Four are argued to be
  equivalent at the ports and three to change only timing that the interface leaves free, with
  no new test and no proof by a tool (runs/bench_mutants_7.rst). The flow table's assertion
  against an aged write meeting a command write stops a hand-made copy of mutant 94, yet mutant
  94 survived the mutant check with that assertion in place.
- Two slice mutants and one top mutant survive the benches in the draw that sign-off judges
  (runs/bench_mutants_1.rst and runs/bench_mutants_2.rst). Slice mutant 26 is equivalent at the
  ports. Slice mutant 109 adds SRAM reads and writes of unchanged data, and is equivalent at the
  ports while `scan_en` is low. Top mutant 9 shows only in when the scrubber ages a word again,
  which the interface does not time, and no bench written from the interface can catch it
  (runs/bench_mutants_3.rst). Against the 1.1 rule its one effect on picks is gone, and it
  changes only timing (runs/bench_mutants_6.rst).
- Second and third draws (`--seed 2`, `--seed 3`) found the top bench under the 85% bar (83.3%
  each). With the directed cases added since, they give 93.3% and 85%, and 93.3% and 85%
  (runs/bench_mutants_6.rst). Mutants 9 and 108 of the third draw are now caught, and 7 and 95
  of the second are argued: 95 is equivalent at the ports and 7 changes only pick timing that
  the interface leaves free. Four survivors of the earlier records seem to change only such
  timing, with no proof.
- The buffer that the floorplan script puts between the `scan_en` pin and the four slices is
  removed again by global placement, so the slices' `scan_en` hangs on the top's buffer tree. Shift
  timing passes with it (+0.77 ns at SS). Two trial builds that kept the buffer met timing but
  re-drew the clock tree and moved the `clk` insertion by 18 to 47 ps, so the released layout was
  kept (runs/top_scan_enable_1.rst).
- The cross-level skew is judged on the boundary registers in flat timing. The older bound from
  the two levels' figures reads 46.6 to 63.0 ps and is printed beside it (runs/top_cts_2.rst).

## Test command

    make ci

`.ci/run` calls it. It runs the benches of both levels with their mutants and coverage, the
directed bench at 2,048 flows per slice, the slice through global placement with its floorplan
and constraint checks, the equivalence of that netlist with the RTL, and the top placed, with
sign-off's early constraint and tap checks on that placement and the floorplan check, and the
bench of release 1.1's patched RTL with its aging runs, and the bench of release 1.3's patched RTL
with the late-leaf cases, its mutants and coverage. It ends with a line `N passed, N failed`.
In the CI run of release_1_1 it took 8 min 52 s; from a fresh clone of commit 5513b9e, with an
empty home folder, it gave `10 passed, 0 failed` in 10 min 58 s.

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
