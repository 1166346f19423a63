Slice synthesis at 1.25 ns
==========================

The slice was synthesized at the worst corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells,
registers kept under their RTL names, and the scan twins of the flops left for layout.

==========================  ==================  ==================
Figure                      RTL 7d89b97         RTL f0560af
==========================  ==================  ==================
Cells                       10,222              10,069
Registers                   3,229               3,230
Area with the nine SRAMs    8,688.5 um2         8,679.2 um2
Estimated slack             +10 ps              0 ps
SLVT share of cells         9.8%                2.1% after placement
==========================  ==================  ==================

The cell count is 40% of the plan's estimate of 25,000. ``FLOWS_PER_SLICE`` stays at 4,096,
since 2,048 halves the leaf level and moves the count further away from the estimate. The
standard-cell area is about 1,660 um2 against the 4,000 um2 that the plan assumed, so the outline
was recomputed (see ``slice_place_1.rst``).

Lines from the log::

   Note: [FLOW-040] 10069 cells, 3230 of them registers, area 8679.2; the clock of 1250 ps is met
   with 0 ps to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from g_lane[2].u_lane.g_bank[1].u_ram.u_macro/rd_out[38]
   to u_pairs_e2.q[68]$_DFF_P_/D

The latest path is the leaf read, from an SRAM output through the bank select to the pair
results registered at E2. It is the first known risk of the requirements, and it meets the clock.

Not checked here: equivalence of the netlist with the RTL, and the gate-level testbench.
