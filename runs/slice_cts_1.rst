Slice clock tree
================

After placement met the clock with 53 ps to spare, we ran the clock tree step to see the margin
with real clock arrivals. The constraints are read again after the tree (``post_cts.tcl``), so
that the port budgets count from the mean arrival at the registers, and then setup and hold are
repaired together at both corners.

==============================  ==================  ==================
Figure                          Placed              Clock tree
==============================  ==================  ==================
WNS at SS                       +52.9 ps (ideal)    +27.5 ps
TNS at SS                       0                   0
Worst hold at FF                +4.7 ps (ideal)     +9.9 ps
Hold buffers                    none                1,108
Cells (no taps)                 10,844              12,119
Utilization                     53.5%               54%
SLVT share                      2.5%                1.0%
==============================  ==================  ==================

The worst path now runs between two L1 stages, and a third of what it lost is skew. The launch
register sits behind a clock gate and gets its edge 53 ps after the capture register::

   Startpoint: u_l1_pairs_e4.q[126]$_DFF_P_
   Endpoint: u_l1_node_e5.q[4]$_DFF_P_
                         293.3  293.3   clock network delay (propagated)
                         240.4 1490.4   clock network delay (propagated)
                                 27.5   slack (MET)

The tree builder balances the gated branches coarsely. If routing takes the remaining margin,
the next step is to bound the skew of the gated branches rather than to restructure logic.

Not judged here: routed parasitics, the SRAM clock pins on the register tree, and signoff's
clock checks.
