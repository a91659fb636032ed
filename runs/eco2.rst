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
