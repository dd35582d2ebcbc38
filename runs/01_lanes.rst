Choice of LANES from the first synthesis
========================================

The plan sets the number of correlator lanes from the first synthesis, to the value that brings the cell
count nearest the 31,000 cells of the hand-off estimate. The whole block was synthesized at the slow corner
twice, with LANES = 26 (the planned value) and LANES = 10 (the smallest that still updates all 78 phases in a
sample's 8 clocks).

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - cells
     - flops
     - standard-cell area (um2)
   * - 01_first_synthesis_lanes26
     - 26
     - 54,914
     - 7,624
     - 813,575
   * - 02_lanes10
     - 10
     - 50,461
     - 7,564
     - 770,299

Sixteen fewer lanes saved only 4,450 cells, because the 156 accumulators sit in flops whatever the lane count
and only the lane adders and their selects scale with LANES. Both counts are far above 31,000, so LANES = 10
is the nearest and is now the design's value. The block still correlates every phase on every sample, in 8
passes of the 8 clocks. The counts include 2,387 buffers and 5,450 inverters of synthesis.

The units that grew most against the plan's estimates are the carrier loop (about 6,200 cells against 2,500,
mostly the 80-bit loop-filter accumulator and the residue that keeps sub-LSB corrections), the telecommand
demodulator (about 7,500 against 4,500) and the ranging code (2,840 against 800, mostly the exact product for
carrier aiding). These counts were taken while the correlator and demodulator RTL was still being reworked
for timing, so they are not the freeze figures.

The placed run at LANES = 10 had no timing repair yet. Its worst paths (-2.30 ns) run through the
correlator's lane accumulators, whose RTL was being pipelined at the time.
