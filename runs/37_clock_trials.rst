Run 37: trials of the planned clock network
===========================================

Release 1.3 replaces the general tree builder with a clock network built by the project's own script. These trials
ran the tree stage and the stages after it on one placed database of the folded sources (the flow's stages
up to timing repair after placement, from commit b8af62d's sources with the new routing layers), each with a
change to the clock scripts, and measured the routed result. Power is the sign-off's own power analysis of
the workload window on each trial's layout (``signoff run signoff/xpdr.toml --only power -D layout=...``),
split by ``make power-breakdown``. Mean arrival is the flow's clock report on extracted wires at the slow
corner; setup is the flow's own figure, not the sign-off's. Trials 14 and later have the spare islands.

The tree builder first
----------------------

With the release 1.2 command (skew limit 0.25 ns) the folded sources gave a mean arrival of 2.35 ns for
``core_clk`` after the tree (2.21 ns routed, 4,259 buffers). A skew limit of 0.5 or 0.8 ns, moving every
clock gate to the centre of its loads first, and ``-no_insertion_delay`` gave 2.33 to 2.47 ns, the last with
paths of 4 to 21 cells. The tree builder put the unit gates' clock through four ``buf_8`` in a row, one of
them 600 um past the gate and back, and balanced every gated branch against the deepest. It was left.

Trials of the plan
------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock cells
     - clock buffers, mW
     - block, mW
     - mean arrival core / axi, ns
     - setup, ns
     - hold cells
   * - release 1.2 (run 35)
     - tree builder
     - 4,707
     - 10.06
     - 49.30
     - 2.291 / 2.432
     - +0.287 (sign-off)
     - 646
   * - 13f
     - planned network, buffers sized for speed (``buf_2`` to 12 fF, ``buf_8`` above 30 fF)
     - 1,314
     - 11.14
     - 50.85
     - 1.799 / 1.870
     - +0.016
     - 1,464
   * - 13g
     - 13f, each inferred gate beside its driver
     - 1,314
     - 10.71
     - 50.58
     - 1.835 / 1.870
     - +0.055
     - 1,414
   * - 13h
     - 13g, buffers sized for the slew (``buf_2`` to 45 fF, ``buf_8`` to 180 fF)
     - 1,321
     - 7.03
     - 46.48
     - 1.891 / 1.837
     - +0.035
     - 1,412
   * - 13n
     - 13h with the gates beside their leaves, far unit gates halfway along the trunk, SRAMs on leaves of
       their own
     - 1,321
     - 7.37
     - 46.71
     - 1.794 / 1.741
     - +0.655
     - 1,142
   * - 14
     - 13n with spares, levels above the leaves sized for speed, register block 0.6 ns before the mean
     - 1,326
     - 7.75
     - 47.04
     - 1.773 / 1.691
     - +0.370
     - 1,332
   * - 14i
     - 14 with inverter levels below the unit gates
     - 1,323
     - 6.92
     - 46.21
     - 1.736 / 1.597
     - +0.656
     - 1,332
   * - 14j
     - 14i with inverter levels in every subtree
     - 1,322
     - 6.77
     - 46.11
     - 1.782 / 1.662
     - +0.627
     - 1,302

Trial 13f met the arrival goal with buffers sized for speed, but its full-rate ``buf_16`` cells in the unit
branches drew about 20 uW each of internal power alone, and the unit branches 7.12 mW. Sizing for the slew
(13h) brought the clock buffers to 7.03 mW but the mean to 1.89 ns. Between those, the gates halfway along
the trunk took 0.08 ns off the mean for no power, and the inverter levels below the unit gates took both
0.04 ns and 0.8 mW off at once, since an inverter has a third of a buffer's internal energy. Trial 14j also
put inverters into the register block's subtrees and the trunk's; it saved 0.15 mW more but its mean was
0.05 ns later, so release 1.3 keeps 14i. A trial with the far gates at 40% and 60% of their trunk wire in
place of half gave the same mean within 0.006 ns.

Three trials in between failed on timing and were fixed in the next: with the register block's subtrees at
the core mean, the bridge's capture from ``axi_clk`` missed setup by 0.22 ns, because hold cells from the
snapshot's early registers sat on its long AXI paths; with the reset synchronizer delayed with the pin's
subtree, the ranging unit gate's enable missed its gating check by 0.04 ns; and an SRAM that shared a leaf
with port registers had its clock delayed past its read registers.

Clock network of release 1.3 by part
------------------------------------

Trial 14i, whose scripts the release commit holds; run 38 records the same layout.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2 cells
     - release 1.2 mW
     - 14i cells
     - 14i mW
   * - full-rate trunk
     - 135
     - 0.99
     - 36
     - 0.88
   * - unit and register-block branches
     - 749
     - 5.51
     - 374
     - 4.10
   * - trees behind inferred gates
     - 3,665
     - 2.97
     - 814
     - 1.73
   * - padding (chain links)
     - 158
     - 0.59
     - 99
     - 0.21
   * - clock buffers and inverters
     - 4,707
     - 10.06
     - 1,323
     - 6.92

.. list-table:: Power by kind of cell, workload window
   :header-rows: 1

   * - kind
     - release 1.2, mW
     - 14i, mW
   * - flops
     - 24.89
     - 24.90
   * - clock buffers and inverters
     - 10.06
     - 6.92
   * - logic
     - 6.94
     - 6.99
   * - clock gates
     - 2.89
     - 2.91
   * - repair and hold buffers
     - 2.47
     - 2.47
   * - SRAMs
     - 2.03
     - 2.03
   * - block
     - 49.30
     - 46.21

The logic row of 14i holds the 1,037 spare cells, which draw 0.13 uW of leakage. The flops row holds the 61
spare flops, which have no clock.

The deepest paths are the ranging registers behind inferred gates. On the tree builder's network of the
folded sources a receive register behind an inferred gate passed the root gate, four ``buf_8`` (one of them
600 um past the unit gate and back), ``u_rx_gate``, two ``buf_8``, the inferred gate and two ``buf_2``: 11
cells and 2.21 ns at the slow corner. In 14i a ranging register behind an inferred gate passes the root gate,
the trunk ``buf_16``, ``u_range_gate`` halfway along the trunk, a top ``buf_16``, an ``inv_8`` and an
``inv_4``, the inferred gate and a ``buf_16`` leaf: 9 cells and 2.00 ns. The ``inv_8`` stage takes 0.41 ns,
most of it the wire of the 0.55 pF net that the top buffer drives across the ranging unit.
