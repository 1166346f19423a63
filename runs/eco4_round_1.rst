eco4_round_1: the reset mends of release 1.4 on release 1.3's spares
=====================================================================

Release 1.4 mends two reset faults at the APB port (``eco/pacer_eco4_rtl.patch``). The top gates
``pready``, ``pslverr`` and ``prdata`` with the APB reset, which asserts with ``presetn``, and
the handshake's acknowledge toggle and read value clear only with the ``pclk`` end's reset as
the main end sees it, or with the ``clk`` copy of the APB reset. The change is made as release
1.3's was, in metal and vias on release 1.3's routed top. ``scripts/eco4_spares.py`` writes the
patch in spare masters from release 1.3's netlist, finding each net by its structure around named
registers, and ``make eco4-equiv`` proves the patched netlist equal to the resynthesized 1.4 RTL
(EQUIVALENT, about 40 s). Its case, with the AND2 of the main end's reset changed to an OR2, ends
NOT-EQUIVALENT (exit 1).

The patch:

- Each APB output leaves its register through an inverter of the register's QN, an output
  buffer and the pin. The inverter's input moves onto the OR of that QN with the APB reset
  (18 spare OR2, 16 spare AO222 wired as a two-input OR), so that the inverter gives the register
  gated with the reset. Two spare BUFx4 carry the APB reset to the 34 gates.
- The handshake takes an AND2 and a NAND2 of the ``clk`` copy of the APB reset and the ``pclk``
  end's reset as the main end sees it. Their outputs replace the main end's reset at the four
  selects of the read value's D and at the B input of the read value's clock-gate enable.
- The enable's request term takes an AND2 with the main end's reset, so that the read value
  loads only for a request, and the acknowledge's D takes an AO222 that holds the acknowledge
  while the main end is in reset for a main reset alone (an AND2 gives that hold term).

Tries
-----

Each try was one run of ``make eco4`` (map, route, check and the flow's timing, about 40 s) and
sign-off's ``--only electrical,slack,structure`` on it.

===  =========================================================  =====================================
try  patch at the APB outputs                                   sign-off
===  =========================================================  =====================================
1    the output buffer moved onto an AND2 or AO222 of the       slack passes, electrical fails: 9 pins
     inverter's output with the inverted APB reset (INVx4)      over 320 ps at SS, worst 396.8 ps at
                                                                ``spare_g278_and2/A``
2    the inverter moved onto an OR of the register's QN with    electrical, slack and structure pass
     the APB reset                                              
===  =========================================================  =====================================

In the first try each 1x inverter drove a wire to a spare gate up to 150 um away and back, since
a group holds one spare of each type and 34 gates take spares from 17 groups. The second try
moves the long wires onto the register's QN (a 4x flop) and the spare gate's own output, and the
inverter stays beside its output buffer.

The map step's drive pass buffered the two APB reset nets with spare BUFx4
(``eco4_drive_1``, ``eco4_drive_2``). Its estimate of their slew before routing (2.1 and 1.7 ns)
lies far from the extracted result, which passes sign-off's 320 ps limit.

=====================================  ===================  ===================
figure (``make eco4`` report)          release 1.3          release 1.4
=====================================  ===================  ===================
setup at SS, ``func`` (flow's timing)  +22.3 ps             +22.3 ps
setup at SS, ``shift``                 +757.3 ps            +759.4 ps
hold at FF                             +9.4 ps              +9.4 ps
spares used                            70                   70 + 43
cells added, removed, resized, moved   0                    0
nets changed by the patch                                   137, and 2 more moved by the router
router violations, antennas            0, 0                 0, 0
=====================================  ===================  ===================

The 43 spares of release 1.4 are 18 OR2, 17 AO222, 4 BUFx4, 3 AND2 and 1 NAND2. No spare flop
or clock buffer is used, so the clock tree and the scan chains are release 1.3's. ``make case-eco4``
shows the route step's check failing when release 1.3's used spares are not listed as taken,
and ``make case-eco4-spares`` the patch writer refusing a netlist whose ``pready`` buffer reads
its register's QN directly. Release 1.3's stage cases (``make case-eco3``) pass with the shared
scripts as they now stand.

Sign-off
--------

Sign-off's whole run of ``signoff/pacer_eco4.toml`` with ``--record`` on this layout, with the bench
of ``bench_mutants_9``, took 30 min 52 s in this machine's working build::

    PASS  electrical   13 of 13 items passed, 122 s
    PASS  slack        42 of 42 items passed, 124 s
    PASS  bench        16 of 16 items passed, 135 s
    OPEN  frozen       12 of 13 items passed, 220 s
            fail layer/M1: 135 changes: _00001_ (VIA12 new at 238.383 355.743), ... [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  gatesim      24 of 24 items passed, 804 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1252 s
    PASS  routing      6 of 6 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 1841 s
    SIGNOFF OPEN pacer_eco4 (not signed off): 29 passed; open: frozen; not applicable: antenna,
      rebuilt, faults, record

Setup at SS is +32.3 ps and hold at FF +9.0 ps, as in release 1.3, and the worst paths are
release paths. 139 nets differ from release 1.3's wires (137 changed by the patch, 2 moved by the
router), with no router or DRC violation, and the worst rail drops 1.82%. The ``clk`` insertion
delay is 471, 340 and 265 ps at SS, TT and FF, and ``pclk``'s 162, 114 and 87 ps
(``clock_arrival_*`` in the run's report). The frozen check's only open item is the M1 reading of
each new V1 on a cell pin, the ``tool:`` row of ``pacer_eco3``, now listed for ``pacer_eco4``
too. A first whole run of the same layout without ``--record``, before the bench's cases were
in, failed the same item and the missing record row and passed the rest.

``make checks-eco4`` passed in 9 min 20 s on the outputs of the first whole run, whose layout and
netlists are the same: flat timing in both modes at SS and FF, scan
shift through every chain with the used spares of both changes, reset X on the final netlists,
the targets (boundary skew 36.8 to 46.6 ps against 52.5), the spare check (113 used, every other
spare on its ties), the GDS against release 1.3's (M2 to M7 and V1 to V6 changed, no base layer,
V0 or M1), and ``reset-ports``::

    reset_ports: rst_n -> cmd_ready 508.8 ps at SS (ok)
    reset_ports: rst_n -> dep_valid 495.0 ps at SS (ok)
    reset_ports: presetn -> pready 681.3 ps at SS (ok)
    RESET_PORTS PASS: every output within 1250 ps of its reset pin's fall at SS

Frozen check tried again
------------------------

On 2026-12-25, with the same signoff 1.6d, ``signoff run signoff/pacer_eco3.toml --only frozen``
and the same for ``signoff/pacer_eco4.toml``, each on its release's layout in that machine's
build, read the same way: 12 of 13 items passed, and ``layer/M1`` failed with 374 changes at
``pacer_eco3`` and 135 at ``pacer_eco4``, each listed as a new ``VIA12``, both on their ``tool:``
rows (SIGNOFF PARTIAL, as ``--only`` gives). The rows stay.
