release_1_1: release run of release 1.1 from a fresh clone
==========================================================

Release 1.1 is commit 36d93f0. We cloned it into an empty folder with an empty build folder, on a
machine that had built nothing of the project, and ran, one after the other:

==============================================================================  ======  ============
command                                                                         result  time
==============================================================================  ======  ============
``make signoff`` (slice, release 1.0's top and the ECO, sign-off on each,       pass    61 min 53 s
``make checks`` and ``make checks-eco1``)
``signoff run --only lock`` on ``pacer_slice`` and on ``pacer``                 PASS    1 s
``make check-cases``                                                            pass    15 s
``make reset-x RESET_X_NETLIST=1`` (final netlists of the slice and 1.0's top)  pass    2 s
``make reset-x-top RESET_X_NETLIST=1`` on the ECO's final netlist               pass    2 s
``make views`` (both releases)                                                  pass    39 s
``make check-handoff``                                                          pass    56 s
``make case-pin-list case-handoff-sdc``                                         pass    14 s
``signoff run signoff/pacer_slice.toml --release``                              PASS    3 min 13 s
``signoff run signoff/pacer_eco1.toml --release``                               PASS    24 min 18 s
``make routed-image-eco1``                                                      pass    8 s
==============================================================================  ======  ============

Each sign-off run had a folder of its own under ``build/signoff``. ``signoff/pending`` was empty.
The slice's and the top's runs inside ``make signoff`` found no lock to compare, because the
clone's folder had none beside it when they started, and reported ``lock`` as not applicable. The
lock was in place before the ECO's run, and the two ``--only lock`` runs and both release runs
compared it and passed.

Sign-off
--------

The verdicts of ``make signoff``::

    SIGNOFF PASS pacer_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pacer_eco1: 31 passed; not applicable: antenna, rebuilt, faults

and of the release runs::

    SIGNOFF PASS pacer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release run of the ECO::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  frozen       6 of 6 items passed, 153 s
            note: placement: frozen.except allows 1394 changes
    PASS  slack        42 of 42 items passed, 93 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  ir           2 of 2 items passed, 901 s
    PASS  routing      6 of 6 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1056 s
            note: survivor 9 (all): .../pacer_flow_table.sv:259: bit 22 of the value after
                  'if (s1_macro == MB'(i)) begin' stuck at 1, in the logic of u_flow_table.s1_pending_word
            note: survivor 30 (all): .../pacer_slice_queue.sv:156: u_issue.g_slice[1].u_queue.head[39]
                  stuck at 1 in 'head[OP_WIDTH-1 -: 2] == OP_AGE', in the logic of
                  u_issue.g_slice[1].u_queue.head_age (Yosys's $eq, pin A, bit 0 of 2)
    PASS  drc          3 of 3 items passed, 1453 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
            note: 753913 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_cycles_per_command=2 bench_cycles_per_departure=3
             bench_cycles_per_departure_aging=3.087 bench_longest_departure_gap_aging=9
             bench_longest_departure_gap_aging_fast=11 bench_largest_lag_aging_fast=1.7159e+07
             synth_cells=15574 power_mw=249.36 setup_slack_ns=0.032586 hold_slack_ns=0.009131

The ``record`` check of every run compared the figures with ``runs/signoff.csv`` and passed, so
the three layouts gave the figures that the working builds recorded. The working builds were on
another machine, and their DEFs were not compared byte for byte.

=====================================  ==================  ==================  ==================
figure                                 ``pacer_slice``     ``pacer`` 1.0       ``pacer_eco1``
=====================================  ==================  ==================  ==================
setup at SS, ``func``                  +107.9 ps           +48.6 ps            +32.6 ps
setup at SS, ``shift``                 +4.75 ns            +0.77 ns            +0.77 ns
hold at FF                             +16.4 ps            +10.5 ps            +9.1 ps
static drop VDD, VSS                   0.31%, 0.29%        1.82%, 1.58%        1.82%, 1.58%
power at TT (estimate)                 50.8 mW             248.4 mW            249.4 mW
``clk`` insertion at SS, TT, FF        248, 178, 138 ps    461, 333, 259 ps    471, 340, 265 ps
``pclk`` insertion at SS, TT, FF                           161, 113, 86 ps     161, 113, 86 ps
cells, synthesized and routed          10,060, 14,647      12,927, 18,190      15,574, 21,981
mutants caught, all and control        96.7%, 95%          96.7%, 100%         93.3%, 100%
coverage, lines and branches           100%, 100%          100%, 99.6%         100%, 99.6%
=====================================  ==================  ==================  ==================

The slice and release 1.0 columns equal those of ``release_1_0``. The ECO's netlist patch added
5,185 cells (464 of them scan flops) and removed 1,394 (16 flops), resized and moved none of the
release cells and rerouted 9,004 nets. Its bench figures are 2.000 cycles a command, 3.000 cycles
a departure, 3.087 cycles a departure through the aging round with a longest gap of 9 cycles, a
longest gap of 11 cycles at 256 ticks a cycle and a largest lag of 17,159,424 ticks (1.023 x
2^24).

Mutants 9 and 30 survive in the ECO's draw. Mutant 9 is release 1.0's survivor. Mutant 30 holds
bit 0 of the queue head's op code at 1 in slice 1's ``age`` compare, and is argued to be
equivalent at the ports in ``eco1_round_2``.

Own checks
----------

``make checks`` and ``make checks-eco1`` in ``make signoff``::

    RESET_X PASS   reset_x_slice, reset_x_top (release 1.0 RTL, then the patched RTL)
    SCAN chains traced: 4, longest 808 flops     SCAN PASS scan_slice (both)
    SCAN chains traced: 19, longest 1909 flops   SCAN PASS scan_top (release 1.0)
    SCAN chains traced: 19, longest 2141 flops   SCAN PASS scan_top (ECO; chain 17 has 2046)
    FLAT PASS      func SS, func FF, shift SS, shift FF (both)
    TARGETS PASS: 15 items (both)

The targets check on the ECO layout::

    pass  top SLVT share %                              10.323  limit 28  of 21981 cells
    pass  channel g_slice[2].u_slice to g_slice[3].u_slice um    12.000  limit 12
    pass  clk skew g_slice[0].u_slice across the boundary ps    45.800  limit 62.5
    pass  clk skew g_slice[1].u_slice across the boundary ps    39.400  limit 62.5
    pass  clk skew g_slice[2].u_slice across the boundary ps    36.200  limit 62.5
    pass  clk skew g_slice[3].u_slice across the boundary ps    61.200  limit 62.5
    pass  IR drop worst rail, slice plus top %           2.130  limit 3  0.31 + 1.82

On release 1.0's layout it read 18.3 to 29.5 ps for the skew and 7.977% SLVT, as in
``release_1_0``. ``make check-cases`` failed every check on its bad input, with the same lines as
in ``release_1_0``.

Hand-off views
--------------

``make views`` wrote the views of release 1.1 into ``build/handoff/pacer_eco1``, beside release
1.0's in ``build/handoff/pacer`` and the slice's in ``build/handoff/pacer_slice``, which both
releases share.

=========================  =============  =============
file                       release 1.0    release 1.1
=========================  =============  =============
``pacer.gds``              108,381,540    118,687,900
``pacer.lef``              45,692         45,692
``pacer.v``                2,265,586      2,796,348
``pacer_slow.lib``         627,898        627,641
``pacer_typical.lib``      620,890        620,722
``pacer_fast.lib``         625,105        625,073
``pacer_SS.spef``          35,996,469     53,054,365
``pacer_func.sdc``         113,398        120,238
``pacer_shift.sdc``        113,579        120,419
``pins.txt``               6,376          6,376
=========================  =============  =============

The LEF and the pin list of release 1.1 are byte for byte those of release 1.0. Its SDCs differ
only in the reference pin of 180 port delays, and its Liberty views have the same 267 ports and
470 arcs. The lines of ``make check-handoff`` for release 1.1, with no fault::

    lef pacer: 536.652 x 357.750 um, die 536.652 x 357.750 um
    lef pacer: 267 signal pins
    lib pacer_slow: first cell_rise values add up to 112496.51
    lib pacer_typical: first cell_rise values add up to 79682.71
    lib pacer_fast: first cell_rise values add up to 60956.94
    link pacer: 21993 instances, 0 masters without a view
    link pacer: 4 copies of pacer_slice
    sdc pacer_func: clk period 1250.000000 ps, scan_en held as the mode needs, 526 port delays
    sdc pacer_shift: clk period 10000.000000 ps, scan_en held as the mode needs, 526 port delays

Release 1.0's and the slice's lines are those of ``release_1_0``.

CI
--

``.ci/run`` in another fresh clone of the same commit, with an empty home folder::

    PASS function-slice            28s
    PASS function-top             207s
    PASS function-eco1             46s
    PASS range-2048                11s
    PASS ci-place                  79s
    PASS equiv-slice               10s
    PASS place-top                 59s
    PASS early-top                 91s
    PASS check-top                  1s
    9 passed, 0 failed

It took 8 min 52 s, beside the release run of the ECO on the same machine.

Picture
-------

The routed picture that ``make routed-image-eco1`` drew from the ECO's final DEF, scaled as
``make doc-routed-image-eco1`` scales it, equals ``doc/pacer_eco1_routed.png`` pixel for pixel.

Not run
-------

- DRC on every window of the ECO's die. The release run took its default draw of 389 of 1,944
  windows.
- The second and third mutant draws on the ECO's patched RTL (run afterwards, ``bench_mutants_7``).
- A release run of ``pacer`` (release 1.0's top); its ``make signoff`` run above passed.
- The hand-off views were not read by any tool outside this project's checks.

Release summary
---------------

This summary stood in the README until release 1.3 work began.

Release 1.0 stalls departures once every round of the scrubber, in which every idle flow-table
word is aged (about 41 us every 33.5 ms at the NIC's rate): an ``age`` op blocks picks from its whole
slice, and each slice gets one every eight cycles. Release 1.1 changes the top alone, as an ECO of
release 1.0's routed database. A pick is blocked only while an ``age`` for the successor's own flow
issues or is in flight, the scrubber's macros take turns at the age port, a pick no longer refuses
an age, and an age refused twice for room holds commands off until it is queued. The RTL and bench
change stand as patches in ``eco/``, and ``make`` applies them to a copy of the released sources, so
``make`` still rebuilds release 1.0 exactly. The design review of the change is in
``doc/design_review.rst`` (E1 to E4, C1 to C3); C1 found that release 1.0's scrubber all but stops
when every command goes to one slice.

.. list-table::
   :header-rows: 1

   * - aging figure (top bench, runs/aging_1.rst and release_1_1)
     - limit
     - release 1.0
     - release 1.1
   * - cycles per departure through a round
     - <= 5.0
     - 9.849 (miss)
     - 3.087
   * - longest run without a departure, flow due
     - <= 11 cycles
     - 111 (miss)
     - 9
   * - longest run without a departure at 256 ticks a cycle
     - none
     - 93
     - 11
   * - held leaf behind ``now`` at release, 256 ticks a cycle
     - <= 2^24 + 2^23 ticks
     - 1.565 x 2^24 (miss)
     - 1.023 x 2^24
   * - idle words after every command on one slice
     - depart at once
     - not aged (miss, seen with the 1.1 claim cut out)
     - pass
   * - commands (workload run)
     - 2.0 cycles
     - 2.000
     - 2.000
   * - departures with commands (workload run)
     - 5.0 cycles
     - 3.78
     - 3.00

The release 1.0 figures are from aging_1, which ran the patched bench on release 1.0's RTL; the
release 1.1 figures are sign-off's bench figures of ``pacer_eco1`` in release_1_1, and equal those of
aging_1.

The ECO (runs/eco1_round_1.rst, runs/eco1_round_2.rst) added 5,185 cells and removed 1,394, moved
and resized no release cell, and rerouted 9,004 nets. Its new flops hang on copies of the clock
branch buffers, so that no branch of release 1.0's tree gained a load.

- ``make signoff`` from a clean clone of ``36d93f0`` gave ``SIGNOFF PASS`` for ``pacer_slice`` (28
  passed), ``pacer`` (29 passed) and ``pacer_eco1`` (31 passed), and ``make checks`` and
  ``make checks-eco1`` passed. The first two runs found no lock to compare, since the clone's
  folder had none when they started; ``signoff run --only lock`` then passed on both.
- ``signoff run signoff/pacer_eco1.toml --release`` gave ``SIGNOFF PASS`` (31 passed), and the
  slice's release run passed too.
- ``make views`` wrote the views of release 1.1 into ``build/handoff/pacer_eco1``, and
  ``make check-handoff`` read them back without a fault. Reset X also passes on the ECO's final
  netlist.
