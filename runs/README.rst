Flow runs
=========

Each row is a run that decided something; its record beside this file gives cause, fix and the
lines of the reports. Slack is at SS with 5% derates and 35 ps of setup uncertainty, hold at FF
with 8 ps. Area is that of cells, taps and SRAMs. The ``slice_signoff`` rows are sign-off's own readings of the routed slice, and their records keep the runs before them. Runs stopped before detailed routing have no DRC count.

==================  ===============  =========  ======  =========  =========  =====  ===========  ======
Run                 Stage reached    WNS (ps)   TNS     Hold (ps)  Overflow   DRC    Area (um2)   Cells
==================  ===============  =========  ======  =========  =========  =====  ===========  ======
slice_synth_1       synthesis        +10 (est)  0       n/a        n/a        n/a    8,688        10,222
slice_floorplan_1   power grid       n/a        n/a     n/a        n/a        n/a    n/a          10,222
slice_place_1       placement        +133.5     0       +5.2       n/a        n/a    9,195        10,883
slice_place_2       placement        +52.9      0       +4.7       0.099      n/a    9,206        10,844
slice_cts_1         clock tree       +27.5      0       +9.9       0.099      n/a    9,333        12,119
slice_grt_1         global route     +68.6      0       +10.3      0          n/a    9,370        12,791
slice_route_1       detailed route   +28.9      0       +9.8       0          0      9,417        13,193
slice_signoff_1     sign-off timing  +107.9     0       +2.2       0          0      9,558        14,647
slice_signoff_2     sign-off layout  +107.9     0       +16.4      0          0      9,558        14,647
slice_signoff_3     whole sign-off   +107.9     0       +16.4      0          0      9,558        14,647
slice_signoff_4     whole sign-off   +107.9     0       +16.4      0          0      9,558        14,647
top_synth_1         synthesis        +2 (est)   0       n/a        n/a        n/a    28,877       12,843
top_place_1         placement        -225.1     -5,309  +5.1       0.099      n/a    n/a          n/a
top_place_2         placement        -45.9      -79.6   +3.1       0.099      n/a    30,316       16,293
top_place_3         placement        -24.9      -24.9   +3.1       0.099      n/a    30,325       16,391
top_place_4         placement        +38.5      0       +1.1       0.099      n/a    30,315       16,196
top_cts_1           clock tree       +27.6      0       +10.0      n/a        n/a    30,388       17,081
top_grt_1           global route     +7.8       0       +10.2      0          n/a    30,472       18,114
top_route_1         final GDS        +54.2      0       +9.8       0          0      30,472       18,114
top_signoff_1       sign-off timing  +54.6      0       +9.8       0          n/a    30,472       18,114
top_grid_1          analysis only    n/a        n/a     n/a        n/a        n/a    n/a          n/a
top_signoff_2       whole sign-off   +54.6      0       +9.8       0          0      30,472       18,114
top_grid_2          grid, estimate   n/a        n/a     n/a        n/a        n/a    n/a          n/a
top_signoff_3       whole sign-off   +75.3      0       +9.4       0          0      n/a          n/a
top_ir_2            drop only        n/a        n/a     n/a        n/a        n/a    n/a          n/a
top_signoff_4       whole sign-off   +75.3      0       +9.4       0          0      n/a          n/a
slice_signoff_5     whole sign-off   +107.9     0       +16.4      0          0      9,558        14,647
top_cts_2           sign-off timing  +52.9      0       +10.2      n/a        n/a    n/a          n/a
clean_signoff_1     whole sign-off   +48.6      0       +10.5      0          0      n/a          18,190
bench_mutants_1     mutant check     n/a        n/a     n/a        n/a        n/a    n/a          n/a
drc_draws_1         DRC draws        n/a        n/a     n/a        n/a        0      n/a          n/a
bench_mutants_2     mutant check     n/a        n/a     n/a        n/a        n/a    n/a          n/a
release_1_0         release          +48.6      0       +10.5      0          0      n/a          18,190
reset_x_gate_1      own check        n/a        n/a     n/a        n/a        n/a    n/a          n/a
drc_draws_2         DRC draws        n/a        n/a     n/a        n/a        0      n/a          n/a
top_scan_enable_1   trial, not kept  +55.7      0       +8.0       0          0      n/a          17,873
bench_mutants_4     mutant check     n/a        n/a     n/a        n/a        n/a    n/a          n/a
drc_draws_3         DRC draws        n/a        n/a     n/a        n/a        0      n/a          n/a
bench_mutants_5     mutant check     n/a        n/a     n/a        n/a        n/a    n/a          n/a
bench_mutants_6     mutant check     n/a        n/a     n/a        n/a        n/a    n/a          n/a
aging_1             bench, 1.0/1.1   n/a        n/a     n/a        n/a        n/a    n/a          n/a
eco1_round_1        ECO, final GDS   +27.1      0       +9.3       n/a        n/a    n/a          22,039
eco1_round_2        whole sign-off   +32.6      0       +9.1       n/a        0      n/a          21,981
release_1_1         release          +32.6      0       +9.1       n/a        0      n/a          21,981
bench_mutants_7     mutant check     n/a        n/a     n/a        n/a        n/a    n/a          n/a
slice_eco2_round_1  whole sign-off   +107.8     0       +17.0      n/a        0      n/a          14,647
eco2_round_1        whole sign-off   +32.6      0       +9.1       n/a        0      n/a          21,979
release_1_2         release          +32.6      0       +9.1       n/a        0      n/a          21,979
late_leaves_1       bench, 1.1       n/a        n/a     n/a        n/a        n/a    n/a          n/a
late_leaves_2       bench, 1.3       n/a        n/a     n/a        n/a        n/a    n/a          n/a
late_leaves_3       bench, 1.3       n/a        n/a     n/a        n/a        n/a    n/a          n/a
late_leaves_4       bench, 1.3       n/a        n/a     n/a        n/a        n/a    n/a          n/a
eco3_round_1        whole sign-off   +8.1       0       +9.2       n/a        0      n/a          21,979
eco3_round_2        sign-off no DRC  -0.7       -0.7    +8.9       n/a        n/a    n/a          n/a
eco3_round_3        whole sign-off   +9.3       0       +8.9       n/a        0      n/a          21,979
bench_mutants_8     bench, 1.3       n/a        n/a     n/a        n/a        n/a    n/a          n/a
eco3_round_4        whole sign-off   +32.3      0       +9.0       n/a        0      n/a          21,979
release_1_3         release          +32.3      0       +9.0       n/a        0      n/a          21,979
bench_mutants_9     bench, 1.4       n/a        n/a     n/a        n/a        n/a    n/a          n/a
eco4_round_1        whole sign-off   +32.3      0       +9.0       n/a        0      n/a          21,979
release_1_4         release          +32.3      0       +9.0       n/a        0      n/a          21,979
reset_read_wait_1   probe, 1.0-1.4   n/a        n/a     n/a        n/a        n/a    n/a          n/a
reset_read_wait_2   probe, 1.0-1.5   n/a        n/a     n/a        n/a        n/a    n/a          n/a
bench_mutants_10    bench, 1.5       n/a        n/a     n/a        n/a        n/a    n/a          n/a
eco5_round_1        whole sign-off   +32.3      0       +9.0       n/a        0      n/a          21,979
release_1_5         release          +32.3      0       +9.0       n/a        0      n/a          21,979
==================  ===============  =========  ======  =========  =========  =====  ===========  ======

``slice_place_1`` and ``slice_place_2`` share the record ``slice_place_1.rst``. ``slice_grt_1``
first stopped on SRAM pins off the routing tracks; its row is the repeat with the SRAMs placed on
tracks, and its record gives the placed and clock tree figures of that repeat. The slack of
``slice_synth_1`` is the synthesis estimate. Placement runs are on ideal clocks.
``slice_signoff_3`` and ``slice_signoff_4`` are the first whole sign-off runs on the current RTL,
before and after the record baseline, and share ``slice_signoff_3.rst``.

The top placement runs share the record ``top_place_1.rst``. Their slack is in the flow's mode, with
``scan_en`` free, and their area leaves out the four slices (71,182 um2).

``top_cts_1`` to ``top_signoff_1`` are on the slice's own routed views, and their slack is in
``func``, which sign-off judges. Their records are ``top_cts_1.rst`` (the clock tree),
``top_route_1.rst`` (global route to the final GDS) and ``top_signoff_1.rst``. ``top_grid_1``
reads where the static drop goes and changes no grid (``top_grid_1.rst``).

``top_signoff_2`` is the first whole sign-off run of the top (``top_signoff_2.txt``): 28 items pass,
``ir`` is open (VDD 3.26%, VSS 3.27% against 2%, in the pending list) and ``record`` erred for want of
a baseline row. The baseline was then written by a run with ``--record`` on the same layout
(``bench``, ``size``, ``placement``, ``routing``, ``power`` and ``timing`` only) into ``signoff.csv``.

``top_grid_2`` compares top grids by the drop estimate and builds the denser one
(``top_grid_2.rst``). ``top_signoff_3`` is the whole run on that layout (``top_signoff_3.txt``); its
drop figure read every slice at 0 mW and is not counted, and its area and cell figures were not
read.

``top_ir_2`` is sign-off's drop check alone on the layout of ``top_signoff_3`` with each slice at
50.8 mW (``top_ir_2.txt``): VDD 1.82%, VSS 1.58%. ``slice_signoff_5`` is the slice's whole run on
a rebuilt machine, SIGNOFF PASS with 29 passed; its slack and area figures are those of
``slice_signoff_3``, which the rebuilt layout repeats, and were not read again one by one.

``top_signoff_4`` is the whole run of the top on the layout of ``top_signoff_3``, with the slices'
power and after ``slice_signoff_5``: SIGNOFF PASS with 30 passed (``top_signoff_4.txt``). Its
area and cell figures were not read.

``bench_mutants_1`` runs no layout. It is sign-off's mutant check at both levels before and
after the bench changes for the four survivors, with the bench and coverage checks on the new
benches (``bench_mutants_1.rst``). No survivor was caught, and the catch rates stay at 96.7% and
90% for the slice and 96.7% and 100% for the top.

``bench_mutants_2`` runs no layout either. *Pacer interface* now fixes the edge at which the
slice's ``op_ready`` first rises after reset, and the slice bench checks it in every sweep, which
catches slice mutant 107 (control 90% to 95%). Slice mutant 109 is argued equivalent at the ports
with ``scan_en`` low and stays listed, as do 26 and top mutant 9 (``bench_mutants_2.rst``).

``top_cts_2`` balances the slices' clocks against the top registers that exchange data with them
(``top_cts_2.rst``, with its second build on held port nets). ``clean_signoff_1`` is ``make
signoff`` from a fresh clone at commit 7c5c88d: SIGNOFF PASS at both levels and every own check
passing (``clean_signoff_1.rst``). Its slack row is the top's; the slice's figures repeat those of
``slice_signoff_3``. ``drc_draws_1.rst`` records the DRC draws with other seeds. The top's rows of ``signoff.csv`` were
then written again by a run with ``--record`` on the layout of ``clean_signoff_1`` (``bench``,
``size``, ``placement``, ``routing``, ``power`` and ``timing``), since its slack, area, power and
wire length had moved within the record's 2%.

``release_1_0`` is release 1.0: ``make signoff``, the own checks and their cases, the hand-off
views and their check, and sign-off's release runs of both levels, from a fresh clone at commit
d466c13, with CI in another clone of that commit (``release_1_0.rst``). Its layouts
equal those of ``clean_signoff_1`` byte for byte, and its slack row is the top's.

``reset_x_gate_1`` runs no layout. The reset X check passed on RTL whose reset register banks'
clock gates ignore the reset (review finding R10). Its bench now reads the top's counters after
reset and holds the slice's successor at 0 while ``succ_valid`` is low, and it fails on that RTL
at both levels (``reset_x_gate_1.rst``).

``drc_draws_2`` adds three DRC draws on each level's release layout and counts the windows that
all draws cover with ``scripts/drc_windows.py``: 1,212 of the top's 1,944 windows in six draws and
74 of the slice's 198 in five, with no marker beyond the stock blocks' rules (``drc_draws_2.rst``).

``bench_mutants_3.rst`` is no run and has no row. It reads top mutant 9 against the interface
once more, route by route, and finds that its only effect at the ports is when picks from one
slice are blocked by an ``age`` op on an empty leaf, which the interface leaves free. The mutant
stays a survivor that is not equivalent.

``top_scan_enable_1`` tried two ways of keeping the slices' ``scan_en`` buffer through global
placement. Both met timing, and its row is trial 1's whole sign-off run. Each re-drew the top's
clock tree and moved the ``clk`` insertion at SS from 461 ps to 508 or 479 ps, so the released
layout was kept (``top_scan_enable_1.rst``).

``bench_mutants_4`` runs no layout. A second mutant draw (``--seed 2``) caught 83.3% of the top's
mutants, under the 85% bar, while the draw that sign-off judges caught 96.7%. Eight directed
cases were added to the top bench from the interface, and the reference model now ages a
``last`` left idle for most of a wrap. The second draw then caught 90% and 85%, and the default
draw is unchanged (``bench_mutants_4.rst``).

``drc_draws_3`` adds three DRC draws of the top's release layout (seeds 7 to 9) and repeats seeds
2 and 3, whose window files had been deleted. The nine draws cover 1,463 of the 1,944 windows, with
no marker beyond the stock blocks' rules (``drc_draws_3.rst``).

``bench_mutants_5`` runs no layout. A third mutant draw (``--seed 3``) caught 83.3% of the top's
mutants. Five more changes went into the top bench, and that draw then caught 90% and 80%, with
the first two draws at 96.7% and 100% and at 93.3% and 85% (``bench_mutants_5.rst``).

``aging_1`` measures departures through the scrubber's aging round on release 1.0 and on release
1.1's patched RTL, and ``eco1_round_1`` is the ECO of release 1.1 on release 1.0's routed top.
Its slack and hold are the flow's own timer on the extracted ECO layout, not sign-off's, and its
DRC column is empty because no DRC deck ran on it.

``eco1_round_2`` follows the targets check that failed on the first ECO layout: the new flops'
leaf buffers had loaded two branches of the release tree, and the skew across the slice
boundaries read 63 to 93 ps. The new leaves now hang on copies of the branch buffers (and of a
chain of single buffers above one of them), sized on the latest new flop's clock path. Its rounds
were judged by sign-off's parasitics and slack checks and the flat timing of the checks, not by
whole runs. Its row is the whole sign-off run of the last round's layout (``SIGNOFF PASS``, 30
passed, with ``--record``), and ``make checks-eco1`` passed on it (``eco1_round_2.rst``).

``release_1_1`` is release 1.1: ``make signoff`` of all three levels with the own checks on both
tops, their cases, reset X on the final netlists, the hand-off views of both releases and their
checks, and the release runs of the slice and the ECO, from a fresh clone of commit 36d93f0 on a
machine that had built nothing, with CI in another clone (``release_1_1.rst``). Its slack row is
the ECO's.

``bench_mutants_7`` draws the second and third mutant sets on release 1.1's patched RTL, in the
build of ``release_1_1``. Both pass their bars, and its seven survivors are argued there.

``slice_eco2_round_1`` and ``eco2_round_1`` are release 1.2's base-layer stages on release 1.0's
routed slice and release 1.1's routed top: spare groups on both levels, and at the top the clock of
release 1.1's new flops moved nearer to them. Their cell counts leave the spares and ties out
(462 and 132 in the slice, 4,396 and 1,256 at the top). Their rows are the whole sign-off runs of
the final layouts with ``--record``, from this machine's working build.

``release_1_2`` is release 1.2: ``make signoff`` of all five levels with the own checks on each
top, their cases, the hand-off views of all three releases and their checks, and the release
runs of both 1.2 levels, from a fresh clone of commit e40bebb (``release_1_2.rst``). Its slack
row is the 1.2 top's.

``late_leaves_1`` measures finding C2 on release 1.1's RTL with the late-leaf cases of the
``aging`` run, ``late_leaves_2`` the first two rules of release 1.3 on the same bench and in their
reviews, and ``late_leaves_3`` the third rule, which answers the second review and leaves LR1 to
LR3 of its own, and ``late_leaves_4`` puts the cases of LR1 and LR3 into the bench, where the
lane form misses the gap target (34 cycles). ``eco3_round_2`` maps the third rule's lane form onto the spares, and its row is
sign-off's run without DRC, which missed setup by 0.7 ps and the slew limit on 62 pins.
``eco3_round_3`` closes that layout with spare buffers on the long nets and bit 23 read where
release 1.2's netlist has it; its row is sign-off's whole run of the layout with ``--record``,
SIGNOFF OPEN with only the two rows of ``signoff/pending`` open (the frozen check's M1 reading and
the gap goal of the late-leaf rule).
``bench_mutants_8`` is the bench of release 1.3 on the fourth rule, with its three mutant draws,
and ``eco3_round_4`` maps that rule onto the spares by hand; its row is sign-off's whole run with
``--record``, SIGNOFF OPEN with only the frozen check's M1 reading open. ``release_1_3`` is the
release run.
``bench_mutants_9`` adds the cases of the two reset faults at the APB port to the bench of release
1.4, and ``eco4_round_1`` maps their mend onto release 1.3's free spares; its row is sign-off's
whole run with ``--record``, SIGNOFF OPEN with only the frozen check's M1 reading open.
``release_1_4`` is the release run.
``reset_read_wait_1`` derives the wait states of a read set up just after a reset and measures
them with a probe on the RTL of every release; it found that a short ``presetn`` pulse lets the
handshake's main end serve the last request once more.
``reset_read_wait_2`` runs that probe on release 1.5's RTL too and derives the figures again for
its handshake, whose main end waits for the ``pclk`` end's reset after either reset.
``bench_mutants_10`` adds the case of a ``presetn`` pulse between two ``pclk`` edges to the bench
of release 1.5, and ``eco5_round_1`` maps the handshake's mend onto one of release 1.4's free
spares; its row is sign-off's whole run with ``--record``, SIGNOFF OPEN with only the frozen
check's M1 reading open. ``release_1_5`` is the release run.
``eco3_round_1`` maps the rules onto release 1.2's spare cells as metal-only changes; its
row is the whole sign-off run of the second rule's layout in this machine's working build, without
``--record``, which failed only the frozen check's M1 reading (a ``tool:`` row) and the missing
record. Its cell count leaves the spares and ties out. Neither rule is released.

