Run 29: the ECO's layout and timing checks pass
===============================================

The same checks as run 28 on the ECO's layout after the fix of ``tc_ready`` (run 27, trial f as committed):
``signoff run signoff/xpdr_eco1.toml --only`` every check but the bench's, the goals, the faults and the record,
``-j 8``, 14 minutes. All 23 passed, and the verdict was SIGNOFF PARTIAL because the bench's checks were left
out; the patched bench was still being written.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        39 of 39 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  frozen       7 of 7 items passed, 283 s
           note: placement: frozen.except allows 84 changes
           note: clock_tree: frozen.except allows 16 changes
   PASS  power        4 of 4 items passed, 612 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  lvs          12 of 12 items passed, 824 s
   figures: ... cell_area_um2=9.1979e+05 ... power_mw=49.296 period_ns=7.142 setup_slack_ns=0.28654 hold_slack_ns=0.055924

.. list-table:: Release 1.1 (run 24) and the ECO's layout
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - worst setup slack, slow corner (ns)
     - +0.285
     - +0.287
   * - worst hold slack, fast corner (ns)
     - +0.055
     - +0.056
   * - workload power, typical corner (mW)
     - 49.27
     - 49.30
   * - cell area (um2)
     - 917,252
     - 919,792
   * - cells added, removed, resized, moved
     -
     - 267, 84, 0, 0
   * - nets rerouted
     -
     - 795

The hand-off views built from this layout passed their check against this run's timing (``make views
check-views`` with the ECO's layout: 207 pins alike, every model's port slacks within 10 ps of the flat
sign-off's).
