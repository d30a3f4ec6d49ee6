.. ----------------------------------------------------------------------
.. handoff_04.rst: timing models as pairs for -max and -min, and the
.. abstract's pins against the GDS
.. ----------------------------------------------------------------------

==========================================================
Run handoff_04: timing models as pairs for -max and -min
==========================================================

1 Cause
=======

The one timing model of each mode and corner has a single delay table for
each output, which serves setup and hold alike. Under the derates the
netlist's late and early paths to the tck outputs lie further apart than
one table can follow, so the models of release 1.0 took the middle, and
tdr_tdo and scan_tck_out read up to 28 ps more slack than the netlist in
both checks (release_1_0.rst, Section 4). A model that gave each tck
output two parallel arcs was tried on route_04's views and read worse.

The static timer and OpenROAD read a library for one analysis with
``read_liberty -max`` and ``read_liberty -min``. A pair of models, one for
setup and one for hold, needs no middle: each output of the max model is
raised to the netlist's setup slack, and each output of the min model to
its hold slack. The inputs are raised as before, in both (their setup and
hold constraints have tables of their own). The models of a pair carry
the library names <mode>_<corner>_max and _min, so that both can be read
in one session.

2 Runs
======

The views of route_06 were written again and read back in the build of
release 1.0, with 4 jobs, by the targets of commit e13a531 (commit
89e96c8 adds the pair, e13a531 mends the bad-input target). The folders
handoff and handoff_work/{model,check} were removed first, so every view
was written anew; the final layout was not touched. ``make fill-margin``
and ``make fill-margin-fault`` then ran again on the new views (1.1 min;
every slack as in fill_02, the five bad inputs fail). Commit 4778721 adds
to the read-back's report the lines that Table 2 gives; ``make
handoff-check`` and ``make handoff-pair-fault`` were run again at that
commit, with the same results as in Table 1.

Table 1. Runs of handoff_04.

================================================  ========  ============================================
run                                               time      result
================================================  ========  ============================================
``make -j4 handoff``                              1.8 min   28 views: the 16 of release 1.0 and 12 models
                                                            of the pairs
``make -j4 handoff-check``                        1.1 min   0 problems, 33 warnings, as before; none on
                                                            a pair
``make handoff-pair-fault``                       5 s       the read-back fails with 2 problems, as
                                                            required
================================================  ========  ============================================

The read-back reads each pair with -max and -min under the wrapper top in
OpenROAD, beside the kit's LEF and Liberty, and compares every budgeted
port's setup and hold slack with the netlist's in the static timer. The
one model may read up to 50 ps more slack at an output (a warning); the
pair may read no more than 2 ps more anywhere, or the read-back fails.
``make handoff-pair-fault`` gives the read-back the one model of func at
the slow corner as both halves of a pair, and it fails::

  handoff-check: pair func slow_1p08V_125C tdr_tdo setup: +23.178 through the model, +23.150 in the netlist
  handoff-check: pair func slow_1p08V_125C tdr_tdo hold: +1.308 through the model, +1.280 in the netlist
  handoff-check: 2 problems, 33 warnings, report in .../handoff_work/pair_fault/handoff_check.rpt

3 Figures
=========

Table 2 gives, over the 196 budgeted ports of each mode, the largest
amount by which the model reads more slack than the netlist (optimism,
positive) and the largest by which it reads less (pessimism, negative),
at the outputs, as the read-back of commit 4778721 prints them
(handoff_check.rpt, the lines "outputs, model less netlist").

Table 2. Output slack through the models less the netlist's (ps), most
optimistic / most pessimistic.

=====  ===============  ================  ================  ================  ================
mode   corner           one model setup   one model hold    pair setup        pair hold
=====  ===============  ================  ================  ================  ================
func   slow_1p08V_125C  +28.0 / -124.5    +28.0 / -48.0     +0.0 / +0.0       +0.1 / -0.1
func   typ_1p20V_25C    +13.5 / -83.8     +13.5 / -32.1     +0.1 / +0.0       +0.0 / +0.0
func   fast_1p32V_m40C  +7.6 / -58.4      +7.6 / -20.5      +0.1 / -0.1       +0.0 / -0.1
shift  slow_1p08V_125C  +28.0 / -46.1     +28.0 / -60.6     +0.0 / +0.0       +0.0 / +0.0
shift  typ_1p20V_25C    +13.6 / -35.7     +13.5 / -39.4     +0.0 / +0.0       +0.0 / +0.0
shift  fast_1p32V_m40C  +7.6 / -28.5      +7.6 / -25.4      +0.0 / +0.0       +0.0 / +0.0
=====  ===============  ================  ================  ================  ================

At the inputs the pair reads the netlist's slack within 0.1 ps, as the one
model does. The one model's optimism is at tdr_tdo and scan_tck_out
(28.0 ps at the slow corner); its pessimism is at the clk outputs, whose
arcs keep the shift nearest zero that leaves neither check optimistic
(cube_rd_data, 124.5 ps of setup at the slow corner). The pair removes
both.

The port slacks of the netlist, the SPEF and the SDC in every mode and
corner are those of handoff_03, and so are the 33 warnings (sign-off's
lists against the read-back, and the one model's tck outputs).

4 The abstract against the GDS
==============================

Commit 9d0e2ff adds to the read-back a check of the abstract LEF against
the GDS: each LEF pin shape must equal a pin shape (datatype of the kit's
layer map for PIN) of the GDS's top cell on its layer, carry a label of
the pin's name inside it, and the GDS may have no pin shape that the LEF
lacks. ``make handoff-check``, ``make handoff-pair-fault`` and ``make
handoff-lef-fault`` were run at that commit in the same build (3.8 min
together, most of it the model tables, which depend on the script). The
read-back gave::

  LEF pin shapes: 211; equal GDS pin shapes: 211; GDS pin shapes: Metal3 28, Metal4 173, TopMetal1 10; shapes without their label: 0
  handoff-check: 0 problems, 33 warnings

``make handoff-lef-fault`` gave it a LEF with the first north pin moved
1 um east, and one with the first two north pins' shapes exchanged::

  PROBLEM LEF pin cube_req_valid Metal4 (62340, 1579320, 62540, 1580040) has no equal pin shape in the GDS
  PROBLEM GDS pin shape Metal4 (61340, 1579320, 61540, 1580040) is no LEF pin's
  PROBLEM LEF pin cube_req_ready Metal4 (61340, 1579320, 61540, 1580040): the GDS labels it ['cube_req_valid']
  PROBLEM LEF pin cube_req_valid Metal4 (83900, 1579320, 84100, 1580040): the GDS labels it ['cube_req_ready']

The first also broke the LEF's own obstruction checks (2 more problems);
the exchange broke nothing else, since the pin order gives each pin its
edge and not its place, so only the new check finds it.

5 What this decides
===================

- The hand-off gives each mode and corner a pair of models for -max and
  -min beside the one model, and the integration notes name the pair as
  the form to use (rx_dfe Integration Notes, Section 10.2).
- The tck outputs' 28 ps is left only in the one model, for a tool that
  reads one library for both checks; it is no longer an open item of the
  release.
- The read-back holds the abstract's pins to the GDS's pin shapes and
  labels. The LEF's obstructions are not compared with the GDS shape by
  shape; with the pins they cover the die on each layer, which the
  read-back checks.
- Not run here: the pair in a chip-level timer other than OpenROAD and
  the static timer of this machine.
