Top power grid: attempt at the static drop
==========================================

The top misses its static drop limit of 2.0% on both rails (sign-off of
``top_signoff_1``: VDD 3.26%, 22.8 mV at the middle of slice 3; VSS 3.27%,
22.9 mV at a slice). This run was to find where the drop goes and to lay a
denser grid over the slice row. It ran out of its time before any new grid was
built, so the flow is unchanged and both rails stay in ``signoff/pending``.

Where the drop goes
-------------------

Read from sign-off's own solution of the final layout
(``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of the ``top_ir`` run).
Each slice's 50.8 mW (72.6 mA) enters the grid at one node in its middle:

===========================================  ==============  ===========
where (VDD)                                  worst voltage   drop
===========================================  ==============  ===========
slice 3, middle (438, 265.1)                 0.6772 V        22.8 mV
slice 0, 1, 2, middle                        0.678 to 0.681  19 to 22 mV
top cells beside the slices, y 180 to 340    0.6950 V        5.0 mV
top cells in the strip above the row         0.6852 V        14.8 mV
top cells south of the row, y 0 to 160       0.6952 V        4.8 mV
SRAMs                                        0.6956 V        4.4 mV
===========================================  ==============  ===========

The top's cells in the channels between the slices, at the slices' own
height, sit within 5 mV of the supply, so about 17 mV of the 22.8 mV lies
between the M7 to M9 mesh and the node where a slice draws its current: the
slice's M6 pins, the M6 to M7 vias and the M7 straps (0.544 um every 10.88 um)
that spread 72.6 mA out from one point. The M8 and M9 mesh near the bumps
carries at most 7.9 mA a segment. The strip above the slice row (14.8 mV) has
no bump row north of y = 333 and is fed along M8 and M9 from the south.

What a fix needs
----------------

Denser M7 straps over the slices (and more M6 to M7 cuts to each slice pin)
come first, then wider M8 and M9 over the row and the strip above it. The
M9 straps that carry the bumps must keep their centres (x = 29.88 + 43.2 k for
VDD, 21.6 um further for VSS), so that the sources of ``signoff/pacer.toml``
stay on their own net; widening them about those centres keeps that. M7 also
carries the top's signals in the channels and the south band, so denser M7
belongs over the slices only. None of this was built or measured here.

Figures
-------

Before (sign-off, ``build/signoff/top_ir``)::

   VDD  Worstcase IR drop: 2.28e-02 V   Percentage drop: 3.26 %
   VSS  Worstcase IR drop: 2.29e-02 V   Percentage drop: 3.27 %

After: none; no grid was changed.
