slice_eco2_round_1: spare cells on release 1.0's routed slice
=============================================================

Release 1.2 adds groups of spare cells to the slice as one base-layer change on release 1.0's
``6_final.odb``. We ran the stage with ``make eco2-slice views-slice-eco2 report-slice-eco2``.
It has three steps, each with its own log in ``build/pacer_slice_eco2/logs`` and restartable
from the database of the step before:

- ``insert`` (``flow/scripts/spare_insert.tcl``) reads the slice's level of the spare plan. It
  times the release database with extracted wires, then puts groups on the staggered lattice of
  the plan's pitch, centred on the core, over the rows outside the macros (grown by the plan's
  halo) and the hold-buffer strips. It ties every spare
  input through the plan's tie cell, removes the fill and decap under the new cells, legalizes
  them with every release cell LOCKED and checks that no release cell moved or changed master.
- ``route`` (``flow/scripts/spare_route.tcl``) runs an incremental global route, the detailed
  route, the antenna check and repair with the release cells held, the timing with extracted
  wires, fill and the supply connections. It writes ``5_route.odb`` and ``.sdc`` of the flow
  variant ``eco2``. It stops on any cell that the router adds, any net without a wire, any
  violation in the router's last report and any antenna violation.
- The flow's ``do-finish do-gds`` then writes ``6_final.odb``, DEF and GDS. The hand-off views are
  written by ``slice_views.tcl``, one session a corner, as for release 1.0.

The whole stage took 18 s (insert 3 s, route 6 s, flow finish 9 s) on four cores.

Groups and cells
----------------

At the plan's pitch of 30 um, 59 lattice points reach the core. 12 lie in the placeable area,
21 fall on a macro or a strip and move to the nearest placeable spot, and 26 are dropped. A point
is dropped when all of its neighbourhood is already within the bound of another group. No group
had to be added for cells out of bound::

    eco_insert: lattice 59 points, 12 in place, 21 moved, 26 dropped, 0 added
    eco_insert: 33 groups, 462 spares, 132 ties of TIELOx1_ASAP7_75t_R
    eco_insert: 61 fill and 466 decap cells removed
    eco_insert: farthest release cell 16.4 um from a group (bound 18.0), widest group 7.7 um, new cells shifted by legalisation 0.000 um at most
    eco_insert: spares 3.15% of 14647 release standard cells (plan minimum 1.00%)

====================================  ===========================
figure                                slice, release 1.2
====================================  ===========================
groups                                33
spares (14 a group)                   462
ties (4 a group, 8, 8, 8, 7 loads)    132
fill and decap removed                61 and 466
decap area                            6,852.3 to 6,773.5 um2
release cells moved or resized        0
nets added                            132
release nets rerouted                 12
router violations, antennas           0, 0
====================================  ===========================

Groups 30 and 31 stand in the few rows above the west and east macro stacks, which the lattice
reaches at the north edge. The spare plan check (``make spares-slice``) passes its 10 items on
the final DEF.

The router moved wires of 12 release nets to make way for the tie nets, among them
``_03314_`` and ``_03345_`` from the L1 macro. No release cell, pin or port changed.

Timing
------

The flow's timer read release 1.0's database before the insertion and the routed database after
it, both with extracted wires and in the constraints' flow mode. Sign-off's partial run read
``func`` at every corner.

================================  ===================  ===================
figure                            before (or 1.0)      after
================================  ===================  ===================
flow's timer, setup at SS         +99.4 ps             +99.5 ps
flow's timer, hold at FF          +18.0 ps             +18.0 ps
sign-off, setup                   +107.9 ps (1.0)      +107.8 ps
sign-off, hold                    +16.4 ps (1.0)       +17.0 ps
cell area                         2,321.8 um2 (1.0)    2,391.1 um2
================================  ===================  ===================

``signoff run signoff/pacer_slice_eco2.toml --only parasitics,slack,placement,routing,antenna``
gave SIGNOFF PARTIAL::

    PASS  placement    4 of 4 items passed, 6 s
    PASS  parasitics   3 of 3 items passed, 62 s
    PASS  slack        36 of 36 items passed, 62 s
    PASS  routing      6 of 6 items passed, 77 s
    N/A   antenna      the kit has no antenna rules

Views
-----

The new ``pacer_slice.lef`` equals release 1.0's byte for byte, because the abstract blocks every
layer the slice uses and the outline and pins did not change. ``make compare-views-slice-eco2``
compares the timing views with ``scripts/compare_liberty.py``, reading the old tables at the new
tables' points. Every corner keeps its one cell, 192 arcs and all pins. The delays are within
0.1% and the transitions within 0.33%. The largest change is the capacitance of
``succ_time[21]``, 4.094 to 4.158 fF (+1.55%, 0.065 fF), which comes from its coupling to the tie
nets of groups 1 and 7 at the south edge. Constraint values under 0.1 ps differ by up to 0.03 ps.

Earlier attempts
----------------

- The first insertion placed cells in any gap of fill. An XOR2x1 landed with its M2 pin on a
  release M2 wire, and the extraction refused the layout because two release nets touched other
  metal. The insertion now keeps the release wires and vias on each new master's layers, grown by the layer's
  spacing, and places no master where one of its pin or obstruction shapes meets them.
- The route step first took the timing before the route on the inserted database, whose tie nets
  have no wires yet, and the extraction refused those open nets. The timing before is now taken
  in the insertion step, on the release database as it was read.
- A draft of the route asked the router to cure antennas with metal alone, an option of the
  router's own. It is gone, and the route step now stops if the router adds any cell. None was
  added, and the routed database came out the same.
- The tie nets first bore the names of their ties. Sign-off's timer then read the SPEF nodes of
  those nets (``name:index``) as pins of the tie instances (STA-1652), and the parasitics check
  failed on all 132 tie nets. The nets are now named ``spare_g<NNN>_tie<k>_net``.
- The plan's pitch went from 40 um to 30 um and its bound from 25 um to 18 um during the work.
  At 40 um the stage placed 26 groups, with the farthest cell 20.7 um away.
- A point's neighbourhood was first held to half a pitch from other groups before it was dropped.
  That gave the same 33 groups in the slice. On a trial at release 1.1's top it gave 345 groups,
  and the bound gives 314.

Each check of the two scripts was made to fail once on a fault put in by
``tests/cases/spare_faults.tcl``: a release cell moved after legalisation, a route that leaves the
new nets without wires, a route that adds a buffer, a violation added to the router's report, and
a failing antenna check (``make case-spare-insert case-spare-route``). The view comparison fails on a copy of the slow view
with one delay table 5% longer (``make case-compare-views``).

Open and unchecked
------------------

- Sign-off's other checks (drc, lvs, frozen, electrical, power, ir and the rest) were not run on
  this layout.
- The trial at the top was run in a scratch folder, insertion and route only. It gave 314 groups
  (4,396 spares, 20.0% of its 21,981 cells), the farthest cell 17.8 um away, 0 router violations,
  0 antennas and 18 release nets rerouted. The top's own stage is not part of this run.
