Integration notes
=================

These notes are for the chip's integration and software teams. The ports,
registers and tables are given in the interface specification.

Placement at the top
--------------------

The engine is a hard block with its stream input and AXI4-Lite on the west
edge, the match output on the east edge and scan, test and BIST ports on the
south edge. Place it with the flow manager to its west, because the stream
input budget assumes the flow manager is adjacent (360 ps outside the block).
The match output has 450 ps outside the block, since the aggregator is across
the die.

The 40 x 40 um area at the block's northeast corner is kept free of cells and
of routing on M1 to M7 for the engine's thermal sensor. The bump above it
feeds the sensor, not the grid, so do not connect it to VDD or VSS.

Clocks and resets
-----------------

Drive ``clk`` at 1.1 GHz and ``cfg_phase`` from the clock controller so that it
is high in each core cycle that begins at a rising edge of the 550 MHz
configuration clock. The engine makes its own ``cfg_clk`` from ``clk``, so the
AXI4-Lite master must run on a 550 MHz clock in phase with it. ``cfg_phase``
must keep toggling whenever ``s_axil_aresetn`` is high, also while the core is
in reset.

``rst_n`` is also the reset of the flow manager's and the aggregator's stream
interfaces. Reset all three together. A core reset alone drops the body in
flight and all queued records and keeps the configuration and the tables.

Power
-----

VDD and VSS are fed from the bump array above the block (50 um pitch,
checkerboard, first VDD bump 25 um from the lower-left corner). The grid
reaches M9 and is sized for the peak workload with a 25% margin. The block
takes the whole 3% static drop budget, so the chip's bumps must land directly
on its M9 landings.

Software
--------

Load the tables while the engine is idle with ``CTRL.ENABLE`` clear: the class
table, the automaton rows of every state the automaton uses (word 7 last), the
pattern entries (word 1 last), then ``MARK_DEPTH``, then write 1 to
``TABLES`` and finally set ``CTRL.ENABLE``. ``MARK_DEPTH`` must not exceed the
length of the shortest pattern, because matches of shorter patterns could
otherwise be skipped.

Do not access the tables of an engine whose core is held in reset. The access
is not accepted until the reset ends, and the configuration bus waits meanwhile.
An access that a core reset interrupts ends with SLVERR, and the row or entry
must be written again.

The memory test destroys the tables. Run it only while the engine is idle with
``CTRL.ENABLE`` clear, and reload the tables after it.

The counters are free-running 32-bit values. Read them before and after a body
and take the difference.
