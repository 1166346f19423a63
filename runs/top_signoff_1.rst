Top sign-off on the final layout
================================

We ran the sign-off command on the top's final DEF and GDS, with the slice's
own routed views and GDS, in three parts: ``timing``, ``layout`` and
``decks``. The slices are timed by their Liberty views, not flat.

Timing
------

Every timing check passed. Sign-off's figures agree with the flow's own
routed report to within 0.4 ps:

======  ======  ==============  ==============
mode    corner  setup (ps)      hold (ps)
======  ======  ==============  ==============
func    SS      +54.6           +21.8
func    FF      +374.1          +9.8
shift   SS      +802.8          +21.8
shift   FF      +1,034.3        +9.8
======  ======  ==============  ==============

The clock skew at the top's registers is 22.8 ps, the skew at port registers
10.3 ps and the worst clock slew 28.4 ps. The worst ``func`` path is the read of
a flow-table SRAM into a scrubber clock gate, whose SRAM view is typical only::

   Startpoint: u_flow_table.u_ram.g_macro[5].u_macro
   Endpoint: u_flow_table.u_scrubber.g_lane[5].u_pending.u_gate.u_cell
                       0.2398    0.6979 v u_flow_table.u_ram.g_macro[5].u_macro/rd_out[2] (fakeram7_2048x39)
                                 0.0546   slack (MET)

Layout
------

Placement, grid, macros and power passed, and the kit has no antenna rules.
The static drop failed on both rails::

   FAIL  ir           0 of 2 items passed, 1232 s
           fail drop/VDD: 3.3396 % (at most 2), 23.4 mV at g_slice[3].u_slice (438, 265.087)
           fail drop/VSS: 3.6344 % (at most 2), 25.4 mV at g_slice[2].u_slice (324.912, 264.703)

Each slice counts with the 50.8 mW of its own sign-off run, and its current is
drawn at its middle, so the worst node on each rail is at a slice. The top's
own cells reach 15.5 mV (2.2%) in the strip above the slice row, and at most
11.4 mV (1.6%) in the south band. The placed estimate had read 0.52%, with
186 mW in all and M9 at the extraction rules' resistance. Sign-off takes the
kit's M9 (0.4 ohm a square) and the workload's power.

The first sources fed each bump at three points on its strap. We then fed each
bump along the 16 um of strap that its pad covers, at points 1.6 um apart,
which is closer to a bump and took VDD from 3.34% to 3.26% (22.8 mV, again in
the middle of slice 3) and VSS from 3.63% to 3.27%. Most of the drop is the slices' own current crossing
the top's M7 to M9 straps, so the cure is more metal over the slice row (wider
or denser M8 and M9 straps, or M7 straps closer than 10.88 um there). That
needs a new grid and another run of every stage, which this run did not reach.
Both rails stand in ``signoff/pending``.

Decks
-----

LVS passed, with the SRAMs as black boxes and the slices traced to their pins.
The routing check of the layout part passed as well (6 of 6 items), so the
router's checker and the wire trace find no marker, open or short.

DRC had checked 188 of its windows after 40 minutes and was still running when
this record was written. Its verdict, and whether any marker lies beyond those
of stock blocks, is not known yet. The DRC column of the run table is left
open for this run.

Not judged
----------

- Flat timing across the levels. The slices' timing views leave out their
  inner paths.
- The function, coverage, mutants, equivalence and crossings checks, which
  other runs cover.

Commands
--------

::

   signoff run signoff/pacer.toml --only timing --out build/signoff/top_timing
   signoff run signoff/pacer.toml --only layout --out build/signoff/top_layout
   signoff run signoff/pacer.toml --only decks --out build/signoff/top_decks
   signoff run signoff/pacer.toml --only ir --out build/signoff/top_ir
