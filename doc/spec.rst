Pacer specification
===================

The pacer is the transmit pacing scheduler of the 400G SmartNIC. It keeps the
next departure time of each of 16,384 flows and hands the transmit scheduler
the earliest flow whose time has come. We build it as four identical tree
slices (``pacer_slice``, one hardened partition placed four times) and a top
(``pacer``) on ASAP7 at 800 MHz, with 44 SRAM macros and about 77,000 placed
standard cells in all (see Sizes and budgets).

Software and the transmit scheduler talk to the top through commands. The top
keeps each flow's interval code and last departure in the flow table, works
out the next departure time and sends the owning slice one op. Each slice keeps
a radix tree of departure times whose root is its successor. The top compares
the four successors against ``now`` and moves the earliest eligible one into
the departure queue. Everything seen at the ports and registers, with the
formats, the command effects and the outcome of colliding requests, is given
in *Pacer interface*. This note covers the structure behind it and the
physical plan.

Data structures
---------------

A flow ID is 14 bits. Bits [1:0] select the slice and bits [13:2] are the
index inside it, so consecutive flows spread over the four slices. Times are
27 bits in 4 ns ticks and every comparison is modulo 2^27.

Each slice keeps an 8-way radix tree over its 4,096 indices. A child entry
holds an occupancy bit, the minimum time in the child's subtree and the
position of that minimum inside the subtree. The position lets the successor
carry its flow index without a walk down the tree, which would cost two more
macro reads for every departure.

=====  =====  ==============================  ==========  ========================  =============  =============
level  words  child entry                     word bits   storage                   word index     slot
=====  =====  ==============================  ==========  ========================  =============  =============
leaf   512    occupancy, time                 224         8 x ``fakeram_256x64``    ``idx[11:3]``  ``idx[2:0]``
L1     64     occupancy, min, 3-bit position  248 of 256  1 x ``fakeram7_64x256``   ``idx[11:6]``  ``idx[5:3]``
L2     8      occupancy, min, 6-bit position  272         flops (1,792 + 384 bits)  ``idx[11:9]``  ``idx[8:6]``
root   1      occupancy, min, 9-bit position  296         flops                     none           ``idx[11:9]``
=====  =====  ==============================  ==========  ========================  =============  =============

The root minimum with its 12-bit position is the successor.

The new memory release has no 256x128 single-port macro, so the leaf level is
rebanked onto eight 256x64 macros as two banks of four lanes. ``idx[11]``
selects the bank and ``idx[10:3]`` is the macro address. Lane k holds children
2k and 2k+1 in bits [55:0] of its word, and bits [63:56] are unused. Both
children of a pair come out of one macro, so the pair compare sits beside the
lane and only four 29-bit pair results (occupancy, minimum, winning child)
travel to the middle of the slice.

The top keeps the flow table in eight ``fakeram7_2048x39`` macros. The word is
``{interval[11:0], last[26:0]}``, the macro is ``flow[4:2]`` and the address
is ``{flow[13:5], flow[1:0]}``. Consecutive flow IDs therefore spread over all
eight macros.

At ``FLOWS_PER_SLICE`` = 2048 the flow ID is 13 bits, each slice has one leaf
bank (four macros), and the flow table has four macros of 2,048 words. Every
width and count is derived from the parameter.

Slice pipeline
--------------

Each memory level reads on one edge and writes on the next. An op registered
at edge E0 reads the leaf at E1 and writes it at E2, reads L1 at E3 and writes
it at E4, and so on. With one op every two cycles every level is busy on every
edge, and each read-modify-write ends before the next op reads the same level.
No forwarding is needed between ops at any level. The price is that the path
from a macro's data output through the bank select and merge back to its write
data must close in one cycle and cannot be pipelined.

=====  ===================================================================  ==================================
cycle  work                                                                 registered at
=====  ===================================================================  ==================================
0      op register drives the leaf address and bank enable                  E1, leaf read
1      leaf data, bank select, op applied to the slot (set, clear,          E2, leaf write and pair results
       ``clear_if`` equality, ``age`` modulo compare and select), write
       back to the lane that holds the slot, pair compare
2      two compare stages give the leaf node minimum and position,          E3, L1 read
       L1 address driven
3      L1 data, merge of the leaf node result, write back, first compare    E4, L1 write
4      two compare stages give the L1 node minimum                          E5
5      L2 word select, merge, write, first compare                          E6, L2 write
6      two compare stages give the L2 node minimum                          E7
7      root merge, write, first compare                                     E8, root write
8      two compare stages give the root minimum                             E9, successor and ``op_done``
=====  ===================================================================  ==================================

The ``age`` compare and the ``clear_if`` equality sit in cycle 1 with the bank
select and merge. Cycle 1 holds the slice's worst setup path, from a leaf
macro (lane 2, bank 0) to the pair results, which the routed slice meets
with +107.9 ps at SS in clean_signoff_1. Every path through a macro rests on
the typical-only SRAM models, so this slack is an estimate.

After reset the slice writes zeros to every leaf and L1 word in 256 cycles,
all nine macros in parallel, and clears the occupancy bits of L2 and the root.
``op_ready`` is low until the sweep ends.

Latency against the 13-cycle bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements bound the time from an op registered at the slice input to
the updated successor at its output at 13 cycles. The pipeline above takes 9,
as the slice bench measures in clean_signoff_1, which leaves 4 spare cycles.
They are kept for registers that the floorplan shows to be needed, such as one
between the lane strips and the leaf minimum stage in the middle of the slice.
A spare register may only go between levels. A register inside a level's
read-modify-write loop would split its read and write onto non-adjacent edges
and halve the op rate, so the macro wire of cycles 1 and 3 cannot be absorbed
this way.

Top units
---------

=================  ==========================================================================
unit               job
=================  ==========================================================================
command stage      registers ``cmd_*``, decodes the opcode, rejects and counts bad commands
flow table         eight macros behind one wrapper, one read-modify-write per command,
                   the scrubber and the init sweep
next departure     ``max(now, last) + ((length x interval) >> S)``, pipelined 16 x 12
                   multiplier, clamp to ``now + QUARTER``
slice dispatch     one op queue per slice, the pick's clear entered at the head, one op
                   per slice every two cycles
successor select   four successor registers, eligibility, earliest wins, pick blocking
departure queue    8 entries of 48 bits in flops
timebase           ``timebase`` registered at the port and distributed as ``now``
APB                registers in the ``pclk`` domain and the handshake to the main domain
=================  ==========================================================================

Flow table
~~~~~~~~~~

The flow table runs on a free-running phase bit. Reads use one global parity
and writes the other, so a command waits at most one cycle for its read slot,
and a read and a write never meet on one single-port macro. Every opcode
writes its word at the same depth, so writes land in command order. A
``cancel`` passes through the same stages and writes its word back unchanged,
so its op cannot overtake the op of an earlier ``schedule``. The whole 39-bit
word of every write still in flight is forwarded to a later command for the
same flow.

The scrubber walks each macro in address order on read slots that no command
uses. It passes over a word while a command for that flow is in flight, so it
never writes back a stale ``last`` over a command's. When it ages a word and
the flow's slice queue cannot take the ``age`` op, the word is left as it is
and the walker stays on it. A macro that has had no free read slot for 2^14
cycles gives the next command slot to its scrubber, which can only happen when
all traffic goes to that one macro.

Each macro has its own walker (a lane), and the lanes share one ``age`` port
into the slice queues. A lane offers an ``age`` op two cycles after the read
of an aged word, so offers come only in read slots, at most one age every two
cycles. The port refuses an offer when the slice queue lacks room for it and
for every command in flight, or when a command op enters the same queue in
that cycle (command ops are pushed in write slots, so this never happens in
practice). A refused lane replays its word and offers it again two read slots
later. A granted lane's next aged word waits one read slot more, for the
pending write. The releases differ in the choice between lanes:

- Release 1.0 grants the lowest trying lane, and also refuses an ``age`` to a
  slice while its delete register holds a pick's ``clear_if``.
- Release 1.1 takes the lanes in turn. A pointer names the lane that comes
  first, and after each grant it moves to the lane after the granted one. The
  delete register no longer refuses an ``age``, because it goes ahead of every
  queued op anyway (see Successor select).
- In release 1.0 a slice queue that commands keep full refuses every
  ``age`` for its slice. With every command on one slice at full rate the
  port then grants almost nothing, because the lanes wait on words of that
  slice, and idle words fall past half a wrap. Release 1.1 gives a lane
  whose ``age`` was refused twice in a row a claim on the port. While the
  claim stands, ``cmd_ready`` is held low and the lane wins the port whenever
  it tries. A single refusal makes no claim, because a queue that holds a few
  ops behind the commands in flight refuses now and then under normal traffic,
  and a claim each time cost about 0.2% of the command rate during rounds. The slice drains one op every two cycles, so the lane's next try,
  two or three read slots later, finds room. The claim ends with the grant,
  or after 31 cycles if the lane has left the word (a command for it came
  in).
- Release 1.3 keeps release 1.1's scrubber as it is.

After a main reset the init sweep writes every word to ``{0, now - AGE_LAG}``.
It uses every cycle of every macro, since no command reads during the sweep,
and takes 2,048 cycles.

Slice dispatch
~~~~~~~~~~~~~~

Each slice has a queue of at least four ops plus room for every command in
flight between the command stage and the queue. Because the target slice is
not known until ``cmd_data`` has been decoded, the registered ``cmd_ready``
is high only when every slice queue has room for every command in flight plus
one. The 0.5 ns budgets on both sides of the command port leave no room for a
combinational ready. The queue absorbs the departure deletes, which enter at
the head and would otherwise take one slice slot in five and stall the command
pipeline.

Successor select
~~~~~~~~~~~~~~~~

The top holds the four slice successors in registers, marks each eligible when
it is valid and not later than ``now``, and picks the earliest eligible
unblocked one, the lower slice on a tie. The pick writes the departure queue
and loads a clear of the picked flow into the delete register of that slice's
queue, which issues it ahead of every queued op. In releases 1.0 and 1.1 this
clear is a ``clear_if`` with the picked time. The four-way compare is one of
the top's known timing risks, and the successor select sits under slices 1
and 2 to keep the four ``succ_*`` buses short.

The top counts ops in flight per slice and keeps the slice blocked from a
pick until the ``op_done`` of that pick's own clear. Until then the successor
registers can still show the departed flow, and an earlier op's ``op_done``
must not unblock it. Every release does this.

The second case guards ``age`` ops. An ``age`` that reaches the picked flow's
leaf between the pick and its ``clear_if`` raises the stored time, the
``clear_if`` then misses, and the flow departs a second time. The releases
guard this differently:

- Release 1.0 blocks the whole slice from the moment an ``age`` op is queued
  for it until that op's ``op_done``, and while a ``config`` for one of its
  flows is between S4 and S7, and queues no ``age`` op between a pick and the
  dispatch of its ``clear_if``. During an aging round every slice receives an
  ``age`` about every eight cycles, each blocks it for at least eleven, and
  picks nearly stop for the whole round.
- Release 1.1 blocks a pick only while the flow of the slice's successor has
  an ``age`` op that can issue to the slice in the pick cycle (it is at the
  head of the queue, with no ``clear_if`` waiting) or has issued and not yet
  reached its ``op_done``. The pick's ``clear_if`` enters the delete
  register, which goes ahead of every queued op, so an ``age`` still queued
  at the pick reaches the slice after it, finds the leaf empty and does
  nothing. An ``age`` changes only its own leaf, so one for another flow
  cannot make the ``clear_if`` miss.
- Release 1.3 blocks no pick for an ``age``. The pick's clear is an
  unconditional ``clear`` instead, which empties the leaf whatever an ``age``
  ahead of it has written. It stays a ``clear_if`` only while a set
  (``schedule`` or ``set_time``) of the picked flow may be ahead of it and is
  not yet in the picked successor. The ``clear_if`` then leaves the set's new
  time, and the flow departs again at it. A slice queue also holds back its
  queued ops while its slice may be picked, that is while the slice is
  eligible and unblocked and a pick is allowed (``CTRL.dep_enable`` set, init
  done and room in the departure queue). The clear is therefore the first op
  to issue after its pick, and only ops issued before the pick can reach the
  leaf ahead of it. The pick's own clear is the only block left.

In release 1.1 each slice queue keeps a table of the ops in flight, eight
entries filled at dispatch and freed in ``op_done`` order, holding the index of
each ``age`` among them. At most 7 ops are in flight at the bound latency of 13
cycles, one every two cycles. Release 1.3 keeps the table and marks the sets
in it instead of the ages.

The pick is one of the top's known timing risks, so the check is registered
and the pick reads one flop per slice, as it read the barrier in release 1.0.
It is therefore made one cycle ahead, on ``succ_flow``, which the top
registers as the next cycle's successor index. An ``age`` that can issue or be
in flight in the pick cycle is, one cycle earlier, in flight, at the head of
the queue, in the entry behind the head (when the head leaves), pushed into
the queue (when it was empty or its last entry leaves), or offered by the
scrubber in that cycle. The check compares the index with all of these, so it
covers a ``config``'s ``age`` pushed into an empty queue in the cycle before
the pick, which issues in the pick cycle. A check made from the queue's state
alone, without the push and the offer, would miss that ``age``, and it could
raise the leaf under the pick. The check blocks more than needed (an ``age``
behind the head, an offer that is refused, an entry freed in that cycle), at
most for a few cycles of one flow.

Release 1.3 decides the clear's kind with the same registered check, made one
cycle ahead on ``succ_flow``, and the result sets the kind bits of the delete
register as the pick loads it. Since the queue issues nothing in the pick
cycle, a set can be ahead of the clear only when it is in flight in the cycle
before or issues in it. The check compares the index with the sets in flight
and with a set at the head that issues in that cycle. Two sets are left out
on purpose:

- A set in flight whose ``op_done`` falls in the check cycle is already in
  the successor that is picked, so its time is the one that departs.
- A set at the head that does not issue in the check cycle stays behind the
  clear and writes its leaf after it. Release 1.1's check counts an ``age``
  at the head whether it issues or not.

Counting either would make the clear a ``clear_if`` that misses a leaf raised
by an ``age`` ahead of it, and the old booking would depart a second time
(finding LP1 of *Pacer design review*). Queued ops behind the head, pushes and
scrubber offers are not compared, because none of them can pass the clear.

APB
~~~

``CTRL`` and ``STATUS`` live in the ``pclk`` domain. The main domain holds a
copy of ``CTRL.dep_enable``, the counters and the ``now`` snapshot, and the
handshake carries writes of ``CTRL`` one way and main-domain read data the
other. It uses request and acknowledge toggles through two-flop synchronizers
with the data held stable while a toggle is in flight.

Thresholds
----------

Every stored time must stay within half a wrap (2^26 ticks) of every other and
of ``now``, or the modulo comparison gives the wrong order and a due flow can
read as far in the future and hide every flow behind it in its slice. We keep
future times at most a quarter wrap ahead and due times at most a quarter wrap
behind. The bounds below hold in every release. Release 1.3 drops no ``age``
op and keeps release 1.1's scrubber, so its stored times keep them too.

=================  ==========  ===========================================================
constant           value       reason
=================  ==========  ===========================================================
``QUARTER``        2^25 ticks  furthest a stored time may lie ahead of ``now``
``AGE_THRESHOLD``  2^24 ticks  a ``last`` further behind is aged, half of the room behind
``AGE_LAG``        2^23 ticks  aged times sit this far behind ``now``
walk period        < 2^24      ticks between visits of one word, keeps due leaves in range
``S``              8           interval code in 1/256 tick per byte
=================  ==========  ===========================================================

- A leaf's time is never earlier than its flow's ``last``. ``schedule`` and
  ``set_time`` write both to the same value, and ``config`` and the scrubber
  only move ``last`` to ``now - AGE_LAG`` and raise a leaf that lies behind.
  A due leaf is therefore at most ``AGE_THRESHOLD`` plus one walk period
  behind ``now``, which is under ``QUARTER`` while the walk period stays
  under 2^24 ticks.
- ``AGE_LAG`` is half of ``AGE_THRESHOLD`` so that an aged word is not aged
  again for another 2^23 ticks. This limits the scrubber to one ``age`` op per
  flow per 33.5 ms, and with it the time that slices spend blocked by ages.
- ``set_time`` is clamped to no earlier than ``now - AGE_THRESHOLD``, the
  point where aging starts, and no later than ``now + QUARTER``, so an
  explicit time never starts outside the window.
- ``config`` writes ``last = now - AGE_LAG`` rather than ``now``. The next
  ``schedule`` gets the same base either way, and software that keeps
  reconfiguring a waiting flow would otherwise keep ``last`` fresh while the
  leaf itself fell behind unseen. The ``age`` op that ``config`` sends
  refreshes the leaf as well.
- The walk of one macro is 2,048 words on one read slot every two cycles, so
  4,096 cycles when commands leave free slots and none of its words is aged.
  At the largest timebase step of 256 ticks a cycle that is 2^20 ticks. When
  a macro is starved, it reads one word at a forced slot every 8,193 read
  slots (16,386 cycles), so its walk takes 2^25 + 2^12 cycles and stays under
  2^24 ticks only below about 0.5 ticks a cycle. At the NIC's real rate of
  0.3125 ticks a cycle the walk is about 1.05 x 10^7 ticks (2^23.3). The
  forced slot costs a command one slot in 2^14 cycles. Aged words slow the
  walk, because each one waits for the ``age`` port (see Aging round below).
  In a starved macro an aged word whose ``age`` op is refused for room or
  loses the port to another lane is read again only at the next forced slot,
  so each such op adds 16,386 cycles to the walk. The NIC's rate leaves room
  for 1,228 of them in a walk (1.6 x 2^25 cycles in all).
- With ``S`` = 8 the gap is (length x code) / 256 ticks, so code c paces a
  flow at 512/c Gbit/s, from 512 Gbit/s at code 1 to 125 Mbit/s at code 4095,
  with steps of 1% or finer at 5.12 Gbit/s and below. The product is 28 bits and the
  shifted gap at most 2^20 ticks (4.2 ms), far inside ``QUARTER``. The
  fraction of a tick is dropped on every packet.

Aging round
-----------

The init sweep writes every word with ``last`` = ``now - AGE_LAG``, and every
aged word gets the same lag again, so words that no command touches cross
``AGE_THRESHOLD`` within one sweep of each other and are all aged in one
round, whether or not their leaves hold a time. With a few hot flows that is
16,384 ages, at most one per read slot.

- A round lasts at least 32,768 cycles in both releases. The bench's aging
  run measures departures over that window, from the cycle at which the idle
  words cross ``AGE_THRESHOLD``. The cycle is known at the ports, since the
  sweep ends 2,048 cycles after the reset and each word then lies
  ``AGE_LAG`` behind the ``now`` of its sweep write.
- In release 1.0 the lowest trying lane wins, and a granted lane offers its
  next aged word only three read slots later, so lanes 0 to 2 fill the port
  and the last lane ages its words only after the lanes below it are done.
  The round then lasts about 37,000 cycles, and the last macro's walk lasts
  the whole round. Picks refuse the ``age`` of their slice while the delete
  register is full, which stretches it further.
- In release 1.1 every lane has an aged word at every visit during the round
  and offers it at least every third read slot. The port takes one age per
  read slot, and the pointer passes each granted lane, so every lane receives
  about one grant in eight and walks its 2,048 words in about 32,768 cycles,
  the whole round. Picks refuse no age.

At the largest timebase step, 256 ticks a cycle, ``AGE_LAG`` passes in 32,768
cycles, so a word aged in one round crosses the threshold again as the round
ends, and the scrubber has no idle time. In release 1.1 each lane then keeps
its share of one grant in eight read slots, each word is visited every 32,768
cycles (2^23 ticks), and a word is aged at most 2^23 ticks after it crosses
``AGE_THRESHOLD``, half the walk bound of Thresholds. Picks do not change
this, since they refuse no age, and a room refusal costs the lane only its
claim's wait. In release 1.0 the last lane receives only the read slots that
the seven lanes below it leave, one in eight with none lost, so any refused
slot lengthens its walk, and with picks at the four slices' full rate its
words are aged close to 2^24 ticks after they cross.

Departures during a round:

- In release 1.0 each slice receives an ``age`` about every eight cycles and
  is blocked for at least eleven cycles by each one, so it is blocked through
  most of the round, and departures fall far below one per five cycles.
- In release 1.1 an ``age`` blocks only the successor's own flow. A due flow
  has an ``age`` only when a ``config`` for it is in flight or its word is
  aged, and a word is aged only when its ``last`` lies more than
  ``AGE_THRESHOLD`` behind ``now``. For a flow that was scheduled and not
  configured since, the leaf time equals ``last``, so the leaf would then be
  more than ``AGE_THRESHOLD`` late. While no due flow is that late and no
  ``config`` of a due flow is in flight, a slice is blocked only by its own
  picks, and with due flows in every slice departures keep one per three
  cycles.
- In that case the longest run of cycles without a departure, while a flow
  is due and picks are allowed, is L + 2 = 11 cycles, with L = 9 the slice's
  op latency. A pick's clear waits at most one cycle for ``op_ready``,
  the barrier ends in the cycle after its ``op_done``, and the next pick from
  that slice comes 12 cycles after the one before. A departure leaves the
  queue one cycle after its pick.
- Leaves more than ``AGE_THRESHOLD`` late arise only when departures are
  held back for that long. The scrubber raises them round by round, so their
  times follow the walk order, and the next round's ages reach them in that
  same order. Each ``age`` then blocks the successor that it raises, and the
  next successor's ``age`` is often already in flight, so the slice can stay
  blocked until the walk has passed all its late leaves, at most one round.
  With eight such leaves on one address of the eight macros, 42 cycles
  passed without a departure (finding C2 of *Pacer design review*). Release
  1.0 blocks every slice through the round, late leaves or not. This is the
  limit of the release 1.1 rule that release 1.3 removes.

Late leaves under the rule of release 1.3 (see Successor select for the
rule):

- No pick waits on an ``age``. A slice is blocked only from a pick until the
  ``op_done`` of that pick's clear, so a slice with due flows is picked every
  12 cycles, however late its leaves are and whatever ``age`` ops are queued
  or in flight. The bound above of 11 cycles without a departure, while a
  flow is due and picks are allowed, then holds for late leaves too, and so
  does one departure per three cycles with late flows in every slice. The
  first pick after picks are allowed again waits for no ``age`` either.
- No flow departs twice on one leaf time. Only ops issued by the pick cycle
  can reach the leaf ahead of the clear. An ``age`` among them can only raise
  the leaf, and the unconditional clear empties it all the same, so the flow
  departs once, at the picked time. A ``cancel``'s ``clear`` leaves nothing to
  miss. Only a set of the picked flow makes the clear a ``clear_if``, which
  then misses only a leaf that the set has written (and an ``age`` behind the
  set may have raised). The second departure is then the set's own booking,
  as *Pacer interface*, Requests that meet, gives it.
- None is hidden. No ``age`` is dropped and the scrubber is release 1.1's, so
  every stored time keeps the bounds of Thresholds. A due leaf lies at most
  ``AGE_THRESHOLD`` and one walk behind ``now``, and a word is aged at most
  one walk after its ``last`` passes ``AGE_THRESHOLD``. The bench's reference
  model takes release 1.1's limit for an idle word again, ``AGE_THRESHOLD`` +
  ``WALK_LIMIT`` (2 x 2^24 ticks).
- The price is the hold of the queued ops. A slice that may be picked and is
  not has lost to a pick from another slice, and every picked slice stays
  blocked for the 11 cycles after its pick. An open slice is therefore picked
  within four cycles unless it stops being open first, and a queued op waits
  at most four cycles in a row, then behind the pick's clear. A slice picked
  every 12 cycles still issues its clear and up to five queued ops in every
  12 cycles. Without the hold, an op issued in the pick cycle would delay the
  clear and the slice's next pick by a cycle (13 cycles instead of 12).
- The rule adds no flop and needs no window. On the bench it gives 11 cycles
  in every burst and in the release sweep, 3.000 cycles a departure and 2.000
  a command, and at most 11 cycles in every case of the reviews (record
  late_leaves_4).

Release 1.3 was first to take the third late-leaf rule in its lane form, in
which the scrubber lanes dropped the ``age`` ops of a slice that was picking
due flows, within a window of ``AGE_THRESHOLD`` + 2^22 behind ``now`` (record
late_leaves_3). It was studied and dropped, because it misses the gap target
of 11 cycles in the bench's bursts and release sweep with 34 cycles (record
late_leaves_4), and its review left two serious findings open (LN1 and LN4 of
*Pacer design review*).

Clocks and resets
-----------------

========  =======  =====  =============================================
clock     func     shift  sinks
========  =======  =====  =============================================
``clk``   1.25 ns  10 ns  slices, top logic, flow table
``pclk``  10 ns    10 ns  APB registers and their side of the handshake
========  =======  =====  =============================================

The only crossings are the APB handshake and the reset synchronizers. They are
bounded by ``set_max_delay`` of 1.25 ns.

``rst_n`` and ``presetn`` assert asynchronously and release through a
synchronizer in their own domain. Each is also synchronized into the other
domain, four synchronizers in all. A synchronizer output asserts
asynchronously, which is safe in its own domain but would be a metastable
event for running logic in the other one. Each cross-domain copy is therefore
followed by two ordinary flops in the receiving domain, and only their output
feeds that domain's logic, so assertion is synchronous there too. All other
registers use the synchronized reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. Each slice receives a registered copy of the main
reset on its ``rst_n``. The main synchronizer's output also gates
``cmd_ready`` and ``dep_valid`` after their flops, so that no command or
departure transfers at the first edge after ``rst_n`` falls. Both ports
therefore fall asynchronously with ``rst_n``. From release 1.4 on the APB
synchronizer's output gates ``pready``, ``pslverr`` and ``prdata`` in the same
way, so no access completes at a ``pclk`` edge while ``presetn`` is low.

Both ends of the handshake and the main copy of ``CTRL`` are held in reset
while either reset is asserted. After either reset the main end stays in reset
until the ``pclk`` end's reset has reached it and has cleared, however short
the reset pulse, so neither end sees a stale toggle. The ``pclk`` end's reset
and a request sent at its first edge out of reset cross through the same
number of flops, so the wait adds nothing to that request's round trip. The
``pclk`` end learns of a main reset two ``pclk`` edges after the main end, and
until then it may still complete a read from the main end's acknowledge and
read value. From release 1.4 on these two clear only with the ``pclk`` end's
reset as the main end sees it, or with the ``clk`` copy of the APB reset, and
hold through a main reset alone, in which the main end serves no request. A
read that the main end answered before the main reset therefore returns the
value that it sampled, and any other waiting read completes with ``pslverr``.
Releases 1.0 to 1.3 clear both with the main reset.

A main reset alone clears the trees, sweeps the flow table, empties the
departure queue and clears the counters and the main copy of ``CTRL``. The
``pclk`` register keeps its value through the main reset, so the main side
sets ``init_done`` only after ``CTRL`` has been sent again through the
handshake, unless the APB side is in reset, when ``CTRL`` is 0 on both
sides. The ``pclk`` side meanwhile answers main-domain accesses with
``pslverr``, decided from its copy of the main reset.

An APB reset alone returns ``CTRL`` and its main copy to 0 and leaves the rest
of the main domain running. ``pready`` stays low until the ``pclk`` reset has
been released, so no access is acknowledged and then lost.

Scan
----

Scan is full, with muxed scan flops. ASAP7's SDFH has only an inverted output,
so the chains invert, and the shift test takes its expected pattern from the
stitched netlist. ``shift`` mode runs both clocks at 10 ns with ``scan_en``
held at 1.

- Each slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
- The top has two ``clk`` chains and one ``pclk`` chain. Its 19-bit
  ``scan_in`` and ``scan_out`` carry slice s chain c on bit 4s+c, the ``clk``
  chains on bits 16 and 17 and the ``pclk`` chain on bit 18.
- No chain mixes clocks. The reset synchronizer flops stay off the chains.
  The two flops behind each cross-domain copy are ordinary scan flops on a
  chain of the receiving domain.

Clock gating
------------

Clock gates are ICG cells behind a wrapper, with SE tied to ``scan_en``. They
sit on each L2 word, the root, the lane and pipeline registers, the flow-table
pipeline, the op and departure queues and the APB registers. The enable of
every gate with reset registers behind it includes the domain's reset, since a
synchronous reset needs a clock edge.

Floorplan
---------

Slice
~~~~~

===========================  ==================  ============  ============
item                         size                sizing        routed
===========================  ==================  ============  ============
leaf macros                  8 x 16.72 x 42 um   5,503.8 um2   5,617.9 um2
L1 macro                     33.25 x 46.8 um     1,517.4 um2   1,556.1 um2
standard cells                                   1,658.1 um2   2,321.8 um2
scan flops over plain flops                      236 um2
tap and end cells                                93 um2        61.8 um2
total                                            9,008 um2     9,557.6 um2
utilization of the core                          52%           55.6%
===========================  ==================  ============  ============

The plan's first cut (122 x 176 um) took 4,000 um2 of standard cells from the
estimate of 25,000 cells, which the synthesized slice does not come near (see
Sizes and budgets). The outline was therefore recomputed from the synthesized
netlist of 10,060 standard cells (3,230 registers), with the SRAMs at their
Liberty area and the scan flops and taps added, for 52% utilization. The
height is set by the four leaf macros stacked on each side edge (4 x 42 um,
with a 1.08 um gap between macros) and the core margin of 1.08 um. The width
then follows from 52% of the core area, and the frozen core of 17,202 um2
holds the sized total at 52.4%.

The routed column is the layout of clean_signoff_1, with the SRAMs at their
outlines, the 14,647 placed cells (scan flops, repair and hold buffers
included) and 2,120 tap and end cells. The cells that layout adds (428 um2)
and the SRAM outlines (153 um2 over their Liberty area) raise the utilization
to 55.6%.

==========  ======================  =========================  ==========
level       die                     core                       core area
==========  ======================  =========================  ==========
slice       101.088 x 176.04 um     98.928 x 173.88 um         17,202 um2
==========  ======================  =========================  ==========

The outline is fixed at RTL freeze. ``FLOWS_PER_SLICE`` stays at 4,096, the
largest of the accepted settings (2,048 to 4,096), which gives the 16,384
flows of the pacer.

- Two lanes, each a bank 0 and a bank 1 macro stacked (16.72 x 84 um), stand
  on the west edge mirrored (MY) so their pins face east, and two stand on the
  east edge (R0) with pins facing west. Each lane's merge and pair compare sit
  in a strip along its pin edge.
- The L1 macro stands upright near the north of the centre column, pins toward
  the middle. The centre column is 101.088 - 2 x 16.72 = 67.6 um wide.
- The L2 flops and minimum trees fill the centre, with the root and successor
  registers next to the ports.
- All slice pins are on the south edge.
- Every SRAM is upright (R0 or MY) because its pins are on M4, a horizontal
  layer.

The routed slice, with the lanes on the west and east edges, the L1 macro in
the north of the centre and the pins on the south edge:

.. image:: pacer_slice_routed.png

Top
~~~

The die is a 1.5:1 rectangle with the long edge south. It is the smallest one
that holds the slice row and is also tall enough for a slice above an upright
flow-table strip. With a 5 um margin at the die edges and a 5 um halo under
the slice ports:

=====================  =====================================  ==============
dimension              sum                                    frozen
=====================  =====================================  ==============
slice row width        4 x 101.088 + 3 x 12                   440.4 um
height                 5 + 176.04 + 5 + 166.6 + 5             357.64 um
die height             rounded up to the 0.27 um row          357.75 um
die width              1.5 x 357.75, on the 0.054 um site     536.652 um
die                                                           536.652 x 357.75 um
=====================  =====================================  ==============

The height binds, and the width beyond the slice row goes to the west and
east ends, never into the channels. The outline is fixed at RTL freeze with
the slice. *Pacer integration notes* gives the placement of every block.

- The four slices stand in a row across the north, slice 0 to 3 from west to
  east, with 12 um channels between them and their ports facing south.
- The south band holds the flow table as two groups of four upright strips
  (20.33 x 166.6 um each, each group two facing pairs, about 101 x 167 um) at
  the west and east ends, pins facing the centre.
- The top logic fills the middle of the south band, next to the wide pins.
  The successor select and departure queue sit under slices 1 and 2.
- ``cmd_*``, ``dep_*``, ``timebase``, ``clk`` and ``rst_n`` are on the south
  edge in the transmit scheduler's pin order, which the project writes down.
  The APB pins are on the north edge above the channel between slices 1 and
  2, and the APB wires run south along that channel. The scan pins are on the
  west and east edges.

Slices route on M1 to M6 and the top on M1 to M7.

Spare cells
~~~~~~~~~~~

Release 1.2 adds groups of spare cells to the slice and to the top as one
base-layer change on the released databases, release 1.0's routed slice and
release 1.1's routed top. A later fix can then be made in metal and vias alone
(see Metal-only changes). Both levels use the same group of 14 spares, except
for the clock buffer, which is of the level's own tree type.

==========  ========================  ===  ===============================================
spare       master                    Vt   used for
==========  ========================  ===  ===============================================
``inv1``    ``INVx1_ASAP7_75t_L``     LVT  inversion
``inv4``    ``INVx4_ASAP7_75t_L``     LVT  inversion onto a long or heavy net
``buf2``    ``BUFx2_ASAP7_75t_L``     LVT  hold and repair buffer
``buf4``    ``BUFx4_ASAP7_75t_L``     LVT  hold and repair buffer with more drive
``nand2``   ``NAND2x1_ASAP7_75t_L``   LVT  any small function
``nor2``    ``NOR2x1_ASAP7_75t_L``    LVT  any small function
``and2``    ``AND2x2_ASAP7_75t_L``    LVT  AND terms, wider ones as a chain
``or2``     ``OR2x2_ASAP7_75t_L``     LVT  OR terms, wider ones as a chain
``aoi21``   ``AOI21x1_ASAP7_75t_L``   LVT  inverting AND-OR
``oai21``   ``OAI21x1_ASAP7_75t_L``   LVT  inverting OR-AND, and OR-AND with ``inv1``
``xor2``    ``XOR2x1_ASAP7_75t_L``    LVT  compares and sums
``ao222``   ``AO222x2_ASAP7_75t_L``   LVT  AND-OR and selects, the carry of a full adder
``flop``    ``SDFHx1_ASAP7_75t_R``    RVT  a register, which can join a scan chain
``clkbuf``  ``BUFx16f_ASAP7_75t_R``   RVT  a clock branch in the slice
``clkbuf``  ``BUFx10_ASAP7_75t_R``    RVT  a clock branch at the top
==========  ========================  ===  ===============================================

We derived the mix from release 1.1's functional patch. Its netlist patch
added 4,139 cells, which we counted by function in the patch itself, before
layout.

==================================  ===========  ======================================
function                            patch cells  spares that cover it
==================================  ===========  ======================================
AND-OR (AO21 to AO332)              1,534        ``ao222``, ``and2``, ``or2``
inverters                           808          ``inv1``, ``inv4``
OR-AND (OA21 to OA332)              502          ``oai21`` with ``inv1``, ``or2``
flops                               464          ``flop``
AND (AND2 to AND5)                  350          ``and2``
OR (OR2 to OR5)                     185          ``or2``
AOI21, AOI211, OAI21, OAI22         120          ``aoi21``, ``oai21``
XOR and XNOR                        88           ``xor2``
NAND2 and NOR2                      77           ``nand2``, ``nor2``
full adders                         11           ``xor2``, ``ao222``
total                               4,139
==================================  ===========  ======================================

A late fix is a few gates, so a group holds one cell of each function that the
patch used rather than its proportions, and the wide forms (AO32, OA332, AND5)
are built from two or three spares. AO222x2 stands for the largest class. With
one pair left on its tie it is an AO22, with two inputs joined an AO221, and
wired as AB + BC + CA it is the carry of a full adder. The patch held no
buffers and no clock cells, which a timing or clock fix needs. The layout of
release 1.1 added 218 hold buffers (163 BUFx2 and 55 BUFx4) and 58 clock
buffers for the new flops, so a group has both buffers and one clock buffer of
the tree's type.

The logic spares are LVT because a late fix pays for the spare's own delay and
its wire out of the slack of the path it changes. At the budget derived in
Spare distance an LVT NAND2x1 reaches 18 um and an RVT one 14 um. SLVT would
reach further but would count against the SLVT share. The flop is the chains'
SDFHx1 in RVT, the master of 3,017 of the slice's 3,230 flops and of 3,807 of
the 4,252 at release 1.1's top. A used spare flop then has the clock-to-output
and hold time of the flops around it, where the top's hold margin is +9.1 ps
at FF. It is a scan flop because scan is full. The clock buffer is RVT like
the trees, whose commonest buffers are BUFx16f in the slice and BUFx10 at the
top, so a branch built from it tracks the tree's delay across the corners.

Spares add no SLVT, so they only lower the share. For a level with G groups
of 18 cells (14 spares and 4 ties):

=====================  ==========  ============  =====  ==========================
level                  SLVT cells  routed cells  share  share with the spares
=====================  ==========  ============  =====  ==========================
slice                  550         14,647        3.8%   550 / (14,647 + 18 G)
top, release 1.1       2,269       21,981        10.3%  2,269 / (21,981 + 18 G)
=====================  ==========  ============  =====  ==========================

Both stay far inside the specification's 28%.

Every input of a spare is tied low through ``TIELOx1_ASAP7_75t_R``, with at
most 8 loads on a tie and the ties placed beside their group. A group has 31
inputs, so it has 4 ties (8, 8, 8 and 7 loads). The flop's ``CLK``, ``D``,
``SI`` and ``SE`` are tied like the rest, so it never clocks. Outputs are left
unconnected. Spares and their ties are dont_touch, so that repair in the
layout and every later ECO round keep them as placed.

A spare is named ``spare_g<NNN>_<name>``, with its group's number in three
digits and the name from the table above, and a tie ``spare_g<NNN>_tie<k>``.
Every spare instance name starts with ``spare_``, which keeps spares and ties
out of the cell counts (see Sizes and budgets).

Spare distance
~~~~~~~~~~~~~~

A fix at distance d from its group adds about 2d of wire, out to the spare
and back, and the spare's own delay. We timed this at SS with
``scripts/spare_reach.tcl``, which builds a small netlist for each d and
reads it into the timer. A ``BUFx2_ASAP7_75t_R`` drives the spare and another
one takes its output. BUFx2 is the commonest repair buffer of both levels
(2,515 of the slice's 3,667 hold buffers and 1,382 of the 1,990 at release
1.1's top), and both levels use it in RVT. Each leg is a ladder of 1 um
sections of the platform's signal wire (0.173323 fF and 0.0323151 kOhm a um),
read as parasitics, so that the timer takes the wire's load and its own delay.
The 5% late derate of the levels' constraints is applied. The added delay is
the arrival at the load's output against a path in which the driver feeds the
load directly, so the slower edge at the load counts too.

======  ============  ==================  ==========
d (um)  NAND2x1 (ps)  of which wire (ps)  INVx1 (ps)
======  ============  ==================  ==========
0       15.8          0                   7.5
5       28.8          13.0                20.6
10      42.1          26.4                34.0
15      55.1          39.3                47.3
20      67.9          52.1                59.9
25      80.7          64.9                72.8
30      93.5          77.7                85.5
35      105.9         90.1                98.1
40      118.5         102.7               110.5
======  ============  ==================  ==========

The cost grows by about 2.6 ps for each um of d. Nearly all of it is the
wire's load on the driver and the spare and the slower edge that follows. The
wire's own RC delay is under 2 ps a leg at 25 um.

A late fix spends the slack of the paths it touches. We take 5% of the period,
62.5 ps, as the budget and checked it against the released timing. The flow's
timer read the worst setup slack of every endpoint at SS in ``func``, with
extracted parasitics, on the routed databases of release 1.0's slice and
release 1.1's top, the layouts of ``release_1_0`` and ``release_1_1``. Its
worst endpoints read +99.4 ps and +23.7 ps where sign-off read +107.9 ps and
+32.6 ps, so the shares below are on the safe side.

=====================================  =========  ===============  ==============
endpoints                              count      62.5 ps or more  100 ps or more
=====================================  =========  ===============  ==============
slice                                  7,308      100%             99.99%
top, release 1.1                       9,264      99.9%            99.4%
top, those changed by the 1.1 patch    447        98.9%            94.2%
=====================================  =========  ===============  ==============

The endpoints that release 1.1's patch changed are the closest to what a late
fix touches, and they are tighter than the rest (a median of 203 ps against
886 ps over the top). The budget covers 98.9% of them, while 100 ps would
leave out 5.8%, so we keep 5%. A level's worst endpoint is not a budget. At
the top's +32.6 ps it would let a NAND2x1 reach only about 6 um.

The bound d_max is the distance at which the spare's delay and the wire's use
up the budget. A NAND2x1 reaches it at 17.9 um (62.5 = 15.8 + 46.7 ps, between
the rows for 15 and 20 um) and an INVx1 at 21.0 um. We take d_max = 18 um, the
NAND2x1's, because most fixes need a gate rather than an inverter. The larger
spares (AO222x2, XOR2x1) have more delay of their own, so a fix that needs one
goes on a path with more slack or to a group nearer than the bound.

Two floors stay whatever the derivation gives. Spares are at least 1% of the
level's routed cells (147 in the slice and 220 at release 1.1's top, so 11 and
16 groups), and no standard cell is more than 30 um (Manhattan) from its
nearest group. The derived 18 um is the tighter distance and is the one the
layout must meet.

The groups stand on a staggered lattice. A lattice of pitch p puts every point
of the core within p/2 (Manhattan) of a lattice point. A group's 18 cells take
7.8 um of row, and set over three rows with their 1 um halo they reach about
3 um from the point. Points that fall on a macro move to the nearest free
rows. The pitch that meets the bound is therefore 2 x (18 - 3) = 30 um, and a
pitch of 40 um would leave cells up to about 23 um from a group. At 30 um the
lattice, not the 1% floor, sets the number of groups at both levels.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later fix on the spares changes metal and via layers only, so every
base-layer mask of release 1.2 is used again. Such a change is not part of
release 1.2, which only adds the spares.

The base layers are the front-end layers and the cells' own layers up to and
including M1. In the platform's GDS layer map they are:

==========================================  =========================  ===========================
layers                                      GDS layers                 in a metal-only change
==========================================  =========================  ===========================
well, fin, gate, gate cut, active           1, 2, 7, 10, 11            kept
N and P select, SDT, LVT and SLVT implants  12, 13, 88, 98, 97         kept
local interconnect (LIG, LISD)              16, 17                     kept
V0 and M1                                   18, 19                     kept
V1 to V5 and M2 to M6                       21, 25, 35, 45, 55 and     redrawn at both levels
                                            20, 30, 40, 50, 60
V6 and M7                                   65, 70                     redrawn at the top
V7, V8, M8 and M9                           75, 85, 80, 90             kept (the top's power straps)
==========================================  =========================  ===========================

Signal routing starts at M2, so M1 holds only the cells and the rails. A new
V1 must sit on a spare's M1 pin with its M1 enclosure inside the pin shape, so
that M1 stays as drawn. The flops and XOR2x1 draw some M2 and V1 inside the
cell, and those shapes stay as they are. A change of Vt alters the implant
masks, so it is never a metal-only change.

The ECO stage starts from the routed database of release 1.2:

- The fix is written as a netlist patch in the spare masters alone, a gate
  that the group lacks being built from several, and mapped onto spare cells
  by name, each patch cell to a free spare of its master near the pins that
  it connects.
- The used inputs of each used spare are taken off their ties and connected,
  and its output is connected. Its unused inputs stay on their ties.
- Where the fix reads or changes a signal that has no net of its own in
  release 1.2's netlist, because synthesis merged it into a larger structure,
  single input pins of release cells are moved instead, onto other nets, a
  tie or a spare's output. A moved pin changes metal and vias only.
- A used flop takes its clock from a leaf net of the clock of the register
  that it implements (``clk``, never ``pclk``), with no clock gate between
  unless the RTL gates that register, and then from that register's own gate.
  Where several used flops would load one release leaf, they hang on a used
  spare clock buffer fed from that leaf's branch net, so that no release
  flop's clock moves by more than the skew bound allows. A used flop joins a
  scan chain of its clock through ``SI`` and ``SE``, since the design is full
  scan.
- Hold misses on the new paths are mended with spare buffers or longer
  wiring, never with new cells. The router's antenna repair inserts diodes,
  which a metal-only change can't take, so antennas are mended by changing
  the wire's layers alone.
- No cell is added, moved, resized or removed, and every other cell is held.
  Fill and decap cells stay, because they are base-layer cells too.
- The router works on the changed nets only (incremental global route, the
  changed nets' wires destroyed, detailed route). If the detailed router stops
  on a pin without access on a net that was not changed, that net is routed
  again too, which still touches only metal and vias.

Release 1.3's rule (see Successor select) is mapped onto the spares in this way.
Release 1.1's ECO synthesis merged the index compares that the rule reads
into one AND/OR structure per slice queue, so the patch keeps that structure
and moves pins of its cells. The patch is written by hand in spare masters
(``eco/pacer_eco3_spares.v``) with the release pins that it moves
(``eco/pacer_eco3_moves.tsv``), and is proved equal to the resynthesized RTL.
It takes 70 spares (32 ``ao222``, 13 ``buf4``, 10 ``and2``, 9 ``inv1``, 4
``aoi21`` and 2 ``buf2``, no flop) and moves 83 pins (record eco3_round_4).
The hold adds a path in one cycle from the successor select's ``open``
through ``op_valid`` to the slices and to each queue's pop, kind decode and
table enables, which release 1.2 was never timed for. Spare buffers take the
slices' ``op_valid`` pins and two queues' ``open`` loads, and one queue's set
gates move in front of two hold buffers that release 1.2 had put there.

Sign-off of such a change keeps this ``[frozen]`` configuration, with release
1.2's routed database as its start::

    [frozen]
    keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
    layers = ["V0", "M1"]

The frozen check holds unchanged what ``[frozen]`` names, so ``layers`` lists
the layers that must not change, not those that a change redraws. The top adds
its power layers ``V7``, ``M8``, ``V8`` and ``M9``. ``logic`` is not kept,
since the function changes. A used spare flop or clock buffer becomes a new
sink or branch of the tree, so its name stands under ``except`` with the
reason, as does any release flop whose clock the change moves. A comparison of
the two GDS files layer by layer stands beside the check and must show no
difference on any base layer of the table above.

Power grid
----------

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M7 straps over everything, and M8 and M9 straps for power,
fed from M9.

The static IR drop limit of 3% per rail is divided between the levels, because
the drops of the two levels add. The slice gets 1.0% and the top 2.0%. The top
carries the current of all four slices and its own eight macros from M9 down,
while a slice only spreads its own current from the M6 pins. The plan counted
every SRAM at 3 mW, which gives 27 mW per slice, 24 mW for the flow table and
132 mW in all, about 190 mA at 0.7 V before the logic.

Sign-off measures power at TT with the activity of the bench's workload run.
In clean_signoff_1 a slice draws 50.8 mW, of which 47.7 mW is in its nine
SRAMs and 3.1 mW in its logic (0.6 mW clock, 1.0 mW registers, 1.5 mW
combinational). The top draws 248.38 mW including the four slices at 50.8 mW
each, so its own cells and flow-table SRAMs take about 45.2 mW. Its split
between SRAMs and logic was not read. The SRAM power is only what the
typical-only Liberty models and the 3 mW per SRAM of the specification's
limits give, so the power and drop figures are estimates. Glitch power is
left out because the activity comes from a simulation without cell delays.

The drop in clean_signoff_1 is 0.31% on VDD and 0.29% on VSS in the slice,
and 1.82% and 1.58% at the top with each slice drawing its 50.8 mW. The worst
rail of slice and top together is at 2.13% of the 3%.

Sizes and budgets
-----------------

The requirements estimated 25,000 placed cells per slice and 13,000 at the
top, about 113,000 in all. The built design is far smaller, and the plan now
takes the measured size of clean_signoff_1, the sign-off run from a fresh
clone at commit 7c5c88d. ``FLOWS_PER_SLICE`` stays at 4,096, and nothing was
added to the design or taken from it to move the count.

=====  ==================  ==================================  ==================================
level  estimate, placed    plan                                measured, clean_signoff_1
=====  ==================  ==================================  ==================================
slice  25,000              10,060 synthesized, 14,647 routed   10,060 synthesized, 14,647 routed
top    13,000              12,927 synthesized, 18,190 routed   12,927 synthesized, 18,190 routed
all    113,000             53,167 synthesized, 76,778 routed   53,167 synthesized, 76,778 routed
=====  ==================  ==================================  ==================================

The row for all is four slices and the top. A synthesized count is every
standard cell of the netlist, with the SRAMs and slices left out. A routed
count is every instance of the final DEF except SRAMs, slices, tap and end
cells, fill and decap cells, and spare cells. It includes the scan flops and
every cell that placement, clock tree synthesis and routing add. Spare cells
and their ties, whose names all start with ``spare_``, come with release 1.2
(see Spare cells). They are outside every synthesized and routed count, and
wherever cells are counted they are named as spares.

=============  ============================  ==================================
item           plan                          bound
=============  ============================  ==================================
slice cells    10,060 synthesized            sign-off ``cells`` 50,000
top cells      12,927 synthesized            sign-off ``cells`` 26,000
macros         44 (9 per slice, 8 at top)
SLVT share     3.8% slice, 8.0% top routed   28% of cells at most
channels       12 um                         12 um at most
=============  ============================  ==================================

The sign-off ``cells`` bounds of the specification's limits stay at 50,000
and 26,000. They were set at twice the estimates and are not lowered with the
plan. Sign-off compares them with the synthesized cells less buffers and
ties, 10,055 in the slice and, by the same rule, 12,922 at the top. The SLVT
shares are counted on the routed cells of clean_signoff_1 (550 of 14,647 and
1,451 of 18,190).

===============  =====  ==============================  ==============================
port group       mode   input                           output
===============  =====  ==============================  ==============================
``cmd_*``        func   0.50 ns                         0.50 ns (``cmd_ready``)
``timebase``     func   0.68 ns
``dep_*``        func   0.56 ns (``dep_ready``)         0.56 ns
APB              func   5.0 ns                          5.0 ns
``scan_*``       shift  4.0 ns (top), 5.0 ns (slice)    4.0 ns (top), 5.0 ns (slice)
any other port   any    40% of its clock                40% of its clock
===============  =====  ==============================  ==============================

The requirements give one number per interface, so the command and departure
budgets apply to every port of the interface in both directions. Hold budgets
are 0 ns. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 4 fF.
Uncertainty is 35 ps for setup and 8 ps for hold on every clock, with 5% OCV
derates at SS and FF.

A slice scan port gets 5.0 ns in ``shift`` against the top's 4.0 ns because a
chain runs from a top pin straight to a slice port, and the 1 ns between the
two covers 200 to 450 um of top wire. The slice's functional port budgets
split each cycle with the top and are set in the slice constraints.

The throughput and latency goals are checked on the bench figures listed in
*Pacer interface*.

Slice contents
~~~~~~~~~~~~~~

The slice is small because its flows live in SRAM. The leaf and L1 levels,
which hold all 4,096 flows, are the nine macros, so the flow count costs no
flops there. The only tree levels in flops are L2 (eight words of 272 bits)
and the root (296 bits). The logic carries one op at a time through one
lane, one merge per level and four minimum trees, so its size is set by the
entry widths rather than by the number of flows.

We counted the synthesized netlist of clean_signoff_1 by unit. Registers go by
their names. Every other cell goes to the unit whose registers or macros it
feeds, and the 27 cells that feed more than one unit are counted as control.
The first compare stage of each level is counted with the level, and the
minimum trees hold the two stages behind it.

============================================  =========  ===========  ======  ===========
unit                                          registers  other cells  total   area
============================================  =========  ===========  ======  ===========
leaf lanes (bank select, op, pair compare)    0          1,760        1,760   179.7 um2
L1 merge and first compare                    0          928          928     91.0 um2
L2 words, select, merge, first compare        2,176      1,773        3,949   846.0 um2
root slots, merge, first compare              296        713          1,009   171.0 um2
pipeline registers (op, E2 to E8, successor)  737        0            737     214.9 um2
minimum trees (leaf, L1, L2 and root nodes)   0          1,559        1,559   138.4 um2
control (reset, init sweep, valid pipeline)   21         62           83      10.7 um2
clock gates (18) and their enables            0          30           30      6.0 um2
scan (``scan_out`` tie-off)                   0          5            5       0.3 um2
total                                         3,230      6,830        10,060  1,658.1 um2
============================================  =========  ===========  ======  ===========

Scan costs no cells in synthesis. The flops are swapped for scan flops after
the floorplan, which adds 236 um2 and no cells, and the tie-off of
``scan_out`` gives way to the stitched chains.

Three slice counts are in use. Synthesis reports 10,069 cells, the nine
SRAMs included. The netlist holds 10,060 standard cells, which sign-off
records as ``synth_cells``. Sign-off's ``cells`` item counts 10,055,
without the tie and the four buffers of the ``scan_out`` tie-off. The 10,222
cells of slice_synth_1 belong to an earlier RTL (7d89b97). The top has the
same three counts, 12,939 with the eight SRAMs and four slices, 12,927
standard cells and 12,922 without three buffers and two ties. The 12,843 of
top_synth_1 and the 12,749 and 12,739 of the top placement runs came from
earlier RTL and earlier slice timing views.

Layout additions
~~~~~~~~~~~~~~~~

We counted the instances of each final DEF of clean_signoff_1 by name prefix
and master. Cells of the synthesized netlist keep their names, and repair
removes some of them.

==============================  =============================  ==================================  ==========
kind                            name prefix                    masters                             cells
==============================  =============================  ==================================  ==========
synthesized netlist                                                                                10,060
removed in layout               synthesis names                41 inverters, ``scan_out`` tie-off  -46
hold buffers                    ``hold``                       BUFx2 2,515, BUFx4 1,152            3,667
timing repair                   ``rebuffer``                   BUFx2 to BUFx16f, INVx1 to INVx13   635
slew repair                     ``load_slew``                  BUFx2                               1
port buffers                    ``input``, ``output``          BUFx2 to BUFx4                      86
scan port buffers               ``scan_in``, ``scan_out``      BUFx2                               8
ties at the SRAM data inputs    SRAM instance name             TIELOx1                             72
clock tree                      ``clkbuf``                     BUFx2 to BUFx24                     164
routed slice                                                                                       14,647
not counted: tap and end cells  ``TAP_TAPCELL``, ``PHY_EDGE``  TAPCELL                             2,120
not counted: fill and decap     ``FILLER``                     FILLER, DECAP                       32,199
not counted: spare cells        ``spare_g``                    12 LVT gates, SDFHx1, BUFx16f       14 a group
not counted: spare ties         ``spare_g``                    TIELOx1                             4 a group
==============================  =============================  ==================================  ==========

Hold buffers are a quarter of the routed slice, which the flow repairs to a
hold margin of 25 ps. The spare rows belong to release 1.2, which adds G
groups to each level, so 14 G spares and 4 G ties. The release 1.2 record
gives G for each level. At the top, timing repair adds the most cells:

==============================  =============================  ===============================  ==========
kind                            name prefix                    masters                          cells
==============================  =============================  ===============================  ==========
synthesized netlist                                                                             12,927
removed or remapped by repair   synthesis names                gates and inverters              -417
remapped gates                  ``remap``                      AND, OR, AO, XOR and inverters   381
timing repair                   ``rebuffer``                   BUFx2 to BUFx16f, inverters      2,520
slew and fan-out repair         ``load_slew``                  BUFx2 to BUFx12                  365
hold buffers                    ``hold``                       BUFx2 1,239, BUFx4 563           1,802
port buffers                    ``input``, ``output``          BUFx2 to BUFx6f                  222
clock tree                      ``clkbuf``                     BUFx2 to BUFx24, inverters       355
clock balancing buffers         ``ram_clock``, ``*_delay``     BUFx4, BUFx6f, BUFx12f, BUFx16f  20
ties                            register names                 TIEHIx1 11, TIELOx1 4            15
routed top                                                                                      18,190
not counted: tap and end cells  ``TAP_TAPCELL``, ``PHY_EDGE``  TAPCELL                          20,230
not counted: fill and decap     ``FILLER``                     FILLER, DECAP                    293,391
not counted: spare cells        ``spare_g``                    12 LVT gates, SDFHx1, BUFx10     14 a group
not counted: spare ties         ``spare_g``                    TIELOx1                          4 a group
==============================  =============================  ===============================  ==========

The rows cover the whole south band, so the top has more tap cells than
placed cells.
