ECO eco1: match limit on the routed 1.0 database
================================================

Release 1.1 adds the per-body match limit (interface specification, Match
limit) as a functional ECO on the routed database of release 1.0 (layout
``base``, the database of sign-off runs ``full6``, ``rel3`` and ``full7``).
``make eco`` applies the patch to a copy of the sources, synthesizes it, finds
the changed cones, edits the routed database and routes the changes
(specification, Release 1.1: match limit ECO). The figures below are from the
ECO layout that sign-off run ``eco1-s1`` judged, built at commit ``901bf78``.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - RTL
     - Six files: the configuration slave (``MATCH_LIMIT``,
       ``MATCHES_DROPPED``), the input aligner, the decoder's START token, the
       copy engine and the match reporter, and the top level's wiring. 121
       new flip-flops and three clock gates.
   * - Reference model
     - The limit per body, the DROPPED flag and the counter, with tests of the
       limit and of offsets near 2^32.
   * - Testbench
     - Directed cases of every case of the Match limit section inside the
       runs registers, stalls (seed 1), core_reset and cfg_reset. The 12 runs
       took 14.4 s together in Verilator, against 11.2 s for 1.0.

Cones
-----

The synthesis of the patched RTL has 51,898 cells against 51,242. Its
registers keep their 1.0 names, so the cone script compares each register's
data pin, each clock gate enable, each memory input and each output between
the new synthesis and the routed netlist, with 16,384 random patterns in
groups of different bias, and also marks every point whose cone reads a new
register. Each round then proves the routed netlist with the edits equal to
the new synthesis, register by register.

.. list-table::
   :header-rows: 1

   * - Round
     - Points changed
     - Points added
     - Cells copied
     - Proof
   * - 1
     - 91 (33 only by reading new registers)
     - 124
     - 1,282
     - 2 points differ: ``rresp_q[1:0]``
   * - 2
     - 93
     - 124
     - 1,304
     - 2 points differ: ``bresp_q[1:0]``
   * - 3
     - 95
     - 124
     - 1,314
     - equal, strict, register by register

The four response registers differ only when the address is 0x0014 or 0x0038
and the access is being served, which the patterns did not hit. The changed
points are 48 bits of the decoder's token queue (bits 31:16 of three
entries), the configuration slave's read data and responses, and the match
reporter's entry queue. The sweep then removed 346 cells of the 1.0 cones
that no longer drive anything.

Layout
------

The ECO stage (``make eco-layout``, log ``6_0_eco.log``, report ``eco.rpt``)
read the routed 1.0 database, removed its fill, locked its 59,311 cells and
applied the edits. Each step reported what it did:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Edits
     - 1,438 cells added: 1,314 copied cone cells, 121 flip-flops and 3 clock
       gates
   * - Sweep
     - 346 cells removed, which drove only the replaced cones
   * - Clocks
     - 4 new leaf buffers for groups of new flops, 7 more under the new gates,
       which were sized to ICGx2; after the first route the counter's gate and
       the event limit's gate moved to clock nets nearer the aim
   * - Placement
     - 1,449 new cells legalized in free sites, no 1.0 cell moved
   * - Scan
     - 121 flops inserted next to their nearest flop of the same clock, 285
       scan pins rewired; chains of 749 or 750 flops, only the boundary between
       chains 0 and 1 moved (the configuration flops join chain 0)
   * - Repair
     - 706 cells before routing, 66 and 13 after the first and second route on
       the extracted wires; no 1.0 cell resized
   * - Route
     - three incremental routes of the changed nets, no violation
   * - Totals
     - 2,234 cells added, 346 removed, 0 resized, 3,285 nets rerouted

The scan chains after the ECO (stitch records of layouts ``base`` and
``eco1``). The 16 configuration-clock flops of ``MATCH_LIMIT`` join chain
0's configuration section ahead of its lockup latch, so chain 0 passes its
last 9 flops to chain 1, and chain 1 one flop to chain 2. Every other chain
takes new flops of the core clock up to its quota and keeps its first and
last flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - 1.0 flops
     - ECO flops
     - New flops
     - From the chain before
   * - 0
     - 742
     - 749
     - 16 (configuration clock)
     - 0
   * - 1
     - 742
     - 750
     - 0
     - 9
   * - 2
     - 742
     - 749
     - 6
     - 1
   * - 3, 5, 7, 8, 10, 12, 14, 15
     - 742
     - 750
     - 8 each
     - 0
   * - 4, 6, 9, 11, 13
     - 742
     - 749
     - 7 each
     - 0

.. image:: eco1_cells.png

``runs/eco1_cells.png`` (``make eco-picture``) shows where the new cells went:
the token queue's cones beside the decoder on the west, the configuration
slave's read path and counter in the channel west of the window banks, and
the match reporter's logic in the channel between the automaton and the
pattern table.

Timing at the nearest endpoints, from the flow's extraction of each layout
without derates (``eco/endpoints.tcl``): worst setup slack at SS and hold
slack at FF of the changed and new registers' data pins, in ps.

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup 1.0
     - Setup ECO
     - Hold 1.0
     - Hold ECO
   * - Decoder token queue, bits 31:16 (48)
     - 66.6
     - 17.8
     - 26.8
     - 31.6
   * - Read data and responses of the configuration slave (36)
     - 190.2
     - 179.7
     - 40.6
     - 40.7
   * - Match reporter entry queue and its count (9)
     - 242.7
     - 139.9
     - 56.9
     - 35.7
   * - ``MATCHES_DROPPED`` (32, new)
     -
     - 135.9
     -
     - 42.4
   * - ``MATCH_LIMIT`` (16, new)
     -
     - 287.3
     -
     - 62.7
   * - Aligner, copy engine and reporter limits (48, new)
     -
     - 170.4
     -
     - 29.0
   * - Reporter count, flags and drop count (23, new)
     -
     - 132.3
     -
     - 45.9

The own clock report gives a register skew of 55.4 ps at SS (insertion 366.9
to 422.3 ps, latest on the aligner's new leaf) and 39.7 ps at FF, against
39.9 and 29.7 ps in 1.0 and the own limit of 60 ps.

Sign-off
--------

Sign-off run ``eco1-s1`` (``signoff run signoff/pme_eco1.toml --record``, at
commit ``901bf78``, 50 minutes with 8 jobs) judged this layout: SIGNOFF PASS,
29 checks passed, ``runs/signoff.csv`` written with the ECO's figures.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 499 s
           note: placement: frozen.except allows 346 changes
           note: clock_tree: frozen.except allows 135 changes
   PASS  slack        42 of 42 items passed, 620 s
   PASS  equiv        6 of 6 items passed, 808 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  clocks       13 of 13 items passed, 1835 s
   PASS  mutants      2 of 2 items passed, 2914 s
           note: survivor 106 (control): ...pme_scanner.sv:814: u_scanner.result_current
           stuck at 0 as the condition of 'if (result_current) begin', in the logic of
           u_scanner.head_length
   PASS  drc          3 of 3 items passed, 3012 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pme_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run ``full6``)
     - ECO (run ``eco1-s1``)
   * - Setup at SS, func and shift
     - +28.7 ps
     - +15.0 ps
   * - Hold at FF
     - +12.6 ps
     - +11.0 ps
   * - Worst static drop
     - 0.90%
     - 0.91%
   * - Power on the peak workload
     - 61.9 mW
     - 62.1 mW
   * - Synthesized cells
     - 51,232
     - 51,898
   * - Placed cells, utilization
     - 59,311 logic cells, 52.2%
     - 61,199 cells, 52.5%
   * - Clock skew (sign-off's figure)
     -
     - 51.5 ps
   * - Mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 106 as in 1.0)
   * - Coverage, lines and branches
     - 97.7%, 96.6%
     - 97.7%, 96.8%
   * - Cells added, removed, resized, moved (own bound)
     -
     - 2,234 (at most 3,000), 346, 0, 0
   * - Nets rerouted (own bound)
     -
     - 4,148 (at most 4,500)

The frozen table held ports, pins, pin order, outline, the place of every 1.0
cell and the clock tree, with the removed cells, the new flops and gates and
the new leaf buffers listed under ``except``. No 1.0 cell was resized or
moved, so no cell is listed for that reason. Sign-off counts 4,148 rerouted
nets where the ECO stage counts 3,285, because it also counts the nets whose
wires the router changed beside the changed ones.

The own checks on this layout, run by hand before the release: the
equivalence job against the patched RTL (PASS, strict unknowns), the scan
shift through all 16 chains (PASS, 749 or 750 flops), the BIST against
injected faults (PASS, 10 of 10 macros flagged, 23 runs), the four-state check
on the patched RTL (PASS), the Vt mix (PASS, SLVT 11.3% of 61,199 cells), the
clock report (PASS). The floorplan check failed on the first DEF, which was
the final report's and lacked the keep-out's routing blockages; see above.


What failed on the way
----------------------

- Ending a copied cone on a routed net with the same patterns saved about
  400 cells, but the patterns cannot tell a net that differs in one state of
  2^16 from one that does not. The read data of the new registers came out
  wrong that way. Cones are now copied down to registers and ports, and
  ``--reuse`` with the proof rounds took 6 rounds or more to converge.
- A check of cone structure between the two syntheses marked 9,389 of
  14,034 points as changed, because synthesis maps the same logic differently
  after any change, so structure cannot find the changed cones.
- The ECO stage stopped on the scan output's port buffer, which the flow had
  marked do-not-touch, on cells that the sweep had removed, and on a net
  without wires.
- The first scan insertion joined each input to the previous flop's output
  directly, which bypassed the hold buffers of 230 scan links, and cut the
  chains again from the start, which moved every boundary. Links now keep
  their buffers, and each chain gets a quota, so only the boundary between
  chains 0 and 1 moves.
- New cells were first created with plain brackets in their names, while the
  database escapes them. Sign-off then found 338 nets without parasitics and
  the own clock check a skew of 382 ps.
- The first repair was judged on the global route estimate only, because
  the extraction was not read back into the timer. Sign-off run ``eco1-t1``
  on that layout failed setup by 13.4 ps (the token queue's bits 31:16), the
  clock slew at TT (72 ps on the flops of the 32-flop counter gate, limit
  60 ps) and the slew of three pins (325 ps against 320 ps). Everything else
  in that run passed, the mutants (survivor 106 as in 1.0) and DRC
  included.
- The final report of the flow writes the DEF after deleting the routing
  blockages, and a stage key kept from an earlier ECO run left that DEF in
  place of the one written from the database, so the floorplan check found
  the keep-out's blockages missing. The ECO layout now drops its keys.
- The own benches had no model of the larger clock gates (ICGx2 and up),
  so the scan shift, the BIST and the equivalence job's bench cases failed to
  build on the ECO's netlist until the models were added.
- The hand-off's arc check of the ECO found the functional models' hold arc
  of ``s_axis_tvalid`` 11.5 ps above the flat timing at SS (293.8 against
  282.3 ps, limit 10 ps; the shift models alike). The cone script maps an
  input port of the new synthesis to the port's own net, so the aligner's new
  capture enable hangs on ``s_axis_tvalid`` beside the port buffer that the
  1.0 flow placed at the pin. A version that maps an input port to its port
  buffer's output was tried and gave a layout
  whose register skew came out at 77.5 ps, over the own limit of 60 ps, so
  the released ECO keeps the first mapping and the miss is listed.
- The new clock gates and leaves were first hung on the nearest leaf, which
  gave 67 to 129 ps of register skew against the own limit of 60 ps. The
  gates now split their flops over leaf buffers of their own, and after the
  first route each new gate and leaf moves to the clock net that lands its
  flops nearest the middle of the 1.0 registers' insertion range.
