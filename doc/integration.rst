.. ----------------------------------------------------------------------
.. integration.rst: notes for chip integration of rx_dfe
.. ----------------------------------------------------------------------

==============================
rx_dfe Integration Notes
==============================

1 Block
=======

rx_dfe is a flat hard block with 13 SRAM macros inside. Its outline is a
rectangle twice as wide as it is tall, sized from the synthesized cell area
at 53% utilization. Signals use Metal1 to Metal5, and the block grid uses
Metal5 and TopMetal1. TopMetal2 is left to the chip and the block draws
nothing on it. The ports and their behaviour are given in the rx_dfe
Interface Specification.

2 Pins
======

The pins lie on three edges, in the order of the flow's pin order file
(flow/pins/rx_dfe.pins), which transcribes the Doppler subsystem's port
order for the north edge.

Table 1. Pin placement.

=====  ==================================================================
edge   pins, west to east or south to north
=====  ==================================================================
north  cube_req_*, cube_rd_*, cube_wr_* over the bank row; cfg_* and rsp_*
       east of them; chirp_strobe at the east end
south  mod_bits west of centre, clk and rst_n beside them
west   tck, trst_n, tdr_*, scan_en, test_mode and the scan chain pins
=====  ==================================================================

3 Timing
========

Every input is registered at its edge and every output is driven from a
register. The budgets that the block was closed to are given in Table 2,
with a driver of sg13g2_buf_4 and a load of 20 fF at every port.

Table 2. Port budgets.

====================  ========  =====================================
ports                 clock     outside delay, max (min 0 ns)
====================  ========  =====================================
cube_*, cfg_*, rsp_*  clk       3.3 ns in and out
chirp_strobe          clk       3.3 ns in
mod_bits              clk       4.2 ns in
tdr_*                 tck       25 ns in and out
scan_*                clk, tck  25 ns in and out, shift mode
====================  ========  =====================================

clk runs at 120 MHz and tck at 20 MHz, asynchronous to each other. Scan
shifts at 30 MHz on clk. rst_n and trst_n are asserted asynchronously and
released inside the block through two-flop synchronizers. Their minimum
low times are 4 clk cycles and 2 tck cycles.

4 Power
=======

The chip feeds each rail at five taps spread evenly across the block's
width, from TopMetal2 straps onto the block's TopMetal1 straps. The static
IR drop limit is 2% per rail at 1.25 times the sustained load, which is
1.6% at the workload's power. The IR and current-density figures at each
tap are produced by ``make own-checks`` after a sign-off run.

5 Test
======

Scan has eight clk chains (scan_in[i] to scan_out[i]) balanced to within
one flop and one tck chain (scan_tck_in to scan_tck_out). Hold test_mode
high for scan, and scan_en high to shift. Memory BIST is run through the
block TDR from the chip's TAP, as the interface specification, Section 8,
describes.

6 Hand-off views
================

The Makefile builds the GDS, the abstract LEF, the Liberty timing model
per corner, the scan-inserted netlist, the SPEF and the SDC. Their state
is given in the README's status section.
