eco2_round_1: the clock of release 1.1's new flops, and spare cells at the top
=============================================================================

Release 1.2 changes the base layers of release 1.1's routed top (``pacer_eco1``) and adds no
function. On that layout the targets check read 45.8, 39.4, 36.2 and 61.2 ps of clock skew across
the boundaries of slices 0 to 3, so slice 3 sat 1.3 ps inside the 62.5 ps limit. Release 1.2 must
hold every boundary to 52.5 ps, with sign-off's setup at SS and hold at FF no lower than release
1.1's (+32.6 ps and +9.1 ps).

Cause
-----

Slice 3's latest top register was ``u_issue.g_slice[3].u_queue.age_index[2][11]``, a new flop of
slice 3's age table, at 547.3 ps in flat timing against 486.1 ps for the slice's earliest boundary
register. Release 1.1 had placed the age table's flops 70 to 90 um east of the release tree, and
their clock ran through copies of release buffers.

=============================================  ==========================  =============
stage (flow's extracted timing, SS)            cell                        delay (ps)
=============================================  ==========================  =============
trunk copy beside the release branch (x 301)   ``eco1_clktrunk_7_1`` x6f   46
wire to the branch copy                        76 um                       10
branch copy, 7 leaves                          ``eco1_clkbranch_7`` x6f    45
leaf copy, 12 flops                            ``eco1_clkbuf_43`` x4       56
=============================================  ==========================  =============

The release flops on the same net (``clknet_leaf_6_clk``, 382 ps) reach about 500 ps through
three release buffers in 115 ps, and these flops reached 542 ps. A second fault lay on the same
family: ``eco1_clkbranch_6`` stood at x 324 um and drove four leaves at 290 to 301 um and three of
slice 3's leaves at 357 to 366 um, a spread of 84 um.

Change
------

``flow/scripts/eco2_clock.tcl`` (``make eco2-clock``) works on release 1.1's ``6_final.odb``:

- A branch copy whose leaves spread over more than 50 um hands each leaf to the nearest other
  branch copy fed from the same release net. ``eco1_clkbranch_6`` gave four leaves to
  ``eco1_clkbranch_5`` and three to ``eco1_clkbranch_7``, and went with its trunk copy
  ``eco1_clktrunk_6_1``.
- Each branch copy whose leaves changed moves to the centre of its leaves. The trunk copy stays
  at the tree end and drives the long wire.
- The trunk copies, the branch copy and the leaves of each moved branch are sized as three
  groups, a move at a time, while a move lowers the worst boundary skew by half a ps or more.
  The kept moves were ``eco1_clkbranch_7`` and ``eco1_clktrunk_7_1`` to BUFx12f and the ten
  leaves of ``eco1_clkbranch_7`` to BUFx6f.
- The buffers are legalized with every other cell LOCKED, and their 19 nets are routed again.

The step judges at the timer's estimate, with extracted wires on every net it leaves alone and
global-route estimates on the nets it changes. Those estimates read late on the moved clock
wires, so the step's figures before the route lie above the routed ones::

    eco2_clock: before g_slice[3].u_slice top 493.3 to 541.9, slice 489.4, skew 52.5 ps
    eco2_clock: regrouped g_slice[3].u_slice top 493.3 to 564.4, slice 489.4, skew 75.0 ps
    eco2_clock: sized g_slice[3].u_slice top 493.3 to 530.4, slice 489.4, skew 41.0 ps
    eco2_clock: placed g_slice[3].u_slice top 493.3 to 533.1, slice 489.4, skew 43.7 ps
    eco2_clock: routed g_slice[3].u_slice top 493.1 to 518.9, slice 489.3, skew 29.6 ps

The flow's figure takes the slice's registers at its clk pin plus the longest clock path of its
timing view. On release 1.1 it read 8 to 9 ps under the targets check (52.5 against 61.2 ps at
slice 3), and the routed figure of 29.6 ps came out as 38.7 ps in the check.

A first rule in the clock step, judged at the estimate only, moved any leaf farther than 25 um
from its branch copy to the nearest copy within 25 um. It also moved ``eco1_clkbuf_18`` between two
copies 25.3 and 23.2 um away, which drew slice 0's leaves into the sizing. The spread rule above
replaced it before any layout was routed.

Spare cells
-----------

The spare step calls ``spare_insert.tcl`` and ``spare_route.tcl`` with ``SPARE_LEVEL=pacer`` on the
clock step's routed database. It placed 314 groups (4,396 spares) and 1,256 ties with every
release cell held, the farthest release cell 17.8 um from a group against the plan's 18 um. The
router left no violation, no antenna was found, and 18 other nets were rerouted on the way.
``make spares-top`` passes on the final DEF (SPARES PASS, 10 items).

Two runs failed on the way. In the first, each tie net had the name of its tie cell, and
sign-off's frozen check stopped reading the netlist on the clash; the spare script's author
renamed the nets. Later the spare insertion began to extract its input before it starts, which
refused the clock step's database while the changed clock nets had no wires. The clock step now
routes its own nets.

Results
-------

Each figure below is from the final layout (``make eco2``, 128 s of steps) with release 1.2's
slice views. Sign-off's figures come from ``make eco2-partial``, which runs sign-off's
parasitics, slack, frozen, clocks, power and ir checks (the targets check reads the clock and
drop figures) against a run of the 1.2 slice with parasitics, placement, clocks, power and ir,
then flat timing and the targets check with the 52.5 ps bound.

=========================================  =============================  =============================
figure                                     release 1.1                    release 1.2
=========================================  =============================  =============================
skew across slices 0 to 3 (ps)             45.8, 39.4, 36.2, 61.2         45.8, 39.5, 36.3, 38.7
slice 3, latest top register (flat, ps)    547.3                          524.8
setup at SS, sign-off                      +32.6 ps                       +32.6 ps
hold at FF, sign-off                       +9.1 ps                        +9.1 ps
func setup and hold, flow's timer          +23.7 ps, +9.3 ps              +23.7 ps, +9.4 ps
flat func setup SS, hold SS and FF         (not run)                      +33 ps, +17 ps, +9 ps
clock buffers of release 1.1 changed                                      12 resized, 10 moved,
                                                                          7 regrouped, 2 removed
cells added                                                               4,396 spares, 1,256 ties
frozen check                                                              7 of 7 items passed
=========================================  =============================  =============================

The targets check with the bound::

    pass  clk skew g_slice[0].u_slice across the boundary ps    45.800  limit 62.5  bound 52.5  means 509.5 top, 503.7 slice at SS
    pass  clk skew g_slice[1].u_slice across the boundary ps    39.500  limit 62.5  bound 52.5  means 509.5 top, 511.6 slice at SS
    pass  clk skew g_slice[2].u_slice across the boundary ps    36.300  limit 62.5  bound 52.5  means 513.0 top, 510.5 slice at SS
    pass  clk skew g_slice[3].u_slice across the boundary ps    38.700  limit 62.5  bound 52.5  means 507.7 top, 499.0 slice at SS
    TARGETS PASS: 15 items

Slice 0's 45.8 ps is set by release flops, which the fix leaves alone. The new flops of slice 3
now arrive at most 2 ps after the latest release register at that boundary. No release cell
moved. The design name, die area and every pin in the DEF are unchanged (``report.txt``), and the
frozen check kept ports, pins, pin order and outline. Its placement item counted 12 changes and
its clock tree item 333, the 19 clock buffers and the 314 spare flops.
``signoff/pacer_eco2_frozen.toml`` is written by ``make eco2-frozen`` from the clock step's list
of changes. The scan chains trace as in release 1.1 (19 chains, longest 2,141 flops), with the
spare flops off them, and ``make scan-shift-top`` on the final netlists passes.

``make case-eco2`` runs the route and finish steps on two broken copies of the routed stage.
The route step fails on a changed net left without its wire, and the finishing step fails on a
spare flop stitched into chain 16.

Not checked
-----------

- The whole sign-off run of ``pacer_eco2``, with DRC, LVS, routing and the function checks.
- The own checks of ``make checks-eco2`` other than flat timing in func, the targets check, the
  spare check and the top's scan shift, which ran with this round's own sign-off folders.
- The hand-off views of the 1.2 top. Its pins were compared in the DEF only.
