Pacer integration notes
=======================

The pacer top (``pacer``) is a rectangular hard block on ASAP7. It holds four
copies of the hardened tree slice (``pacer_slice``), the eight
``fakeram7_2048x39`` macros of the flow table and about 12,800 synthesized
cells of its own logic. The chip integrator needs the outline, the pins, the
supplies, the clocks and resets and the views below.

Figures here come from the routed top, read with the routed slice's own
abstract and timing views. Figures marked as placed come from the placed top
with early slice views.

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

South edge, west to east, 1.44 um apart. The order is kept in
``flow/pacer/south_pins.txt``, and buses run from bit 0 at the west:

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

The static drop of the placed top was estimated at 0.52% on VDD and 0.48%
on VSS, fed from 16 um bumps on a 50 um grid over the M9 straps. Sign-off
is fed from the same bumps, each over the nearest M9 strap of its net, with
the VSS grid 25 um east of the VDD grid. Its share of
the drop budget is given in *Pacer specification*, section *Power grid*. The
estimate holds only for a feed at least that dense.

Clocks and resets
-----------------

=============  ======================================================================
port           at the boundary
=============  ======================================================================
``clk``        main clock, 1.25 ns (10 ns in scan shift). Clocks the slices, the flow
               table and the top logic.
``pclk``       APB clock, 10 ns, asynchronous to ``clk``.
``rst_n``      asserted low asynchronously, released through a synchronizer in each
               clock domain, so its release needs no timing at the boundary.
``presetn``    as ``rst_n``, for the APB side.
``scan_en``    held low in the function, high while the chains shift.
=============  ======================================================================

The ``clk`` tree is balanced against the slices' own insertion delay. Their
timing views give it as the clock tree path of the slice ``clk`` pin, and nearly
all of a slice's registers sit near the longest path (263 to 270 ps at SS, at
the clock slew that the top delivers). After the tree is built, the branch to
the top's registers is delayed, and each slice pin gets a delay cell, until the
slice's registers are clocked with the top registers that exchange data with
them. In flat timing at SS the slices come 4 to 7 ps before those registers.
The flow-table SRAMs are not on a macro tree. Each facing pair has a branch of
its own from the clock net of the nearest slice, with delay buffers between the
pair's pins that bring its edge to the mean arrival at the top's registers.
``scan_en`` reaches its loads through a buffer tree.

Input and output budgets are those of *Pacer specification*, section *Sizes
and budgets*. They count from the mean arrival of ``clk`` or ``pclk`` at the
top's registers, so the integrator balances the chip clock to that arrival.

Views
-----

``make views`` writes the hand-off views of both levels from the routed
databases into ``build/handoff/pacer`` and ``build/handoff/pacer_slice``, and
``make check-handoff`` reads them back.

=============================  =================================================
file                           content
=============================  =================================================
``pacer.gds``                  full layout with the slices merged, the SRAMs as
                               empty cells of the kit's abstracts
``pacer.lef``                  outline, pins, M9 supply pins and blockages
``pacer_slow.lib``,            boundary timing in ``func``, one corner a file,
``pacer_typical.lib``,         written without the driving cell of the inputs
``pacer_fast.lib``
``pacer.v``                    final netlist with the scan chains, without fill
                               and tap cells
``pacer_SS.spef`` (TT, FF)     extracted parasitics of the routed top (ASAP7
                               has one set of extraction rules)
``pacer.sdc``                  ``constraints/pacer.sdc``, modes ``func`` and
                               ``shift`` by ``SIGNOFF_MODE``
``pins.txt``                   the south-edge order of
                               ``flow/pacer/south_pins.txt``, then the north,
                               west and east pins with layer and position
=============================  =================================================

The timing views leave out the crossing bounds given with ``-to``, so they
are tighter than sign-off on those paths. Paths through the SRAMs rest on
their typical-only views and are estimates.
