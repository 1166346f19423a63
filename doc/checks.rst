Project checks
==============

Sign-off judges most of the pacer. These checks cover what it leaves out: the
reset X simulation, the scan shift through every chain, timing of the top with
its slices flattened, the targets that no sign-off figure measures and, from
release 1.2 on, the spare cells against their plan. They
run with ``make checks``, which ``make signoff`` runs last, because they read
what sign-off wrote for each level (final netlists, parasitics and reports).
``make check-cases`` runs each of them on a bad input that it must fail on.
Neither is a step of ``make ci``. Every check fails when an input is missing,
a line of it can't be read or a tool stops.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - check
     - reads
     - limit
     - bad input (``make check-cases``)
   * - ``reset-x``
     - the RTL from each level's design JSON, or the final netlists with
       ``RESET_X_NETLIST=1`` (the top's run takes the slice netlist too), the
       SRAM models and ``tb/reset_x_tb.sv``
     - no X or Z on ``op_ready``, ``op_done``, ``succ_valid`` (slice) or
       ``cmd_ready``, ``dep_valid``, ``pready``, ``pslverr`` (top) from the
       fourth edge of reset on, through 300 idle cycles and a few commands.
       ``succ_time`` and ``succ_flow`` read 0 while ``succ_valid`` is low,
       also after a reset while the slice holds a flow, and at the top
       ``CMD_COUNT``, ``DEP_COUNT`` and ``REJECT_COUNT`` read 0 before the
       first command
     - the slice RTL with the reset of its init flag removed
       (``tests/cases/reset_x_slice_init_unreset.patch``), and the RTL of
       both levels with the reset left out of the enable of the clock gates of
       their reset register banks
       (``tests/cases/reset_x_gate_without_reset.patch``)
   * - ``scan-shift``
     - the stitched final netlists, traced by ``scripts/scan_chains.py``
       through the slices' own chains, and ``tb/scan_shift_tb.sv``
     - every scan flop on exactly one chain from ``scan_in[k]`` to
       ``scan_out[k]``, one clock a chain, SE from ``scan_en`` through buffers
       and inverters, and every shifted bit equal to the input delayed by the
       chain length and inverted once per flop. A spare flop (``spare_*``)
       whose CLK, D, SI and SE are all on tie nets is left off the chains and
       counted for each module
     - two neighbouring SI nets swapped, which leaves a flop off its chain,
       and a clock gate with SE tied low, both in copies of the slice netlist
       made by ``tests/cases/scan_break.py``. A spare flop whose SE is on
       ``scan_en``, in copies of both levels' netlists made by
       ``tests/cases/scan_spare.py`` (``make case-scan-spare``)
   * - ``flat-timing``
     - both final netlists, sign-off's top SPEF and the slice SPEF on each of
       the four instances, and the top SDC, in ``func`` and ``shift`` at SS
       and FF, one corner a session
     - setup and hold slack not negative
     - a slice SPEF with 2 pF on one flop output
       (``tests/cases/spef_heavy_net.py``), in ``func`` at SS
   * - ``targets-check``
     - both final DEFs, both sign-off reports, the south pin list, and the
       clock arrivals at each slice pin and at the registers across each
       slice boundary from the flat run in ``func`` at SS
     - SLVT 28% of the cells of each level, channels
       12 um, south pins in the listed order from west to east, each slice's
       clock insertion within 62.5 ps (5% of the ``clk`` period) of the
       top's, the registers across each slice boundary clocked within
       62.5 ps of each other, and IR drop of slice and top together 3% per
       rail. With ``TARGETS_SKEW_BOUND`` (``--skew-bound``) that skew must
       also stay within the given bound
     - a top DEF with the easternmost slice moved 6 um east
       (``tests/cases/def_move_slice.py``), and a boundary file with the
       latest register of the first slice clocked 80 ps later
       (``tests/cases/boundary_late_register.py``). For the bound, the same
       register moved to 56 ps after the top's earliest (``--skew 56``), which
       passes the limit and misses 52.5 ps (``make case-targets-bound``)
   * - ``spares-check``
     - each level's final DEF, the spare plan in ``flow/spare_plan.json``,
       and the LEFs of the kit's cells, of the SRAMs and, at the top, of the
       slice, read by ``scripts/check_spares.py``
     - every group holds exactly the plan's cells by master, with the plan's
       tie master. Spare cells make at least ``min_share`` of the routed
       cells, and no routed cell lies further than ``bound_um`` (Manhattan)
       from the nearest group. Every spare input is on a spare tie's net,
       with at most ``tie_max_loads`` loads and spare cells alone on it. No
       spare output is connected, every spare and tie is placed, and the
       spares hold no more SLVT than the plan
     - one whole group taken out (cells, ties and tie nets), and the output
       of one spare inverter joined to a net of other cells, in copies of
       each level's DEF made by ``tests/cases/def_spare_break.py``
       (``make case-spares``)

Notes
-----

- The slice utilization of 52% fixes the outline from the frozen netlist. The
  floorplan check (``make check-slice``) holds it at the floorplan, within 4
  points. The targets check only shows the routed figure, which repair and
  hold buffers raise.

- The clock item adds the slice's own ``clock_latency_ns`` to the arrival of
  ``clk`` at the slice's pin in the flat run, and compares the sum with the
  top's ``clock_latency_ns``.
- The skew item reads the flat run's clock arrivals at the flip-flops and
  latches that launch into a slice's data pins or capture from them, on each
  side of the boundary, and takes the latest of one side against the earliest
  of the other. SRAMs and clock gates are left out, since they are clocked
  early on purpose. The item first added half of each level's
  ``clock_skew_ns`` to the clock item's offset. That figure compares the slice
  with the top's port registers, which are clocked about 35 ps before the
  registers that exchange data with the slices, and takes the slice's latency
  from its own run, about 23 ps below its latency in the top (run
  ``top_cts_2``). It is still printed, as information.
- Where a sign-off report gives one IR figure, that of its worst rail, the
  item adds the two levels' worst rails, an upper bound on the sum for either
  rail. Both reports give one figure at present.
- The chain lengths and polarities are taken from the netlist each time, so
  the scan bench holds no chain length.
- The netlist runs use the kit's RVT cell models, copied at run time under
  their LVT and SLVT names as well, without timing.
- A tie net counts for a spare flop when a TIELO or TIEHI cell drives it or
  the netlist gives the pin a constant (``1'b0``, ``1'b1``). Sign-off's final
  netlist keeps the tie cells and their nets.
- The spare plan check counts as routed cells every instance of the DEF but
  macros (LEF class BLOCK), tap and end cells (``TAPCELL*``, ``PHY_EDGE*``),
  fill and decap (``FILLER*``, ``DECAP*``), and the spares and their ties. A
  group's centre is the centre of the box around its spare cells, its ties
  left out. The check prints the worst cell, its distance and its group.
- A spare input may hang on another group's tie. The check counts such pins
  and passes them.
- A tie net must not take its tie cell's name (``spare_g001_tie2`` drives
  ``spare_g001_tie2_net``), because the final netlist holds both in one
  module, and Icarus and Verilator refuse an instance and a net of the same
  name. The simulator only warns.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels, with no function change, and its
top's clock fix holds the skew across each slice boundary to 52.5 ps, 10 ps
inside the specification's limit. ``make checks-eco2`` runs the checks on
those layouts into ``build/checks_eco2``:

- flat timing of the top with its 1.2 slices, ``func`` and ``shift`` at SS
  and FF,
- the scan shift through every chain at both levels,
- reset X on both final netlists (``RESET_X_NETLIST=1``),
- the targets check with the skew bound of 52.5 ps,
- the spare plan check on both final DEFs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - release 1.2
   * - sign-off runs
     - ``build/signoff/pacer_slice_eco2`` and ``build/signoff/pacer_eco2``
   * - final DEFs
     - ``build/pacer_slice_eco2/final.def`` and ``build/pacer_eco2/final.def``
   * - the slice abstract for the top's spare check
     - ``build/pacer_slice_eco2/pacer_slice.lef``
   * - the top's RTL
     - release 1.1's patched design (``make eco1-src``)

``make check-cases-eco2`` then runs ``case-scan-spare``, ``case-spares`` for
both levels and ``case-targets-bound`` on the same inputs. It reads the
boundary file of the flat run, so it comes after ``make checks-eco2``. Neither
is a step of ``make ci``.

Release 1.3
-----------

Release 1.3 is a metal-only change on the top's spare cells of release 1.2.
Three checks cover what such a change must keep. The list of used spares that
the ECO stage writes (``spares_used.txt``, one line a spare with its instance,
master and patch cell) is given to them as ``SPARES_USED``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - check
     - reads
     - limit
     - bad input
   * - ``gds-compare``
     - release 1.2's top GDS (``GDS_BASE``) and that of release 1.3
       (``GDS_ECO``), both flattened from ``pacer`` and XORed layer by layer
       in 20 um tiles on 4 threads by ``scripts/gds_compare.py``. Labels are
       compared by string and position
     - no shape or label differs on a base layer of the specification's
       metal-only changes (GDS layers 1, 2, 7, 10 to 13, 16 to 19, 88, 97 and
       98) or on the top's power layers (75, 80, 85 and 90), in any datatype.
       Every layer that differs is listed with its polygons and area, also as
       an RST table for the integration notes
     - a copy of the base GDS with one M1 shape of the top moved 4 nm east
       (``tests/cases/gds_move_shape.py``, ``make case-gds-compare``)
   * - ``spares-top`` with ``SPARES_USED``
     - the top's final DEF, the plan, the LEFs and the list, read by
       ``scripts/check_spares.py --used``
     - every listed spare has the listed master, at least one input off the
       ties and its output on a net with a load (a cell input or an output
       port). Every other spare stays on its ties with its output open, and
       the other items hold as in release 1.2
     - a copy of release 1.2's top DEF with two spare nand2 connected
       (``tests/cases/def_spare_use.py``), with a list that leaves one of them
       out and with one that adds a spare still on its ties. The same DEF
       passes with its own list (``make case-spares-used``)
   * - ``scan-shift-top-used``
     - the top's stitched netlist and the list, traced by
       ``scripts/scan_chains.py --used``, then the scan bench
     - as ``scan-shift``. A spare flop that the list names, or whose CLK or D
       is off the ties, must also be on a chain, and the used spare flops on
       the chains are counted
     - a copy of the top netlist whose first spare flop takes the clock and
       data of a chain flop with SI and SE left tied, traced with the list and
       without it, and release 1.2's netlist with a list that names its tied
       spare flop (``tests/cases/scan_spare.py used``). The same flop put onto
       the chain passes (``chained``, ``make case-scan-used``)

The patch step (``scripts/spare_patch.py spares``) refuses a hand-mapped
module in which a cell pin is on a net that the module neither declares nor
takes as a port, since that net would be an open wire of the patch. Its bad
input is the module with one cell input renamed (``make case-eco3-patch``).

With the list the spare check also prints how many spares of each type are
left, and for each type the largest distance from a standard cell to a group
that still holds one. These figures are not judged. Without ``SPARES_USED``
the spare check and the chain trace print the same lines as in release 1.2.

Release 1.2's top GDS holds 158 million polygons and 4.9 million labels once
flattened. Its comparison with itself took 5 min 14 s to 5 min 42 s in three
runs, in at most 1.3 GB. The XOR takes 4 to 5 minutes of that and the labels
about one.

Release 1.4
-----------

Release 1.4 is a metal-only change on release 1.3's free spares, checked as
release 1.3 is (``make checks-eco4``). The used list joins the spares of both
changes, and ``gds-compare`` compares release 1.4's top GDS with release
1.3's. One check is added:

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - check
     - reads
     - limit
     - bad input
   * - ``reset-ports``
     - the top's and the slice's final netlists and SS parasitics, the SDC in
       ``func``, timed by OpenSTA with its clear and preset arcs on
       (``scripts/reset_ports.tcl``)
     - the fall of ``rst_n`` reaches ``cmd_ready`` and ``dep_valid``, and the
       fall of ``presetn`` reaches ``pready``, ``pslverr`` and every bit of
       ``prdata``, within 1,250 ps of the pin at SS. An output with no such
       path fails
     - the same run with a bound of 100 ps (``make case-reset-ports``)

The patch writer (``scripts/eco4_spares.py``) stops on any structure around
its named registers other than the one it maps. Its bad input is release
1.3's netlist with the ``pready`` buffer reading its register's QN directly
(``make case-eco4-spares``). The layout stage's check, which accepts the
spares that release 1.3 connected, fails when they are not listed
(``make case-eco4``). ``make check-cases-eco4`` runs ``case-reset-ports`` and
``case-gds-compare`` on release 1.4's layouts.

Release 1.5
-----------

Release 1.5 is a metal-only change on release 1.4's free spares, checked as
release 1.4 is (``make checks-eco5``). The used list joins the spares of all
three changes, and ``gds-compare`` compares release 1.5's top GDS with release
1.4's. No check is added. The patch writer (``scripts/eco5_spares.py``) stops
on any structure around the main end's hold flag other than the one it maps.
Its bad input is release 1.4's netlist with the flag's set term read from
``main_rst``'s register directly (``make case-eco5-spares``). The proof of the
patch fails with its NAND2 changed to a NOR2 (``make case-eco5-equiv``), and
the layout stage's check fails when the spares of releases 1.3 and 1.4 are not
listed (``make case-eco5``). ``make check-cases-eco5`` runs
``case-reset-ports`` and ``case-gds-compare`` on release 1.5's layouts.

What has been run
-----------------

The checks were run on the real layouts in ``clean_signoff_1``, which is
``make signoff`` from a fresh clone at commit 7c5c88d with an empty build
folder. Both levels gave SIGNOFF PASS (29 items for the slice and 30 for the
top), and ``make checks`` then passed on those layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - check
     - run
     - result in ``clean_signoff_1``
   * - ``reset-x``
     - the RTL of both levels
     - RESET_X PASS for ``reset_x_slice`` and ``reset_x_top``
   * - ``scan-shift``
     - both final netlists, 19 top chains traced (the longest 1,909 flops)
       and the slice's own chains
     - SCAN PASS for ``scan_slice`` and ``scan_top``
   * - ``flat-timing``
     - ``func`` and ``shift`` at SS and FF
     - worst setup +0.048 ns (``func``) and +0.766 ns (``shift``) at SS,
       worst hold +0.011 ns in both modes at FF
   * - ``targets-check``
     - 15 items
     - TARGETS PASS. Top SLVT share 7.98% of 18,190 cells, boundary skew
       20.6, 29.1, 29.5 and 18.3 ps, worst-rail IR drop 2.13% (0.31% slice
       and 1.82% top)

``make check-cases`` then ran in the same folder, and each check failed on its
bad inputs. The record gives one printed figure, the late boundary register
judged at 100.6 ps against 62.5 ps, and keeps no message of the other cases.

The release run ``release_1_0`` repeated all of this from a fresh clone at
commit d466c13, on layouts equal byte for byte to those of
``clean_signoff_1``, with the same results. It also ran ``reset-x`` on the
final netlists of both levels (``RESET_X_NETLIST=1``), which passed, and
``make check-cases``, whose messages it keeps:

========================  ===========================================================
check                     message on the bad input
========================  ===========================================================
``reset-x``               RESET_X FAIL: 23 problems (init flag without reset)
``scan-shift``            SCAN FAIL: 1 problems in the chain structure (SI nets
                          swapped), and 23 problems in the simulation (clock gate
                          with SE tied low)
``flat-timing``           FLAT FAIL: 3 problems (2 pF on one flop output)
``targets-check``         channel 18.000 um against 12, and boundary skew
                          100.600 ps against 62.5
========================  ===========================================================

An earlier clean make at commit fc8469b had stopped in ``scan-shift-top``.
Timing repair had put a clock inverter (CKINVDCx20) into the ``scan_en`` tree,
and the tracer took 20 flops of chain 16 for flops with another scan enable.
The tracer has followed that cell since commit 7c5c88d.

Before ``top_cts_2`` the skew item judged the level-figure bound, which missed
at slices 0 and 3 (71.6 and 69.2 ps). That run balanced the slice clocks. On
its second build the bound would have missed slice 2 by 0.5 ps while the
boundary registers lay within 18 to 30 ps of each other, so the item now
judges those registers.

After the release the reset X bench also checks the register banks that the
reset clears through a clock gate (``reset_x_gate_1``). It had passed on RTL
whose gates leave the reset out of their enable, the failing case of review
finding R10, because no sampled output depended on those banks. It now reads
the top's counters before the first command and holds ``succ_time`` and
``succ_flow`` at 0 while ``succ_valid`` is low, across a reset of a slice that
holds a flow. It fails on that RTL at both levels and passes on the RTL and
on the release netlists.

Not run:

- Reset X on the final netlists (``RESET_X_NETLIST=1``) is not part of
  ``make checks``. It was run on both levels' netlists in ``release_1_0``
  only.
- The scan cases break only the slice netlist, so the tracer's path from the
  top through the slices' chains has no bad input.
- The flat timing case runs in ``func`` at SS only.

Release 1.2 so far
~~~~~~~~~~~~~~~~~~

The checks of release 1.2 have run on its first layouts, before either level
had a whole sign-off run. The netlists and parasitics came from partial
sign-off runs (``--only`` with the parasitics), so the targets check read
stand-in reports, and only its DEF items and its skew lines are real.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - slice
     - top
   * - ``spares-check``
     - SPARES PASS, 33 groups, 462 spares and 132 ties, 3.15% of 14,647
       routed cells, 16.4 um at most from a group
     - SPARES PASS, 314 groups, 4,396 spares and 1,256 ties, 20.00% of
       21,979 routed cells, 17.8 um at most from a group
   * - ``scan-shift``
     - SCAN PASS, 33 spare flops tied off
     - SCAN PASS, 314 spare flops tied off at the top and 33 in the slice
   * - ``reset-x`` (netlists)
     - RESET_X PASS
     - RESET_X PASS
   * - ``flat-timing``
     -
     - FLAT PASS in all four runs, worst setup +0.033 ns (``func``, SS),
       worst hold +0.009 ns (FF)
   * - ``targets-check``
     -
     - boundary skew 45.8, 39.5, 36.3 and 38.7 ps against the bound of
       52.5 ps

Each case failed as it should:

========================  ===========================================================
case                      line printed
========================  ===========================================================
slice, group taken out    FAIL distance to the nearest group 29.3 um at most,
                          bound 18 um (``spare_g013`` taken out)
top, group taken out      FAIL distance to the nearest group 29.4 um at most,
                          bound 18 um (``spare_g167`` taken out)
output on a net           FAIL spare outputs unconnected, 1 connected
                          (``spare_g001_buf2/Y``, at both levels)
SE on ``scan_en``         spare flop spare_g001_flop is on no chain, and its SE
                          not on a tie net (both levels)
skew bound                FAIL clk skew g_slice[0].u_slice across the boundary
                          ps 56.000 limit 62.5 bound 52.5
========================  ===========================================================

Without ``--skew-bound`` the targets check printed the same lines as before
on the same inputs.

Not run:

- ``make checks-eco2`` and ``make check-cases-eco2`` as such, since the
  sign-off runs of release 1.2 (``build/signoff/pacer_slice_eco2`` and
  ``build/signoff/pacer_eco2``) did not exist yet. Without them
  ``make checks-eco2`` stops at the flat timing, which finds no top netlist.
- The targets check on the 1.2 sign-off reports.
