Run 28: the ECO's first sign-off of its layout
==============================================

The sign-off's layout and timing checks of ``signoff/xpdr_eco1.toml`` on the ECO's layout of run 27, trial f in
its first version (``signoff run signoff/xpdr_eco1.toml --only`` every check but the bench's, the goals and the
faults, ``-j 8``, 14 minutes). The patched bench was not ready, so lock, design, bench, coverage, mutants,
gatesim and rtl were not run, nor the goals, which need the bench's figures.

22 checks passed, equivalence of the routed netlist with the patched RTL's synthesis and the frozen comparison
among them, and one failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 130 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tc_ready
   PASS  frozen       7 of 7 items passed, 210 s
           note: placement: frozen.except allows 84 changes
           note: clock_tree: frozen.except allows 16 changes
   figures: ... power_mw=49.297 period_ns=7.142 setup_slack_ns=0.28811 hold_slack_ns=0.055893 ...

The new level event's cone uses ``tc_ready``, and ``flow/eco_patch.py`` took a port's own net before looking
for the equal nets of its input buffer, so a new ``a21oi`` hung on the port's net beside the input buffer and
the diode. The script now reaches ports and register outputs through the same choice as every reused net,
and the ECO stage takes no input port's net for a new load, or puts a tap buffer between.

.. list-table:: Frozen figures of this layout
   :header-rows: 1

   * - cells added
     - removed
     - resized
     - moved
     - nets rerouted
   * - 248
     - 84
     - 0
     - 0
     - 767

Power on the workload window was 49.30 mW (release 1.1: 49.27 mW), the worst setup slack +0.288 ns and the
worst hold slack +0.056 ns (fast corner, shift mode).
