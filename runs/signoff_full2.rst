Second whole sign-off run
=========================

Run ``full2`` judged the layout rebuilt with the bump landings left as their
net's straps (layout scripts of commit ``2613ad1``, RTL and testbench of commit
``a7d5325``). Only the M9 shapes at the landings changed, and the layout was
rebuilt from the floorplan. It took 40 minutes with eight cores.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  ir           2 of 2 items passed, 1565 s
   PASS  gatesim      24 of 24 items passed, 1573 s
   FAIL  drc          3 of 4 items passed, 2343 s
         fail pending/*: nothing fails under the pending row pme:drc: remove the row
         note: the deck ran on 120 of the die's 600 windows; --seed draws others
         note: 95976 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2388 s
   SIGNOFF FAIL pme (not signed off): 27 passed; failed: drc

The M9 width markers are gone, and every other group passed again. DRC failed
only because the open row for the fault was still listed, so the row was
removed and a third whole run was started on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - full2
   * - Setup slack, SS (ps)
     - +27.6
     - +27.4
   * - Hold slack, FF (ps)
     - +6.1
     - +6.1
   * - Power at the workload (mW)
     - 62.2
     - 62.2
   * - M9.W.5 markers
     - 12
     - 0

The deck samples 120 of the die's 600 windows in each run, so the design rule
check is a sample, not a full-die check. A run with another ``--seed`` draws
other windows. The scan shift simulation and the BIST fault simulation also
passed on this layout's final netlist (16 chains of 733 and 734 flip-flops,
and 23 fault tests).

The third whole run (``full3``) on the same layout and sources, with the open
row removed, ended in ``SIGNOFF PASS pme: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` after 40 minutes, with the same
figures as ``full2``.

