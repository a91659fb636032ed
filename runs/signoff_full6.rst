Sign-off after the decoder and hold repair changes
==================================================

Two whole runs of ``make signoff`` were made from empty build folders after
the decoder's set check changed (design review, D-5). Run ``full5`` took
commit ``671b3bf`` and run ``full6`` commit ``663358b``, whose only change to
the layout is the hold repair after global routing and the memory clock taps
(``hold_buffers.rst``). Each took about 51 minutes on eight cores. Run
``full6`` wrote ``runs/signoff.csv``.

Run full5
---------

Sign-off passed every check (setup +19.0 ps at SS, hold +14.0 ps at FF), and
the equivalence job, the scan shift, the BIST fault simulation, the
unknown-output check, the Vt mix and the floorplan check passed on the routed
layout. The own clock check failed, and the hand-off stopped at its clock
report::

   FAIL u_match_reporter.u_pattern_table.u_macro clocked -64.0 ps from the registers
   FAIL u_window.g_bank\[1\].u_sram.u_macro clocked -75.8 ps from the registers
   clock_report corner=slow result=FAIL failures=2

Both memories lay more than 60 um from their nearest buffer above the leaves,
so they took their clock one level higher. Commit ``663358b`` removed that
rule and moved hold repair after global routing.

Run full6
---------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 2389 s
         note: the deck ran on 120 of the die's 600 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2438 s
   SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   step           result  seconds
   synthesis      PASS         23
   layout         PASS        289
   signoff        PASS       2451
   equivalence    PASS         44
   scan-shift     PASS          7
   bist-fault     PASS         16
   xcheck         PASS          1
   vt-mix         PASS          2
   layout-check   PASS         24
   layout-clock   PASS         25
   handoff        FAIL        113

The hand-off failed at its arc check, which found the SS timing model 12.1 ps
fast on the late clock-to-output of ``s_axis_tready`` against a limit of 10
ps::

   late out   222 arcs, largest difference   +12.1 ps at s_axis_tready rise, 2 over the limit
   early out  222 arcs, largest difference   +13.0 ps at s_axis_tready rise, 2 over the limit

The model was right and the check was not. The model's output tables start
at the output pin's own capacitance (4.5 fF for ``s_axis_tready``), and a
timer adds that capacitance to the external load: with the model in a top
and 3 fF on the port, the timer gave the arc 688.5 ps at 7.55 fF against
688.0 ps in the block's own timing. The check had read the tables at the
3 fF alone, below their first index. Commit ``248e7ee`` reads them at the
load a timer sees, and ``make handoff`` then passed on the same layout, with
every output arc within 1.3 ps at SS and 0.6 ps at FF. A model with 25 ps
added to one arc still fails the check.

.. list-table::
   :header-rows: 1

   * - Figure
     - full4
     - full5
     - full6
   * - Synthesized cells
     - 51,530
     - 51,232
     - 51,232
   * - Setup slack, SS (ps)
     - +26.4
     - +19.0
     - +28.7
   * - Hold slack, FF (ps)
     - +12.4
     - +14.0
     - +12.6
   * - Hold buffers
     - 3,161
     - 2,452
     - 2,164
   * - Utilization, without fill and decap
     - 52.3%
     - not recorded
     - 52.2%
   * - SLVT share of logic cells
     - 6.5%
     - not recorded
     - 9.9%
   * - Power at the workload (mW)
     - 61.9
     - 61.9
     - 61.9
   * - Worst drop, VDD and VSS
     - 1.02%, 1.09%
     - not recorded, 0.90% at most
     - 0.84%, 0.90%
   * - Memory clocks against the register mean, SS (ps)
     - -51.0 to +39.7
     - -75.8 to -1.7
     - -46.1 to +20.3
   * - Control mutants caught
     - 19 of 20
     - 19 of 20
     - 19 of 20

The control mutant left (number 106) is the one of ``control_mutants.rst``.
The own checks on the routed layout of full6: the equivalence job proved the
routed netlist equal to the RTL with strict unknowns, 16 chains of 742
flip-flops shifted, each of the ten memories was flagged for each injected
fault with three clean runs, no control output was unknown after reset, SLVT
was 9.9% of 59,311 logic cells, the floorplan and scan targets held on the
routed DEF (52.2%), and the clock tree had 39.9 ps of register skew at SS and
29.7 ps at FF.

The design rule deck samples 120 of the die's 600 windows in each run. Run
``drc6`` ran the deck alone on the layout of full6 with ``--seed 2``
(``signoff run --only drc``, 37 minutes on four cores), which draws other
windows, and passed::

   PASS  drc          3 of 3 items passed, 2242 s
         note: the deck ran on 120 of the die's 600 windows; --seed draws others

Run ``drc6b`` drew a third set with ``--seed 3`` and passed as well::

   PASS  drc          3 of 3 items passed, 2209 s

So three draws of 120 windows were checked on this layout, and the rest of
the die was not.

Run full7
---------

Run ``full7`` is ``make signoff`` from an empty build folder at commit
``dc097f7``, which holds the fixed arc check. It rebuilt the layout of full6,
DEF for DEF, passed sign-off with the same figures (``runs/signoff.csv`` was
written again unchanged), and passed every own check, the hand-off included.
It took 48 minutes::

   SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   step           result  seconds
   synthesis      PASS         23
   layout         PASS        324
   signoff        PASS       2254
   equivalence    PASS         51
   scan-shift     PASS          9
   bist-fault     PASS         14
   xcheck         PASS          1
   vt-mix         PASS          1
   layout-check   PASS         31
   layout-clock   PASS         23
   handoff        PASS        126
   signoff: PASS
