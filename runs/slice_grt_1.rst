Slice global route
==================

The first global route of the slice stopped before it routed a net::

   [ERROR DRT-0073] No access point for u_l1.u_ram.u_macro/rd_out[0] (fakeram7_64x256).
   1561 pins have none ... 1561 pins of blocks lie on no track of their layer

The floorplan script had set each SRAM's location directly. That left the M4 pins of all nine
SRAMs between the routing tracks. The floorplan check does not look at tracks, so it passed. The
script now places each SRAM with ``place_macro``, which moves it by up to one track pitch (the
SRAMs moved 24 nm north) so that its pins sit on tracks, and then marks it FIRM.

The run was repeated from the floorplan with the fixed script.

==============================  ==================  ==================  ==================
Figure                          Placed              Clock tree          Global route
==============================  ==================  ==================  ==================
WNS at SS                       +85.0 ps (ideal)    +48.7 ps            +68.6 ps
TNS at SS                       0                   0                   0
Worst hold at FF                +5.0 ps (ideal)     +10.0 ps            +10.3 ps
Cells (no taps)                 10,844              about 12,000        12,791
SLVT share                      2.5%                                    5.0%
Routing overflow                                                        0 (11.9% of tracks)
==============================  ==================  ==================  ==================

The global route step added 802 hold buffers for 144 endpoints. Its worst setup path is the
leaf read, the first known risk of the requirements: an SRAM output, the bank select, the merge and
the pair compare, 27 cells in one cycle::

   Startpoint: g_lane[2].u_lane.g_bank[0].u_ram.u_macro
   Endpoint: u_pairs_e2.q[83]$_DFF_P_
                         266.0  266.0   clock network delay (propagated)
      2    8.1   10.4  239.8  505.8 v .../u_macro/rd_out[38] (fakeram_256x64)
                                1367.0   data arrival time
                         230.5 1480.5   clock network delay (propagated)
                                  68.6   slack (MET)

The SRAM's clock arrives 36 ps after that of the capturing flop, which the tree builder puts on
its own macro tree. After the tree, the worst path was the output ``succ_time[25]`` (+48.7 ps),
whose flop also drives the next scan input of its chain, about 13 fF.

Not judged here: detailed routing, extracted parasitics, the SRAM clock pins on the register
tree, and every check of the whole sign-off run.
