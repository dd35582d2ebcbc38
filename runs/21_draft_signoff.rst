Run 21: the whole plan on a draft of the RTL
============================================

With the register block's gates, the load enables and the lane isolation written but not yet landed, the
layout was built from that working tree (the RTL of commits 5d45ef9 to 2848618, except that ``tc_demod``'s
stages were enabled by the issue of an operation instead of by the busy sequencer), and ``make signoff`` ran
on it. The first layout of this tree missed hold by 0.007 ns at the fast corner on a snapshot SRAM's data
input and had one net at a fanout of 9, which led to commit d9936c5. The rebuilt layout passed every check
of the sign-off but ``record``, which compares the figures with release 1.0's and had to fail on power:

.. code-block:: text

   FAIL  record       17 of 21 items passed, 0 s
           fail cell_area_um2: 9.5256e+05, recorded as 9.2388e+05 (within 1.85e+04)
           fail excepted_endpoints: 16086, recorded as 16048 (within 0.02)
           fail power_mw: 43.256, recorded as 61.052 (within 1.22)
           fail synth_cells: 41598, recorded as 37794 (within 756)
   SIGNOFF FAIL xpdr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 15)
     - run 21
   * - power on the workload (mW)
     - 61.05
     - 43.26
   * - flops (mW)
     - 31.82
     - 17.91
   * - clock buffers and inverters (mW, cells)
     - 13.48, 4,686
     - 9.78, 4,373
   * - clock gates (mW, cells)
     - 3.50, 963
     - 2.87, 838
   * - repair and hold buffers (mW, cells)
     - 3.28, 8,116
     - 3.11, 8,021
   * - setup, slow corner (ns)
     - +0.442
     - +0.481
   * - hold, fast corner, both modes (ns)
     - +0.054
     - +0.055
   * - flops behind clock gates
     - 94.27%
     - 99.13%
   * - standby share of full load
     - 10.02%
     - 5.47%

The mutant check caught its bars (2 of 2 items), the testbench passed on the RTL and on both netlists, and
the views' check and the IR drop at the sparser feed passed. ``runs/21_power_breakdown.txt`` has the split by
kind and unit. This layout is not the release's: ``tc_demod`` changed after it, and the lane isolation was
taken out because CI's placed-floorplan check failed on its starting utilization of 55.55% (run 20).
