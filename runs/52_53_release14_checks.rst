Runs 52 and 53: release 1.4's checks beside the sign-off
=========================================================

Release 1.4 (commit 30fcbf0, runs 49 and 50) was signed off without the kit's extra DRC rules, the density
rules, the stricter antenna deck and the IR drop at the sparser feeds, and ``make signoff`` did not run the
testbench's wrong-RTL variants. Commit 4bee603 changes only the make files: ``make signoff`` runs the
``chip_polarity`` run on release 1.3's RTL and on the six wrong variants beside the sign-off (``make -j 2
eco-bench-variants``), and the ECO's IR drop at the 200 um feed beside its own sign-off; ``make
eco-antenna-strict`` and ``make eco-ir-ends`` run the stricter antenna deck and the straps' end feed on the
ECO's GDS. The design, the layout scripts and both sign-off configurations are those of 30fcbf0.

Both runs were made on one machine of 15 cores, side by side, and both rebuilt release 1.3's DEF (md5
``18d70fcc...``) and release 1.4's DEF (md5 ``281e00f6...``) equal byte for byte to runs 49 and 50.

Run 52: make signoff at 4bee603
-------------------------------

A fresh clone of 4bee603 with an empty build folder and an empty home folder, ``make signoff THREADS=6``
(228 minutes beside run 53 and two CI runs) ended in SIGNOFF PASS for both configurations:

.. code-block:: text

   SIGNOFF PASS xpdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xpdr-eco2: 31 passed; not applicable: rebuilt, levels, faults

The project's checks, the views of both releases and the sparse-feed IR drop of both passed with run 49's
figures. The new parts:

.. code-block:: text

   FIGURE ir_drop_pct_200um 0.098        (release 1.4, beside its sign-off)
   FIGURE ir_drop_mv_200um 1.17
   release_1_3_rtl: caught, 72 failed checks
   invert_cleared_by_axi_reset: caught, 10 failed checks
   invert_not_read_back: caught, 32 failed checks
   invert_one_edge_late: caught, 14 failed checks
   invert_written_without_strobe: caught, 8 failed checks
   port_inverted_after_register: caught, 15 failed checks
   version_left_2: caught, 2 failed checks

The variants' counts of failed checks are run 51's. Each variant builds its own bench, most of it one
compiler process of about 30 minutes on this loaded machine; two at a time, the seven ended 7 minutes after
the rest of the target. The run's exit status was not kept; its log holds no error line of make. The report
excerpt is ``52_signoff_report.txt``.

Run 52's log shows a fault of the make files, which ``make signoff`` had carried since release 1.4's first
runs: the ECO's views step set ``FLOW_BUILD`` to the ECO's folder on the command line, so that make also
took release 1.3's layout stages (floorplan to detailed route) to stand in that folder, built them there,
and then made the ECO's splice stage again from them. The spliced DEF came out equal to the first (md5
``281e00f6...``), so the views, as in runs 46 and 49, are of release 1.4's layout; but the DEF's new date
made the ECO's 200 um IR drop run a second time, with the same 0.098%. The view rules already take the
layout from ``VIEWS_LAYOUT`` alone, so the commit after 4bee603 drops ``FLOW_BUILD`` from the ECO's view
settings. In run 52's checkout, ``make views check-views`` with the corrected settings made no layout stage,
passed, and wrote the 14 view files equal to run 52's but for the date line of the three SPEF files, in 86
seconds.

Run 53: the checks beside the sign-off on release 1.4's GDS
------------------------------------------------------------

In the work checkout at 4bee603 (``make eco-gds THREADS=6`` built both DEFs, equal to run 49's), one after
the other:

.. code-block:: text

   make eco-antenna-strict FLOW_THREADS=4
   make eco-ir-ends POWER_THREADS=4
   signoff run signoff/xpdr_eco2.toml -D decks=full --only drc -j 4 --out build/eco/signoff_decks_full
   make ir-sparse-figure IR_FEED=ends POWER_THREADS=4          (release 1.3's layout, for comparison)

The stricter antenna deck gave 0 markers in 31 rules (28 minutes). With each strap fed only at its 68 ends
per net, the IR drop is 0.227% (2.72 mV) on release 1.4's layout and the same 0.227% (2.72 mV) on release
1.3's, within the 3% limit; the ends feed had not been run on release 1.3 before (run 38's record says so).

.. code-block:: text

   antenna: 31 rules checked
   FIGURE antenna_strict_markers 0
   FIGURE ir_drop_pct_ends 0.227          (release 1.4)
   FIGURE ir_drop_mv_ends 2.72
   FIGURE ir_drop_pct_ends 0.227          (release 1.3)
   FIGURE ir_drop_mv_ends 2.72

The full deck set (main and extra rules and density) took 101 minutes beside run 52 and failed only on the
density rules, with the same 56 markers in the same 12 rules as release 1.3's layout in run 38a, all
minimum densities of a block without fill and no maximum; the main and the extra rules gave no marker:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 6068 s
           fail rule/AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 marker each (global minimum density)
           fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 12 markers each (800 x 800 um windows)

   Activ      Density % = 31.79%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 12.82%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.68%  [Min = 25.00%,  Max = 70.00%]

Metal2's density moved from 12.81% (run 38a) to 12.82% with the ECO's 131 um2 of new Metal2. The density
markers are left to the chip's fill, as for every release before; no pending row stands for them, since the
routine and release configurations run the main deck alone.

Run 54: landing checks
----------------------

``.ci/run`` on fresh clones with an empty home folder:

.. list-table::
   :header-rows: 1

   * - commit
     - steps
     - time
     - beside
   * - bf2c4ed (the first that starts the ECO's bench right after its patched copy)
     - 14 passed, 0 failed
     - 37 minutes; the ECO's bench step 36
     - a layout build and a sign-off run
   * - 4bee603
     - 14 passed, 0 failed
     - 34 minutes; the base's bench, coverage and mutants step 27, the ECO's bench step 33
     - run 52's ECO sign-off and variants
   * - 2569c19 (the records of runs 52 and 53 on 7b5d283)
     - 14 passed, 0 failed
     - 36 minutes; the base's bench, coverage and mutants step 29, the ECO's bench step 35
     - nothing (load below 5 on 15 cores)

On this machine the landing checks take about 35 minutes with or without other runs beside them, not the
about 20 minutes that the ECO's plan asked: the base's step is the sign-off's mutant runs, one bench at a
time, and the ECO's bench step is one compiler process of about 30 minutes. The earlier 24 to 25 minutes
were measured on another machine.
