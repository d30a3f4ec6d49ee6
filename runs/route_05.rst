.. ----------------------------------------------------------------------
.. route_05.rst: release layout with the route patch
.. ----------------------------------------------------------------------

======================================
Run route_05: release layout
======================================

1 Run
=====

route_05 is route_04 with the scripted patch after the detailed route
(flow/route_eco.tcl), at commit cda1771. It was built from a clean
checkout by one ``make signoff`` at 8 threads, like route_04. The patch
stage reported::

  route_eco: Metal2 patch (2604.38, 1394.42) to (2604.65, 1394.67) um on macro_pin_net11563, touching 2 pin shapes

The whole run took 60 minutes. Every check passed but one item of
drc, which stands as the tool row of signoff/pending::

  OPEN  drc          3 of 4 items passed, 2619 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]
  SIGNOFF OPEN rx_dfe (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The M2.b marker of route_04 is gone, and lvs passes with the patch, so it
shorts nothing. Before the run, the kit's deck without its extra and
density rules was run on a 20 x 20 um clip around the notch of each
layout: route_04's clip broke M2.b, route_05's did not (every other marker
of both clips lay on the clip's cut edges).

2 Figures
=========

Every figure of the sign-off run equals route_04's (runs/route_04.rst,
Table 1): setup +0.958 ns, hold +0.069 ns, IR drop 0.967% (VDD) and
0.662% (VSS), power 88.39 mW, 50,760 placed cells, 3.056 m of wire, port
skew 0.088 ns. The project's own scripts gave the same verdicts and
figures as on route_04 (release_1_0_own_checks_excerpt.txt).

3 Left unchecked
================

The items of route_04's Section 5 hold here too: the fill is not
extracted, and its capacitance is an estimate.
