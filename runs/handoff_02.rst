.. ----------------------------------------------------------------------
.. handoff_02.rst: hand-off views of route_04, read back
.. ----------------------------------------------------------------------

=========================================
Run handoff_02: views of the comb grid
=========================================

1 Run
=====

The hand-off views of route_04 were written by ``make handoff`` and read
back by ``make handoff-check`` in the clean-checkout build of commit
dc860d3, after its ``make signoff``, with two jobs. Both took 13 minutes.
The read-back compared the port slacks with those of route_04's whole
sign-off run::

  handoff-check: 0 problems, 33 warnings

The first read-back of the comb-grid layout, in a scratch build, found 8
problems, each a port group whose read-back slack differed from
sign-off's by more than 2 ps. Two causes were found and fixed in commit
dddef3c:

- The flow's netlist leaves out the antenna diodes, and one of them loads
  cube_req_addr[10], whose setup slack read 3 ps more than sign-off's.
  The hand-off netlist is now written from the DEF with every cell but the
  fill, and the read-back checks that.
- Sign-off lists only the worst path of each endpoint. The read-back's
  worst cube_req hold path, cube_req_valid to
  u_cube.u_cube_reader.owned[0] at +0.610 ns, is missing there, because
  that endpoint's worst hold path starts at cube_rd_ready (+0.547 ns). A
  read-back slack below sign-off's figure is now a warning, and one above
  it a problem.

2 Views
=======

Table 1 gives what the read-back found in each view.

Table 1. Views as read back.

=========================  ========================================================
view                       read back
=========================  ========================================================
rx_dfe.gds                 one top cell rx_dfe, extent 0 0 3132.960 1580.040 um,
                           0 shapes on TopMetal2, equal to the final GDS with fill
rx_dfe.lef                 class BLOCK, 3132.96 x 1580.04 um; signal pins north 155,
                           south 18, west 28, each on the edge of the pin order;
                           VDD 5 and VSS 5 TopMetal1 tap shapes, equal to the DEF's
                           pins; obstructions on Metal1 to TopMetal1, none on
                           TopMetal2
rx_dfe_func_<corner>.lib   201 pins, arcs on 188; clk tree 1.912, 1.223, 0.843 ns
rx_dfe_shift_<corner>.lib  201 pins, arcs on 134, all 20 scan ports among them
rx_dfe_<mode>.sdc          no source, no variable, 394 budget lines with numbers;
                           shift holds scan_en and test_mode at 1, func and bist at 0
rx_dfe.v                   50,773 instances, every cell of the DEF but the fill,
                           the 18 antenna diodes included
rx_dfe_scan.txt            9 chains, 9,511 flops; clk chains of 1,182 and 1,183
                           flops, tck chain of 53
=========================  ========================================================

3 Port slacks
=============

Table 2 gives the worst setup and hold slack in each mode and corner, read
back with the netlist, SPEF and SDC, against sign-off's.

Table 2. Worst slacks, read-back / sign-off (ns).

=====  ===============  =================  =================
mode   corner           setup              hold
=====  ===============  =================  =================
func   slow_1p08V_125C  +0.958 / +0.958    +0.149 / +0.149
func   typ_1p20V_25C    +2.548 / +2.557    +0.104 / +0.104
func   fast_1p32V_m40C  +3.340 / +3.351    +0.069 / +0.069
shift  slow_1p08V_125C  +2.048 / +2.048    +0.266 / +0.266
shift  typ_1p20V_25C    +4.507 / +4.507    +0.152 / +0.154
shift  fast_1p32V_m40C  +5.917 / +5.917    +0.070 / +0.070
=====  ===============  =================  =================

The bist mode gives the func figures. At the typical and fast corners the
hand-off SDC's reference pin is the slow corner's, which arrives up to
10 ps from the pin that sign-off chooses at those corners, and the setup
figures differ by that much.

4 Warnings and what was not checked
===================================

The 33 warnings are the cube_req hold slacks below sign-off's figure in
every mode and corner (Section 1), the tdr inputs' hold slacks, which
sign-off lists for no endpoint, and the tck outputs tdr_tdo and
scan_tck_out, which read up to 28 ps more slack through the models than in
the netlist, because a model has one delay table for setup and hold. The
read-back does not check the LEF against the GDS beyond the outline, the
antenna areas in the LEF, the model arcs of scan_en, test_mode and the
resets, or the capture state of scan. The views of route_05, which adds
one Metal2 patch, were not written.
