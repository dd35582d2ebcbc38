First routed layout and the sign-off's timing
=============================================

The first run through to GDS routed cleanly and fast: global routing ended with no overflow (one gcell edge one
track over its adjusted capacity after the incremental repairs, with free tracks left), detailed routing ended
with 0 violations and 0 antenna violations after the router's own bridges, and the whole flow from the scan
stitch to the GDS and picture took under two minutes on 8 threads. The flow's own extraction gave +0.143 ns of
setup slack at the slow corner and +0.031 ns of hold slack at the fast one.

The sign-off's timing groups disagreed on two points.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 56 ports meet logic with no buffer or pad between: axi_rst_n, irq,
           mod_freq_word[3], mod_freq_word[4], mod_freq_word[5] and 51 more
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.35112 ns (at least 0), u_correlator.u_dump.phase[0]$_DFFE_PP0P_/Q
           to u_correlator.u_dump.hold_q[4]$_DFFE_PP0P_/D; 3 of 15393 endpoints miss, by 0.3974 ns in all

Timing the routed database in a session of the project's own with the sign-off's slow SPEF gave its -0.354 ns, and with the
project's own extraction +0.143 ns, so the difference was all in the parasitics. The sign-off extracts with the same
rules and scales capacitance to 1.12 at the slow corner and 0.88 at the fast one. On the failing path an
sg13g2_a22oi_1 drives 87 fF (78 fF nominal) with a 1.15 ns edge, and the next sg13g2_nand4_1 drives 52 fF, so
12% more capacitance cost 0.5 ns there. The ports had no buffers because nothing in the flow put one there.

Two fixes followed. Every estimate from placement on (flow/parasitics.tcl) and the flow's final extraction
scale capacitance by the same 1.12 and 0.88 per corner, and vias take the technology LEF's resistance, so the
repairs after the tree and at global route see what the sign-off will see. The placement repair stage starts
with buffer_ports on inputs and outputs (90 input and 101 output buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - run 05, flow
     - run 05, sign-off
     - run 06, flow
     - run 06, sign-off
   * - setup, slow (ns)
     - +0.143
     - -0.351
     - +0.290
     - +0.292
   * - hold, slow (ns)
     - +0.109
     - +0.149
     - +0.272
     - +0.271
   * - setup, fast (ns)
     - +2.081
     - +2.076
     - +2.087
     - +2.079
   * - hold, fast (ns)
     - +0.031
     - +0.041
     - +0.058
     - +0.057
   * - ports without buffer
     -
     - 56
     -
     - 0
   * - clock skew / port skew (ns)
     -
     - 0.098 / 0.043
     -
     - 0.117 / 0.079
   * - standard-cell area (um2)
     - 956,773
     -
     - 968,999
     -

Run 06 passes slack, electrical and clocks in the sign-off (SIGNOFF PARTIAL, since only these groups ran),
and the flow's own figures now lie within 2 ps of the sign-off's at both corners. The shift mode passes with
at least 14.7 ns of setup and 0.057 ns of hold slack.

The sign-off's layout groups (placement, macros, grid, antenna, routing) also pass on run 06, with 0 router
violations, 60,417 placed cells, 973,564 um2 of cell area by its count and 3.74 m of signal wire.

Still unchecked after run 06: DRC and LVS on the GDS, IR drop and power, the equivalence check of the final
netlist, and the other sign-off groups. Scan chain 7 (axi_clk) is constrained through scan_in[7] and
scan_out[7] against core_clk in the functional SDC, which times a crossing that the chain does not have. In
the trial with a delay cell on axi_clk (run 04) that port gave the flow's only hold miss, -0.154 ns at the
fast corner on u_axi_regs.u_slave.axi_phase SCD.
