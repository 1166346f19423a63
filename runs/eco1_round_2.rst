eco1_round_2: the clock of the ECO's new flops
==============================================

The first ECO layout (``eco1_round_1.rst``, fourth run) met sign-off's timing but failed the
project's targets check in ``make checks-eco1``: the clock skew across each slice boundary, judged
on the registers that exchange data with the slice in flat timing at SS, read 75.2, 67.0, 63.4 and
92.5 ps against the limit of 62.5 ps (release 1.0: 20.6, 29.1, 29.5 and 18.3 ps). The rest of
``make checks-eco1`` passed on that layout: reset X at both levels, scan shift through all 19
chains of the top (longest 2,141 flops) and the slice's four, and flat timing in ``func`` and
``shift`` at SS and FF.

Cause
-----

Each group of up to 12 new flops had a copy of its nearest leaf's buffer, hung on the same branch
net as that leaf. The new flops sit where the placer put the new logic, and 47 groups went to
four branches, so ``clknet_8_4__f_clk`` went from 8 loads to 29 and ``clknet_9_0__f_clk`` from 7 to
27. A per-register listing from flat timing showed release flops under those branches (the
successor's ``index_q``, the queues' counters) clocked up to 50 ps later than in release 1.0, and
the new age table's flops later still (up to 578 ps against the slice's earliest boundary register
at 485 ps).

Rounds
------

Each round ran ``make eco`` (about 90 s), then sign-off's parasitics and slack checks
(``signoff run signoff/pacer_eco1.toml --only parasitics,slack``) and the flat timing script of the
checks on that netlist and SPEF. Skew is the figure that the targets check computes from it.

==========================================  ================================  ===============  ==============
round and change                            skew across slices 0 to 3 (ps)    setup at SS      hold at FF
==========================================  ================================  ===============  ==============
1.4 (eco1_round_1): leaf copies on branch   75.2, 67.0, 63.4, 92.5            +34.4 ps         +9.1 ps
5: copies of the branch buffer on its       71.1, 63.5, 93.5, 113.2           +37.1 ps         +7.5 ps
input net, no more leaves each than the
branch had
6: as 5, and a branch fed by a chain of     53.4, 45.9, 45.2, 85.4            +32.9 ps         +9.5 ps
single buffers is copied with its chain
7, 8: as 6, with the copies sized one step  no layout change                  as 6             as 6
at a time (no step helped)
9: as 6, with each move trying every        45.8, 39.4, 36.2, 61.2            +32.6 ps         +9.1 ps
larger size for one copy or for the new
copies that share its input net
==========================================  ================================  ===============  ==============

- Round 5 took the load off the branches, but ``clkbuf_8_1_0_clk``, a BUFx3 that feeds
  ``clknet_9_0__f_clk`` alone, then drove three BUFx6f copies and clocked its whole branch 38 ps
  later (its delay read 72 ps, against 35 ps with its one load in round 6).
- Round 6 copied that chain buffer too, so the copies hang on ``clknet_leaf_6_clk`` (a BUFx16f).
  Slices 0 to 2 then passed. Slice 3 failed at 85.4 ps: its new flops lie 70 to 90 um east of the
  branch that they copy, and the trunk copy, a BUFx3 beside the buffer that it copies, drove that
  wire. A what-if in the flat timer (sizes changed in place, same parasitics) gave 547 ps for
  the latest new flop with BUFx6f trunk copies and 525 ps with larger branch and leaf copies too,
  against 571 ps.
- Rounds 7 and 8 sized the copies in the flow one step at a time, judged by the latest new flop.
  A larger buffer loads its input net more, the next size was not always faster, and a leaf made
  faster left its sibling leaves the latest, so no step was kept.
- Round 9 is the script as committed: each move tries every larger size for one copy on the
  latest flop's clock path, or for all the new copies on the same input net, and keeps the move
  that makes the latest new flop earliest. Five moves were kept (the three trunk copies to
  BUFx6f, the four branch copies on ``clknet_leaf_15_clk`` to BUFx12f, nine leaf copies to BUFx4f
  and one to BUFx6f). The latest new flop went from 629.5 to 608.7 ps at the flow's estimate,
  short of the latest release flop (589.0 ps), where no move helped any more.

Round 9's layout: 5,185 cells added, 1,394 removed, none moved or resized among the release cells,
2,391 nets rerouted, no router or antenna violation, flow's timer func setup +23.7 ps and hold
+9.3 ps. Slice 3's boundary is 61.2 ps against 62.5 ps, a margin of 1.3 ps; its latest new flop is
an ``age_index`` register of slice 3's queue, 70 to 90 um from the nearest branch of the release
tree. Getting more margin would need the new flops' branch copies placed by timing or a new
branch tapped nearer the flops, which was not tried.

Whole run and own checks
------------------------

The whole sign-off run of round 9's layout, from this machine's working build with ``--record``
(which rewrote the ``pacer_eco1`` rows of ``signoff.csv``)::

    SIGNOFF PASS pacer_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_cycles_per_command=2 bench_cycles_per_departure=3 bench_cycles_per_departure_aging=3.087
             synth_cells=15574 power_mw=249.36 setup_slack_ns=0.032586 hold_slack_ns=0.009131
             timed_endpoints=18528 exceptions=8 excepted_endpoints=316

``make checks-eco1`` then passed on it::

    RESET_X PASS   reset_x_slice, reset_x_top (patched RTL)
    SCAN chains traced: 19, longest 2141 flops   SCAN PASS scan_top
    FLAT setup func SS +0.033 ns, hold func FF +0.009 ns, setup shift SS +0.766 ns, hold shift FF +0.009 ns
    pass  top SLVT share %                              10.323  limit 28  of 21981 cells
    pass  clk skew g_slice[0].u_slice across the boundary ps    45.800  limit 62.5
    pass  clk skew g_slice[1].u_slice across the boundary ps    39.400  limit 62.5
    pass  clk skew g_slice[2].u_slice across the boundary ps    36.200  limit 62.5
    pass  clk skew g_slice[3].u_slice across the boundary ps    61.200  limit 62.5
    TARGETS PASS: 15 items

The mutant check passed with two survivors in its draw of the patched RTL: top mutant 9, as in
release 1.0, and mutant 30, which holds ``head[39]`` at 1 where slice 1's queue compares the op
code of its head with ``age`` in ``head_age`` (the check names it bit 0 of the 2-bit code). The
codes are ``set`` 00, ``clear`` 01, ``clear_if`` 10 and ``age`` 11, so the stuck bit changes the
compare only for a ``clear_if``. The queue's entries are loaded only from the slice's push data:
the command op, whose kind the flow table's S7 stage sets to ``set``, ``clear`` or ``age``, or the
scrubber's op, whose kind is always ``age``. A pick's ``clear_if`` goes to the delete register,
which is not an entry, and ``head`` is an entry or 0. So no state of the RTL puts the code 10 at
the head, ``head_age`` has the same value in every cycle, and no port sequence tells mutant 30
apart from the design. This is an argument from reading the RTL (``pacer_slice_queue``,
``pacer_issue``, ``pacer_flow_table`` and ``pacer_scrubber`` of the patched copy), not a proof by a
tool. An earlier text of this record took the bit for the code's upper one, under which a
``clear`` would count as an ``age``, and left the mutant open.
