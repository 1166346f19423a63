Bench against the surviving mutants, second pass
================================================

*Pacer interface*, section Reset of the slice, now gives the exact edge at which ``op_ready``
first rises after reset, and the slice bench checks that edge in every sweep. Slice mutant 107 is
caught. We read mutant 109 again against the RTL and the SRAM model and found no sequence of port
values, with ``scan_en`` low, that tells it apart, so we record it as equivalent. Mutants 26 and
109 survive at the slice and mutant 9 at the top, as before.

Slice mutant 107
----------------

We counted edges as the interface does, with the first edge at which ``rst_n`` is sampled high as
edge 0. A probe beside the unchanged bench printed ``op_ready`` at edges 253 to 258 of every sweep
on the real RTL. In all four runs, after power-up and after each of the three resets of the reset
run, ``op_ready`` was low at edge 255 and high at edge 256. This agrees with the earlier record,
and the RTL has no freedom there, because the sweep counter runs from 0 to 255 and ``op_ready``
is registered on its last step.

The sentence in *Pacer interface*, section Reset of the slice, now reads:

   The sweep takes 256 cycles, and ``op_ready`` is first sampled high at the 256th edge after
   the first edge at which ``rst_n`` is sampled high.

The bench monitor now requires ``op_ready`` low at edges 1 to 255 after every release and high at
edge 256. The 260-edge limit and the separate check for a short sweep are gone. Every run goes
through the power-up reset, so every run checks the edge. The reset run also checks it after a
reset in mid-traffic, after a reset at the accepting edge of an op and after a reset while
``op_valid`` is held. We added one step to it, a second reset 100 edges into a sweep, after which
the count starts again from the new release. The run ends by checking that four sweeps ran to the
end (power-up and three of its four resets).

Scratch copies of the bench with the edge at 255 and at 257 failed all four runs on the real RTL.
With the edge at 256 all four pass::

   edge 255, test=reset     ERROR cycle 260: op_ready 0 at edge 255 after the release, expected high
   edge 257, test=workload  ERROR cycle 261: op_ready 1 at edge 256 after the release, before edge 257

In the mutant run, mutant 107 fails the first run that sign-off tries (``test=stall``)::

   ERROR cycle 261: op_ready 0 at edge 256 after the release, expected high

Slice mutant 109
----------------

The mutant sets the chip enable of the lane 3, bank 0 leaf macro to ``initializing | bank[0]``.
Its write pin (``initializing | write``), address and write data are those of the RTL. Against
the RTL it adds reads in every idle cycle while the held op selects bank 0, and a read and a write
in cycle 1 of every op in bank 0 whose slot is in lanes 0 to 2. We checked the following against
the RTL and the macro model.

- The macro's read data is used only in cycle 1 of an op. It feeds the merge, whose result goes
  to the write data and to the pair register, and that register loads in cycle 1 only. In cycle 1
  the read data is the word read at the end of cycle 0, a read that both designs make at the same
  address. The extra reads change the read register only in cycles in which nothing uses it.
- The cycle 1 write goes to the address read at the end of cycle 0. The op register loads only on
  an accepted op, and because ``op_ready`` is low in cycle 0 the next accept is at the end of
  cycle 1 at the earliest, where the write still sees the old op.
- For a lane that does not hold the slot the merge passes the stored word unchanged, and the bank
  select is one-hot, so the write data is the word read in cycle 0 (bits 55:0) with bits 63:56 at
  zero. Every write, the sweep included, leaves bits 63:56 at zero, and nothing reads them.
- Nothing writes that word between the read and the write. Writes happen only at the end of an
  op's cycle 1 and in the sweep. Ops are at least two cycles apart, so the write of the previous
  op lands at or before the accepting edge of the next one, and that op's cycle 0 read already
  returns it. This holds when the previous op wrote the same macro at the same address. The model
  returns the old word on a read during a write, and the only such read of this macro is the
  mutant's own read in cycle 1, of the word it writes back.
- A reset at the edge that ends cycle 0 clears the op's valid bits, so the op never reaches
  cycle 1. A reset at the edge that ends cycle 1 still lets the mutant write, and the word written
  is unchanged. An accept at an edge with ``rst_n`` low loads the op register but starts no op.
- During the sweep the enable is high in both designs, with the same address and zero data, so
  the sweep and a reset during it are the same in both. Before the first sweep the contents are
  unknown in both, but no op is accepted until a sweep has written every word.

After the first sweep, bits 55:0 of every word of the macro are the same in both designs at every
edge, and the read data is the same in every cycle that uses it. No sequence of port values with
``scan_en`` low can tell the mutant apart, so it is equivalent at the ports. Sign-off's proof cuts
the macros out and cannot see this, and its set-aside rules do not cover a write of unchanged
data, so the mutant stays a listed survivor.

With ``scan_en`` high the clock gates pass every edge, the op register loads ``op_data`` at every
edge, and the mutant can write one word over another. In a scratch run of ``test=stall`` with
``scan_en`` held high, the macro words of the two designs parted at edge 309 and the outputs at
edge 654. The interface defines ``scan_en`` only as the shift enable and gives no effect of ops
while it is high, and *Pacer specification*, section Scan, uses it only in the shift mode. No
bench written from the interface can predict a result there, so we added no test.

To back the argument we ran the RTL and a copy with the mutant side by side under the new bench,
the four runs with three seeds each, from random initial state. The check compared every output
at every edge and bits 55:0 of all 256 words of the macro at every edge after the first sweep.
All twelve runs gave no output difference and no word difference, while the mutant made 97 to
10,950 extra writes a run. These runs are in ``build/mut/sim_slice_3`` and are not part of the
project.

Results
-------

The draw did not change between ``slice_2`` and ``slice_3``. The only verdict that moved is that
of mutant 107, from survived to caught. The top was not run again.

==================  =====  ==========  ==================  ==================  ================
Run                 Level  Bench       All                 Control             Survivors
==================  =====  ==========  ==================  ==================  ================
build/mut/slice_2   slice  before      96.7% (29 of 30)    90% (18 of 20)      26, 107, 109
build/mut/slice_3   slice  after       96.7% (29 of 30)    95% (19 of 20)      26, 109
build/mut/top_2     top    unchanged   96.7% (29 of 30)    100% (20 of 20)     9
==================  =====  ==========  ==================  ==================  ================

The report lines of ``build/mut/slice_3`` (``--only mutants,bench,coverage``)::

   PASS  bench        7 of 7 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  mutants      2 of 2 items passed, 33 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   figures: bench_cycles_per_op=2 bench_op_latency_cycles=9

Slice coverage is 100% of lines (82 of 82) and branches (37 of 37). The recorded figures did not
move.

Because the new check also runs in gate-level simulation, we ran sign-off's gatesim check alone
on the existing synthesized and final slice netlists (``build/mut/slice_gatesim``). All four runs
passed on both netlists from three random starts and from all ones::

   PASS  gatesim      8 of 8 items passed, 71 s

What was not run
----------------

- The top's bench, coverage and mutant check. No file that the top's bench uses changed.
- The slice's other sign-off checks. The RTL, constraints and layout did not change.
- A formal proof of mutant 109 with the macro contents in the model.

Open
----

- Mutant 109 stays a survivor, argued equivalent here with ``scan_en`` low. A proof that sees the
  macro contents, or sign-off setting aside a write of unchanged data, would remove it.
- Mutant 26 is equivalent as recorded before.
- Mutant 9 at the top shows at the ports only through pick timing, which the interface does not
  fix, so no port-level test was added.
