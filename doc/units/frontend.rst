Front end
=========

``frontend`` turns the 140 MS/s ADC samples of the 105 MHz IF into complex baseband samples at
17.5 MS/s. Every ADC sample is multiplied by a complex rotation from a sine table. The rotation carries a
quarter turn per clock, which brings the IF to zero frequency, and the negated carrier NCO phase, which
removes the Doppler offset. A hold interpolator then restores the I or Q sample that bandpass sampling
leaves out, and a fourth-order CIC filter decimates by 8 and rounds to 16-bit I and Q. The unit has no
configuration and runs on ``rx_clk``.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rx_clk`` and ``core_reset_n``, asynchronous active-low reset
   * - ``adc_data``
     - in
     - 12
     - ADC sample, two's complement, registered with no logic in front
   * - ``nco_phase``
     - in
     - 12
     - carrier NCO phase, top 12 bits of the phase accumulator
   * - ``bb_valid``
     - out
     - 1
     - one-clock pulse, once in every 8 clocks
   * - ``bb_i``, ``bb_q``
     - out
     - 16
     - baseband sample, two's complement, held between pulses

Bandpass sampling
-----------------

The sample rate is four times the IF divided by an odd number, fs = 4 f_IF / (2K + 1), as chosen in the
BPSK telecommand demodulator thesis (C. G. de Figueredo, *Demodulador BPSK Completamente Digital com
Portadora Suprimida para Telecomando de Satélites*, Universidade Federal do Ceará, 2015), section 3.1.
Here f_IF = 105 MHz and fs = 140 MHz, so K = 1 and the IF carrier advances by 3/2 pi, that is by -pi/2,
per sample. A carrier with a residual offset f and phase phi gives

   s[n] = A cos(-pi n / 2 + w n + phi),  w = 2 pi f / fs.

Multiplying by the sequence 1, j, -1, -j (a quarter turn per clock) gives the baseband signal
a = A exp(j (w n + phi)) on one component and nothing on the other: even samples carry I = Re(a)
and odd samples carry Q = Im(a), with the sign pattern +, +, -, - of the thesis' p[n]. The thesis derives
the same split for its K = 3, whose carrier step 7/2 pi is the same angle. Each component therefore
misses every second sample. A positive offset f (IF above 105 MHz) appears at +f in baseband.

Rotation
--------

The unit folds the quarter-turn sequence and the NCO rotation into one table address, so the sample is
multiplied once by a complex coefficient and needs no sign step of its own. For the sample registered at
clock edge n (edges counted from 1 after reset release), with the ``nco_phase`` value registered at the
same edge, the table address is

   u = (4095 - nco_phase + 1024 (n mod 4)) mod 4096

and the mixer output is

   m_I[n] = round(s[n] C(u) / 2^9),  m_Q[n] = round(s[n] S(u) / 2^9)

with round = round half up. The coefficients are

   C(u) = round(2047 cos(2 pi (u + 0.5) / 4096)),  S(u) = round(2047 sin(2 pi (u + 0.5) / 4096)),

12-bit signed, at most 2047 in magnitude. The angle of u + 0.5 is -(nco_phase + 0.5) LSB plus n quarter
turns, so the mixer rotates by the negated phase and removes a positive frequency word F. The half-LSB
offset centres the table on the phase that the NCO's truncation to 12 bits throws away (on average half an
LSB), and it makes the table exactly symmetric, so no entry reaches zero or more than 2047.

The table is a quarter wave Q[k] = round(2047 sin(2 pi (k + 0.5) / 4096)) for k = 0 to 1023, and C and S
follow from Q by the quadrant u[11:10] and the index r = u[9:0]:

.. list-table:: Table quadrants
   :header-rows: 1

   * - u[11:10]
     - C(u)
     - S(u)
   * - 0
     - Q[1023 - r]
     - Q[r]
   * - 1
     - -Q[r]
     - Q[1023 - r]
   * - 2
     - -Q[1023 - r]
     - -Q[r]
   * - 3
     - Q[r]
     - -Q[1023 - r]

The RTL stores one octant, 512 words of the pair (Q[a], Q[1023 - a]) with 11 bits each, addressed by
r[8:0], or by its complement when r[9] is set, so one read gives both the sine and the cosine. The
generator ``model/gen_sine_table.py`` writes ``rtl/frontend_sine_table.sv`` from the model's table. No
entry lies within 10^-4 of a rounding tie, so the table does not depend on the floating-point library.

The product s C(u) lies within +/-4,192,256, so m lies within +/-8,188 and fits 14 bits without
saturation.

Hold interpolator
-----------------

The missing I or Q sample takes the value of the previous one, the first interpolation technique of the
thesis, section 3.2 (its equations 3.11 to 3.13). The unit applies it after the rotation, as the two-tap filter

   y[n] = m[n] + m[n - 1]   (taps 1, 1, no rounding, 15 bits, at most +/-16,376),

so each sample is derotated with the NCO phase of its own clock. With a constant NCO phase this equals
the thesis' interpolator followed by the rotation, and it needs two multipliers instead of four.

The interpolator also realigns I and Q in time. Without it, I and Q of one output come from samples one
clock apart, which shows up as an image of a tone at f at fs/2 - f in the rotated stream. The hold puts a
zero at fs/2, and both components see the same filter, so both are delayed by half a clock and stay in
quadrature. The thesis' second technique (section 3.3) sets the missing sample to zero instead. It halves
the gain and leaves the image to the CIC alone, so the unit does not use it. For a tone at offset f the image
at the interpolator output is tan(pi f / fs) of the tone:

.. list-table:: Image rejection
   :header-rows: 1

   * - offset f
     - image at the interpolator
     - image after the CIC
   * - 250 kHz
     - -45.0 dB
     - -225 dB
   * - 1 MHz
     - -33.0 dB
     - -165 dB
   * - 2 MHz
     - -27.0 dB
     - -135 dB

The CIC has its own zero at fs/2, where the image sits, and multiplies the rejection by
tan(pi f / fs)^4, so after decimation the image is far below the quantization floor of the output
(below -90 dB in the model tests). The tone comes out of the interpolator with amplitude
A 2047 cos(pi f / fs) / 2^9 on each component, with I and Q equal within 0.2% and 90 degrees apart
within 0.2 degrees.

CIC decimator
-------------

The CIC has order N = 4, decimation R = 8 and differential delay 1, with transfer function
((1 - z^-8) / (1 - z^-1))^4 and DC gain 8^4 = 4,096. Its registers are 27 bits wide, the 15-bit input plus
N log2(R) = 12 bits of growth, and all its additions wrap. Four integrators run on every clock, each a
register that adds the previous stage's register. The four comb stages of each channel share one
subtractor and a working register W. In slot 0, W takes the last integrator. In each of slots 1 to 4, W
takes W minus the oldest of four delay registers, and the old W enters the delay line at the other end,
so each comb stage meets its own delay from the previous output sample. In slot 5 the output register
takes W rounded to 16 bits,

   bb = round(W / 2^11)   (round half up).

Because every CIC coefficient is positive and they sum to 4,096, W stays within 16,376 x 4,096 =
67,076,096, below 2^26, so the 27-bit result is exact and bb lies within +/-32,752. The rounding never
saturates, and the RTL carries no saturation logic.

.. list-table:: Register widths
   :header-rows: 1

   * - register
     - width
     - format
   * - ADC sample, table coefficients C and S
     - 12
     - signed
   * - partial products (12 x 7 and 12 x 6)
     - 18
     - signed
   * - mixer output m
     - 14
     - signed, LSB = 2^9 of the product
   * - interpolator output y
     - 15
     - signed
   * - integrators, combs, comb delays
     - 27
     - signed, wrapping
   * - ``bb_i``, ``bb_q``
     - 16
     - signed, LSB = 2^11 of the CIC output

Gain
----

A carrier of amplitude A LSBs at the ADC comes out with amplitude

   abs(bb) = A x 2047 / 256 x D(f) = 7.996 A D(f),

where f is the residual offset after the NCO and D(f) = (sin(4 w) / (8 sin(w / 2)))^4 is the CIC droop.
A full-scale carrier (A = 2047) that the NCO has brought to zero frequency gives abs(bb) = 16,368, half of the
16-bit range. The other half is headroom for noise and modulation. The droop is -0.01 dB at 250 kHz,
-0.18 dB at 1 MHz and -0.74 dB at 2 MHz. Signals near 15.5 MHz, which alias onto 2 MHz, are attenuated by
71 dB.

The rounding of the products to 14 bits adds noise at 1/16 of an ADC LSB, which is negligible.

Clock alignment and latency
---------------------------

The sample registered from ``adc_data`` at edge n meets the ``nco_phase`` value registered at the same
edge (D = 0). A three-bit slot counter, reset to 0, counts every clock, so it holds n mod 8 after edge n,
and its two low bits give the quarter turn of the sample registered at that edge.

.. list-table:: Pipeline
   :header-rows: 1

   * - edge
     - register
   * - n
     - ADC sample, NCO phase, slot counter
   * - n + 1
     - octant table word, quadrant and half bit
   * - n + 2
     - signed C and S
   * - n + 3
     - partial products, low six coefficient bits unsigned and high six signed
   * - n + 4
     - mixer output m (sum of the partial products, rounded)
   * - n + 5
     - interpolator output y
   * - n + 6 to n + 9
     - integrators 1 to 4
   * - slot 0 to slot 4
     - comb working register and delays
   * - slot 5
     - ``bb_i``, ``bb_q``, ``bb_valid``

In this table, slot k is the edge at which the counter holds k before the edge.

``bb_valid`` is 1 after edges 6, 14, 22 and so on from reset release, exactly once in every 8 clocks, and
``bb_i`` and ``bb_q`` hold their value until the next pulse. The baseband sample taken at edge e is
exactly

   bb(e) = round( sum over k = 0..28 of c_k y[e - 15 - k] / 2^11 ),

where c_k are the coefficients of (1 + z^-1 + ... + z^-7)^4 and samples before reset release count as
zero. The newest ADC sample in it was registered 15 clocks earlier. A reset clears every register,
including the slot counter.

Implementation
--------------

Each real product is split into two registered partial products, by the low six bits of the coefficient
(unsigned) and by the high six bits (signed), and the next stage adds them with the rounding constant.
The comb control (load, step, output) is decoded from the slot counter one clock ahead into flops,
because it enables about 300 registers. Every flop has an asynchronous reset.

The model ``model/xpdr_model/frontend.py`` holds the same registers and steps once per clock, and
``model/xpdr_model/signal.py`` generates ADC samples of a modulated IF carrier for tests.
``tests/unit/run_frontend.sh`` compares the RTL with the model clock by clock over about 17,600 clocks:
a carrier with telecommand, ranging and noise under a sweeping NCO, a full-scale carrier, NCO phases that
drive the CIC to +/-32,752, random samples and phases, and two resets in mid-stream.

Synthesis of the unit alone at the slow corner (1.08 V, 125 C) with a 6.542 ns clock (7.142 ns less
0.6 ns margin), with buffering of high-fanout nets but no placement, meets timing with +0.29 ns of slack.
The worst path is the partial-product stage of the multiplier, and the unit has about 5,100 cells, 766 of
them flops.
