reset_x_gate_1: the reset X check against clock gates that ignore the reset
============================================================================

Review finding R10 is a register bank behind a clock gate whose enable leaves out the reset, so
that the synchronous reset never reaches it. Both levels clear such banks (the slice's successor,
the top's counters, read data and handshake value) with the reset in the enable. We probed the
reset X check with that fault after release 1.0: a scratch copy of the RTL of both levels with
``assign enable = load;`` in place of ``load | clear`` and ``load | rst`` in the two gated
register wrappers.

The check passed on it at both levels::

    RESET_X PASS: .../reset_x_slice/sim.log
    RESET_X PASS: .../reset_x_top/sim.log

No sampled output depended on those banks. At the top the counters only reach ``prdata``, which
the bench did not read after reset. At the slice the simulator clears the successor bank on a
clock edge that the gate passes while its enable is still unknown at the start, which hides a
bank that the reset never clocks, and the run never reset a slice that held a flow.

Fix
---

The bench (``tb/reset_x_tb.sv``) now checks what *Pacer interface* gives for those registers:

- at the top, ``CMD_COUNT``, ``DEP_COUNT`` and ``REJECT_COUNT`` read 0 after reset, before the
  first command (reset value 0)
- at the slice, ``succ_time`` and ``succ_flow`` read 0 in every cycle in which ``succ_valid`` is
  low, and the run resets the slice while it holds a flow and goes through the sweep again

The fault is kept as ``tests/cases/reset_x_gate_without_reset.patch`` and ``make
case-reset-x-gate`` runs it at both levels as part of ``make check-cases``.

Results
-------

=====================================================  =============  =================
run                                                    before         after
=====================================================  =============  =================
RTL of both levels                                     pass           pass
final netlists of release_1_0 (``RESET_X_NETLIST=1``)  pass           pass
slice RTL with the gate fault                          pass (missed)  fail, 23 problems
top RTL with the gate fault                            pass (missed)  fail, 5 problems
slice RTL with its init flag unreset (old case)        fail           fail
=====================================================  =============  =================

::

    ERROR: RESET_X succ_time 00000c8 succ_flow 007 with succ_valid low at 1187.500 ns
    CASE PASS: the check failed on a slice whose successor bank's clock gate ignores the reset
    ERROR: RESET_X CMD_COUNT reads xxxxxxxx after reset, expected 0
    ERROR: RESET_X DEP_COUNT reads xxxxxxxx after reset, expected 0
    CASE PASS: the check failed on a top whose counters' clock gates ignore the reset

``REJECT_COUNT`` read 0 with the fault, so two of the three counter reads catch it. The read data
and handshake banks of the APB side are not checked on their own. The release's recorded results
are unchanged, since the design and its layouts did not change. This bench is not part of the
release commit d466c13.
