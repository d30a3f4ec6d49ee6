.. ----------------------------------------------------------------------
.. README.rst: table of layout runs
.. ----------------------------------------------------------------------

==========================
rx_dfe Runs
==========================

Each run that decided something has a record in this folder. Table 1 lists
the runs. WNS and TNS are setup figures at the slow corner, hold the worst
hold slack at the fast corner, overflow the global route's, and area the
core area.

Table 1. Runs.

==========  =======  =====================  ========  ========  =========  ========  =====  ==========
run         commit   stage reached          WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (mm2)
==========  =======  =====================  ========  ========  =========  ========  =====  ==========
place_01    cd8d17f  detailed placement     0         0         \-         \-        \-     4.847
route_01    2bf73ec  global route           0         0         +0.100     114 to 0  \-     4.847
route_02    2bf73ec  whole sign-off         0         0         -0.004     0         2      4.847
route_03    fa50150  whole sign-off         0         0         +0.066     0         0      4.848
pdn_trial   c5f4900  power and ir, 4 grids  \-        \-        \-         0         \-     4.848
grid_01     8afa385  power and ir           0         0         +0.093     0         \-     4.848
fill_01     3fcb937  drc and lvs, filled    \-        \-        \-         \-        TM2.c  4.848
route_04    dc860d3  whole sign-off         0         0         +0.069     0         2      4.848
handoff_02  dc860d3  hand-off read-back     \-        \-        \-         \-        \-     4.848
route_05    cda1771  whole sign-off         0         0         +0.069     0         1      4.848
route_06    0b94a37  whole sign-off         0         0         +0.069     0         1      4.848
handoff_03  c755b9e  hand-off read-back     \-        \-        \-         \-        \-     4.848
drc_02      8503c2f  drc and release runs   \-        \-        \-         \-        1      4.848
fill_02     ce2104a  timing with fill       0         0         +0.068     \-        \-     4.848
drc_03      6bf9306  drc                    \-        \-        \-         \-        1      4.848
handoff_04  9d0e2ff  hand-off read-back     \-        \-        \-         \-        \-     4.848
drc_04      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_05      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_06      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_07      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_08      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_09      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_10      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_11      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_12      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_13      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_14      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_15      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_16      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_17      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_18      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_19      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_20      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_21      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_22      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_23      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_24      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_25      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_26      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_27      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_28      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_29      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_30      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_31      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_32      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_33      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_34      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_35      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_36      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
drc_37      9d0e2ff  drc                    \-        \-        \-         \-        1      4.848
route_07    97f0b1a  record run, stopped    0         0         +0.062     0         \-     4.849
route_08    f8d22d2  whole sign-off         0         0         +0.031     0         1      4.848
drc_38      c733dff  drc                    \-        \-        \-         \-        1      4.848
==========  =======  =====================  ========  ========  =========  ========  =====  ==========

Hold is not judged before the clock tree. From route_02 on, WNS, TNS and
hold are the sign-off run's, over every mode and corner, and DRC counts
the markers of the kit's deck. The routing figures of route_01 are those
of its global routes.

The runs stand for these states of the project:

- place_01: commit cd8d17f, placement flow as committed there.
- route_01: the placed netlist of commit 2bf73ec, taken through trials of
  the clock tree and the global route in a scratch build.
- route_02: commit 2bf73ec with the clock tree and routing stages of
  route_01, synthesis to GDS, and the first whole sign-off run.
- route_03: RTL of commit 7ffc255 and the flow as committed in fa50150
  (the fixes of route_02), synthesis to GDS, and the whole sign-off run
  recorded in signoff.csv.

- pdn_trial: commit c5f4900 with four changes of flow/pdn.tcl, each
  built to GDS in a scratch build and given the power and ir checks and
  the current-density script only.

- grid_01: commit 8afa385, the TopMetal1 combs, built to GDS in a
  scratch build and given the power and ir checks and the
  current-density script. Its hold figure is the global route's.

- fill_01: the merged GDS of route_03 filled by the fill step of commit
  3fcb937 in scratch builds, and given sign-off's drc with the density
  rules and its lvs.
- route_04: commit dc860d3 from a clean checkout, synthesis to the filled
  GDS, the whole sign-off run and the project's own scripts, the release
  layout.
- handoff_02: the hand-off views of route_04 written and read back in the
  same build.
- route_05: commit cda1771, route_04 with one Metal2 patch after the
  detailed route, from a clean checkout through the whole sign-off run and
  the project's own scripts, the release layout.

- route_06: commit 0b94a37 from a clean checkout through the whole
  sign-off run and the project's own scripts, the layout of release 1.0;
  its final DEF equals route_05's. Its record is release_1_0.rst.
- handoff_03: the hand-off views of route_06, written and read back in the
  same build by the targets of commit c755b9e, with the fill margin, the
  clock report and the release run (release_1_0.rst).
- drc_02: the GDS of route_06 in the same build, its drc check run again
  with sign-off 1.6d, with and without extra_rules, and a second release
  run (drc_02.rst).
- fill_02: the final layout and hand-off views of route_06 in the same
  build, timed with the fill extracted as grounded metal by the
  fill-margin step of commit ce2104a (fill_02.rst). Its WNS, TNS and hold
  are those of the hand-off netlist in the static timer, func and shift
  modes.
- drc_03: the GDS of route_06 in the same build, its drc check run again
  with the same sign-off install as drc_02 (drc_03.rst).
- handoff_04: the hand-off views of route_06 written again in the same
  build by commit e13a531, each timing model also as a pair for -max and
  -min, and read back by commits 4778721 and 9d0e2ff, the second holding
  the abstract's pins to the GDS (handoff_04.rst).
- drc_04: the drc check of drc_03 run once more with the sign-off install
  unchanged (drc_04.rst).
- drc_05: the same drc check again, install, kit and GDS unchanged
  (drc_05.rst).
- drc_06: the same drc check once more, install, kit and GDS unchanged
  (drc_06.rst).
- drc_07: the same drc check again, install, kit and GDS unchanged
  (drc_07.rst).
- drc_08: the same drc check again, install, kit and GDS unchanged
  (drc_08.rst).
- drc_09: the same drc check again, install, kit and GDS unchanged
  (drc_09.rst).
- drc_10: the same drc check again, install, kit and GDS unchanged
  (drc_10.rst).
- drc_11: the same drc check again, install, kit and GDS unchanged
  (drc_11.rst).
- drc_12: the same drc check again, install, kit and GDS unchanged
  (drc_12.rst).
- drc_13: the same drc check again, install, kit and GDS unchanged
  (drc_13.rst).
- drc_14: the same drc check again, install, kit and GDS unchanged
  (drc_14.rst).
- drc_15: the same drc check again, install, kit and GDS unchanged
  (drc_15.rst).
- drc_16: the same drc check again, install, kit and GDS unchanged
  (drc_16.rst).
- drc_17: the same drc check again, install, kit and GDS unchanged
  (drc_17.rst).
- drc_18: the same drc check again, install, kit and GDS unchanged
  (drc_18.rst).
- drc_19: the same drc check again, install, kit and GDS unchanged
  (drc_19.rst).
- drc_20: the same drc check again, install, kit and GDS unchanged
  (drc_20.rst).
- drc_21: the same drc check again, install, kit and GDS unchanged
  (drc_21.rst).
- drc_22: the same drc check again, install, kit and GDS unchanged
  (drc_22.rst).
- drc_23: the same drc check again, install, kit and GDS unchanged
  (drc_23.rst).
- drc_24: the same drc check again, install, kit and GDS unchanged
  (drc_24.rst).
- drc_25: the same drc check again, install, kit and GDS unchanged
  (drc_25.rst).
- drc_26: the same drc check again, install, kit and GDS unchanged
  (drc_26.rst).
- drc_27: the same drc check again, install, kit and GDS unchanged
  (drc_27.rst).
- drc_28: the same drc check again, install, kit and GDS unchanged
  (drc_28.rst).
- drc_29: the same drc check again, install, kit and GDS unchanged
  (drc_29.rst).
- drc_30: the same drc check again, install, kit and GDS unchanged
  (drc_30.rst).
- drc_31: the same drc check again, install, kit and GDS unchanged
  (drc_31.rst).
- drc_32: the same drc check again, install, kit and GDS unchanged
  (drc_32.rst).
- drc_33: the same drc check again, install, kit and GDS unchanged
  (drc_33.rst).
- drc_34: the same drc check again, install, kit and GDS unchanged
  (drc_34.rst).
- drc_35: the same drc check again, install, kit and GDS unchanged
  (drc_35.rst).
- drc_36: the same drc check again, install, kit and GDS unchanged
  (drc_36.rst).
- drc_37: the same drc check again, install, kit and GDS unchanged
  (drc_37.rst).
- route_07: commit 97f0b1a (the chirp index change, the workload at the
  peak load, no route patch) from a clean checkout, synthesis to GDS and
  a record run; the whole run was stopped when the outline was found to
  have moved (route_07.rst).
- route_08: the outline of release 1.0 kept (commit 389c052), the SRAM
  access power added (bc3694b) and the two Metal2 notches patched
  (f8d22d2), from a clean checkout through the whole sign-off run and the
  project's own scripts, the layout of release 1.1, with its hand-off
  views, fill margin and clock report (route_08.rst).
- drc_38: the drc check again on the layout of release 1.1, rebuilt
  from a clean checkout; install and kit unchanged (drc_38.rst).

routed.png and rx_dfe_small.png are the final layout of route_08
(make route-picture). signoff_excerpt.txt holds the summary lines of
route_08's sign-off report, own_checks_excerpt.txt those of its own
scripts and release_excerpt.txt those of its release run; the files of
release 1.0 are the release_1_0_*.txt beside them. signoff.csv holds
route_08's figures, written by a sign-off run with --record.

The RTL was frozen at commit 7ffc255 after route_03: its layout passed the
whole sign-off run with coverage and mutants in CI.
