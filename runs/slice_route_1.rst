Slice detailed route
====================

The first detailed route of the slice left six M4 spacing violations, all at the joints of the
stacked leaf SRAMs::

   violation type: Metal Spacing
     srcs: net:_03487_ inst:g_lane\[0\].u_lane.g_bank\[0\].u_ram.u_macro
     bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4
   [WARNING DRT-9910] 6 violations are left after 11 rounds; this layout does not close.

Each SRAM has an M4 obstruction over its whole outline. Where two SRAMs abutted, the wire to the
lowest pin of the upper one had no room beside the obstruction of the lower one. The floorplan
script now leaves a gap of 1.08 um (four rows) between stacked SRAMs (``MACRO_STACK_GAP``). The
gaps lie inside the row halos, so they hold no cells. The column of four SRAMs is then 171.24 um
tall, inside the core height of 173.88 um, and the outline is unchanged.

The run was repeated from the floorplan. Slack is at SS with 5% derates and 35 ps of setup
uncertainty, hold at FF, on placement estimates, global route estimates and extracted wires in
turn.

==============================  ============  ============  ============  ============
Figure                          Placed        Clock tree    Global route  Routed
==============================  ============  ============  ============  ============
WNS at SS                       +51.9 ps      +31.6 ps      +25.3 ps      +28.9 ps
TNS at SS                       0             0             0             0
Worst hold at FF                +7.0 ps       +9.8 ps       +12.5 ps      +9.8 ps
Cells (no taps)                 10,808        12,442        13,193        13,193
SLVT share                      7.4%          4.4%          4.2%          4.2%
Utilization                     54%           54%           55%           55%
Router violations                                                         0 (was 6)
==============================  ============  ============  ============  ============

Placement used ideal clocks. Global routing overflowed nowhere (11.9% of the tracks).

The worst routed path runs between two L1 compare stages, from the L1 pair registers (E4) to
the L1 node minimum (E5), 25 cells after the flop. The launching flop sits behind a clock gate and gets its edge
38 ps after the capturing one::

   Startpoint: u_l1_pairs_e4.q[58]$_DFF_P_
   Endpoint: u_l1_node_e5.q[15]$_DFF_P_
                         266.7  266.7   clock network delay (propagated)
                         228.7 1478.7   clock network delay (propagated)
                                 28.9   slack (MET)

A static drop estimate on the routed slice, at TT with every SRAM at 3 mW and the timer's default
activity for the cells (38.8 mW in all), read 0.33% on VDD and 0.33% on VSS against the slice's
budget of 1.0%. It is an estimate: the workload's activity and signoff's own drop analysis were
not run.

Not judged here: antenna rules (ASAP7 has none), the GDS, DRC and LVS, and every check of the
whole sign-off run.
