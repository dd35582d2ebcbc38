Telecommand demodulator
=======================

``tc_demod`` recovers the telecommand bits from ``bb_q``. The carrier loop puts the residual carrier on +I,
so the telecommand, which phase-modulates the carrier with a BPSK subcarrier, appears on Q as
d(t) sin(2 pi f_sc t + phi) with NRZ data d = +1 or -1. The unit decimates ``bb_q`` by 64, tracks the subcarrier
with a Costas loop, and recovers bit timing with a Gardner detector that steers a cubic Farrow interpolator.
Integrate-and-dump over each bit gives the decisions, which are packed into 16-bit words for ``tc_fifo``.
Everything after the decimator runs on one time-shared datapath: one 33-bit adder with saturation to 16 or
24 bits and one two-stage 16 x 16 multiplier, stepped by a sequencer once per decimated sample. The
structure follows the BPSK telecommand demodulator thesis: the interpolation and its parameters (basepoint
and fractional interval) in sections 5.2 and 5.3, the Farrow structure in section 5.4 (equation 5.26), the
rectangular-pulse matched filter in chapter 4, and the digital Costas loop in chapter 6. The thesis estimates
timing with the Oerder and Meyr block estimator (section 5.1). The unit uses the Gardner detector in a feedback loop
instead, because it needs no block memory and settles in a few bits.

Every requantization rounds half up and saturates (``requant`` of the model's fixed-point functions) unless
stated otherwise. The Python model (``model/xpdr_model/tc_demod.py``) is bit-exact with the RTL in the words
and in the baseband sample at which each word is issued.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - input
     - meaning
   * - ``subcarrier_16k``
     - 1: 16 kHz subcarrier, 0: 8 kHz
   * - ``bit_rate_sel``
     - bit rate 4000 / 2^sel bit/s, so 4000, 2000, 1000, 500, 250, 125, 62.5 and 31.25 bit/s
   * - ``costas_gains``
     - [7:0] KP, [15:8] KI, unsigned, recommended value 0x2060 (the register resets to 0)
   * - ``timing_gains``
     - [7:0] KP, [15:8] KI, unsigned, recommended value 0x1060 (the register resets to 0)

The configuration is read on every decimated sample. A change takes effect at once and the loops reacquire.
``bb_i`` is not used.

Decimator
---------

An integrate-and-dump decimator with its own 22-bit adder sums 64 consecutive ``bb_q`` samples (one per
``bb_valid``), so the decimated rate f_d is 17.5 MS/s / 64 = 273.4375 kS/s, which carries the 16 kHz
subcarrier and its data sidebands with wide margin. The decimated sample is x = requant(sum, 6, 16), unity
gain. The sum starts each block from the rounding offset 32, so the decimated sample is taken from bits 21 to 6
of the sum without a second adder (the result never needs saturation). Sample n (counting ``bb_valid`` pulses
from reset, from 0) ends a block when n mod 64 = 63. The sequencer starts on the next clock and must finish
before the next block ends (512 clocks at one ``bb_valid`` per 8 clocks). An assertion checks it.

Sequencer and datapath
----------------------

Every operation passes four registered stages. In the first clock the sequencer state is decoded into one
select line per operand source and one enable per destination, and these are registered. In the second clock
the select lines gate the sources into the registered adder operands (a subtraction inverts the second
operand and sets the carry, a rounding shift sets the carry from the first dropped bit) and into the
multiplier inputs. The third clock adds, and the fourth saturates the sum and writes it. The multiplier
product appears at the same time as an adder result. The sequencer therefore holds every state for three
clocks, so each operation reads the results of all earlier ones, and it branches only on results written by
an earlier state. The NCO sine and cosine come from one table, looked up in the clock in which the
multiplication issues.

The worst decimated sample (an arm sample with two interpolants and one bit) takes 89 states, that is 267 of
the 512 clocks. The results depend only on the order of the operations, so the word issue point below does
not depend on the number of clocks.

Subcarrier NCO and arms
-----------------------

The NCO phase theta has 24 bits (one turn = 2^24). Per decimated sample theta advances by 981,714 (16 kHz) or
490,857 (8 kHz). The sine is taken from theta[23:16] with a 64-entry quarter-wave table sampled at the bin
centres, T[i] = round(32767 sin(2 pi (i + 0.5) / 256)). The cosine uses the next quadrant. For each decimated
sample x:

* arm_i += requant(x sin(theta), 15, 16), arm_q += requant(x cos(theta), 15, 16), both 28 bits;
* theta_next = theta + step (wraps).

The arms integrate over whole half-cycles of the NCO, because the double-frequency term of the mixer cancels
over one half-cycle of the subcarrier. A half-cycle ends when theta_next[23] differs from the half of the
running window, but only after at least 4 (16 kHz) or 8 (8 kHz) samples in the window. The minimum keeps a
phase correction that moves theta back across the boundary from ending a window early. Windows are then
counted, and P = 2^(sel + 1) (16 kHz) or 2^sel (8 kHz) of them make one arm sample, so there are four arm
samples per nominal bit at every bit rate and for both subcarriers.

Arm sample, gain control and Costas loop
----------------------------------------

At each arm sample, with gain shift g (0 to 15, reset 4):

* y_i = requant(arm_i, g, 16), y_q = requant(arm_q, g, 16), then both arms clear;
* error e = y_q if y_i >= 0, else sat16(-y_q) (the decision-directed Costas detector of thesis chapter 6);
* integral = sat24(integral + round_half_up_shift(e KI, 2));
* theta = theta + 2 e KP + integral (wraps).

The loop is second order and updates four times per bit, so its gains in bits do not depend on the bit rate.
With the arm level held near 2048 by the gain control, the recommended KP = 0x60 gives a proportional phase
correction of about 0.15 rad per rad of error at each update.

The gain control keeps abs(y_i) + abs(y_q) near 2048 by steps of a factor of 2. The level L (reset 2048) follows
L = sat16(L + requant(abs(y_i) + abs(y_q) - L, 3, 16)). If L > 2896 and g < 15, g rises by one and L halves
(requant(L, 1, 16)). If L < 1448 and g > 0, g falls by one and L doubles. Because g only scales the arms, the
gain control also takes up the larger window sums of the lower bit rates.

Costas lock uses the unbiased energy difference c = requant(y_i^2 - y_q^2, 10, 16) and its average
C = sat16(C + requant(c - C, 4, 16)), reset 0. ``costas_lock`` sets when C >= 1024 and clears when C < 256.

Timing recovery and integrate-and-dump
--------------------------------------

y_i enters a four-sample delay line (x(2) newest, then x(1), x(0), x(-1)). The position p of the next
interpolant is kept in Q2.16 sample units (reset 1.0). For each new sample p decreases by 1.0, and while
p < 1.0 an interpolant is computed at mu = p between x(0) and x(1), and p increases by step = 1.0 + w. The
basepoint index and fractional interval thus follow equations 5.19 and 5.20 of the thesis.

The cubic Lagrange interpolator is evaluated in the Farrow form of equation 5.26, with mu15 = p[15:1]:

* a3 = sat16(x(2) - x(-1) + 3 (x(0) - x(1))), v3 = requant(a3 10923, 16, 16) (10923 = 2^16 / 6);
* v2 = requant(x(-1) + x(1) - 2 x(0), 1, 16);
* a1 = sat16(6 x(1) - 3 x(0) - 2 x(-1) - x(2)), v1 = requant(a1 10923, 16, 16);
* h = sat16(round_half_up_shift(v3 mu15, 15) + v2), h = sat16(round_half_up_shift(h mu15, 15) + v1),
  z = sat16(round_half_up_shift(h mu15, 15) + x(0)).

Interpolants are numbered 0 to 3 within a bit. Integrate-and-dump forms the bit sum S (interpolants 0 to 3)
and the mid sum M (interpolants 2 and 3 of the previous bit and 0 and 1 of this one), both 18 bits. After
interpolant 3 the bit is decided (1 when S >= 0) and the Gardner error is taken on the mid sum, with the two
bit sums replaced by their signs:

* m = requant(M, 2, 16);
* e = m if the bit changed from >= 0 to < 0, sat16(-m) if it changed from < 0 to >= 0, else 0;
* proportional = requant(e KP, 4, 16), integral = sat16(integral + round_half_up_shift(e KI, 10));
* w = sat16(proportional + integral), limited to +-16384 (a quarter sample).

After reset the previous bit counts as >= 0. The new step applies from the interpolant after the one that
completed the bit. The recommended KP = 0x60 moves the timing by about 0.37 of the error at each transition.

Bit lock uses the eye opening at transitions. With s = requant(S, 2, 16), a transition gives
q = requant(3 s^2 - 16 e^2, 12, 16) and B = sat16(B + requant(q - B, 3, 16)), reset 0. ``bit_lock`` is 0 while
``costas_lock`` is 0, sets when B >= 256 and clears when B < -256. The datapath forms q as
requant(floor(3 s^2 / 16) - e^2, 8, 16), which is exactly equal and keeps every intermediate value within
33 bits.

Words
-----

Packing starts with the bit whose decision raises ``bit_lock``. Bits shift in MSB first, so the first
received bit of a word is bit 15. When ``bit_lock`` falls, the partial word is dropped and packing restarts
at the next rise. A completed word is issued with the next decimated sample: ``word_valid`` is high for one
clock, the clock after the ``bb_valid`` of sample n with n mod 64 = 63, and ``word`` holds the word from
then until the next word. The model reports each word with that sample number.

The Costas loop locks at either 0 or 180 degrees, so every bit of a stream may come out inverted, and the
word boundaries fall anywhere in the bit stream. The command decoder resolves both from the CLTU start
sequence, which it searches bit by bit and accepts in either polarity. The demodulator does no differential
decoding.

Performance
-----------

``model/tests/test_tc.py`` runs the model on random bits at both subcarriers and at 4000, 2000 and 500 bit/s
with white noise at Eb/N0 = 10 dB, a subcarrier phase of 1.1 rad, a bit offset of 0.37 bit (the first bit
starts 0.37 bit after the first sample) and 30 ppm of frequency offset on subcarrier and bit rate, with the
recommended gains.

.. list-table:: Settling time (bits to bit lock) and errors after lock, 120 bits, Eb/N0 10 dB
   :header-rows: 1

   * - subcarrier
     - 4000 bit/s
     - 2000 bit/s
     - 500 bit/s
   * - 16 kHz, seed 1
     - 20 (1 error)
     - 24
     - 10
   * - 16 kHz, seed 2
     - 12
     - 12
     - 12
   * - 8 kHz, seed 1
     - 6
     - 4
     - 2
   * - 8 kHz, seed 2
     - 7
     - 25
     - 30

Every case in the table locks within 30 bits. Noise-free at the same conditions, bit lock comes after 2
to 8 bits over 12 random bit patterns per case (``test_noise_free_lock``). At 16 kHz and 2000 bit/s
with 6,800 LSB of subcarrier on ``bb_q``, a subcarrier phase of 6.150 rad and a bit offset of 0.054 bit,
noise-free, Costas lock comes within the first bit and, for the bits of ``test_slow_lock``, bit lock
after 46 bits. The arm amplitude is normalized, so the same gains work from about 300 to 12,000 LSB of
subcarrier amplitude on ``bb_q``.

Verification and implementation
-------------------------------

``tests/unit/run_tc_demod.sh`` runs the RTL in Verilator against the model on seven cases and requires every
word and its issue sample to match. The cases are 16 kHz at 4000 bit/s and 8 kHz at 2000 bit/s with noise,
16 kHz at 500 bit/s noise-free, 16 kHz at 4000 bit/s with a reset between two baseband samples 1,017
samples after the second word, and three with the clock stopped through the resets as ``tc_clk`` is at the
top level (200 bits at 16 kHz and 4000 bit/s, 80 bits at 8 kHz and 2000 bit/s, and a reset between words). After that reset the expected words come from a new model started at the
next sample, so the case checks that a reset restarts the decimator on a new block grid and clears the loops
and the word packing.

Trial synthesis against the slow Liberty (1.08 V, 125 C) and static timing at 6.54 ns (7.142 ns less
0.6 ns) give the figures below. With parallel-prefix adders the worst path is the first multiplier stage
(a 16 x 8 partial product), followed by the sine lookup and the adder stage. With ripple-carry adders the
first multiplier stage only just fits, so the unit relies on synthesis building fast adders.

.. list-table:: Trial synthesis, slow corner
   :header-rows: 1

   * - adders
     - cells
     - flip-flops
     - worst slack at 6.54 ns
   * - parallel prefix
     - 4,995
     - 700
     - +0.95 ns
   * - ripple carry
     - 4,888
     - 700
     - +0.01 ns
