.. ----------------------------------------------------------------------
.. model.rst: reference model of rx_dfe and its test cases
.. ----------------------------------------------------------------------

======================================
rx_dfe Reference Model
======================================

1 Design
========

The reference model computes the data path and the chirp gate of rx_dfe bit
for bit, as the design specification (Sections 3 and 4) and the interface
specification (Sections 2, 3, 5 and 6) define them. It is written in
Python 3 with numpy and no other package. Every filter and the FFT work on
whole arrays of 64-bit integers, so a case of 80,000 modulator words takes
about a second. The model writes the cases that the testbench reads from
tests/cases/.

The model consists of the files in Table 1.

Table 1. Model files.

=======================  ==========================================================
file                     contents
=======================  ==========================================================
model/rx_model.py        front end, gate, window, FFT and cube, ``filters`` command
model/make_cases.py      writes tests/cases/ from a fixed seed
model/test_model.py      self-tests, run as a script or by pytest
=======================  ==========================================================

2 Running
=========

The model is run with the commands of Table 2 from the top of the
repository.

Table 2. Commands.

====================================  ===============================================  ===========
command                               result                                           run time
====================================  ===============================================  ===========
python3 model/test_model.py           self-tests, exit code 1 on a failure             under 1 s
python3 model/rx_model.py filters     halfband response and CIC gain                   under 1 s
python3 model/make_cases.py           rewrites every case and prints a summary         about 2 s
====================================  ===============================================  ===========

The ``filters`` command evaluates the quantized coefficients of the design
specification's Table 3 and prints the figures of Table 3 below. The ripple
is the peak-to-peak variation of the magnitude from 0 to 5.25 MHz. The
rejection is the smallest attenuation in the band that aliases onto the
passband, from 5.25 MHz below half the input rate up to half the input rate.
The CIC gain is 8^4 = 4096 (72.2 dB).

Table 3. Halfband figures.

======  =======  =====  ==========  ==============  ===========
filter  fs in    taps   ripple      alias band      rejection
======  =======  =====  ==========  ==============  ===========
a       60 MS/s  11     0.0042 dB   24.75-30 MHz    66.8 dB
b       30 MS/s  31     0.0031 dB   9.75-15 MHz     71.0 dB
======  =======  =====  ==========  ==============  ===========

The self-tests compare the FFT with numpy's FFT (within 4 LSB when every
stage halves) and with a scalar transcription of the design specification,
Section 3.5, which must agree exactly, saturation flag included. They also
compare the CIC with an integrator-comb form, the halfbands with direct sums,
and the gate with the cases of the design specification, Section 4.

3 Scope
=======

3.1 Data path
-------------

Each channel's modulator bits pass the CIC, the DC remover and both
halfbands from edge 0, with the bits before edge 0 taken as 0. Slot j
holds f[j] of every channel and is computed from words 0 to 8j + 7. A pass
frame is windowed and transformed by the FFT array by array, and a flush
frame is zero. The saturation flag is set when any butterfly or twiddle
multiplication of any pass frame saturates. Bins 0 to 127 of every channel
are packed into cube words as the interface specification, Section 6, gives
them.

3.2 Gate and frames
-------------------

The gate is modelled at slot level from the strobe edges. A strobe sampled
high at edge t is decided at edge t + 2, and its first slot is the first
slot j with 8j + 63 > t + 2, plus S. The FFT frames are the accepted passes
and the flushes in slot order. A pass frame leaves the FFT while the next
frame enters it, so its cube_wr_done follows when a next frame exists. The
model gives the order of these events and the words they write, not their
edges.

Where the interface specification leaves a point open, the model reads it
as Table 4 gives.

Table 4. Readings of the gate rules.

==============================  ================================================================
point                           reading
==============================  ================================================================
waiting and running             A pass or flush is waiting at edge d while its first slot
                                starts after d. It runs from the start of its first slot
                                until the start of the slot after its last.
flush start                     The later of the first slot that starts after the request's
                                decision edge and the slot after the last accepted pass or
                                running flush.
automatic flush                 Requested at the decision edge of the frame's last strobe,
                                after that strobe is accepted or refused.
request during a flush          Ignored while a flush waits. While a flush runs it is ignored
                                only if no pass is waiting behind that flush, because a running
                                flush cannot push out a pass that follows it.
==============================  ================================================================

3.3 Not modelled
----------------

The model gives no cycle timing after the gate. The FFT latency, the cube
write cycles, the edges of cube_wr_done and the cube read port with its
conflicts and back-pressure are left to the testbench. The link, the
registers other than the values in the cases, CONTROL.flush, BIST, resets
in mid-run, register changes in mid-run, window writes during a pass and
CHANNELS = 2 are not modelled. DC_SHIFT and dc_bypass are taken as constant
over a case.

4 Case format
=============

tests/cases/ is generated by model/make_cases.py and is not edited by hand.
Each case is a folder of plain hex files that $readmemh reads, one value a
line, without comments or address markers. Its files are listed in
Table 5.

Table 5. Case files.

==============  ===============  =================================================================
file            lines            value of line i
==============  ===============  =================================================================
params.hex      12 + 2F          parameter i of Table 6, 8 hex digits
mod_bits.hex    N                mod_bits sampled at edge i, 4 hex digits
window.hex      256              window coefficient i, 4 hex digits
strobes.hex     K                edge at which strobe i is first sampled high, 8 hex digits
done.hex        D, at least 1    cube_wr_chirp of the i-th cube_wr_done pulse, 2 hex digits,
                                 a single 00 when D = 0
written.hex     16F              1 if chirp c is defined in snapshot f (i = 16f + c), else 0
cube.hex        4096F            word at cube address a of snapshot f (i = 4096f + a),
                                 16 hex digits, 0 where the chirp is not defined
==============  ===============  =================================================================

The parameters of a case are listed in Table 6.

Table 6. Parameters in params.hex.

=============  ============================================================================
line           parameter
=============  ============================================================================
0              SKIP
1              FRAME, chirps per frame minus 1
2              K, number of strobes
3              N, number of modulator words
4              DC_SHIFT, always 10
5              FFT_SCALE
6              ACCEPTED at the end
7              REFUSED at the end
8              D, number of cube_wr_done events
9              CONTROL.dc_bypass, always 0
10             F, number of cube snapshots
11             STATUS[0] at the end
12 + f         edge at or after which snapshot f may be read
12 + F + f     cube_wr_done events that must have occurred before snapshot f is read
=============  ============================================================================

The testbench resets the block and from edge 1 writes FRAME, SKIP,
FFT_SCALE, CONTROL.run = 1 and the 256 window coefficients through the
link. DC_SHIFT and dc_bypass keep their reset values because they act from
edge 0. Every case puts its first strobe at edge 3000 or later, and each
strobe is held high for exactly one edge. After word N - 1 the testbench
drives zeros.

A snapshot is read once its edge has passed and its count of cube_wr_done
events is reached. The model sets the edge to the first slot of the frame
that pushes the snapshot's last chirp out of the FFT, which is earlier than
the pulse, so the event count decides. N reaches 5,120 edges past the end
of the last flush, which leaves room for the last snapshot's 4,096 reads.

5 Stimulus
==========

Every channel is driven by a second-order sigma-delta modulator at
480 MS/s with two delaying integrators of gain 0.5 and a one-bit quantizer.
Its input is a tone of amplitude 0.5 (-6 dBFS) plus a small offset, as
Table 7 gives. The tone phases are drawn from Python's random generator
with seed 77. The saturate case uses an amplitude of 0.7.

Table 7. Test signals.

=======  =========  ========  ========
channel  tone       offset    FFT bin
=======  =========  ========  ========
0        0.75 MHz   +0.020    12.8
1        1.90 MHz   -0.015    32.4
2        3.10 MHz   +0.010    52.9
3        4.60 MHz   -0.025    78.5
=======  =========  ========  ========

The window is a periodic Hann window with its peak of 65535 at n = 128:

  w[n] = floor(65535 * (1 - cos(2 pi n / 256)) / 2 + 0.5)

6 Cases
=======

The cases and their sizes are listed in Table 8. A strobe's decision phase
p is its decision edge's place in the slot before its unskipped first slot
j, so the strobe is sampled at edge 8 (j - 1) + 61 + p.

Table 8. Cases.

============  =====  =====  =========  =======  ========  =======  ====  =========  =======
case          SKIP   FRAME  FFT_SCALE  strobes  accepted  refused  done  snapshots  words
============  =====  =====  =========  =======  ========  =======  ====  =========  =======
workload      0      15     0xFF       32       32        0        32    2          80,072
gate_timing   100    5      0xFF       12       6         6        6     1          26,120
skip_max      4095   1      0xFF       2        1         1        1     1          44,992
flush_gap     0      0      0xFF       10       9         1        9     1          45,000
saturate      0      1      0x00       2        2         0        2     1          14,280
============  =====  =====  =========  =======  ========  =======  ====  =========  =======

The five cases hold 210,464 modulator words in all.

**workload.** Two frames of 16 chirps have one strobe every 2,048 edges. The
second frame's first slot lies 4,352 cycles after the end of the first
frame's last pass, the minimum frame gap. Snapshot 0 is read after the
first frame's 16 events, while the second frame begins, and snapshot 1
after the second frame.

**gate_timing.** The strobes of Table 9 test each acceptance rule, with
every decision phase from 0 to 7. Chirp 3 is never written, and chirps 0
and 5 keep the first frame's words because the second frame refuses them.

Table 9. Strobes of gate_timing.

======  =====  =====  ========  ==========================================================
strobe  chirp  phase  decision  situation
======  =====  =====  ========  ==========================================================
0       0      0      accepted  gate idle
1       1      1      refused   chirp 0's pass waits in its skip
2       2      2      refused   chirp 0's pass runs, first slot inside it
3       3      3      refused   first slot is the last slot of chirp 0's pass
4       4      4      accepted  first slot follows chirp 0's pass directly
5       5      5      accepted  in the last slot of chirp 4's pass, requests the flush
6       0      6      refused   the flush waits, first slot after chirp 5's pass
7       1      7      accepted  during the flush, first slot follows it directly
8       2      2      accepted  first slot follows the previous pass directly
9       3      1      refused   early in a pass
10      4      3      accepted  first slot follows the previous pass directly
11      5      5      refused   in mid-pass, still requests the flush
======  =====  =====  ========  ==========================================================

**skip_max.** The first strobe's pass starts 4,095 slots after its
decision. The second strobe, during that skip, is refused, and as the
frame's last chirp it requests the flush that follows the pass.

**flush_gap.** Nine frames have one chirp each. Every frame after the first
is decided in the last slot of the previous frame's flush, so that its first
slot follows the flush directly, with decision phases 0 to 7 in turn. Before
the phase 3 frame a strobe one slot earlier is refused. The snapshot holds
the last frame's chirp, whose bin 127 of every channel only its own flush
pushes out.

**saturate.** Two chirps with FFT_SCALE at 0 and the stronger input
saturate the FFT, so STATUS[0] must read 1.
