drc_draws_3: three more DRC draws of the top
============================================

We ran sign-off's ``drc`` check alone on the top's release layout with seeds 7, 8 and 9, each
into its own folder of the release clone (``--only drc --seed N``). The three ran side by side
with other jobs and took 55 minutes each. Seeds 2 and 3 were run again as well, because the
folders of their first runs had been deleted with the clone that held them. They drew the same
windows as before and gave the same marker counts.

========  ========  ============  ======================================
draw      verdict   new windows   markers in stock-block rules, not judged
========  ========  ============  ======================================
seed 7    PASS      97            735,344 in 15 rules
seed 8    PASS      83            731,135 in 16 rules
seed 9    PASS      71            733,486 in 16 rules
========  ========  ============  ======================================

``scripts/drc_windows.py`` over the nine draws (the default one and seeds 2 to 9)::

    covered: 1463 of 1944 windows (75.3%)

No draw found a marker beyond the rules that stock blocks break. Each further draw adds fewer
new windows (240 for seed 2, 71 for seed 9), and no run covered the whole die. The slice was not
drawn again.
