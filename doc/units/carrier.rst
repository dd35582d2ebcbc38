Carrier NCO and carrier loop
============================

The carrier loop locks the NCO to the residual carrier of the uplink. ``carrier_nco`` holds the 40-bit
frequency word F and the phase accumulator whose top 12 bits drive the front end's mixer. ``carrier_loop``
takes each baseband sample, measures the phase error, runs a third-order loop filter and hands the NCO one
correction per sample. While no carrier is found it sweeps F over the Doppler range, and a lock detector
stops the sweep once the carrier sits on +I. The loop is type 3, so it follows a constant Doppler rate
with no steady phase error, and a rate aid from software takes most of that rate off the loop.

NCO
---

F is signed two's complement, 40 bits, 140 MHz / 2^40 = 127.3 uHz per LSB. The phase accumulator P adds F
on every clock and wraps, and ``nco_phase`` is P[39:28], truncated. The mixer rotates by minus that phase,
so a positive F removes a positive carrier offset.

The rate input is signed Q8.24 in F LSBs per clock. A rate accumulator with a 24-bit fraction adds it on
every clock and passes the whole LSBs to F one clock later:

* ``sum = fraction + rate`` (33 bits signed, fraction unsigned),
* ``step <= sum >> 24`` (9 bits signed, arithmetic shift) and ``fraction <= sum mod 2^24``.

One rate LSB is a ramp of 1.06 mHz/s, and the largest rate, 0x7FFFFFFF, is 2.28 MHz/s. Every edge updates F
with load before hold:

``F <= f_load ? f_load_value : f_hold ? F : F + step + (correction_valid ? correction : 0)``

The sum wraps at 40 bits. It is built as a 3:2 compressor of F, the sign-extended step and the
sign-extended correction, followed by one carry-propagate adder, and it closes in one clock with no
multicycle exception. The rate accumulator and P keep running during hold and load, and a correction that
arrives during hold is dropped. ``correction`` is 32 bits (CW = 32).

Phase detector
--------------

The detector is ``e = bb_q``, 16 bits signed. With the carrier at phase error phi and amplitude A on the
baseband, ``bb_q = A sin(phi)``, and the loop drives it to zero with the carrier on +I. The loop uses Q alone
because it has a single stable point: Q x sign(I) would also hold the carrier on -I, where the turnaround
and the telecommand would see an inverted carrier. Normalizing by I would need a divider and blows up
during acquisition when I averages zero. The price is that the loop gain is proportional to A, so the gains
below are computed for the measured amplitude, which the lock detector reports as ``lock_level`` once
locked. The telecommand and ranging sidebands lie at 8 kHz and above, outside every bandwidth that the
narrow loops use.

Loop filter
-----------

The filter is written in incremental form, because F itself integrates the corrections. With the sample
index n:

* ``d[n] = e[n] - e[n-1]`` (17 bits),
* ``S[n] = I2[n-1] + residue[n-1] + K1 d[n] + K2 e[n]``,
* ``correction[n] = floor(S[n])`` in F LSBs, ``residue[n] = S[n] - floor(S[n])``,
* ``I2[n] = sat(I2[n-1] + K3 e[n])``.

The frequency word then follows ``F = K1 e + sum(K2 e + I2)``, the proportional, integral and double
integral paths of a third-order loop, with I2 as the filter's own integrator and F as the second. Nothing
is rounded away on the way into F. The fraction of S below F's LSB stays in the residue and enters the next
sum, so a narrow loop whose integral path moves F by much less than an LSB per sample still keeps its full
integral action. ``loop_enable`` low clears e[n-1], S, the residue and I2 in its first clock and holds
them at zero, and stops the corrections, so a loop that is enabled again starts from zero. A sample whose
``bb_valid`` clock came before ``loop_enable`` rose gives a zero correction.

.. list-table:: Filter formats
   :header-rows: 1

   * - quantity
     - format
     - note
   * - e, d
     - 16 and 17 bits signed
     - d is exact
   * - product p = mantissa x (d or e)
     - 27 bits signed
     - exact
   * - each term K x (d or e)
     - 2^-48 F LSB
     - round half up of p x 2^(E - shift), no saturation needed
   * - S, its residue
     - 80 bits signed, 48 fraction bits
     - the integer part stays within 32 bits for every gain and input
   * - I2
     - 60 bits signed, 48 fraction bits (F LSBs per sample)
     - saturates at +-2^11 LSB per sample (+-4.5 MHz/s)
   * - correction
     - 32 bits signed
     - the integer part of S, at most 2^31 - 2^20 in magnitude

The bound on S holds because the largest K1 term is 1023 x 2^5 x 65,535 = 2^31 - 2^21, and the K2 term, I2
and the residue together stay below 2^20.

Gains
-----

Each 16-bit register holds a 10-bit unsigned mantissa in bits [9:0] and a 6-bit shift in bits [15:10]:

``K = mantissa x 2^(E - shift)``, with E = 5 for K1, -6 for K2 and -18 for K3.

Shift 0 gives the largest gain of each path (1023 x 32, 1023 / 64 and 1023 / 2^18). The design takes the closed
loop with the characteristic polynomial (s^2 + 2 zeta w s + w^2)(s + w), so a = 1 + 2 zeta and the noise
bandwidth is ``B_L = w a (a^2 + a - 1) / (4 (a^2 - 1))``. With the update period T = 8 / 140 MHz, the carrier
amplitude A in baseband LSBs and kappa = 2 pi 140 MHz / 2^40 rad/s per F LSB, the gains are:

* ``K1 = a w / (kappa A)``,
* ``K2 = a w^2 T / (kappa A)``,
* ``K3 = w^3 T^2 / (kappa A)``.

For zeta = 0.7, a = 2.4 and B_L = 0.9025 w. The register word takes the largest mantissa that fits, so each
gain is kept to 0.1% or better. The words cover 2B_L from 20 Hz to 20 kHz for A from 2,000 to 32,000. K1
needs 2^14 at most, K2 2^3.4 and K3 2^-8.5, and the narrowest K3, 2^-42, still has a full 10-bit mantissa.
Because B_L T is below 2 x 10^-3 over this range, the continuous-time formulas hold, and the one-sample
delay of the loop costs less than 1 degree of phase margin at 20 kHz. The model computes the words with
``loop_gains(two_bl, damping, amplitude)``.

.. list-table:: Gain words for A = 8,000 (an ADC carrier of 1,000 LSB peak) and zeta = 0.7
   :header-rows: 1

   * - 2B_L
     - w (rad/s)
     - K1
     - K2
     - K3
   * - 20 Hz
     - 11.08
     - 0x3214
     - 0x5AC2
     - 0x830D
   * - 100 Hz
     - 55.40
     - 0x2A99
     - 0x4628
     - 0x66FB
   * - 1 kHz
     - 554.0
     - 0x1F3F
     - 0x2F5E
     - 0x3EE9
   * - 5 kHz
     - 2,770
     - 0x1207
     - 0x1AA1
     - 0x22D8
   * - 20 kHz
     - 11,080
     - 0x0A07
     - 0x0AA1
     - 0x0AD8

Schedule and latency
--------------------

One shared multiplier forms the three products. It takes two clocks, a 17 x 10 product split into two
17 x 5 slices and their sum, and a barrel shifter places each product at 2^54 and moves it right by
``shift`` plus 0, 11 or 23 for K1, K2 and K3. The bit that falls off at the last position is the rounding
carry of the following adder. Clock k below is the k-th clock after the one in which ``bb_valid`` is high,
so that edge k ends clock k - 1.

.. list-table:: Sample schedule
   :header-rows: 1

   * - edge
     - phase detector and multiplier
     - shifter
     - accumulator
   * - 1
     - e and d registered (phase detector)
     -
     -
   * - 2
     - K1 x d, first half
     -
     -
   * - 3
     - K1 x d, second half; K2 x e, first half
     -
     -
   * - 4
     - K2 x e, second half; K3 x e, first half
     - K1 term
     -
   * - 5
     - K3 x e, second half
     - K2 term
     - S = I2 + residue + K1 term
   * - 6
     -
     - K3 term
     - S = S + K2 term
   * - 7
     -
     -
     - correction and ``correction_valid`` registered (present); I2 = sat(I2 + K3 term)
   * - 8
     -
     -
     - F takes the correction; a pending sweep hand-over enters I2

The loop filter occupies edges 2 to 6. From the edge at which the CIC output register takes a sample to
the edge at which F takes its correction there are exactly 8 clocks: 1 for the phase detector, 5 for the
loop filter, 1 to present the correction and 1 for F. ``correction_valid`` is high in the seventh clock
after the ``bb_valid`` clock, exactly when ``loop_enable`` was high in the sixth, and an assertion in
``carrier_loop`` checks that relation on every clock from the seventh clock after reset. The schedule needs
``bb_valid`` at most once in 8 clocks, as the front end gives it.

A gain written while LOOP_EN is set is used from the next sample. The sample in progress may use either value,
or the old mantissa with the new shift.

Acquisition sweep
-----------------

``sweeping`` is a flop loaded with ``sweep_enable`` AND NOT ``locked``. While it is high, ``rate`` is
+SWEEP_RATE or -SWEEP_RATE, and otherwise ``rate`` is RATE_AID. Both are registered, so ``rate`` follows
``sweeping`` one clock later. SWEEP_RATE is unsigned, and a value with bit 31 set acts as 0x7FFFFFFF. The
direction starts upward after reset. While sweeping, it turns downward in the clock after F >= +SWEEP_LIMIT
and upward in the clock after F <= -SWEEP_LIMIT. A turn only reverses a sweep that runs toward the limit
reached, so with SWEEP_LIMIT = 0 at F = 0 the direction changes on every clock. SWEEP_LIMIT is unsigned
F LSBs, so 0x75075075 is 250 kHz, and a few clocks of overshoot beyond it are normal. The sweep runs with the
loop closed, and only lock stops it.

A type-3 loop that has caught the carrier during the sweep tracks the sweep with its own integrator, so I2
holds minus the sweep rate. If the sweep simply stopped, the loop would see a rate step of the full sweep
rate. When ``sweeping`` falls, the loop therefore hands the sweep rate over to I2 at the next edge 8 of the
sample schedule. The hand-over adds SWEEP_RATE as it stands at that edge, signed by the direction after the
edge at which ``sweeping`` fell, as 8 x SWEEP_RATE / 2^24 F LSB per sample. F then continues as if the sweep
had gone on, apart from the few clocks between the rate change and the hand-over (less than one F LSB at
500 Hz/s), and the integrator settles to the true Doppler rate without a transient. Clearing ``loop_enable``
cancels a pending hand-over.

Lock detector
-------------

The detector averages ``bb_i`` over windows of 2^(LOCK_WINDOW + 6) samples, from 64 samples (3.7 us) to
2^21 samples (120 ms). A window much longer than 1/B_L is needed so that a carrier beating slowly past the
NCO does not average high. The edge that takes the last sample of a window completes its sum (37 bits).
The next edge loads ``lock_level``, 16 bits signed, with the sum rounded half up, shifted right by
LOCK_WINDOW + 6 and saturated to 16 bits, and the edge after that updates ``locked``. It is set when ``lock_level >= LOCK_THRESH``
and, once set, stays while ``lock_level >= floor(LOCK_THRESH / 2)``. LOCK_THRESH is unsigned, so 0 locks on
any level that is not negative and a value above 32,767 never locks. A window that is shortened while it
runs ends at the next sample. It holds more than 2^(LOCK_WINDOW + 6) samples, so its level can lie outside
16 bits, and it then reads 32,767 or -32,768.

``lock_restart`` clears ``locked``, the sample count and the window sum and cancels a pending level, so a
new window starts with the next sample and the sweep resumes in the following clock if it is enabled. It
stays high until an edge reaches ``rx_clk``, so a standby exit with CTRL.RX_EN clear restarts the detector
at the first edge after RX_EN is set again, and the lock flag that the registers and the turnaround see is
``locked`` with ``lock_restart`` low. The
lock detector and the sweep run whether the loop is enabled or not.

Acquisition results
-------------------

``simulate_loop`` in the model closes the loop at the sample rate with the exact filter, sweep and lock
arithmetic. It rotates an ideal carrier by the NCO phase at each sample, adds white noise, rounds to
16 bits, and leaves out the timing within a sample and the fixed delay of the front end. Both runs below use
A = 8,000 with noise of 2,000 LSB rms on I and Q, a 200 kHz carrier and a lock threshold of 6,400 (0.8 A).
They are tests in ``model/tests/test_carrier.py``.

.. list-table:: Acquisition
   :header-rows: 1

   * - setting
     - 2B_L = 100 Hz
     - 2B_L = 5 kHz (bench setting)
   * - gains K1, K2, K3
     - 0x2A99, 0x4628, 0x66FB
     - 0x1207, 0x1AA1, 0x22D8
   * - sweep rate
     - 500 Hz/s (0x00072E34)
     - 1 MHz/s (0x3818F7DC)
   * - F at the start
     - 199.9 kHz (1,569,945,531)
     - 195 kHz (1,531,462,624)
   * - LOCK_WINDOW
     - 11 (7.5 ms)
     - 7 (0.47 ms)
   * - lock declared
     - 82 ms after the start
     - 4.2 ms (590,000 clocks)
   * - largest phase error after lock
     - 1.04 rad
     - 0.55 rad

The 100 Hz loop pulls the carrier in once the sweep has come within about 20 Hz of it, rings through a
pull-in transient of about 1 rad with the sweep already stopped, and is within 0.15 rad 0.22 s after the
start. That run starts 100 Hz below the carrier so that it finishes in about 20 s of Python. The wide setting acquires in
about 1.2 million clocks and is meant for the RTL testbench. With a 250 kHz limit a full sweep at
500 Hz/s would take 1,000 s, which is why acquisition at that bandwidth relies on the Doppler prediction
through F_LOAD.

Implementation
--------------

``carrier_nco`` is about 1,100 cells and ``carrier_loop`` about 6,200 cells, of them 484 flops, in a trial
synthesis of each module alone at the slow corner. The loop is larger than planned, mostly through the
81-bit shifter, the 80-bit accumulator and the 60-bit integrator that the 48-bit residue fraction needs.
The trial netlists, timed without wires against the 7.142 ns period less 0.6 ns, met setup with 1.19 ns of
slack on the F update (from the step register through the compressor and adder into F) and, after sizing,
with 0.91 ns in the loop (SWEEP_RATE through the hand-over into I2). Before sizing the loop's accumulator
missed by 1.2 ns, so it is the path to watch in the block's synthesis.
