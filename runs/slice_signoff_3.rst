Slice sign-off on the current RTL
=================================

The slot merges of the L1, L2 and root levels were rewritten with constant indices (a39d80e),
with the same function. We rebuilt the slice with ``make final-slice views-slice`` and held it to
the whole sign-off, every check in one run.

Rebuild
-------

Every content stamp matched, so make redid no stage. The netlist had already been synthesized
from the new RTL and carried through to GDS and the hand-off views. To be sure that the stamps
told the truth, we synthesized the current RTL once more into a scratch folder, and the netlist
came out equal, byte for byte, to ``build/pacer_slice/synth.v``. The abstract and the three
timing views were written in a session each, and their clock-to-output differs by corner as it
should (``succ_valid`` at the smallest slew and load: 349 ps slow, 246 ps typical, 188 ps fast).

The flow's own routed timing read +99.7 ps of setup at SS and +17.9 ps of hold at FF, as on the
older RTL.

First whole run
---------------

Every check passed or had nothing to judge, except the record check, which had no baseline::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pacer_slice: run once with --record, and commit it
   SIGNOFF FAIL pacer_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing in the design was at fault. We repeated the whole run with ``--record``, which wrote
14 figures into ``runs/signoff.csv``, and committed that file::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pacer_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs read the same figures. From the next run on, the record check holds them within 2%.
``runs/slice_signoff_3.txt`` has the verdict lines of both runs.

Result
------

Slack is with extracted wires, 5% derates and the uncertainty of the limits. TNS is 0 in every
mode and corner.

=========================  ============  ============  ============
Slack                      SS            TT            FF
=========================  ============  ============  ============
Setup, func                +107.9 ps     +252.1 ps     +283.3 ps
Hold, func                 +46.1 ps      +26.5 ps      +16.4 ps
Setup, shift               +4,747 ps     +4,817 ps     +4,858 ps
Hold, shift                +46.1 ps      +26.5 ps      +16.4 ps
=========================  ============  ============  ============

The worst setup path runs from a leaf SRAM (lane 2, bank 0) to the pair results (E2). The worst
hold path runs from ``op_data[11]`` to the op register at FF.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Cells (synthesis, placed)       10,060 and 14,647
Area (cells, taps, SRAMs)       9,558 um2 of a 17,202 um2 core (55.6%)
Wire length                     112,348 um, 146,999 vias
Clock latency, skew, slew       248 ps, 20 ps, 27 ps
Port skew at SS                 11 ps (at most 62.5)
Power (workload, TT)            50.8 mW, 47.7 of it in the SRAMs
Static drop                     0.31% on VDD (2.16 mV), 0.29% on VSS
Router violations, DRC          0 and 0
Workload                        2 cycles an op, 9 cycles of latency
==============================  ==========================================

Project checks
--------------

On the netlist that sign-off wrote, ``make scan-shift-slice`` traced four chains (807 and 808
flops) and passed, with 6,726 bits compared. ``make reset-x-slice RESET_X_NETLIST=1`` found no
unknown control output after reset.

Not judged
----------

- Every path that touches an SRAM is an estimate, because the SRAM views are typical only. So
  are power and drop, which take the SRAMs' power from their Liberty and 3 mW each.
- DRC ran on 40 of the die's 198 windows, with 15,980 markers in 11 rules that stock blocks
  break too. Two more draws of 40 windows (``--only drc --seed 2`` and ``--seed 3``) also passed, with
  15,324 and 16,342 such markers. Draws may overlap, so some windows are still unchecked.
- Crossings were searched in the function only, and the shift mode was not searched.
- Mutants passed with three survivors (``init_address`` and the leaf RAM enable).
- frozen, antenna, rebuilt, levels and faults had nothing to judge. The hand-off views are built
  and not committed, so no view is listed under ``[[rebuilt]]``.

No miss is left, so ``signoff/pending`` holds no slice row.
