Top routing and final layout
============================

We took the top from its clock tree through global route, detailed route, fill
and the GDS merge, on the slice's own routed views and its GDS. Each stage
writes its DEF and a timing report per mode (``make grt-top``, ``route-top``,
``final-top``). The flow repairs setup and hold at the slow and fast corners
after global route. Slack below is at SS with 5% derates and 35 ps of setup
uncertainty, and hold at FF with 8 ps. From detailed route on, the parasitics
are extracted and the SPEF is read into each corner.

Global route
------------

Global route closed with no overflow on any layer. The busiest gcells lie in
the middle of the top logic, at 94% of what detailed routing can fill, and M6
and M4 carry most of the wire (about 10% and 8% of their tracks)::

   Total         15291338        732119            4.79%             0 /  0 /  0

The first routed top had 25,244 cells of its own, against the top's bound of
26,000. The repair after global route had buffered 6,535 nets, none of which
broke a limit::

   [INFO RSZ-9972] Found 6593 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 6979 buffers in 6535 nets.

That is the router's own buffering against crosstalk on every net into or over
a slice or an SRAM. No limit of ours asks for it, so the top now turns it off
once after the floorplan, and the database keeps the setting for the later
stages. A repair of the same design with and without it found no net over a
slew, load or fanout limit in either. Without it, global route came out at
+7.8 ps in ``func`` and the top at 18,114 cells.

Detailed route and finish
-------------------------

Detailed route ended with no violation in under 20 s, and the router's antenna
check found none (the kit has no antenna rules). Fill, the final DEF and the
GDS merge with the slice's GDS took another minute. The SRAMs have no layout
and stay empty cells in the GDS.

==============================  ==============  =============  =============  =============  =============
figure                          first final     clock tree     global route   routed         final
==============================  ==============  =============  =============  =============  =============
crosstalk buffering             on              off            off            off            off
WNS at SS, func                 +52.0 ps        +27.6 ps       +7.8 ps        +54.9 ps       +54.2 ps
TNS at SS, func                 0               0              0              0              0
WNS at SS, shift                +795.4 ps       +800.0 ps      +803.5 ps      +795.6 ps      +795.2 ps
worst hold at FF                +11.6 ps        +10.0 ps       +10.2 ps       +9.8 ps        +9.8 ps
WNS at SS, flow                 +15.9 ps        -84.7 ps       -2.4 ps        +45.8 ps       +45.7 ps
overflow                        0               n/a            0              n/a            n/a
router violations               0               n/a            n/a            0              0
slew, load or fanout misses     0               0              0              0              0
cells of the top                25,244          n/a            18,114         18,114         18,114
==============================  ==============  =============  =============  =============  =============

The final top has 18,114 cells of its own beside 20,230 taps, 9.3% of them
SLVT. Its area without the four slices is 30,472 um2.

Not judged
----------

- The routed timing rests on the slice's timing views, which leave out paths
  inside the slice. Flat timing across the levels was not run here.
- The SRAM timing rests on their typical view, derated by 10%, so it is an
  estimate.

Commands
--------

::

   make final-top
   make routed-image-top doc-routed-image-top
