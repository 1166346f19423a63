Pacer design review
===================

The plan was worked through with concrete cases before any design work, and
each fault that could be shown is listed below with its failing case. R1 to
R14 were found on the first plan. S1 to S5 were found when the fixed plan was
worked through again. Every fix is in the specification and in *Pacer
interface*. Bench runs are named by bench and plusarg, the slice bench being
``tb/pacer_slice_tb.sv`` and the top bench ``tb/pacer_tb.sv``. Each of these
runs is one that sign-off's bench check takes from the level's design JSON.
That check passed at both levels in ``bench_mutants_1`` and in
``clean_signoff_1`` (commit 7c5c88d), on the same benches, and each row names
the runs that cover it. Where a row is covered only in part, it says what is
left.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The ``op_done`` of a command sent to a slice just before a pick
       unblocks that slice while its successor still shows the departed flow,
       so the flow departs twice.
     - serious
     - The top counts ops in flight per slice and keeps the slice blocked
       until the ``op_done`` of the pick's own ``clear_if``.
     - top bench ``+test=workload``: a fifth of the commands go to the slice
       that just departed, and the scoreboard fails on any duplicate
       departure (``bench_mutants_1``, ``clean_signoff_1``)
   * - R2
     - With read and write parity counted from each command's start, a
       command after a one-cycle gap reads a flow-table macro on the edge
       where the previous one writes it.
     - serious
     - A free-running phase bit puts every read on one parity and every
       write on the other, and a command waits at most one cycle.
     - top bench ``+test=hazards``: random gaps of 2 to 5 cycles between
       commands to flows of one macro (``bench_mutants_1``,
       ``clean_signoff_1``)
   * - R3
     - Only ``last`` is forwarded, so a ``schedule`` right after a ``config``
       on one flow uses the old interval, and the scrubber can write back a
       stale ``last``.
     - serious
     - The whole 39-bit word is forwarded, every opcode writes at the same
       depth, ``cancel`` takes the same stages and the scrubber skips words
       with a command in flight.
     - top bench ``+test=hazards``: back-to-back ``config``/``schedule``,
       ``schedule``/``config`` and ``schedule``/``cancel`` on one flow with
       gaps of 0 to 8 cycles, and schedules between scrubber slots
       (``bench_mutants_1``, ``clean_signoff_1``)
   * - R4
     - Departure deletes take one slice slot in five and stall the command
       pipeline to 2.17 to 2.33 cycles per command.
     - serious
     - A queue of at least four ops per slice with deletes at its head, and a
       registered ``cmd_ready`` that needs room for every command in flight.
     - top bench ``+test=workload``, which measures ``cycles_per_command``
       and ``cycles_per_departure`` together: 2 and 3.783 in
       ``bench_mutants_1``, also run in ``clean_signoff_1``
   * - R5
     - A 28-bit pair result has no room for the winning child, so a flow
       alone in an odd slot is reported as its even neighbour.
     - minor
     - Pair results are 29 bits.
     - slice bench ``+test=slots``: a single occupied flow at each of the 4,096
       indices, with the successor compared in every cycle
       (``bench_mutants_1``, ``clean_signoff_1``)
   * - R6
     - Departures held for longer than half a wrap, or an unclamped
       ``set_time`` far ahead, make a due flow read as future and hide every
       flow behind it in its slice.
     - serious
     - ``set_time`` is clamped, and the scrubber ages flows far behind
       ``now`` with an ``age`` op.
     - top bench ``+test=hold``: departures held for half a wrap with the
       timebase stepped at 256 ticks a cycle, then released
       (``bench_mutants_1``, ``clean_signoff_1``)
   * - R7
     - Line-rate traffic to flows of one flow-table macro leaves its scrubber
       no slot, and an idle flow there ages past half a wrap.
     - serious
     - The macro is selected by ``flow[4:2]``, and after 2^14 cycles without
       a free slot the scrubber takes one command slot.
     - top bench ``+test=starve``: 17,000 commands to one macro over more than
       2^14 cycles with a stale idle flow in it. The bench asks for forced
       slots 2^14 cycles apart and a departure of the idle flow
       (``bench_mutants_1``, ``clean_signoff_1``)
   * - R8
     - The APB side cannot see a main reset and waits for ever, an APB reset
       alone leaves the handshake toggles unequal, and a write just after
       ``presetn`` is acknowledged and lost.
     - serious
     - Each reset is also synchronized into the other domain, both handshake
       ends are held in reset by either reset, main-domain accesses answer
       ``pslverr`` during a main reset and ``pready`` waits for the
       ``pclk`` reset release. From release 1.5 the main end also waits
       for the ``pclk`` end's reset after an APB reset, so a ``presetn``
       pulse between two ``pclk`` edges cannot replay the last request.
     - top bench ``+test=main_reset`` and ``+test=apb_reset``: each reset
       alone in mid-traffic and mid-access, and an access in the first cycle
       after each reset (``bench_mutants_1``, ``clean_signoff_1``), and
       ``presetn`` pulses between two ``pclk`` edges with flows due
       (``bench_mutants_10``)
   * - R9
     - At 2,048 flows per slice, flow 0x2001 lands on the leaf of 0x0001 and
       departs under the wrong ID.
     - minor
     - Widths and counts follow ``FLOWS_PER_SLICE``, and out-of-range IDs are
       rejected and counted.
     - ``make range-2048``, a step of ``make ci``, which builds
       ``tb/pacer_range_tb.sv`` at 2,048 flows per slice: out-of-range
       commands of every opcode are counted and leave the flows they alias
       alone. It is not one of sign-off's bench runs. It passed in the CI run
       of ``release_1_0`` (8 commands, 5 rejected, 3 departures).
   * - R10
     - A control register behind a clock gate enabled only by its write
       strobe gets no edge during synchronous reset and stays unknown.
     - minor
     - The enable of every such gate includes the domain's reset.
     - ``make reset-x``: four-state simulation from an unknown start, no
       control output unknown after reset. It passed on the RTL of both
       levels in ``clean_signoff_1`` and ``release_1_0``, and on the final
       netlists of both levels in ``release_1_0``. Since ``reset_x_gate_1``
       it also reads the top's counters after reset and holds the slice's
       successor at 0 across a reset, and it fails at both levels on RTL
       whose reset register banks' clock gates ignore the reset.
   * - R11
     - A sweep value of ``last`` = 0 reads as the future when ``now`` is in
       the upper half of the wrap, so the first ``schedule`` saturates.
     - minor
     - The sweep writes ``last`` = ``now - AGE_LAG``.
     - top bench ``+test=sweep``: ``schedule`` before any ``config`` after
       reset with ``now`` at 0x6123456 (``bench_mutants_1``,
       ``clean_signoff_1``)
   * - R12
     - An outline taken from the slice row alone is 352 um tall, less than a
       slice above an upright flow-table strip with margins.
     - serious
     - The die is the smallest 1.5:1 rectangle that holds the slice row and
       is tall enough for slice, strip, margins and port halo, with extra
       width at the ends.
     - ``make check-top``, the floorplan check on the placed top and a step
       of ``make ci``, which passed in the CI run of ``release_1_0``. The top
       placed and routed in this die passed sign-off in ``clean_signoff_1``
       and ``release_1_0``, with every macro inside the die and the outline
       held at 191,988 um2 by the goals check.
   * - R13
     - The sign-off ``cells`` limits of twice the estimates let a slice of up
       to 50,000 cells pass.
     - serious
     - None. The requirements give the counts as estimates, and synthesis
       settings alone move a count by half. The count is recorded at every
       synthesis and placement, and ``FLOWS_PER_SLICE`` is set to come
       nearest 25,000 and 13,000.
     - the cell counts of ``clean_signoff_1``: 10,060 and 12,927
       synthesized cells (slice and top) in ``runs/signoff.csv``, the
       baseline of sign-off's record check, which passed in that run, and
       the routed top's 18,190 standard cells in the targets check of
       ``runs/clean_signoff_1.rst``
   * - R14
     - A scan chain runs from a top pin straight to a slice port, and with
       4.0 ns at both levels the top wire between them is in neither budget.
     - minor
     - Slice scan ports get 5.0 ns in and out in ``shift``.
     - ``shift`` mode timing at sign-off at both levels and ``make
       flat-timing``, both in ``clean_signoff_1``: shift setup at SS of
       +4.75 ns in the slice, +0.77 ns in the top and +0.766 ns flat
   * - S1
     - An ``age`` op in flight changes a leaf's time after that flow is
       picked at its old time, so the ``clear_if`` misses and the flow
       departs twice.
     - serious
     - Picks from a slice are blocked from the queueing of an ``age`` op for
       it until its ``op_done``, and no ``age`` op is queued for a slice
       between a pick and the dispatch of its ``clear_if``.
     - top bench ``+test=sweep``: ``age`` against ``clear_if`` at 40 different
       gaps, scoreboard failing on any duplicate departure
       (``bench_mutants_1``, ``clean_signoff_1``)
   * - S2
     - Software that keeps reconfiguring a waiting flow keeps ``last`` fresh,
       so the scrubber never ages its leaf and the leaf falls past half a
       wrap.
     - serious
     - ``config`` writes ``last`` = ``now - AGE_LAG`` and sends
       ``age(f, now - AGE_LAG)``.
     - top bench ``+test=sweep``: ``config`` of a waiting flow raises its
       leaf (``bench_mutants_1``, ``clean_signoff_1``)
   * - S3
     - After a main reset alone the ``pclk`` ``CTRL`` keeps its value while
       the main copy is 0, so departures stay disabled with ``CTRL`` reading
       as enabled.
     - serious
     - After every main reset the ``pclk`` control values are sent again
       through the handshake before ``init_done`` is set.
     - top bench ``+test=main_reset``: main reset alone with ``CTRL`` at 1,
       and a due flow departs after the release with no ``CTRL`` write after
       it, although the bench writes ``CTRL`` once during the reset
       (``bench_mutants_1``, ``clean_signoff_1``)
   * - S4
     - A cross-domain reset copy asserts asynchronously into running
       synchronous logic of the other domain, which can go metastable.
     - serious
     - Each cross-domain copy is followed by two ordinary flops in the
       receiving domain, and only their output feeds that domain's logic.
     - sign-off's crossings check of the top in ``func``
       (``clean_signoff_1``), which finds the raw resets reaching only
       synchronizer chains, and top bench ``+test=main_reset`` and
       ``+test=apb_reset`` (``bench_mutants_1``, ``clean_signoff_1``).
       Covered in part, because sign-off does not judge reset-domain
       crossings, so no check looks at the two flops after each cross-domain
       copy, and a simulation cannot show metastability.
   * - S5
     - A ``set_time`` with a time far in the past has no lower bound and
       breaks the modulo order in its slice.
     - serious
     - The signed difference from ``now`` is clamped to no earlier than
       ``now - AGE_THRESHOLD`` and no later than ``now + QUARTER``.
     - top bench ``+test=hold`` and ``+test=sweep``: ``set_time`` at both
       clamps (``bench_mutants_1``, ``clean_signoff_1``)

Release 1.1
-----------

Release 1.1 changes the top's pick blocking and the scrubber's ``age``
arbitration, as an ECO of release 1.0's routed top, so that departures keep
their rate through the scrubber's aging round. The change's text was worked
through against the released design before the work began (E1 to E4). The
change itself was then worked through by a reviewer with no part in it, given
the requirements, the specification, the interface and the RTL change, with
the cases listed in *Pacer specification*, Successor select and Aging round
(C1 and C2), and once more after the check was registered and the claim added
(C3). The pick of a flow whose ``age`` is queued, issuing in the pick
cycle or in flight, a ``config``'s ``age`` pushed before, in and after the pick
cycle, a main reset in mid-round, the in-flight table and the removal of the
``config`` block and of the delete register's refusal held in the reviewer's
own simulations. The forced slot of a starved macro was worked by reading only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The stall was first estimated at one ``age`` per cycle. An ``age`` can
       be offered only in a read slot, so a round of 16,384 ages lasts at
       least 32,768 cycles, and whether a slice opens at all depends on how
       the walkers' addresses fall on the slices.
     - serious
     - The round's figures are derived in *Pacer specification*, Aging
       round, and measured on release 1.0 before any change.
     - top bench ``+test=aging`` on release 1.0 and 1.1 (``aging_1``)
   * - E2
     - At 256 ticks a cycle the scrubber has no idle time. With picks running,
       each pick's delete refuses its slice's ``age``, the lowest trying lane
       always wins, and losing about 6% of the slots stretches the last
       macro's walk to 2^24 ticks.
     - serious
     - Release 1.1 drops the delete register's refusal and takes the lanes
       in turn, so every lane keeps one grant in eight read slots. The
       derivation is in *Pacer specification*, Aging round.
     - top bench ``+test=aging_fast`` at 256 ticks a cycle with picks at
       full rate (``aging_1``)
   * - E3
     - A block check taken one cycle early from the queue's state misses a
       ``config``'s ``age`` pushed into an empty queue in the cycle before the
       pick. The ``age`` issues in the pick cycle, raises the leaf, the
       ``clear_if`` misses and the flow departs again with lateness 127.
     - serious
     - The check is made one cycle ahead on the successor index that the top
       registers next, against every ``age`` that can be in flight or at the
       head in the pick cycle: those in flight, the head, the entry behind
       it, a pushed op and the scrubber's offer.
     - top bench ``+test=sweep``: a ``config`` of the due flow at every
       offset around its pick, with ``now`` frozen and slow, with the queue
       kept busy and with an earlier flow picked first, and the scoreboard
       fails on a second departure (``aging_1``). The bench cannot see when
       an ``age`` issues, so the case rests on the sweep's offsets
   * - E4
     - The first and last ``age`` of a round are not seen at the ports, and
       commands to random flows refresh about 40% of the words before the
       walker reaches them, so a window timed on ages cannot be measured.
     - serious
     - The aging run takes its window from the cycle at which the idle words
       cross ``AGE_THRESHOLD``, known from the sweep, and the derived round
       length, judges gaps against the model's due flows, and sends its
       commands to a small hot set.
     - top bench ``+test=aging`` on both releases (``aging_1``)
   * - C1
     - Commands at full rate all on one slice keep its queue full, so every
       ``age`` for that slice is refused for room. The lanes then all wait on
       words of that slice and the port grants almost nothing (21 grants in
       420,000 cycles at 256 ticks a cycle). Idle words fall past half a
       wrap, and a ``schedule`` of such a flow departed 67,425 cycles late.
       Release 1.0 has the same fault.
     - serious
     - An ``age`` refused for room (twice, after C3) gives its lane a claim
       on the port, and ``cmd_ready`` is held low while the claim stands, at
       most 32 cycles.
     - top bench ``+test=aging_fast``: every command on one slice at full
       rate for over half a wrap at 256 ticks a cycle, then a ``schedule`` of
       an idle flow in every macro must depart at once; it fails with the
       claim cut out (``aging_1``)
   * - C2
     - The gap bound first stated (21 cycles) assumed one ``age`` per due
       flow. Eight late leaves on one address of the eight macros, aged in
       turn, raise one successor after the other while the next one's
       ``age`` is in flight, and 42 cycles passed without a departure.
     - minor
     - The bound is restated for the case without late leaves (11 cycles),
       and the blocking of a slice whose leaves are more than
       ``AGE_THRESHOLD`` late is described in *Pacer specification*, Aging
       round, as a limit of the rule.
     - top bench ``+test=aging`` checks the 11-cycle bound (9 measured,
       ``aging_1``); the late-leaf case is not in the bench
   * - C3
     - The first claim came on every refusal. A queue that holds four ops
       behind the commands in flight refuses now and then under spread
       traffic, and at 256 ticks a cycle, where rounds never stop, commands
       fell to 2.006 cycles each (2.03 with almost half of them on one
       slice), against the 2.0 of the requirements.
     - minor
     - A lane claims the port only after its second refusal in a row. With
       that, 2.002 cycles per command were measured with spread traffic, and
       words were aged within 0.6 x 2^24 ticks of crossing with every command
       on one slice.
     - top bench ``+test=aging`` and ``+test=workload`` (2.0 cycles per
       command, ``aging_1``); the rate at 256 ticks a cycle is not measured
       by the bench

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and moves the clock of release 1.1's new flops nearer
to them, as base-layer changes on the released databases, with no change of function. The
change's text was worked through once against the released design and the sign-off command's
documented checks before the work began. Its findings keep the ids of that reading, S1 to S4, and
are not the plan's S1 to S5 above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Sign-off's frozen check counts every cell with a clock pin as a clock
       sink, whatever drives that pin, and every flop as a logic end point.
       A spare scan flop with its clock tied off is then reported as added
       under ``clock_tree`` and ``logic``, so both levels fail once a group.
       The clock fix also moves flops to other clock drivers, which the
       check reports under each flop's name.
     - serious
     - Both 1.2 configurations list ``spare_*`` under ``except`` with its
       reason, and the slice keeps ``logic``. The top's exception list is
       written by ``scripts/eco2_frozen.py`` from the clock fix's list of
       changes. It names the 19 clock buffers that the fix moved, resized,
       regrouped or removed, and would name a flop whose clock driver
       changed, of which there is none.
     - the frozen check in the whole sign-off runs of ``pacer_slice_eco2``
       and ``pacer_eco2`` (``release_1_2``)
   * - S2
     - The project's chain trace reported every SDFH flop that no
       ``scan_in`` reaches as off a chain and failed. With one spare scan
       flop a group, the slice's and the top's scan shift checks both
       failed.
     - serious
     - The trace skips a ``spare_*`` flop only when its clock, data, scan
       input and scan enable are all on tie nets, prints how many it
       skipped, and fails on any other flop off a chain.
     - ``make case-scan-spare`` (a spare flop with its scan enable on
       ``scan_en`` fails the trace) and scan shift through every chain of
       both 1.2 layouts in ``make checks-eco2`` (``release_1_2``)
   * - S3
     - The spare distance was to be derived against the level's worst
       endpoint. At the top's +32.6 ps that allows about 7 um with the
       spare's own delay, and many times the groups of the 30 um floor.
     - minor
     - The distance is derived against 5% of the period, which covers
       98.9% of the endpoints that release 1.1's patch changed, with a
       BUFx2 driver and a NAND2x1 spare, and comes to 18 um (*Pacer
       specification*, Spare distance). The 1% and 30 um floors stay.
     - the spare plan check's largest distance against 18 um on both 1.2
       layouts in ``make checks-eco2`` (``release_1_2``)
   * - S4
     - The slice's configuration held release 1.0's ``[files]`` beside its
       modes and budgets, so a 1.2 configuration that included it stopped
       on a file set twice. The top's shared file pointed the slice macro
       at release 1.0's views, and macro entries add up, so a 1.2 top could
       have been timed against the old slice with no error.
     - minor
     - The slice's shared settings moved to ``signoff/pacer_slice_settings.toml``
       without ``[files]``, and the slice views' folder and the slice run
       that the levels check reads are ``[vars]`` of each top
       configuration.
     - the whole sign-off runs of ``release_1_2``: ``pacer_eco2``'s report names
       ``pacer_slice_eco2``'s Liberty, and ``pacer`` and ``pacer_eco1`` pass
       on release 1.0's slice

Release 1.3
-----------

Release 1.3 is to fix finding C2 at its cause, as a metal-only change on release 1.2's spare
cells. The job's text was worked through once against the released design before the work began,
and its findings keep the ids of that reading, L1 to L9. Three rules were then built and each was
worked through by a reviewer with no part in it, given the requirements, the specification and
interface as changed and the RTL change, with the reviewer's own simulations: the first rule
(findings LL1 to LL6), the second (LM1 to LM5) and the third (LR1 to LR4). The third rule answers
LM1 and LM2, but its review leaves serious findings open. After the review the third rule's drop
moved from the port into the scrubber lanes, which answers LR2 and LM4; that form had the
reviewer's cases run on it (runs/late_leaves_3.rst) and a review of its own (LN1 to LN4), which
left two serious findings open, and it misses the gap target on the bench. A fourth rule, which
no longer needs an ``age`` to block a pick, was studied and reviewed (LP1 to LP4,
runs/late_leaves_4.rst). It meets the targets in every case of the reviews, and it is the rule of
release 1.3 in ``eco/``, mapped onto the spares (runs/eco3_round_4.rst). The rows of the first
three rules stay as they were read; where the fourth rule answers one, its last columns say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - The specification's ``[frozen]`` example named the layers that a
       metal-only change redraws, but the frozen check holds what it names,
       so the smallest fix would fail it and V0, M1 and the power layers
       would go unchecked.
     - serious
     - ``signoff/pacer_eco3.toml`` names the layers that must not change (V0,
       M1, V7, M8, V8, M9) and *Pacer specification*, Metal-only changes, is
       corrected. On a one-net case and on the 1.3 layout the check reports
       each new V1 on a cell pin as an M1 change, while the GDS comparison
       shows M1 and V0 unchanged, so the item stands in ``signoff/pending``
       as a ``tool:`` row with the comparison in its place.
     - ``signoff run --only frozen`` on the one-net case and the whole run of
       ``pacer_eco3`` (runs/eco3_round_1.rst), ``make gds-compare``
   * - L2
     - A new bench run would be the top bench's thirteenth, which sign-off
       does not take.
     - serious
     - The late-leaf cases join the ``aging`` run, and the twelve runs stay
       within sign-off's 40 s.
     - sign-off's bench check on both rules' RTL (runs/late_leaves_1.rst)
   * - L3
     - C2's own case, one slice, can never reach 5.0 cycles a departure, and
       sign-off keeps one figure per name.
     - serious
     - The departure figure covers only the cases with late flows in every
       slice, and each figure is printed once a run as the worst over its
       cases.
     - runs/late_leaves_1.rst
   * - L4
     - A hold through ``dep_ready`` alone fills the queue with the late
       leaves themselves, and no stall shows.
     - serious
     - Eight earlier due flows fill the queue first, and the same hold runs
       through ``CTRL.dep_enable`` = 0.
     - runs/late_leaves_1.rst: gaps of 33 to 35 cycles on release 1.1 in the
       one-address and one-slice cases
   * - L5
     - A used spare flop on the nearest leaf could take a gated or ``pclk``
       leaf, or load a release leaf past the skew bound.
     - serious
     - Each new flop takes the leaf of an ungated ``clk`` register of its own
       module, a leaf of its own, and the skew is taken after the route. The
       fourth rule uses no spare flop, so no clock net changes.
     - equivalence and crossings in the ``pacer_eco3`` run, the targets
       check's skew with the 52.5 ps bound (runs/eco3_round_1.rst,
       runs/eco3_round_4.rst), the map step's test patch with three flops
   * - L6
     - The router also moves other wires and clock trunks.
     - minor
     - The record gives the nets that the router moved besides the patch's.
     - runs/eco3_round_1.rst
   * - L7
     - Antenna repair would add diodes.
     - minor
     - No repair is run, and the route step fails if the router added a cell.
       The router reported no antenna fault.
     - runs/eco3_round_1.rst
   * - L8
     - Long holds could break sign-off's bench time.
     - minor
     - The cases share their holds, and the run times are recorded.
     - runs/late_leaves_1.rst
   * - L9
     - Each group has one ``buf2`` and one ``buf4`` for hold fixes.
     - minor
     - Longer wiring is allowed as well. The second rule's layout took one
       ``buf2`` spare for hold.
     - runs/eco3_round_1.rst
   * - LL1
     - First rule (the port refuses every ``age`` for a slice whose
       successor is late and pickable): every lane replays a refused word,
       so within four words the whole scrubber waits. A flood of clamped
       ``set_time`` on one slice kept the refusal on for 229,196 cycles, and
       21 idle flows scheduled afterwards never departed.
     - serious
     - The second rule drops the ``age`` op instead and writes the word, so
       the walk goes on.
     - the reviewer's ``late_flood`` on the second rule passes, with the
       idle words departing; no project bench case
   * - LL2
     - First rule: after a hold with every flow booked the walk took
       1.249 x 2^24 ticks and 486 departures lay beyond ``AGE_THRESHOLD`` +
       2^23 (largest 1.559 x 2^24).
     - serious
     - The second rule keeps the walk bound (16,376 cycles a pass); the lag
       stays at 1.559 x 2^24 and is open (see LM1).
     - the reviewer's ``late_drain +slices=4`` on both rules
   * - LL3
     - First rule: late refusals formed claims, and ``cmd_ready`` fell to 23
       cycles a command through a four-slice drain.
     - serious
     - The second rule refuses nothing for lateness, and commands ran at 2.00
       cycles each through both drains.
     - the reviewer's ``late_drain`` on the second rule
   * - LL4
     - A flow configured after its booking is aged while its leaf is less
       than ``AGE_THRESHOLD`` late, and such leaves chain as in release 1.1
       (40 cycles).
     - serious
     - The third rule drops every ``age`` of a slice whose due successor
       lies within its window, whatever the flow's ``last``: 11 cycles on the
       bench, 12 in the reviewer's case (LR3).
     - the configured case of the ``aging`` run (41 cycles on release 1.1,
       11 on the third rule), the reviewers' ``late_release +configured=1``
   * - LL5
     - An ``age`` granted in the last held cycles delays the first pick after
       a release: a run of 12 cycles.
     - minor
     - Open, and stated in *Pacer specification*, Aging round. Raised to
       serious in the third review (LR3).
     - FIGURE longest_first_gap_late of the ``aging`` run (11 on the third
       rule), the reviewers' ``late_release`` (12)
   * - LL6
     - Inexact statements in the documents.
     - minor
     - Corrected for the second rule, which LM5 reads again.
     - reading
   * - LM1
     - Second rule: a dropped ``age`` writes ``last`` but leaves the leaf, so
       a hold soon after a drop leaves it unraised; departures reached
       1.897 x 2^24 behind ``now``, and by reasoning up to 2.5 x 2^24, past
       ``QUARTER``.
     - serious
     - The third rule writes nothing for a dropped ``age``, so every leaf
       stays at or after its ``last``, and bounds the drops by the
       successor's lateness and the word's (*Pacer specification*, Aging
       round): lags of at most 1.252 x 2^24 in the reviewers' cases.
     - the drop-then-hold case of the ``aging`` run (FIGURE
       largest_lag_drop_hold, 1.250 x 2^24 against 1.75), the reviewer's
       ``drop_hold``
   * - LM2
     - Second rule: configured flows still chain to 40 cycles (LL4).
     - serious
     - The third rule drops at any lateness within the window, with the
       word's own bound in place of aging under load.
     - the configured case of the ``aging`` run, the reviewer's
       ``late_release +configured=1``
   * - LM3
     - The specification's first bound for the lag in a drain did not hold.
     - serious
     - The derivation is withdrawn, and *Pacer specification*, Aging round,
       gives the measured figures as open.
     - reading, the reviewer's ``late_drain`` and ``drop_hold``
   * - LM4
     - A dropped ``age`` still needs queue room, so claims still form
       (49,006 claim cycles in ``late_flood``), though no command rate was
       lost.
     - minor
     - The lane form of the third rule drops a word before it reaches the
       port, so a dropped ``age`` takes no queue room.
     - the reviewer's ``late_flood`` on the lane form
   * - LM5
     - The check reads the successor of two cycles earlier, and bit 24 means
       at least ``AGE_THRESHOLD``.
     - minor
     - Stated in *Pacer specification*, Aging round.
     - reading
   * - LR1
     - Third rule: past the window, pushed ``age`` ops chain again. Clamped
       ``set_time`` on every flow of one slice at 256 ticks a cycle leaves
       a backlog whose successor falls 2,560 ticks further behind at each
       pick; after about 1,640 picks it passes ``AGE_THRESHOLD`` + 2^22, and
       the ages, in walk order, block successive successors: a 23-cycle run
       without a departure (189 on release 1.1), 25 with two slices.
     - serious
     - No window answers it, since a one-slice backlog of 4,096 leaves
       needs about 0.75 x 2^24 and the range allows less than 0.5 x 2^24.
       The lane form gives 12 cycles with one slice and 19 with two. The
       fourth rule lets no ``age`` block a pick: 9 to 11 cycles in every
       burst.
     - the bursts of the ``aging`` run (34 cycles on the lane form, 11 on
       the fourth rule, runs/bench_mutants_8.rst), the reviewer's ``burst``
   * - LR2
     - Third rule: the registered pick block counts every ``age`` offered
       for the successor, a dropped one too, so a drop can hold the
       successor's pick for one cycle: a 12-cycle run with every leaf
       inside the window.
     - serious
     - The lane form offers no dropped ``age``, so none blocks a pick: 11
       cycles in the same case.
     - the reviewer's ``burst +slices=1 +count=1500`` on the lane form
   * - LR3
     - Third rule: an ``age`` pushed while picks are held can block the
       first pick after the release (LL5), 12 cycles in the reviewer's
       ``late_release``, against the target of 11 in every case.
     - serious
     - Dropping within the window while picks are held would answer the
       ages inside it, not those past it (LR1). The lane form gives 13
       cycles in the reviewer's case. Under the fourth rule no ``age``
       blocks the first pick: 11 cycles in all 40 releases of the sweep.
     - the release sweep of the ``aging`` run, whose first gaps count into
       FIGURE longest_departure_gap_late (13 cycles on the lane form, 11 on
       the fourth rule), the reviewer's ``late_release``
   * - LR4
     - The bounds of the third rule are not yet those of every statement of
       *Pacer specification*, Thresholds, and *Pacer interface*, Scrubber,
       which still give a quarter wrap for every stored time; the leaf bound
       needs a walk under 0.75 x 2^24, and the starved walk (0.625 x 2^24)
       may lengthen when dropped words are offered at every visit.
     - minor
     - The fourth rule drops no ``age``, so the bounds of Thresholds and
       Scrubber are release 1.1's again and hold as written.
     - reading
   * - LN1
     - Lane form: the ``aging`` run keeps due flows in every slice with picks
       allowed, so every ``age`` of its window is dropped (no grant and
       112,896 drops in the reviewer's count), and the run no longer measures
       an aging round at 16 ticks a cycle. The round comes only when idle
       words pass ``QUARTER``, about 2^20 cycles later.
     - serious
     - The lane form is dropped. The fourth rule drops no ``age``, so the
       ``aging`` run measures a whole aging round again (3.000 cycles a
       departure, gap 3).
     - the reviewer's ``aging`` with lane counters; the ``aging`` run on the
       fourth rule
   * - LN2
     - Lane form: the model's limit for an idle word (``QUARTER`` +
       ``WALK_LIMIT``, 3.0 x 2^24) is looser than the derived bound
       (``QUARTER`` and one walk, 2.5 x 2^24 at 256 ticks a cycle), and
       words were offered up to 2.500 x 2^24 behind in ``aging_fast``.
     - minor
     - The lane form is dropped, and the model takes release 1.1's limit
       again (LP3).
     - the reviewer's ``aging_fast``, ``late_drain`` and ``late_flood``; the
       bench on the fourth rule
   * - LN3
     - Lane form: a lane whose ``age`` was refused twice holds a claim and
       ``cmd_ready`` low; if it then drops the word, the claim lasts until its
       next offer is granted or 31 cycles pass, with no op left to queue. Not
       seen in the reviewer's runs (by reasoning).
     - minor
     - The lane form is dropped; release 1.1's scrubber drops no word, so no
       claim outlives its op.
     - reading; the reviewer's ``claim_drop`` raised no claim
   * - LN4
     - Third rule, both forms: the drop looks at the word, not the leaf. A
       flow configured after a booking ahead keeps a leaf up to ``QUARTER``
       + ``AGE_LAG`` later than its ``last``; the word can pass ``QUARTER``
       while the leaf is due inside the window, and its ``age`` is pushed and
       blocks the successor although it cannot raise the leaf. Such leaves in
       walk order could chain as in C2. Undecided, by reasoning.
     - serious
     - The lane form is dropped. Under the fourth rule no ``age`` blocks a
       pick, so such leaves cannot chain.
     - no run; the configured case of the ``aging`` run (11 cycles)
   * - LP1
     - Fourth rule (study): a set of the successor's flow at the head of the
       queue counted for the clear's kind whether or not it issued. Held
       behind the clear, it made the clear a ``clear_if``, which then missed
       a leaf raised by a ``config``'s ``age`` ahead of it, and the old
       booking departed a second time (4 of 132 flows with two slices
       opening together).
     - serious
     - The head counts only when it issues (``runs/late_leaves_4_rule4.patch``).
     - the reviewer's ``config_set_pick +other=1``, passing with the fix; the
       ``late set_pick`` case of the ``aging`` run, driven at the ports,
       which fails without the fix (4 flows departing three times,
       runs/bench_mutants_8.rst)
   * - LP2
     - Fourth rule: the reviewer's configured ``late_release`` needs about
       3.3 M cycles and stops on the bench's watchdog.
     - minor
     - A longer watchdog for that case (11 cycles with it).
     - the reviewer's ``late_release +configured=1 +watchdog=9000000``
   * - LP3
     - Fourth rule: the model's idle-word limit was loosened for the rules
       that drop ages; with no drop, release 1.1's applies again.
     - minor
     - The model's limit goes back with the rule.
     - the reviewer's runs with release 1.1's limit, all passing; the bench
       of release 1.3 (runs/bench_mutants_8.rst)
   * - LP4
     - Fourth rule: ``op_valid`` to the slices now follows the successor
       select's ``open`` and can fall without a transfer, so the op port's
       rule that an offered op stays until taken no longer holds, and the
       port's path is longer.
     - minor
     - *Pacer interface*, Timing of ``pacer_slice``, says that the top may
       withdraw an offered op, and the ECO's sign-off times the port.
     - reading; the slack check of the ``pacer_eco3`` run
       (runs/eco3_round_4.rst)
