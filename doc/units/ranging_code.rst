Ranging code generator
======================

``ranging_code`` regenerates the PN ranging code of the CCSDS Recommended Standard *Pseudo-Noise (PN)
Ranging Systems*. The code is built from a range clock C1 of length 2 and five components C2 to C6 of
lengths 7, 11, 15, 19 and 23. Each of them sits in its own rotating register, so the 77 register bits are at the same time the replicas of the 77 code phases that the
correlator needs. A chip NCO, advanced once per baseband sample and aided by the carrier frequency word,
decides when the registers rotate. The unit also forms the regenerated chip for the modulator.

Code components
---------------

The components, chip 0 first, with ``+`` for +1 and ``-`` for -1, are:

.. list-table:: Code components
   :header-rows: 1

   * - component
     - length
     - chips 0 to L-1
   * - C1 (range clock)
     - 2
     - ``+-``
   * - C2
     - 7
     - ``+++--+-``
   * - C3
     - 11
     - ``+++---+-++-``
   * - C4
     - 15
     - ``++++---+--++-+-``
   * - C5
     - 19
     - ``++++-+-+----++-++--``
   * - C6
     - 23
     - ``+++++-+-++--++--+-+----``

The code chip is the sign of a weighted vote of the components at the same chip index. T4B uses
sign(4 C1 + C2 - C3 - C4 + C5 - C6) and T2B uses sign(2 C1 + C2 - C3 - C4 + C5 - C6). The sum is always
odd, so it is never zero. The code repeats every 2 x 7 x 11 x 15 x 19 x 23 = 1,009,470 chips. ``code_t2b``
selects T2B, and T4B is the default.

The sequences and the vote signs above were typed in from the standard. Its text was not at hand, so they
have not been checked against it, and neither has the section of the standard that defines them. The model
tests in ``model/tests/test_ranging_standard.py`` check what can be checked without it. The reset constants
of the RTL hold the same chips as the table, and the RTL's vote equals sign(v C1 + C2 - C3 - C4 + C5 - C6)
with v = 4 and v = 2 for all 64 combinations of chips. Each of C2 to C6 has one more +1 than -1 and a
periodic autocorrelation of -1 at every shift but zero. No single wrong chip keeps both properties, so a
mistyped chip would show, but a component that is shifted or reversed as a whole would not.

Over one code period the T4B code correlates with the range clock by 0.9387 and with each of C2, -C3, -C4,
C5 and -C6 by 0.0613. For T2B the figures are 0.6274 and 0.2447, 0.2481, 0.2490, 0.2492, 0.2496. They depend
on the vote signs and on how many chips of each sign every component has, but not on the order of the chips.
If they were compared with the figures of the CCSDS Informational Report *Pseudo-Noise (PN) Ranging Systems*,
the T2B figures would fix the vote signs except for a change of all five at once, and the
T4B figures would fix them less. The order of the chips would stay unchecked.

In hardware a chip of -1 is a 1 bit and +1 is a 0 bit, on the replicas and on ``mod_range_chip`` alike.

Rotating registers and replicas
-------------------------------

Component n has a register R_n of L_n bits. Bit p of it is the replica of phase p of that component. When
the register holds chip index s of the component in bit 0, bit p holds chip (s + p) mod L_n. One chip step
moves every bit down by one position (bit p takes bit p + 1, bit 0 wraps to the top), which advances s by
one. After reset every register holds chip 0 in bit 0.

.. list-table:: Replica bits
   :header-rows: 1

   * - ``replica`` bits
     - content
   * - [1:0]
     - R1[1:0], range clock phases 0 and 1
   * - [8:2]
     - R2[6:0]
   * - [19:9]
     - R3[10:0]
   * - [34:20]
     - R4[14:0]
   * - [53:35]
     - R5[18:0]
   * - [76:54]
     - R6[22:0]
   * - [77]
     - quadrature range clock, see below

The correlator accumulates every phase with acc += replica ? -sample : +sample. A peak at phase p of
component n means that the received component runs p chips ahead of phase 0 of the unit's generator.

Chip NCO and carrier aiding
---------------------------

The chip NCO is a 32-bit unsigned phase. One chip is 2^32 units. Once per baseband sample it advances by

``inc = (chip_rate + round_half_up_shift(F * chip_aid, 31)) mod 2^32``

where F is ``f_word`` (signed, 40 bits) and ``chip_aid`` is unsigned. When the addition of ``inc`` carries
out of bit 31, the six registers take one chip step. ``chip_rate`` is the nominal chip rate in NCO units per
sample, chip_rate = f_chip / 17.5 MHz x 2^32, and must stay below 2^32 together with the aid, so that at most
one chip step happens per sample.

The aid term makes the chip rate follow the carrier Doppler. A carrier offset F (Hz = F x 140 MHz / 2^40)
shifts the chip rate by F_Hz x f_chip / f_up, where f_up is the uplink carrier that F tracks. Converted to
NCO units per sample that is F x (f_chip / f_up) / 32, so

``chip_aid = round(f_chip / f_up x 2^26)``.

The largest ratio that 16 bits hold is 65,535 / 2^26 = 9.77e-4, and the resolution of the ratio is
1.5e-8. For the X-band turnaround case with f_up = 7,175 MHz and f_chip = 2.069 Mchip/s the registers take
``chip_rate`` = 507,787,848 and ``chip_aid`` = 19,352 (ratio 2.8836e-4). A Doppler offset of +250 kHz,
F = 1,963,413,621, then adds 17,693 NCO units per sample, which is 72.09 chip/s, against an exact value of
72.09 chip/s.

The product F x ``chip_aid`` is formed by a radix-4 shift-and-add over the 8 clocks of a sample period. Its
accumulator starts at chip_rate x 2^31 + 2^30, so that bits [62:31] of the finished sum are ``inc`` with the
rounding and the nominal rate already added.

Quadrature replica and timing detector
--------------------------------------

Replica bit 77 is the range clock delayed by half a chip. Let s be the chip index in R1[0] and let the
fractional chip phase of the same sample be the chip NCO phase that produced the last chip step (its MSB
tells whether the sample lies in the first or second half of the chip). In the second half (MSB = 1) the
delayed range clock is still chip s, so bit 77 = R1[0]. In the first half (MSB = 0) it is chip s - 1, which
for a range clock of period 2 is the inverse, so bit 77 = NOT R1[0]. In short, bit 77 = R1[0] XNOR MSB.

The range clock is a square wave of period two chips, so its correlation with a copy delayed by d chips is
``1 - 2 abs(d)`` for ``abs(d) <= 1``. Let the received range clock lag the unit's phase 0 by tau chips. The correlation Z0 of phase 0
is ``1 - 2 abs(tau)``, and the correlation Z77 of the quadrature replica is ``2 tau`` for ``abs(tau) <= 1/2``. Z77 is therefore
zero when the regenerated chip is aligned. When Z77 has the sign of Z0, the received code lags, and the chip
NCO must be retarded (a lower ``chip_rate`` for a while). When the signs differ it must be advanced. For small
errors tau = Z77 / (2 Z0) chips. Both sums come from the same bank, so the carrier phase and the signal
amplitude cancel in the ratio.

Loading phases
--------------

A ``phase_load`` pulse advances each register by the phase found for it, so that phase 0 of the generator
lines up with the received code. The amounts are packed in ``load_phases``:

.. list-table:: ``load_phases`` packing
   :header-rows: 1

   * - bits
     - component
     - steps
   * - [0]
     - C1
     - 0 to 1
   * - [3:1]
     - C2
     - 0 to 6
   * - [7:4]
     - C3
     - 0 to 10
   * - [11:8]
     - C4
     - 0 to 14
   * - [16:12]
     - C5
     - 0 to 18
   * - [21:17]
     - C6
     - 0 to 22

A field value v advances its register by v mod L_n chips, so a value above L_n - 1 is legal and wraps. The
unit latches ``load_phases`` in the clock of the pulse and applies it at the next ``bb_valid`` edge, together
with the chip step of that edge if there is one. A pulse in the ``bb_valid`` clock itself is applied at that
edge. When several pulses fall in one sample period, the last one counts.

Timing
------

All state changes at the clock edge that ends a clock with ``bb_valid`` = 1 (the sample edge), apart from the
chip NCO phase, which updates one clock later. Let sample n be presented in clock t_n.

.. list-table:: Pipeline
   :header-rows: 1

   * - edge
     - action
   * - end of t_n
     - take F, ``chip_rate`` and ``chip_aid`` of clock t_n; load ``inc`` from the product of sample n - 1;
       rotate the registers by the chip step decided at t_(n-1) + 1 plus a pending load; set bit 77
   * - end of t_n + 1 to t_n + 7
     - seven radix-4 steps of the product
   * - end of t_n + 1
     - chip NCO phase += ``inc``; its carry is the chip step for the sample edge of t_(n+1)

The replica presented in clock t_n belongs to sample n. It was set at the sample edge of sample n - 1 and stays
constant until the end of t_n, so the correlator takes it together with ``bb_i`` and ``bb_q`` in the
``bb_valid`` clock. F of sample n reaches the chip NCO at t_(n+1) + 1 and moves the registers at the sample
edge of sample n + 2, which shows first in the replica of sample n + 3.

``mod_range_chip`` is a flop loaded every clock with the vote of bit 0 of the six registers. It follows the
replica by one clock, so in every ``bb_valid`` clock it is the code chip of phase 0 of that sample's replica.

The unit needs exactly one ``bb_valid`` every 8 clocks. A longer gap is also handled exactly, because the
product finishes after 7 steps and waits for the sample edge. Gaps shorter than 8 clocks are not allowed.

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``range_clk``, asynchronous active-low reset
   * - ``bb_valid``
     - in
     - 1
     - sample strobe, one clock in 8
   * - ``f_word``
     - in
     - 40
     - carrier frequency word F, signed
   * - ``chip_rate``
     - in
     - 32
     - nominal chip NCO increment per sample (CHIP_RATE)
   * - ``chip_aid``
     - in
     - 16
     - carrier aiding ratio f_chip / f_up x 2^26, unsigned (CHIP_AID[15:0])
   * - ``code_t2b``
     - in
     - 1
     - 1 selects T2B (CHIP_AID[16])
   * - ``phase_load``
     - in
     - 1
     - one-clock pulse, advance the registers by ``load_phases``
   * - ``load_phases``
     - in
     - 22
     - packed advances (CODE_PHASE)
   * - ``replica``
     - out
     - 78
     - replicas of the 77 phases and the quadrature range clock, flops
   * - ``mod_range_chip``
     - out
     - 1
     - regenerated chip, 1 = -1, flop

Verification
------------

The model ``model/xpdr_model/ranging_code.py`` steps once per sample and returns the replica and
``mod_range_chip`` of that sample. ``tests/unit/run_ranging_code.sh`` drives the RTL and the model with
the same random F, rates, aid ratios, code selection and phase loads (also in the ``bb_valid`` clock, and
two in one period) and compares both outputs in every ``bb_valid`` clock. It also runs sample gaps of 9 to
12 clocks and one reset in mid-run.
