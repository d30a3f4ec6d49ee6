.. ----------------------------------------------------------------------
.. route_02.rst: first full layout and its whole sign-off
.. ----------------------------------------------------------------------

==========================================
Run route_02: first GDS and whole sign-off
==========================================

1 Run
=====

The netlist of commit 2bf73ec went from synthesis to GDS with the flow of
route_01 and was given the whole sign-off run. The run failed five checks.
Four of the faults came from the layout flow and are fixed in route_03,
which also takes the link's registered range check (commit 7ffc255).

Table 1 lists the checks that failed, with the report's own lines.

Table 1. Failed checks.

===========  ===========================================================================
check        report
===========  ===========================================================================
electrical   fanout: 89 pins over; worst clkbuf_2_2__f_u_fft_gen_stage_7__gen_register_
             u_delay__001_/X 56 (at most 8)
electrical   port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[3],
             scan_in[4], scan_in[5], tdr_tdi
slack        hold/shift/fast_1p32V_m40C: -0.004011 ns, scan_in[5] to
             u_cube.u_cube_writer.lower_bin[1][12]$_DFFE_PP0P_/SCD
ir           drop/VSS: 1.6262 % (at most 1.6), 19.5 mV at
             clkbuf_2_1_0_u_fft__0660__channel5_11833 (2650.78, 1130.65)
drc          rule/M2.b: 2 markers, at (2604.29, 1014.86) and (2604.33, 926.33)
record       runs/signoff.csv has no row for rx_dfe
===========  ===========================================================================

2 Causes and fixes
==================

**Fanout.** The tree step of the flow runs repair_clock_inverters between
the hook that builds the gated trees and its own call of the tree
builder. The gated trees had been built of inverter pairs, and the
repair moved their inverters next to the registers, which left 89 clock
nets with up to 56 sinks. Both calls of the tree builder now use
buffers alone. The builder can also leave a net of ten sinks or fewer
unbuilt, so clock_repair.tcl now splits any clock net of more than 8
sinks behind buffers of its own.

**Port buffers and hold.** The scan inputs that the stitch joins after
placement, and tdr_tdi, reached a register or a gate directly. The
shortest of them, scan_in[5], also missed hold by 4 ps in shift mode.
clock_repair.tcl now puts a buffer at every input that meets logic, ahead
of timing repair, which gives these paths a cell's delay as well.

**IR drop.** The worst VSS node lies in the east FFT channel, 33 um along
the Metal1 rail from the nearest VSS strap, under a leaf of the clock
tree. The clock took 43.6 of the workload's 107.0 mW. Buffers in place
of inverter pairs cut the tree's latency from 2.08 to 1.84 ns and its
padding from 126 to 62 buffers, and the clock power fell to 24.8 mW.
The drop fell to 1.243% with the same feed points.

**Metal2 spacing.** Each two-port SRAM has its A and B BIST data pins
0.51 um apart, and the BIST drives both from one net. The router joined
the two pins with a patch that left a notch of 0.07 um beside them, which
the router's own check does not see. Every SRAM input within 1 um of a
pin of its net now gets a buffer of its own (macro_pins.tcl, 96 pins).

**Record.** The whole run of route_03 is made with --record.

3 Figures
=========

Table 2 compares the two layouts at sign-off. The route_03 figures come
from its whole run.

Table 2. Sign-off figures before and after the fixes.

============================  ===========  ===========
figure                        route_02     route_03
============================  ===========  ===========
setup slack (ns)              +0.875       +0.926
hold slack (ns)               -0.004       +0.066
clock latency, mean (ns)      2.081        1.839
clock skew (ns)               0.244        0.237
port skew (ns)                0.143        0.075
clock slew (ps)               50.9         53.4
pins over fanout 8            89           0
power (mW)                    107.0        88.4
clock power (mW)              43.6         24.8
IR drop (%)                   1.626        1.243
Metal2 spacing markers        2            0
============================  ===========  ===========
