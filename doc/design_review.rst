Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults below, each with its failing case. A
second reading of the plan added the cases R2-1 to R2-5. The last column names
the testbench run (``test=...``) or the layout run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 29 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Bytes still in the assembly register are not in the window, so a body
       of short literals and copies inside one word fetched stale data or
       waited for a word that never completed. A one-byte body never reached
       the window.
     - The window publishes a produced-byte pointer, and fetches of the word
       being assembled or written are forwarded from those registers.
     - ``test=formats`` (mixes inside one word, one-byte and empty bodies)
   * - DR-2
     - serious
     - A copy at distance 33 to 63 read its second source word from the macro
       before it was written (literals 0 to 39, then d = 33, L = 33).
     - Copy source reads are forwarded from the assembly register and the
       write stage by full word number.
     - ``test=formats`` (every distance 1 to 96 across word boundaries)
   * - DR-3
     - serious
     - A literal run longer than the window deadlocked because its descriptor
       never issued.
     - Literals need no descriptor, and the scanner follows the produced-byte
       pointer.
     - ``test=window`` (stored body of 40,000 bytes, Huffman literals over
       32 KB)
   * - DR-4
     - serious
     - A short unmarked copy whose head reached its last 31 bytes lost head
       marks in the rescan or reported a match twice ("XYabcd", a 10-byte copy
       after "XY").
     - Skip only when h is at most L - 31, else scan the copy whole.
     - Model property test, ``test=formats`` directed case
   * - DR-5
     - serious
     - At distances above 32,704 the bitmap bypass, chosen by the 9-bit word
       address, returned this lap's marks for a source in the previous lap, and
       a mark word could overwrite the older lap before the decision read it.
     - Bypass only on a full word number match, and no mark word write over an
       older lap that a pending decision reads.
     - ``test=window`` (pattern 32,768 bytes before a copy of distance 32,768,
       distances 32,700 to 32,768)
   * - DR-6
     - serious
     - An overlapping unmarked copy (258 bytes at distance 1) was scanned
       whole, 258 cycles against the limit of 70.
     - Overlapping copies are decided too, with the head-mark condition below
       L - d.
     - ``test=unmarked`` (overlapping copies at distances 1 to 257)
   * - DR-7
     - serious
     - The configuration clock's enable register was reset by the core reset,
       so ``cfg_clk`` stopped and AXI4-Lite writes were lost.
     - The phase register and the gate have no reset.
     - ``test=core_reset`` (AXI4-Lite traffic during a core reset)
   * - DR-8
     - serious
     - After a core reset alone in mid-body, the rest of the body was taken as
       a new body, and a beat could be accepted at the first edge of the
       reset.
     - ``rst_n`` also resets both stream neighbours, and ready and valid are
       gated low as soon as the reset asserts.
     - ``test=core_reset`` (reset in mid-body and before the end record, new
       body in the first cycle after)
   * - DR-9
     - serious
     - The drop estimate added the macros' required power on top of their
       Liberty power.
     - The limits add 4.0 mW to each 256x256 macro and nothing to the 256x64
       macros. M8 and M9 are sized from the drop.
     - Sign-off ``ir`` on the first full pass, fed at the bumps only
   * - DR-10
     - serious
     - The skip decision waited on whole-word window writes and came 23 cycles
       late.
     - Fixed with DR-1. "Nothing contends" is defined as the scanner caught up
       and the bitmap port free.
     - Assertion in the mark bitmap, active in every run
   * - DR-11
     - minor
     - BIST started during traffic took the macros, invented matches and left
       zero tables with the engine enabled.
     - BIST starts only while idle with ``ENABLE`` clear, or from the pin in
       test mode, and invalidates the tables.
     - ``test=bist``
   * - DR-12
     - minor
     - The class table flip-flops reset with the core and lost the tables.
     - Table flip-flops have no reset.
     - ``test=core_reset`` (matches after a core reset without reloading)
   * - DR-13
     - minor
     - Reads and writes of one copy met on one bank in a quarter of the
       distance classes, halving the copy rate.
     - One new source word a beat, and a write delay chosen per copy.
     - ``test=window`` (long copies at distances 32 to 160)
   * - DR-14
     - minor
     - The x-budget left 3.6 um for the scanner and reporter.
     - West band narrowed to 50 um, and a budget for every region.
     - First placement and its congestion map
   * - DR-15
     - minor
     - Utilization was counted over the core less the keep-out.
     - Counted over the whole core, as sign-off does.
     - Floorplan check in CI
   * - DR-16
     - minor
     - The Huffman loop budget ignored clock-to-output, setup and the derate.
     - Restated as about 720 ps of logic.
     - Placed timing at SS
   * - DR-17
     - minor
     - A table access while the core is held in reset can block the
       configuration bus.
     - None. No port may accept a transfer while the logic behind it is in
       reset. The integration notes tell software not to touch the tables of
       an engine held in reset.
     - ``test=core_reset`` (a table access during a core reset completes after
       it)
   * - R2-1
     - serious
     - A window word fetched while partly filled was overwritten during a long
       output stall, because the stall rule only asked whether the word had
       been fetched.
     - A word is released for overwriting only when the scanner has passed or
       skipped its last byte.
     - ``test=stalls`` (output stall of about 5,000 cycles during a stored
       body)
   * - R2-2
     - serious
     - The core reset synchronizer's output, which falls at any point of a
       cycle, drove synchronous resets and could split a table write between
       reset and old values.
     - Two plain stages after the synchronizer drive the synchronous resets.
       Port gating starts at the synchronizer and holds until they release.
     - Structure and crossing checks at sign-off, ``test=core_reset``
   * - R2-3
     - serious
     - M9 straps ran under bumps of the other net and under the sensor's bump,
       so fitted bumps would short the rails.
     - Each landing holds only its own net's M9 straps, the other net's
       straps are broken 1 um clear of it, and no M9 grid metal crosses the
       sensor's landing. A solid landing breaks M9's 2 um maximum width.
     - Floorplan check, sign-off ``lvs`` and ``ir``
   * - R2-4
     - serious
     - A core reset during BIST left destroyed tables marked valid, and a table
       write during BIST was accepted.
     - The valid bit lives in the configuration domain, is cleared when BIST
       starts, and survives a core reset. Table writes during BIST get
       SLVERR.
     - ``test=bist``, ``test=core_reset``
   * - R2-5
     - serious
     - A core reset during an accepted table access left the slave waiting for
       a completion that never came.
     - The slave ends such an access at once with SLVERR, and the row must be
       written again.
     - ``test=cfg_reset``

Review of the decoder's table build
-----------------------------------

The dynamic table build was rewritten after the plan's review, to build the
tables in about 170 cycles instead of 560. It was reviewed in the same way,
from the specification, the interface specification and ``pme_inflate``
alone. The reviewer worked the header at its largest (286 literal and length
codes with 32 distance codes), a single distance code, an empty distance set,
code 16 across the literal to distance boundary, codes 17 and 18 at their
longest, code length 15, over-subscribed and incomplete sets, a header that
ends at a 64-bit word, an output stall during a build and a core reset at
every cycle of a build. Each case was simulated on a unit testbench of the
decoder (304 directed cases, 6,200 random headers, and 1,024 reset points).
The findings are listed below. D-3 to D-5 were not shown as faults at the
review and are listed with what decides them. D-5 was later taken as a fault
against zlib and fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 29 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D-1
     - serious
     - A dynamic block of literals alone that declares no distance code
       (HDIST = 0 with a length of 0, or every distance length 0) ended the
       body with BAD_CODE and no output. RFC 1951 allows this form, and zlib
       inflates it, although its own encoder never writes it.
     - The set check accepts an empty distance set. A length code in such a
       block finds no distance code and ends the body with BAD_CODE. The
       reference model had the same fault and was fixed with it.
     - ``test=malformed`` (no distance code with HDIST of 1 and 30, and a
       length code after 32 distance lengths of 0)
   * - D-2
     - minor
     - An over-subscribed or incomplete literal/length set followed by a cut
       inside the distance lengths reported TRUNCATED, although the set was
       bad before the cut and the first error in stream order is reported.
       No output differs.
     - None in the RTL. The interface specification now states that both
       sets are checked once all lengths have been read, as zlib does.
     - Interface specification, error status
   * - D-3
     - not shown
     - With a single distance code and a body cut where its code starts, a 1
       in the bits past the valid count would give BAD_CODE instead of
       TRUNCATED, because the invalid code is tested first.
     - None needed. The input aligner masks disabled lanes and shifts in
       zeros, so the bits past the valid count read 0, which gives TRUNCATED.
     - ``pme_input_aligner`` bit buffer, read for this purpose
   * - D-4
     - not shown
     - A header that ends exactly at a 64-bit word passed with a model of the
       aligner, not with the aligner itself.
     - None needed. The top-level case passes on the aligner.
     - ``test=formats`` (dynamic headers ending at bits 447, 448 and 449 of
       the body)
   * - D-5
     - minor
     - A literal/length set with no end-of-block code was accepted. The block
       can never end, so the body ended TRUNCATED at ``tlast``, where zlib
       reports "invalid code -- missing end-of-block" after the lengths. A
       literal/length set of one one-bit code, which zlib inflates, ended
       with BAD_CODE.
     - The set check requires a length for code 256, and accepts a single
       one-bit literal/length code as it does a distance code. The reference
       model was changed with it.
     - ``test=malformed`` (a complete set without code 256, and the one-bit
       end-of-block code alone as an empty block, before a block with data,
       and followed by a 1 bit)

Review of the match limit
-------------------------

The match limit of release 1.1 was reviewed from the interface specification
with the change and the RTL of the match reporter and the AXI4-Lite slave. The
two modules were simulated on their own, with behavioural models of the clock
gate and the pattern table macro, in directed cases, against a model of the
specification on random bodies, limits and output stalls, and with a mutation
of the limit check, which was caught. Limits 1, 4 and 65535, limit 0, a core
reset while records are dropped, the new registers under both resets and
``CLEAR_COUNTERS`` during drops behaved as specified. The findings are listed
below. E-4 to E-7 are ambiguities, outcomes that the specification left open.
Each is now stated as the RTL behaves, and none needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 29 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - serious
     - The specification said that the limit changes no counter but
       ``MATCHES_DROPPED``. With the output never stalled, a body of 40
       matches at consecutive offsets, each with one list entry of three
       IDs, was accepted in 116 cycles at limit 0, 44 at limit 4 and 42 at
       limit 1, because dropped entries free the reporter sooner. Counters
       that depend on timing differ with that.
     - Interface specification, Match limit: the limit changes timing like
       an output stall. The records sent, status, inflated length and
       ``BYTES_INFLATED`` are unchanged, while ``SCANNER_BUSY``,
       ``UNMARKED_COPY_MAX``, ``BYTES_SCANNED``, ``BYTES_SKIPPED`` and
       ``COPIES_SKIPPED`` can differ.
     - ``test=registers`` (two bodies at limits 0 and 1 with equal
       ``BYTES_INFLATED``. ``SCANNER_BUSY`` of the 1,278-match body is 272
       cycles at limit 0 and 104 at limit 1, and is not compared.)
   * - E-2
     - minor
     - With the output stalled from the start and 60 matches of one ID at
       limit 20, records 19 and 20 stayed in the reporter's two-entry queue,
       the list walk stopped, and no drop was counted during 400 stalled
       cycles. Limits up to 19 went on dropping. After the stall the totals
       were right.
     - Interface specification, Match limit, match output stalled: while
       entries within the limit wait in the two-entry queue, the walk is
       paced as without a limit, so the drops run at full rate only once
       records 1 to L have room in the 18-record output queue.
     - ``test=stalls +seed=1`` (limit pass at limit 3, output held at
       record 3 of the body with the most drops). A limit beyond the output
       queue is not run.
   * - E-3
     - minor
     - Two comments of the match reporter were wrong. One says that a
       later body's event is pushed only after every earlier body's first
       event has been popped, which is false after a body without matches.
       The other described when ``body_first_q`` is set and cleared.
     - Both comments were corrected in the patch. The comment on the event
       limit register now says that a body without matches may load a later
       body's limit at its end event, which uses none, and that the next pop
       reloads it.
     - Reading of the patched RTL
   * - E-4
     - ambiguity
     - The rate of the list walk was not stated. A 256-entry list costs 256
       cycles at limit 1, so long lists hold back the input after the
       limit has been reached.
     - Interface specification, Throughput: one list entry a cycle, sent or
       dropped, and at most one record a cycle.
     - Review simulation of the reporter. Not measured by the testbench.
   * - E-5
     - ambiguity
     - The reporter ends a list walk after 256 entries. Records past that
       point were neither sent nor counted in ``MATCHES_DROPPED``, and the
       specification did not say so.
     - Interface specification, Tables (pattern table) and Match limit: the
       cut is stated, and N counts only records within it.
     - Not run. The long-list bodies of ``test=registers`` end at exactly
       256 entries.
   * - E-6
     - ambiguity
     - The settings are reset by the synchronized configuration reset, so
       for a few configuration cycles after ``s_axil_aresetn`` falls,
       ``ENABLE`` and ``MATCH_LIMIT`` hold their old values and a first beat
       can start a body with the old limit.
     - Interface specification, Resets: the settings reset at the third
       rising edge of the configuration clock after the fall.
     - Not run at that edge. ``test=cfg_reset`` checks ``MATCH_LIMIT`` after
       the reset.
   * - E-7
     - ambiguity
     - ``MATCHES_DROPPED`` lags the reporter's decision by two registers,
       so the cycle in which a clear takes effect cannot be seen at the
       ports.
     - Interface specification, Registers: a record dropped in core cycle t
       is added at the end of cycle t + 2, and the clear applies to that
       cycle.
     - ``test=registers`` (``CLEAR_COUNTERS`` during drops, checked against
       the bounds seen at the ports)

Review of the 1.2 GHz grade
---------------------------

The plan for the 1.2 GHz grade of release 1.1 was reviewed against the
requirements and the released design before work on the grade began. The
review found five serious faults in the first form of the plan, and the plan
was changed for each before the grade was built. The last column names the
check or the run of the grade that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 29 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G-1
     - serious
     - The configuration clock is ``clk`` gated to every second core
       pulse. At 1.2 GHz it runs at 600 MHz, not 550 MHz. A chip that kept
       the AXI4-Lite master on a 550 MHz clock, as the 1.0 integration
       notes say, would drive ``cfg_phase`` on edges that are not every
       second core edge, and the paths between ``clk`` and ``cfg_clk``,
       which are timed as synchronous with no synchronizer, would no
       longer be.
     - The grade's constraints define ``cfg_clk`` with edges 1, 2 and 5 of
       ``clk`` (1.666 ns), and the interface specification and integration
       notes state that the AXI4-Lite master runs at 600 MHz, divided from
       ``clk`` and in phase with it.
     - Sign-off of the grade, timing of ``cfg_clk`` at 1.666 ns in
       ``func``; interface specification, Clocks; integration notes,
       Release 1.2
   * - G-2
     - serious
     - The three reset bounds of the 1.0 constraints are written out for
       its period: 909 ps from the resets, 1,269 ps to ``s_axis_tready``
       and ``m_axis_tvalid`` and 1,729 ps to the AXI4-Lite ready and valid
       outputs. Kept at 0.833 ns, a reset may take 76 ps more than a
       cycle to reach its synchronizers, and the forced-low outputs more
       than a cycle on top of their port budgets.
     - The grade's constraints compute every figure that follows the
       period from the period: 833, 1,193 and 1,653 ps. No figure of the
       1.0 period is left in them.
     - Sign-off of the grade (the bounds as read, in the timing reports of
       ``func``); the constraints' source
   * - G-3
     - serious
     - The integration notes give the chip the 3% drop budget less the
       block's 1.0 drop, 1.87% from the package to the landings. The grade
       draws more current at 1.2 GHz, so its own drop is larger, and a
       chip held to the 1.0 share would exceed 3% in all.
     - The grade's drop at 1.25 times its own power is derived from its
       sign-off run, the chip's share is 3% less that figure, and the
       integration notes say that the chip's drop must be checked again
       with 16 engines of the grade.
     - Sign-off of the grade (drop); hand-off report ``ir.rpt`` of the
       grade; integration notes, Release 1.2
   * - G-4
     - serious
     - The 1.0 pin step only constrains each group of pins to an edge
       region and lets I/O placement choose the slots from where the cells
       land. A new netlist or a moved macro then moves the pins, and the
       grade would not drop into the slot of release 1.1.
     - Every signal pin is placed where the routed 1.1 DEF has it, read
       from that DEF at build time and fixed before I/O placement. The
       grade's sign-off configuration keeps ports, pins, pin order and
       outline against that DEF, the floorplan check compares the pins
       with it, and the hand-off compares the abstract with that of
       release 1.1.
     - Sign-off of the grade (frozen); floorplan check of the grade's
       routed DEF (pins kept); hand-off abstract check
   * - G-5
     - serious
     - The 1.1 hand-off's arc check missed its own limit (11.5, 17.2 and
       10.8 ps against 10 ps in run ``rel5``), and the miss stood only in
       the README and the release notes. The statement of work (Verification
       and sign-off) puts each miss of an own check in ``signoff/pending``
       with its figure, under a key without a colon.
     - ``signoff/pending`` has the row ``pme_eco1-handoff-arcs``, and a
       miss of the grade's own checks gets a row in the same way.
     - ``signoff/pending``; sign-off's lock check of the pending list

Review of release 1.3
---------------------

The request for release 1.3, the 1.2 GHz grade with spare cells, was
reviewed against the requirements and the released scripts before the spare
field was planned. The review found four serious faults in the first form of
the request, and each was fixed in the plan before the base was laid out.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 29 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - serious
     - Spare scan flip-flops are on no chain, their scan enable is not
       ``scan_en`` and their clock pin is on a tie cell. The scan shift
       check, the floorplan check's full scan item and the clock report
       would each fail the base on those flops, and a change that loosened
       them would also pass a real flop that was left off a chain.
     - The three checks set apart a flop only when its name has the spare
       prefix and its clock, data, scan input and scan enable are all on
       its group's tie net, print how many they set apart, and fail every
       other flop as before. Their results on 1.0, 1.1 and 1.2 are
       unchanged.
     - The three checks on the routed base; each run once on a spare-named
       flop that is not tied, which fails
   * - S-2
     - serious
     - Groups kept out of the copy channel and the loop channel, which are
       open only to the north, would leave a cell at a channel's south end
       84 to 168 um of wire from any group, far beyond what a fix can
       afford at 0.833 ns.
     - Each channel has channel groups on its centre line at the grid's
       pitch, and the reach is measured as a wire runs around the macros,
       per region.
     - Own spare check on the placed and routed DEF (reach by region)
   * - S-3
     - serious
     - The trial's ``[frozen]`` table with an ``except`` list for the spares
       would let ``base_layers`` pass a spare that a change had moved or
       resized, the one fault that makes a change need new base layers.
     - The trial keeps ``base_layers`` with no ``except`` list, since
       connecting a spare changes neither its place nor its master.
     - Sign-off of the metal-only trial (frozen)
   * - S-4
     - serious
     - CI took 29 minutes with the grade's placement, against a 20-minute
       aim and a stop at 40 minutes. A fourth placement in series would
       have ended CI runs on a time-out.
     - The base's placement, early check and floorplan check take the place
       of the grade's in CI, since they share its netlist, constraints,
       floorplan and pins, and the spare check is added. ``make signoff``
       still builds the grade.
     - CI time in the README, against the aim and the stop

Review of release 1.4
---------------------

The request for release 1.4, the limit-hit flag made by metal alone on the
routed 1.3 layout, was reviewed once against the requirements and the
released design before it was taken up. The review found five serious faults
in its first form, and each was fixed before the interface specification and
the patch were written.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 29 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L-1
     - serious
     - The flag's clearing after a ``CLEAR_COUNTERS`` write was defined by
       the core cycle in which the clear takes effect, which no bench sees
       at the ports. A bench would have had to guess that cycle, and a
       design that cleared one cycle late could pass.
     - The interface specification (Match limit) defines the clearing at
       the ports as it does for ``MATCHES_DROPPED``: 1 after a drop after
       the write's response, 0 with no drop after the write was offered,
       either value for drops between. The flag clears at the same edge as
       the counter, so once drops are counted it reads 1 exactly when the
       counter is not 0 and has not wrapped.
     - 1.4 bench, registers run (clear window swept over the end of a
       drop burst); fault ``limit_hit_drop_wins``
   * - L-2
     - serious
     - ``STATUS.CORE_RESET`` reads 1 one core edge before the counters
       clear, so a read at the start of a core reset could return
       ``CORE_RESET`` with a stale ``LIMIT_HIT``, and the request did not
       say whether a read may.
     - The interface specification states that one read can show both bits
       set, that every later read during the reset returns ``LIMIT_HIT`` 0,
       and that it stays 0 after the reset until a new drop. No gate is
       added to the read path.
     - 1.4 bench, core_reset run (STATUS read through a core reset in
       mid-drop); fault ``limit_hit_reset_kept``
   * - L-3
     - serious
     - Adding the flag's checks to ``tb/`` would have broken
       ``eco/match_limit.patch``, which patches the bench, and changed the
       bench by which releases 1.0 to 1.3 were signed off and recorded.
     - The 1.4 RTL and bench are the 1.1 sources with a second patch
       (``eco/limit_hit.patch``) applied after the match limit patch on a
       copy. ``rtl/``, ``tb/`` and the match limit patch stay byte for
       byte.
     - ``make release`` (1.0 to 1.3 with the sha256 of run ``rel7``), lock
       check
   * - L-4
     - serious
     - A demand that sign-off's mutant draw kill mutants of the new logic
       could never be met: the draw picks 50 mutants over about 51,800
       cells' worth of RTL and is unlikely to land in one register and one
       read term.
     - The 1.4 sign-off configuration plants three faults in the new logic
       of the 1.4 copy as ``[[fault]]`` entries that the bench must fail:
       the flag follows only the current drop, a drop wins over the clear,
       and a core reset leaves it set. Coverage and the draw run on the 1.4
       RTL as before.
     - Sign-off of ``pme_eco2`` (faults)
   * - L-5
     - serious
     - CI took 25 to 28 minutes beside other runs against a 20-minute aim
       and a 40-minute stop, and the request's bound would have let a 1.4
       bench with its coverage and mutants push it past the stop.
     - CI is held to 30 minutes measured alone. It runs the benches of 1.0
       and 1.1, whose sources are byte for byte those of recorded releases,
       without their coverage and mutant draw, which ``make signoff`` and
       ``make release`` still run, and runs the 1.4 bench with both.
     - CI time in the README, measured alone
