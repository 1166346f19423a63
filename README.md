# Pacer

The pacer is the transmit pacing scheduler of a 400G SmartNIC. It keeps the next departure time of
each of 16,384 flows and hands the transmit scheduler the earliest flow whose time has come. It is
built on ASAP7 at 800 MHz as four hardened tree slices (`pacer_slice`, one partition placed four
times) and a top (`pacer`) with the flow table, the successor select, the departure queue and the
APB registers. Each slice holds a radix tree of departure times in nine SRAMs and flops, and the top
holds the flow table in eight SRAMs: 44 macros in all.

![placed top](doc/pacer_placed.png)

The design is **not signed off**. Both levels are placed at 1.25 ns, the slice is routed, and the
open items are listed below and in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | see runs | runs/README.rst |

## Layout

| level | die (um) | area (um2) | cells | SRAMs |
| --- | --- | --- | --- | --- |
| `pacer_slice` | 101.088 x 176.04 | 17,796 | | 9 |
| `pacer` | 536.652 x 357.75 | 191,987 | | 8 + 4 slices |

## Test command

    make ci

It runs the benches of both levels with their mutants, the slice through global placement with its
floorplan and constraint checks, the equivalence of that netlist with the RTL, and the constraint
checks of the top. `.ci/run` calls it. `make signoff` rebuilds every level from the RTL to GDS and
runs the sign-off command and the project's own checks at both levels.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at
every level is signed off. Synthesis, place and route, simulation and equivalence run on the
installed tools named in `tools/README.rst`, on OpenROAD-flow-scripts with the ASAP7 platform.
Everything that names those tools is kept in `tools/`.

## Layout of the repository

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
