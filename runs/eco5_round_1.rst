eco5_round_1: the handshake's reset mend of release 1.5 on one of release 1.4's spares
=======================================================================================

Release 1.4's handshake sets its main end's hold flag (``waiting``) with the main reset alone.
After a ``presetn`` pulse that falls and rises between two ``pclk`` edges, the ``clk`` copy of
the APB reset releases at the fourth ``clk`` edge after the rise, before the ``pclk`` end's
reset, which starts at the next ``pclk`` edge, has reached the main end. The main end then
compares the request synchronizer's old value with a cleared acknowledge and serves the last
request again. With a ``CTRL`` write of 1 last, the main copy of ``CTRL`` returns to 1 and picks
go on for up to four cycles while ``CTRL`` reads 0 (bench_mutants_10, reset_read_wait_2).

Release 1.5 sets the hold flag with either reset (``eco/pacer_eco5_rtl.patch``), so after an
APB reset too the main end leaves its reset only once the ``pclk`` end's reset has been seen and
has cleared. The flag cannot stay set: the ``pclk`` end's reset, as the main end sees it, lasts
until at least two ``pclk`` cycles after the rise, and the ``clk`` copy of the APB reset
releases within five ``clk`` cycles of it, so the flag always meets the ``pclk`` end's reset
with neither reset asserted.

The patch
---------

In release 1.4's netlist the flag's D is an AO21 of the ``pclk`` end's reset (inverted, as the
main end sees it), the flag and, on B, ``main_rst`` from the last inverter of its buffer chain.
``scripts/eco5_spares.py`` finds these by their structure around the named registers and moves
B onto a spare NAND2 of that inverter's input (``main_rst`` inverted) and the QN of the ``clk``
copy of the APB reset, so that B is ``main_rst | apb_rst``. ``make eco5-equiv`` proves the
patched netlist equal to the resynthesized 1.5 RTL (EQUIVALENT, 36 s), and its case, with the
NAND2 changed to a NOR2, ends NOT-EQUIVALENT (exit 1). ``make case-eco5-spares`` shows the patch
writer refusing a netlist whose B reads ``main_rst``'s register directly, and ``make case-eco5``
the route step's check failing on the 113 spares of releases 1.3 and 1.4 when they are not
listed as taken.

The stage is release 1.3's (``make eco5``: map, route, check, finish, 39 s of tool time). The
map step placed the cell on ``spare_g265_nand2``, 7.5 um from its anchor::

    eco3_map: cell eco5_hold_set_cell nand2 on spare_g265_nand2, 7.5 um from its anchor
    eco3_map: 1 spares used (nand2 1), 5 nets changed, 0 release flops with another clock net
    eco3_route: 5 changed nets routed, 0 other nets moved (0 taken off on purpose)

=====================================  ===================  ===================
figure (``make eco5`` report)          release 1.4          release 1.5
=====================================  ===================  ===================
setup at SS, ``func`` (flow's timing)  +22.3 ps             +22.3 ps
setup at SS, ``shift``                 +759.4 ps            +759.5 ps
hold at FF                             +9.4 ps              +9.4 ps
spares used                            113                  113 + 1
cells added, removed, resized, moved                        0
nets whose wires differ                                     4, all changed by the patch, and the
                                                            new net
router violations, antennas                                 0, 0
=====================================  ===================  ===================

Sign-off
--------

A first run with ``--only electrical,slack,frozen,routing`` before the bench case was in passed
all but the frozen check's M1 reading. Sign-off's whole run of ``signoff/pacer_eco5.toml`` with
``--record``, with the bench of bench_mutants_10, took 24 min 26 s in this machine's working
build::

    PASS  electrical   13 of 13 items passed, 92 s
    PASS  slack        42 of 42 items passed, 94 s
    PASS  bench        16 of 16 items passed, 122 s
    OPEN  frozen       12 of 13 items passed, 157 s
            fail layer/M1: 4 changes: _03617_ (VIA12 new at 268.785 299.313), eco5_hold_set (VIA12 new
            at 273.213 282.879), net4699 (VIA12 new at 272.943 282.843), spare_g265_tie4_net (VIA12
            gone from 272.943 282.879)   [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  gatesim      24 of 24 items passed, 708 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 1082 s
    PASS  routing      6 of 6 items passed, 1101 s
    PASS  drc          3 of 3 items passed, 1461 s
    SIGNOFF OPEN pacer_eco5 (not signed off): 29 passed; open: frozen; not applicable: antenna,
      rebuilt, faults, record

Setup at SS is +32.3 ps and hold at FF +9.0 ps, as in release 1.4. The worst rail drops 1.82%,
and the ``clk`` insertion delay is 471, 340 and 265 ps at SS, TT and FF, as in release 1.4. The
frozen check reads the NAND2's three new V1 on its pins, and the V1 of the tie that held its
input, as M1 changes, the ``tool:`` row of releases 1.3 and 1.4, now listed for ``pacer_eco5``.
The GDS comparison with release 1.4 stands in for it (below).

Own checks
----------

``make checks-eco5`` passed in 7 min 55 s on the outputs of that run: flat timing in both modes
at SS and FF, scan shift through every chain with the used spares of all three changes, reset X
on the final netlists, the targets (boundary skew 37.0 to 46.8 ps against 52.5, release 1.4:
36.8 to 46.6), the spare check (114 used, every other spare on its ties), the GDS against
release 1.4's and ``reset-ports``::

    pass  used spares connected            114 of 114 listed with an input off the ties and a loaded output
    GDS PASS: no base layer differs, 10 of 45 layers changed
    reset_ports: presetn -> pready 681.3 ps at SS (ok)
    RESET_PORTS PASS: every output within 1250 ps of its reset pin's fall at SS

The GDS comparison finds M2 to M6 and V1 to V5 changed, and every base layer, V0, M1 and V6 to
M9 unchanged (4.9 min). That is what stands in for the frozen check's M1 reading.
``make check-cases-eco5`` passed in 8 min 44 s: ``reset-ports`` fails with a bound of 100 ps,
and ``gds-compare`` fails on a GDS with one M1 shape moved 4 nm.

What was not run
----------------

- The checks of this record ran in the working build. The clean rebuild of the release run
  (release_1_5) repeated sign-off and ``make checks-eco5`` on its own layout.
- The sampling-window case was not simulated, since the simulator has no metastability. The
  short ``presetn`` case ran on the layout's netlists only as part of sign-off's gate-level runs
  of the bench.
