.. ----------------------------------------------------------------------
.. route_07.rst: first build of the chirp index change
.. ----------------------------------------------------------------------

======================================
Run route_07: outline from the netlist
======================================

1 Run
=====

route_07 is commit 97f0b1a built from a clean checkout by ``make
signoff`` at 8 threads: the RTL that clears the chirp index at the edge at
which bist_hold falls, the workload run with the Doppler port reading in
every cycle, and the detailed route without the Metal2 patch of release
1.0. Beside the whole sign-off run, a record run (``signoff run --record
--only bench,size,placement,routing,power,slack,exceptions,constrained``)
gave its figures. The whole run was stopped in its drc check, once the
outline was found to have moved.

2 Cause
=======

The floorplan sized the core from the synthesized area at 53%
utilization. The new netlist has 41,035 cells, 83 more than release 1.0,
so the die grew from 3,132.96 to 3,133.44 um wide, and every tap moved
east by up to 0.43 um. The taps no longer matched the sources of the
sign-off configuration, which the chip's straps also use::

  FAULT: VDD source [TopMetal1, 306.36, 4.81] is not the tap pin at (306.40, 4.81)
  ...
  power_sources: FAIL, the sign-off sources are not the tap pins

Commit 389c052 fixes the core at the size of RTL freeze, 3,112.80 x
1,557.36 um, so the outline and taps of release 1.0 stay (route_08).

3 Figures
=========

The record run gave these figures, before the SRAM access power of
route_08 was added.

Table 1. route_07 against route_06.

=========================  ============  ============
figure                     route_06      route_07
=========================  ============  ============
die (um)                   3,132.96 x    3,133.44 x
                           1,580.04      1,580.04
synthesized cells          40,952        41,035
setup slack, slow (ns)     +0.958        +1.071
hold slack, fast (ns)      +0.069        +0.062
wire length (m)            3.056         2.982
power, typical (mW)        88.39         92.76
=========================  ============  ============

The power is that of the new workload (the Doppler port reading in every
cycle), without the access energy that route_08's configuration adds.
No drc, lvs or own script was run to its end on this layout.
