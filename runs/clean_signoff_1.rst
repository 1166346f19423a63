clean_signoff_1: make signoff from a fresh clone
================================================

Commit 7c5c88d, cloned into an empty folder with an empty build folder, then ``make signoff``:
both levels rebuilt from the RTL to GDS, the sign-off command on each level (the slice first),
then ``make checks``. The whole make took 45 minutes 41 seconds. The final DEFs of both levels
equal those of the working build byte for byte, so the flow repeats exactly.

An earlier clean make at commit fc8469b passed both sign-off runs but stopped in
``scan-shift-top``: the chain tracer did not know the clock inverter (CKINVDCx20) that timing
repair had put into the ``scan_en`` tree, and took 20 flops of chain 16 for flops with another
scan enable. Commit 7c5c88d teaches the tracer that cell, and the run above is the one that counts.

Sign-off
--------

::

    SIGNOFF PASS pacer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=17796 ... power_mw=50.798 period_ns=1.25 setup_slack_ns=0.10785
             hold_slack_ns=0.016411 timed_endpoints=14616 exceptions=2 excepted_endpoints=0

    PASS  lvs          7 of 7 items passed, 706 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  routing      6 of 6 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pacer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... die_area_um2=1.9199e+05 ... power_mw=248.38 period_ns=1.25
             setup_slack_ns=0.048629 hold_slack_ns=0.010512 timed_endpoints=16736

The ``goals`` check now holds the frozen outline at both levels (17,796 um2 and 191,988 um2) and
passes. The top's static drop is VDD 1.82% and VSS 1.58% (limit 2%), the slice's 0.31% and
0.29%. Scan shift setup at SS is +4.75 ns in the slice and +0.77 ns in the top. The top's DRC
deck ran on 389 of 1,944 windows and the slice's on 40 of 198; other draws are in
``drc_draws_1.rst``.

Own checks
----------

::

    RESET_X PASS   reset_x_slice, reset_x_top
    SCAN chains traced: 19, longest 1909 flops
    SCAN PASS      scan_slice, scan_top
    FLAT setup func SS worst slack 0.048 ns     FLAT hold func FF worst slack 0.011 ns
    FLAT setup shift SS worst slack 0.766 ns    FLAT hold shift FF worst slack 0.011 ns
    pass  top SLVT share %                  7.977  limit 28  of 18190 cells
    pass  clk skew g_slice[0].u_slice across the boundary ps   20.600  limit 62.5
    pass  clk skew g_slice[1].u_slice across the boundary ps   29.100  limit 62.5
    pass  clk skew g_slice[2].u_slice across the boundary ps   29.500  limit 62.5
    pass  clk skew g_slice[3].u_slice across the boundary ps   18.300  limit 62.5
    pass  IR drop worst rail, slice plus top %           2.130  limit 3  0.31 + 1.82
    TARGETS PASS: 15 items

The old level-figure bound is printed beside the boundary figures as information: 50.5, 62.2,
63.0 and 46.6 ps (see ``top_cts_2.rst``). ``make check-cases`` then ran in the same folder, and
each check failed on its bad input, the new late boundary register among them (100.6 ps against
62.5 ps).

``signoff/pending`` was empty for this run.
