Baseband snapshot
=================

``snapshot`` records 1,024 consecutive complex baseband samples into the two 256x64 SRAMs, so software can
look at the signal that the receiver sees. Two samples share a 64-bit word. Samples 0 to 511 go to SNAP0
and samples 512 to 1,023 to SNAP1. Software reads the words back through the SNAP window of the register
port once the capture has finished.

Capture
-------

A ``start`` pulse while the unit is idle sets ``busy`` at the end of that clock. The first sample recorded is
the first one whose ``bb_valid`` clock comes after the ``start`` clock, so a ``bb_valid`` in the same clock as
``start`` is not recorded. From then on every sample is taken until 1,024 are in. A ``start`` while
``busy`` is high is ignored, and the capture in progress goes on unchanged. While CTRL.RX_EN is clear no
sample arrives, so a capture pauses and goes on with the next samples once RX_EN is set again.

Sample k is the 32-bit value {``bb_q``, ``bb_i``}. It is placed as follows:

.. list-table:: Word layout
   :header-rows: 1

   * - sample
     - SRAM
     - address
     - bits
   * - k even, k < 512
     - SNAP0
     - k / 2
     - [31:0], I in [15:0], Q in [31:16]
   * - k odd, k < 512
     - SNAP0
     - (k - 1) / 2
     - [63:32], I in [47:32], Q in [63:48]
   * - k >= 512
     - SNAP1
     - (k - 512) / 2, rounded down
     - as above

The unit collects an even sample in the low half of its write-data register and writes the whole word with
the following odd sample, so each SRAM sees one write every 16 clocks. The write command is registered at
the sample edge of the odd sample and the SRAM performs it at the next edge. At that edge after sample 1,023,
``busy`` falls and ``done_event`` is high for one clock, so every word is in the SRAM when software sees the
capture end.

Window reads
------------

A ``win_rd`` pulse asks for the 64-bit word ``win_addr`` (0 to 511, where 0 to 255 address SNAP0 and 256 to 511
address SNAP1). The answer comes 3 clocks later, in the clock where ``win_done`` is high:

.. list-table:: Read pipeline, ``win_rd`` in clock t
   :header-rows: 1

   * - clock
     - action
   * - t
     - request seen, ``busy`` decides between a read and an error
   * - t + 1
     - SRAM enable, read enable and address registers drive the selected SRAM, which reads at the end of the
       clock
   * - t + 2
     - SRAM output valid, taken at the end of the clock into a read register of that SRAM with no logic in
       front
   * - t + 3
     - ``win_done`` high, ``win_data`` is the read register of the selected SRAM

A request in a clock where ``busy`` is high answers ``win_err`` together with ``win_done``, in the same clock
t + 3, and leaves the SRAMs alone. ``win_data`` then carries no meaning. A request in the same clock as a
``start`` that the unit accepts is still served, from the old contents, and so is every request before it. The
pipeline takes one request per clock. ``win_data`` is a multiplexer of the two read registers, selected by a
flop, and holds its value until the next read.

Reset
-----

A reset stops a capture at the clock edge at which the core reset asserts. ``busy``, ``done_event``,
``win_done`` and the SRAM controls fall at that edge, and a read in flight is lost without ``win_done``. The
SRAMs keep their contents, so words that were written before the reset stay readable and the rest keep their
old values.

Standby stops ``core_gclk`` and so pauses a capture. A write command registered at the last edge that the root
gate passes is performed at the first gated edge after the exit. A core reset in standby clears it first, so
that word keeps its old value, like every word after it.

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``core_gclk``, asynchronous active-low reset
   * - ``bb_valid``, ``bb_i``, ``bb_q``
     - in
     - 1, 16, 16
     - baseband sample
   * - ``start``
     - in
     - 1
     - one-clock pulse from SNAP_CTRL.START
   * - ``busy``
     - out
     - 1
     - capture running (SNAP_STATUS.BUSY, STATUS.SNAP_BUSY), flop
   * - ``done_event``
     - out
     - 1
     - one-clock pulse at the end of a capture (IRQ_STATUS.SNAP_DONE), flop
   * - ``win_rd``, ``win_addr``
     - in
     - 1, 9
     - window read request and word address
   * - ``win_done``, ``win_err``
     - out
     - 1 each
     - answer strobe and error, flops
   * - ``win_data``
     - out
     - 64
     - word read
   * - ``snap0_men``, ``snap0_wen``, ``snap0_ren``, ``snap0_addr``, ``snap0_din``
     - out
     - 1, 1, 1, 8, 64
     - SNAP0 controls, flops (address and data registers are shared with SNAP1)
   * - ``snap0_dout``
     - in
     - 64
     - SNAP0 read data
   * - ``snap1_*``
     - 
     - 
     - same for SNAP1

Verification
------------

The model ``model/xpdr_model/snapshot.py`` steps once per clock, including the SRAMs, and returns every output
of the unit for that clock. ``tests/unit/run_snapshot.sh`` runs the RTL with the two SRAM wrappers and the
kit's functional SRAM model and compares ``busy``, ``done_event``, ``win_done``, ``win_err`` in every clock and
``win_data`` in every answer without error. It runs captures with ``start`` in each of the 8 clocks of a sample
period (also in the ``bb_valid`` clock), a ``start`` and reads while busy, a read in the ``start`` clock and in
the first clock after ``busy`` falls, back-to-back reads of all 512 words, and a reset in mid-capture followed
by a new capture.
