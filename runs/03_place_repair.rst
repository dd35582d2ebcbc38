Placement timing repair
=======================

The placed design was judged straight after detailed placement, with no timing repair, and read -2.30 ns of
setup slack at the slow corner (TNS -1,232.5 ns over 1,599 endpoints). Every worst path ran through the
correlator's dump engine and lane accumulators. That figure said more about the missing repair than about the
RTL, so a repair stage was added after the scan stitch: repair_design, repair_timing -setup on placement
parasitics at the slow corner, and detailed placement.

The same stage now holds the checks that CI's placed run needs. The SDC is read with every timer warning
turned into an error (an object that matches nothing gives STA-0363 or STA-0366), check_setup must find no
unconstrained endpoint, no unclocked register, no loop and no stray generated clock, check_placement and the project's
own macro check must pass, and every supply pin of every cell and SRAM must sit on VDD or VSS with both grids
connected by check_power_grid. The scan stitch reads the SDC through the same check, and detailed placement
runs the macro and supply checks too. Each check was seen to stop make: a copy of the SDC with one false path
to a pin that does not exist stopped the scan stitch, a copy without the modulator's output delays stopped the
repair stage with "34 unconstrained endpoints", an SRAM moved onto its neighbour failed check_placement
(DPL-0033) and a cell with its VDD pin cut failed the supply check.

.. code-block:: text

   8_before_repair: slow setup worst -2.299 tns -1232.53, hold worst -0.456 tns -37.75 ns
   [INFO RSZ-0059] Removed 4980 buffers.
   [INFO RSZ-0040] Inserted 4499 buffers.
   [INFO RSZ-0051] Resized 18355 instances: 9081 up, 0 up match, 9274 down, 0 VT
   [INFO RSZ-9903] Rebuilt 1208 cones of logic; equivalence checks take longer for it
   8_place_repair: slow setup worst 0.490 tns 0.00, hold worst -0.463 tns -36.91 ns

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - standard-cell area (um2)
     - stage time (s)
   * - 02_lanes10, no repair
     - -2.30
     - -1,232.5
     - 938,252
     - 1.5
   * - 03_place_repair
     - +0.49
     - 0
     - 928,583
     - 9.3

The hold misses left after this stage (-0.46 ns) are SRAM data inputs with ideal clocks. They are repaired
after the clock tree. The repair took 0.8% of cell area off while it closed setup. It rebuilt 1,208 cones of
logic, so the equivalence check of the placed netlist now has more to prove, and it has not been run on this
netlist yet.
