Design review
=============

The plan was reviewed before design work, against the requirements and the plan alone, by working concrete
cases through it. Each finding below comes with its failing case. Findings R1 to R11 come from the first round
and C1 to C5 from a second one. D1 to D8 come from a review of the landed design after run 10, which read the
hand-off (constraints, flow, grid, own checks, views, notes and records) without running anything. E1 to E4
come from a review of release 1.0 that split the sign-off's power analysis of its layout by cell kind and
instance. P1 to P8 come from a review of the recovery plan of release 1.1 (:doc:`specification`, Power),
which worked cases through the plan and its draft RTL and ran the testbench, a lockstep simulation of the
draft against 1.0 and a synthesis of the draft. F1 to F4 come from a review of release 1.1 that read the
repository and ran nothing. G1 to G10 come from a review of the ECO plan of release 1.2 (:doc:`specification`,
"Release 1.2: the level interrupt by ECO"), which worked the requests of the new interrupt through the RTL
patch and the interface page, and the ECO's first trials through its scripts, netlists and layouts. H1 to H4
come from a review of release 1.2 and of the plan of release 1.3 (folding the ECO into the sources, a
planned clock network, spare cells), which read the records and ran nothing. I1 to I7 come from a review of
the clock network's plan (:doc:`specification`, Clocks) against its budgets and between its parts, which
read the plan, the library, the scripts and the trial layouts 13f and spares_dev (the run record "Run 37: trials of the planned clock network")
and ran no flow. J1, J2 and K1 to K4 come from a review of release 1.3 and of the plan of release 1.4 (a
metal-only ECO on the spare cells), which read the records and scripts and ran no flow. L rows come from a
review of the specification's ECO plan of release 1.4 (ECO flow) against its budgets and between its parts,
which read the plan, the interface page, the ECO's scripts and the records of its first build, and ran no
flow. The table keeps each finding with its fix and the test or run that covers it. Whether a test passes today is in
:doc:`verification` and the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered ready input repeats or drops transfers. With words W0, W1, W2 queued and ``tc_ready``
       1, 1, 0, the decoder receives W0, W0, W2. A master holding ``rready`` high gets two R beats for one
       read.
     - serious
     - The ready inputs drive their output register's next state through one level of logic. The AXI
       address and write channels take a two-entry skid buffer.
     - bench runs ``telecommand`` (ready 1, 1, 0 and random) and ``registers`` (``rready`` and ``bready``
       held high and toggling); unit benches of ``tc_fifo`` and ``axi_regs``
   * - R2
     - Standby gated the root clock with ``tc_valid`` high, so the decoder took one word on every clock,
       ``mod_valid`` stayed high with a stale word, and a window read could hang.
     - serious
     - Entry is a request and acknowledge: core accesses drain, ``mod_valid`` falls, no new word enters the
       decoder output register, then the gate closes. Exit restarts the lock detector.
     - bench run ``standby``
   * - R3
     - The dump only added into words, so a bank reused after a swap held the sum of two periods.
     - serious
     - The first transfer of each word after a swap writes instead of adding.
     - bench run ``ranging`` (three bank periods of different data); unit bench of ``correlator``
   * - R4
     - A swap could land in the middle of a software read and tear the set.
     - serious
     - Software owns its bank until it writes RELEASE. A swap due before the release sets OVERRUN and keeps
       accumulating into the same bank. Reads of the accumulating bank answer SLVERR.
     - bench run ``ranging`` (swap due during a software read, read of the accumulating bank)
   * - R5
     - The dump engine had no cycles at LANES = 10, so accumulators saturated.
     - serious
     - The dump engine reads and clears an accumulator in any clock other than its own pass. A round of
       156 words takes 312 clocks at every LANES.
     - unit bench of ``correlator`` at LANES = 10, 26 and 77
   * - R6
     - The sweep could not go slower than 17.8 kHz/s, so a 100 Hz loop never pulled in.
     - serious
     - The sweep rate goes through a rate accumulator with 24 fractional bits and reverses at +/-250 kHz.
     - model test of acquisition at 2B_L = 100 Hz with a 500 Hz/s sweep and a 200 kHz offset; bench run
       ``carrier`` at a wide loop bandwidth
   * - R7
     - Nothing budgeted the offset between the two clock ports, so a crossing repaired to under 85 ps of
       slack could fail in silicon.
     - serious
     - The constraints carry a 0 to 0.5 ns source-latency window on ``axi_clk``, and the integration notes
       require it of the chip.
     - sign-off timing of the functional mode at both corners
   * - R8
     - Hold into the SRAM inputs binds at the slow corner. Delay cells sized for the fast corner leave
       -0.16 ns on each ``A_DIN`` pin there.
     - serious
     - Hold is repaired at both corners, with about two delay cells budgeted per SRAM input.
     - sign-off hold at both corners on the routed layout
   * - R9
     - An AXI reset alone changed the core's configuration and made ``mod_freq_word`` jump.
     - minor
     - Configuration and status live in the core domain under ``core_rst_n``.
     - bench run ``reset_axi``
   * - R10
     - A core reset during a window read returned 0 with OKAY.
     - minor
     - A synchronized core-ready flag gates core accesses, and a read in flight when the core reset asserts
       answers SLVERR.
     - bench run ``reset_core``
   * - R11
     - The fallback stack for SNAP0 left no room at its pins.
     - minor
     - A 100 um channel with the read flops at its mouth.
     - only if the fallback is used; the floorplan uses SNAP0 on the west edge
   * - C1
     - Nothing locked the regenerated ranging code to the received code. At 250 kHz of Doppler the chip rate
       is off by 35 ppm and the replica slips, so the long sums smear.
     - serious
     - The chip NCO is carrier aided, a 78th phase correlates the range clock shifted by half a chip as a
       timing detector for software's fine loop, and software can load the component phases it found.
     - model tests ``test_ranging.py`` (detector sign half a chip early and late, aided chip rate at
       +250 kHz) and the unit bench of ``ranging_code`` (phase loads, aiding)
   * - C2
     - Loop corrections smaller than one LSB of F were rounded away, so a narrow loop lost its integral
       action and hunted.
     - serious
     - The loop filter keeps the fraction below F's LSB in a residue register and adds it to the next
       correction.
     - model test of a steady sub-LSB correction; bench run ``carrier`` (bit-exact)
   * - C3
     - Asserting the AXI reset could write a core register by accident or cut a pulse from the root gate's
       enable.
     - serious
     - AXI-domain flops that feed the core or the root gate take a reset synchronized to ``axi_clk`` in both
       assertion and release.
     - bench run ``reset_axi`` (reset asserted during a configuration write and in standby)
   * - C4
     - A decoder that is not ready blocked standby for good.
     - serious
     - The decoder output register runs on the free clock, and standby is acknowledged without waiting for
       ``tc_ready``.
     - bench run ``standby`` with ``tc_ready`` held low; the FIFO's unit bench catches the planted fault
       ``decoder_register_gated``. On the folded sources of release 1.3 the bench's ``standby`` run no
       longer fails on that fault, and its ``tc_level`` run does.
   * - C5
     - The turnaround word had no stated weight, and one reading saturates inside the Doppler range.
     - minor
     - ``mod_freq_word`` is signed with an LSB of 140 MHz / 2^32, with one rounding after the division.
     - unit bench of ``turnaround`` at +250 kHz and -250 kHz
   * - D1
     - The standby share was taken from a biased denominator: full load on the placed netlist with every
       gated flop clocked at full rate and wire loads in place of parasitics, so 2.53% where the same
       numerator gives at least 4.4%.
     - serious
     - Both windows, standby and full load, come from the sign-off's power analysis of the routed layout
       with its parasitics and the gates' real enables, over two windows of the standby run. A missing
       report, figure or window fails ``check-power``.
     - ``check-power`` (and its swapped-window miss); the release run
   * - D2
     - Run 10 judged a build left in ``build/``, the own checks' figures came from other commits and the
       placed netlist, and the views were never built in a recorded run.
     - serious
     - ``make signoff`` builds everything from a clean checkout, runs the sign-off command, the own checks
       on the routed netlist (a missing input fails) and builds and checks the views.
     - ``check-missing-inputs``; the clean-checkout release run
   * - D3
     - The hand-off SPEF scaled one nominal extraction, the Liberty models were built on it, shift mode had
       no model, and the view check compared pin names only.
     - serious
     - The SPEF of each corner is extracted as the sign-off extracts it (its own files are reproduced), a
       model is written for each mode and corner in a session of its own, and ``check-views`` compares
       every model's port slack with the flat sign-off's.
     - ``check-views`` and its three misses (pin left out, open TopMetal1, slow model on nominal
       capacitance)
   * - D4
     - The abstract had no antenna values and left TopMetal1 open over the block, so the chip's nets into the block's
       inputs could break the antenna rule unseen and the chip's router could use TopMetal1.
     - serious
     - A diode beside the first gate of every input that drives a gate (96), antenna areas on every pin of
       the LEF, and TopMetal1 obstructed except on the supply straps.
     - ``check-views``; the kit's antenna deck made stricter, run once on the GDS (``make antenna-strict``)
   * - D5
     - The core grid had no Metal5 straps, unlike the specification, and the IR figure rested on an ideal
       feed.
     - serious
     - Metal5 straps east-west over the core, joined to the TopMetal1 straps. The IR drop was run at the
       stated feed and at two sparser ones, and the integration notes state what the chip must provide.
     - the sign-off's grid and ir items; ``ir-sparse`` at 200 um and at the straps' ends
   * - D6
     - ``clocks_per_sample`` was an interrupt spacing over a fixed count and could not fail.
     - minor
     - The count comes from the bank sums of a constant sample, so a correlator that skips samples reads
       more than 8.
     - ``workload``; the planted fault ``correlator_skips_samples`` (reads 16)
   * - D7
     - Three surviving mutants had no better test.
     - minor
     - Bench checks of MOD_EN cleared at the modulator ports and of three words behind a stalled decoder.
     - ``carrier``, ``telecommand``; the hold-valid survivor is proved to change no output (``make prove``,
       run 17, :doc:`verification`)
   * - D8
     - README claims were stale or wrong, the notes left out the test ports, the extra DRC rules and density
       had never run, and the ranging sequences were unchecked against the standard.
     - minor
     - README and integration notes corrected. DRC with the extra rules and density ran once on the
       routed layout. The ranging sequences got model tests of their properties; the standard's text was
       not found, so they stay unchecked against it.
     - run 12 (extra rules and density); ``test_ranging_standard.py``
   * - E1
     - The clock network took 28% of the block's power (4,671 buffers and inverters, 13.50 mW, and 963
       gates, 3.50 mW). The upper trees were built of ``buf_16`` and ``inv_16`` stages, and most of 480
       gated nets had a tree of their own for five or six flops.
     - serious
     - Trees of ``buf_2`` leaves and ``buf_4`` and ``buf_8`` trunks with a skew limit of 0.25 ns, up to 8
       registers behind an inferred gate (728 gates instead of 958 on the 1.0 RTL), and 756 of the register
       block's 825 flops behind gates. Gates driving their groups without a tree failed (edges over 1 ns,
       spread 3.6 ns), and so did moving gates among their registers (no gain). At release 1.1 the clock
       network draws 12.95 mW against 17.03 mW.
     - runs 19 and 20 (tree trials and the sign-off's power), 24 (release); clock power and cell counts in
       the README
   * - E2
     - Flops took 52% of the power, more than their activity explains: the lanes 13.39 mW, the register
       block 3.80 mW for registers that change only when written.
     - serious
     - Split into clock-pin and data power (``make power-breakdown``, run 18). Gates in the register block,
       load enables in ``tc_demod``, ``snapshot``, ``carrier_loop`` and the correlator's group registers.
       Holding the lane accumulators' D pins halved the lanes' flop power but pushed the starting
       utilization past its target, so it is left out.
     - runs 18, 20, 21 and 24; flop power by unit before and after in the README
   * - E3
     - 9,327 repair and hold buffers drew 3.71 mW; the worst setup path passed twelve ``buf_1`` stages.
     - minor
     - Traced each repair buffer to its source: no broadcast net carries more than 0.07 mW of them, so
       none was planned apart. A power-recovery pass gave 0.2 mW for 0.35 ns of setup slack and is not
       used. The smaller gate count and the new trees took the repair buffers from 3.28 to 2.54 mW.
     - runs 18 and 19, 24 (release: 7,316 cells, 2.47 mW); repair cell count and power in the README
   * - E4
     - The README and release page claimed a ``v1.0`` tag that the history does not carry.
     - minor
     - Each release is named by its commit, and no tag is claimed.
     - README and :doc:`release`
   * - P1
     - The plan gave no saving for each part and no total, so it did not show that 52.0 mW is reached;
       parts 1 and 2 bound at about 6.9 mW of clock-pin power.
     - serious
     - The plan states what each part gave in layouts built on the way. The lane isolation (8.35 mW of
       data-pin power) was built and measured, and left out for the starting utilization.
     - runs 19 (57.33 mW), 20 (lanes' flops 13.42 to 6.44 mW), 21 (43.26 mW) and 24 (49.27 mW, the
       release)
   * - P2
     - The plan said a gate with up to 8 registers drives its group directly. In the 1.0 layout no gate
       did, and a ``slgcp_1`` driving 8 scan flops over 10 to 20 fF of wire gives edges of 0.15 to 0.19 ns
       at the typical corner; the trial without trees behind gates spread the core clock over 3.6 ns.
     - serious
     - The plan now says only that the groups are larger and the gates fewer, and that the tree keeps a
       few buffers behind each gate, with the trial's figures.
     - run 19 (trials e3, e5 and e6)
   * - P3
     - The flow repairs hold only in functional mode, and the new gates delay the clocks of groups that
       scan chains, stitched by location, enter from ungated neighbours, so a shift-mode hold path at the
       fast corner could go negative (1.0 had +0.078 ns on the worst scan path).
     - serious
     - No change was needed: on the layout of run 21 the worst shift-mode hold at the fast corner is
       +0.055 ns, on a port path, and every scan path has more. The sign-off's slack check judges each
       layout in both modes.
     - the sign-off's slack items of the shift mode, runs 21 and 24 (+0.055 ns at release 1.1)
   * - P4
     - The plan said the register block's gates sit behind the root gate; 11 of the 16 sit on
       ``core_clk`` or ``axi_clk``.
     - minor
     - Text and clock structure corrected. Those gates stay closed in standby, since no request or window
       read is accepted then.
     - bench run ``standby``; the lockstep of 1.0 and the draft kept ``root_enable`` and ``STANDBY.ACK``
       equal
   * - P5
     - The bus side's result gate opens on a compare with the core's result register, which a core reset
       alone clears asynchronously, so a reset at an ``axi_clk`` edge can give its 33 flops a short clock.
     - minor
     - Kept: this is the race that 1.0 already had on those flops, and the read engine's check and confirm
       states answer such a read with SLVERR and take the value again at the next edge.
     - bench runs ``reset_core`` and ``registers``; 480 core resets at random times in the lockstep
   * - P6
     - The plan's reason for item 1 was not shown, two changes were not plain load enables, and item 2's
       gates do not open in reset as the text said.
     - minor
     - Run 18 records the synthesis of parts of ``axi_regs`` that shows the reason. The plan names the two
       changes (``tc_demod``'s stages hold while it is idle, the carrier loop's ``rate`` loads when it changes)
       and says which gates open in reset.
     - run 18; bench runs ``telecommand`` and ``carrier``
   * - P7
     - E1 to E3 were only partly answered: no step placed gates among their flops, and the broadcast nets
       were not planned.
     - minor
     - Gate placement was tried and gave nothing; the repair buffers were traced to their sources and no
       net needed planning (rows E1 and E3).
     - runs 18 and 19
   * - P8
     - A mutant that holds one of the new gates or enables open changes no output, so it survives unless
       the sign-off's proof finishes.
     - minor
     - The sign-off's mutant check on the design of release 1.1: 30 of 30 and 18 of 20 caught. Of its two
       survivors, 108 is release 1.0's hold-valid mutant, which ``make prove`` proves. 91 sets the core
       bridge's ``result_error`` early while a correlator window read is outstanding; by a reading of the RTL
       it changes no output, the unit bench does not catch it, and a proof of the register block gave no
       answer in 1,200 s. Run 26 proved it by a miter of the core bridge alone (row F4).
     - the sign-off's mutants items, runs 22 to 24; :doc:`verification`, section "Mutants of the release
       1.1 design"
   * - F1
     - The hand-off calls for ECO scripts and a change asked for as an ECO needs its own sign-off, but the
       flow ended at the final database, so a change after release 1.1 could only be made by a full rebuild
       that moves every cell.
     - serious
     - Release 1.2 adds the level interrupt by ECO on release 1.1's routed database: the patches in
       ``eco/``, ``flow/eco_patch.py`` and the ECO stage, and ``signoff/xpdr_eco1.toml`` with its
       ``[frozen]`` table and goals.
     - the ECO's sign-off runs in :doc:`release`, section "Release 1.2"
   * - F2
     - The clock insertion delay grew to 2.3 ns at release 1.1 (root gate, eleven buffers, an inferred gate
       and one more buffer on the worst path's capture clock).
     - minor
     - None in release 1.2, whose ECO keeps the tree. Release 1.3 builds a planned clock network in its
       place (specification, Clocks; H1 and I1 to I7): 9 cells to the deepest registers, a mean arrival of
       1.736 ns and 6.92 mW of clock buffers and inverters.
     - the sign-off's clock figures of release 1.2's layout (run 35); ``check-clock-arrival`` and
       ``check-clock-power`` of release 1.3 (runs 38 to 43)
   * - F3
     - The README ran to 18.5 kB and its power tables repeated the release page.
     - minor
     - The README keeps the design, the picture, the releases and one targets table for releases 1.1 and
       1.2; the detail is in :doc:`release`.
     - the README
   * - F4
     - Mutant 91 of the core bridge was undecided after 1,200 s of a proof of the whole register block.
     - minor
     - A miter of the core bridge alone with ``result_error`` compared only with ``result_valid``, and a
       proof that the AXI slave takes it only with ``result_valid``: both proved in seconds, and both seen
       to fail on copies that differ where they compare.
     - run 26; ``make prove-bridge`` and ``make prove-bridge-fails`` in CI
   * - G1
     - With start cells marked don't touch, repair still buffered start nets: after the first trials 494
       start pins on 150 start nets sat behind new buffers, 119 of those nets feeding no patch cell, because
       global-route estimates read untouched paths up to 0.5 ns worse than extraction and the setup margin
       sent repair after them.
     - serious
     - Every start net is marked don't touch too during repair; new loads on a start net that would break
       its limits hang on a tap buffer, whose own net repair may buffer. ``make check-eco-scope`` fails on
       any start pin off its net that the patch did not rewire.
     - run 27 (trials e and f); planted fault ``eco_repair_on_start_nets`` (``check-eco-scope``);
       ``make check-eco-scope-fails``
   * - G2
     - A reused value came from the first equal net in file order, so all 13 new core registers took their
       reset from the root of the core reset tree (16 loads, repaired with wires of about 560 um) and nine of
       them their scan enable from a net already at 8 loads.
     - serious
     - The stage chooses, from the legal places, the nearest equal net with room under the fanout limit that
       is no input port's net, and the nearest net of the scan enable's tree with room; loads that would
       still break the limit go behind a tap buffer.
     - run 27 (trials d and f); planted fault ``eco_first_equal_net`` (the sign-off's electrical check)
   * - G3
     - ``eco/`` held no testbench patch, so none of the six new rows of the interface page was tested and
       the patched bench failed its register run on the new bits.
     - serious
     - ``eco/tb.patch``: the register run follows the release 1.2 map and a new run ``tc_level`` tests each
       new row, written from the interface page.
     - the ECO's bench check; planted fault ``eco_level_event_on_push``
   * - G4
     - Clock leaves and scan neighbours were chosen before legalization, which then moved the registers
       anchored at one point by up to 131 um, so the clock stubs were longer than the stage reported.
     - minor
     - The new cells are legalized first, and leaves, scan neighbours and reused nets are chosen from the
       legal places.
     - run 27 (trial d): longest clock stub in the stage's log, axi_clk spread 0.083 ns as at release 1.1
   * - G5
     - The project's checks read release 1.1's netlist, chain list and power windows only, and the ECO's
       netlist with release 1.1's chain list fails the scan shift on 4 of 8 chains.
     - minor
     - The checks take the netlist, chain list, design and sign-off configuration as settings, and
       ``make signoff`` runs them for each release.
     - the checks of release 1.2 in ``make signoff``
   * - G6
     - A pair that the SAT sweep fails to prove counts as a change with no report: with a conflict limit of 5
       the script found 434 spurious changed registers and would have rewired them onto new cones, which
       equivalence and the frozen placement would both have passed.
     - minor
     - ``flow/eco_patch.py`` compares what it finds with ``eco/changes.txt``, the changes read off the RTL
       diff, and stops on any difference.
     - ``make eco-patch-fails``
   * - G7
     - Macro input pins were not compared, so a patch that changed an SRAM input would be missed until the
       sign-off's equivalence check.
     - minor
     - Macro input pins are compared like registers' data pins and patched the same way; this patch changes
       none.
     - the patch report of run 27
   * - G8
     - The interface page said standby entry with the level at the threshold raises no event, but the FIFO
       takes pushes and the decoder words until the gate closes, so a take and a push during the drain can
       raise one.
     - minor
     - The row now says that an event can be raised between the REQ write and the gate closing, and none in
       standby or at the exit.
     - bench run ``tc_level``
   * - G9
     - The outcome of thresholds above 256 was not stated; the RTL raises TC_LEVEL at 257 and 258 and never
       at 259 to 511.
     - minor
     - Stated in the interface page.
     - none: no bench case fills the FIFO to 257
   * - G10
     - The added-cells bound was not given, and the cones alone could not give it (404 cells added in the
       first trials against 176 in the cones).
     - minor
     - With G1's fix the repair adds few cells; the goal is 412 cells: the cones' 176, a tap for each of the
       192 reused nets at most, and a quarter of the cones' cells for repair buffers.
     - the sign-off's goals item ``cells_added``
   * - H1
     - "At most one buffer behind a gate" breaks the library's limits: one buffer level reaches 64 sinks,
       but the carrier page gate has 207 flops and the unit gates feed 115 to 557 inferred gates, and a
       ``buf_2`` with 8 clock pins meets the 0.15 ns slew over about 120 um of group span only.
     - serious
     - The one-buffer rule holds for inferred gates only, with the leaf sized for the group's span; the unit
       and page gates keep subtrees of two or three levels; ``make check-clock-spans`` reports the spans.
     - ``make check-clock-spans`` and ``-fails``; the sign-off's clock slew
   * - H2
     - Spare flops fail whichever way they are joined: tied clock pins leave the stitch no chain clock, and
       clocked spares add 0.5 to 1.1 mW of ungated full-rate sinks against the power goal.
     - serious
     - Spare flops take no clock and stay off the chains; the stitch and the chain check leave ``spare_*``
       out; the gated-flop share counts them as ungated.
     - ``make check-spares``, the scan shift check and ``check-gating`` of the release run
   * - H3
     - Folding the ECO drops the level interrupt's only top-level test: ``design.json`` listed nine runs,
       and the fault for G3 patched ``eco/rtl.patch``, which leaves main.
     - serious
     - ``design.json`` lists ``tc_level``; every fault of releases 1.1 and 1.2 that still applies is written
       against ``rtl/``.
     - the release run's planted faults, ``level_event_on_push`` among them
   * - H4
     - The spares could not carry a metal-only change of release 1.2's size (16 flops, 160 logic cells),
       and the kept ECO stage places new cells, which a ``[frozen]`` table keeping the base layers rejects.
     - serious
     - Spares are sized for fixes of tens of cells and denser around the control logic, each island with a
       ``buf_2`` that can serve as a clock tap; the next ECO maps its change onto them with no new cell.
     - ``make check-spares`` (area share and reach); the next ECO's ``[frozen]`` figures
   * - I1
     - Sizing every buffer for speed (``buf_2`` to 12 fF, ``buf_8`` above 30 fF, with 0.25 fF per um of
       span) put ``buf_8`` and ``buf_16`` on every level: trial 13f drew 11.14 mW of clock buffers, 7.12 mW
       of it in the unit branches, where each full-rate ``buf_16`` costs about 20 uW of internal power alone.
     - serious
     - The leaves are the smallest cell that keeps its edge near 0.15 ns at the slow corner (``buf_2`` to
       45 fF, ``buf_4`` to 90, ``buf_8`` to 180), and below the unit gates the levels are inverters, a
       third of a buffer's internal energy; the plan gives a power budget for each part of the network.
     - ``make check-clock-power`` and the power breakdown of the release run; trials 13h, 13n and 14i;
       planted fault ``clock_cells_sized_for_speed`` (``check-clock-power``, 9.55 mW)
   * - I2
     - The 1.8 ns mean had no margin (trial 13f 1.799 ns) and was met only through I1's oversizing;
       resizing for I1 alone lifted it to 1.89 ns (trial 13h).
     - serious
     - The unit gates more than 700 um from the root gate stand halfway along their trunk wire with their
       top cells, in place of a tap buffer, and the inverter levels of I1 take about half the delay of a
       buffer level (trial 14i: 1.736 ns and 6.92 mW on the same layout).
     - ``make check-clock-arrival`` and ``check-clock-power`` on the same routed layout; planted fault
       ``clock_trunk_taps_only`` (``check-clock-arrival``, 1.932 ns)
   * - I3
     - The pin subtree's balance chain also delays the reset synchronizer and the standby controller, and
       the unit gates are moved up to 960 um from their enable logic, whose ``nand2_1`` then drove a 188 fF
       net in 1.37 ns.
     - minor
     - None in this release: the recovery paths from the synchronizer and the gates' enables pass the
       sign-off after repair. Listed as open.
     - the sign-off's slack, items recovery and gating
   * - I4
     - The spread between gated and ungated registers (1.2 ns at the slow corner in trial 13f) more than
       doubles the hold cells (1,464 against 646 at release 1.2), and the Power section still said that the
       tree balanced against the ungated flops.
     - minor
     - The register block's subtrees are delayed to 0.45 ns before the mean, the plan budgets the hold
       cells, and the Power section says that the network does not balance gated against ungated flops.
     - the hold cells in the power breakdown and the spread in the clock report of the release run
   * - I5
     - An SRAM's clock pin shared a leaf with other units' registers, so the port rule delayed SNAP0's clock
       by 7 ``buf_2`` past its read registers, and the read path's slack fell to +0.117 ns.
     - minor
     - Each SRAM gets a leaf of its own, and the port rule never delays a leaf that drives an SRAM.
     - the sign-off's slack on the SRAM read paths
   * - I6
     - With leaves sized for their span, the span rule no longer bound, and the check's bad input (one
       register moved 300 um) stayed under the ``buf_8`` limit of 640 um, so the check was not seen to fail.
     - minor
     - The bad input moves a register of the group with the tightest limit 50 um past that limit.
     - ``make check-clock-spans-fails``
   * - I7
     - The plan and the tree stage's comment said that the mean arrivals count the middle of ``axi_clk``'s
       source window; the stage's arrivals carry no source latency.
     - minor
     - Both say that the means leave the window out, which the constraints carry as uncertainty.
     - the Clocks section and ``flow/cts.tcl``
   * - J1
     - Release 1.3's worst setup path (``tc_ready`` into ``u_tc_fifo.tc_data[14]``, +0.411 ns) passes a
       ``dlygate4sd3_1`` of 0.63 ns: hold cells (1,332 against 646 at release 1.2) are bought with setup
       margin, because the network no longer balances gated against ungated registers (I4).
     - minor
     - None in a metal-only release, which cannot resize or remove a cell. The next respin narrows the spread
       at the decoder's port registers. Listed as open.
     - the ECO's worst paths in its record
   * - J2
     - The 1.8 ns mean arrival held by 1 ps on the sign-off's own latency for ``core_clk`` (1.799 ns) while
       the project's check read 1.736 ns from the flow's clock report, and no document said why the two differ.
     - minor
     - The release page says which registers and parasitics each figure counts, and the ECO holds the goal
       on both.
     - the release page, Release 1.4; the ECO's sign-off clock figures and ``check-clock-arrival``
   * - K1
     - Routed by the flow's router, the patch's long net (register block to the chip register, about
       1,100 um) would go on Metal5 and Via4, every touched net would lose its whole wire, the scan neighbour's
       Q net among them, and the router would move neighbours and clock trunks: nine masks would change and
       parasitics would move on untouched paths at +0.049 ns of fast hold.
     - serious
     - Only the changed nets are routed, in a session of their own read from the patched DEF with every other
       net held as special wiring and Metal4 as the top layer. A touched net keeps the paths that still serve
       its pins and gets a branch to its nearest segment; a cut that would remove wire on a held layer stops
       the stage, and a scan link whose cut would do so is passed over. A GDS comparison fails on a mask
       outside Metal1 to Metal4 and Via1 to Via3.
     - the ECO's ``[frozen]`` check with Metal5, Via4, TopVia1 and TopMetal1 held, ``nets_rerouted``,
       ``make check-masks``; planted fault ``eco_touched_net_rerouted``
   * - K2
     - The spare rules by name break three checks once a spare is used: the scan check drops every
       ``spare_*`` instance, so the trace stops at the used flop's neighbour; the spare check fails on a
       spare flop on a chain with untied inputs; the gating check counts the used flop as ungated.
     - serious
     - The ECO stage writes the list of the spares that it used. The scan, gating and spare checks read it
       and take those as functional cells, and the spare check judges only the free spares against the 1.5%
       area and 150 um targets.
     - ``make eco-checks`` (scan shift through every chain with 8,045 flops, the spare check on the ECO's
       layout); planted fault ``eco_flop_off_chain``
   * - K3
     - Holding Metal5 and TopMetal1 alone does not compare Via4 and TopVia1, so a new Via4 dropped from an
       existing Metal5 wire would pass and still change a mask. A clock tap through an island's ``buf_2``
       would be a new clock-tree cell, which ``clock_tree`` rejects.
     - minor
     - ``layers`` holds Metal5, Via4, TopVia1 and TopMetal1. No tap is used: the new register hangs on a leaf
       with room, and it is the one exception of ``clock_tree``, with its reason.
     - the ECO's ``[frozen]`` check
   * - K4
     - The long net of the patch carries about 250 fF of wire at 0.25 fF per um, about 300 fF with its pins
       and the slow corner's wire scaling, at the 0.3 pF that ``sdfrbpq_1`` Q may drive.
     - minor
     - A spare ``buf_2`` repeats the far part of any patch net whose loads lie more than 500 um from its
       driver: one on CHIP_INVERT's net, 444 um from the register and 553 um from the XOR2.
     - the sign-off's electrical check on the ECO
   * - L1
     - The plan's configuration takes its design and bench from the patched copy, but no bench, model or test
       change existed: the frozen benches expect VERSION 0x0002 and a CHIP_AID mask of 0x0001_FFFF, no test set
       CHIP_INVERT, and the model had no polarity, so the ECO's bench, mutant and power checks could not run
       and mutants of the XOR, the hold select and the read term would survive. ``make signoff`` ran release
       1.3's configuration alone.
     - serious
     - A testbench patch written from the interface page by another author than the RTL patch's, with a new
       run ``chip_polarity`` and the frozen tests brought to VERSION 0x0003 and the new mask; a model patch
       with the polarity; ``eco/design.json`` with eleven runs; ``make signoff`` runs the ECO's sign-off, its
       checks and views after release 1.3's.
     - the ECO's bench and mutants in ``xpdr-eco2``; ``make eco-bench-variants``; planted fault
       ``eco_polarity_ignored``
   * - L2
     - The routing session ended with 38 markers, all between a branch and the held copy of its own old wire,
       and nothing between the splice and the sign-off read a marker, so a real short to a neighbour would have
       passed the stage.
     - minor
     - After the splice, with every net whole again, the router's checker runs over the changed nets' area and
       the stage fails on any marker. Holding the old wire as the net's own special wiring was tried first and
       left the anchor pins without access.
     - the splice's check, seen to fail on a copy of the new paths with one via moved 0.24 um; the sign-off's
       routing and DRC checks
   * - L3
     - A reused value came from the equal net whose driver was nearest, with no bound on the branch: ``_01787_``
       (``inv_1``, 6 loads) got a 373 um branch and ``net7804`` (``inv_1``, 8 loads) one of 343 um, about
       60 fF more on each, 0.27 to 0.30 ns slower on their 13 existing loads.
     - minor
     - The equal net that passes nearest to the spare by its nearest pin is taken, and a net that still passes
       more than 200 um away reaches the spare through a tap on the nearest free ``buf_2``. The stage records
       each reused net's distance.
     - the reach lines of the ECO's record; the sign-off's slack
   * - L4
     - The rerouted-net bound is an upper bound, and the frozen layers hold Metal5 and above only, so a splice
       that rewrote the Metal1 to Metal4 wire of untouched nets would have passed every check.
     - minor
     - ``check-eco-nets`` compares the two DEFs net by net and fails unless the nets that differ are exactly
       those that the stage cut back or routed.
     - ``make check-eco-nets`` and ``make check-eco-nets-fails`` (one segment of an untouched net dropped)
   * - L5
     - The integration notes still said that spare flops are tied and off the chains; chain 6 grows by one flop
       after CHIP_RATE bit 24; every leaf of the ranging page's subtree now drives 8 sinks; the notes did not
       name release 1.4's views.
     - minor
     - The integration notes give release 1.4's chain lengths and CHIP_INVERT's place, the used spares and the
       full subtree, and name the views of 1.4.
     - :doc:`integration`; the views of release 1.4 built and checked by ``make signoff``
   * - L6
     - ``check-eco-scope`` stopped on the first line of release 1.4's record that it did not know, and given
       only the pin lines it reported the used spares' inputs as moved off their tie nets.
     - minor
     - The check reads the record's kinds, and the stage lists every pin of a used spare that changes net.
     - ``make check-eco-scope`` and ``make check-eco-scope-fails``
