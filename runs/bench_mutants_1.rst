Bench against the surviving mutants
===================================

Sign-off's mutant check left three survivors in the slice and one in the top, with both levels
above their bars. We read each survivor against the RTL and *Pacer interface*, gave the benches
what a port-level test can add, and ran the check again at both levels. No survivor was caught.
Mutant 26 is equivalent at the ports, and the other three change nothing that the interface
forbids.

To see what each mutant changes at the ports, we also ran sign-off's mutated netlist twice in
the simulator, one copy with the mutant and one without, side by side under the bench, and
compared every output at every edge. The bench follows the unmutated copy, so up to the first
difference both copies see the inputs that each would have seen alone. These runs are in
``build/mut/miter_slice`` and ``build/mut/miter_top`` and are not part of the project.

Slice mutant 26
---------------

``init_address[3]`` is inverted in the leaf address mux while ``initializing`` is high. The init
sweep then writes the leaf word at address a XOR 8 in step a. That is a one-to-one map of the 256
addresses onto themselves, and every sweep write is zero. The L1 sweep takes its own address and
is not touched. When ``op_ready`` rises every leaf word is zero in both designs. A reset during the
sweep restarts it from step 0 in both, and outside the sweep the mux passes ``op_index[10:3]`` as
before. No sequence of port values can tell the two apart, so the mutant is equivalent and we
added no test. Sign-off sets aside an address bit only when it is inverted at every access, so
this one stays on the list.

In the side-by-side runs the four bench runs, with three seeds each, gave equal outputs at every
edge.

Slice mutant 107
----------------

With ``init_address == 8'd255`` stuck at 0, ``op_ready`` stays low through the sweep and rises
one edge later through the ``~accept`` term. The bench saw it high 257 edges after the release
edge instead of 256. Nothing else changes, and the side-by-side runs differ in that one cycle and
no other (the reset run differs later only because the two copies then take ops in different
cycles).

*Pacer interface*, section Reset, gives the sweep as 256 cycles and has ``op_ready`` high no later
than the 260th edge after the first edge at which ``rst_n`` is sampled high. The mutant meets that
bound. The bench had only checked that ``op_ready`` rose within 1,024 cycles, so we tightened the
check to the interface's 260 edges. A scratch copy of the bench with the limit at 255 failed on the
real RTL, as it should.

A check for exactly 256 edges would catch the mutant, but it would test the RTL's choice and not
the interface, which leaves four edges of room. The section Timing, with ``op_ready`` high in
every cycle outside reset and the sweep, could be read as fixing the rise at 256. The bound of
the section Reset is the explicit figure, and we kept to it. The mutant stays a survivor unless
the interface fixes the edge.

Slice mutant 109
----------------

With ``write & target`` stuck at 1, the enable of the lane 3, bank 0 macro becomes
``initializing | bank[0]``. The macro then reads in every idle cycle while bank 0 is selected. In
cycle 1 of an op for another lane it also writes, and the word it writes back is the one that it
read in cycle 0 at the same address, so its contents never change. Its read data is used only in
cycle 1, which always follows the read of cycle 0, so the pair results are the same. The mutant
costs SRAM power and changes no port. The side-by-side runs gave equal outputs in all twelve
runs.

*Pacer specification*, section Slice pipeline, writes back only to the lane that holds the slot,
so the changed enable breaks an internal property that the specification states. The bench
cannot check it. Sign-off's bench rules keep the bench out of the design's hierarchy, and the
mutant check runs a flattened netlist whose instance names differ from the RTL's. Sign-off sets
aside reads that no output uses but not this same-data write, so the mutant stays a survivor. A
check of the enables needs a formal property or a power comparison outside the bench.

Top mutant 9
------------

The mutant forces bit 22 of the scrubber's pending word that S1 selects for a command in macro 0
or 1. The bit is forced in the unrolled loop after the step for macro 1, and the later steps
replace the value for macros 2 to 7. A command takes that word only when it reads a word that
the scrubber has aged and not yet written back. Bit 22 lies in ``last``, whose pending value is
``now - AGE_LAG``, and the forced bit moves it at most 2^22 ticks later, still behind ``now``.

- ``schedule`` takes ``base`` = ``now`` in both designs.
- ``config`` and ``set_time`` replace ``last``.
- ``cancel`` writes the word back unchanged, with ``last`` 2^22 ticks later than the aged value.

After a cancel the leaf is empty, and the next command on the flow replaces ``last``. The wrong
value shows only in when the scrubber ages that word again, 2^22 ticks later, with an ``age`` op
that finds the leaf empty. That op blocks picks from its slice until its ``op_done`` (*Pacer
interface*, section Departures), so the departures around it can move by a few cycles and
change order.

The table run met the walker only with ``config`` (1,012 commands took the pending word, all in
macro 2), which replaces ``last``. We added a pass in which schedules in macro 2, whose words keep
their configured codes, and alternating schedules and cancels in macro 1 meet the aging write.
A word that a cancel reaches before the walker stays stale, and the walker falls behind aging
such words when it comes round. Macro 1 alternates the two kinds to keep its walker just ahead
of the commands. In the new run 1,846 schedules and 317 cancels take the pending word.

In the side-by-side run of the new table run, the mutant left 317 words of macro 1 with bit 22
of ``last`` set, and every output still matched for all 61,952 cycles. We extended a scratch copy
past the next aging of those words, with 5,000 more ``set_time`` commands at 256 ticks a cycle.
The outputs parted at cycle 94,065, with departures in another order, and the bench passed on
both designs. The interface bounds the walk and does not time it, so the later ``age`` op is
allowed, and only a cycle-exact model of the scrubber would catch the mutant. It stays a
survivor.

The new pass does test the forwarding path. In a scratch copy of the flow table with bit 35
(interval bit 8) of the same pending word forced to 1, the old table run passed and the new one
failed (flow 4651 departed at a time that the model had not booked, cycle 50,597).

Results
-------

Each run is sign-off's mutant check alone (``--only mutants``). The draw did not change between
the runs. The one verdict that moved is top mutant 101, from hung to caught, and both count as
caught.

==================  =====  ======  ==================  ==================  ================
Run                 Level  Bench   All                 Control             Survivors
==================  =====  ======  ==================  ==================  ================
build/mut/slice_1   slice  before  96.7% (29 of 30)    90% (18 of 20)      26, 107, 109
build/mut/slice_2   slice  after   96.7% (29 of 30)    90% (18 of 20)      26, 107, 109
build/mut/top_1     top    before  96.7% (29 of 30)    100% (20 of 20)     9
build/mut/top_2     top    after   96.7% (29 of 30)    100% (20 of 20)     9
==================  =====  ======  ==================  ==================  ================

The report lines of the runs after the change::

   slice_2  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   slice_2  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   top_2    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
   top_2    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The bench and coverage checks pass at both levels with the new benches::

   build/mut/slice_bench
   PASS  bench        7 of 7 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 25 s
   figures: bench_cycles_per_op=2 bench_op_latency_cycles=9

   build/mut/top_bench
   PASS  bench        14 of 14 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 47 s
   figures: bench_cycles_per_command=2 bench_cycles_per_departure=3.783

Slice coverage is 100% of lines (82 of 82) and branches (37 of 37). Top coverage is 100% of lines
(464 of 464) and 99.563% of branches (228 of 229), with the same ``else`` of the starvation
counter uncovered as before. The table run grew from 32,489 to 61,952 cycles, and the top's ten
runs together took 7.3 s of simulation. The recorded figures did not move.

Open
----

- Mutant 107 is caught only if *Pacer interface* fixes the rise of ``op_ready`` at the 256th
  edge. That is a decision about the interface, not the bench.
- Mutant 109 needs a check of the SRAM enables outside the bench.
- Mutant 9 shows at the ports only through pick timing, which no bench written from the interface
  can judge.
- Mutant 26 is equivalent, and nothing more can be done.
