Clock trees at one insertion delay
==================================

The first tree left the two clocks far apart. core_clk reaches 7,201 registers behind the root gate, the unit
gates and the inferred gates in 11 to 13 levels, while axi_clk reaches its 368 registers in 4. At the slow
corner the mean register arrival was 1.650 ns for core_clk and 0.796 ns for axi_clk, where the latter counts
the middle of axi_clk's 0 to 0.5 ns source window. Every register access crosses between the two, so a gap of
0.85 ns would cost either setup or hold on each crossing.

The clock stage now builds both trees with leaf clusters of 8 sinks (the library's fanout limit) and
-max_skew 0.15 ns, then puts a chain of buffers at the axi_clk pin, one at a time, until the mean arrivals at
the slow corner are within half a buffer. A single delay cell was tried first. sg13g2_dlygate4sd3_1 closed the
gap at the slow corner on its own (0.854 to 0.006 ns) but left axi_clk 66 ps late at the fast corner, because a
delay cell slows down more from fast to slow than the buffers and wires of the core_clk tree do. A chain of
sg13g2_buf_2 scales like the tree, and it is what the flow uses.

.. code-block:: text

   9_cts_tree: slow core_clk registers  7201 pins, insertion 1.650 ns, from 1.605 to 1.679, spread 0.075
   9_cts_tree: slow axi_clk  registers   368 pins, insertion 0.796 ns, from 0.789 to 0.800, spread 0.010
   cts: 8 cells delay axi_clk, 0.009 ns of mean arrival left between the clocks at the slow corner
   cts: root clock gate 11.2 um from the core_clk pin

.. list-table:: Mean register arrival, placement estimates (ns)
   :header-rows: 1

   * - tree
     - core_clk slow
     - axi_clk slow
     - core_clk fast
     - axi_clk fast
   * - as built
     - 1.650
     - 0.796
     - 0.789
     - 0.498
   * - one sg13g2_dlygate4sd3_1
     - 1.649
     - 1.642
     - 0.789
     - 0.855
   * - eight sg13g2_buf_2
     - 1.649
     - 1.668
     - 0.789
     - 0.869

With capacitance scaled per corner (run 05), the same rule chose eleven buffers, and the routed design came
out with 1.567 and 1.670 ns at the slow corner and 0.677 and 0.697 ns at the fast one. Setup and hold are
then repaired at both corners, with 0.05 ns of hold margin everywhere and 0.1 ns at the SRAM inputs, whose
hold time grows most from the fast to the slow corner. The stage takes about 30 s.
