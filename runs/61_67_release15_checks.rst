Runs 61 to 67: release 1.5's remaining checks and the snapshot run's standby case
===================================================================================

Release 1.5's layout is unchanged in these runs (DEF md5 ``ff86f821...``, as in runs 56 to 58). Run 61 ran
the checks that the earlier releases ran once on their GDS; run 62 tried a new bench case on release 1.5's
RTL and on a copy that carries the sign-off's surviving mutant 5; runs 63 to 65 signed the release off again
with it; runs 66 and 67 are the landing checks. All runs were made on one machine of 15 cores, several
side by side.

Run 61: the full deck set, the stricter antenna deck and the straps' end feed
------------------------------------------------------------------------------

On release 1.5's layout, rebuilt by ``make eco3-gds`` from 4ebd9ae, with the make targets of ab814ae, the
three side by side (6, 4 and 4 threads):

.. code-block:: text

   make eco3-drc-full THREADS=6         (signoff run signoff/xpdr_eco3.toml -D decks=full --only drc)
   make eco3-antenna-strict FLOW_THREADS=4
   make eco3-ir-ends POWER_THREADS=4

The full deck set (main and extra rules and density) took 46 minutes and failed only on the density rules,
with the same 56 markers in the same 12 rules as releases 1.3 and 1.4 (runs 38a and 53), all minimum
densities of a block without fill:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2741 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (861.60, 616.14) in xpdr
           fail rule/M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 marker each (global minimum density)
           fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 12 markers each (800 x 800 um windows)

   Activ      Density % = 31.89%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 12.96%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.68%  [Min = 25.00%,  Max = 70.00%]

Activ rose from 31.79% to 31.89% and Metal2 from 12.82% to 12.96% with the ECO's 911 cells and their wire.
The stricter antenna deck gave 0 markers in 31 rules in 13 minutes. With each strap fed only at its ends the
static IR drop is 0.227% (2.72 mV, VSS; VDD 0.213%, 2.56 mV), as on releases 1.3 and 1.4:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1039 s
           drop/VDD: 0.21333 % (at most 3), 2.56 mV at _45177_ (1483.71, 657.386)
           drop/VSS: 0.22667 % (at most 3), 2.72 mV at _34555_ (1701.72, 532.61)

Run 62: the standby case on the RTL and on mutant 5
---------------------------------------------------

The sign-off's draw of 30 mutants over all logic left mutant 5 alive in runs 56 to 58: SNAP0's clock pin
on the inverted core gated clock. Such an SRAM performs each command at the falling edge after the edge that
registered it, half a clock early. No bench run accessed a snapshot SRAM in two clocks in a row, and the
register port cannot: a window read waits for the answer of the last. But the early edge also exists where
the root gate stops the clock: a write command registered at the last gated edge is performed by the changed
SRAM before the gate closes, and by the design's only at the first gated edge after the exit, unless a core
reset in standby clears it first. The bench case built from the interface page's standby timing: a capture,
a STANDBY write handshaken so that the last gated edge registers the write of SNAP0 word 24, a core reset in
standby, the exit, and all 1,024 samples read back (the verification page, Runs, ``snapshot``).

First as a run of its own, ``snapshot_standby`` (ab814ae), with ``tests/run_bench.sh snapshot_standby
snapshot`` and ``BENCH_DESIGN=eco/eco3/design.json``, and the same on a copy whose sources carry ``.clk
(~core_gclk)`` at ``u_snap0``, each in its own build folder (the builds took 23 to 25 minutes beside run 61):

.. code-block:: text

   RTL        snapshot_standby pass   0.27 s   32 checks, 0 failures, 30651 core clocks
              snapshot         pass   0.25 s
   mutant 5   snapshot_standby FAIL   0.16 s   snapshot sample 48 is 0xe73aed08 OKAY, expected 0x1b61f0a6
                                               snapshot sample 49 is 0xe743ece9 OKAY, expected 0x1b3ff092
              snapshot         pass   0.18 s

Samples 48 and 49 are word 24, whose write the changed SRAM performed. The first build of the run waited for
the wrong edge before the STANDBY write, whose handshake then came two core edges before the plan; the run's
own check reported it (``STANDBY write handshaken at core edge 10047, planned 10049``) on both copies, and
neither copy saw a difference then.

The sign-off allows twelve bench runs at most (run 63a below), so 76e7104 made the case the second part of
the ``snapshot`` run: the case starts again from the power-on reset, so that the model's stream applies, and
a third capture takes the place of the first two; the SRAMs keep the first part's words. Again on both copies:

.. code-block:: text

   RTL        snapshot pass   0.25 s   68 checks, 0 failures, 53299 core clocks, 41 AXI writes, 2066 AXI reads
   mutant 5   snapshot FAIL   0.24 s   snapshot sample 48 is 0x1b61f0a6 OKAY, expected 0xe735eca2
                                       snapshot sample 49 is 0x1b3ff092 OKAY, expected 0xe6b7ecfe

Attempts 63a, 64a and 64b at ab814ae
------------------------------------

``make signoff THREADS=6`` from a clean clone (63a) failed the design check, ``bench/runs: 13 runs (at most
12)``, and was stopped with the release run beside it (64b). ``signoff run ... --release --record`` (64a) was
refused at once: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``. The layouts of 63a and 64a had DEF md5 ``ff86f821...``; 64b was stopped before its layout was
written.

Run 63: make signoff at 76e7104
-------------------------------

A fresh clone of 76e7104 with an empty build folder and an empty home folder, ``make signoff THREADS=6``,
85 minutes beside runs 64 to 66. The layout came out with DEF md5 ``ff86f821...``, as in runs 56 to 58.
SIGNOFF PASS for ``xpdr-eco3`` with 31 checks; every project check and the views passed, and the record
check found all 21 figures within reach of run 57's record. ``63_signoff_report.txt`` holds the check lines.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3366 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 4779 s
           all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 2 set aside)
           5,all,caught,test=snapshot,...: u_axi_regs.u_core_regs.u_carrier_page_gate.clk inverted at pin
             A_CLK of u_snap0.u_macro
   SIGNOFF PASS xpdr-eco3: 31 passed; not applicable: rebuilt, levels, faults
   PASS views: 14 files, 207 pins alike in the LEF, the Liberty models and the netlist; each model's port
     slacks within 10 ps of the flat sign-off's paths

Coverage stayed at 98.81% of lines and 97.13% of branches; the other figures equal run 56's (setup +0.243
ns, hold +0.049 ns, 46.27 mW, clock arrival 1.745 ns in the flow's report and 1.809 ns in the sign-off's).

Run 65: the record at 76e7104
-----------------------------

``make eco3-gds THREADS=4 FLOW_THREADS=4`` and ``signoff run signoff/xpdr_eco3.toml --record -j 4`` in a
fresh clone of 76e7104 with an empty home folder, 138 minutes beside runs 63, 64 and 66: SIGNOFF PASS with
30 checks (record, faults, rebuilt and levels not applicable). It wrote its 19 figures to
``runs/signoff.csv`` with the same values as record run 57, so the file did not change.

.. code-block:: text

   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpdr-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Run 66: the landing checks
--------------------------

``.ci/run`` with ``THREADS=4`` on a fresh clone of 76e7104 with an empty home folder, beside runs 63 to 65:
14 of 14 steps passed in 28.6 minutes. Release 1.5's sign-off of lock, design and bench passed, with the
twelve runs at 44 s.

Run 64: the release bars at 76e7104
-----------------------------------

``make eco3-gds THREADS=6 FLOW_THREADS=6`` and ``signoff run signoff/xpdr_eco3.toml --release -j 6`` in a
fresh clone of 76e7104 with an empty home folder, 103 minutes beside runs 63, 65 and 66. DEF md5
``ff86f821...``. SIGNOFF PASS with 32 checks: the four planted faults of release 1.5 caught, mutants 30 of
30 and 18 of 20, and the 21 figures of run 57's record matched. ``64_release_report.txt`` holds the check
lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4954 s
   PASS  faults       4 of 4 items passed, 1016 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xpdr-eco3: 32 passed; not applicable: rebuilt, levels

Run 67: the landing checks on fb4bd97
-------------------------------------

``.ci/run`` with its default ``THREADS=8`` on a fresh clone of fb4bd97 with an empty home folder, after
runs 63 to 65 had ended: 14 of 14 steps passed in 20.0 minutes. Later commits change only the run records.
