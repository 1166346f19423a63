late_leaves_2: the two late-leaf rules of release 1.3 against the bench and the reviews
=======================================================================================

late_leaves_1 showed finding C2's stall on release 1.1: runs of up to 41 cycles without a
departure after a hold, against 11 in an ordinary round. Release 1.3 is to remove it at its
cause, the scrubber's ``age`` ops that raise the late leaves in the same order as the picks take
them, while each blocks the pick of the leaf it raises.

Rules
-----

- Rule 1: the ``age`` port refuses every ``age`` for a slice whose successor is eligible,
  AGE_THRESHOLD or more late and pickable. A refused lane replays its word and, refused twice,
  claims the port as for a full queue.
- Rule 2 (the RTL patch in ``eco/``): the port grants as in release 1.1, and an ``age`` granted for
  such a slice is dropped instead of pushed into the slice's queue. The scrubber writes the word.

Both use bit 24 of the successor's lateness, registered in one flop per slice.

Bench
-----

The late-leaf cases of the ``aging`` run and the other runs, on Verilator builds of the patched
RTL with the bench of ``eco/pacer_eco3_bench.patch`` (seed 1)::

    late every_slice_ready: 1536 leaves and 8 fillers released at hold cycle 98368, 1544 departures
        in 4605 cycles (2.983 a departure), longest gap 8, ... 0 raised after the release
    late one_slice_enable: 512 leaves and 0 fillers released at hold cycle 98348, 512 departures
        in 6160 cycles (12.031 a departure), longest gap 11, ... 0 raised after the release
    FIGURE cycles_per_departure_late 3.012
    FIGURE longest_departure_gap_late 11

=========================================  ===========  ===========  ===========
figure                                     release 1.1  rule 1       rule 2
=========================================  ===========  ===========  ===========
``cycles_per_departure_late`` (<= 5.0)     3.523        3.012        3.012
``longest_departure_gap_late`` (<= 11)     41           11           11
``cycles_per_departure_aging``             3.087        3.087        3.087
``longest_departure_gap_aging``            9            9            9
``longest_departure_gap_aging_fast``       11           11           11
``largest_lag_aging_fast`` (ticks)         17,159,424   17,764,864   17,435,904
``cycles_per_command`` (workload)          2.000        2.000        2.000
=========================================  ===========  ===========  ===========

Both rules meet both figures in every case of the bench, and no flow departed twice or was lost.
Rule 1 accepted 6.4% fewer commands in ``aging_fast`` (228,001 against 243,654), since its
refusals made claims. Sign-off's whole run of ``pacer_eco3`` on rule 2 passed its bench (16 of 16
items), mutants (2 of 2) and coverage (3 of 3) in the draw that it takes (runs/eco3_round_1.rst).

Reviews
-------

Each rule was worked through by a reviewer with no part in it, with the reviewer's own bench tasks
(white-box probes of the walk and the grants, and ``dep_enable`` forced). Those tasks are not in
the bench. The figures below are from the reviewers' runs.

============================================================  ==============  ===============
case (reviewer's task)                                        rule 1          rule 2
============================================================  ==============  ===============
clamped ``set_time`` flood on one slice, then idle schedules  21 flows lost   passes
every flow held, then released: walk pass (x 2^24 ticks)      1.249           0.25
every flow held, then released: largest lag (x 2^24)          1.559           1.559
every flow held, then released: cycles a command              23              2.00
flows configured after booking: longest gap                   40              40
release with an ``age`` in flight: longest gap                12              12
second hold soon after a drop: largest lag (x 2^24)           n/a             1.897
============================================================  ==============  ===============

Rule 2 answers the stalled scrubber and the held commands of rule 1, but leaves a dropped op's
leaf unraised while its ``last`` moves on, so that a second hold can carry it past the bench's
lag bound, and it leaves the configured flows' chain of release 1.1. The findings are LL1 to LL6
and LM1 to LM5 of *Pacer design review*, Release 1.3. The fix of finding C2 stays open.

Not covered
-----------

- No bench case covers the reviewers' failing cases, so the bench passes on rule 2 while its
  reviews do not.
- In the mutant draw that sign-off takes on rule 2 (``make function-eco3``: 93.3% of all and 95%
  of control mutants caught; lines 100% and branches 99.6% covered),
  control mutant 96 survives: ``~late_successor[q]`` stuck at 1 in one slice's push, which takes
  the rule out for that slice. The one-address and one-slice cases lie in slice 1 only, and the
  every-slice cases show no stall even on release 1.1 (gaps of 10 and 11 cycles), so the bench
  cannot see the rule in slices 0, 2 and 3. The mutant needs a case in another slice, not yet
  written. Mutants 9 and 29 survive as well and were not read.
- The second and third mutant draws on rule 2 (``--only mutants --seed 2`` and ``--seed 3``, in
  the working build) pass their bars, 96.7% and 90% and 93.3% and 90%, with the survivors of
  release 1.1's draws (12, 97 and 104; 17, 20, 94 and 101, which was 100 there); none touches the
  new logic, and they were not read again.
- The reviewers' fixes for LM1 (write the word back unchanged on a drop) and LM2 (drop at any
  lateness) were not combined or simulated together; by reasoning they conflict under load.
