drc_draws_1: DRC draws with other seeds
=======================================

Sign-off's deck runs on a random draw of the die's windows, 389 of 1,944 on the top and 40 of
198 on the slice. Besides the default draw of each whole run in ``clean_signoff_1``, we ran the
``drc`` check alone with other seeds (``--only drc --seed N``), each into its own folder, on the
layouts of the first clean make at commit fc8469b. Their final DEFs are byte for byte those of
``clean_signoff_1``, so the layouts are the ones that go into the release.

========  ======  =====================  =======  ======================================
level     seed    windows                verdict  markers in stock-block rules, not judged
========  ======  =====================  =======  ======================================
pacer     default 389 of 1,944           PASS     744,101 in 16 rules
pacer     2       389 of 1,944           PASS     732,191 in 16 rules
pacer     3       389 of 1,944           PASS     733,773 in 15 rules
slice     default 40 of 198              PASS     15,980 in 11 rules
slice     2       40 of 198              PASS     15,324 in 11 rules
========  ======  =====================  =======  ======================================

No draw found a marker beyond the rules that stock blocks break too. Each ``drc`` check also
compared the GDS with the database (no wire, via, pin or cell missing or different).

The overlap between draws was not computed: the report gives the count of windows and not
their places. The top's three draws therefore cover between 389 and 1,167 of its 1,944 windows,
and the slice's two between 40 and 80 of its 198. Each top draw took 86 minutes with two others
running beside it.

::

    PASS  drc          3 of 3 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
            note: 732191 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL pacer (not signed off): 1 passed; ...
