top_scan_enable_1: keeping the slices' scan_en buffer
=====================================================

The floorplan script puts a ``BUFx12f`` beside the ``scan_en`` pin to drive the four slices'
``scan_en`` pins alone. In every build so far the buffer removal that runs ahead of port
buffering in global placement took it out again (``Removed 4 buffers`` in the global placement
log), and the slices hung on the tree of the top's own scan flops. Shift timing passes that way,
so this was listed as a weakness of release 1.0. We tried two ways of keeping the buffer, in a
clone with its own build folder and the release's slice views, and built the top to GDS each time.

Trials
------

1. The floorplan script marks the buffer ``dont_touch``. The buffer stays (``Removed 3
   buffers``), and global placement moves it to the middle of the slice row, at (203.9, 175.2)
   um. A whole sign-off run of the top passed every layout and timing check. Its ``levels``
   check failed only because that build folder held no sign-off run of the slice. ``make checks``
   passed once the slice's run from the working build was copied in.
2. The buffer goes in after the first global placement. By then timing-driven placement has
   hung the slice pins on its own buffers and inverters, so the script moved the pins back to the
   port's net and removed the buffers that were left without a load. The buffer stays beside the
   pin, at (1.7, 172.5) um. We ran sign-off's ``slack`` and ``electrical`` checks and, on its own,
   its ``clocks`` check. Both passed.

Both trials met timing, but each gave the top a new clock tree. Any change ahead of placement
moves the cells, and the tree builder then clusters the registers differently. In trial 2 the
global placement also differed from the release's. Only 20,242 of 35,175 common cells were in
the same place, although the buffer went in after that placement. The tree had 280 clock buffers
in trial 1 and 353 in trial 2, against 345 in the release. The ``clk`` insertion moved with it,
and so did the skew that the integration notes give.

=====================================  ==============  ==============  ==============
figure (sign-off, SS unless noted)     release_1_0     trial 1         trial 2
=====================================  ==============  ==============  ==============
setup, ``func``                        +48.6 ps        +55.7 ps        +58.2 ps
setup, ``shift``                       +0.77 ns        +0.76 ns        +0.81 ns
hold at FF                             +10.5 ps        +8.0 ps         +8.9 ps
``clk`` insertion SS, TT, FF           461, 333, 259   508, 364, 282   479, 343, 265
``pclk`` insertion SS, TT, FF          161, 113, 86    180, 125, 93    145, 101, 77
clock skew                             39.1 ps         39.5 ps         53.6 ps
port skew                              12.5 ps         11.2 ps         24.2 ps
boundary skew, flat timing             18.3 to 29.5    25.3 to 38.0    not run
clock buffers of ``clk``               345             280             353
=====================================  ==============  ==============  ==============

Decision
--------

Neither trial gains timing margin or function, and each moves the figures that the chip
integrator builds on (insertion by 18 to 47 ps, hold by 1.6 to 2.5 ps, skew up). A new hand-off
for that is not justified, so the floorplan script stays as released and the weakness stays
listed. A future change that moves the top's placement anyway should keep the buffer, using trial
1's ``dont_touch``, which is the simpler of the two.

Not run
-------

- A whole sign-off run of trial 2, and ``make checks`` on it.
- Trial 1 from a fresh clone. A release run of it was started and stopped once the decision was
  taken, before its top sign-off had ended. Two DRC draws with other seeds were stopped as well,
  since trial 2's build had replaced their layout.
