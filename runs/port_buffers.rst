Ports without a buffer
======================

The first sign-off of the routed layout (base1, checks slack, clocks,
electrical, placement, macros, grid, routing and antenna) passed everything
but one electrical item::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between:
         s_axil_aresetn, s_axil_arready, s_axil_awready, s_axil_bvalid,
         s_axil_rvalid and 1 more

Placement puts a buffer on every port, but the repairs that follow do not
keep them. Setup repair in placement moved the configuration reset's buffer
off the synchronizers, and the repair after the tree rebuilt the gates that
force the AXI4-Lite ready and valid outputs low during reset, driving the
ports from the new gates directly::

   - s_axil_arready ( PIN s_axil_arready ) ( remap7350 Y )

After the placement repair, ``flow/port_buffers.tcl`` now gives every port
(but ``clk`` and ``scan_en``, which have their trees) a buffer that drives or
takes nothing else, inserts one where it is missing, and marks them all
do-not-touch. In run9 it kept 234 buffers and inserted 79, and every port net
of the routed layout joins the port to a single buffer.

Run9 then closed with 0.2 ps of hold missing at the fast corner, on a
scanner path into a window bank. The hold margin of the repairs went from
10 to 15 ps (run10), which added 1,867 hold buffers after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports without a buffer
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Hold buffers
   * - base1
     - 6
     - +11.2
     - +9.7
     - 6,636
   * - run9
     - 0
     - +12.9
     - -0.2
     - 7,878
   * - run10
     - 0
     - +20.9
     - +7.0
     - 9,676

Slack here is the flow's own, on its extraction. Sign-off read base1 at
+18.0 ps setup and +9.5 ps hold. Base2 is run10's flow from an empty build
folder, and its sign-off passed every check that was run (slack, clocks,
electrical, placement, macros, grid and routing; antenna has no rules on this
kit)::

   setup_slack_func_SS_ns   0.027583     hold_slack_func_FF_ns    0.00614
   setup_slack_shift_SS_ns  0.446215     hold_slack_shift_FF_ns   0.00614
   clock_skew_ns            0.026573     clock_latency_ns         0.425539
   port_skew_ns             0.011396     clock_slew_ps            26.842
   utilisation_pct          53.33        router_violations        0

Power, IR drop, DRC, LVS and the other groups were not part of these runs.
