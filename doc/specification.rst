Corbina-PME specification
=========================

Corbina-PME is the compressed-traffic pattern-match engine of the intrusion
prevention processor. It inflates one gzip or raw DEFLATE body at a time,
scans every inflated byte with a 512-state multi-pattern automaton, and
reports each match with its pattern ID, byte offset and flow tag. The chip
carries 16 engines behind its flow manager. This level, ``pme`` (top module
``pme``), is delivered flat in ASAP7 and closes at 1.1 GHz at the slow corner
(SS, 0.63 V, 100 C).

What you see at the ports and registers is given in the interface
specification (Corbina-PME interface). This document gives the units, the
memories, the clocks and modes, the floorplan and the power grid, with the
sizes and margins they are derived from.

Data flow
---------

Bytes flow from west to east through five units and three support blocks.
Units talk over short valid/ready queues, so any unit can stall the ones
before it.

.. list-table::
   :header-rows: 1
   :widths: 18 24 44 14

   * - Unit
     - Module
     - Job
     - Macros
   * - Input aligner
     - ``pme_input_aligner``
     - Input register, gzip header and trailer, 128-bit bit buffer
     - none
   * - DEFLATE decoder
     - ``pme_inflate``
     - Stored, fixed and dynamic blocks, code-length decoding, table build,
       tokens
     - Huffman symbols
   * - Copy engine
     - ``pme_copy_engine``, ``pme_window``
     - Literal and LZ77 copy writes into the 32 KB window, ``COPY_WIDTH``
       bytes a cycle
     - window x4
   * - Mark bitmap
     - ``pme_mark_bitmap``
     - Mark writes, source-range reads, skip decision
     - bitmap x2
   * - Scanner
     - ``pme_scanner``
     - Byte fetch, class table, automaton step, head, skip and tail control
     - automaton x2
   * - Match reporter
     - ``pme_match_reporter``
     - Pattern list lookup, 16-entry output queue, end-of-body record
     - pattern IDs
   * - Configuration
     - ``pme_axil_slave``
     - AXI4-Lite slave, registers, table access, counters
     - none
   * - Memory BIST
     - ``pme_mbist``
     - March C- on all ten macros
     - none

The decoder emits tokens: up to eight literal bytes of a stored block, one
Huffman literal, or a copy with its length and distance. It sustains one
Huffman literal a cycle and takes at most four cycles for a copy.

The copy engine keeps the current destination word in an assembly register
and writes whole 32-byte words, because the macros have no write mask. A copy
keeps the source word of its last beat, reads one new word a beat and rotates
the pair into place. It picks a write delay of two or three cycles from its
distance so that its read and write banks never coincide. A copy whose
distance is under ``COPY_WIDTH`` replicates its period. Source reads of the
word being assembled, or of the word in the write stage, are forwarded from
those registers when the full word number (position bits 31:5) matches.

The window publishes a produced-byte pointer. The scanner follows that
pointer, not the copy descriptors, and scans every produced byte in order
unless a copy's decision lets it skip. Its fetches are forwarded from the
assembly register and the write stage in the same way as the copy engine's
reads, so a short body that never fills a word is still scanned. The scanner
reads through a two-word fetch buffer and scans one byte a cycle. Every byte
passes the class table (256 entries of five bits in flip-flops), then the
automaton step, which gives the next state, the state's depth and its output
pointer. Matches go to the reporter, which looks up the pattern list and
writes records to the output queue. A full queue stalls the scanner, and the
back-pressure then reaches ``s_axis_tready``.

A window word is overwritten only after the scanner has passed or skipped the
last byte of the word it replaces. A word that the scanner fetched while it
was only partly filled therefore stays in the macro however long the match
output is stalled, and the copy engine waits instead.

Every copy of 32 bytes or more becomes a descriptor (position, length,
distance) that goes in order to the scanner, which hands the range to the
mark bitmap. Shorter copies are always scanned whole, since a skip could not
save a byte. Literals need no descriptor.

Skip rule
---------

The rule that the engine applies is stated in the interface specification,
section Matching. Its proof rests on three facts.

- The head ends after h bytes, at the first point where the depth is no larger
  than the number of copy bytes scanned. From there on, the state depends only
  on copy bytes.
- With no mark over the source and none in the head below offset L - d, every
  state after the head has a depth below ``MARK_DEPTH``. For d < L this holds
  by induction over the copy's period. No match can end in the skipped or
  rescanned bytes, because every pattern is at least ``MARK_DEPTH`` long.
- A state of depth below 32 is determined by the last 31 bytes, so the rescan
  of the last 31 bytes from state 0 ends in the state of a full scan. With h at
  most L - 31 the rescan never overwrites a head mark.

A skipped copy costs the scanner at most 70 cycles: a head of at most 32, a
jump of at most 4, a tail of 31 and 3 cycles of slack. A copy scanned whole
because h exceeds L - 31 is at most 62 bytes long.

Marks are collected in a 64-bit accumulator and written a word at a time
through a one-word write buffer. A skipped range is zeroed a word at a time
through the same buffer, up to five words for a 258-byte copy, and takes no
mark meanwhile. The scanner's mark queue therefore holds eight entries, and
the first mark after the range is taken in the cycle in which the clear ends,
so the tail is not held up and no backlog builds over back-to-back copies. A range read takes the accumulator's or the
buffer's bits only when the full bitmap word number (position bits 31:6)
matches, and a completed mark word is not written while a pending decision
still has to read the older lap in that macro word. Marks of bytes not yet
scanned are stale, so a decision waits until the scanner has passed the end of
its source range.

The decision comes at most six cycles after the copy's distance is decoded
when nothing contends and the source range lies in one 128-bit bitmap read.
Nothing contends when the scanner has caught up with the produced bytes and
the bitmap port is free. The six cycles are spent as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Distance decoded to copy token offered
     - 1
   * - Token accepted to descriptor offered
     - 1
   * - Descriptor accepted to decision registered (range mask built while the
       macro reads, 128-bit AND and OR reduction)
     - 4

An assertion in the mark bitmap checks the last step in every simulation.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Organization
   * - Window
     - ``fakeram7_256x256``
     - 4
     - 32 KB of 32-byte words, bank = word[1:0], row = word[9:2]
   * - Automaton
     - ``fakeram7_256x256``
     - 2
     - state[8] selects the bank, state[7:0] the row
   * - Bitmap
     - ``fakeram_256x64``
     - 2
     - 512 words of 64 marks, even and odd words apart
   * - Pattern IDs
     - ``fakeram_256x64``
     - 1
     - 256 entries
   * - Huffman symbols
     - ``fakeram_256x64``
     - 1
     - literal/length and distance symbols in canonical order

Every macro sits behind a wrapper (``pme_sram_256x256``, ``pme_sram_256x64``)
that holds the BIST multiplexer and the compare, so no wide BIST bus crosses
the die. The macros are single port, their clocks are never gated, and
``ce_in`` selects an access. The window gives the scanner's fetch priority,
and a copy beat that meets a bank conflict waits a cycle.

The memory view is typical only. Its 218 ps access and 50 ps setup carry a
10% derate in timing, so 240 ps and 55 ps are used below. Figures that rest on
that view are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 0.909 ns
     - everything but the configuration slave
   * - ``cfg_clk``
     - generated at the output of the configuration clock gate
     - 1.818 ns
     - AXI4-Lite slave and configuration registers
   * - ``clk`` in shift
     - port ``clk``
     - 5.0 ns
     - every scan flip-flop

``cfg_clk`` is ``clk`` gated by a clock gate whose enable is a register fed by
``cfg_phase``. The chip's clock controller drives ``cfg_phase`` high in each
core cycle that begins at a rising edge of its 550 MHz clock, so ``cfg_clk``
rises on the same core edges as that clock. The constraints define
``cfg_clk`` as a clock generated on the gate's output with edges 1, 2 and 5 of
``clk``. Paths between ``clk`` and ``cfg_clk`` are synchronous and fully
timed, with no synchronizers and no exceptions. The phase register and the
gate have no reset, so ``cfg_clk`` keeps running through a core reset.

``rst_n`` resets the core domain and ``s_axil_aresetn`` the configuration
domain. Both are asynchronous, active low, and pass a two-stage synchronizer in
their own domain, whose stages are the only registers with an asynchronous
reset. The synchronizer output falls at any point of a cycle, so it drives
only the port gates. Two plain register stages follow it, and only their
output drives the synchronous resets of the domain. The AXI4-Lite slave
serves no access once the reset has reached the first of them, so an access
whose handshake the gated ports never showed is not carried out. A table
write that is entering the macro's address registers when the reset arrives
is therefore either completed or not started, never split. Ready and valid outputs are
forced low by a gate after their registers from the first stage on, and stay
low until the delayed reset ends. Table flip-flops and the phase register have
no reset.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1, ``clk`` at 5 ns). In test mode the reset
synchronizers are bypassed from the ports and every clock gate is forced open,
the configuration gate by ``test_mode`` and the others by ``scan_en``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at SS
   * - Automaton step
     - 909 less 27 of uncertainty, 240 of access and 55 of setup leaves
       587 ps for the bank select, the 24-way class mux and about 80 um of
       wire. The class is decoded one stage earlier.
   * - Huffman code length
     - About 720 ps of logic after clock-to-output, setup and the 5% derate,
       for the bit buffer, 15 comparators, the length and the shift. Refill
       lies outside the loop.
   * - Range check
     - 590 ps after the access for the 128-bit AND and a seven-level OR,
       with the mask built while the macro reads.
   * - Stream input
     - 909 less 360 and 27 leaves 522 ps to the first register.
   * - Match output
     - 909 less 450 and 27 leaves 432 ps from the clock to the pin.
   * - AXI4-Lite
     - 1818 less 820 and 27 leaves 971 ps on each side.

The same loops at the 1.2 GHz grade's 0.833 ns are budgeted under Release 1.2
(Timing budgets of the grade).

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, at 53% utilization.
Utilization counts standard cells, taps and macros over the whole core, as
sign-off does, and leaves out fill and decap cells. The macros take 19,567 um\ :sup:`2` (six of 33.25 x 84 um and
four of 16.72 x 42 um). The first full pass synthesized 7,624 um\ :sup:`2` of
cells with 11,731 flip-flops. Scan adds 855 um\ :sup:`2` and repair is allowed
10%, which gives 9,327 um\ :sup:`2` of cells. With the taps, the core must be
55,430 um\ :sup:`2`. Rounded to whole M4 tracks and rows at 3:2, it is
288.36 x 192.24 um, and the die is 292.68 x 196.56 um with a 2.16 um margin.
The outline was fixed from this pass at RTL freeze. The routed layout of
sign-off run ``full6`` reaches 52.2%, because the hold buffers fell from
9,622 to 2,164 once the chains were stitched again after the tree and hold
was repaired after global routing.

Cells come from the RVT, LVT and SLVT libraries. SLVT may take at most 32% of
the logic cells, which are counted without taps, fill, decap and macros.

Every macro pin lies on the macro's left edge on M4 (read data at the bottom,
write data in the middle, address and controls at the top), so each macro is
turned to face its logic with that edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region (x, um)
     - Contents
   * - West band, 0 to 50
     - Pins, input aligner, decoder with the Huffman macro at the bottom of
       the band against window bank 0, configuration slave
   * - Window block, 50 to 162
     - Banks 0 and 1 stacked and mirrored (pins east), a 45 um copy-engine
       channel with the window multiplexers and the fetch buffer, banks 2 and
       3 stacked (pins west)
   * - Scanner region, 162 to 262
     - Bitmap macros near banks 2 and 3, the two automaton macros side by side
       in the south half with their pins facing a 20 um channel that holds the
       class table and the step logic
   * - East band, 262 to 285
     - Pattern ID macro and reporter south of the keep-out, output pins
   * - Northeast corner
     - 40 x 40 um keep-out for the thermal sensor

The window block is 33.25 + 45 + 33.25 = 111.5 um wide, and two stacked banks
are 168 um tall, which leaves 24 um of the core's height for the rows that
join the halves. The Huffman macro sat at the top of the west band at first,
where the global route overflowed between the west band's logic and the
window block. At the bottom of the band, against bank 0, the route has no
overflow. The keep-out is a placement blockage and a routing blockage
on M1 to M7. Stream input, AXI4-Lite, clock and resets are on the west edge on
M4, the match output on the east edge on M4, and scan, test and BIST ports on
the south edge on M5.

Peak workload
-------------

The peak workload is the testbench run ``test=workload`` on the case
``workload``. It is one gzip body of two dynamic Huffman blocks, sent back to
back with no gap on the input and no stall on the output. The first 1,536
bytes are literals that plant partial matches of the seven patterns deep
enough to set marks (``MARK_DEPTH`` = 6) and three whole matches. The rest is
118 back-to-back copies of 258 bytes, each from a source range that holds a
mark, so no copy is skipped and the scanner steps every byte, up to 32,000
bytes in all. Matches are sparse, so the output never holds the scanner back.

The run keeps the automaton macros busy in every cycle, one read for each
byte scanned. The window takes each 32-byte word once as a write and serves
the scanner's fetches and the copies' source reads, the bitmap is read once
over each copy's source range and written as marks are set, the Huffman
symbol macro is written during each table build and read for each code, and
the pattern ID macro is read only for matches. None of these can go faster
than the scanner allows. The testbench shows it with ``FIGURE
scan_rate_pct`` and by counting each macro's accesses over the same cycles,
which it prints when built with ``PME_ACCESS_COUNT`` defined.

.. list-table:: Peak workload, testbench run test=workload on the RTL of commit 850b15a (32,177 cycles)
   :header-rows: 1

   * - Figure
     - Macros
     - Reads per cycle and macro
     - Writes per cycle and macro
   * - Scan rate (``scan_rate_pct``)
     -
     - 99.39%
     -
   * - Automaton
     - 2
     - 1.000
     - 0
   * - Huffman symbols
     - 1
     - 0.939
     - 0.002
   * - Window
     - 4
     - 0.028
     - 0.008
   * - Bitmap
     - 2
     - 0.011
     - 0.008
   * - Pattern IDs
     - 1
     - 0.001
     - 0

Both automaton macros are enabled in every cycle in which the scanner steps,
because the bank is chosen after the read. The window takes 999 words in all,
one a cycle at most, and serves 32 bytes a read, so it and the bitmap, which
holds one bit a byte, are far from full at one byte a cycle. The Huffman
symbol macro is read in every cycle in which the decoder is in a decode
state, whether or not a code is taken, and is written only during the two
table builds.

Power is taken on this run with the activity of a zero-delay simulation of
the final netlist at the TT corner. The memories' Liberty view charges each
macro 1.345 pJ at every clock edge, whether it is accessed or not, and
0.13 mW of leakage, which is about 3.1 mW at 1.1 GHz. The specification sets
7 mW for each 256x256 macro and 2.5 mW for each 256x64 macro, so sign-off adds
4.0 mW to each of the six 256x256 macros and nothing to the four 256x64
macros, whose Liberty power already exceeds 2.5 mW. Memory power is
therefore an estimate that does not follow the access counts above.

The static drop must stay within 3% per rail at 1.25 times this workload's
power. With fixed supplies at the bumps, every branch current of the grid is
proportional to the power drawn, and so is the drop. The limit at the
workload's own power is therefore 3% / 1.25 = 2.4%, or 16.8 mV at 0.7 V, and
sign-off judges the drop at that power against 2.4%. The limit gives this
level the whole 3%, measured from ideal supplies at the landings. The chip's
own drop from the package to the landings adds to the block's, so the chip
must keep its share within what the block leaves (Hand-off views, Static IR
drop).

Power grid
----------

VDD and VSS bumps sit in one 50 um array, alternating as a checkerboard, with
the first bump (VDD) 25 um from the die's lower-left corner in both axes. Each
bump lands on a 16 x 16 um area of M9 that holds only the straps of its own
net. Straps of the other net are broken 1 um clear of it. The landing is not
drawn as solid metal, because M9 may be at most 2 um wide. The VDD bump over
the keep-out feeds the thermal sensor, and no grid metal on M9 crosses its
landing. This leaves 11 VDD and 12 VSS bumps that feed the grid.

The grid is M1 and M2 rails, M5 and M7 vertical straps, M6 horizontal straps,
and M8 and M9 straps that carry power alone. Straps over the window and
automaton macros meet the macros' M4 pins on M5. The keep-out holds no grid
below M8.

The drop limit at the workload's own power, 2.4% or 16.8 mV, is derived
under Peak workload.

.. list-table:: Straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Sheet resistance (ohm/sq)
     - Resistance (ohm/um)
   * - M1, M2
     - Horizontal rails
     - 0.018
     - 0.54
     - 1.268, 0.832
     - 70.4, 46.2
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - 0.463
     - 3.86
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - 0.380
     - 1.32
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - 0.401
     - 0.737
   * - M8
     - Horizontal
     - 1.6
     - 10
     - 0.401
     - 0.251
   * - M9
     - Vertical
     - 1.5
     - 5
     - 0.401
     - 0.267

The sheet resistances are those of sign-off's IR analysis. M1 to M7 follow the
platform's layer RC at minimum width. The platform gives none for M8 and M9,
and sign-off takes 0.401 ohm/sq for both, more than the 0.34 and 0.36 ohm/sq
of the extraction rules that the flow's final report uses.

Currents
~~~~~~~~

The peak workload draws 62.18 mW, so each rail carries 88.8 mA, and the ten
macros take 78.5 mA of it. A 256x256 macro draws 10.1 mA on 33.25 x 84 um,
which is 3.6 uA/um\ :sup:`2`, twelve times the logic's 0.29 uA/um\ :sup:`2`.
On average a bump feeds 8.1 mA (VDD) or 7.4 mA (VSS). It lands on four VDD or
three VSS straps, and each strap leaves the landing on both sides, so an M9
strap starts with about 1.0 mA (VDD) or 1.2 mA (VSS). The bumps over the
macros carry more than the average.

The table gives the worst current of one strap on each layer in sign-off run
``full3``, summed across the strap's width, and the drop that this current
makes along 10 um of the strap.

.. list-table:: Worst strap current, sign-off run full3
   :header-rows: 1

   * - Layer
     - VDD (mA)
     - VSS (mA)
     - Per um of width (mA/um)
     - Drop per 10 um (mV)
     - Place of the worst
   * - M1
     - 0.016
     - 0.015
     - 0.88
     - 11.1
     - Scanner region
   * - M2
     - 0.025
     - 0.021
     - 1.41
     - 11.8
     - Scanner region
   * - M5
     - 0.315
     - 0.235
     - 2.62
     - 12.1
     - Over window bank 0 (VDD) and the even bitmap macro (VSS)
   * - M6
     - 0.735
     - 0.587
     - 2.55
     - 9.7
     - Over window bank 0 (VDD) and the even bitmap macro (VSS)
   * - M7
     - 0.965
     - 0.850
     - 1.77
     - 7.1
     - Over window bank 0
   * - M8
     - 1.78
     - 2.25
     - 1.40
     - 5.6
     - Over the automaton and bitmap macros
   * - M9
     - 1.85
     - 2.08
     - 1.39
     - 5.6
     - Landings over window bank 2 and the bitmap macros

``make ir-maps`` prints this table again from a sign-off run. The ASAP7
technology LEF defines no DC current-density limits, so no electromigration
limit applies, and the densities are given for the record only.

Drop budget
~~~~~~~~~~~

M8 and M9 spread each bump's current over about 5,000 um\ :sup:`2`. Per net,
M9 gives 1.34 ohm/sq along y (0.401 ohm/sq at 1.5 um every 5 um) and M8 gives
2.51 ohm/sq along x, or R = 1.83 ohm/sq as their geometric mean. A bump that
feeds a current I from a landing of radius r0 = 8 um out to r1 = 35 um (half
the diagonal spacing of one net) drops about I R ln(r1/r0) / 2π, which is
3.5 mV at 8.1 mA. In run ``full3``, 95% of the cells lie within
2.5 mV (VDD) and 3.6 mV (VSS), and the cells around the worst macros have a
median of 2.6 mV (VDD) and 3.6 mV (VSS), in line with that estimate.

M5 to M7 carry the macros' current from their M4 pins up to M8, and their
worst currents are all found over the macros. Each macro lies 1.5 to 3.3 mV
above the cells around it, which is the share of its pins and of these straps.
The rails need only reach the next M5 strap of their net, at most 2.7 um away.
Within one M7 x M8 opening (10.8 x 10 um), the rails and the straps below M7
add at most 0.9 mV to 99% of the cells.

.. list-table:: Drop at the worst node, sign-off run full3
   :header-rows: 1

   * - Share
     - VDD (mV)
     - VSS (mV)
   * - Grid between the bumps and the macro (median of the cells within 12 um)
     - 2.6
     - 3.6
   * - Macro's pins and the straps above it
     - 3.3
     - 2.6
   * - Worst node
     - 5.89
     - 6.20
   * - Limit
     - 16.8
     - 16.8

The drop alone would allow narrower M8 and M9 straps, since the mesh share
scales with their sheet resistance. Their widths come from the landings
instead. Three or four straps of one net lie under each 16 um landing, M9 may
be at most 2 um wide, and straps as long as the core need 1 um spacing. A
1.5 um strap and its spacing fill 2.5 um, so each net repeats every 5 um. M8
follows at 1.6 um every 10 um of one net. The remaining margin of
more than 10 mV per rail covers the macros' power, which rests on estimates.

Test
----

Every functional register is a scan flip-flop (ASAP7 ``SDFH``, which inverts)
except the four reset synchronizer stages. Chains are stitched by location
after global placement into 16 chains of near-equal length, with no chain
ending on a synchronizer's first stage. Once the clock tree stands, each
chain is stitched again over the same flip-flops, one clock leaf after
another, so that a shift path rarely crosses between leaves of the tree and
needs no hold buffer. Register banks with enables use the
clock-gate wrapper (``ICGx1``, test enable from ``scan_en``).

``pme_mbist`` runs March C- on all ten macros at once and reports each macro.
It starts from a register only while the engine is idle with ``CTRL.ENABLE``
clear, or from ``mbist_start`` in test mode. ``s_axis_tready`` stays low
during the test. The tables' valid bit lives in the configuration domain, is
cleared when a test starts, is left alone by a core reset, and blocks
``CTRL.ENABLE`` until the tables are loaded again.

RTL freeze
----------

The RTL is frozen at commit ``f875055``, after the first full pass from
synthesis to a routed GDS. Later RTL changes need a reason from a report, a
review or a failing test. These changes were made after the freeze, and the
run record of RTL changes after freeze gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Change
     - Reason
   * - Decoder
     - The code-length parity flags are read through 16-bit views whose bit 0
       is 0, so no index passes the end of an array.
     - The equivalence job's reference held an unknown at those reads, so a
       proof with strict unknowns could not be made.
   * - Decoder
     - A dynamic block that declares no distance code is accepted.
     - Review of the table build, finding D-1.
   * - Mark bitmap, scanner
     - The first mark after a cleared range is taken in the cycle in which
       the clear ends, and the mark queue has eight entries instead of four.
     - A failing test: copies with 32-byte heads at every offset of a bitmap
       word gave 71 cycles, over the limit of 70.
   * - Decoder
     - A literal/length set without the end-of-block code ends the body with
       BAD_CODE, and a literal/length set of one code of one bit is accepted.
     - Review of the table build, finding D-5. zlib rejects the first and
       inflates the second.

Release 1.1: match limit ECO
----------------------------

Release 1.1 adds the per-body match limit (interface specification, Match
limit) as a functional ECO on the routed 1.0 database, which keeps what
integration depends on: the outline, the pins and their order, the abstract,
the bump alignment, the clock tree and the place of every 1.0 cell. The 1.0
RTL, constraints and layout scripts stay as they are, so ``make`` still builds
the 1.0 database, and the change is the patch ``eco/match_limit.patch`` on a
copy of the sources in the build folder.

The limit is taken by the input aligner in the cycle that accepts a body's
first beat, rides in the START token to the copy engine, which holds it for
the body, and is loaded by the match reporter with every event. The reporter
counts the records that a body may still send, writes fewer IDs of a list
entry once the count runs out, and sets the DROPPED flag in the end-of-body
record. The configuration slave holds ``MATCH_LIMIT`` and counts the dropped
records in ``MATCHES_DROPPED``. The change adds 121 flip-flops and three clock
gates.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Change
     - New flip-flops
   * - Configuration slave
     - ``MATCH_LIMIT``, ``MATCHES_DROPPED`` and its clock gate, the
       registered drop count
     - 50
   * - Input aligner
     - The limit of the body whose first beat is accepted
     - 16
   * - Decoder
     - The limit in bits 31:16 of the START token
     - 0
   * - Copy engine
     - The limit of the body in hand
     - 16
   * - Match reporter
     - The limit of the last event, the records left and the drop flags,
       two clock gates
     - 39

The ECO stage (``eco/eco.tcl``) synthesizes the patched RTL, finds the
registers, clock gate enables, memory inputs and outputs whose next-state
function changes (``eco/cones.py``), copies their fan-in cones from the new
synthesis into the routed database, and removes the logic that no longer
drives anything. The copy is proved equal to the new synthesis, register by
register, before any cell is placed. New cells are placed in free sites next
to the cells that they connect to, with every 1.0 cell locked. New flip-flops
take their clock from a leaf of their own tree, or from a new leaf buffer on
a leaf's parent net where four or more of them share a unit and a root, and
new clock gates hang one level above the leaves. The new flip-flops join the
scan chains next to their nearest flip-flop of the same clock, and the chains
are cut again to 749 or 750 flip-flops each. Setup and hold are repaired on
the changed nets with sign-off's derates, the changed nets are routed again,
repaired once more on the extracted wires if a margin is missed, and the fill
is placed again. The run record of the ECO gives its figures.

Release 1.2: 1.2 GHz grade
--------------------------

Release 1.2 is a faster grade of release 1.1 for a chip whose core clock runs
at 1.2 GHz. It has the function of release 1.1 (the 1.0 sources with the
match limit patch) and its abstract: the outline, every pin with its layer,
rectangle and order, the bump array and its landing on M9, the keep-out with
its blockages on M1 to M7, and the macros facing their logic from the same
places. It is a new implementation of those sources at its own period, not an
ECO: its own synthesis, floorplan to routing, sign-off configuration
(``pme_g1200``) and hand-off. The RTL, testbench, cases and model are those
of release 1.1 and are not changed for the grade.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1
     - 1.2 GHz grade
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 0.833 ns (1.2 GHz)
   * - ``cfg_clk``, every second ``clk`` pulse
     - 1.818 ns (550 MHz)
     - 1.666 ns (600 MHz)
   * - ``clk`` in shift
     - 5.0 ns
     - 5.0 ns

The AXI4-Lite master runs on the chip's 600 MHz clock, divided from ``clk``
and in phase with it, and ``cfg_phase`` marks the core cycles that begin at
its rising edges. The uncertainty (27 ps setup, 8 ps hold), the derates (5%,
and 10% on the memories) and the port budgets outside the block (stream
input 360 ps, match output 450 ps, AXI4-Lite 820 ps each way) are those of
1.0 in nanoseconds. Every figure of the constraints that follows the period
is computed from it: the resets reach their synchronizers within one period
(833 ps), the core reset forces the stream ready and valid outputs low within
a period on top of the stream budget (1,193 ps), and the configuration reset
forces the AXI4-Lite ready and valid outputs low within a period on top of
their budget (1,653 ps).

Timing budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loops of the 1.0 budgets (Timing budgets) at 0.833 ns, with the memory's
access and setup taken at their derated 240 and 55 ps. Each loses the 76 ps
by which the period shrinks.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Path
     - 1.0 at 0.909 ns
     - Grade at 0.833 ns
   * - Automaton step
     - 587 ps
     - 833 less 27 of uncertainty, 240 of access and 55 of setup leaves
       511 ps for the bank select, the 24-way class mux and the wire
   * - Huffman code length
     - about 720 ps of logic
     - about 648 ps of logic after clock-to-output, setup and the 5% derate
       (76 ps less, or 72 ps of logic before the derate)
   * - Range check
     - 590 ps after the access
     - 514 ps after the access for the 128-bit AND and the seven-level OR
   * - Stream input
     - 522 ps
     - 833 less 360 and 27 leaves 446 ps to the first register
   * - Match output
     - 432 ps
     - 833 less 450 and 27 leaves 356 ps from the clock to the pin
   * - AXI4-Lite
     - 971 ps each side
     - 1,666 less 820 and 27 leaves 819 ps on each side

Every register is a scan flip-flop, whose scan multiplexer costs about 18 ps
on each path. Of the loops, the automaton step and the range check run from
a memory's output and carry its 10% derate, and the stream input and match
output have the least logic and the least time. Threshold voltage is planned
by these classes: SLVT on the memory loops, the decoder's code length loop
and the port paths where sizing alone does not meet them, LVT where it does,
and RVT elsewhere, within the specification's 32% of SLVT.

Clock skew of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The own clock report holds the registers of both clocks within 60 ps of each
other in 1.0, and each memory within 60 ps of the register mean: 6.6% of the
0.909 ns period, since paths between ``clk`` and ``cfg_clk`` and those into
and out of the memories are fully timed and lose what the spread takes. The
grade keeps that share of its period, 6.6% of 833 ps, which gives 55 ps for
both. The tightest loop of the grade (the automaton step, 511 ps) then keeps
at least 456 ps for its logic and wire when its macro and its register lie at
the two ends of that spread, and the port budgets, which count from the mean
arrival, lose no more than that spread.

Power and drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives the memories' power at 1.1 GHz: 7 mW for each
256x256 macro and 2.5 mW for each 256x64 macro. Memory power follows the
clock, so at 1.2 GHz these become 7 x 1.2 / 1.1 = 7.64 mW and
2.5 x 1.2 / 1.1 = 2.73 mW. The Liberty view charges each macro 2 x 1.345 pJ a
cycle and 0.13 mW of leakage, 3.36 mW at 1.2 GHz, and sign-off adds the
locked 4.0 mW to each 256x256 macro, 7.36 mW in all. That is 0.28 mW under
the scaled figure for each of the six 256x256 macros, 1.7 mW in all, which
sign-off's power and drop leave out. The 256x64 macros' Liberty power already
exceeds 2.73 mW. The locked adder stays as it is.

The drop is proportional to the current (Peak workload), so the drop at 1.25
times the grade's power is 1.25 times the drop that sign-off finds at the
workload's own power, which is judged against 2.4%. The power left out
raises the current of a 256x256 macro by 0.28 / 7.36 = 3.8%, so it raises no
node's drop by more than 3.8% of its value, since the rest of the current is
unchanged. The run record of the grade gives both figures, and the
integration notes give the chip's share that follows.

Release 1.3: spare cells
------------------------

Release 1.3 is the 1.2 GHz grade of release 1.2 laid out again with a field
of spare cells, so that a small functional fix after tape-out can be made in
the metal and via layers alone. Function, constraints, targets and abstract
are those of the grade. The spares are not in the RTL or in the synthesized
netlist. They are added to the layout after global placement, tied off, and
have no function until a change connects them. The sign-off configuration is
``pme_g1200s``.

Mix
~~~

A small fix in this design is most often a changed condition in a control
path (an inverted or added term of an enable or a select), a changed compare
or count bit, or a register added to delay or hold a signal. Each group
holds the cells for those forms, at the drive that the layout's own cells
use on such paths.

.. list-table::
   :header-rows: 1

   * - Kind (instance suffix)
     - Cell
     - Full group
     - Channel group
   * - Inverter (``inv``)
     - ``INVx2``
     - 2
     - 1
   * - Buffer (``buf``)
     - ``BUFx2``
     - 2
     - 1
   * - Two-input NAND (``nand``)
     - ``NAND2x1``
     - 2
     - 1
   * - Two-input NOR (``nor``)
     - ``NOR2x1``
     - 2
     - 1
   * - AND-OR (``ao``)
     - ``AO21x1``
     - 1
     - 1
   * - OR-AND (``oa``)
     - ``OA21x2``
     - 1
     - 1
   * - XOR for compare and count logic (``xor``)
     - ``XOR2x1``
     - 1
     - 1
   * - XNOR (``xnor``)
     - ``XNOR2x1``
     - 1
     - 1
   * - Select, with an inverter on the select (``sel``)
     - ``AO22x1``
     - 1
     - 1
   * - Scan flip-flop, as on the chains (``sdf``)
     - ``SDFHx1``
     - 2
     - 1
   * - Tie-low and tie-high (``tielo``, ``tiehi``)
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each

A full group has 17 cells and a channel group 12, and each holds every
kind. The kit has no two-input multiplexer, so the select is the AND-OR
with two pairs. Cells of the kit's smallest drives (``xp``) are left out,
as the flow leaves them out of synthesis and repair.

Every spare is LVT. A change cannot swap a spare's threshold voltage in the
metal layers, so the flavor is chosen for the paths that a fix will join.
The grade's limiting paths are on SLVT, but those paths have no slack for a
fix at all. The paths with room for a spare run on RVT and LVT, and an LVT
inverter at SS is 5 ps faster than an RVT one at the same load (23 against
29 ps) while its leakage is a small part of that of SLVT. LVT spares also
leave the SLVT share as it is and add to the count of logic cells that the
32% is taken of.

Count and reach
~~~~~~~~~~~~~~~

A fix that takes a spare adds the spare's own delay and the wire from the
logic cell to the spare and back. The field is sized so that such a fix
fits into a path with a tenth of the grade's period (83 ps) of slack. An
LVT gate of the group costs about 25 ps at SS with its load, which leaves
58 ps for the wire. On M2 to M4 the wire has 0.034 kohm and 0.176 fF per
um on average (the kit's layer values), the first leg is driven by an x1
logic cell (5.1 ps/fF at SS) and the second by the x2 spare (2.5 ps/fF).
For a distance d in um from the logic cell to the group, the two legs cost
1.34 d + 0.006 d\ :sup:`2` ps, which reaches 58 ps at 37 um. The reach is
therefore 35 um: no logic cell may be farther than 35 um of wire from a
complete group. The distance is measured as a wire runs on M2 to M4, in
Manhattan steps around the macros and the keep-out, which obstruct those
layers, not as the straight line.

The groups sit on a square grid of 32 um pitch over the core, which gives
at most 32 um in open rows (16 um in x and in y to the nearest grid
point). A grid point that falls on a macro, its halo, its pin strip or the
keep-out moves to the nearest free spot within half a pitch, and is
dropped if there is none. The copy channel (x 85.41 to 130.41 um, up to
y 170.74 um) and the loop channel (x 197.01 to 217.01 um, up to y 86.16 um)
are open only to the north, so a cell at the south end of one lies 84 to
168 um of wire from any row outside it. Each channel therefore gets channel
groups on its centre line at the same 32 um pitch, five in the copy channel
and three in the loop channel. The own spare check measures the reach of
the placed and routed layout for each region.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 53 (45 full groups from the grid, 8 channel groups)
   * - Spare cells
     - 861, of which 98 scan flip-flops and 106 tie cells
   * - Spare area
     - 105.9 um\ :sup:`2`
   * - Share of the logic
     - 1.4% of the grade's 61,516 routed logic cells, 1.1% of their area
   * - Utilization
     - 52.5% without the spares, 52.7% with them
   * - Reach, planned
     - at most 35 um; about 31 um for this pattern on the grade's routed
       layout

A field of 1% to 2% of the logic cells is usual, and this one lies in that
range by count. Its share of the area is lower, because the spares are
small drives and the grade's cells include many large flops and buffers.

Placement
~~~~~~~~~

Each group fills two adjacent rows around its spot, on legal sites, and
keeps 3 um from every macro and 6 um from a macro's pin edge, so that the
macros' pin strips stay free for the wires that reach the pins. The groups
are inserted by the layout's hook after the last global placement
(``POST_GLOBAL_PLACE_TCL``), after the scan stitch of the first global
placement, and after it no step strips buffers or places the design again.
The chain records of the stitch drive the stitch along the clock leaves
after the tree, so no spare joins a chain. Each spare is fixed, so that
legalization, repair and the tree's placement go around it. Every spare is
named ``spare_g<group>_<kind><index>``, and the tie cells
``spare_g<group>_tielo`` and ``spare_g<group>_tiehi``; the checks, the
spare list and a later change find the spares by that prefix.

Connections
~~~~~~~~~~~

Every input of a group's spares is on the group's tie net
``spare_g<group>_lo``, which the group's tie-low cell drives. The tie-high
cell's output stays open until a change needs a constant one. Every spare
output is open. The flip-flops have their clock, data, scan input and scan
enable on the tie net, so they are on no clock net and in no scan chain, and
the 16 chains keep 749 or 750 flip-flops each, as in the grade.

The spare gates and the tie nets are do-not-touch, so that repair neither
sizes nor buffers them. The flip-flops are not, because the tree builder
stops at a do-not-touch flip-flop. They are kept untouched in another way:
they are fixed, the tree builder never reaches a clock pin on a tie net,
and with an open output they start no path that repair could work on. The
own spare check compares the master and the place of every spare between
the placed and the routed layout.

Use
~~~

A later change that takes a spare into use by metal alone may change the
wires and vias of M1 to M9 and nothing else. No cell is added, removed,
moved or resized, filler and tap cells included. To use a spare:

1. Clear the do-not-touch flag of the spare and of its tie net, since the
   database takes no new connection on a do-not-touch cell or net, and set
   it again after the change.
2. Take each input that the fix needs off the tie net and onto its new
   net. An input that the fix does not use stays on the tie net, or goes to
   the group's tie-high cell where the gate needs a one there.
3. Connect the output to the net it drives, and route the changed nets
   incrementally, with no fill step and no repair other than rewiring.
4. For a flip-flop, take its clock from the nearest leaf net of the tree in
   its domain (a net driven by a clock buffer whose loads are flip-flop
   clock pins), its scan enable from the nearest ``scan_en`` leaf, and put
   it on a chain between two neighbouring flip-flops of that chain, so that
   the full scan target still holds.

Sign-off judges the change with its ``[frozen]`` table started from the
routed base, keeping ``base_layers`` (the same cells in the same places,
fill included), ports, pins, pin order and outline, with no ``except`` list,
together with equivalence with the RTL, timing, DRC and LVS. The own checks
then run as on the base.

Sign-off names
--------------

The level is ``pme``, configured in the sign-off configuration of that name
with the specification's limits. The modes are ``func`` and ``shift``, the
clocks ``clk`` and ``cfg_clk``. The testbench's run ``test=workload`` is the
peak workload (back-to-back long copies with marked sources) and prints
``FIGURE scan_rate_pct``, 100 times the bytes scanned over the cycles from the
first accepted input beat to the end-of-body record. The run with unmarked
copies of lengths 3 to 258 at distances from 1 to 32,768, overlapping ones
included, prints ``FIGURE unmarked_copy_cycles``, the largest scanner time of
one copy.
