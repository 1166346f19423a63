Slice placement with the recomputed outline
===========================================

The outline of the plan's first cut (122 x 176 um) assumed 4,000 um2 of standard cells. The
synthesized slice has about 1,660 um2, plus 236 um2 for the scan flops and 93 um2 of taps, so we
sized the core for 52% utilization by these and the nine SRAMs (7,021 um2):

- The four leaf macros stacked on each side edge (4 x 42 um) set the height. The die is 176.04 um
  tall, with a core margin of 1.08 um (four rows).
- The width then follows from 52% of the core area: the die is 101.088 um wide, a core of
  98.928 x 173.88 um (17,202 um2).

The flops were swapped for scan flops after the floorplan, the macros and pins placed by the
floorplan script, and the four chains stitched after global placement.

==============================  ==================  ==================
Figure                          RTL 7d89b97         RTL f0560af
==============================  ==================  ==================
Outline (die)                   101.088 x 176.04    101.088 x 176.04
Utilization after placement     53.5%               53.5%
Placed cells (no taps)          10,883              10,844
Global placement overflow       not kept            0.099
WNS at SS, ideal clock          +133.5 ps           +52.9 ps
TNS at SS                       0                   0
Worst hold at FF, ideal clock   +5.2 ps             +4.7 ps
Floorplan check                 17 passed           17 passed
Early sign-off                  PARTIAL, 5 passed   PARTIAL, 5 passed
==============================  ==================  ==================

Both runs are at SS with 5% derates and 35 ps of setup uncertainty, on placement parasitics.
The worst path of the second run starts at the pair results of the leaves (E2) and ends at the L1
pair registers (E4)::

   Startpoint: u_pairs_e2.q[0]$_DFF_P_
   Endpoint: u_l1_pairs_e4.q[27]$_DFF_P_
      54   27.4  101.8  126.9  222.6 v _10853_/Y (OR3x4_ASAP7_75t_R)
       1    0.6   24.2   55.8  465.0 v _16420_/Y (OA332x1_ASAP7_75t_R)
      ... ten more OA332x1 in a row, a ripple of the 27-bit modulo compare
                                  1119.8   data arrival time
                                    52.9   slack (MET)

It has 27 cells, 11 of them one ripple chain. The early sign-off passed its sdc, constrained and
exceptions checks in both modes, on 14,616 timed endpoints.

Not judged here: slack with a clock tree and routed parasitics, hold after hold repair, routing
and the grid's IR drop.
