Run 17: proof that the hold-valid mutant changes no output
==========================================================

``make prove`` and ``make prove-fails`` on commit 7014903, one after the other, beside a run of the
equivalence check (4 threads) on the same question. The sign-off's mutant check had left mutant 109 (the
correlator dump's ``hold_valid`` set in every clock from reset) as its one survivor, in runs 14 and 15.

.. code-block:: text

   proof hold_valid_set: 3780 inputs, 909 registers
   proof hold_valid_set: property proved in 122 s, inductive invariant of 4412 clauses at frame 82, checked again on its own

   proof read_never_deferred: 3780 inputs, 908 registers
   FIGURE counterexample_frame 2
   proof read_never_deferred: the copies differ, counterexample in frame 2
   expect_miss: miss seen as expected (exit 1)

The miter, its bank abstraction and its auxiliary invariants are described in the verification page. The
invariants were found in steps: a first miter with the outputs and the tracked word alone, proved as ten
separate properties, ran past frame 250 without an answer; with the invariants added as further separate
properties, each proved alone, it was stopped after five minutes without an answer; as one conjunction, a one-step induction of the word-level
design gave a counterexample (a state in the first slots with ``hold_phase`` out of range), mended by
holding ``hold_phase`` at 0 and both copies' other ports idle in the first slots. After that the
conjunction was inductive, and the proof above took two minutes.

The equivalence check of the same engine and banks (the banks built as 16,384 registers) gave no answer at
its budget of 1,200 s, in a run by hand before ``make hold-valid-equivalence`` was written and again in that
target; ``tools/README.rst`` has the excerpt.

A probe after the run, with a patch not kept in the repository (the stored word never added, so a second round
overwrites instead of accumulating), gave a counterexample in frame 317, about the clock of the second round's first accumulating write, where
the copies' write data first differ; so the proof reaches states a full round of 312 clocks deep. Which part
of the property the counterexample breaks was not looked at.
