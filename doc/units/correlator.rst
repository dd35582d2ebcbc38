Ranging correlator
==================

``correlator`` correlates every baseband sample with the 78 replicas of ``ranging_code``: the 77 phases of
the ranging code (0 to 76) and the range clock delayed by half a chip (phase 77, the timing detector). Each
phase has an I and a Q accumulator in flip-flops, 156 in all. ``LANES`` lanes update them, each lane one
phase per clock, so every phase sees every sample. A dump engine empties the accumulators one phase at a
time and adds them into the SRAM bank that is accumulating. At the end of a bank period the two banks swap,
and software reads the finished bank through the window while the other one fills.

Lanes and passes
----------------

Lane j (0 to LANES - 1) owns phases j, j + LANES, j + 2 LANES and so on below 78. Phase k therefore sits in
lane k mod LANES and is updated in pass p_k = floor(k / LANES). There are P = ceil(78 / LANES) passes, and
pass p of a sample runs p + 2 clocks after the clock in which the sample is taken. The sample period has 8
clocks, so P must not exceed 8, which sets the lower limit LANES = 10. The upper limit is LANES = 77, which leaves
phase 77 alone in a second pass.

.. list-table:: Passes for the planned values
   :header-rows: 1

   * - LANES
     - passes P
     - phases per lane
   * - 10
     - 8
     - 8 (lanes 0 to 7), 7 (lanes 8 and 9)
   * - 26
     - 3
     - 3
   * - 77
     - 2
     - 2 (lane 0), 1 (lanes 1 to 76)

In its pass a lane adds the sample into both accumulators of the phase:

``acc_i[k] += replica[k] ? -bb_i : +bb_i`` and ``acc_q[k] += replica[k] ? -bb_q : +bb_q``

A replica bit of 1 is a chip of -1. The lane has one adder for I and one for Q, and the negation is an
inversion of the sample with a carry in, so the update is one cycle from accumulator to accumulator. A one-hot
pre-pass register runs one clock ahead of the passes. From it each lane registers the operand select of every
phase and its negation bit for the next clock, so the adders start from local flops and not from a net that
fans out over a group of lanes.

Each phase also has a cleared flag. When the dump engine reads a phase it sets the flag instead of writing
zeros into 44 flip-flops. The next pass of the phase then loads the sample term instead of adding it and
drops the flag, and a dump read of a flagged phase reads zero. Seen from outside, the accumulator is cleared in
the cycle of the read, and the accumulator bits need no clear logic in front of them. All accumulators of one
pass in one lane group share an enable, so synthesis puts them behind clock gates of up to 8 flops each.

The lane's sums change in every clock, but only one phase loads them, so the D pins of all 8 phases'
accumulators follow the adders in every clock, which cost 8.35 mW in release 1.0. AND cells in front of
each phase would hold them still, and halve the lanes' flop power, but they take 1.5% of the core, more than
the outline leaves at its fixed starting utilization (run 20).

Sample intake and fan-out
-------------------------

A sample is taken in a clock in which ``bb_valid`` = 1, unless another sample was taken in the 7 clocks
before. ``bb_i``, ``bb_q`` and ``replica`` are sampled in that clock, which is also the clock in which
``ranging_code`` presents the replica of the same sample. The front end gives one ``bb_valid`` every 8 clocks,
so the guard never drops a sample in normal operation.

The intake registers ``bb_i``, ``bb_q`` and ``replica`` in the clock of the sample. The sample is then
registered once more next to the lanes. Lanes are grouped by eight or fewer (ceil(LANES / 8) groups of nearly
equal size), and each group has its own copy of the sample and of the pre-pass and pass registers, loaded every
clock from the intake. No net from the front end has to cross the lane array, and a sample bit drives at most
eight lanes. Each replica bit is registered once and only feeds the negation flop of its lane.

Accumulator width
-----------------

The dump engine reads and clears each accumulator once per round of 312 clocks. Two reads of one phase are
at least 311 and at most 313 clocks apart (the read can move by one clock, see below), so at most 312
clocks lie strictly between them. Samples are taken at least 8 clocks apart, so at most ceil(312 / 8) = 39
samples enter one dump. The largest magnitude of one term is 32,768 (-(-32,768)), so the largest sum is
39 x 32,768 = 1,277,952, which is below 2^21 = 2,097,152. The accumulators are 22 bits signed and can never
overflow, so they have no saturation logic. The same bound holds for the first round after reset, which
starts with cleared accumulators.

Dump engine
-----------

The dump engine starts in the clock after the first sample taken after reset and then runs without a break.
A round is 312 clocks, four clocks (a slot) for each phase in order 0 to 77. In slot k the engine reads both
accumulators of phase k and clears them in the same cycle. It does this in the first clock of the slot,
unless phase k is in its pass in that clock, in which case it does it in the second. The sample of that pass
is then already in the accumulator and goes into this dump, so no sample is lost and none is counted twice.
The lanes never stall, and the dump needs no lane cycles, so the same schedule works at every value of
LANES.

The value read is held in a register and added into the phase's SRAM words by read-modify-write. Words 2k
and 2k + 1 hold I and Q of phase k. The SRAM port alternates read and write, so each word takes two clocks
and the 156 words of a round take 312 clocks. In the slot of phase k the port of the accumulating bank does:

.. list-table:: One slot (phase k)
   :header-rows: 1

   * - slot clock
     - SRAM port
     - accumulators
     - adder
   * - 0
     - read word 2k (I of k)
     - read and clear phase k, unless it is in its pass
     - Q of phase k - 1
   * - 1
     - write word 2k - 1 (Q of k - 1)
     - read and clear phase k, if clock 0 could not
     -
   * - 2
     - read word 2k + 1 (Q of k)
     -
     - I of phase k
   * - 3
     - write word 2k (I of k)
     -
     -

SRAM read data go into a flip-flop with no logic in front, one per macro, because the macro's read access is
5.1 to 5.4 ns at the slow corner. The adder works on that flop in the clock after it. The Q word of phase 77
is written in clock 1 of the next round's first slot, into the bank of the round it belongs to.

The first round after a swap (and the first round after reset) does not read the SRAM. Each word is written
with the dump value alone, so a bank starts from zero and never holds sums of an earlier period or power-up
contents. Later rounds add.

SRAM word format
----------------

A word is a 32-bit signed two's-complement sum. Each round adds the sign-extended 22-bit dump value and
saturates the result to the range -2^31 to 2^31 - 1 (``sat(word + dump, 32)``). A saturated word keeps moving
back from the limit when later dumps have the other sign. With full-scale samples of one sign a word
saturates after 1,681 rounds (65,559 samples), which is only reachable with long bank periods or repeated
overruns.

Words 156 to 255 of a bank are never written.

Bank periods and swaps
----------------------

Let clock 0 be the clock in which the first sample after reset is taken. With samples every 8 clocks, sample
n is taken in clock 8n and its pass p runs in clock 8n + 2 + p. Round r occupies clocks 312r + 1 to
312r + 312, and the slot of phase k starts in clock 312r + 1 + 4k. Since 312 = 39 x 8, every round holds
exactly 39 samples and the timing repeats each round.

The dump of phase k in round r is read in clock 312r + 1 + 4k + e_k, where e_k = 1 if p_k equals
(4k - 1) mod 8 (the pass falls on the slot's first clock) and e_k = 0 otherwise. That is pass 7 for even
phases and pass 3 for odd ones, so only LANES below 26 have phases with e_k = 1 (at LANES = 10 the phases 31
to 39 odd and 70 to 76 even). Sample n goes into the round

``r(n, k) = floor((8n + 1 + p_k - 4k - e_k) / 312) + 1``

of phase k. For example, at LANES = 26 phase 0 is read in clock 1 before any pass, so its round 0 is empty and
its round 1 holds samples 0 to 38, while phase 77 (p = 2) holds samples 0 to 38 in round 0 and 39 to 77 in
round 1.

A bank period is ``bank_rounds`` rounds. The decision clock of round r is d_r = 312r + 311 (clock 2 of the
slot of phase 77). A counter holds the number of rounds already finished in the current period. In d_r the
period ends if that count plus one is at least ``bank_rounds`` (so 0 and 1 both mean one round), and the
counter restarts. ``bank_rounds`` is read only in d_r, so a change takes effect at the next decision. When
the period ends:

* if software owns no bank (``sw_valid`` = 0, or ``release_bank`` = 1 in d_r), the banks swap. Round r + 1
  accumulates into the other bank, starting with a write round. The finished bank is handed to software in
  clock d_r + 4, after the last write of round r (Q of phase 77 in clock d_r + 3).
* otherwise the swap is refused. ``overrun`` is set, and round r + 1 goes on adding into the same bank,
  which then holds the sums of this period and the next. The next swap can come at the end of the next
  period.

With a constant ``bank_rounds`` = N and timely releases, bank period m covers rounds mN to mN + N - 1, it is
accumulated in bank m mod 2, and it is handed to software in clock 312N(m + 1) + 3. The first bank (m = 0)
goes to software without a release, because no bank is owned after reset.

Status signals
--------------

All status outputs are flops. They change at the clock edges listed here, and a value "in clock c" is the one
seen during clock c.

.. list-table:: Status changes
   :header-rows: 1

   * - signal
     - reset
     - change
   * - ``sw_valid``
     - 0
     - 1 in clock d_r + 4 of a swap. 0 from the clock after a ``release_bank`` pulse seen while it was 1.
   * - ``sw_bank``
     - 0
     - in clock d_r + 4 of a swap, to the bank just finished. Unchanged by a release.
   * - ``bank_count``
     - 0
     - +1 (wrapping at 2^16) in clock d_r + 4 of a swap. It is the number of banks handed to software, so the
       bank that software holds is bank number ``bank_count``.
   * - ``bank_event``
     - 0
     - 1 only in clock d_r + 4 of a swap.
   * - ``overrun``
     - 0
     - 1 from clock d_r + 1 when a swap is refused. 0 from the clock after a ``release_bank`` pulse seen while
       ``sw_valid`` was 1. It stays set through later refusals.

A ``release_bank`` pulse while ``sw_valid`` = 0 has no effect. This includes a pulse in clocks d_r + 1 to
d_r + 3 of a swap, so a stray release cannot give away a bank before software has seen it.

Window
------

Software reads its bank through the window port. A ``win_rd`` pulse in clock w with ``win_addr`` is answered
by a ``win_done`` pulse in clock w + 4, with ``win_data`` and ``win_err``. Both hold their values until the
next ``win_done``. A read can be issued in every clock.

.. list-table:: Window answers (decided in clock w)
   :header-rows: 1

   * - condition in clock w
     - ``win_err``
     - ``win_data``
   * - ``sw_valid`` = 0 (no bank owned, the only other bank is accumulating)
     - 1 (SLVERR)
     - 0
   * - ``sw_valid`` = 1, ``win_addr`` < 156
     - 0
     - word ``win_addr`` of bank ``sw_bank``
   * - ``sw_valid`` = 1, ``win_addr`` 156 to 255
     - 0
     - 0, the SRAM is not accessed

The window reads only the bank that software owns, and the dump engine never touches that bank, so window
reads and the dump engine never meet on a port or a read-data flop. The ordering cases follow from that:

* A read in the same clock as ``release_bank`` still sees ``sw_valid`` = 1 and is answered from the bank.
  Its SRAM access is in clock w + 1. Even if the release lets a swap happen in the same clock (w = d_r), the
  next round starts with a write round whose first write to that bank is in clock d_r + 5, after the read.
* A read in flight when a swap falls due cannot lose its bank. The swap needs the release first, so a read
  issued while software owns the bank always finishes on that bank with its data intact. A read issued after
  the release answers SLVERR.
* Between a swap's decision (d_r) and its hand-off (d_r + 4) no bank is owned, and reads answer SLVERR.

Reads of a disabled unit (``range_clk`` stopped), in standby and with the core in reset are refused by the
register port and never reach this unit.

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
   * - ``bb_i``, ``bb_q``
     - in
     - 16
     - baseband sample, signed
   * - ``replica``
     - in
     - 78
     - replica bits of the sample, 1 = chip -1
   * - ``bank_rounds``
     - in
     - 16
     - rounds per bank period (BANK_ROUNDS)
   * - ``release_bank``
     - in
     - 1
     - one-clock pulse, software gives back its bank (BANK_CTRL.RELEASE)
   * - ``sw_bank``, ``sw_valid``, ``overrun``
     - out
     - 1
     - bank owned by software, ownership, refused swap since the last release
   * - ``bank_count``
     - out
     - 16
     - banks handed to software since reset
   * - ``bank_event``
     - out
     - 1
     - one-clock pulse at each hand-off
   * - ``win_rd``, ``win_addr``
     - in
     - 1, 8
     - window read request and word address
   * - ``win_done``, ``win_data``, ``win_err``
     - out
     - 1, 32, 1
     - window answer, 4 clocks after the request
   * - ``corr0_men``, ``corr0_wen``, ``corr0_ren``, ``corr0_addr``, ``corr0_din``
     - out
     - 1, 1, 1, 8, 32
     - port of bank 0 (``u_corr0``), flops
   * - ``corr0_dout``
     - in
     - 32
     - read data of bank 0, into a flop
   * - ``corr1_*``
     -
     -
     - the same for bank 1 (``u_corr1``)

The parameter ``LANES`` (10 to 77) sets the number of lanes. It changes the area and the assignment of samples
to rounds at the boundaries (through p_k and e_k), not the throughput.

Structure
---------

.. list-table:: Files
   :header-rows: 1

   * - module
     - content
   * - ``correlator``
     - sample intake, group registers, lane array
   * - ``correlator_lane``
     - one lane: its accumulators and cleared flags, registered select and negation, I and Q adders
   * - ``correlator_dump``
     - slot counters, accumulator read multiplexer, dump registers, SRAM ports, saturating adder, bank control,
       window

Area and timing estimate
------------------------

The unit was synthesized alone with the open synthesis tools (Kogge-Stone adder mapping, clock gates on
enabled registers) to the slow Liberty (1.08 V, 125 C), then buffered and sized without wires, and timed at
7.142 ns less a 0.6 ns margin (6.542 ns) with 0.2 ns uncertainty. SRAM read data arrive 5.4 ns after the clock
and other inputs 1.0 ns. These are estimates for planning, before placement and without wire parasitics.

.. list-table:: Unit estimate at 6.542 ns
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - worst slack (ns)
   * - 10
     - 13,239
     - 4,117
     - +0.08
   * - 26
     - 18,257
     - 4,123
     - +0.00
   * - 77
     - 31,706
     - 4,172
     - +0.04

The worst path at LANES = 26 is the saturating 33-bit add of the dump engine (read-data flop, bank select,
add, saturation, write-data flop). With the default adder mapping it misses by 0.53 ns, because the mapping
turns it into a ripple chain. The lane update (select flop, AND-OR, 22-bit add) and the accumulator read
(one-hot select, 78-input AND-OR) follow closely. Most of the area is the 3,432 accumulator flip-flops, the
lane adders and the 78-input read multiplexer.

Verification
------------

The model ``model/xpdr_model/correlator.py`` steps once per sample and follows the clock numbering above, so
it is exact about the round and bank of every sample, the hand-off clocks and the refused swaps. Its tests
check the sample-to-round formula, the write round after each swap, overrun and saturation.

``tests/unit/run_correlator.sh`` runs the RTL against the model at LANES = 10, 26 and 77 over several bank
periods of random samples and replicas. Software reads every finished bank through the window and compares it
word for word. The schedule releases early, releases in the decision clock itself, releases one clock late
(overrun), reads across a refused swap, issues a read in the same clock as a release, changes
``bank_rounds``, and reads with no bank owned (SLVERR). ``bank_event``, ``bank_count``, ``sw_bank`` and the
rising edges of ``overrun`` are checked against the model to the clock. A second run at LANES = 26 saturates
the words with full-scale samples over one long period.
