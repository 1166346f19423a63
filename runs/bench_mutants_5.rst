bench_mutants_5: a third mutant draw, and a second round of top bench cases
==========================================================================

After bench_mutants_4 we drew the mutants a third time (``--only mutants --seed 3``). The slice's
benches caught 93.3% and 85%. The top's caught 83.3% and 80%, again under the 85% bar for all
mutants:

::

    FAIL  mutants      1 of 2 items passed, 480 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Survivors 2, 9, 17, 20 and 29 (all) and 92, 94, 105 and 108 (control) were read, and four more
cases were written from *Pacer interface* into the top bench. A fifth change reaches mutant 1 of
the second draw.

=====================  ===========  =====================================================  =======
case                   run          what must hold                                         mutants
=====================  ===========  =====================================================  =======
order in a slice       order        160 due flows in one slice, over the whole index       2
                                    range and with times one bit apart, depart earliest
                                    first and once each; again across the wrap, and with
                                    two slices loaded, where the tied earliest flow of the
                                    lower slice leaves first
same time twice        hazards      ``set_time`` or ``schedule`` to the same time twice    none
                                    on every lane of two leaf words in each slice departs
                                    once; ``set_time`` then ``cancel`` never departs
APB in a row           apb_reset    every register kind accessed back to back with 0, 1    none
                                    and 2 idle cycles, each access completing once with
                                    its value; ``pslverr`` and ``prdata`` at 0 whenever
                                    ``pready`` is low, during ``presetn`` too
config at own time     sweep        a ``config`` whose ``age`` op carries the leaf's own   29
                                    time, on every lane of two leaf words in each slice,
                                    leaves the leaf as it is, and it departs once
walk spacing           table        in the odd macros the walk against commands has a      1 (s2)
                                    command pair every six read slots instead of four
=====================  ===========  =====================================================  =======

Mutant 1 of the second draw lets a lane's walker read a word while a command for it is three
read slots past its own read and has not yet written. With a command pair every four read
slots, that slot always belonged to the next pair's first command, so the walker never met the
command there. With six slots it does, and the mutant's aged write then replaces the
``config``::

    mutant 1, table: departure at cycle 141662: flow 12044 time 4828dd9 not scheduled in the model

Each case was seen to fail once in scratch copies with the stimulus or the expectation broken,
and on the mutants it catches::

    slice order, slice 0: flow 8204 at 3914ecd departed after a flow at 3914ecc
    slice order, slices 3 and 1 across the wrap: first departure a3078085767f, expected flow 3 at 7010aec, earliest and tied, from the lower slice
    set_time twice: flow 16383 departed at 2cf5dfe, booked at 2cf5dfd
    set_time then cancel: flow 8184 departed 1 times, expected never
    pslverr 0 prdata 00000001 while pready is low, presetn 1
    0 idle and 1 setup cycles, access 5: read of 014 answered pslverr 0 prdata 04846319 after 4 wait states, expected 0 0484631a
    mutant 29, sweep: config at the leaf's own time: flow 8810 departed 0 times, expected once

A first version of the APB case also held the setup phase for four ``pclk`` cycles. The APB
protocol has a setup phase of one cycle, so that variant was taken out. It had caught mutant 17,
which differs only in a longer setup phase (below).

Results
-------

All from the same bench, each check run alone, the gate-level check on the release layout's
netlists::

    PASS  bench        14 of 14 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  gatesim      20 of 20 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 350 s      (default draw)
    PASS  mutants      2 of 2 items passed, 385 s      (--seed 2)
    PASS  mutants      2 of 2 items passed, 382 s      (--seed 3)

=========================  ==================  ==================  ==================
top, caught (all, ctrl)    release bench       bench_mutants_4     this bench
=========================  ==================  ==================  ==================
default draw               96.7%, 100%         96.7%, 100%         96.7%, 100%
``--seed 2``               83.3%, 75%          90.0%, 85.0%        93.3%, 85.0%
``--seed 3``               not run             83.3%, 80%          90.0%, 80%
=========================  ==================  ==================  ==================

Coverage stays at 100% of lines and 99.6% of branches. The ten runs simulate 1.51 million
cycles in 13.2 s, against 1.44 million in 12.8 s after bench_mutants_4.

Survivors of the third draw
---------------------------

- 17 (an APB access counted as finished on ``pready`` alone) differs only when ``psel`` is held
  without ``penable`` for more than one cycle. ``pready`` is registered and rises at the edge that
  ends a one-cycle setup phase, so under the APB protocol both designs finish every access in the
  same cycle.
- 20 (slice 0 counted as ready from the main reset on) cannot move ``init_done``, which also waits
  for the flow table's sweep of 2,048 cycles, while the slices' sweeps end after 256.
- 92 and 105 (every op at a slice queue's head taken as a pick barrier) and 94 (a lane's pending
  write one write slot later) change when picks are blocked or when an aged word is written.
  We found no effect beyond that timing, which the interface leaves free, but did not prove it.
- 9 (a lane's walker replaying a word whose ``age`` op was granted, and moving on from one that
  was not) changes when words are aged. Not decided.
- 108 (the command port register kept for one cycle only) is equal while the flow table takes
  every command in the cycle after it arrives. It may differ when a starved macro's forced slot
  delays the take, which the starve run did not show. Not decided.

The survivors of the second draw are those of bench_mutants_4 less mutant 1. Slice benches were
not changed.

Not run
-------

- Further draws, and the slice draws with the new top bench (the slice's own benches are
  unchanged).
- ``make signoff`` with this bench, and a whole sign-off run of the slice.

A whole sign-off run of the top at commit 0e66c11, on the release layout and with this bench,
gave ``SIGNOFF PASS pacer: 30 passed`` in 28 minutes, with the release's figures (setup
+48.6 ps, 248.38 mW).
