Layout runs
===========

Each row is one run of the layout flow, at the SS corner for setup and the
FF corner for hold. The first runs used a placeholder netlist with the top
level's ports, clocks, reset synchronizers and the ten macros under their
final instance names, so their timing says nothing about the design. Runs 1
to 8 took the synthesized design of 46,454 cells, and the later runs the
netlist synthesized again after a change to the decoder (52,448 cells, 11,735
registers), whose outline grew to 288.36 x 192.24 um. The base runs are
``make layout`` from an empty build folder, and sign-off read them.

Slack is that of the last stage reached: with ideal clocks after placement,
with the tree and global-route wires after global routing, and from the
extracted layout after detailed routing. Hold is the worst hold slack at the
fast corner, where the tree stands. Overflow counts gcell edges of the global
route, and DRC the router's own violations. Area is that of the standard
cells and macros.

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
   * - run1
     - synthesized
     - placement
     - -153.4
     - -76,506
     - not run
     - not run
     - not run
     - 27,817
     - `scan_enable_timing.rst`
   * - run2
     - synthesized
     - global route
     - +16.0
     - 0
     - +10.0
     - 193 edges (M6 173)
     - not run
     - 28,580
     - `west_band_congestion.rst`, `macro_clock_pins.rst`
   * - run3
     - synthesized
     - global route
     - +19.5
     - 0
     - +10.1
     - 20 edges
     - not run
     - 28,370
     - `west_band_congestion.rst`, `macro_clock_pins.rst`
   * - run4
     - synthesized
     - detailed route
     - +20.8 (global route)
     - 0
     - +10.1 (global route)
     - 4 edges
     - 257 (254 M9, 3 M4)
     - 28,434
     - `m9_strap_spacing.rst`
   * - run5
     - synthesized
     - detailed route
     - +23.9 (global route)
     - 0
     - +10.0 (global route)
     - 6 edges
     - 11 (M9)
     - 28,357
     - `m9_strap_spacing.rst`
   * - run6
     - synthesized
     - global route
     - +23.9
     - 0
     - +10.0
     - 1 edge
     - not run
     - 28,357
     - `west_band_congestion.rst`
   * - run7
     - synthesized
     - GDS
     - +28.9
     - 0
     - +0.9
     - 1 edge
     - 12 (M9)
     - 28,357
     - `m9_strap_spacing.rst`
   * - run8
     - synthesized
     - GDS
     - +28.9
     - 0
     - +1.0
     - 1 edge
     - 0
     - 28,357
     - `m9_strap_spacing.rst`
   * - base1
     - resynthesized (52,448 cells)
     - GDS, sign-off
     - +11.2
     - 0
     - +9.7
     - 0
     - 0
     - 29,268
     - `port_buffers.rst`
   * - run9
     - resynthesized
     - GDS
     - +12.9
     - 0
     - -0.2
     - 0
     - 0
     - not counted
     - `port_buffers.rst`
   * - run10
     - resynthesized
     - GDS
     - +20.9
     - 0
     - +7.0
     - 0
     - 0
     - 29,562
     - `port_buffers.rst`
   * - base2
     - resynthesized
     - GDS, sign-off
     - +20.9
     - 0
     - +7.0
     - 0
     - 0
     - 29,562
     - `port_buffers.rst`
   * - base3
     - resynthesized
     - GDS, sign-off
     - +20.9
     - 0
     - +7.0
     - 0
     - 0
     - 29,562
     - `netlist_names.rst`
   * - base4
     - resynthesized
     - GDS, sign-off
     - +21.1
     - 0
     - +6.1 (sign-off)
     - 1 edge
     - 0
     - 29,562
     - `signoff_full1.rst` (M9 landings as straps)
   * - fix1
     - parity flags read in range (52,438 cells)
     - GDS
     - +21.1
     - 0
     - not run
     - 0
     - 0
     - 29,562
     - `rtl_changes.rst` (the same netlist and DEF as base4)
   * - fix2
     - empty distance set accepted (52,036 cells)
     - GDS, sign-off without function, DRC and LVS
     - +22.5 (sign-off +16.2)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - not counted
     - `rtl_changes.rst`
   * - pb1
     - as fix2, port buffers at their pins
     - GDS
     - +8.0
     - 0
     - not run
     - 0
     - 0
     - not counted
     - `handoff_reports.rst`
   * - hold1 to hold8
     - base4's netlist, chains stitched again after the tree, memory clock taps
     - global route to GDS
     - +20.7 (hold8, sign-off +27.2)
     - 0
     - +13.6 (hold8, sign-off +13.0)
     - 0
     - 0
     - not counted
     - `hold_buffers.rst`
   * - base5
     - RTL of commit ``850b15a`` (51,530 cells), scripts of ``b36ce15``
     - GDS, sign-off
     - +19.1 (sign-off +26.4)
     - 0
     - +12.4 (sign-off)
     - 1 edge
     - 0
     - 28,832
     - `signoff_full4.rst`, `hold_buffers.rst`
   * - keys
     - base4's netlist
     - GDS, reruns by content
     - as base4
     - 0
     - not run
     - 0
     - 0
     - as base4
     - `rebuild_by_content.rst`
   * - eob1
     - RTL of commit ``671b3bf`` (51,242 cells), scripts of that commit
     - GDS, sign-off (full5)
     - +10.7 (sign-off +19.0)
     - 0
     - +14.0 (sign-off)
     - 0
     - 0
     - not counted
     - `rtl_changes.rst`, `hold_buffers.rst`
   * - hold9
     - eob1's netlist, hold repaired after global routing only
     - GDS, sign-off slack alone
     - +11.2 (sign-off +19.4)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - not counted
     - `hold_buffers.rst`
   * - hold10
     - hold9 with every memory clocked from the level above the leaves
     - GDS, sign-off slack alone
     - +17.6 (sign-off +28.7)
     - 0
     - +12.6 (sign-off)
     - 0
     - 0
     - not counted
     - `hold_buffers.rst`

   * - eco1a
     - ECO on base (hold10), patched synthesis
     - routed
     - -3.6 (estimate)
     - not counted
     - +10.1 (estimate)
     - 0
     - 0
     - not counted
     - `eco1.rst`; first ECO layout, judged by sign-off run eco1-t1
   * - eco1b
     - ECO trials of the clock hookup
     - routed
     - +4.7 (estimate)
     - not counted
     - +11.4 (estimate)
     - 0
     - 0
     - not counted
     - `eco1.rst`; register skew 67 to 129 ps until the gates and leaves were
       balanced on the extracted wires
   * - eco1
     - ECO on base (hold10), patched synthesis
     - routed
     - +4.7 (derated, extracted)
     - not counted
     - +11.4 (derated, extracted)
     - 0
     - 0
     - not counted
     - `eco1.rst`
   * - g1200 (a1)
     - 1.2 GHz grade, synthesis of the 1.1 sources at 0.833 ns (51,819 cells)
     - routed
     - +0.5 (flow's own, extracted)
     - 0.0
     - met
     - 0 (7 gcell edges over the adjusted capacity with free tracks)
     - 0
     - 29,128
     - `g1200.rst`; the 1.0 settings with the grade's constraints and the
       pins fixed from the routed 1.1 DEF
   * - g1200s (a1)
     - 1.2 GHz grade with spare cells, the grade's synthesis (51,819 cells)
       and 861 spares
     - routed
     - -43.4 (flow's own, extracted)
     - -216.5
     - not judged
     - 0
     - 0
     - not counted
     - `g1200s.rst`; the Huffman macro's clock twin came out as a ``BUFx2``
       and clocked it 55.6 ps after the register mean
   * - g1200s (a2)
     - as a1, with a floor drive of ``BUFx4f`` for the memories' clock twins
     - routed
     - +2.8 (flow's own, extracted)
     - 0.0
     - met in sign-off
     - 0 (1 gcell edge over the adjusted capacity with free tracks)
     - 0
     - not counted
     - `g1200s.rst`
   * - g1200s_trial
     - metal-only trial on a copy of g1200s (a2): two spare inverters spliced
       into a net of the configuration slave, a spare flop on a clock leaf
       and a scan chain
     - routed (ECO stage)
     - +10.2 in sign-off
     - 0.0
     - met in sign-off (+4.0 shift at SS)
     - not judged
     - 0
     - 0 cells added, removed, resized or moved; 9 nets rerouted
     - `g1200s_trial.rst`
   * - eco2
     - release 1.4 on the routed g1200s (a2): one spare scan flip-flop and
       one spare OA21 connected for ``STATUS.LIMIT_HIT``
     - routed (metal-only stage)
     - +10.2 in sign-off
     - 0.0
     - met in sign-off (+7.6 shift at SS)
     - not judged
     - 0
     - 0 cells added, removed, resized or moved; 10 nets rerouted
     - `eco2.rst`
   * - r15 a1
     - release 1.5, first version of the slave's repair (107 cells more than
       a2 by the synthesis's own count), on the 1.3 settings with the spare
       field
     - routed
     - +8.2 (flow); +16.4 in sign-off
     - 0.0
     - met in sign-off (+13.6)
     - not kept
     - 0
     - not kept
     - `r15.rst`
   * - r15 a2
     - release 1.5 as released (51,979 cells), on the 1.3 settings with the
       spare field
     - routed
     - +9.0 (flow); +23.6 in sign-off
     - 0.0
     - met in sign-off (+8.9)
     - not kept
     - 0
     - 9,535 (cells), 19,567 (macros)
     - `r15.rst`

Sign-off runs
-------------

``runs/signoff.csv`` is written by ``signoff run signoff/pme.toml --record``
and holds the main figures of the last whole run, which later runs are held to
within 2%.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Drop (VDD, VSS)
     - DRC
     - Record
   * - full1
     - base3
     - FAIL, drc only
     - +27.6
     - +6.1
     - 0.83%, 0.78%
     - 12 markers of M9.W.5
     - `signoff_full1.rst`
   * - full2
     - base4
     - FAIL, only the stale open row of drc
     - +27.4
     - +6.1
     - 0.84%, 0.89%
     - 0
     - `signoff_full2.rst`
   * - full3
     - base4
     - PASS
     - +27.4
     - +6.1
     - 0.84%, 0.89%
     - 0
     - `signoff_full2.rst`
   * - full4
     - base5
     - PASS, with every own check (``make signoff``)
     - +26.4
     - +12.4
     - 1.02%, 1.09%
     - 0
     - `signoff_full4.rst`
   * - rel1
     - base5, rebuilt in a clean clone
     - ERROR, a release may not record
     - not run
     - not run
     - not run
     - not run
     - `release.rst`
   * - rel2
     - base5, rebuilt in a clean clone
     - PASS under the release bars, with every own check (``make release``)
     - +26.4
     - +12.4
     - 1.02%, 1.09%
     - 0
     - `release.rst`
   * - full5
     - eob1
     - PASS; own clock check and hand-off FAIL, two memories clocked over
       60 ps early
     - +19.0
     - +14.0
     - see record
     - 0
     - `signoff_full6.rst`
   * - full6
     - hold10, rebuilt from an empty build folder
     - PASS, with every own check but the hand-off's arc check, whose lookup
       was fixed and then passed on the same layout
     - +28.7
     - +12.6
     - 0.84%, 0.90%
     - 0
     - `signoff_full6.rst`
   * - drc6
     - hold10, the deck alone with ``--seed 2``
     - PASS
     - not run
     - not run
     - not run
     - 0, a second draw of 120 windows
     - `signoff_full6.rst`
   * - drc6b
     - hold10, the deck alone with ``--seed 3``
     - PASS
     - not run
     - not run
     - not run
     - 0, a third draw of 120 windows
     - `signoff_full6.rst`
   * - rel3
     - hold10, rebuilt in a clean clone of ``46eadfc``
     - PASS under the release bars, lock included, with every own check
       (``make release``)
     - +28.7
     - +12.6
     - 0.84%, 0.90%
     - 0
     - `release.rst`
   * - full7
     - hold10, rebuilt from an empty build folder at ``dc097f7``
     - PASS, with every own check (``make signoff``)
     - +28.7
     - +12.6
     - 0.84%, 0.90%
     - 0
     - `signoff_full6.rst`
   * - eco1-t1
     - eco1a (first ECO layout)
     - FAIL on setup (-13.4 ps, token queue), clock slew at TT (72 ps) and
       the slew of three pins; all else passed, mutants and DRC included
     - -13.4
     - +12.3
     - see record
     - 0
     - `eco1.rst`
   * - eco1-s1
     - eco1, ``signoff/pme_eco1.toml --record`` at ``901bf78``
     - PASS, 29 checks, frozen table included
     - +15.0
     - +11.0
     - 0.91% worst rail
     - 0
     - `eco1.rst`
   * - rel4
     - base and eco1, rebuilt in a clean clone of ``1c3e2ed``
     - cut off by a machine shutdown during the ECO's sign-off; 1.0 had
       passed sign-off (release bars) and every own check
     - not reached
     - not reached
     - not reached
     - not reached
     - `release.rst`
   * - rel5
     - base and eco1, rebuilt in a clean clone of ``1c3e2ed``
     - PASS on ``pme`` and ``pme_eco1`` under the release bars, lock and
       record included; every own check passed but the ECO hand-off's arc
       check (hold of ``s_axis_tvalid``, 11.5 ps over the model limit at SS)
       (``make release``)
     - +28.7 (1.0), +15.0 (ECO)
     - +12.6 (1.0), +11.0 (ECO)
     - 0.90%, 0.91% worst rail
     - 0
     - `release.rst`, `handoff_reports_eco1.rst`
   * - g1200-a1
     - g1200 (a1), ``signoff/pme_g1200.toml -j 8`` into its own folder
     - FAIL on ``record`` alone (no row of the grade in ``signoff.csv`` yet);
       the other 29 checks passed
     - +6.3
     - +0.47 (shift at SS; +10.6 func at FF)
     - 0.92%, 0.96%
     - 0
     - `g1200.rst`
   * - g1200-s1
     - g1200 (a1), ``signoff/pme_g1200.toml --record`` at ``b2500ca``
     - PASS, 29 checks, frozen table against the 1.1 DEF and the period goal
       included
     - +6.3
     - +0.47 (shift at SS; +10.6 func at FF)
     - 0.92%, 0.96%
     - 0
     - `g1200.rst`
   * - rel6
     - base, eco1 and g1200, rebuilt in a clean clone of ``7b6cf08``
     - PASS on ``pme``, ``pme_eco1`` and ``pme_g1200`` under the release bars,
       lock and record included; every own check passed but the ECO
       hand-off's arc check, listed since 1.1 (``make release``)
     - +28.7 (1.0), +15.0 (ECO), +6.3 (grade)
     - +12.6 (1.0), +11.0 (ECO), +0.47 (grade)
     - 0.90%, 0.91%, 0.96% worst rail
     - 0
     - `release.rst`, `handoff_reports_g1200.rst`
   * - g1200s-a2-slack
     - g1200s (a2), ``signoff/pme_g1200s.toml --only slack`` into its own
       folder
     - PARTIAL, slack passed
     - +10.2
     - +7.7 (shift at SS)
     - not run
     - not run
     - `g1200s.rst`
   * - g1200s-s1
     - g1200s (a2), ``signoff/pme_g1200s.toml --record`` at ``78f9deb``
     - PASS, 29 checks, frozen table against the 1.1 DEF and the period goal
       included; first rows of the base in ``signoff.csv``
     - +10.2
     - +7.7 (shift at SS; +8.2 func at FF)
     - 0.92%, 0.97%
     - 0
     - `g1200s.rst`
   * - rel7-try1
     - all four, in a clean clone of ``4bdc0b8``
     - stopped: the grade's and the base's layouts raced the flow's own rules
       under ``make -j2`` (fixed in ``37be040``)
     - not run
     - not run
     - not run
     - not run
     - `release.rst`
   * - rel7-try2
     - all four, in a clean clone of ``37be040``
     - stopped after 82 minutes: 1.0 and the grade passed sign-off, the
       grade's hand-off found no ECO abstract yet (fixed in ``c79b1b3``)
     - +28.7 (1.0), +6.3 (grade)
     - +12.6 (1.0), +0.47 (grade)
     - not kept
     - 0
     - `release.rst`
   * - rel7
     - base, eco1, g1200 and g1200s, rebuilt in a clean clone of ``c79b1b3``
     - PASS on ``pme``, ``pme_eco1``, ``pme_g1200`` and ``pme_g1200s`` under
       the release bars, lock and record included; every own check passed
       but the ECO hand-off's arc check, listed since 1.1 (``make release``,
       132 minutes)
     - +28.7, +15.0, +6.3, +10.2
     - +12.6, +11.0, +0.47, +7.7
     - 0.90%, 0.91%, 0.96%, 0.97% worst rail
     - 0
     - `release.rst`, `handoff_reports_g1200s.rst`
   * - g1200s-trial
     - g1200s_trial, ``signoff/pme_g1200s_trial.toml --only`` frozen, equiv,
       rtl, slack, routing, drc, lvs, placement and parasitics, own folder
     - PARTIAL, all nine passed; frozen table on the routed base keeps
       ``base_layers``, ports, pins, pin order and outline with no except
     - +10.2
     - +4.0 (shift at SS)
     - not run
     - 0
     - `g1200s_trial.rst`
   * - eco2-s1
     - eco2, ``signoff/pme_eco2.toml --record`` on the work tree of about
       ``863f5ab`` (its exact commit and log were not kept)
     - PASS, 31 checks, frozen ``base_layers``, ports, pins, pin order and
       outline on the routed 1.3 DEF with no except, goals and three faults
       included; first rows of the change in ``signoff.csv``
     - +10.2
     - +7.6 (shift at SS)
     - 0.92%, 0.97%
     - 0
     - `eco2.rst`
   * - rel9
     - base, eco1, g1200, g1200s and eco2, rebuilt in a clean clone of
       ``3c1a635``
     - PASS on ``pme``, ``pme_eco1``, ``pme_g1200``, ``pme_g1200s`` and
       ``pme_eco2`` under the release bars, lock and record included; every
       own check passed but the ECO hand-off's arc check, listed since 1.1
       (``make release``, 168 minutes)
     - +28.7, +15.0, +6.3, +10.2, +10.2
     - +12.6, +11.0, +0.47, +7.7, +7.6
     - 0.90%, 0.91%, 0.96%, 0.97%, 0.97% worst rail
     - 0
     - `release.rst`, `eco2.rst`
   * - eco2-drc2
     - eco2 as rebuilt by rel9, ``signoff/pme_eco2.toml --only drc --seed 2``
       into its own folder
     - PARTIAL, drc passed (120 of 600 windows, 6 of the 12 that hold
       changed wires)
     - not run
     - not run
     - not run
     - not run
     - `eco2.rst`
   * - eco2-drc5, eco2-drc10
     - eco2 as rebuilt by rel9, ``signoff/pme_eco2.toml --only drc --seed 5``
       and ``--seed 10``, each into its own folder, side by side
     - PARTIAL, drc passed in both; with the release's draw and eco2-drc2,
       all 12 windows that hold changed wires checked
     - not run
     - not run
     - not run
     - not run
     - `eco2.rst`
   * - r15-q1
     - r15 a1, ``--only slack,electrical`` into its own folder
     - PARTIAL, both passed
     - +16.4
     - +13.6
     - not run
     - not run
     - `r15.rst`
   * - r15-q2
     - r15 a1, ``--only crossings,structure,constrained,clocks``
     - FAIL, crossings: the three hold registers of the slave sample the
       asynchronous configuration reset; the slave's repair was changed
     - not run
     - not run
     - not run
     - not run
     - `r15.rst`
   * - r15-q3
     - r15 a2, ``--only slack,electrical,crossings,structure``
     - PARTIAL, all four passed
     - +23.6
     - +8.9
     - not run
     - not run
     - `r15.rst`
   * - r15-pre
     - r15 a2, every group but lock, design, bench, coverage, mutants,
       gatesim and faults
     - FAIL only in goals, whose locked bench figures were not measured
       without the bench; 22 groups passed
     - +23.6
     - +8.9
     - 0.91%, 0.93%
     - 0
     - `r15.rst`
   * - r15-s1
     - r15 a2, ``make signoff`` (``signoff/pme_r15.toml --record``) at
       ``14d4ded``, with 1.0 and the ECO rebuilt (sha256 of ``rel9``)
     - PASS, 30 checks, frozen ports, pins, pin order and outline of the
       routed 1.1 DEF, goals and three faults included; first rows of
       ``pme_r15`` in ``signoff.csv``; every own check passed
     - +23.6
     - +8.9
     - 0.91%, 0.93%
     - 0
     - `r15.rst`
   * - rel10
     - base, eco1 and r15, rebuilt in a clean clone of ``4044418``
     - PASS on ``pme_r15`` under the release bars, lock and record
       included; the own equivalence step had no RTL file and failed
       (fixed in ``bb5f460``)
     - +23.6
     - +8.9
     - 0.91%, 0.93%
     - 0
     - `release.rst`
   * - rel11
     - base, eco1 and r15, rebuilt in a clean clone of ``bb5f460``
     - PASS on ``pme_r15`` under the release bars, lock and record
       included; every own check passed (``make release``, 41 minutes)
     - +23.6
     - +8.9
     - 0.91%, 0.93%
     - 0
     - `release.rst`, `r15.rst`
