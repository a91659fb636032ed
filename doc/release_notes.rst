Release 1.5
===========

Release 1.5 of Corbina-PME is the 1.4 function with three RTL faults repaired,
synthesized at the grade's period and laid out afresh on the settings of
release 1.3, spare field included, with an abstract that leaves the thermal
sensor's keep-out open. Pins, outline, bumps, clocks, constraints and the
abstract's pins are those of release 1.1, as for 1.2 to 1.4. Software that
never offers an access or a body across a configuration reset, never clears
ENABLE while bodies are offered, and sends no gzip member with a reserved
flag sees no difference from 1.4. ``make release`` from a clean checkout of
commit ``bb5f460`` with an empty build folder (run ``rel11``, 41 minutes)
built 1.0, the ECO and its abstract, and the 1.5 layout, gave SIGNOFF PASS on
``pme_r15`` under the release bars, lock and record included, and every own
check on the routed layout passed. The routed 1.0 and 1.1 databases came out
with the sha256 of run ``rel9``, and the 1.5 database with that of sign-off
run ``r15-s1``, which recorded its figures.

What changed, and why
---------------------

- AXI4-Lite slave: an access whose valids were up when ``s_axil_aresetn``
  fell, but that no ready had answered at the ports, was carried out (a
  counter clear, a table row, a ``MATCH_LIMIT`` write, or a read that
  changed ``s_axil_rdata``). The slave now serves nothing, and loads no table
  read data, once the reset has reached the first plain stage after the
  synchronizer (interface specification, Resets and Access order).
- First beat: a body could start in the core cycle in which ENABLE had
  cleared, and then ran without a match limit. The first-beat enable now
  falls one configuration cycle ahead of a configuration reset, a CTRL write
  that clears ENABLE and the start of a memory test from the register or
  the pin (interface specification, Stream input and Match limit).
- gzip header: a member with a reserved FLG bit (7:5) set ends with
  BAD_HEADER after 0 bytes (interface specification, Records), as RFC 1952
  asks.
- Abstract: every layer below M8 is open over the keep-out, M8 is blocked
  there only where the block's straps are drawn, and the sensor's landing is
  open on M9, so the chip can bring the sensor's bump down between the
  straps. ``make handoff`` checks the obstructions against the routed DEF
  (``abstract_keepout.rpt``, hand-off document, Abstract and Checks).
- Sources: ``eco/repairs.patch`` on a copy of the sources after
  ``eco/match_limit.patch`` and ``eco/limit_hit.patch``, with the bench's
  checks in the malformed, registers, bist and cfg_reset runs, the model's
  rule and ``tests/model/test_header.py``. ``rtl/``, ``tb/`` and both earlier
  patches are unchanged. Three planted faults (``tests/faults/``) undo part
  of each repair, and the bench fails on each.
- Make and CI: ``make signoff`` and ``make release`` build 1.0, the ECO and
  its abstract, and the 1.5 layout, and judge 1.5. CI runs the 1.5 model,
  bench (coverage and mutants included) and the 1.5 bench on the 1.4 RTL,
  and places 1.5. The layouts of 1.2 to 1.4 leave both; their files stay and
  build those releases at commit ``3c1a635``.
- Documents: the interface specification and integration notes close points
  that a reader had to guess at (status codes, register bits, settings'
  copy, access order, timing models), with no design change.

Figures of 1.5 against 1.4
--------------------------

From release run ``rel11`` (1.5), which repeated the figures of sign-off run
``r15-s1``, and release run ``rel9`` (1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup slack, worst (``func`` at SS)
     - +10.2 ps
     - +23.6 ps
   * - Hold slack, worst
     - +7.6 ps (``shift`` at SS)
     - +8.9 ps (FF)
   * - Static drop, worst rail
     - 0.97%
     - 0.93%
   * - Power on the peak workload
     - 65.65 mW
     - 65.67 mW
   * - Register skew, SS and FF
     - 51.1, 34.2 ps
     - 44.7, 28.0 ps
   * - Hold buffers
     - 2,860
     - 1,859
   * - Spares left
     - 859 of 861
     - 861 of 861

Release 1.4
===========

Release 1.4 of Corbina-PME is the routed release 1.3 layout with one
function change made in the metal and via layers alone: ``STATUS.LIMIT_HIT``
(bit 6), a sticky flag that reads 1 once the match limit has dropped a match
record since the last core reset or ``CLEAR_COUNTERS`` write (interface
specification, Match limit). With ``MATCH_LIMIT`` at 0 no record is dropped
and 1.4 behaves as 1.3. Pins, abstract, clocks, constraints and port budgets
are those of release 1.3. ``make release`` from a clean checkout of commit
``3c1a635`` with an empty build folder (run ``rel9``, 168 minutes) built 1.0,
the 1.1 ECO, the 1.2 grade, the 1.3 base and the change, ran the five
sign-off configurations ``pme``, ``pme_eco1``, ``pme_g1200``,
``pme_g1200s`` and ``pme_eco2`` under the release bars, and ran every own
check on the five routed layouts. All five gave SIGNOFF PASS, lock and record
included, and every own check passed but the one listed for 1.1. The routed
databases of 1.0 to 1.3 came out with the sha256 of run ``rel7``, and the
1.4 DEF with that of sign-off run ``eco2-s1``.

What changed, and why
---------------------

- Interface specification: STATUS bit 6 ``LIMIT_HIT`` (read only), set at
  the edge at which ``MATCHES_DROPPED`` counts a drop and kept when the
  counter wraps, cleared by a core reset and by ``CLEAR_COUNTERS`` with the
  clearing defined at the ports, kept by a configuration reset. One read at
  the start of a core reset can show ``CORE_RESET`` and ``LIMIT_HIT`` both
  set; no gate was added to prevent it (design review, L-1 and L-2).
- Sources: ``eco/limit_hit.patch``, applied after ``eco/match_limit.patch``
  on a copy of the 1.0 sources, adds the register on the dropped counter's
  gated clock and the read term, the model's flag and the bench's checks
  inside the registers, core_reset and cfg_reset runs, and closes the listed
  bench gaps of the match limit past the 18-record output queue and at the
  256-entry list cut. ``rtl/``, ``tb/`` and ``eco/match_limit.patch`` are
  unchanged, so releases 1.0 to 1.3 are built and judged as released
  (design review, L-3).
- Netlist and layout: the change on the base's netlist is one spare scan
  flip-flop (``spare_g029_sdf0``, ``SDFHx1``) and one spare OA21
  (``spare_g051_oa0``, ``OA21x2``), proved equal to the resynthesis of the
  1.4 RTL before any wire was drawn. The flop hangs on the dropped counter's
  gated clock leaf with the fewest sinks and on chain 9 (749 to 750 flops).
  The stage ``eco2/stage.tcl`` rewires and routes 10 nets again on a copy of
  the routed 1.3 database; it places, removes, resizes and moves no cell,
  fill and taps included.
- Masks: M1 to M7 and V1 to V6 change (762 shapes added or removed); no
  device, well, implant or cell layer and no cell instance changes.
- Sign-off configuration ``signoff/pme_eco2.toml``: the grade's limits and
  constraints with no new exception, the period goal of 0.833 ns, a frozen
  table on the routed 1.3 DEF that keeps ``base_layers``, ports, pins, pin
  order and outline with no ``except``, goals of 0 cells added, removed,
  resized and moved and at most 20 nets rerouted, and three faults planted
  in the new logic that the bench must fail (design review, L-4).
- Hand-off: the grade's views, the spare list with the two used spares
  marked with their role and nets, and the ECO note ``pme_eco_note.rst``
  (function, cells and nets, mask list, timing at the changed pins).
- Make and CI: ``make signoff`` and ``make release`` build the change after
  the base and run its sign-off and own checks in a third lane. CI runs the
  benches of 1.0 and 1.1, whose sources are those of recorded releases,
  without their coverage and mutant draw, and the 1.4 bench with both
  (design review, L-5).

Figures of 1.4 against 1.3
--------------------------

From the release run, which repeated the figures of sign-off runs
``eco2-s1`` (1.4) and ``g1200s-s1`` (1.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup slack, worst (``func`` at SS)
     - +10.2 ps
     - +10.2 ps
   * - Hold slack, worst (``shift`` at SS)
     - +7.7 ps
     - +7.6 ps
   * - Slack items moved by more than 2 ps (of 42)
     -
     - 2: output setup -4.0 ps and output hold -3.8 ps at func, SS, from the
       port budgets' reference register, which the new sink of ``clk``
       moved
   * - Power on the peak workload
     - 65.65 mW
     - 65.65 mW
   * - Drop, VDD and VSS
     - 0.92%, 0.97%
     - 0.92%, 0.97%
   * - Register skew, SS and FF
     - 51.1, 34.2 ps
     - 51.1, 34.2 ps
   * - Used clock leaf at SS, mean and sinks
     - 391.9 ps, 8
     - 392.7 ps, 9
   * - Spares left
     - 861 (98 flip-flops, 53 OA21)
     - 859 (97 flip-flops, 52 OA21); every kind within 29.7 um
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 10 (goal at most 20)

Open items
----------

The open items of release 1.3 stand for release 1.4. Added with this
release:

- The changed wires lie in 12 design rule check windows; four passing
  draws on the layout checked all 12, and the rest of the die only where a
  draw fell (run record of the change).
- The own equivalence job needs the spare flop's name mapped to the RTL's
  register; without it the proof gives no verdict.
- The hand-off's own timing report shows -2.4 ps of hold at FF on one
  ``cfg_clk`` endpoint, where sign-off finds none, as on 1.3.

Release 1.3
===========

Release 1.3 of Corbina-PME is the 1.2 GHz grade of release 1.2 laid out
again with a field of spare cells, so that a small functional fix after
tape-out can be made in the metal and via layers alone. Function, pins,
abstract, clocks, constraints and timing models are those of release 1.2.
``make release`` from a clean checkout of commit ``c79b1b3`` with an empty
build folder (run ``rel7``, 132 minutes) built 1.0, the 1.1 ECO, the 1.2
grade and the base with spares, ran the four sign-off configurations
``pme``, ``pme_eco1``, ``pme_g1200`` and ``pme_g1200s`` under the release
bars, and ran every own check on the four routed layouts. All four gave
SIGNOFF PASS, lock and record included, and every own check passed but the
one listed for 1.1. The routed databases of 1.0, 1.1 and 1.2 came out with
the sha256 of run ``rel6``, and the base's with that of sign-off run
``g1200s-s1``.

What changed in the implementation, and why
-------------------------------------------

- Spare cells (``spare/spares.tcl``, specification, Release 1.3: spare
  cells): 53 groups of LVT cells, 45 full groups of 17 cells on a 32 um grid
  and 8 channel groups of 12 on the centre lines of the copy channel and the
  loop channel, 861 cells and 105.9 um\ :sup:`2` in all. Each group has
  inverters, buffers, two-input NAND and NOR, AND-OR, OR-AND, XOR, XNOR, a
  select, scan flip-flops and a tie-low and a tie-high cell. Every input is
  on the group's tie-low net, every output is open, and the flip-flops are
  on no clock net and no chain. The groups are inserted after the last
  global placement and fixed; the gates and tie nets are do-not-touch. No
  logic cell lies farther than 29.7 um of wire from a complete group, within
  the plan's reach of 35 um.
- Layout settings (``flow/config_g1200s.mk``): the grade's, with the spare
  step, and with a floor drive of ``BUFx4f`` for the memories' clock twins.
  The first layout with spares missed timing by 43 ps because the Huffman
  macro's twin came out as a ``BUFx2`` once the spares had moved the tree
  (run record of the base). The tree script reads the floor only where it is
  set, so 1.0, 1.1 and 1.2 build as before.
- Sign-off configuration (``signoff/pme_g1200s.toml``): that of the grade,
  on the grade's synthesis, with the frozen table on the routed 1.1 DEF and
  the period goal of 0.833 ns.
- Own checks: the scan shift check, the floorplan check's full scan item and
  the clock report set unused spare flops apart by name and tied state and
  print how many (design review, S-1). A new spare check judges the groups,
  the reach by region, the ties, the open outputs, the keep-out and halos,
  and every spare's place and master from placement to routing. The
  hand-off adds the spare list and its check.
- Make and CI: ``make signoff`` and ``make release`` build 1.0 and the ECO,
  then run two lanes side by side, one with the sign-off and checks of 1.0
  and the ECO, the other with the layouts of the grade and the base and
  their sign-off and checks. CI runs the base's placement, early check,
  floorplan check and spare check in place of the grade's (design review,
  S-4).

Figures of 1.3 against 1.2
--------------------------

From the release run, which repeated the figures of sign-off runs
``g1200s-s1`` (1.3) and ``g1200-s1`` (1.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup slack, worst (``func`` at SS)
     - +6.3 ps
     - +10.2 ps
   * - Hold slack, worst (``shift`` at SS)
     - +0.47 ps
     - +7.7 ps
   * - Power on the peak workload
     - 65.76 mW
     - 65.65 mW, of which 9 uW leakage of the spares
   * - Drop, worst rail, and at 1.25 times the power
     - 0.96%, 1.20%
     - 0.97%, 1.21%
   * - Chip's share of the 3% drop budget
     - 1.80%
     - 1.79%
   * - Utilization
     - 52.5%
     - 52.8% with the spares, 52.6% without
   * - SLVT share of logic cells
     - 13.0%
     - 15.9%, spares counted
   * - Register skew, SS and FF
     - 45.7, 24.7 ps
     - 51.1, 34.2 ps
   * - Hold buffers (not needed in routed timing)
     - 2,226 (453)
     - 2,860 (583)
   * - Spare groups, cells, reach
     -
     - 53, 861, 29.7 um

Metal-only trial
----------------

A scripted stage on a copy of the routed base (``make spare-trial``, not
released) spliced the two inverters of one spare group into a net of the
configuration slave and took a scan flip-flop of another group onto the
nearest clock leaf and into chain 9, by rewiring and an incremental route
alone. Its sign-off configuration (``signoff/pme_g1200s_trial.toml``) keeps
``base_layers``, ports, pins, pin order and outline against the routed base
with no ``except`` list. Frozen, equivalence with the synthesis and with the
RTL, slack, routing, DRC, LVS, placement and parasitics passed: 0 cells added,
removed, resized or moved, 9 nets rerouted against a bound of 18, and no
neighbouring net's wiring changed. The worst hold fell from 7.7 to 4.0 ps in
shift at SS, on a port path whose budget moved with the extra register
(run record of the trial). The stage and its targets stay committed as the
starting point of the first real metal-only change.

Open items
----------

The open items of release 1.2 stand for release 1.3. Added with this
release:

- Each group has one cell each of the AND-OR, OR-AND, XOR, XNOR and select
  kinds, so the reach of those kinds grows to 42 to 62 um around a group
  once a change has used its one cell (run record of the base).
- The base carries 2,860 hold buffers, 583 of them on paths that meet the
  margin without them, against 2,226 and 453 in the grade; window banks 2
  and 3 are clocked 30 to 36 ps after the register mean at SS.
- The reach is measured around whole macro rectangles and ignores
  congestion.

Release 1.2
===========

Release 1.2 of Corbina-PME is the 1.2 GHz grade of release 1.1: the same
function, registers and tables, and the same abstract, so that it drops into
the slot of release 1.1 at a chip whose core clock runs at 1.2 GHz, with the
flow manager and the match aggregator on that clock and the AXI4-Lite master
on the 600 MHz clock divided from it, in phase with ``clk``. ``make release``
from a clean checkout of commit ``7b6cf08`` with an empty build folder (run
``rel6``) built 1.0, the 1.1 ECO and the grade, ran the three sign-off
configurations ``pme``, ``pme_eco1`` and ``pme_g1200`` under the release bars,
and ran every own check on the three routed layouts. All three gave SIGNOFF
PASS, lock and record included, and every own check passed but the one
listed for 1.1 (open items below). The run record of the release runs gives
the run's steps and times.

What changed in the implementation, and why
-------------------------------------------

The grade is not an ECO. It synthesizes the 1.1 sources (the 1.0 RTL with
``eco/match_limit.patch``, as the ECO applies it) against constraints of its
own and lays them out anew. No RTL, bench, case or model changed.

- Constraints (``constraints/pme_g1200_func.sdc``): ``clk`` at 0.833 ns and
  ``cfg_clk`` at 1.666 ns, the port budgets outside the block unchanged in
  nanoseconds, and every figure that follows the period computed from it:
  the reset bounds are 833, 1,193 and 1,653 ps (design review, G-2). Shift
  mode is unchanged at 5 ns.
- Pins (``grade/pins.tcl``): every signal pin is placed where the routed 1.1
  DEF has it, read from that DEF at build time and fixed before I/O
  placement, because the 1.0 pin step lets I/O placement choose the slots
  from where the cells land (design review, G-4). The floorplan check
  compares the grade's pins with the 1.1 DEF, the sign-off configuration's
  frozen table keeps ports, pins, pin order and outline against it, and the
  hand-off compares the abstract with that of 1.1.
- Layout settings (``flow/config_g1200.mk``): those of 1.0 with the grade's
  netlist, constraints and pin script. The macros, grid, bumps, keep-out,
  tree settings, margins and utilization are 1.0's. The first layout at
  0.833 ns on these settings met setup and hold in both modes after routing,
  in sign-off and without an ECO, so no fix by threshold voltage, sizing,
  placement or clock arrival had to be chosen beyond what the flow's repair
  does (run record of the grade). The floorplan and the clock structure did
  not change.
- Sign-off configuration (``signoff/pme_g1200.toml``): the same locked limits,
  the grade's synthesis as the synthesis result, the frozen table on the
  routed 1.1 DEF, and the grade's own goal of a ``clk`` period of at most
  0.833 ns, since the locked period is the longest allowed.
- Own checks: the clock report holds the grade to 55 ps of register skew and
  of memory offset, the 1.0 limit's share of the period (specification,
  Clock skew of the grade); the hand-off writes the timing models at the
  grade's periods and checks that its abstract equals 1.1's.
- ``make signoff``, ``make release`` and ``make final-checks`` build and judge
  the grade after 1.0 and the ECO, and CI runs the grade's flow through
  placement with its early check and floorplan check.

Figures of 1.2 against 1.1
--------------------------

From the release run, which repeated the figures of sign-off runs
``g1200-s1`` (1.2) and ``eco1-s1`` (1.1).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 1.1
     - 1.2
   * - ``clk`` and ``cfg_clk`` periods
     - ``clk`` at most 0.909 ns (locked), 0.833 ns (goal of the grade)
     - 0.909, 1.818 ns
     - 0.833, 1.666 ns
   * - Setup at SS, func and shift
     - no violation
     - +15.0 ps
     - +6.3 ps
   * - Hold at SS and FF, func and shift
     - no violation
     - +11.0 ps
     - +0.47 ps (shift at SS)
   * - Static drop, worst rail
     - 2.4%
     - 0.91%
     - 0.96% (1.20% at 1.25 times the power)
   * - Power on the peak workload
     - recorded
     - 62.1 mW
     - 65.8 mW
   * - Synthesized cells
     - at most 100,000
     - 51,898
     - 51,819
   * - Utilization
     - 53%
     - 52.5%
     - 52.5%
   * - SLVT share of the routed logic cells
     - at most 32%
     - 11.3%
     - 13.0%
   * - Scan rate, longest unmarked copy
     - at least 99%, at most 70 cycles
     - 99.39%, 44
     - 99.39%, 44
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 90%
     - 97.7%, 96.8%
     - 97.7%, 96.8%
   * - Scan chains
     - 16, within one flop
     - 749 or 750
     - 749 or 750
   * - Register skew, SS and FF (own limit)
     - 60 ps (1.1), 55 ps (1.2)
     - 55.4 ps, 39.7 ps
     - 45.7 ps, 24.7 ps
   * - Hold buffers (not needed in routed timing)
     - recorded
     -
     - 2,226 (453)
   * - Abstract
     - equal to 1.1's
     -
     - equal, line for line

What was run
------------

The release run built 1.0 from the sources, the ECO on it and the grade from
the 1.1 sources, with the grade's pins read from the ECO's routed DEF, and ran
the whole sign-off of each configuration with the release bars. For the
grade: the bench on the 1.1 RTL and on both of its netlists at the grade's
period, coverage and the mutants, equivalence with its synthesis, the RTL
check against the 1.1 RTL, the frozen table against the 1.1 DEF, the period
goal, and every layout, timing, drop, DRC and LVS check under the locked
limits. It then ran each own check on each routed layout: for the grade the
equivalence job against the 1.1 RTL, the scan shift through its 16 chains,
the BIST against injected faults, the four-state check, the Vt mix, the
floorplan and scan targets with the pins against the 1.1 DEF, the clock
report at SS and FF against 55 ps, and the hand-off with its view, arc and
abstract checks. Before the release, sign-off run ``g1200-s1`` judged the
same grade layout with ``--record``, and CI (``.ci/run`` with an empty home
folder) passed with the grade's steps on the release commit, in 29 minutes
alone on the machine, past its aim of 20 (README, Open).

What was not run
----------------

- The design rule deck checks 120 of the die's 600 windows in a run, for the
  grade as for 1.0 and 1.1.
- No silicon, no dynamic drop, no ATPG; scan shift and BIST fault simulations
  run at zero delay, and the shift clock of the grade is that of 1.0.
- The chip's drop with 16 engines of the grade was not run; it is the chip's
  to check.
- Only one layout of the grade was made. With 0.833 ns met on the first
  attempt, no second attempt and no ECO stage were run, and no shorter
  period was tried.

Open items
----------

- Small margins: +6.3 ps of setup and +0.47 ps of hold. The mark bitmap's
  ``mark_ready`` path is all SLVT; the RTL change that would widen it (the
  frontier plus one kept in a register) is named in the grade's run record
  and left for a later job.
- Sign-off's memory power at 1.2 GHz leaves about 0.28 mW per 256x256 macro
  out (1.7 mW in all), which would raise the drop by at most 3.8% of its
  value; a chip share of 1.75% covers it.
- 453 of the grade's 2,226 hold buffers are not needed in the routed timing.
- The open items of release 1.1 stand for 1.2, except those of the ECO's own
  layout. The 1.1 hand-off's arc check miss stays listed for 1.1, in
  ``signoff/pending`` as well (``pme_eco1-handoff-arcs``).

Release 1.1
===========

Release 1.1 of Corbina-PME is release 1.0 with the per-body match limit
(interface specification, Match limit), made as a functional ECO on the routed
1.0 database. The outline, the pins and their order, the abstract, the bump
alignment, the clock tree and the place of every 1.0 cell are those of 1.0,
save the removed cells and the clock sinks that the ECO's frozen table lists.
``make release`` from a clean checkout of commit ``1c3e2ed`` with an empty
build folder (run ``rel5``) built the 1.0 layout and the ECO, ran both
sign-off configurations, ``pme`` and ``pme_eco1``, under the release bars, and
ran every own check on both routed layouts. Both
configurations gave SIGNOFF PASS, lock and record included, and every own
check passed but one: the ECO hand-off's check of its timing models against
the block's own timing, where the hold arc of ``s_axis_tvalid`` differs by
more than the own limit of 10 ps (open items below). The run took 78 minutes
with twelve sign-off jobs (run record of the release runs). An earlier
release run of the same commit, ``rel4``, was cut off by a machine shutdown
before the ECO's sign-off ended and gives no result.

The change
----------

Software writes a cap on the match records of one body to ``MATCH_LIMIT``
(0x0014). A body takes the value of the cycle in which its first beat is
accepted, sends at most that many match records, and its end-of-body record
carries the DROPPED flag (bit 15 of the status half-word) when matches were
cut. ``MATCHES_DROPPED`` (0x0038) counts the records that were not sent. A
limit of 0, the reset value, gives the 1.0 behaviour; the only difference that
a 1.0 driver can see is that the two addresses no longer answer DECERR. The
change was reviewed before layout (design review, E-1 to E-7).

The ECO added 121 flip-flops, 3 clock gates and 11 clock leaf buffers, copied
1,314 cone cells from the synthesis of the patched RTL, removed 346 cells of
the replaced cones, added about 800 repair cells, and routed 3,285 nets again
(run record of the ECO). The scan chains hold 749 or 750 flip-flops each,
against 742.

Figures of 1.1 against 1.0
--------------------------

The ECO's figures are those of the release run, which rebuilt the layout of
sign-off run ``eco1-s1`` and repeated its figures; 1.0's are those of run
``rel3``, which the release run repeated.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0
     - 1.1
   * - Setup at SS, func and shift
     - no violation
     - +28.7 ps
     - +15.0 ps
   * - Hold at SS and FF
     - no violation
     - +12.6 ps
     - +11.0 ps
   * - Static drop, worst rail
     - 2.4%
     - 0.90%
     - 0.91%
   * - Power on the peak workload
     - recorded
     - 61.9 mW
     - 62.1 mW
   * - Synthesized cells
     - at most 100,000
     - 51,232
     - 51,898
   * - Utilization
     - 53%
     - 52.2%
     - 52.5%
   * - Scan rate, longest unmarked copy
     - at least 99%, at most 70 cycles
     - 99.39%, 44
     - 99.39%, 44
   * - Mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 90%
     - 97.7%, 96.6%
     - 97.7%, 96.8%
   * - Scan chains
     - 16, within one flop
     - 742 flops each
     - 749 or 750
   * - Register skew, SS and FF (own limit)
     - 60 ps
     - 39.9 ps, 29.7 ps
     - 55.4 ps, 39.7 ps
   * - Cells added, removed, resized (own bound)
     - at most 3,000 added
     -
     - 2,234, 346, 0
   * - Nets rerouted (own bound)
     - at most 4,500
     -
     - 4,148

What was run
------------

The release run built the 1.0 layout from the sources, then the ECO on it,
and ran the whole sign-off of ``pme`` and of ``pme_eco1`` with the release
bars: for the ECO, the patched bench on the patched RTL and on both of its
netlists, coverage and the mutants of the patched design, equivalence with
the patched synthesis, the RTL check against the patched RTL, the frozen
table, and every layout, timing, drop, DRC and LVS check under the same
limits. It then ran each own check on both routed layouts: the equivalence
job against the RTL of each, the scan shift through all 16 chains at their
lengths, the BIST against injected faults, the four-state check, the Vt mix,
the floorplan and scan targets, the clock report at SS and FF, and the
hand-off views with their checks, the timing models of both modes included.
The ECO's hand-off stopped at its first failed arc check (SS, functional
model); the other three arc checks were run in the same build folder after
the release. Before the release, sign-off run ``eco1-s1`` judged the same
ECO layout with ``--record``, and ``make ci`` (``.ci/run`` with an empty home
folder) passed on commit ``1c3e2ed`` in 19 minutes with the ECO's model tests
and its design, bench, coverage and mutant checks beside those of 1.0.

What was not run
----------------

- The design rule deck checks 120 of the die's 600 windows in a run, for the
  ECO as for 1.0. The other windows of the ECO's layout were not checked.
- No silicon, no dynamic drop, no ATPG; scan shift and BIST fault simulations
  run at zero delay.
- Bodies of 2\ :sup:`32` bytes or more are outside the specification and were
  not run.
- The release's ECO DEF and GDS were not compared file by file with those of
  sign-off run ``eco1-s1``, whose build folder was lost in the machine
  shutdown; the record check compared its figures, and the ECO stage gave the
  same summary.
- The match-limit cases of the testbench run the stalled output at limit 3
  only, not past the output queue; the 256-entry list cut and the settings'
  reset window are specified but not run.

Open items
----------

- The ECO's timing models ask more hold at ``s_axis_tvalid`` than the
  block needs: 11.5 ps in the functional model at SS, 17.2 ps and 10.8 ps in
  the shift models at SS and FF, against the own limit of 10 ps (7.5 ps in
  the functional model at FF). Every other arc lies within 7 ps of the
  block's own timing, and the scan ports' within 1 ps. The models err on the
  safe side: a top timed from them adds hold delay that the block does not
  need. The ECO hangs the aligner's new logic on the port's own net, through
  a repair buffer 44 um from the pin, beside the 1.0 port buffer, and the
  worst flat hold path runs through that branch (why the model gives it
  less delay was not traced); a cone
  script that maps input ports to the port buffer's output gave 77.5 ps of
  register skew against the own limit of 60 ps and was not released (hand-off
  report record of the ECO).
- The control mutant that survives in 1.0 survives in the ECO too. It
  changes the design only at byte 2\ :sup:`32` - 1 of a body, which only a
  body outside the specification reaches.
- The match limit's bench cases leave the stalled output past the output
  queue, the 256-entry list cut, the settings' reset window and the wrap of
  ``MATCHES_DROPPED`` unrun (design review, E-2, E-5, E-6).
- The ECO's register skew (55.4 ps at SS) is 4.6 ps inside the own limit.
- The open items of release 1.0 below stand for 1.1 as well, except the
  timing models, which now cover shift mode and are checked arc by arc.

Release 1.0
===========

Release 1.0 of Corbina-PME is the block ``pme`` as built by ``make release``
from a clean checkout of commit ``46eadfc`` with an empty build folder (run
``rel3``). The release run gave SIGNOFF PASS under the release bars, and every
own check of the project passed on the routed layout. This document says what
is delivered, how the measured figures compare with the targets, what was run
and what was not, and which items remain open.

An earlier release run (``rel2``, commit ``4bec18e``) passed as well. Its
layout was superseded before hand-off by two changes: the decoder checks a
dynamic header's end-of-block code as zlib does (design review, D-5), and hold
is repaired after global routing with every memory clocked from the level
above the leaves (run record of the hold buffers).

Delivered
---------

``make release`` (or ``make handoff`` on a finished layout) writes the views
into ``build/handoff/`` and the reports into ``build/handoff/reports/``.
The hand-off document describes each one.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - GDS, abstract LEF, routed netlist for timing and for LVS
     - ``pme.gds``, ``pme.lef``, ``pme.v``, ``pme_physical.v``
   * - Timing models at SS, TT and FF, parasitics at SS and FF, constraints
     - ``pme_ss.lib``, ``pme_tt.lib``, ``pme_ff.lib``, ``pme_ss.spef``,
       ``pme_ff.spef``, ``pme.sdc``
   * - Scan chains in order
     - ``pme_scan_chains.txt``
   * - Timing, port, clock, power and drop reports, and the view checks
     - ``reports/``, with excerpts in the hand-off report record
   * - Grid scripts
     - ``flow/pdn.tcl`` and ``flow/bumps.tcl``, with the settings in
       ``flow/config.mk``
   * - Peak workload definition
     - Specification, Peak workload
   * - Where the worst drop sits
     - Hand-off views, Static IR drop
   * - Notes for integration
     - Integration notes

Figures against the targets
---------------------------

The figures are those of the release run ``rel3``, which rebuilt the layout
of run ``full6`` (``make signoff`` at commit ``663358b``) and repeated its
figures. The run records give the reports' lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Clock at SS (0.63 V, 100 C)
     - 1.1 GHz (0.909 ns)
     - setup +28.7 ps in func and shift
   * - Hold at SS and FF
     - no violation
     - +12.6 ps
   * - Scan rate on the peak workload
     - at least 99%
     - 99.39%
   * - Longest unmarked copy
     - at most 70 cycles
     - 44 on the unmarked case, 69 with the longest heads
   * - Static drop at the workload's power
     - 2.4% per rail
     - 0.84% VDD, 0.90% VSS
   * - Power on the peak workload
     - recorded
     - 61.9 mW (estimate: memories at the specification's figures)
   * - Cells
     - at most 100,000, planned 50,000
     - 51,232 synthesized, 59,311 logic cells routed
   * - Outline and utilization
     - 3:2 at 53%, die 57,500 to 57,560 um2
     - core 288.36 x 192.24 um, die 57,529 um2, 52.2%
   * - SLVT share
     - at most 32% of cells
     - 9.9% of the routed logic cells
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30, 19 of 20
   * - Coverage
     - 90% of lines and branches
     - 97.7% and 96.6%

What was run
------------

The release run built the RTL to GDS and ran every sign-off check: the
testbench on the RTL and on both netlists, coverage, mutants, equivalence,
the RTL check, structure, crossings, placement, macros, the grid, routing,
power, static drop, DRC, LVS, timing at SS, TT and FF in both modes, clocks,
electrical limits, constraints, exceptions and the goals. It then ran the
project's own checks on the routed layout: the equivalence job against the
RTL with strict unknowns, the scan shift through all 16 chains, the BIST
against injected faults in each of the ten memories, the four-state check
after reset, the Vt mix, the floorplan and scan targets on the routed DEF,
the clock report at SS and FF, and the hand-off views with their reports and
checks. ``make ci`` passed on commit ``46eadfc`` in 12 minutes.

What was not run
----------------

- The design rule deck checks 120 of the die's 600 windows in a run. The
  release run and run ``full6`` drew the same windows, and two more draws on the
  same layout (``--seed 2`` and ``--seed 3``) passed too. The other windows were not checked.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- The memories are black boxes with a typical timing view. Every path through
  them, their power and the drop they cause are estimates.
- Scan shift and BIST fault simulations run at zero delay. No ATPG was run.
- The dynamic drop and the package were not analysed.

Open items
----------

- One control mutant survives. Sign-off plants it in the head length register
  of the current copy alone, which changes the design only at byte
  2\ :sup:`32` - 1 of a body. No bench run reaches it, and it is not
  equivalent to the design.
- The own equivalence job's proof gives no verdict on a single-gate fault
  deep in the decoder. The two bench cases that the job simulates first catch
  that fault.
- Sign-off's RTL check holds 25 of 37,643 compare points (decoder
  code-length counters) to 20,000 random cycles instead of a proof.
- The timing models describe functional mode only. Their scan output arcs
  were up to 157 ps short on an earlier layout and are not checked. Take
  shift timing from the netlist and parasitics.
- 688 hold buffers sit on paths that meet the hold margin in the routed
  timing without them (run record of the hold buffers).
