# Corbina-PME

Corbina-PME is the compressed-traffic pattern-match engine of the intrusion
prevention processor. It takes one gzip or raw DEFLATE body at a time on a
64-bit AXI4-Stream, inflates it into a 32 KB history window, scans every
inflated byte with a 512-state automaton over 24 byte classes, skips the bodies
of long LZ77 copies whose source holds no partial match, and returns a record
for each match (pattern ID, byte offset, flow tag) on a second 64-bit
AXI4-Stream. Tables load over AXI4-Lite. The block `pme` is delivered flat in
ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with ten SRAM macros, as a 1.2 GHz
grade with the same function and abstract, and as that grade with a field of
spare cells for metal-only changes.

![Routed layout of release 1.5: window banks in the middle, automaton macros to the south-east, keep-out at the north-east corner](doc/layout.png)

**Status: release 1.5 (the 1.4 function with three RTL repairs and an
abstract that leaves the sensor keep-out open, laid out afresh on the 1.2 GHz
grade with spare cells).** `make release` from a clean checkout of commit
`bb5f460` with an empty build folder (run `rel11`, 41 minutes) built 1.0, the
1.1 ECO and its abstract, and release 1.5 (`r15`), and gave SIGNOFF PASS on
`pme_r15` under the release bars, 31 checks with lock, record, the period
goal of 0.833 ns and three planted faults, and the frozen ports, pins, pin
order and outline of the routed 1.1 DEF. Every own check on the routed 1.5
layout passed. The routed databases of 1.0 and 1.1 came out with the sha256
of run `rel9`, and the 1.5 database and DEF with those of the recorded
sign-off run `r15-s1`. CI passed on the same commit in 14 minutes. Releases
1.0 to 1.4 stay as released by run `rel9` at commit `3c1a635`. The one
own-check miss, listed since 1.1, is in the ECO's hand-off
(`signoff/pending`, row `pme_eco1-handoff-arcs`); the 1.5 hand-off has none.

Release 1.5 repairs three faults of the 1.4 RTL, each of which the 1.4 bench
did not see (`runs/r15.rst`). The AXI4-Lite slave no longer carries out an
access whose handshake the ports never showed when `s_axil_aresetn` falls,
because it serves nothing once the reset has reached the first plain stage
after the synchronizer. No first beat is accepted in a cycle with
`CTRL.ENABLE` clear, because the first-beat enable falls one configuration
cycle ahead of a configuration reset, a CTRL write that clears ENABLE and
the start of a memory test, so every body runs with its limit. A gzip member
with a reserved FLG bit (7:5) set ends with BAD_HEADER after 0 bytes. The
hand-off's abstract now leaves the thermal sensor's keep-out open on every
layer below M8, shows the M8 straps over it as drawn and opens the sensor's
landing on M9, and `make handoff` checks it (`abstract_keepout.rpt`). The
RTL repairs are the patch `eco/repairs.patch`, applied after
`eco/match_limit.patch` and `eco/limit_hit.patch` on a copy of the 1.0
sources, with the bench's new checks, the model's rule and three planted
faults. The repaired sources are synthesized at 0.833 ns and laid out on the
1.3 settings, spare field included (`r15/r15.mk`,
`signoff/pme_r15.toml`); pins, outline, bumps and the abstract's pins are
those of 1.1. The interface specification and integration notes also close
points that a reader had to guess at, with no design change.

The layouts of 1.2, 1.3 and 1.4 leave `make signoff`, `make release` and CI,
since 1.5 needs none of them. Their settings, the spare hook, the metal-only
stage of 1.4 in `eco2/` and their sign-off configurations stay in the tree
and build and judge those releases at commit `3c1a635` (run `rel9`); later
commits change the hand-off's abstract, so their hand-offs at the current
commit no longer equal the released ones.

Release 1.4 adds `STATUS.LIMIT_HIT` (bit 6, interface specification, Match
limit), a sticky flag that reads 1 once the match limit has dropped a match
record since the last core reset or `CLEAR_COUNTERS` write. It is the routed
1.3 layout with one spare scan flip-flop and one spare OA21 of the 1.3 field
connected by a scripted stage on the routed database: no cell added,
removed, resized or moved, fill and taps included, 10 nets routed again, and
only the masks M1 to M7 and V1 to V6 changed. Its files are the patch
`eco/limit_hit.patch` (RTL, bench and model, applied after
`eco/match_limit.patch` on a copy of the 1.0 sources), the stage and make
rules in `eco2/`, and the sign-off configuration `signoff/pme_eco2.toml`
with its frozen table on the routed 1.3 DEF, goals and three planted faults.
`runs/eco2.rst` records the change, and the hand-off adds the ECO note
`pme_eco_note.rst`.

Release 1.3 is the grade's synthesis laid out again with 53 groups of tied-off
spare cells (861 cells, 105.9 um2), so that a small functional fix after
tape-out can be made in the metal and via layers alone. Its function,
constraints, pins, abstract and timing models are those of release 1.2, and
its hand-off adds the spare list `pme_spares.csv`. Its files are the layout
settings `flow/config_g1200s.mk`, the spare hook and make rules in `spare/`,
and the sign-off configuration `signoff/pme_g1200s.toml` with the grade's
frozen table on the 1.1 DEF and period goal. The specification (Release 1.3:
spare cells) derives the mix, the reach of 35 um and the placement;
`runs/g1200s.rst` records the layout, and `runs/g1200s_trial.rst` a
metal-only trial on a copy of it, which `make spare-trial` and
`make spare-trial-signoff` rebuild and which is not released.

Release 1.2 is the 1.1 sources (the 1.0 RTL with `eco/match_limit.patch`)
implemented anew at 0.833 ns, with the AXI4-Lite master on the chip's
600 MHz clock. It keeps the 1.1 abstract: outline, every pin with its layer,
rectangle and order (read from the routed 1.1 DEF and fixed before I/O
placement), bumps, keep-out and macro places, and its abstract LEF equals
1.1's line for line. Its files are the constraints
`constraints/pme_g1200_func.sdc`, the layout settings `flow/config_g1200.mk`,
the make rules and pin script in `grade/`, and the sign-off configuration
`signoff/pme_g1200.toml` with a frozen table on the 1.1 DEF and its own goal
of a period of at most 0.833 ns. The first layout, on the 1.0 settings, met
setup and hold in both modes after routing; `runs/g1200.rst` records it. No
RTL, bench, case or model changed for the grade.

Release 1.1 adds a per-body cap on match records (`MATCH_LIMIT`, the DROPPED
flag and `MATCHES_DROPPED`, interface specification, Match limit) as a
functional ECO on the routed 1.0 database: the patch `eco/match_limit.patch`
on a copy of the sources, the cone script and ECO stage in `eco/`, and the
sign-off configuration `signoff/pme_eco1.toml` with a frozen table on the
routed 1.0 DEF. `runs/eco1.rst` records the ECO, and `doc/release_notes.rst`
has a section for each release.

Release 1.0 stays as built: `make release` from a clean checkout of commit
`46eadfc` with an empty build folder (run `rel3`) gave SIGNOFF PASS at level
`pme` under the release bars with every own check, and `make` still builds
that database, since its RTL, constraints and layout scripts are unchanged:
release runs `rel5` to `rel9` and sign-off run `r15-s1` rebuilt it with the
sha256 of rel3's routed database, and `rel6` to `r15-s1` rebuilt the ECO's
with the sha256 of `rel5`'s.
The RTL was frozen at commit `f875055` and changed four times before 1.0,
each for a listed reason (specification, RTL freeze). The outline is the
frozen core of 288.36 x 192.24 um. Open items are listed under "Open" below,
and `signoff/pending` holds the one own-check miss of 1.1.

## Targets and results

### Release 1.5 (repaired sources on the grade with spares `r15`)

Figures of 1.5 are from the release run `rel11` (commit `bb5f460`), which
rebuilt the layout that the whole sign-off run `r15-s1` (`make signoff` at
commit `14d4ded`) judged and recorded in `runs/signoff.csv`, with the same
figures; those of 1.4 are from release run `rel9`. `runs/r15.rst` records
the repairs and the layout, and `runs/release.rst` the release run.

| Target | Limit or goal | 1.4 | 1.5 | State of 1.5 |
|---|---|---|---|---|
| Every sign-off check, frozen ports, pins, pin order and outline of the routed 1.1 DEF | SIGNOFF PASS | PASS (31 checks) | PASS (31 checks in `rel11`, lock, record and three faults included) | met |
| `make release` from a clean checkout | SIGNOFF PASS under the release bars | PASS (`rel9`, 168 minutes, five configurations) | PASS (`rel11`, 41 minutes, lock and record included) | met |
| `clk` period | own goal 0.833 ns | 0.833 ns | 0.833 ns | met |
| Setup at SS, func and shift | no violation | +10.2 ps | +23.6 ps | met |
| Hold at SS and FF, func and shift | no violation | +7.6 ps (shift, SS) | +8.9 ps (func and shift, FF) | met |
| Static IR drop at the workload's power, worst rail | 2.4% | 0.97% | 0.93% (VSS; VDD 0.91%) | met |
| Power on the peak workload | recorded | 65.65 mW | 65.67 mW | recorded |
| Cells (synthesized netlist) | at most 100,000 | 52,035 (resynthesis) | 51,979 | met |
| Bench runs of the 1.5 bench | all pass | | 12 of 12 | met |
| 1.5 bench on the 1.4 RTL (a check of the bench) | the runs with the new checks fail | | malformed, registers, bist and cfg_reset fail, 8 pass | met |
| Faults planted in the repairs | each fails the bench | | 3 of 3 caught | met |
| Scan rate, longest unmarked copy | at least 99%, at most 70 cycles | 99.39%, 44 | 99.39%, 44 | met |
| Line and branch coverage | 90% | 97.7%, 96.8% | 97.7%, 96.8% | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | met |
| Crossings (reset synchronizers) | pass | pass | pass | met |
| Equivalence of the routed netlist with the 1.5 RTL (own job) | proved | proved | proved | met |
| Scan shift through all 16 chains | 749 to 750 flops | 749 or 750, 97 spare flops set apart | 749 or 750, 98 set apart | met |
| BIST, four-state check, floorplan and scan targets | pass | pass | pass | met |
| SLVT share of logic cells, spares and buffers counted | at most 32% | 15.9% | 18.8% | met |
| Register clock skew, SS and FF | own limit 55 ps | 51.1, 34.2 ps | 44.7, 28.0 ps | met |
| Memories against the register mean, SS | 55 ps | -28.3 to +35.8 ps | -26.8 to +27.9 ps | met |
| Hold buffers (not needed in routed timing) | recorded | 2,860 (583) | 1,859 (294) | recorded |
| Spare field: groups, cells, reach from any logic cell | 53, 861, at most 35 um | 52 of 53 with an OA21, 29.7 um | 53, 861 (98 flip-flops), 29.7 um | met |
| Abstract against 1.1's (both written by the repaired hand-off) | equal | equal | equal | met |
| Abstract over the keep-out: nothing below M8, M8 as drawn, landing open | pass (own check) | blocked on every layer | pass; its six faulty copies each fail | met |
| Hand-off views, model arcs against the block's own timing | pass, 10 ps | pass, 8.42 ps against 1.3 | pass, within 5.7 ps (hold of `s_axis_tvalid`, shift at SS) | met |
| CI (`make ci`), empty home folder | at most 30 minutes, stop at 40 | 21 minutes | 14 minutes on `bb5f460`, beside release run `rel11` | met |

### Release 1.4 (limit-hit bit by metal alone `eco2`)

Figures of 1.4 and 1.3 are from the release run `rel9` (commit `3c1a635`),
which rebuilt the layout that sign-off run `eco2-s1` judged and recorded in
`runs/signoff.csv`, and judged it under the release bars; the design rule
check draws `eco2-drc2`, `eco2-drc5` and `eco2-drc10` ran on the same layout. `runs/eco2.rst` records the
change and `runs/release.rst` the release run.

| Target | Limit or goal | 1.3 | 1.4 | State of 1.4 |
|---|---|---|---|---|
| Every sign-off check, frozen `base_layers`, ports, pins, pin order and outline on the routed 1.3 DEF, no `except` | SIGNOFF PASS | PASS (30 checks) | PASS (31 checks, faults included) | met |
| Cells added, removed, resized, moved (goals, set before the run) | 0 each | | 0, 0, 0, 0 | met |
| Nets rerouted (goal, 10 touched and one neighbour each) | at most 20 | | 10 | met |
| Spares used, by kind | from groups within 35 um | | 1 scan flip-flop (`SDFHx1`, group 029, 2.8 to 6.5 um from its nets), 1 OA21 (`OA21x2`, group 051, 3.7 to 33.8 um) | met |
| Mask layers changed (mask list) | metal and via only | | 13: M1 to M7, V1 to V6; no device, well, implant or cell layer | met |
| Setup at SS, func and shift | no violation | +10.2 ps | +10.2 ps | met |
| Hold at SS and FF, func and shift | no violation | +7.7 ps (shift, SS) | +7.6 ps (shift, SS) | met |
| Slack moves of more than 2 ps, each mode and corner | explained | | 2 of 42: output setup -4.0 ps and output hold -3.8 ps (func, SS), from the port budgets' reference register | met |
| Register clock skew, SS and FF (new sink counted) | own limit 55 ps | 51.1, 34.2 ps | 51.1, 34.2 ps; the used leaf 391.9 to 392.7 ps mean at SS, 8 to 9 sinks | met |
| Static IR drop at the workload's power, worst rail | 2.4% | 0.97% | 0.97% | met |
| Power on the peak workload | recorded | 65.65 mW | 65.65 mW | recorded |
| Cells of the resynthesis of the 1.4 RTL | at most 100,000 | 51,819 | 52,035 | met |
| Scan rate, longest unmarked copy | at least 99%, at most 70 cycles | 99.39%, 44 | 99.39%, 44 | met |
| Line and branch coverage of the 1.4 RTL | 90% | 97.7%, 96.8% | 97.7%, 96.8% | met |
| Mutants of the 1.4 RTL | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | met |
| Faults planted in the new logic | each fails the bench | | 3 of 3 caught | met |
| 1.4 bench on the 1.1 RTL (a check of the bench) | the LIMIT_HIT runs fail | | registers, core_reset and cfg_reset fail, 9 pass | met |
| Equivalence of the routed netlist with the 1.4 RTL (own job) | proved | proved | proved, the spare flop named as the RTL's register | met |
| Scan shift through all 16 chains | 749 to 750 flops | 749 or 750, 98 spare flops set apart | 749 or 750 (chain 9 now 750), 97 set apart | met |
| BIST, four-state check, floorplan and scan targets | pass | pass | pass | met |
| SLVT share of logic cells, spares counted | at most 32% | 15.9% | 15.9% | met |
| Hold buffers by class | recorded | 2,860 | 2,860 | recorded |
| Hand-off: abstract against 1.3's, timing models against 1.3's, spare list with used spares, ECO note | equal; own limit 10 ps | | abstract equal, models within 8.42 ps, 861 rows with 2 in use, note written | met |
| Spare field left: reach of every kind from any logic cell | at most 35 um | 29.7 um | 29.7 um; no kind past 35 um in any region | met |
| Design rule check windows that hold changed wires | each checked by a draw | | 12 of 12, in four passing draws (sign-off and seeds 2, 5, 10) | met |
| CI (`make ci`), alone on the machine, empty home folder | at most 30 minutes, stop at 40 | 28 minutes beside a release run | 21 minutes on commit `5c1074c`, pass | met |
| `make release` with five configurations | well inside a session | 132 minutes for four | 168 minutes (run `rel9`), three lanes of sign-off | met |

### Release 1.3 (grade with spare cells `g1200s`)

Figures of 1.3 are from the release run `rel7` (commit `c79b1b3`), which
rebuilt the layout that sign-off run `g1200s-s1` judged and recorded in
`runs/signoff.csv`; those of 1.2 are from the same run, which repeated
`rel6`'s. `runs/g1200s.rst` records the layout and `runs/release.rst` the
release run.

![Routed layout of the base with spares, each blue square a spare group](runs/g1200s_a2_layout.png)

| Target | Limit or goal | 1.2 | 1.3 | State of 1.3 |
|---|---|---|---|---|
| `clk` and `cfg_clk` periods, shift | 0.833 ns, 1.666 ns, 5 ns (the grade's) | as 1.3 | 0.833 ns, 1.666 ns, 5 ns | met |
| Setup at SS, func and shift | no violation | +6.3 ps | +10.2 ps | met |
| Hold at SS and FF, func and shift | no violation | +0.47 ps (shift, SS) | +7.7 ps (shift, SS) | met |
| Static IR drop at the workload's power, worst rail | 2.4% | 0.96% | 0.97% | met |
| Drop at 1.25 times the power, and the chip's share of 3% | recorded | 1.20%, 1.80% | 1.21%, 1.79% | recorded |
| Power on the peak workload, with the spares' leakage | recorded | 65.76 mW | 65.65 mW (leakage 1.415 mW, spares 9 uW) | recorded |
| Cells (synthesized netlist, the grade's) | at most 100,000 | 51,819 | 51,819 | met |
| Utilization, without fill and decap | 53% | 52.5% | 52.8% with the spares | met |
| SLVT share of logic cells, spares counted | at most 32% | 13.0% | 15.9% | met |
| Spare groups, cells, area | plan: 53, 861, 105.9 um2 | | 53 (45 full, 8 channel), 861 (98 flip-flops), 105.9 um2, 1.39% of the logic cells and 1.12% of their area | met |
| Reach from any logic cell to a complete group, around the macros | at most 35 um | | 29.7 um (west band and scanner area; copy channel 28.1, loop channel 21.6) | met |
| Utilization without the spares (spare check) | | | 52.64% (52.83% with them) | recorded |
| Spare check: kinds, ties, open outputs, no chain or clock, clear of keep-out and halos, place and master unchanged | pass | | pass | met |
| Frozen against the routed 1.1 DEF: ports, pins, pin order, outline | unchanged | pass | pass | met |
| Pins against the 1.1 DEF and abstract against 1.1's | equal | equal | 315 of 315 pins, abstract equal | met |
| Equivalence (sign-off and own job), spares unconnected | proved | proved | proved | met |
| Scan shift through all 16 chains, spares set apart | pass | 749 or 750 | 749 or 750, 98 spare flops set apart | met |
| BIST against injected faults | each macro flagged | 10 of 10 | 10 of 10 | met |
| Register clock skew, SS and FF | own limit 55 ps | 45.7, 24.7 ps | 51.1, 34.2 ps | met |
| Memory clocks against the register mean, SS | 55 ps | -27.9 to +2.5 ps | -28.3 to +35.8 ps | met |
| Hold buffers (not needed in routed timing) | recorded | 2,226 (453) | 2,860 (583) | recorded |
| Hand-off views and checks, spare list included | pass | pass | pass | met |
| Metal-only trial (not released): cells added, removed, resized, moved; nets rerouted | 0 each; at most 18 | | 0, 0, 0, 0; 9, no neighbour moved | met |
| CI (`make ci`) | aim about 20 minutes, stop at 40 | 29 minutes alone | 28 minutes beside release run `rel7`, 25 beside a sign-off run; pass | over the aim, under the stop, listed |
| `make release` with four configurations | well inside a session | 137 minutes for three | 132 minutes (run `rel7`), the grade's and the base's layouts side by side and two lanes of sign-off | met |

### Release 1.2 (1.2 GHz grade `g1200`)

Figures of 1.2 are from the release run `rel6` (commit `7b6cf08`), which
rebuilt the layout that sign-off run `g1200-s1` judged and recorded in
`runs/signoff.csv`; those of 1.1 and 1.0 are from the same run, which repeated
`rel5`'s. `runs/g1200.rst` records the grade's layout, and `runs/release.rst`
the release run.

![Routed layout of the 1.2 GHz grade](runs/g1200_a1_layout.png)

| Target | Limit or goal | 1.0 | 1.1 | 1.2 | State of 1.2 |
|---|---|---|---|---|---|
| `clk` period (sign-off's `period_ns`) | locked limit 0.909 ns; own goal of the grade at most 0.833 ns | 0.909 ns | 0.909 ns | 0.833 ns | met |
| `cfg_clk` period | twice `clk` | 1.818 ns | 1.818 ns | 1.666 ns (600 MHz) | met |
| Setup at SS, func and shift | no violation | +28.7 ps | +15.0 ps | +6.3 ps | met |
| Hold at SS and FF, func and shift | no violation | +12.6 ps | +11.0 ps | +0.47 ps (shift, SS) | met |
| Static IR drop at the workload's power, worst rail | 2.4% | 0.90% | 0.91% | 0.96% | met |
| Drop at 1.25 times the power, and the chip's share of 3% | recorded | 1.13%, 1.87% | | 1.20%, 1.80% | recorded |
| Power on the peak workload | recorded | 61.9 mW | 62.1 mW | 65.8 mW | recorded |
| Cells (synthesized netlist) | at most 100,000 | 51,232 | 51,898 | 51,819 | met |
| Utilization, without fill and decap | 53% | 52.2% | 52.5% | 52.5% | met |
| SLVT share of logic cells, routed netlist | at most 32% | 9.9% | 11.3% | 13.0% | met |
| Scan rate, longest unmarked copy | at least 99%, at most 70 cycles | 99.39%, 44 | 99.39%, 44 | 99.39%, 44 | met |
| Line and branch coverage | 90% | 97.7%, 96.6% | 97.7%, 96.8% | 97.7%, 96.8% | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | met |
| Equivalence, RTL check, crossings, structure, routing, LVS, grid, DRC | pass | pass | pass | pass | met |
| Frozen against the routed 1.1 DEF: ports, pins, pin order, outline | unchanged | | | pass | met |
| Pins against the 1.1 DEF (floorplan check) and abstract against 1.1's (hand-off) | equal | | | 315 of 315 pins, abstract equal | met |
| Equivalence of the routed netlist with the RTL (own job) | proved | proved | proved | proved | met |
| Scan shift through all 16 chains | pass | 742 flops a chain | 749 or 750 | 749 or 750 | met |
| BIST against injected faults | each macro flagged | 10 of 10 | 10 of 10 | 10 of 10 | met |
| Register clock skew, SS and FF | own limit 60 ps (1.0, 1.1), 55 ps (1.2) | 39.9, 29.7 ps | 55.4, 39.7 ps | 45.7, 24.7 ps | met |
| Memory clocks against the register mean, SS and FF | the same limits | -46.1 to +20.3, -18.5 to +26.7 ps | | -27.9 to +2.5, -13.2 to +6.7 ps | met |
| Hold buffers (not needed in routed timing) | recorded | 2,164 (688) | | 2,226 (453) | recorded |
| Hand-off views and their checks | pass | pass | arc check missed, listed | pass | met |
| CI (`make ci`, alone on the machine) | about 20 minutes | | | 29 minutes with the grade's steps, pass | over the aim, listed |

### Release 1.1 (ECO `eco1`)

Figures are from the release run `rel5` (commit `1c3e2ed`, SIGNOFF PASS on `pme` and `pme_eco1` under the release bars), which rebuilt the
layout that sign-off run `eco1-s1` judged and recorded in `runs/signoff.csv`.
`runs/eco1.rst` records the ECO and `runs/release.rst` the release run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup at SS, 0.909 ns, func and shift | no violation | +15.0 ps | met |
| Hold at SS and FF, func and shift | no violation | +11.0 ps | met |
| Static IR drop at the workload's power | 2.4% per rail | 0.91% worst rail | met |
| Power on the peak workload | | 62.1 mW | recorded |
| Cells (synthesized netlist of the patched RTL) | at most 100,000 | 51,898 | met |
| Scan rate, longest unmarked copy | at least 99%, at most 70 cycles | 99.39%, 44 | met |
| Testbench runs on RTL and both netlists (patched bench) | all pass | 12 of 12 | met |
| Line and branch coverage | 90% | 97.7% and 96.8% | met |
| Mutants of the patched design | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | met |
| Frozen: ports, pins, pin order, outline, 1.0 placement, clock tree | unchanged but the listed cells | pass | met |
| Cells added (own bound, set before the run) | at most 3,000 | 2,234, none resized or moved | met |
| Nets rerouted (own bound, set before the run) | at most 4,500 | 4,148 | met |
| Equivalence of the routed ECO netlist with the patched RTL (own job) | proved | proved | met |
| Scan shift through all 16 chains | pass | 749 or 750 flops a chain | met |
| Clock skew at the registers, SS and FF | own limit 60 ps | 55.4 ps and 39.7 ps | met |
| Hand-off views and their checks | pass | every view written, view check passed; arc check passed at FF (func), failed at SS (func, 11.5 ps) and in both shift models (17.2 and 10.8 ps) on the hold arc of `s_axis_tvalid`, limit 10 ps | not met, listed |

### Release 1.0

Figures are from the whole sign-off run `full6` (`make signoff`, from an empty
build folder, at commit `663358b`), which wrote `runs/signoff.csv`. The
release run `rel3` and run `full7` rebuilt the same layout and gave the same
figures.
`runs/signoff_full6.rst` and `runs/release.rst` record them, and
`runs/README.rst` lists every layout and sign-off run. Figures that touch the
memories rest on their typical-only timing view and are estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Scan rate on the peak workload (`bench_scan_rate_pct`) | at least 99% | 99.39% | met |
| Longest unmarked copy (`bench_max_unmarked_copy_cycles`) | at most 70 cycles | 44 (69 with the longest heads) | met |
| Cells (synthesized netlist) | at most 100,000 (planned 50,000) | 51,232 | met |
| Setup at SS, 0.909 ns, func and shift | no violation | +28.7 ps | met |
| Hold at SS and FF, func and shift | no violation | +12.6 ps | met |
| Static IR drop at the workload's power | 2.4% per rail | 0.84% VDD, 0.90% VSS | met |
| Power on the peak workload, macros at the specification's figure | | 61.9 mW | recorded |
| Die area (`die_area_um2`) | 57,500 to 57,560 um2 | 57,529 um2 | met |
| Outline | 3:2 | core 288.36 x 192.24 um, die 292.68 x 196.56 um | met |
| Utilization, without fill and decap | 53% | 52.2% | met |
| SLVT share of logic cells, routed netlist | at most 32% | 9.9% | met |
| Testbench runs on RTL and on both netlists | all pass | 12 of 12 | met |
| Line and branch coverage | 90% | 97.7% and 96.6% | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | met |
| Equivalence, RTL check, crossings, structure | pass | pass | met |
| Routing, LVS, grid, macros, electrical, DRC | pass | pass | met |
| Equivalence of the routed netlist with the RTL (own job, strict unknowns) | proved | proved | met |
| Scan shift through all 16 chains, routed netlist | pass | 742 flops a chain | met |
| BIST against injected faults, routed netlist | each macro flagged | 10 of 10, 23 runs | met |
| No control output unknown after reset | pass | pass | met |
| Floorplan and scan targets, routed DEF | pass | pass | met |
| Clock skew at the registers, SS and FF | own limit 60 ps | 39.9 ps and 29.7 ps | met |
| Memory clocks against the register mean, SS and FF | own limit 60 ps | -46.1 to +20.3 ps and -18.5 to +26.7 ps | met |
| Hand-off views and their checks | pass | pass | met |
| CI (`make ci`) | about 20 minutes | 12 minutes, pass | met |

The worst drop on VDD lies at the pattern ID macro, next to the keep-out
whose bump feeds only the thermal sensor, and on VSS at the Huffman macro in
the south-west corner, whose corner bump is VDD. The register clock tree has
363 to 403 ps of insertion delay at SS. The hold buffers fell from 9,622 to
2,164 once the scan chains were stitched again after the tree and hold was
repaired after global routing (`runs/hold_buffers.rst`).

## Open

- In 1.5 the slave's hold registers still take a handshake at the edge at
  which the configuration reset reaches the first plain stage; it is never
  served and the delayed reset clears it, and the ports never show it. Taking
  the holds from the port-gated ready instead made them sample the
  asynchronous reset, which sign-off's crossing check refuses
  (`runs/r15.rst`).
- The 1.5 first-beat enable falls one configuration cycle before ENABLE
  clears, so a first beat offered in that cycle waits for ENABLE to be set
  again. A memory test started from the pin does not wait for the engine to
  be idle: a body accepted after `mbist_start` rises but before the test
  starts, two core cycles later, runs beside the test, as in 1.4. No bench
  run covers it.
- The 1.5 bench checks the commit word of a table row cut by a
  configuration reset, not the staging words 0 to 6. It reads the committed
  case files, so its gzip bodies with reserved flag bits are built in the
  bench, and the case files of 1.5 are those of 1.4.
- At the current commit the hand-offs of 1.2 to 1.4 carry the repaired
  abstract, which differs from the one released with them over the
  keep-out. Their released views are those of run `rel9` at `3c1a635`.

- Release 1.4's design rule check: the 12 windows that hold changed wires
  were each checked by one of four passing draws on its layout (the
  release's sign-off and `--seed` 2, 5 and 10, the last two chosen by the
  windows that their cut files showed); the other windows of the die were
  checked only where a draw fell (`runs/eco2.rst`).
- Release 1.4's field of spares: group 051 has no OA21 left and group 029 one
  scan flip-flop fewer (97 of 98 flops, 52 of 53 groups with an OA21 are
  left). Every kind stays within 35 um of every logic cell in every region
  (29.7 um at worst), so no kind's reach passes 35 um.
- Adding the 1.4 flop on `clk` moved sign-off's port budgets, which count
  from the register nearest the mean clock arrival: output setup and hold
  at func, SS tightened by 4.0 and 3.8 ps with no wire of their paths
  changed. The early and late arrivals of the new reference register were
  read in an interactive timing session, not by a committed target.
- The own equivalence job pairs registers by name, so on the 1.4 layout it
  needs the spare flop's name mapped to the RTL's register (`EQ_RENAME`);
  without the map it gives no verdict.
- The hand-off's own timing report of release 1.4 shows -2.4 ps of hold at
  FF on one `cfg_clk` endpoint, where sign-off finds no violation, the same
  gap as on 1.3.
- The 1.4 bench's clear sweep writes `CLEAR_COUNTERS` at a fixed 272 cycles
  from each step's start, which was read from the design's latency. A design
  with another latency fails the sweep's own checks that its first and last
  steps straddle the last drop, rather than passing unchecked.

- Release 1.3's groups have one cell each of the AND-OR, OR-AND, XOR, XNOR
  and select kinds. Once a change has used one of them, the reach of that
  kind around the group grows to that of the field without the group: 42 to
  62 um for the groups at the west edge (`runs/g1200s.rst`).
- The spare check measures the reach around whole macro rectangles, though
  the macros block only M1 to M4, and ignores congestion.
- Release 1.3 carries 2,860 hold buffers, 583 of them on paths that meet the
  margin without them (2,226 and 453 in 1.2); window banks 2 and 3 are
  clocked 30 to 36 ps after the register mean at SS, and the SLVT share rose
  from 13.0% to 15.9%.
- The hand-off's own timing report of release 1.3 shows -1.3 ps of hold at FF
  on one AXI4-Lite input (`s_axil_awaddr`), and the own class script -2.2 ps,
  where sign-off finds +8.2 ps (`runs/handoff_reports_g1200s.rst`). The grade
  showed the same gap (-4.2 ps in the class script); why the own timing reads
  these port paths lower was not traced.
- The metal-only trial showed that a change which adds a register on `clk`
  moves sign-off's port budgets, which count from the register nearest the
  mean clock arrival, by about 3.7 ps (hold in shift fell from 7.7 to
  4.0 ps). On a stand-in base routed in a scratch folder, equivalence left a
  spare flop that only a chain reads undecided; on the real base it was
  proved. The trial's sign-off ran nine checks, not the whole set, and its
  DRC sampled 120 of 600 windows (`runs/g1200s_trial.rst`).

- The grade's margins are small: +6.3 ps of setup at SS and +0.47 ps of hold
  (shift at SS, the AXI4-Lite input `s_axil_awaddr[5]`). The two setup
  classes nearest to failing are the decoder's path from the Huffman macro
  into its token queue, which loses 45 ps to the macro's later clock, and the
  mark bitmap's `mark_ready`, whose 25 cells are all SLVT already. The RTL
  change that the second calls for (keep the frontier plus one in a register)
  is named in `runs/g1200.rst` and left for a later job.
- At 1.2 GHz, sign-off's memory power (Liberty plus the locked 4.0 mW) lies
  about 0.28 mW under the specification's figure scaled to the clock for
  each 256x256 macro, 1.7 mW in all, which its drop leaves out; that raises
  the block's drop by at most 3.8% of its value (specification, Release 1.2).
  The chip's own drop must be checked again with 16 engines of the grade.
- The grade keeps 453 hold buffers that the routed timing does not need, and
  the memory inputs carry 1,029 of its 2,226 (`runs/g1200.rst`).
- The endpoint classes at the grade's global route in `runs/g1200.rst` come
  from the placement's wire estimate, since the class script does not load
  the global route.
- CI took 14 minutes on commit `bb5f460` with an empty home folder, beside
  release run `rel11`, inside the bound of 30 minutes and the stop of 40 that
  `.ci/run` sets (21 minutes alone on `5c1074c` with the 1.4 bench). CI runs
  the benches of 1.0 and 1.1 without their coverage and mutant draw whenever
  their sources and benches are byte for byte those of the recorded releases
  (`runs/released_sources.sha256`, written by `make released-sources`), and
  the 1.5 bench with both; `make signoff` and `make release` run both on 1.5.
- Every open item of 1.1 below stands for the grade too, except those of the
  ECO's own layout (its model arc and register skew).

- The design rule check samples 120 of the die's 600 windows in each run, as
  the installed deck does. Run `full6` and two more draws on the same layout
  (`--seed 2` and `--seed 3`) passed, so three draws of 120 windows were
  checked, and the rest of the die was not.
- One control mutant survives (number 106 in this draw, in 1.0 and in the
  ECO alike, `runs/control_mutants.rst`). Sign-off plants it in the head
  length register alone, which then differs from the design only at byte
  2^32 - 1 of a body. A body that reaches that byte is 2^32 bytes long or
  more, which the interface specification (Records) now puts outside what the
  engine supports, and the reference model's own tests cover the offsets and
  length near 2^32. No bench run reaches the byte and the mutant is not
  equivalent, so it stays listed.
- The own equivalence job's proof gives no verdict on a single-gate fault deep
  in the decoder. The two bench cases that the job simulates first catch that
  fault, but the proof alone does not.
- Sign-off's RTL check proves all but 25 of 37,643 compare points and holds
  those to 20,000 random cycles (decoder code-length counters).
- Scan shift and BIST fault simulations run at zero delay.
- The memories have a typical timing view only, so every figure on a path
  through them, and their power and drop, are estimates.
- `test_mode` has no arcs in any timing model, and `scan_en` has arcs only in
  the shift models (`doc/handoff.rst`, Timing models).
- 688 hold buffers sit on paths that meet the hold margin in the routed
  timing without them. 292 come from the hold ends that the router still
  mends after the tree, where the memories' clock wires are priced as signal
  wires, and 396 from the repair after global routing. Why the latter were
  needed was not traced.
- The ECO's timing models ask more hold at `s_axis_tvalid` than the
  block needs: 11.5 ps (func, SS), 17.2 ps (shift, SS) and 10.8 ps (shift,
  FF) over the block's own timing, against the own limit of 10 ps, and 7.5 ps
  at FF in the functional model. Every other arc lies within 7 ps, and the
  128 of the scan ports within 1 ps. The models err on the safe side there. The ECO
  hangs the aligner's new logic on the port's own net, through a repair
  buffer 44 um from the pin, beside the 1.0 port buffer, and the worst flat
  hold path runs through that branch; why the model gives it less delay was
  not traced. Mapping input ports
  to the port buffer's output instead gave 77.5 ps of register skew against
  the own limit of 60 ps, so it was not released (`runs/handoff_reports_eco1.rst`,
  `runs/eco1.rst`).
- The match limit's bench cases run the stalled output at limit 3 only, not
  past the 18-record output queue; the 256-entry list cut, the settings'
  reset window and the wrap of `MATCHES_DROPPED` are specified but not run
  (design review, E-2, E-5, E-6). The 1.4 bench runs the first two; the
  1.1 bench, by which 1.1 to 1.3 are judged, stays as released.
- The ECO's register skew is 55.4 ps at SS against the own limit of 60 ps,
  with the aligner's new leaf the latest. The clock hookup of new flops moves
  by up to 20 ps between layouts that differ only in placement
  (`runs/eco1.rst`).
- The ECO's cone script finds changed points by random patterns and by the new
  registers that a cone reads; it can miss a point that differs in a rare
  state, and relies on the proof of each round to find it. The proof is an own
  check; sign-off's equivalence judges the result.

## Documents

- `doc/specification.rst`: units, memories, clocks, floorplan, peak workload,
  power grid, test, RTL freeze
- `doc/interface.rst`: ports, registers, tables, records, resets
- `doc/integration.rst`: notes for chip integration and software
- `doc/handoff.rst`: the hand-off views and reports, and the IR note
- `doc/release_notes.rst`: releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0
- `doc/design_review.rst`: review findings and the runs that cover them
- `tb/README.rst`, `tests/README.rst`, `tests/cases/README.rst`: testbench,
  own checks and test cases
- `runs/eco2_note.rst`: the ECO note of release 1.4, as the release run wrote it
- `runs/README.rst`: layout and sign-off runs; `runs/eco1.rst`: the match
  limit ECO; `runs/g1200.rst`: the 1.2 GHz grade; `runs/g1200s.rst`: the
  grade with spare cells; `runs/g1200s_trial.rst`: the metal-only trial;
  `runs/eco2.rst`: the limit-hit change by metal alone; `runs/r15.rst`: the
  repaired sources laid out afresh
- `tools/README.rst`: the tools that run each step, and their versions

## Building and testing

Every step runs from the repository root through make. It needs the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, the tools listed in
`tools/README.rst`, and the installed `signoff` command, which is the project's
sign-off and judges every result. Layout stages are keyed on their inputs'
content, so only the stages whose inputs changed are run again.

| Command | What it does |
|---|---|
| `make lint` | Lints the RTL listed in design.json |
| `make sim` | Runs each testbench run in the simulator |
| `make model` | Runs the reference model's tests |
| `make cases` | Writes tests/cases again (`make cases-check` only compares) |
| `make synth` | Synthesizes the netlist at SS and prints cells per unit |
| `make equiv` | Proves a netlist equal to the RTL, after two bench cases on it |
| `make xcheck` | Four-state check that no control output is unknown after reset |
| `make bist-fault`, `make scan-shift` | Memory test against injected faults, and a shift through every scan chain |
| `make layout` | Floorplan to GDS, and the DEF that sign-off reads |
| `make layout-check`, `make layout-clock`, `make layout-hold` | Floorplan and scan targets, clock skew and insertion, and the hold buffers by class and cause |
| `make early` | Sign-off's early constraint checks |
| `make handoff` | GDS, abstract LEF, Liberty per corner for functional and shift mode, netlists, SPEF, SDC and scan chains, the timing, power and drop reports, and a check of each view |
| `make routed-picture`, `make ir-maps` | The layout picture and the drop maps in `doc/` |
| `make eco`, `make eco-model`, `make eco-bench-signoff`, `make eco-picture` | The match limit ECO on the routed 1.0 layout (patch, synthesis, cones, ECO stage, final report and GDS), the patched model's tests, sign-off's source checks of the patched design, and the picture of the new cells |
| `make grade-synth`, `make grade-layout`, `make grade-place`, `make grade-grt` | The 1.2 GHz grade: synthesis of the 1.1 sources at 0.833 ns, and its layout to GDS or to a stage, with the pins of the routed 1.1 DEF |
| `make grade-check`, `make grade-clock`, `make grade-hold`, `make grade-paths`, `make grade-early` | The floorplan check (pins against the 1.1 DEF), clock report, hold buffers, endpoints by unit and sign-off's early checks on the grade (`LAYOUT_STAGE` picks the stage) |
| `make grade-bench-signoff`, `make grade-handoff`, `make grade-final-checks` | Sign-off's source checks of the grade, its hand-off views with the abstract check against 1.1 (after its sign-off run), and its own checks on the routed grade |
| `make spare-layout`, `make spare-place`, `make spare-grt`, `make spare-check`, `make spare-clock`, `make spare-hold`, `make spare-paths`, `make spare-early` | The base with spares: the grade's netlist laid out with the spare step, to GDS or to a stage, and the same checks as for the grade |
| `make spare-field-check`, `make spare-faults`, `make spare-untied` | The spare check on the placed DEF (`SPARE_ROUTED=1` adds the routed one), the spare check on faulty copies, and the scan, floorplan and clock checks on a copy with one spare flop untied; each faulty copy must fail |
| `make spare-handoff`, `make spare-final-checks` | Hand-off views of the base with the spare list (after its sign-off run), and its own checks |
| `make spare-trial`, `make spare-trial-signoff` | The metal-only trial on a copy of the routed base, and its sign-off in `build/signoff/pme_g1200s_trial`; neither is part of `make signoff` or `make release` |
| `make eco2-sources`, `make eco2-synth`, `make eco2-model`, `make eco2-bench-signoff` | Release 1.4: the 1.4 sources (both patches on a copy), their resynthesis with the grade's settings, the model's tests and sign-off's source checks of the 1.4 design |
| `make eco2-edit`, `make eco2-edit-check`, `make eco2-edit-fault` | The gate-level change on the base's netlist, its proof against the resynthesis, and the same proof on a faulty copy, which must fail |
| `make eco2-layout`, `make eco2-signoff`, `make eco2-handoff`, `make eco2-final-checks` | The metal-only stage on the routed 1.3 database, the change's sign-off, its hand-off with the ECO note, and its own checks |
| `make eco2-masks`, `make eco2-slack`, `make eco2-signoff-slack`, `make eco2-reference`, `make eco2-drc-windows`, `make eco2-clock`, `make eco2-spare-check`, `make eco2-bench-on-1.1` | The mask list, the slack at the changed pins, sign-off's slack beside 1.3's, the port budgets' reference registers, the design rule check windows that hold changed wires, the used leaf, the spare check of the change, and the 1.4 bench on the 1.1 RTL |
| `make r15-sources`, `make r15-synth`, `make r15-model`, `make r15-bench-signoff`, `make r15-bench-on-1.4` | Release 1.5: the 1.5 sources (three patches on a copy), their synthesis at 0.833 ns, the model's tests, sign-off's source checks, and the 1.5 bench on the 1.4 RTL, where exactly the runs with the new checks must fail |
| `make r15-layout`, `make r15-place`, `make r15-grt`, `make r15-check`, `make r15-clock`, `make r15-hold`, `make r15-paths`, `make r15-early`, `make r15-field-check` | The 1.5 layout on the 1.3 settings with the spare field, to GDS or to a stage, and its checks (`LAYOUT_STAGE` picks the stage, `R15_ROUTED=1` adds the routed DEF to the spare check) |
| `make r15-signoff`, `make r15-handoff`, `make handoff-abstract-fault` | Sign-off of 1.5, its hand-off with the spare list and the abstract's checks, and the keep-out check on faulty copies of a hand-off's abstract |
| `make ci` | Everything CI runs (the test command) |
| `make signoff` | Builds 1.0, the ECO and its abstract, and the 1.5 layout, then runs the sign-off of 1.5 (`pme_r15`, recorded) and its own checks, and prints a table of the steps (`make final-checks` runs the own checks alone; `make base-final-checks`, `eco-final-checks`, `grade-final-checks`, `spare-final-checks` and `eco2-final-checks` run those of the earlier layouts) |
| `make release` | The same with the release bars, for a clean checkout and an empty build folder (`FORCE_RELEASE=1` starts it anyway) |

The test command is `make ci`. CI runs it through `.ci/run`. It runs the
benches of 1.0 and 1.1 without coverage and mutants while their sources
equal those released, and the 1.5 bench with both. The 1.2 to 1.4 targets
(`grade-*`, `spare-*`, `eco2-*`) are in neither CI nor `make signoff`.
