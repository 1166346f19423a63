Pacer interface
===============

The pacer takes 64-bit commands from the transmit scheduler, keeps the next
departure time of each of 16,384 flows and returns one 48-bit departure for
every flow whose time has come. The top (``pacer``) holds the flow table, the
successor select, the departure queue and the APB registers. Four identical
slices (``pacer_slice``) each hold a radix tree over a quarter of the flows and
are driven by the top through slice ops. This note gives what is seen at the
ports and registers of both levels. The internal structure is in the
specification.

Common definitions
------------------

Time
   Times are 27 bits in ticks of 4 ns, modulo 2^27. Time ``a`` is *earlier*
   than ``b`` when bit 26 of ``(a - b) mod 2^27`` is set, and *later* when
   ``b`` is earlier than ``a``. Equal times are neither earlier nor later.

now
   The top registers ``timebase`` at the port and uses the registered value as
   ``now``. ``timebase`` must advance by 0 to 256 ticks between consecutive
   ``clk`` edges, modulo 2^27. While commands leave one flow-table macro no
   free read slot, ``timebase`` must also advance less than 2^24 ticks in one
   walk of that macro's scrubber. The walk takes 2^25 + 2^12 cycles, and
   16,386 cycles more for every ``age`` op of the macro that its slice queue
   refuses or that waits behind another macro's (*Pacer specification*,
   Thresholds). The NIC's rate of 0.3125 ticks a cycle leaves room for 1,228
   such ops in a walk. Otherwise that macro's due leaves can fall more than a
   quarter wrap behind ``now`` and hide.

Flow ID
   14 bits at ``FLOWS_PER_SLICE`` = 4096 and 13 bits at 2048. Bits [1:0]
   select the slice. The upper bits are the index inside the slice, with
   ``IW`` = log2(``FLOWS_PER_SLICE``) bits (12 or 11).

Constants
   All in ticks, fixed in the RTL:

   =================  =====  ================================
   name               value  meaning
   =================  =====  ================================
   ``QUARTER``        2^25   134 ms, furthest time ahead
   ``AGE_THRESHOLD``  2^24   67 ms, aging starts behind this
   ``AGE_LAG``        2^23   33.5 ms, aged time behind ``now``
   ``S``              8      interval shift
   =================  =====  ================================

Handshake
   Every valid/ready pair transfers on a rising ``clk`` edge at which both are
   high. Data offered with valid high must stay stable until the transfer.
   The slice's op port is the one exception (see Timing of
   ``pacer_slice``).

Slice ``pacer_slice``
---------------------

Ports
~~~~~

All ports are synchronous to ``clk``. ``IW`` is 12 at 4,096 flows per slice
and 11 at 2,048.

==============  ===  =======  ==============================================
port            dir  width    meaning
==============  ===  =======  ==============================================
``clk``         in   1        main clock, 800 MHz
``rst_n``       in   1        reset, active low, synchronous at this level
                              (the top drives a registered copy)
``op_valid``    in   1        op offered
``op_ready``    out  1        registered, op can be taken
``op_data``     in   2+IW+27  ``{kind[1:0], index[IW-1:0], time[26:0]}``
``op_done``     out  1        one-cycle pulse per accepted op
``succ_valid``  out  1        registered, at least one leaf is occupied
``succ_time``   out  27       registered, time of the earliest occupied leaf
``succ_flow``   out  IW       registered, index of that leaf in the slice
``scan_en``     in   1        scan shift enable
``scan_in``     in   4        chain inputs
``scan_out``    out  4        chain outputs
==============  ===  =======  ==============================================

``succ_time`` and ``succ_flow`` are 0 while ``succ_valid`` is low. Among
occupied leaves with equal times the lowest index is the successor. The scan
outputs are tied low in the RTL, and the chains are stitched in layout.

Ops
~~~

The kind is in ``op_data[IW+28:IW+27]``, the index in ``op_data[IW+26:27]``
and the time in ``op_data[26:0]``. The time of a ``clear`` is ignored.

====  ============  ==========================================================
code  kind          effect on leaf ``index``
====  ============  ==========================================================
0     ``set``       occupied, time := op time
1     ``clear``     empty
2     ``clear_if``  empty when occupied with a stored time equal to the op
                    time, otherwise unchanged
3     ``age``       time := op time when occupied with a stored time earlier
                    than the op time, otherwise unchanged
====  ============  ==========================================================

Timing
~~~~~~

- ``op_ready`` is low in the cycle after every accepted op, so the slice takes
  at most one op every two cycles. Outside reset and the init sweep it is high
  in every other cycle, and one op every two cycles is sustained.
- An op accepted at edge E0 raises ``op_done`` after edge E\ :sub:`L`, in the
  same cycle in which ``succ_*`` first show its effect. L is 9 in the planned
  pipeline, at most 13, and the same for every op of a build. The bench
  reports it as ``FIGURE op_latency_cycles`` (at most 13) and the op rate as
  ``FIGURE cycles_per_op`` (at most 2.0).
- Ops complete in acceptance order. Each op sees the result of every earlier
  op on the same leaf, node word and index, however close, so a sequence of
  ops on one leaf gives the result of applying them one by one in order.
- The slice takes an op only on an edge at which ``op_valid`` and
  ``op_ready`` are both high, and an op offered without that edge leaves no
  trace. The top relies on this. In every release a pick's clear can replace
  a queued op on offer before it is taken, and in release 1.3 the top also
  lowers ``op_valid`` without a transfer, withdrawing a queued op while the
  slice may be picked so that the pick's clear goes first (see Departures).
  When it raises ``op_valid`` again it may offer a different op. The slice of
  every release follows this rule, since ``op_ready`` depends only on the ops
  that it took.

Reset
~~~~~

An edge at which ``rst_n`` is low resets the slice. Ops accepted before that
edge whose ``op_done`` has not been raised are lost. While ``rst_n`` is low,
and during the init sweep after it, ``op_ready``, ``op_done`` and
``succ_valid`` are low. The sweep takes 256 cycles, and ``op_ready`` is first
sampled high at the 256th edge after the first edge at which ``rst_n`` is
sampled high. Every leaf is then empty. An op offered in the first cycle in
which ``op_ready`` is high is accepted normally.

Top ``pacer``
-------------

Ports
~~~~~

=============  ===  =====  ============  ===========================================
port           dir  width  clock         meaning
=============  ===  =====  ============  ===========================================
``clk``        in   1                    main clock, 800 MHz
``rst_n``      in   1      async assert  main reset, active low
``pclk``       in   1                    APB clock, 100 MHz, asynchronous to ``clk``
``presetn``    in   1      async assert  APB reset, active low
``cmd_valid``  in   1      ``clk``       command offered
``cmd_ready``  out  1      ``clk``       registered, command can be taken, forced
                                         low at once while ``rst_n`` is low
``cmd_data``   in   64     ``clk``       command
``dep_valid``  out  1      ``clk``       registered, departure queue not empty,
                                         forced low at once while ``rst_n`` is low
``dep_ready``  in   1      ``clk``       departure taken
``dep_data``   out  48     ``clk``       registered, head of the departure queue
``timebase``   in   27     ``clk``       current time in ticks
``psel``       in   1      ``pclk``      APB select
``penable``    in   1      ``pclk``      APB access phase
``pwrite``     in   1      ``pclk``      APB write
``paddr``      in   12     ``pclk``      byte address, bits [1:0] ignored
``pwdata``     in   32     ``pclk``      write data
``prdata``     out  32     ``pclk``      registered, read data, forced low at once
                                         while ``presetn`` is low
``pready``     out  1      ``pclk``      registered, access complete, forced low at
                                         once while ``presetn`` is low
``pslverr``    out  1      ``pclk``      registered, access error, valid with
                                         ``pready``, forced low at once while
                                         ``presetn`` is low
``scan_en``    in   1                    scan shift enable
``scan_in``    in   19                   chain inputs
``scan_out``   out  19                   chain outputs
=============  ===  =====  ============  ===========================================

Scan bit 4s+c is chain c of slice s (s = 0 to 3, c = 0 to 3). Bits 16 and 17
are the top's ``clk`` chains and bit 18 its ``pclk`` chain. The scan flops
have an inverting output, so a chain returns the shifted pattern inverted once
for every inverting flop it passes. The expected ``scan_out`` pattern is taken
from the stitched netlist.

Command format
~~~~~~~~~~~~~~

=======  ============  ==========  ==========  ============
bits     ``schedule``  ``cancel``  ``config``  ``set_time``
=======  ============  ==========  ==========  ============
[63:62]  0             1           2           3
[61:48]  flow ID       flow ID     flow ID     flow ID
[47:32]  length        reserved    reserved    reserved
[31:27]  reserved      reserved    reserved    reserved
[26:12]  reserved      reserved    reserved    time[26:12]
[11:0]   reserved      reserved    interval    time[11:0]
=======  ============  ==========  ==========  ============

The length is in bytes. Every reserved bit must be 0. At 2,048 flows per slice
the flow ID is ``cmd_data[60:48]``, and bit 61 must be 0 or the flow ID is out
of range.

A command with a reserved bit set or an out-of-range flow ID is *rejected*.
It is accepted by the handshake and counted in ``CMD_COUNT`` and
``REJECT_COUNT``, and it has no other effect. Every other accepted command
counts in ``CMD_COUNT`` only.

Command effects
~~~~~~~~~~~~~~~

Each flow has a word ``{interval[11:0], last[26:0]}`` in the flow table. In
the formulas ``now`` is the value registered at the sixth ``clk`` edge after
the edge that accepts the command, or at the seventh when the command waits
for its flow-table read slot. A forced scrubber slot (see Scrubber) delays
the command it holds back and the one behind it by two more edges. ``f`` is
the flow ID. Arithmetic on times is modulo 2^27, and ``d`` in
``set_time`` is ``(t - now) mod 2^27`` read as a signed 27-bit number.

============  ===============================================================================  =========================
command       flow-table word                                                                  slice op
============  ===============================================================================  =========================
``schedule``  ``base`` = ``last`` if ``last`` is later than ``now``, else ``now``.             ``set(f, next)``
              ``next`` = ``base`` + ((length x interval) >> 8), then
              ``next`` := ``now`` + ``QUARTER`` when ``(next - now) mod 2^27`` > ``QUARTER``.
              ``last`` := ``next``.
``cancel``    unchanged                                                                        ``clear(f)``
``config``    ``interval`` := code, ``last`` := ``now`` - ``AGE_LAG``                          ``age(f, now - AGE_LAG)``
``set_time``  ``t'`` = ``now`` + ``QUARTER`` if ``d`` > ``QUARTER``,                           ``set(f, t')``
              ``now`` - ``AGE_THRESHOLD`` if ``d`` < -``AGE_THRESHOLD``,
              else ``t``. ``last`` := ``t'``.
============  ===============================================================================  =========================

The product length x interval is 28 bits, and the shift truncates. A
``config`` gives the same next departure as ``last`` = ``now`` would, because
a later ``schedule`` takes ``base`` = ``now``. Its ``age`` op raises a waiting
leaf that has fallen far behind, and leaves a leaf with a later time as it is.

Commands take effect on the flow table in acceptance order. Each accepted
command that is not rejected sends exactly one op to its slice, and the ops of
one slice are dispatched in acceptance order. A command sees the whole word written
by every earlier command on the same flow, however close the two are.

Departures
~~~~~~~~~~

=========  ===============================================================
bits       field
=========  ===============================================================
[47:34]    flow ID (slice in [35:34], at 2,048 flows per slice bit 47 is 0)
[33:7]     time, the leaf time that was picked
[6:0]      lateness, ``now - time`` at the pick, saturated at 127
=========  ===============================================================

A slice's successor is *eligible* when ``succ_valid`` is high and its time is
not later than ``now``. Eligibility is registered, so a successor is picked at
the earliest in the cycle after the one in which its time is not later than
``now``. Every cycle the top picks at most one departure. Among the eligible
slices that are not blocked, the earliest time wins, and the lower slice wins
a tie. A pick is made only while ``CTRL.dep_enable`` is set and the departure
queue holds fewer than 8 entries. A departure leaving in the same cycle does
not make room. The pick pushes the departure into the queue and sends a clear
of the flow to that slice ahead of any ops queued for it. In releases 1.0 and
1.1 this is ``clear_if(index, time)``.

A slice is blocked from picks from a pick until the ``op_done`` of that
pick's clear. The second rule differs between the releases:

- Release 1.0: a slice is also blocked from the moment an ``age`` op for it is
  queued until that op's ``op_done``, and no ``age`` op is queued for a slice
  between a pick from that slice and the dispatch of the pick's ``clear_if``.
- Release 1.1: a pick is also blocked while the flow of that slice's successor
  has an ``age`` op issuing to the slice in the pick cycle, or issued and not
  yet at its ``op_done``. An ``age`` op that is only queued does not block, and
  may be queued behind a pick's ``clear_if``.
- Release 1.3: no ``age`` op blocks a pick. The pick sends ``clear(index)``,
  unless a ``set`` for the index was accepted by the slice no later than the
  cycle before the pick and had not raised its ``op_done`` by that cycle. Then it sends ``clear_if(index, time)``. While
  the slice may be picked (its successor eligible, the slice not blocked and a
  pick allowed), the top offers it no queued op, so the pick's clear is the
  first op that the slice accepts after the pick.

These rules keep a flow from departing twice on one leaf time, and they are
invisible at the ports except through the departure rate. In release 1.1, while
no due flow is more than ``AGE_THRESHOLD`` behind ``now`` and no ``config`` of a
due flow is in flight, ``age`` ops never block a pick: with flows due in every
slice departures keep one per five cycles, and with a flow due and picks
allowed no more than 11 cycles pass without a departure. Due flows that are
more than ``AGE_THRESHOLD`` late, after departures were held back that long,
can leave their slice blocked in release 1.1 until the next scrubber round has
passed them, at most one round. In release 1.3 no ``age`` op blocks a pick,
so such flows depart in time order at the ordinary rate once picks are allowed
again, and the bound of 11 cycles holds for them and for the first pick after
a release (*Pacer specification*, Aging round). In release 1.0 departures fall
far below one per five cycles while the scrubber ages the idle words (see
Scrubber).

The departure queue holds 8 entries, first in first out. ``dep_valid`` is high
while it is not empty, and the head leaves on an edge with ``dep_valid`` and
``dep_ready`` high. ``dep_data`` is stable while ``dep_valid`` is high and
``dep_ready`` is low. ``DEP_COUNT`` counts the departures that leave.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

``cmd_ready`` is high only when init is done, the main domain is out of reset
and every slice queue has room for every command in flight plus one. It may
be low in the cycle after an accepted command, and for two cycles more while
a forced scrubber slot holds a command back. In releases 1.1 and 1.3 it is
also held low for up to 32 cycles after the scrubber's ``age`` op for a slice
was refused twice because that slice's queue was full, until the ``age`` op is
queued. No limit is promised on how long ``cmd_ready`` stays low. A queue that
commands keep full gains room only as its slice takes ops, and while
``cmd_ready`` is low the scrubber's ``age`` ops take that room first.

The top sustains one command every two cycles and, over four slices, one
departure every five cycles, both at once. The top bench reports
``FIGURE cycles_per_command`` (at most 2.0) and ``FIGURE cycles_per_departure``
(at most 5.0) in the steady state of its workload run.

The depth from ``cmd_data`` to a departure is not fixed by this interface, and
checks must rest on the ordering rules below rather than on a cycle count. No
bound is promised from a command's acceptance to its op's effect at the
successor select either, even for an empty slice queue, since a pick's clear
goes ahead of the op and, in release 1.3, a slice that may be picked is
offered no queued op. At the earliest, a ``set_time`` to a past time is
delivered 22 cycles after its acceptance, with ``dep_ready`` high.

Scrubber
~~~~~~~~

The scrubber keeps stored times within a quarter wrap of ``now`` while
departures are held back. It visits every flow-table word in turn, in slots
that commands leave free, and passes over a word while a command for that
flow is in flight. When ``now - last``, read as a signed 27-bit number, is
greater than ``AGE_THRESHOLD``, it writes ``last`` := ``now`` - ``AGE_LAG``
and sends ``age(f, now - AGE_LAG)``, whether or not the leaf holds a time. A
word whose ``age`` op cannot be queued is left as it is and visited again. The
eight flow-table macros share one path for ``age`` ops, which takes at most one
every two cycles.

A macro visits each word at least once every 4,096 cycles when commands leave
it free slots and no word is aged, and at least once every 2^25 + 2^12
cycles when they use every slot (one command slot is taken after 2^14 cycles
without a free one, and the command waits one slot). Aged words slow the
walk:

- Words that no command touches are aged together, about once every
  ``AGE_LAG`` (33.5 ms at the NIC's 0.3125 ticks a cycle), in a round of
  16,384 ``age`` ops that lasts at least 32,768 cycles.
- Release 1.1 takes the macros in turn, so each macro walks its 2,048 words in
  about 32,768 cycles during a round. At 256 ticks a cycle, where rounds
  follow each other without a gap, every word is aged at most 2^23 ticks after
  ``now - last`` passes ``AGE_THRESHOLD`` while commands are spread over the
  slices. An ``age`` op refused twice because its slice queue is full holds
  ``cmd_ready`` low until it is queued, so the scrubber keeps going however
  the commands fall on the slices. With every command on one slice, words
  were aged up to 0.6 x 2^24 ticks after crossing (finding C3 of *Pacer
  design review*), within the walk bound. A macro that commands starve of
  read slots keeps the slower walk of its forced slots.
- Release 1.3 keeps the scrubber of release 1.1 and its bounds. Its ``age``
  ops block no pick (see Departures).
- Release 1.0 serves the lowest macro first, so the last macro's walk takes
  the whole round, about 37,000 cycles. At 256 ticks a cycle with departures
  at the four slices' full rate its words are aged close to 2^24 ticks after
  they pass ``AGE_THRESHOLD``. When commands at full rate all go to one
  slice, that slice's queue refuses every ``age`` for it and the scrubber
  all but stops, so idle words can fall behind by more than half a wrap.

A visible effect of aging is that a due flow can depart with a later time
than its command gave it, with lateness 127. A ``schedule`` after aging gives
the same result as before it, because an aged ``last`` is always behind
``now``.

APB registers
-------------

The registers are 32 bits, decoded from ``paddr[11:2]``. Unused bits read 0
and writes to them are ignored.

======  ================  ======  =====  ===============================================
offset  name              access  reset  bits
======  ================  ======  =====  ===============================================
0x000   ``CTRL``          RW      0      [0] ``dep_enable``
0x004   ``STATUS``        RO      \-     [0] ``init_done``, [1] ``main_in_reset``
0x008   ``CMD_COUNT``     RO      0      [31:0] commands accepted, rejected ones included
0x00C   ``DEP_COUNT``     RO      0      [31:0] departures delivered
0x010   ``REJECT_COUNT``  RO      0      [31:0] commands rejected
0x014   ``NOW``           RO      \-     [26:0] ``now``, sampled by the read
======  ================  ======  =====  ===============================================

``CTRL`` and ``STATUS`` are held in the ``pclk`` domain. ``CTRL`` is copied to
the main domain through the handshake, and the copy is what enables picks.
``STATUS.init_done`` is the main domain's init flag synchronized into
``pclk``, and ``STATUS.main_in_reset`` is the ``pclk`` copy of the main reset.
The counters and ``NOW`` are main-domain registers, reset by the main reset
only. The counters wrap at 2^32.

Access rules:

- Reads of ``CTRL`` and ``STATUS`` complete in the access phase with no wait
  state, and return the bits as they are at the ``pclk`` edge that ends the
  setup phase. A read of ``CTRL`` returns the ``pclk`` register.
- A read of a main-domain register holds ``pready`` low until the handshake
  returns the value, 4 wait states at the rated clocks. Each round trip of
  the handshake takes three ``pclk`` edges: the request is answered at the
  third ``clk`` edge after the ``pclk`` edge that sends it, and the answer
  passes the two flops of the acknowledge synchronizer. After either reset
  the ``pclk`` value of ``CTRL`` is sent again ahead of any access, once the
  synchronized acknowledge shows 0, at the cost of one round trip more. For
  any phase of the two clocks at the rated frequencies:

  - A read set up in the first ``pclk`` cycle after
    ``STATUS.main_in_reset`` clears waits up to 7 from release 1.4 on (8 in
    the one case given after this list) and up to 6 in releases 1.0 to 1.3.
    From release 1.4 on the acknowledge clears at the third ``clk`` edge
    after the first ``pclk`` edge at which the ``pclk`` end is in reset.
    When the ``pclk`` copy of the main reset is asserted at two ``pclk``
    edges only, as after a ``rst_n`` pulse that falls and rises between two
    ``pclk`` edges, the resend waits one cycle for that clear, and the read
    waits 7; otherwise 6.
  - A read whose setup phase is driven after ``presetn`` rises waits up to
    8, whether it is set up in the same ``pclk`` cycle, within the APB input
    budget (*Pacer integration notes*, Port budgets), or in the next. In
    releases 1.0 to 1.4 the read set up in the same cycle waits up to 9,
    and so does the one set up in the next cycle in the one case given
    after this list. The APB synchronizer releases the ``pclk`` side at the
    second ``pclk`` edge after the rise, and the resend can go at the next
    edge. The acknowledge clears at the third ``clk`` edge after ``presetn``
    falls, and the resend also waits for that clear to pass the acknowledge
    synchronizer, so it goes no earlier than the second ``pclk`` edge after
    the first one that follows that ``clk`` edge. When the pulse holds no
    ``pclk`` edge and that ``clk`` edge comes after the first ``pclk`` edge
    after the fall, which needs ``presetn`` to fall less than 3.75 ns before
    that ``pclk`` edge, the resend waits one cycle for the clear. The read
    set up in the next cycle then waits 8. A read driven after such a rise
    in the same cycle misses the input budget, and waits 9. Otherwise the
    two reads wait up to 8 and 7.
  - No read whose setup phase meets the APB input budget waits longer than
    8 after ``presetn`` rises, or 9 in releases 1.0 to 1.4.

  These figures take each synchronizer flop to pass a change at the first
  edge after it. A change inside a flop's sampling window can pass one edge
  later. When both edges of a reset pulse fall inside the sampling window
  of one ``pclk`` edge, the ``pclk`` end can then be in reset at one edge
  only, the edge after it. After such a ``presetn`` pulse a read set up in
  the cycle after that edge waits up to 8, or 9 in releases 1.0 to 1.4.
  After such a ``rst_n`` pulse, from release 1.4 on, the read after
  ``STATUS.main_in_reset`` clears waits up to 8.
- A write of ``CTRL`` updates the ``pclk`` register at once and completes when
  the main copy has been updated through the handshake.
- An unmapped offset, or a write to a read-only register, completes with no
  wait state, ``pslverr`` = 1 and ``prdata`` = 0, and has no effect.
- While ``STATUS.main_in_reset`` is set, a read of a main-domain register
  completes at once with ``pslverr`` = 1 and ``prdata`` = 0, and a write of
  ``CTRL`` updates the ``pclk`` register and completes at once without error.
  An access already waiting on the handshake when the bit sets completes in
  the same way, unless the main end answered its read before the main reset.
  That read completes with the value that the main end sampled, since the
  handshake's read value and acknowledge clear only with the ``pclk`` end's
  reset.
- ``pready`` is low while ``presetn`` is asserted and until its release has
  passed the ``pclk`` synchronizer, so no access is acknowledged during or
  right after the APB reset. ``pready``, ``pslverr`` and ``prdata`` fall at
  once when ``presetn`` falls, so no access completes at a ``pclk`` edge at
  which ``presetn`` is low.
- ``pslverr`` and ``prdata`` are 0 whenever ``pready`` is low.
- In releases 1.0 to 1.3 the three ports are registers that clear at the
  first ``pclk`` edge after ``presetn`` falls, so an access whose ``pready``
  is already high completes at that edge. A main reset there also clears the
  handshake's read value, and a read that the main end answered just before
  it can complete with ``prdata`` 0 and ``pslverr`` 0.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and release through a
synchronizer in their own domain. Each is also carried into the other domain
through a synchronizer followed by two flops. Its assertion reaches the logic
of that domain at the second edge of the receiving clock after the pin falls,
and its release at the fourth edge after the pin rises. An assertion of any
length is a full reset of its domain. The only limit is the minimum pulse
width of the clear of the synchronizer flops.

Main reset alone
~~~~~~~~~~~~~~~~

- From the first ``clk`` edge after ``rst_n`` falls, ``cmd_ready`` and
  ``dep_valid`` are low, and no command or departure transfers at that edge
  or later. Commands in flight and departures in the queue are lost.
- The trees are cleared, the departure queue is emptied, the counters are
  cleared, and the main copy of ``CTRL`` returns to 0.
- After release the flow table is swept to ``{interval 0, last now -
  AGE_LAG}`` (2,048 cycles, every macro written in every cycle) while the
  slices run their own sweep. While the flow table is swept, the ``pclk``
  value of ``CTRL`` is sent again through the handshake, and ``init_done`` is
  set once both are done. ``cmd_ready`` and ``dep_valid`` stay low until
  ``init_done``. With ``presetn`` high, ``init_done`` is set no later than
  2,200 ``clk`` cycles after the first ``clk`` edge at which ``rst_n`` is
  high. With ``presetn`` also asserted, it does not wait for the APB reset,
  and picks stay off until ``CTRL`` is written after it.
- A command offered in the first cycle in which ``cmd_ready`` is high is
  accepted normally. A ``schedule`` before any ``config`` then uses an
  interval of 0 and ``base`` = ``now``, whatever the value of ``now``.
- The APB side keeps running. ``STATUS.main_in_reset`` is set while the
  ``pclk`` copy of the main reset is asserted, and accesses follow the rules
  above. A ``CTRL`` write made during the main reset takes effect after it.

APB reset alone
~~~~~~~~~~~~~~~

- ``CTRL`` and its main copy return to 0, so picks stop. The main copy is 0
  from the third ``clk`` edge after ``presetn`` falls until ``CTRL`` is
  written again, for a pulse of any length, and no pick is made in a cycle
  that starts in that time.
- Both ends of the handshake are held in reset while either reset is
  asserted, and an access in progress is abandoned without ``pready``.
  ``pready``, ``pslverr`` and ``prdata`` are forced low at once when
  ``presetn`` falls.
- The rest of the main domain keeps running. Commands are accepted, commands
  in flight complete, and departures already in the queue are delivered.
- ``pready`` stays low while ``presetn`` is low and until its release is
  synchronized. An access started in the first ``pclk`` cycle after
  ``presetn`` rises waits with ``pready`` low and then completes normally.

Requests that meet
------------------

Commands on one flow
   However close, they act on the flow table in acceptance order, and their
   ops reach the slice in that order. A ``config`` then a ``schedule`` uses the
   new interval. A ``schedule`` then a ``config`` leaves the leaf at the
   scheduled time when that time is later than ``now - AGE_LAG``. A
   ``schedule`` then a ``cancel`` leaves the leaf empty.

Commands on one slice
   Ops to one slice are applied in acceptance order, whatever the flows.

A departure against a command for the same flow
   A flow picked while a ``schedule`` or ``set_time`` for it is in flight
   departs at the picked (old) time. When the new time differs from the old,
   the pick's clear leaves the new time, and the flow departs again at the new
   time. When the new time equals the old, the order is free: if the ``set``
   reached the slice before the pick's clear the flow departs once, otherwise
   twice. A ``cancel`` whose ``clear`` has not reached ``op_done`` does not
   stop a pick of that flow. The departure is delivered and the leaf ends
   empty. A flow picked while a ``config`` for it is in flight departs exactly
   once, at the picked time, which is the time of the ``config``'s ``age`` op
   when that op had reached the successor before the pick.

The scrubber against commands
   The scrubber never writes a word with a command for it in flight, so its
   write and a command's write never interleave. A command accepted after an
   aging write sees the aged ``last``. An ``age`` op and a command op on the
   same leaf apply in the order in which they were queued.

Departure queue full, ``dep_ready`` held low
   Picks stop when the queue holds 8 entries, and ``dep_data`` holds the head.
   Commands continue at full rate. While ``timebase`` keeps to the limits
   given under ``now``, the scrubber keeps every due leaf within a quarter
   wrap behind ``now``, so when ``dep_ready`` rises every due flow departs,
   earliest time first, none hidden. The same holds while ``dep_enable`` is 0.

Wrap
   ``now``, ``last`` and leaf times wrap at 2^27 with no effect on order while
   ``timebase`` keeps to the limits given under ``now``, because every stored
   time then stays within ``QUARTER`` ahead of ``now`` and, for due leaves,
   within ``AGE_THRESHOLD`` plus one walk period behind it.

Saturation
   ``schedule`` and ``set_time`` clamp as given above, lateness saturates at
   127, and the counters wrap at 2^32.

Out-of-range flow IDs and reserved bits
   The command is rejected as above. At 4,096 flows per slice every 14-bit
   flow ID is in range.
