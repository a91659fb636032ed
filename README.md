# Corbina-PME

Corbina-PME is the compressed-traffic pattern-match engine of the intrusion
prevention processor. It takes one gzip or raw DEFLATE body at a time on a
64-bit AXI4-Stream, inflates it into a 32 KB history window, scans every
inflated byte with a 512-state automaton over 24 byte classes, skips the bodies
of long LZ77 copies whose source holds no partial match, and returns a record
for each match (pattern ID, byte offset, flow tag) on a second 64-bit
AXI4-Stream. Tables load over AXI4-Lite. The block `pme` is delivered flat in
ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with ten SRAM macros.

![Routed layout: window banks in the middle, automaton macros to the south-east, keep-out at the north-east corner](doc/layout.png)

**Status: release 1.0, signed off.** `make release` from a clean checkout of
commit `4bec18e` with an empty build folder (run `rel2`) gives SIGNOFF PASS
at this level under the release bars, and every own check on the routed
layout passes. `make signoff` from an empty build folder (run `full4`, commit
`b36ce15`) passed the same way and wrote `runs/signoff.csv`. The RTL was
frozen at commit `f875055` and changed three times since, each for a listed
reason (specification, RTL freeze). The outline is the frozen core of
288.36 x 192.24 um. `doc/release_notes.rst` describes the release, open items
are listed under "Open" below, and `signoff/pending` is empty.

## Targets and results

Figures are from the whole sign-off run `full4` (`make signoff`, from an empty
build folder, at commit `b36ce15`), which wrote `runs/signoff.csv`. The
release run `rel2` rebuilt the same layout, byte for byte, and gave the same
figures. `runs/signoff_full4.rst` and `runs/release.rst` record them, and
`runs/README.rst` lists every layout and sign-off run. Figures that touch the memories rest on their typical-only
timing view and are estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Scan rate on the peak workload (`bench_scan_rate_pct`) | at least 99% | 99.39% | met |
| Longest unmarked copy (`bench_max_unmarked_copy_cycles`) | at most 70 cycles | 44 (69 with the longest heads) | met |
| Cells (synthesized netlist) | at most 100,000 (planned 50,000) | 51,530 | met |
| Setup at SS, 0.909 ns, func and shift | no violation | +26.4 ps | met |
| Hold at SS and FF, func and shift | no violation | +12.4 ps | met |
| Static IR drop at the workload's power | 2.4% per rail | 1.02% VDD, 1.09% VSS | met |
| Power on the peak workload, macros at the specification's figure | | 61.9 mW | recorded |
| Die area (`die_area_um2`) | 57,500 to 57,560 um2 | 57,529 um2 | met |
| Outline | 3:2 | core 288.36 x 192.24 um, die 292.68 x 196.56 um | met |
| Utilization, without fill and decap | 53% | 52.3% | met |
| SLVT share of logic cells, routed netlist | at most 32% | 6.5% | met |
| Testbench runs on RTL and on both netlists | all pass | 12 of 12 | met |
| Line and branch coverage | 90% | 97.5% and 96.6% | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | met |
| Equivalence, RTL check, crossings, structure | pass | pass | met |
| Routing, LVS, grid, macros, electrical, DRC | pass | pass | met |
| Equivalence of the routed netlist with the RTL (own job, strict unknowns) | proved | proved | met |
| Scan shift through all 16 chains, routed netlist | pass | 741 and 742 flops a chain | met |
| BIST against injected faults, routed netlist | each macro flagged | 10 of 10, 23 tests | met |
| No control output unknown after reset | pass | pass | met |
| Floorplan and scan targets, routed DEF | pass | pass | met |
| Clock skew at the registers, SS and FF | own limit 60 ps | 48.2 ps and 27.8 ps | met |
| Hand-off views and their checks | pass | pass | met |
| CI (`make ci`) | about 20 minutes | 13 minutes, pass | met |

The worst drop on both rails lies at one `BUFx24` of the clock tree in the
west band, whose current runs through the M1 and M2 rails. Among the memories
the pattern ID macro, next to the keep-out whose bump feeds the thermal
sensor, has the highest VDD drop. The register clock tree has 350 to 398 ps of
insertion delay at SS. The hold buffers fell from 9,622 to 3,161 once the scan
chains were stitched again after the tree (`runs/hold_buffers.rst`).

## Open

- The design rule check samples 120 of the die's 600 windows in each run, as
  the installed deck does. Run `full4` and a second draw (`--seed 2`) passed,
  so two draws of 120 windows were checked and the rest of the die was not.
- One control mutant survives (head length cleared, `runs/control_mutants.rst`).
  It differs from the design only at byte 2^32 - 1 of a body, which no bench
  run reaches, and it is not equivalent, so no proof can replace it.
- The own equivalence job's proof gives no verdict on a single-gate fault deep
  in the decoder. The two bench cases that the job simulates first catch that
  fault, but the proof alone does not.
- Sign-off's RTL check proves all but 29 of 37,639 compare points and holds
  those to 20,000 random cycles (decoder code-length counters).
- Scan shift and BIST fault simulations run at zero delay.
- The memories have a typical timing view only, so every figure on a path
  through them, and their power and drop, are estimates.
- The timing models describe functional mode only. The scan outputs' arcs
  are up to 157 ps short of the block's own timing and are not used.
- A literal/length set without an end-of-block code is accepted, and the
  body ends TRUNCATED at `tlast` (design review, D-5). A dynamic header that
  ends at a 64-bit word is not tested at the top level (D-4).
- 1,137 hold buffers sit on paths that met hold in the routed timing without
  them. Which repair step inserted them was not traced.

## Documents

- `doc/specification.rst`: units, memories, clocks, floorplan, peak workload,
  power grid, test, RTL freeze
- `doc/interface.rst`: ports, registers, tables, records, resets
- `doc/integration.rst`: notes for chip integration and software
- `doc/handoff.rst`: the hand-off views and reports, and the IR note
- `doc/release_notes.rst`: release 1.0
- `doc/design_review.rst`: review findings and the runs that cover them
- `tb/README.rst`, `tests/README.rst`, `tests/cases/README.rst`: testbench,
  own checks and test cases
- `runs/README.rst`: layout and sign-off runs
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
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF, SDC and scan chains, the timing, power and drop reports, and a check of each view |
| `make routed-picture`, `make ir-maps` | The layout picture and the drop maps in `doc/` |
| `make ci` | Everything CI runs (the test command) |
| `make signoff` | Builds from the sources to GDS, runs the whole sign-off on that layout, then the own checks on the routed netlist and DEF and the hand-off, and prints a table of the steps (`make final-checks` runs the own checks alone) |
| `make release` | The same with the release bars, for a clean checkout and an empty build folder (`FORCE_RELEASE=1` starts it anyway) |

The test command is `make ci`. CI runs it through `.ci/run`.
