.. ----------------------------------------------------------------------
.. release_1_0.rst: the release record of rx_dfe 1.0
.. ----------------------------------------------------------------------

=====================================
Release 1.0: route_06 and its views
=====================================

1 Runs
======

Release 1.0 is the layout route_06: commit 0b94a37 (the RTL frozen at
7ffc255 and the flow of route_05) built from a clean checkout. Table 1
lists the steps, in the order run, all in that one build with 8 threads
for the layout and sign-off.

Table 1. Steps of the release.

==================================================  =======  ==========  ====================================
step                                                commit   time        result
==================================================  =======  ==========  ====================================
``make signoff`` (synthesis to the filled GDS,      0b94a37  57 min      SIGNOFF OPEN, 28 checks pass, one
the whole sign-off run, the own scripts)                                 open item (TM2.c); 10 own scripts
                                                                         pass
``make handoff``                                    c755b9e  2.3 min     16 views
``make handoff-check``                              c755b9e  1.2 min     0 problems, 33 warnings
``make fill-margin``, ``make fill-margin-fault``    c755b9e  2 min       every raised slack positive; the
                                                                         three bad inputs fail
``make clock-report``, ``make route-picture``,      c755b9e  3 min       figures and pictures equal to
``make tap-table TAP_RUN=route_06``                                      route_04's
``signoff run --record`` with ``--only`` bench,     c755b9e  3.5 min     runs/signoff.csv written with the
size, placement, routing, power, slack,                                  figures of route_06
exceptions, constrained
``make antenna-strict``,                            24e354e  14 min      no marker over 31 antenna rules;
``make antenna-strict-fault``                                            both bad inputs fail
``signoff run --release``                           c755b9e  23.5 min    SIGNOFF FAIL: 28 checks pass, TM2.c
                                                                         fails (Section 6)
==================================================  =======  ==========  ====================================

Commit c755b9e differs from 0b94a37 only by the fill-margin step in
flow/handoff.mk and flow/fill_margin.py, and 24e354e adds the strict
antenna step (flow/antenna.mk); the layout reads neither. The release run
was started after the record run and read the record that it wrote.
The final DEF of route_06 is byte for byte that of route_05 (MD5
cb61ca4e), so the layout repeats with the thread counts pinned. The GDS
differs from route_05's in its time stamps. The routed pictures
(routed.png, rx_dfe_small.png) were drawn again from route_06.

2 Sign-off
==========

release_1_0_signoff_excerpt.txt holds the summary lines of the sign-off run and
release_1_0_own_checks_excerpt.txt the verdict lines of the project's own scripts.
The verdict is::

  OPEN  drc          3 of 4 items passed, 2500 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]
  SIGNOFF OPEN rx_dfe (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The lock check reads "not applicable" in the release build's folder,
which has no lock beside it, and passes in ``make check``. TM2.c is the
kit's global TopMetal2 minimum of 25%. The requirements leave TopMetal2
to the chip, and the kit's deck allows no waiver of a density rule on
IHP, so the item stays in signoff/pending as a row whose reason starts
with "tool:", and the project's density script (``make own-density``)
stands in: it passes when TM2.c, with no TopMetal2 drawn, is the only
density marker. The block is therefore not signed off.

3 Figures against the targets
=============================

Table 2 gives the targets of the requirements against route_06's figures,
from its sign-off run and own scripts.

Table 2. Targets and route_06.

==============================  ==================================  ======================================
target                          specification                       route_06
==============================  ==================================  ======================================
clk, slow corner                8.333 ns (120 MHz)                  setup +0.958 ns in every mode
hold, fast corner               50 ps uncertainty                   +0.069 ns (func), +0.070 ns (shift)
scan shift                      33.333 ns on clk                    setup +2.048 ns at the slow corner
slack items                     three modes at three corners        60 of 60
port skew                       0.5 ns                              0.088 ns
utilization                     53% at the floorplan                53.0% at the floorplan, 55.8% routed
IR drop at the workload         1.6% (2% at 1.25 times)             0.967% (VDD), 0.662% (VSS)
supply current density          under 50% of the DC limit at 1.25   0.778 of the derated limit
                                times the workload
clock trunk current             the same derated limit              0.199 of it
clock slew                      the Liberty limits                  met at every tree pin, 9 corner and
                                                                    mode pairs
TopMetal2                       none in the block                   0 shapes
DRC, LVS, antenna               clean                               clean but TM2.c; LVS and antenna
                                                                    clean
density                         the kit's rules                     met but TM2.c (own-density passes)
outline                         die at most 4.951 mm2               4.950 mm2
cells                           about 32,000                        40,952 synthesized, 50,760 placed
                                                                    with fill and taps
power at the workload           \-                                  88.39 mW (typical corner)
coverage                        90% of lines and branches           100% and 100%
mutants                         85% of 30, 70% of 20 in control     28 of 30, 19 of 20
==============================  ==================================  ======================================

4 Hand-off views (handoff_03)
=============================

The views were written from route_06 and read back in the same build.
The read-back report holds the same tables as that of route_04
(handoff_02), apart from its folder names: every worst slack and port
slack agrees, and the 33 warnings are the same. The LEF, the SDCs, the
timing models and the scan description are byte for byte route_04's.
The netlist and SPEFs differ in the order of their nets, because the
route patch of route_05 touched one net, and in their time stamps.

Worst slacks read back, against sign-off's (ns)::

  func slow_1p08V_125C: worst setup +0.9579 (sign-off +0.9579), hold +0.1490 (sign-off +0.1490)
  func fast_1p32V_m40C: worst setup +3.3404 (sign-off +3.3506), hold +0.0689 (sign-off +0.0689)
  shift slow_1p08V_125C: worst setup +2.0479 (sign-off +2.0479), hold +0.2661 (sign-off +0.2661)
  shift fast_1p32V_m40C: worst setup +5.9171 (sign-off +5.9171), hold +0.0704 (sign-off +0.0704)

The fast-corner setup figures differ because the hand-off SDC's reference
pin is the slow corner's (rx_dfe Integration Notes, Section 10.3).

The tck outputs tdr_tdo and scan_tck_out read up to 28 ps more slack
through the timing models than in the netlist, in setup and hold alike,
because one delay table sits midway between the netlist's late and early
delays. Before this run, a model that gave each of them two parallel arcs
(one raised by the setup optimism, one lowered by the hold optimism) was
tried on route_04's views in a scratch build. Its read-back gave
2 problems: OpenROAD read the late arc for hold too, and the hold
optimism of tdr_tdo at the slow corner rose from 28 to 56 ps. The change
was not kept.

5 Fill and timing
=================

The fill is in the GDS only and extraction does not see it. ``make
fill-margin`` timed the hand-off netlist with every capacitance of its
SPEF raised by 1.11 (the plate estimate of the fill, runs/route_04.rst,
Section 5) and by 1.25::

  mode   corner            side   own      x1.11     x1.25     change at the largest
  func   slow_1p08V_125C   setup  +0.9579  +0.8057  +0.5727   -385.2 ps
  func   slow_1p08V_125C   hold   +0.1490  +0.1621  +0.1786   +29.6 ps
  func   fast_1p32V_m40C   setup  +3.3404  +3.3142  +3.2807   -59.7 ps
  func   fast_1p32V_m40C   hold   +0.0689  +0.0698  +0.0697   +0.8 ps
  shift  slow_1p08V_125C   setup  +2.0479  +1.8340  +1.5652   -482.7 ps
  shift  slow_1p08V_125C   hold   +0.2661  +0.2739  +0.2842   +18.1 ps
  shift  fast_1p32V_m40C   setup  +5.9171  +5.8513  +5.7674   -149.7 ps
  shift  fast_1p32V_m40C   hold   +0.0704  +0.0698  +0.0697   -0.7 ps
  fill_margin: PASS, every raised slack is positive

The worst setup path at 1.25 times ends on an FFT stage 2 delay-line
write register. Fast-corner hold moves by under 1 ps, since the clock
wires and the data wires slow together. These are estimates: the scaling
raises every wire alike, where fill raises the wires near it, and no path
was timed with the fill extracted. ``make fill-margin-fault`` fed the
comparison a table without its worst hold slack and one with a negative
slack, and the scaling a SPEF without its capacitance unit; all three
failed as required.

6 Release run
=============

``signoff run signoff/rx_dfe.toml --release`` ran on the same build with
its own output folder (release_1_0_release_excerpt.txt)::

  FAIL  drc          3 of 4 items passed, 1404 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL rx_dfe (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

The release bars fail an open item, so the tool row of TM2.c fails the
run, as expected. Every other check passes at the release bars, with the
same figures as the sign-off run. As sign-off notes, a release of over
10,000 cells leaves out the kit's extra DRC rules. The whole sign-off run
of Section 2 had applied them: its drc folder holds the six extra decks'
reports, with 0 errors. That was found only later (drc_02.rst, Section
3); this record first said that ``make signoff`` left them out.

The extra rules were also run once on their own, after the release
run, in the same build: ``signoff run signoff/rx_dfe_extra.toml --only drc
--out build/signoff/extra``, where rx_dfe_extra.toml was a copy of
signoff/rx_dfe.toml made in the build's checkout and not committed, with
``name = "rx_dfe"`` and ``extra_rules = true`` under [decks]. It took 39
minutes. The six parts of the extra rules, the main rules and the well
rules reported no error; the density rules gave TM2.c alone, as in the
sign-off run::

  OPEN  drc          3 of 4 items passed, 2315 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]

The kit's antenna deck was also run with its diode allowance taken out
(``make antenna-strict``): a gate's ratio then counts unless its own net
holds a diode. It found no marker over its 31 antenna rules on the GDS of
route_06, and ``make antenna-strict-fault`` showed that the count fails on
a report with one marker and on one without antenna rules.

7 Not run, and open
===================

- TM2.c stays open as a tool row (Section 2); the block is not signed off,
  and the release run cannot pass while it stands.
- The fill is not extracted (Section 5).
- The timing models' tck outputs read up to 28 ps of optimism
  (Section 4).
- The release run leaves the kit's extra DRC rules out, by the sign-off
  command's rule for a block of over 10,000 cells; the whole sign-off run
  applies them and found nothing (Section 6, drc_02.rst).
- The release run fails on TM2.c, so release 1.0 is a release of the
  best routed database, not of a signed-off block.
