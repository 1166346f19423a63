release_1_2: release run of release 1.2 from a fresh clone
==========================================================

Release 1.2 is commit e40bebb. We cloned it into an empty folder with an empty build folder, with
the lock beside the clone, and ran, one after the other except where the table says so:

==========================================================================  ======  =============
command                                                                     result  time
==========================================================================  ======  =============
``make signoff`` (all five levels, sign-off on each, ``make checks``,       pass    95 min 24 s
``make checks-eco1`` and ``make checks-eco2``)
``make eco2-frozen``, then ``git diff --exit-code`` on its output           pass    1 s
``signoff run signoff/pacer_slice_eco2.toml --release``                     PASS    6 min 36 s
``signoff run signoff/pacer_eco2.toml --release`` (beside the rows below)   PASS    29 min 38 s
``make views`` (all three releases)                                         pass    1 min 30 s
``make check-handoff``                                                      pass    2 min 23 s
``make check-cases``                                                        pass    29 s
``make check-cases-eco2``                                                   pass    37 s
``make case-pin-list case-handoff-sdc``                                     pass    18 s
``make case-eco2``                                                          pass    10 s
``make case-spare-insert case-spare-route case-compare-views``              pass    27 s
``make reset-x RESET_X_NETLIST=1`` (final netlists of the slice and 1.0's   pass    4 s
top)
``make routed-image-eco2``                                                  pass    15 s
==========================================================================  ======  =============

Each sign-off run had a folder of its own. ``signoff/pending`` was empty, and every run compared
the lock and passed it. The first call of the reset X row failed at once because our script gave
it a relative ``CHECKS`` folder, which the simulation could not create; it passed when called
again with an absolute one. The committed frozen exceptions of ``pacer_eco2`` are exactly what
the clock step of this run wrote.

Sign-off
--------

The verdicts of ``make signoff``::

    SIGNOFF PASS pacer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pacer_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pacer_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer_eco2: 31 passed; not applicable: antenna, rebuilt, faults

and of the release runs::

    SIGNOFF PASS pacer_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Release run of the top::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  slack        42 of 42 items passed, 207 s
    PASS  frozen       7 of 7 items passed, 294 s
            note: placement: frozen.except allows 12 changes
            note: clock_tree: frozen.except allows 333 changes
    PASS  mutants      2 of 2 items passed, 1236 s
            note: survivor 9 (all): .../pacer_flow_table.sv:259: bit 22 of the value after
                  'if (s1_macro == MB'(i)) begin' stuck at 1, in the logic of u_flow_table.s1_pending_word
    PASS  drc          3 of 3 items passed, 1774 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_cycles_per_command=2 bench_cycles_per_departure=3
             bench_cycles_per_departure_aging=3.087 synth_cells=15574 power_mw=249.37
             setup_slack_ns=0.032589 hold_slack_ns=0.009142

The slice's release run passed ``frozen`` with 8 of 8 items (``clock_tree: frozen.except allows
33 changes``, the spare flops) and ``record`` with 16 of 16. The top's report names the 1.2
slice's Liberty (``build/pacer_slice_eco2/pacer_slice_slow.lib`` and the others), and ``pacer``
and ``pacer_eco1`` passed on release 1.0's slice through the same shared files.

==================================  ====================  ====================
figure                              ``pacer_slice_eco2``  ``pacer_eco2``
==================================  ====================  ====================
setup at SS, ``func``               +107.8 ps             +32.6 ps
setup at SS, ``shift``              +4.75 ns              +0.77 ns
hold at FF                          +17.0 ps              +9.1 ps
IR drop, VDD and VSS                0.31%, 0.29%          1.82%, 1.58%
power at TT (estimate)              50.8 mW               249.4 mW
coverage, lines and branches        100%, 100%            100%, 99.6%
mutants, all and control            96.7%, 95%            93.3%, 100%
synthesized cells                   10,060                15,574
routed cells, spares aside          14,647                21,979
spares and ties                     462 and 132           4,396 and 1,256
groups, farthest cell               33, 16.4 um           314, 17.8 um
==================================  ====================  ====================

Own checks
----------

``make checks-eco2`` inside ``make signoff``::

    FLAT PASS in func and shift at SS and FF
    pacer_slice: 33 spare flops tied off, left out of the chains
    SCAN chains traced: 4, longest 808 flops      SCAN PASS scan_slice
    pacer: 314 spare flops tied off, left out of the chains
    SCAN chains traced: 19, longest 2141 flops    SCAN PASS scan_top
    RESET_X PASS reset_x_slice, reset_x_top (final netlists of both 1.2 levels)
    pass  clk skew g_slice[0].u_slice across the boundary ps    45.800  limit 62.5  bound 52.5
    pass  clk skew g_slice[1].u_slice across the boundary ps    39.500  limit 62.5  bound 52.5
    pass  clk skew g_slice[2].u_slice across the boundary ps    36.300  limit 62.5  bound 52.5
    pass  clk skew g_slice[3].u_slice across the boundary ps    38.700  limit 62.5  bound 52.5
    TARGETS PASS: 15 items
    pass  distance to the nearest group    16.4 um at most, from _11020_ to spare_g025, bound 18 um
    pass  spare share of routed cells      3.15% (462 of 14647), at least 1%
    SPARES PASS: 10 items
    pass  distance to the nearest group    17.8 um at most, from clkbuf_leaf_3_clk to spare_g192, bound 18 um
    pass  spare share of routed cells      20.00% (4396 of 21979), at least 1%
    SPARES PASS: 10 items

The targets check's SLVT lines count the spares and ties among their cells (3.6% of 15,241 in the
slice and 8.2% of 27,631 at the top). Without them the shares are those of releases 1.0 and 1.1,
3.8% and 10.3%, since no spare is SLVT. Each new case of ``make check-cases-eco2`` failed its
check as it should, among them a spare flop with its SE on ``scan_en`` at both levels, one group
taken out of each level's DEF (29.3 um in the slice), and a spare output on a net.

Views and layouts
-----------------

``make views`` wrote the 1.2 views of both levels. Both LEFs and both pin lists equal those of the
release before, byte for byte, and so do the slice's two SDCs. *Pacer integration notes*, Release
1.2, lists what changed. The final DEFs, the slice's LEF and its slow view of this run equal byte
for byte those of the working build in which the stages were developed, and their SPEFs differ
only in the date line. The GDS files differ in some bytes, which we did not trace. The routed
picture matches ``doc/pacer_eco2_routed.png`` pixel for pixel.

Not run
-------

- No DRC draw beyond the default seed on either 1.2 layout, so the top's deck covered 389 of its
  1,944 windows.
- No metal-only change on the spares.
- No mutant draw beyond the one that sign-off judges, since the RTL is that of releases 1.0 and
  1.1.

Release summary
---------------

This summary stood in the README until release 1.3 work began.

Release 1.2 readies the released layouts for tape-out. Neither level had a spare cell, so any later
fix would have needed new base layers, and release 1.1 had left 1.3 ps of the 62.5 ps skew limit
at slice 3's boundary. Release 1.2 adds spare groups to release 1.0's routed slice
(``pacer_slice_eco2``) and to release 1.1's routed top (``pacer_eco2``), and moves the clock buffers
of release 1.1's new flops nearer to them, as scripted base-layer stages on those databases. The
RTL, benches, constraints, ports, pins and outlines are those of releases 1.0 and 1.1, and ``make``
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
  ``spare_``, and no cell count of this README or the specification includes them. At the top they
  are 20% as many as the routed cells, because the lattice covers the narrow strips between the
  macros as well as the logic.

- ``make signoff`` from a clean clone of ``e40bebb`` gave ``SIGNOFF PASS`` for ``pacer_slice`` (29
  passed), ``pacer`` (30), ``pacer_eco1`` (31), ``pacer_slice_eco2`` (30) and ``pacer_eco2`` (31), and
  ``make checks``, ``make checks-eco1`` and ``make checks-eco2`` passed, with the spare plan check on
  both 1.2 layouts and the skew judged against 52.5 ps (runs/release_1_2.rst).
- ``signoff run --release`` gave ``SIGNOFF PASS`` on ``pacer_slice_eco2`` (30 passed) and
  ``pacer_eco2`` (31 passed). Both frozen checks passed with only the spares and the clock fix's
  buffers excepted, and the top's report names the 1.2 slice's Liberty.
- ``make views`` wrote the views of release 1.2 into ``build/handoff/pacer_slice_eco2`` and
  ``build/handoff/pacer_eco2``, and ``make check-handoff`` read them back without a fault. Both LEFs
  and both pin lists equal those of the release before.
