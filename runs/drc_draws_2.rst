drc_draws_2: more DRC draws on the release layouts, and the windows they cover
==============================================================================

Sign-off's deck runs on a draw of the die's windows. ``drc_draws_1`` could give only a range for
the windows that several draws cover, since the report counts the windows and does not place
them. Each draw leaves one GDS a window in its ``drc`` folder, and a window's GDS keeps every
shape that touches it, so the bounding boxes of its layers name the window.
``scripts/drc_windows.py`` counts the distinct windows over a list of runs. The default draws of
``clean_signoff_1`` and ``release_1_0`` give the same 389 windows (0 new in the second), which
shows that the same window gives the same boxes, and the script stops on a folder without window
GDS.

After the release we ran the ``drc`` check alone with three more seeds on the top and three more
on the slice (``--only drc --seed N``), each into its own folder, on the layouts of the release
clone. The three top runs ran side by side and took 47 minutes each, the slice runs under
5 minutes.

========  ============  ========  ==============  ======================================
level     draw          verdict   new windows     markers in stock-block rules, not judged
========  ============  ========  ==============  ======================================
pacer     release_1_0   PASS      389             744,101 in 16 rules
pacer     seed 2        PASS      240             732,191 in 16 rules
pacer     seed 3        PASS      194             733,773 in 15 rules
pacer     seed 4        PASS      160             734,512 in 15 rules
pacer     seed 5        PASS      130             738,685 in 16 rules
pacer     seed 6        PASS      99              730,226 in 15 rules
slice     release_1_0   PASS      40              15,980 in 11 rules
slice     seed 2        PASS      14              15,324 in 11 rules
slice     seed 3        PASS      7               16,342 in 11 rules
slice     seed 4        PASS      8               15,195 in 11 rules
slice     seed 5        PASS      5               16,294 in 11 rules
========  ============  ========  ==============  ======================================

::

    covered: 1212 of 1944 windows (62.3%)     top, six draws
    covered: 74 of 198 windows (37.4%)        slice, five draws

No draw found a marker beyond the rules that stock blocks break. Seeds 2 and 3 ran on the layouts
of the clean make at fc8469b, whose final DEFs equal the release's byte for byte.

The slice's draws add few new windows after the second, so the deck seems to draw from a part of
the die only, and more seeds would not reach the rest. Which windows it leaves out and why was
not looked into. A run of the deck over the whole die was not made.
