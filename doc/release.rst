Releases
========

Releases are named by their commit, since the history carries no tags.

Release 1.5
-----------

Release 1.5 is the block ``xpdr`` at commit 5ed38c7, an ECO with new cells on release 1.4's routed
database. It mends four defects of release 1.4's RTL and adds no feature; ports, registers and the map version
(0x0003) stay as they were.

* A standby exit with CTRL.RX_EN clear left the lock detector unrestarted: ``lock_restart`` lasted one core
  clock while ``rx_clk`` was stopped, so LOCKED stayed 1 and ``mod_valid`` rose about 8 clocks after RX_EN
  was set again, on the lock decided before standby. ``lock_restart`` now holds until an edge reaches
  ``rx_clk``, and the lock flag that the registers, LOCK_CHANGE and the turnaround see reads 0 while it
  holds. The same holds for an exit caused by an AXI reset.
* A lock window shortened while it ran wrapped LOCK_LEVEL to 16 bits. The overflow and the sign are now
  registered beside the level (two new registers of the carrier loop), and the level reads 32,767 or
  -32,768. The reference model already saturated.
* A core reset cleared the inputs of the SRAM macros between clock edges. The core reset now asserts at
  ``core_clk`` edges as it is released: its synchronizer samples ``core_rst_n`` at its data input.
* The ports' flops (``mod_freq_word``, ``mod_valid``, ``mod_range_chip``, ``tc_data``, ``tc_valid``) cleared
  asynchronously. They now clear at the edge after the core reset asserts, through their data input, so
  ``mod_valid`` and ``tc_valid`` fall at the third ``core_clk`` edge after ``core_rst_n`` falls.

The change is a set of patches in ``eco/eco3/`` on top of release 1.4's in ``eco/``, applied to a copy by
``make eco3-src``. ``flow/eco_patch.py`` compares the patched copy's synthesis with release 1.4's routed netlist
and gives 74 changed and 2 new registers and 7 clock gates with a new enable (``eco/eco3/changes.txt``), for
a patch of 519 cells. The spare islands hold 11 gates each, and the patch reaches from the carrier loop and
the register block to the FIFO and the turnaround, so the spares could not carry it: ``flow/eco_cells.tcl``
adds cells instead. The patch's cells are placed by the logic that they join and legalized with every start
cell locked, six more tie cells keep the tie nets within the fanout limit, a ``buf_2`` of the tree's kind
clocks the two new registers from lock_level's gate, and the new registers join scan chains 0 and 1. Timing
repair with every start cell marked don't-touch then sized the new cells and buffered their nets, and the
router's incremental run routed the changed nets. 911 cells were added (519 of the patch, 6 ties, the clock
buffer and 385 from the repair); no start cell was removed or resized. One was moved: ``load_slew4663``, a
buffer behind a tie cell, by one site (0.96 um), by the repair's tie handling (RSZ-9912) despite its
don't-touch mark. 1,983 nets were routed again. Every mask changes. Release 1.4's spare stages still build
the start database; the used spares of release 1.4 stay functional, and all 60 free spare flops and 1,013
free spare gates stay free.

Saturating at the level register's input had added about 2.5 ns to the block's critical path (LOCK_WINDOW
through the shifter), so the level register and its path stay as they were and the flags sit beside it.

Signed off by run 56 (``make signoff`` at 5ed38c7: SIGNOFF PASS with 31 checks, every project check and the
views passing) and run 58 (``signoff run signoff/xpdr_eco3.toml --release`` at 5ed38c7: SIGNOFF PASS with 32
checks, the four planted faults caught), both from clean checkouts, with record run 57 (76ef80e). The run
record "Runs 55 to 60: release 1.5" gives the path to the layout.

Commit 76e7104 adds a case to release 1.5's bench and changes no RTL or layout file. The sign-off's draw of
30 mutants over all logic had left mutant 5 alive: SNAP0's clock pin on the inverted core gated clock, so
that the SRAM performs each command half a clock early. The ``snapshot`` run now starts its case again after
its first part and pauses a third capture by standby so that the last edge that the root gate passes
registers the write of SNAP0 word 24; a core reset in standby then clears that command, and the word must
keep its old value (snapshot page, Reset). The changed SRAM has written it before the gate closed, so the run
fails on it (run 62). Run 63 (``make signoff`` at 76e7104, clean checkout, DEF md5 ``ff86f821...`` as before)
ended in SIGNOFF PASS with 31 checks, every project check and the views passing, and mutants 30 of 30
caught (mutant 5 by ``test=snapshot``) and 18 of 20 in control logic (91 and 108, proved). Run 64
(``signoff run signoff/xpdr_eco3.toml --release`` at 76e7104, clean checkout) ended in SIGNOFF PASS with 32
checks, the four planted faults caught and the record's 21 figures matched. Record run 65 at 76e7104 wrote
the same 19 figures as run 57, so ``runs/signoff.csv`` is unchanged.

Run 61 ran the checks that the earlier releases ran once on their GDS: the kit's extra rules gave no marker,
the density rules the same 56 minimum-density markers in the same 12 rules as releases 1.3 and 1.4 (Activ
31.89%, Metal2 12.96%), the stricter antenna deck 0 markers in 31 rules, and the IR drop with each strap fed
only at its ends 0.227% (2.72 mV). The run record "Runs 61 to 67" gives the commands and excerpts.

.. image:: xpdr_eco3_layout.png
   :width: 640
   :alt: routed layout of release 1.5 with the new cells marked

The picture is release 1.5's routed layout (``make eco3-picture`` on the layout of runs 56 to 58): the SRAMs
framed in blue and the 911 new cells in red, most of them between the carrier loop and the register block.

Figures
~~~~~~~

.. list-table:: Release 1.4 and release 1.5
   :header-rows: 1

   * - figure
     - release 1.4 (runs 45, 49 and 50)
     - release 1.5 (runs 56 to 58)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 911, 0, 1, 0 (the sign-off's frozen figures)
   * - nets routed again
     - 36
     - 1,983
   * - worst setup slack, slow corner
     - +0.411 ns
     - +0.243 ns (``tc_ready`` into the FIFO output register's clock gate)
   * - worst hold slack, fast corner
     - +0.049 ns
     - +0.049 ns (the same path)
   * - workload power, typical (goal 47.0 mW)
     - 46.21 mW
     - 46.27 mW
   * - mean register arrival, slow (goal 1.8 ns)
     - 1.736 / 1.597 ns; sign-off 1.7992 / 1.5963 ns
     - 1.745 ns (``core_clk``), 1.597 ns (``axi_clk``); sign-off 1.8091 / 1.5965 ns
   * - clock slew at register pins, port skew
     - 126.7 ps, 0.341 ns
     - 126.8 ps, 0.346 ns
   * - IR drop, 100 um feed
     - 0.095%
     - 0.095% (1.14 mV)
   * - DRC, LVS, antennas
     - clean
     - clean (the sign-off's main deck, LVS and antenna check); extra rules 0 markers, density the same 56
       markers, stricter antenna deck 0 markers (run 61)
   * - IR drop, fed at the straps' ends only
     - 0.227% (2.72 mV)
     - 0.227% (2.72 mV) (run 61)
   * - bench, coverage
     - 11 runs; 98.8% lines, 97.1% branches
     - 12 runs with ``lock``, on the RTL and both netlists; 98.8% lines, 97.1% branches; the same with the
       snapshot run's standby case (run 63)
   * - mutants
     - 30 of 30, 18 of 20 (survivors 91 and 108, proved)
     - 29 of 30, 18 of 20 (survivors 5, 91 and 108); 30 of 30, 18 of 20 (91 and 108) with the standby case
       (run 63)
   * - scan
     - 8 chains, 8,045 flops
     - 8 chains, 8,047 flops
   * - size
     - 47,744 placed cells
     - 48,655 placed cells, 918,417 um2

What was not run or is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off's own mean clock arrival of ``core_clk`` is 1.8091 ns, 9.1 ps over the 1.8 ns goal (it was
  1.7992 ns); the project's check, which the goal is measured by, reads 1.745 ns from the flow's
  report. The 10 ps came with the ECO; the router's incremental run routed 299 nets beyond those that the
  stage changed. The rise is not split between clock wires and extraction.
* At 5ed38c7 mutant 5 of the all-logic draw survived: SNAP0's clock taken from the inverted core gated clock.
  The bench then never accessed a snapshot SRAM in two clocks in a row nor stopped the clock on a pending
  write. The standby case of 76e7104 catches it (runs 62 and 63).
* The bench's twelve runs took 41 and 45 s together in the sign-off of runs 56 and 58, and 45 s in run 63 with
  the standby case, over the 40 s asked; release 1.4's eleven took 45.3 s.
* The 56 minimum-density markers of a block without fill stand, as on every earlier release (run 61).
* The bench does not see the SRAM macros' inputs (the sign-off refuses a bench that reaches inside the
  design); ``make check-reset-edges`` covers them structurally on the routed netlist.
* The paths from the reset synchronizer through the clear pins to the SRAM inputs are bounded only by the
  recovery and removal checks at the clear pins: the sign-off times no path through a clear arc.
* Release 1.4's open items stand but J1 (a metal-only release could not move the hold cell; this release
  left that path as it was too) and the ranging page's full clock leaves, which stand unchanged.

Release 1.4's scripts and checks that release 1.5 does not need, its sign-off configuration
``signoff/xpdr_eco2.toml`` with its faults, the wrong-RTL variants (``make eco-bench-variants``), ``make
eco-checks`` with the mask and scope checks, and release 1.3's sign-off, stay in the tree outside ``make
signoff`` and CI; ``make signoff-release14`` runs them as ``make signoff`` did at commit cc7be37.

Release 1.4
-----------

Release 1.4 is the block ``xpdr`` at commit 30fcbf0, a metal-only ECO on release 1.3's routed database. It
adds CHIP_AID.CHIP_INVERT, which selects the polarity of the regenerated ranging chip at the data input of
``mod_range_chip``'s register, and moves VERSION's map version to 0x0003 (interface page, Chip polarity).
``rtl/``, ``tb/``, ``tests/cases/`` and ``constraints/`` are release 1.3's, and ``make`` rebuilds release
1.3's routed DEF byte for byte (md5 ``18d70fcc...``). The RTL, testbench and model changes are patches in
``eco/`` that ``make eco-src`` applies to a copy; the configuration is ``signoff/xpdr_eco2.toml`` (run name
``xpdr-eco2``). The specification's ECO flow section gives the plan, and the design review's rows J1, J2, K1
to K4 and L1 to L6 the findings that shaped it.

What changed: ten spares carry the function (one scan flop, a MUX2 and a NOR2 for the register, NAND2, INV,
A21OI and INV for the read term, a NAND2 for VERSION, an XOR2 at the port's register), one ``buf_2``
repeats CHIP_INVERT's 1,000 um net, and two more ``buf_2`` tap reused nets that pass more than 200 um from
their spare: twelve spares in seven islands (integration notes, Spare cells). No cell was added, removed,
moved or resized. 36 nets got new wire: 34 routed in a session of their own with every other net held, two
cut back to nothing. Seven masks changed, Metal1 to Metal4 and Via1 to Via3 (integration notes, Masks).

Record run 45 (commit f531fa9, the sources of 30fcbf0 without the record's figures and the faults' first
lines) ended in SIGNOFF PASS with 30 checks. From clean checkouts of 30fcbf0 with empty build and home
folders, ``make signoff`` (run 49) ended in SIGNOFF PASS for both configurations (``xpdr`` 30 checks,
``xpdr-eco2`` 31 checks) with every project check and the views of both releases passing, and ``signoff run
signoff/xpdr_eco2.toml --release`` (run 50) in SIGNOFF PASS with 32 checks, the three planted faults of the
ECO's review caught. Before them, ``make signoff`` at eb9a5f6 (run 46) passed alike; the release run of
eb9a5f6 (run 47) refused the three fault patches for lacking the line that names them as deliberate test
bugs, which 30fcbf0 adds; and the first release run of 30fcbf0 (run 48) was cut off when its machine
stopped. Run 51 saw the ``chip_polarity`` run fail on release 1.3's RTL and on six wrong versions of the
patched RTL. The run records "Runs 45 to 51: release 1.4" and "Run 44: trials of the metal-only ECO" give
these runs and the path to the stage: the patch's first comparison, the routing session's four trials, and
the fixes after the plan's review.

.. image:: xpdr_eco2_layout.png
   :width: 640
   :alt: routed layout of release 1.4 with the used spares and the new wires marked

The picture is release 1.4's routed layout (``make eco-picture``, the layout of runs 45 to 50): the SRAMs
framed in blue, the twelve used spares in green and the router's new segments in red, from the register
block in the north-west to the ranging unit's port register in the middle of the die.

Figures
~~~~~~~

.. list-table:: Release 1.3 and release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (run 38)
     - release 1.4 (runs 45, 49 and 50)
   * - cells added, removed, moved, resized
     - (base layout)
     - 0, 0, 0, 0 (the sign-off's frozen figures)
   * - nets with new wire
     - (base layout)
     - 36 (goal at most 74); ``check-eco-nets``: exactly those that the stage cut back or routed
   * - changed masks
     - (base layout)
     - 7: Metal1 (1.3 um2), Metal2 (131 um2), Metal3 (243 um2), Metal4 (238 um2), Via1, Via2, Via3;
       Metal5, Via4, TopVia1 and TopMetal1 equal
   * - spares used
     - none of 1,037
     - 12 in 7 islands; the free 1,025 are 1.32% of the cell area, farthest register 139.8 um
   * - worst setup slack, slow corner
     - +0.411 ns
     - +0.411 ns (the same path, ``tc_ready`` into the FIFO's output register)
   * - worst hold slack, fast corner
     - +0.049 ns
     - +0.049 ns (the same path)
   * - workload power, typical (goal 47.0 mW)
     - 46.21 mW
     - 46.21 mW
   * - clock buffers and inverters (goal 7.0 mW)
     - 6.92 mW, 1,323 cells
     - 6.92 mW, 1,323 cells (``check-clock-power`` in run 49)
   * - mean register arrival, slow (goal 1.8 ns)
     - 1.736 / 1.597 ns; sign-off 1.799 / 1.596 ns
     - 1.736 / 1.597 ns; sign-off 1.7992 / 1.5963 ns
   * - clock slew at register pins
     - 126.7 ps
     - 126.7 ps
   * - IR drop, 100 um feed
     - 0.095%
     - 0.095%
   * - DRC, LVS, antennas
     - clean
     - clean (the sign-off's main deck, LVS and antenna check)
   * - bench, coverage
     - 10 runs; 98.7% lines, 96.9% branches
     - 11 runs with ``chip_polarity`` pass on the RTL and both netlists; coverage passes
   * - mutants
     - 30 of 30, 18 of 20 (survivors 91 and 108, proved)
     - the same, drawn over the patched copy: only 91 and 108 survive
   * - scan
     - 8 chains, 8,044 flops
     - 8 chains, 8,045 flops (chain 6 one longer), the 60 free spare flops off the chains

Run 45's worst setup and hold path of each mode and corner are listed in ``runs/`` beside its record
(``45_worst_paths.txt``); each is the same path as release 1.3's (run 38), with the same slack to 0.1 ps.

The two mean-arrival figures count different things (J2). The project's check reads the flow's own clock
report: the mean arrival over the 7,679 flip-flop clock pins of ``core_clk`` in the layout tool's timer, on
the layout tool's extraction with the slow corner's capacitance scaled by 1.12. The sign-off's figure is its
own mean clock arrival at the registers, on its own extraction and timer. Both read the same constraints
(the clock port's driving cell and the 5% derates). The 63 ps are not split between the two extractions,
the two timers and the sets of sinks; the ECO moved the sign-off's figure by 0.1 ps and the flow's by none.

Checks after the release
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was signed off without the checks that follow; commit 4bee603 changes only the make files and
runs them on the same two DEFs (runs 52 and 53, record in ``runs/``):

* ``make signoff`` (run 52) ended in SIGNOFF PASS for both configurations with every project check and the
  views of both releases, and runs two more parts: the ``chip_polarity`` run failed on release 1.3's RTL and
  on all six wrong variants, as in run 51, and the ECO's IR drop at the 200 um feed is 0.098% (1.17 mV), as release 1.3's.
* With each strap fed only at its ends, the IR drop is 0.227% (2.72 mV) on release 1.4's layout and on
  release 1.3's (``make eco-ir-ends``, ``make ir-sparse-figure IR_FEED=ends``).
* The stricter antenna deck gave 0 markers in 31 rules (``make eco-antenna-strict``).
* The full deck set (``signoff run signoff/xpdr_eco2.toml -D decks=full --only drc``) gave no marker of the
  main and extra rules and the same 56 minimum-density markers in the same 12 rules as release 1.3's layout
  (run 38a); Metal2's density went from 12.81% to 12.82%.
* Run 52's log showed that the ECO's views step, by setting the layout folder on make's command line, made
  release 1.3's layout stages again inside the ECO's folder and the splice stage after them. The DEF came
  out the same, so the views of runs 46, 49 and 52 are of release 1.4's layout; the commit after 4bee603
  takes the views' layout from their own setting alone, and gives the same views without a layout stage.

What was not run or is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off's latency for ``core_clk`` stays 0.8 ps inside the 1.8 ns goal (J2); the clock buffers stay
  0.08 mW inside 7.0 mW.
* J1 stands: the worst setup path carries a hold cell, and a metal-only release cannot change it.
* Every leaf of the ranging page's subtree now drives 8 sinks, so the next register on that page needs a
  clock tap, a new clock-tree cell (integration notes).
* The testbench's wrong-RTL variants and release 1.3's RTL under the patched bench (``make
  eco-bench-variants``) each build their own bench; they run in ``make signoff`` since commit 4bee603 (run
  52), not in CI, and make it about twice as long.
* The kept segments of a net that gained a branch were split where the branch joins them (13 joints), which
  changes their encoding in the DEF but not their shapes; the frozen comparison of the held layers passes.
* The 56 minimum-density markers of a block without fill stand, as on every earlier release; fill is the
  chip's step.
* The review of the ECO plan (rows L1 to L6) read the records of the stage's first build (run 44, trials A to
  D), so it came after that build, not before it; its fixes were built after it and are in the layout of
  runs 45 to 50.
* Release 1.3's open items stand.

Release 1.3
-----------

Release 1.3 is the block ``xpdr`` at commit aa218e6. It is the next base layout, as prepared for the next
tape-out, with release 1.2's function and ports and three changes to the design:

* Release 1.2's level interrupt is part of the sources. ``rtl/`` and ``tb/`` are release 1.2's patched
  copy, the testbench runs ``tc_level`` (ten runs), and the specification, interface page and model describe
  LEVEL_THRESH and TC_LEVEL as ordinary function. Release 1.2's ECO patches and its configuration
  ``xpdr-eco1`` stay at commit 4ca7b22, from which release 1.2 rebuilds. The ECO scripts stay for the next
  ECO, which starts from this release's routed database.
* The clock network is planned (specification, Clocks): the project's own script builds it from the gates that it
  finds on the clock nets, with inverter levels below the unit gates, the far unit gates halfway along the
  trunk and balance only where a path needs it, in place of the general tree builder.
* 61 islands of 17 spare cells are placed after global placement, for metal-only fixes (integration notes,
  Spare cells).

From a clean checkout of that commit, with an empty build folder and an empty home folder, ``make signoff``
(run 41) ended in SIGNOFF PASS with every project check, the views and the sparse-feed IR drop passing, and
``signoff run signoff/xpdr.toml --release`` (run 43) ended in SIGNOFF PASS with 31 checks, all 15 planted
faults caught and the record within 2% of run 38's. Each rebuilt the same routed DEF, byte for byte, as run
38, which recorded the figures. Commit cc8679c, the design of aa218e6 without the clock network's two planted
faults, passed the same pair of runs (39 and 40, with 13 of 13 faults). The first release run of aa218e6
(run 42) failed 4 of its 15 faults when the machine's disk filled under the fault copies; the other 30 checks
passed, and run 43 ran again with the disk cleared. The path to the clock network is in run 37: the tree
builder with other settings, then eight trials of the planned network, between a network that met the
arrival at 11.1 mW and one that met the power at 1.89 ns.

.. image:: xpdr_layout.png
   :width: 640
   :alt: routed layout of release 1.3 with the SRAMs, the clock trunk and the spare islands marked

The picture is release 1.3's routed layout (``make release-picture``, runs 38 and 41): the SRAMs framed in
blue, the clock trunk in red from the root gate by the ``core_clk`` pin on the west edge through the trunk
buffer to the unit gates (ranging east, modulator north, telecommand and receive south and west) and on to
each unit gate's top cells, and the spare islands in green, denser over the register block and the FIFO.

Figures
~~~~~~~

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1

   * - figure
     - release 1.2 (run 35)
     - release 1.3 (runs 38 and 41)
   * - worst setup slack, slow corner
     - +0.287 ns
     - +0.411 ns (``tc_ready`` into the FIFO's output register)
   * - worst hold slack, fast corner
     - +0.056 ns
     - +0.049 ns
   * - workload power, typical corner (goal 47.0 mW)
     - 49.30 mW
     - 46.21 mW
   * - clock buffers and inverters (goal 7.0 mW)
     - 10.06 mW, 4,707 cells
     - 6.92 mW, 1,323 cells
   * - clock network power in the sign-off's own split (buffers, gates, register clock pins)
     - 12.96 mW
     - 9.83 mW
   * - mean register arrival, slow corner, flow's report (goal 1.8 ns)
     - 2.291 and 2.432 ns
     - 1.736 and 1.597 ns
   * - sign-off's clock latency, slow corner
     - 2.309 and 2.421 ns
     - 1.799 and 1.596 ns
   * - cells from the clock pin to a ranging register behind an inferred gate
     - 11 (receive register, tree builder on the folded sources, run 37)
     - 9
   * - hold cells
     - 646
     - 1,332
   * - standby share of standard-cell power
     - 4.98%
     - 5.16% (0.84 mW against 16.25 mW)
   * - flops, behind clock gates
     - 8,044, 99.12%
     - 8,105 with 61 spares, 98.37%
   * - cell area, placed cells
     - 919,792 um2, 49,710
     - 909,648 um2, 47,744 (1,037 spares)
   * - utilization after the tree and repairs
     - 58.76%
     - 58.28%
   * - spare islands
     - none
     - 61, 1.34% of the cell area, every register within 139.8 um
   * - the sign-off's RTL simulation of the ten runs
     - 29.6 s
     - 31.2 s (run 38)
   * - mutants caught (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

.. list-table:: Clock network by part, workload window (``make power-breakdown``)
   :header-rows: 1

   * - part
     - release 1.2 (run 35)
     - release 1.3 (run 38)
   * - full-rate trunk
     - 135 cells, 0.99 mW
     - 36 cells, 0.88 mW
   * - unit and register-block branches
     - 749 cells, 5.51 mW
     - 374 cells, 4.10 mW
   * - trees behind inferred gates
     - 3,665 cells, 2.97 mW
     - 814 cells, 1.73 mW
   * - padding (chain links)
     - 158 cells, 0.59 mW
     - 99 cells, 0.21 mW

.. list-table:: Power by kind of cell, workload window
   :header-rows: 1

   * - kind
     - release 1.2 (run 35)
     - release 1.3 (run 38)
   * - flops
     - 24.89 mW
     - 24.90 mW
   * - clock buffers and inverters
     - 10.06 mW
     - 6.92 mW
   * - logic
     - 6.94 mW
     - 6.99 mW
   * - clock gates
     - 2.89 mW
     - 2.91 mW
   * - repair and hold buffers
     - 2.47 mW
     - 2.47 mW
   * - SRAMs
     - 2.03 mW
     - 2.03 mW

The mean arrival fell by 0.55 ns on ``core_clk`` and the clock buffers by 3.1 mW together: the network has 9
cells to the deepest registers where the tree builder had 11 to 12, and a third of the cells. The spread that
it leaves between gated and ungated registers (1.7 ns at the slow corner) doubled the hold cells, though the
repair and hold buffers draw the same 2.47 mW as at release 1.2. The worst setup path is now a decoder port path, where release 1.2's was the snapshot SRAM's
read path. Run 38's record in ``runs/`` lists each mode's and corner's worst paths.

The sign-off's own clock latency, which it measures in its own way, comes to 1.799 ns for ``core_clk``, less
than 1 ps under the 1.8 ns that the plan set for the mean arrival. The goal is met with 64 ps to spare by the
project's check, which reads the flow's report on extracted wires, and by the sign-off's figure with none.

Checks beside the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 38's layout (the same DEF as runs 39 to 43): the kit's antenna deck made stricter gave 0 markers in
12 minutes (``make antenna-strict``). The full deck set with the extra rules and density (``-D decks=full``,
49 minutes beside other runs) gave no marker of the main and extra rules and 56 density markers in the same 12
rules as release 1.1's layout (run 23a), all minimum densities of a block without fill and no maximum:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2917 s
           fail rule/AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 marker each (global minimum density)
           fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 12 markers each (800 x 800 um windows)

   Activ      Density % = 31.79%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 27.97%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 12.81%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 11.42%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.68%  [Min = 25.00%,  Max = 70.00%]

The chip's fill brings these densities up; the block has no fill of its own, as at release 1.0 and 1.1.

What was not run or is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off's clock latency for ``core_clk`` (1.799 ns) meets the 1.8 ns goal by under 1 ps, and the
  clock buffers (6.92 mW) meet 7.0 mW by 0.08 mW. Review finding I2 showed that the two goals pull against
  each other in this structure; run 37 gives the trials on either side.
* I3: the far unit gates stand halfway along the trunk, up to 900 um from their enable logic, and the
  reset synchronizer stays early to keep those enables in time. The gating checks pass after repair, but no
  check bounds the enable wire.
* I4: the unbalanced spread doubled the hold cells (1,332 against 646) and left the fast-corner hold slack
  at +0.049 ns.
* The register block's subtrees, the pin subtree's gates and the port registers are balanced by ``buf_2``
  chains (99 cells, 0.21 mW), measured at the slow corner only; the sign-off's clock check passes at every
  corner.
* The spare cells are placed and checked, but no metal-only ECO has used them yet: the kept ECO stage
  places new cells, which a ``[frozen]`` table that keeps the base layers would reject (H4).
* The spare islands favour control logic found by instance name, which after flat synthesis matches mostly
  flops. A spare flop's output stays unknown in four-state simulation, since it has no clock; nothing reads
  it.
* The bench's level cases stay thin at the top level (no push after the core reset, none at
  LEVEL_THRESH = 0); the FIFO's unit bench now covers thresholds 0, 1, 40, 200, 257, 258, 259 and 511.
* The planted fault D6 is caught by the bench's bank comparison before the bench prints its clocks per
  sample, so the figure of 16 rests on run 16a.
* Release 1.1's and 1.0's open items stand.

Release 1.2
-----------

Release 1.2 is the block ``xpdr`` at commit 4ca7b22. It adds the telecommand FIFO level interrupt of the
interface page (TC_CFG.LEVEL_THRESH, IRQ_STATUS.TC_LEVEL and IRQ_ENABLE bit 5, VERSION 0x0002) to release
1.1 by an ECO on release 1.1's routed database, as the specification's section "Release 1.2: the level
interrupt by ECO" plans it. Release 1.1's RTL, constraints, testbench, test cases and stage scripts are
unchanged, so ``make`` rebuilds release 1.1's database byte for byte, and ``make signoff`` signs off both
releases.

From a clean checkout of that commit, with an empty build folder and an empty home folder, ``make signoff``
(run 35) ran both sign-off configurations with their own checks and views and ended in SIGNOFF PASS for each,
and ``signoff run signoff/xpdr_eco1.toml --release`` (run 36) ended in SIGNOFF PASS with the three planted
faults of the ECO caught. Run 36 passed 33 checks, among them the record (21 figures within 2% of run
30's), in 42 minutes beside run 35's sign-off runs. Two candidates came before it. At 46fa20b ``make signoff`` (run 31)
passed both sign-off configurations, but the project's standby power check of the ECO stopped, because it
looked for release 1.1's layout among the power runs' inputs (fixed in 358ba42). At 358ba42 ``make
signoff`` (run 33) passed in full, and the release run (run 34) passed every check but the faults: one fault
patch no longer applied to the ECO stage, and one of release 1.1's faults, added to the ECO's configuration,
plants its bug in the frozen RTL that the ECO's bench does not read (both fixed in 4ca7b22, which changes
only the ECO's fault list).

.. image:: xpdr_eco1_layout.png
   :width: 640
   :alt: routed layout of release 1.2 with the ECO's cells marked

The picture shows release 1.2's routed layout as runs 29 and 30 judged it (its DEF is the same, byte for byte,
as the release run's) with the cells that the ECO added marked in red (``make eco-picture``). Most sit in the register block west
of the middle, and the level event's cone runs south to the telecommand FIFO.

The ECO
~~~~~~~

.. list-table:: What the ECO changed in release 1.1's layout (sign-off's frozen figures, run 30)
   :header-rows: 1

   * - figure
     - value
   * - registers changed, added
     - 13, 16
   * - clock gates whose enable changed
     - 2
   * - cells added
     - 267: the patched cones (169 cells as copied, and 10 where repair remapped 7 of them), 80 tap buffers
       and 8 repair buffers; goal at most 412
   * - cells removed
     - 84 (the old read multiplexer bits with their buffers and diodes)
   * - start cells resized, moved
     - 0, 0
   * - nets rerouted
     - 795
   * - start pins off their nets, other than the 31 that the patch rewires
     - 0 (``make check-eco-scope``)

The ECO stage and the flow's routing and finishing stages after it take about 40 s. The path from the plan
to this layout is in the records of runs 27 to 30: six trials of the ECO stage, of which the review's
findings G1, G2 and G4 shaped the last three, a first sign-off of the layout that failed on ``tc_ready``
meeting a new gate with no buffer, and the record run.

Figures
~~~~~~~

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1

   * - figure
     - release 1.1 (run 24)
     - release 1.2 (run 35)
   * - worst setup slack, slow corner
     - +0.285 ns
     - +0.287 ns
   * - worst hold slack, fast corner
     - +0.055 ns
     - +0.056 ns
   * - workload power, typical corner
     - 49.27 mW
     - 49.30 mW
   * - clock network power
     - 12.95 mW
     - 12.96 mW
   * - standby share of standard-cell power
     - 4.90%
     - 4.98%
   * - flops, behind clock gates
     - 8,028, 99.13%
     - 8,044, 99.12%
   * - cell area, placed cells
     - 917,252 um2, 49,527
     - 919,792 um2, 49,710
   * - utilization after the tree and repairs
     - 58.64%
     - 58.76%
   * - clock arrival, slow corner (mean, ``core_clk`` and ``axi_clk``)
     - 2.307 and 2.420 ns
     - 2.309 and 2.421 ns
   * - testbench runs, together
     - 9 runs, 32 to 37 s
     - 10 runs, 44 to 48 s
   * - mutants caught (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path is release 1.1's, from the snapshot SRAM into its read register; the ECO's own paths
(the TC_CFG read into the bridge's result register, the level event) have more slack. The record of run 30
in ``runs/`` lists each mode's and corner's worst paths.

What was not run or is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules, the density rules and the stricter antenna deck were not run on release 1.2's
  layout; they ran on release 1.1's (run 23a), and the ECO adds cells only in free places of the rows.
* The testbench's runs take 44 to 48 s together against the plan's 40 s, because the level cases need six
  demodulated words. The sign-off notes that this slows its netlist simulations and mutants.
* After the core reset the bench pushes no word, so the absence of a TC_LEVEL event until a threshold is
  written again is checked over 2,000 clocks only, and no push is made with LEVEL_THRESH = 0.
* F2: the clock insertion delay of 2.3 ns stays, since the ECO keeps release 1.1's tree.
* Release 1.1's open items stand.

Release 1.1
-----------

Release 1.1 is the block ``xpdr`` at commit 7be8369. It has release 1.0's function, cycle for cycle at the
ports, in the same outline (1723.2 x 1232.28 um, five SRAM macros inside, supply pins on TopMetal1), with the
same clocks, constraints, modes and SRAMs, at 19% less power. The testbench that signed off release 1.0
judged it unchanged.

From a clean checkout of that commit, with an empty build folder and an empty home folder, ``make signoff``
(run 24) and then ``signoff run signoff/xpdr.toml --release`` (run 25) both ended in SIGNOFF PASS. Run 24
passed 30 checks, with the record within 2% of run 23's figures, and the project's own checks, the views'
check and the IR drop at the sparser feed passed in the same run on the routed netlist. Run 25 passed 31
checks and caught the twelve planted faults. ``signoff/pending`` was empty. ``make signoff`` took 32 to
39 minutes on 15 cores in runs 22 to 24, and the release run after it 42 minutes (run 25). The landing
checks of ``make ci`` took about 25 minutes at this release, and their ten steps passed on the release
commit beside run 24. ``runs/`` holds the records, with the record run 23 before them.

What changed
~~~~~~~~~~~~

The specification's Clocks and Power sections give the recovery plan with the reason for each part and what
it gave in the runs on the way (19 to 24):

* 756 of the register block's 825 flops sit behind 16 clock gates placed in the RTL, each open only in the
  cycles in which its registers can change (a write, a handshake, a result). Synthesis gave them none,
  because their clears come from behind the bus-side reset. Their flops fell from 3.80 to 0.39 mW.
* Load enables where a register loaded in every clock without need: ``tc_demod``'s operand, sum, control
  and multiplier stages, the snapshot's read registers, the carrier loop's filter registers and the
  correlator's group copies of the sample. Synthesis gates them.
* At most 8 registers behind an inferred clock gate, the library's fanout limit, which gives 836 gates in
  all against 963.
* Clock trees of ``buf_2`` leaves with ``buf_4`` and ``buf_8`` trunks, and a skew limit of 0.25 ns instead
  of 0.15 ns.
* The two AXI clock gates that the tree builder hung on the root of the ``axi_clk`` tree get a buffer of
  their own, fed from the delay chain's second-last net, since that net had 9 loads in the first record run
  (run 22) against the library's limit of 8.

Three parts were tried and left out. Holding the correlator lanes' accumulator inputs outside their phase's
pass halved the lanes' flop power (run 20), but it raised the starting utilization of the fixed outline to
55.55%, past the floorplan target of 54%. A power-recovery pass on paths with slack gave 0.2 mW for 0.35 ns
of setup slack (run 19). Gates driving their groups without a tree behind them gave clock edges of over 1 ns
(run 19).

The deliverables, the files that build them and the conditions on the chip are those of release 1.0 below.
The clock arrivals that the chip adds to the models' port budgets are the new layout's, which the timing
models carry.

Figures
~~~~~~~

Each row names its source and runs. Where a cell names another run, that run gave the figure. Run 24
rebuilt the routed DEF of run 23 (commit 9993a2a) byte for byte and gave the same sign-off figures. The
Release 1.1's layout picture is run 23's routed layout, with SNAP0 turned on the west edge, CORR0 and CORR1
on the north edge, TCFIFO and SNAP1 on the south edge, and the TopMetal1 supply straps running north-south.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - release 1.1
     - source
   * - core clock, setup at slow corner
     - 140 MHz (7.142 ns), 0.2 ns uncertainty, 5% OCV
     - +0.442 ns worst slack, 0 TNS
     - +0.285 ns worst slack, 0 TNS
     - signoff slack; runs 15 (a98f989) and 24 (7be8369)
   * - hold, functional mode, every corner
     - 50 ps uncertainty
     - +0.054 ns (fast), +0.130 ns (typical), +0.232 ns (slow)
     - +0.055 ns (fast), +0.102 ns (typical), +0.158 ns (slow)
     - signoff slack; runs 15 (a98f989) and 24 (7be8369)
   * - scan shift mode
     - 25 MHz on every clock
     - +14.59 ns setup (slow), +0.054 ns hold (fast)
     - +14.69 ns setup (slow), +0.055 ns hold (fast)
     - signoff slack, items setup/shift and hold/shift; runs 15 (a98f989) and 24 (7be8369)
   * - port budgets
     - ADC 2.9 ns in, modulator 3.6 ns out, decoder 3.9 ns, AXI 6.4 ns
     - met, port skew 0.088 ns
     - met, port skew 0.113 ns
     - signoff sdc, slack, clocks; runs 15 (a98f989) and 24 (7be8369)
   * - outline
     - 1.4:1 rectangle, 54% starting utilization
     - core 1713.60 x 1224.72 um (1.399:1), die 1723.2 x 1232.28 um (2,123,465 um2); 58.96% after the tree
       and repairs
     - the same outline; starting utilization 53.77%, 58.64% after the tree and repairs
     - signoff goals and placement; ``check-floorplan`` and the floorplan stage; runs 15 (a98f989) and 24
       (7be8369)
   * - layers
     - signals Metal1 to Metal5, grid on Metal5 and TopMetal1
     - signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 straps east-west and TopMetal1 straps
       north-south, supply pins on TopMetal1, nothing on TopMetal2
     - the same
     - signoff routing and grid; runs 15 (a98f989) and 24 (7be8369)
   * - static IR drop
     - 3% per rail
     - 0.062% with the chip's TopMetal2 rails every 100 um, 0.068% every 200 um, 0.29% with each strap fed
       only at its ends (run 11b, be70a80)
     - 0.071% (0.85 mV) every 100 um, 0.076% every 200 um, 0.24% (2.85 mV) fed only at the straps' ends
       (run 23a)
     - signoff ir; ``ir-sparse`` at 200 um; runs 15 (a98f989) and 24 (7be8369)
   * - DRC and LVS
     - clean, no waiver
     - main rules 0 markers, LVS clean; extra rules 0 markers and density 56 markers, all minimum densities of
       a block without fill, left to the chip's fill (run 12, 26f1853)
     - main rules 0 markers, LVS clean; extra rules 0 markers and density 56 markers in the same 12 rules,
       all minimum densities (run 23a)
     - signoff drc, lvs; runs 15 (a98f989) and 24 (7be8369)
   * - antennas
     - none
     - 0 in the sign-off; 0 markers of the kit's deck made stricter (run 13, 5c3b5e7)
     - 0 in the sign-off; 0 markers of the stricter deck (run 23a)
     - signoff antenna; ``antenna-strict``; runs 15 (a98f989) and 24 (7be8369)
   * - carrier frequency accumulator
     - one cycle, no exception
     - 40 of 40 bits timed in one cycle, 0 exceptions
     - 40 of 40 bits, 0 exceptions
     - ``check-carrier-path``, routed netlist; runs 15 (a98f989) and 24 (7be8369)
   * - carrier loop latency
     - at most 8 clocks
     - 8 clocks
     - 8 clocks
     - ``check-carrier-path``; runs 15 (a98f989) and 24 (7be8369)
   * - clock trees
     - core and AXI trees balanced to the same insertion delay, root gate within 50 um of ``core_clk``
     - mean arrival at the slow corner 2.024 ns (``core_clk``) and 2.146 ns (``axi_clk``); root gate 11.2 um
       from the pin
     - 2.307 ns and 2.420 ns; root gate 11.2 um from the pin
     - signoff clocks; clock tree stage; runs 15 (a98f989) and 24 (7be8369)
   * - flops behind clock gates
     - at least 90%
     - 94.27% of 8,025 flops (958 inferred gates)
     - 99.13% of 8,028 flops (836 gates, 16 of them placed in the RTL)
     - ``check-gating``, routed netlist; runs 15 (a98f989) and 24 (7be8369)
   * - scan shift
     - 8 chains (7 on ``core_clk``, 1 on ``axi_clk``), every flop on a chain
     - 8 of 8 chains shift, 0 errors, 8,025 flops chained
     - 8 of 8 chains shift, 0 errors, 8,028 flops chained
     - ``check-scan-shift``, routed netlist; runs 15 (a98f989) and 24 (7be8369)
   * - control outputs after reset
     - none unknown in a four-state simulation
     - 0 unknown, on the RTL and on the routed netlist
     - 0 unknown, on the RTL and on the routed netlist
     - ``check-xcheck``, ``check-xcheck-netlist``; runs 15 (a98f989) and 24 (7be8369)
   * - standby power
     - standard cells at most 15% of full load
     - 10.02% (2.72 mW against 27.17 mW in a full-load window of the standby run, ranging off)
     - 4.90% (0.86 mW against 17.55 mW in the same windows)
     - ``check-power`` on the sign-off's power analysis of two windows of the standby run; runs 15
       (a98f989) and 24 (7be8369)
   * - throughput
     - all phases in each sample's 8 clocks
     - 8 clocks per sample
     - 8 clocks per sample
     - signoff goals (bench workload); runs 15 (a98f989) and 24 (7be8369)
   * - testbench, coverage
     - every run passes, 90% lines and branches
     - 9 of 9 runs pass on the RTL and on both netlists from four starts, 98.7% lines, 97.6% branches
     - the same bench: 9 of 9 runs pass on the RTL and both netlists, 98.7% lines, 96.8% branches
     - signoff bench, gatesim, coverage; runs 15 (a98f989) and 24 (7be8369)
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 100% (30 of 30) and 95% (19 of 20); the survivor (109) proved to change no output (run 17, 7014903)
     - 100% (30 of 30) and 90% (18 of 20); survivor 108 is 1.0's, proved by ``make prove``; survivor 91
       proved after the release by ``make prove-bridge`` (run 26)
     - signoff mutants; runs 15 (a98f989) and 24 (7be8369)
   * - planted faults
     - each serious review finding's failing case caught
     - 12 faults (R1 to R6, C1 to C5, D6), 12 caught (run 16)
     - 12 of 12 caught (run 25)
     - signoff faults; runs 16 (a98f989) and 25 (7be8369)
   * - equivalence
     - final netlist equal to the RTL
     - proved (routed against synthesized; against the RTL with 52 of 25,132 points on random cycles)
     - proved (routed against synthesized; against the RTL with 50 of 25,141 points on random cycles)
     - signoff equiv, rtl; runs 15 (a98f989) and 24 (7be8369)
   * - size
     - about 31,000 placed cells (estimate)
     - 37,794 cells after synthesis, 50,431 placed with 96 input diodes (LANES = 10)
     - 37,790 after synthesis, 49,527 placed
     - signoff size, placement; runs 15 (a98f989) and 24 (7be8369)
   * - power on the workload
     - release 1.1: at most 52.0 mW
     - 61.05 mW at typical (2.03 mW in the SRAMs)
     - 49.27 mW at typical (2.03 mW in the SRAMs)
     - signoff power, goals; runs 15 (a98f989) and 24 (7be8369)
   * - hand-off views
     - abstract, timing models, parasitics, netlist, GDS
     - built and read back; every model within 10 ps of the flat port slack (worst 4.1 ps)
     - the same (worst 6.5 ps)
     - ``check-views``; runs 15 (a98f989) and 24 (7be8369)

The block is one flat level, so there is no flat timing across a hierarchy to check.
``runs/23_worst_paths.txt`` gives the worst setup and hold path of each mode and corner of release 1.1's
layout, and ``runs/14_worst_paths.txt`` those of release 1.0.

After a sign-off run, ``make power-breakdown`` splits its power by kind of cell and by unit, with each unit's
flops split into clock-pin and data power, and ``make worst-paths`` lists the worst path of each mode and
corner. ``make checks-fails`` shows each of the project's own checks failing on a bad input. ``make
antenna-strict`` runs the kit's antenna deck, made stricter, on the GDS. ``signoff run signoff/xpdr.toml -D
decks=full --only drc`` runs the extra DRC rules and density, which the routine runs leave out for a block of
this size, as the sign-off command allows.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures come from its release run 15 and, split by kind and unit, from ``make
power-breakdown`` on that run's files (run 18). Release 1.1's come from its release run 24 and the same split
of run 23's files (``runs/23_power_breakdown.txt``). All are the sign-off's power analysis of the workload
window at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (a98f989)
     - release 1.1 (7be8369)
     - source
   * - power on the workload
     - 61.05 mW
     - 49.27 mW (goal: at most 52.0)
     - signoff power; runs 15 and 24
   * - clock network
     - 17.03 mW
     - 12.95 mW
     - signoff power, clock_power_mw; runs 15 and 24
   * - flops
     - 31.82 mW, 8,025 flops (clock pins 19.03, data 12.79)
     - 24.88 mW, 8,028 flops (clock pins 12.03, data 12.85)
     - ``make power-breakdown``; runs 18 (files of run 15) and 23 (the layout of run 24)
   * - clock buffers and inverters
     - 13.48 mW, 4,686 cells
     - 10.05 mW, 4,706 cells
     - the same
   * - clock gates
     - 3.50 mW, 963 cells
     - 2.89 mW, 836 cells
     - the same
   * - repair and hold buffers
     - 3.28 mW, 8,116 cells
     - 2.47 mW, 7,316 cells
     - the same
   * - logic
     - 6.94 mW, 28,494 cells
     - 6.94 mW, 28,545 cells
     - the same
   * - SRAMs
     - 2.03 mW
     - 2.03 mW
     - the same
   * - placed cells, cell area
     - 50,431 cells, 923,885 um2
     - 49,527 cells, 917,252 um2
     - signoff placement; runs 15 and 24
   * - mean clock arrival at the registers, slow corner
     - 2.024 ns (``core_clk``), 2.146 ns (``axi_clk``)
     - 2.307 ns (``core_clk``), 2.420 ns (``axi_clk``)
     - signoff clocks; runs 15 and 24
   * - spread of the register arrivals
     - 0.236 ns
     - 0.281 ns
     - signoff clocks, clock_skew_ns; runs 15 and 24

.. list-table:: Flop power by unit (mW, clock pins + data)
   :header-rows: 1

   * - unit
     - flops
     - release 1.0 (run 18)
     - release 1.1 (run 23)
   * - correlator lanes
     - 3,598
     - 13.40 (5.05 + 8.35)
     - 13.39 (5.06 + 8.34)
   * - ``frontend``
     - 766
     - 5.79 (2.99 + 2.80)
     - 5.77 (2.98 + 2.79)
   * - register file (``core_regs``)
     - 378
     - 2.29 (2.28 + 0.01)
     - 0.05 (0.03 + 0.02)
   * - ``tc_demod``
     - 912 / 914
     - 1.97 (1.93 + 0.04)
     - 0.25 (0.20 + 0.05)
   * - ``carrier_loop``
     - 484 / 485
     - 1.71 (1.36 + 0.36)
     - 1.08 (0.64 + 0.43)
   * - correlator dump engine
     - 356
     - 1.18 (0.82 + 0.36)
     - 1.18 (0.82 + 0.36)
   * - AXI slave
     - 366
     - 1.06 (1.03 + 0.03)
     - 0.22 (0.19 + 0.03)
   * - ``snapshot``
     - 228
     - 0.91 (0.88 + 0.02)
     - 0.13 (0.11 + 0.02)
   * - correlator intake
     - 215
     - 0.77 (0.59 + 0.18)
     - 0.50 (0.33 + 0.17)
   * - ``ranging_code``
     - 287
     - 0.75 (0.47 + 0.29)
     - 0.76 (0.47 + 0.29)
   * - ``carrier_nco``
     - 113
     - 0.74 (0.59 + 0.15)
     - 0.73 (0.59 + 0.15)
   * - ``turnaround``
     - 159
     - 0.50 (0.31 + 0.18)
     - 0.50 (0.31 + 0.19)
   * - core bridge
     - 72
     - 0.40 (0.39 + 0.01)
     - 0.08 (0.06 + 0.02)
   * - ``tc_fifo``
     - 78
     - 0.28 (0.28 + 0.00)
     - 0.18 (0.18 + 0.00)
   * - standby control and reset synchronizers
     - 13
     - 0.08
     - 0.07

Open items
~~~~~~~~~~

* The worst setup slack is +0.285 ns, against +0.442 ns at 1.0. The path is now the snapshot SRAM's read
  data into its read register, which gained a clock gate.
* The timing models are up to 486 ps pessimistic on ``s_axi_bready`` (82 ps at 1.0) and, as at 1.0,
  optimistic on the reset inputs' recovery, by up to 2.3 ns.
* The correlator lanes' flops draw 13.39 mW, 8.34 mW of it at their D pins, the largest item left.
* The extra DRC rules and the density rules, which the routine and release runs leave out for a block of
  this size, ran on this layout once (run 23a). They gave no marker but the 56 minimum densities of a block
  without fill, in the same rules as at release 1.0, left to the chip's fill.
* Release 1.0's open items below stand, except the figures that this section replaces.

After the release
~~~~~~~~~~~~~~~~~

The commits after 7be8369, up to the work on release 1.2, add the records of runs 22a to 26, the worst-path
report's generator, the layout picture, the release pages and the proof of run 26. They leave the RTL, the
layout and every view of release 1.1 as they are.

* Mutant 91 of the sign-off's draw survived at the release. It holds the condition of a correlator window
  read at 0 in the logic of the core bridge's ``result_error``. By a reading of the RTL it changes no output
  (the Verification chapter, section "Mutants of the release 1.1 design"), but the unit bench does not
  catch it and a proof of the whole register block gave no answer in 1,200 s (run 22a). Run 26 proved it
  in two parts on commit 2aff100, whose RTL is release 1.1's (``make prove-bridge``). A miter of the core
  bridge against the mutated copy compares ``result_error`` only in the clocks in which ``result_valid`` is
  1, and a second proof shows that the AXI slave takes ``result_error`` only with ``result_valid``. Both
  were proved by property-directed reachability, in 0.3 s and 8.8 s. ``make prove-bridge-fails`` shows each
  proof failing on a copy that differs where it is compared.

Release 1.0
-----------

Release 1.0 is the block ``xpdr`` at commit a98f989. It is one flat hardened macro for IHP SG13G2,
1723.2 x 1232.28 um, with five SRAM macros inside and its supply pins on TopMetal1. From a clean checkout of
that commit, ``make signoff`` (run 15) and then ``signoff run signoff/xpdr.toml --release`` (run 16) both
ended in SIGNOFF PASS, the second with the twelve planted faults caught. ``runs/`` holds their records. It
stays buildable: ``git checkout a98f989`` in a clean checkout, then ``make signoff``. Its figures stand
beside release 1.1's in the figures of release 1.1 above. They come from run 15, the release commit's ``make
signoff``, whose figures equal run 14's, and from the single runs named there.

Deliverables
~~~~~~~~~~~~

Every file below is built from the repository by ``make`` and ``make views``, into ``build/`` and
``build/views``. ``make signoff`` builds them all from a clean checkout and signs them off.

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - built by
   * - ``xpdr.gds``
     - the routed layout, standard cells and SRAMs merged
     - ``make`` (``build/flow/final.gds``), copied by ``make views``
   * - ``xpdr.v``
     - the routed netlist, scan chains stitched, with the 96 input diodes
     - ``make views``
   * - ``xpdr.lef``
     - abstract: pins, antenna areas, obstructions on Metal1 to Metal5, TopMetal1 obstructed but on the
       supply straps
     - ``make views``
   * - ``xpdr_slow.spef``, ``xpdr_typ.spef``, ``xpdr_fast.spef``
     - parasitics as the sign-off extracts them (capacitance times 1.12, 1 and 0.88)
     - ``make views``
   * - ``xpdr_func_CORNER.lib``, ``xpdr_shift_CORNER.lib``
     - timing models of the functional and the scan shift mode at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - ``make views``
   * - ``xpdr_func.sdc``, ``xpdr_shift.sdc``
     - the constraints of each mode, for use with the netlist and SPEF
     - ``make views``
   * - RTL, testbench, model
     - ``rtl/``, ``tb/``, ``model/``, with the specification in ``doc/``
     - the repository

Conditions on the chip
~~~~~~~~~~~~~~~~~~~~~~

The integration notes give each condition with its reason. In short:

* ``axi_clk`` is ``core_clk`` divided by two, its edge 0 to 0.5 ns after ``core_clk``'s at the pins, both
  driven by at least ``sg13g2_buf_4``.
* Port budgets count from the mean clock arrival at the registers. A chip that times the block from its
  models adds that arrival, applies its derate to the model's delays, and times the reset assertion on the
  netlist and SPEF, where the models are optimistic by up to 2 ns.
* TopMetal1 over the block belongs to the block. The chip lands TopMetal2 vias on the straps and feeds every
  strap of each net at least at both ends. Rails every 100 um are the stated feed.
* ``test_mode`` and ``scan_en`` are held at 0 in functional use, and ``scan_en`` is not switched at speed.
* The chip's fill and its density checks cover the block's area, since the block carries no fill.

Open items
~~~~~~~~~~

* The extra DRC rules ran once, on the layout of run 11 (run 12), since the routine and release runs leave
  them out for a block of over 10,000 cells. They found nothing. The density rules give 56 markers, all
  minimum densities (Metal2 at 12.9% against 35%, for one), because the block carries no fill. Fill is the
  chip's step, over the whole die including the block.
* The ranging code's component sequences and vote were typed in from the standard. Its text was not found,
  so they are checked for their properties by model tests but not against the standard's tables.
* The standby share takes its full load from a window of the standby run, in which ranging is off, so it
  is a bound from above. Glitch power is left out of both windows.
* The hand-off SPEF scales capacitance only, by 12% each way, as the sign-off does. Resistance is nominal
  at every corner.
* The timing models are up to 82 ps pessimistic on some inputs and up to 2 ns optimistic on the reset
  inputs' recovery. 384 port sides have no flat path to compare with.
* The locked planned size of 62,000 cells is twice the requirements' estimate of about 31,000. The block
  has 37,794 cells after synthesis and 50,431 placed, so no limit binds.

After the release
~~~~~~~~~~~~~~~~~

* The one surviving mutant of the sign-off's draw (109, the correlator dump's ``hold_valid`` set from reset)
  is proved to change no output of the block: ``make prove``, run 17 on commit 7014903, described in
  :doc:`verification`. The proof adds files under ``tests/proofs`` and two CI steps; the RTL, the layout and
  every view of release 1.0 are unchanged.
