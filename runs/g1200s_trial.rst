Metal-only trial on the spare base g1200s
=========================================

The trial makes one change by metal alone on a copy of the routed base with
spare cells (layout ``g1200s``) and leaves the function as it is. It is not
released. ``make spare-trial`` runs the stage and writes its layout to the
trial's own results folder (layout variant ``g1200s_trial``), and
``make spare-trial-signoff`` judges it with ``signoff/pme_g1200s_trial.toml``.
Neither target is part of ``make signoff`` or ``make release``.

The change has two parts:

- The two inverters of one spare group are spliced into a net of the
  configuration slave (``u_axil_slave``) that has one driver and one load
  within 20 um of the group, and at least 200 ps of setup and 20 ps of hold
  slack at its load in both modes on the base.
- The first scan flip-flop of a second group is clocked from the nearest leaf
  of ``clk``, its scan enable is taken from the nearest scan enable leaf, and
  it is stitched into a chain between two neighbouring flops of ``clk``
  (A.QN to the spare's SI, the spare's QN to B.SI). Its D stays on the tie
  net and its output drives nothing else.

The stage clears the do-not-touch flag of each spare gate and tie net it
rewires, connects the pins and sets the flag again. It removes the wires of
every net whose pins changed, routes those nets again by an incremental
global route and a detailed route, and runs global_connect. It places and
removes no cell, fill included, swaps no master and runs no repair. Antennas
may only be cured by metal, since a diode or repeater would be a new cell.

Targets
-------

The targets were set before the stage ran on the routed base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Cells added, removed, resized and moved
     - 0 each
   * - Nets rerouted (frozen check)
     - 18 at most
   * - Slack in func and shift at every corner
     - Not negative, as on the base
   * - Equivalence with the grade's synthesis, and with the RTL
     - Proved, since the function is unchanged
   * - Routing, DRC, LVS, placement, parasitics
     - Pass

The bound on rerouted nets follows from what the stage touches. Six nets
change their pins: the spliced net, the clock leaf, the scan enable leaf,
A's output net and the two groups' tie nets. Three nets are new: the
outputs of both inverters and of the flop. That makes 9 nets. The router
keeps sound wires and moves them only to make way. In a calibration run on
the routed 1.2 GHz grade, where the wires of six nets (a clock leaf and a
scan enable leaf among them) were removed and routed again, no other net
moved. The new pins lie inside spare groups, under the M2 and M3 wires of
passing nets, so one moved neighbour is allowed for each touched net, which
gives 9 + 9 = 18.

Picks
-----

The stage ran on the routed base that sign-off run ``g1200s-s1`` passed, and
chose these spares and nets:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Nets
   * - Inverter pair
     - ``spare_g030_inv0``, ``spare_g030_inv1`` (INVx2_ASAP7_75t_L)
     - ``u_axil_slave._1293_`` from ``u_axil_slave._2636_/Y`` now ends at
       ``spare_g030_inv0/A``. The new nets ``spare_g030_inv0_y`` and
       ``spare_g030_inv1_y`` carry it on to
       ``u_axil_slave.match_limit_q[1]$_SDFFE_PP0P_/D``. The group lies
       1.2 um from the driver and 0.6 um from the load.
   * - Flop
     - ``spare_g028_sdf0`` (SDFHx1_ASAP7_75t_L)
     - CLK on ``clknet_leaf_5_u_axil_slave__0319_`` (7 pins, 0.4 um away),
       a leaf below the slave's counter clock gate
       ``u_axil_slave.g_counter_gate[0].u_counter_gate.u_icg`` on ``clk``.
       SE on ``scan_en_leaf_9_720_out`` (0.4 um). SI on
       ``u_axil_slave._0060_``, the QN net of
       ``u_axil_slave.g_counter[0].count_q[27]$_SDFF_PP0_``, and QN on the
       new net ``spare_g028_sdf0_qn`` to the SI of
       ``u_axil_slave.g_counter[0].count_q[28]$_SDFF_PP0_``. D stays on
       ``spare_g028_lo``.

Chain 9 grows from 749 to 750 flops, and the trial's stitch record
(``scan_chains.txt`` in its results folder) lists the flop after
``count_q[27]``. Both link flops sit on the same clock leaf as the spare.

The stage log (``6_0_trial.log``) shows the route of the nine nets:

.. code-block:: text

   trial: start: 189370 cells, 65515 nets in .../g1200s_trial/6_0_base.odb
   trial: route: 9 nets touched, wires cleared on 6
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   trial: summary: 0 cells added, 0 removed, 0 resized, 0 moved, 3 nets added, 9 nets touched

The whole target, with the slack runs, the final report, the GDS merge and
the wiring comparison, took about 3 minutes.

Sign-off
--------

``make spare-trial-signoff`` ran the checks frozen, equiv, rtl, slack,
routing, drc, lvs, placement and parasitics in 48 minutes (``-j 4``, beside
another sign-off run). All nine passed, and the verdict is SIGNOFF PARTIAL,
since the other checks were left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Trial
   * - Cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 18 at most
     - 9
   * - Equivalence with the grade's synthesis
     - Proved
     - 12,000 of 12,000 registers' next states proved (11,999 on the base,
       without the spare flop)
   * - Equivalence with the RTL
     - Proved
     - 11,972 of 12,000 registers proved, and 28 compare points of
       ``u_inflate.cl_count`` rest on 64 random runs (29 on the base)
   * - Router violations, DRC markers judged, opens, shorts
     - 0
     - 0, 0, 0, 0

Slack at sign-off, in ps, against run ``g1200s-s1`` of the base:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base
     - Setup, trial
     - Hold, base
     - Hold, trial
   * - func SS
     - 10.2
     - 10.2
     - 25.6
     - 25.6
   * - func TT
     - 136.2
     - 137.6
     - 18.1
     - 18.1
   * - func FF
     - 188.7
     - 189.0
     - 8.2
     - 8.2
   * - shift SS
     - 472.3
     - 472.3
     - 7.7
     - 4.0
   * - shift TT
     - 614.5
     - 614.5
     - 10.5
     - 10.5
   * - shift FF
     - 693.7
     - 693.7
     - 8.2
     - 8.2

The one loss is hold in shift at SS, on the same path in both runs
(``s_axil_awaddr[1]`` to ``u_axil_slave.awaddr_q[1]$_DFF_P_/D``). It does
not come from the new wires. The port budgets are set against the register
of ``clk`` nearest the mean clock arrival, and with one more register on
``clk`` that reference moved from ``u_inflate.code_next[13][11]$_DFFE_PP_``
to ``u_scanner.g_class[7].g_entry[3].entry_class[0]$_DFFE_PP_``, which
shifts every input budget of the mode by about 3.7 ps.

The stage's own slack runs (``slack.rpt``) read the flow's single SPEF at
both corners, so their worst values lie a few ps from sign-off's. At the
changed pins they give, in ps (setup and hold):

.. list-table::
   :header-rows: 1

   * - Pin
     - func, base
     - func, trial
     - shift, base
     - shift, trial
   * - ``match_limit_q[1]/D``
     - 284.9, 72.3
     - 261.1, 81.0
     - 3838.5, 72.3
     - 3816.9, 81.3
   * - ``spare_g028_sdf0/SI``
     - untimed
     - 672.4, 29.3
     - untimed
     - 4840.7, 29.3
   * - ``count_q[28]/SI``
     - 661.4, 30.4
     - 716.3, 11.6
     - 4828.4, 30.4
     - 4883.3, 11.6

The inverter pair costs 24 ps of setup on the spliced path and adds 9 ps of
hold. The hold of ``count_q[28]/SI`` falls to 11.6 ps, since it is now
launched by the spare flop next to it.

Neighbouring nets
-----------------

``spare/trial_diff.py`` compares the wiring of every net in the base's and
the trial's DEF (``wiring.rpt``). Only the nine touched nets changed: the
three new ones and the six with new pins. No other net's wiring changed,
the components and the special nets are the same, and the total wire grew
by 2.6 um and 7 vias. The router moved no neighbour, so the frozen check's
9 rerouted nets are the touched nets exactly.

The scan shift check (``make scan-shift`` on the trial's netlist) traced 16
chains of 11,994 flops, chain 9 with 750, and set the 97 unused spare flops
apart. Every chain passed.

What failed or went unchecked
-----------------------------

Nothing that was run failed. These points were left open:

- DRC ran on 120 of the die's 600 windows. The changed wires around group
  030 lie in one drawn window and those around group 028 in two, but the
  east end of ``spare_g030_lo`` and the north part of
  ``scan_en_leaf_9_720_out`` lie outside them. The router's own check and
  sign-off's routing check cover the whole die.
- The checks for structure, crossings, clocks, electrical, antenna, gate
  simulation, power and drop were not run on the trial.
- On a stand-in base that was routed from the placed database in a scratch
  folder, the same stage put ``spare_g024_sdf0`` on a copy engine leaf, and
  equivalence left that register's next state undecided. A ``[[retimed]]``
  entry did not change that. On the real base all registers were proved, so
  a spare flop that only a chain reads is not certain to be proved.
