Turnaround frequency word
=========================

``turnaround`` hands the modulator the downlink frequency offset that is coherent with the tracked uplink
carrier. Once every 8 baseband samples it takes a snapshot of the carrier frequency word F and of the
turnaround ratio num/den, multiplies and divides sequentially, rounds once and saturates to 32 bits. The
datapath is one shift-and-add multiplier and one restoring divider sharing a 58-bit work register, so the
unit is small and every clock does a single short operation.

Arithmetic
----------

F is signed, 40 bits, with an LSB of 140 MHz / 2^40. The output word is signed, 32 bits, with an LSB of
140 MHz / 2^32, hence the factor 256 between the two scales.

``mod_freq_word = sat32(floor((2 F num + 256 den) / (512 den)))``

This is F x num / (den x 256) rounded half up, with the one rounding after the division, so the result is
the exact rational value rounded. Saturation gives 0x7FFFFFFF and 0x80000000. ``ratio_num`` and
``ratio_den`` are unsigned, reset to 880 and 749 in the register file (X-band turnaround). A zero ``den``
saturates, to 0x80000000 when F x num is negative and to 0x7FFFFFFF otherwise.

.. list-table:: Examples at 880/749
   :header-rows: 1

   * - carrier offset
     - F
     - ``mod_freq_word``
     - downlink offset
   * - +250 kHz
     - 1,963,413,621
     - 9,010,994
     - +293.725 kHz
   * - -250 kHz
     - -1,963,413,621
     - -9,010,994
     - -293.725 kHz
   * - most positive
     - 2^39 - 1
     - 0x7FFFFFFF (saturated)
     -
   * - most negative
     - -2^39
     - 0x80000000 (saturated)
     -

Sequence
--------

The unit counts ``bb_valid`` pulses from reset. The first pulse and every eighth after it is a snapshot
sample. At the edge that ends its ``bb_valid`` clock, the unit takes the magnitude and the sign of F, ``ratio_num`` and
``ratio_den``. The next 53 clocks do the following work, one operation per clock:

.. list-table:: Operations after the snapshot edge
   :header-rows: 1

   * - clocks
     - operation
   * - 1 to 16
     - shift-and-add, ``P = abs(F) x num`` (56 bits)
   * - 17
     - X = 2P + 256 den when F >= 0, X = 2P - 256 den when F < 0, so that N = 2 F num + 256 den is X or -X
   * - 18
     - sign and magnitude of N
   * - 19
     - overflow when ``abs(N) >= 512 den x 2^32``, which is a 26-bit compare of ``abs(N) / 2^32`` with 512 den
   * - 20 to 51
     - restoring division, 32 quotient bits ``q = floor(abs(N) / (512 den))`` and remainder r
   * - 52
     - m = q + 1 when N < 0 and r is not zero, else q (floor of a negative quotient)
   * - 53
     - saturate (overflow, m >= 2^31 for N >= 0, m > 2^31 for N < 0), negate when N < 0, load
       ``mod_freq_word``

A new word is on ``mod_freq_word`` from the 54th clock after the snapshot clock. With one ``bb_valid`` every
8 clocks, the word computed from snapshot sample k is first seen in the ``bb_valid`` clock of sample k + 7.
The snapshot makes the result independent of writes to RATIO during the computation.

``mod_valid`` is a flop loaded every clock with ``locked`` AND NOT ``stby_drain``. It falls in the clock after
``stby_drain`` rises, and after a restart it rises in the clock after the carrier loop declares lock. The
word keeps updating while ``mod_valid`` is low. Both outputs reset to zero.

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
     - ``mod_clk``, asynchronous active-low reset
   * - ``bb_valid``
     - in
     - 1
     - sample strobe, one clock in 8
   * - ``f_word``
     - in
     - 40
     - carrier frequency word F, signed
   * - ``ratio_num``, ``ratio_den``
     - in
     - 16 each
     - turnaround ratio (RATIO register)
   * - ``locked``
     - in
     - 1
     - carrier lock from ``carrier_loop``, ANDed with CTRL.RX_EN and CTRL.MOD_EN at the top level
   * - ``stby_drain``
     - in
     - 1
     - standby entry in progress
   * - ``mod_freq_word``
     - out
     - 32
     - turnaround word, signed, flop
   * - ``mod_valid``
     - out
     - 1
     - word valid for the modulator, flop

Verification
------------

The model ``model/xpdr_model/turnaround.py`` computes the word from the rational formula above, not from the
hardware's steps, and returns the word seen in each ``bb_valid`` clock. ``tests/unit/run_turnaround.sh``
compares the RTL with it at every sample for 880/749 at +250 kHz and -250 kHz, for the extreme values of F
(saturation), for exact halves, for zero and full-scale num and den, and for random values, with one reset in
mid-run. It also checks ``mod_valid`` against ``locked`` and ``stby_drain`` in every clock.
