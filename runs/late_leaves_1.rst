late_leaves_1: departures after a hold that leaves flows more than AGE_THRESHOLD late, release 1.1
==================================================================================================

Finding C2 of *Pacer design review* left one case without a bench: due flows held for longer than
``AGE_THRESHOLD`` are raised by the scrubber round by round, so their times follow the walk order,
and after the release each ``age`` can block the successor that it raises while the next one is
already in flight. We measured it on release 1.1's patched RTL with a new bench patch,
``eco/pacer_eco3_bench.patch``, applied after both release 1.1 patches. The cases were written
from *Pacer specification* (Successor select, Thresholds, Aging round) and *Pacer interface*, and
read only the ports.

The cases join the ``aging`` run after its window, because ``aging_fast`` is already close to the
per-run time of about 12 s and every hold costs more than the time it has left. Every hold is a
quiet one at 256 ticks a cycle and starts from a main reset with ``now`` frozen, with the leaves
booked at the swept ``last`` and the same number of commands to every flow-table macro before
``now`` moves. The walk then takes the same course in every hold, whichever leaves are booked. A
first hold maps that course. Its 2,048 leaves (four addresses in every 32 of all eight macros)
depart at ``now - AGE_LAG`` of their last raise, which dates the walk's last visit to each word.
Each case then books the addresses that the walk reaches first after the shortest hold of
98,304 cycles (``AGE_THRESHOLD`` and one round) and is released 8 cycles before the walk gets there.
A departure later than its mapped visit shows a leaf that the walk met while it was waiting, and
a case in which the walk met none fails.

- ``one_address``: C2's case, the eight words of one address of slice 1, one in each macro.
- ``one_slice``: 512 leaves, the 64 addresses of slice 1 within 256 consecutive addresses of all
  eight macros, with no other flow due.
- ``every_slice``: 1,536 leaves, 192 consecutive addresses of all eight macros, 384 in each slice.

A hold through ``dep_ready`` low has eight earlier due flows of slice 1 in the departure queue
before the leaves are booked. A hold through ``CTRL.dep_enable`` = 0 has none. The bench reports
``FIGURE cycles_per_departure_late`` over the two ``every_slice`` holds and
``FIGURE longest_departure_gap_late`` over all four, judged against the model's due set as in the
``aging`` run. The rate runs from the rise of ``dep_ready``, or from the start of the ``CTRL``
write, to the last held departure. The run fails above 5.0 cycles a departure or 11 cycles of gap
unless ``+late_limits=0`` is given.

Run with ``+late_limits=0`` and seed 1, in a Verilator build with sign-off's options::

    late map: 2048 leaves released at hold cycle 106496, 2041 words dated, first departure 27 cycles after the start of the CTRL write
    late one_address_ready: 8 leaves and 8 fillers released at hold cycle 98374, 16 departures in 114 cycles (7.125 a departure), longest gap 37, 7 of 8 mapped leaves met by the walk, 6 raised after the release
    late one_slice_enable: 512 leaves and 0 fillers released at hold cycle 98348, 512 departures in 7181 cycles (14.025 a departure), longest gap 41, 41 of 64 mapped leaves met by the walk, 254 raised after the release
    late every_slice_ready: 1536 leaves and 8 fillers released at hold cycle 98368, 1544 departures in 5390 cycles (3.491 a departure), longest gap 10, 118 of 192 mapped leaves met by the walk, 769 raised after the release
    late every_slice_enable: 1536 leaves and 0 fillers released at hold cycle 98342, 1536 departures in 5411 cycles (3.523 a departure), longest gap 11, 115 of 192 mapped leaves met by the walk, 766 raised after the release
    FIGURE cycles_per_departure_late 3.523
    FIGURE longest_departure_gap_late 41

==========================  ===========  ==========  =====================  ===========  ================
case                        hold         hold        cycles a departure     longest gap  leaves met by
                                         (cycles)    (limit 5.0)            (limit 11)   the walk
==========================  ===========  ==========  =====================  ===========  ================
``one_address_ready``       dep_ready    98,374      7.125 (one slice)      37 (fail)    7 of 8
``one_slice_enable``        dep_enable   98,348      14.025 (one slice)     41 (fail)    41 of 64
``every_slice_ready``       dep_ready    98,368      3.491                  10           118 of 192
``every_slice_enable``      dep_enable   98,342      3.523                  11           115 of 192
==========================  ===========  ==========  =====================  ===========  ================

The stall is there on release 1.1. With late leaves in one slice the slice goes 37 to 41 cycles
without a departure while the walk raises its successors one after the other, close to the 42
cycles of C2. With late leaves in every slice the other slices keep departing, so the rate stays
at 3.5 cycles a departure (2.98 without the walk's ages in the way) and no gap passes 11 cycles.
The rate limit is therefore met and the gap limit missed, and with the default limits the
``aging`` run fails::

    ERROR cycle 636183: longest_departure_gap_late 41 cycles, above 11
    BENCH FAIL

A one-slice release is limited to one pick every 12 cycles, so its rate is not judged. The mapping
hold itself is a release of 512 leaves in every slice spread over the whole walk at a time the
bench did not choose. There the walk met its leaves only at the very start (7 raised after the
release), which is why the cases are placed from the map.

Seeds 2 and 3 give the same late-leaf lines as seed 1. Each hold starts from a main reset and
books fixed addresses, so the seed only changes the value of ``now``, which the walk does not
depend on. The ``aging`` window moves with the seed (3.080 and 3.083 cycles a departure, gaps of
10 and 9).

Run times
---------

The wall times below come from one session on a shared machine whose load changed from run to
run, so we also counted the instructions of each run (callgrind), which the load does not change.
Sign-off's recorded times of ``aging`` and ``aging_fast`` (1.3 s and 10.8 s) both come to 0.378 s
per 10^9 instructions, and the last column uses that rate.

================  ==============  ==============  ==========================  ==================
run               before, wall    after, wall     instructions, before/after  after, at sign-off
================  ==============  ==============  ==========================  ==================
``aging``         0.61 s          4.31 s          3.41 / 23.20 x 10^9         about 8.8 s
``aging_fast``    5.08 s          5.78 s          28.79 / 27.91 x 10^9        about 10.6 s
all twelve runs   16.50 s         19.55 s                                     about 36.6 s
================  ==============  ==============  ==========================  ==================

``aging_fast`` is unchanged but runs about 3% fewer instructions, because the model now drops a
flow from its booked set once its last booking has departed or been cancelled, instead of keeping
it with a cleared flag. Every reader of the set already skipped such flows, and the eleven runs
other than ``aging`` print the same lines as before. The change takes about 7% off the new
``aging`` run, whose scans over departed flows grew with the thousands of held leaves.

Checks seen to fail
-------------------

Each new check failed in a scratch copy of the patched sources with one change:

- ``longest_departure_gap_late`` limit: release 1.1 itself (above).
- ``cycles_per_departure_late`` limit: the ``every_slice`` leaves put in slice 1 only (14.060).
- a held flow departing twice: the age block of the pick removed from ``pacer_slice_queue``.
- a late leaf departing at its booked time: ``age`` ops ignored in the leaf lane.
- a filler changed in the queue: the queue head altered while the queue is full.
- the walk meeting no leaf: the release 3,000 cycles early.
- the arrangement guards (fillers not queued, bookings over their time, too many commands to a
  macro, no mapped address after the shortest hold, a release before 98,304 cycles, fewer than
  four cases arranged): a bench constant or booking changed for each, and release 1.0's RTL for
  the last.

Not covered
-----------

- Each one-slice case runs with one kind of hold only, ``one_address`` with ``dep_ready`` low and
  ``one_slice`` with ``dep_enable`` = 0, to keep the added time near 8 s. An earlier build of the
  bench that held both cases both ways gave gaps of 37 with ``dep_ready`` low and 39 with
  ``dep_enable`` = 0 for each.
- The gap window of a ``dep_enable`` release opens with its first departure, since the bench cannot
  see when the main copy of ``CTRL`` changes. A stall that begins before the first departure is not
  counted, which is why the walk is placed 8 cycles after it.
- The cases rely on the walk taking the same course in every hold. Release 1.0's walk, which serves
  the lowest macro first, gives no address that all eight macros reach in order after the shortest
  hold, so the cases cannot be arranged there and the run fails.
- Cases with commands running through the hold, and other hold lengths, were not run.
- Not run: gate-level simulation, coverage and mutants with these cases, and sign-off's bench check
  on a build that applies the patch.
