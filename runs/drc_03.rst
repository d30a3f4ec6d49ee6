.. ----------------------------------------------------------------------
.. drc_03.rst: TM2.c tried again
.. ----------------------------------------------------------------------

==============================
Run drc_03: TM2.c tried again
==============================

The tool row of signoff/pending (rule/TM2.c) was tried again on the GDS
of route_06, in the build of release 1.0, with sign-off 1.6d (the same
install as in drc_02, 2026-12-25 02:57 UTC) and the configuration of
commit 6bf9306::

  signoff run signoff/rx_dfe.toml --only drc

It took 34.2 minutes and gave the same single item::

  OPEN  drc          3 of 4 items passed, 2052 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]

The density report holds that one marker; the front, back and well
reports and the six extra reports hold none, and each extra deck's log
ends "Number of DRC errors for maximum rule set: 0". The cause is that of
drc_02: the check applies the kit's global TopMetal2 minimum to a block
that by requirement draws nothing on TopMetal2, and the kit allows no
waiver of a density rule. The row stays in signoff/pending, the project's
own density script stands in for it, and the block is still not signed
off.
