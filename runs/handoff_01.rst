.. ----------------------------------------------------------------------
.. handoff_01.rst: hand-off views of route_03, read back
.. ----------------------------------------------------------------------

=========================================
Run handoff_01: hand-off views read back
=========================================

1 Run
=====

The hand-off views of route_03 were written from its final layout (RTL of
commit 7ffc255, flow of fa50150) by ``make handoff`` and read back by
``make handoff-check``, with HANDOFF_DIR and HANDOFF_WORK set to a scratch
folder and two jobs. From an empty folder both took 7 minutes. The
read-back compared the port slacks with those of route_03's whole sign-off
run.

  handoff-check: 0 problems, 28 warnings

2 Views
=======

Table 1 gives what the read-back found in each view.

Table 1. Views as read back.

=========================  ========================================================
view                       read back
=========================  ========================================================
rx_dfe.gds                 one top cell rx_dfe, extent 0 0 3132.960 1580.040 um,
                           0 shapes on TopMetal2, equal to the final GDS
rx_dfe.lef                 class BLOCK, 3132.96 x 1580.04 um; signal pins north 155,
                           south 18, west 28, each on the edge of the pin order;
                           VDD 135 and VSS 82 TopMetal1 shapes, equal to the DEF's
                           pins; obstructions on Metal1 to TopMetal1 covering the
                           die with the pins, none on TopMetal2
rx_dfe_func_<corner>.lib   201 pins, arcs on 188; clk tree 1.900, 1.230, 0.851 ns
rx_dfe_shift_<corner>.lib  201 pins, arcs on 134, all 20 scan ports among them
rx_dfe_<mode>.sdc          no source, no variable, 394 budget lines with numbers;
                           shift holds scan_en and test_mode at 1, func and bist at 0
rx_dfe.v                   equal to the final netlist, 50,534 instances
rx_dfe_scan.txt            9 chains, 9,511 flops, every scan flop of the netlist;
                           clk chains of 1,182 and 1,183 flops, tck chain of 53
=========================  ========================================================

The LEF script was also run on the DEF of a trial build of the comb grid,
where it gave five TopMetal1 tap shapes of 10 x 8 um for each net in the
die margins. That LEF was not read back.

3 Timing models without derates
===============================

The first models, as write_timing_model gives them, read more slack at the
inputs than the netlist at the same budgets. At the slow corner the setup
constraint of cfg_valid was 0.632 ns against the clk pin, where the netlist
path gives 2.266 ns of data, 0.351 ns of setup and 1.785 ns of capture
clock, 0.832 ns in all. The 0.20 ns between them is the late derate on the
data and the early derate on the clock. A session that set the derates to
0.8 and 1.5 wrote the same arcs, so the timer leaves the derates out of
its models.

The fix raises each port's arcs by the difference between its slack
through the model, under a wrapper in OpenROAD, and its slack in the
netlist, both at the budgets (flow/handoff_model.py). Inputs take the
difference on their setup and hold constraints. An output has one delay
table for setup and hold, so it takes the shift that leaves neither check
optimistic, or the middle where none does. Table 2 gives the largest
amount by which the model reads more slack than the netlist before and
after.

Table 2. Largest model optimism against the netlist (ps), before / after.

=====  ===============  ============  ============  ============  ============
mode   corner           input setup   input hold    output setup  output hold
=====  ===============  ============  ============  ============  ============
func   slow_1p08V_125C  262 / 0       195 / 0       5 / 26        48 / 26
func   typ_1p20V_25C    153 / 0       117 / 0       -7 / 13       33 / 13
func   fast_1p32V_m40C  99 / 0        80 / 0        -15 / 8       31 / 8
shift  slow_1p08V_125C  262 / 0       161 / 0       5 / 29        54 / 29
shift  typ_1p20V_25C    153 / 0       92 / 0        -7 / 15       36 / 15
shift  fast_1p32V_m40C  99 / 0        56 / 0        -15 / 9       33 / 9
=====  ===============  ============  ============  ============  ============

The output figures that remain are those of tdr_tdo and scan_tck_out,
whose late and early paths are too far apart for one table. The read-back
warns of them up to 50 ps and fails beyond.

4 Port slacks against sign-off
==============================

The netlist, the SPEF and each mode's SDC gave the sign-off run's worst
slacks in every mode and corner within 5 ps. They gave its two figures
exactly, setup +0.9262 ns (func, slow) and hold +0.0664 ns (func, fast).
The SDC takes its reference pins from the slow corner, where
sign-off takes its own at every corner. Sign-off's port slacks were
therefore moved by the difference in clock arrival between the two pins,
which Table 3 gives. After that move every port group's worst setup and
hold slack agreed within 2 ps.

Table 3. Reference pins, hand-off against sign-off (arrival difference, late).

===============  ==========  ==========
corner           clk         tck
===============  ==========  ==========
slow_1p08V_125C  0 ps        0 ps
typ_1p20V_25C    +3.7 ps     -2.8 ps
fast_1p32V_m40C  +5.5 ps     -3.5 ps
===============  ==========  ==========

Table 4 gives the func mode's groups at the fast corner, read-back / moved
sign-off figure, in ns.

Table 4. Port slacks, func, fast_1p32V_m40C.

============  =================  =================  =================  =================
group         input setup        input hold         output setup       output hold
============  =================  =================  =================  =================
cfg           +3.633 / +3.633    +0.168 / +0.168    +4.240 / +4.239    +0.408 / +0.408
cube_rd       +3.549 / +3.549    +0.189 / +0.189    +4.303 / +4.302    +0.167 / +0.167
cube_req      +3.669 / +3.669    +0.199 / +0.199    +4.506 / +4.506    +0.189 / +0.188
mod_bits      +3.430 / +3.429    +0.120 / +0.121
tdr           +22.820 / +22.820  +0.307 / \-        +24.164 / +24.165  +0.443 / +0.443
============  =================  =================  =================  =================

5 Warnings
==========

Every warning of the views' sessions and of the read-back is listed here.

- STA 1648 and 1650 in 15 sessions: the SPEF names the pins and nets of
  ANTENNA_1 to ANTENNA_20, which the netlist lacks. The final netlist is
  written without the layout's antenna diodes, so the chip's LVS must take
  them from the GDS.
- STA-1010 in 9 sessions: no common period of clk and tck, which are
  asynchronous.
- tdr_tdo and scan_tck_out read up to 29 ps more slack through the models
  than in the netlist (Section 3).
- Sign-off's endpoint list names no endpoint whose worst hold path starts
  at a tdr_* input, so the read-back's hold slack of that group (+0.307 ns
  at the fast corner) is compared with nothing.

6 Not checked
=============

- The LEF against the GDS beyond the outline, and the LEF's antenna areas.
- The model arcs of scan_en and test_mode, which the shift constraints
  hold, and of the resets, which have no budget. They are not raised and
  carry no derate.
- The capture state of scan, which no mode times, and the scan chains in
  simulation, which the own sign-off scripts cover.
- The views of the comb grid, the per-tap IR and current-density figures,
  and metal fill.
