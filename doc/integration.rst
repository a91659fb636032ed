Integration notes
=================

These notes are for the chip's integration and software teams, who place 16
engines behind the flow manager. The ports, registers and tables are given in
the interface specification, and the delivered views in the hand-off
document.

Placement at the top
--------------------

The engine is a hard block of 292.68 x 196.56 um. Its stream input,
AXI4-Lite, clock, reset and ``cfg_phase`` pins are on the west edge, the
match output on the east edge, and scan, test and BIST pins on the south
edge. Place it with the flow manager to its west, because the stream input
budget assumes the flow manager is adjacent (360 ps outside the block). The
match output has 450 ps outside the block, since the aggregator is across the
die. The AXI4-Lite pins have 820 ps outside the block in each direction.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``clk``, ``rst_n``, ``cfg_phase``, ``s_axis_*``, ``s_axil_*``
     - M4
   * - East
     - ``m_axis_*``, below the pattern ID macro
     - M4
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - M5

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry power
alone. Over the block, route chip signals on no layer. The abstract blocks M1
to M8 everywhere but over the thermal sensor's keep-out, and M9 outside the
bump landings.

Bumps and origin
----------------

The block's grid is fed by the chip's bumps through 16 x 16 um landings on
M9. The landings sit on a 50 um array with the first one 25 um from the
block's lower-left corner in both axes, and VDD and VSS alternate as a
checkerboard with VDD at (25, 25) um. That gives 24 positions: 11 VDD and
12 VSS landings, and the sensor's position at (275, 175) um.

Place the block in orientation R0, with its origin on a point of the chip's
50 um array that lies 25 um below and left of a VDD bump. A mirrored or
rotated block does not land on the array, because the die is not a whole
number of pitches wide. An origin that moves by an even number of pitches in
x plus y keeps VDD on VDD, so a 4 x 4 array of engines on a pitch of 300 um
in x and 200 um in y has every engine in phase with the bumps, with channels
of 7.32 um and 3.44 um between the blocks.

The thermal sensor
------------------

The 40 x 40 um area at the block's northeast corner is kept free of cells and
of routing on M1 to M7 for the engine's thermal sensor. The bump above it, at
(275, 175) um, feeds the sensor and not the grid, so connect it to neither
VDD nor VSS. Its landing is open on M9 in the abstract and has no pin. Every
layer below M8 is open over the keep-out. The block's M8 straps cross it and
are shown in the abstract as drawn, with openings of 3.4 um between them, so
bring the sensor's bump down from its landing through those openings, clear of
the straps. The pattern ID macro next to it has the highest VDD drop of the ten memories,
because the grid there has no bump of its own.

Clocks and modes
----------------

Drive ``clk`` at 1.1 GHz. The AXI4-Lite master must run on the chip's 550 MHz
clock, in phase with ``clk``, because the engine makes its own ``cfg_clk``
from ``clk`` and ``cfg_phase``. Drive ``cfg_phase`` from the clock
controller so that it is high in each core cycle that begins at a rising edge
of the 550 MHz clock. The engine registers it once and gates ``clk`` with it,
so ``cfg_clk`` rises on the same edges as the 550 MHz clock. ``cfg_phase``
must keep toggling whenever ``s_axil_aresetn`` is high, also while the core
is in reset.

The block's clock tree has 363 to 403 ps of insertion delay from ``clk`` to
its registers at SS (mean 382 ps) and 200 to 230 ps at FF (sign-off run
``full6``). Balance the chip's tree to the block's clock pin with the figures
in the clock reports of the hand-off, not with a default.

In scan shift, ``test_mode`` and ``scan_en`` are high and ``clk`` runs at
200 MHz. Both reset synchronizers are bypassed in test mode, so the tester
drives ``rst_n`` and ``s_axil_aresetn`` straight into the two domains. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``. Each holds 742 scan
flip-flops in release 1.0, and 749 or 750 in release 1.1, whose ECO added 121
flip-flops. Chain 0 starts in the configuration domain and has the only
lockup latch. The hand-off lists each chain's flip-flops in order
(``pme_scan_chains.txt``). Every scan flip-flop inverts, so a chain returns
its input inverted when it holds an odd number of inversions.

Resets
------

Each reset may be asserted alone, at any time, and each is synchronized
inside the engine. The interface specification gives the full effect of each.
In short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. The body in
       flight and all queued records are dropped, the counters clear, and
       the settings and tables are kept. A table access waits or ends with
       SLVERR.
   * - ``s_axil_aresetn`` alone
     - Every AXI4-Lite ready and valid falls at once, and an access in flight
       gets no response. CTRL, MARK_DEPTH and TABLES_VALID return to their
       reset values. A body in flight finishes with its settings.

``rst_n`` is also the reset of the flow manager's and the aggregator's stream
interfaces. Reset all three together, so that both streams restart on a body
boundary.

Memory test
-----------

The memory BIST tests all ten macros at once with March C-. In functional
mode it starts from ``CTRL.MBIST_START`` while the engine is idle with
``CTRL.ENABLE`` clear. In test mode, a high ``mbist_start`` starts it, and
``mbist_done`` and ``mbist_fail`` report the result at the south edge without
the AXI4-Lite bus. ``MBIST_RESULT`` has one bit for each macro. The test
destroys the tables, and ``TABLES_VALID`` clears when it starts.

Timing models
-------------

The functional Liberty models (``pme_ss.lib``, ``pme_tt.lib``, ``pme_ff.lib``)
hold ``test_mode`` and ``scan_en`` low. They cover every functional port
against ``clk``, the AXI4-Lite pins included, since ``cfg_clk`` is made inside
the block. The shift models (``pme_shift_ss.lib``, ``pme_shift_ff.lib``)
cover scan shift and capture, with ``test_mode`` held high and ``scan_en``
free. Time ``scan_en`` at the top like any other input. Neither set covers the
memory test at chip level or the path from ``cfg_phase`` to the block's clock
gate as a clock. The memories have a typical view only, so figures on paths
through them are estimates at SS and FF.

Supply and IR drop
------------------

The chip's 3% static drop budget at 1.25 times the peak workload's power is
shared between the chip's own grid and bumps and this block, because the two
drops add. Measured from ideal supplies at the landings, the block takes
1.05% on VDD and 1.13% on VSS at that power (sign-off run ``full6``), so the
chip's drop from the package to each landing must stay within 1.87%. The
hand-off document's IR note gives the block's worst nodes, their places and
causes.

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

Release 1.1 adds a cap on the match records of one body. Write the cap to
``MATCH_LIMIT`` before the body's first beat is offered; 0, the reset value,
means no limit, so a driver written for release 1.0 sees the 1.0 behaviour.
A body whose matches were cut sends its end-of-body record with the DROPPED
flag (bit 15 of the status half-word), and ``MATCHES_DROPPED`` counts the
records that were not sent. Set the cap so that the aggregator's queue can
take a full body from every engine behind it.

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 is the 1.2 GHz grade of release 1.1. It has the function,
registers and tables of release 1.1 and the same abstract: the outline, every
pin with its layer, rectangle and order, the bumps and their landings, the
keep-out and its blockages. Its abstract LEF equals that of release 1.1 line
for line, so it drops into the same slot at the top, with the same origin
and orientation.

Drive ``clk`` at 1.2 GHz. The AXI4-Lite master runs on the chip's 600 MHz
clock, divided from ``clk`` and in phase with it, and ``cfg_phase`` is high
in each core cycle that begins at a rising edge of that 600 MHz clock, so
``cfg_clk`` (every second core pulse) rises on its edges. The port budgets
outside the block are those of 1.0 in nanoseconds: 360 ps for the stream
input, 450 ps for the match output and 820 ps each way for AXI4-Lite. The
grade's clock tree has 369 to 414 ps of insertion delay from ``clk`` to its
registers at SS and 199 to 224 ps at FF (sign-off run ``g1200-s1``); take the
figures from the grade's own clock reports when balancing the chip's tree.
The timing models of the grade are written at its periods: ``func`` at
0.833 ns with ``cfg_clk`` at 1.666 ns, and ``shift`` at 5 ns as before. Each
scan chain holds 749 or 750 flip-flops.

The grade draws more current than release 1.1, mainly because its clock is
faster. At 1.25 times the peak workload's power the block takes 1.15% on VDD
and 1.20% on VSS, measured from ideal supplies at the landings (sign-off run
``g1200-s1``), so the chip's drop from the package to each landing must stay
within 3% less 1.20%, or 1.80%, against 1.87% with release 1.0. The chip's
own drop must be checked again with 16 engines of the grade, since each
draws more current than an engine of release 1.0 or 1.1. Sign-off charges
each 256x256 memory its Liberty power and the specification's adder of
4.0 mW, which at 1.2 GHz is about 0.28 mW less than the specification's
7 mW scaled to the clock (specification, Release 1.2). That leaves about
1.7 mW out of sign-off's drop, which would raise the block's drop by at most
4% of its value, 0.05 points at 1.25 times the power; a chip share of 1.75%
covers it.

Release 1.3: the grade with spare cells
---------------------------------------

Release 1.3 is the 1.2 GHz grade laid out again with 53 groups of spare
cells (861 cells) for metal-only changes after tape-out. Its function,
pins, abstract, clocks, modes, port budgets and timing models are those of
release 1.2, and everything above on the grade holds for it. The hand-off
adds the spare list ``pme_spares.csv``, which a later metal-only change
starts from (hand-off views).

Its clock tree has 375 to 426 ps of insertion delay from ``clk`` to its
registers at SS and 195 to 229 ps at FF, a little later than the grade's;
take the figures from its own clock reports. At 1.25 times the peak
workload's power the block takes 1.16% on VDD and 1.21% on VSS (sign-off run
``g1200s-s1``), so the chip's drop from the package to each landing must stay
within 1.79%, or 1.74% with the memory power that sign-off leaves out
(Release 1.2 above). The spares add 9 uW of leakage.

Release 1.4: the limit-hit flag by metal alone
----------------------------------------------

Release 1.4 is the release 1.3 layout with ``STATUS.LIMIT_HIT`` (bit 6) made
in the metal and via layers alone, from one spare scan flip-flop and one
spare OA21 of the 1.3 field (interface specification, Match limit). Every
cell, pin, the abstract, the clocks, modes and port budgets are those of
release 1.3, and everything above on the grade holds for it. Only the
routing masks M1 to M7 and V1 to V6 change, so you can take the 1.3 base
layers as they are. The hand-off adds an ECO note, ``pme_eco_note.rst``,
with the function change, the spares and nets changed, the mask list and the
timing at the changed pins, and its spare list marks the two used spares
with their role and nets.

Software that reads STATUS in a 1.3 driver sees bit 6 at 0 until the match
limit drops a record, so a driver that masks STATUS bits 5:0, or that never
sets ``MATCH_LIMIT``, needs no change. To poll for dropped records, read
``STATUS.LIMIT_HIT`` and clear it with ``CTRL.CLEAR_COUNTERS``, which clears
``MATCHES_DROPPED`` with it.

Release 1.5: repaired sources on the grade with spares
------------------------------------------------------

Release 1.5 is the function of release 1.4 with three repairs, laid out
afresh on the settings of release 1.3 with the same field of 53 spare
groups. Pins, outline, bumps, clocks, modes and port budgets are those of
the grade, and everything above on the grade holds for it, but every mask
layer is new, so take no layer from an earlier release. The abstract's pins
equal those of release 1.1, and its obstructions leave the keep-out open
(The thermal sensor). Its clock tree has 374 to 419 ps of insertion delay
from ``clk`` to its registers at SS and 198 to 226 ps at FF; take the
figures from its own clock reports.

A driver written for 1.4 needs no change. An AXI4-Lite access that the
ports have not answered when ``s_axil_aresetn`` falls is dropped, as the
interface specification states, and no body is accepted once ENABLE has
cleared, so each body runs with the match limit that the aggregator's queue
is sized for. A gzip member with a reserved FLG bit ends with BAD_HEADER.

Open items
----------

The open items of the delivered block are listed in the release notes.
