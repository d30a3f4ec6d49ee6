.. ----------------------------------------------------------------------
.. design_review.rst: plan review findings and their cover
.. ----------------------------------------------------------------------

========================
rx_dfe Plan Review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work by
reviewers who had no part in it. They worked concrete cases through the
plan and reported only faults that they could show. A second review of the
plan added cases N1 to N4, and a review of the grid change that followed
route_03 added cases G1 to G4. Table 1 keeps each failing case, its severity,
the fix now in the specification and the bench run or flow run that covers
it. Bench runs are named by their +test plusarg, as the rx_dfe Verification
Plan, Section 2, lists them.
Severity is high where the design would fail a requirement or sign-off,
and medium where it would cost a redesign later.

Table 1. Review findings.

=====  ========  ===========================================  ===========================================  ===========================================
case   severity  failing case                                 fix                                          covered by
=====  ========  ===========================================  ===========================================  ===========================================
R1     high      The next frame's first strobe arrived        A strobe is judged by where its first slot   bench run flush: the next frame's strobe
                 during the last chirp's flush and was        falls, and a refused strobe still            at the minimum gap, at each of the eight
                 refused although its first slot fell after   advances the chirp index.                    slot phases
                 it, so frames went out of step.
R2     high      A strobe 100 slots into a pass restarted     Such a strobe is refused, counted and        bench run gate: strobes early in, late in
                 the gate, mixing two chirps in every later   advances the index; a flush and BIST wait    and in the last slot of a pass; bench run
                 FFT frame.                                   for the pass.                                skip with the largest skip
R3     high      With a 2,048-cycle frame gap the next        The frame gap is at least 4,352 cycles       bench run workload: the whole cube read in
                 frame's chirp 0 overwrote the cube before    (interface specification, Section 5).        the minimum gap, every word checked
                 the Doppler engine had read it.
R4     medium    With forward registers that advance only     Only delay lines and frame counters          bench run flush: bin 127 of every channel
                 on samples, one frame of zeros left bin 127  advance on samples; the arithmetic carries   of the frame's last chirp is checked
                 of every channel inside the FFT.             a valid bit and drains.
R5     high      An unknown opcode could not be framed, so    Every header counts the data words that      bench run config: unknown opcode with data;
                 data words were parsed as headers.           follow; after rst_n both directions          rst_n in a write packet and in a long read
                                                              restart at a packet boundary.                response
R6     medium    Window writes during a chirp had no          cfg_ready falls in a cycle in which a        bench run config: window load at one word a
                 back-pressure while the gate held the        window data word cannot be written.          cycle during a pass, read back
                 single-port window SRAM.
R7     medium    A read that followed a conflicting read      Four cycles without a conflict; ready falls  bench run cube: latency assertion on every
                 reached the port after 6 cycles.             for a conflict's cycle, so no read waits     read with a conflict forced in every bank
                                                              more than once.
R8     high      The first March write landed in the cycle    Idle, raise, idle, March, idle, lower,       the SRAM wrappers' assertion in every run;
                 after BIST_EN rose, which the datasheets     idle, also at the turn from port A to        bench run bist on RTL and on the netlists
                 forbid.                                      port B; each wrapper asserts it.             (sign-off's gatesim)
R9     high      rst_n after a failing run left done high     Runs start on a rising edge of the           bench run bist, cases (a) and (b); bench
                 for tck cycles; a request high after rst_n   synchronized request, the mask is held in    run reset: rst_n in each cycle of the
                 started a run; trst_n dropped the mask.      clk registers, the status in tck registers.  request's crossing
R10    high      The FFT channels could not hold the FFT      The channels hold only the delay lines'      placement run density map (runs/)
                 arithmetic.                                  SRAM-side registers; the arithmetic sits
                                                              under the FFT row.
R11    medium    Bank channels of 30 um were 74% full         Channels of 90 um with 10 um halos.          scripts/check_floorplan.py and the global
                 before routing.                                                                           route's overflow
R12    high      North and south port registers were 0.8 ns   One insertion-delay target, padding at the   clock tree run's port skew figure;
                 apart; sign-off allows 0.5 ns.               spine's near leaves, a port skew check       sign-off's clocks check
                                                              after the tree.
R13    medium    Clock gates of the cube reader and BIST      One gate per function in each rib with a     clock tree run's skew and insertion per rib
                 fed registers across the block.              shared enable.
R14    high      The unturned window SRAM's supply bars ran   The window SRAM is turned as well.           sign-off's macros and grid checks; the CI
                 parallel to the TopMetal1 straps.                                                         check for unconnected supplies
R15    high      A coarse TopMetal1 pitch missed the turned   A TopMetal1 VDD strap over that strip of     sign-off's grid and ir checks; the per-tap
                 macros' VDD strips.                          every macro.                                 IR figures
N1     high      The synchronizer stages left reset at 0,0    Both synchronizer stages reset to 1 as well  bench run bist, case (a); bench run reset
                 while the edge register left at 1, so a      as the edge register (specification,
                 request still high after rst_n gave a        Section 6.3).
                 rising edge and started a run.
N2     high      A strobe during another accepted pass's      An accepted pass is busy from its strobe;    bench run gate: a strobe in the first
                 skip was accepted into the same slots, and   strobes in another's skip are refused;       pass's skip; bench run flush: a flush
                 a flush command in a skip ran over the       flush and BIST wait for accepted passes      command during a pass
                 pass.                                        and refuse strobes while they wait.
N3     high      The flush's zero frame left the FFT during   Each frame carries a valid bit and chirp     bench run workload: frame 2 starts at the
                 the next frame and overwrote chirp 0 while   index; only valid frames are written;        minimum gap while frame 1 is read and
                 the cube was still being read.               reset and BIST clear the bits.               checked
N4     high      After trst_n in mid-run the old run went on  A falling request aborts the run through     bench run bist, cases (b) and (c)
                 and its done passed a new request's 12       the idle cycles; a new request is taken
                 untested macros.                             after the abort and clears the old status.
G1     high      A VDD bar inside the core stopped the VSS    The bars lie in the die margins, 8 um wide   CI's supply check (every pin on a whole
                 straps short, so the VSS rails of 11 rows    and 1.9 um outside the other net's strap     net, every macro bar on a via) and
                 under it met no VSS strap, and a bar along   ends, and every strap runs the whole core    sign-off's grid check; the per-tap IR and
                 its own rail stacked vias over the width     height (specification, Section 9.2).         current-density scripts (grid_01,
                 and walled off the edge pins.                                                             route_04)
G2     low       The grid generator cannot stop straps per    One database step after the generator adds   the grid step's own report of straps
                 net or draw bars on a vertical layer.        the bars, joins each strap to its bar on     joined and its supply check; sign-off's
                                                              TopMetal1 alone and makes the five taps of   grid check (grid_01, route_04)
                                                              each net its pins; pitch and offset stay.
G3     low       Wide straps widen the via stacks under       Straps stay 2.2 um wide, the stacks with     the global route's overflow and routing
                 them, which cost Metal2 and Metal4 tracks.   them, and the IR limit is met at that        resource, recorded before the detailed
                                                              width.                                       route (grid_01, route_04)
G4     low       The proposal's macro row height was wrong:   Band extents and strap loads are taken       the IR figures of the grid's first run
                 a turned 512x64 SRAM is 784.48 um tall.      from the placed macros.                      (grid_01)
=====  ========  ===========================================  ===========================================  ===========================================

2 Status
========

Every bench run named in Table 1 passes on the RTL and, in the sign-off
run's gate-level simulation, on the synthesized and final netlists. For
R10 to R15 and G1 to G4 the layout runs give these results (rx_dfe Runs,
route_04, and grid_01 for G4): the placement density map shows the FFT
arithmetic under the FFT row (R10); the global route ends with no overflow
and the floorplan check passes (R11); port skew is 0.088 ns against the
0.5 ns limit (R12); every rib's mean insertion delay lies between 1.812
and 1.930 ns at the slow corner (R13); the sign-off macros, grid and ir
checks pass, with drops of 0.967% (VDD) and 0.662% (VSS) (R14, R15, G1).
The grid step joins all 83 VDD and 82 VSS straps to their bars and the
supply check finds every pin on a whole net (G2). The global route has the
routing resource of the straight-strap grid, with no overflow (G3). The
grid's first run measured 0.959% and 0.664% with the placed macros' band
extents (G4). The project's current-density script finds the worst
conductor at 0.78 of its derated limit, where route_03's rails reached
2.23 before the change that cases G1 to G4 review.
