.. ----------------------------------------------------------------------
.. drc_38.rst: TM2.c tried again on the layout of release 1.1
.. ----------------------------------------------------------------------

==============================================
Run drc_38: TM2.c tried again on release 1.1
==============================================

The tool row of signoff/pending (rule/TM2.c) was tried once more, now on
the layout of release 1.1. ``make layout`` built the GDS from a clean
checkout at commit c733dff, whose layout inputs (RTL, flow, constraints,
sign-off configuration) are those of route_08 at commit f8d22d2, in
11 minutes. The drc check then ran alone with sign-off 1.6d, the same
install as in drc_02 to drc_37 (2026-12-27 13:59 UTC)::

  signoff run signoff/rx_dfe.toml --only drc --out <folder>

It took 56 minutes (2,668 s in the check) and gave the same single
item::

  OPEN  drc          3 of 4 items passed, 2668 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1566.48, 790.02) in rx_dfe [open: tool: ...]

The other three items of the drc check pass. The row stays in
signoff/pending, the project's own density script stands in for it, and
the block is still not signed off.
