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

The views for chip integration are written from the signed-off layout
into build/rx_dfe/handoff by ``make handoff``. Each corner's timing model
and parasitics come from an OpenROAD session of their own with only that
corner's libraries loaded, because a session with several corners gives a
view the slow corner's clock-to-output delays. Table 3 lists the files.

Table 3. Hand-off views.

=========================  ==========================  ==========================================
file                       made by                     checked
=========================  ==========================  ==========================================
rx_dfe.gds                 copy of the final GDS       equal to the signed-off file
rx_dfe.lef                 write_abstract_lef with     203 pins, each signal pin on one edge
                           -bloat_occupied_layers      (155 north, 18 south, 28 west), supply
                                                       pins on TopMetal1, obstructions on
                                                       Metal1 to TopMetal1
rx_dfe_<corner>.lib        write_timing_model in func  every port present, clk and tck with
                           mode, one session a corner  insertion delay, arcs on 190 of the 201
                                                       signal ports, read back without error
rx_dfe.v                   copy of the final netlist   equal to the signed-off file, scan
                                                       inserted
rx_dfe_<corner>.spef       extract_parasitics with     51,390 nets, as in the DEF, and equal to
                           the kit's nominal RC rules  the sign-off parasitics
rx_dfe.sdc                 write_sdc after the func    port budgets on sign-off's reference
                           constraints, slow corner    pin, and each session's worst slack of
                                                       every path group equal to sign-off's
=========================  ==========================  ==========================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
SRAMs have no fast view at -40 C, so the fast corner takes their
fast_1p32V_m55C view, as sign-off does. The kit's RC rules are nominal,
so the SPEF of the slow corner scales every capacitance by 1.12 and that
of the fast corner by 0.88 through its capacitance unit.

The timing models are written without the set_driving_cell line of the
constraints, because the model would otherwise count that driver into
every arc from an input. The written SDC keeps it. The models are
computed under the constraints' on-chip variation derates (0.95 early and
1.05 late), so the chip should not derate the block's arcs again.

In func mode scan_en and test_mode are held at 0 and the scan inputs are
false paths. Their 11 ports (scan_en, test_mode, scan_in[7:0] and
scan_tck_in) therefore appear in the models without arcs, and scan is not
timed at the chip through these views.
