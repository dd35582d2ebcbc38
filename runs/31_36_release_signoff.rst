Runs 31 to 36: release 1.2 from clean checkouts
===============================================

Each run started from a fresh clone with an empty build folder (a link to a new folder) and an empty home
folder, at 8 threads for ``make signoff`` and 6 for the release run.

Run 31: first candidate, 46fa20b
--------------------------------

``make signoff`` took 89 minutes. It rebuilt release 1.1's layout with the same DEF, byte for byte, as the one
that release 1.1 was signed off on (md5 ``5bcf625f...`` of ``build/flow/final.def``) and the ECO's with the
same DEF as runs 29 and 30 (md5 ``b434dbff...``). Both sign-off configurations passed:

.. code-block:: text

   SIGNOFF PASS xpdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xpdr-eco1: 32 passed; not applicable: levels, faults

Release 1.1's checks, views and sparse-feed IR drop passed. For the ECO every check passed but the standby
power check, which could not run:

.. code-block:: text

   power: cannot run: build/signoff_eco_standby/report.json names no layout among its inputs
   make[1]: *** [checks/checks.mk:115: check-power] Error 2

The script took the routed layout's files from the power runs' inputs under ``build/flow/`` only; the ECO's
runs read ``build/eco/``. Commit 358ba42 gives it the layout folder of the configuration. On run 31's own
reports it then gave 4.98% for the ECO and 4.90% for release 1.1. Run 32, the release run of 46fa20b started
beside the end of run 31, was stopped after 23 passing checks, since 46fa20b would not be the release.

Run 33: make signoff at 358ba42
-------------------------------

``make signoff`` again from a fresh clone: the same two DEFs (md5 ``5bcf625f...`` and ``b434dbff...``), and
both configurations ended in SIGNOFF PASS (release 1.1: 30 checks; the ECO: 32), with every project
check of both releases passing, in 71 minutes. The ECO's standby share was 4.98% (release 1.1: 4.90%), and
``check-eco-scope`` found no start pin off its net.

Run 34: release run at 358ba42
------------------------------

``signoff run signoff/xpdr_eco1.toml --release -j 6 --out build/signoff_release`` in run 33's checkout, started
once run 33 had built both layouts and run beside its sign-off runs (55 minutes). 32 checks passed, among them
the mutants (30 of 30 and 18 of 20) and the record (21 of 21 figures within 2% of run 30's), and the faults
failed, 13 of 15 caught:

.. code-block:: text

   FAIL  faults       13 of 15 items passed, 348 s
           error eco_first_equal_net: patch exited with 1: 2 out of 2 hunks FAILED -- saving rejects to file flow/eco.tcl.rej
           fail correlator_skips_samples: no item of bench went from pass to fail
   SIGNOFF FAIL xpdr-eco1 (not signed off): 32 passed; failed: faults; not applicable: levels

Both misses are of the fault list, not of the design. The G2 fault's patch was written before the ECO stage
took no port's net for a new load, and no longer applied. Release 1.1's twelve faults had been added to the
ECO's configuration; the eleven that run their own unit bench on the frozen RTL were caught, but
``correlator_skips_samples`` is judged by the configuration's bench, which reads the patched copy made before
the fault, so nothing failed. Commit 4ca7b22 makes the G2 patch again against the ECO stage as it is, and
leaves release 1.1's faults to release 1.1's configuration. The three ECO faults were each caught or, for G2,
caught by hand before (run 27): ``eco_repair_on_start_nets`` by ``check-eco-scope`` ("moved off its net") and
``eco_level_event_on_push`` by the bench's ``tc_level`` run ("push and take at LEVEL_THRESH - 1").

Runs 35 and 36: make signoff and the release run at 4ca7b22
-----------------------------------------------------------

A fresh clone of 4ca7b22, which differs from 358ba42 only in the ECO's fault list and the G2 fault's patch.
``make signoff`` (run 35) rebuilt the same two DEFs (md5 ``5bcf625f...`` and ``b434dbff...``). Once it had
built them, the release run (run 36) started in the same checkout and ran beside its sign-off runs:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 240 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xpdr-eco1: 33 passed; not applicable: levels

   eco_repair_on_start_nets pass the command exited with 2 and printed 'moved off its net'
   eco_first_equal_net pass caught by electrical:fanout/func/slow_1p08V_125C: 8 pins over; worst _30426_/X 17 (at most 8)
   eco_level_event_on_push pass caught by bench:run/test=tc_level: ... push and take at LEVEL_THRESH - 1 ...

``make signoff`` ended after 57 minutes with both configurations in SIGNOFF PASS and every project check of
both releases passing:

.. code-block:: text

   SIGNOFF PASS xpdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xpdr-eco1: 32 passed; not applicable: levels, faults
   FIGURE standby_share_pct 4.98          (release 1.2; 4.90 for release 1.1)
   FIGURE gated_flop_pct 99.12            (8,044 flops)
   FIGURE scan_chains_ok 8
   PASS views: 14 files, 207 pins alike in the LEF, the Liberty models and the netlist
   FIGURE eco_start_pins_moved 0

The figures of both configurations equal those of runs 33 and 30: +0.287 ns of setup slack, +0.056 ns of
hold slack and 49.30 mW for release 1.2, against +0.285 ns, +0.055 ns and 49.27 mW for release 1.1.
