.. ----------------------------------------------------------------------
.. grid_01.rst: TopMetal1 combs against the current-density miss
.. ----------------------------------------------------------------------

==================================
Run grid_01: TopMetal1 combs
==================================

1 Run
=====

route_03 failed the project's current-density check on the Metal1 rails
at 2.02 (VDD) and 2.23 (VSS) times the derated limit. The trials of
pdn_trial showed the cause: TopMetal1 ran north to south only, so every
strap without a tap was fed sideways through the macros' Metal4 bars, the
Metal5 straps and the rails, and denser straps of the same kind could not
cure that.

The flow of commit 8afa385 draws TopMetal1 as two combs (design
specification, Section 9.2). A database step after the grid generator
(flow/grid_combs.tcl) adds an 8 um VDD bar in the south die margin and an
8 um VSS bar in the north one, joins each strap to its own net's bar on
TopMetal1 and makes the five taps of each net its pins. The straps keep
their width, pitch and offset. The block was built from synthesis to GDS
in a scratch build at 4 threads (about 2 minutes) and given the sign-off
run's power and ir checks and the current-density script as committed in
815973f.

The grid step reported::

  Grid combs: VDD bar 0.81 to 8.81 um, 83 straps joined
  Grid combs: VSS bar 1570.82 to 1578.82 um, 82 straps joined
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  Supply: every supply pin is on VDD or VSS, both nets are whole, and all 2104 macro supply bars carry vias

The 83rd VDD strap is the grid generator's short strap over the west
bank's VDD strip, which the step joins to the bar like the others.

2 Figures
=========

Table 1 compares the run with route_03. Slacks are the flow's own, at the
global route and in the final report.

Table 1. Figures before and after.

=================================  ===============  ===============
figure                             route_03         grid_01
=================================  ===============  ===============
IR drop, VDD (%)                   0.966            0.959
IR drop, VSS (%)                   1.243            0.664
current density, Metal1 rails      2.02 / 2.23      0.63 / 0.66
current density, Via4              0.50 / 0.62      0.11 / 0.09
current density, Metal5            0.57 / 0.87      0.20 / 0.21
current density, TopVia1           0.93 / 1.32      0.16 / 0.19
current density, TopMetal1         0.74 / 0.76      0.20 / 0.24
global route overflow              0                0
Metal2 routing resource            824,924          824,924
global route setup, hold (ns)      +0.845, +0.072   +0.918, +0.093
final report setup (ns)            +1.033           +1.04
detailed route violations          0                0
port skew after the tree (ns)      0.123            0.123
=================================  ===============  ===============

Current-density figures are the worst ratio to the derated limit, VDD /
VSS. The worst TopMetal1 current is on the VSS bar beside the east tap,
14.3 mA at 1.25 times the workload, and the worst rail segment lies in
the top row under the VSS bar. The straps now carry the sideways current
on the top layer, so the Metal4 bars of the macros carry at most 1.46 mA
(VSS, 0.33 of the Metal4 limit), against 14.0 mA across one cut in
route_03.

The global route has the same routing resource as route_03, because the
straps and their via stacks are unchanged and the bars lie outside the
core (design review, G3).

3 Left unchecked
================

The script then showed the cells' own Metal1 pins without judging them,
the worst at 1.09 of the limit on VSS, a 0.26 um join from a rail to a
cell's pin at (2760.26, 1561.14) um in the top row. It now judges a
segment through a pin against the rail and pin bars together, and that
segment is 0.65 of the limit. Sign-off's other checks, the project's other scripts and the fill were
not run on this build; route_04 takes the grid through the whole sign-off.
