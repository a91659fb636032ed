Hand-off views
==============

The engine is delivered to chip integration as one hard block, ``pme``. Its
views are written from the routed database of the layout flow, so that every
view describes the same layout. Run ``make handoff`` once the layout is
complete. The views are written into ``build/handoff/``, and the run ends with
a check of the ports and corners.

By default the database is ``6_final.odb`` of the base layout variant, and the
GDS is the one beside it. You can take another routed database with
``make handoff HANDOFF_DB=PATH``. Each view is written by ``flow/handoff.tcl``
in a router session of its own, and its log is kept in ``build/handoff/work/``.
The sessions are independent, so ``make -j 4 handoff`` takes about half a
minute.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``pme.gds``
     - The merged GDS of the layout flow, copied unchanged
     - All
   * - ``pme.lef``
     - Abstract with the signal pins on the block's edges, VDD and VSS as
       pins on the M9 bump landings, and M1 to M9 blocked elsewhere
     - All
   * - ``pme_ss.lib``
     - Timing model of the block as a single cell
     - SS, 0.63 V, 100 C
   * - ``pme_tt.lib``
     - Timing model of the block as a single cell
     - TT, 0.70 V, 25 C
   * - ``pme_ff.lib``
     - Timing model of the block as a single cell
     - FF, 0.77 V, 0 C
   * - ``pme.v``
     - Routed netlist without taps, fill and decap cells, for timing,
       simulation and equivalence
     - All
   * - ``pme_physical.v``
     - Routed netlist with every cell and the supply connections, for LVS
     - All
   * - ``pme_ss.spef``, ``pme_ff.spef``
     - Parasitics of the routed wires, with couplings
     - SS, FF
   * - ``pme.sdc``
     - Functional constraints of the block as timed on the routed layout
     - SS

Timing models
-------------

Each model is written in a session that has only its own corner loaded,
because a session with several corners gave the fast model the slow corner's
clock-to-output. The cell libraries are the platform's lists for the corner
(all three threshold voltages), followed by the views of the two memories.
Wires come from an extraction of the routed layout, and clocks are propagated
through the block's own tree. Times are in ps and capacitances in fF.

The models are written from a copy of the functional constraints without the
``set_driving_cell`` lines, which is made in ``build/handoff/work/`` at run
time. With a driving cell, the model would count the driver of the clock port
into every arc. Your own clock driver and input slews therefore apply at the
block's pins.

Each output has two arcs from ``clk``. The one that carries an ``sdf_cond``
holds the early delays, and the other holds the late ones. A timer that takes
the smallest and largest delay over the arcs reads both correctly.

The models describe functional mode, with ``test_mode`` and ``scan_en`` held
low, so these two pins have no arcs. Shift timing must be taken from the
netlist and the parasitics. The configuration clock is made inside the block,
so the AXI4-Lite pins are timed against ``clk``.

Note that the input checks depend on the driver that you put at the pins. With
an ideal driver, the stream inputs need a hold time at SS that the block's own
budget of 0 ps outside does not give. Check hold at those inputs at the top.

Abstract
--------

The signal pins are the block's ports, on M4 and M5 at the edges. VDD and VSS
are given as the 16 x 16 um M9 landings under the bumps, 50 um apart in a
checkerboard. Bumps must land on them. The rest of the block's grid is not in
the abstract, so M8 is blocked over the whole block and M9 everywhere outside
the landings. The landing in the northeast corner belongs to the thermal sensor.
It is blocked and has no pin, and must not be joined to the grid.

Caveats
-------

- The memories have a typical view only, which all three models use. Every
  figure of a path through a memory is therefore an estimate at SS and FF. The
  constraints derate the memories by 10% instead of 5% to allow for this.
- The platform has one set of extraction rules, so both SPEF files come from
  the same extraction. They differ only in the last digit of a few values.
- The input checks of the models include the block's derates (5% on cells and
  wires), but the clock-to-output arcs came out the same with and without
  them. Derate those arcs at the top as for any other cell.
- ``pme.sdc`` sets its port delays against clock pins of the block's registers
  (``-reference_pin``). It describes the block alone and is not meant to be
  merged into the chip's constraints.

Checks
------

``make handoff`` fails unless the following hold:

- The abstract has a pin for every port of the routed database, and a VDD and
  a VSS pin.
- Every timing model has a pin for every port.
- The late clock-to-output of ``m_axis_tdata`` falls from SS through TT to FF,
  and the FF figure is under 80% of the SS figure. A fast model that was
  written with the slow corner loaded fails here.
- The constraints copy for the models sets no driving cell.
