release_1_5: release run of release 1.5
========================================

Release 1.5 mends the handshake's reset as a metal-only change of release 1.4's routed top
(eco5_round_1). The main end's hold flag is set by either reset, so after an APB reset too the
main end leaves its reset only once the ``pclk`` end's reset has reached it. A ``presetn`` pulse
between two ``pclk`` edges therefore no longer lets the main end serve the last request again,
and the main copy of ``CTRL`` stays 0 until ``CTRL`` is written again. The patch uses one of
release 1.4's free spares (a NAND2) and moves one release pin, and the bench of release 1.5 is
that of bench_mutants_10. The read waits after a reset are derived again in reset_read_wait_2.

Release summary
---------------

- Cause: the hold flag was set by the main reset alone. After a ``presetn`` pulse that holds no
  ``pclk`` edge, the ``clk`` copy of the APB reset released before the ``pclk`` end's reset
  reached the main end, which took the unreset request synchronizer's old toggle for a new
  request. The bench's new case saw picks after the cut-off at 15 of 19 such pulses on release
  1.4's RTL, and a scratch bench at 232 of 1,280 pulses.
- The mend is the specification's own rule for a main reset, applied to the APB reset. The
  flag cannot stay set: at the rated clocks the ``pclk`` end's reset, as the main end sees it,
  ends at least 15 ns after the ``clk`` copy of the APB reset (two ``pclk`` cycles and two
  ``clk`` edges after the rise, against five ``clk`` cycles at most).
- At the ports only the short ``presetn`` case and some read waits just after ``presetn``
  change (*Pacer interface*, Access rules and APB reset alone). The LEF and pin list are release
  1.4's, byte for byte.

Commands
--------

The release commit is ``66b30e4``; the commits after it change documents only. The rows marked
"work" ran in this machine's working build with the same inputs, and a fresh clone of ``66b30e4``
with an empty build folder, with the lock beside it, ran ``make signoff``, ``make views`` and
``make check-handoff``:

==========================================================================  ======  =============
command                                                                     result  time
==========================================================================  ======  =============
``make signoff`` in the fresh clone, with CI and other runs beside it       pass    178 min 33 s
``make views`` and ``make check-handoff`` in the fresh clone, after it      pass    4 min 35 s
``signoff run signoff/pacer_eco5.toml --record`` (work)                     OPEN    24 min 26 s
``make checks-eco5`` (work)                                                 pass    7 min 55 s
``make check-cases-eco5`` (work)                                            pass    8 min 44 s
``make case-eco5``, ``make case-eco5-spares`` (work)                        pass    under 1 min
``make case-eco5-equiv`` (work)                                             pass    about 1 min
``.ci/run`` from a fresh clone of 66b30e4, empty home folder (12 passed)    pass    23 min 48 s
==========================================================================  ======  =============

Clean run
---------

The verdicts of ``make signoff`` in the fresh clone of ``66b30e4``::

    SIGNOFF PASS pacer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pacer_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pacer_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN pacer_eco3 (not signed off): 30 passed; open: frozen; not applicable: antenna,
      rebuilt, faults
    SIGNOFF OPEN pacer_eco4 (not signed off): 30 passed; open: frozen; not applicable: antenna,
      rebuilt, faults
    SIGNOFF OPEN pacer_eco5 (not signed off): 30 passed; open: frozen; not applicable: antenna,
      rebuilt, faults

The three patch proofs ended EQUIVALENT (exit 0), and every ``make checks*`` set passed, the 1.5
set among them::

    FLAT PASS  func and shift at SS and FF
    SCAN PASS  scan_slice, scan_top_used
    RESET_X PASS  reset_x_slice, reset_x_top
    TARGETS PASS: 15 items
    SPARES PASS: 11 items
    GDS PASS: no base layer differs, 10 of 45 layers changed
    RESET_PORTS PASS: every output within 1250 ps of its reset pin's fall at SS

Releases 1.0 to 1.4 rebuilt and gave the verdicts of their own release runs, so the make files
of release 1.5 keep them intact. ``pacer_eco5`` ran its record check against
``runs/signoff.csv`` and passed it (25 of 25), so the clean layout's figures lie within 2% of
those of the working build. Its only open item is the frozen check's M1 reading, the ``tool:``
row of ``signoff/pending``, for which the GDS comparison with release 1.4 stands in.

``make views`` then wrote the views of every level, release 1.5's into
``build/handoff/pacer_eco5``, and ``make check-handoff`` read them all back and found 1.5's LEF
and pin list equal to release 1.4's, byte for byte (``cmp``). The SDCs of the two releases are
equal too, and their Liberty views differ by 0.31% at most (``scripts/compare_liberty.py``), as
*Pacer integration notes*, Release 1.5, gives.

The clean run took 178 min 33 s against release 1.4's 174 min 15 s, with one more top level, and
ran beside CI, the check cases of release 1.5 and the first part of this record's other work.

Not run
-------

- ``signoff run --release`` on ``pacer_eco5``. As for releases 1.3 and 1.4, it takes nothing
  from ``signoff/pending`` and would fail on the frozen check's M1 item.
- The stage cases of release 1.3 (``make case-eco3``), whose scripts this release does not
  change, and the equivalence cases of releases 1.3 and 1.4.
