M9 strap spacing and stacked macros
===================================

The first detailed route (run4) left 257 violations, none of them on a
signal net: 254 metal spacing faults on M9 between VDD and VSS straps, each
running the full height of the core, and 3 on M4.

The M9 straps were 1.6 um wide and 0.9 um apart. The M9 spacing table asks
1.0 um of wires as long as the core, which the grid generator had already
warned of when it drew them.

The straps are now 1.5 um wide and 1.0 um apart, on the same 5 um pitch, so
the bump landings and the feed points under them keep their places. The
first try (run5) moved the strap edges by 50 nm and left a 50 nm gap between
a VDD strap and the edge of a VDD landing (11 faults), and the second (run7)
the same gap on the VSS side (12 faults). The straps now line up with the
landings: a VDD strap ends flush with the right edge of each landing and
crosses its left edge, and the VSS straps keep 1.0 um clear of both edges
(run8).

The three M4 faults sat where two stacked macros abut (window banks 0 and 1,
banks 2 and 3, the two bitmaps): the pins at their corners came closer than
the M4 spacing. Stacked macros now keep two rows (0.54 um) apart.

.. list-table::
   :header-rows: 1

   * - Run
     - M9 straps (width, gap in um)
     - M9 faults
     - M4 faults
   * - run4
     - 1.6, 0.9
     - 254
     - 3
   * - run5
     - 1.5, 1.0
     - 11
     - 0
   * - run7
     - 1.5, 1.0
     - 12
     - 0
   * - run8
     - 1.5, 1.0, aligned to the landings
     - 0
     - 0

The narrower M9 straps carry about 6% less metal. The sign-off drop, which
needs the workload's power from the testbench run, was not run. An estimate on
the routed layout of base2 took the typical corner, a toggle rate of 0.2 on
every net and the feed points of ``power.sources`` as the only sources. At
77 mW it gave a worst drop of 9.7 mV (1.38%) on VDD and 8.3 mV (1.19%) on VSS.
The 24 mW that sign-off adds to the six 256x256 macros would take that to
about 1.8% if the drop scales with the total, within the 2.4% limit.
