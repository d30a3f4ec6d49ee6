.. ----------------------------------------------------------------------
.. route_04.rst: closure of the grid, scan, BIST and fill items
.. ----------------------------------------------------------------------

======================================
Run route_04: closure and release
======================================

1 Run
=====

route_04 is the layout of commit dc860d3: the RTL frozen at 7ffc255 and
the flow with the TopMetal1 combs, the new scan chain ends and the metal
and active fill. It was built from a clean checkout by one ``make
signoff`` at 8 threads (synthesis to the filled GDS, the whole sign-off run
and the project's own scripts), followed by ``make clock-report``, ``make
route-picture`` and ``make handoff handoff-check`` in the same build. The
whole run took about 70 minutes, 49 of them in the kit's DRC deck with the
density rules. Every check passed but two items of drc::

  FAIL  drc          3 of 5 items passed, 2928 s
          fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2604.32, 1394.59) in rx_dfe
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]
  SIGNOFF FAIL rx_dfe (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

A scratch build of commit 4c7730c, which differs only by the fill, gave
the same layout and was used to close the items below before this run.

2 Items closed
==============

Each item that route_03 left open was fixed at its cause.

- Grid current density. TopMetal1 carries the sideways current from the
  five taps of each net on two combs (runs/grid_01.rst). The worst ratio
  to the derated limit fell from 2.23 (Metal1 rails) to 0.78, and every
  conductor that carries supply current is now judged, the cells' pins
  and the macros' Metal4 bars included.
- Unknown scan outputs. Every chain ends on a reset control register
  (chains 5 to 7 ended on bank read registers), and the reset-from-X
  script judges the final, stitched and routed netlist with every output.
- BIST fault detection. The fault bench shows the March finding a stuck
  data-out or address bit in each macro type and in both ports of the
  two-port macros, on the RTL in sign-off's extra bench and on the final
  netlist in make own-bist-faults. The collar mutant that survived is
  caught by the new collar run.
- Clock structure. The design specification, Section 9.1, describes the
  ribs as built, with the insertion delay by rib, the far-end slew and
  the skew of this layout from make clock-report.
- Fill and density. The kit's filler runs on tiles (flow/fill.mk), and
  the sign-off run applies the density rules. Every rule holds but TM2.c
  (Section 4).
- Hand-off views. The shift models carry the scan and test-mode arcs,
  and the netlist keeps the antenna diodes.

3 Figures
=========

Table 1 compares the run with route_03. Sign-off figures are over the
func, shift and bist modes at the slow, typical and fast corners.

Table 1. Figures before and after.

===============================  ====================  ====================
figure                           route_03              route_04
===============================  ====================  ====================
setup slack, slow (ns)           +0.926                +0.958
hold slack, fast (ns)            +0.066                +0.069
scan shift setup, slow (ns)      +1.697                +2.048
port skew (ns)                   0.075                 0.088
skew over all clk registers      \-                    0.223 (slow)
IR drop VDD / VSS (%)            0.966 / 1.243         0.967 / 0.662
current density, worst ratio     2.23 (Metal1 rails)   0.78 (Metal1 rail)
macro bar pass-through           14.0 mA at one cut    5.4 mA, bars 0.33
clock trunk, worst ratio         0.174                 0.199
utilization, routed (%)          55.7                  55.8
placed cells                     50,541                50,760
wire length (m)                  3.064                 3.056
power, typical (mW)              88.40                 88.39
density (drc)                    not run               all but TM2.c
DRC markers                      0                     M2.b 1, TM2.c 1
mutants, all / control           28 of 30, 18 of 20    28 of 30, 19 of 20
===============================  ====================  ====================

Setup slack at the slow corner and hold slack at the fast corner are both
above route_03's, in every mode. The port skew is 13 ps above route_03's,
at a scan chain's end register in shift mode (0.078 ns in func), and
stays under a fifth of the 0.5 ns limit. That margin was spent and not recovered.

The M2.b marker is a same-net notch at a pin pair of the stage 3 delay
line's SRAM. The router joins two Metal2 pins of macro_pin_net11563 with a
patch from x = 2604.39 um, 10 nm east of the stub it stands on, which
leaves a step of 0.01 um and a notch of 0.17 um below the wire of the
upper pin. The router's own checker does not flag notches within a net,
and route_03 routed this corner otherwise. A scripted stage after the
detailed route (flow/route_eco.tcl) draws one Metal2 patch over the stub,
the router's patch and the notch, and stops if the patch touches no pin of
its net (commit cda1771). runs/route_05.rst records the sign-off of that
layout, in which the marker is gone.

4 Left open
===========

The drc check fails on one item, TM2.c, the kit's global TopMetal2
minimum of 25%. The block draws no TopMetal2 by requirement, and the
sign-off command runs the density deck over the block as over a whole
chip with no waiver on IHP. The item stands in signoff/pending as a tool
row, and make own-density stands in for it: the deck's report holds no
other marker. The chip's TopMetal2 straps and fill meet the rule over the
block (rx_dfe Integration Notes, Section 9).

5 Left unchecked
================

Sign-off extracts parasitics from the DEF, and the fill lies only in the
GDS, so neither the sign-off timing nor the hand-off SPEF sees it. A
parallel-plate estimate on the filled GDS of route_03 (fill taken as
grounded, relative permittivity 3.9, plate terms only) puts the added
capacitance at 48.9 pF, 11% of the 443.6 pF of wire capacitance at the
typical corner. A rise of 11%
in every wire's capacitance raises no stage's delay by more than 11%, so
the worst setup path, with about 7.1 ns of logic and wire against 0.958 ns
of slack at the slow corner, would stay met. The clock tree's wires would
rise as well, and their effect on the 0.069 ns hold margin at the fast
corner was not timed. No path was timed with the fill extracted, and the
fringe share and the coupling between two signals through one fill shape
were not estimated.
