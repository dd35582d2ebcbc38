Run 36a: landing checks of the folded sources
=============================================

``.ci/run`` on a fresh clone of b8af62d, the commit that folds release 1.2's level interrupt into ``rtl/``
and ``tb/``, with an empty home folder. 10 of 12 steps passed; the sign-off's lock, design, bench, coverage
and mutants step passed in 774 s, with survivors 91 and 108 as before. Both steps of the core bridge's proof
failed before they proved anything:

.. code-block:: text

   proof bridge error_at_request: the miter was not built
   === proof of the core bridge's surviving mutant: FAIL (0 s)
   === bridge proofs seen to fail on changed copies: FAIL (1 s)
   ci: 10 passed, 2 failed

The folded core bridge has a sixth event bit and a new input, ``tc_level_event``, and the AXI slave's event
and interrupt registers grew with it, so the miters of ``tests/proofs`` no longer matched the modules' ports.
Commit b4800c6 widens the miters and moves the changed copies' patches to the new lines; mutant 91 is still
``rtl/core_bridge.sv``'s ``window_correlator && range_enable`` term, one line lower. After it the landing
checks passed 12 of 12 at 0696db4, aa218e6 and 8bffcbd. The unit benches of the FIFO and the register block,
which no landing step runs, also failed on the folded sources and were brought up to them in d85d6f5.
