Top placement with early slice views
====================================

We took the top through synthesis, floorplan, power grid and placement with
the slices and flow-table SRAMs as black boxes. The slices are read through an
early abstract of the slice floorplan and timing views of the placed slice,
written in the top's build folder from the slice flow's databases. All slack
is at SS with 5% derates and 35 ps of setup uncertainty, on placement
parasitics and ideal clocks. Hold is at FF with 8 ps.

Outline and floorplan
---------------------

The slice came out at 101.088 x 176.04 um, narrower than the first cut, so the
height still binds. The die is 536.652 x 357.75 um (191,987 um2), with the
slice row 450.4 um wide and 43.2 um of extra width at each end. The channels
between slices are 12 um. The eight SRAMs stand as two facing pairs at each
end, with 10 um pin channels, and the top logic was placed in the middle of
the south band under slices 1 and 2.

The grid was checked for connectivity on both nets (every shape connected).
The vias above M6 came out at the cut spacing asked for: 46 nm between V6 and
V7 cuts and 74 nm between V8 cuts.

Synthesis
---------

The top's own logic is 12,843 cells (2,046 um2) with 3,803 registers, against
the estimate of 13,000 cells. Synthesis reports its estimate of the layout as
met by 2 ps, and -125 ps on ideal clocks and fan-out wires.

First placement
---------------

The first run missed by 225 ps. Two things were wrong.

- The pins were not where the pin script had put them. The placement stage
  places pins again unless they are fixed, and the script had left them as
  placed. The script now fixes them.
- Nothing repaired setup until the clock tree, so the placed design still had
  the synthesis sizing and the long-wire buffers of the placement repair. The
  worst paths ran from the flow-table SRAMs at the ends of the die to the
  scrubber lanes in the middle, ten buffers of wire::

     Startpoint: u_flow_table.u_ram.g_macro[1].u_macro
     Endpoint: u_flow_table.u_scrubber.g_lane[1].try_age$_SDFF_PP0_
        1    7.7   10.2  239.8  239.8 v u_flow_table.u_ram.g_macro[1].u_macro/rd_out[2]
        1    3.8   20.9   39.9  279.7 v max_length7183/Y (BUFx3_ASAP7_75t_R)
        ... nine more buffers, to 630.7 ps
        1    2.0   25.0   44.4 1175.7 v _16782_/Y (AO332x2_ASAP7_75t_SL)
                  129.5   27.9 1405.2 ^ u_flow_table.u_scrubber.g_lane[1].try_age$_SDFF_PP0_/D
                              -225.1   slack (VIOLATED)

  The 32-bit departure and command counters came next (-189 ps), as a ripple
  of 30 OR gates in the regular flavour.

We added one setup repair after detailed placement. It replaced the buffer
chains with fewer, stronger ones and swapped the counters to faster cells.

Placement density
-----------------

The top's cells fill about 1% of the core, so the density target alone sets
how far the placer spreads them. We tried four targets on one netlist (12,749
cells). The ``flow`` column is the flow's constraints, with ``scan_en`` free, and
``func`` holds it at 0.

=======  ===============  ===============  ==================
target   flow WNS (ps)    func worst (ps)  tightest gcell
=======  ===============  ===============  ==================
0.45     -66.7            +5.8             94%
0.35     -13.1            +49.0            94%
0.30     -40.9            +12.5            92%
0.25     -69.8            -3.0             85%
=======  ===============  ===============  ==================

The figures move by some tens of picoseconds from one target to the next
without a trend, which is about the spread of one placement. We kept 0.35.

Result
------

The last two runs are on RTL 0cb2d00 and one netlist.

==============================  ==================  ==================  ==================
figure                          first placement     density 0.35        scan_en branch
==============================  ==================  ==================  ==================
pins                            moved by the flow   as written          as written
repair after placement          none                setup               setup
density target                  0.45                0.35                0.35
WNS at SS, flow                 -225.1 ps           -45.9 ps            -24.9 ps
TNS at SS, flow                 -5,309 ps           -79.6 ps            -24.9 ps
worst setup at SS, func         not measured        +33.1 ps            +32.4 ps
worst setup at SS, shift        not measured        +716.5 ps           +735.6 ps
worst hold at FF                +5.1 ps             +3.1 ps             +3.1 ps
global route overflow           42 gcell edges      none                none
tightest gcell                  101%                93%                 95%
placed cells (no taps)          not kept            16,293              16,391
SLVT share of placed cells      not kept            6.7%                7.2%
==============================  ==================  ==================  ==================

After the density change the repair started from -297.8 ps (its own
estimate) and ended with two failing endpoints, both in the ``flow`` mode
alone::

   g_slice[1].u_slice/scan_en (pacer_slice)  766.98  812.87  -45.90 (VIOLATED)
   g_slice[3].u_slice/scan_en (pacer_slice)  766.48  800.22  -33.74 (VIOLATED)

``scan_en`` enters on the west edge and crosses the die to the slices after
an input delay of 500 ps, and the slice's timing view asks for it 450 ps
before the clock. The slice pins hung deep in the buffer tree of the top's
3,787 scan flops. We now split them off after the floorplan, with one buffer
beside the pin that drives the four slice pins alone, and the branch to slice
3 became a plain chain of eight buffers::

   500.0  500.0 v input external delay
    22.7  526.2 v input107/Y (BUFx6f_ASAP7_75t_SL)
    36.2  562.4 v rebuffer6099/Y (BUFx6f_ASAP7_75t_SL)
   ... six more buffers of 35 to 38 ps
     8.6  789.1 v g_slice[3].u_slice/scan_en (pacer_slice)
  -450.8  764.2   library setup time
           -24.9   slack (VIOLATED)

That is about as fast as the 410 um from the pin to the slice 3 port can be
on placement wires. The west edge is the better of the two: from the east
edge, slice 0 would be 460 um away. The slice view was written from the flow
constraints, in which ``scan_en`` is free at 1.25 ns. In ``func`` it is held
at 0 and in ``shift`` the period is 10 ns, so neither sign-off mode sees this
path. The worst ``func`` path runs from the flow-table pipeline into the
next-departure multiplier (+32.4 ps).

The placed top has 20,230 tap cells beside its 16,391 cells, because the
rows cover the whole south band. The design area is 101,507 um2, of which the
slices are 71,182 and the SRAMs 27,097.

The early sign-off run on the placed DEF of the density run gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.
It could not judge the paths into and out of the slices, because the sign-off
configuration points at the slice's own timing views, which do not exist yet.

New slice views
---------------

The slice was placed again with a buffer on each scan port (3e9b646), and we
wrote the early views afresh from it. The outline is unchanged. The slice now
wants ``scan_en`` 410 ps before the clock instead of 450, and its outputs
changed enough that synthesis sized the top differently (12,739 cells of its
own, 2,040 um2). On the same RTL the placed top now meets timing in every
mode:

==============================  ==================
figure                          new slice views
==============================  ==================
WNS at SS, flow                 0 (worst +38.5 ps)
TNS at SS, flow                 0
worst setup at SS, func         +52.4 ps
worst setup at SS, shift        +693.6 ps
worst hold at FF                +1.1 ps
global route overflow           none
tightest gcell                  91%
placed cells (no taps)          16,196
SLVT share of placed cells      7.2%
==============================  ==================

The worst paths are ``scan_en`` into slices 3 and 2 (+38.5 and +41.6 ps in
``flow``), then the next-departure multiplier (+52.4 ps). The scrubber lanes,
which led the first run, have more than 60 ps to spare. The repair started
from -291.7 ps. These figures rest on views of the placed slice on ideal
clocks and will move with the slice's own routed views.

Static drop
-----------

We estimated the drop of the placed top at the typical corner, with every
SRAM at 3 mW, each slice at the 38.8 mW of the slice's own drop estimate and
the top's cells at the timer's default activity (186 mW in all). The grid was
fed from 16 um bumps on a 50 um grid over the M9 straps::

   Net              : VDD
   Worstcase IR drop: 3.62e-03 V
   Percentage drop  : 0.52 %
   Net              : VSS
   Worstcase IR drop: 3.37e-03 V
   Percentage drop  : 0.48 %

That is well inside the top's 2.0%. It rests on the assumed bumps, which the
chip has not fixed yet.

Not judged
----------

- Timing with the slice's own routed views. The early views come from the
  placed slice on ideal clocks, so the slice's clock latency is not in them.
- Clock tree, hold repair, routing and routed parasitics. Hold is read on
  ideal clocks only.
- Static drop with the chip's real bumps and the workload's activity.
- The scan chains of the top were stitched by location (two ``clk`` chains of
  1,943 and 1,796 flops, one ``pclk`` chain of 48) but not simulated.

Commands
--------

::

   make place-top image-top ir-top
   make doc-image-top
   signoff run signoff/pacer.toml --early build/pacer_top/placed.def
