First whole sign-off run
========================

The first whole sign-off run (``full1``) judged the layout of run base3 with
the RTL and testbench of commit ``a7d5325``. It took 40 minutes with eight
cores. Every group passed except the design rule check.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed, 2318 s
         fail rule/M9.W.5: 12 of 'Max. width of M9 : 2000nm' at (25.00, 125.00)
         in pme, (125.00, 75.00) in pme, (25.00, 75.00) in pme and 9 more
   SIGNOFF FAIL pme (not signed off): 27 passed; failed: drc

Each marker sits at the centre of a bump landing. The grid script drew every
landing as a solid 16 x 16 um square of M9 of its own net, and M9 may be at
most 2 um wide. The deck ran on 120 of the die's 600 windows, so the 12
markers are the landings it happened to sample.

The landing is now left as the three or four straps of its net that cross it
(1.5 um wide), with the other net's straps and vias cut 1 um clear of it as
before. Each landing still holds metal of its own net only, and no grid metal
crosses the sensor's landing. The feed points that sign-off uses for the drop
were already on those straps, so the drop analysis is unchanged in method.

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
   * - Setup slack, SS (ps)
     - +27.6
   * - Hold slack, FF (ps)
     - +6.1
   * - Static drop, VDD and VSS
     - 0.83% and 0.78%
   * - Power at the workload (mW)
     - 62.2
   * - Scan rate on the workload
     - 99.39%
   * - Longest unmarked copy (cycles)
     - 45
   * - Cells after synthesis
     - 52,438
   * - Cell area, routed (um2)
     - 9,810

The worst VDD drop lies at the pattern ID macro (x 282 um, y 135 um), next to
the keep-out whose bump feeds the sensor and not the grid. The worst VSS rise
lies at the odd bitmap macro (x 172 um, y 173 um).

Four mutants of the control draw survive (16 of 20 are caught, 14 needed):
a table write's effect on read data while ``rvalid`` is low, a one-cycle
later byte take after a scanner jump, the configuration reset's release in
test mode, and a head-length condition that is believed to be equivalent.
