Slice layout at sign-off
========================

After the timing runs we held the finished slice to the layout checks of the sign-off:
placement, macros, grid, routing, antenna, drop, DRC and LVS.

The first run passed placement, macros, grid, routing, DRC and LVS (antenna has no rules on this
kit), and failed the drop check::

   ERROR ir  0 of 1 items passed, 373 s
     error run: the parasitics do not fit the layout (instance scan_in\[0\]_buffer:A not found)

The stitch script had named its new port buffers and nets after the ports, brackets and all
(``scan_in[0]_buffer``), and the extracted parasitics write such names escaped, so they no longer
matched the layout. The script now writes them without brackets (``scan_in_0_buffer``). The
slice was rebuilt from the floorplan with the same slack at every stage.

The repeat passed ir, slack, electrical and clocks:

==============================  ==================  ==================
Figure                          First run           Repeat
==============================  ==================  ==================
placement, macros, grid         passed              not run again
routing, LVS                    passed              not run again
DRC                             passed              not run again
ir (drop)                       error               0.31% (2.16 mV)
Setup slack at SS               not run             +107.9 ps
Hold slack at FF                not run             +16.4 ps
Clock skew, latency             not run             20 ps, 248 ps
Port skew                       not run             11 ps
==============================  ==================  ==================

The drop is static, with the workload's power and the M6 pin shapes of both supplies as ideal
sources, against the slice's budget of 1.0%. The earlier estimate of the flow (0.33%) agrees.

The hold slack read +2.2 ps in the third run of ``slice_signoff_1.rst`` and +16.4 ps here, on a
layout that differs only in the names of the scan port buffers. The bracketed names had also cost
the scan input paths their wire parasitics, so the hold miss that led us to a margin of 25 ps was
read on unannotated nets. To see whether the margin is needed, we rebuilt the slice from the
clock tree with a hold margin of 10 ps and ran the slack and parasitics checks:

==============================  ==================  ==================
Hold margin of the flow         10 ps               25 ps
==============================  ==================  ==================
parasitics (3 items)            passed              not run
Setup slack at SS               +37.2 ps            +107.9 ps
Hold slack at FF                +9.8 ps             +16.4 ps
Hold buffers (tree, route)      1,158 and 827       2,621 and 1,046
==============================  ==================  ==================

Both pass. We keep 25 ps, for the hold that flat timing of the top loses inside a block and for
the setup slack that came with it, at the cost of about 1,700 cells.

Not run: the parasitics check, DRC on the other windows, and the checks of the other groups.
