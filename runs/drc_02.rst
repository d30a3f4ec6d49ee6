.. ----------------------------------------------------------------------
.. drc_02.rst: TM2.c tried again, and the extra rules in sign-off runs
.. ----------------------------------------------------------------------

=====================================================
Run drc_02: TM2.c again, and which runs apply what
=====================================================

1 Runs
======

Three sign-off runs were made on the GDS of route_06, in the build of the
release (release_1_0.rst), with sign-off 1.6d. The layout files were those
of route_06; only the configuration and make targets changed between the
commits.

Table 1. Runs of drc_02.

===============================================  =======  ========  ========================================
run                                              commit   time      result
===============================================  =======  ========  ========================================
``signoff run signoff/rx_dfe.toml --only drc``   24e354e  34.7 min  OPEN: TM2.c alone; main, well, density
                                                                    and six extra decks run
``signoff run`` of a configuration that          8503c2f  34.7 min  OPEN: TM2.c alone, as above
includes signoff/rx_dfe.toml and sets
``extra_rules = true``, ``--only drc``
``make release`` (``signoff run --release``)     8503c2f  21.1 min  SIGNOFF FAIL: 28 checks pass, TM2.c
with ``extra_rules = true`` in                                      fails; the extra rules were not run
signoff/rx_dfe.toml
===============================================  =======  ========  ========================================

2 TM2.c
=======

The first run tried the tool row of signoff/pending again. Its drc check
gave the same item as route_06's whole sign-off run::

  OPEN  drc          3 of 4 items passed, 2081 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]

The density deck's report holds the one TM2.c marker; the front, back and
well reports and the six extra reports hold none, and each extra deck's
log ends "Number of DRC errors for maximum rule set: 0". The cause is
unchanged: the check runs the kit's global density rules over the block
as over a whole chip, the requirements leave TopMetal2 to the chip, and
the kit allows no waiver of a density rule. The row stays in
signoff/pending, and ``make own-density`` still stands in.

3 The extra rules
=================

Both drc runs above applied the kit's six extra decks without being asked
(extra0 to extra5 in their drc folders), and so did the drc check of
route_06's whole sign-off run (build/signoff/rx_dfe/drc of that build,
six extra reports, 0 errors). The release record's Section 6 and the
README had said that ``make signoff`` leaves the extra rules out; that was
wrong. Only a release run of a block of over 10,000 cells leaves them
out, and notes it.

The third run asked for them in the release run with ``extra_rules =
true`` under [decks] (commit 8503c2f). The release run still noted::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells

and ran only the main, well and density decks, so the setting was taken
out again (commit 0feae92). Every other check passed at the release bars
with the figures of route_06, as in the first release run. ``make
release`` stays as the release run's target, with its own output folder.

4 What this decides
===================

- TM2.c remains a tool row; the block is still not signed off.
- The kit's extra rules are applied by every whole sign-off run, and found
  nothing on route_06. A release run of this block cannot apply them, by
  the sign-off command's own rule; the whole run of the same layout covers
  them.
