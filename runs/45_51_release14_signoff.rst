Runs 45 to 51: release 1.4
==========================

Release 1.4 is the metal-only ECO on release 1.3's routed database (Releases page, Release 1.4). Its layout
was built by the stage of run 44 from release 1.3's routed DEF as ``make`` rebuilds it (md5
``18d70fcc...``). Runs 46 and 49 built release 1.3's DEF and release 1.4's DEF from clean checkouts, runs 49
and 50 side by side on the same machine; their ECO DEFs are equal byte for byte (md5 ``281e00f6...``).

Run 45: the record
------------------

``signoff run signoff/xpdr_eco2.toml --record -j 8`` at commit f531fa9 passed 30 checks (the record is not
compared in a recording run, and the fault patches were not yet in the configuration's release form), and
wrote the figures of ``xpdr-eco2`` that ``runs/signoff.csv`` holds: 46.212 mW, setup +0.4114 ns, hold
+0.0495 ns, clock latency 1.7992 ns (``core_clk``) and 1.5963 ns (``axi_clk``), no cell added, moved, resized
or removed, 36 nets rerouted, 0 DRC markers, IR drop 0.095%. Its mutants left only release 1.3's two proved
survivors, 91 and 108. The worst paths of each mode and corner are in ``45_worst_paths.txt`` (the same paths
as release 1.3's in ``38_worst_paths.txt``).

Runs 46 to 48: the first release runs
-------------------------------------

``make signoff THREADS=6`` from a clean checkout of eb9a5f6 (run 46, 87 minutes) ended in SIGNOFF PASS for
both configurations, ``xpdr`` with 30 checks and ``xpdr-eco2`` with 31, with every project check and the
views of both releases passing. The release run of the same commit (run 47) passed 31 checks and failed the
faults check: it refused all three ECO fault patches, whose first lines did not name them as deliberate test
bugs. Commit 30fcbf0 gives the three patches that line and changes nothing else. Its first release run (run
48) was cut off when its machine stopped, and gave no verdict.

Runs 49 and 50: make signoff and the release run at 30fcbf0
-----------------------------------------------------------

Two fresh clones of 30fcbf0, each with an empty build folder and an empty home folder, side by side on a new
machine (15 cores, 6 threads each). In the first, ``make signoff THREADS=6`` (run 49, 112 minutes beside the
other run) rebuilt release 1.3's DEF (md5 ``18d70fcc...``, equal to run 41's) and release 1.4's, and ended in
SIGNOFF PASS for both configurations, with every project check, the views of both releases and the
sparse-feed IR drop passing:

.. code-block:: text

   SIGNOFF PASS xpdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xpdr-eco2: 31 passed; not applicable: rebuilt, levels, faults
   make rc=0

In the second, ``make eco-gds eco-src`` built the same two DEFs and ``signoff run signoff/xpdr_eco2.toml
--release -j 6`` (run 50, 77 minutes with the build) ended in SIGNOFF PASS with 32 checks, the three planted
faults caught and the record's 21 figures within their bounds of run 45's:

.. code-block:: text

   SIGNOFF PASS xpdr-eco2: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       11 of 11 items passed, 178 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 630 s
   PASS  record       21 of 21 items passed, 0 s
   frozen figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=36
   faults: pass eco_flop_off_chain: the command exited with 2 and printed 'scan_shift: FAIL'
   faults: pass eco_touched_net_rerouted: caught by frozen:layer/Metal5: 1 changes: u_axi_regs.u_core_regs.chip_rate[24] (Via4_YX gone from 284.64 1026.06)
   faults: pass eco_polarity_ignored: caught by bench:run/test=chip_polarity: ... phase load 0 at rest, CHIP_AID 0x00020000: mod_range_chip 1 in 8 of 8 clocks ...

The report excerpts are ``49_signoff_report.txt`` and ``50_release_report.txt``. ``make eco-picture`` in run
49's checkout drew ``doc/xpdr_eco2_layout.png`` byte for byte as committed, and its ``make check-masks``
wrote ``doc/masks_release14.rst`` as committed.

.. list-table:: Release 1.3 against release 1.4 (runs 41 and 43 against runs 49 and 50)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - cells added, moved, resized, removed
     - (base layout)
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 74)
     - (base layout)
     - 36
   * - changed masks
     - (base layout)
     - 7: Metal1 to Metal4, Via1 to Via3
   * - spares used, free share of the cell area, farthest register
     - 0 of 1,037; 1.34%; 139.8 um
     - 12 of 1,037; 1.32%; 139.8 um
   * - setup slack, slow; shift mode
     - +0.411 ns; +14.80 ns
     - +0.411 ns; +14.80 ns
   * - hold slack, fast, typical, slow
     - +0.049, +0.114, +0.201 ns
     - +0.049, +0.114, +0.201 ns
   * - workload power, typical (goal 47.0 mW)
     - 46.21 mW
     - 46.21 mW
   * - clock buffers and inverters (goal 7.0 mW)
     - 6.92 mW, 1,323 cells
     - 6.92 mW, 1,323 cells
   * - mean register arrival, slow: flow's report; sign-off's latency (goal 1.8 ns)
     - 1.736 / 1.597 ns; 1.799 / 1.596 ns
     - 1.736 / 1.597 ns; 1.7992 / 1.5963 ns
   * - port skew at slow, clock slew at typical
     - 0.341 ns, 126.7 ps
     - 0.341 ns, 126.7 ps
   * - flops behind clock gates
     - 98.37% of 8,105
     - 98.38% of 8,105 (the used spare flop counted as functional)
   * - scan chains
     - 8 chains, 8,044 flops
     - 8 chains, 8,045 flops
   * - standby share
     - 5.16%
     - 5.16%
   * - IR drop, 100 um and 200 um feeds
     - 0.095%, 0.098%
     - 0.095%; the 200 um feed not run
   * - bench runs, faults
     - 10 runs; 15 of 15 faults
     - 11 runs; 3 of 3 ECO faults
   * - views, worst port difference
     - 4.8 ps
     - 4.8 ps

Run 51: the wrong-RTL variants
------------------------------

``make -j 3 eco-bench-variants`` in a fresh clone of 47ba908 (55 minutes) built the patched bench on release
1.3's RTL and on the six wrong versions in ``eco/variants/``, and the ``chip_polarity`` run failed on all
seven (the verification page, Chip polarity run, gives each one's first failure):

.. code-block:: text

   release_1_3_rtl: caught, 72 failed checks
   invert_cleared_by_axi_reset: caught, 10 failed checks
   invert_not_read_back: caught, 32 failed checks
   invert_one_edge_late: caught, 14 failed checks
   invert_written_without_strobe: caught, 8 failed checks
   port_inverted_after_register: caught, 15 failed checks
   version_left_2: caught, 2 failed checks

Not run on release 1.4: the extra DRC rules, the density check, the stricter antenna deck, the IR drop at
the sparser 200 um feed and the IR drop with the straps fed only at their ends. Runs 52 and 53
(``52_53_release14_checks.rst``) ran them afterwards on the same DEFs.
