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
