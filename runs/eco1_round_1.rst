eco1_round_1: the ECO of release 1.1 on release 1.0's routed top
================================================================

The patched RTL (``eco/pacer_eco1_rtl.patch``) was synthesized with the release's script and
settings into 15,586 cells, 4,252 of them registers, against 12,939 and 3,804 for release 1.0.
``make eco1-patch`` wrote release 1.0's routed top as a netlist and computed the patch: the
registers and pins whose function changed (447 endpoints after cuts at 382 existing nets) are
rebuilt from the new netlist, 765 old nets are reused, and the old gates left without loads are
swept. The patched netlist was proved equal to the new one (``make eco1-equiv``: 9,443 compare
points, EQUIVALENT), and the same proof with one added gate changed from AND2 to OR2 ended
NOT-EQUIVALENT (``make case-eco1-equiv``).

=================================  ===========
patch                              count
=================================  ===========
cells added (not counting flops)   3,675
flops added                        464
cells removed                      1,378
flops removed                      16
kept pins rewired                  2,058
=================================  ===========

About a third of the added cells copy the successor's pick logic and data multiplexers, which
the change reaches through the four ``blocked`` nets at once, and about 800 are inverters where
an old net held the complement. The cut search tries one net at a time, so the patch is larger
than the change needs.

The layout stage (``make eco``) applied the patch to release 1.0's ``6_final.odb``, closed the
chains around the removed flops, stitched the new scan flops into chains 16 and 17 (2,141 and
2,046 flops, from 1,909 and 1,830), placed the new cells with every release cell held, routed the
changed nets incrementally, repaired the new logic only, filled and streamed the GDS.

Three runs were needed:

- The first stopped in the patch step: with two removed flops next to each other on a chain, the
  second closure moved the wrong scan input. A removed flop now lets go of its scan input as soon
  as its chain is closed.
- The second reached timing with hold at -51.4 ps (FF) and -133.1 ps (SS in the flow's mode).
  The new flops hung on the nearest old leaf net loaded its buffer, which clocked every old flop
  on it up to 120 ps later than before. Each group of at most 12 new flops now gets a copy of its
  leaf's buffer on the same branch (47 buffers). Hold came to +9.7 ps, but 27 release cells had
  moved by up to 0.27 um, because repair legalizes its buffers before the cells were held.
- The third holds the release cells from before the repair. A partial sign-off run on it failed
  the parasitics check: 1,040 nets had no or partial parasitics, all of them nets on new cells
  whose names held brackets. The database keeps the brackets of flattened names escaped, and the
  new names were not, so readers of the DEF took them for bus bits.
- The fourth escapes the brackets of new names. Its figures equal the third's.

=============================  ===============  ===============
figure (flow's timer)          release 1.0      ECO, fourth run
=============================  ===============  ===============
func setup at SS               +38.5 ps         +27.1 ps
func hold at FF                +10.6 ps         +9.3 ps
shift setup at SS              +757.3 ps        +757.3 ps
cells added                                     5,243
cells removed                                   1,394
cells moved or resized                          0
nets rerouted                                   2,363
router violations, antennas                     0, 0
wall time of the stage                          about 80 s
=============================  ===============  ===============

The die, the ports and their shapes are unchanged. In the flow's own mode (``scan_en`` free,
which no sign-off mode times) setup reads -24.2 ps, against -15.3 ps for release 1.0.

Sign-off's whole run of ``pacer_eco1`` on the fourth layout gave SIGNOFF FAIL, 29 passed, with setup
+34.4 ps and hold +9.1 ps, and failed only ``frozen``, whose list named fill cells; with the list
corrected ``--only frozen`` passes. Not run on this layout: a second whole run, the
own checks of ``make checks-eco1``, ``make signoff`` from a clean checkout, the hand-off views
and the release run.
