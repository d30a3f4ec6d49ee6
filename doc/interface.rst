.. ----------------------------------------------------------------------
.. interface.rst: ports, packets, registers and timing of rx_dfe
.. ----------------------------------------------------------------------

======================================
rx_dfe Interface Specification
======================================

rx_dfe takes four channels of single-bit sigma-delta data from the receive
AFE, decimates them to 15 MS/s, cuts one pass of 256 samples per chirp,
windows it, transforms it with a 256-point FFT and writes bins 0 to 127 of
every channel into a radar cube of eight SRAM banks. The Doppler engine reads
the cube over a 64-bit port. The sequencer configures the block over a 32-bit
packet link and receives responses on a 32-bit stream. Memory BIST is run
from the chip's IEEE 1149.1 TAP through a block test data register (TDR).

All figures are for CHANNELS = 4 unless stated. CHANNELS = 2 is supported
with the changes listed in Section 10.

1 Ports
=======

The ports are listed by edge in Table 1. North pins run west to east in the
order of the table, as the pin order file of the flow gives them.

Table 1. Ports.

================  =====  =======================================================  =========
port              dir    function                                                 clock
================  =====  =======================================================  =========
cube_req_valid    in     cube read request valid                                  clk
cube_req_ready    out    cube read request ready                                  clk
cube_req_addr     in     [11:0] cube word address (Section 6)                     clk
cube_rd_valid     out    cube read data valid                                     clk
cube_rd_ready     in     cube read data ready                                     clk
cube_rd_data      out    [63:0] cube word                                         clk
cube_wr_done      out    one-cycle pulse: a chirp is complete in the cube          clk
cube_wr_chirp     out    [4:0] index of that chirp, valid with cube_wr_done       clk
cfg_valid         in     configuration word valid                                 clk
cfg_ready         out    configuration word ready                                 clk
cfg_data          in     [31:0] configuration word (Section 4)                    clk
rsp_valid         out    response word valid                                      clk
rsp_ready         in     response word ready                                      clk
rsp_data          out    [31:0] response word (Section 4)                         clk
chirp_strobe      in     chirp start from the sequencer (Section 5)               clk
mod_bits          in     [4*CHANNELS-1:0] modulator bits, four a channel          clk
clk               in     120 MHz clock                                            \-
rst_n             in     clk domain reset, active low, asynchronous assertion     \-
tck               in     20 MHz test clock, asynchronous to clk                   \-
trst_n            in     tck domain reset, active low, asynchronous assertion     \-
tdr_sel           in     the TAP has selected this TDR                            tck
tdr_capture       in     TAP state Capture-DR                                     tck
tdr_shift         in     TAP state Shift-DR                                       tck
tdr_update        in     TAP state Update-DR                                      tck
tdr_tdi           in     serial data in                                           tck
tdr_tdo           out    serial data out                                          tck
scan_en           in     scan shift enable                                        clk, tck
test_mode         in     scan test mode                                           static
scan_in           in     [7:0] clk scan chain inputs                              clk
scan_out          out    [7:0] clk scan chain outputs                             clk
scan_tck_in       in     tck scan chain input                                     tck
scan_tck_out      out    tck scan chain output                                    tck
================  =====  =======================================================  =========

The north edge holds the cube, link, response and strobe ports, the south
edge mod_bits, clk and rst_n, and the west edge the test ports. Bits of
mod_bits for channel c are mod_bits[4c+3:4c], bit 4c being the oldest of the
four. A bit of 1 stands for +1 and a bit of 0 for -1.

Every valid/ready port transfers a word at a rising clk edge at which both
valid and ready are high. A valid, once raised, is held with its data until
the transfer. Every output is driven from a register.

2 Clocks, resets and the timing reference
=========================================

clk runs at 120 MHz and tck at 20 MHz. The two are asynchronous. In
functional mode test_mode and scan_en are low.

**Edge numbering.** rst_n passes through a two-flop reset synchronizer.
Edge 0 is the third rising edge of clk after rst_n rises, the first edge at
which the clk domain leaves reset. Word w[t] of mod_bits is the value
sampled at edge t, for t >= 0. Timing in this document counts edges from
edge 0.

**Reset of the clk domain alone.** rst_n clears every clk-domain register to
the values in Section 7: the link expects a header, the response stream is
empty, the gate is idle, the chirp index is 0, every FFT frame is invalid,
the cube writer and reader are idle and the BIST controller is idle. Cube
reads in flight are dropped and give no data. A chirp that was partly
written stays partly written and gives no cube_wr_done. SRAM contents,
including the window coefficients, are kept. The TDR and its held status
are not affected. A BIST run in progress is abandoned, its SRAM BIST
enables fall at once, and the contents of every SRAM are then undefined.

**Reset of the tck domain alone.** trst_n clears the TDR, its update stage
(run request and mask) and its held status. The clk domain sees the run
request fall and aborts a BIST run as in Section 8. trst_n changes no
clk-domain register by itself.

**Ports during reset.** While the clk domain is in reset, cfg_ready,
cube_req_ready, rsp_valid, cube_rd_valid and cube_wr_done are low, so no
port accepts or offers a transfer. cfg_ready and cube_req_ready first rise
after edge 0, so the earliest transfer on either is at edge 1. While the tck
domain is in reset, tdr_tdo is low and the TDR ignores its controls; it
leaves reset at the third rising edge of tck after trst_n rises, the first
edge at which the TDR acts.

**Minimum reset lengths.** Every register of a domain is cleared
asynchronously by its reset, so a reset needs only to outlast the
synchronizer's own clear. The minimum lengths are as follows.

Table 2. Minimum reset lengths.

=======  ==================  ============================================
reset    minimum low time    reason
=======  ==================  ============================================
rst_n    4 clk cycles        both stages of the clk reset synchronizer
trst_n   2 tck cycles        both stages of the tck reset synchronizer
=======  ==================  ============================================

A reset of one domain creates no request and no completion in the other.
The run request's synchronizer and edge register in the clk domain reset to
1, so a request that is still high when rst_n ends starts nothing, and the
tck domain's copy of done resets to 0 and is only set by a rising done.

3 Data path
===========

Samples flow through the CIC decimators, DC removers, two shared halfband
decimators, the chirp gate, the window multiplier, the FFT, the bin
selector and the cube writer. The arithmetic of every step is defined
exactly in the design specification, Section 3, and the reference model
follows it bit for bit.

**Sample slots.** After the second halfband every channel runs at 15 MS/s,
one sample each 8 clk cycles. Slot j holds sample j of every channel.
Slot j's channel 0 sample reaches the gate at edge 8j + 63 and channel c's
at edge 8j + 63 + 2c. Slot j is computed from modulator words w[0] to
w[8j + 7]; the samples before edge 0 are taken as bits of 0 (value -1).
The slot is said to start at edge 8j + 63.

**Pass.** A pass is 256 consecutive slots. Sample n of a pass (n = 0 to
255) of channel c is multiplied by window coefficient n, and the 256
products form the FFT input frame of that channel. The bins 0 to 127 of
each channel go to the cube under the pass's chirp index.

4 Configuration link and response stream
========================================

The sequencer sends packets on cfg_*. A packet is a header word followed by
exactly the number of data words that the header's count field gives.
Every packet, an unknown one included, is answered by exactly one response
packet on rsp_*, in the order of the requests.

Table 3. Request header.

=======  ========  ==================================================
bits     field     meaning
=======  ========  ==================================================
31:28    opcode    1 register write, 2 register read, 3 window write,
                   4 window read; every other value is unknown
27:19    count     data words that follow the header, 0 to 511
18:10    length    words to read, 0 to 511 (read opcodes only)
9:0      address   first register or window index
=======  ========  ==================================================

Table 4. Response header.

=======  ========  ==================================================
bits     field     meaning
=======  ========  ==================================================
31:28    opcode    the request's opcode
27:24    status    0 done, 1 unknown opcode, 2 address out of range,
                   3 window busy with BIST
23:15    count     data words that follow the header
14:10    zero
9:0      address   the request's address
=======  ========  ==================================================

Table 5 gives what each opcode does. The address range is checked at the
header. Where several checks fail, the status is the first of unknown
opcode, address out of range and window busy. A count or length of 0 is in
range when the address is at most the limit. A packet that fails the check, or any check, has no side effect;
its data words are still consumed, and it is answered with its status and
a count of 0.

Table 5. Opcodes.

======  ==============  ========================================================
code    name            action
======  ==============  ========================================================
1       register write  data word i is written to register address + i, for i
                        below count; range: address + count <= 10
2       register read   the response carries length words, register address + i;
                        range: address + length <= 10; data words are ignored
3       window write    bits 15:0 of data word i are written to window coefficient
                        address + i; range: address + count <= 256; status 3
                        during BIST
4       window read     the response carries length words, window coefficient
                        address + i in bits 15:0 with bits 31:16 zero; range:
                        address + length <= 256; status 3 during BIST;
                        data words are ignored
other   unknown         status 1; data words are ignored
======  ==============  ========================================================

A write packet's writes take effect before its response header is sent, so
a later packet always sees them. A register written by a data word taken at
edge X holds the new value from edge X + 1; writing 1 to CONTROL.flush
requests the flush and sets the chirp index to 0 at edge X + 2. If a BIST
run starts in the middle of a window packet, no further window access is
made for it: a window write is
answered with status 3 although some of its words may have been written,
and a window read whose header has already been sent completes its length
with words of zero. A write to a read-only register is
ignored and answered with status 0.

**Flow control.** cfg_ready is low during reset, while a read's response
words are being produced, while the response queue cannot take the
response header at the end of a packet, and when window data words cannot
be written because the gate reads the window SRAM. The gate reads one
coefficient per slot and its read has priority. Window words pass a
two-entry queue, so cfg_ready falls in the cycle after a gate read that
met a queued word, and for at least one cycle at the end of a window-write
packet while its last words are written. A write to the coefficient that
the gate reads in the same cycle lands a cycle later, and that pass uses
the old coefficient. The gate reads coefficient n of a pass at edge
8j + 64, where slot j holds the pass's sample n. Window data words are
written in order, each at the first edge at which the gate does not read
after the edge that takes it and after the edge that writes the word
before it. A 256-word window read takes about 420 cycles. rsp_valid stays
high until rsp_ready takes the word, and the block does not drop a response.

**After rst_n.** The link expects a header and the response stream starts
at a packet boundary. A packet that was partly sent before rst_n is lost
with its response. The sequencer restarts that packet from its header.

5 Chirp strobe and the gate
===========================

A strobe is a rising edge of chirp_strobe. chirp_strobe must be low for at
least one edge between strobes. The strobe sampled high at edge t (and low
at edge t - 1) is decided at edge t + 2. Its first slot is the first slot
that starts after edge t + 2, plus the skip S of register SKIP. The strobe
is decided when CONTROL.run, as edge t + 2 samples it, is 1, so a write
whose data word is taken at edge t or earlier counts. A decided strobe gets
the current chirp index, and the index then advances, whether the strobe is
accepted or not. Other strobes are ignored and do not advance the index.

A strobe is accepted when all of these hold at its decision:

- no accepted pass is waiting for its first slot (in its skip);
- no flush is waiting and no BIST run is waiting or active;
- its first slot falls after the last slot of the running pass or flush,
  if there is one.

Otherwise it is refused and counted in REFUSED. A refused chirp's cube
words keep their old contents and it gives no cube_wr_done. An accepted
strobe is counted in ACCEPTED.

**Frames and flushes.** FRAME gives the chirps per frame. A decided strobe
whose chirp index is FRAME or more ends the frame, accepted or not: a flush
is requested and the index returns to 0. So a FRAME written below the index
ends the frame at the next strobe. The automatic request is made at
the decision edge of that strobe. A flush feeds one frame of zero samples
into the FFT, one slot at a time, to push the last chirp's bins out. Its
first slot is the later of the first slot that starts after the request's
edge and the slot after the last slot of every accepted pass and running
flush. Writing 1 to CONTROL.flush requests the same flush, and sets the
chirp index to 0, at edge X + 2 of Section 4. A flush request, from
CONTROL.flush or from a frame's last strobe, is ignored while STATUS[4] is
set, while a flush is waiting, and while a flush is running with no
accepted pass waiting behind it. So the last chirp of a frame that was
accepted during the previous frame's flush gets a flush of its own. Flush
frames are never written to the cube.

A pass or flush is waiting at an edge d while its first slot starts after
d, and running from the edge at which its first slot starts until the edge
at which the slot after its last slot starts. The end of a pass is that
last edge.

**Frame gap.** The Doppler engine reads a frame between frames, and chirp
c of the next frame overwrites chirp c. The sequencer leaves at least
4,352 cycles (544 slots), and at least S + 1 slots, between the end of a
frame's last pass and the first slot of the next frame's first pass; with
a shorter gap and S of 544 or more, that pass's strobe is decided while the
flush still waits and is refused. The flush takes the first 2,048 cycles of
the gap, and a whole cube read takes 4,096 cycles after the last chirp's
cube_wr_done.

**Sustained workload.** With strobes every 2,048 cycles and S = 0 the
passes follow each other without a gap, and one chirp of 512 bins is
completed every 2,048 cycles.

6 Cube and cube read port
=========================

The cube holds 16 chirps of CHANNELS x 64 words. The 12-bit word address
is {chirp[3:0], channel[1:0], b[5:0]}. Bits 31:0 of a word hold bin b of
that chirp and channel, and bits 63:32 hold bin b + 64. A bin holds the
real part in its bits 15:0 and the imaginary part in bits 31:16, both
two's complement. The bank is chirp mod 8, and the word's place in the bank
is the rest of the address.

**Write status.** When the last word of chirp c is written into its bank,
cube_wr_done is high for one cycle with cube_wr_chirp = c. A read accepted
at or after that edge returns the new contents of every word of chirp c.
cube_wr_done for chirp c comes within 32 cycles after the end of the pass
or flush that follows chirp c's pass.

**Reads.** A read request is taken at an edge at which cube_req_valid and
cube_req_ready are high. Its data is offered on cube_rd_data with
cube_rd_valid high from edge t + 4, where t is the edge that took the
request, if the request met no write conflict and cube_rd_ready has taken
every earlier word. Reads return in request order.

**Conflicts.** A write by the cube writer has priority at its bank. A read
that meets a write in its bank waits one cycle, the reads behind it keep
their order, and cube_req_ready is low for that cycle, so no read waits
more than once. Such a read returns data from edge t + 5. A read of the word
being written returns the new word.

**Back-pressure.** cube_rd_ready low holds the data word. cube_req_ready is
low while the output queue cannot take every read in flight, during reset
and during BIST.

7 Registers
===========

The registers are 32 bits wide at word addresses 0 to 9. Bits not listed
read 0 and are ignored on writes.

Table 6. Register map.

====  ==========  ======  =============  ================================================
addr  name        access  reset          fields
====  ==========  ======  =============  ================================================
0     ID          RO      0x52584446     block identity
1     CONTROL     RW      0x00000000     [0] run: strobes are decided;
                                         [1] dc_bypass: DC removers pass their input;
                                         [2] flush: writing 1 requests a flush, reads 0
2     SKIP        RW      0              [11:0] skip S in slots, 0 to 4095
3     FRAME       RW      15             [3:0] chirps per frame minus 1
4     DC_SHIFT    RW      10             [3:0] DC remover shift k, 0 to 15
5     FFT_SCALE   RW      0xFF           [7:0] bit s - 1 set: stage s halves its output;
                                         acts on every stage at once, so a frame in the
                                         FFT while it is written has undefined bins
6     STATUS      R/W1C   0              [0] FFT saturation, sticky, write 1 to clear;
                                         [1] pass running; [2] pass waiting in its skip;
                                         [3] flush waiting or running;
                                         [4] BIST waiting or active;
                                         [12:8] chirp index of the next strobe
7     REFUSED     RO/WC   0              [15:0] refused strobes, saturating; any write clears
8     ACCEPTED    RO/WC   0              [15:0] accepted strobes, saturating; any write clears
9     GEOMETRY    RO      0x00048010     [7:0] cube depth in chirps; [15:8] bins
                                         kept per channel (128); [19:16] CHANNELS
====  ==========  ======  =============  ================================================

A register write and a status change in the same cycle resolve as follows:
a write of 1 to STATUS[0] clears the flag unless a saturation occurs in
that cycle, and a write to REFUSED or ACCEPTED clears the count, losing a
strobe decided in that cycle.

8 Memory BIST and the test data register
========================================

The TDR is a 16-bit shift register on tck, selected by the chip's TAP. At a
rising tck edge with tdr_sel high, tdr_capture loads the capture word,
tdr_shift shifts (tdr_tdi enters bit 15 and bit 0 leaves on tdr_tdo), and
tdr_update copies the shift register into the update stage. tdr_tdo is
driven from bit 0 of the shift register.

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

The capture word is {request, fail[12:0], done, busy}. Fail bit i belongs to
macro i of Table 8.

Table 8. Macros.

=====  =====================================  ==============================
index  macro                                  use
=====  =====================================  ==============================
0      RM_IHPSG13_1P_256x16_c2_bm_bist        window coefficients
1      RM_IHPSG13_2P_512x32_c2_bm_bist        FFT stage 1 delay line
2      RM_IHPSG13_2P_256x32_c2_bm_bist        FFT stage 2 delay line
3      RM_IHPSG13_2P_256x32_c2_bm_bist        FFT stage 3 delay line
4      RM_IHPSG13_2P_256x32_c2_bm_bist        FFT stage 4 delay line
5-12   RM_IHPSG13_1P_512x64_c2_bm_bist        cube banks 0 to 7
=====  =====================================  ==============================

**A run.** The tester writes the mask with the request bit at 1. A rising
request clears the held done and fail bits. The clk domain sees the
request through a two-flop synchronizer, starts a run on its rising edge
and captures the mask with it. The gate then stops taking strobes and the
run waits for any accepted pass and flush to end and for cube reads in
flight to leave the SRAMs. STATUS[4] is set from the request until the run
ends, window packets are answered with status 3 and cube_req_ready is low.
The run applies March C- with backgrounds of all zeros and all ones to
port A of every selected macro, then to port B of the two-port macros. Each
change of a BIST enable has an idle cycle before and after it with both
memory enables low. A run that selects a two-port macro takes about 10,300
clk cycles. A run that selects no two-port macro, mask 0 included, runs
port A alone and takes about 5,150.
busy is high from the run's start, while it waits for the data path, until
it ends. At its end done rises. The tck domain takes the fail bits when
its synchronized done rises and holds done, with them, once that done is
still high two tck edges later; it holds both until trst_n or the next
rising request. An rst_n that falls in those two edges leaves busy and done
at 0, and the tester repeats the run. The tester then writes the request
bit to 0. A mask of 0 runs port A of no macro and reports done with no
fail bit. The last March element runs upward.

**Aborts.** If the request falls before done, the run is aborted: the
current operation ends, the enables fall through their idle cycles and
busy falls, with done left at 0. A new request is taken only after the
abort has ended.

**After a run or an abort.** The chirp index is 0. After a run, every FFT
frame is invalid, and the window, delay line and cube contents are
undefined. The window must be loaded again.

9 Scan
======

test_mode high bypasses both reset synchronizers, so rst_n and trst_n reach
every register directly, and holds the functional and BIST enables of every
SRAM low. scan_en shifts eight clk chains (scan_in to scan_out) and one tck
chain (scan_tck_in to scan_tck_out) and opens every clock gate. The chains
are balanced to within one flop.

10 Two channels
===============

With CHANNELS = 2, mod_bits is 8 bits wide, slots carry two samples
(channel 1 at edge 8j + 65), the cube holds 32 chirps of 128 words with the
address {chirp[4:0], channel[0], b[5:0]}, FRAME has 5 bits and resets to
31, and GEOMETRY reads 0x00028020.
