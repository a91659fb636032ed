Sign-off of the rebuilt design
==============================

Run ``full4`` is ``make signoff`` at commit ``b36ce15``, started from an empty
build folder. It synthesized the RTL with the three changes after the freeze
(51,530 cells), laid it out with the scan chains stitched again after the
tree, the memories clocked one level above the leaves and every port buffer
at its pin, ran the whole sign-off with ``--record`` into
``build/signoff/pme``, and then the project's own checks on the routed
layout. It took 49 minutes on eight cores, 39 of them in sign-off.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 513 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  gatesim      24 of 24 items passed, 1924 s
   PASS  drc          5 of 5 items passed, 2310 s
         note: the deck ran on 120 of the die's 600 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2354 s
   SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   step           result  seconds
   synthesis      PASS         24
   layout         PASS        317
   signoff        PASS       2368
   equivalence    PASS         42
   scan-shift     PASS          8
   bist-fault     PASS         10
   xcheck         PASS          1
   vt-mix         PASS          1
   layout-check   PASS         23
   layout-clock   PASS         23
   handoff        PASS        143
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - full4
   * - Synthesized cells
     - 52,438
     - 51,530
   * - Setup slack, SS (ps)
     - +27.4
     - +26.4
   * - Hold slack, FF (ps)
     - +6.1
     - +12.4
   * - Hold buffers
     - 9,622
     - 3,161
   * - Utilization, without fill and decap
     - 53.3%
     - 52.3%
   * - Power at the workload (mW)
     - 62.2
     - 61.9
   * - Worst drop, VDD and VSS
     - 0.84%, 0.89%
     - 1.02%, 1.09%
   * - Control mutants caught
     - 16 of 20
     - 19 of 20
   * - ``unmarked_copy_cycles``
     - 45
     - 44

The one control mutant left (number 106 in this draw, 105 in full3's) is the
head length that cannot be reached short of a 4 GiB body
(``control_mutants.rst``). The worst drop moved from the memories to one
``BUFx24`` of the clock tree in the west band, whose current runs through the
M1 and M2 rails to the next strap. It is 1.38% below the limit on VDD and
1.31% on VSS. The hand-off document's IR note gives the places and causes.

The own checks passed on the routed layout: the equivalence job proved the
routed netlist equal to the RTL, 16 chains of 741 and 742 flip-flops shifted,
each of the ten memories was flagged for each injected fault with three clean
runs, no control output was unknown after reset, SLVT was 6.5% of 60,168
logic cells, the floorplan and scan targets held on the routed DEF (52.3%),
the clock tree had 48.2 ps of register skew at SS and 27.8 ps at FF, and the
hand-off views and reports were written and checked.

The design rule deck samples 120 of the die's 600 windows in each run. A
separate run of the deck alone with ``--seed 2`` (``signoff run --only drc``)
drew other windows on the same layout and also passed. The rest of the die
was not checked.
