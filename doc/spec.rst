.. ----------------------------------------------------------------------
.. spec.rst: design specification of rx_dfe
.. ----------------------------------------------------------------------

====================================
rx_dfe Design Specification
====================================

1 Design
========

rx_dfe is the receive digital front end of a 77 GHz corner-radar
transceiver, built flat in IHP SG13G2 for 120 MHz. Four channels of
single-bit sigma-delta data at 480 MS/s arrive as four bits per clk cycle.
Each channel is decimated by a fourth-order CIC and cleaned of DC, and two
shared halfband decimators bring every channel to 15 MS/s at 16 bits. A
chirp gate, timed by the sequencer's chirp strobe, cuts one pass of 256
samples per chirp. The pass is windowed, transformed by a 256-point
streaming FFT that interleaves the channels, and bins 0 to 127 of every
channel are written into a radar cube of eight single-port SRAM banks. The
Doppler engine reads the cube over a 64-bit valid/ready port. The ports,
packets, registers and BIST access are given in the interface
specification, which this document does not repeat.

The units of Table 1 process the samples in order. Rates are per channel
unless stated.

Table 1. Data path units.

======================  ===================================  ==================  =======
unit                    function                             rate in, out        width
======================  ===================================  ==================  =======
cic_decimator (each)    order 4, R = 8, 4 bits a cycle       4 bits/cycle, 0.5   14
dc_remover (each)       one-pole high-pass, shift k          0.5, 0.5            16
halfband_decimator 1    11 taps, shared by the channels      2/cycle, 1/cycle    16
halfband_decimator 2    31 taps, shared by the channels      1/cycle, 0.5/cycle  16
chirp_gate              skip S slots, pass 256 slots         0.5/cycle           16
window_multiplier       sample n times coefficient n         0.5/cycle           16
fft                     radix-2\ :sup:`2` SDF, 256 points    0.5/cycle           16+16
bin_selector            keeps bins 0 to 127                  0.25/cycle          16+16
cube_writer             bin b and b + 64 in one word         1 word in 8 cycles  64
cube_reader             Doppler read port, in order          1 word/cycle        64
======================  ===================================  ==================  =======

The storage is one 256x16 single-port SRAM for the window, one 512x32 and
three 256x32 two-port SRAMs for the FFT's delay lines of 512, 256, 128 and
64 words, and eight 512x64 single-port SRAMs for the cube: 13 macros.

2 Clocks and resets
===================

clk (120 MHz) clocks everything but the TDR and its side of the BIST
handshake, which run on tck (20 MHz). The two clocks are asynchronous and
exchange only the BIST request, mask and status (Section 6.3). Each reset
passes through a two-flop synchronizer with asynchronous assertion, which
test_mode bypasses. The interface specification, Section 2, gives the
timing reference (edge 0), the effect of each reset alone and the minimum
reset lengths.

3 Arithmetic
============

This section defines every value bit for bit. Integers are unbounded
unless a width is given, ``>>`` is an arithmetic shift right (a floor
division by a power of 2), and ``sat16(v)`` limits v to -32768 .. 32767.
Rounding is half up: ``round_k(v) = (v + 2**(k-1)) >> k``.

3.1 CIC decimator
-----------------

Channel c's input x[n] is +1 for a bit of 1 and -1 for a bit of 0, with
x[4t + i] = mod_bits[4c + i] sampled at edge t (interface specification,
Section 2), and x[n] = -1 for n < 0. The CIC of order 4 and rate 8 is the
FIR filter h = (1 + z^-1 + ... + z^-7)^4 of 29 taps followed by
decimation by 8:

  y[m] = sum over k = 0 .. 28 of h[k] * x[8m + 7 - k]

Table 2. CIC impulse response h[0] to h[14] (h is symmetric, h[28 - k] = h[k]).

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
1     4     10    20    35    56    84    120   161   204   246   284   315   336   344
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The gain is 8^4 = 4096, so y lies in -4096 .. 4096 and fits 14 bits. With
bits b in {0, 1}, y = 2 * (h convolved with b) - 4096, so an
integrator-comb or a polyphase form on the bits, with every register
cleared to 0 at reset, gives exactly these values.

3.2 DC remover
--------------

The DC remover of channel c takes s[m] = 4 * y[m] and keeps an estimate M
with 16 fraction bits, M[0] = 0:

  d[m] = sat16(s[m] - (M[m] >> 16))      (CONTROL.dc_bypass = 0)

  d[m] = s[m]                            (CONTROL.dc_bypass = 1)

  M[m + 1] = M[m] + ((s[m] * 65536 - M[m]) >> k)

k is DC_SHIFT (0 to 15). M is updated in both settings and stays within
-2^30 .. 2^30, so 32 bits hold it. Channel c's sample m uses k and
dc_bypass as they stand at edge 2m + 4 + c. With the sample's own value
limited as above, the saturation of d can never act, and it is kept only
as the definition's guard.

3.3 Halfband decimators
-----------------------

Both halfbands are symmetric FIR filters with coefficients scaled by
2^16 that sum to exactly 65536, so the DC gain is 1. Channel c's outputs
are

  e[p] = sat16(round_16(sum over k = 0 .. 10 of a[k] * d[2p + 1 - k]))

  f[j] = sat16(round_16(sum over k = 0 .. 30 of b[k] * e[2j + 1 - k]))

with d[m] = 0 for m < 0 and e[p] = 0 for p < 0. f[j] is channel c's
sample in slot j.

Table 3. Halfband coefficients, first half (the second half mirrors it).

==========  =====================================================================
filter      coefficients k = 0 to centre
==========  =====================================================================
a (11)      543, 0, -3613, 0, 19454, 32768
b (31)      -20, 0, 95, 0, -288, 0, 697, 0, -1475, 0, 2939, 0, -6140, 0, 20576, 32768
==========  =====================================================================

The coefficients were fitted by least squares for a passband of 0 to
5.25 MHz and quantized. Table 4 gives the response of the quantized
coefficients, computed by the model's ``filters`` command (model/rx_model.py).

Table 4. Halfband response.

==========  ==========  ==========  ============  ==================  ================
filter      fs in       passband    ripple        alias band          rejection
==========  ==========  ==========  ============  ==================  ================
a           60 MS/s     0-5.25 MHz  0.004 dB      24.75-30 MHz        66.8 dB
b           30 MS/s     0-5.25 MHz  0.003 dB      9.75-15 MHz         71.0 dB
==========  ==========  ==========  ============  ==================  ================

3.4 Gate and window
-------------------

Slot j carries f[j] of every channel. The gate chooses the slots of each
pass (interface specification, Section 5). The window multiplier takes
sample n of the pass (n = 0 .. 255) and window coefficient w[n], an
unsigned 16-bit value that stands for w[n] / 65536:

  u[n] = round_16(f[j0 + n] * w[n])

The magnitude of u never exceeds that of f, so u needs no saturation. A flush frame has
u[n] = 0 for every n.

3.5 FFT
-------

Each channel's frame u[0 .. 255] is transformed as a radix-2\ :sup:`2`
decimation-in-frequency FFT in eight stages. The values are complex, with
16-bit real and imaginary parts; the input has imaginary part 0. The frame
is an array A of 256 values, A[i] = u[i]. Stage s (s = 1 .. 8) works on
blocks of 2^(9 - s) values. In each block of length 2L, value i of the
first half and value i + L pair up, and

  A[i]     = q_s(A[i] + t)

  A[i + L] = q_s(A[i] - t)

where t = A[i + L] for odd s. For even s, t = A[i + L] if the block lies
in the first half of the preceding odd stage's block, and
t = -j * A[i + L] otherwise (-j * (x + jy) = y - jx), computed without
loss. q_s rounds and saturates each part: q_s(v) = sat16(round_1(v)) if
bit s - 1 of FFT_SCALE is set, and sat16(v) otherwise.

After stages 2, 4 and 6 every value is multiplied by a twiddle factor.
For a value at index i, take r = i mod 2^(10 - s), the index inside the
block of the pair of stages that just ended (length N = 2^(10 - s), so 256,
64 and 16), and split it as r = (N/2) k1 + (N/4) k2 + n with n < N/4. The
factor is W[e] with e = (256 / N) * n * (k1 + 2 k2), and

  W[e] = (floor(16384 cos(2 pi e / 256) + 0.5), floor(-16384 sin(2 pi e / 256) + 0.5))

  re' = sat16(round_14(re * Wr - im * Wi))

  im' = sat16(round_14(re * Wi + im * Wr))

After stage 8, A[i] holds bin bitrev8(i), where bitrev8 reverses the eight
bits of i. Every saturation in a butterfly or a twiddle multiplication of a
valid frame sets the sticky flag STATUS[0]; values left in the delay lines
by reset or BIST belong to invalid frames and set nothing. With the default FFT_SCALE of 0xFF a halving
butterfly saturates only when a part of its sum reaches 65535, as
32767 - (-32768) does, and the twiddle multiplication can saturate when a
value's magnitude exceeds 32767.

3.6 Bins and cube words
-----------------------

The FFT emits A[0 .. 255] of each channel in index order, so index i
carries bin bitrev8(i). The bin selector keeps the even indices, which are
bins 0 to 127. Indices 4m and 4m + 2 carry bins b = bitrev6(m) and b + 64.
The cube writer packs them into one word, bin b in bits 31:0 and bin b + 64
in bits 63:32, each with the real part in its low 16 bits, and writes it at
cube address {chirp, channel, b}.

4 Chirp gate and frames
=======================

The gate keeps a slot counter that the front end's slot timing drives, a
running item (a pass or a flush, with its last slot), at most one accepted
pass waiting for its first slot, a flush request and the chirp index. Its
rules are those of the interface specification, Section 5. They settle the
cases below.

- A strobe whose first slot falls after the running pass is accepted
  while that pass runs, so back-to-back chirps leave no gap. The skip
  counts down while the earlier pass runs.
- A pass counts as busy from its strobe: a strobe during another pass's
  skip is refused, and so are strobes while a flush or a BIST run waits.
- A strobe during a flush is accepted when its first slot falls after the
  flush's last slot, so the next frame's first strobe at the minimum gap
  (544 slots, and S + 1 slots if S is 544 or more) is taken at every slot
  phase.
- A refused strobe still advances the chirp index, so the frame stays in
  step, and a refusal of the frame's last chirp still requests the flush.
- A flush command or a BIST run waits for the running and waiting passes.
- A flush request is ignored during BIST, while another flush waits, or
  while one runs with no accepted pass behind it. A frame's last chirp
  accepted during the previous flush thus gets its own flush.

The gate's counter compare and window-address update close in one cycle,
and a strobe sampled high at edge t is decided at edge t + 2, the third
edge that sees it (interface specification, Section 5).

Every FFT frame carries a valid bit and a chirp index through the FFT. A
pass's frame is valid, a flush frame is not, and reset and BIST clear every
frame's valid bit. The cube writer writes only valid frames. So the
flush's own zero frame, pushed out by the next frame's first pass, never
overwrites chirp 0, and nothing left in the delay lines after reset or BIST
reaches the cube.

The FFT's delay lines and frame counters advance only on samples, so the
bins of a frame leave the FFT while the next frame enters it. The
arithmetic between the delay lines carries a valid bit and drains on its
own.

5 Cube and reader
=================

Chirp c goes to bank c mod 8, and its CHANNELS x 64 words land there at
one word in 8 cycles on average. A read request passes a request register,
the bank's SRAM, the read register beside the bank's pins and the output
queue with its port register, four edges in all. A write has priority at
its bank: the cube writer announces each write two cycles ahead, a read
that would meet it is held in the request register for one cycle, and
cube_req_ready is low in that cycle. The output queue holds every read in
flight, and cube_req_ready is low whenever it could not.

6 Control and test
==================

6.1 Link, registers and responses
---------------------------------

The link parses packets, checks the header, performs register and window
accesses and passes the response words to a four-word response queue.
Window accesses pass a two-entry queue and use the window SRAM in cycles
that the gate does not; the window port's ready falls in a cycle in which
the gate reads. cfg_ready is a register that looks one cycle ahead at the
pending response header, the read state, the window queue and the
response queue.

6.2 Clock gating and scan
-------------------------

Every clock gate is the wrapper clock_gate around sg13g2_slgcp_1, whose
test enable is scan_en. These functions have their own enables: each CIC
and DC remover pair, each halfband, the gate and window, the FFT, the cube
writer, the cube reader, the register file and the BIST logic. A function
that spans several clock ribs gets one gate in each rib with the same
enable, so that no gated tree crosses the block. Scan uses sg13g2_sdfrbpq
flops in eight balanced clk chains and one tck chain. test_mode bypasses
the reset synchronizers and holds every SRAM's functional and BIST enables
low.

6.3 BIST and its handshake
--------------------------

The BIST controller on clk applies March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; any r0) over 512 addresses to port A of every
selected macro and then to port B of the two-port macros. Collars beside
the macros ignore addresses beyond a 256-word macro, drive its BIST pins
and compare its registered read data into a sticky fail bit. Each change
of a BIST enable is wrapped as idle, raise, idle, March, idle, lower,
idle, with both memory enables low in the idle and change cycles, at the
start, at the end and at the turn from port A to port B. Each SRAM wrapper
asserts this rule.

The run request crosses from tck to clk through a two-flop synchronizer as
a four-phase handshake. Both synchronizer stages and the edge register
reset to 1, so a request that is high after rst_n gives no rising edge. A
run starts only on a rising edge of the synchronized request, which also
captures the mask into clk registers. If the synchronized request falls
before done, the run is aborted through the idle cycles, and a new request
is taken only after that. done and busy return to tck through two-flop
synchronizers. The tck side captures the fail bits when its synchronized
done rises and holds them, with done, until trst_n or the next rising
request.

7 Implementation
================

7.1 Units and streams
---------------------

The RTL has one module a file. The units connect by the streams of Table
5, each a set of registered signals valid in the cycle that its valid bit
is high.

Table 5. Internal streams.

=====================  ==============================  =====================================
from, to               signals                         timing
=====================  ==============================  =====================================
sample_front_end,      slot_valid, slot_channel,       channel c of slot j is taken by the
chirp_gate             slot_sample[15:0]               gate at edge 8j + 63 + 2c
chirp_gate,            gate_valid, gate_channel,       one sample per 2 cycles at most;
window_multiplier      gate_sample, gate_index[7:0],   frames are whole, indices 0 .. 255
                       gate_frame_valid,               in order, channels interleaved
                       gate_frame_chirp[4:0]
window_multiplier,     win_valid, win_channel,         as above, windowed
fft                    win_sample, win_index,
                       win_frame_valid,
                       win_frame_chirp
fft, bin_selector      fft_valid, fft_channel,         index order, channels interleaved,
                       fft_index[7:0], fft_real,       with the frame's tags
                       fft_imag, fft_frame_valid,
                       fft_frame_chirp
=====================  ==============================  =====================================

Every SRAM, clock gate, reset synchronizer and two-flop synchronizer is
used through a wrapper: sram_single_port, sram_two_port (each with its
macro, the read registers beside its pins and its BIST collars),
clock_gate, reset_sync and sync_bit. An SRAM's read data is available two
edges after the edge that takes the read. The two-port FFT delay lines
write on port A and read on port B, and never read and write one address
in the same cycle.

8 Floorplan
===========

The outline is a rectangle twice as wide as it is tall, sized for 53%
utilization of the core by cells and macros. Table 6 gives the macro
areas from the kit's LEF views.

Table 6. Macro areas.

==================================  =====  ===================  ============
macro                               count  size (um)            area (mm2)
==================================  =====  ===================  ============
RM_IHPSG13_1P_512x64_c2_bm_bist     8      784.48 x 191.34      1.2008
RM_IHPSG13_2P_512x32_c2_bm_bist     1      685.49 x 219.77      0.1507
RM_IHPSG13_2P_256x32_c2_bm_bist     3      702.83 x 136.97      0.2888
RM_IHPSG13_1P_256x16_c2_bm_bist     1      236.80 x 118.78      0.0281
total                               13                          1.6684
==================================  =====  ===================  ============

With a core area A = (1.668 mm2 + cell area) / 0.53 and A = 2h x h, an
estimated 0.55 to 0.75 mm2 of placed cells gives a core of 4.19 to
4.56 mm2, 2,894 to 3,020 um wide and 1,447 to 1,510 um tall. The flow
computes the outline from the synthesized cell area in the same way.

Metal5 is the only signal layer over the macros and it runs east to west,
so a north-south signal cannot cross a macro. The twelve large SRAMs are
therefore turned 90 degrees and stand in one row of facing pairs across
the upper core. Their pins face a vertical channel inside each pair, and
each channel runs from the logic band below to the north strip above, so
read data travels straight up a channel to the north pins. The window SRAM
is turned as well, so every macro's Metal4 supply bars run east to west.

Table 7. Floorplan regions.

==============  =============================================  ==========================================
region          place                                          contents
==============  =============================================  ==========================================
bank row        upper core, eight banks of 191 x 784 um in     per pair: write and read registers at the
                four facing pairs, channels of 90 um, seams    pins, bank arbitration, BIST collars
                of 20 um
FFT row         east of the banks: the 512x32 and one 256x32   the delay lines' SRAM-side registers
                around one channel, two 256x32 around          only
                another, channels of 70 um
north strip     full width, about 110 um tall                  cube request, read mux and output queue
                                                               under the cube pins; link, registers and
                                                               responses under the link pins; the strobe
                                                               register at the east end
south band      lower core, about 500 um tall, west to east    TDR, BIST controller and tck tree by the
                                                               west pins; CIC and DC removers over the
                                                               modulator pins; halfbands, gate and window
                                                               SRAM; FFT arithmetic and bin selector under
                                                               the FFT row; cube writer along the top
==============  =============================================  ==========================================

The macro row is 1,531 + 631 um of macros, 4 x 90 + 2 x 70 um of channels
and 5 x 20 um of seams, 2,761 um in all, which fits the smallest core
width above. Halos are 10 um on the channel side of a macro. Each SRAM's
read data is registered within about 50 um of its pins.

9 Clock and power
=================

9.1 Clock
---------

clk enters at the south edge beside the modulator pins. A root buffer at
the pin drives the trunk up to the top of the south band, where the spine
runs east and west along the band's top rows. The spine ends in a column
buffer below each channel and one east of the macro row. Each tap is fed
by a single wire from its column, on a non-default rule of double width
and spacing, with no buffer along it. From a channel's column these wires
rise in the channel to a tap low in the channel, to an SRAM tap beside
the banks' pins and to a tap in the north strip, and the east column's
wires rise in the same way east of the macro row. Further wires drop from
each column to the south-band taps nearest to it. Together the wires of a
column are its rib. Each tap drives a leaf tree that the tree builder
grows under it.

Every tap is padded to one insertion-delay target, which is the mean
arrival under the latest tap at the slow corner, as estimated when the
tree is built. The pads are buffers beside the column in the top rows of
the south band, and the last of them, as strong as the tap, drives the
tap's wire. An SRAM tap is padded to the target less 0.4 ns, which lets
the SRAM clock pins arrive early for the read path (Section 10). A tap or
column that reaches no register is removed.

The RTL has one clock gate per function. The flow places a copy of a gate,
on the same enables, in every region that holds at least eight of its
registers, and each copy's tree stays within its region. The registers of
a smaller group stay on the gate of the largest region, and a few gated
branches therefore still cross regions. tck has its own small tree at the
west end of the south band.

The plan placed buffers along the ribs as well as the spine and padded
only the leaves near the root. In the layout each rib is a set of single
wires, the padding stands at the columns, and the target follows the
latest tap instead of a set value. The longest rib wire, 881 um to a north
tap, needs no buffer on the double rule. At the slow corner a rib wire
adds at most 55 ps, its far end sees a slew of at most 159 ps, and no
register clock pin sees more than 78 ps. The constraints set no clock-path
slew limit, and the limit at a tap input is the buffer's Liberty limit of
2.507 ns. The average current of a rib wire is at most 11% of the limit in
Section 10. Padding at the columns keeps every port register at the north
and south edges within 0.102 ns of the mean arrival of all registers,
against sign-off's port skew of 500 ps.

Table 8 gives the insertion delay of route_08, the layout of release 1.1,
measured by ``make clock-report`` on the final layout with extracted
parasitics in the func mode. The
registers of a rib are those under all taps of its column.
Times are rising-edge arrivals at the clock pins in ns, midway between
early and late. The end slew is the worst slew at the input of a tap of
the rib, in ps.

Table 8. Clock insertion delay and rib end slew, route_08.

====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
rib or group          registers  slow   slow   slow   fast   fast   fast   end    end
                                 mean   min    max    mean   min    max    slew   slew
                                                                           slow   fast
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
channel 0             319        1.849  1.828  1.875  0.803  0.786  0.822  68     30
channel 1             2,403      1.794  1.721  1.901  0.785  0.737  0.835  159    89
channel 2             1,390      1.852  1.797  1.903  0.811  0.775  0.850  119    77
channel 3             1,699      1.849  1.796  1.908  0.829  0.797  0.849  74     32
channel 4             1,143      1.809  1.701  1.852  0.804  0.753  0.828  80     35
channel 5             1,412      1.834  1.764  1.868  0.819  0.776  0.837  82     37
east                  1,068      1.814  1.770  1.850  0.818  0.793  0.843  59     27
west                  23         1.864  1.863  1.865  0.830  0.828  0.831  66     30
all registers of clk  9,457      1.825  1.701  1.908  0.809  0.737  0.850  \-     \-
north port registers  244        1.825  1.764  1.882  0.814  0.748  0.848  \-     \-
south port registers  16         1.764  1.722  1.842  0.770  0.752  0.795  \-     \-
tck                   53         0.825  0.810  0.838  0.380  0.363  0.386  \-     \-
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====

The skew over all registers of clk is 0.206 ns at the slow corner and
0.113 ns at the fast corner. The channel wires are 245 to 261 um long, the
SRAM wires 401 to 457 um, the south-band wires 329 to 522 um and the north
wires 874 to 881 um. In route_08, 23 registers of clk lie at the west end
of the south band, on a column and tap of their own. Only channels 1 and 2
keep a north tap. The others reach no register and were removed, so the
SRAM tap is the far end of the ribs of channels 0, 3, 4 and 5. The SRAM
clock pins arrive 0.33 to 0.38 ns ahead of the registers' mean at the slow
corner and 0.15 to 0.17 ns ahead at the fast corner.

9.2 Power grid
--------------

The block grid has Metal1 rails, Metal5 straps running east to west over
the cell areas and TopMetal1 straps running north to south over the whole
core. The turned SRAMs' Metal4 supply bars run east to west, so the
TopMetal1 straps cross them and connect through stacked vias. A macro's
VDD bars are full length only in a strip 38.8 um (one port) or 47 um (two
ports) wide along its pin edge, so a TopMetal1 VDD strap lies over that
strip of every macro. No Metal5 strap lies over a macro. TopMetal2 belongs
to the chip and is not drawn.

The chip feeds each net at five taps, one in each fifth of the block's
width. Because TopMetal1 runs north to south only, the straps between the
taps would otherwise be fed sideways through the rails and the macros'
bars. TopMetal1 is therefore drawn as two interdigitated combs. A VDD bar
runs along the south edge and a VSS bar along the north edge, both in the
die margin outside the core. Every strap runs the whole core height and is
joined on TopMetal1 to its own net's bar. The five taps of each net are
the net's pins on its bar, and the sign-off run uses them as its sources.
Table 9 gives the sizes.

Table 9. Grid sizes.

==========================  ===========================================
item                        size
==========================  ===========================================
Metal1 rails                0.44 um, every row
Metal5 straps               1.6 um at a pitch of 75.6 um, mid-row
TopMetal1 straps            2.2 um at a pitch of 37.8 um, VDD 18.9 um
                            after VSS; 82 VSS and 83 VDD straps
TopMetal1 bars              8 um, the core's width, 1.9 um beyond the
                            other net's strap ends (TM1.b is 1.64 um)
taps                        10 x 8 um on the bar, VDD 15 um west and VSS
                            15 um east of each fifth's middle
Metal1 to TopMetal1 stacks  5 cuts a level under a 2.2 um strap
Metal5 to TopMetal1         2 TopVia1 cuts at each crossing
==========================  ===========================================

The sizes follow from the workload's power at the peak load, with the
Doppler port reading in every cycle: 101.6 mW at the typical corner,
which is 84.7 mA on each net, or 105.8 mA at 1.25 times. The TopMetal1 DC
limit is 15 mA/um, so the derated limit is 7.5 mA/um, and TopMetal1 has
0.021 ohm a square.

- A strap carries its column's load, 1.03 mA on average (1.29 mA at 1.25
  times), against 16.5 mA for a 2.2 um strap. Fed from one end with an
  even load along its 1,557 um, a strap of 14.9 ohm drops I R / 2 =
  7.7 mV, 0.64% of the supply. The banks and FFT delay lines stand 661
  to 1,449 um north of the core's south edge, so the VDD straps over them
  carry their load furthest, and the VSS straps over them least.
- A tap carries a fifth of the net, 16.9 mA, half to each side along the
  bar. Over the 311 um to the midpoint between taps the 8 um bar
  (2.6 mohm/um) drops 3.4 mV, 0.29%, and it carries 1.32 mA/um at 1.25
  times, 18% of the derated limit.
- With about 0.2% across the Metal5 straps and rails, the drop is about
  1.1%, under the 1.6% limit at the workload. Wider straps would cost
  Metal2 to Metal4 tracks under their via stacks for little drop.

Of the 101.6 mW, 7.6 mW is the access energy of the single-port SRAMs,
which sign-off's power run leaves out because it takes the memory, read
and write enables of a Liberty condition as independent. The sign-off
configuration adds it per macro ([power] macro_mw, 0.925 mW to each bank
and 0.159 mW to the window SRAM), from the kit's typical Liberty (68.9 pJ
a bank read, 80.0 pJ a bank write) and the workload's access rates, and
``make own-macro-power`` recomputes it on every sign-off run.

The GDS carries Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill,
drawn by the kit's filler on tiles of about 400 um with fill of the
flow's own where the filler's grid leaves a layer under its minimum (rx_dfe
Runs, fill_01). The block draws no TopMetal2 fill, so the kit's global
TopMetal2 minimum is met only over the chip. Sign-off's extraction reads
the DEF, which holds no fill, so its timing does not see it. Extracted
with the fill as grounded metal, which bounds its capacitance from above,
the nets' capacitance rises by 14.7%, and the layout of release 1.1 keeps
+0.772 ns of setup slack at the slow corner, with its fast-corner hold
slack at +0.060 ns (``make fill-margin``; rx_dfe Runs, route_08).

At the peak load the layout of release 1.1 measures a worst static drop
of 0.983% (VDD) and 0.815% (VSS), and a worst current of 0.26 of the
derated limit on the TopMetal1 bars and 0.57 on the Metal1 grid (rx_dfe
Runs, route_08). The figures at each tap are given in the rx_dfe
Integration Notes.

10 Budgets
==========

The worst path is an SRAM read. At the slow corner the 512-word macros give
data 6.4 to 6.6 ns after the clock. With 0.25 ns of uncertainty and a 5%
late derate (0.33 ns on 6.6 ns), 8.333 - 0.25 - 6.93 = 1.15 ns remains for
the wire to the capture register and its setup. Read data is therefore
registered beside the pins, and the SRAM clock is advanced by about
0.4 ns. Address and data inputs have negative setup at the macro, so they
tolerate the early clock.

A north port has 8.333 - 3.3 - 0.25 = 4.78 ns inside the block and a south
input 8.333 - 4.2 - 0.25 = 3.88 ns, so every such port is registered in
the strip or band beside it. The strobe is registered at its pin and once
more on the way south, and the gate decides in the third cycle. A cube
read takes four edges: request register, SRAM, read register at the pins,
and output queue and port register in the north strip. The CIC and
halfband adder trees and the window and twiddle multipliers are pipelined
so that no path needs more than about 6.5 ns at placement, which leaves
room for the scan mux, clock gating and derates.

The IR limit is 2% of the supply at 1.25 times the sustained load. Drop
scales with current, so the limit is 2% / 1.25 = 1.6% at the workload's
own power, which the sign-off run measures. Current density in every
segment and via of the grid, the cells' and macros' supply pins included,
at 1.25 times the workload current stays under half of the technology
LEF's DC limit, and so does the clock spine's and ribs' average current.

11 Size
=======

Table 10 gives the synthesized cell count by unit at both channel counts,
from ``make synth-sizes`` at commit 34a5e39 (slow corner, registers kept
by name, before scan; the total includes the 13 macros). The plan's rule
sets CHANNELS to the count nearest 32,000 cells, which is 2 by these
figures. The block is nevertheless built with CHANNELS = 4. The
requirements ask for one chirp's 512 bins every 2,048 cycles, and the
sign-off goal bench_chirp_bins is at least 512; at two channels a chirp has
only 256 bins. CHANNELS = 2 stays supported and synthesizes, but it cannot
meet that throughput figure.

Table 10. Synthesized cells by unit.

=================  ============  ============  ==============
unit               CHANNELS = 4  CHANNELS = 2  planned
=================  ============  ============  ==============
u_front            12,543        8,804         11,500
u_fft              18,472        17,422        15,000
u_cube             5,762         5,471         4,000
u_config           1,744         1,747         1,500
u_window           1,483         1,497         2,200
u_gate             374           370           with window
u_bist             444           437           2,600
top and resets     86            94            \-
total              40,908        35,842        37,000
=================  ============  ============  ==============

The FFT is the largest unit: its three twiddle multipliers take about
8,100 cells and its eight stages about 6,000. The BIST figure excludes the
13 collars, which are counted with the unit that holds their macro.

12 Verification
===============

The bit-exact reference model (rx_dfe Reference Model) writes the cases
that the self-checking testbench reads. The testbench (rx_dfe Verification
Plan) models
the 1149.1 TAP controller and drives the TDR from TMS sequences. Its
workload run prints FIGURE chirp_cycles and FIGURE chirp_bins.
