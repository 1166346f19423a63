release_1_0: release run from a fresh clone
===========================================

Release 1.0 is commit d466c13. We cloned it into an empty folder with an empty
build folder and ran, one after the other:

========================================================================  ======  ===========
command                                                                   result  time
========================================================================  ======  ===========
``make signoff`` (both levels to GDS, sign-off on each, ``make checks``)  pass    41 min 25 s
``make check-cases``                                                      pass    20 s
``make reset-x RESET_X_NETLIST=1`` (final netlists of both levels)        pass    3 s
``make views``                                                            pass    22 s
``make check-handoff``                                                    pass    43 s
``make case-pin-list case-handoff-sdc``                                   pass    14 s
``signoff run signoff/pacer_slice.toml --release``                        PASS    3 min 14 s
``signoff run signoff/pacer.toml --release``                              PASS    21 min 33 s
``make doc-routed-image-top doc-image-top doc-routed-image-slice``        pass    25 s
========================================================================  ======  ===========

Each sign-off run had a folder of its own under ``build/signoff``. The final DEFs of both levels
are byte for byte those of ``clean_signoff_1`` and of the working build, so the flow repeated the
layout exactly a third time. ``signoff/pending`` was empty.

Sign-off
--------

The verdicts of ``make signoff`` and of the two release runs are the same::

    SIGNOFF PASS pacer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pacer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release run of the top::

    PASS  bench        14 of 14 items passed, 70 s
    PASS  slack        42 of 42 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 337 s
            note: survivor 9 (all): rtl/pacer_flow_table.sv:258: bit 22 of the value after
                  'if (s1_macro == MB'(i)) begin' stuck at 1, in the logic of u_flow_table.s1_pending_word
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  routing      6 of 6 items passed, 880 s
    PASS  drc          3 of 3 items passed, 1290 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
            note: 744101 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: bench_cycles_per_command=2 bench_cycles_per_departure=3.783 synth_cells=12927
             power_mw=248.38 setup_slack_ns=0.048629 hold_slack_ns=0.010512

Release run of the slice::

    PASS  mutants      2 of 2 items passed, 150 s
            note: survivor 26 (all): rtl/pacer_slice.sv:105: init_address[3] inverted ...
            note: survivor 109 (control): rtl/slice_leaf_lane.sv:49: 'write & target' stuck at 1 ...
    PASS  drc          3 of 3 items passed, 173 s
    PASS  ir           2 of 2 items passed, 191 s
    figures: bench_cycles_per_op=2 bench_op_latency_cycles=9 synth_cells=10060 power_mw=50.798
             setup_slack_ns=0.10785 hold_slack_ns=0.016411

=====================================  ==================  ==================
figure                                 ``pacer_slice``     ``pacer``
=====================================  ==================  ==================
setup at SS, ``func``                  +107.9 ps           +48.6 ps
setup at SS, ``shift``                 +4.75 ns            +0.77 ns
hold at FF                             +16.4 ps            +10.5 ps
static drop VDD, VSS                   0.31%, 0.29%        1.82%, 1.58%
power at TT (estimate)                 50.8 mW             248.4 mW
``clk`` insertion at SS, TT, FF        248, 178, 138 ps    461, 333, 259 ps
``pclk`` insertion at SS, TT, FF                           161, 113, 86 ps
cells, synthesized and routed          10,060, 14,647      12,927, 18,190
mutants caught, all and control        96.7%, 95%          96.7%, 100%
coverage, lines and branches           100%, 100%          100%, 99.6%
=====================================  ==================  ==================

The release draws the same mutants as ``bench_mutants_2`` (slice) and ``bench_mutants_1`` (top).
Slice mutants 26 and 109 and top mutant 9 survive, as those records say.

DRC draws
---------

The deck of each release run took its default draw of windows, 389 of 1,944 on the top and 40 of
198 on the slice, and found no marker beyond the rules that stock blocks break. On the same
layouts ``drc_draws_1`` passed two more draws of the top (seeds 2 and 3) and one more of the
slice (seed 2). The overlap between draws is not known, so the top's three draws cover 389 to
1,167 of its windows and the slice's two 40 to 80.

Own checks
----------

``make checks`` in ``make signoff``::

    RESET_X PASS   reset_x_slice, reset_x_top (RTL)
    SCAN chains traced: 4, longest 808 flops     SCAN PASS scan_slice
    SCAN chains traced: 19, longest 1909 flops   SCAN PASS scan_top
    FLAT PASS      func SS, func FF, shift SS, shift FF
    pass  clk skew g_slice[0].u_slice across the boundary ps    20.600  limit 62.5
    pass  clk skew g_slice[1].u_slice across the boundary ps    29.100  limit 62.5
    pass  clk skew g_slice[2].u_slice across the boundary ps    29.500  limit 62.5
    pass  clk skew g_slice[3].u_slice across the boundary ps    18.300  limit 62.5
    pass  IR drop worst rail, slice plus top %           2.130  limit 3  0.31 + 1.82
    TARGETS PASS: 15 items

``make reset-x RESET_X_NETLIST=1`` ran the reset X bench on the final netlists of both levels
(``RESET_X PASS slice``, ``RESET_X PASS top``). ``make check-cases`` failed every check on its bad
input::

    RESET_X FAIL: 23 problems                      (slice init flag without reset)
    SCAN FAIL: 1 problems in the chain structure   (two SI nets swapped)
    SCAN FAIL: 23 problems                         (clock gate with SE tied low)
    FLAT FAIL: 3 problems                          (2 pF on one flop output)
    FAIL  channel g_slice[2].u_slice to g_slice[3].u_slice um    18.000  limit 12
    FAIL  clk skew g_slice[0].u_slice across the boundary ps   100.600  limit 62.5

Hand-off views
--------------

``make views`` wrote these files. The SPEFs are those of the sign-off runs, which judged the same
DEFs.

=========================  =============  ===============================  =============
``build/handoff/pacer``    bytes          ``build/handoff/pacer_slice``    bytes
=========================  =============  ===============================  =============
``pacer.gds``              108,381,540    ``pacer_slice.gds``              22,749,900
``pacer.lef``              45,692         ``pacer_slice.lef``              17,915
``pacer.v``                2,265,586      ``pacer_slice.v``                1,844,184
``pacer_slow.lib``         627,898        ``pacer_slice_slow.lib``         257,781
``pacer_typical.lib``      620,890        ``pacer_slice_typical.lib``      254,801
``pacer_fast.lib``         625,105        ``pacer_slice_fast.lib``         253,143
``pacer_SS.spef``          35,996,467     ``pacer_slice_SS.spef``          23,719,215
``pacer_TT.spef``          35,996,467     ``pacer_slice_TT.spef``          23,719,215
``pacer_FF.spef``          35,996,467     ``pacer_slice_FF.spef``          23,719,215
``pacer_func.sdc``         113,398        ``pacer_slice_func.sdc``         44,643
``pacer_shift.sdc``        113,579        ``pacer_slice_shift.sdc``        44,738
``pins.txt``               6,376          ``pins.txt``                     2,259
=========================  =============  ===============================  =============

The lines of ``make check-handoff``, with no fault::

    lef pacer_slice: 101.088 x 176.040 um, die 101.088 x 176.040 um
    lef pacer_slice: 95 signal pins
    lib pacer_slice_slow: first cell_rise values add up to 34882.24
    lib pacer_slice_typical: first cell_rise values add up to 24469.69
    lib pacer_slice_fast: first cell_rise values add up to 18576.92
    link pacer_slice: 14656 instances, 0 masters without a view
    sdc pacer_slice_func: clk period 1250.000000 ps, scan_en held as the mode needs, 188 port delays
    sdc pacer_slice_shift: clk period 10000.000000 ps, scan_en held as the mode needs, 188 port delays
    lef pacer: 536.652 x 357.750 um, die 536.652 x 357.750 um
    lef pacer: 267 signal pins
    lib pacer_slow: first cell_rise values add up to 111311.71
    lib pacer_typical: first cell_rise values add up to 78842.78
    lib pacer_fast: first cell_rise values add up to 60320.03
    link pacer: 18202 instances, 0 masters without a view
    link pacer: 4 copies of pacer_slice
    sdc pacer_func: clk period 1250.000000 ps, scan_en held as the mode needs, 526 port delays
    sdc pacer_shift: clk period 10000.000000 ps, scan_en held as the mode needs, 526 port delays

The pin list of the routed top passed against ``flow/pacer/south_pins.txt`` (267 pins: 145
south, 83 north, 19 west, 20 east). Its case failed without ``cmd_data[5]``, and the constraints
check failed on a slice SDC with a 1,300 ps period and on one without its case analysis.

CI
--

``.ci/run`` in another fresh clone of the same commit, with an empty home folder::

    PASS function-slice            39s
    PASS function-top             140s
    PASS range-2048                10s
    PASS ci-place                  76s
    PASS equiv-slice               11s
    PASS place-top                 66s
    PASS early-top                 87s
    PASS check-top                  1s
    8 passed, 0 failed

It took 7 min 11 s. ``early-top`` now reads the top that CI places (taps judged, ``SIGNOFF
PARTIAL`` with 5 passed), ``check-top`` printed ``TOP FLOORPLAN PASS`` and ``range-2048`` printed
``range: 8 commands, 5 rejected, 3 departures`` and ``BENCH PASS``.

Pictures
--------

The routed pictures of both levels made from the release layouts equal the committed ones pixel
for pixel. The placed picture of the top in *Pacer integration notes* was older than the final
placement and was replaced.

Not run
-------

- DRC on every window of either die. The draws above are what was run.
- Reset X on the final netlists is not part of ``make checks`` and ran only here.
- The hand-off views were not read by any tool outside this project's checks.

Release summary
---------------

This summary stood in the README until release 1.3 work began.

Release 1.0 is commit ``d466c13``. Its release run (runs/release_1_0.rst)
rebuilt both levels from a fresh clone with an empty build folder. The RTL is frozen at commit
``252ad38`` (the last change under ``rtl/``), with the outlines below.

- ``pacer_slice`` is signed off: ``make signoff`` and ``signoff run --release`` both give
  ``SIGNOFF PASS`` (29 passed).
- ``pacer`` is signed off: both give ``SIGNOFF PASS`` (30 passed), after the slice's.
- ``make checks`` passes on those layouts: reset X at both levels, scan shift through every chain,
  flat timing in ``func`` and ``shift`` at SS and FF, and the targets check. Reset X also passes on
  the final netlists of both levels. ``signoff/pending`` is empty.
- The hand-off views of both levels are built by ``make views`` and read back by
  ``make check-handoff`` without a fault.
- DRC with eight more seeds on the top and four more on the slice passes too, with no marker
  beyond the rules that stock blocks break. The nine draws of the top cover 1,463 of its 1,944
  windows and the five of the slice 74 of its 198 (runs/drc_draws_1.rst to runs/drc_draws_3.rst,
  on the same layouts). No run covered a whole die.
- The layouts equal byte for byte those of the earlier clean run at commit ``7c5c88d``
  (runs/clean_signoff_1.rst).
- After the release the reset X check was made to catch register banks whose clock gates ignore
  the reset (runs/reset_x_gate_1.rst). Its bench is newer than the release commit, and it passes
  on the release's RTL and netlists.
- Also after the release, the top bench gained directed cases and the reference model ages
  long-idle words (runs/bench_mutants_4.rst to runs/bench_mutants_6.rst). With it, a whole
  sign-off run of the top at commit ``0e66c11`` on the release layout gives ``SIGNOFF PASS`` (30
  passed), and the top's run in release_1_1 passes too.
