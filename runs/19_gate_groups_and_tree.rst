Run 19: smaller gate groups and a tree of small cells
=====================================================

The first attempt changed only synthesis and the tree stage, on the RTL of release 1.0, to see how much
the clock network gives alone (commits e5a0970 and 2bc97ca).

Synthesis now puts at most 8 registers behind an inferred gate, the library's fanout limit, so that a gate
can drive its group within the limit; it gave 728 gates for 5,576 bits against 958 gates for 5,560. The
tree stage now builds the trees from ``buf_2`` leaves and ``buf_4`` and ``buf_8`` trunks.

Before that, tree settings were tried on the 1.0 placement, judged after the tree with a power estimate
(placement wires and the 1.0 workload activity, which reads about 2 mW above the sign-off):

.. list-table::
   :header-rows: 1

   * - try
     - change
     - estimate (mW)
     - clock cells
     - slow setup / fast hold after repair (ns)
   * - 1.0
     - as released
     - 63.13
     - 4,671
     - +0.321 / +0.054
   * - e1
     - no non-default rule on clock nets
     - 63.13
     - 4,671
     - +0.321 / +0.054
   * - e2
     - ``buf_2`` leaves, cells up to ``buf_8``
     - 61.42
     - 4,073
     - +0.495 / +0.050
   * - e3
     - e2, and no tree behind the inferred gates
     - 61.18
     - 946
     - -1.781 / +0.054
   * - e4
     - ``buf_2`` and ``buf_4`` only, ``buf_8`` root
     - 63.36
     - 4,196
     - +0.102 / +0.050
   * - e5
     - e2, trees only behind gates whose registers span over 40 um
     - 62.70
     - 4,264
     - -1.300 / +0.047
   * - e6
     - e2, each gate moved to the median of its registers
     - 61.30
     - 4,114
     - +0.462 / +0.051
   * - e7
     - e2, and a power-recovery pass after the repair
     - 61.20
     - 4,073
     - +0.144 / +0.050

e3 and e5 failed: the registers behind one gate lie 50 to 200 um apart (a few over 1 mm), so a gate alone
gives edges of up to 1.4 ns and a spread of 3.6 ns. Moving the gates (e6) did not change that, since the
registers themselves are spread. e7 gave 0.2 mW for 0.35 ns of setup slack and was left out.

The sign-off's power analysis of the routed layout with e2's tree and the smaller gate groups
(``runs/19_power_breakdown.txt``):

.. list-table::
   :header-rows: 1

   * - cells
     - 1.0 (mW)
     - run 19 (mW)
   * - all
     - 61.05
     - 57.33
   * - clock buffers and inverters
     - 13.48 (4,686 cells)
     - 11.54 (4,262)
   * - clock gates
     - 3.50 (963)
     - 2.65 (733)
   * - repair and hold buffers
     - 3.28 (8,116)
     - 2.54 (7,232)
   * - flops
     - 31.82
     - 31.70

The layout met timing in the flow's own reports (slow setup +0.285 ns, fast hold +0.001 ns); only the
sign-off's power check was run on it.
