.. ----------------------------------------------------------------------
.. route_01.rst: first clock tree and global route trials
.. ----------------------------------------------------------------------

=========================================
Run route_01: clock taps and route space
=========================================

1 Run
=====

The placed design of commit 2bf73ec was taken through the designed clock
tree and the global route in a scratch build, several times over, before
the first full layout. The run decided where the channel taps stand and
how much routing capacity the global route may count.

2 Clock tree
============

The tree of the first trial had three faults, each found in the clock
report.

- One gate per function drove registers across the whole block, and its
  gated tree was built from wherever the placer had put the gate. The
  registers behind the second halfband's gate (1,440) reached 2.46 ns
  against 0.41 ns at the SRAM taps. Each gate is now copied into every
  region that holds at least 8 of its registers (35 copies).
- The gated trees were built in the same call as the tap trees, so the
  builder did not balance them. They are now built first, so that each
  tap tree is balanced against the delay behind its gates.
- The padding step counted an inverter of the tree as a sink and padded
  three north taps 0.5 ns too far. It now walks through inverters.

Table 1 gives the clock figures at the slow corner before and after these
changes.

Table 1. Clock figures, slow corner.

=================================  ============  ============
figure                             first trial   last trial
=================================  ============  ============
register arrival, mean (ns)        2.257         2.213
register arrival, spread (ns)      1.575         0.238
port skew, north (ns)              1.089         0.090
port skew, south (ns)              not measured  0.020
=================================  ============  ============

3 Global route
==============

With the channel taps at mid-height and the reservations of the placer
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), the global route ended
with 114 tracks over capacity on 103 gcell edges, every one of them beside
a bank's pin field. The tightest gcell held the channel 3 tap, its leaf
nets and the SRAM pins::

  Tightest area (1771.2, 1051.2) (1800.0, 1080.0) um: 98% of what detailed
  routing can fill

Moving the channel taps to 30% of the channel's height took the overflow
to 66 tracks. What was left lies at the pin fields of the banks at
mid-height and at the mouths of the FFT channels, where the vertical
signals of both macros share 70 to 90 um. Table 2 gives the overflow of
the first route for the capacities that were tried.

Table 2. Overflow of the first global route.

==================================================  ================
reservation (Metal2, Metal3, Metal4, Metal5)        overflow, tracks
==================================================  ================
0.65, 0.5, 0.15, 0.15, taps at mid-height           114
0.65, 0.5, 0.15, 0.15, taps at 30%                  66
0.5, 0.5, 0.15, 0.15                                14
0.3, 0.3, 0.15, 0.15                                5
0.1 on all                                          0
usual outside the channels, 0.1 inside              39 to 46
0 on all                                            0
==================================================  ================

At 0.1 the incremental routes after the repairs added one or two edges
again. Lowering the reservation in the channels alone moved the overflow
into the south band below them, since the same vertical signals cross it
on their way to the channels. The router therefore counts every track
(route_capacity.tcl), while the placer keeps the usual reservations. The
whole design is routed once more after the repairs, and the detailed
route starts only if that route has no overflow. The detailed route then
ended with no violation in 10 s.
