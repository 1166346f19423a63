late_leaves_4: the review cases in the bench, the lane form's review and a fourth rule
=====================================================================================

late_leaves_3 left the reviewers' cases for findings LR1 and LR3 outside the project bench. This
record puts them into the bench and gives the figures of the lane form on it.

Bench
-----

``eco/pacer_eco3_bench.patch`` adds four cases to the ``aging`` run, written from *Pacer
specification* and *Pacer interface* and driven at the ports alone:

- Clamped ``set_time`` bursts (LR1). From a main reset with ``now`` held, every flow of one slice
  (or two slices, or 1,500 flows of one) gets ``set_time`` clamped to ``now - AGE_THRESHOLD`` at
  256 ticks a cycle with picks allowed, and the backlog drains. The start against the init sweep
  decides where the aging round meets the backlog, so two starts are run for each slice count.
  Each burst checks that every flow departs once, never before its clamped time and with lateness
  127, that none is hidden, that no leaf departs more than the drop-hold bound behind ``now``, and
  that no leaf was aged while its slice was inside the drop window with its word short of
  ``QUARTER``. Its gaps count into ``longest_departure_gap_late``.
- A release sweep (LR3). Eight clamped leaves on one address of the eight macros are held by
  ``CTRL.dep_enable`` = 0, a first release dates their ages, and 40 releases step across those
  ages (a ``CTRL`` write starts on a ``pclk`` edge, so the reset is moved a cycle against ``pclk``
  each time). The longer of the first wait and any later gap counts into
  ``longest_departure_gap_late`` as well as ``longest_first_gap_late``.
- A walk case for control mutant 90: idle words of a dropping slice between the leaves of macro
  2, with picks held at both ends so that the lane's visits are dated by aged leaves, and a bound
  on the cycles that the stretch may take.

Sign-off's function check on the lane form (``make function-eco3``)::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 288 s
      mutants all pass 93.333 % (at least 85), 28 of 30 caught
      mutants control pass 100 % (at least 70), 20 of 20 caught
    figures: ... bench_cycles_per_departure_late=3.01 bench_longest_departure_gap_late=34
      bench_longest_first_gap_late=13 ...

=========================================  ==================  ====================
case of the ``aging`` run (lane form)      longest gap         largest lag (2^24)
=========================================  ==================  ====================
burst, one slice, from init                11                  1.454
burst, one slice, 24,576 cycles later      21                  1.453
burst, two slices, from init               22                  1.361
burst, two slices, 8,192 cycles later      34                  1.374
burst, 1,500 flows                         11                  1.220
release sweep, 40 offsets                  13 (15 above 11)    1.008
=========================================  ==================  ====================

The lane form thus misses ``longest_departure_gap_late`` (34 against 11). The goal stands in
``signoff/pending``, and the other figures of late_leaves_3 are unchanged. Control mutant 90 is
caught now by the walk case, and mutant 92 of draw 2 by the bursts (455 leaves aged while their
slice dropped in the first one). The half of mutant 92 that leaves a word past ``QUARTER`` unaged
shows only after about 131,072 cycles of dropping, which the bench's time does not allow, and
stays a listed weakness. The twelve runs took 29.98 s one after another.

Two more burst starts (one slice, 16,384 and 20,480 cycles after init) were tried and left out of
the bench. They carry departures to 1.527 and 1.599 x 2^24 behind ``now``, past release 1.1's lag
bound of ``AGE_THRESHOLD`` + 2^23 that the ``aging`` run watches, though under the lane form's own
bound of 1.75 x 2^24, and the second has a gap of 28 cycles. This is a further miss of the lane
form, listed here and not in the bench.

Review of the lane form
-----------------------

A reviewer with no part in the lane form read it against the requirements and the specification
and ran the project bench and the earlier reviewers' cases on it (*Pacer design review*, Release
1.3, LN1 to LN4). Two findings are serious:

- LN1: the ``aging`` run keeps due flows in every slice with picks allowed, so the lane form drops
  every ``age`` of its window (no grant against 112,896 drops in the reviewer's count), and the run
  no longer meets an aging round at 16 ticks a cycle.
- LN4 (undecided, by reasoning): a word whose flow was configured after a booking ahead can pass
  ``QUARTER`` while its leaf is due inside the window, and its ``age`` then blocks the successor.

LN2 (the model's idle-word limit is looser than the derived bound) and LN3 (a claim can outlive
a dropped word) are minor. The reviewer found the drop against replay and retry, the pending
write, the reset, the stored-time ranges and the walk sound.

A fourth rule: the pick's clear
-------------------------------

Every miss above has one cause. Release 1.1 blocks a pick while an ``age`` of the successor's own
flow may be ahead of the pick's ``clear_if``, since an ``age`` that raises the leaf makes the
``clear_if`` miss and the flow would depart again at the raised time. The lane form only keeps
ages away while its window holds. A study on scratch copies of the RTL looked for a rule in which
no ``age`` needs to block a pick. The rule it found, with the fix of the review below, is
``runs/late_leaves_4_rule4.patch`` (against release 1.1's RTL, in place of the lane form):

- The pick's clear is an unconditional ``clear``, so that an ``age`` that raises the leaf ahead of
  it cannot make it miss. It is the ``clear_if`` of release 1.1 only while a set (``schedule`` or
  ``set_time``) of the picked flow may be ahead and not yet in the successor: then the
  ``clear_if`` leaves the set's new time, and the flow departs again at it. Release 1.1's table of
  ages in flight tracks sets instead, a set whose ``op_done`` falls in the check cycle is left out,
  and a set at the head counts only when it issues.
- A slice queue issues nothing from its queue while its slice may be picked, so the clear is the
  next op to issue after a pick. Without this, an op issued in the pick cycle delayed the clear
  and the slice's next pick by a cycle (13 cycles instead of 12).
- No ``age`` blocks a pick, and no ``age`` is dropped: the scrubber is release 1.1's.

Candidates that the study tried and set aside: dropping the successor's own word in the lanes
(no change, 19 cycles with two slices), a mark in the leaf word that lets a ``clear_if`` clear a
raised leaf (a slice change; it loses a ``set_time`` that is followed by a ``config``), and the
unconditional clear without the hold (12 cycles). A variant built for this record
(``runs/late_leaves_4_variant.patch``), which blocks a pick as release 1.1 does only while any set
of the slice is in flight, gave 31 cycles in the
one-slice burst and 25 with two, since the burst's own commands keep sets in flight.

The rule was reviewed as the others were (LP1 to LP4). The reviewer found one serious fault, LP1:
the study's rule counted a set at the head of the queue whether or not it issued, and a set held
behind the clear then made it a ``clear_if`` that missed a leaf raised by a ``config``'s ``age``,
so the old booking departed a second time (4 of 132 flows in a case with two slices opening
together). Counting the head only when it issues fixes it, and the patch above holds that fix.
LP2 to LP4 are minor: a reviewer's case that needs a longer watchdog, the model's idle-word limit
(release 1.1's applies again, since no ``age`` is dropped), and ``op_valid`` to the slices, which
now follows the successor select's ``open`` and can fall without a transfer.

Figures of the rule on the reviewers' cases (seed 1; the reviewer's bench forces ``dep_enable``
and reads nets inside the design, as the earlier reviews did):

========================================  ===============  ==========================
case                                      lane form        fourth rule
========================================  ===============  ==========================
burst, one slice / two / four slices      12 / 19 / 6      11 / 9 / 5
burst, 1,500 flows                        11               11
release right after a granted ``age``     13               11
configured flows, late release            12               11
drop then hold: gap, largest lag          11, 1.252        11, 1.205
drain, four slices: gap                   8                8
``set_config_pick``, ``config_set_pick``  pass             pass (with the LP1 fix)
========================================  ===============  ==========================

On the project bench above, the fourth rule gives 11 cycles in every burst and in the release
sweep (largest lag 1.358 x 2^24), 2.000 cycles a command, 3.000 a departure, 3.000 through the
aging round with a longest gap of 3, and a gap of 5 in ``aging_fast``. Those runs fail the
bench's checks that belong to the lane form alone (no leaf aged while its slice drops, and the
walk case's markers), which a bench for this rule would drop.

Onto the spares
---------------

The fourth rule changes less logic than the lane form and adds no flop, but release 1.2's netlist
does not have the nets that a metal-only patch of it would read. Release 1.1's ECO synthesis
merged the index compares of the eight slots, the head and the second entry into one AND/OR
structure per slice queue (``eco1_g5700`` and its neighbours for slice 0), so no net holds a
single slot's compare or the head's. A trial of the cone step on a resynthesis with those compares kept by name (with a
scratch change of the cone step for a rule that removes logic) stopped at ``head_match``: no net
of the old netlist equals it. Built from
the spares, the nine compares of each slice would take about 430 XOR2, against 314 in all.

A second study read release 1.2's netlist for a patch that keeps the old structure and moves pins
of its cells instead of whole nets. It found a plan of 52 spares (32 ao222, 8 and2, 8 inv1, 4
aoi21, no flop and no xor2) and 78 pin moves for the four queues:

- The table records sets instead of ages by moving the three inputs of the one gate that decodes
  the head's kind for it (``eco1_g5914`` in queue 0) to the inverted kind bits and to ``pop``.
  The old term for the head then reads exactly a set at the head that issues, with the old
  compare.
- The second entry's, the pushed command's and the offered ``age``'s terms are cut by moving one
  pin each to a constant, taken from the tie cells that the clear's kind frees.
- Each slot's live bit enters the match through one AO221 pin, which moves to a spare ao222 that
  drops the slot whose ``op_done`` falls in the check cycle. No shift register is needed.
- A spare aoi21 adds the hold to ``op_valid``, the age input of the pick's block moves to a tie,
  and the kind bits of the delete register take ``age_blocked`` and its complement.

The study applied the plan to a copy of the netlist and simulated it against the rule's RTL on
4,096 and 16,384 random register states: every queue register matched, and the unpatched netlist
failed the same comparison. The plan and the study's scripts stay outside the repository; the
next round writes it as a hand-mapped module for the metal-only stage (its ``ECO3_SPARE_LOGIC``
and rewire inputs). Timing is the main risk: the pick's ``open`` now gates ``op_valid`` to the
slices and reaches ``pop``, the kind decode and the table's enables in the same cycle, a path
that release 1.2 was never timed for. Two moves span more than 100 um.

If that patch cannot close, the rule needs a base-layer change of the top, as release 1.1's ECO
was: about 60 to 140 cells by the first study's synthesis estimate, and no flop.

The patch was then written as planned and closed (runs/eco3_round_4.rst). The plan held as the
study gave it: the first layout of it was proved equal to the resynthesized RTL by the
equivalence check, and missed setup at SS by 80 ps on the new path from ``open``. Five further
tries put the slices' ``op_valid`` pins and two ``open`` loads on spare buffers, took pop for
two kind decodes from spares of their own, and moved one queue's set gates in front of two
hold buffers of release 1.2. The result uses 70 spares and moves 83 pins, with setup at SS
+22.3 ps and hold at FF +9.4 ps in the flow's timing.
