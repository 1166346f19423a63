late_leaves_3: the third late-leaf rule of release 1.3 against the bench and its review
=======================================================================================

The second rule (late_leaves_2) dropped the ``age`` ops of a slice whose successor was at least
AGE_THRESHOLD late, and its review left two serious findings: a dropped ``age`` wrote ``last`` but
left the leaf, so a hold soon after a drop carried leaves to 1.897 x 2^24 behind (LM1), and flows
configured after they were booked still chained to 40 cycles (LM2). The two fixes that the
reviewer proposed, writing nothing on a drop and dropping at any lateness, conflict under load,
since nothing would then bound how long a word goes unaged.

Rule
----

The third rule keeps both fixes and bounds them. An ``age`` granted for a slice is dropped and
its word is not written when the slice's successor was due and no more than AGE_THRESHOLD + 2^22
late two cycles earlier (one flop per slice), a pick is allowed, and the word was less than
QUARTER behind when its lane read it (one flop per lane). *Pacer specification*, Aging round,
derives the bounds: a due leaf less than AGE_THRESHOLD + 2^22 + 512 ticks and one walk behind
``now`` (1.75 x 2^24 at 256 ticks a cycle), a ``last`` less than QUARTER and one walk behind.

Variants tried on the reviewers' tasks before this one (scratch copies of the RTL, seed 1):

==================================================  ============  ===========  ================
variant                                             C2's case     configured   first pick
==================================================  ============  ===========  ================
drop only the ``age`` for the successor itself      38 cycles     38           12
drop while the successor is due, per-lane window    11            12           12
  of AGE_THRESHOLD + 2^22 on the word
as above, and the successor's own ``age`` dropped   11            12           12 (14 after)
  while picks are held
the third rule (successor window, word < QUARTER)   11            12           12
==================================================  ============  ===========  ================

The first variant leaves C2's chain, since the ``age`` ops reach each leaf just before it becomes
the successor. A per-lane window of 2^22 on the word needs bits of the lanes' lateness compare
that release 1.2's netlist does not have (it forms the compare without them), so the window moved
to the successor, whose lateness bits exist, and the word keeps only its bit 25. The third
variant broke the bench's check that stale leaves are raised before they depart after a main
reset, and the lag bound of the ``aging`` run.

Bench
-----

``eco/pacer_eco3_bench.patch`` adds to the ``aging`` run a drop-then-hold case in slice 0 (every
flow held 98,304 cycles at 256 ticks a cycle, picks allowed for 512 cycles, held again for 40,960
and released), a case of 64 flows configured after they were booked (slice 3), moves the
one-slice case to slice 2, and prints the wait for the first departures after a release. The
reference model leaves a ``last`` unaged until QUARTER and one walk. Sign-off's function check of
``pacer_eco3`` on the third rule (make function-eco3)::

    PASS  bench        16 of 16 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 195 s
    figures: ... bench_largest_lag_drop_hold=2.0971e+07 bench_cycles_per_departure_late=3.01
      bench_longest_departure_gap_late=11 bench_longest_first_gap_late=11 ...

=========================================  ===========  ===========  ===========
figure                                     release 1.1  rule 2       rule 3
=========================================  ===========  ===========  ===========
``cycles_per_departure_late`` (<= 5.0)     3.523        3.010        3.010
``longest_departure_gap_late`` (<= 11)     41           41           11
``longest_first_gap_late`` (no limit)      27           11           11
``largest_lag_drop_hold`` (<= 1.75 x 2^24) 1.062        1.252        1.250
``cycles_per_departure_aging``             3.087        3.087        3.017
``longest_departure_gap_aging``            9            9            8
``longest_departure_gap_aging_fast``       11           11           11
``cycles_per_command`` (workload)          2.000        2.000        2.000
=========================================  ===========  ===========  ===========

Release 1.1 and rule 2 were run with ``+late_limits=0``; rule 2 fails the new configured case (41
cycles). The mutant draw that sign-off takes caught 28 of 30 (93.3%), with survivors 9 and 29,
both met in earlier draws; draws 2 and 3 were not run on this rule. The twelve runs took 27.8 s
one after another on this machine, the ``aging`` run about 2.1 s more than before.

Review
------

The reviewer's tasks of the earlier reviews, on the third rule:

============================================================  ==============  ===============
case (reviewer's task)                                        rule 2          rule 3
============================================================  ==============  ===============
clamped ``set_time`` flood, then idle schedules               passes          passes
drain with every flow late, four slices: gap, largest lag     7, 1.557        11, 1.418
drain, one slice: gap, largest lag                            11, 1.251       11, 1.250
drop then hold (500 cycles, 40,000): gap, largest lag         11, 1.821       11, 1.252
configured flows, late release                                40              12
release right after a granted ``age``                         12              12
============================================================  ==============  ===============

The third review (doc/design_review.rst, LR1 to LR4) found LR1 serious: clamped ``set_time`` on
every flow of one slice at 256 ticks a cycle builds a backlog that passes the window, and the
``age`` ops, pushed again, chain to 23 cycles (25 with two slices, 189 on release 1.1). No window
answers it, since the range bound leaves less than 0.5 x 2^24 and such a backlog needs about 0.75
x 2^24. LR2 (a dropped ``age`` still blocks one pick cycle through the registered block) and LR3
(the first pick after a release, 12 cycles) stay open too. The reviewer proposes a change of the
slice for LR1: an ``age`` that leaves alone a leaf that a pick has read, so that no ``age`` needs
to block a pick.

Lane form
---------

Mapped onto the spares (runs/eco3_round_2.rst), the drop at the port put a select of the offering
lane's bit behind the late ``chosen`` bits, at -217 ps. The drop therefore moved into the lanes:
a lane that reads an aged word of a slice that drops, less than QUARTER behind, neither offers it
nor writes it, and moves on. The bounds are the same, the port and the queues see no dropped
``age`` (LR2, LM4), and the change is the lanes' offer and retry gated with their drop. The RTL
patch in ``eco/`` holds this form. Its function check (make function-eco3)::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed
      note: survivor 90 (control): pacer_scrubber.sv:183: '~dropped' stuck at 1, in the logic of
        u_flow_table.u_scrubber.g_lane[2].again
    figures: ... bench_largest_lag_drop_hold=2.0981e+07 bench_cycles_per_departure_late=3.01
      bench_longest_departure_gap_late=11 bench_longest_first_gap_late=11
      bench_longest_departure_gap_aging_fast=10 ...

Control mutant 90 takes the drop out of lane 2's retry, which matters only when the lane's pending
word has not been written when the next aged word is read; no case of the bench reaches it in lane
2. It stays a listed survivor.

The reviewers' cases on the lane form (review3 copy of the bench, seed 1):

================================================  ==============  ===============
case (reviewer's task)                            port form       lane form
================================================  ==============  ===============
burst, one slice (LR1)                            23              12
burst, two slices                                 25              19
burst, four slices                                7               6
burst, one slice, 1,500 flows (LR2)               12              11
release right after a granted ``age`` (LR3)       12              13
configured flows, late release                    12              12
drop then hold: gap, largest lag                  11, 1.252       11, 1.252
drain, four slices: gap, largest lag              11, 1.418       8, 1.376
clamped ``set_time`` flood, then idle schedules   passes          passes
================================================  ==============  ===============

The lane form has had no review of its own.

Draws 2 and 3 on the lane form (``signoff run signoff/pacer_eco3.toml --only mutants --seed 2`` and
``--seed 3``) pass their bars: 28 of 30 and 16 of 20 (93.3% and 80%), then 27 of 30 and 18 of 20
(90% and 90%). Among their survivors, control mutant 92 inverts lane 3's bit 25 in the drop, so
that lane drops the words at or beyond QUARTER instead of those short of it: no bench case holds a
word near QUARTER in a dropping slice, and this is a weakness of the bench that stays listed.

What was not done
-----------------

- No project bench case holds the reviewer's burst (LR1) or the release right after a grant (LR3).
- Mutant draws 2 and 3 were not run on the port form.
