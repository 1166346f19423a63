Top mutant 9, the routes to the ports
======================================

Top mutant 9 survived both earlier passes (bench_mutants_1, bench_mutants_2). This pass ran no
new simulation. We read the mutant against *Pacer interface* once more and went through every way
in which the changed word could reach a port, to decide whether a bench written from the
interface can catch it. It cannot, and the mutant is not equivalent either, so it stays a listed
survivor.

The mutant
----------

``rtl/pacer_flow_table.sv``, line 258: bit 22 of the scrubber's pending word, as S1 selects it
for a command in macro 0 or 1, is stuck at 1. The word is ``{interval[11:0], last[26:0]}``, so
the bit is ``last[22]``. A command reads the pending word only when the scrubber has aged that
word and not yet written it back, and then ``last`` = ``now - AGE_LAG`` at the visit. With
``AGE_LAG`` = 2^23 the stuck bit makes it at most 2^22 ticks later, so it stays behind ``now``.

Routes
------

- ``schedule`` takes ``base`` = ``now``, because both values of ``last`` lie behind ``now``.
  ``timebase`` only moves forward, by 0 to 256 ticks an edge, so ``last`` cannot come out ahead
  of a later ``now`` before the scrubber visits the word again.
- ``config`` and ``set_time`` replace ``last``.
- ``cancel`` writes the word back with the changed ``last`` and sends ``clear``, so the leaf ends
  empty. This is the only command after which the two designs keep different words.
- The changed word stays until a ``schedule``, ``config`` or ``set_time`` on the flow rewrites it,
  and each of those rewrites ``last`` whatever it was. So in every cycle in which the words
  differ, the flow's leaf is empty.
- The scrubber ages the word again when ``now - last`` passes ``AGE_THRESHOLD``, which the mutant
  reaches up to 2^22 ticks (16,384 cycles at the largest step) later. The interface gives an
  ``age`` op on an empty leaf no effect on the leaf. Its one effect is that picks from the slice
  are blocked until its ``op_done``, which the interface leaves invisible except through the
  departure rate.
- The departure time of an aged waiting leaf does show when the scrubber visited it, but only
  for a waiting leaf, and the mutant's word never has one. An ``age`` op of another flow could be
  delayed by the extra op in the slice queue, and ``cmd_ready`` could fall a cycle earlier or
  later, but the interface fixes neither the visit cycle nor the queue's timing.
- A frozen ``timebase`` changes none of this. At a ``now`` between the two thresholds one design
  ages the word once and the other never does, and the leaf is still empty.
- A main reset sweeps every word to ``{0, now - AGE_LAG}``, which ends the difference.

The ports therefore differ only in when picks from one slice are blocked, and then only if the
scrubber's visit falls inside the window in which one design ages the word and the other does
not. The earlier scratch run saw exactly that, with departures in another order at cycle 94,065,
and the bench passed on both designs. Both orders meet the interface, because it bounds the walk
(a visit at least every 4,096 cycles with free slots) and does not time it.

What would catch it
-------------------

- A cycle-exact model of the scrubber walk, the slice queues and the pick blocking in the bench.
  That would test the RTL's own choices, which the interface leaves free on purpose, and so we did
  not write it.
- A port or register that shows ``age`` ops, such as a count. That changes the design, which a
  survivor does not justify.
- A check inside the design. The mutant check reads the RTL without assertions, and the bench may
  not reach inside ``dut``.

Result
------

No bench or interface file changed, and no mutant run was repeated. The catch rates stay those of
``build/mut/top_2`` (96.7% of all mutants and 100% of control mutants, 29 of 30 and 20 of 20),
above the specification's 85% and 70%. Top mutant 9 stays in the README's open items as a
survivor that is not equivalent and that no bench written from the interface can catch.
