Integration notes
=================

These are the conditions under which ``xpdr`` was timed and its power grid analysed. The chip has to meet
them where it places the block.

Clocks
------

``axi_clk`` must be ``core_clk`` divided by two, with its rising edges on the rising edges of ``core_clk``.
At the block's pins the ``axi_clk`` edge must arrive between 0 and 0.5 ns after the ``core_clk`` edge, at
every corner. Every register access crosses between the two clocks as a timed synchronous path, and the
block was timed at both ends of that window. A wider window, or ``axi_clk`` ahead of ``core_clk``, needs the
block to be timed again.

Both clock inputs expect a driver no weaker than ``sg13g2_buf_4``. The root clock gate sits within 50 um of
the ``core_clk`` pin, so the chip's standby gating happens right at the block's edge.

The mean register arrival behind the pins is 1.74 ns for ``core_clk`` and 1.60 ns for ``axi_clk`` at the
slow corner (the flow's report of runs 39 and 41; the sign-off's own latency is 1.80 and 1.60 ns), with the
registers on port paths within 0.35 ns of their clock's mean at every corner. The
views carry the latencies that the chip's clock tree has to allow for (Views below).

Spare cells
-----------

Islands of spare cells are spread over the block for metal-only fixes of tens of cells. An ECO finds them by
query (``spare_*``) and connects them in the metal layers only; their places are fixed and no stage of the
flow removes or moves them. A free spare flop has its clock pin tied and is on no scan chain, so it adds no
clock load and no chain length. The table below is written by ``make spares-table`` from release 1.3's
routed DEF, with every spare free.

.. include:: spares_table.rst

Release 1.4 wires twelve of the 1,037 spares into the function (the ECO stage's list of used spares, runs 45
to 47). The other 1,025 stay free: 1.32% of the cell area, and every register within 139.8 um of an island
with free cells of every kind but the ones used below.

.. list-table:: Spares used by release 1.4
   :header-rows: 1

   * - spare
     - cell
     - serves as
   * - ``spare_53_flop0``
     - ``sg13g2_sdfrbpq_1``
     - the CHIP_INVERT register, clocked, reset by the core reset and on scan chain 6
   * - ``spare_53_mux0``
     - ``sg13g2_mux2_1``
     - CHIP_INVERT's hold multiplexer
   * - ``spare_47_nor0``
     - ``sg13g2_nor2_1``
     - the multiplexer's select
   * - ``spare_47_nand1``, ``spare_47_inv1``, ``spare_47_aoi0``, ``spare_47_inv0``
     - NAND2, INV, A21OI, INV
     - CHIP_AID bit 17 into the core bridge's read result
   * - ``spare_46_nand1``
     - ``sg13g2_nand2_1``
     - VERSION bit 16
   * - ``spare_26_xor0``
     - ``sg13g2_xor2_1``
     - the polarity at ``mod_range_chip``'s register
   * - ``spare_39_buf0``
     - ``sg13g2_buf_2``
     - repeater on CHIP_INVERT's long net
   * - ``spare_34_buf0``, ``spare_38_buf0``
     - ``sg13g2_buf_2``
     - taps on two reused nets that pass more than 200 um from their spare

Scan chains at release 1.4. The CHIP_INVERT register sits on chain 6 after CHIP_RATE bit 24 and before
RATIO_DEN bit 12, so chain 6 holds 1,097 flops (1,096 at release 1.3), and the patterns of release 1.3 shift
one bit later on that chain from that point on. The other chains keep their lengths: chains 1 to 5 hold
1,096 flops, chain 0 1,097 and chain 7 (``axi_clk``) 371, 8,045 in all.

Clock tree at release 1.4. Every leaf of the ranging page's subtree now drives 8 sinks, the fanout limit, so
the next register added on that page by metal alone needs a tap through an island's ``buf_2``, which is a new
cell of the clock tree and needs its own exception in a frozen comparison.

Ports
-----

Port budgets count from the mean clock arrival at the block's registers. The chip must leave the block the
following share of each period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
     - driver and load assumed
   * - ``adc_data``
     - ``core_clk``
     - input 2.9 ns, minimum 0 ns
     - ``sg13g2_buf_4``
   * - ``mod_freq_word``, ``mod_range_chip``, ``mod_valid``
     - ``core_clk``
     - output 3.6 ns, minimum 0 ns
     - 10 fF
   * - ``tc_data``, ``tc_valid``, ``tc_ready``
     - ``core_clk``
     - 3.9 ns each way, minimum 0 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 6.4 ns each way, minimum 0 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``core_rst_n``, ``axi_rst_n``
     - none
     - asserted asynchronously; the assertion reaches the synchronizers within 3.5 ns
     - ``sg13g2_buf_4``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - both
     - half the 40 ns shift period each way
     - ``sg13g2_buf_4``, 10 fF

The command decoder sits across the die, which is why its budget is the largest of the core ports. The
ready inputs ``tc_ready``, ``s_axi_bready`` and ``s_axi_rready`` reach an output register through one level
of logic and must not be registered by the chip either.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, VDD and VSS alternating with each net every
50.4 um. TopMetal1 belongs to the block's grid. The abstract obstructs it everywhere over the block but on
the straps, so the chip lands its TopMetal2 vias on the straps and routes nothing on TopMetal1 over the
block. TopMetal2 belongs to the chip.

The chip feeds the block from TopMetal2 rails running east-west across it. The block was analysed with
rails of each net every 100 um, fed where they cross our straps of the same net. The block's own static drop
is then 0.095% of the supply (1.14 mV) at release 1.3, 0.071% (0.85 mV) at release 1.1 and 0.062%
(0.75 mV) at release 1.0, against the
3% per rail that the block may take. At a sparser feed
the drop stays small, because the TopMetal1 straps and the Metal5 straps below them spread the current.

.. list-table:: Static IR drop of the block at the workload's power, by the sign-off's analysis
   :header-rows: 1

   * - chip feed
     - feed points per net
     - worst drop
     - run
   * - TopMetal2 rails of each net every 100 um (the stated feed)
     - 442 (VDD), 408 (VSS)
     - 0.095%, 1.14 mV
     - runs 38 and 39, release 1.3 (46.21 mW)
   * - rails of each net every 200 um
     - 204
     - 0.098%, 1.17 mV
     - runs 39 and 41, release 1.3 (46.21 mW)
   * - TopMetal2 rails of each net every 100 um (the stated feed)
     - 442 (VDD), 408 (VSS)
     - 0.071%, 0.85 mV
     - run 24, release 1.1 (49.27 mW)
   * - rails of each net every 200 um
     - 204
     - 0.076%, 0.91 mV
     - run 24, release 1.1 (49.27 mW)
   * - TopMetal2 rails of each net every 100 um (the stated feed)
     - 442 (VDD), 408 (VSS)
     - 0.062%, 0.75 mV
     - run 14, release 1.0 (61.05 mW)
   * - rails of each net every 200 um
     - 204
     - 0.068%, 0.82 mV
     - run 14, release 1.0 (61.05 mW)
   * - each strap fed only at its north and south ends
     - 68
     - 0.292%, 3.51 mV
     - run 11b, release 1.0's layout (60.19 mW, over the whole workload run); not run on release 1.1

Fed only at the ends of its straps, as by one rail of each net along the north and south edges, the block
drops 0.29%, a tenth of its share. The chip must feed every TopMetal1 strap of each net at least at both of
its ends. Rails every 100 um are the stated feed. The drop above is the block's share, and the chip adds the
drop of its own grid above the TopMetal2 vias.

Antennas
--------

Every input that drives a gate has an antenna diode (``sg13g2_antennanp``) beside the gate nearest its pin,
96 in all. The ten unread inputs (the AXI protection bits and the low address bits) drive no gate. The
abstract gives each input pin the gate area behind it (``ANTENNAGATEAREA``) and the diode's diffusion area
(``ANTENNADIFFAREA 2.0154``), and each output pin its driver's diffusion area, all on the pin's layer. The
chip's router can then judge the nets that it draws into our pins.

Test ports
----------

``test_mode`` and ``scan_en`` must be held at 0 in functional use. The functional mode was timed with both
at 0, and the shift mode with both at 1. The switching of ``scan_en`` is not timed: the tester holds it
steady for several shift periods around each change, so the chip must not switch it at speed.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views``, and ``make
check-views`` reads each back; ``make signoff`` does both. Release 1.4's views are built the same way from the
ECO's layout in ``build/eco`` into ``build/eco/views``, with the timing of its own sign-off, and checked
alike. Release 1.4 changes only metal and via masks Metal1 to Metal4 and Via1 to Via3 (Masks below), so its
abstract equals release 1.3's. Releases 1.2 and 1.3 change no port, pin or pin
place of release 1.1, so a chip built around an earlier abstract takes release 1.3's without change, but
the clock latencies below changed with the clock network. The views were built and checked in runs 39 and 41.

.. list-table::
   :header-rows: 1

   * - view
     - corners and modes
     - check
   * - ``xpdr.gds``, ``xpdr.v``
     - the routed layout and its netlist
     - copies of what the sign-off judged
   * - ``xpdr.lef``
     - abstract with pins, antenna areas, obstructions on Metal1 to Metal5 and TopMetal1 but the straps
     - read back; every pin of the netlist, the antenna statements, TopMetal1 covered but the straps
   * - ``xpdr_slow.spef``, ``xpdr_typ.spef``, ``xpdr_fast.spef``
     - slow, typical and fast
     - extracted as the sign-off extracts them: one extraction with the kit's rules and the LEF's cut
       resistances, written with its capacitance times 1.12 at slow and 0.88 at fast. Resistance is nominal
       at every corner, in the sign-off as here.
   * - ``xpdr_func_CORNER.lib``, ``xpdr_shift_CORNER.lib``
     - each mode at each corner, six models, each written in a session with its corner alone
     - each model timed in a wrapper against the flat sign-off's port slack
   * - ``xpdr_func.sdc``, ``xpdr_shift.sdc``
     - the constraints of each mode
     - they name internal reference pins, so they serve with the netlist and SPEF, not with a model

``check-views`` times each model in a wrapper netlist with the flat sign-off's constraints of that mode and
corner, and compares every port's worst setup and hold slack with the flat slack. A model more optimistic
than the flat slack by more than 10 ps fails. The worst difference was 4.8 ps at release 1.3 (runs 39 and 41),
6.5 ps at release 1.1 (run 24) and 4.5 ps at release 1.0. The check is seen to fail on
a slow model built on nominal capacitance, which is 184 ps off.

A chip that times the block from its models has to know four things:

* The models' arcs count from the clock pin and hold the clock tree inside, while the port budgets above
  count from the mean clock arrival at the registers. The integration's budgets must add that arrival (for
  ``core_clk`` at release 1.3 1.80 ns at the slow corner, 1.21 ns at typical and 0.85 ns at fast, by the
  sign-off of runs 39 and 41; at release 1.1 2.31, 1.44 and 0.94 ns; at release 1.0 2.02, 1.29 and 0.87 ns).
* The models' setup and hold arcs already hold the 5% cell derate, and their delay arcs are nominal, so the
  chip applies its derate to the model instance's delays.
* Some inputs read less slack in the model than flat (the flat report keeps only each endpoint's worst
  path), so the models are pessimistic there: up to 429 ps at release 1.3 (runs 39 and 41), up to 486 ps on
  ``s_axi_bready`` at release 1.1, up to 82 ps at release 1.0.
* The reset inputs' recovery arcs hold the tree latency, while the flat bound on the resets ignores it. The
  models then showed 0.9 to 2.3 ns more slack on ``core_rst_n`` and ``axi_rst_n`` than flat timing at
  release 1.1 (0.8 to 2.0 ns at release 1.0; not measured again at release 1.3), so the chip must time the
  reset assertion on the netlist and SPEF, or keep that much margin.

Standby
-------

Software must set ``STANDBY.REQ`` and wait for ``STANDBY.ACK`` before it relies on the low standby power.
A word that the decoder has not taken stays in the output register through standby. An AXI reset clears
the standby request, so the core wakes up with it.
