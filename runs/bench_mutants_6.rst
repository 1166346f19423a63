bench_mutants_6: the undecided survivors of the second and third draws
======================================================================

bench_mutants_4 and bench_mutants_5 left four top mutants open: 7 and 95 of the second draw
(``--seed 2``) and 9 and 108 of the third (``--seed 3``). We drew both sets again on the bench of
commit 519b68e to read the mutants as sign-off states them::

    survivor 7 (all): rtl/pacer_flow_table.sv:409: bit 0 of a constant inverted in 'config_near[s5_flow[1:0]] = 1'b1', in the logic of u_flow_table.config_near
    survivor 95 (control): rtl/pacer_slice.sv:38: g_slice[0].u_slice.rst_n stuck at 1 in '~rst_n', in the logic of g_slice[2].u_slice.u_l2.g_word[0].u_word.clear
    survivor 9 (all): rtl/pacer_scrubber.sv:112: '~granted[m]' inverted, in the logic of u_flow_table.u_scrubber.g_lane[4].replay
    survivor 108 (control): rtl/pacer_command.sv:38: u_command.leave stuck at 1 in '~leave', in the logic of u_command.held

Mutants 108 and 9 change what the interface fixes, and two new cases in the top bench now catch
them. Mutants 7 and 95 are argued below. Mutant 95 is equivalent at the ports, and 7 differs
only in pick timing that the interface leaves free. Release 1.1 changes the pick blocking and the
scrubber's lane select as an ECO, so each mutant was also judged against that RTL
(``eco1/b/rtl``) and against its rules.

New cases
---------

==================  =======  ====================================================  ===============
case                run      what must hold                                        mutants
==================  =======  ====================================================  ===============
schedule chains     starve   a ``config`` and four ``schedule`` commands on each   108 (s3)
                             of the 2,048 words of macro 6, at full rate for
                             20,480 cycles with ``now`` frozen, so that one
                             forced slot falls inside: every flow departs once,
                             at ``now`` + 4 x its gap
scrubber visits     table    after a main reset with ``now`` frozen, 256 words     9 (s3)
                             of each macro, eight addresses apart, are set to go
                             stale one macro every 4,608 cycles at 128 ticks a
                             cycle, with departures held: each is aged within
                             4,096 + 64 cycles of going stale and departs once
                             at the aged time
==================  =======  ====================================================  ===============

Both cases are tasks of their own (``starve_chains`` and ``scrubber_visits``), called at the end
of ``test_starve`` and ``test_table``, so no run was added. They stand in ``tb/pacer_tb.sv``, and
the bench patch of release 1.1 in ``eco/`` applies on top of them.

Mutant 108 keeps a command in the port register for one cycle only. The flow table takes every
command in that cycle except at a forced slot, when a macro has had no free read slot for 2^14
cycles and its scrubber takes the next command slot. The command behind the waiting one then
stays in the port register for two more cycles, and the mutant drops it. The starve run did
reach forced slots, but its random commands hid the loss behind later commands on the same
flow. In the new case every command is the next link of a chain that ends at an exact time, so
the lost ``schedule`` leaves its flow one gap short::

    ERROR cycle 62767: departure at cycle 62742: flow 25 time 4a1a1a7 not scheduled in the model (duplicate, cancelled or never set)
    ERROR cycle 69018: schedule chains: flow 25 departed at 4a1a1a7, expected 4a1a1a9

Mutant 9 makes lane 4 replay a word whose ``age`` op was granted and move on from one that was
not. A granted word is then read again until its aged value is written back, which costs the
lane four read slots, and a refused word waits a whole walk. The interface gives a visit of
every word at least once every 4,096 cycles when commands leave free slots, and an ``age`` op
whenever it can be queued. The new case leaves every slot free, keeps the slice queues empty and
holds departures, so no op is refused and the bound applies to each word. The design ages every
word 1 to 4,095 cycles after it goes stale. On the mutant (made by hand on 1.0), macro 4 falls
behind by eight cycles a word::

    scrubber visits: 2048 words aged 1 to 6125 cycles after they went stale
    ERROR cycle 370668: scrubber visits: flow 1264 of macro 4 departed at 432ffc1, booked 3aad541, aged 4181 cycles after it went stale, expected 1 to 4160

The main reset is there to make every other word fresh. The sweep writes ``last`` = ``now`` -
``AGE_LAG`` with ``now`` frozen, so no other word goes stale for 65,536 cycles at 128 ticks, and
now is frozen again after 36,480. Without it, stale words left by earlier cases could contend for
the ``age`` port or sit next to each other in one macro, and both make the design itself slower
than one walk.

Mutant 95
---------

The mutant takes ``~rst_n`` out of the clear of one L2 word in slice 2, so that word is cleared
by ``reset_tail`` alone. The slice's ``rst_n`` is a register fed from the reset synchronizer, so
it is low for at least two edges, E1 to En. The design clears the word at E1 to En+1 and the
mutant at E2 to En+1. Both therefore hold every ``occupied`` bit of the word at 0 from En+1 on.
Only the ``minimum`` fields can differ afterwards, because the gate of the word opens at E1 in
the design and not in the mutant. We followed every route from the word:

- Between E1 and En+1 no register reads the word. ``stage_valid`` is cleared at E1, so the L2
  pair register, the L2 node register and the root load nothing, and ``succ_valid``, ``op_ready``
  and ``op_done`` are held low.
- The slice's init sweep does not touch the L2 words. It writes the leaf and L1 macros only, and
  the L2 words are written only by ops in cycle 5. bench_mutants_4 supposed that the sweep
  rewrites the word, which is wrong, but the clear at E2 to En+1 makes it unnecessary.
- After the reset a write merges one slot and copies the other seven from the word, so a child
  with ``occupied`` = 0 stays at 0 with its old ``minimum`` until a write to its own slot
  replaces it.
- ``slice_min2`` never lets an empty entry win over an occupied one, and gives an empty result
  when both are empty. The ``minimum`` of an empty child can therefore reach neither an occupied
  node above it nor ``succ_time`` and ``succ_flow``, which are masked to 0 while the root is
  empty.
- ``scan_en`` only opens the gate, and at the edges where it would matter (E1) the word is
  cleared at the next edge in both designs.

No port sequence tells the mutant apart from the design once a reset has acted, and the bench
judges no output before that. The proof in sign-off could not use the ``occupied`` masking in
its minute. Release 1.1 does not change the slice, so the mutant stays equivalent there.

Mutant 7
--------

The mutant leaves out the pick block of ``config_near`` in the one cycle (t) in which a
``config`` for the slice is at S5. Commands issue only on read slots, so no command is at S4
or S6 in that cycle, and only a ``config`` at S7 for the same slice still blocks it there. All
that changes is that the slice may be picked at t when nothing else blocks it.

- A pick at t needs ``busy`` low, so no ``age`` op is queued or in flight for the slice and no
  ``clear_if`` is waiting. A scrubber ``age`` granted at t sets ``scrub_push`` and blocks it too.
- The pick loads the delete register at t, and its ``clear_if`` is dispatched at t+1 or, when the
  slice took an op at t, at t+2. The ``config`` pushes its ``age`` op into the queue at t+2, at S7.
  The delete register goes ahead of every queued op, and slice ops complete in order, so the
  ``clear_if`` reaches the leaf first. The 1.0 rule that no ``age`` is queued between a pick and
  its ``clear_if`` dispatch still holds, since the push comes at the dispatch edge at the latest.
- From t+1 the slice is blocked by the delete register, then by the ``clear_if``'s barrier, by
  ``config_near`` at S6 and S7 and by the queued ``age``, exactly as after any other pick.
- When the ``config`` is for the picked flow, that flow departs once at the picked time and the
  ``age`` then finds its leaf empty. The design blocks the pick until the ``age`` op is done and
  the flow departs once at the raised time when its leaf lay behind ``now - AGE_LAG``. The
  interface allows both ("departs exactly once, at the picked time when the pick comes first, or
  at the time of the config's age op").
- A pick of another flow of the slice is a plain pick. The ``age`` op of the ``config`` changes
  only its own leaf.
- Scrubber ``age`` ops for the slice are refused while the delete register is full, so their
  grants can move by a cycle or two. The interface leaves the visit cycle free.

At the ports the mutant can therefore pick from a slice up to one ``age`` op latency earlier
than the design, which moves departures between slices and decides which of the two allowed
times a ``config``'s own waiting flow gets. The interface fixes neither the depth from
``cmd_data`` to S5 nor the cycle of a pick, and it calls the blocking invisible except through
the departure rate. The sweep run saw both outcomes on the design (bench_mutants_4). No bench
written from the interface can catch the mutant, and it is not equivalent.

Release 1.1
-----------

=======================  ==================================  ========================================
mutant                   1.0                                 1.1
=======================  ==================================  ========================================
7 (s2)                   argued, pick timing only            no counterpart, ``config_near`` is gone
95 (s2)                  argued, equivalent                  unchanged RTL, equivalent
9 (s3)                   caught by scrubber visits           same line, caught by scrubber visits
108 (s3)                 caught by schedule chains           unchanged RTL, caught by schedule chains
9 (default draw)         argued, pick blocking only          blocking route gone, timing only
=======================  ==================================  ========================================

- 7: release 1.1 removes ``config_near``, and the slice is no longer blocked by a queued ``age``
  at all. What the mutant allowed in one cycle is the 1.1 design's behavior in every cycle before
  the ``age`` op issues, and it rests on the same fact, that the ``clear_if`` goes ahead of every
  queued op. The argument above is the 1.1 rule applied to one stage.
- 9: line 112 is kept in 1.1 (line 127 there). With round robin there, a granted lane still
  rereads its word and a refused one still moves on. Both new cases were run against 1.1 and the
  hand-made 1.1 mutants, with the same lines as on 1.0.
- 95 and 108: the slice and the command stage are the same in 1.1.
- Default-draw mutant 9 (bench_mutants_3) sends an extra ``age`` op for a flow whose leaf is
  empty, and its one route to the ports in 1.0 was the pick block of the slice until that op's
  ``op_done``. In 1.1 a pick is blocked only while the successor's own flow has an ``age`` op
  issuing or in flight. The successor is an occupied leaf, and while the words differ the flow's
  leaf is empty, so the extra op never matches it. With the slice empty ``succ_flow`` reads 0, but
  the slice is then no candidate. That route is gone. Two routes stay, and both are timing that
  the interface leaves free: the extra op takes a slot in the slice queue and a slice op slot,
  which can move ``cmd_ready`` and the ops behind it, and its grant moves the round-robin pointer,
  which changes which lane ages first when two want the port. The mutant stays a survivor that
  is not equivalent. We did not simulate it on 1.1.

Results
-------

The hand-made mutants (the sign-off change applied to a copy of the RTL, lane 4 only for 9)
were built with Verilator and run on the two changed runs:

===============  ======================  ======================
RTL              starve                  table
===============  ======================  ======================
1.0              pass                    pass
1.0, mutant 108  fail (3 errors)         pass
1.0, mutant 9    pass                    fail (40 errors shown)
1.1              pass                    pass
1.1, mutant 108  fail (3 errors)         pass
1.1, mutant 9    pass                    fail (40 errors shown)
===============  ======================  ======================

All ten runs pass on both 1.0 and 1.1 RTL. Sign-off's bench check, on 1.0::

    PASS  bench        14 of 14 items passed, 34 s
    figures: bench_cycles_per_command=2 bench_cycles_per_departure=3.783

The ten runs now simulate 1.59 million cycles in 13.2 s (``rtl_simulation_s``). The starve run
grew from 42,121 to 69,693 cycles and the table run from 321,551 to 371,335.

Sign-off's mutant check, on 1.0 with the new bench::

    PASS  mutants      2 of 2 items passed, 165 s      (--seed 3)
            all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 170 s      (--seed 2)

=========================  ==================  ==================
top, caught (all, ctrl)    bench_mutants_5     this bench
=========================  ==================  ==================
``--seed 2``               93.3%, 85%          93.3%, 85%
``--seed 3``               90.0%, 80%          93.3%, 85%
=========================  ==================  ==================

In the second draw 7 and 95 still survive, as argued above, with 13, 101 and 108 of that draw
(a different mutant from 108 of the third), which bench_mutants_4 decided. In the third draw
17, 20, 92, 94 and 105 remain as bench_mutants_5 left them.

Not run
-------

- Coverage and the gate-level check with the new bench, and the mutant check on the default
  draw.
- The sign-off mutant check on 1.1, which has no layout or sign-off configuration of its own yet.
  The 1.1 verdicts above rest on hand-made mutants and on reading the ECO diff.
- Default-draw mutant 9 was not simulated on 1.1.
- ``tb/pending``, README.md and runs/README.rst were not changed, and nothing was committed.
