# Pacer

The pacer is the transmit pacing scheduler of a 400G SmartNIC. It keeps the next departure time of
each of 16,384 flows and hands the transmit scheduler the earliest flow whose time has come. It is
built on ASAP7 at 800 MHz as four hardened tree slices (`pacer_slice`, one partition placed four
times) and a top (`pacer`) with the flow table, the successor select, the departure queue and the
APB registers. Each slice holds a radix tree of departure times in nine SRAMs and flops, and the
top holds the flow table in eight SRAMs, 44 macros in all.

![routed top of release 1.5](doc/pacer_eco5_routed.png)

The picture is the routed top of release 1.5 (runs/eco5_round_1.rst): release 1.4's layout with
one more spare cell connected and one more pin moved, in metal and vias alone. The pictures of
earlier releases are `doc/pacer_eco4_routed.png` to `doc/pacer_eco2_routed.png`. The figures
below are from the runs that they name, on the inputs of the release commit `66b30e4`.

## Releases

| release | commit | what it is | status | record |
| --- | --- | --- | --- | --- |
| 1.0 | `d466c13` | both levels from the RTL to GDS | signed off at both levels | runs/release_1_0.rst |
| 1.1 | `36d93f0` | release 1.0 with a functional ECO of the top, which keeps departures at their rate through the scrubber's aging round | signed off: `pacer_slice`, `pacer` and `pacer_eco1` | runs/release_1_1.rst |
| 1.2 | `e40bebb` | releases 1.0's slice and 1.1's top with spare cells at both levels, and the top's boundary clock margin restored, as base-layer changes with no change of function | signed off: all five levels, with the release runs of `pacer_slice_eco2` and `pacer_eco2` | runs/release_1_2.rst |
| 1.3 | `cd573c1` | release 1.2 with finding C2 of *Pacer design review* fixed as a metal-only change on the top's spares: no `age` op blocks a pick, so departures after a long hold keep their rate | released with one open `tool:` item: sign-off ends SIGNOFF OPEN at `pacer_eco3` on the frozen check's M1 reading, for which the GDS comparison stands in | runs/release_1_3.rst |
| 1.4 | `6088307` | release 1.3 with two reset faults at the APB port mended as a metal-only change on the top's spares: `pready`, `pslverr` and `prdata` fall at once with `presetn`, and a read caught by a main reset returns its sampled value or an error | released with the same open `tool:` item at `pacer_eco3` and `pacer_eco4` | runs/release_1_4.rst |
| 1.5 | `66b30e4` | release 1.4 with the handshake mended as a metal-only change on one of the top's spares: after an APB reset too its main end waits for the `pclk` end's reset, so a `presetn` pulse shorter than a `pclk` cycle no longer lets it serve its last request again and picks stay stopped | released with the same open `tool:` item at `pacer_eco3`, `pacer_eco4` and `pacer_eco5` | runs/release_1_5.rst |

Release 1.5 is the current release. No tag names a release, so each is named by its commit. Each
release keeps every port, pin and outline of the one before, and its LEFs and pin lists are byte
for byte those of release 1.0. The netlists, timing views, SPEF and GDS change (*Pacer
integration notes*). `make signoff` from a fresh clone of commit `66b30e4` gave SIGNOFF PASS at
the five levels of releases 1.0 to 1.2 and SIGNOFF OPEN at `pacer_eco3`, `pacer_eco4` and
`pacer_eco5`, with only the frozen check's `tool:` rows open, and passed every `make checks*` set
and the three patch proofs, in 178 min 33 s; `make views` and `make check-handoff` then passed in
4 min 35 s (runs/release_1_5.rst). The commits after `66b30e4` change documents only.

## Targets and results

The release 1.0 columns are from the release run of release 1.0 (runs/release_1_0.rst). Release
1.5 keeps release 1.2's slice, so its slice column is from the release run of release 1.2
(runs/release_1_2.rst), and its top column from sign-off's run of `pacer_eco5` with `--record`
(runs/eco5_round_1.rst), `make checks-eco5` on that layout and the bench of
runs/bench_mutants_10.rst. Every path through an SRAM
rests on the typical-only SRAM views, so slack and power figures that include SRAMs are
estimates.

| target | limit | `pacer_slice` 1.0 | `pacer` 1.0 | `pacer_slice` 1.2 to 1.5 | `pacer` 1.5 |
| --- | --- | --- | --- | --- | --- |
| setup at SS, func, 1.25 ns, 5% OCV, 35 ps | >= 0 | +107.9 ps | +48.6 ps | +107.8 ps | +32.3 ps |
| hold at FF (and every corner), 8 ps | >= 0 | +16.4 ps | +10.5 ps | +17.0 ps | +9.0 ps |
| scan shift at 100 MHz, setup at SS | >= 0 | +4.75 ns | +0.77 ns | +4.75 ns | +0.77 ns |
| slew at SS | <= 320 ps | passes | passes | passes | passes |
| flat timing of the top with its slices, func and shift, SS and FF | >= 0 | | passes (`make checks`) | | passes (`make checks-eco5`) |
| static IR drop per rail | slice 1.0%, top 2.0%, sum 3% | 0.31% (VDD), 0.29% (VSS) | 1.82% (VDD), 1.58% (VSS) | 0.31%, 0.29% | 1.82% (worst rail) |
| SLVT share of cells | <= 28% | 3.8% | 8.0% | 3.8% | 8.2% of 27,631 cells, spares and ties counted |
| clock skew across each slice boundary, SS | <= 62.5 ps (1.2 to 1.5: 52.5 ps) | | 18.3 to 29.5 ps | | 37.0 to 46.8 ps |
| fall of a reset pin at the outputs that it forces low, SS | <= 1.25 ns (the reset pins' bound) | | | | 509 ps (`rst_n`), 681 ps (`presetn`), `make reset-ports` |
| outline 1.5:1, long edge south; channels | 12 um | | 536.652 x 357.75 um, 12 um | | the same |
| commands | one per 2 cycles | | 2.000 cycles a command | | 2.000 |
| departures, with commands | one per 5 cycles | | 3.78 cycles a departure | | 3.00 |
| departures through an aging round | one per 5 cycles | | 9.85 (miss, runs/aging_1.rst) | | 3.00 |
| departures after a long hold, late flows in every slice | one per 5 cycles | | | | 3.01 (1.2: 3.52, runs/late_leaves_1.rst) |
| longest run without a departure, a flow due and picks allowed, after a long hold | <= 11 cycles | | | | 11 (1.2: 41, runs/late_leaves_3.rst) |
| power at TT (estimate) | | 50.8 mW | 248.4 mW | 50.8 mW | 249.3 mW |
| cells, spares aside: synthesized, routed | sign-off allows 75,000 (slice), 39,000 (top) | 10,060, 14,647 | 12,927, 18,190 | 10,060, 14,647 | 14,976, 21,979 |
| bench coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.6% | 100%, 100% | 100%, 99.6% |
| mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 100% | 96.7%, 95% | 96.7%, 100% |

Releases 1.1 to 1.4 are in their records (runs/release_1_1.rst to runs/release_1_4.rst). The
flat-timing, targets and spare rows are the project's own checks (`make checks*`). The cell rows
count no spare cell; the 1.5 synthesized count is the resynthesized 1.5 RTL, which the patch is
proved equal to, and its routed count is release 1.2's, since no cell is added.

## Spare cells

Release 1.2 put 4,396 spares and 1,256 ties in 314 groups into the top and 462 spares and 132
ties in 33 groups into the slice (*Pacer specification*, Spare cells), so that no standard cell is
more than 18 um from a group. Each group holds one spare of each of 14 types. Release 1.3 uses 70
of the top's spares, release 1.4 43 more and release 1.5 one more, and none uses the slice's
(`make checks-eco5`):

| type | used by 1.3 | used by 1.4 | used by 1.5 | left at the top |
| --- | --- | --- | --- | --- |
| ao222 | 32 | 17 | 0 | 265 |
| buf4 | 13 | 4 | 0 | 297 |
| and2 | 10 | 3 | 0 | 301 |
| or2 | 0 | 18 | 0 | 296 |
| inv1 | 9 | 0 | 0 | 305 |
| aoi21 | 4 | 0 | 0 | 310 |
| buf2 | 2 | 0 | 0 | 312 |
| nand2 | 0 | 1 | 1 | 312 |
| inv4, nor2, oai21, xor2, flop, clkbuf | 0 | 0 | 0 | 314 each |

## Open items

- Sign-off's frozen check reads each new V1 on a cell pin as an M1 change, so `pacer_eco3`,
  `pacer_eco4` and `pacer_eco5` end SIGNOFF OPEN, and their release runs fail, on that one item,
  a `tool:` row of `signoff/pending` for each. Signoff 1.6d reads it the same way on all three
  (`--only frozen` on `pacer_eco3` and `pacer_eco4`, runs/eco4_round_1.rst; the whole run of
  `pacer_eco5`, runs/eco5_round_1.rst). The GDS comparison with the release before
  (`make gds-compare`), which finds every base layer, V0 and M1 unchanged, stands in for it
  (runs/eco3_round_4.rst, runs/eco4_round_1.rst, runs/eco5_round_1.rst).
- Setup and hold at the top (+32.3 and +9.0 ps in releases 1.3 to 1.5) lie 0.3 and 0.1 ps below
  release 1.2's, on release paths whose neighbour wires the router moved in release 1.3
  (runs/eco3_round_4.rst).
- The bench does not notice whether the handshake's acknowledge is kept out of the main reset,
  one of release 1.4's two handshake mends: the main reset reaches the APB slave's error answer no
  later than a cleared acknowledge could pass its synchronizer. The read value's mend and the
  output gates are each caught (runs/bench_mutants_9.rst).
- The bench's case of a `presetn` pulse between two `pclk` edges sees the repeated request of
  releases 1.0 to 1.4 at 15 of its 19 pulses: at the other four the repeated request is a read,
  which shows at the ports only as a later `CTRL` resend, and the case does not time that. Its
  window ends exactly where release 1.5's first departure after each `CTRL` write comes, an edge
  derived from the documented wait states. The simulator has no metastability, so the
  sampling-window case rests on the derivation and a scratch emulation
  (runs/bench_mutants_10.rst, runs/reset_read_wait_2.rst).
- The reset pins' fall through the synchronizers' clear to the ports is outside sign-off's
  timing, which follows no clear arc. The own check `make reset-ports` times it on release 1.5
  (runs/eco5_round_1.rst).
- The bench's walk case meets its bound closely (1,764 cycles against 1,796), and its LP1 case
  reaches the fault at two of its 40 steps (runs/bench_mutants_8.rst).
- Release 1.1's setup slack at SS fell from +48.6 to +32.6 ps, and its patch is larger than the
  change needs (runs/eco1_round_1.rst). In the flow's own `flow` mode, which sign-off does not
  time, the top reads -23.6 ps, as in release 1.2.
- Mutant survivors: top mutant 9 in every draw, mutant 30 argued equivalent at the ports, the
  survivors of the later draws on `pacer_eco1`, `pacer_eco3`, `pacer_eco4` and `pacer_eco5`
  argued equivalent or timing-only, and slice mutants 26 and 109, all without a proof by a tool
  (runs/bench_mutants_1.rst to runs/bench_mutants_10.rst).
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
bench of release 1.1's patched RTL with its aging runs, the bench of release 1.3's patched RTL
with the late-leaf cases, its mutants and coverage, and the same for the patched RTL of release
1.4, with the reset cases at the APB port, and of release 1.5, with the short `presetn` pulses.
It ends with a line `N passed, N failed`.
From a fresh clone of commit 66b30e4, with an empty home folder, it gave `12 passed, 0 failed` in
23 min 48 s, beside `make signoff` and other runs that held the machine's 15 cores at a load of
about 20; release 1.4's 11 steps took 20 min 58 s beside `make signoff` alone.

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
`build/handoff/pacer_slice_eco2` and `build/handoff/pacer_eco2`. Release 1.3's metal-only stage
(`make eco3`, with the patch proof `make eco3-equiv`) is signed off with `signoff/pacer_eco3.toml`
and checked with `make checks-eco3`, and its views go to `build/handoff/pacer_eco3`. Release 1.4's
stage (`make eco4`, with `make eco4-equiv`) works on release 1.3's top in the same way, with
`signoff/pacer_eco4.toml`, `make checks-eco4` and `build/handoff/pacer_eco4`, and release 1.5's
(`make eco5`, `make eco5-equiv`) on release 1.4's top, with `signoff/pacer_eco5.toml`,
`make checks-eco5` and `build/handoff/pacer_eco5`. Every earlier ECO's
scripts and patches stay in use, since each release is built on the one before. From a clean
clone `make signoff` took 178 min 33 s (runs/release_1_5.rst).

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
| `eco/` | the RTL and bench changes of releases 1.1, 1.3, 1.4 and 1.5 as patches on the released sources, and release 1.3's patch in spare cells with its pin moves (release 1.4's and 1.5's are written from the netlist of the release before by `scripts/eco4_spares.py` and `scripts/eco5_spares.py`) |
| `flow/spare_plan.json` | the spare groups, lattice and distance bound of release 1.2 |
| `scripts/` | the project's own checks, and a probe of the read waits after a reset (`make probe-reset-read`) |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own tests and the bad inputs its checks fail on |
