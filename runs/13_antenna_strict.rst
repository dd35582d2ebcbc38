Run 13: the kit's antenna deck made stricter, on the block's GDS
================================================================

The kit's antenna deck takes a net as protected on every layer once a diode lies anywhere on it. That passes
most of what a chip's router can break, since a gate fed from a pin that only a higher metal joins to its
diode is counted as protected all the way down. ``make antenna-strict`` derives a copy of the deck into the
build folder at run time, in which a diode protects only the layers through which it is already joined, and
counts the markers by rule. The GDS was the one of run 11, with the 96 input diodes.

.. code-block:: text

   antenna: 31 rules checked
   FIGURE antenna_strict_markers 0

The run took 24 minutes on 4 threads beside other runs, with the target of commit 5c3b5e7. A first try had
given KLayout relative report paths, which it takes from the GDS's folder, so it wrote no report and the
counter failed. The counter also fails on a report with one marker (``make antenna-strict-fails``). The deck
checks the block alone. The chip's own wires into the block's pins are judged by the chip's router from the LEF's
antenna areas, as the integration notes say.
