Runs 38 to 43: release 1.3
==========================

Run 38: the record of the candidate's layout
--------------------------------------------

``signoff run signoff/xpdr.toml --record -j 8`` on the layout that the flow built from the sources of
commit 0696db4 (the clock network of trial 14i in run 37, spare islands, folded RTL). It passed 29 checks
(the record is not compared in a recording run) in about 35 minutes, and wrote the figures that commit
cc8679c holds in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS xpdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=46.211 period_ns=7.142 setup_slack_ns=0.41139 hold_slack_ns=0.049479 ...

The clocks check passed at every corner with the port registers within 0.341 ns of the mean at the slow
corner (limit 0.5 with SRAMs) and a clock slew of 126.7 ps at typical. The sign-off's clock latency was 1.799
ns for ``core_clk`` and 1.596 ns for ``axi_clk``; the flow's report gives 1.736 and 1.597 ns. The worst paths
of each mode and corner are in ``38_worst_paths.txt``. The worst setup path runs from ``tc_ready`` into the
FIFO's output register (+0.411 ns), whose capture clock passes 5 cells of the pin's own subtree; the worst
hold path at the fast corner runs from a correlator lane into the dump engine (+0.049 ns).

``make checks`` on that sign-off passed every project check, and ``make checks-fails`` saw every check fail
on its bad input (24 expected misses). ``make power-breakdown`` gave the clock network by part:

.. code-block:: text

   run latest: 46.21 mW in all, 47744 placed standard cells
   clock buffers and inverters         1323     6.92  15.0%
   full-rate trunk                       36     0.88  12.7%    100.0%    134
   unit and register-block branches     374     4.10  59.2%     99.2%   1656
   trees behind inferred gates          814     1.73  25.0%      9.5%   6259
   padding (chain links)                 99     0.21   3.0%     99.8%      -

Run 38a: the checks beside the sign-off
---------------------------------------

On a copy of run 38's layout (DEF md5 ``18d70fcc...``):

.. code-block:: text

   make antenna-strict FLOW_BUILD=LAYOUT ANTENNA_BUILD=build/antenna_38 FLOW_THREADS=2
   signoff run signoff/xpdr.toml -D layout=LAYOUT -D decks=full --only drc -j 3 --out build/signoff_r38_drcfull

The stricter antenna deck gave 0 markers in 12 minutes. The full deck set (main and extra rules and density)
took 49 minutes beside the other runs and failed only on the density rules, with the 56 markers in the same
12 rules as release 1.1's layout in run 23a, all minimum densities of a block without fill:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2917 s
           fail rule/AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 marker each (global minimum density)
           fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 12 markers each (800 x 800 um windows)

   Activ      Density % = 31.79%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 12.81%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  8.68%  [Min = 25.00%,  Max = 70.00%]

Runs 39 and 40: make signoff and the release run at cc8679c
-----------------------------------------------------------

Two fresh clones of cc8679c, each with an empty build folder and an empty home folder, side by side. In the
first, ``make signoff THREADS=8`` (run 39) rebuilt the layout with the same DEF as run 38, byte for byte (md5
``18d70fcc...``), and ended in SIGNOFF PASS with 30 checks; every project check, the views and the
sparse-feed IR drop passed, in 33 minutes. In the second, ``make layout`` built the same DEF again and
``signoff run signoff/xpdr.toml --release -j 6`` (run 40) ended in SIGNOFF PASS with 31 checks, all 13
planted faults caught and the record's 21 figures within 2% of run 38's, in 43 minutes.

.. code-block:: text

   run 39: SIGNOFF PASS xpdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   run 40: SIGNOFF PASS xpdr: 31 passed; not applicable: frozen, rebuilt, levels
   run 40: PASS  faults       13 of 13 items passed, 301 s
   run 40: PASS  record       21 of 21 items passed, 0 s

.. list-table:: Project checks of run 39
   :header-rows: 1

   * - check
     - figure
   * - ``check-clock-power``
     - 6.92 mW of clock buffers and inverters (at most 7.0)
   * - ``check-clock-arrival``
     - 1.736 ns (``core_clk``) and 1.597 ns (``axi_clk``) at the slow corner (at most 1.8)
   * - ``check-clock-spans``
     - 0 of 808 one-level groups over their leaf's span
   * - ``check-spares``
     - 61 islands, 1.34% of the cell area, farthest register 139.8 um
   * - ``check-gating``
     - 98.37% of 8,105 flops, the 61 spares counted as not gated
   * - ``check-scan-shift``
     - 8 of 8 chains, 0 errors, 8,044 flops
   * - ``check-power``
     - standby 5.16% of full load (0.84 against 16.25 mW)
   * - ``check-carrier-path``
     - 40 of 40 bits in one cycle, loop 8 clocks
   * - ``check-xcheck``, ``check-xcheck-netlist``
     - 0 unknown control outputs
   * - ``check-views``
     - every model within 10 ps of the flat port slack (worst 4.8 ps)
   * - ``ir-sparse-figure``
     - 0.098% (1.17 mV) at rails every 200 um

The report excerpts are ``39_signoff_report.txt`` and ``40_release_report.txt``. Not run on this layout: the
IR drop with the straps fed only at their ends (run 23a ran it on release 1.1's layout).

Runs 41 to 43: make signoff and the release runs at aa218e6
-----------------------------------------------------------

Commit aa218e6 adds the planted faults of review findings I1 and I2 to cc8679c; the design, the flow and the
checks are the same. Two fresh clones of it, side by side: ``make signoff THREADS=8`` (run 41) rebuilt the
same DEF (md5 ``18d70fcc...``) and ended in SIGNOFF PASS with 30 checks and every project check, the views and
the sparse-feed IR drop passing, with the same figures as run 39, in 33 minutes. The release run (run 42)
passed 30 checks but failed the faults, 11 of 15 caught: the machine's disk filled while the fault copies
ran, and four unit benches stopped on their build (``No space left on device``) in place of their fault.
Once old build folders were deleted (92 GB free), the release run ran again from a fresh clone (run 43, 49
minutes, the same DEF):

.. code-block:: text

   SIGNOFF PASS xpdr: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       15 of 15 items passed, 775 s
   PASS  record       21 of 21 items passed, 0 s

   pass clock_cells_sized_for_speed: the command exited with 2 and printed 'over 7.0 mW'
   pass clock_trunk_taps_only: the command exited with 2 and printed 'over 1.8 ns'

The clock network's faults were both caught: ``clock_cells_sized_for_speed`` by ``check-clock-power`` on a
power analysis of the rebuilt layout, and ``clock_trunk_taps_only`` by ``check-clock-arrival``. Before they
were added, each was tried by hand in a copy of run 40's build: the first rebuilt layout drew 9.55 mW of
clock buffers and inverters, the second had a mean arrival of 1.932 ns on ``core_clk``. The report
excerpts are ``41_signoff_report.txt``, ``42_release_report.txt`` and ``43_release_report.txt``.
