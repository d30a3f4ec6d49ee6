.. ----------------------------------------------------------------------
.. route_03.rst: layout with the fixes of route_02, signed off
.. ----------------------------------------------------------------------

======================================
Run route_03: whole sign-off passes
======================================

1 Run
=====

The RTL of commit 7ffc255, with the flow and the fixes of route_02 as
committed in fa50150, was built from synthesis to GDS (make gds, 1.5
minutes after placement) and given the whole sign-off run with --record. Every check passed:

  SIGNOFF PASS rx_dfe: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record

The run took 41 minutes, 32 of them in the kit's DRC deck with its extra
rules. signoff_excerpt.txt holds the summary lines, and signoff.csv the
recorded figures.

2 Figures
=========

Table 1 gives the figures of each stage. Slacks up to the final report
are the flow's own, on estimated or extracted parasitics at the slow
(setup) and fast (hold) corners.

Table 1. Stage figures.

==============================  =======================================
stage, figure                   value
==============================  =======================================
placement, worst setup slack    +0.479 ns (ideal clocks)
clock tree, setup and hold      +0.96 ns, +0.10 ns after repair
clock tree, hold buffers        1,147
global route, setup             +0.845 ns, TNS 0 (slow)
global route, hold              +0.072 ns (fast), after 101 more buffers
global route, overflow          0 on every route
detailed route                  0 violations, 20 antenna diodes in all
final report, setup and hold    +1.033 ns, +0.069 ns
sign-off, setup and hold        +0.926 ns, +0.066 ns (all modes)
placed cells, cell area         50,541, 1.034 mm2 (55.7% of the core)
core                            4.848 mm2
==============================  =======================================

The clock report (build/rx_dfe/reports/clock_tree.rpt) is written right
after the tree and its padding. Table 2 gives its insertion delay by rib
at the slow corner. Every registered pin of clk arrives between 1.652 and
1.893 ns, and the SRAM clock pins 0.35 to 0.44 ns ahead of the
registers' mean.

Table 2. Insertion delay by rib, slow corner.

=============  =========  =========  =========  =========
rib            registers  mean (ns)  min (ns)   max (ns)
=============  =========  =========  =========  =========
channel 0      314        1.830      1.822      1.858
channel 1      2,690      1.802      1.652      1.848
channel 2      1,534      1.798      1.762      1.830
channel 3      1,466      1.822      1.803      1.893
channel 4      1,266      1.819      1.727      1.865
channel 5      1,376      1.778      1.722      1.834
east           812        1.847      1.749      1.891
=============  =========  =========  =========  =========

The port registers lie within 0.123 ns of the mean at the north edge and
0.032 ns at the south edge (slow corner). Sign-off measured 0.075 ns over
all modes and corners, against its bar of 0.5 ns.

3 Clock structure
=================

The tree follows the designed structure with these differences.

- The ribs are single wires on the double rule from each column to its
  channel tap and north tap. No buffer stands along a rib between them.
- The pads stand at the columns, in the top rows of the south band, not
  along the ribs.
- Taps and columns that get no register are taken out again. In this
  layout no register of clk lies in the west end of the south band, so
  the west end's rib, and the north taps of channels 0 and 3, were
  removed.
- The RTL has one clock gate per function. The flow copies a gate into
  each region that holds at least 8 of its registers, but fewer registers
  stay on the gate of the largest region, so a few gated branches still
  cross regions.
- The insertion-delay target is the latest tap's mean, not a set value,
  and the taps end within 0.15 ns of it.

4 Left unchecked
================

Density rules were not run ([decks] density is off), and metal fill is
not drawn. The rtl check rests 455 of its 32,295 compare points on
random cycles. The project's own checks, run by hand on this sign-off's
output, passed IR at each tap, clock trunk current, clock slew,
TopMetal2, utilization, scan shift and reset from X. Grid current
density failed: the Metal1 rails reach 2.02 (VDD) and 2.23 (VSS) times
the derated limit near the feed points at (2239, 741) and (2807, 730) um,
and one TopVia1 pair 1.32 times at (2178, 773) um.
