.. ----------------------------------------------------------------------
.. fill_02.rst: the fill extracted, and the timing with it
.. ----------------------------------------------------------------------

=====================================================
Run fill_02: the fill extracted as grounded metal
=====================================================

1 Run
=====

``make -j4 fill-margin fill-margin-fault`` in the build of release 1.0
(release_1_0.rst): the final DEF and filled GDS of route_06 and its
hand-off views, none of them rebuilt. At commit 844e5b5 the step took
2 min 14 s, about 1.5 min of it the extraction with the fill. Commit
ce2104a added the capacitance lines to the report; its step ran again in
the same build, the rectangle listing and the extraction included, and
gave the same slacks. The figures
below are ce2104a's.

2 Why
=====

Until this run the fill was in the GDS only, and no timing figure saw it:
sign-off and the hand-off SPEFs extract the DEF, which holds no fill. The
release took the fill's share of the wire capacitance from a plate
estimate (11%, route_04.rst, Section 5) and timed the hand-off netlist with
every capacitance raised by 1.11 and 1.25 (release_1_0.rst, Section 5).
That scaling raises every net alike, while the fill raises the nets beside
it, so a net among dense fill could see more than 1.25 times.

3 Method
========

``fill_margin.py rects`` lists every fill rectangle of Metal1 to TopMetal1
in the top cell of the final GDS (datatype 22). ``fill_parasitics.tcl``
reads the final DEF in OpenROAD, adds each rectangle as a special wire of
VSS, extracts the signal nets with the kit's rules and writes a nominal
SPEF; the database is not written back. The slow and fast SPEFs are made
from it through the capacitance unit (1.12 and 0.88), as the hand-off's
are, and the hand-off netlist is timed with them in the static timer under
the hand-off constraints, as in the scaled runs.

The fill floats on silicon. Taken as grounded, it gives each net at least
the capacitance that floating fill gives it, so the setup figures bound
the fill's effect from above, within the accuracy of the kit's
pattern-based extraction rules, which were not calibrated with fill. For
hold the grounded fill is no bound: the figures are one measurement.

Extraction saw the fill: its log gives 2,055,401 wires against the
429,153 of the hand-off's extraction.
The fill rectangles::

  fill_parasitics: 192419 rectangles on Metal1
  fill_parasitics: 301647 rectangles on Metal2
  fill_parasitics: 354340 rectangles on Metal3
  fill_parasitics: 303066 rectangles on Metal4
  fill_parasitics: 455593 rectangles on Metal5
  fill_parasitics: 19183 rectangles on TopMetal1

4 Results
=========

From build/rx_dfe/handoff_work/fill/fill_margin.rpt::

  Net capacitance with the fill extracted, against without, nominal rules:
    all 51611 nets: 443.19 pF against 506.22 pF, x1.142
    18962 nets of 5 fF or more: median x1.134, 90% x1.319, 99% x1.510, largest x1.896

  mode   corner            side   own      x1.11     x1.25     fill      change with fill
  func   slow_1p08V_125C   setup  +0.9579  +0.8057  +0.5727  +0.7871   -170.8 ps
  func   slow_1p08V_125C   hold   +0.1490  +0.1621  +0.1786  +0.1759   +26.9 ps
  func   fast_1p32V_m40C   setup  +3.3404  +3.3142  +3.2807  +3.2893   -51.1 ps
  func   fast_1p32V_m40C   hold   +0.0689  +0.0698  +0.0697  +0.0680   -0.9 ps
  shift  slow_1p08V_125C   setup  +2.0479  +1.8340  +1.5652  +1.6809   -367.0 ps
  shift  slow_1p08V_125C   hold   +0.2661  +0.2739  +0.2842  +0.2915   +25.4 ps
  shift  fast_1p32V_m40C   setup  +5.9171  +5.8513  +5.7674  +5.8024   -114.7 ps
  shift  fast_1p32V_m40C   hold   +0.0704  +0.0698  +0.0697  +0.0680   -2.4 ps

  fill_margin: PASS, every slack with fill is positive

- The fill raises the total capacitance by 14.2%, more than the plate
  estimate of 11%. One net in ten of 5 fF or more gains over 31.9%, and
  the largest gain is 89.6%, so the uniform 1.25 did not bound every net.
- The worst slacks with the fill lie between those at 1.11 and 1.25 in
  every setup row. The slow-corner functional setup slack falls from
  +0.958 to +0.787 ns; its worst endpoint moves from an FFT stage 2
  twiddle product register to the DC estimate register of channel 3's DC
  remover. Shift setup falls by 367 ps and keeps +1.681 ns.
- Fast-corner hold falls by 0.9 ps (functional) and 2.4 ps (shift), to
  +0.068 ns in both, above the 50 ps hold uncertainty that the figures
  already include.

``make fill-margin-fault`` fed the comparison a table without its worst
hold slack, one with a negative raised setup slack and one with a
negative hold slack with the fill extracted, the scaling a SPEF without
its capacitance unit, and the rectangle listing the GDS from before the
fill; all five failed as required::

  fill_margin: FAIL, func fast_1p32V_m40C hold with the fill extracted: -0.0010
  fill_margin: .../6_final.gds has no fill on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
  fill-margin-fault: the five bad inputs failed as required

5 What this does not cover
==========================

- Sign-off's timing and the hand-off SPEFs still see no fill: the
  sign-off command extracts the DEF itself, and the hand-off SPEFs stay
  those that the read-back compares with sign-off. The figures above come
  from the project's own step.
- The fill is taken as grounded, not floating, and the kit's rules are
  pattern-based; no field solver was run.
- No crosstalk analysis was run, with or without fill.
- The chip's TopMetal2 straps and fill over the block are not included.
