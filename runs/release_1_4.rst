release_1_4: release run of release 1.4
========================================

Release 1.4 mends two reset faults at the APB port as a metal-only change of release 1.3's
routed top (eco4_round_1). ``pready``, ``pslverr`` and ``prdata`` are gated with the APB reset,
which asserts with ``presetn``, so no access completes at a ``pclk`` edge at which ``presetn`` is
low. The handshake's acknowledge and read value clear only with the ``pclk`` end's reset, so a
main-domain read that a main reset catches returns the value that the main end sampled, or
``pslverr`` with ``prdata`` 0. The patch uses 43 of release 1.3's free spares and moves 41 release
pins, and the bench of release 1.4 is that of bench_mutants_9.

Release summary
---------------

- Cause: release 1.3's three APB outputs are registers with a synchronous reset, so they still
  show an answer at the first ``pclk`` edge after ``presetn`` falls (48 of 48 reads acknowledged
  in the bench's new case). The main end of the handshake cleared its acknowledge and read value
  with the main reset, two ``pclk`` edges before the ``pclk`` end learns of it (40 of 102 ``NOW``
  reads ended with 0 and no error).
- The mend follows the specification's own rule for ``cmd_ready`` and ``dep_valid``: the reset
  synchronizer's asynchronously asserted output gates the ports. The own check ``make
  reset-ports`` times the reset pins' fall to the ports, which sign-off's timing does not follow.
- At the ports only the two reset cases change. The LEF and pin list are release 1.3's, byte for
  byte (*Pacer integration notes*, Release 1.4).

Commands
--------

The release commit is ``6088307``; the commits after it change documents only. The rows marked
"work" ran in this machine's working build with the same inputs, and a fresh clone of ``6088307``
with an empty build folder, with the lock beside it, ran ``make signoff``, ``make views`` and
``make check-handoff``:

==========================================================================  ======  =============
command                                                                     result  time
==========================================================================  ======  =============
``make signoff`` in the fresh clone, with CI beside it (below)              pass    174 min 15 s
``make views`` and ``make check-handoff`` in the fresh clone, after it      pass    4 min 0 s
``signoff run signoff/pacer_eco4.toml --record`` (work)                     OPEN    30 min 52 s
``make checks-eco4`` (work)                                                 pass    9 min 20 s
``make check-cases-eco4`` (work)                                            pass    9 min 13 s
``make case-eco4``, ``make case-eco4-spares``, ``make case-eco3`` (work)    pass    under 2 min
``make case-eco4-equiv`` (work)                                             pass    13 s
``.ci/run`` from a fresh clone of 6088307, empty home folder (11 passed)    pass    20 min 58 s
==========================================================================  ======  =============

Clean run
---------

The verdicts of ``make signoff`` in the fresh clone of ``6088307``::

    SIGNOFF PASS pacer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pacer_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pacer_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN pacer_eco3 (not signed off): 30 passed; open: frozen; not applicable: antenna,
      rebuilt, faults
    SIGNOFF OPEN pacer_eco4 (not signed off): 30 passed; open: frozen; not applicable: antenna,
      rebuilt, faults

Both patch proofs ended EQUIVALENT (exit 0), and every ``make checks*`` set passed, the 1.4 set
among them::

    FLAT PASS  func and shift at SS and FF
    SCAN PASS  scan_slice, scan_top_used
    RESET_X PASS  reset_x_slice, reset_x_top
    TARGETS PASS: 15 items
    SPARES PASS: 11 items
    GDS PASS: no base layer differs, 12 of 45 layers changed
    RESET_PORTS PASS: every output within 1250 ps of its reset pin's fall at SS

Releases 1.0 to 1.3 rebuilt and gave the verdicts of their own release runs, so the make files
of release 1.4 keep them intact. ``pacer_eco4`` ran its record check against
``runs/signoff.csv`` and passed it (25 of 25), so the clean layout's figures lie within 2% of
those of the working build. Its only open item is the frozen check's M1 reading, the ``tool:``
row of ``signoff/pending``, for which the GDS comparison with release 1.3 stands in.

``make views`` then wrote the views of every level, release 1.4's into
``build/handoff/pacer_eco4``, and ``make check-handoff`` read them all back and found 1.4's LEF
and pin list equal to release 1.3's, byte for byte (``cmp``). The SDCs of the two releases are
equal too, and their Liberty views differ as *Pacer integration notes*, Release 1.4, gives.

Not run
-------

- ``signoff run --release`` on ``pacer_eco4``. Like release 1.3's, it takes nothing from
  ``signoff/pending`` and would fail on the frozen check's M1 item, and it was left out so that
  no second top-level sign-off ran beside the clean run.
- The equivalence case of release 1.3 (``make case-eco3-equiv``), whose inputs this release does
  not change.

The clean run took 174 min 15 s against release 1.3's 148 min 12 s. It has one more top level
and ran beside CI, on another machine of the same kind.
