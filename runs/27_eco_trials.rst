Run 27: the ECO stage's trials on release 1.1's database
========================================================

The ECO of release 1.2 was built up in six trials on release 1.1's routed database as ``make`` rebuilds it
(run 24's DEF, ``build/flow/final.def``, byte for byte; the md5 of ``final.def``, ``final.v`` and ``final.gds``
was the same before and after the rebuild). Each trial ran the ECO stage and the flow's routing and finishing
stages in ``build/eco``, in 20 to 40 s together, on the same patch: 13 changed registers, 16 new ones, the
enables of two clock gates and 160 logic cells, found by ``flow/eco_patch.py`` in about 20 s.
The figures are the finishing stage's own timing on extracted wires (release 1.1's layout reads +0.302 ns of
setup slack there and +0.050 ns of fast hold). Trials a to c were made before the plan's review and d to f after
it, with its findings G1, G2 and G4 (Design review, rows G1 to G10).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - slow setup before repair (ns)
     - repair cells (design, setup, hold)
     - slow setup, fast hold at the end (ns)
     - cells added
   * - a
     - new cells at the mean place of the placed cells they connect to; repair with start cells don't touch
     - -3.34
     - 81, 136, 56
     - +0.036, +0.054
     - not counted
   * - b
     - setup repair with 0.3 ns of margin
     - -3.34
     - 81, 185, 55
     - +0.165, +0.054
     - not counted
   * - c
     - placement by relaxation, registers behind small gates among their gate's registers; clock leaves that
       drive registers only
     - -1.10
     - 77, 105, 49
     - +0.202, +0.050
     - 404
   * - d
     - legalization before the choices; reused nets, clock leaves and scan enables chosen by place with room
       under the fanout limit; repair of the touched nets only
     - -1.10
     - 28, 44, 4
     - +0.200, +0.052
     - 252
   * - e
     - every start net don't touch during repair
     - -1.10
     - 1, 27, 2
     - +0.087, +0.052
     - 201
   * - f
     - tap buffers for loads that would break a start net's limits, lie over 100 um away or sit on a port's
       net; register outputs and ports reached through the same choice (192 reused nets)
     - -1.20
     - 2, 12, 2
     - +0.303, +0.052
     - 267

Cells added were counted from the netlists from trial c on; trials a and b were not counted.

Trial a put each new cell at the mean place of its placed neighbours, which for the level event's cone lay
between the FIFO and the core registers, with the new cells on weak drives across long wires: the level event
register's path missed by 2.87 ns before repair, and three new registers hung on clock leaves 525 um from
their drivers. ``events_seen[5]`` hung on a leaf of ``axi_clk`` that drives only clock gates and arrived at
2.013 ns against 2.383 for the other ``axi_clk`` registers, so that clock's spread grew from 0.083 to 0.475 ns.

Trial c's relaxation cut the miss before repair to 1.10 ns, and the leaf rule brought the ``axi_clk`` spread
back to 0.102 ns. The review then showed (G1) that the repair of trials a to c had rebuffered release 1.1's
logic far from the patch: in trial c, 494 start pins on 150 start nets sat behind new buffers, 119 of those
nets loading no new cell, because global-route estimates read untouched paths up to 0.5 ns worse than
extraction. It also showed (G2) that every new core register took its reset from the root of the core reset
tree, the first of the equal nets.

Trial d chose each reused net from the legal places and left repair the touched nets alone; the repair cells
fell to 76, but 108 start pins still moved behind buffers on nets that the patch loads. Trial e held every
start net, and then a start cell, ``_39730_`` (``nor2b_1``), drove 13 loads with a 1.27 ns edge on the
TC_CFG read path: release 1.1 gave it the old multiplexer bits, and the patch moved the new bits onto it.

.. code-block:: text

   13    0.10    1.27    1.07    5.88 ^ _39730_/Y (sg13g2_nor2b_1)
    1    0.03    0.51    0.70    6.58 v eco_cell_249/Y (sg13g2_a22oi_1)
   ...
                                  0.09   slack (MET)

Trial f puts such loads behind a tap buffer of their own (80 taps), which repair may size and buffer. A first
version of it still joined a new gate straight to the ``tc_ready`` port's net, because the script took a
port's own net before the equal nets of its buffers, and the sign-off's electrical check failed on
``port_buffers`` (run 28); ports and register outputs now go through the same choice. Its layout keeps every
start cell in place with its cell and every start pin on its net but the 31 that the patch rewires (``make
check-eco-scope``: 0 missing, 0 resized, 0 moved), reads +0.303 ns of setup slack, and adds 267 cells against
84 removed. Its ``axi_clk`` and ``core_clk`` register arrivals equal release 1.1's within
4 ps.

Two of the review's serious findings were brought back on trial f's ECO as planted faults and run by hand in
copies of the checkout: with repair free on start nets, ``make check-eco-scope`` found 362 start pins off
their nets; with reused values joined directly to the first equal net, the sign-off's electrical check failed
on the reset tree's root with 17 loads (``_30426_/X``, at most 8) and on ``tc_ready`` meeting logic with no
buffer.
