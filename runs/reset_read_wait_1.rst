reset_read_wait_1: the wait states of a read set up just after a reset
=====================================================================

*Pacer interface*, Access rules, gives the wait states of a main-domain read set up right after
``STATUS.main_in_reset`` clears and right after ``presetn`` rises. Its earlier figures (6 and 7)
were one wait state short. This record derives the largest figures for any phase of the two clocks
at the rated frequencies (``clk`` 1.25 ns, ``pclk`` 10 ns) from the synchronizer depths and the
handshake, and gives the probe that measured them on the RTL of every release. The design is
unchanged.

Derivation
----------

Edges are counted as in *Pacer interface*, Resets: a synchronizer flop takes a change at the
first edge of its clock after it. ``P`` names ``pclk`` edges.

- Round trip. The ``pclk`` end toggles its request at an edge ``E``. The main end sees it two
  ``clk`` edges later and toggles the acknowledge at the third, at most 3.75 ns after ``E``, so
  the acknowledge's first flop takes it at ``E+1`` and the ``pclk`` end sees it after ``E+2``;
  the next request can go at ``E+3``. A read whose setup phase ends at ``S`` is opened at ``S``,
  requested at ``S+1``, answered after ``S+3``; ``pready`` is registered at ``S+4`` and the
  transfer ends at ``S+5``: 4 wait states.
- After a reset the ``pclk`` end is released at an edge ``R`` (the edge at which the APB reset or
  ``STATUS.main_in_reset`` clears). The ``CTRL`` resend goes at the first edge after ``R`` at
  which the synchronized acknowledge shows 0, at best ``R+1``; the waiting read's request follows
  three edges later, and the transfer ends seven edges after the resend.
- Main reset, ``R`` the edge at which ``STATUS.main_in_reset`` clears: a read set up in the first
  cycle after it ends its setup at ``R+1``. With the resend at ``R+1`` it ends at ``R+8``: 6 wait
  states. In releases 1.0 to 1.3 the main reset clears the acknowledge within a few ``clk`` edges
  of the ``rst_n`` fall, long before ``R``, so 6 is their largest figure. In release 1.4 the
  acknowledge clears only at the third ``clk`` edge after the first ``pclk`` edge ``H`` at which
  the ``pclk`` end is in reset, so the ``pclk`` end sees it cleared after ``H+2`` and the resend
  goes at ``max(R+1, H+3)``. The ``pclk`` copy of the main reset is asserted at the edges ``H``
  to ``R`` (``R - H + 1`` edges): at three or more the resend is at ``R+1`` (6), at two, as after
  a ``rst_n`` pulse that holds no ``pclk`` edge, at ``R+2`` (7), and at one at ``R+3`` (8). One
  edge needs a change taken one edge late: the copy's first stage misses the fall at an edge whose
  sampling window holds both edges of the pulse, while the synchronizer takes the rise there.
- APB reset, ``R`` the second ``pclk`` edge after ``presetn`` rises: a read whose setup is driven
  after the rise in the same cycle ends its setup at ``R-1``, one set up in the next cycle at
  ``R``. With the resend at ``R+1`` both end at ``R+8``: 8 and 7 wait states. The acknowledge is
  cleared for good at the third ``clk`` edge after the first edge ``H`` at which the ``pclk`` end
  is in reset, so the resend goes no later than ``max(R+1, H+3)``. ``H`` is at most ``R-1``, and
  ``H = R-1`` when the pulse holds no ``pclk`` edge: the resend can then go at ``R+2`` and the
  reads wait 9 and 8. Before ``H+1`` the acknowledge can still be 1 in two ways: the ``clk`` copy
  of the APB reset clears it only at the third ``clk`` edge after the fall, which can come after
  ``H``, or the main end serves the last request once more (below).
- A flop that takes a change one edge late moves ``H`` or ``R``. When both edges of a
  ``presetn`` pulse fall inside the sampling window of one edge ``E``, the ``pclk`` end can miss
  the fall at ``E`` while the synchronizer takes the rise there: ``H = R = E+1``, the resend can
  go at ``E+4`` and a read set up in the cycle after ``E`` waits 9. In every other case
  ``H <= R-1``. The resend never goes later than ``H+3 <= R+3``, and a read whose setup is driven
  after the rise ends its setup at ``R-1`` at the earliest, or at ``R`` when ``H = R``, so no
  such read waits more than 9. After a main reset ``H <= R`` likewise bounds the read after
  ``STATUS.main_in_reset`` clears to 8.

The main end serving the last request once more
-----------------------------------------------

The main end's reset is the OR of the main reset, the ``clk`` copy of the APB reset, the
``pclk`` end's reset as the main end sees it, and a flag that a main reset sets and the
``pclk`` end's reset clears. No such flag follows the APB reset. The ``clk`` copy of the APB
reset falls at the fourth ``clk`` edge after ``presetn`` rises, and the ``pclk`` end's reset
reaches the main end two ``clk`` edges after the first ``pclk`` edge after the fall. When the
pulse holds no ``pclk`` edge and rises early enough in the cycle, the main end is out of reset
between the two for a ``clk`` edge or more. The ``pclk`` end has not been reset yet, so its
request toggle still holds its old value, while the acknowledge has been cleared: with both
toggles at 1 before the pulse, the main end sees a request and serves the last request again,
with its old kind, index and value. A ``CTRL`` write then sets the main copy of ``CTRL`` to the
value last written until the ``pclk`` end's reset clears it, at the third ``clk`` edge after the
first ``pclk`` edge after the fall, up to 13.75 ns after the fall (3.75 ns otherwise). A read
reloads the read value, which that reset clears again. The same logic is in every release.

The first derivation of the figure after ``presetn`` missed this path and gave 8 for the read set
up in the cycle of the rise. The probe's first sweep gave 9, and its trace of one such pulse
showed the acknowledge toggled back to 1 at the ``clk`` edge after the ``clk`` copy of the APB
reset fell, and cleared again only by the ``pclk`` end's reset.

Probe
-----

``runs/reset_read_wait_1_probe.sv`` drives the top's ports and reads a few of its internal
signals; ``make probe-reset-read`` runs it in the simulator (four-state, one thread) through
``scripts/probe_reset_read.sh`` at 25 phases of ``pclk`` against ``clk`` (0 to 1.2 ns in steps
of 50 ps), in four modes, on the RTL of releases 1.0, 1.1 (also release 1.2's), 1.3 and 1.4. Each
run steps a reset pulse of 17 widths (30 ps to 40 ns) over 40 starts a quarter ns apart within a
``pclk`` cycle, with both handshake toggles at 1 before each pulse, and reads ``NOW``:

- mode 0, ``presetn`` pulses, the last request a ``CTRL`` write of 1: the read's setup driven
  20 ps after the rise (when the rise is less than 5 ns after its ``pclk`` edge, the APB input
  budget, and in a second pass at any time), or 0.3 ns after the next ``pclk`` edge;
- mode 1, ``rst_n`` pulses: the setup driven 0.3 ns after the edge at which
  ``STATUS.main_in_reset`` clears;
- mode 2, as mode 1 for pulses of 30 and 200 ps, with the copy's first stage set back to 0 just
  after the first ``pclk`` edge after the fall, as a flop may resolve when the fall reaches it
  inside its sampling window;
- mode 3, a ``presetn`` pulse and a ``rst_n`` pulse that rises 0 to 40 ns after it.

A run fails if the simulator does not exit 0, a read answers ``pslverr``, ``pready`` does not
come within 200 cycles, or the toggles cannot be set. With one RTL file left out of the file list
every run stops at elaboration and the script exits 1.

Largest figures over the 25 phases (``make probe-reset-read PROBE_READ_JOBS=12``, about 95 s
for the four releases on 15 cores; 100 runs a release, each ending with exit 0 and no problem):

=========================================================  =======  =======  =======  =======
read, in wait states                                       1.0      1.1/1.2  1.3      1.4
=========================================================  =======  =======  =======  =======
after ``presetn``, same cycle, pulse holding a ``pclk``    8        8        8        8
edge
after ``presetn``, same cycle, pulse holding none          9        9        9        9
after ``presetn``, next cycle, pulse holding an edge       7        7        7        7
after ``presetn``, next cycle, pulse holding none          8        8        8        8
after ``main_in_reset`` clears, copy asserted at 3+ edges  6        6        6        6
after ``main_in_reset`` clears, copy at 2 edges            6        6        6        7
after ``main_in_reset`` clears, copy at 1 edge (mode 2)    6        6        6        8
after both resets (mode 3)                                 6        6        6        6
=========================================================  =======  =======  =======  =======

The same-cycle figures are the same with the setup driven at any time in the cycle. In mode 0
the main copy of ``CTRL`` was 1 at a ``clk`` edge up to 13.73 ns after ``presetn`` fell, and was
set again after 330 of the 2,040 falls of the run at the 0.65 ns phase (216 to 330 over the
phases), in every release.

Not covered: the probe runs the RTL with no delays, so it shows the sampling-window cases only
as mode 2 emulates them for the main reset; the figures after ``presetn`` with a change taken
late rest on the derivation alone. The probe is not part of the bench, of ``make signoff`` or of
CI.
