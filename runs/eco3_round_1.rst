eco3_round_1: the late-leaf rules mapped onto release 1.2's spare cells
======================================================================

Release 1.3 is to be a metal-only change of release 1.2's routed top (``pacer_eco2``): the patch
is mapped onto the spare cells by name, only connections and the metal and vias from M2 up
change, and sign-off's setup at SS and hold at FF should stay at release 1.2's +32.6 ps and
+9.1 ps. Two rules were mapped this way (*Pacer design review*, Release 1.3). Both map within
timing, and both leave serious findings of their reviews open, so no layout here is released.

Patch
-----

``make eco3-patch`` writes release 1.2's routed top as a netlist and resynthesizes the patched RTL.
``scripts/spare_patch.py cone`` takes from the new netlist the logic between nets that the RTL
keeps by name (``pickable``, the late bits, each slice's grant) and the new flops, finds those nets
in the old netlist by simulation, in either polarity, and writes the logic as a module. That
module is mapped onto the spare masters alone (by synthesis, or by hand in
``eco/pacer_eco3_spares.v``, which the third rule's lane form no longer needs), turned into the patch in spare types, and the old netlist with the
patch is proved equal to the new one (``make eco3-equiv``: EQUIVALENT for every patch below; the
case with one patch gate changed ends NOT-EQUIVALENT, ``make case-eco3-equiv``). A patch found
automatically by release 1.1's tool rebuilt 239 cells for the second rule, most of them queue
data multiplexers that differ only in states the design never reaches, so the cone tool is used.

``make eco3`` maps each patch cell onto a free spare of its master near its pins, weighting the
nets named in the patch, clocks each new flop from the leaf of an ungated ``clk`` register of its
module, stitches it into a chain of that clock, mends hold with spare buffers, routes the changed
nets (incremental global route, their wires destroyed, detailed route) and writes the routed top
as the flow's fill stage, which the flow's own final report and GDS merge finish without fill.

Rounds
------

Setup in the flow's own extracted timing (``final_timing_func.log``), which read 23.7 ps on
release 1.2 where sign-off reads +32.6 ps.

=====  ===========================================================  ===========  ==================
round  patch                                                        setup (ps)   worst path
=====  ===========================================================  ===========  ==================
1      rule 1, cone mapped by synthesis for area                    -82.1        grant, 5 spares
2      rule 1, refusal ORed into ``eco1_n179`` not ``eco1_n8``      -60.4        select net loaded
3      rule 1, synthesis timed with the arrivals of release 1.2     -44.7        grant, 5 spares
4      rule 1, select mapped by hand, three AO222                   -37.6        grant
5      rule 1, upper select bit first                               -30.9        late bit of slice 3
6      rule 1, bit 24 only, late bits at their stronger driver      -1.7         late bit of slice 3
7      rule 2, slice 2's counter on the slice's buffer tree         -42.2        slice 2 count
8      rule 2, that pin on its own gate after the grant             -13.6        slice 2 count
9      rule 2, the three counters take the drop on the slice term   -18.0        late bit of slice 3
10     rule 2, mapping weights on the late bits                     -1.7         late bit of slice 3
11     rule 2, weights on the new flops' outputs and clocks         -1.8         late bit of slice 3
=====  ===========================================================  ===========  ==================

The late bits of the successor select (bit 24 of ``now - time_q``) lie on the lateness path into
the departure queue, the design's worst path. Each of the four slices' bits takes one spare input;
at slice 3 the bit comes from a full adder's sum (``_11918_``, 0.7 fF) or its inverter
(``_11920_``), and the spare's wire of about 15 um costs the 25 ps of slack that path had. Taken from
the adder's sum the tap gave -32.6 ps in a trial of round 6; taken from the inverter it costs that
inverter 23 ps. No
other net carries bit 24 of slice 3, and the spare groups lie 30 um apart, so no placement does
better. Round 10 without its weights placed that spare 8 um further off (round 9, -18.0 ps); round
11 also mended a 345 ps slew on a new flop's output and a 86 ps clock slew at TT on a new flop
that sat 31 um from its leaf (sign-off's clocks check had failed on it).

Rule 2, round 11
----------------

================================  ===================  ===================
figure                            release 1.2          rule 2, round 11
================================  ===================  ===================
setup at SS, func (sign-off)      +32.6 ps             +8.1 ps
hold at FF, func (sign-off)       +9.1 ps              +9.2 ps
clock skew across slices 0 to 3   45.8, 39.5, 36.3,    45.7, 39.5, 36.3,
(targets check, bound 52.5 ps)    38.7 ps              38.8 ps
cells added, removed, moved       -                    0, 0, 0
fill and decap                    293,158              293,158
spares used                       -                    25: 5 inv1, 6 nor2, 4 and2, 5 or2,
                                                       4 flop, 1 buf2 (hold)
``nets_rerouted`` (sign-off)      -                    303
router violations, antennas       -                    0, 0
================================  ===================  ===================

Sign-off's whole run of ``signoff/pacer_eco3.toml`` on this layout (``build/signoff/pacer_eco3``)::

    PASS  drc          3 of 3 items passed, 1839 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  frozen       13 of 14 items passed, 206 s
            fail layer/M1: 113 changes: _00096_ (VIA12 gone from 269.325 258.579), ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pacer_eco3 (not signed off): 29 passed; failed: frozen, record; ...

Every other check passed, among them equiv, rtl, gatesim, bench, mutants, coverage, crossings,
clocks, electrical, lvs and routing. The record was not taken (no ``--record``), since the rule is
not released. ``make checks-eco3`` passed flat timing in both modes at SS and FF, scan shift
through every chain with the four used spare flops on them, reset X on the final netlists and the
targets check with the 52.5 ps bound, and the spare plan check with the list of used spares
(25 connected, every other spare tied; the largest distance to a group still holding an or2 grew
to 44.8 um and to one holding a nor2 to 44.4 um, from 17.8 um).

The worst setup path, ``u_timebase.now[0]`` to ``u_departures.g_entry[6].u_entry.q[2]``, runs
through slice 3's late bit. Hold is set by release paths that the patch leaves alone. The report
of each round is ``build/pacer_eco3/report.txt``; the flow's own count of changed and moved nets
(about 50 and 70) lies under sign-off's ``nets_rerouted``, which counts every net whose wire
differs.

Sign-off's frozen check reports every new or moved V1 on a cell pin (``VIA12``) as an M1 change,
on the one-net test patch (one spare input off its tie: one change) and on the rule-2 layout (113
changes). The GDS comparison with release 1.2 (``make gds-compare``, 5 min 21 s on the 1.2 GDS
against itself) found layers 18 (V0) and 19 (M1) and every other base layer unchanged; the layers
that differ are M2 to M7 and V1 to V6. The item stands in ``signoff/pending`` as a ``tool:`` row.

What was not done
-----------------

- Neither rule's layout is released, since both rules have serious findings open, and no clean
  ``make signoff`` was run with release 1.3.
- Rule 1's layout had no whole sign-off run; its partial run passed slack at +8.3 ps and failed
  the frozen check on the same M1 reading.
