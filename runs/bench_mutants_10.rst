bench_mutants_10: bench case for a presetn pulse between two pclk edges (release 1.5)
=====================================================================================

In release 1.4 the handshake's main end leaves its reset when the ``clk`` copy of the APB reset
releases, without waiting for the ``pclk`` end's reset. Take a ``presetn`` pulse that falls and
rises between two ``pclk`` edges. The copy then releases before the ``pclk`` end's reset reaches
the main end. The main end takes the old request toggle for a new request and serves the last
request again. If that request was a write of ``CTRL`` = 1, the main copy of ``CTRL`` returns to 1
for a few cycles, and flows are picked while ``CTRL`` reads 0. Release 1.5 keeps the main end in
reset after either reset until the ``pclk`` end's reset has reached it
(``eco/pacer_eco5_rtl.patch``). No bench case covered this, because every APB reset in the
``apb_reset`` run held at least one ``pclk`` edge. ``eco/pacer_eco5_bench.patch``, applied after
``eco/pacer_eco4_bench.patch``, adds the case. It goes into the ``apb_reset`` run, since sign-off
allows no more than twelve runs.

Changes to the bench
--------------------

- ``short_apb_reset``, in the ``apb_reset`` run after ``access_phase_reset``: 29 ``presetn`` pulses,
  each 0.4 ns wide. Every pulse falls between 0.5 and 4.5 ns after a ``pclk`` edge, so no ``pclk``
  edge lies inside it. Requests are counted from an ordinary APB reset at the start of the case.
  The ``CTRL`` resend after each release counts as the first request. Then come 0 to 3 reads of
  ``NOW`` and a write of ``CTRL`` = 1.
  - 19 pulses follow an odd number of requests: 3 requests at the 17 falls from 0.5 to 4.5 ns
    in 0.25 ns steps, and 3 and 5 requests at 1.9 ns.
  - 10 pulses follow an even number, as a control: 2 requests at 0.5, 1.5, 1.9, 2.5, 3.5 and
    4.5 ns, and 4 requests at 1.0, 2.0, 3.0 and 4.0 ns.
- ``due_stream`` keeps flows due in every slice. It sends one ``set_time`` to ``now`` or up to 4
  ticks before it every third cycle, with the slices taken in turn. There are 16 commands
  before each pulse and 16 after it. ``dep_ready`` is high, and the earlier parts of the run also
  leave due flows waiting.
- The check uses the ports alone. *Pacer interface* puts the main copy of ``CTRL`` at 0 from the
  third ``clk`` edge after the fall (APB reset alone). It puts the copy back to 1 at the third
  ``clk`` edge after the ``pclk`` edge that sends the write's request (Access rules). With
  ``dep_ready`` high the queue holds at most the entry pushed at the last edge, so a pick leaves
  at the second edge after its cycle starts. A departure is therefore allowed at edges 1 to 4
  after the fall. A departure from the fifth edge after the fall up to the fourth edge after
  the write's request edge fails the case. After the write, at least one departure must come
  within 48 cycles.
- The APB master records the ``clk`` count at the ``pclk`` edge after the one that ends the setup
  phase (``apb_request``). When the handshake is free, the request goes at that edge. We derived
  this from the read's 4 wait states and the round trip of three ``pclk`` edges. On release 1.5
  the first departure after every one of the 30 writes came at exactly the fifth edge after it
  (from a scratch print). The bound is therefore exact, and no ``pclk`` edge of the bench meets a
  ``clk`` edge (3.300 + 10.016k ns against 0.625 + 1.25n ns, which are never equal at 1 ps).
- The case prints one line with its counts.

Runs
----

The release 1.4 RTL was a scratch copy with the ``eco/pacer_eco1_*``, ``eco/pacer_eco3_*`` and
``eco/pacer_eco4_*`` patches and the new bench patch, but without ``eco/pacer_eco5_rtl.patch``. It ran under a copy of ``signoff/pacer_eco5.toml``
whose ``design`` pointed at it. That copy differs from ``make eco5-src`` only in the mended line of
``pacer_handshake.sv``, so it is also the hand mutant of the mend. Every run used ``-j 4``, on a
machine shared with other jobs.

=========================================  =============  ======================================  ==========================================
RTL                                        bench          sign-off checks                         result
=========================================  =============  ======================================  ==========================================
release 1.5                                release 1.4's  lock, design, bench                     PASS, the figures "before"
release 1.4 (the mend undone)              new            lock, design, bench                     bench FAIL, ``apb_reset`` alone, 15 errors
release 1.5                                new            lock, design, bench, mutants, coverage  every check PASS
release 1.5                                new            mutants, ``--seed 2`` and ``--seed 3``  PASS
release 1.5, mutant 104 of draw 2 by hand  new            ``apb_reset`` run alone                 FAIL, 29 of 29 pulses
=========================================  =============  ======================================  ==========================================

On release 1.4::

    APB reset between two pclk edges: picks after the cut-off in 15 of 19 pulses after an odd number of requests, 0 of 10 after an even number
    ERROR cycle 8853: presetn pulse 1.90 ns after a pclk edge, 3 requests before it: 4 departures from clk edge 7 after the fall, none allowed from edge 5 to edge 243, the fourth after the CTRL write's request

The case fails at every odd pulse that falls from 0.50 to 3.25 ns, and at 3.75 ns, including
both pulses at 1.9 ns. Each failing pulse has 3 or 4 departures, and the first comes at the
seventh or eighth ``clk`` edge after the fall. The odd pulses at 3.50, 4.00, 4.25 and 4.50 ns
pass. Scratch prints of internal signals, which the patch does not contain, showed the reason.
At all 19 odd pulses the main end served the last request again. At these four, the ``pclk``
end's reset had already cleared the request's write flag, so the repeat was taken as a read and
did not load ``CTRL``. No even pulse fails on either release.

On release 1.5::

    APB reset between two pclk edges: picks after the cut-off in 0 of 19 pulses after an odd number of requests, 0 of 10 after an even number

Coverage is 100% of lines (506 of 506) and 99.6% of branches (244 of 245, the ``else`` of
``pacer_scrubber.sv`` line 231), as for release 1.4.

============  ================  =================  ===============================
draw          all (bar 85%)     control (bar 70%)  survivors
============  ================  =================  ===============================
default       96.7% (29 of 30)  100% (20 of 20)    9
``--seed 2``  96.7% (29 of 30)  95% (19 of 20)     12, 97 (control)
``--seed 3``  96.7% (29 of 30)  90% (18 of 20)     18, 94 (control), 100 (control)
============  ================  =================  ===============================

In a first draft of the case, the window ended where the write began. That draft left
release 1.4's survivor 104 of draw 2 in place (control 90%). Mutant 104 inverts `request &&
request_write`` in the ``CTRL`` copy of ``pacer_registers.sv``. The copy then follows the ``pclk` end's
request value and changes two ``clk`` edges before the main end serves the write. The window now
ends at the fourth edge after the write's request edge, so the first departure after each write
catches this mutant at the third edge. The other survivors are release 1.4's and lie in no code
that the case reaches. No draw places a mutant on the mended line, and the run on release 1.4
stands in for that mutant.

The figures that the goals read did not move:

====================================  ======  =====  ===========
figure                                before  after  goal
====================================  ======  =====  ===========
``bench_cycles_per_departure_aging``  3.0     3.0    at most 5.0
``bench_cycles_per_departure_late``   3.01    3.01   at most 5.0
``bench_longest_departure_gap_late``  11      11     at most 11
====================================  ======  =====  ===========

Run times
---------

The two bench runs below ran one after the other under the same load (load average 15 to 16
on 15 cores). Simulated time is the firmer measure.

=============  ==========  =========  =======================================
run            before (s)  after (s)  simulated time before, after
=============  ==========  =========  =======================================
``apb_reset``  0.36        0.40       58 us, 66 us (46,768 and 52,770 cycles)
twelve runs    27.4        26.8
=============  ==========  =========  =======================================

The case adds 944 commands and about 6,000 cycles to ``apb_reset``. Some of those cycles come
later in the run, where its existing drain empties the added backlog. The bench check took 65 s
before and 66 s after. The sum of the runs stays under the 40 s that sign-off asks for all runs
together. The first run of the old bench in this round summed to 38.6 s, so the sum varies by
more than the case adds.

What was not checked
--------------------

- The four odd pulses from 3.50 ns fail on release 1.4 in a way that the case cannot see. The
  repeated request there is a read, and at the ports it shows only as the wait of the ``CTRL``
  resend, which the case does not time.
- The phases are fixed by the bench's clocks, and the seed does not move them. The 29 pulses
  are one set of phases of ``pclk`` against ``clk``.
- The simulator has no metastability, so a change that passes a flop one edge late (the
  sampling-window case of *Pacer interface*, Access rules) was not tried. Short ``rst_n`` pulses
  were not tried in this case either.
- The edge that sends a request is derived from the documented wait states, and the documents
  do not name it. A release that sends requests at another edge would need ``apb_request`` moved.
- The case takes for granted that ``dep_ready`` is high at this point of the run. It also leans
  on the due flows left by the earlier parts of the run, as well as on its own stream.
- Gate-level simulation was not run, and neither was any check outside the function group.
