1.2 GHz grade
=============

The grade implements the 1.1 sources (the 1.0 RTL with the match limit patch)
anew at 0.833 ns. It keeps the 1.1 abstract: the outline, every pin where the
routed 1.1 DEF has it, the bumps, the keep-out and the macros' places. Its
settings are those of 1.0 with three changes: the grade's netlist, its
constraints and the fixed pins (``flow/config_g1200.mk``). That file is a
whole copy of ``flow/config.mk`` with those changes, because the layout's
stage keys read the sections of one settings file, and ``flow/config.mk``
stays as 1.0 built it. Synthesis is the
1.0 script on the 1.1 sources against the grade's constraints
(``grade/grade.mk``), and the sign-off configuration is ``pme_g1200``.

Attempt a1: the 1.0 settings at 0.833 ns
----------------------------------------

What changed and why
~~~~~~~~~~~~~~~~~~~~

Nothing but what the grade needs: the period of 0.833 ns with the reset
bounds computed from it (833, 1,193 and 1,653 ps), ``cfg_clk`` at 1.666 ns,
and the pins read from the routed 1.1 DEF and fixed before I/O placement.
Macros, grid, tree settings, margins and utilization are those of 1.0. The
first layout was to show which classes of path fail at the new period before
any fix was chosen.

Synthesis
~~~~~~~~~

51,829 cells and 11,997 registers, against 51,898 and 11,997 for the 1.1
sources at 0.909 ns. The synthesis estimate (ideal clocks, wires by fan-out,
before any repair) gave -514.8 ps, against -500.5 ps at 0.909 ns; its worst
paths are the stream input ports, whose fan-out the placement repair buffers.
SLVT was 0.6% of the cells after synthesis.

Stage by stage
~~~~~~~~~~~~~~

Slack is the flow's own at each stage, at SS for setup and FF for hold, with
ideal clocks after placement, the tree and the placement's wires after the
tree, global-route wires after global routing, and extracted wires after
detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Failing setup endpoints
     - Hold WNS (ps)
     - Notes
   * - Placement, after repair
     - +6.6
     - 0
     - not timed
     - 452 endpoints failed before repair, 1,282 buffers inserted and
       14,522 cells given another threshold voltage
   * - Clock tree, after repair
     - +2.2
     - 0
     - -38.0
     - 766 endpoints failed before the repair; hold is repaired after global
       routing, as in 1.0 (142 buffers here)
   * - Global route, after repair
     - -0.1
     - 1 (``u_mark_bitmap.mark_ready``)
     - met
     - 2,157 hold buffers; 7 gcell edges over the adjusted capacity with
       free tracks, 1 after the last pass; no overflow
   * - Detailed route, final
     - +0.5
     - 0
     - met
     - no router violations; 61,516 logic cells, SLVT 13.0%

The layout took 7 minutes on four threads from synthesis to GDS.

Failing and near endpoints by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At global route a single endpoint failed, by 0.1 ps, so the near ones are
given as well. ``make grade-paths`` groups the endpoints with less than 20 ps
of slack by the units at their ends. The routed layout was timed with its
extracted wires. The global-route figures come from the placement's wire
estimate, since the script does not load the global route, and are the
pessimistic side of the flow's own figure (-0.1 ps).

.. list-table::
   :header-rows: 1

   * - Class (launch to capture)
     - Global route: endpoints, worst (ps)
     - Routed: endpoints, worst (ps)
   * - port to input aligner and copy engine (stream input)
     - 8, -42.6
     - 0 under 20 ps
   * - decoder to decoder (code length, table build)
     - 107, -26.0
     - 19, +5.6
   * - port to match reporter (``m_axis_tready``)
     - 3, -12.8
     - 2, +13.3
   * - port to configuration slave (AXI4-Lite)
     - 1, -1.8
     - 1, +2.7
   * - window to copy engine (source read)
     - 88, -1.5
     - 3, +18.3
   * - scanner to scanner (automaton step, fetch)
     - 32, +1.9
     - 11, +15.1
   * - mark bitmap to mark bitmap (range decision)
     - 3, +5.1
     - 9, +0.5
   * - copy engine to copy engine
     - 25, +8.8
     - 31, +4.3
   * - decoder to input aligner
     - 39, +10.8
     - 35, +11.9
   * - total of the endpoints under 20 ps
     - 364, -257.0 ps of negative slack
     - 113, none negative

Sign-off's figures for the routed layout are under Sign-off below.

Worst paths
~~~~~~~~~~~

Two classes hold the least setup slack in the routed layout. In sign-off
the worst runs from the Huffman symbol macro's read data through the
decoder's length and position adders (full adders and majority cells, nearly
all SLVT) into entry 0 of the decoder's token queue, +6.3 ps. The macro's
clock arrives at 390.8 ps at SS and the capturing flop's, through the queue
entry's clock gate, at 346.1 ps, so the path loses 45 ps to skew; it also
carries one hold buffer just before the flop. An earlier clock tap for the
Huffman macro, or a later leaf for the queue entry, is the layout fix if this
class has to gain margin. The next is in the
mark bitmap, +6.9 ps in sign-off. The own script's timing puts that one first,
at +0.5 ps.

The mark bitmap's path runs from the frontier
register ``frontier[20]`` to ``mark_ready``: 744 ps of data path in 25 cells
after the flip-flop, every one SLVT, launched through the frontier's clock
gate. ``mark_ready`` is computed from the next frontier (the frontier plus
one, or the end of the range being cleared), which is compared with the end
word of the range and with the last bit of a bitmap word: a 32-bit
increment, a 26-bit compare and the selects behind them in one cycle. Sizing
and threshold voltage have nothing left there, so this path limits the
grade. Closing it with margin calls for an RTL change in the mark bitmap:
keep the frontier plus one in a register beside the frontier, so that the
compares start from registers and not from an increment. That change is left
for a later job; the grade is built from the 1.1 sources unchanged.

The stream input paths, which failed at global route in the placement's
estimate, start at ports with a 0 ps input delay from the mean clock
arrival and reach the input aligner's registers through the port buffers;
with extracted wires they keep more than 20 ps. The decoder's paths are the
code length loop (specification, Timing budgets of the grade) and keep
5.6 ps.

Hold buffers
~~~~~~~~~~~~

``make grade-hold LAYOUT_STAGE=6_final`` breaks the 2,226 hold buffers
(178.7 um2, in 1,349 chains) of the routed layout down at FF with its
extracted wires, as ``runs/hold_buffers.rst`` does for 1.0 (2,164 buffers,
688 of them not needed in routed timing)::

   class                 chains  buffers   area um2 met 0 ps
   ports                    140      526       46.2        9
   into macros              601     1029       80.9     1009
   scan shift               241      257       19.6      238
   clk and cfg_clk           16       37        2.9       37
   functional clk           351      377       28.9      377

   cause                 chains  buffers   area um2 met 0 ps
   leaf skew                312      375       30.0      296
   macro clock tap          433      818       63.5      816
   skew and margin          108      468       41.3        0
   repair margin            104      105        7.8      105
   short path                 1        7        0.6        0
   met without buffers      391      453       35.5      453

   scan links: 11977, 10738 with both flops on one clock leaf net
   scan links with hold buffers: 241, 78 of them on one leaf net

453 buffers sit on paths that meet the hold margin in the routed timing
without them (688 in 1.0), and 105 on paths that meet 0 ps but not the margin
at any skew. The memory inputs carry the most, 1,029, as in 1.0, since the
memories need 50 ps of hold at their inputs and are clocked later than the
registers that feed them (macro clock tap, 818). The 468 under skew and
margin are mostly on input ports, whose 0 ps minimum input delay counts from
the mean arrival while the capturing flops lie later. The script's own
timing gives -4.2 ps of hold at FF, on its reading of the constraints with
both corners loaded; sign-off, one corner at a time, finds hold met.

Clock tree
~~~~~~~~~~

``make grade-clock LAYOUT_STAGE=6_final``: the registers of both clocks lie
between 368.5 and 414.1 ps at SS (skew 45.7 ps) and between 199.0 and
223.7 ps at FF (24.7 ps), against the grade's own limit of 55 ps
(specification, Clock skew of the grade). The memories lie 27.9 ps before to
2.5 ps after the register mean at SS, within the same limit.

Floorplan check
~~~~~~~~~~~~~~~

``make grade-check LAYOUT_STAGE=6_final`` passed: outline 3:2 at
288.36 x 192.24 um, utilization 52.5%, keep-out clear, 16 chains of 749 or
750 flip-flops, and all 315 pins at the layer, rectangle, place and order of
the routed 1.1 DEF. On a copy of the 1.1 DEF with ``clk`` moved by 0.192 um
the check failed (``pins kept``, 1 moved).

Picture
~~~~~~~

.. image:: g1200_a1_layout.png

The placement follows 1.0's: window banks in the middle, automaton macros to
the south-east, logic in the west band, the copy channel and the loop
channel.

Sign-off
~~~~~~~~

Run ``g1200-a1`` (``signoff run signoff/pme_g1200.toml -j 8`` into its own
folder, on the routed layout above, without ``--record``) passed 29 checks and
failed only ``record``, since the grade had no row in ``runs/signoff.csv``
yet: setup +6.3 ps (``func`` at SS), hold +0.47 ps (``shift`` at SS; +10.6 ps
in ``func`` at FF), power 65.76 mW on the peak workload, drop 0.92% (VDD) and
0.96% (VSS), 51,819 synthesized cells, utilization 52.5%, scan rate 99.39%,
longest unmarked copy 44 cycles, mutants 30 of 30 and 19 of 20, coverage
97.7% and 96.8%, frozen ports, pins, pin order and outline against the 1.1
DEF, DRC and LVS clean. Sign-off's worst setup endpoints at SS are the
decoder's token queue (``u_inflate.g_queue[0].data_q[28]``, +6.3 ps), the mark
bitmap's ``mark_ready`` (+6.9 ps, +0.5 ps in the own script's timing) and the
configuration slave's table read data (+7.7 ps). Its worst hold endpoint is
the AXI4-Lite input ``s_axil_awaddr[5]`` into ``u_axil_slave.awaddr_q[5]`` in
``shift`` at SS (+0.47 ps), a port path with a 0 ps minimum input delay.
Run ``g1200-s1`` judged the same layout with ``--record`` and wrote the
grade's rows of ``runs/signoff.csv``.

No attempt beyond a1 was needed: the first layout at 0.833 ns on the 1.0
settings met setup and hold in both modes after routing, in sign-off, with no
ECO. The margins are small, +6.3 ps of setup and +0.47 ps of hold in shift,
and the mark bitmap's path above is the one to widen first.
