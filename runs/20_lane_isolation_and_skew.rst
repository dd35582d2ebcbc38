Run 20: held inputs of the lane accumulators, and the skew limit
================================================================

The lanes' accumulators drew 8.35 mW of data-pin power (run 18), because the lane's one adder moves the D
pins of all 8 phases in every clock. A first try with an AND of the sum and the phase's pass signal in the
RTL gave exactly the 1.0 netlist: synthesis removed the AND, since the register loads only while the pass
signal is high. The ``data_isolation`` wrapper therefore places library AND cells, 44 for each phase, 3,432
in all. Synthesis kept them (41,882 cells against 37,519), and its estimate of the slack did not change.

On the RTL of release 1.0 with the isolation cells and the flow of run 19, the sign-off's power analysis
gave 56.09 mW (``runs/20_power_breakdown.txt``). The lanes' flops fell from 13.42 to 6.44 mW, their data
part from 8.36 to 2.96 mW, and the isolation cells draw 0.55 mW. But the clock buffers rose from 11.54 to
14.88 mW: the range-gated tree grew from 239 to 474 cells, and the other trees followed to the later
insertion delay (slow corner 2.59 ns after the tree, against 2.35 ns in run 19). The tree stage's log
said why:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 256 ps are kept back for what cells, legalizing and routing may add
   to a tree with skew on purpose (they mostly add less), which takes up the limit of 150 ps. A limit of
   about 313 ps leaves room.

So the skew limit of 0.15 ns bound, and the builder spent buffers at the full rate to meet it. On the same
placement, after the tree, with the estimate of run 19:

.. list-table::
   :header-rows: 1

   * - skew limit (ns)
     - estimate (mW)
     - clock cells
     - clock wire (um)
     - slow setup / fast hold after repair (ns)
   * - 0.15
     - 58.03
     - 4,676
     - 332,897
     - +0.358 / +0.051
   * - 0.25
     - 54.98
     - 4,419
     - 316,000
     - +0.426 / +0.050
   * - 0.35
     - 55.06
     - 4,418
     - 318,345
     - +0.497 / +0.050

The limit is now 0.25 ns (commit 288f3f0), which the timing at both corners allows. Only the sign-off's
power check was run on the layout of this run; the estimates after the tree were not routed.

The isolation was then taken out again (commit dec663a). Its 3,432 cells of 9.072 um2 add 31,135 um2 to
the scan netlist, so the starting utilization of the fixed outline rises from 54.07% to 55.55%. The
requirements fix the outline at 54% starting utilization, and the placed-floorplan check, which CI runs,
holds it to 53 to 55%; it failed on run 21's netlist:

.. code-block:: text

   FAIL utilization at the floorplan: 55.55% of 2098680 um2 (scan netlist and macros)

Fitting part of the isolation under 55% (the 11 low bits of each accumulator, all bits toggling alike at
about 0.49 a clock) would have saved about half of its gain; it was left out whole.

