Pacer integration notes
=======================

The pacer top (``pacer``) is a rectangular hard block on ASAP7 at 800 MHz. It
holds four copies of the hardened tree slice (``pacer_slice``), the eight
``fakeram7_2048x39`` macros of the flow table and 12,927 synthesized cells of
its own logic, 18,190 standard cells once routed. These notes give what the
chip integrator needs to place, supply and time it.

The figures come from the release run ``release_1_0`` (runs records), which
rebuilt both levels from a clean checkout and signed them off, except where a
later release's run is named. Paths through
an SRAM, and the power of the SRAMs, rest on the kit's typical-only SRAM views
and are estimates.

Outline
-------

The die is the smallest 1.5:1 rectangle, long edge south, that holds the row
of four slices and is as tall as a slice over an upright flow-table strip. The
derivation is in *Pacer specification*, section *Floorplan*. With the slice at
101.088 x 176.04 um the height binds:

==================  ===================================  ===============
item                sum                                  value
==================  ===================================  ===============
height              5 + 176.04 + 5 + 166.6 + 5           357.64 um
die height          rounded up to the 0.27 um row        357.75 um
die width           1.5 x 357.75, on the 0.054 um site   536.652 um
die area                                                 191,987 um2
core                inset 1.08 um on every side          534.492 x 355.59 um
==================  ===================================  ===============

The slice row needs only 450.4 um, so the 86.3 um of extra width is split
between the west and east ends. The channels between slices stay at 12 um.

Floorplan
---------

.. image:: pacer_placed.png

==========================  ===========================  ===========================  ======
block                       x (um)                       y (um)                       orient
==========================  ===========================  ===========================  ======
slice 0                     48.192 to 149.280            176.710 to 352.750           R0
slice 1                     161.280 to 262.368           176.710 to 352.750           R0
slice 2                     274.368 to 375.456           176.710 to 352.750           R0
slice 3                     387.456 to 488.544           176.710 to 352.750           R0
flow table 0 and 1          5.000 to 55.660              5.040 to 171.640             MY, R0
flow table 2 and 3          55.660 to 106.320            5.040 to 171.640             MY, R0
flow table 4 and 5          430.332 to 480.992           5.040 to 171.640             MY, R0
flow table 6 and 7          480.992 to 531.652           5.040 to 171.640             MY, R0
==========================  ===========================  ===========================  ======

- The slices stand in a row across the north, slice 0 at the west, with their
  ports on their south edge.
- Each flow-table group is two facing pairs. The pins of an SRAM are on its
  west edge, so the west macro of a pair is mirrored and both face a 10 um
  channel between them.
- The top logic fills the middle of the south band, under slices 1 and 2. A
  5 um strip under each slice is kept free of cells so that the port wires
  can reach the slice pins.

Pins
----

Signal pins are 0.024 x 0.192 um at the die edge. South and north pins are on
M5, west and east pins on M4, all on routing tracks.

South edge, west to east, 1.44 um apart, buses from bit 0 at the west:

=============  =====  ======================
port           bits   x (um)
=============  =====  ======================
``cmd_valid``  1      164.652
``cmd_ready``  1      166.092
``cmd_data``   64     167.532 to 258.252
``clk``        1      259.692
``rst_n``      1      261.132
``timebase``   27     262.572 to 300.012
``dep_valid``  1      301.452
``dep_ready``  1      302.892
``dep_data``   48     304.332 to 372.012
=============  =====  ======================

The south order is the transmit scheduler's. It was written from that
block's port list, which sets the command, clock and reset, timebase and
departure pins against it in this order, and it is kept in
``flow/pacer/south_pins.txt``, one port or bus a line from west to east. The
floorplan script places the south pins from that file, and three checks hold
the layout to it: the floorplan check on the placed top (``make check-top``),
the targets check on the routed top, and the pin list of the hand-off views,
which fails when a listed port has no pin or the routed order differs.

A change to the order starts with the transmit scheduler's port list. The
file is edited to match, and ``make signoff`` then rebuilds the top from its
floorplan, since the file is an input of that stage, and signs it off again.
``make views`` writes the new pin list. The slices and the other edges are not
touched.

North edge, above the channel between slices 1 and 2, 0.096 um apart, west to
east:

=============  =====  ======================
port           bits   x (um)
=============  =====  ======================
``pclk``       1      264.396
``presetn``    1      264.492
``psel``       1      264.588
``penable``    1      264.684
``pwrite``     1      264.780
``paddr``      12     264.876 to 265.932
``pwdata``     32     266.028 to 269.004
``prdata``     32     269.100 to 272.076
``pready``     1      272.172
``pslverr``    1      272.268
=============  =====  ======================

West and east edges, level with the gap between the flow table and the slice
row (y from 172.28 to 175.94 um), 0.192 um apart. Each chain enters and leaves
on the edge nearest its slice. ``scan_in[n]`` and ``scan_out[n]`` alternate
from south to north.

======  =================================================
edge    ports, south to north
======  =================================================
west    ``scan_en``, chains 0 to 7 (slices 0 and 1), 16
east    chains 8 to 15 (slices 2 and 3), 17, 18
======  =================================================

Supplies
--------

One supply pair, ``VDD`` and ``VSS``, on M9. Signals route on M1 to M7, and M8
and M9 carry the supply alone.

======  =====  ==========  =========  ==================================
net     layer  width (um)  pitch      strap centres, x (um)
======  =====  ==========  =========  ==================================
VDD     M9     1.6         21.6 um    8.28 + 21.6 k, k = 0 to 24
VSS     M9     1.6         21.6 um    5.08 + 21.6 k, k = 0 to 24
======  =====  ==========  =========  ==================================

The straps run the height of the core (y from 1.07 to 356.68 um). Under them
the grid has M8 straps at the same width and pitch, M7 straps 0.544 um wide
every 10.88 um over the whole die, and the standard M5 and M6 straps and M1 and
M2 rails of the cell rows. The slices join through the M7 straps that cross
their M6 supply pins, and the SRAMs through M5 straps over their M4 pins.

Bumps are planned at 16 um on M9, 50 um apart in both directions for each
rail, with the VSS bumps 25 um east of the VDD bumps. Each bump stands over
the nearest M9 strap of its net. Sign-off feeds every strap along the 16 um
that its bump covers, so the chip's bumps must stand at least that densely
over the straps.

The static drop limit is 3% per rail from the bump to the cells, shared out
as 2.0% for the top and 1.0% for each slice, since the drops of the two levels
add. The drop above the bumps, in the package and the chip's bump layer, is
the chip's and is not part of it.

======  ============  ============  ===========  =========================
rail    top           slice         sum          left of the 3% limit
======  ============  ============  ===========  =========================
VDD     1.82%         0.31%         2.13%        0.87%
VSS     1.58%         0.29%         1.87%        1.13%
======  ============  ============  ===========  =========================

The top draws 248.4 mW at TT in the workload run's activity, 203.2 mW of it in
the four slices (50.8 mW each, from the slice's own sign-off) and most of the
rest in the flow-table SRAMs. Every SRAM figure in it is an estimate.

Clocks and resets
-----------------

=============  ======================================================================
port           at the boundary
=============  ======================================================================
``clk``        main clock, 1.25 ns (10 ns in scan shift). Clocks the slices, the flow
               table and the top logic.
``pclk``       APB clock, 10 ns, asynchronous to ``clk``. Clocks the APB registers
               and their side of the handshake.
``rst_n``      main reset, asserted low asynchronously and released through a
               synchronizer in each clock domain, so its release needs no timing at
               the boundary. Its fall forces ``cmd_ready`` and ``dep_valid`` low at
               once, at any phase of ``clk``.
``presetn``    APB reset, as ``rst_n``. Its fall forces ``pready``, ``pslverr``
               and ``prdata`` low at once, at any phase of ``pclk`` (release 1.4).
``scan_en``    held low in the function, high while the chains shift.
=============  ======================================================================

The insertion delay is the mean arrival of the clock at the top's registers,
measured from the pin. On release 1.5's layout (sign-off's run with
``--record``, ``eco5_round_1``) it is:

=========  ==========  ==========  ==========
clock      SS          TT          FF
=========  ==========  ==========  ==========
``clk``    471 ps      340 ps      265 ps
``pclk``   162 ps      114 ps      87 ps
=========  ==========  ==========  ==========

Release 1.0's ``clk`` arrived 10, 7 and 6 ps earlier at SS, TT and FF.

The port budgets below count from these arrivals, so the chip's clock tree
must deliver the edge at the ``clk`` and ``pclk`` pins that much ahead of its
own registers that talk to the pacer. A slice's registers are clocked 248 ps
(SS) after its own ``clk`` pin in the slice's sign-off, and 263 to 270 ps
after it at the clock slew that the top delivers. The top's tree is balanced
against that: the branch to the top's registers is delayed, and each slice pin gets a
delay cell, until the slice's registers are clocked with the top registers
that exchange data with them. In flat timing at SS the registers across each
slice boundary lie within 18.3 to 29.5 ps of each other. The flow-table SRAMs
are not on a macro tree. Each facing pair has a branch of its own from the
clock net of the nearest slice, with delay buffers between the pair's pins
that bring its edge to the mean arrival at the top's registers. ``scan_en``
reaches its loads through a buffer tree.

Each reset can be asserted alone, in any traffic. *Pacer interface*, section
Resets, gives the behaviour in full. In short:

- Main reset alone. From the first ``clk`` edge after ``rst_n`` falls,
  ``cmd_ready`` and ``dep_valid`` are low and commands in flight are lost.
  Both fall asynchronously with ``rst_n``, so a transmit scheduler that keeps
  running through a main reset of the pacer alone must sample them as
  asynchronous while ``rst_n`` falls, or be reset with ``rst_n``. After the
  release the flow table and the slices are swept, and with ``presetn`` high
  ``cmd_ready`` rises within 2,200 ``clk`` cycles of the first ``clk`` edge at
  which ``rst_n`` is high. The APB side keeps running, shows the reset in
  ``STATUS.main_in_reset``, and keeps ``CTRL``, which takes effect again after
  the sweep.
- APB reset alone. ``CTRL`` returns to 0 for a ``presetn`` pulse of any
  length, so picks stop, and ``pready`` stays low until the release is
  synchronized. From release 1.4 on, ``pready``, ``pslverr`` and ``prdata``
  fall asynchronously with ``presetn``, so an APB master must not sample them
  as a completed access in that window. The main domain keeps accepting
  commands and delivers the departures already queued.

Port budgets
------------

Input and output delays outside the pacer, counted from the insertion delay
above. Hold budgets are 0 ns. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs see 4 fF. Uncertainty is 35 ps for setup and 8 ps for hold on every
clock.

==========================================  =====  ==============  ==============
ports                                       clock  ``func``        ``shift``
==========================================  =====  ==============  ==============
``cmd_valid``, ``cmd_data``, ``cmd_ready``  clk    0.50 ns         4.0 ns
``dep_ready``, ``dep_valid``, ``dep_data``  clk    0.56 ns         4.0 ns
``timebase``                                clk    0.68 ns         4.0 ns
APB inputs and outputs                      pclk   5.0 ns          5.0 ns
``scan_en``, ``scan_in``/``scan_out`` 0-17  clk    0.50 ns         4.0 ns
``scan_in[18]``, ``scan_out[18]``           pclk   4.0 ns          4.0 ns
``rst_n``, ``presetn``                      none   1.25 ns wire    1.25 ns wire
==========================================  =====  ==============  ==============

The resets and the crossings between ``clk`` and ``pclk`` are bounded by
their wire delay alone, one ``clk`` period, and have no hold check. The bound
of ``rst_n`` ends at the clear pins of its synchronizers. From there its fall
reaches ``cmd_ready`` and ``dep_valid`` through the clear of the main
synchronizer's flop and the gates behind it, whatever the phase of ``clk``,
and the fall of ``presetn`` reaches ``pready``, ``pslverr`` and ``prdata`` in
the same way. The timer follows such a path only with its clear arcs switched
on. With them, on release 1.5's layout at SS, ``rst_n`` reaches ``cmd_ready``
and ``dep_valid`` within 509 ps and ``presetn`` reaches the APB outputs within
681 ps of the pin, inside the 1.25 ns bound of the reset pins (``make
reset-ports``, in ``make checks-eco5``).
The top meets these budgets at every corner in both modes: setup +48.6 ps at
SS in ``func`` and +0.77 ns in ``shift``, hold +10.5 ps at FF.

Views
-----

``make signoff`` rebuilds both levels from a clean checkout and signs them
off, and ``make views`` then writes the hand-off views from the routed
databases into ``build/handoff/pacer`` and ``build/handoff/pacer_slice``.
``make check-handoff`` reads every view back: each LEF against the die and the
netlist's ports, each Liberty's ports and its delays from slow to fast, each
mode's SDC against the linked netlist, and the netlist linked with the cell,
SRAM and slice views. It fails on a missing or unreadable view.

=============================  =================================================
file                           content
=============================  =================================================
``pacer.gds``                  full layout with the slices merged, the SRAMs as
                               empty cells of the kit's abstracts
``pacer.lef``                  outline, pins, M9 supply pins and blockages
``pacer_slow.lib``,            boundary timing in ``func``, one corner a file and
``pacer_typical.lib``,         one session a corner, written without the driving
``pacer_fast.lib``             cell of the inputs
``pacer.v``                    final netlist with the scan chains, without fill
                               and tap cells
``pacer_SS.spef`` (TT, FF)     parasitics of the routed top, those of its
                               sign-off run (ASAP7 has one set of extraction
                               rules, so the three are equal)
``pacer_func.sdc``,            the constraints of each mode as the timer reads
``pacer_shift.sdc``            them on the routed top, with each port delay
                               counted from a register clock pin near the mean
                               arrival
``pins.txt``                   the south order of ``flow/pacer/south_pins.txt``,
                               then every pin by edge with layer and position
=============================  =================================================

``build/handoff/pacer_slice`` holds the same files for the slice. Its Liberty
views are the ones that the top was built and signed off with.

The timing views leave out the crossing bounds given with ``-to``, so they
are tighter than sign-off on those paths. The sizes of the files and the lines
of the check are in the run record of ``release_1_0``.

Estimates
---------

- Every arc through an SRAM, in sign-off and in the Liberty views of both
  levels, rests on the kit's typical-only SRAM views. The constraints of
  both levels derate the SRAM cells by 10%, twice the derate of the standard
  cells, in place of real corner views.
- The power of the SRAMs, and so the drop, rests on the same views and on
  the 3 mW per active SRAM of the specification.
- The GDS has no layout inside the SRAMs, which are the kit's abstracts.

Release 1.1
-----------

Release 1.1 changes the top's logic as an ECO of release 1.0's routed top, to keep departures at
their rate through the scrubber's aging round (*Pacer specification*, Aging round). Its figures
come from the release run ``release_1_1``. ``make views`` writes its views into
``build/handoff/pacer_eco1`` by the same rules as release 1.0's, from the ECO's final database
and its sign-off run, and ``make check-handoff`` reads them back as it reads the others. The
slice's views are shared. Against release 1.0's views, in that run:

=============================  =================================================
file                           release 1.1 against release 1.0
=============================  =================================================
``pacer.lef``                  equal, byte for byte
``pins.txt``                   equal, byte for byte
``pacer_func.sdc``,            the same constraints and delays; the delays of
``pacer_shift.sdc``            180 ports, which count from a register clock
                               pin, name another register
                               (``u_issue.g_slice[2].u_queue.barrier[2]`` in
                               place of ``u_flow_table.u_s3.q[39]``), since
                               sign-off's helper picks the pin nearest the mean
                               clock arrival, and the ECO's clock changes moved it
``pacer_slow.lib`` (typical,   the same 267 ports and 470 arcs, with new values:
fast)                          the first ``cell_rise`` values add up to 1.1%
                               more at each corner
``pacer.v``                    changed: 5,185 cells added and 1,394 removed
                               against release 1.0, 448 more scan flops on the
                               two ``clk`` chains (2,141 and 2,046 flops, from
                               1,909 and 1,830)
``pacer_SS.spef`` (TT, FF)     changed with the netlist
``pacer.gds``                  changed inside the outline; the slices and SRAMs
                               are the same
=============================  =================================================

- Unchanged: the module name, the ports, their pins, their order and the outline, so the floorplan
  and the pin list stay as they are. The slices are not touched.
- Timing budgets at the ports are unchanged. Setup at SS in ``func`` is +32.6 ps (from +48.6 ps),
  hold at FF +9.1 ps (from +10.5 ps), and power at TT 249.4 mW (estimate, from 248.4 mW).
- At the ports, ``cmd_ready`` may be held low for up to 32 cycles while a scrubber ``age`` op
  waits for a full slice queue (*Pacer interface*, Throughput and latency), and departures keep
  their rate through aging rounds.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and moves the clock of release 1.1's new flops at the
top, as base-layer changes on the released layouts, with no change of function (*Pacer
specification*, Spare cells). ``make views`` writes its views into ``build/handoff/pacer_slice_eco2``
and ``build/handoff/pacer_eco2`` by the same rules as the earlier releases, each from its own
final database and sign-off run, and the top's views are timed with the 1.2 slice. ``make
check-handoff`` reads them back. Against release 1.0's slice and release 1.1's top, in the
working build of the release commit:

==================================  ======================================================
file                                release 1.2 against the release before
==================================  ======================================================
``pacer_slice.lef``, ``pins.txt``   equal, byte for byte
``pacer_slice_func.sdc``,           equal, byte for byte
``pacer_slice_shift.sdc``
``pacer_slice_slow.lib`` (typical,  the same cell, pins and 192 arcs; delays and
fast)                               transitions within 0.33%, and pin capacitances within
                                    1.6% (``succ_time[21]``, 0.065 fF more, by coupling
                                    to a tie net)
``pacer_slice.v``                   462 spare cells and 132 tie cells added, in 33
                                    groups; no other cell or connection changed
``pacer.lef``, ``pins.txt``         equal, byte for byte
``pacer_func.sdc``,                 the same constraints and delays; the 180 port delays
``pacer_shift.sdc``                 that count from a register clock pin name
                                    ``u_flow_table.u_ram.g_macro[0].u_macro/clk`` in place
                                    of ``u_issue.g_slice[2].u_queue.barrier[2]``, since
                                    the clock fix moved the mean clock arrival
``pacer_slow.lib`` (typical, fast)  the same 269 pins and 470 arcs; the longest clock
                                    tree path is up to 18 ps shorter (3.4%), some setup
                                    constraints of a few ps and the minimum pulse width
                                    of ``clk`` change by up to 1.7%
``pacer.v``                         4,396 spare cells and 1,256 tie cells added, in 314
                                    groups; 19 clock buffers of release 1.1's new flops
                                    resized, moved, regrouped or removed
``*_SS.spef`` (TT, FF)              changed with the netlists
``pacer_slice.gds``, ``pacer.gds``  changed inside the outlines; the SRAMs are the same
==================================  ======================================================

- Unchanged: the module names, the ports, their pins, their order and the outlines, so the
  floorplan, the pin lists and every timing budget at the ports stay as they are.
- Every spare's name starts with ``spare_``. Spares have their inputs tied low through
  ``TIELOx1`` cells and their outputs open, and a spare flop is on no scan chain. They do not
  count as logic of the design, and a check that counts cells or flops must leave them out.
- Setup at SS in ``func`` is +32.6 ps and hold at FF +9.1 ps at the top, as in release 1.1, and
  +107.8 ps and +17.0 ps in the slice. The skew across the slice boundaries is 36.3 to 45.8 ps.
- A later fix on the spares is a metal-only change. *Pacer specification*, Metal-only changes,
  lists the masks that it keeps and the layers that it may redraw.

Release 1.3
-----------

Release 1.3 fixes the late-leaf stall of releases 1.1 and 1.2 (finding C2 of *Pacer design
review*) as a metal-only change of release 1.2's top. The slice is release 1.2's, and ``make
views`` writes the top's views into ``build/handoff/pacer_eco3`` by the same rules, timed with the
1.2 slice. ``make check-handoff`` reads them back and compares the LEF and the pin list with
release 1.2's. Against release 1.2's top, in the working build of the release commit:

==================================  ======================================================
file                                release 1.3 against release 1.2
==================================  ======================================================
``pacer.lef``, ``pins.txt``         equal, byte for byte
``pacer_func.sdc``,                 equal, byte for byte
``pacer_shift.sdc``
``pacer_slow.lib`` (typical,        the same cell, pins and 470 arcs; delays within 1.6%,
fast)                               transitions within 4.7%, constraints within 1.4 ps;
                                    ``scan_out[18]`` gains 6.6 fF of pin capacitance from
                                    wires that the router moved beside it
``pacer.v``                         the same instances; 70 spare cells take connections
                                    and 83 input pins of release cells move to other nets
``*_SS.spef`` (TT, FF)              changed with the wires
``pacer.gds``                       M2 to M7 and V1 to V6 redrawn; every base layer, V0,
                                    M1 and V7 to M9 unchanged (``make gds-compare``)
==================================  ======================================================

- At the ports the rule differs from release 1.2 only in the departure rate after a long hold.
  No ``age`` op blocks a pick, so with a flow due and picks allowed no more than 11 cycles pass
  without a departure, after a hold too (*Pacer interface*, Departures). The commands, the
  registers and the other rates are those of release 1.2.
- The masks that release 1.3 changes are M2 to M7 and V1 to V6. The base layers, V0, M1 and the
  power layers V7 to M9 are release 1.2's.
- The 70 used spares keep their names (``spare_g<NNN>_<cell>``). Every other spare stays tied,
  with its output open (*Pacer specification*, Spare cells). No spare flop is used, so the scan
  chains and the clock tree are release 1.2's.
- Setup at SS in ``func`` is +32.3 ps and hold at FF +9.0 ps at the top (release 1.2: +32.6 and
  +9.1 ps). The skew across the slice boundaries is 36.1 to 45.9 ps.

Release 1.4
-----------

Release 1.4 mends two reset faults at the APB port as a metal-only change of release 1.3's top.
The slice is release 1.2's, and ``make views`` writes the top's views into
``build/handoff/pacer_eco4``, timed with the 1.2 slice. ``make check-handoff`` reads them back
and compares the LEF and the pin list with release 1.3's. Against release 1.3's top, in the
clean build of the release run (``release_1_4``):

==================================  ======================================================
file                                release 1.4 against release 1.3
==================================  ======================================================
``pacer.lef``, ``pins.txt``         equal, byte for byte
``pacer_func.sdc``,                 equal, byte for byte
``pacer_shift.sdc``
``pacer_slow.lib`` (typical,        the same cell, pins and 470 arcs. ``pready``,
fast)                               ``pslverr`` and ``prdata`` leave up to 418 ps later at
                                    SS (``pready``, 812 ps) and 255 ps later at FF, through
                                    the spare gates and their wires, and gain up to 1.4 fF
                                    of pin capacitance. The APB inputs' constraints move by
                                    up to 4.9 ps, ``scan_out[18]`` leaves up to 23 ps later,
                                    and every other value moves by 1.4 ps or 0.4 fF at most
``pacer.v``                         the same instances; 43 more spare cells take
                                    connections and 41 more input pins of release cells
                                    move to other nets
``*_SS.spef`` (TT, FF)              changed with the wires
``pacer.gds``                       M2 to M7 and V1 to V6 redrawn; every base layer, V0,
                                    M1 and V7 to M9 unchanged (``make gds-compare``)
==================================  ======================================================

- At the ports, ``pready``, ``pslverr`` and ``prdata`` fall at once with ``presetn``, so no APB
  access completes at a ``pclk`` edge at which ``presetn`` is low, and a main-domain read that a
  main reset catches completes with the value that the main end sampled, or with ``pslverr``
  and ``prdata`` 0 (*Pacer interface*, Access rules). Everything else is release 1.3's.
- The masks that release 1.4 changes are M2 to M7 and V1 to V6. The base layers, V0, M1 and the
  power layers V7 to M9 are release 1.3's.
- The 113 spares used by releases 1.3 and 1.4 keep their names. Every other spare stays tied,
  with its output open. No spare flop or clock buffer is used, so the scan chains and the clock
  tree are release 1.3's.
- Setup at SS in ``func`` is +32.3 ps and hold at FF +9.0 ps at the top, as in release 1.3. The
  skew across the slice boundaries is 36.8 to 46.6 ps.

Release 1.5
-----------

Release 1.5 mends the handshake's reset as a metal-only change of release 1.4's top. After an
APB reset too, the main end of the handshake stays in reset until the ``pclk`` end's reset has
reached it. The slice is release 1.2's, and ``make views`` writes the top's views into
``build/handoff/pacer_eco5``, timed with the 1.2 slice. ``make check-handoff`` reads them back
and compares the LEF and the pin list with release 1.4's.

Against release 1.4's top, in the clean build of the release run (``release_1_5``):

==================================  ======================================================
file                                release 1.5 against release 1.4
==================================  ======================================================
``pacer.lef``, ``pins.txt``         equal, byte for byte
``pacer_func.sdc``,                 equal, byte for byte
``pacer_shift.sdc``
``pacer_slow.lib`` (typical,        the same cell, pins and 470 arcs, every value within
fast)                               0.31% (``prdata[11]`` leaves up to 1.1 ps later at SS)
``pacer.v``                         the same instances; one more spare cell
                                    (``spare_g265_nand2``) takes connections and one more
                                    input pin of a release cell moves to its output
``*_SS.spef`` (TT, FF)              changed with the wires
``pacer.gds``                       M2 to M6 and V1 to V5 redrawn; every base layer, V0,
                                    M1 and V6 to M9 unchanged (``make gds-compare``)
==================================  ======================================================

- At the ports, ``CTRL``'s main copy stays 0 after a ``presetn`` pulse of any length until
  ``CTRL`` is written again, and a read set up just after ``presetn`` rises waits one state less
  in some phases (*Pacer interface*, Access rules). Everything else is release 1.4's.
- The masks that release 1.5 changes are M2 to M6 and V1 to V5. The base layers, V0, M1 and
  V6 to M9 are release 1.4's.
- The 114 spares used by releases 1.3 to 1.5 keep their names. Every other spare stays tied,
  with its output open. No spare flop or clock buffer is used, so the scan chains and the clock
  tree are release 1.4's.
- Setup at SS in ``func`` is +32.3 ps and hold at FF +9.0 ps at the top, as in release 1.4. The
  skew across the slice boundaries is 37.0 to 46.8 ps.
