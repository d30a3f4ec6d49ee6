.. ----------------------------------------------------------------------
.. drc_37.rst: TM2.c tried again
.. ----------------------------------------------------------------------

==============================
Run drc_37: TM2.c tried again
==============================

The tool row of signoff/pending (rule/TM2.c) was tried once more on the
GDS of route_06, in the build of release 1.0 (checkout at commit 9d0e2ff,
whose sign-off configuration is unchanged at commit a43d1cb), with
sign-off 1.6d, the same install as in drc_02 to drc_36 (2026-12-25 02:57 UTC)::

  signoff run signoff/rx_dfe.toml --only drc

It took 42.1 minutes (2,522 s in the check) and gave the same single
item::

  OPEN  drc          3 of 4 items passed, 2522 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]

Nothing that the check reads had changed since drc_36: the sign-off
install, the kit and the GDS are the same, and the result is the same.
The row stays in signoff/pending, the project's own density script stands
in for it, and the block is still not signed off.
