Hand-off views
==============

The engine is delivered to chip integration as one hard block, ``pme``. Its
views and reports are written from the routed database of the layout flow, so
that every view describes the same layout. Run ``make handoff`` once the layout
is complete and sign-off has judged it. The views are written into
``build/handoff/`` and the reports into ``build/handoff/reports/``, and the run
ends with a check of each view against its source.

By default the database is ``6_final.odb`` of the layout variant
``LAYOUT_VARIANT`` (``base``), with the GDS and the DEF beside it, the sign-off
run is ``build/signoff/pme``, which ``signoff run`` writes, and the hand-off is
written to ``build/handoff/``. For a second layout of the block, such as an
ECO, give it a hand-off folder of its own next to the first:

.. code-block:: text

   make handoff LAYOUT_VARIANT=eco1 HANDOFF_DIR=build/handoff_eco1 HANDOFF_SIGNOFF=build/signoff/pme_eco1

``HANDOFF_DB`` takes any other routed database in the same way. Release 1.1
is the match limit ECO, whose views this command writes into
``build/handoff_eco1/``, and ``build/handoff/`` holds those of 1.0. ``make
signoff`` and ``make release`` write only the 1.1 abstract, which the
abstracts of the later layouts must equal.

Release 1.2, the 1.2 GHz grade of release 1.1, has its own layout settings and
constraints, so its hand-off also names them, and those of its checks that
hold it to the 1.1 slot. ``make grade-handoff`` writes its views into
``build/handoff_g1200/`` from ``build/signoff/pme_g1200``. Its timing
models are written at the grade's periods, ``func`` at 0.833 ns with
``cfg_clk`` at 1.666 ns and ``shift`` at 5 ns, its clock report holds the
grade's own skew limit of 55 ps, and its checks add one: the abstract must
equal that of release 1.1 (``build/handoff_eco1/pme.lef``) line for line
(``reports/abstract_check.rpt``). The grade's variables are those of
``GRADE_VARS`` in ``grade/grade.mk``.

Release 1.3, the grade with spare cells, is handed off in the same way into
``build/handoff_g1200s/`` from ``build/signoff/pme_g1200s``, with the grade's
periods, skew limit and abstract check (``make spare-handoff``, variables
``SPARE_VARS`` in ``spare/spare.mk``). It adds one view and one check: the
spare list ``pme_spares.csv`` and its comparison with the routed DEF
(``reports/spare_check.rpt``).

Release 1.4, the limit-hit flag by metal alone, is handed off into
``build/handoff_eco2/`` from ``build/signoff/pme_eco2`` (``make
eco2-handoff``, variables ``ECO2_VARS`` in ``eco2/eco2.mk``). Its abstract
and its five timing models are held to those of release 1.3
(``reports/abstract_check.rpt``, ``reports/models_check.rpt``), its spare
list marks the two used spares with their role and nets, and ``make
eco2-note`` adds the ECO note ``pme_eco_note.rst``.

Release 1.5, the repaired sources laid out afresh with the spare field of
release 1.3, is handed off into ``build/handoff_r15/`` from
``build/signoff/pme_r15`` (``make r15-handoff``, variables ``R15_VARS`` in
``r15/r15.mk``), with the grade's periods, skew limit and abstract check and
the spare list of release 1.3. ``make signoff`` and ``make release`` write
these views.

Each view and report is written by a router session of its own, and its log is
kept in ``work/`` of the hand-off folder. Every target has a content stamp in
``stamps/`` of the hand-off folder, so only the views and reports whose inputs
changed in content are written again, and two hand-off folders never rewrite
each other's views. ``HANDOFF_THREADS`` (default 4) sets the threads of each
session. The sessions are independent, so ``make -j`` runs them side by
side. From an empty folder, the views, reports and checks of layout
``base4`` took 4 minutes with one job and two threads.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``pme.gds``
     - The merged GDS of the layout flow, copied unchanged
     - All
   * - ``pme.lef``
     - Abstract with the signal pins on the block's edges, VDD and VSS as
       pins on the M9 bump landings, and M1 to M9 blocked elsewhere
     - All
   * - ``pme_ss.lib``
     - Timing model of the block as a single cell
     - SS, 0.63 V, 100 C
   * - ``pme_tt.lib``
     - Timing model of the block as a single cell
     - TT, 0.70 V, 25 C
   * - ``pme_ff.lib``
     - Timing model of the block as a single cell
     - FF, 0.77 V, 0 C
   * - ``pme_shift_ss.lib``
     - Timing model of the block in scan shift mode
     - SS, 0.63 V, 100 C
   * - ``pme_shift_ff.lib``
     - Timing model of the block in scan shift mode
     - FF, 0.77 V, 0 C
   * - ``pme.v``
     - Routed netlist without taps, fill and decap cells, for timing,
       simulation and equivalence
     - All
   * - ``pme_physical.v``
     - Routed netlist with every cell and the supply connections, for LVS
     - All
   * - ``pme_ss.spef``, ``pme_ff.spef``
     - Parasitics of the routed wires, with couplings
     - SS, FF
   * - ``pme_scan_chains.txt``
     - The 16 scan chains, each flip-flop in order from ``scan_in`` to
       ``scan_out`` with its clock. Every flip-flop inverts (``SDFH`` drives
       ``QN``).
     - All
   * - ``pme.sdc``
     - Functional constraints of the block as timed on the routed layout
     - SS
   * - ``pme_spares.csv``
     - Releases 1.3 and 1.4: every spare cell with its master, group, kind,
       place in um, orientation, the net of its inputs and its group's tie
       cells, written from the routed DEF for the team that makes a
       metal-only change; in 1.4 the used spares also carry their role and
       every pin's net
     - All
   * - ``pme_eco_note.rst``
     - Release 1.4 only: the ECO note for integration, with the function
       change, the spares and nets changed, the mask list and the slack at
       the changed pins before and after
     - SS and FF

Timing models
-------------

Each model is written in a session that has only its own corner loaded,
because a session with several corners gave the fast model the slow corner's
clock-to-output. The cell libraries are the platform's lists for the corner
(all three threshold voltages), followed by the views of the two memories.
Wires come from an extraction of the routed layout, and clocks are propagated
through the block's own tree. Times are in ps and capacitances in fF.

Use the model of the mode that you time:

.. list-table::
   :header-rows: 1

   * - Mode
     - Models
     - Constraints the models are written from
     - ``test_mode``
     - ``scan_en``
   * - Functional
     - ``pme_ss.lib``, ``pme_tt.lib``, ``pme_ff.lib``
     - Functional constraints
     - Held at 0, no arcs
     - Held at 0, no arcs
   * - Scan shift and capture
     - ``pme_shift_ss.lib``, ``pme_shift_ff.lib``
     - Shift constraints
     - Held at 1, no arcs
     - Free, with setup and hold arcs

Both modes are timed on ``clk``, and every model has the same cell ``pme``
with all 315 pins. The shift models time the 16 scan chains at the block's
ports: a setup and hold arc at each ``scan_in`` and the clock-to-output of
each ``scan_out``. In shift mode every clock gate is open, so the
configuration registers are clocked by ``clk`` without the divide by two. The
shift models have no TT corner.

The models are written from copies of the committed constraints, made in
``work/`` of the hand-off folder at run time (``model_func.sdc`` and
``model_shift.sdc``). Neither copy has the ``set_driving_cell`` lines,
because with a driving cell the model would count the driver of the clock port
into every arc. Your own clock driver and input slews therefore apply at the
block's pins. The shift copy holds only ``test_mode`` by case analysis and
leaves ``scan_en`` free. The tester switches ``scan_en`` between shift and
capture, so it must be timed at the top like any other input. Its arcs
include the clock gates' test enables and take the block's ``scan_en`` tree
into account (a setup time of 807 ps at SS against the 5000 ps shift period).
``test_mode`` is not modelled in either mode. It is set before a test and
held for all of it, so time it at the top as a static pin
(``set_case_analysis``, or a false path from it).

Each output has two arcs from ``clk``. The one that carries an ``sdf_cond``
holds the early delays, and the other holds the late ones. A timer that takes
the smallest and largest delay over the arcs reads both correctly.

An output pin's capacitance in the models includes the capacitance of the
block's own wire from its driver to the pin, and its delay tables start at
that capacitance. A timer counts the pin capacitance into the load of the net
at the top, and then reads the whole path. The configuration clock is made
inside the block, so in the functional models the AXI4-Lite pins are timed
against ``clk``.

Note that the input checks depend on the driver that you put at the pins. With
an ideal driver, the stream inputs need a hold time at SS that the block's own
budget of 0 ps outside does not give. Check hold at those inputs at the top.

Abstract
--------

The signal pins are the block's ports, on M4 and M5 at the edges. VDD and VSS
are given on the 16 x 16 um landings under the bumps, 50 um apart in a
checkerboard. A landing holds three or four M9 straps of its own net and no
metal of the other net, and those straps, cut to the landing, are the pins
(44 shapes of VDD in 11 landings, 36 of VSS in 12). Bumps must land on them.
The rest of the block's grid is not in the abstract, so M8 is blocked over the
block and M9 everywhere outside the landings. The 40 x 40 um keep-out at the
northeast corner is open on every layer below M8, and over it M8 is blocked
only where the block's straps are drawn. The landing in that corner belongs to
the thermal sensor. It is open on M9, has no pin and must not be joined to the
grid. The sensor's bump reaches the keep-out through the openings between the
M8 straps, and the hand-off checks these obstructions against the layout.

Reports
-------

The reports are timed on the routed database with the hand-off SPEF of their
corner and the committed constraints, one corner in each session, in the way
sign-off times the block. Sign-off extracts the wires again with its own
rules, so its slack differs a little. On layout ``base4`` the worst setup
slack in func at SS was +21.1 ps here and +27.4 ps in sign-off run ``full3``.
Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``timing_func_ss.rpt``, ``timing_shift_ss.rpt``
     - Setup at SS in each mode: endpoints, failing endpoints, worst and
       total negative slack by capture clock and by path group, the latency
       and skew of each clock, and the five worst paths of every group
   * - ``timing_func_ff.rpt``, ``timing_shift_ff.rpt``
     - Hold at FF, laid out as for setup
   * - ``ports_MODE_CORNER.rpt``
     - Every port against its budget, with the worst port of each bus first
   * - ``clocks_ss.rpt``, ``clocks_ff.rpt``
     - Insertion delay and skew of each clock by kind of sink (registers,
       clock gates, macros), from the clock report of the test suite
   * - ``power.rpt``
     - Power at the peak workload by component, group and unit, from the
       sign-off run
   * - ``ir.rpt``
     - Static drop on each rail, with its worst pins and the worst pin of
       each unit, from the sign-off run
   * - ``source.txt``
     - The database, the DEF and the sign-off run behind the reports, and
       the commit of the scripts
   * - ``view_check.rpt``, ``arcs_ss.rpt``, ``arcs_ff.rpt``,
       ``arcs_shift_ss.rpt``, ``arcs_shift_ff.rpt``
     - The view checks described below

The path groups are ``reg2reg``, ``in2reg``, ``reg2out`` and ``in2out``, in
which the memories count as registers. Paths into clock-gate enables stay in
the group of their clock (``clk``, ``cfg_clk``), and the reset paths under
``set_max_delay`` form the group ``path delay``. Their endpoints have no
capture clock and are listed under ``none``.

A port's budget is the maximum (setup, SS) or minimum (hold, FF) input or
output delay that the constraints give it, counted from the mean clock arrival
at the registers. The pin time is what a timing model of the block gives for
the port, from the clock edge at ``clk``. At an input it is the setup or hold
time, without the clock uncertainty, and at an output the clock-to-output
delay. The resets have no budget, and their slack is against their
``set_max_delay``. ``clk`` is a clock source, and ``test_mode`` and
``scan_en`` have no timed path because each mode holds them constant.

Power and drop are not measured again. They are the figures of the sign-off
run that judged this layout, and the step fails unless the DEF named in the
run's ``report.json`` has the same content as the DEF beside the database.
Power is at the TT corner on the peak workload (``test=workload``), which
sign-off takes from its testbench. The component figures are those of the
cells and of the memories' Liberty power, and the power that the sign-off
limits add to the memories, 4.0 mW to each 256x256 macro as derived under
Power grid in the specification, is listed apart. It is not split by unit
either. The drop is the static drop of each rail from ideal supplies at the
bumps, taken from the run's solution at every cell pin.

``make handoff-excerpts`` writes the excerpts of the run record Hand-off
reports from the reports of the hand-off folder. Give it the same
``HANDOFF_DIR``, ``HANDOFF_DB`` and ``HANDOFF_SIGNOFF`` as ``make handoff``. It
runs the checks again where they failed, records them as failed from their
reports in ``work/``, and keeps the notes that follow the excerpts.

Static IR drop
--------------

The block takes VDD and VSS through its M9 bump landings, 11 of VDD and 12 of
VSS in the 50 um checkerboard. Sign-off solves the static drop of each rail
with ideal supplies at the feed points under the landings (176 on VDD, 144 on
VSS) and the power of the peak workload, 61.93 mW on ``test=workload``. Each
rail must stay within 2.4% of 0.7 V, which is 16.8 mV (specification, Peak
workload). The package, the bumps themselves and the dynamic drop are not part
of this analysis.

The figures below are from sign-off run ``full6`` (``make signoff`` at commit
``663358b``, written to ``build/signoff/pme``).

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 16 40

   * - Rail
     - Worst drop
     - Margin to 2.4%
     - Place (um)
     - Instance beneath (unit)
   * - VDD
     - 5.85 mV (0.84%)
     - 1.56% (10.9 mV)
     - (282.16, 135.26)
     - Pattern ID macro ``u_match_reporter.u_pattern_table.u_macro``, in
       the east band below the keep-out
   * - VSS
     - 6.31 mV (0.90%)
     - 1.50% (10.5 mV)
     - (43.80, 22.94)
     - Huffman macro ``u_inflate.u_symbol_table.u_macro``, in the
       south-west corner

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Rail
     - Nearest bumps of the rail that feed the grid
     - Other bump sites nearby
   * - VDD
     - (225, 125) at 58.1 um, (275, 75) at 60.7 um
     - The VDD site (275, 175) over the keep-out, 40.4 um away, feeds only
       the thermal sensor
   * - VSS
     - (75, 25) at 31.3 um, (25, 75) at 55.3 um
     - The corner site (25, 25) is a VDD bump

.. figure:: ir_vdd.png

   VDD drop in sign-off run ``full6``. The blue squares are the VDD landings,
   the grey square is the sensor's bump and the hatched corner the keep-out.
   Each macro is shaded by the drop at its supply pins.

.. figure:: ir_vss.png

   VSS drop in sign-off run ``full6``, drawn in the same way with the VSS
   landings.

``make ir-maps PICTURE_RUN=RUN`` draws both pictures again with
``flow/ir_map.py`` from a sign-off run folder and the routed DEF that it read.
The script also prints the worst node of each rail with its instance, unit
and nearest bumps, the drop of every macro and the worst strap current per
layer.

Worst nodes
~~~~~~~~~~~

The memories draw most of the block's current, and the worst node of each
rail is a memory's supply pin. On VDD it is the pattern ID macro. It lies in
the east band between the keep-out and the die's east edge, next to the
reporter's output logic. The bump site over the keep-out is a VDD site, but
its landing feeds the thermal sensor and no grid metal, so the VDD bumps that
reach the macro are 58 and 61 um away instead of about 40 um. The cells
within 12 um of the macro lie at a median of 2.5 mV, against 1.5 mV over all
cells. On VSS it is the Huffman macro in the south-west corner, where the
corner bump (25, 25) is VDD and the nearest VSS bump is 31 um away. The cells
around it lie at a median of 3.8 mV, against 2.0 mV over all cells.

The worst logic cells are clock buffers, whose current reaches the grid
through the 0.018 um M1 and M2 rails: ``clkbuf_leaf_258_clk`` at 4.92 mV on
VDD and ``clkbuf_5_3__f_clk`` at 6.13 mV on VSS. The largest rise of any cell
over the others within one M7 by M8 opening is 2.9 mV (VDD) and 3.8 mV (VSS),
and the 99th percentile of that rise is under 1 mV.

The chip's own drop from the package to the landings adds to these figures.
At 1.25 times the workload's power the block takes 1.05% (VDD) and 1.13%
(VSS) of the 3% budget, which leaves 1.87% for the chip's part.
In the 1.2 GHz grade the block takes 1.15% (VDD) and 1.20% (VSS) at 1.25
times its own workload power (sign-off run ``g1200-s1``), which leaves 1.80%
for the chip's part; its worst nodes are the same two memories (integration
notes, Release 1.2).

Checks
------

``make handoff`` writes the reports before the checks, so a failed check
leaves every report in place. It fails unless the following hold:

- The abstract has exactly the DEF's signal pins, plus VDD and VSS. Each
  signal pin has the DEF's layer, rectangle and direction and lies on the
  die's edge, and the abstract's size is the DEF's die.
- Every VDD and VSS shape of the abstract lies on an M9 strap of its own net
  in the DEF and touches no strap of the other net, and each supply has at
  least one shape.
- Over the sensor's keep-out, no layer below M8 is blocked, M8 is blocked
  exactly where the DEF draws metal, and the sensor's landing is open on M9
  but for drawn metal, so that a column from the landing down to M1 is open.
  Outside the keep-out M1 to M8 are blocked, and M9 outside the landings
  (``reports/abstract_keepout.rpt``).
- Every timing model, shift models included, has a pin for every port. The
  late clock-to-output of ``m_axis_tdata`` falls from SS through TT to FF, and
  in each mode the FF figure is under 80% of the SS figure. A fast model that
  was written with the slow corner loaded fails here.
- The netlist for timing has every instance of the database but the taps,
  fill and decap, each with the same cell, and as many signal nets as the
  database, port bits included. The physical netlist has every instance and
  declares VDD and VSS.
- The SS and FF models of each mode agree with the block's own timing in that
  mode within ``HANDOFF_ARC_LIMIT`` (10 ps). Every setup and hold arc of an
  input and every late and early clock-to-output arc of an output is
  compared, rise and fall apart, with the same paths timed on the database
  with the hand-off SPEF and the model's own constraints. Slews are ideal.
  Each output is read at the constraints' load plus the model pin's own
  capacitance, as a timer reads it. The flat figures leave out the clock
  uncertainty, and at the outputs the derates, because the models leave them
  out too. Reset inputs under ``set_max_delay`` have no counterpart and are
  skipped.
- Every scan arc is compared: setup and hold at each ``scan_in`` and late
  and early clock-to-output at each ``scan_out``, rise and fall (128 arcs),
  and in the shift models the setup and hold of ``scan_en`` (4 more). A model
  that lacks any of them fails.
- The clock tree meets the limits of the clock report at SS and FF.
- The sign-off run judged the same DEF, and its power and drop figures are
  present.
- For release 1.3, the spare list holds every spare cell of the routed DEF
  with the same master, place and orientation, the net of its inputs and its
  tie cells, and no other row.

A layout that changes another by metal alone, such as release 1.4 on the 1.3
layout, must keep that layout's timing models. Set ``HANDOFF_MODELS_FROM`` to
the hand-off folder of the layout that it changes, and ``make handoff`` also
compares each of the five models with the model of the same name there
(``reports/models_check.rpt``). The check fails unless both have the same
pins, directions and pin capacitances and the same arcs, and every table has
the same indices and stays within ``HANDOFF_ARC_LIMIT`` (10 ps) of the old one.

A check or report whose input is missing or unreadable fails. The following
are not checked:

- The connections of the netlists. They are compared by counts and by cell
  names only. A proof against the RTL is the equivalence tool's
  (``make equiv EQ_NETLIST=build/handoff/pme.v``) and is not part of
  ``make handoff``.
- The GDS, which is a copy of the flow's. Sign-off's LVS and design rule
  check judge it.
- The abstract's obstructions, which are not compared with the routing of the
  DEF.
- The TT model against the block's timing. It is held only to the ports and to
  the order of the corners.
- ``test_mode``, which no model times.
- The models' combinational arcs, minimum period and pulse width.
- The SPEF files against sign-off's extraction, and ``pme.sdc`` against the
  committed constraints.

Caveats
-------

- The memories have a typical view only, which every model uses. Every
  figure of a path through a memory is therefore an estimate at SS and FF. The
  constraints derate the memories by 10% instead of 5% to allow for this.
- The platform has one set of extraction rules, so both SPEF files come from
  the same extraction. They differ only in the last digit of a few values.
- The input checks of the models include the block's derates (5% on cells and
  wires), but the clock-to-output arcs leave them out. Derate those arcs at the
  top as for any other cell.
- A timer that leaves an output pin's capacitance out of the load reads the
  clock-to-output arcs short, by about the delay of the block's wire to that
  pin (up to 8.9 ps at SS, at ``scan_out[1]``). Every port buffer is placed
  at its pin to keep that wire short.
- ``pme.sdc`` sets its port delays against clock pins of the block's registers
  (``-reference_pin``). It describes the block alone and is not meant to be
  merged into the chip's constraints.
