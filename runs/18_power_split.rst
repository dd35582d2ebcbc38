Run 18: where the power of release 1.0 goes
===========================================

Release 1.1 has to cut the workload window's power at the typical corner from 61.05 mW to 52.0 mW or less.
Before fixes were chosen, this run split the sign-off's power table of the release layout (the layout of runs 11 to
16) by kind of cell and by unit. ``make power-breakdown`` times the same activity a second time with every
flop's clock pin held still, so each unit's flop power divides into clock-pin power and the rest (D-pin
transitions, outputs, leakage). Its output is ``runs/18_power_breakdown.txt``; the split adds up to the
sign-off's 61.05 mW.

.. code-block:: text

   kind                               cells       mW  share
   flops                               8025    31.82  52.1%
   clock buffers and inverters         4686    13.48  22.1%
   logic                              28494     6.94  11.4%
   clock gates                          963     3.50   5.7%
   repair and hold buffers             8116     3.28   5.4%
   SRAMs                                  5     2.03   3.3%

Of the flops' 31.82 mW, 19.03 mW is clock-pin power. Three causes stand out.

* The register block's 825 flops had no clock gate at all. Synthesizing parts of ``axi_regs`` alone showed
  why: synthesis gives no gate to a register whose clear comes from the bus-side reset synchronizer, or
  whose enable comes from such a register. ``axi_skid`` alone got 6 gates for 32 bits with its reset as a
  port, and none inside ``axi_slave``. The register file drew 2.28 mW of clock-pin power for data that
  change only on a write.
* Registers loaded in every clock although nothing reads them in most clocks: ``tc_demod``'s operand,
  sum, control and multiplier registers, the snapshot's read registers and the carrier loop's filter
  registers, about 3.8 mW of clock-pin power with almost no data change.
* The correlator lanes' data-pin power, 8.35 mW. The lane's adder changes its sum in every clock, and all
  8 phases' accumulators see it at their D pins although only one loads.

The clock network runs at the full rate above the gates. Its cells by root: the range-gated tree 274 cells
and 4.56 mW, with buf_16 and inv_16 stages, the rx-gated tree 2.40 mW, core_gclk 1.95 mW, the tc-gated tree
1.26 mW. Each inferred gate drove 5 or 6 flops (787 gates of 6), and the tree stage put one to three
buffers behind most of them. The repair's buffers hang mostly on the lanes' broadcast nets (``negate``,
``select``, ``group_pass``), none of which carries more than 0.07 mW of them.

Nothing was changed in this run. The figures are those of the release layout and its sign-off files.
