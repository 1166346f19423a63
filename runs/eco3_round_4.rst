eco3_round_4: the fourth late-leaf rule on the spares
=====================================================

Release 1.3 now takes the fourth late-leaf rule (``eco/pacer_eco3_rtl.patch``, as
``runs/late_leaves_4_rule4.patch``). Release 1.2's netlist merges the index compares and the kind
decode that the rule reads into larger cells of each slice queue, so no cone of the resynthesized
netlist maps onto the spares. The patch is mapped by hand instead. ``eco/pacer_eco3_spares.v``
holds the spare cells over release 1.2's nets, and ``eco/pacer_eco3_moves.tsv`` the release pins
that move onto the module's outputs. It follows the netlist study of late_leaves_4, and every
step of this round was proved equal to the resynthesized 1.3 RTL (``make eco3-equiv``: EQUIVALENT,
about 45 s). The scrubber is release 1.1's, so the lane form's spares, anchors and flops are gone.

The patch per slice queue:

- The kind decode at the head (an AND3 or OR3 of release 1.2) reads pop and the set kind, so the
  eight slot sets record sets and the head term of the check becomes "a set at the head that
  issues". Queues 1 and 2 hold the head's kind bits only as complements and take two spare
  inverters.
- The other candidate terms of the old check move to the freed ties of the delete register.
- Each slot's live pin into the match moves to a spare AO222 that leaves out the slot whose
  ``op_done`` comes in the check cycle. Slots 1, 2, 5 and 6 share two spare AND2s for their
  done-slot decode.
- A spare AOI21 gives ``op_valid = delete_valid | count != 0 & ~open``, and the busy gate's age
  term moves to a tie.
- The delete register's kind bits take the registered check and its complement.

Rounds
------

Each try was one run of ``make eco3`` (map, route, check and the flow's timing, about 4 minutes
with the equivalence). The worst setup at SS, from the flow's extracted timing in ``func``:

===  ==========================================================  =========  =====================
try  change                                                      setup SS   worst path
===  ==========================================================  =========  =====================
1    the study's plan as it stands                               -80.3 ps   queue 0 ``open`` to
                                                                            ``age_blocked``
2    far ``op_valid`` loads on a spare buffer, queue 0's pop     -33.7 ps   queue 1 ``open`` to
     from its own inverter                                                  slot 1's
                                                                            ``age_index``
3    queue 1's slot 1 set gate off release 1.2's hold buffers    +0.8 ps    queue 0 ``barrier``
                                                                            to the departure
                                                                            queue
4    all five set gates behind those buffers moved, queue 0's    +20.6 ps   queue 2 ``barrier``
     ``open`` buffered into its AOI21                                       to the departure
                                                                            queue
5    queues 2 and 3 likewise, queue 3's kind decode on the       +10.1 ps   queue 3 ``open`` to
     unbuffered pop                                                         ``age_blocked``
6    queue 3 without the ``open`` buffer, its kind decode on a   +22.3 ps   queue 0 ``barrier``
     pop of two spare AND2s                                                 to the departure
                                                                            queue
===  ==========================================================  =========  =====================

Causes and fixes, in order:

- The rule puts a new path into one cycle: the successor select's ``open`` through the new
  ``op_valid``, the transfer and pop into the kind decode, and on through release 1.2's head
  compare into ``age_blocked`` and the slot sets into ``age_index``. In try 1 each AOI21 drove its
  transfer gate and the slice's ``op_valid`` pin up to 127 um away (166 ps slew in queue 0), and queue 0's kind
  decode hung on the pop net's INVx2, which then drove 14 loads at 234 ps slew.
- Try 2 put a spare ``buf4`` beside each AOI21 for the slice pin (``ECO3_WEIGHTS`` keeps both at the
  transfer gate), and queue 0's kind decode took pop from a spare inverter of the OR2 that gives
  its complement.
- Queue 1's set gates for slots 1, 3, 5, 6 and 7 sat behind two hold buffers (``hold9632``,
  ``hold9633``, 100 ps at SS) that release 1.2's hold repair put on the kind decode, when its
  inputs came from flops. Pop now reaches that decode late in the cycle. The flow's timing of try 3
  at FF gave hold slacks of 61 to 146 ps at those slots' ``age_index`` and ``age_live`` inputs, so
  the gates' inputs moved in front of the buffers, which stay in place with their output open.
- The AOI21 on each queue's ``open`` net slowed the release path from ``barrier`` through the busy
  and open gates into the departure queue (queue 0: 9.3 fF on ``eco1_g1035`` against 4.1 fF in
  release 1.2). A spare ``buf2`` at the open net takes the AOI21's wire in queues 0 and 2. In queue
  3 the buffer cost more on the ``age_blocked`` path than it saved, so it was dropped, and that
  queue's kind decode reads pop from two spare AND2s (op_ready and the new ``op_valid``, then
  ``~delete_valid``), which avoids the transfer AND2 with 13 loads.

Results
-------

=====================================  ====================  ====================
figure                                 release 1.2           this round
=====================================  ====================  ====================
setup at SS, func (flow)               +23.7 ps              +22.3 ps
setup at SS, sign-off                  +32.6 ps              +32.3 ps
hold at FF, func (flow)                +9.4 ps               +9.4 ps
hold at FF, sign-off                   +9.1 ps               +9.0 ps
skew across the slice boundaries       36.3 to 45.8 ps       36.1 to 45.9 ps
spares used                            none                  70: 32 ao222, 13 buf4, 10 and2,
                                                             9 inv1, 4 aoi21, 2 buf2
release pins moved                     none                  83
nets rerouted (flow)                   none                  693 (203 by the patch, 490 moved)
nets rerouted (sign-off)               none                  763
router violations, antennas            none                  0, 0
cells added, moved, resized, removed   none                  0
=====================================  ====================  ====================

The drive pass of the map step buffered nine of the changed nets (the ``age_live`` QN nets that
now feed only their AO222, estimated at 267 to 384 ps at SS), so 13 of the ``buf4`` spares are
four slice-pin buffers and nine drive buffers. No spare flop is used, so no clock net changes and
the frozen check's exceptions are empty.

Sign-off
--------

Sign-off's whole run of ``signoff/pacer_eco3.toml`` with ``--record`` on this layout and the
bench of bench_mutants_8 (``build/signoff/pacer_eco3``, 28 min 30 s)::

    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    OPEN  frozen       12 of 13 items passed
            fail layer/M1: 374 changes: _00432_ (VIA12 new at 230.391 165.591), ... [open: tool: ...]
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN pacer_eco3 (not signed off): 29 passed; open: frozen; not applicable: antenna,
      rebuilt, faults, record

Its figures include ``setup_slack_ns=0.032343``, ``hold_slack_ns=0.008978``,
``nets_rerouted=763``, ``cells_added=0``, ``cells_moved=0``, ``ir_drop_pct=1.82``,
``drc_violations=0``, ``bench_longest_departure_gap_late=11`` and
``bench_cycles_per_departure_late=3.01``, and the
run wrote ``pacer_eco3``'s rows into ``runs/signoff.csv``. The twelve bench runs took 35.5 s in
its bench check (the simulator's own wall times, ``aging`` 12.4 s and ``aging_fast`` 7.6 s). The
frozen check's M1 item is the ``tool:`` row of ``signoff/pending``: each of the 374 is a new V1
on a cell pin, and the GDS comparison below finds M1 and V0 unchanged.

Setup and hold lie 0.3 and 0.1 ps below release 1.2's. Sign-off's worst setup path runs from
``u_timebase.now[0]`` through a subtractor into ``u_departures.g_entry[6].q[2]`` and its worst
hold path from ``u_departures.g_entry[2].q[42]`` to ``slice_rst_n[3]``. Neither passes a used
spare or a moved pin; both moved by the wires that the router shifted beside them. The paths
through the patch have at least +22 ps in the flow's timing.

The project's checks on this layout (``make checks-eco3``, 10 min 34 s)::

    FLAT PASS  func SS setup +0.032 ns, hold +0.029 ns; func FF hold +0.009 ns
    FLAT PASS  shift SS setup +0.766 ns; shift FF hold +0.009 ns
    SCAN PASS  slice, and the top's 19 chains, longest 2141 flops, 106116 bits compared
    RESET_X PASS  slice and top netlists
    TARGETS PASS: 15 items   (skew across the boundaries 45.9, 40.0, 36.1, 39.1 ps, bound 52.5)
    SPARES PASS: 11 items    (70 used spares listed and connected, every other on its ties)
    GDS PASS: no base layer differs, 12 of 45 layers changed (M2 to M7 and V1 to V6)

The spare check gives the largest distance from a standard cell to a group that still holds each
type: 69.9 um for ``ao222`` (282 left), 56.2 um for ``buf4`` (301 left), 41.0 um for ``inv1`` and
40.4 um for ``and2``, and 17.8 um for the types that the patch did not use.

Not run on this round: the map step's own cases and the equivalence case were run separately
(release_1_3), and no spare flop is used, so the scan chains are release 1.2's.
