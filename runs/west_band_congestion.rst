Global route overflow beside the window banks
=============================================

The first global route of the real netlist (run2) overflowed on 193 gcell
edges, 173 of them on M6, where 23.6% of the tracks were used against 11 to
23% on the other layers. Nearly all of them lay in the northwest corner, between x = 30 and 52 um and
above y = 140 um. The Huffman table sat at the top of the west band, flush
against window bank 1, and closed the only gap above the window stack. Every
wire from the decoder and the input aligner to the copy channel then had to
cross the banks on M6, the one horizontal layer left over the macros, whose
power straps already take part of its tracks.

The table now sits at the bottom of the west band, against bank 0, with its
pins still facing the decoder (run3). The rest of the overflow moved to the
last gcell column before the pin edge of banks 2 and 3, which the macros cut
to a fraction of a gcell. Three further changes took it down to one edge:

- the M6 reserve went from 0.25 to 0.05 and the M4 reserve to 0.2, set in
  ``flow/global_route.tcl`` (run4 and later),
- a soft placement blockage 3 um wide runs along the pin edge of every macro,
  so global placement leaves the pins room (run5),
- stacked macros keep two rows apart, which also cleared three M4 spacing
  faults at their corners (run5).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow edges
     - M6 edges
   * - run2
     - table at the top of the west band
     - 193
     - 173
   * - run3
     - table at the bottom
     - 20
     - 20
   * - run4
     - M6 reserve 0.15
     - 4
     - 4
   * - run5
     - pin-edge strips, stack gap
     - 6
     - 5
   * - run6
     - M4 0.2, M6 0.1
     - 1
     - 1

The edge that is left (capacity 1, usage 2) lies at x = 130 um, y = 94.6 um,
where a pair of M6 straps covers the gcell beside the pin edge of bank 3.
Detailed routing was run with it and closed it in every run, so it was
accepted. Lowering the M6 reserve further to 0.05 (run7) did not change it.
