Project checks
==============

Sign-off judges most of the pacer. These checks cover what it leaves out: the
reset X simulation, the scan shift through every chain, timing of the top with
its slices flattened, and the targets that no sign-off figure measures. They
run with ``make checks``, and ``make check-cases`` runs each of them on a bad
input that it must fail on. Every check fails when an input is missing, a line
of it can't be read or a tool stops.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - check
     - reads
     - limit
     - seen to fail on
   * - ``reset-x``
     - the RTL from each level's design JSON, or the final netlists with
       ``RESET_X_NETLIST=1``, and ``tb/reset_x_tb.sv``
     - no X or Z on ``op_ready``, ``op_done``, ``succ_valid`` (slice) or
       ``cmd_ready``, ``dep_valid``, ``pready``, ``pslverr`` (top) from the
       fourth edge of reset on, through 300 idle cycles and a few commands
     - the slice RTL with the reset of its init flag removed
       (``tests/cases/reset_x_slice_init_unreset.patch``): ``succ_valid``
       unknown after reset
   * - ``scan-shift``
     - the stitched final netlists, traced by ``scripts/scan_chains.py``,
       and ``tb/scan_shift_tb.sv``
     - every scan flop on exactly one chain from ``scan_in[k]`` to
       ``scan_out[k]``, one clock a chain, SE from ``scan_en``, and every
       shifted bit equal to the input delayed by the chain length and
       inverted once per flop
     - two neighbouring SI nets swapped (a flop left off its chain), and a
       clock gate with SE tied low (unknown bits on every chain), both made
       by ``tests/cases/scan_break.py``
   * - ``flat-timing``
     - both final netlists, the top SPEF and the slice SPEF on each of the
       four instances, and the top SDC, in ``func`` and ``shift`` at SS and
       FF, one corner a session
     - setup and hold slack not negative
     - a slice SPEF with 2 pF on one flop output
       (``tests/cases/spef_heavy_net.py``): setup slack of -15.6 ns
   * - ``targets-check``
     - both final DEFs, both sign-off reports, the south pin list and the
       clock arrival at each slice from the flat timing run
     - SLVT 28% of the cells of each level, channels
       12 um, south pins in the listed order from west to east, each slice's
       clock insertion within 62.5 ps (5% of the ``clk`` period) of the
       top's, the registers across each slice boundary clocked within
       62.5 ps of each other, and IR drop of slice and top together 3% per
       rail
     - a top DEF with the easternmost slice moved 6 um east
       (``tests/cases/def_move_slice.py``): an 18 um channel; a boundary
       file with one slice register clocked 80 ps later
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
  from its own run, about 23 ps below its latency in the top (record
  ``top_cts_2``). It is still printed, as information.
- Where a sign-off report gives one IR figure, it is taken for every rail, so
  the sum is an upper bound.
- The chain lengths and polarities are taken from the netlist each time, so
  the scan bench holds no chain length.
- The netlist runs use the kit's RVT cell models, copied at run time under
  their LVT and SLVT names as well, without timing.

What has been run
-----------------

- ``reset-x`` passes on the slice RTL. The top has no design JSON yet, so its
  run fails as it should.
- ``scan-shift``, ``flat-timing`` and ``targets-check`` were run only on small
  stitched stand-ins, a hand-written SPEF and stand-in DEFs and reports made
  under ``build/``, since no level has a stitched, routed or signed-off
  database yet. On those they passed, and each failed on its bad input.
  Against the real design they fail for want of inputs until the levels are
  routed and signed off.
