Project checks
==============

Sign-off judges most of the pacer. These checks cover what it leaves out: the
reset X simulation, the scan shift through every chain, timing of the top with
its slices flattened, and the targets that no sign-off figure measures. They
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
       chain length and inverted once per flop
     - two neighbouring SI nets swapped, which leaves a flop off its chain,
       and a clock gate with SE tied low, both in copies of the slice netlist
       made by ``tests/cases/scan_break.py``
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
       rail
     - a top DEF with the easternmost slice moved 6 um east
       (``tests/cases/def_move_slice.py``), and a boundary file with the
       latest register of the first slice clocked 80 ps later
       (``tests/cases/boundary_late_register.py``)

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
