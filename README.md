# Pacer

The pacer is the transmit pacing scheduler of a 400G SmartNIC. It keeps the next departure time of
each of 16,384 flows and hands the transmit scheduler the earliest flow whose time has come. It is
built on ASAP7 at 800 MHz as four hardened tree slices (`pacer_slice`, one partition placed four
times) and a top (`pacer`) with the flow table, the successor select, the departure queue and the
APB registers. Each slice holds a radix tree of departure times in nine SRAMs and flops, and the
top holds the flow table in eight SRAMs, 44 macros in all.

![routed top](doc/pacer_routed.png)

## Status

The RTL is frozen at commit `252ad38` (the last change under `rtl/`), with the outlines below.

- `pacer_slice` is **signed off**: the whole `signoff` run gives `SIGNOFF PASS` (runs/slice_signoff_3.rst).
- `pacer` passes the sign-off command: its whole run `top_signoff_4` gives `SIGNOFF PASS` (30 passed)
  on the denser top grid of runs/top_grid_2.rst, after the slice's own run on the same machine
  (runs/top_signoff_4.txt). The figures below are from that run and from commit `d684e10`.
- The design is **not signed off** as a whole: on that layout `make checks` passes flat timing,
  scan shift and reset X, but the targets check misses the clock skew between slices 0 and 3 and
  the top's port registers (71.6 and 69.2 ps against 62.5 ps). Both stand in `signoff/pending`.

## Targets and results

Figures are from the sign-off command's runs named in the last column, on the commits of those
records. Every path through an SRAM rests on the typical-only SRAM views, so slack and power
figures that include SRAMs are estimates.

| target | limit | `pacer_slice` | `pacer` | run |
| --- | --- | --- | --- | --- |
| setup at SS, func, 1.25 ns, 5% OCV, 35 ps | >= 0 | +107.9 ps | +75.3 ps | slice_signoff_3, top_signoff_4 |
| hold at FF (and every corner), 8 ps | >= 0 | +16.4 ps | +9.4 ps | slice_signoff_3, top_signoff_4 |
| scan shift at 100 MHz, setup at SS | >= 0 | +4.75 ns | +0.80 ns | slice_signoff_3, top_signoff_1 (not read again on top_signoff_4) |
| flat timing of the top with its slices, func and shift, SS and FF | >= 0 | | passes | `make flat-timing` on slice_signoff_5 and top_signoff_4 |
| static IR drop per rail | slice 1.0%, top 2.0%, sum 3% | 0.31% | 1.82% (VDD), 1.58% (VSS); sums 2.13% and 1.89% | slice_signoff_3, top_ir_2 and top_signoff_4 |
| SLVT share of cells | <= 28% | 3.8% | 9.3% | `make targets-check` |
| channels between slices | <= 12 um | | 12 um | `make targets-check` |
| outline 1.5:1, long edge south | | | 536.652 x 357.75 um | `make check-top` |
| layers: slice M1-M6, top M1-M7, M8-M9 power | | M6 | M7, power on M9 | `make check-slice`, `make check-top` |
| ops per slice | one per 2 cycles | 2.000 cycles a op | | slice bench, workload |
| op latency at a slice | <= 13 cycles | 9 | | slice bench, workload |
| commands | one per 2 cycles | | 2.000 cycles a command | top bench, workload |
| departures, with commands | one per 5 cycles | | 3.78 cycles a departure | top bench, workload |
| cells, estimate 25,000 and 13,000 | sign-off bound 50,000 and 26,000 | 10,060 synthesized, 14,647 placed | 12,939 synthesized, 18,114 placed | slice_signoff_3, top_route_1 |
| bench coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.5% | sign-off coverage |
| mutants caught, all and control | >= 85%, >= 70% | 96.7%, 90% | 96.7%, 100% | sign-off mutants |

## Layout

| level | die (um) | core (um) | SRAMs | utilization |
| --- | --- | --- | --- | --- |
| `pacer_slice` | 101.088 x 176.04 (17,796 um2) | 98.928 x 173.88 | 8 x `fakeram_256x64`, 1 x `fakeram7_64x256` | 52% at the floorplan, 55.6% routed |
| `pacer` | 536.652 x 357.75 (191,987 um2) | 534.492 x 355.59 | 8 x `fakeram7_2048x39` and 4 slices | 53.5% routed |

The slice outline is 52% utilization of its frozen netlist, and the top is the smallest 1.5:1
rectangle that holds the slice row and a slice above an upright flow-table strip. Both derivations
are in `doc/spec.rst`, and `doc/integration.rst` has the pins, supplies and clocks for the chip
integrator.

## Open items

- Clock skew at the port registers across the levels, slices 0 and 3: 71.6 and 69.2 ps against
  62.5 ps (`make targets-check` on `top_signoff_4`). The slices' clocks arrive 44 to 46 ps after the
  top's port registers at SS, and the top's tree has not been balanced again to them on the denser
  grid. The other two slices pass (61.0 and 52.3 ps).
- Weaknesses seen in testing, not violations of the specification: during a burst of scrubber
  `age` ops, which block picks from their slice until done, a one-slice flood took over 20,000
  cycles to drain its due flows (top bench, flood run). Three slice mutants and one top mutant
  survive, each explained in the bench records.

## Test command

    make ci

`.ci/run` calls it. It runs the benches of both levels with their mutants and coverage, the
directed bench at 2,048 flows per slice, the slice through global placement with its floorplan
and constraint checks, the equivalence of that netlist with the RTL, the constraint checks of the
top on its synthesized netlist, and the top placed and held to its floorplan. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds every level from the RTL to GDS, runs the sign-off command on each level
and then the project's own checks (`make checks`: reset X simulation, scan shift through every
chain, flat timing, and the targets above that the command does not measure). `make views` builds
the hand-off views.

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
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own tests and the bad inputs its checks fail on |
