Project checks
==============

The sign-off command measures timing, layout, the testbench and equivalence. The scripts in ``checks/``
measure the rest of the specification's targets. Each prints its result as ``FIGURE name value`` lines and
exits non-zero on a miss. A script that cannot run (a missing file or tool, a report line it cannot read, a
simulation that ends early) also exits non-zero, with exit code 2, and never reports a pass. ``make checks``
runs them all.

The netlist checks read the routed netlist ``build/flow/final.v`` (``ROUTED_NETLIST``) and the chain file
``build/flow/scan_chains.txt`` (``SCAN_CHAINS``). There is no fallback to the placed or the synthesized
netlist. The layout checks read the routed DEF ``build/flow/final.def``, the clock arrival check the flow's
clock report of the routed database on extracted wires, and the clock power check the power breakdown of the
sign-off's own power analysis (``make power-breakdown`` on ``build/signoff/xpdr``). An ECO runs the same checks
on its own netlist, chain file and configuration (``CHECKS_DESIGN``, ``SIGNOFF_CONFIG``). A target whose input
is missing stops with ``checks: missing FILE`` before its script starts, and the scripts stop in the same way
when called by hand.

Each check has a second target, ``check-NAME-fails``, that runs it on a deliberately broken input and succeeds
only when the check measures its figure and then fails. ``make checks-fails`` runs them all, so every check
is seen to fail at least once. The broken inputs are made in ``build/checks/`` by ``checks/bad_inputs.py``.
``check-missing-inputs``, also part of ``checks-fails``, runs each netlist check and the power check without
one of its inputs and passes only when the check fails and names that file as missing. The proof that the
sign-off's surviving mutant changes no output (``make prove``, with ``make prove-fails`` on a copy that differs
at the ports) is described in :doc:`verification`.

.. list-table:: Checks
   :header-rows: 1

   * - target
     - measures
     - figures and target
     - broken input
   * - ``check-xcheck``, ``check-xcheck-netlist``
     - four-state simulation after both resets, all units enabled by a CTRL write, on the RTL and on the
       routed netlist
     - ``xcheck_unknown_controls``, ``xcheck_netlist_unknown_controls``: 0
     - the core reset never asserted (``+no_core_reset``)
   * - ``check-gating``
     - share of flops whose clock reaches a clock port only through buffers, inverters and at least one clock
       gate, in the routed netlist
     - ``gated_flop_pct``: at least 90, ``root_gated_flops``
     - every gated clock driven from its source
   * - ``check-carrier-path``
     - SDC exceptions that could reach the carrier NCO, one-cycle timing into every bit of F in the routed
       netlist, loop latency
     - ``carrier_exceptions``: 0, ``carrier_f_one_cycle_bits``: 40, ``carrier_loop_latency_clocks``: at
       most 8
     - a multicycle path on the NCO, a carrier loop with one more register
   * - ``check-scan-shift``
     - chain order in the routed netlist against the chain file, and a shift through all 8 chains; spare flops
       are left out, and one found on a chain fails the check
     - ``scan_chains_ok``: 8, ``scan_shift_errors``: 0, ``scan_flops_unchained``: 0
     - chain 0 reversed in the chain file, chain 0 cut in the netlist
   * - ``check-spares``
     - spare islands in the routed DEF: their share of the standard-cell area, the farthest register from an
       island, each island's mix, tied inputs, open outputs, no spare flop on a chain
     - ``spare_area_pct``: at most 1.5, ``spare_register_distance_um``: at most 150,
       ``spare_islands_incomplete``, ``spare_inputs_untied``, ``spare_outputs_driving``,
       ``spare_flops_on_chains``: 0
     - the most isolated island taken out of the DEF
   * - ``check-clock-power``
     - power of the clock network's buffers and inverters, every cell on a clock net traced from the clock
       ports, on the workload window of the sign-off's power analysis
     - ``clock_buffer_mw``: at most 7.0
     - a breakdown with that row raised by 7 mW
   * - ``check-clock-arrival``
     - mean register arrival of each clock at the slow corner, from the flow's clock report of the routed
       database on extracted wires
     - ``clock_arrival_slow_core_clk_ns``, ``clock_arrival_slow_axi_clk_ns``: at most 1.8
     - a report with the core_clk figure raised by 2 ns
   * - ``check-clock-spans``
     - span of each inferred gate's registers against what its leaf cell drives within the clock slew
       (:doc:`specification`, Clocks)
     - ``clock_gate_span_violations``: 0
     - one register of the group with the tightest limit moved 50 um past it
   * - ``check-power``
     - standard-cell power in the standby and the full-load window of the standby run, from the sign-off's
       power analysis of the routed layout
     - ``standby_stdcell_mw``, ``full_load_stdcell_mw``, ``standby_share_pct``: at most 15
     - the two windows swapped
   * - ``ir-sparse-figure``
     - static IR drop at a sparser chip feed (``IR_FEED``, 200 um rails by default, or ``ends``; ``eco-ir-ends``
       on the ECO's layout) from the sign-off's own analysis, which must pass its 3% limit
     - ``ir_drop_pct_FEED``, ``ir_drop_mv_FEED``
     - a report whose ir item failed
   * - ``antenna-strict``
     - markers of the kit's antenna deck made stricter, on the routed GDS (run once, not in ``make signoff``;
       ``eco-antenna-strict`` on the ECO's GDS)
     - ``antenna_strict_markers``: 0
     - a report with one marker
   * - ``check-views``
     - the hand-off views read back, each timing model against the flat sign-off's port slack
       (:doc:`integration`)
     - ``views_port_mismatches``: 0 within 10 ps, ``views_pin_mismatches``: 0, ``views_top_metal_open``: 0
     - a pin left out of the LEF, TopMetal1 open, a slow model built on nominal capacitance
   * - ``check-eco-scope`` (with an ECO only)
     - the start layout's routed netlist against the ECO's: every start cell present with its cell, and every
       start pin on its net but those that the patch rewires
     - ``eco_start_cells_missing``, ``eco_start_cells_resized``, ``eco_start_pins_moved``: 0
     - a start register's data pin moved onto a new net
   * - ``eco-patch`` (with an ECO only)
     - the changed and new registers, gates and macro pins that ``flow/eco_patch.py`` finds, against the list
       read off the RTL diff (``eco/changes.txt``)
     - ``eco_changes_unexpected``: 0
     - the list without one changed register (release 1.2's used the level event's register)

Reset check
-----------

``checks/xcheck`` runs ``tests/xcheck/xpdr_xcheck_tb.sv`` in the four-state simulator with the kit's SRAM
models (``FUNCTIONAL`` defined) and cell models. The bench releases both resets, writes CTRL to enable every
unit, and checks for 400 core clocks that no valid, ready, response, interrupt or scan output is unknown. It
fails on an unknown output, on a CTRL write that is never accepted, and on any failed assertion of the RTL.
``--netlist`` runs the same bench on a netlist with the cell models' timing checks off, and ``make`` gives it the
routed netlist.

Clock gating
------------

``checks/gating.py`` walks back from the clock pin of every flop. A flop counts as gated when the walk reaches
``core_clk`` or ``axi_clk`` through buffers and inverters and passes at least one ``sg13g2_slgcp_1`` or
``sg13g2_lgcp_1``. A clock through any other logic counts as not gated and is listed. The spare flops, whose
clock pins are tied, count as flops that are not gated (``spare_flops``), so the share is taken over every
flop of the layout. Cells are classified from the Liberty file, so the script reads any netlist of the kit.

Carrier path
------------

``checks/carrier_path.py`` has three parts. The SDC part reads every file in ``constraints/`` and counts the
timing exceptions whose every object list could hold a carrier NCO register, a pin of one, or a register of
``core_clk``. A list of ports only is taken as clear, because every input of the block goes into a flip-flop
first. The timing part runs ``checks/carrier_path.tcl`` in OpenSTA on a netlist with ``func.sdc`` and requires
each of the 40 F flops to have a setup path captured one ``core_clk`` period after its launch, with no
exception in the path. It prints the worst slack into F. ``make`` gives it the routed netlist, timed with ideal
clocks and no parasitics, so that slack is not the sign-off's figure. The latency part builds
``tests/carrier_latency/carrier_latency_tb.sv`` in Verilator with the carrier loop and NCO, presents quiet
baseband samples and then one with a phase error, and counts the clocks from the edge that presents the sample
to the edge at which F changes. F must not move before that.

Scan shift
----------

``checks/scan_shift`` first traces each chain in the routed netlist from ``scan_in[c]`` through the SCD pins and
buffers to ``scan_out[c]`` and compares the order with ``build/flow/scan_chains.txt``. The chain file is
written when the chains are stitched after global placement, so this trace also shows that the clock tree,
timing repair and routing left every chain as stitched. It then runs
``tests/scan/scan_shift_tb.sv`` in the four-state simulator with ``test_mode`` and ``scan_en`` high and both
clocks at 25 MHz. Each chain gets its own pseudo-random pattern, and its output must repeat 64 bits of it, with
no unknown bit, after as many clocks as the chain has flops.

Power
-----

Standby and full load are measured in one run of the testbench, ``+test=standby``, which prints two windows of
about 11.4 us each. The full-load window (``FIGURE full_load_start_ns`` and ``full_load_end_ns``) comes just
before the standby request, with the carrier tracked, the telecommand demodulator running and words waiting
for the decoder. The standby window (``standby_start_ns`` and ``standby_end_ns``) runs from the acknowledge to
the exit request. Both windows carry the same kind of register reads, and the bench checks that ``mod_valid``
stays high through the full-load window.

The sign-off command's power analysis measures each window on the routed netlist with its extracted
parasitics, from the gates' own enables. ``signoff/xpdr.toml`` picks the window with its ``window`` variable,
and ``make power-standby`` and ``make power-full`` run the power check alone with ``-D window=standby`` or
``-D window=full`` into ``build/signoff_standby`` and ``build/signoff_full``. The two runs take about half an hour
each and can go side by side (``make -j 2 check-power``).

``checks/power.py`` reads both ``report.json`` files. Standard-cell power is ``power_mw`` less
``macro_power_mw``, and the share is standby over full load. The check fails when a report or one of its
figures is missing, when the power check of either run did not pass, when the two runs read different layouts
or the layout changed after them, when the windows differ in length by more than 10%, and when the share is
over 15%.
