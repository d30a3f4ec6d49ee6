.. ----------------------------------------------------------------------
.. pdn_trial.rst: power grid trials against current density
.. ----------------------------------------------------------------------

===========================================
Run pdn_trial: grid current density trials
===========================================

1 Run
=====

The grid current density check of route_03 failed on the Metal1 rails at
2.02 (VDD) and 2.23 (VSS) times the derated limit, and on one VSS
TopVia1 pair at 1.32 times. The limit is that of the design
specification's Section 10, half of the technology LEF's DC limit at
1.25 times the workload current.

Commit c5f4900 was built from synthesis to GDS in scratch builds, once
with flow/pdn.tcl as committed and once for each grid change. Each build
was given the sign-off run with --only power,ir and then the current
density script on that run's currents. The unchanged build reproduced
every figure of route_03 to the last digit, so the layout flow is
repeatable and the differences below come from the grid.

2 Cause
=======

The Metal1 rails join the grid only through the stacked vias under the
TopMetal1 straps, one stack every 37.8 um along a rail for each net
(10,378 VDD and 10,394 VSS stacks). The Metal5 straps lie mid-row and
join TopMetal1 alone.

The hot segments carry far more than their own cells draw, however. The
worst VDD segment, at (2239, 741) um, carries 0.355 mA at the workload,
while the cells on both rows of its 37.8 um span draw about 13 uA. In
trial B the worst VDD segment, at (2675, 718) um, has mostly filler
cells beside it. The current flows along the rails, past the straps,
rather than into the cells beside them. Each net is fed at five taps, so
every other TopMetal1 strap is fed sideways, through the macros' Metal4
bars, the Metal5 straps and the Metal1 rails in parallel. A cut at x =
2216 um, between the VDD tap strap at 2197 um and its neighbour, crosses
14.0 mA in the Metal4 bars, 2.18 mA in the Metal1 rails and 1.80 mA in
the Metal5 straps at the workload.

In route_03 every failing rail segment lies within 190 um of a tap, in
the rows near either end of the macro columns (y from 640 to 800 um and
from 1450 to 1520 um). These are the first rows beyond the macros, which
no Metal5 strap or rail crosses.

3 Trials
========

Table 1 lists the grid changes that were tried.

Table 1. Grid changes.

=====  ========================================================================
trial  change in flow/pdn.tcl
=====  ========================================================================
A      Metal5 straps over a rail of their own net (offset 7.56 um, VDD nine
       rows after VSS), joined to the rails along their length
B      a second set of TopMetal1 straps, VDD 9.45 um after each VSS strap of
       the first set, so that the stacks on a rail lie alternately 9.45 and
       28.35 um apart
C      Metal5 straps 2.2 um wide at a pitch of 37.8 um, mid-row
D      Metal5 straps 2.2 um wide at a pitch of 18.9 um, mid-row
=====  ========================================================================

Trial A stopped in the grid step, because the grid generator could not
repair 141 channels of Metal1 beside the macros, where the Metal5 straps
stop. It was not taken further.

Trial B doubled the stacks (20,741 VDD and 20,936 VSS). The VDD rails
fell to 1.39, but the VSS rails rose to 3.09 and the VSS TopVia1 pair to
1.42, so feeding the rails more often does not cure the fault. Its
stacks also take 13.5% of the Metal2 and Metal4 routing resource. Trials
C and D test the sideways path instead. They raise the Metal5
cross-section 2.75 and 5.5 times. VDD Metal1 passes in D, but VSS Metal1
stays at 1.68 and 1.69 near the VSS strap east of the tap at 2178 um,
and the TopVia1 pairs at the taps fail in D.

4 Figures
=========

Table 2 gives the worst ratio to the derated limit for each layer, as
VDD / VSS. The route_03 column is also that of the unchanged build.

Table 2. Current density ratios.

===================  =============  =============  =============  =============
layer                route_03       B              C              D
===================  =============  =============  =============  =============
Metal1 rails         2.02 / 2.23    1.39 / 3.09    1.45 / 1.68    0.95 / 1.69
Via1 to Via3         0.32 / 0.40    0.30 / 0.34    0.25 / 0.27    0.20 / 0.21
Via4                 0.50 / 0.62    0.51 / 0.68    0.47 / 0.56    0.45 / 0.51
Metal5               0.57 / 0.87    0.54 / 0.98    0.61 / 0.78    0.46 / 0.76
TopVia1              0.93 / 1.32    0.93 / 1.42    0.79 / 0.91    1.10 / 1.34
TopMetal1            0.74 / 0.76    0.75 / 0.78    0.77 / 0.69    0.80 / 0.68
Metal1 cell pins     2.53 / 2.71    2.18 / 3.85    1.54 / 2.23    1.54 / 1.44
===================  =============  =============  =============  =============

Cell pins are shown by the script but not judged. Table 3 gives the
other figures of each build. IR drop is the sign-off run's (limit 1.6%),
setup slack the flow's final report at the slow corner, and the routing
resource that of the global route.

Table 3. IR drop, routing and timing.

==============================  ===========  ===========  ===========  ===========
figure                          route_03     B            C            D
==============================  ===========  ===========  ===========  ===========
IR drop, VDD (%)                0.966        0.765        0.839        0.796
IR drop, VSS (%)                1.243        0.996        1.024        0.868
global route overflow           0            0            0            0
Metal2 routing resource         824,924      713,132      824,924      824,924
Metal5 routing resource         1,416,940    1,250,290    1,353,286    1,225,150
setup slack, final (ns)         +1.03        +0.98        +1.02        +0.88
detailed route violations       0            0            0            0
==============================  ===========  ===========  ===========  ===========

5 Outcome
=========

No trial passes, so flow/pdn.tcl is left as committed. Neither feeding
the rails more often nor a denser Metal5 clears the VSS rails beside the
tap at 2178 um. In trial D the VSS rail at (2217, 737) um carries 0.37
mA at 1.25 times the workload, while no Via1 stack in the block carries
more than 0.21 mA, so that current too passes along the rail. The next
step is to trace the direction of the rail currents there and at the
north ends of the macro columns.

6 Left unchecked
================

Only the power and ir groups of sign-off and the current density script
were run on the trials. Sign-off timing over all modes and corners,
hold, DRC, LVS, antenna and electrical checks, equivalence and the
project's other checks were not run. Trial A was not placed. The
placement is timing driven and moved with each grid, so each trial's hot
spots lie in a slightly different layout.
