Limit-hit flag by metal alone (release 1.4)
===========================================

Release 1.4 adds ``STATUS.LIMIT_HIT`` (interface specification, Match limit)
to the routed release 1.3 layout (``g1200s``) by metal alone. The stage takes
a copy of the routed database, connects one spare scan flip-flop and one
spare OA21 to existing nets and routes the touched nets again. Every cell of
1.3 keeps its place and master, fill and taps included.

The change
----------

The RTL change (``eco/limit_hit.patch``) is a register on the dropped
counter's gated clock, cleared by the counter's load and set in every other
cycle of that clock, which runs only on a load or a drop, and one more term
in the STATUS read. On the base netlist this needs no logic in front of the
register: the net ``u_axil_slave._0629_`` (core reset released and no
counter clear, the counter's load inverted) is its next state. Its output
QN is the flag inverted, which the OA21 takes with the STATUS select
inverted (``u_axil_slave._0746_``, an OR4 that is low when STATUS is
addressed) and gates into the read term of bit 6 (``u_axil_slave._0889_``,
low when another register's bit 6 is 1). The OA21 output replaces that term
at ``u_axil_slave._2580_/C2``, whose output is the complement of the bit's
new read value.

.. list-table::
   :header-rows: 1

   * - Spare
     - Role
     - Pins
   * - Scan flip-flop (SDFHx1)
     - limit-hit register
     - D on ``u_axil_slave._0629_``, CLK on a leaf of the dropped counter's
       gated clock, SE on the nearest ``scan_en`` leaf, SI and QN in a chain
       of 749 flops, QN on the new net ``eco2_limit_hit_n``
   * - OA21x2
     - STATUS bit 6 read term
     - A1 ``u_axil_slave._0746_``, A2 ``eco2_limit_hit_n``, B
       ``u_axil_slave._0889_``, Y on the new net ``eco2_status_6_n`` to
       ``u_axil_slave._2580_/C2``

Targets
-------

The targets were set before the stage first ran on the routed base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Cells added, removed, resized and moved
     - 0 each
   * - Nets rerouted (frozen check)
     - 20 at most
   * - Slack in func and shift at every corner
     - Not negative, and no move of more than 2 ps from 1.3 left unexplained
   * - Register skew at SS with the new sink
     - Within the own limit of 55 ps
   * - Equivalence of the changed netlist with the resynthesis
     - Proved before any wire is drawn
   * - Every sign-off check
     - SIGNOFF PASS

The bound on rerouted nets follows from what the stage touches. Eight nets
change their pins: the load term, the clock leaf, the scan enable leaf, the
output net of the chain link's first flop, the STATUS select, the read term
and the two groups' tie nets. Two nets are new: the flop's output and the
gate's output. That makes 10 nets, and one moved neighbour is allowed for
each, as in the metal-only trial of release 1.3, which gives 20.

Netlist first
-------------

``make eco2-synth`` resynthesizes the 1.4 sources with the grade's settings
(``constraints/pme_g1200_func.sdc``); the new register comes out as
``u_axil_slave.limit_hit_q$_SDFF_PP0_``. The net choice above was read from
the base netlist's cones of the STATUS read (bit 5, whose
``STATUS.CORE_RESET`` term pairs ``core_rst_n`` with the select) and of the
dropped counter (whose clock gate's enable is the load term or a drop).
``make eco2-edit`` makes the connections on a copy of the routed database
and writes the changed netlist, and ``make eco2-edit-check`` proved it equal
to the resynthesis, register by register, before any wire was drawn::

   eco check: spare_g029_sdf0 compared as u_axil_slave.limit_hit_q$_SDFF_PP0_
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register,
     assuming inputs held at constants: scan_en=0
   eco check: PASS

``make eco2-edit-fault`` runs the same proof with the OR-AND gate's A1 moved
from the STATUS select onto the flag, which would show the flag in bit 6 of
every register, and it fails (``NOT-EQUIVALENT``, one point differs). Without
the name of the register that the spare flop holds, the proof gave no
answer, since it pairs registers by name.

Spares
------

The flop and the gate were picked together: each group's first free flop
within 35 um of a leaf of the dropped counter's gated clock, the load term,
a ``scan_en`` leaf and a link of a chain of 749 flops, and each group's OA21
within 35 um of the STATUS select, the read term and its load, as a pair
with the least wire, the flop's output to the gate included. A pair from one
group pays a reach, so that no group loses two kinds where another pair is in
reach. Eight flops and two OA21 cells were in reach; both OA21 cells lie in
the loop channel, 31.6 and 33.8 um from the nearest pin of the STATUS
select.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group, place
     - Distance to the nearest pin of each net
   * - ``spare_g029_sdf0``
     - 029 (loop channel), (206.8, 50.4) um
     - clock leaf 2.8 um, load term ``u_axil_slave._0629_`` 6.5 um, scan
       enable ``scan_en_leaf_9_672_out`` 2.8 um, chain link 3.9 um
   * - ``spare_g051_oa0``
     - 051 (loop channel), (210.5, 50.4) um
     - STATUS select 33.8 um, read term 24.1 um, its load 24.1 um, flop
       3.7 um

Groups 029 and 051 keep every other kind. The spare check of the routed
change (``make eco2-spare-check``) finds 52 of 53 groups with an OA21 and 97
of 98 flops left, and every kind still within 35 um of every logic cell in
every region (29.7 um at worst, as on the base).

Clock
-----

The flop takes ``clknet_leaf_1_u_axil_slave__0325_``, the leaf of the dropped
counter's gated clock with the fewest sinks (8 of 32), whose insertion lies
at the register mean. ``make eco2-clock`` reports the leaf and the whole tree
on the change and on the base:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Leaf sinks
     - 8
     - 9
   * - Leaf insertion at SS (min to max, mean)
     - 391.3 to 392.3 ps, 391.9 ps
     - 392.0 to 393.2 ps, 392.7 ps
   * - Leaf insertion at FF
     - 216.4 to 217.5 ps, 217.1 ps
     - 216.8 to 218.0 ps, 217.5 ps
   * - Register skew at SS and FF (own limit 55 ps)
     - 51.1 and 34.2 ps
     - 51.1 and 34.2 ps
   * - Register mean at SS and FF
     - 393.1 and 215.5 ps
     - 393.1 and 215.5 ps

Scan
----

The flop joins chain 9 between ``u_axil_slave.g_counter[1].count_q[11]`` and
``u_axil_slave.g_counter[1].count_q[10]``, two neighbouring flops of
``clk`` 3.9 um away, with its scan enable from the nearest ``scan_en`` leaf.
Chain 9 grows from 749 to 750 flops, so the 16 chains keep 749 to 750, and
the stage writes the chain record again. The first run of the stage wrote
the record without the flop, because odb's names and the record's carried
their escapes differently; the scan shift check failed on chain 9 ("differs
from the stitch record at stage 167"), and the stage now compares the names
without escapes and stops when the chain's length is not one more than the
base's. The wires were the same in both runs (DEF sha256
``0facf8c370c931cd``).

Stage
-----

``make eco2-layout`` (``eco2/stage.tcl`` and ``eco2/connect.tcl``, started from
the metal-only trial's stage) clears and restores the do-not-touch flags of
the spares and tie nets that it rewires, connects the pins, removes the
wires of every net whose pins changed and routes those nets again by an
incremental global route and a detailed route that cures antennas by metal
alone. It runs no repair::

   eco2: route: 10 nets touched, wires cleared on 8
   [INFO DRT-0199]   Number of violations = 0.
   eco2: summary: 0 cells added, 0 removed, 0 resized, 0 moved, 10 nets touched

Masks
-----

``make eco2-masks`` compared the 1.3 and 1.4 GDS. Only routing layers
changed, no cell instance or cell definition differs, and every device,
well, implant and cell layer (well, fin, gate, gate cut, active, N and P
select, LIG, LISD, V0) is unchanged, as are the pin and label layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in 1.3
     - Shapes in 1.4
     - Added
     - Removed
   * - M1
     - 1,371,949
     - 1,371,949
     - 22
     - 22
   * - V1
     - 3,730,950
     - 3,730,950
     - 22
     - 22
   * - M2
     - 909,898
     - 909,913
     - 108
     - 93
   * - V2
     - 344,860
     - 344,874
     - 40
     - 26
   * - M3
     - 676,926
     - 676,962
     - 102
     - 66
   * - V3
     - 147,635
     - 147,645
     - 22
     - 12
   * - M4
     - 300,575
     - 300,608
     - 62
     - 29
   * - V4
     - 111,240
     - 111,251
     - 17
     - 6
   * - M5
     - 170,567
     - 170,588
     - 41
     - 20
   * - V5
     - 31,450
     - 31,452
     - 6
     - 4
   * - M6
     - 69,811
     - 69,816
     - 12
     - 7
   * - V6
     - 70,196
     - 70,198
     - 2
     - 0
   * - M7
     - 29,468
     - 29,471
     - 3
     - 0

The mask list of the change is therefore M1 to M7 and V1 to V6, thirteen
layers. The long wires of the STATUS select and the read term (24 to 34 um
across the loop channel) took M5 to M7.

Bench check on the old function
-------------------------------

``make eco2-bench-on-1.1`` runs the 1.4 bench on the 1.1 RTL, the function of
releases 1.1 to 1.3. The three runs that hold LIMIT_HIT checks fail on their
first such check, and the other nine pass::

   run/test=registers fail BENCH FAIL body of N > L: LIMIT_HIT reads 0 after MATCHES_DROPPED read 8
   run/test=core_reset fail BENCH FAIL LIMIT_HIT once drops are counted: LIMIT_HIT reads 0, expected 1 (STATUS 00000003)
   run/test=cfg_reset fail BENCH FAIL LIMIT_HIT before the configuration reset: LIMIT_HIT reads 0, expected 1 (STATUS 00000003)

A run stops at its first failure. In a copy of the bench with those failures
made non-fatal, built outside the repository, every other check of the three
runs passed on the 1.1 RTL (27, 62 and 4 LIMIT_HIT checks missed).

Sign-off
--------

Sign-off run ``eco2-s1`` (``signoff run signoff/pme_eco2.toml --record``, on
the layout above) gave SIGNOFF PASS and wrote the rows of ``pme_eco2`` in
``runs/signoff.csv``. Release run ``rel9`` rebuilt the same layout (DEF
sha256 ``0facf8c370c931cd``) and judged it again under the release bars,
lock and record included::

   PASS  frozen       5 of 5 items passed      (base_layers, ports, pins, pin_order, outline: 0 changes each)
   PASS  goals        10 of 10 items passed    (cells added, removed, resized, moved 0 at most 0; nets_rerouted 10 at most 20)
   PASS  faults       3 of 3 items passed      (limit_hit_current, limit_hit_drop_wins, limit_hit_reset_kept caught by the bench)
   PASS  mutants      2 of 2 items passed      (30 of 30, 19 of 20; control survivor 106 as in every release)
   PASS  coverage     3 of 3 items passed      (lines 97.7%, branches 96.8%)
   PASS  drc          3 of 3 items passed      (120 of the die's 600 windows)
   SIGNOFF PASS pme_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Each fault of the new logic fails the bench on its first wrong read:

- ``limit_hit_current`` (the flag follows only the current drop): the
  registers run, "body of N > L: LIMIT_HIT reads 0 after MATCHES_DROPPED
  read 8".
- ``limit_hit_drop_wins`` (a drop wins over the clear): the registers run,
  "LIMIT_HIT after swept clear 5 with MATCHES_DROPPED at 0: LIMIT_HIT reads
  1, expected 0".
- ``limit_hit_reset_kept`` (a core reset leaves it set): the core_reset
  run, "LIMIT_HIT reads 1 in STATUS read 2 of a core reset".

Slack beside release 1.3
------------------------

``make eco2-signoff-slack`` reads sign-off's 42 slack items (check, mode
and corner) of the base's run and of the change's run, both from release run
``rel9``. Two moved by more than 2 ps; every other item moved by 1.1 ps at
most, and the worst setup (+10.2 ps, func at SS) and hold (+7.6 ps against
+7.7 ps, shift at SS) are those of 1.3:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 (ps)
     - 1.4 (ps)
     - Path
   * - setup, func, SS
     - +10.2
     - +10.2
     - symbol table macro to a token queue clock gate
   * - hold, shift, SS
     - +7.7
     - +7.6
     - ``s_axil_awaddr[1]`` to ``u_axil_slave.awaddr_q[1]``
   * - output_setup, func, SS
     - +91.0
     - +87.0 (-4.0)
     - ``core_rst_stage_n[1]`` to ``m_axis_tvalid``
   * - output_hold, func, SS
     - +134.7
     - +130.8 (-3.8)
     - ``u_match_reporter.output_end_q`` to ``m_axis_tuser``

Both moves are on output ports, whose budgets sign-off counts from the
``clk`` register nearest the mean clock arrival (``-reference_pin`` in its
effective constraints). The new flop is a sink of ``clk``, so the mean
moves and another register becomes the reference in every mode and corner
(``make eco2-reference``): at func, SS it was
``u_match_reporter.g_fifo_slot[2].slot_q[32]`` on 1.3 and is
``u_inflate.cl_length[4][2]`` on 1.4. In the 1.4 layout's SS timing, read
in an interactive session and not by a committed target, the two
registers' mid arrivals are equal (about 380.7 ps), but the new one's early
and late arrivals lie 3.9 ps further apart each way (348.05 and 413.33 ps
against 351.96 and 409.44 ps),
and output setup counts from the late arrival and output hold from the
early one, so both budgets tighten by about 3.9 ps. No wire of those paths
changed. The trial of release 1.3 showed the same effect (about 3.7 ps).

Power and drop
--------------

Power on the peak workload is 65.65 mW on both, and the worst static drop
0.924% on VDD and 0.971% on VSS on both (sign-off's ir check and the
hand-off's drop report), since the flop switches only on a drop or a clear.

Own checks on the routed change
-------------------------------

Release run ``rel9`` ran every own check on the routed change, each PASS:
equivalence of the routed netlist with the 1.4 RTL (the spare flop named as
the RTL's register), the scan shift of 16 chains with chain 9 at 750 flops
and the other 97 spare flops set apart, BIST on the final netlist (23 tests,
each macro flagged), the four-state check, the Vt mix (SLVT 15.9% of 62,879 logic cells,
spares counted), the floorplan and scan targets, the clock report (11,610
register sinks of ``clk``, skew 51.1 ps at SS), the hold buffers by class
(2,860 as on 1.3), the hand-off with its abstract check (equal to 1.3's line
for line), the timing models against 1.3's (largest difference 8.42 ps at
``s_axil_wdata[22]``, within the own limit of 10 ps), the arc checks and the
spare list check (861 rows, 2 in use), the spare check of the change, the
mask list, the slack at the changed pins and the ECO note.

The hand-off's own timing report shows -2.4 ps of hold at FF on one
``cfg_clk`` endpoint, where sign-off finds none; 1.3 showed the same gap
(open item of the grade, hand-off reports of the base).

Spare field after the change
----------------------------

``make eco2-spare-check`` reads the list of used spares that the stage
writes. Both pass as listed; every other spare is tied as on the base, and
the place and master of every spare and base cell equal 1.3's. The field
left keeps every kind within 35 um of every logic cell in every region
(29.7 um at worst): group 051 no longer has an OA21 and group 029 has one
scan flop fewer, and in both regions around them another group's cell of
that kind lies within reach. ``make spare-used-faults-placed`` shows the
check failing on a used spare missing from the list and on a listed spare
left tied.

Design rule check windows
-------------------------

Sign-off's design rule check runs the deck on 120 of the die's 600 windows
(a grid of 30 x 20 windows of 9.756 x 9.828 um) in each draw.
``make eco2-drc-windows`` places the 762 shapes that the mask list found
added or removed on that grid and names the draws that checked each window
that holds one. The changed shapes lie in 12 windows, columns 20 and 21 and
rows 3 to 8, the loop channel's stretch between the two spares and the
configuration slave. Two draws on the layout of release run ``rel9`` passed:
the release's own sign-off run and a further draw with ``--seed 2``
(run ``eco2-drc2``, ``--only drc``, 96,010 markers in 16 stock rules, none
judged)::

   drc windows:  20,3     195.12-204.88    29.48-39.31    ...  pme_eco2_drc2
   drc windows:  21,3     204.88-214.63    29.48-39.31    ...  not yet
   drc windows:  20,4     195.12-204.88    39.31-49.14    ...  not yet
   drc windows:  21,4     204.88-214.63    39.31-49.14    ...  pme_eco2_drc2
   drc windows:  20,5     195.12-204.88    49.14-58.97    ...  not yet
   drc windows:  21,5     204.88-214.63    49.14-58.97    ...  pme_eco2_drc2
   drc windows:  20,6     195.12-204.88    58.97-68.80    ...  pme_eco2
   drc windows:  21,6     204.88-214.63    58.97-68.80    ...  pme_eco2, pme_eco2_drc2
   drc windows:  20,7     195.12-204.88    68.80-78.62    ...  not yet
   drc windows:  21,7     204.88-214.63    68.80-78.62    ...  pme_eco2, pme_eco2_drc2
   drc windows:  20,8     195.12-204.88    78.62-88.45    ...  pme_eco2
   drc windows:  21,8     204.88-214.63    78.62-88.45    ...  pme_eco2_drc2
   drc windows: 8 of 12 windows with changed shapes checked, 4 left

Four windows with changed shapes were left by those two draws: (21, 3),
(20, 4), (20, 5) and (20, 7). A draw cuts its windows before the deck runs,
so the windows of further seeds were read from their cut files: seed 5
draws (20, 4) and (21, 3), and seed 10 draws (20, 5) and (20, 7). Both were
then run whole on the same layout (runs ``eco2-drc5`` and ``eco2-drc10``,
``--only drc``, 23 and 22 minutes on seven cores each, side by side) and
passed, and ``make eco2-drc-windows`` over the four draws gives::

   drc windows: 762 changed shapes lie in 12 windows
   drc windows:  21,3 ...  pme_eco2_drc5
   drc windows:  20,4 ...  pme_eco2_drc5
   drc windows:  20,5 ...  pme_eco2_drc10
   drc windows:  20,7 ...  pme_eco2_drc10
   drc windows: 12 of 12 windows with changed shapes checked, 0 left

Every window that holds a changed wire has been checked by at least one
passing draw. The four draws together checked at most 480 of the die's 600
windows; the rest of the die was checked by the draws of release 1.3 only
where they fell, since its wires did not change.
