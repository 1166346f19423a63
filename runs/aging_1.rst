aging_1: departures through the scrubber's aging round, release 1.0 and 1.1
===========================================================================

The scrubber ages every idle word in one round, since the init sweep and every aging write give
the words the same lag. Release 1.0 blocks a whole slice from picks while any ``age`` op for it
is queued or in flight, so we measured the round before changing anything. The top bench gained
two runs for it, ``+test=aging`` and ``+test=aging_fast``, written from *Pacer specification*,
Aging round, and reading only the ports. They stand in the release 1.1 bench patch
(``eco/pacer_eco1_bench.patch``), so the released bench is unchanged by them.

- ``aging``: commands at full rate to 256 booked flows spread over the four slices and the
  eight flow-table macros, with due flows waiting in every slice. The window opens at the cycle
  at which the swept words cross ``AGE_THRESHOLD`` and lasts 32,768 cycles, the least that a
  round of 16,384 ages at one a read slot can last. A flow counts as due once its booking is 96
  cycles old.
- ``aging_fast``: 256 ticks a cycle, picks and commands at full rate for three rounds, then a
  ``schedule`` of idle words in every macro, departures held for two rounds with leaves in every
  macro, a main reset in mid-round, and every command on slice 0 at full rate for 420,000 cycles
  (over half a wrap), after which idle words in every macro are scheduled again.

Both runs were built in Verilator with the patched bench, once on release 1.0's RTL and once on
release 1.1's patched RTL (``eco/pacer_eco1_rtl.patch`` at the commit of this record).

==========================================  ==========  ==============  =========
figure                                      limit       release 1.0     1.1
==========================================  ==========  ==============  =========
``cycles_per_departure_aging``              5.0         9.849 (fail)    3.087
``longest_departure_gap_aging`` (cycles)    11          111 (fail)      9
``longest_departure_gap_aging_fast``        none        93              11
``largest_lag_aging_fast`` (ticks)          2^24+2^23   26,261,342      17,159,424
                                                        (fail)
workload ``cycles_per_departure``           5.0         3.783           3.000
workload ``cycles_per_command``             2.0         2.000           2.000
==========================================  ==========  ==============  =========

On release 1.0 a held leaf in macro 7 (flow 12316) was not aged through a hold of 72,453 cycles
and left 1.565 x 2^24 ticks behind ``now``, more than ``AGE_THRESHOLD + 2^23``. ``aging_fast``
stops at that failure on release 1.0, so its later one-slice case ran there only with the
claim of release 1.1 cut out (``hold_commands`` tied low in a scratch copy): then eight idle
flows of slice 0 never departed after the flood, because their words were not aged for over
half a wrap and read as far ahead of ``now``. With release 1.1 as it stands the case passes.

The misses on release 1.0 are listed in the README as misses against that release. All twelve
runs pass on release 1.1 (sign-off's bench check on ``pacer_eco1``: 16 of 16 items). The ten
older runs also pass on release 1.0 with the released bench plus the cases of
``bench_mutants_6`` (``pacer``: 14 of 14 items).

What the ports cannot show: words with no leaf, delays between samples, and an idle word that
misses its aging by less than about half a wrap. The first-round figure of 2^23 ticks in
*Pacer specification* comes from reading the design and from internal probes that are not part
of the project, so it is not a figure of this run.

Not run: gate-level simulation, coverage and mutants with the new runs, and sign-off's whole run
of ``pacer_eco1``.
