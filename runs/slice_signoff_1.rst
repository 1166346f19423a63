Slice timing at sign-off
========================

We finished the routed slice (fill, final DEF, GDS) and ran the sign-off checks slack,
electrical and clocks on it, which extract the wires afresh and time every mode at SS, TT and FF.
Three runs followed one another.

Scan port buffers
-----------------

The first run passed slack and clocks, and failed electrical::

   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3]

The ports were buffered at the start of placement, while the RTL still tied the scan outputs
low, and the stitch script then wired the last flop of each chain straight to its port. The
stitch script now puts a buffer of its own at each scan output, and behind each scan input that
has none, and starts each chain at the output of that buffer.

Hold on a scan input
--------------------

With the port buffers in place, the second run failed hold by up to 10 ps at every corner on one
scan input, in both modes::

   fail hold/func/FF: -0.009653 ns (at least 0), scan_in[0] to u_pairs_e2.q[9]$_DFF_P_/SI

The flow's own routed timing had read +10.7 ps of hold on the same database, so sign-off's
extraction and clock arrivals put this short path about 20 ps lower. The capture flop sits behind
a clock gate and gets its edge 21 ps after the mean arrival from which the port delay counts. We
raised ``HOLD_SLACK_MARGIN`` from 10 to 25 ps, so that the flow leaves that much in hand. The
real cause was found later: the new port buffers had names that the extracted parasitics did not
match, so their nets had no wires at sign-off (``slice_signoff_2.rst``).

Result
------

==============================  ==================  ==================  ==================
Figure                          First run           Second run          Third run
==============================  ==================  ==================  ==================
Hold margin of the flow         10 ps               10 ps               25 ps
Setup slack (sign-off)          +39.5 ps            passed              +107.9 ps
Hold slack (sign-off)           +10.9 ps            -9.7 ps             +2.2 ps
slack (36 items)                passed              failed 6            passed
electrical (13 items)           failed 1            passed              passed
clocks (10 items)               passed              not run             passed
Hold buffers (tree, route)      1,108 and 802                           2,621 and 1,046
Cells (no taps)                 13,193                                  14,647
Router violations               0                   0                   0
==============================  ==================  ==================  ==================

In the third run the worst setup path at func/SS is the leaf read again, from a leaf SRAM to the
pair results (E2), and the worst hold is at FF. The flow's own routed timing read +99.7 ps of setup
and +17.9 ps of hold, so sign-off read hold 16 ps lower again. The hold margin stays thin, and a
later change that loses more than 2 ps of hold near the scan ports will show here first.

Sign-off notes that every path touching the SRAMs is an estimate, because their timing views are
typical only.

Not run: every other check of the sign-off, among them equivalence, crossings, the grid and drop,
DRC and LVS, and gate-level simulation with the stitched chains.
