Top power grid: denser M7, M8 and M9
====================================

The top missed its static drop limit of 2.0% on both rails (``top_signoff_2``: VDD 3.26% and
VSS 3.27%, worst at the middle of a slice). ``top_grid_1`` found that the drop lies between the
M8 and M9 mesh and the node where a slice draws its 50.8 mW, through the slice's M6 pins, the M6
to M7 cuts and the M7 straps.

Cause and fix
-------------

A slice's M6 pins are crossed by a top M7 strap of each net only every 10.88 um, and the M8 and
M9 straps of each net come every 21.6 um. We judged grid variants on the placed top with the drop
estimate of ``make ir-top`` (laid at sign-off's own bump points, each slice at 50.8 mW, each SRAM
at 3 mW, the typical corner). Each variant rebuilt the grid on the same placed database:

===============================================  ==========  ==========
variant                                          VDD est.    VSS est.
===============================================  ==========  ==========
as built (M7 10.88, M8 and M9 21.6)              1.64%       1.72%
M7 every 5.44 um                                 1.43%       1.48%
M7 every 2.72 um                                 1.23%       1.30%
M8 and M9 every 10.8 um                          0.90%       1.00%
M7 every 5.44, M8 and M9 every 10.8              0.80%       0.81%
M7 every 2.72, M8 and M9 every 10.8 (chosen)     0.71%       0.72%
as chosen, with M8 and M9 2.0 um wide            0.57%       0.59%
===============================================  ==========  ==========

The estimate reads about half of sign-off's figure on the old grid (1.64% against 3.26%), so it
only ranks the variants. We took M7 every 2.72 um with M8 and M9 every 10.8 um. Wider M8 and M9
straps were left out, since only 1.6 um straps had passed the design rules here. The M9 straps
under the bumps keep their centres, so the sources in ``signoff/pacer.toml`` stay on their nets.
M7 now covers 40% of its tracks, and global routing still closed with 3 overflowed edges that the
router cleared.

Results
-------

The whole run ``top_signoff_3`` on commit ``594a506`` passed DRC, LVS, routing and timing (setup
+75.3 ps, hold +9.4 ps) but read the drop as VDD 0.23% and VSS 0.40% with every slice at 0 mW:
on this machine the slice's own sign-off report was not yet in the build folder, and sign-off
takes a hardened block's power from there by default. That figure is not the top's drop. The
slices' 50.8 mW now stands in ``signoff/pacer.toml`` (commit ``61cde1c``), and the drop is judged
again on the same layout in ``top_ir_2`` (``top_ir_2.txt``): VDD 1.82% (12.7 mV) and VSS 1.58%
(11.0 mV), under the top's 2.0%. With the slice's own 0.31% the sums are 2.13% and 1.89%, under
3%. The check itself failed in that run only because the drop rows were still in the pending list,
and they have been removed.

================  ===========  ===========
                  VDD          VSS
================  ===========  ===========
before (sign-off) 3.26%        3.27%
after, estimate   0.71%        0.72%
after, sign-off   1.82%        1.58%
================  ===========  ===========
