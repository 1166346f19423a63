reset_read_wait_2: the read waits after a reset in release 1.5
==============================================================

In releases 1.0 to 1.4 the handshake's main end left an APB reset with the ``clk`` copy of that
reset. After a ``presetn`` pulse that holds no ``pclk`` edge this could come before the ``pclk``
end's reset reached the main end, which then served the last request once more
(runs/reset_read_wait_1.rst). Two figures of *Pacer interface*, Access rules, rested on that
second service: the read set up in the cycle of the ``presetn`` rise (9) and the read after a
pulse inside one ``pclk`` edge's sampling window (9). Release 1.5 sets the main end's hold flag
with either reset, so after an APB reset too the main end leaves its reset only once the ``pclk``
end's reset has been seen and has cleared. This record derives the figures again for release 1.5
and gives the probe of reset_read_wait_1 run on release 1.5's RTL. The probe bench is unchanged.
``scripts/probes.mk`` adds release 1.5's sources to ``make probe-reset-read``.

Derivation
----------

Edges are counted as in reset_read_wait_1. ``R`` is the second ``pclk`` edge after ``presetn``
rises, ``H`` the first ``pclk`` edge at which the ``pclk`` end is in reset, and a read whose setup
ends at ``S`` with the resend at ``X`` ends at ``X+7`` (``X - S + 6`` wait states).

- The ``clk`` copy of the APB reset asserts at the second ``clk`` edge after the fall. The hold
  flag sets at the third and clears only while the ``pclk`` end's reset is seen with neither
  reset asserted. The main end therefore stays in reset until two ``clk`` edges after ``R+1``,
  and serves no request from before the pulse. The acknowledge and the main copy of ``CTRL``
  clear at the third ``clk`` edge after the fall and stay 0 until the resend.
- The resend and the end of the ``pclk`` end's reset reach the main end at the same ``clk``
  edge, since both are ``pclk`` flops behind a two-flop synchronizer, so its round trip is the
  usual one.
- The cleared acknowledge passes the ``pclk`` end's synchronizer at ``A`` and ``A+1``, where
  ``A`` is the first ``pclk`` edge after that third ``clk`` edge, so the resend goes at
  ``max(R+1, A+2)``. The third ``clk`` edge comes at most 3.75 ns after the fall, so ``A`` is
  the first ``pclk`` edge after the fall, or the one after it when the fall is less than 3.75 ns
  before that edge.
- Pulse holding a ``pclk`` edge: ``A <= R-1``, the resend goes at ``R+1``, and the reads set up
  in the cycle of the rise and in the next wait 8 and 7, as in every release.
- Pulse holding none: ``H = R-1``. With the third ``clk`` edge before ``H``, ``A = H`` and the
  reads wait 8 and 7. Otherwise ``A = R``, the resend goes at ``R+2``, and the reads wait 9 and
  8. The rise then lies less than 3.75 ns before ``H``, more than 6.25 ns after the edge before
  it, so a setup phase driven after it in the same cycle misses the 5 ns APB input budget. Within
  that budget the read in the cycle of the rise waits 8.
- Both edges of the pulse inside the sampling window of one edge ``E``: ``H = R = E+1``. The third
  ``clk`` edge after the fall lies between ``E`` and ``E+1``, so ``A = E+1``, the resend goes at
  ``E+3``, and a read set up in the cycle after ``E`` ends its setup at ``E+1`` and waits 8. A
  ``clk`` flop that takes the fall one edge late moves the clear to at most 5 ns after the fall,
  which changes none of these cases.
- A main reset alone is unchanged, since the hold flag was already set by it. The reads after
  ``STATUS.main_in_reset`` clears keep release 1.4's figures (6, 7 at two edges of the copy, 8
  at one).

So no read whose setup meets the input budget waits more than 8 after ``presetn`` rises in
release 1.5, against 9 in releases 1.0 to 1.4.

Probe
-----

``make probe-reset-read PROBE_READ_JOBS=4`` ran the five releases in 4 min 39 s, 100 runs each,
every run ending with exit 0, 0 with ``pslverr`` and 0 problems. Releases 1.0 to 1.4 gave the
figures recorded in reset_read_wait_1. Release 1.5's summary, in part::

    largest over the phases: mode 0: main copy of CTRL at 1 at a clk edge up to 3.73 ns after presetn fell, set again after 0 falls
    largest over the phases: mode 0: next cycle: 7 (edge in pulse), 8 (none)
    largest over the phases: mode 0: same cycle, any time: 8 (edge in pulse), 9 (none)
    largest over the phases: mode 0: same cycle, within budget: 8 (edge in pulse), 8 (none)
    largest over the phases: mode 1: after main_in_reset clears: 0 (copy at 1 edge), 7 (2), 6 (3 or more)
    largest over the phases: mode 2: after main_in_reset clears: 8 (copy at 1 edge), 0 (2), 0 (3 or more)
    largest over the phases: mode 3: after main_in_reset clears: 6 (edge in presetn pulse), 6 (none)

A copy of the bench printed every read of mode 0 that waited 9 in the same cycle or 8 in the next
after a pulse holding no ``pclk`` edge, at the 0.65 ns phase. On release 1.5 all 77 had the third
``clk`` edge after the fall later than the next ``pclk`` edge and the rise 7.5 ns or more after
its ``pclk`` edge. On release 1.4, 110 of each kind more had the third ``clk`` edge before the
``pclk`` edge and the rise within 5 ns of it, the cases of the second service.

Two scratch benches, not kept, covered what the probe does not measure:

- Picks. ``set_time`` commands to ``now`` - 2 over 64 flows of the four slices, about one
  every three cycles with ``dep_ready`` high, and a ``NOW`` read then a ``CTRL`` write of 1
  before each ``presetn`` pulse (8 widths from 30 ps to 40 ns at 40 starts in a ``pclk`` cycle,
  four phases, 1,280 pulses). On release 1.4, 232 pulses were followed by picks in cycles that
  start at the third ``clk`` edge after the fall or later, before ``CTRL`` was written again, up
  to the cycle that starts at the tenth edge and only at widths of 2.4 ns or less. On release
  1.5 none were. The reads 30 cycles after each reset waited 4 and the ``CTRL`` writes up to 4
  on both.
- The sampling-window case, emulated in the way of mode 2. A 20 ps pulse starts 10 ps after a
  ``pclk`` edge ``E``, with the APB synchronizer's first stage set to 1 at once, so
  the ``pclk`` end is in reset at ``E+1`` alone. Over 25 phases the read set up in the cycle
  after ``E`` waited 9 on release 1.4 and 8 on release 1.5.

A pulse from 1.9 to 2.3 ns after a ``pclk`` edge (phase 0.3 ns, toggles at 1 and a ``CTRL``
write of 1 last) shows both, with the flags just after each ``clk`` edge from the fall::

    1.4  C4  4.73 ns apb_rst_clk 0 waiting 0 pclk_rst_seen 0 clk_rst 0 request_seen 1 ack 0 request 1 dep_enable 0
    1.4  C5  5.98 ns apb_rst_clk 0 waiting 0 pclk_rst_seen 0 clk_rst 0 request_seen 1 ack 1 request 0 dep_enable 1
    1.4  C9 10.98 ns apb_rst_clk 0 waiting 0 pclk_rst_seen 1 clk_rst 1 request_seen 0 ack 0 request 0 dep_enable 0
    1.5  C4  4.73 ns apb_rst_clk 0 waiting 1 pclk_rst_seen 0 clk_rst 1 request_seen 1 ack 0 request 0 dep_enable 0
    1.5  C8  9.73 ns apb_rst_clk 0 waiting 1 pclk_rst_seen 1 clk_rst 1 request_seen 0 ack 0 request 0 dep_enable 0
    1.5  C9 10.98 ns apb_rst_clk 0 waiting 0 pclk_rst_seen 1 clk_rst 1 request_seen 0 ack 0 request 0 dep_enable 0

=============================================================================  ========  ========
read, in wait states, largest over the phases                                  1.4       1.5
=============================================================================  ========  ========
after ``presetn``, same cycle, within the input budget, pulse holding an edge  8         8
after ``presetn``, same cycle, within the input budget, pulse holding none     9         8
after ``presetn``, same cycle, setup at any time, pulse holding none           9         9
after ``presetn``, next cycle, pulse holding an edge                           7         7
after ``presetn``, next cycle, pulse holding none                              8         8
after ``presetn``, pulse inside one edge's window (scratch emulation)          9         8
after ``main_in_reset`` clears, copy asserted at 3 or more edges               6         6
after ``main_in_reset`` clears, copy at 2 edges                                7         7
after ``main_in_reset`` clears, copy at 1 edge (mode 2)                        8         8
after both resets (mode 3)                                                     6         6
main copy of ``CTRL`` at 1 after the fall, latest                              13.73 ns  3.73 ns
falls after which the main copy was set again, of 2,040                        330       0
=============================================================================  ========  ========

*Pacer interface* (Access rules, APB reset alone), the specification's handshake paragraph and
the integration notes' APB reset entry now give release 1.5's behaviour, with the figures of
releases 1.0 to 1.4 where they differ.

Not covered: the RTL only, with no delays. The bench and its reset tests, synthesis, the layout
and sign-off of release 1.5 were not run here. The ``presetn`` sampling-window case was seen only
in the scratch emulation, and a ``clk`` flop taking a change late only in the derivation. The
probe is not part of the bench, of ``make signoff`` or of CI.
