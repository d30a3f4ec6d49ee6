.. ----------------------------------------------------------------------
.. verification.rst: test plan and runs of the testbench
.. ----------------------------------------------------------------------

======================================
rx_dfe Verification Plan
======================================

1 Testbench
===========

The self-checking testbench rx_dfe_tb was written from the interface
specification and the design specification alone. It holds the design once,
as dut, with its default CHANNELS = 4, and drives it only at its ports. It
reaches inside nothing, uses no DPI and writes no file. It runs in Verilator 5
(--binary --timing) and in the team's simulator, in two or four states. A
second build of the same bench, the fault bench, adds tb/sram_fault.sv, which
reaches into the SRAM models to plant faults for the memory BIST (Section
2.6).

The testbench consists of the files in Table 1.

Table 1. Testbench files.

=======================  ==========================================================
file                     contents
=======================  ==========================================================
tb/rx_dfe_tb.sv          clocks, port engine, checks, test case reader and the runs
tb/tap_controller.sv     model of the chip's IEEE 1149.1 TAP controller
tb/sram_fault.sv         stuck data-out and address bits in the SRAM models, bound
                         into the fault bench only
tb/run_bench.sh          builds both benches in build/bench/ and runs every run
=======================  ==========================================================

1.1 Clocks and timing reference
-------------------------------

clk takes its period from the plusarg +period_ns (8.333 ns by default) and
tck runs at 20 MHz with its own phase. The bench counts clk edges from edge 0
of the latest clk reset, as the interface specification, Section 2, defines
it. Every rule with an edge number is checked against that count.

Both resets fall just after time 0, before the first clock edge. During the
first two clk edges of this power-up reset the bench holds scan_en high,
which opens every clock gate. In a two-state simulator the output of the
reset synchronizer can start low, so the reset net of the gated registers
then has no falling edge, and a register behind a closed gate keeps its
random start value. With the gates open each such register gets a clock
edge while its reset is low, as its asynchronous reset would act in
silicon. scan_en is low again well before rst_n rises.

In test mode rst_n reaches every register directly. After a test-mode pulse
of rst_n the bench therefore takes the first clk edge after rst_n rises as
edge 0.

1.2 Port engine
---------------

One process drives every clk-side input at the falling edge of clk and books
the transfers of the next rising edge. The runs place words, read requests
and strobes in queues and act just after rising edges, so they never race
the engine. The engine drives random data on cfg_data and cube_req_addr while
their valid is low, and it can insert random gaps between words and random
back-pressure on rsp_ready and cube_rd_ready. It holds scan_en low and
test_mode at a level that the run sets, which is low outside the test-mode
checks of the bist and reset runs.

The bench drives the TDR only through TMS and TDI into the TAP controller
model. The model has the 16 states of the standard, a 4-bit instruction
register and a bypass register. It decodes Capture-DR, Shift-DR and Update-DR
into tdr_capture, tdr_shift and tdr_update, and raises tdr_sel while the
TDR's instruction (1000) is selected. Its reset is driven with trst_n, except
where a run resets the block's tck domain alone while the TAP goes on
shifting.

1.3 Expected results
--------------------

The cube words of the five test cases come from the reference model
(rx_dfe Reference Model). For its own passes the bench needs no model. A
mod_bits pattern that repeats every word gives each CIC a constant output of
4096 times the mean of its bits, which the halfbands pass exactly. With a
constant window and dc_bypass set, every sample of a pass is then
round_16(4 y w), and the FFT puts the whole frame into bin 0. Each stage
doubles bin 0, halves it again where FFT_SCALE asks for it, and saturates it
where it does not. Every other bin is 0. The bench uses the patterns of
Table 2 and coefficients of 0x3FFF, 0x4000 or 0x4001, which give the same
product for every level in the table. Its strobes come at least 400 cycles
after a change of the pattern or of dc_bypass, because the filters still hold
about 200 cycles of older input. The reference model gives the same words for
such passes.

Table 2. Constant-input patterns.

==========  ===================  ====================================================
pattern     mean by channel      use
==========  ===================  ====================================================
0x017F      1, 1/2, -1/2, -1     passes of known contents, FFT_SCALE, DC removal
0xFE80      -1, -1/2, 1/2, 1     a second known content, the step of the DC remover
0x1E7F      1, 1/2, 1/2, -1/2    a third known content after a reset
==========  ===================  ====================================================

With dc_bypass clear and a short DC_SHIFT, the DC remover settles to an
output of 0 or 1, which a coefficient below 0x8000 rounds to 0, so the whole
chirp reads 0. With DC_SHIFT = 15 the same step of the input stays in bin 0
during the next pass, at 85 to 100 percent of its size.

1.4 Checks in every run
-----------------------

The checks of Table 3 run in every cycle of every run. Each failure prints
its rule, its edge and the values seen.

Table 3. Checks in every run.

=============================================  =================================================
check                                          rule
=============================================  =================================================
cfg_ready, cube_req_ready, rsp_valid,          interface specification, Section 2: low while the
cube_rd_valid and cube_wr_done low             clk domain is in reset, up to and with edge 0
tdr_tdo low                                    interface specification, Section 2: while trst_n
                                               is low
rsp_valid and cube_rd_valid hold their word    interface specification, Section 1
until it is taken
response header: bits 14:10 zero, status 0     interface specification, Section 4
to 3, no data words with an error status
read latency: data at edge t + 4, or t + 5     interface specification, Section 6
only where cube_req_ready was low at t + 1
reads return in request order, each word       interface specification, Section 6
checked against its expected contents
no cube_rd_valid without a read in flight      interface specification, Sections 2 and 6
every cube_wr_done expected, in order, with    interface specification, Sections 5 and 6
its chirp
watchdog on the run's length in clk cycles     a run that hangs fails
=============================================  =================================================

A read taken at edge t is expected with cube_rd_valid sampled high at edge
t + 4 when every earlier word was taken before that edge. A word of a chirp
whose cube_wr_done came at or before the read's edge must hold the new
contents. A word of the chirp that the writer fills may hold the old or the
new word. A word of any other chirp must hold its last contents.

No run times cube_wr_done against the end of the pass or flush that
follows the chirp's pass, so the bound of 32 cycles in the interface
specification, Section 6, is not checked by the bench. It rests on the
pipeline's fixed depth, which gives 11 cycles at four channels.

2 Runs
======

The testbench has ten runs, selected by +test=NAME and optionally +seed=N,
and the fault bench has an eleventh, fault. A run ends with the line BENCH
PASS or BENCH FAIL. Table 4 gives what each run checks and the findings of
the plan review (rx_dfe Plan Review) that it covers.

Table 4. Runs.

==========  ============================================================  ====================================
run         checks                                                        covers
==========  ============================================================  ====================================
workload    case workload: strobes every 2,048 cycles, S = 0, two frames  sustained throughput (interface
            of 16 chirps at the minimum frame gap; a cube read requested  specification, Section 5); peak
            in every cycle in Doppler order from the first completion to  load for power; R3; N3
            the end, restarting at each frame's last completion so that
            the whole frame is read in the gap and checked against its
            snapshot; a read of a chirp being written gives its old or
            new word; no cycle without a word but at a write conflict;
            every word, every completion, ACCEPTED, REFUSED and STATUS;
            prints FIGURE chirp_cycles and FIGURE chirp_bins
config      register map and reset values, read-write fields and their    interface specification, Sections 4
            widths, read-only registers, several registers in one packet  and 7; R5; R6
            and a read behind it, unknown opcodes 0 and 5 to 15 with
            data words, address ranges at and beyond their limits,
            window write and read-back, packets back to back in order,
            strobes with CONTROL.run clear, counters cleared by writes,
            a window load at one word a cycle during a pass (one stall a
            slot, every word written, the pass's chirp exact), random
            rsp_ready, rst_n in a write packet and in a long read
            response
gate        case gate_timing; then a skip of 100 slots read from STATUS,  R2; N2
            a strobe in another pass's skip refused, first slots on
            either side of the running pass's last slot (refused, then
            accepted back to back), a flush command pushing the last
            chirp out
skip        case skip_max; SKIP written with all ones reads 4095; a       R2
            strobe late in the largest skip refused, the pass after it
            exact
flush       case flush_gap, with the next frame's strobe at each slot     R1; R4; N2; N3
            phase at the minimum gap and bin 127 of every channel
            checked; a flush command during a pass, which waits for the
            pass and then runs 256 slots; a strobe while the flush waits
            refused
saturate    case saturate and STATUS[0] written with 0 and with 1;        design specification, Sections 3.2
            constant passes with FFT_SCALE 0xFF, 0xFC, 0xF8 and 0x00,     and 3.5
            exact with and without saturation; DC removal with DC_SHIFT
            3 and the step left in bin 0 with DC_SHIFT 15
cube        case workload with reads during both frames: bursts at the    R7
            bank being written with cube_rd_ready high, and random reads
            with gaps and random cube_rd_ready; a conflict in each of
            the eight banks; the last frame read again under back-
            pressure
bist        a March run of all 13 macros through the TAP: busy, done,     interface specification, Section 8;
            fail bits 0 and the run's length; during it STATUS[4],        R8; R9; N1; N4
            window packets with status 3, a strobe refused and a cube
            read held back; (a) rst_n after the run with the request
            high starts nothing and keeps the window loaded after the
            run; (b) trst_n in a window-only run, then a full run, with
            no old result in the held status; (c) a status scan that
            writes the request to 0 aborts the run; a request during a
            pass, with a strobe refused while it waits and done no
            sooner than a full run after the pass's flush; (d) a request
            withdrawn while it waits for a pass starts nothing, and the
            pass is exact; (e) a run of the window and banks 0 and 7 in
            test mode, in which exactly these macros fail, held after
            the request falls and cleared by the next request and run;
            (f) a request while a pass waits in a skip of 200 slots,
            with the pass's completion before the run and done no sooner
            than a full run after its flush; (g) trst_n 0 to 11 clk
            edges after the request's update edge, which aborts the run
            in each of its states; (h) rst_n just after done reaches tck
            leaves busy and done at 0, and the repeated run ends; (i)
            STATUS read back to back across the end of a run and of an
            abort, after two refused strobes, on every cycle from 8
            before to 8 after the first read with STATUS[4] at 0: the
            index is 2 while STATUS[4] is set and 0 from the read at
            which it falls
collar      a March run of the window and the stage 2 to 4 delay lines    design specification, Section 6.3;
            with test_mode pulsed in the idle upper half of the sweep in  interface specification, Section 8
            every element of both ports: no assertion and no fail bit;
            test_mode over the first writes of ones on port B: fail bits
            2 to 4 set and bit 0 clear; then a clean run of all 13
            macros
reset       random register contents and random inputs during both        interface specification, Section 2;
            resets, which fall 1 ps after time 0; a register read and a   R9; N1; interface specification,
            cube read at edge 1 after each clk reset; rst_n alone during  Section 9
            a pass, a long response and cube reads; rst_n while the
            writer fills a chirp (old or new words, no completion);
            trst_n during a TDR scan while a pass and link traffic go
            on; trst_n of the block alone while the TAP shifts ones;
            both resets together at their minimum lengths; rst_n at each
            of eight clk cycles of a BIST request's crossing (no run, no
            completion); in test mode a 1 ns rst_n pulse one clk edge
            after a request's update edge (every register at its reset
            value, no run)
fault       fault bench only: one stuck data-out or address bit in the    interface specification, Section 8
            macro and port that the plusargs name; a run of all 13
            macros sets exactly that macro's fail bit, and a run of the
            other 12 sets none; with no fault, no fail bit
==========  ============================================================  ====================================

Findings R10 to R15 concern the floorplan, the clock tree and the power grid
and are covered by the layout flow, not by the testbench.

2.1 Test cases
--------------

The case runs read the files of tests/cases/NAME/, whose format is agreed
with the reference model. The bench checks that each file opens and holds
exactly the expected number of lines. It resets the block, writes SKIP,
FRAME, FFT_SCALE and the window from edge 1 and sets CONTROL.run before the
first strobe, with the first packet waiting at the link through the reset.
DC_SHIFT and dc_bypass keep their reset values. The bench reads snapshot f
once its start edge and its number of completions are reached.

2.2 Memory BIST timing
----------------------

A run cannot end before the March C- accesses of each port phase that it
selects, 10 accesses over 512 addresses, so a run of all macros must take at
least 10,240 clk cycles from the request's Update-DR edge. The bench accepts
up to 11,500 clk cycles, which covers the idle cycles, the synchronizers and
its own polling. A run that selects no two-port macro has port A alone and
must take at least 5,120 cycles, of which the bench accepts up to 5,800.

2.3 Resets against the BIST handshake
-------------------------------------

Three checks place a reset at a chosen point of the handshake, timed from
port events alone. For the aborts the bench counts clk edges from the
Update-DR edge that raises the request and drops trst_n 1.5 ns after the
chosen edge. From 0 to 11 edges the abort meets the run waiting for the data
path, in its idle cycles before the BIST enable rises, with the enable
raised and in the March.

For the test-mode check the bench pulses rst_n for 1 ns just after the first
clk edge behind the Update-DR edge. The request has then reached the first
synchronizer stage but not the second, and no clk edge falls inside the
pulse.

The tck side holds done only if its synchronized done is still high two tck
edges after it rose. cube_req_ready rises one clk edge after the run raises
done, so the bench drops rst_n 1 ns after the next tck edge, which lies
within those two edges.

2.4 Fail bits in test mode
--------------------------

The kit's SRAM models have no faults, so outside the fault bench a March run
in functional mode sets a fail bit only where test_mode withholds accesses.
test_mode holds every SRAM enable low, and a run in test mode therefore reads
the held output of each macro, a constant that cannot match both
backgrounds. Every selected macro must fail and no other. Run bist raises
test_mode only while no run is active, because each SRAM wrapper asserts that
its BIST enables change only between idle cycles.

2.5 Collar address ranges
-------------------------

The collar of a 256-word macro issues nothing while the 512-address sweep is
in its upper half. These idle spans are 256 clk cycles long in elements 0 and
5 and 512 in the four elements with two operations, and the spans of
elements 2 and 3 adjoin. Run collar selects only the window and the delay
lines of stages 2 to 4, so that no selected macro is accessed in these spans.
It raises test_mode for 128 cycles in the middle of each span of both ports,
with one pulse across the joined spans of elements 2 and 3. Every BIST
enable then falls and rises with idle cycles around it, as the wrappers'
assertions require, and the run ends with no fail bit. A collar that issues
in its upper half instead meets a pulse, so a wrapper's assertion fails, and
the writes that the pulse withholds leave wrong words for the next element,
which sets the macro's fail bit.

The bench times the pulses from port events alone. The first March access of
port A comes 13 clk edges after the request's Update-DR edge and the first of
port B 5,132 edges later, when the data path is idle. The pulses keep at
least 64 cycles from every access of the selected macros.

The same run then holds test_mode from the idle span of element 0 to that of
element 1 on port B. The first writes of ones on port B are withheld, the
next element reads zeros, and fail bits 2 to 4 must be set with bit 0 clear.
A full run of all 13 macros afterwards must pass, because the next request
clears the held fail bits and the March rewrites every word.

2.6 Fault bench
---------------

The fault bench is the testbench built with tb/sram_fault.sv. That file binds
a fault module into each instance of the kit's functional SRAM cores,
SRAM_1P_behavioral_bm_bist and SRAM_2P_behavioral_bm_bist, which carry the
same names under the RTL and under both netlists. The plusargs of a run
select one macro by its fail-bit index, one port, and one stuck bit. The
module finds its macro from a fragment of its instance path that holds in
every view (u_window_sram, gen_stage[N] or gen_pair[P].gen_bank[S]), and
forces that bit for the whole run. A data-out fault forces one bit of the
port's output (A_DOUT or B_DOUT). An address fault forces one bit of the
core's address behind its BIST multiplexer (ADDR_MUX, A_ADDR_MUX or
B_ADDR_MUX), so that two words alias on that port alone. A fault that no
instance or more than one instance takes fails the run.

The plusargs are +fault (data or address), +fault_macro (0 to 12),
+fault_port (a or b), +fault_bit and +fault_value (0 or 1). Run fault
requests a March run of all 13 macros through the TAP and expects exactly
the fail bit of the faulty macro at done and in the held status, then a run
of the other 12 macros with no fail bit. Without +fault_macro it expects no
fail bit. Table 5 lists the fault runs, which cover the four macro types and
both ports of two of the two-port macros.

Table 5. Fault runs.

===========================  ====  ===================================  =========
macro (fail bit)             port  fault                                fail bits
===========================  ====  ===================================  =========
none                         none  none                                 0000
window (0)                   A     data-out bit 9 stuck at 1            0001
window (0)                   A     address bit 7 stuck at 0             0001
stage 1 delay line (1)       A     address bit 8 stuck at 1             0002
stage 1 delay line (1)       B     data-out bit 31 stuck at 0           0002
stage 3 delay line (3)       A     data-out bit 0 stuck at 1            0008
stage 3 delay line (3)       B     address bit 2 stuck at 0             0008
stage 3 delay line (3)       B     data-out bit 17 stuck at 1           0008
cube bank 0 (5)              A     address bit 0 stuck at 1             0020
cube bank 5 (10)             A     data-out bit 63 stuck at 0           0400
===========================  ====  ===================================  =========

The window is an RM_IHPSG13_1P_256x16_c2_bm_bist, the stage 1 delay line an
RM_IHPSG13_2P_512x32_c2_bm_bist, the stage 3 delay line an
RM_IHPSG13_2P_256x32_c2_bm_bist and the cube banks
RM_IHPSG13_1P_512x64_c2_bm_bist. The fault bench stands apart from the
testbench because the sign-off rules forbid a bench that reaches inside the
design, and the sign-off configuration therefore runs it as an extra bench,
which counts for coverage and mutants but not at a release. The sign-off
command's gate-level runs take the design's bench only, so the project's
own check make own-bist-faults (scripts/signoff_bist_faults.py) runs the
ten fault runs of the sign-off configuration on the final netlist in the
simulator, with the kit's cell and SRAM models, as part of make signoff.
Its bad input holds the window collar's fail register at its reset value,
and the two window runs then fail.

2.7 Surviving mutants
---------------------

Six mutants of the sign-off draw escape the general checks of the runs.
Table 6 gives the check that catches each, or the reason that no test at
the ports can.

Table 6. Mutants beyond the general checks.

==================  ======================================  ==========================
place               change                                  caught by
==================  ======================================  ==========================
fft_stage.sv:72     bit 6 of the lower limit 0x8000 in      none, unreachable
                    the imaginary sum of stage 2
dc_remover.sv:44    limit of the difference never taken     none, unreachable
rx_dfe.sv:313       gate_idle stuck at 1 in the data        bist (f)
                    path's idle
sync_bit.sv:17      stage 2 of the request synchronizer     reset, rst_n pulse in
                    not reset                               test mode
bin_selector.sv:33  bin_valid not reset                     none, no effect at a port
bist_collar.sv:35   in_range inverted in the port B         collar, test-mode pulses
                    collar of the stage 3 delay line        in the idle halves
==================  ======================================  ==========================

**Stage 2 lower limit.** Stage 1 takes a real frame, so every value that
enters stage 2 has an imaginary part of 0, and so has every word that its
delay line returns to the butterfly. In a rotated block the imaginary part
of the sum is then minus the real part of the input, -32767 to 32768, and
only the upper limit can act. Words left in the delay line by reset or BIST
reach only invalid frames, and BIST leaves 0 or -1 there.

**DC remover limit.** The difference reaches 32768 only with s = 16384 and
M >> 16 = -16384. s = 16384 needs 29 modulator bits of 1, and the two
samples before it then move M up by at least 84,000 for any DC_SHIFT, so
M >> 16 is at least -16383 by then. The design specification, Section 3.2,
keeps this limit only as a guard.

**gate_idle.** A pass that waits in its skip holds nothing in the FFT or
the cube writer, so only the gate's idle keeps a BIST run waiting for it. In
run bist (f) the mutant starts the March at once and reports done 4,785
cycles after the flush, before the 10,240 of a full run, and the pass
never completes.

**Request synchronizer.** The clk reset synchronizer holds the domain in
reset for at least two clk edges, and at each of them stage 2 takes stage
1's reset value of 1. A stage 2 without reset therefore behaves the same in
functional mode. In test mode rst_n acts directly, and a pulse with no clk
edge inside it leaves the mutant's stage 2 at 0, so the synchronized
request rises after the reset and starts a run, which the TDR shows as busy.

**bin_valid.** bin_valid is loaded at every clk edge from the FFT's output
valid, which reset clears, so one edge inside the reset clears it too. Only
a test-mode pulse with no edge can leave a stray bin, and its other fields
are reset: bin 0 of channel 0 with zero data. It loads only the lower-bin
register of channel 0, which index 0 of the next valid frame loads again
before the word of bins 0 and 64 is written. No cube word, completion or
read changes.

**Collar address range.** The inverted collar drives port B of the stage 3
delay line in the upper half of the 512-address sweep instead of the lower
half. Within each March element both halves reach the same 256 words in the
same order, so the macro passes or fails alike either way, with the same
contents and in the same time. A stuck bit does not tell them apart either,
and the fault runs on that port pass on the mutant too. Only the timing of
the accesses differs, which run collar tests (Section 2.5). Its pulses on
port B meet the mutant's accesses and the wrapper's assertion fails. With
assertions off, the writes that the pulses withhold set fail bit 3.

2.8 Coverage
------------

The runs together reach every counted line and branch of the RTL. The
sign-off configuration excludes 129 of the 256 codes of the twiddle ROM. The
factor index is n (k1 + 2 k2) times 256 / N, with n below N / 4 and
k1 + 2 k2 at most 3, so stage 2 reads only the codes up to 63, the even
codes up to 126 and the multiples of 3 up to 189, and stages 4 and 6 read a
subset of these. No input reaches the other codes.

3 Running
=========

tb/run_bench.sh builds the bench with Verilator into build/bench/ and the
fault bench into build/bench/fault/, with four threads each, runs the ten
runs and the ten fault runs of Table 5 from the top of the repository and
prints each verdict. It exits with status 1 if any run fails. Each build
takes the kit's functional SRAM views (with FUNCTIONAL defined) and its
standard cell library, whose clock gate sg13g2_slgcp_1 builds and simulates
in Verilator 5 and in the simulator as it is, so the bench needs no model of
its own for it. The script compiles the C++ without optimization, because
Verilator puts every run's code into one coroutine that takes minutes to
optimize. Each build then takes under a minute, and the twenty runs take
about 35 s. The sign-off command compiles the design optimized, and its ten
runs take about 5 s of processor time together, of which the bist run takes
about 0.8 s and the collar run 0.3 s.

For the sign-off command the bench entry of design.json lists
tb/tap_controller.sv and tb/rx_dfe_tb.sv with the data folder tests/cases.
The command adds the kit's SRAM views through the [[macro]] entries of the
sign-off configuration and makes the standard cells from their Liberty. The
runs and their plusargs are those of Table 7. The sign-off configuration
lists the fault bench as an extra bench, with tb/sram_fault.sv added to the
same files and the plusargs of the fault runs, each +test=fault followed by
the fault plusargs of one row of Table 5.

Table 7. Runs and plusargs.

==========  ==================================================
run         plusargs
==========  ==================================================
workload    +test=workload
config      +test=config
gate        +test=gate
skip        +test=skip
flush       +test=flush
saturate    +test=saturate
cube        +test=cube
bist        +test=bist
collar      +test=collar
reset       +test=reset +verilator+rand+reset+2
==========  ==================================================

The reset run asks Verilator for random register contents at the start, so
that its resets act on a random state. In every run both resets fall 1 ps
after time 0, ahead of the first clock edge, and the checks start with the
first edge of each clock.
