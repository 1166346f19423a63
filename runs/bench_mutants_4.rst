bench_mutants_4: a second mutant draw, and the top bench cases it asked for
==========================================================================

Sign-off's mutant check judges one draw of 30 mutants over all modules and 20 in control logic.
We ran it once more at both levels with another draw (``--only mutants --seed 2``), on the
benches of commit d2b654f. The slice's benches caught 100% and 95% (slice mutant 90 survived).
The top's caught 83.3% of all mutants, under the specification's 85%, and 75% of the control
mutants:

::

    FAIL  mutants      1 of 2 items passed, 208 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The default draw, which sign-off judges, had passed at 96.7% and 100%, so the top bench was
weaker than that draw showed. Survivors 1, 7, 13, 15 and 19 (all) and 95, 96, 98, 101 and 108
(control) were read one by one. Each new case below is written from *Pacer interface*, and one
sentence was added there, for a ``config`` that meets a pick of its own flow.

New cases
---------

=================  ===========  ===========================================================  =========
case               run          what must hold                                               mutants
=================  ===========  ===========================================================  =========
reads in traffic   apb_reset    main-domain reads back to back, with any ``pwdata``, never   none
                                stop picks
CTRL writes        apb_reset    after a write of 0 completes no new pick is made, after a    none
                                write of 1 due flows depart, with no other access
long APB reset     apb_reset    ``presetn`` held low 200 ``pclk`` cycles against a full      15, 19
                                queue: the 8 queued departures leave and no more until
                                ``CTRL`` is written again
queue full         order        eight departures queued with every time bit 0 in one entry   98, 19
                                and 1 in another, in every slot, emptied three ways: exact
                                words in FIFO order
reset, full tree   main_reset   a main reset with leaves in every eighth of every slice:     none
                                none departs after init
config and pick    sweep        ``config`` 2 to 40 cycles after a ``set_time`` far behind    none
                                on the same flow, in every slice, at three timebase steps:
                                each flow departs exactly once
walk, all macros   table        the scrubber walk against commands in every flow-table       96
                                macro, not only macro 2, and each word then scheduled twice
idle words         hold         words idle for three quarters of a wrap scheduled in every   98
                                macro take ``base`` = ``now``
=================  ===========  ===========================================================  =========

The ``config and pick`` sweep saw both outcomes that the interface allows, 306 flows at the
``set_time`` value and 162 at the aged time. The idle words case found that the reference model
compared a ``last`` idle for more than half a wrap by its unaged value, which then reads as less
than a quarter wrap ahead. The interface's scrubber ages such a word, so the model now counts a
``last`` left idle past ``AGE_THRESHOLD`` plus one walk (2^24 ticks at most) as behind ``now``.
Timebase jumps, which only the bench makes, end that count.

Each case was seen to fail once, in scratch copies of the bench with the stimulus or the
expectation broken, and on the mutants it now catches. Some of the lines::

    375 due flows still waiting after 240 main-domain reads with CTRL at 1, 8 departed during them
    65 departures after a write of CTRL = 0 completed (without reads), at most 12 were picked before it
    836 departures after the long APB reset, before CTRL was written
    full queue, round 0: departure 7 is f0f00000277f, expected f0f3ffffd8ff
    147 departures after the third main reset with nothing booked since, first 57ca40da2bff
    config 4 cycles after set_time on flow 6408: departure 6422c91c1f7f, expected time 512383e or ...
    mutant 15, apb_reset:  12 departures in the first 100 cycles of an APB reset that met a full queue, expected the 8 queued
    mutant 19, order:      departure at cycle 264262: flow 15420 time 001004e later than now 00000cd
    mutant 96, table:      departure at cycle 29859: flow 515 time 48056fd not scheduled in the model
    mutant 98, hold:       idle words scheduled after half a wrap: 4 due flows never departed: flow 14428 ...
    mutant 98, order:      full queue, round 0: 7 departures, expected 11

The label of the idle words case was changed afterwards to "three quarters of a wrap".

Results
-------

==================================  ===============  ===============
top, caught (all, control)          before           after
==================================  ===============  ===============
default draw                        96.7%, 100%      96.7%, 100%
draw ``--seed 2``                   83.3%, 75%       90.0%, 85.0%
==================================  ===============  ===============

The bench, coverage and gate-level checks were run again on the new bench, each alone, with the
release layout's netlists for the gate-level runs::

    PASS  bench        14 of 14 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  gatesim      20 of 20 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 246 s      (default draw)
    PASS  mutants      2 of 2 items passed, 284 s      (--seed 2)

Coverage stays at 100% of lines and 99.6% of branches. The runs now simulate 1.44 million
cycles in 12.8 s (``rtl_simulation_s``), against 9.97 s before. The table run grew from 61,952 to
287,769 cycles, the hold run from 276,303 to 393,819 and the order run to 280,341, of which up to
262,000 are spent running the timebase to a multiple of 2^26.

Survivors
---------

- Top 13 (``last_ahead5``, one bit of the test for an offset of exactly ``QUARTER``) changes the
  result only for a ``last`` more than ``QUARTER`` ahead of ``now``. Every write of ``last``
  clamps it to at most ``now + QUARTER`` and ``now`` only moves forward, so no reachable state
  tells it apart. Sign-off's proof cuts the SRAMs out, so it cannot see that bound.
- Top 108 (the reset value of a lane's ``wait_slots``) is equivalent. The count is read only
  while the lane's pending word is valid, and the grant that makes it valid loads the count.
- Top 101 (the ``CTRL`` copy loaded whenever no write request is up) loads the same value one
  cycle after the request instead of at it. The access completes only after the acknowledge has
  passed the ``pclk`` synchronizer, so the copy holds the written value before ``pready`` in both
  designs, and the interface leaves the cycle free.
- Top 95 (a slice's L2 word 0 not cleared by the reset) survives the reset with a full tree. The
  slice holds ``succ_valid`` low through its init sweep, which rewrites every leaf, and the sweep
  probably rewrites the word as well. We did not trace this through the slice's RTL.
- Top 7 (the pick block of a ``config`` at S5 left out) survives the race sweep at every gap from
  2 to 40 cycles. The blocks at S4, S6 and S7 may already keep the ``age`` op behind the
  ``clear_if``, which would make it equivalent, but we did not show this.
- Top 1 (a lane's walker not skipping a word with a command at S6) survives the walk against
  commands in every macro. We did not find whether a command can be at S6 on a read slot of the
  scrubber, and so did not decide the mutant.
- Slice 90 (the extra clear edge after the reset, ``reset_tail``) guards against a race between
  a clock gate that the reset opened and the release edge. Zero-delay simulation, of the RTL and
  of the netlists alike, does not show that race, so no bench can catch the mutant.
- Top 9 is unchanged (bench_mutants_3).

Not run
-------

- Further draws (``--seed 3`` and on).
- The slice's benches were not changed, and their draw with ``--seed 2`` was not run again.
- A whole sign-off run or ``make signoff`` with the new bench. The bench, coverage, gate-level and
  mutant checks above are the parts of sign-off that read the bench.
