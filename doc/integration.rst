.. ----------------------------------------------------------------------
.. integration.rst: notes for chip integration of rx_dfe
.. ----------------------------------------------------------------------

==============================
rx_dfe Integration Notes
==============================

1 Block
=======

rx_dfe is a flat hard block of 3,132.96 x 1,580.04 um with 13 SRAM macros
inside. Signals use Metal1 to Metal5, and the block grid uses Metal5 and
TopMetal1. TopMetal2 is left to the chip, and the block draws nothing on it.
The supply is 1.2 V, and the block is timed at the corners slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C. The function of every port is given in
the rx_dfe Interface Specification. The figures in these notes are those
of route_08 (rx_dfe Runs, route_08), the layout of release 1.1, built
from a clean checkout of commit 389c052 and signed off with the
configuration of commit bc3694b, unless stated. Its views were written
and read back in the same build. The outline, pins and taps are those of
release 1.0.

2 Pins
======

Every signal pin lies on the north, south or west edge, 0.2 um wide and
0.72 um deep. The north and south pins are on Metal4 and the west pins on
Metal3. Table 1 gives the pins by group, with their positions measured from
the west end of the north and south edges and from the south end of the
west edge. The abstract LEF (rx_dfe.lef) holds every pin shape.

Table 1. Pins by group.

==============  =====  =======  =====  ====================
group           edge   layer    pins   position (um)
==============  =====  =======  =====  ====================
cube_req_*      north  Metal4   14     61.44 to 356.16
cube_rd_*       north  Metal4   66     378.72 to 1,853.28
cube_wr_*       north  Metal4   6      1,876.32 to 1,989.60
cfg_*           north  Metal4   34     2,006.88 to 2,400.48
rsp_*           north  Metal4   34     2,412.00 to 2,805.60
chirp_strobe    north  Metal4   1      2,956.80
mod_bits        south  Metal4   16     800.64 to 1,329.60
clk             south  Metal4   1      1,370.88
rst_n           south  Metal4   1      1,417.44
scan_in         west   Metal3   8      47.46 to 1,438.92
scan_out        west   Metal3   8      110.46 to 1,522.50
tck, trst_n     west   Metal3   2      152.88, 173.88
tdr_*           west   Metal3   6      194.88 to 300.30
scan_tck_*      west   Metal3   2      321.30, 342.30
scan_en         west   Metal3   1      363.30
test_mode       west   Metal3   1      384.30
==============  =====  =======  =====  ====================

Each signal pin in the LEF carries the gate and diffusion area that the
block connects to it (ANTENNAGATEAREA, ANTENNADIFFAREA), so that the chip's
antenna check counts the block's side of every net that crosses the edge.
The block's own wire on these nets is not included.

3 Clocks and modes
==================

clk and tck are asynchronous, and the chip must time them as asynchronous
clocks. The block is timed in the three modes of Table 2. Capture with
scan_en low and test_mode high is not a timed mode of the block.

Table 2. Modes.

======  ============  ===========  =========  =======  ======================
mode    clk           tck          test_mode  scan_en  use
======  ============  ===========  =========  =======  ======================
func    120 MHz       20 MHz       0          0        normal operation
bist    120 MHz       20 MHz       0          0        memory BIST (Section 6)
shift   30 MHz        20 MHz       1          1        scan shift (Section 7)
======  ============  ===========  =========  =======  ======================

The bist mode has the func constraints, because the March runs at the
functional clock and every BIST enable comes from a register. In shift,
rst_n and trst_n are held high.

The clock insertion delay inside the block is given in Table 3 as the
timing models carry it (max_clock_tree_path at the clock pins). The chip's
clock tree should arrive at clk and tck balanced against its own registers
that exchange data with the block, with this delay allowed for.

Table 3. Clock insertion delay, latest register.

===============  ========  ========
corner           clk (ns)  tck (ns)
===============  ========  ========
slow_1p08V_125C  1.900     0.660
typ_1p20V_25C    1.230     0.427
fast_1p32V_m40C  0.851     0.298
===============  ========  ========

4 Port budgets
==============

Every input is registered at its edge and every output is driven from a
register. The budgets that the block was closed to are given in Table 4,
with a driver of sg13g2_buf_4 and a load of 20 fF at every port. A budget
counts from the mean clock arrival at the block's registers, which the SDC
of each mode gives as the arrival at one register clock pin
(-reference_pin).

Table 4. Port budgets.

====================  ========  ==========================================
ports                 clock     outside delay, max (min 0 ns)
====================  ========  ==========================================
cube_*, cfg_*, rsp_*  clk       3.3 ns in and out
chirp_strobe          clk       3.3 ns in
mod_bits              clk       4.2 ns in
tdr_*                 tck       25 ns in and out
scan_*                clk, tck  25 ns in and out, shift mode
====================  ========  ==========================================

rst_n and trst_n have no budget. Each is bounded by one clk period from
the port to the registers that it reaches, with clock latency ignored. Table 5 gives the
worst port slack of each group at these budgets, from the netlist with its
parasitics. Setup is given at the slow corner and hold at the fast corner,
in func mode and, for the scan ports, in shift mode.

Table 5. Worst port slack at the budgets (ns).

==============  ========  ========  ========  ========
group           input     input     output    output
                setup     hold      setup     hold
==============  ========  ========  ========  ========
cube_req_*      +2.065    +0.120    +4.007    +0.183
cube_rd_*       +1.294    +0.186    +3.441    +0.157
cube_wr_*                           +3.847    +0.214
cfg_*           +1.714    +0.175    +2.716    +0.551
rsp_*           +1.770    +0.212    +3.319    +0.260
chirp_strobe    +3.876    +0.116
mod_bits        +2.920    +0.096
rst_n           +7.495
trst_n          +7.671
tdr_*           +18.491   +0.338    +22.604   +0.583
scan_in, out    +6.790    +0.083    +6.354    +0.169
scan_tck_*      +23.926   +0.137    +23.346   +0.429
==============  ========  ========  ========  ========

5 Resets
========

rst_n resets the clk domain and trst_n the tck domain. Both are asserted
asynchronously and released inside the block through two-flop reset
synchronizers. Their minimum low times are given in Table 6.

Table 6. Minimum reset lengths.

=======  ==================
reset    minimum low time
=======  ==================
rst_n    4 clk cycles
trst_n   2 tck cycles
=======  ==================

The two resets need no order. A reset of one domain creates no request and
no completion in the other, and either may be applied alone. The clk domain
leaves reset at the third rising clk edge after rst_n rises, and the tck
domain at the third rising edge of tck after trst_n rises, the first edge
at which the TDR acts. No port accepts or
offers a transfer while the logic behind it is in reset. The effect of each
reset alone is given in the interface specification, Section 2.

6 Memory BIST
=============

6.1 Access
----------

The BIST is run from the chip's IEEE 1149.1 TAP through the block's test
data register (TDR). The chip's TAP decodes an instruction of its own for
the TDR and drives tdr_sel high while that instruction is current.
tdr_capture, tdr_shift and tdr_update are the TAP states Capture-DR,
Shift-DR and Update-DR, tdr_tdi is TDI, and tdr_tdo goes to the TAP's TDO
multiplexer. The testbench's TAP controller has a 4-bit instruction
register in which code 1000 selects the TDR and 1111 is BYPASS. The chip
may choose other codes.

The TDR is 16 bits long. Bit 0 leaves first on tdr_tdo and tdr_tdi enters
bit 15. Table 7 gives its fields.

Table 7. TDR fields.

=======  ===========================  ===========================
bits     update stage (written)       capture word (read)
=======  ===========================  ===========================
0        run request                  busy
1        mask bit 0                   done
13:2     mask bits 12:1               fail bits 11:0
14       ignored                      fail bit 12
15       ignored                      run request as held
=======  ===========================  ===========================

Mask bit i and fail bit i belong to macro i. Macro 0 is the window SRAM,
macros 1 to 4 are the FFT delay lines of stages 1 to 4, and macros 5 to 12
are the cube banks 0 to 7, as the interface specification, Section 8,
lists them.

6.2 Procedure
-------------

The run request crosses from tck to clk as a four-phase handshake. A run
is made as follows, with test_mode and scan_en low, clk running at
120 MHz and both resets released.

1. Load the TDR instruction into the TAP.
2. Scan the TDR with the request bit at 1 and the mask of the macros to
   test, and pass Update-DR. A rising request clears the held done and
   fail bits, and the clk domain starts the run when it sees the request
   rise.
3. Scan the TDR again with the same request and mask, and read the capture
   word. busy is high while the run waits for the data path and while it
   runs.
4. Repeat step 3 until done reads 1. The fail bits captured with done are
   the result, and a fail bit of 1 marks a failing macro.
5. Scan the TDR with the request bit at 0 to end the handshake.

A run that selects a two-port macro (1 to 4) takes about 10,300 clk
cycles, 86 us at 120 MHz, after the data path has drained. A run that
selects no two-port macro, mask 0 included, runs port A alone and takes
about 5,150, 43 us. One TDR scan takes 21 tck cycles from Run-Test/Idle,
about 1 us at 20 MHz. If the request falls before done, the
run is aborted and done stays at 0. A new request is taken only after the
abort has ended. done and the fail bits are held until trst_n or the next
rising request. An rst_n that falls within the two tck edges in which the
tck side confirms done leaves busy and done at 0, and the run must then be
repeated.

A run destroys the contents of the window, the FFT delay lines and the
cube. The window must be loaded again after it, and every FFT frame in
flight is dropped. During a run the gate takes no strobe, cube reads are
held off (cube_req_ready low) and window packets are answered with status
3.

7 Scan
======

Scan has eight clk chains (scan_in[i] to scan_out[i]) and one tck chain
(scan_tck_in to scan_tck_out) of sg13g2_sdfrbpq flops, all shifted on the
rising edge of their clock. Table 8 gives the chains as traced through the
final netlist. rx_dfe_scan.txt gives them with their first and last flop
and the order of every chain.

Table 8. Scan chains.

=====  ============  =============  =====  ======
chain  input         output         clock  length
=====  ============  =============  =====  ======
0      scan_in[0]    scan_out[0]    clk    1,182
1      scan_in[1]    scan_out[1]    clk    1,182
2      scan_in[2]    scan_out[2]    clk    1,182
3      scan_in[3]    scan_out[3]    clk    1,182
4      scan_in[4]    scan_out[4]    clk    1,182
5      scan_in[5]    scan_out[5]    clk    1,182
6      scan_in[6]    scan_out[6]    clk    1,182
7      scan_in[7]    scan_out[7]    clk    1,183
8      scan_tck_in   scan_tck_out   tck    53
=====  ============  =============  =====  ======

Every chain passes an even number of inverters, so no chain inverts its
data.

For scan, test_mode is held high. It bypasses both reset synchronizers,
so that rst_n and trst_n reach every register directly, and holds the
functional and BIST enables of every SRAM low. scan_en high shifts the
chains and opens every clock gate. rst_n and trst_n are held high while
the chains shift. The chains shift at up to 30 MHz on clk and 20 MHz on
tck, with 25 ns outside the block for every scan input and output. In
functional mode each scan output carries the state of the last flop of its
chain, a reset control register, so it is known from reset but carries no
function.

8 Power
=======

The block's supply pins are the TopMetal1 shapes of VDD and VSS in the
LEF, which are those of the final layout's pins. The chip feeds each rail
at five taps from TopMetal2 straps. The static IR drop limit is 2% per rail
at 1.25 times the sustained load, which is 1.6% at the workload's power,
and the current density in every grid segment and via at 1.25 times the
workload current stays under half of the technology LEF's DC limit.

Table 9 lists the taps with the figures of route_08 (rx_dfe Runs) from the
project's own IR script. The workload is the peak load, with the Doppler
port reading a cube word in every cycle. The current is the tap's share
of the net's 84.7 mA at the workload's power of 101.6 mW, and at 1.25
times. The drop is the
worst static drop of the cells that the tap feeds. The landing ratio is
the worst current density in the TopMetal1 bar or strap that carries the
tap's current away, at 1.25 times the workload, against half of the
technology LEF's DC limit (7.5 mA/um). The TopVia2 figures are for the
largest array that a 10 x 8 um tap pin holds, 5 x 4 cuts (0.9 um cuts at
1.96 um pitch, 9.74 x 7.78 um with their enclosure), at 1.25 times the
workload, against half the DC limit of a cut (5 mA). The power run is at
the typical corner, so the currents are estimates for the other corners.

Table 9. Supply taps.

.. include:: tap_table.rst

9 What the chip provides
========================

The chip must provide the following over and around the block.

- A TopMetal2 strap over each of the ten taps, joined to the tap's
  TopMetal1 pin shape by a TopVia2 array of at least the size in Table 9.
- The kit's TM2.bR spacing of 5 um between TopMetal2 lines where one of
  them is wider than 5 um and they run side by side for more than 50 um,
  in power straps and rings too.
- No chip metal on Metal1 to TopMetal1 inside the block's outline. The LEF
  obstructs these layers over the whole outline, with the pin shapes cut
  out.
- Room at the north, south and west edges for the wires to the pins. The
  east edge has no pins.
- TopMetal2 fill over the block, together with the chip's TopMetal2
  straps, to meet the kit's global TopMetal2 minimum (TM2.c, 25%). The
  block's GDS carries Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill
  and meets every other density rule of the kit's deck, but draws no
  TopMetal2.

10 Hand-off views
=================

10.1 Files
----------

The views are written from the final layout into build/rx_dfe/handoff by
``make handoff``, and ``make handoff-check`` reads each of them back
(Section 10.4). Table 10 lists the files.

Table 10. Hand-off views.

===========================  =========================================  ==========================================
file                         made by                                    read back on route_08
===========================  =========================================  ==========================================
rx_dfe.gds                   copy of the final GDS                      equal to the signed-off file, one top
                                                                        cell rx_dfe, extent equal to the die,
                                                                        no shape on TopMetal2
rx_dfe.lef                   flow/handoff_lef.py from the final DEF's   203 pins, each signal pin on its edge of
                             pins                                       the pin order, supply pins equal to the
                                                                        DEF's pin shapes, obstructions and pins
                                                                        covering the die on Metal1 to TopMetal1
rx_dfe_func_<corner>.lib,    write_timing_model, one OpenROAD session   201 ports, arcs on 188 (func) and 134
rx_dfe_shift_<corner>.lib    a corner and mode, then raised to the      (shift, all 20 scan ports among them),
                             netlist's port slacks (Section 10.2)       read beside the kit's Liberty
rx_dfe_<mode>_<corner>_max   the same model with its outputs raised to  as the one model; read as a pair with
.lib, ..._min.lib            the netlist's setup (max) or hold (min)    -max and -min, every budgeted port's
                             slack, for read_liberty -max and -min      slack equal to the netlist's within
                             (Section 10.2)                             0.1 ps
rx_dfe_<corner>.spef         extract_parasitics with the kit's nominal  read with the netlist, slacks as
                             rules, scaled for slow and fast            sign-off's (Section 10.4)
rx_dfe_<mode>.sdc            write_sdc after the project constraints    stands alone, port slacks within 2 ps
                             of each mode, slow corner                  of sign-off's where sign-off lists the
                                                                        port's path
rx_dfe.v                     the final DEF written again as a netlist   every cell of the DEF but the fill, the
                             without its fill cells                     antenna diodes included, scan inserted
rx_dfe_scan.txt              flow/handoff_scan.py, chains traced        9 chains hold all 9,510 scan flops
                             through the final netlist
===========================  =========================================  ==========================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
SRAMs have no fast view at -40 C, so the fast corner takes their
fast_1p32V_m55C view, as sign-off does. The kit's RC rules are nominal, so
the SPEF of the slow corner scales every capacitance by 1.12 and that of
the fast corner by 0.88 through its capacitance unit.

10.2 Timing models
------------------

Each corner's models come from an OpenROAD session with only that corner's
libraries loaded, because a session with several corners gives the fast
model the slow corner's clock-to-output delays. They are written without
the set_driving_cell line of the constraints, which the model would
otherwise count into every arc from an input.

The timer writes its models without the on-chip variation derates (0.95
early, 1.05 late), so a model as written reads up to 0.33 ns more slack
at a port than the netlist does at the same budget. Each port's arcs are therefore raised by that difference,
measured at the budgets with the netlist in the static timer and the model
under a wrapper in OpenROAD. At every input the raised model then reads the
netlist's slack. An output has one delay table for setup and hold, which
cannot hold both the late and the early path. Each mode and corner
therefore has its model in two forms.

- The pair rx_dfe_<mode>_<corner>_max.lib and _min.lib, to be read with
  ``read_liberty -max`` and ``read_liberty -min``. The two differ only in
  their output delay tables: in the max model each output is raised to
  the netlist's setup slack, in the min model to its hold slack. Read
  so, every budgeted port reads the netlist's setup and hold slack within
  0.1 ps, at every corner and in both modes (rx_dfe Runs, route_08).
  This is the form to use. The read-back reads one corner a session;
  the pairs of several corners in one session (read_liberty -corner) were
  not tried.
- The one model rx_dfe_<mode>_<corner>.lib, for a tool that reads one
  library for setup and hold. Its output arcs take the shift nearest zero
  that leaves neither check optimistic, or the middle of the two where
  none can. The tck outputs tdr_tdo and scan_tck_out then read up to
  52 ps more slack than the netlist in setup and hold (tdr_tdo at the
  slow corner), and the clk outputs up to 124 ps less (rx_dfe Runs,
  route_08).

A single model that gave each tck output two parallel arcs, a late one
for setup and an early one for hold, was tried on route_04's views.
OpenROAD then read the late arc for hold as well, 56 ps too much, so it
was not kept. The derates are thus contained in the models, and the chip
should not derate the block's arcs again.

The func model has arcs on every port but the clocks and scan_in,
scan_tck_in, scan_en and test_mode, which func holds or false-paths. The
shift model frees scan_en and test_mode from their case analysis in its
own session, so that it has their arcs to clk and tck. These two and the
resets are not raised, because the shift constraints hold the two and the
resets have no budget, so their arcs carry no derate.

10.3 Constraints
----------------

Each mode has an SDC of its own that stands alone. It sources no file,
uses no variable and gives every budget as a number. A budget counts from
the clock arrival at its -reference_pin, the register nearest the mean
arrival at the slow corner. At the typical and fast corners that register
arrives within 5.5 ps of the one that sign-off chooses there. The bist SDC
equals the func SDC.

10.4 Read-back
--------------

``make handoff-check`` reads the views as the chip would and fails on any
problem. KLayout reads the GDS. OpenROAD reads the LEF and each model,
and each pair of models with -max and -min, beside the kit's LEF and
Liberty under a wrapper top that instantiates rx_dfe. The static timer reads the netlist, the SPEF and the SDC in each
mode and corner, and its port slacks are compared with those of sign-off's
timing run, moved to the same reference pin. The report is
build/rx_dfe/handoff_work/check/handoff_check.rpt.

On route_08 the read-back finds 4 problems and 23 warnings, and so
fails. The problems are the one model's. At the slow corner tdr_tdo reads
52 ps more setup and hold slack through it than in the netlist, in func
and in shift, over the 50 ps that the read-back allows an output's one
delay table (Section 10.2). The pair of models is not affected. The
warnings are these.

- The tck outputs read up to 25.5 ps more slack through the one model
  than in the netlist at the typical and fast corners, and scan_tck_out
  19 ps at the slow corner, within the 50 ps allowed (14 warnings). Through the pair of models no port may read more slack than
  in the netlist by over 2 ps, and none does; ``make handoff-pair-fault``
  gives the read-back the one model as both halves of the pair, and it
  fails on tdr_tdo.
- Sign-off's timing run lists no endpoint whose worst hold path starts at
  a tdr_* input, so those hold slacks are compared with nothing (9
  warnings).

The read-back holds every pin shape of the LEF to an equal pin shape of
the GDS's top cell on the kit's pin layer, with a label of the pin's name
inside it, and finds no GDS pin shape that the LEF lacks: on route_08 all
211 shapes (Metal3 28, Metal4 173, TopMetal1 10) agree and carry their
labels. ``make handoff-lef-fault`` gives it a
LEF with one pin moved by 1 um and one with two pins' shapes exchanged,
and it fails on both. The LEF's obstructions are not compared with the
GDS shape by shape; the read-back checks that obstructions and pins
together cover the die on Metal1 to TopMetal1 and that the GDS's extent
is the die, so every GDS shape on those layers lies under one of them.
The read-back does not check the antenna areas in the LEF, the model arcs
of scan_en, test_mode and the resets, or the capture state of scan.

10.5 Fill and parasitics
------------------------

The fill lies in the GDS alone. The SPEF is extracted from the DEF, which
holds no fill, so neither the SPEF nor sign-off's timing sees it. ``make
fill-margin`` times the hand-off netlist again in two ways. First, with
every capacitance of the SPEF raised by 1.11, a parallel-plate estimate of
the fill's share (rx_dfe Runs, route_04, Section 5), and by 1.25. Second,
with parasitics extracted from the final layout with every fill rectangle
of Metal1 to TopMetal1 added as grounded metal (rx_dfe Runs, fill_02).
The fill floats on silicon, and grounded fill gives each net at least the
capacitance that floating fill gives it, so the extracted setup figures
bound the fill's effect from above within the accuracy of the kit's
extraction rules; the hold figures are one measurement, not a bound.
Table 11 gives the worst slacks of route_08.

With the fill extracted, the nets' total capacitance rises by 14.7%; one
net in ten of 5 fF or more gains over 31.8%, and the largest gain is
86.9%.

Table 11. Worst slack with the fill's capacitance (ns), route_08, rx_dfe
Runs, route_08.

=====  ===============  =====  =======  =======  =======  =========
mode   corner           side   SPEF     x 1.11   x 1.25   with fill
=====  ===============  =====  =======  =======  =======  =========
func   slow_1p08V_125C  setup  +0.952   +0.837   +0.447   +0.772
func   slow_1p08V_125C  hold   +0.150   +0.191   +0.212   +0.209
func   fast_1p32V_m40C  setup  +3.447   +3.417   +3.360   +3.384
func   fast_1p32V_m40C  hold   +0.031   +0.049   +0.072   +0.060
shift  slow_1p08V_125C  setup  +1.916   +1.736   +1.512   +1.605
shift  slow_1p08V_125C  hold   +0.250   +0.253   +0.256   +0.276
shift  fast_1p32V_m40C  setup  +5.812   +5.758   +5.688   +5.717
shift  fast_1p32V_m40C  hold   +0.079   +0.079   +0.079   +0.075
=====  ===============  =====  =======  =======  =======  =========

The SPEF of the hand-off holds no fill. A chip team that extracts the
block with its fill should expect the figures of the last column.

The chip's TopMetal2 straps and fill over the block add to the
capacitance of the block's Metal5 wires. They were not included.
