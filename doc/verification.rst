Verification
============

The top-level testbench checks ``xpdr`` at its ports against the specification and the bit-exact Python
model. It was written from :doc:`interface` and the unit pages, not from the RTL. The design stands once as
``dut`` with its own ``LANES``, and the bench neither reaches inside it nor writes files. Each run is chosen
with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL`` on its last line. Every failed check
raises ``$error``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/xpdr_tb.sv``
     - top module ``xpdr_tb``: clocks, resets, the design, run selection, watchdog, verdict
   * - ``tb/axi_master.sv``
     - AXI4-Lite master with four response-ready behaviours (ready while waiting, held high, toggling,
       random) and a protocol monitor
   * - ``tb/decoder_model.sv``
     - command decoder: ``tc_ready`` patterns (always, 1, 1, 0, random, toggling, never), word capture and
       the valid/ready hold rule
   * - ``tb/adc_driver.sv``
     - ADC source from a case file, or from an integer IF generator described by a case
   * - ``tb/bench_tasks.svh``, ``tb/case_data.svh``
     - register access, resets, case files, the modulator checker, bank and word checkers
   * - ``tb/test_*.svh``
     - the runs
   * - ``model/xpdr_model/top.py``
     - the unit models chained clock by clock as the top level wires them
   * - ``model/gen_cases.py``
     - writes each run's stimulus and expected results into ``tests/cases/``
   * - ``tests/run_bench.sh``
     - builds the bench once in ``build/bench`` (or ``$BENCH_BUILD``) with Verilator and runs every run

``tests/run_bench.sh`` compiles the RTL with the kit's functional SRAM models (``FUNCTIONAL`` defined) and
the kit's cell model of ``sg13g2_slgcp_1``, and prints one line per run and ``N passed, M failed``. The
other bench modules are included by ``tb/xpdr_tb.sv``, so the bench is that one file with ``tb`` on the include
path. The sign-off's bench build needs the same kit models and define.

Clocks, resets and drive timing
-------------------------------

``+period_ns`` sets the ``core_clk`` period (7.142 ns by default). ``axi_clk`` has twice that period, and
its rising edges follow every second ``core_clk`` rising edge by ``+axi_lag_ns`` (0 to 0.5 ns, default
0.25 ns). The bench drives its inputs 1 ns after the edge of their clock and samples the outputs at the
edge, as a board with a small output delay would. This also keeps the stimulus independent of how the
simulator orders a task's assignments against the design's flops at one edge. Resets are asserted between
edges and released 1 ns after an edge, so that every run is deterministic.

Every run starts with both resets, waits for STANDBY.CORE_READY, and drives ``core_rst_n`` and
``axi_rst_n`` active low. A watchdog ends a run that hangs with ``BENCH FAIL``.

Stimulus alignment
------------------

The datapath runs write their configuration first and then enable the units with one CTRL write. A core
register changes at the third ``core_clk`` edge after the write handshake, so the first edge of the unit
clocks is the fourth. The ADC source presents sample 0 of the case to that edge, which is edge 0 of the
model. Clock c of the model is the interval after edge c, and the bench samples it at the following edge. A
command bit (SNAP_CTRL.START) is high in the clock after the third edge, which gives the snapshot run the
first sample of its capture.

The model (``Top`` in ``top.py``) steps the front end, the carrier NCO and the carrier loop once per clock,
so the carrier loop is closed clock by clock, and the ranging code, correlator, telecommand demodulator and
turnaround once per baseband sample in its ``bb_valid`` clock. Bank releases follow the bench's reads: the
model releases each bank 1,500 clocks after its hand-off, and the bank that is read late one bank period
later. Any release before the next swap decision gives the same banks, and the bench checks OVERRUN to make
sure that its own releases fell in the same period.

Stimulus
--------

The ADC samples of the workload, ranging, carrier and snapshot runs come from the signal generator of the
model (``model/xpdr_model/signal.py``) and are stored in the case. A telecommand word takes 16 bit periods,
35,000 clocks each at 4000 bit/s, so the telecommand and standby runs need more than a million samples per
segment. Their ADC samples are computed by the bench from a few settings by an integer IF generator (a
4,096-entry cosine table, 32-bit phase accumulators for the carrier and the subcarrier, BPSK bits and
triangular noise from a xorshift generator), which ``IntegerSignal`` in ``gen_cases.py`` repeats bit for
bit. The two were compared over 200,000 samples.

The cases hold 2 MB together. A case with telecommand words also lists the baseband sample that issues
each word (``issues.hex``). ``model/gen_cases.py`` reads ``LANES`` from ``rtl/xpdr.sv`` and writes all
cases again (about five minutes, mostly the telecommand segments).

.. list-table:: Stimulus of the datapath runs
   :header-rows: 1

   * - run
     - carrier (ADC LSB, offset)
     - modulation, noise
     - configuration
   * - workload
     - 1,000, +1.5 kHz
     - telecommand 0.6 rad at 16 kHz and 4000 bit/s, ranging 0.5 rad, 30 LSB rms
     - all units, 2B_L = 20 kHz, BANK_ROUNDS = 16
   * - ranging
     - 1,000, 0 Hz
     - ranging 0.8 rad at 2.069 Mchip/s (CHIP_RATE = 507,787,848), 20 LSB rms
     - RX and RANGE, loop off, BANK_ROUNDS = 16
   * - carrier
     - 1,000, +10 kHz with a 200 kHz/s ramp
     - 60 LSB rms
     - 2B_L = 20 kHz, sweep 20 MHz/s between +/-50 kHz, LOCK_WINDOW = 4, LOCK_THRESH = 6,400
   * - snapshot
     - 1,000, +5 kHz
     - telecommand 0.6 rad, 30 LSB rms
     - RX only
   * - telecommand
     - 1,000, 0 Hz
     - 0.4 rad, bits start half a bit after sample 0, about 16 LSB rms (about 200 LSB rms in the third
       segment)
     - 16 kHz at 4000 bit/s, then 8 kHz at 2000 bit/s, then 16 kHz at 4000 bit/s, 2B_L = 1 kHz
   * - standby
     - as telecommand
     - as telecommand
     - 8 kHz at 2000 bit/s
   * - tc_level
     - as telecommand
     - as telecommand
     - the telecommand run's first segment (16 kHz at 4000 bit/s)

The plan's acquisition case, 2B_L = 100 Hz with a 500 Hz/s sweep over a 200 kHz offset, takes several
seconds of signal and is shown by the carrier model's own test. The bench uses a loop 200 times wider and a
sweep 40,000 times faster, which the same gains formula covers, so that sweep, lock and tracking fit in
110,000 clocks.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - Sustained receive with all units clocked and register traffic: three correlation banks read through
       the window and compared word for word, ``mod_freq_word`` in every sample clock and ``mod_valid`` in
       every clock against the model, carrier lock. Then the throughput measurement (below), which prints
       ``FIGURE clocks_per_sample``. Its activity up to ``FIGURE workload_end_ns``, before the measurement,
       gives the power figures.
   * - ``standby``
     - Waits for two telecommand words with ``tc_ready`` low, then requests standby with a snapshot window
       read outstanding and the decoder toggling ``tc_ready``. Checks the read's data, ACK without the
       decoder, ``mod_valid`` low, held register values, SLVERR for writes and windows, a frozen F, and after
       the exit that ``mod_valid`` stays low for at least one lock window and rises with LOCKED. Every word
       reaches the decoder once, in order, bit-exact.
   * - ``reset_core``
     - Core reset alone while a CORR window read is in flight (SLVERR), the bus side alive during the reset,
       ``tc_valid`` and ``mod_valid`` low, a read and a write in the first cycle after the release (SLVERR),
       configuration cleared. Then, with the chip NCO at rest, eight CODE_CMD.LOADs, four before and four
       after a standby entry and exit, each followed by ``mod_range_chip`` against the T4B vote of the
       loaded phases. The standby moves the sample strobe against ``axi_clk``, so the two groups of loads
       fall at different clocks within a sample period. Last, the core working again.
   * - ``reset_axi``
     - AXI reset alone in the middle of a configuration write and read stream: no ready or response while
       ``axi_rst_n`` is low, ``mod_freq_word`` unchanged, ``mod_range_chip`` still moving, a read and a write
       in the first cycle after the release accepted at the sixth edge, bus registers cleared, core
       configuration kept. Then an AXI reset in standby, which must wake the core.
   * - ``carrier``
     - Sweep, lock and tracking of a Doppler ramp, bit-exact: ``mod_freq_word`` in every sample clock,
       ``mod_valid`` in every clock (so the lock clock is exact), STATUS while sweeping and at the end, the
       LOCK_CHANGE interrupt.
   * - ``telecommand``
     - Three segments from reset. 16 kHz at 4000 bit/s: the decoder holds ``tc_ready`` low until two words
       wait, then takes them with ready 1, 1, 0. 8 kHz at 2000 bit/s: random ready. 16 kHz at 4000 bit/s
       with more noise: ready held high. Words bit-exact against the model, the valid/ready hold rule in
       every clock, Costas and bit lock in TC_STATUS. The clock at which each word is issued is checked
       against the model: ``tc_valid`` rises for the first word of every segment in the exact clock, and
       TC_STATUS, read back to back, shows the second queued word of the first segment within the read's
       latency.
   * - ``ranging``
     - A CODE_CMD.LOAD of CODE_PHASE (every field non-zero, two above their component's length) in the first
       bank period, at a sample period that the case names. Five bank periods. Banks 1 to 3 are read in time
       and compared with the model. Bank 4 is read so that the next swap falls due in the middle of the
       read: its words must stay intact, OVERRUN and its interrupt must be set, and after the release a read
       of the accumulating bank answers SLVERR. Bank 5 holds two periods. The hand-off interrupt delay must
       be the same for every bank.
   * - ``registers``
     - Reset values, two patterns in every writable field, byte strobes, ignored writes to read-only
       registers, SLVERR for unmapped addresses and for writes to windows, response latencies, a read and a
       write meeting on one edge (the read returns the old value), reads and writes with ``rready`` and
       ``bready`` held high, toggling and random, and the command bits. With a rate aid of one LSB per clock,
       two F_LO reads must differ by exactly the clocks between their handshakes, and HOLD must freeze F. F_HI
       keeps the byte of the last F_LO read after an NCO load has changed F and another register was read.
   * - ``snapshot``
     - A capture started by SNAP_CTRL.START, BUSY and SLVERR while it runs, a second start ignored, the
       SNAP_DONE interrupt. Then a second capture, stopped by a core reset that asserts between the edge that
       registers the write of SNAP0 word 40 and the edge that performs it, 0.75 of a period after the first.
       All 1,024 samples are then read against the model's baseband stream at the samples that the two
       starts select: words 0 to 39 of SNAP0 from the second capture, the rest from the first (0 to 40 in
       release 1.5's patched bench, whose core reset asserts two edges after ``core_rst_n``, after word 40's
       write). BUSY is low and SNAP_DONE stays clear after the reset. In release 1.5's patched bench the
       case then starts again from the power-on reset, and a third capture is paused by standby: the
       STANDBY write is handshaken so that the last edge that the root gate passes, the sixth ``core_clk``
       edge after its retire edge, registers the write of SNAP0 word 24. A core reset in standby (STANDBY
       reads 0x7 after it), then the exit. All 1,024 samples are read again: words 0 to 23 from the third
       capture, the rest, word 24 too, as the first part left them, since the reset cleared the command
       that the SRAM would have performed at the next gated edge. BUSY reads 1 in standby and 0 after the
       exit.
   * - ``tc_level``
     - The FIFO level interrupt on the six words of one telecommand case, with the decoder holding
       ``tc_ready`` low except for single takes. LEVEL_THRESH written with byte strobes. The first rise onto
       LEVEL_THRESH = 1 (the bit, ``irq`` and the delay from the push edge to the bit). A push and a decoder
       take in the same clock at LEVEL_THRESH - 1. An AXI reset in the clocks of a push. A fall below the
       threshold, then a W1C write retiring on the edge that sets the bit. Thresholds written at and below the
       level. Standby entered at the threshold with the output word taken in standby, and the next rise after
       the exit. A core reset with the bit set (below).

Checks from the specification
-----------------------------

The checks below were added for faults that the bench did not see before. Each rests on the sentences of
the specification named in the table.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - specification
   * - ``ranging``
     - banks after a CODE_CMD.LOAD against the model, pulse within the sample period that the model uses
     - :doc:`interface`, "A command bit (NCO_CMD.LOAD, CODE_CMD.LOAD, BANK_CTRL.RELEASE, SNAP_CTRL.START)
       gives a pulse that is high for the one ``core_clk`` cycle after that edge." :doc:`units/ranging_code`,
       "The unit latches ``load_phases`` in the clock of the pulse and applies it at the next ``bb_valid``
       edge, together with the chip step of that edge if there is one." and "A field value v advances its
       register by v mod L_n chips"
   * - ``reset_core``
     - ``mod_range_chip`` after CODE_CMD.LOADs from reset with CHIP_RATE and CHIP_AID at 0
     - :doc:`units/ranging_code`, "After reset every register holds chip 0 in bit 0.", the component table,
       "T4B uses sign(4 C1 + C2 - C3 - C4 + C5 - C6)", "In hardware a chip of -1 is a 1 bit", "When the
       addition of ``inc`` carries out of bit 31, the six registers take one chip step" with ``inc`` = 0,
       "A field value v advances its register by v mod L_n chips" and "``mod_range_chip`` is a flop loaded
       every clock with the vote of bit 0 of the six registers." :doc:`interface`, "A core reset alone clears
       the core and its configuration"
   * - ``registers``
     - F_HI after an NCO load and a read of another register
     - :doc:`interface`, register map: F_LO "a read also captures F[39:32] into F_HI", F_HI "F[39:32] as
       captured by the last F_LO read"
   * - ``snapshot``
     - the word whose write command is registered before a core reset keeps its old contents
     - :doc:`units/snapshot`, "The write command is registered at the sample edge of the odd sample and the
       SRAM performs it at the next edge.", "A reset stops a capture at once." and "The SRAMs keep their
       contents, so words that were written before the reset stay readable and the rest keep their old
       values." :doc:`interface`, "``core_rst_n`` and ``axi_rst_n`` are asserted asynchronously"
   * - ``telecommand``
     - ``tc_valid`` rises 5 clocks after the ``bb_valid`` clock of the sample that issues the word, when the
       output register is free
     - :doc:`units/tc_demod`, "``word_valid`` is high for one clock, the clock after the ``bb_valid`` of
       sample n with n mod 64 = 63". :doc:`units/tc_fifo`, "``push`` writes ``push_data`` to the SRAM in the
       same clock", "The next unread word is requested on every clock in which there is one and no push",
       "a read returns its word in the read register two clocks after the request" and "When a word reaches
       the read register, it goes to the output register if that is free"
   * - ``telecommand``
     - TC_STATUS shows the second queued word from the clock after its push, within the read's latency
     - :doc:`units/tc_fifo`, "``level`` (9 bits) counts the words held: the SRAM words not yet accepted, plus
       ``prefetch_valid`` plus ``tc_valid``." :doc:`interface`, "The read-only status fields show the units'
       outputs at the moment of the read" and the read latency of a core register (6 ``axi_clk`` cycles)

   * - ``carrier``
     - with the carrier locked, MOD_EN cleared: ``mod_valid`` low within 8 clocks, then for 1,200 clocks
       ``mod_freq_word`` and ``mod_valid`` unchanged and MOD_WORD reading the held word while F moves by
       2^28 through an NCO load; after MOD_EN is set again ``mod_freq_word`` follows the new F
     - :doc:`interface`, the CTRL paragraph on clearing MOD_EN
   * - ``telecommand``
     - three words queued behind ``tc_ready`` held low for 300 more clocks (level 3 and the first word
       held), then ready 1, 1, 0: the first two words as the model gives them, the third continuing the
       transmitted bit sequence
     - :doc:`interface`, the row "FIFO push and pop" of the table of requests that meet; review finding R1

Throughput
----------

The workload run ends with a measurement of how many samples went into a bank. The ADC driver plays a
105 MHz tone (A, 0, -A, 0, ...), and the bench sets F to 0, holds the carrier loop off and sets CHIP_RATE
and CHIP_AID to 0. The baseband sample is then constant and the replicas are frozen. The bench reads the
sample from the SNAP window and checks that it stays constant over the capture, lets one bank settle, and
reads the next bank's CORR window. Each phase's sum must be a whole multiple of the sample, and that
multiple is the number of samples that went in, the same for every phase. ``clocks_per_sample`` is the
spacing of two BANK_READY interrupts divided by the smallest count, and the bench checks that the count
times 8 equals the bank period. On the design it reads 8 (624 samples in 4,992 clocks). With a correlator
that takes every other sample (the planted fault ``correlator_skips_samples``) it reads 16, and the goal on
the figure fails.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R1, registered ready inputs
     - ``telecommand`` (two words queued, ready 1, 1, 0, then random), ``registers`` (``rready`` and
       ``bready`` held high, toggling and random, with the monitor counting beats), ``standby`` (toggling)
   * - R2, standby with outputs and reads in flight
     - ``standby``
   * - R3, bank never cleared
     - ``ranging`` (three periods of different data, each compared) and ``workload``
   * - R4, swap during a software read
     - ``ranging`` (bank 4 read across its swap, read of the accumulating bank)
   * - R5, dump engine at LANES = 10
     - ``workload`` and ``ranging`` at the built value (LANES = 10); the bench cannot change the parameter,
       so 26 and 77 are left to the correlator's unit bench
   * - R6, sweep resolution
     - ``carrier`` at the wide setting, bit-exact through the rate accumulator
   * - R7, R8, clock offset and SRAM hold
     - timing sign-off. The bench runs with ``axi_clk`` 0.25 ns behind ``core_clk`` and takes
       ``+axi_lag_ns``
   * - R9, AXI reset changed the configuration
     - ``reset_axi``
   * - R10, core reset during a window read
     - ``reset_core``
   * - R11, SNAP0 fallback
     - not applicable to the bench
   * - C1, ranging lock under Doppler
     - ``ranging`` and ``reset_core`` (CODE_CMD.LOAD); the aiding and the half-chip detector in the
       ranging code's unit bench and the model tests
   * - C2, loop residue
     - ``carrier`` (bit-exact)
   * - C3, AXI reset during a configuration write and in standby
     - ``reset_axi``
   * - C4, standby with a stalled decoder
     - ``standby`` (ACK while the decoder holds a word)
   * - C5, turnaround weight
     - ``carrier`` (``mod_freq_word`` bit-exact); the turnaround's unit bench at +/-250 kHz
   * - D6, a throughput figure that could not fail
     - ``workload`` (throughput measurement)
   * - D7, surviving mutants
     - ``carrier`` (MOD_EN cleared), ``telecommand`` (three words behind a stalled decoder); the hold-valid
       mutant is proved to change no output (``make prove``)

Planted faults
--------------

Each serious finding whose failing case a test must catch has a planted fault in ``tests/faults``, listed
in the sign-off configuration with ``release = true``. Each patch puts the failing case back into a copy of
the RTL, and the named test must fail on it while it passes on the design. The sign-off's fault check plants
them at a release run.

.. list-table::
   :header-rows: 1

   * - fault
     - finding
     - caught by
   * - ``registered_tc_ready``
     - R1
     - unit bench of ``tc_fifo``
   * - ``standby_without_drain``
     - R2
     - unit bench of ``axi_regs`` (the window read hangs)
   * - ``bank_not_cleared``
     - R3
     - unit bench of ``correlator``
   * - ``swap_during_read``
     - R4
     - unit bench of ``correlator`` (hand-off cycle)
   * - ``dump_idle_cycles_only``
     - R5
     - unit bench of ``correlator`` at LANES = 10
   * - ``sweep_whole_lsbs``
     - R6
     - unit bench of the carrier loop
   * - ``chip_nco_unaided``
     - C1
     - unit bench of ``ranging_code``
   * - ``loop_residue_dropped``
     - C2
     - unit bench of the carrier loop
   * - ``axi_reset_unsynchronized``
     - C3
     - unit bench of ``axi_regs``
   * - ``decoder_register_gated``
     - C4
     - unit bench of ``tc_fifo``
   * - ``turnaround_weight``
     - C5
     - unit bench of ``turnaround`` (the word saturates)
   * - ``correlator_skips_samples``
     - D6
     - the bench (its workload run's bank comparison; ``clocks_per_sample`` 16 in run 16a)
   * - ``level_event_on_push``
     - G3
     - the bench's ``tc_level`` run
   * - ``clock_cells_sized_for_speed``
     - I1
     - ``check-clock-power`` on a power analysis of the rebuilt layout (9.55 mW against 7.0)
   * - ``clock_trunk_taps_only``
     - I2
     - ``check-clock-arrival`` on the rebuilt layout (1.932 ns against 1.8)

R7 and R8 are timing findings that only the timing sign-off can catch, so they have no planted fault. The
two faults of the clock network patch ``flow/clock_tree.tcl`` and rebuild the layout from the tree stage.
G1 and G2 planted their bugs in the ECO stage, which release 1.3 does not run; they stay with release 1.2.

Results
-------

.. list-table:: Runs on the RTL of commit 5b164ce, in the sign-off's bench check of run 14 (Verilator, one thread)
   :header-rows: 1

   * - run
     - core clocks
     - seconds
     - result
   * - workload
     - 28,700 (18,700 before the throughput measurement)
     - 0.43
     - passes, ``FIGURE clocks_per_sample 8``
   * - standby
     - 2,380,000
     - 12.3
     - passes
   * - reset_core
     - 2,200
     - 0.03
     - passes
   * - reset_axi
     - 1,800
     - 0.02
     - passes
   * - carrier
     - 112,900
     - 0.99
     - passes
   * - telecommand
     - 3,500,000
     - 22.0
     - passes
   * - ranging
     - 33,500
     - 0.30
     - passes
   * - registers
     - 4,200
     - 0.04
     - passes
   * - snapshot
     - 30,800
     - 0.29
     - passes

The runs take about 37 s together, and the build 5 to 15 minutes, depending on the load of the machine.
The ``tc_level`` run is not in the table, because it came after run 14. It needs 3.4 million clocks, as
many as the telecommand run, and with it the ten runs took 44 to 48 s together in the sign-off's bench checks
of runs 30 to 34, against the plan's 40 s. The sign-off notes that this slows its netlist simulations and
mutants.

With these runs the sign-off's mutant check of run 14 caught 30 of the 30 mutants drawn over all modules and
19 of the 20 drawn in control logic. The survivor (109) sets the correlator dump's ``hold_valid`` in every
clock, so that it is 1 before the first accumulator read after a reset. It changes no output of the block:
``make prove`` proves it (run 17; see the last section). The sign-off still counts it as a survivor, since
its own proof cuts the banks out and the mutant does change their pins, by one extra write.

The first full run of this bench failed five runs, and each failure led to a fix in the design:

* Every CORR window word read 0, ``mod_range_chip`` never moved, and the telecommand demodulator overran a
  decimated sample. All three had one cause. The bench holds the core reset from power-up, so the reset
  never has a falling edge, and the unit clocks were gated off in reset because the enables reset to 0. In
  a two-state simulation the units' flops then never took their reset values (the correlator's one-hot phase
  select, the ranging code's component registers, the demodulator's interpolator step). The unit gates now
  open while the core reset is held.
* The carrier loop's latency assertion failed after a core reset that stopped ``rx_clk``, because its past
  values dated from before the reset. It now counts clocks since the reset ended.
* The first CORR window read after a refused one answered SLVERR at once, because the register port took
  the correlator's held ``win_err`` as an answer. The port now waits for ``win_done``.

Proof of the hold-valid mutant
------------------------------

Inside the block the mutant makes one extra write: in the first clock in which the dump engine runs after a
reset, it writes word 1 of bank 0 with the stale read data, without a read enable, so the bank's read data
holds. The first round after a reset writes that word again four clocks later with equal data in both
designs, and nothing reads bank 0 before: dump reads need a round after the first, and window reads need
SW_VALID, which the first hand-off sets.

``tests/proofs/dump_miter.sv`` puts the dump engine of the RTL beside a copy changed by
``tests/proofs/hold_valid_set.patch`` (renamed ``correlator_dump_changed``), each with its two banks. Both
take the same free inputs in every clock, the reset is held in the first, and the property asks that every
output of the dump engine agrees in every clock. The banks follow the functional behaviour of the kit's
256x32 single-port macro, but store only one tracked word, at a bank and address chosen freely at the start;
a read of any other word returns a free value, the same one to both copies when both read that word in the
same clock, and the property also asks that the copies never read different data from the tracked word in
the same clock. The miter's header says why this covers the real banks. Auxiliary invariants are part of
the same property, so they are proved and not assumed: the registers that never differ, the state before the
reference's first accumulator read, the write data and bank 0's port registers in the first slots, and the
tracked word until the first round rewrites it. ``tests/proofs/prove.sh`` builds the miter with Yosys
(``tests/proofs/miter.ys``) and proves it with ABC's property-directed reachability, which also checks the
inductive invariant that it finds once more on its own. It passes only on that proof; a counterexample, a
time-out (30 minutes) or any other end fails.

Run 17, on commit 7014903:

.. code-block:: text

   proof hold_valid_set: 3780 inputs, 909 registers
   proof hold_valid_set: property proved in 122 s, inductive invariant of 4412 clauses at frame 82, checked again on its own

``make prove-fails`` runs the same proof on ``tests/proofs/read_never_deferred.patch``, a copy that never
defers its accumulator read out of a slot that holds the phase's pass and so differs at the ports, and passes
only when the proof reports a counterexample (``FIGURE counterexample_frame 2``). Both targets run in CI.

The proof rests on these assumptions. The banks behave as the kit's functional Verilog model says, with the
bit mask all ones and BIST off. The dump engine and its banks share one clock, as both run on the gated range
clock. Resets, like every input, are sampled at the clock, so a reset pulse between two edges is taken as a
reset held across the next edge; both designs see the same. The proof covers the dump engine with its banks;
the rest of the block is the same in both designs, and the banks connect to the dump engine alone, so the
block's outputs agree too.

The equivalence check was tried first on the same question: the dump engine with its banks built as
registers against the changed copy's netlist, from reset (``make hold-valid-equivalence``). It gave no answer
within its budget of 1,200 s (``tools/README.rst``), so the proof above stands in for it.

Mutants of the release 1.1 design
---------------------------------

The register block's gates moved the core bridge's result register into a block of its own, so the
sign-off's draw, which follows each expression's text, changed there. On the design of release 1.1 the
mutant check caught 30 of the 30 mutants drawn over all modules and 18 of the 20 drawn in control logic
(run 22), above its bars of 26 and 14. The two survivors:

* 108 is the hold-valid mutant of release 1.0 under another number: the dump engine's ``hold_valid`` after
  ``if (read_now)`` stuck at 1. ``make prove`` proves that it changes no output (previous section); the
  dump engine is unchanged since run 17.
* 91 holds the condition ``window_correlator && range_enable`` at 0 in the logic of the core bridge's
  ``result_error`` only. A correlator window read with ranging on then sets ``result_error`` at the request
  instead of at the answer, while ``result_valid`` is low, and the answer sets it to the right value in the
  same clock in which ``result_valid`` rises. The bus side takes ``result_error`` into its copy at the same
  ``axi_clk`` edge as ``result_valid``, and reads that copy only with the copy of ``result_valid``. By this
  reading of the RTL the mutant changes no output, only the toggles of ``result_error`` and its copy, so no
  test at the ports can catch it. The register port's unit bench passed on a copy with the mutant at all
  three clock skews (run 22a). A proof was tried: a miter of the register block (``axi_regs`` against a copy
  with the mutant, every output compared, both clocks and the gated clock free, Yosys's ``clk2fflogic``),
  given to ABC's property-directed reachability, reached frame 58 without an answer and was stopped at its
  limit of 1,200 s. Run 26 then split the question where the bus side samples ``result_error``. A miter of
  the core bridge alone against the copy with the mutant, on ``core_clk`` only, compares every output in
  every clock and ``result_error`` in the clocks in which ``result_valid`` is 1; a second miter shows that
  the AXI slave takes ``result_error`` only with ``result_valid``. ABC's PDR proved both, in 0.3 s and 9 s,
  and both fail on copies that differ where they compare (``make prove-bridge``, ``make
  prove-bridge-fails``, in CI). Together they cover the register block, so mutant 91 changes no output.

Level interrupt run
-------------------

The ``tc_level`` run tests the FIFO level interrupt from the ports, each case written from the interface page.
Words reach the FIFO only through the demodulator, one every 560,000 clocks at 4,000 bit/s, so the run shares
the six words of one telecommand case among its cases. The case gives the push clocks of its first two words.
A later word can move by some decimator blocks, so a step that must meet a push is repeated at every block of
a window around its nominal clock until the level shows the word. The ``registers`` run reads VERSION 0x0002
and takes IRQ_ENABLE and IRQ_STATUS bit 5 and TC_CFG bits [12:4] into its reset values and patterns. The
``tc_level`` run was seen to fail on release 1.1's RTL, which lacks the interrupt, and on four wrong variants
of the interrupt (an event on any level change, a compare of level >= threshold, the take ignored, the W1C
write winning over the event).

Two cases are thin. After the core reset no word is pushed, because a word costs 630,000 clocks, so the
absence of an event until a threshold is written again is checked for 2,000 clocks only. No push is made
with LEVEL_THRESH = 0, and the run reaches a level of 3 at most, so the thresholds of 0, 257 and 258 are tested
on the model only (``model/tests/test_tc_level.py``), not on the RTL.

Release 1.5 runs
----------------

Release 1.5's patched testbench (``eco/eco3/tb.patch``) adds the ``lock`` run, the twelfth of
``eco/eco3/design.json``, and a core reset step to ``reset_core`` and ``tc_level``:

* ``lock``, standby exit with CTRL.RX_EN clear, by a STANDBY = 0 write and by an AXI reset: after the exit
  LOCKED reads 0 (and LOCK_CHANGE is set after the write), and once RX_EN is set at edge E, ``mod_valid``
  stays low up to E + 507 and rises from E + 508 to E + 515, a whole window later. The exit with RX_EN set is
  checked too.
* ``lock``, a window shortened while it runs: a 700 LSB tone with noise at the phase that gives about +5,575
  on ``bb_i``, LOOP_CTRL = 0x40 and then 0 written 599 samples into the next window. LOCK_LEVEL reads 0x7FFF,
  LOCKED stays 1, LOCK_CHANGE stays clear and ``mod_valid`` stays high; at the opposite phase LOCK_LEVEL reads
  0x8000 and no lock is declared.
* ``reset_core`` and ``tc_level``, a core reset 0.03 of a period before the edge that performs a snapshot
  write and 0.6 of a period after an edge, with a capture running and ``mod_valid`` high (and in
  ``tc_level`` ``tc_valid`` holding a word): every change of the five ports falls on a ``core_clk`` rising
  edge, the ports hold through the first two edges and clear at the third. The bench does not see the SRAM
  macros' inputs. ``make check-reset-edges`` stands for them on the routed netlist: in functional mode
  ``core_rst_n`` reaches no clear pin and no logic, only the reset synchronizer's data input, so every
  clear in the core comes from the synchronizer's flop at a clock edge, and the ports' flops have no clear.
  It fails on release 1.4's routed netlist (54 faults). The ``snapshot`` run checks the words written before a
  core reset.

The port checks of every run (``mod_valid`` and ``tc_valid`` low in the core reset, ``mod_range_chip`` 0)
apply from the fourth edge after ``core_rst_n`` falls. On release 1.4's RTL under this bench (run 55) the
``lock`` run fails on both defects (LOCKED reads 1 after the exit, ``mod_valid`` rises one edge after the
restart, LOCK_LEVEL 0xcd7a where 0x7fff is expected), ``reset_core`` and ``tc_level`` fail on macro inputs and
ports that change 4.3 to 6.9 ns after an edge, and ``snapshot`` fails on word 40; the other eight runs pass.
On release 1.5's RTL all twelve pass (run 55). The model's lock level already saturated, so its new test
(``model/tests/test_lock_level.py``, the shortened window at +-5,597) passes on both releases' models. The
twelve runs took 48.8 s together on a quiet machine (55.8 s beside other runs), over the 40 s asked of the
bench; the eleven of release 1.4 took 45.3 s on the same machine.

Mutant 5 of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's draw over all logic left mutant 5 alive in runs 56 to 58: SNAP0's clock pin on the inverted
core gated clock. Such an SRAM performs each command at the falling edge after the edge that registered it,
half a clock early. That shows on two accesses to one snapshot SRAM in consecutive clocks, which the
register port never makes (a window read waits for the answer of the last), and where the root gate stops
the clock: a write command registered at the last gated edge is then performed before the gate closes,
where the design performs it only at the first gated edge after the exit, or never, if a core reset in
standby clears it first. The second part of the ``snapshot`` run builds that case from the interface page's
standby timing. On a copy of release 1.5's sources with the inverted clock at ``u_snap0`` it fails on word
24 (samples 48 and 49 hold the third capture's samples), and it passes on release 1.5's RTL (run 62). The
sign-off's mutant check of run 63 (commit 76e7104) caught mutant 5 with ``test=snapshot``: 30 of the 30
mutants drawn over all logic and 18 of the 20 drawn in control logic, whose survivors 91 and 108 are proved
above. The sign-off timed the twelve runs at 45 s in run 63 (41 s in run 56 and 45 s in run 58, before the
case was added), still over the 40 s asked.

Chip polarity run (release 1.4)
-------------------------------

The ``chip_polarity`` run belongs to release 1.4's patched testbench (``eco/tb.patch``) and runs in the ECO's
configuration only, as the eleventh run of ``eco/design.json``. It is written from the interface page's
CHIP_AID and VERSION rows and tests, from the ports:

* VERSION 0x0003, CHIP_AID bit 17's reset value and read-back, and byte strobe 2, under which bits 16 and 17
  are written together while the aiding coefficient keeps its own bytes;
* the port's polarity with the code at rest, under both votes;
* a CHIP_AID write while CTRL.RANGE_EN is clear: the port holds, and loads the held chip in the new polarity
  at the unit's first edge;
* writes that take effect at each offset around the sample edge of a chip step: at edge N the port loads the
  chip of the registers before N in the polarity before N;
* standby with CHIP_INVERT set, with the code at rest and running: the port holds while the root gate is
  closed;
* the core reset alone in the middle of register traffic, once with the port high, with a CHIP_AID read and
  write presented in the first AXI cycle after it ends: the bit clears and the port gives the voted chip;
* the AXI reset alone in the middle of register traffic, with a CHIP_AID read presented in the first cycle
  after it: the bit stays;
* the code running clock by clock against a reference run with CHIP_INVERT clear, then inverted, through an
  AXI reset and a standby.

The frozen runs of release 1.3 read VERSION 0x0003 and CHIP_AID's new mask in the patched copy.
``make eco-bench-variants`` builds the patched bench on release 1.3's RTL, which lacks the change, and on six
wrong versions of the patched RTL (``eco/variants/``), each in its own copy; a variant counts as caught only
when its bench built, ran and ended in BENCH FAIL. ``make signoff`` runs it beside the sign-off since commit
4bee603 (run 52 saw all seven caught again). In run 51 (commit 47ba908) the run failed on all seven:

.. list-table::
   :header-rows: 1

   * - RTL
     - failed checks
     - first failure
   * - release 1.3's
     - 72
     - VERSION read 0x0002 where 0x0003 is expected
   * - CHIP_INVERT cleared by the AXI reset instead of the core reset
     - 10
     - CHIP_AID bit 17 still set after the core reset
   * - CHIP_AID bit 17 read as 0
     - 32
     - CHIP_AID read without bit 17
   * - the polarity one edge late
     - 14
     - the port wrong one edge after RANGE_EN is set again
   * - CHIP_INVERT written on every CHIP_AID write, whatever byte strobe 2
     - 8
     - CHIP_AID bit 17 set by a write with strobes 0011
   * - the port inverted after its register instead of at its data input
     - 15
     - the port changed while RANGE_EN was clear
   * - VERSION left at 0x0002
     - 2
     - VERSION read 0x0002

The variants and the chip_polarity run on the netlists are not part of CI; the sign-off's bench, gate-level
simulation, coverage and mutants run it in the ECO's configuration (runs 45, 49 and 50).
