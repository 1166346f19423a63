Slice power grid
================

The first floorplan stopped in the power grid step::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (100.0080, 174.9690) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Two causes were found. The grid script ended with its own ``pdngen``, and the flow's step runs
``pdngen`` again after sourcing it, so the grid was built twice. The SRAM grid also had M5 straps
of its own, at half the pitch of the core straps, which left the rails beside the macros without
vias up to the straps (PDN-0257).

The script now only defines the grids. The core grid's M5 and M6 straps run on over the SRAMs,
and the SRAM grid only adds the vias from M5 down to the M4 supply bars of each macro.

==========================  ======================  ======================
                            Before                  After
==========================  ======================  ======================
Grid step                   PDN-0179, stopped       passes
SRAM supply pins            not reached             reached by M5 straps
==========================  ======================  ======================

Not checked yet: static IR drop against the 1.0% budget of the slice, which needs the routed
database and the workload's activity.
