bench_mutants_8: the release 1.3 bench on the fourth late-leaf rule
===================================================================

The bench of release 1.3 was written for the lane form, which dropped ages in the scrubber. With
the fourth rule in ``eco/pacer_eco3_rtl.patch`` no age is dropped, and the ``aging`` run failed
on checks that only the lane form meets. We rewrote ``eco/pacer_eco3_bench.patch`` for the
fourth rule and added a case at the ports for review row LP1.

Changes to the bench
--------------------

- The model's idle-word limit is release 1.1's again (``AGE_THRESHOLD`` + ``WALK_LIMIT`` in
  place of ``QUARTER`` + ``WALK_LIMIT``), since every age is written. The model's two other fixes
  (``occupied.delete`` on a cancel and on a consumed booking) stay.
- The bursts no longer check that no leaf was aged while its slice was inside the drop window,
  and the lag record per departure that served it is gone. Every burst still checks that each
  flow departs once, never before its clamped time and with lateness 127, that none is hidden,
  and the lag bound.
- The lag bound of the bursts and of the drop-then-hold case is release 1.1's,
  ``AGE_THRESHOLD`` + 2^23 (1.5 x 2^24), in place of the lane form's 1.75 x 2^24.
- The walk case keeps its layout (idle words of slice 3 between leaves of slice 0 in macro 2,
  picks allowed only in the middle). With no drop, every leaf is aged, so the case now checks
  that each leaf departs aged and that the lane crosses the whole stretch within two cycles a
  read slot, one slot a word and one for each granted age, the leaves' own included.
- A new case in the ``aging`` run, ``late set_pick``, is the reviewer's ``config_set_pick`` with
  ``+other=1`` driven at the ports alone (below).

Every LR1 burst, the LR3 release sweep, the walk case and the held late-leaf cases stay in the
``aging`` run, and the bench keeps its twelve runs.

The LP1 case at the ports
-------------------------

The reviewer's case held picks by forcing ``dep_enable`` inside the design. The port case holds
them with a ``CTRL`` write of 0, books a flow clamped to ``AGE_THRESHOLD`` + 5,000 ticks behind
``now`` and a flow of the neighbouring slice the same way, then allows picks with a ``CTRL``
write of 1. A ``config`` and a ``set_time`` of the first flow are sent ``step`` cycles after the
first ``pclk`` edge of that write, for ``step`` = 0 to 39 in each of the four slices (160
passes, 79,581 cycles alone). A ``CTRL`` write starts on a ``pclk`` edge, so counting from that
edge sets the commands against the release to one cycle. Each flow must depart once or twice,
and the model flags any departure that it has not booked.

=====================================  ===============================================
RTL                                    ``late set_pick``
=====================================  ===============================================
fourth rule with the LP1 fix           160 flows departed twice, pass
fourth rule, head counted (no fix)     4 flows departed three times, ``aging`` fails
=====================================  ===============================================

Without the fix the failing passes are at step 6 (slices 0 and 3) and step 7 (slices 1 and 2),
for example::

    ERROR cycle 1335655: departure at cycle 1335630: flow 2424 time 55845fa not scheduled in the model (duplicate, cancelled or never set)
    ERROR cycle 1335915: late set_pick: flow 2424 departed 3 times, 6 cycles into the CTRL write

The fix was taken out by hand in a scratch copy of the patched RTL (``head_age`` for
``age_issue`` in the table's head term). The other eleven runs pass without it.

Rule mutants
------------

We made the review's three rule mutants by hand on the patched RTL with the fix and ran the
twelve runs on each.

==========  ==============================================  =============================
mutant      change in ``pacer_slice_queue.sv``              runs that fail
==========  ==============================================  =============================
M1          a set whose ``op_done`` falls in the check      ``sweep``
            cycle is counted again
M2          no head term in the table's match               ``aging`` (watchdog),
                                                            ``aging_fast``
M3          no hold of the queue's ops while the slice      ``aging`` (watchdog),
            may be picked                                   ``aging_fast``
==========  ==============================================  =============================

On M1 the ``sweep`` run sees departures that the model has not booked (380 errors, the first
``flow 2400 time 592383e not scheduled in the model``). On M2 and M3 the model's order check
fails in ``aging_fast`` and ``aging`` (on M2 from cycle 4,208 of ``aging_fast``, ``flow 5911
departed at 48609c4 while flow 16139 of its slice waited at 4860830``), and ``aging`` then
hangs until its watchdog. The other runs pass on all three. The ``late set_pick`` case alone does not catch M1 (160 flows departed
twice), so LP1 and M1 are caught by different cases.

Figures and run times
---------------------

Every run passes on the fourth rule. The figures, as sign-off took them::

    FIGURE cycles_per_command 2.000                  (workload)
    FIGURE cycles_per_departure 3.000                (workload)
    FIGURE cycles_per_departure_aging 3.000          (aging)
    FIGURE longest_departure_gap_aging 3             (aging)
    FIGURE largest_lag_drop_hold 17823232            (aging, 1.062 x 2^24)
    FIGURE cycles_per_departure_late 3.010           (aging)
    FIGURE longest_departure_gap_late 11             (aging)
    FIGURE longest_first_gap_late 11                 (aging)
    FIGURE longest_departure_gap_aging_fast 5        (aging_fast)
    FIGURE largest_lag_aging_fast 17399552           (aging_fast, 1.037 x 2^24)

The ``aging`` run's own lines for the cases (lag in units of 2^24)::

    burst one slice, from init        longest gap 11, largest lag 1.139, 2440 departed aged
    burst two slices, from init       longest gap 9,  largest lag 1.108, 4180 departed aged
    burst one slice, 24,576 later     longest gap 11, largest lag 1.358, 1092 departed aged
    burst two slices, 8,192 later     longest gap 9,  largest lag 1.108, 4180 departed aged
    burst, 1,500 flows                longest gap 11, largest lag 1.081, 819 departed aged
    release sweep, 40 offsets         longest gap 11, 0 above 11, largest lag 1.007
    walk                              636 words and 254 granted ages in 1764 cycles, at most 1796
    set_pick                          160 flows departed 2 times

Wall time of each run (the simulator's own count, in seconds). The first column is sign-off's
bench check, which ran beside a second sign-off run, and the second is the twelve runs one
after another from our own build, beside other jobs (load average 12.8 on 15 cores).

================  ===============  ===============
run               sign-off (f1)    own build
================  ===============  ===============
``workload``      0.26             0.20
``hazards``       0.41             0.40
``sweep``         1.11             1.63
``hold``          4.94             2.57
``starve``        1.58             1.03
``main_reset``    0.43             0.23
``apb_reset``     0.61             0.37
``order``         2.44             2.02
``flood``         2.54             1.43
``table``         3.51             3.19
``aging``         14.20            10.64
``aging_fast``    10.27            6.91
total             42.30            30.62
================  ===============  ===============

Sign-off
--------

Sign-off's function groups ran from a fresh clone of the repository with the two patches in
``eco/`` (``make eco3-src``, then ``signoff run signoff/pacer_eco3.toml --only
lock,design,bench,mutants,coverage``, and the mutant check alone with ``--seed 2`` and
``--seed 3``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 303 s
    seed 2: PASS  mutants      2 of 2 items passed, 279 s
    seed 3: PASS  mutants      2 of 2 items passed, 210 s

Coverage is 100% of lines (506 of 506) and 99.6% of branches (244 of 245, the ``else`` of
``pacer_scrubber.sv`` line 231 unreached). Release 1.2 had the same figures.

=============  ====================  ====================  ===================================
draw           all (bar 85%)         control (bar 70%)     survivors
=============  ====================  ====================  ===================================
default        96.7% (29 of 30)      100% (20 of 20)       9
``--seed 2``   96.7% (29 of 30)      90% (18 of 20)        12, 97 (control), 104 (control)
``--seed 3``   93.3% (28 of 30)      90% (18 of 20)        17, 20, 94 (control), 100 (control)
=============  ====================  ====================  ===================================

The default draw set aside mutants 7 and 27, and the third draw mutant 22, by the check's own
rule. The survivors, as the check states them::

    9: pacer_flow_table.sv:259: bit 22 of the value after 'if (s1_macro == MB'(i)) begin' stuck at 1,
       in the logic of u_flow_table.s1_pending_word
    12: pacer_next_departure.sv:54: u_flow_table.u_next.offset5[6] stuck at 0 in 'offset5[24:0] == 25'd0'
    97: pacer_slice.sv:38: g_slice[0].u_slice.rst_n stuck at 1 in '~rst_n', in the logic of
        g_slice[2].u_slice.u_l2.g_word[0].u_word.clear
    104: pacer_registers.sv:70: 'request && request_write' inverted as the condition of
         'dep_enable <= request_value;'
    17: pacer_apb.sv:54: 'psel & penable' stuck at 1 in 'psel & penable & pready'
    20: pacer.sv:239: bit 0 of a constant inverted in 'if (main_rst) begin', in the logic of slice_ready_seen
    94: pacer_scrubber.sv:191: u_flow_table.u_scrubber.g_lane[2].wait_slots[1] inverted ($dff, pin Q)
    100: pacer_scrubber.sv:73: u_flow_table.u_scrubber.age_grant stuck at 1 in 'age_grant && age_valid',
         in the logic of u_flow_table.u_scrubber.pointer

Every survivor is one that release 1.1 or 1.2 left with the same draw, in a module or a line
that the fourth rule does not change (the rule changes ``pacer.sv`` only in the slice queues'
wiring, and ``slice_ready_seen`` is as before). No new test was written for them. The arguments
of the earlier records hold as written, and we read each again against the fourth rule:

- 9 (``bench_mutants_1``, ``bench_mutants_3``): the forced bit moves an aged ``last`` at most
  2^22 ticks later and still behind ``now``, so a ``schedule`` takes ``now`` as its base in both
  designs, and the wrong value shows only as a later ``age`` op on an empty leaf. Under the
  fourth rule an ``age`` no longer blocks a pick, so that op changes even less at the ports.
- 12, 97, 17 and 20 (``bench_mutants_7``): equivalent at the ports. Each depends on the walk
  bound, the slice's reset or the APB protocol, none of which the rule touches.
- 104 (``bench_mutants_7``): the main copy of ``CTRL`` takes a written value a few cycles early,
  before the write completes, which *Pacer interface*, APB registers, leaves free. The
  ``late set_pick`` case counts its commands from the first ``pclk`` edge of the ``CTRL`` write
  and accepts one or two departures at every step, so it does not catch the earlier rise.
- 94 and 100 (``bench_mutants_7``): the scrubber is release 1.1's again. A second ``age`` of the
  same word or a changed lane order moves the aged times inside the walk bound. The walk case
  did not catch either in these draws.

What was not checked
--------------------

- The run times in sign-off's bench check came to 42.3 s with a second sign-off run beside it,
  and the check passed. From our own build on a loaded machine the twelve runs took 30.6 s, of
  which the ``late set_pick`` case adds about 0.4 s to ``aging``. Neither was timed on an idle
  machine.
- The walk case's bound is close to what the fourth rule takes (1,764 cycles against 1,796).
  The course is the same at every run, since the case starts from a main reset with ``now``
  frozen.
- The ``late set_pick`` case meets LP1 at steps 6 and 7 of 40. A change of the ``CTRL``
  write's latency through the crossing would move those steps, and the case would then need a
  wider sweep.
- Mutants M1 to M3 were run only by hand. Sign-off's own draws do not contain them.
- No survivor was probed in simulation in this round.
