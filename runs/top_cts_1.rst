Top clock tree and the SRAM clock pins
======================================

We built the top's clock tree on the placed top with the slice's own routed
views, which give the slice's internal clock latency as its clock tree path
(234 ps at SS and 132 ps at FF, midway between min and max at the sharpest
slew). The tree builder balances the slice clock pins against that insertion
delay by itself, so the slices came out within a few picoseconds of the mean
arrival at the top's registers. The flow-table SRAMs needed three tries.

Slack is at SS in ``func`` with placement parasitics, hold at FF, after the
repair that follows the second reading of the constraints on the built tree.
The arrival figures are the late clock arrival at a pin, less the mean arrival
at the top's registers.

SRAMs on the nearest leaf
-------------------------

The SRAM clock pins are taken off the clock net before the tree is built, so
that the tree builder does not give them a macro tree of their own. The first
script hung each pin on the leaf net whose driver stood nearest. All clock pins
of the SRAMs sit at the top of their pin edge, in the gap under the slice row,
and the top's registers are in the middle of the south band. The nearest leaf
drivers were 15 to 193 um away, and the leaf buffers drove that wire alone::

   top_post_cts: u_flow_table.u_ram.g_macro\[7\].u_macro/clk on clknet_leaf_56_clk, 192.9 um from its driver
   latency slow u_flow_table.u_ram.g_macro[7].u_macro/clk 1005.9 (+529.7)

Every SRAM was clocked 350 to 530 ps late. Hold into the SRAMs (50 ps at every
corner) then took the repair's whole buffer allowance::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7372 buffers

Pair branches from the nearest early tree net
---------------------------------------------

The two SRAMs of a facing pair have their clock pins 10 um apart across the
pin channel, so each pair got one branch: a buffer between the pins, fed from
the nearest tree net that arrives at least 40 ps before the register mean, and
delay buffers in front of the pins until the pair reaches that mean at SS. The
SRAMs came within -26 to +10 ps at SS and the repair needed 884 hold buffers.

The top was then rebuilt on a newer RTL and newer slice views. The tree was
better balanced, no leaf or leaf parent near the SRAMs arrived 40 ps early, and
every pair took the root net 281 to 350 um away. The long wire is slow on the
placement estimate and fast once extracted, so the delay stages were too few::

   top_post_cts: pair 3 on clknet_0_clk (349.5 um), 1 delay stages, clock at 509.4 for a mean of 438.0
   latency slow u_flow_table.u_ram.g_macro[4].u_macro/clk 386.0 (-135.1)
   ram_clock_39450/A                     320.00  414.42  -94.42 (VIOLATED)

Pair branches from the slice clock nets
---------------------------------------

Each slice clock pin stands a few micrometres above the SRAM pairs under it and
is clocked a whole slice insertion delay before the top's registers. Each pair
now taps the clock net of the nearest slice, with a ``BUFx12f`` beside the
slice pin that drives the wire to the pair, and ``BUFx4`` delay stages between
the pair's pins. The branch's delay is then in cells, and the estimate before
routing holds.

==============================  ================  ================  ================
figure                          nearest leaf      early tree net    slice clock net
==============================  ================  ================  ================
SRAM clock vs mean at SS        +353 to +530 ps   -26 to +10 ps     -34 to -12 ps
SRAM clock vs mean at FF        +136 to +470 ps   -15 to +5 ps      -24 to -10 ps
hold buffers after the tree     7,372 (limit)     884               648
WNS at SS, func                 -447.9 ps         +19.1 ps          +27.6 ps
worst hold at FF                -184.7 ps         +8.4 ps           +10.0 ps
slew misses after routing       not routed        4 (rebuilt top)   none
==============================  ================  ================  ================

The first two columns are on the RTL and slice views of the first run, and the
last on the final ones, with the crosstalk buffering of the router turned off
(see the routing record). The middle column's approach gave the root-net tap
above after the rebuild.

Slices and the rest of the tree
-------------------------------

The clk tree has 383 buffers and ends at 3,751 sinks. The tree builder reports
a spread of 221 to 493 ps, in which the early end is the four slice pins:

======  ==================  =========================  ==================
corner  register mean       slice pin + view           vs mean
======  ==================  =========================  ==================
SS      437.2 ps            192.8 to 206.5 + 234.3     -10.2 to +3.5 ps
FF      244.0 ps            112.2 to 124.3 + 132.0     +0.3 to +12.4 ps
======  ==================  =========================  ==================

These are the routed and extracted figures of the final top. ``scan_en``
reaches its 3,864 loads through a tree of 439 buffers in 19 levels, with at
most 32 loads on a net.

Not judged
----------

- The slice clock nets now also carry a buffer input each for the SRAM
  branches. The slice arrival moved by under 2 ps.
- The ``flow`` mode, with ``scan_en`` free at 1.25 ns, misses by up to 85 ps
  after the tree, always on ``scan_en`` paths. Neither sign-off mode has such a
  path, since ``func`` holds ``scan_en`` at 0 and ``shift`` runs at 10 ns.

Commands
--------

::

   make cts-top
   grep -E "^latency" build/pacer_top/cts_timing_func.log
