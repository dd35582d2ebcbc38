Beverley-XPDR specification
===========================

Beverley-XPDR is the baseband of a deep-space transponder. It takes the 140 MS/s IF samples of the ADC,
tracks the residual carrier, demodulates the telecommand subcarrier into 16-bit words for the command
decoder, correlates the regenerative PN ranging code, and hands the modulator a turnaround frequency word
and the regenerated ranging chip. Software reaches it through an AXI4-Lite register port. It is one flat
block, ``xpdr``, on IHP SG13G2 with five SRAM macros, timed at 140 MHz in the slow corner (1.08 V, 125 C)
with 5% on-chip variation, and for hold in the fast corner too.

The ports, the register map and the rules for colliding requests are in :doc:`interface`. Each unit's
arithmetic is specified in ``doc/units``, the integration rules in :doc:`integration`, the testbench in
:doc:`verification` and the design review in :doc:`design_review`.

Data flow
---------

.. code-block:: text

   adc_data -> frontend -> baseband I,Q (16 bit, one per 8 clocks) -+-> carrier_loop -> carrier_nco -> frontend mixer
                                                                    +-> correlator (78 phases) <-> CORR0, CORR1
                                                                    +-> tc_demod -> tc_fifo (TCFIFO) -> tc_data
                                                                    +-> snapshot -> SNAP0, SNAP1
   carrier_nco F -> turnaround -> mod_freq_word      ranging_code -> correlator replicas, mod_range_chip
   s_axi <-> axi_regs <-> configuration, status and SRAM windows of every unit

The 105 MHz IF is three quarters of the 140 MHz sample rate, so the samples carry I and Q alternately with
the fs/4 sign sequence. The front end restores the missing component with a fixed interpolator, rotates the
complex signal by the carrier NCO's phase, and decimates by 8 in a CIC filter. Every unit downstream works on
that one baseband sample per 8 clocks.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
     - rate
     - specification
   * - ``frontend``
     - ADC register, fs/4 sign sequence, I/Q interpolator, mixer, CIC by 8, rounding to 16 bits
     - 140 MS/s in, 17.5 MS/s out
     - :doc:`units/frontend`
   * - ``carrier_nco``, ``carrier_loop``
     - 40-bit frequency word F, phase accumulator, third-order loop filter, acquisition sweep, lock detector
     - per clock, per sample
     - :doc:`units/carrier`
   * - ``correlator``
     - ``LANES`` lanes, 156 accumulators for 78 phases, dump engine into the accumulating bank
     - per sample
     - :doc:`units/correlator`
   * - ``ranging_code``
     - chip NCO with carrier aiding, six component generators, regenerated chip
     - per sample
     - :doc:`units/ranging_code`
   * - ``turnaround``
     - F times num/den, rounded and saturated to 32 bits
     - once per 8 samples
     - :doc:`units/turnaround`
   * - ``tc_demod``
     - decimation, subcarrier Costas loop, Gardner timing, cubic Farrow interpolator, integrate-and-dump
     - low
     - :doc:`units/tc_demod`
   * - ``tc_fifo``
     - 256-word FIFO, prefetch register, decoder handshake, level event
     - per word
     - :doc:`units/tc_fifo`
   * - ``snapshot``
     - 1,024 consecutive baseband samples
     - per sample
     - :doc:`units/snapshot`
   * - ``axi_regs``
     - AXI4-Lite slave, register file, SRAM windows, interrupt, standby control
     - ``axi_clk``
     - :doc:`interface`

Phases of the ranging correlator
--------------------------------

The ranging code is the T4B code, or the T2B code when selected, of the CCSDS Recommended Standard
*Pseudo-Noise (PN) Ranging Systems*. The component sequences and the vote were typed in from
the standard and have not been checked against its text. :doc:`units/ranging_code` lists them with the checks
that were made. The code has a range clock of length 2 and five components of lengths 7, 11, 15, 19 and 23,
which makes 77 phases. The correlator takes one more, the range clock shifted by half a chip. Its correlation is zero
when the regenerated chip is aligned with the received one, and its sign tells which way the chip NCO has to
move, so software can close the fine chip-tracking loop from the bank sums while the chip NCO follows the
carrier's Doppler by itself (carrier aiding). Lane j of ``LANES`` takes phases j, j + LANES, j + 2 LANES and
so on, one per clock, so the 78 phases need ceil(78/LANES) passes of the 8 clocks of a sample. LANES = 10
gives exactly 8, and LANES = 26 gives 3.

Clocks
------

``core_clk`` is the ADC sample clock, 140 MHz (7.142 ns). ``axi_clk`` is ``core_clk`` divided by two outside
the block, so its rising edges coincide with every second ``core_clk`` edge. The divider and the chip's
buffering put the ``axi_clk`` edge 0 to 0.5 ns after the ``core_clk`` edge at the block's ports. The constraints
carry that window as extra uncertainty between the two clocks, at the end of each crossing that it hurts
(0.5 ns more setup uncertainty from ``axi_clk`` to ``core_clk``, 0.5 ns more hold uncertainty from
``core_clk`` to ``axi_clk``), and the two clocks are timed together, without clock groups. Source latency
on ``axi_clk`` would have said the same for the crossings but also taxed every path inside ``axi_clk``,
whose launch and capture are one edge.

.. list-table:: Clock structure
   :header-rows: 1

   * - clock
     - source
     - registers
   * - ``core_clk``
     - port, west edge
     - standby controller, reset synchronizer, decoder output register of ``tc_fifo``
   * - ``core_gclk``
     - root clock gate ``u_root_gate`` within 50 um of the ``core_clk`` pin
     - register file, ``tc_fifo``, ``snapshot``, TCFIFO, SNAP0, SNAP1
   * - ``rx_clk``
     - unit gate on ``CTRL.RX_EN``
     - ``frontend``, ``carrier_nco``, ``carrier_loop``
   * - ``range_clk``
     - unit gate on ``CTRL.RANGE_EN``
     - ``ranging_code``, ``correlator``, CORR0, CORR1
   * - ``tc_clk``
     - unit gate on ``CTRL.TC_EN``
     - ``tc_demod``
   * - ``mod_clk``
     - unit gate on ``CTRL.MOD_EN``
     - ``turnaround``
   * - ``axi_clk``
     - port, north edge
     - AXI channels, standby control register, interrupt

Behind the unit gates, synthesis puts clock gates on enabled registers, at most 8 registers behind each of
its gates, so most flops sit behind two or three gates. The register block has 16 gates of its own in the
RTL (see Power), because synthesis infers none there. Four of them, one for each page of the register
file, sit on ``core_gclk``, the F_HI gate and the core bridge's two gates on ``core_clk``, and nine on
``axi_clk``. Some of these drive large groups (the carrier page 207 flops), with a tree of their own. The
unit gates and the register block's gates also open while their reset is held, so every flop sees clock
edges in reset. Every clock gate is an ``sg13g2_slgcp_1`` whose test input is driven by
``test_mode``.

Clock network
~~~~~~~~~~~~~

The clock network is built by the project's own script (``flow/clock_tree.tcl``, sourced by the tree stage) from the
gates that it finds on the clock nets, and no clock net is left to a general tree builder. Release 1.2's tree
builder balanced every gated branch against the deepest one: 4,707 buffers drew 10.06 mW, the SRAM clock
passed 12 cells and the mean register arrival at the slow corner was 2.29 ns on ``core_clk`` and 2.43 ns on
``axi_clk`` (run 35). Most of that power was in the unit-gate branches at the full clock rate (5.51 mW,
2.97 mW of it behind ``u_range_gate``), and the depth came from gates placed far from their registers and
from branches padded to a common arrival.

The network has four parts, built bottom-up so that each level sees the finished level below it.

.. list-table:: Parts of the clock network
   :header-rows: 1

   * - part
     - driver
     - built as
   * - leaves of inferred gates
     - each ``clockgate$_N``, 8 registers at most
     - one leaf buffer at the group's centre, sized for its pins and wire; the gate stands beside it
   * - unit and register-block subtrees
     - unit gates, page gates and the other gates of the register block
     - levels of at most 8 loads, each cell at its group's centre; a leaf drives gates or registers, never
       both, and each SRAM has a leaf of its own; below a unit gate the levels are inverters, an even number
       of them, with a buffer level on top where the count is odd; the gate drives the top two cells of its
       subtree from beside them
   * - trunk
     - ``u_root_gate``, within 50 um of the ``core_clk`` pin
     - one ``buf_16`` beside the root gate; the unit gates more than 700 um away (ranging, modulator,
       telecommand) stand with their top buffers halfway along their trunk wire, the receive gate gets a
       ``buf_4`` tap beside it, and two subtrees take the rest of ``core_gclk`` (page gates, register file,
       FIFO, snapshot, TCFIFO, SNAP0, SNAP1, 30 inferred gates)
   * - pin nets
     - ``core_clk`` and ``axi_clk`` ports
     - ``core_clk`` drives the root gate and one buffer by the pin for its own subtree; ``axi_clk`` drives a
       chain of ``buf_2`` by the pin and then one buffer for its subtree

Each cell is the smallest whose load keeps its edge near 0.15 ns at the slow corner: ``buf_2`` up to 45 fF,
``buf_4`` up to 90 fF, ``buf_8`` up to 180 fF and ``buf_16`` above, and the inverters of the same drive at
the same loads. The levels above the leaves take the next size for speed (``buf_2`` up to 12 fF, ``buf_4`` up
to 30 fF, ``buf_8`` up to 70 fF). Below the unit gates, whose branches run at the full rate, the levels are
inverters, an even number of them so that every sink sees the clock upright. An inverter has a third of the internal
energy of the buffer of the same drive and about half its delay, and its larger input (22 fF for ``inv_8``
against 9 fF for ``buf_8``) only loads the level above. A subtree of three levels (ranging, receive,
telecommand) keeps a buffer at the top, and the modulator's two levels are both inverters. The load is the pins plus 0.25 fF
per um of the group's span, which is above the 0.15 fF per um that the extracted leaf nets show and so covers
the Steiner length of 8 pins. The fanout limit of 8 sets the depth of each subtree, one level for every factor
of 8 in its loads. The nets that reach no register clock pin are routed on Metal4 and Metal5, whose resistance
is a quarter of Metal2's, because at Metal2's 2.5 ohm per um the trunk's 1.8 mm to the ranging unit alone
cost 0.46 ns.

.. list-table:: Stages from the clock pin, slow corner
   :header-rows: 1

   * - sinks
     - path
     - cells
   * - ranging registers behind inferred gates (3,600 of 7,678)
     - root gate, trunk ``buf_16``, ``u_range_gate`` halfway, top buffer and 2 inverter levels, inferred
       gate, leaf
     - 9
   * - receive and telecommand registers behind inferred gates
     - root gate, trunk, tap (receive only), unit gate, 2 or 3 subtree levels, inferred gate, leaf
     - 8 or 9
   * - ungated registers of a unit
     - root gate, trunk, tap (receive only), unit gate, 3 subtree levels
     - 6 or 7
   * - register file, FIFO, snapshot, SRAMs
     - root gate, trunk, a ``buf_2`` chain, 2 levels, page gate and 2 or 3 levels, or the leaf
     - 5 to 14
   * - standby control, reset synchronizer, core bridge, decoder output register
     - pin buffer, 2 levels, for the bridge and F_HI a ``buf_2`` chain, gate and subtree
     - 3 to 10

A buffer stage costs 0.15 to 0.25 ns at the slow corner, an inverter stage 0.1 to 0.15 ns and a gate about
0.2 to 0.3 ns, so the ranging registers arrive at about 1.9 ns, and the mean of ``core_clk`` comes to about
1.75 ns. The ungated registers
of each unit arrive about 0.4 ns before the gated ones. That spread is not balanced away: balance would add
full-rate buffers and depth to most registers. Setup tolerates it, because the gated and ungated branches of
a unit meet on paths of a full period, and hold at the fast corner is repaired with delay cells (about 1,500
hold cells in place of release 1.2's 650, about 0.2 mW). Balance is spent only where a path needs it:

* Registers on port paths must be within 300 ps of their clock's mean arrival at the sign-off, at every
  corner. Each one more than 0.25 ns before the mean at the slow corner gets its leaf delayed by a chain of
  ``buf_2`` (about 0.1 ns each), which scales with the tree from corner to corner.
* The register block's own sinks exchange data among themselves, with the ports and with ``axi_clk``. They
  hang on the gates of the ``core_clk`` pin's subtree (core bridge, F_HI) and on the trunk's two subtrees
  beside the unit gates (register file, FIFO, snapshot, SRAMs). Each of these is delayed by a ``buf_2`` chain
  to 0.6 ns before the mean of ``core_clk``. There the bridge's capture from ``axi_clk`` keeps its setup
  margin, and its paths from the snapshot and register file need no hold cells that would sit on the long
  AXI paths. The reset synchronizer and the standby controller stay early, on the pin's own leaves, since
  they launch the unit gates' enables and the reset recovery paths.
* Every ``axi_clk`` register is on a crossing, so the ungated ``axi_clk`` registers are delayed to within
  0.25 ns of the gated ones (an early launch there drew hold cells onto the crossing paths).
* The chain by the ``axi_clk`` pin makes up the difference of the two clocks' mean arrivals at the slow
  corner, aiming 0.2 ns short, because on the routed layout ``axi_clk`` came out up to 0.1 ns later against
  ``core_clk`` than the estimate, and both means must stay within 1.8 ns.
  The means leave out ``axi_clk``'s 0 to 0.5 ns source window, which the constraints carry as uncertainty.

An inferred gate drives its group through one leaf buffer. Where the group spans more than about 120 um a
``buf_2`` would miss the 0.15 ns clock slew, so the leaf is sized up instead of split, which would add a level
for every register behind it. The group spans of the routed layout are reported by ``make check-clock-spans``
against the span that each leaf cell drives within the slew: 120 um for ``buf_2``, 290 um for ``buf_4``,
640 um for ``buf_8`` and 1,340 um for ``buf_16``, from the typical-corner load of 70 fF that brings a
``buf_2`` to 0.15 ns, scaled by drive, less the 8 clock pins and at 0.2 fF per um of wire over twice the span.

The power of the network follows from what switches at the full clock rate, about 0.2 uW for each fF at
1.2 V and 140 MHz, plus the library's internal energy of each buffer (2.8, 5.2, 10.2 and 20.2 uW at the full
rate for ``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16``). Behind inferred gates everything switches at about a
tenth of that rate.

.. list-table:: Clock power budget by part, workload window
   :header-rows: 1

   * - part
     - what switches
     - budget
   * - trunk
     - about 35 buffers and their wires, the unit gates' and page gates' clock pins
     - 1.0 mW
   * - unit and register-block branches
     - 782 inferred gates' and 886 ungated registers' clock pins (6.5 pF), about 10 pF of wire, about 370
       buffers
     - 4.5 mW
   * - trees behind inferred gates
     - 814 leaves and their 6,259 registers' pins and wires, at a tenth of the rate
     - 1.8 mW
   * - balance chains
     - about 100 ``buf_2``
     - 0.3 mW

The budget comes to 7.6 mW with buffers on every level. The inverter levels below the unit gates take about
0.8 mW of internal power out of the unit branches, which brings the network under the 7.0 mW goal. The mean
arrival and the clock power pull against each other: sizing every buffer for speed (``buf_2`` only up to
12 fF, ``buf_8`` above 30 fF) met 1.80 ns but drew 11.1 mW, sizing every buffer for the slew alone drew 7.0 mW
but gave 1.89 ns, and moving each inferred gate beside the buffer that drives it saved 0.4 mW of full-rate
wire but cost 0.04 ns of mean arrival. The release notes give the measured figures of each choice.

Resets
------

``core_rst_n`` and ``axi_rst_n`` may be asserted at any time and pass through a two-flop ``reset_sync`` in
their own domain. The AXI reset asserts at once and is released after two edges. The core reset asserts and
is released at ``core_clk`` edges, two after ``core_rst_n`` changes, so no core flop, SRAM input or port
changes between clock edges. ``test_mode`` bypasses both synchronizers.

* A core reset alone clears the whole core, its configuration included. ``mod_valid`` and ``tc_valid`` are
  low while it lasts, from the third ``core_clk`` edge after ``core_rst_n`` falls, since the flops of the
  ports clear at the edge after the core reset asserts. The AXI side answers SLVERR to core registers and windows until a synchronized
  core-ready flag rises, and a window read in flight when the core reset asserts answers SLVERR.
* An AXI reset alone clears only the bus state, the standby control and the interrupt. The core keeps
  running with its configuration. While ``axi_rst_n`` is low the port raises no ready. AXI-side flops that
  drive the core or the root gate take their reset synchronously to ``axi_clk``, so an AXI reset can neither
  write a core register by accident nor cut a clock pulse.

No port accepts a transfer while the logic behind it is in reset.

Standby
-------

Standby is the cruise case between passes. The ADC clock keeps running because the synthesizer stays
locked, but the core clock stops at the root gate and only the register port toggles. Standard-cell power in
standby must be at most 15% of full load, and at least 90% of the flops must sit behind clock gates.

Entry is a request and acknowledge. Software sets ``STANDBY.REQ``. ``axi_regs`` stops accepting core
accesses and drains the window reads in flight. The core then lowers ``mod_valid`` and stops loading new
words into the decoder output register. A word that is already there stays valid and may be taken once
during standby, because that register runs on the free-running clock. Standby never waits for ``tc_ready``,
so a stalled decoder can't hold the core awake. The core acknowledges and the root gate closes. Exit runs
the other way. The lock detector restarts from unlocked, at the first ``rx_clk`` edge after the exit (with
CTRL.RX_EN clear, once it is set again), and ``mod_valid`` stays low until lock is declared again. In standby the core registers read their held values, and writes to them answer SLVERR.

Test
----

Scan uses muxed-D flops (``sg13g2_sdfrbpq_1`` and its relatives). There are 8 chains, 7 in the core domain
and 1 in the AXI domain, so no chain crosses clocks. ``test_mode`` opens every clock gate and bypasses the
reset synchronizers. The flops are swapped for scan flops after the floorplan and stitched by location after
global placement. The scan ports stand in the RTL with ``scan_out`` held low until the stitch.

Power
-----

On the sign-off's workload window at the typical corner the block drew 61.05 mW at release 1.0 (run 15).
Release 1.1 has to bring this to 52.0 mW or less at the same function, outline and clocks. The table splits
the 1.0 figure by kind of cell, and the flops' part into clock-pin and data-pin power. The split comes from
timing the same activity a second time with every flop's clock pin held still (``make power-breakdown``).

.. list-table:: Power at release 1.0, run 15
   :header-rows: 1

   * - cells
     - count
     - power (mW)
   * - flops, clock pins
     - 8,025
     - 19.03
   * - flops, data pins and outputs
     -
     - 12.79
   * - clock buffers and inverters
     - 4,686
     - 13.48
   * - logic
     - 28,494
     - 6.94
   * - clock gates
     - 963
     - 3.50
   * - repair and hold buffers
     - 8,116
     - 3.28
   * - SRAMs
     - 5
     - 2.03

A scan flop clocked in every core clock draws about 6 uW at its clock pin whether its data change or not,
and every transition at its D pin costs about as much as a whole clock cycle at its clock pin. The upper clock trees run at the full
rate and drive every gate and every flop that has no gate, so each flop clocked without need also costs a
share of a leaf buffer. The plan therefore stops the clock of registers that load nothing new, and builds
the network that runs at the full rate from fewer and smaller cells.

.. list-table:: Flop power by unit at release 1.0, run 15
   :header-rows: 1

   * - unit
     - flops
     - clock pins (mW)
     - data (mW)
     - what the clock does
   * - correlator lanes
     - 3,598
     - 5.05
     - 8.35
     - each phase's accumulators load once in 8 clocks, but the lane's one adder moves their D pins in every
       clock
   * - ``frontend``
     - 766
     - 2.99
     - 2.80
     - CIC integrators and mixer, which work in every clock
   * - register file (``core_regs``)
     - 378
     - 2.28
     - 0.01
     - clocked in every clock, loaded only by a register write
   * - ``tc_demod``
     - 912
     - 1.93
     - 0.04
     - operand, sum, control and multiplier registers load in every clock, used only by an issued operation
   * - ``carrier_loop``
     - 484
     - 1.36
     - 0.36
     - loop filter registers clocked in every clock, updated once a sample
   * - AXI slave
     - 366
     - 1.03
     - 0.03
     - clocked in every ``axi_clk`` cycle, loaded only by a handshake
   * - ``snapshot``
     - 228
     - 0.88
     - 0.02
     - read registers load the idle SRAM outputs in every clock
   * - others
     - 1,293
     - 3.51
     - 1.18
     -

The recovery plan has six parts, each with its reason from the tables. The figures after each part are
the sign-off's power of layouts built on the way (runs 19 to 21), so they show what each part gave.

1. Gates in the register block. Synthesis gives no clock gate to a register whose clear or enable comes from
   behind the bus-side reset, which its synchronizer asserts on ``axi_clk`` on purpose (see Resets), so all
   825 flops of ``axi_regs`` were clocked in every cycle. The RTL now places ``clock_gate`` instances there:
   one for each page of the register file, open only at the ``core_gclk`` edge that performs a write to the
   page, one for the F_HI register, two for the core bridge's result, window and event registers, open
   while they can change, and nine for the AXI slave's channel and skid registers, open at a push, pop or
   handshake. The bus side's copy of the core's result loads when it differs from the core's result
   register, because that register can also change under a core reset or a late window answer, which
   the bus side can't foresee. Every gate also opens while its reset is held, so a flop that is reset
   from power-up sees clock edges in reset as the rest of the block does. The gates' enables cover every
   cycle in which a register behind them can change, so the registers hold the 1.0 values in every cycle.
   756 of the 825 flops sit behind these gates; the register block's flops fell from 3.80 to 0.38 mW.
2. Load enables where a register loads in every clock without need. ``tc_demod``'s operand, sum, control,
   table and multiplier registers load only in the stages of an issued operation, the snapshot's read
   registers only when a window read's data leave the SRAM, the carrier loop's filter registers only at
   their update, and the correlator's group copies of the sample only after a take. Synthesis then gates
   them. A register that now holds where 1.0 loaded an unread value differs from 1.0 only in cycles in
   which nothing reads it. Two changes are not plain load enables: ``tc_demod``'s stages hold while its
   sequencer is idle, because the states before idle decode to zero and leave zeros in them, and the
   carrier loop's ``rate`` register loads only when its next value differs, because software can change
   its inputs in any clock. These gates do not open while the reset is held, since their registers take
   their reset asynchronously and hold no other value in reset.
3. Gating groups of up to 8 registers. Synthesis formed groups of 5 or 6 flops at 1.0. With up to 8
   registers behind a gate, the library's fanout limit, fewer gates load the full-rate trees (728 inferred
   gates for 5,576 bits against 958 for 5,560 on the 1.0 RTL). A gate still gets a few buffers behind it,
   because the registers of one group lie 50 to 200 um apart, and a gate alone over such a spread gives
   edges of over 1 ns (run 19, which also tried moving each gate among its registers without gain).
4. A tree of small cells with a looser skew limit, built to the gates and the ungated flops, as described
   under Clocks.
5. Held inputs of the correlator lanes, tried and left out. One adder per lane serves the 8 phases of the
   lane in turn, so its sum moves the D pins of all 8 phases' accumulators in every clock, although only
   one phase loads (8.35 mW of data-pin power). AND cells that each phase's pass signal opens (3,432
   library cells, since synthesis removes an AND written in the RTL as redundant behind the clock gate)
   took the lanes' flops from 13.42 to 6.44 mW (run 20). But they add 31,135 um2 of cells, which raises the
   starting utilization of the fixed outline from 54.07% to 55.55%, past the 54% of the floorplan target.
6. The repair buffers. None of the broadcast nets carries more than 0.07 mW of repair buffers (run 18),
   so no net was planned apart. A power-recovery pass after the clock tree saved 0.2 mW for 0.35 ns of
   setup slack in run 19 and is not used.

Parts 3 and 4 on the 1.0 RTL took the block to 57.33 mW (run 19): clock buffers 11.54 mW, gates 2.65 mW,
repair buffers 2.54 mW. A draft with parts 1 to 5 drew 43.26 mW (run 21). Release 1.1, parts 1 to 4,
draws 49.27 mW (runs 23 and 24): flops 24.88 mW, clock buffers 10.05 mW, clock gates 2.89 mW, repair
buffers 2.47 mW.

The one-cycle carrier frequency accumulator, the 8-clock carrier loop, the unit gates and the root gate
keep their structure, and every functional flop stays on a scan chain. A gated group adds the gate's delay to its
clock path, which the network does not balance against the ungated flops (see Clocks), so hold at the fast
corner is repaired with delay cells. ``test_mode`` opens every new gate for scan shift. The page gates of the register file sit behind
the root gate, so standby stops them with the rest of the core clock; the gates on ``core_clk`` and
``axi_clk`` stay closed in standby, because no request or window read is accepted then.


Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_corr0``, ``u_corr1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - correlation sums, 156 words a bank, one accumulating while software reads the other
   * - ``u_snap0``, ``u_snap1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 1,024-sample complex snapshot
   * - ``u_tcfifo``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - telecommand words against decoder back-pressure

The macros' area is 313,464 um2. Each sits behind a wrapper that ties the BIST port off, sets every bit
mask to one and ties ``A_DLY`` to 1 as the datasheet requires. The macros give read data 5.1 to 5.4 ns
after the clock at the slow corner, so read data go into a flop at the macro pins with no logic in front.

Timing budgets
--------------

At the slow corner a path has the 7.142 ns period less 0.2 ns of setup uncertainty and 5% of late derate,
about 6.6 ns of cell and wire delay.

.. list-table:: Main budgets
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - carrier frequency accumulator
     - one clock
     - a 40-bit 3:2 compressor and a parallel-prefix adder, about 4 ns, with no multicycle exception
   * - carrier loop
     - 8 clocks
     - 1 phase detector, 5 loop filter with one shared multiplier, 1 to present the correction, 1 for F
   * - SRAM read to flop
     - 1.2 ns of margin
     - 5.4 ns access plus 5% derate (0.27 ns), 0.2 ns uncertainty and the flop's setup
   * - ADC input
     - 4.2 ns
     - 7.142 ns less the 2.9 ns input delay, into the ADC register
   * - modulator output
     - 3.5 ns
     - 7.142 ns less the 3.6 ns output delay, straight from a flop
   * - decoder ports
     - 3.2 ns
     - 3.9 ns each way, ``tc_ready`` through one level of logic into the output register
   * - AXI ports
     - 7.9 ns
     - 14.284 ns less 6.4 ns, ``bready`` and ``rready`` through one level of logic
   * - AXI to core
     - 6.4 ns
     - launch at the late ``axi_clk`` edge (0.5 ns), capture at the next ``core_clk`` edge
   * - core to AXI
     - 6.9 ns
     - launch at the ``core_clk`` edge between two ``axi_clk`` edges
   * - core to AXI, hold
     - 0.55 ns
     - the late ``axi_clk`` edge captures 0.5 ns after the core launch, plus 0.05 ns uncertainty

Port budgets count from the mean clock arrival at the registers. Hold into the SRAM inputs binds at the slow
corner (up to 1.05 ns on ``A_DIN`` of the 256x64 macro), not only at the fast one (0.41 ns). Hold is
repaired at both corners, and the plan allows about two delay cells for each SRAM input, placed outside the halos.

Floorplan
---------

The outline is a 1.4:1 rectangle at 54% starting utilization, where utilization is the standard-cell area of
the scan netlist plus the macro area over the core area. The plan's estimate of 640,000 um2 of cells and
313,464 um2 of macros gives a core of about 1,570 x 1,120 um. The figure is fixed at RTL freeze from the
measured area (see ``runs/``).

.. code-block:: text

                  north: axi_clk, AXI pins
     +-----------------------------------------------------------+
     |       AXI window     |   CORR0    |  |   CORR1    |        |
     |+----+ axi_regs       +------------+  +------------+        |
     ||SNAP|                                                      |
     || 0  |  carrier_loop      correlator lanes      turnaround   |  east:
     ||    |  carrier_nco       (center)              ranging_code |  mod pins
     ||    |                                                      |
     |+----+  frontend           tc_demod                         |
   west: core_clk, ADC pins                  +------------------+ |
     |          +------+                     |      SNAP1       | |
     |          |TCFIFO|                     |                  | |
     +----------+------+---------------------+------------------+-+
            south: decoder pins, test pins

Every macro sits against the core edge with its pins facing the logic. The two 784 um wide snapshot SRAMs do
not fit on one edge together with the pin windows, so SNAP1 lies on the south edge and SNAP0 is turned 90
degrees on the west edge, pins facing east. Its Metal4 supply stripes then run east-west, so its macro grid
uses TopMetal1 straps across them. Channels between macros are at least 40 um wide, with soft blockages at
their mouths, and every macro has a 20 um halo. Pins sit on Metal2 or Metal4 on the north and south edges
and on Metal3 on the west and east edges. Signals route on Metal1 to Metal5, and TopMetal2 is left to the
chip.

The baseband sample and the 78 replica bits go to every lane. Each is registered once more near the lane
array, one copy of the register for each group of lanes, so no net crosses the array from the front end.

Power grid
----------

The grid has Metal1 follow-pin rails, TopMetal1 straps running north-south and joined to the rails by via
stacks, and Metal5 straps running east-west. The TopMetal1 straps are 2.2 um wide, each net every 50.4 um.
The Metal5 straps are 1.4 um wide, each net every 98.28 um, and join the TopMetal1 straps where they cross.
Each lies midway between two rows' rails, because a strap over a rail blocks that rail's via stack. Over the
unrotated SRAMs a macro grid of Metal5 straps every 7.56 um crosses their Metal4 supply stripes, and the
turned SNAP0 joins the TopMetal1 straps with via stacks. The block's supply pins are the TopMetal1 straps.
The chip's TopMetal2 rails are assumed every 100 um for each net, and their crossings with the block's straps are the
feed points of the IR-drop analysis, so the 3% limit on each rail is judged against a realistic feed.
:doc:`integration` gives the drop at that feed and at a sparser one.

ECO flow
--------

A functional change after hand-off can be made as an ECO on the routed database, as a block owner changes a
block, so that every other cell keeps its place. The sources and the flow's stage scripts stay as released,
so ``make`` still rebuilds that database byte for byte. The change is written in ``eco/``: the RTL and
testbench changes as patches, and the changed registers as read off the RTL diff (``eco/changes.txt``).
``make eco-src`` applies the patches with ``patch -p1`` to a copy of the sources in ``build/eco/src``.
Without a patch in ``eco/`` the ECO targets stop. From release 1.3 the routed database holds islands of
spare cells for a change of tens of cells in the metal layers alone (:doc:`integration`, Spare cells), and
from release 1.4 the ECO is metal-only: the patch is wired onto those spares, no cell is added, removed,
moved or resized, and only the changed nets get new wire.

Release 1.2 added the telecommand FIFO level interrupt to release 1.1's routed database, with new cells
placed among the old. The sources now hold that function, and its patches, change list and sign-off
configuration stay at release 1.2's commit. Release 1.4 is the first metal-only ECO, on release 1.3's routed
database. Both are described below, release 1.4 first.

Release 1.4's change
~~~~~~~~~~~~~~~~~~~~

The RTL patch adds the CHIP_INVERT register beside CODE_T2B on the ranging page of the core registers, its
read-back in bit 17 of CHIP_AID, the inversion at the data input of ``mod_range_chip``'s register in the
ranging unit, and VERSION 0x0003. No port changes. :doc:`interface` (Chip polarity) gives the function.

The patch is computed as at release 1.2 (next section): four registers differ from the routed netlist.

.. list-table:: What the patch changes
   :header-rows: 1

   * - register
     - change
     - copied cone
   * - ``u_axi_regs.u_core_regs.chip_invert``
     - new
     - 4 cells: the hold multiplexer as NOR2, two inverters and an A22OI
   * - ``u_axi_regs.u_core_bridge.result_data[17]``
     - read of CHIP_AID bit 17
     - 13 cells: synthesis rebuilt the whole read multiplexer of bit 17
   * - ``u_axi_regs.u_slave.read_data[16]``
     - VERSION bit 16
     - 1 NAND2
   * - ``u_ranging_code.mod_range_chip``
     - voted chip through the polarity
     - 1 XOR2

Synthesis of the patched RTL also infers one more clock gate, over the FIFO's write pointers, which the routed
netlist holds by a multiplexer behind the root gate. Their next state is the same either way, so the patch
leaves them as they are (the patch report lists the gate).

Mapping onto the spare islands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands hold NAND2, NOR2, INV, A21OI, O21AI, MUX2, XOR2, ``buf_2`` and the scan flop with reset, so the
copied cones (19 cells, 6 of them A22OI) are rewritten in those kinds by ``flow/eco_map.py``. For each
changed register it tries, smallest first, the old data net combined with the new register (an XOR2, or the
old data ORed with CHIP_INVERT and up to two nets of the cone, as A21OI and inverters), single cells and
pairs of cells of the islands' kinds over the cone's input nets, and the copied cone where it is already of
those kinds. Every candidate's next state goes into one graph with the patched netlist's, and ABC's SAT
sweeping keeps only the candidates that it proves equal. The smallest proved form of each register is used.

.. list-table:: The mapped patch
   :header-rows: 1

   * - register
     - cells
     - function
   * - ``chip_invert``
     - NOR2, MUX2, scan flop
     - hold multiplexer on the write select of word 0x0101 with ``wstrb[2]``, made from two routed nets
   * - ``result_data[17]``
     - NAND2, INV, A21OI, INV
     - old bit 17 ORed with CHIP_INVERT under the select of word 0x0101 and the core read
   * - ``read_data[16]``
     - NAND2
     - the copied cell on two routed nets; the old data net's driver is left with no load
   * - ``mod_range_chip``
     - XOR2
     - old data (the voted chip) XOR CHIP_INVERT
   * - CHIP_INVERT's long net
     - ``buf_2``
     - repeater halfway to the XOR2

That is one flop, eight logic cells and one repeater, and two taps on reused nets (below) bring the ECO to
twelve spares in seven islands.

Spares, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/eco_spares.tcl``) reads ``build/flow/final.odb`` and finds every object by query.
Each patch cell goes to the median place of the nets and cells that it joins, and the cell whose nearest
free spare of its kind lies closest takes it; the others settle again around it. A spare more than 200 um
from its place stops the stage. A routed value is taken from the one of its equal nets (buffered copies of
one signal) that passes nearest to the spare, by its nearest pin, among those whose driver has room under the
fanout limit of 8. Where even that net passes more than 200 um away, the long branch would load a driver
sized for its own few loads (an ``inv_1`` with 6 loads would see about 100 fF instead of 37), so the value
reaches the spare through a tap: the free ``buf_2`` nearest to the net's nearest pin. Two of the reused
values need one (the decode of word 0x0101 for the read term, 373 um away, and a select input of the hold
multiplexer, 344 um away), and the stage records each reused net's distance.

The new register's clock pin must join a leaf of the ranging page's subtree with room under the fanout limit.
CODE_T2B's own leaf already drives 8 registers, and of the subtree's 11 leaves only one has room: the leaf of
seven CHIP_RATE bits by the core bridge (``clknet_plan_859``). The register is therefore given the spare
flop nearest to that leaf's registers (island 53), and the rest of the patch settles around it. A tap through
an island's ``buf_2`` was not needed, so the clock tree gains one sink and no cell. The reset pin joins the
nearest net of the core reset's buffer tree with room, and the scan enable the nearest non-inverted net of
the scan enable's tree. The flop joins the nearest ``core_clk`` scan chain between two neighbours (after
CHIP_RATE bit 24, before RATIO_DEN bit 12, in chain 6): the first neighbour's Q net loses the second's scan
input and gains the flop's, and the flop's Q takes the second's. A link whose cut would remove wire on a held
layer is passed over.

The long net (K4). The register sits by the register block at (506, 1043) um and the XOR2 by the chip
register at (1050, 590) um, about 1,000 um apart. At the project's 0.25 fF per um that is 250 fF of wire,
about 265 fF with the pins and 300 fF with the slow corner's wire scaling, at the 0.3 pF that ``sdfrbpq_1``
Q may drive, and the route round the SRAMs is longer still. The stage therefore puts a spare
``buf_2`` (island 39, at (705, 798) um) on the far part of any patch net whose loads lie more than 500 um
from its driver: 444 um from the register and 553 um to the XOR2, about 110 and 140 fF.

The used spares lose their don't-touch mark and their ties. The stage writes ``used_spares.txt`` and the new
chain list, which the scan, spare and gating checks read, so that a used spare counts as a functional cell
(K2). Cells that lose their last load stay in place and are listed (the old driver of ``read_data[16]``'s
data, an inverter).

Wires
~~~~~

Only nets whose pins change get new wire, and every other net keeps its wiring, so the masks that change are
those that the new wires and the cut-back ones use. A net that loses a pin is cut back: the router's paths are
read one by one, and a path on no remaining pin goes when it ends in the open, or when it is a via dropped
from a passing wire onto the pin that left; a path with a patch of metal stays while it joins two paths. A
cut that would remove wire on Metal5, Via4, TopVia1 or TopMetal1 stops the stage. A net left on one pin
keeps no wire. The tie nets of an island in use run their Metal2 over the pins of the island's cells, so the
new nets could not reach those pins; they lose their wire and are routed again inside the island.

The flow's router, given the whole database, would move neighbours and clock trunks and put long runs on
Metal5 (K1). The changed nets are therefore routed in a session of their own (``flow/eco_route.tcl``) read
from the patched DEF, in which every other net is held as special wiring, so that the router cannot touch
it, and the changed nets may use Metal1 to Metal4 only (Metal1 for the spares' pins under the tie wires). A
net that gained pins keeps its wire: in that session its old wire and pins are held on a special net of
their own, and the segment of the old wire on Metal2 to Metal4 nearest to the new pins stands as a pin of the
net, so that the new branch ends on the old wire. ``flow/eco_splice.tcl`` then joins the router's new paths
to the kept wires in the patched database and writes the ECO's final database, DEF, netlist and parasitics
as the flow's finishing stage does, with no fill step, since fill is a base layer.

Rerouted nets. The twelve used cells have 24 input pins and 12 outputs, the seven islands in use hold five tie
nets each, and the three changed registers leave their old data nets, so at most 24 + 12 + 35 + 3 = 74 nets
change. The sign-off's ``nets_rerouted`` goal is that bound. ``make check-eco-nets`` compares the two DEFs
net by net and fails unless the nets whose connections or wires differ are exactly those that the stage cut
back or routed.

Checking the splice. The routing session holds the kept wires on nets of their own, so its own markers
between a branch and its old wire say nothing of the spliced layout. The splice therefore runs the router's
checker over the changed nets' area once every net is whole again, and fails on any marker.

Masks. The new wires use Metal1 to Metal4 and Via1 to Via3, so at most seven masks change. The project's
GDS comparison (``checks/mask_diff.py``) compares release 1.3's and release 1.4's GDS layer by layer, writes
the list of changed masks and fails when a mask outside those seven differs.

Checks of release 1.4
~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration is ``signoff/xpdr_eco2.toml`` (run name ``xpdr-eco2``). It includes the
locked limits, takes its design and bench from the patched copy and its synthesis netlist from the patched
RTL, and compares the final layout with release 1.3's routed DEF as make rebuilds it in a ``[frozen]`` table
that keeps the base layers, ports, pins, pin order, outline and clock tree, with Metal5, Via4, TopVia1 and
TopMetal1 held (K3). The used spare flop is the clock tree's one new sink and its one exception. Its goals
are the workload power of at most 47.0 mW, no added cell and at most 60 rerouted nets. Every target of
release 1.3 is judged again on the ECO's layout, the clock network's 7.0 mW and the 1.8 ns mean arrival
included.

Release 1.2's change
~~~~~~~~~~~~~~~~~~~~

The RTL patch added the ``level_event`` register and its compare in ``tc_fifo``, the nine LEVEL_THRESH bits
on the telecommand page of the core registers, a sixth event bit in the core bridge's event registers and in
the bus side's ``events_seen``, IRQ_STATUS and IRQ_ENABLE, and VERSION 0x0002. No port changed. The function
is given in :doc:`interface` and :doc:`units/tc_fifo`.

How the patch reaches the database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the project derives one. The patched RTL is synthesized with the released script
and constraints (``build/eco/synth/xpdr.v``, the sign-off's ``files.synth``). ``flow/eco_patch.py`` then reads
that netlist and the released routed netlist, cuts both at their registers, ports and macros, which keep their
names, and turns both into one and-inverter graph. ABC's SAT sweeping (``fraig``) merges every pair of nodes
that it proves equal. A register whose next state (its data under the enables of its clock gates) or reset has
no proved equal is changed, one that the routed netlist lacks is new, and a macro input whose net has no
proved equal is changed too. A pair that the sweep fails to prove would count as a change, so the script
compares what it finds with ``eco/changes.txt`` and stops on any difference. For each change the script copies
the new netlist's fan-in cone and stops at every net that has a proved equal in the routed netlist, so the old
logic is reused wherever it already computes the value. Release 1.2's patch held 13 changed registers
(``result_data[12:4]`` of the core bridge for the TC_CFG read, ``read_data`` bits 5, 16 and 17 and ``irq`` of
the bus side), 16 new registers, the enables of two clock gates (the bridge's event gate and the bus side's
register gate), 160 logic cells, and loads on 192 nets of the routed design.

Release 1.2's ECO stage (``flow/eco.tcl`` at that release's commit, 4ca7b22; release 1.4's metal-only
stage replaced it) reads ``build/flow/final.odb`` and runs the patch as database edits by name.
It disconnects the data pins of the changed registers and the enables of the two gates, connects the copied
cones, and sweeps the cells whose outputs then load nothing (in release 1.2 the old read multiplexer bits
and their buffers and diodes, 84 cells). A net whose pins changed loses its wires.

The new cells are placed by relaxation, each at the weighted mean place of what it connects to, a new
register behind a gate of a few registers among that gate's registers, and then legalized with every start
cell locked. From the legal places the stage makes the choices that depend on distance. A reused value is
taken from the nearest of the routed design's equal nets (a buffered signal has several) whose driver has
room under the fanout limit of 8 and which is no input port's net. Where the new loads would take the net
over 8 loads, lie more than 100 um from its driver, or sit on a port's net, they hang on a tap buffer of
their own, placed between the driver and the loads. New registers join the clock tree as leaves, each on the
leaf net of its clock nearest to it that drives registers and fewer than 8 sinks, so no tree cell moves or
is added. Each new register is a scan flop inserted into the chain of its own clock after the nearest chain
flop, with its scan enable from the nearest net of the scan enable's tree with room. The stage writes the new
chain list for the scan shift check.

Global routing runs incrementally on the changed nets. Repair (``repair_design``, ``repair_timing`` for setup
with 0.3 ns of margin and then for hold with 0.05 ns) runs with every start cell and every start net marked
don't touch. Global-route estimates read untouched paths up to 0.5 ns worse than extraction, so repair acting
on the whole design would rebuffer frozen logic far from the patch. It sizes and buffers only new cells and
new nets, and the new buffers are legalized with the start cells locked again. Antenna diodes are added on the
rerouted nets as in the flow. The flow's own routing stage (detailed routing and its antenna rounds) and
finishing stage (fill, the final database, netlist, DEF and parasitics) then run unchanged on the ECO's
database in ``build/eco``, and the GDS is merged as in the flow.

Checks of the ECO
~~~~~~~~~~~~~~~~~

An ECO has a sign-off configuration of its own. Release 1.2's, ``signoff/xpdr_eco1.toml`` at its commit
(run name ``xpdr-eco1``), included the locked limits of ``xpdr``, took its design and bench from the patched
copy and its synthesis netlist from the patched RTL, and compared the final layout with release 1.1's
rebuilt routed database in a ``[frozen]`` table (ports, pins, pin order, outline, placement and clock tree).
The cells that the sweep removed and the new clock sinks were its only exceptions, listed by the ECO stage and
kept in ``signoff/xpdr_eco1_frozen.toml``, which had to equal the list just built. Its goals were the
workload power of at most 52.0 mW, as at release 1.1, and at most 412 added cells: the cones' 176 cells, a
tap for each of the 192 reused nets at most, and repair buffers up to a quarter of the cones' cells. The
equivalence check proved the routed netlist against the patched RTL's synthesis, and every target of release
1.1 was judged again on the ECO's layout. ``make check-eco-scope`` reads both routed netlists and fails when
a start cell is missing or resized or a start pin has left its net, other than the pins that the patch
rewires.
