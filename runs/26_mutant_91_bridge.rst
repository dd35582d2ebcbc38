Run 26: mutant 91 proved by a miter of the core bridge
======================================================

The sign-off's survivor 91 holds the condition ``window_correlator && range_enable`` at 0 in the logic of
the core bridge's ``result_error`` alone. In run 22a a miter of the whole register block with both clocks
free gave no answer in 1,200 s. This run splits the question where the bus side samples ``result_error``,
on the RTL of commit 2aff100, which is the same as release 1.1's. A miter of the core bridge against a copy
with the mutant (``tests/proofs/error_at_request.patch``, the line of run 22a) compares every output in
every clock, and ``result_error`` only in the clocks in which ``result_valid`` is 1. A second proof shows
that the AXI slave takes ``result_error`` only with ``result_valid``. There one copy of the slave gets
``result_error`` and another gets ``result_error & result_valid``, and every output must agree in every
clock. The property also asks that the slave's own copy of ``result_error`` differs only while its copy of
``result_valid`` is 0.

The core bridge runs on ``core_clk`` alone and the AXI slave on ``axi_clk`` alone, so each miter has one
clock and no ``clk2fflogic``. Both modules have latch-based clock gates, which a graph with one clock cannot
hold. The proofs replace the gate by one that passes every edge, and each property also asks, for both
copies, that the registers behind each gate keep their value after a clock in which the real gate would be
closed. With that proved, the open gate gives every register the same values as the real one. The register
lists behind each gate were taken from the netlist of each module with the gate's cell model and agree with
those in the miters. The Yosys script stops if a flop is not on the rising edge of ``clk``, if a latch is
left, or if a port connection changes width.

Yosys built both miters and ABC's property-directed reachability proved them, each on one thread, with a
time-out of 1,200 s that neither reached. The two targets ran from an empty ``build/proofs_bridge``:

.. code-block:: text

   make prove-bridge                (11.4 s)
   proof bridge error_at_request: 155 inputs, 271 registers
   proof bridge error_at_request: property proved in 0 s, inductive invariant of 404 clauses at frame 2, checked again on its own
   proof slave rtl: 113 inputs, 1299 registers
   proof slave rtl: property proved in 9 s, inductive invariant of 1920 clauses at frame 14, checked again on its own

   make prove-bridge-fails          (4.9 s)
   proof bridge answer_without_error: 155 inputs, 271 registers
   FIGURE counterexample_frame 2
   proof bridge answer_without_error: the property fails, counterexample in frame 2
   expect_miss: miss seen as expected (exit 1)
   proof slave error_without_valid: 113 inputs, 1299 registers
   FIGURE counterexample_frame 8
   proof slave error_without_valid: the property fails, counterexample in frame 8
   expect_miss: miss seen as expected (exit 1)

ABC's own times were 0.30 s and 8.76 s. The bad inputs are a bridge whose correlator answer drops the error
when ranging stops during the read (``result_error`` wrong while ``result_valid`` is 1), and a slave whose
read engine ends a read at the first error that it has taken, with or without ``result_valid``.

Together the two proofs cover the register block. Inside it ``result_error`` and ``result_valid`` go only to
the AXI slave, and every other output of the core bridge agrees in every clock. Those outputs are
registers on ``core_clk``, except ``mid_edge``, which is compared and agrees too. So at any ``axi_clk`` edge
the slave of each design sees the same ``result_valid`` and ``result_data`` and the same
``result_error & result_valid``, gives the same outputs, and the rest of the block sees the same inputs.
Neither proof uses the phase between the two clocks. The proofs assume what the dump engine's proof
assumes. Every register starts at its reset value (all are 0), and a reset is sampled at the clock. They
also assume that the gating cell behaves as its functional model, with the enable settled before the rising
edge, which the timing's clock-gating checks cover.

Four probes on copies of the final miters were run by hand and not kept. With ``result_error`` compared in
every clock, the mutant gave a counterexample in frame 1, so the exception is needed and the miter sees the
mutant. A hold check given a wrong enable failed in frame 2 in the bridge and in frame 3 in the slave. A
slave copy given ``result_error ^ result_valid`` failed in frame 1. SymbiYosys was not used, and the
whole-block miter of run 22a was not run again. The new targets are not yet among the landing checks, and
the pages that list mutant 91 as open were not changed by this run.
