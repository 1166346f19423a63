bench_mutants_7: second and third mutant draws on release 1.1
==============================================================

Release 1.1 was signed off with the draw that sign-off takes by default (``release_1_1``). We
then drew the second and third sets on its patched RTL, with the bench of the release commit, in
the build of that release run::

    signoff run signoff/pacer_eco1.toml --only mutants --seed 2     PASS  2 of 2 items, 274 s
    signoff run signoff/pacer_eco1.toml --only mutants --seed 3     PASS  2 of 2 items, 273 s

=============  ====================  ====================  ==================================
draw           all (bar 85%)         control (bar 70%)     survivors
=============  ====================  ====================  ==================================
``--seed 2``   96.7% (29 of 30)      90% (18 of 20)        12, 97 (control), 104 (control)
``--seed 3``   93.3% (28 of 30)      90% (18 of 20)        17, 20, 94 (control), 100 (control)
=============  ====================  ====================  ==================================

The third draw set aside mutant 22 by the check's own rule and drew another. Both draws pass
their bars. The survivors, as the check states them::

    12: pacer_next_departure.sv:54: u_flow_table.u_next.offset5[6] stuck at 0 in 'offset5[24:0] == 25'd0'
    97: pacer_slice.sv:38: g_slice[0].u_slice.rst_n stuck at 1 in '~rst_n', in the logic of
        g_slice[2].u_slice.u_l2.g_word[0].u_word.clear
    104: pacer_registers.sv:70: 'request && request_write' inverted as the condition of
         'dep_enable <= request_value;'
    17: pacer_apb.sv:54: 'psel & penable' stuck at 1 in 'psel & penable & pready'
    20: pacer.sv:237: bit 0 of a constant inverted in 'if (main_rst) begin', in the logic of slice_ready_seen
    94: pacer_scrubber.sv:191: u_flow_table.u_scrubber.g_lane[2].wait_slots[1] inverted ($dff, pin Q)
    100: pacer_scrubber.sv:73: u_flow_table.u_scrubber.age_grant stuck at 1 in 'age_grant && age_valid',
         in the logic of u_flow_table.u_scrubber.pointer

We read each one against the patched RTL and against *Pacer interface*. No new test was written.
Four are argued to be equivalent at the ports and three to change only timing that the interface
leaves free. These are arguments from reading the RTL. None was proved by a tool, and only 94
was probed in simulation (below).

Equivalent at the ports
-----------------------

- 97 is the same mutation as mutant 95 of release 1.0's second draw, in the slice, which the ECO
  does not change. The argument of ``bench_mutants_6`` holds as written.
- 17 lets ``pready`` alone end an access. ``pready`` rises only in the cycle after an answer, and
  an answer comes either in an access's setup phase (``opening``) or while an access waits in its
  access phase. An APB master holds ``psel`` and ``penable`` high from the setup phase until
  ``pready``, so both are high whenever ``pready`` is. A master that drops ``psel`` in the access
  phase breaks the protocol that the interface names.
- 20 starts ``slice_ready_seen[0]`` at 1 after a main reset. ``init_done`` also needs
  ``sweep_done``, which comes 2,048 cycles after the release, and slice 0 raises ``op_ready`` within
  260 edges of its own reset (the slice's interface bound, which the slice bench holds). The bit
  is therefore set by the design long before ``init_done`` can rise.
- 12 changes the base test of a ``schedule`` only when ``last - now`` is 2^25 + 64 modulo 2^27,
  that is, when the stored ``last`` lies 3 x 2^25 - 64 ticks behind ``now``. Every write puts
  ``last`` at most ``QUARTER`` ahead of ``now`` and at most ``AGE_THRESHOLD`` behind it, and the
  scrubber ages every word within ``AGE_THRESHOLD`` plus the walk bound of *Pacer specification*,
  Thresholds (``AGE_THRESHOLD`` + 2^23 ticks at most). ``timebase`` may not step by more than 256 ticks a cycle,
  so no word gets that far behind. The argument rests on the walk bound, which the bench checks
  in its runs (largest lag 1.023 x 2^24 in ``release_1_1``) and the specification derives.

Timing that the interface leaves free
-------------------------------------

- 104 lets the main copy of ``CTRL`` follow the handshake's value whenever no write request is
  seen. That value is the ``pclk`` ``CTRL`` register, loaded at the start of every handshake
  request, reads included. A ``CTRL`` write therefore reaches the copy a few cycles earlier than
  in the design, and still before the write completes. *Pacer interface*, APB registers, says only
  that the write completes when the copy has been updated. After a main reset the mutant's copy
  takes the value before the resend, but picks also wait for ``init_done``, which waits for the
  resend.
- 94 inverts bit 1 of lane 2's write wait. The lane's aged word is then written at the first write
  slot after its grant instead of the third. When a command writes macro 2 in that slot, the
  command wins and the aged word is not written, so the lane ages the word again on its next walk
  and sends another ``age``. The word's ``last`` stays behind ``now`` either way, so a
  ``schedule`` takes ``now`` as its base in both, and a leaf raised a second time departs at the
  later aged time, as a word aged one walk later would. The interface bounds how far a held leaf
  may fall behind ``now``, and a second age only brings it nearer. The flow table asserts that a
  command write and an aged write never meet in one slot. A copy of the patched RTL with this
  mutant made by hand failed the ``aging``, ``aging_fast``, ``table`` and ``flood`` runs on that
  assertion, and passed all four with the assertion taken out, as the argument above expects. The mutant
  check's own runs did not stop on it, since mutant 94 survived, so that assertion gives the
  check no catch.
- 100 moves the lane pointer after a refused ``age`` offer as well as after a grant. A refused
  lane then waits for the other trying lanes before it is offered again, and a second refusal
  still gives it the claim on the port. Offers still take the lanes in turn, so only the order
  and times at which words are aged change, inside the walk bound.

The second and third draws on release 1.1 are recorded in the README beside release 1.0's.
