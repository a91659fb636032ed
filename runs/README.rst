Layout runs
===========

Each row is one run of the layout flow through placement, at the SS corner.
The first runs used a placeholder netlist with the top level's ports, clocks,
reset synchronizers and the ten macros under their final instance names, so
their timing says nothing about the design. Slack is the setup figure after
legal placement, and overflow comes from a global route of the placed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - try1
     - placeholder
     - grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pattern table 16 nm into the keep-out, fixed in the next run
   * - try2
     - placeholder
     - placement
     - 0
     - 0
     - not run
     - not run
     - not run
     - 27,580
     - `scan_enable_tree.rst`
   * - try3
     - placeholder
     - placement
     - -6.8
     - -10.3
     - not run
     - 36 edges, none full
     - not run
     - 27,622
     - `keepout_rails.rst`
   * - standin
     - placeholder
     - placement
     - -16.0
     - -62.5
     - not run
     - 44 edges, none full
     - not run
     - 27,607
     - `keepout_rails.rst`
