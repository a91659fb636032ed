1.2 GHz grade with spare cells
==============================

The base for metal-only changes is the grade's synthesis laid out again with
the spare field of the specification (Release 1.3: spare cells). Its settings
are those of the grade with the spare step after global placement
(``flow/config_g1200s.mk``, ``spare/spares.tcl``), and its sign-off
configuration is ``pme_g1200s``. The settings file is a whole copy of the
grade's with the spare and tree settings added, for the reason the grade's
is a copy of 1.0's: the layout's stage keys read the sections of one
settings file, and ``flow/config_g1200.mk`` stays as the grade built it. The
plan's figures were derived from the grade's routed layout before the first
layout of the base, and the plan was committed while that layout ran.

Attempt a1: the grade's settings with the spare step
----------------------------------------------------

The hook placed 53 groups (45 full groups from the 32 um grid, 8 channel
groups), 861 cells of which 98 flip-flops, 105.9 um\ :sup:`2`. Placement and
legalization left every spare where the hook put it, with no placement
violation. The tree builder ran through, and ``RSZ-9918`` reported the 53
tie-low cells as constant outputs that it left alone, as planned.

The layout did not meet timing. The flow's own slack was -45.7 ps at global
route and -43.4 ps after routing, against -0.1 and +0.5 ps for the grade,
and the clock report failed: the Huffman macro was clocked 55.6 ps after the
register mean at SS, over the limit of 55 ps.

The cause was the memories' clock twins. Each memory's clock pin hangs on a
twin of the nearest buffer one level above the leaves, and the twin copies
that buffer's master unless the pin is more than 30 um away. The spares
moved the placement a little, the tree came out differently, and the
Huffman macro's nearest buffer was now a two-fold ``BUFx2``. Its twin drove
the macro's pin and wire (28 fF) in 120 ps, so the macro launched late into
the decoder's token queue, whose clock gate enable failed by 43 ps. In the
grade the same twin was a ``BUFx5``. Two other twins came out as ``BUFx2``
and ``BUFx3`` as well (automaton 1, window bank 2), 39 and 49 ps late.

Attempt a2: a floor drive for the clock twins
---------------------------------------------

The base sets ``PME_MACRO_TWIN_FLOOR = BUFx4f``: a twin of a weaker buffer
becomes a ``BUFx4f`` of the same flavor. The tree script reads the variable
only where it is set, so 1.0, the ECO and the grade build as before (their
databases are compared in the release run). Placement did not change, since
the floor acts after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Grade (run ``rel6``)
     - a1
     - a2
   * - Placement, after repair (setup WNS)
     - +6.6 ps
     - +8.5 ps
     - +8.5 ps
   * - Clock tree, after repair
     - -1.0 ps
     - not kept (a2 rewrote the log)
     - -15.7 ps
   * - Global route, after repair
     - -0.1 ps
     - -45.7 ps
     - -5.7 ps
   * - Detailed route, the flow's final
     - +0.5 ps
     - -43.4 ps
     - +2.8 ps
   * - Huffman macro against the register mean, SS
     - -13.6 ps
     - +55.6 ps
     - +11.9 ps
   * - Memories against the register mean, SS
     - -27.9 to +2.5 ps
     - -28.6 to +55.6 ps
     - -28.3 to +35.8 ps
   * - Register skew, SS and FF
     - 45.7, 24.7 ps
     - 50.3 ps at SS
     - 51.1, 34.2 ps

At global route the last pass left one gcell edge over the adjusted
capacity with free tracks, and no edge short of tracks, as in the grade. The
detailed route ended with no violation. The own script's worst setup
endpoints of the routed layout by class (``make spare-paths
LAYOUT_STAGE=6_final``)::

   max paths at slow: 53 endpoints with slack under 20 ps
     u_inflate -> u_inflate             19 endpoints, worst      2.8 ps
     u_mark_bitmap -> u_mark_bitmap      1 endpoints, worst      5.7 ps
     u_copy_engine -> u_copy_engine      7 endpoints, worst      8.1 ps
     u_window -> u_copy_engine           4 endpoints, worst     10.6 ps
     u_scanner -> u_scanner              8 endpoints, worst     12.6 ps

The decoder's path from the Huffman macro to the token queue's clock gates
still limits the layout, as in the grade. The own script's hold at FF is
-2.2 ps on four AXI4-Lite inputs into ``u_axil_slave.awaddr_q``, on its
reading of the constraints with both corners loaded (-4.2 ps in the grade);
sign-off, one corner at a time, finds hold met (below). ``--only slack`` on
a2 gave setup +10.2 ps and hold +7.7 ps.

Spares
~~~~~~

``make spare-field-check SPARE_ROUTED=1`` passed on the placed and the routed
DEF: 53 complete groups, every input on its tie net, every output open, no
spare on a chain or clock net, none in the keep-out or a halo (3.22 um to the
nearest macro at least), and all 861 spares with the same place, orientation
and master in both DEFs. The reach by region, routed::

   region                 x (um)                        cells   worst   mean beyond
   west band              0 to 52.16                    20971   29.70  13.10      0
   copy channel           85.41 to 130.41, y < 170.74   14648   28.08  11.21      0
   window block rest      52.16 to 163.66, top rows         4   17.28  15.52      0
   scanner and reporter   above 163.66                  21242   29.70  12.95      0
   loop channel           197.01 to 217.01, y < 86.16    5153   21.60   8.75      0
   all                    0 to 292.68, the die          62018   29.70  12.24      0

The grid's points already fall into the copy channel (one column moved off
window bank 0 and one in the channel), so that channel holds 10 full groups
beside its 5 channel groups. The spares are 1.39% of the 62,018 routed
logic cells and 1.12% of their area (9,426.8 um\ :sup:`2`). The spare check
gives a utilization of 52.83% with the spares and 52.64% without them.

Each group's reach rests on its single ``ao``, ``oa``, ``xor``, ``xnor`` and
``sel`` cells. Once a change has used one of them, its reach around that
group is that of the field without the group: without group 000 the worst
cell lies 61.6 um from a complete group (281 cells beyond 35 um), without
group 002 or 003, 42 to 43 um. The west edge rests on groups 000 to 003.

Hold buffers, clock and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-hold LAYOUT_STAGE=6_final``: 2,860 hold buffers (232.4
um\ :sup:`2`), 583 of them on paths that meet the margin without them,
against 2,226 (453) in the grade. The memory inputs carry 1,163 (1,029 in
the grade), since banks 2 and 3 are clocked 30 to 36 ps after the register
mean at SS, later than in the grade::

   cause                 chains  buffers   area um2 met 0 ps
   leaf skew                326      409       32.9      344
   macro clock tap          497     1163       97.4      356
   skew and margin          116      613       50.5        0
   repair margin             80       86        6.6       86
   short path                 1        6        0.5        0
   met without buffers      354      583       44.6      583

``make spare-clock LAYOUT_STAGE=6_final`` passed at SS and FF with 98 unused
spare flops set apart: register skew 51.1 and 34.2 ps, memories -28.3 to
+35.8 ps from the register mean at SS, against 55 ps. ``make spare-check
LAYOUT_STAGE=6_final`` passed: utilization 52.8%, 315 pins at the places of
the routed 1.1 DEF, 16 chains of 749 or 750 flops, full scan with 98 unused
spare flops set apart.

Picture
~~~~~~~

.. image:: g1200s_a2_layout.png

Each blue square marks a spare group.

Sign-off
~~~~~~~~

Run ``g1200s-s1`` (``signoff run signoff/pme_g1200s.toml --record -j 8`` on
the routed layout of a2, database sha256 ``4949e07ecfa055c2``) gave SIGNOFF
PASS with 29 checks passed and wrote the base's rows of
``runs/signoff.csv``; antenna, rebuilt, levels and faults do not apply, and
record had nothing to compare yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (``g1200-s1``)
     - Base with spares (``g1200s-s1``)
   * - Setup slack, worst (``func`` at SS)
     - +6.3 ps
     - +10.2 ps
   * - Hold slack, worst
     - +0.47 ps (``shift`` at SS)
     - +7.7 ps (``shift`` at SS), +8.2 ps (``func`` at FF)
   * - Power on the peak workload
     - 65.76 mW
     - 65.65 mW
   * - Leakage
     - 1.398 mW
     - 1.415 mW
   * - Drop, VDD and VSS
     - 0.92%, 0.96%
     - 0.92%, 0.97%
   * - Utilization
     - 52.5%
     - 52.8%
   * - Wire length
     - 610,961 um
     - 611,214 um
   * - Synthesized cells, timed endpoints
     - 51,819, 51,747
     - 51,819, 51,747

Equivalence with the grade's synthesis and the RTL check passed with the 861
unconnected spares in the routed netlist; the RTL check rests 29 of 38,006
compare points on random cycles (28 of 38,005 in the grade). The spares add
no timed endpoint, since their inputs are constant. Their leakage, summed
over the 861 instances in the router's power report at SS with the spares'
inputs at their tied values, is 9.1 uW; sign-off's leakage of the whole
block is 17 uW above the grade's, the rest coming from the 634 more hold
buffers. At 1.25 times the power the drop is 1.16% (VDD) and 1.21% (VSS),
which leaves the chip 3% less 1.21%, or 1.79%, from the package to the
landings (1.80% with the grade). DRC (120 of 600 windows, as the deck
samples), LVS, routing, grid, frozen (ports, pins, pin order and outline
against the routed 1.1 DEF) and the period goal passed.

Own checks
~~~~~~~~~~

``make spare-final-checks`` on the layout of a2 and run ``g1200s-s1``
passed every step: equivalence of the routed netlist with the 1.1 RTL
(52 s), scan shift of 16 chains with 98 unused spare flops set apart, BIST
against injected faults, the four-state check, the Vt mix (SLVT 15.9% of
62,879 logic cells with the spares counted, against 13.0% in the grade, since
the flow's repair swapped more cells to SLVT on the way to +2.8 ps), the
floorplan check, the clock report, the hand-off with its abstract check
(equal to 1.1's) and spare list check, and the spare check on both DEFs.
``make spare-untied`` and ``make spare-faults`` failed each faulty copy for
its own reason (``tests/README.rst``, Spare check).
