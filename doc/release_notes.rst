Release 1.0
===========

Release 1.0 of Corbina-PME is the block ``pme`` as built by ``make release``
from a clean checkout of commit ``46eadfc`` with an empty build folder (run
``rel3``). The release run gave SIGNOFF PASS under the release bars, and every
own check of the project passed on the routed layout. This document says what
is delivered, how the measured figures compare with the targets, what was run
and what was not, and which items remain open.

An earlier release run (``rel2``, commit ``4bec18e``) passed as well. Its
layout was superseded before hand-off by two changes: the decoder checks a
dynamic header's end-of-block code as zlib does (design review, D-5), and hold
is repaired after global routing with every memory clocked from the level
above the leaves (run record of the hold buffers).

Delivered
---------

``make release`` (or ``make handoff`` on a finished layout) writes the views
into ``build/handoff/`` and the reports into ``build/handoff/reports/``.
The hand-off document describes each one.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - GDS, abstract LEF, routed netlist for timing and for LVS
     - ``pme.gds``, ``pme.lef``, ``pme.v``, ``pme_physical.v``
   * - Timing models at SS, TT and FF, parasitics at SS and FF, constraints
     - ``pme_ss.lib``, ``pme_tt.lib``, ``pme_ff.lib``, ``pme_ss.spef``,
       ``pme_ff.spef``, ``pme.sdc``
   * - Scan chains in order
     - ``pme_scan_chains.txt``
   * - Timing, port, clock, power and drop reports, and the view checks
     - ``reports/``, with excerpts in the hand-off report record
   * - Grid scripts
     - ``flow/pdn.tcl`` and ``flow/bumps.tcl``, with the settings in
       ``flow/config.mk``
   * - Peak workload definition
     - Specification, Peak workload
   * - Where the worst drop sits
     - Hand-off views, Static IR drop
   * - Notes for integration
     - Integration notes

Figures against the targets
---------------------------

The figures are those of the release run ``rel3``, which rebuilt the layout
of run ``full6`` (``make signoff`` at commit ``663358b``) and repeated its
figures. The run records give the reports' lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Clock at SS (0.63 V, 100 C)
     - 1.1 GHz (0.909 ns)
     - setup +28.7 ps in func and shift
   * - Hold at SS and FF
     - no violation
     - +12.6 ps
   * - Scan rate on the peak workload
     - at least 99%
     - 99.39%
   * - Longest unmarked copy
     - at most 70 cycles
     - 44 on the unmarked case, 69 with the longest heads
   * - Static drop at the workload's power
     - 2.4% per rail
     - 0.84% VDD, 0.90% VSS
   * - Power on the peak workload
     - recorded
     - 61.9 mW (estimate: memories at the specification's figures)
   * - Cells
     - at most 100,000, planned 50,000
     - 51,232 synthesized, 59,311 logic cells routed
   * - Outline and utilization
     - 3:2 at 53%, die 57,500 to 57,560 um2
     - core 288.36 x 192.24 um, die 57,529 um2, 52.2%
   * - SLVT share
     - at most 32% of cells
     - 9.9% of the routed logic cells
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - 30 of 30, 19 of 20
   * - Coverage
     - 90% of lines and branches
     - 97.7% and 96.6%

What was run
------------

The release run built the RTL to GDS and ran every sign-off check: the
testbench on the RTL and on both netlists, coverage, mutants, equivalence,
the RTL check, structure, crossings, placement, macros, the grid, routing,
power, static drop, DRC, LVS, timing at SS, TT and FF in both modes, clocks,
electrical limits, constraints, exceptions and the goals. It then ran the
project's own checks on the routed layout: the equivalence job against the
RTL with strict unknowns, the scan shift through all 16 chains, the BIST
against injected faults in each of the ten memories, the four-state check
after reset, the Vt mix, the floorplan and scan targets on the routed DEF,
the clock report at SS and FF, and the hand-off views with their reports and
checks. ``make ci`` passed on commit ``46eadfc`` in 12 minutes.

What was not run
----------------

- The design rule deck checks 120 of the die's 600 windows in a run. The
  release run and run ``full6`` drew the same windows, and two more draws on the
  same layout (``--seed 2`` and ``--seed 3``) passed too. The other windows were not checked.
- ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- The memories are black boxes with a typical timing view. Every path through
  them, their power and the drop they cause are estimates.
- Scan shift and BIST fault simulations run at zero delay. No ATPG was run.
- The dynamic drop and the package were not analysed.

Open items
----------

- One control mutant survives. Sign-off plants it in the head length register
  of the current copy alone, which changes the design only at byte
  2\ :sup:`32` - 1 of a body. No bench run reaches it, and it is not
  equivalent to the design.
- The own equivalence job's proof gives no verdict on a single-gate fault
  deep in the decoder. The two bench cases that the job simulates first catch
  that fault.
- Sign-off's RTL check holds 25 of 37,643 compare points (decoder
  code-length counters) to 20,000 random cycles instead of a proof.
- The timing models describe functional mode only. Their scan output arcs
  were up to 157 ps short on an earlier layout and are not checked. Take
  shift timing from the netlist and parasitics.
- 688 hold buffers sit on paths that meet the hold margin in the routed
  timing without them (run record of the hold buffers).
