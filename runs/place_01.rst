.. ----------------------------------------------------------------------
.. place_01.rst: first placement on the designed floorplan
.. ----------------------------------------------------------------------

=====================================
Run place_01: first placed design
=====================================

1 Run
=====

The first full synthesis of the complete RTL (commit cd8d17f, CHANNELS = 4)
was placed on the designed floorplan with scan flops swapped in and stitched,
clock gates in place, 5% derates, 0.25 ns of setup uncertainty and ideal
clocks, at the slow corner. It decided the outline and showed that the RTL
needed no further pipelining before the clock tree.

2 Figures
=========

The run gave the figures of Table 1 (make place, build/rx_dfe/reports/).

Table 1. Placement figures.

===========================  =====================================
figure                       value
===========================  =====================================
synthesized cells            40,887 (cell area 0.76 mm2, scan size)
outline, core                3,112.3 x 1,557.4 um (2:1)
outline, die                 3,132.5 x 1,580.0 um
utilization, floorplan       53.0%
utilization, placed          54.0%
setup WNS, TNS (slow)        0, 0
worst setup slack            +0.086 ns
worst register to register   +0.65 ns (FFT twiddle multiplier)
scan chains                  8 x 1,181/1,182 flops, tck chain 53
===========================  =====================================

3 Paths
=======

The worst path starts at an input pin: cfg_data[10] through about 4.3 ns of
header range check to u_config.u_link.in_range, inside the 4.78 ns that the
north budget leaves in the block. The plan wants every north input
registered at the pin first; the range check reads the pins directly. It
meets at placement with ideal clocks, but the clock tree's latency at that
register comes off its margin, so it is the first path to watch after the
tree. The worst register-to-register path is the stage-6 twiddle multiplier
at +0.65 ns.

The reset's release path from u_clk_reset.stage2 to the FFT's registers
runs through a chain of about 35 repair buffers (6.7 ns, +1.1 ns of
recovery slack). The tree for rst_n needs to be built as a tree, not as
the chain that timing repair strings, before the reset's slack is judged
after the clock tree.

4 Checks
========

The placed checks passed in every mode (func, shift, bist and the layout
mode): every constraint matches, every register has a clock, no loop, the
13 macros are legal and every supply pin is on a net. The early sign-off
passed its constraints, exceptions and sdc checks, the placed netlist was
proved equivalent to the RTL, and the floorplan check passed (and failed,
as it should, on a copy with one macro unturned).
