Run 44: trials of the metal-only ECO
====================================

Release 1.4 wires the CHIP_INVERT change onto release 1.3's spare cells. These trials built the patch, the
ECO stage, the routing session and the splice on release 1.3's routed database as make rebuilds it (DEF md5
``18d70fcc...``), from the sources of commits c22c0ce to 30fd1e8, and judged each layout with the ECO's
sign-off configuration restricted to the layout, logic and timing checks (``--only``), since the testbench
patch came later. The bench, mutant and goal figures are those of runs 45 to 50.

The patch
---------

The first comparison of the patched synthesis with the routed netlist stopped after 15 min 50 s: the routed
netlist holds 61 spare flops that the new one lacks. The spare cells are now left out of the routed netlist
before the comparison (1,037 instances), and it takes 10 s. It then reported the root gate's enable as
changed. Synthesis of the patched RTL had inferred one more clock gate, over the FIFO's write pointers, which
the routed netlist holds with a multiplexer behind the root gate, and the comparison matched that new gate to
the root gate and would have rewired the root gate's enable. A new gate whose registers sit directly under
its own outer gate in the routed netlist is now taken as no change, since their next states are proved equal.

The copied cones held 19 cells, six of them A22OI (synthesis had rebuilt the whole read multiplexer of
CHIP_AID bit 17). Rewritten in the islands' kinds and proved by SAT sweeping (486 candidates), the patch is 8
logic cells: NOR2 and MUX2 for the new register's hold multiplexer, NAND2, INV, A21OI and INV for the read
term, NAND2 for VERSION bit 16 and XOR2 at ``mod_range_chip``. Random simulation alone could not judge the
candidates: the decode of word 0x0101 is true in 1 of 16,384 random patterns, so every candidate agreed.

The stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - first result
     - cause
     - change
   * - clock leaf
     - the nearest leaf with room 490 um from the register's place
     - CODE_T2B's leaf drives 8 registers; of the ranging page's 11 leaves only ``clknet_plan_859`` (7 sinks,
       by the core bridge) has room
     - the register takes the spare flop nearest to that leaf's sinks (island 53), 49 um from its driver
   * - tie nets
     - 18 of 18 paths kept on an island's tie net after two of its pins left
     - the tie net runs on Metal2 over the island's pins, and each via drop touches two segments
     - a via goes when the paths that it touches also touch each other
   * - cut back
     - Metal2 and Metal3 min-area markers at (284.64, 1010.94) um on the scan neighbour's Q net (sign-off
       routing check)
     - the via-drop rule also took two patches of metal on a kept via stack
     - a path with a patch of metal stays while it joins two paths

The routing session
-------------------

.. list-table::
   :header-rows: 1

   * - trial
     - held nets
     - result
   * - A
     - every other net special, changed nets on Metal2 to Metal4 with their old wire as their own special wiring
     - stopped: 21 pins without access, the spares' pins under their islands' tie wires and every anchor pin
       under its own net's vias
   * - B
     - as A with Metal1 open, changed nets keeping their wire as regular wiring
     - routed, but the router tore up the kept wires (4 of 53 shapes of ``net2440`` left, 5 of 39 of
       ``_11184_``)
   * - C
     - as A with Metal1 open, old wire and old pins on a special twin net, anchored on the nearest old pin
     - 57 markers after 39 rounds, then 37 once the tie nets of the used islands were routed again; the
       spliced layout failed the sign-off's routing check with five Via1 cut shorts at the anchor pins
   * - D
     - as C, anchored on the nearest old segment on Metal2 to Metal4 as a pin of the block
     - 38 markers in the session, all between a branch and its own twin; spliced: routing, frozen and antenna
       pass, 32 nets rerouted, no cell added or moved (10 spares)

Trial D's layout (10 spares) passed 23 checks of the sign-off: size, structure, crossings, antenna,
placement, parasitics, grid, electrical, slack (setup +0.411 ns, hold +0.049 ns), corners, equiv, rtl,
constrained, clocks (``core_clk`` latency 1.7993 ns), exceptions, sdc, frozen, macros, routing, power
(46.212 mW), ir (0.095%), drc and lvs. Its goals failed only for want of the bench's figures.

After the review of the plan (Design review, rows L2 to L4) the stage gained taps for reused nets
that pass more than 200 um from their spare, the splice gained the router's checker over the changed nets, and
a net-by-net comparison of the two DEFs was added. The splice's check was seen to fail on a copy of the new
paths with one Via3 moved 0.24 um (4 markers). The first layout with the two taps failed the sign-off's
parasitics check on one net, ``net974`` (the scan enable): its branch began inside a patch of metal of the
anchor, and extraction, which follows the wire's vertices, saw it open. Anchors are now two-point segments
only, and a kept segment is split where a branch joins its middle and drawn out to a branch on its end
extension (13 joints). That layout (12 spares, 36 nets) passes parasitics, frozen and routing, and is the one
of runs 45 to 50.

Run times on 8 threads: the patch 10 s, the mapping 3 s, the stage 1 s, the routing session 11 s, the
splice with its check and extraction 4 s, the GDS 10 s.
