Cell rails cut at the keep-out edge
===================================

A supply check of the placed layout of run try3 found two tap cells cut off
from VDD::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 2 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Both sat in the row whose top edge lies on the bottom edge of the keep-out.
That row kept its full length, but its top rail lies half inside the M1 and
M2 routing blockage, so the grid generator left the rail out over the width of
the keep-out. Cells placed there had no VDD.

The keep-out script now also cuts short the row whose top edge meets the
corner, so no row runs under the blockage.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows cut short
     - Cells cut off from VDD
   * - try3
     - 141
     - 2
   * - standin
     - 142
     - 0

Routing, hold and IR drop were not run.
