release_1_3: release run of release 1.3
========================================

Release 1.3 fixes finding C2 of *Pacer design review* (a due flow more than ``AGE_THRESHOLD``
late could leave its slice blocked until the scrubber's next round) as a metal-only change of
release 1.2's routed top. It takes the fourth late-leaf rule of late_leaves_4: no ``age`` op
blocks a pick, the pick's clear is an unconditional ``clear`` unless a set of the picked flow
may be ahead of it, and a slice queue holds its ops while its slice may be picked. The patch uses
70 of the top's spares and moves 83 release pins (eco3_round_4), and the bench of release 1.3 is
that of bench_mutants_8.

Release summary
---------------

- Cause (late_leaves_1 to late_leaves_3): in release 1.1 an ``age`` op of the successor's flow
  issuing or in flight blocks a pick, since it could raise the leaf under the pick's
  ``clear_if``. After a long hold every leaf has been aged, and such ages block successive picks,
  33 to 41 cycles without a departure in the bench's cases.
- Three rules were built and reviewed before this one. The third, in its lane form, dropped ages
  in the scrubber; it mapped onto 148 spares but missed the gap target in the review's bursts and
  release sweep (34 cycles against 11) and left two serious review findings open.
- The fourth rule meets every target on the bench and in the reviews. Release 1.2's netlist
  merged the compares that it reads, so it was mapped by hand onto the spares, following a
  study of that netlist, and proved equal to the resynthesized RTL.
- At the ports only the departure rate after a long hold changes. The LEF, pin list and SDCs are
  release 1.2's, byte for byte (*Pacer integration notes*, Release 1.3).

Commands
--------

The release commit is ``cd573c1``; the commits after ``8b1d022`` change documents only. The
rows marked "work" ran in this machine's working build at ``8b1d022``, and a fresh clone of
``cd573c1`` with an empty build folder, with the lock beside it, ran ``make signoff``:

==========================================================================  ======  =============
command                                                                     result  time
==========================================================================  ======  =============
``make signoff`` in the fresh clone (all six levels, sign-off on each,      pass    148 min 12 s
``make checks``, ``make checks-eco1``, ``make checks-eco2``, ``make
checks-eco3``, ``make eco3-equiv``; nothing else ran beside it)
``signoff run signoff/pacer_eco3.toml --record`` (work)                     OPEN    28 min 31 s
``signoff run signoff/pacer_eco3.toml --release`` (work, beside the first   FAIL    37 min 1 s
clean run)
``make checks-eco3`` (work)                                                 pass    10 min 34 s
``make check-cases-eco3`` (work)                                            pass    10 min 0 s
``make case-eco3``, ``make case-eco3-patch``, ``make eco3-test-patch``      pass    3 min 7 s
(work)
``make case-eco3-equiv`` (work)                                             pass    14 min 4 s
``make views-eco3`` (work)                                                  pass    38 s
``make views`` and ``make check-handoff`` in the fresh clone, after it      pass    3 min 47 s
``.ci/run`` from a fresh clone of 8b1d022, empty home folder (10 passed)    pass    15 min 58 s
==========================================================================  ======  =============

CI ran beside a first ``make signoff`` in a fresh clone of ``8b1d022``. That run was killed by
the kernel's out-of-memory killer after 23 min 23 s, in the top's sign-off (a process of 11.8 GB),
while the release run of ``pacer_eco3`` ran beside it; its slice had passed (SIGNOFF PASS
pacer_slice, 29 passed). The run in the table was started again from a new clone with nothing
else running. ``signoff/pending`` holds one row, the frozen check's M1 item, whose reason starts
with ``tool:``.

Release run
-----------

The release run of ``pacer_eco3`` fails on the frozen check's M1 item alone, which ``--release``
does not take from ``signoff/pending``::

    FAIL  frozen       12 of 13 items passed, 333 s
            fail layer/M1: 374 changes: _00432_ (VIA12 new at 230.391 165.591), ... [open: tool: ...]
    PASS  slack        42 of 42 items passed, 232 s
    PASS  bench        16 of 16 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 1569 s
    PASS  drc          3 of 3 items passed, 2214 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL pacer_eco3 (not signed off): 30 passed; failed: frozen; not applicable: antenna,
      rebuilt, faults

Each of the 374 changes is a new V1 (VIA12) on a cell pin, whose M1 enclosure lies inside the
pin's own shape. The GDS comparison (``make gds-compare``, inside ``make checks-eco3``) finds no
shape or label of layers 18 (V0) and 19 (M1), or of any base or power layer, changed, and it fails
on a GDS with one M1 shape moved 4 nm (``make case-gds-compare``). It stands in for the item,
which stays open as the ``tool:`` row of ``signoff/pending``. Release 1.3 therefore is not
signed off by sign-off's own verdict; every other check of its release run passed, and the
record check found every figure within 2% of the ``--record`` run.

The equivalence case (one patch AND2 changed to OR2) ended INCONCLUSIVE (exit 2) at the
checker's search budget, with the difference found under a guessed register pairing at
``u_issue.g_slice[0].u_queue.age_blocked``. Only exit 0 passes ``make eco3-equiv``, so the case
counts as a failure of the check; no counterexample trace was produced for it.

Clean run
---------

The verdicts of ``make signoff`` in the fresh clone of ``cd573c1``::

    SIGNOFF PASS pacer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pacer_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pacer_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN pacer_eco3 (not signed off): 30 passed; open: frozen; not applicable: antenna,
      rebuilt, faults

The patch proof inside it ended EQUIVALENT (exit 0), and every ``make checks*`` set passed, the
1.3 set among them::

    FLAT PASS  func and shift at SS and FF
    SCAN PASS  scan_slice, scan_top_used
    RESET_X PASS  reset_x_slice, reset_x_top
    TARGETS PASS: 15 items
    SPARES PASS: 11 items
    GDS PASS: no base layer differs, 12 of 45 layers changed

Releases 1.0 to 1.2 rebuilt and passed as before, so the make files of release 1.3 keep them
intact. ``pacer_eco3`` ran its record check against ``runs/signoff.csv`` and passed it, so the
clean layout's figures lie within 2% of those of the working build.

``make views`` then wrote the views of every level, release 1.3's into ``build/handoff/pacer_eco3``,
and ``make check-handoff`` read them all back and found 1.3's LEF and pin list equal to release
1.2's, byte for byte (``cmp``).
