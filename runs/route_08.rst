.. ----------------------------------------------------------------------
.. route_08.rst: the layout of release 1.1
.. ----------------------------------------------------------------------

=====================================
Run route_08: release 1.1
=====================================

1 Run
=====

route_08 is the layout of release 1.1: the RTL of commit 3cdb39d, which
clears the chirp index at the edge at which bist_hold falls, the workload
run with the Doppler port reading a word in every cycle, the outline of
release 1.0, the SRAM access power in the sign-off configuration and the
scripted Metal2 patch after the detailed route. Table 1 lists the steps,
all in one build from a clean checkout, with 8 threads for the layout
and sign-off. Several steps ran side by side, so their times are longer
than on an idle machine.

Table 1. Steps of route_08.

==================================================  =======  ========  ==========================================
step                                                commit   time      result
==================================================  =======  ========  ==========================================
``make signoff``, synthesis to GDS                  389c052  12 min    outline 3,132.96 x 1,580.04 um, 52.98%
``signoff run --only power,ir`` with macro_mw       bc3694b  10 min    101.59 mW, worst drop 0.983%
``signoff run --record`` with ``--only`` bench,     bc3694b  10 min    runs/signoff.csv written
size, placement, routing, power, slack,
exceptions, constrained
whole sign-off run                                  bc3694b  58 min    SIGNOFF FAIL: M2.b at two places, TM2.c
``make signoff``, detailed route to GDS again,      f8d22d2  80 min    SIGNOFF OPEN, 28 checks pass, one open
the whole sign-off run and own scripts                                 item (TM2.c); 11 own scripts pass
``make own-current-density``,                       81c974a  1 min     worst ratio 0.566, tap table of Table 9
``make tap-table TAP_RUN=route_08``                                    of the integration notes
``make own-checks-faults``                          bc973eb  7 min     every own check fails on its bad input
``make handoff``, ``make handoff-check``            f8d22d2  17 min    4 problems and 23 warnings (Section 5)
``make handoff-pair-fault``, ``-lef-fault``         f8d22d2  2 min     each bad input fails
``make fill-margin``, ``make fill-margin-fault``    f8d22d2  10 min    every slack with fill positive; the five
                                                                       bad inputs fail
``make antenna-strict``, ``-fault``                 f8d22d2  23 min    no marker over 31 rules; both bad inputs
                                                                       fail
``make clock-report``, ``make route-picture``       f8d22d2  2 min     Section 5
``make release``                                    f8d22d2  31 min    SIGNOFF FAIL: 28 checks pass, TM2.c fails
                                                                       at the release bars
==================================================  =======  ========  ==========================================

2 Changes
=========

**STATUS after BIST.** The gate cleared the chirp index one edge after
bist_hold fell, so one STATUS read could show STATUS[4] = 0 with the old
index. The BIST controller now gives bist_release in the cycle before
bist_hold falls, and the index is 0 from that edge. Bench run bist (i)
reads STATUS across the end of a run and of an abort on every cycle from 8
before to 8 after the fall; it failed on the RTL before the change with
STATUS reading 00000200, and passes after it.

**Peak load.** The workload run read the cube only after each frame. Its
Doppler port now takes a word in every cycle from the first completion to
the end of the case, and the power, IR and current-density figures below
are at that load.

**Outline.** The floorplan sized the core from each netlist's area, which
moved the die and taps (route_07.rst). The core is now fixed at its size
of RTL freeze, and the die, pins and taps equal release 1.0's.

**SRAM access power.** The power run gave each bank 0.138 mW where its
accesses take 1.063 mW, because it takes MEN, WEN and REN of a Liberty
condition as independent, so a read (all three of the right values
together) got about one eighth of its 68.9 pJ. [power] macro_mw adds
0.925 mW to each bank and 0.159 mW to the window SRAM; the two-port delay
lines hold WEN and REN constant on each port, so their figure is exact::

  RM_IHPSG13_1P_256x16_c2_bm_bist: 1 instances, 0.1587 mW each missed (spread 0.0000), macro_mw 0.1590
  RM_IHPSG13_1P_512x64_c2_bm_bist: 8 instances, 0.9248 mW each missed (spread 0.0002), macro_mw 0.9250
  signoff_macro_power: PASS, macro_mw adds the access power that the power run leaves out

**Route patch.** The whole run of bc3694b failed M2.b twice::

  FAIL  drc          3 of 5 items passed, 3460 s
          fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2604.33, 926.33) in rx_dfe, (2604.32, 1394.59) in rx_dfe

Both lie on the turned stage 3 delay line, between the A and B BIST data
pins of one net (bits 9 and 28), which the router joins with a patch
10 nm off their stubs. The bit 28 notch is the one that release 1.0
patched. flow/route_eco.tcl draws one Metal2 patch over the gap between
each pair of pins::

  route_eco: Metal2 patch (2604.38, 1394.42) to (2604.65, 1394.67) um on net5216, touching 2 pin shapes
  route_eco: Metal2 patch (2604.38, 926.24) to (2604.65, 926.49) um on net5295, touching 2 pin shapes

3 Sign-off
==========

signoff_excerpt.txt holds the summary lines of the whole sign-off run,
own_checks_excerpt.txt the verdict lines of the project's own scripts and
release_excerpt.txt those of the release run. The verdict is::

  OPEN  drc          3 of 4 items passed, 3598 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]
  SIGNOFF OPEN rx_dfe (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults

The M2.b markers are gone, and lvs passes with the patches. TM2.c is the
kit's global TopMetal2 minimum, which the block, leaving TopMetal2 to the
chip, cannot meet; it stays in signoff/pending as a row whose reason
starts with "tool:", and ``make own-density`` stands in for it. The block
is therefore not signed off.

4 Figures
=========

Table 2 compares route_08 with route_06, the layout of release 1.0. The
power, IR and current-density figures of route_06 were at the workload of
that time, which read the cube only after each frame.

Table 2. route_06 and route_08.

===============================  ====================  ====================
figure                           route_06              route_08
===============================  ====================  ====================
setup slack, slow (ns)           +0.958                +0.952
hold slack, fast (ns)            +0.069                +0.031
scan shift setup, slow (ns)      +2.048                +1.916
port skew (ns)                   0.088                 0.102
skew over all clk registers      0.223 (slow)          0.206 (slow)
power, typical (mW)              88.39                 101.59
IR drop VDD / VSS (%)            0.967 / 0.662         0.983 / 0.815
current density, worst ratio     0.778                 0.566
TopMetal1 bars, worst ratio      0.24                  0.256
macro bars, worst ratio          0.33                  0.361
clock trunk, worst ratio         0.199                 0.196
synthesized cells                40,952                41,035
placed cells                     50,760                50,732
scan flops                       9,511                 9,510
utilization, routed (%)          55.8                  55.8
wire length (m)                  3.056                 3.026
density, TopMetal1 (%)           30.8                  31.8
drc                              TM2.c                 TM2.c
===============================  ====================  ====================

5 Hand-off views, fill and clock
================================

``make handoff`` wrote the 28 views from the patched layout, and ``make
handoff-check`` read them back with 4 problems and 23 warnings. The problems are the
one timing model's: at the slow corner tdr_tdo reads 52 ps more setup and
hold slack through it than in the netlist, in func and shift, over the
50 ps that the read-back allows an output's one delay table::

  PROBLEM model func slow_1p08V_125C tdr_tdo setup: +22.656 through the model, +22.604 in the netlist
  PROBLEM model func slow_1p08V_125C tdr_tdo hold: +1.821 through the model, +1.769 in the netlist

On route_06 the same output read 28 ps more. Its netlist setup slack fell
from +23.150 to +22.604 ns and its hold slack rose from +1.280 to +1.769
ns, so its clock-to-output path is about 0.5 ns longer, and the one
table's error, half the spread of the derated late and early delays,
grew with it. The pair of models read with -max and -min, the form that
the integration notes name, reads every budgeted port within 0.1 ps. The
bound of the check was not changed.

With the fill extracted as grounded metal (``make fill-margin``), the
nets' capacitance rises by 14.7% (436.64 pF to 500.65 pF; 90% of the
nets of 5 fF or more gain under 31.8%, the largest 86.9%)::

  mode   corner            side   own      x1.11     x1.25     fill      change with fill
  func   slow_1p08V_125C   setup  +0.9517  +0.8368  +0.4468  +0.7717   -180.0 ps
  func   slow_1p08V_125C   hold   +0.1498  +0.1909  +0.2120  +0.2088   +59.0 ps
  func   fast_1p32V_m40C   setup  +3.4466  +3.4165  +3.3604  +3.3843   -62.3 ps
  func   fast_1p32V_m40C   hold   +0.0311  +0.0491  +0.0715  +0.0600   +28.9 ps
  shift  slow_1p08V_125C   setup  +1.9159  +1.7362  +1.5116  +1.6045   -311.4 ps
  shift  slow_1p08V_125C   hold   +0.2501  +0.2534  +0.2560  +0.2761   +26.0 ps
  shift  fast_1p32V_m40C   setup  +5.8118  +5.7582  +5.6877  +5.7172   -94.6 ps
  shift  fast_1p32V_m40C   hold   +0.0787  +0.0788  +0.0785  +0.0754   -3.3 ps
  fill_margin: PASS, every slack with fill is positive

``make clock-report`` measured 9,457 registers of clk at 1.825 ns mean
insertion delay and 0.206 ns skew at the slow corner (0.809 ns and
0.113 ns at the fast corner), with every port register within 0.102 ns
of the mean; the design specification, Section 9.1, gives the figures by
rib. Only the ribs of channels 1 and 2 keep a north tap, and 23 registers
hang from the west tap.

6 Left unchecked
================

- [power] macro_mw holds the SRAM access power of this workload as one
  figure per macro type. ``make own-macro-power`` recomputes it from each
  run's activity and fails when it is off by over 2%, but a different
  workload needs new figures.
- The same independence of a Liberty condition's pins may affect other
  cells whose internal power depends on several pins. Only the SRAMs were
  examined; their clock energy dominates, since a read is 68.9 pJ.
- The power and IR figures are at the typical corner only.
- Before the whole run, the kit's deck without its density and extra
  rules was run on a 20 x 488 um clip of the patched GDS around both
  patches: no M2.b marker (the other markers lie on the clip's cut edges).
  The clip of the unpatched GDS was not run, because that GDS was
  rebuilt; the whole run of bc3694b found both notches on it.
- The route_06 figures of Table 2 for power, IR and current density were
  taken at the old workload, so the change between the columns is that of
  the load and the layout together. The worst current-density ratio fell
  although the load rose: route_06's worst segment, on a VSS Metal1 rail,
  was not compared with route_08's segment by segment.
