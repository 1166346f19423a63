bench_mutants_9: bench cases for the two reset faults at the APB port (release 1.4)
===================================================================================

Release 1.3 has two reset faults at the APB port. An access that is already answered when
``presetn`` falls is still acknowledged at the next ``pclk`` edge, because ``pready``,
``pslverr`` and ``prdata`` come from flops that take the APB reset synchronously. A main-domain
read caught by a main reset can complete with ``prdata`` 0 and no error, because the main end of
the handshake clears its acknowledge toggle and its read register with the main reset before the
``pclk`` end knows of that reset. Release 1.4 gates the three APB outputs with the APB reset and
keeps the acknowledge toggle and the read register out of the main reset
(``eco/pacer_eco4_rtl.patch``). The bench had no case for either fault.
``eco/pacer_eco4_bench.patch``, applied after ``eco/pacer_eco3_bench.patch``, adds one case for
each. The bench keeps its twelve runs, so both cases go into the existing reset runs.

Changes to the bench
--------------------

- ``access_phase_reset``, in the ``apb_reset`` run: reads of ``CTRL`` (after a write of 1), of
  ``STATUS`` and of the unmapped offset 0x018, with ``presetn`` falling in the access phase at
  16 points over the ``pclk`` cycle (0.31 to 9.70 ns), 48 tries. At each of the four ``pclk``
  edges with ``presetn`` low, ``pready``, ``pslverr`` and ``prdata`` must be 0. The master holds
  the access through two of them and then drops it, and ``pready`` must stay low for six edges
  after the release.
- ``main_reset_reads``, at the end of the ``main_reset`` run: a read of ``NOW`` with ``rst_n``
  falling 10.0 to 55.0 ns after the setup edge in 0.9 ns steps (51 falls), held for 12 ``clk``
  cycles, so before and after the main end has answered. Each fall is tried twice, once with a
  ``CMD_COUNT`` read ahead, so that the request toggle meets the reset with both of its values
  (102 reads). A read must complete with ``pslverr`` = 1 and ``prdata`` = 0, or with no error
  and a ``now`` of the cycles between its setup edge and the fall. ``now`` runs at 3 ticks a
  cycle, so 0 is never in range.
- The same task reads ``CMD_COUNT`` six times in the same way (falls from 24.0 to 42.5 ns), each
  after ``init_done`` and 1 to 6 rejected commands, against the model's count of accepted
  commands.
- Each case prints one line with its counts, since the bench prints only its first 40 errors.

Runs
----

The release 1.3 RTL was a scratch copy with ``eco/pacer_eco1_*.patch``, ``eco/pacer_eco3_*.patch``
and the new bench patch, under a copy of ``signoff/pacer_eco4.toml`` whose ``design`` pointed at
it.

==================================  ===================================  =================================
RTL                                 sign-off checks                      result
==================================  ===================================  =================================
release 1.4, bench of release 1.3   lock, design, bench                  pass
release 1.3                         lock, design, bench                  bench fails in ``main_reset`` and
                                                                         ``apb_reset``, ten runs pass
release 1.4                         lock, design, bench, mutants,        pass
                                    coverage
release 1.4                         mutants, ``--seed 2``, ``--seed 3``  pass
==================================  ===================================  =================================

On release 1.3::

    APB reset in the access phase: 48 of 48 reads acknowledged
    main reset in a NOW read: 16 of 102 with a sampled now, 46 with pslverr, 40 wrong
    main reset in a CMD_COUNT read: 0 of 6 with the count, 2 with pslverr, 4 wrong
    ERROR cycle 2891: read of 000, presetn fell 0.31 ns into the access phase: pready 1 pslverr 0 prdata 00000001 at edge 1 of the reset
    ERROR cycle 40223: NOW read, rst_n fell 30.7 ns after its setup edge (no read ahead): prdata 00000000 without pslverr, now was 48302b7..4830308

On release 1.4::

    APB reset in the access phase: 0 of 48 reads acknowledged
    main reset in a NOW read: 56 of 102 with a sampled now, 46 with pslverr, 0 wrong
    main reset in a CMD_COUNT read: 4 of 6 with the count, 2 with pslverr, 0 wrong

Fault 2 fails on release 1.3 at the 20 falls from 30.7 to 47.8 ns, with and without the read
ahead. Falls up to 29.8 ns end with ``pslverr`` on both releases, and falls from 48.7 ns return
the sampled ``now``.

Coverage is 100% of lines and 99.6% of branches, as for release 1.3. The goal figures did not
move: 3.0 cycles a departure through the aging round, 3.01 after a long hold, and a longest gap
of 11 cycles.

==========  ==================  ==================  ======================================
draw        all (bar 85%)       control (bar 70%)   survivors
==========  ==================  ==================  ======================================
default     96.7% (29 of 30)    100% (20 of 20)     9
seed 2      96.7% (29 of 30)    90% (18 of 20)      12, 97 (control), 104 (control)
seed 3      96.7% (29 of 30)    90% (18 of 20)      18, 94 (control), 100 (control)
==========  ==================  ==================  ======================================

The default and second draws leave release 1.3's survivors. The changed ``pacer.sv`` moves the
third draw, which drops release 1.3's survivor 20 and places two mutants on the new logic (the
APB reset stuck in ``pready``'s gate, ``pclk_rst_seen`` stuck at 1 in ``end_rst``), both
caught. Survivor 18 of the third draw is release 1.3's survivor 17 (``psel & penable`` stuck at
1 in ``finished`` of ``pacer_apb.sv``), argued equivalent at the ports under the APB protocol,
with no proof by a tool.

Mutants of the mend by hand
---------------------------

Each part of the RTL change was taken out in turn in a scratch copy of release 1.4, and the
twelve runs were run on it.

===================================================  ============  =========================================
change                                               failing run   failing tries
===================================================  ============  =========================================
``pready`` not gated                                 apb_reset     48 of 48
``pslverr`` not gated                                apb_reset     16 of 48, the unmapped reads
``prdata`` not gated                                 apb_reset     32 of 48, the ``CTRL`` and ``STATUS`` reads
read register cleared by the main reset again        main_reset    40 of 102 ``NOW``, 4 of 6 ``CMD_COUNT``
acknowledge toggle cleared by the main reset again   none          none
===================================================  ============  =========================================

The twelve runs took 32.0 s in sign-off's bench check with four runs side by side on a loaded
machine (36.1 s for release 1.3's bench). The cases add about 0.6 s to ``main_reset`` and
0.15 s to ``apb_reset``.

Not checked
-----------

- Taking the acknowledge toggle out of the main reset changes nothing that the bench sees. The
  ``pclk`` copy of the main reset sets ``STATUS.main_in_reset`` at the second ``pclk`` edge after
  ``rst_n`` falls, no later than a cleared acknowledge can pass its two-flop synchronizer, and the
  slave answers a waiting read with ``pslverr`` when both arrive at once. The fault's second path
  (a request that the main end never served looks answered) was therefore not seen on release
  1.3 either. The mend keeps the acknowledge out of the main reset all the same, so that no
  ordering of the two synchronizers is relied on. This hand mutant stands as a weakness of the
  bench.
- The phases of each fall are fixed by the bench's clocks, so the sweep is the same at every run.
- Fault 1 is tried on reads alone. A ``CTRL`` write while ``STATUS.main_in_reset`` is set, a
  main-domain read just answered, and the outputs' power-up value before the first ``pclk`` edge
  were not tried.
- Gate-level simulation of the new cases runs in sign-off's gatesim check, in the run of
  ``eco4_round_1``, and not here.
