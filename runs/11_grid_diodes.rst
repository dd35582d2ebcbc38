Run 11: Metal5 straps and input diodes
======================================

The review of the landed design found that the core grid had no Metal5 straps, although the specification
puts them east-west over the core, and that the chip's router would see no gate area behind the block's input pins.
Run 11 is the first layout with both fixes: Metal5 straps 1.4 um wide, each net every 98.28 um, joined to
the TopMetal1 straps, and an antenna diode beside the gate nearest each input pin, placed before global
routing (96 diodes; the ten unread inputs drive no gate). The netlist and the floorplan are those of run 08.

Two first tries failed in the grid. Straps 2.0 um and then 1.8 um wide left rails whose via stacks to
TopMetal1 they blocked, and the grid generator could not repair those channels. Straps 1.4 um wide routed,
but 684 router markers of Metal5 spacing stayed: the strap's centre lay 1.19 um above a rail, 0.18 um from
the rail's via stack. With the strap centred between two rails the layout routed clean.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (layout of run 08)
     - run 11
   * - setup slack, slow corner
     - +0.402 ns
     - +0.442 ns
   * - hold slack, fast corner (functional and shift)
     - +0.061 ns
     - +0.054 ns
   * - placed cells
     - 50,284
     - 50,431
   * - wire length
     - 3.162 m
     - 3.161 m
   * - router markers, KLayout DRC markers
     - 0, 0
     - 0, 0
   * - power on the workload
     - 61.05 mW
     - 60.19 mW
   * - static IR drop, 100 um feed
     - 0.061%
     - 0.061%

Every check that needs no bench passed (``runs/11_signoff_report.txt``). The layout took 1 minute 55 s from
the floorplan to the GDS, and the sign-off run 34 minutes beside other runs. Run 11a repeated the IR drop
with the chip's rails every 200 um (0.067%, 0.81 mV), and run 11b with each strap fed only at its two ends.
The bench, coverage, mutants and gate-level simulation were not part of this run; they ran in the
clean-checkout runs that followed.
