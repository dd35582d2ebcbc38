Run 30: the ECO's record run
============================

``signoff run signoff/xpdr_eco1.toml -j 8 --record`` on the ECO's layout of run 29 and the patched bench of
commit cf33176, in the working build: SIGNOFF PASS, 31 checks passed, levels and faults not applicable (the
faults run only at a release), and 19 figures written to ``runs/signoff.csv`` under ``xpdr-eco1``. It took
45 minutes; the mutants took the longest (2,726 s).

.. code-block:: text

   PASS  bench        14 of 14 items passed, 476 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       7 of 7 items passed, 629 s
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed, 2444 s
   PASS  mutants      2 of 2 items passed, 2726 s
           note: survivor 91 (control): ...core_bridge.sv:132: 'window_correlator && range_enable' stuck at 0 ...
           note: survivor 108 (control): ...correlator_dump.sv:172: the value after 'if (read_now) begin' stuck at 1 ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9.1979e+05 ... power_mw=49.296 period_ns=7.142 setup_slack_ns=0.28654 hold_slack_ns=0.055924 ...
   SIGNOFF PASS xpdr-eco1: 31 passed; not applicable: levels, faults, record

Coverage was 98.72% of lines and 96.90% of branches. The mutants caught 30 of 30 drawn over all modules and 18
of 20 in control logic, with the same two survivors as release 1.1, each proved by the project to change no
output (``make prove`` for 108, ``make prove-bridge`` for 91). No mutant was drawn in the patch's new logic.
The goals held: 49.30 mW against 52.0, 267 cells added against 412, the die area and 8 clocks per sample.
