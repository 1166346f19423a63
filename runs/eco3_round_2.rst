eco3_round_2: the third late-leaf rule on release 1.2's spare cells
==================================================================

The third rule (late_leaves_3) was mapped onto release 1.2's spares with the metal-only stage of
eco3_round_1 (``make eco3``). Its patch is taken from the resynthesized RTL between kept nets and
proved equal to it (``make eco3-equiv``: EQUIVALENT in every round below). No cell was added,
moved, resized or removed, the router reported no violations and no antennas, and fill stayed as it
was. Setup and hold are the flow's own extracted figures (``final_timing_func.log``), which read
23.7 ps on release 1.2 where sign-off reads +32.6 ps.

Rounds
------

=====  =====================================================  ===========  =====  =============================
round  patch                                                  setup (ps)   hold   worst path
=====  =====================================================  ===========  =====  =============================
1      port form, mapped by hand: 78 spares, 23 pins rewired   -217.3       -1.8   chosen lane's bit, three AO222
2      lane form, mapped by synthesis: 115 spares              -185.1       +9.2   lane 3's bit 25 from an adder
3      as 2, weights 16 on the late and bit-25 nets, lane 3    -13.0        +9.3   slice 3's late bit 24
       from its inverter: 121 spares
=====  =====================================================  ===========  =====  =============================

In round 1 the drop selects the offering lane's bit by the ``chosen`` bits, which arrive at about
970 ps, and three AO222 spares spread across the die take 300 ps more before the counters of the
slice queues. Moving the drop into the lanes (round 2) removes that select: each lane gates its own
offer and retry. Round 2's worst path ran from the RAM through lane 3's compare, whose bit 25 is a
full adder's sum (``_07637_``) that drove a spare 15 um off (slew 425 ps) on the enable of the lane's
pending register. Round 3 reads that bit from the inverter on the other polarity (``_07638_``) and
weights every late and bit-25 net, which keeps their spares near the drivers.

Round 3's three worst paths::

    u_departures.g_entry[6].u_entry.q[5]   -13.0   now through slice 3's lateness, _11920_
    spare_g186_flop (slice 0's flop)        -6.3   borrow into bit 23, two XOR2 spares
    u_flow_table.u_scrubber.g_lane[3].retry -5.7   lane 3's compare, four spares and a 15 um wire

=================================  ===================  ====================
figure                             release 1.2          round 3
=================================  ===================  ====================
setup at SS, func (flow)           +23.7 ps             -13.0 ps (TNS -32.5)
hold at FF, func (flow)            +9.4 ps              +9.3 ps
flow's skew, slices 0 to 3         38.1, 28.0, 24.5,    38.3, 28.1, 24.7,
                                   29.8 ps              33.7 ps
spares used                        -                    121: 23 and2, 21 or2, 18 aoi21,
                                                        15 inv1, 15 oai21, 11 xor2,
                                                        10 nor2, 2 nand2, 4 flop, 2 buf2
nets rerouted (flow)               -                    381 (159 by the patch, 222 moved)
=================================  ===================  ====================

Sign-off's run of ``signoff/pacer_eco3.toml`` on round 3's layout, without the DRC, mutant,
coverage and record checks (``build/signoff/eco3_rule3``)::

    FAIL  slack        41 of 42 items passed, 119 s
            fail setup/func/SS: -0.000655 ns (at least 0), u_timebase.now[0]$_DFF_P_/QN to
              u_departures.g_entry[6].u_entry.q[5]$_DFF_P_/D; 1 of 9161 endpoints miss
    FAIL  electrical   11 of 13 items passed, 117 s
            fail slew/func/SS: 62 pins over; worst spare_g216_xor2/A 0.4652 ns (at most 0.32)
    FAIL  frozen       11 of 14 items passed, 191 s
            fail layer/M1: 314 changes: _00096_ (VIA12 gone from 269.325 258.579), ...
    PASS  routing      6 of 6 items passed, 974 s
    SIGNOFF FAIL pacer_eco3 (not signed off): 24 passed; failed: frozen, slack, electrical; not
      applicable: antenna, rebuilt, faults; not run: coverage, mutants, drc, record

Equiv, rtl, gatesim, bench, crossings, clocks, sdc, constrained, lvs, power, ir, routing and
goals passed; the run took 16 min 19 s.

Hold at FF is +8.9 ps (release 1.2: +9.1 ps). Setup misses by 0.7 ps on the slice-3 tap. The slew
misses are nets that the synthesis mapping reads from weak drivers across the die: ``now[23]`` and
the walkers' bits taken at their flops' QN, the successor flops' QN fanned out to the eight lanes,
and the borrow nets into XOR2 spares. The frozen check's clock-tree and list items failed because
``[frozen] except`` still named the second rule's flops when the run started (``make eco3-frozen``
has since rewritten it); its M1 item is the ``tool:`` row of eco3_round_1, again with signoff
1.6d.

What remains: a round that reads the walkers' and ``now[23]``'s buffered copies, drives each
successor flop's fan-out through a spare buffer and forms bit 23 from the borrow in slice 2 alone,
as a hand mapping of the lane form would, should clear the slew misses and the 0.7 ps. It was not
run, since the rule itself is not released (late_leaves_3).
