.. ----------------------------------------------------------------------
.. fill_01.rst: metal and active fill, and the density rules
.. ----------------------------------------------------------------------

======================================
Run fill_01: fill and density rules
======================================

The merged GDS of route_03 was filled in its top cell, by the fill step
as committed in 3fcb937, in scratch builds, and checked with the kit's
density rules and sign-off's drc and lvs. Fill is drawn only in the GDS, on the filler datatype
(22) of Activ, GatPoly, Metal1 to Metal5 and TopMetal1. TopMetal2 is left to
the chip, so the block draws no TopMetal2 shape, fill included.

1 Procedure
===========

The kit's filler (``filler.py`` with its three macros) fills only the holes
of an EdgeSeal ring, which the chip draws, and on the whole die in one run
its Activ step had not finished after 27 minutes while its time grew faster
than the area. The fill step therefore cuts the die into 32 tiles of about
400 um and runs the filler in place on each, with these additions of the
flow's own:

- each tile carries a temporary EdgeSeal ring whose hole is the tile's
  core, 3.05 um clear of the next tile (the largest fill-to-fill space,
  TM1Fil.b with the filler's own allowance) and 0.42 um inside the die
  edge,
- a temporary nofill marker (datatype 23) over each SRAM on Activ,
  GatPoly and Metal1 to Metal4, the layers that the macros draw. The
  macros carry no fill-exclusion layer of their own (no TRANS, NoMetFiller
  or nofill shapes), so without the marker the filler fills their gaps.
  Metal5 and TopMetal1 are filled over the macros, as they are routed,
- a temporary TopMetal2 nofill marker over the whole tile, so the
  filler's TopMetal2 pass places nothing.

The markers stay in the tiles and never reach the final GDS. The filler
runs with its defaults (metal fill distance 1.5 um on Metal1 and Metal2,
2.0 um above), because its batch mode takes no options but the three that
switch a whole pass off.

The kit's patterns alone leave Activ, Metal2, Metal5 and TopMetal1 below
the global minimums, since a fixed grid of large squares finds little room
between routed wires. Extra fill is therefore added in each tile where the
filler left room, in rectangles aligned per pocket and snapped to the
5 nm grid: squares of 2 um, strips of 1 x 4 um each way, then 1 um squares
(Activ starts at 4 um squares), spaced 0.425 um from other fill and
0.425 um from drawn shapes (3.005 um on TopMetal1; Activ 1.105 um from
GatPoly and Cont and 1.005 um from well edges). Each tile stops at a
target density (Metal1 42%, Metal2 48%, Metal3 46%, Metal4 and Metal5
44%, TopMetal1 32%, Activ 45%), far below the maximums.

The merge step puts every tile's fill flat into the top cell and fails on
any TopMetal2 shape of any datatype, fill inside a macro on Activ to
Metal4, fill nearer the die edge than its layer's spacing, fill pairs
closer than the fill space, a missing layer, or a second top cell.

2 Results
=========

Table 1 gives the deck's global densities over the die (4,950,202 um2)
before fill (``run_drc.py --density_only`` on the route_03 GDS), on the
GDS that sign-off checked (its density log) and on the mended GDS
described below (``run_drc.py --density_only``).

Table 1. Global density, percent.

=========  ======  ========  ======  ==========
layer      before  checked   mended  limits
=========  ======  ========  ======  ==========
Activ      32.49   35.27     35.36   35 to 55
GatPoly    23.96   24.58     24.59   15 or more
Metal1     26.21   40.58     41.55   35 to 60
Metal2     16.57   35.43     36.78   35 to 60
Metal3     18.13   40.87     42.29   35 to 60
Metal4     19.28   42.41     43.77   35 to 60
Metal5      6.47   42.78     44.00   35 to 60
TopMetal1  11.39   30.81     31.42   25 to 70
TopMetal2   0.00    0.00      0.00   25 to 70
=========  ======  ========  ======  ==========

Before fill the deck flagged AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h
(800 um windows), TM1.c and TM2.c. After fill only TM2.c is left, on
both filled GDS files::

    TM2.c   Global Density Violation
            chip_area_um2     : 4950202.118
            layer_area_um2    : 0.000
            ratio_percent     : 0.000
            limit_percent     : 25.000 (min)
            gap_percent       : 25.000 (below limit)

Sign-off runs the density deck over the whole GDS with no exception for a
block and allows no waiver on IHP, so TM2.c fails the drc check. It cannot
be met without drawing TopMetal2 in the block, and it holds for the chip,
whose TopMetal2 grid and fill cover it.

Sign-off's drc, with ``density = true`` in a copy of the configuration,
reported on the filled GDS::

    FAIL  drc          3 of 4 items passed, 2692 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe

The other items held (``gds/wires``: 0 shapes of the database are missing
from the GDS, ``gds/cells``: 0 cells differ, ``deck``: ran 862 KLayout
rules, density). Every marker file but the density one is empty, so the
fill breaks none of the kit's rules, filler rules (AFil, GFil, MnFil,
TM1Fil) included. lvs passed on the same GDS::

    PASS  lvs          13 of 13 items passed, 1080 s

with 0 opens, 0 shorts and 207933 instances, 51392 nets and 203 ports
compared. The project's TopMetal2 check reported 0 TopMetal2 shapes
(134/0) and passed.

The GDS that sign-off checked lacked the fill of one tile (the lower left
391 x 395 um), which a fault of the merge dropped. The fault was mended
and the check of the shape count per layer now matches the tiles. The
mended GDS adds that tile's fill (Metal1 to Metal5 up by 1.0 to 1.4
points, Activ by 0.08). The kit's filler rules and the rest of the main
and extra decks were run on a 410 um clip around that tile and found
nothing away from the clip's cut edges, and the density deck alone
found only TM2.c on the whole mended GDS.

3 Run times
===========

Table 2 gives the run times on this machine.

Table 2. Run times.

=========================================  =========  =======
step                                       threads    minutes
=========================================  =========  =======
tiles                                      1          0.1
kit's filler and extra fill, 32 tiles      4          15
make fill (the same, through fill.mk)      2          36
merge and checks                           1          0.8
density deck alone                         1 to 2     12 to 14
sign-off drc with density                  its own    45
sign-off lvs                               its own    18
=========================================  =========  =======

The kit's filler takes 40 to 50 s on a tile. The make rule gave the same
geometry as the steps run by hand. On the whole die in one run
its Activ step was stopped after 27 minutes at 11 GB.

4 Parasitics
============

Sign-off extracts parasitics from the DEF, and the fill lies only in the
GDS, so neither sign-off timing nor the hand-off SPEF sees it. The timing
margin has to cover the coupling of every wire to floating fill: to fill
0.425 um away on its own layer where the router left a gap of 1.85 um or
more, and to fill above and below it where the next layer has no wire.

The added capacitance was bounded from the GDS with a parallel-plate
model, the fill taken as grounded (a floating fill couples less, in
series), a relative permittivity of 3.9 (the technology LEF's
CPERSQDIST times HEIGHT gives 3.7 to 3.9), 0.45 um thick Metal2 to
Metal5 and 0.55 um of dielectric between them (0.83 um below
TopMetal1). Wires are the drawn shapes up to 1 um wide. Table 3 gives
the result.

Table 3. Signal wire next to fill and the capacitance bound.

=========  ==========  ====================  ==============
layer      wire, mm    next to fill, mm      lateral, pF
=========  ==========  ====================  ==============
Metal2     1739        287                   8.1
Metal3     1752        336                   10.1
Metal4     796         209                   6.1
Metal5     737         327                   9.9
=========  ==========  ====================  ==============

The lateral bound is 34.1 pF and the bound from fill above and below is
14.8 pF, 48.9 pF together, or 11% of the 443.6 pF of wire capacitance in
the typical corner's SPEF. Along an exposed segment the plate term is
0.037 fF/um for fill on one side at 0.425 um, against roughly 0.2 fF/um
for a Metal2 wire in the kit's extraction rules. The fringe share, the
split by net and the coupling between two signals through one fill shape
were not estimated. Until the fill is extracted, the slow corner's
capacitance scale (1.12) would need about 1.11 times more to cover the
bound on average, and paths with long wires in open areas can see more.
