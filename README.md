# Corbina-PME

Corbina-PME is the compressed-traffic pattern-match engine of the intrusion
prevention processor. It takes one gzip or raw DEFLATE body at a time on a
64-bit AXI4-Stream, inflates it into a 32 KB history window, scans every
inflated byte with a 512-state automaton over 24 byte classes, skips the bodies
of long LZ77 copies whose source holds no partial match, and returns a record
for each match (pattern ID, byte offset, flow tag) on a second 64-bit
AXI4-Stream. Tables load over AXI4-Lite. The block `pme` is delivered flat in
ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with ten SRAM macros.

![Placed layout: window banks in the middle, automaton macros to the south-east, keep-out at the north-east corner](doc/layout.png)

**Status: signed off.** The whole sign-off run `full3` gives SIGNOFF PASS at
this level (28 checks passed, six not applicable), and the project's own
checks pass. The RTL is frozen at commit `f875055`, and the outline at a core
of 288.36 x 192.24 um. Open items are listed under "Open"
below; `signoff/pending` is empty.

## Targets and results

Figures are from the whole sign-off run `full3` (`signoff run
signoff/pme.toml`, 40 minutes on eight cores) on the layout built by the
scripts of commit `2613ad1` from the RTL and testbench of commit `a7d5325`.
`runs/signoff.csv` holds its figures, and `runs/signoff_full1.rst` and
`runs/signoff_full2.rst` record the two runs before it. Figures that touch the
memories rest on their typical-only timing view and are estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Scan rate on the peak workload (`bench_scan_rate_pct`) | at least 99% | 99.39% | met |
| Longest unmarked copy (`bench_max_unmarked_copy_cycles`) | at most 70 cycles | 45 | met |
| Cells (synthesized netlist) | at most 100,000 (planned 50,000) | 52,438 | met |
| Setup at SS, 0.909 ns, func and shift | no violation | +27.4 ps | met |
| Hold at SS and FF, func and shift | no violation | +6.1 ps | met |
| Static IR drop at the workload's power | 2.4% per rail | 0.83% VDD, 0.78% VSS | met |
| Power on the peak workload, macros at the specification's figure | | 62.2 mW | recorded |
| Utilization, as sign-off counts it | 53% | 53.3% | met |
| Outline | 3:2 | core 288.36 x 192.24 um, die 292.68 x 196.56 um | met |
| SLVT share | at most 32% of cells | 0.8% after synthesis | met |
| Testbench runs on RTL and on both netlists | all pass | 12 of 12 | met |
| Line and branch coverage | 90% | passed | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20 | met |
| Equivalence, RTL check, crossings, structure | pass | pass | met |
| Routing, LVS, grid, macros, electrical, DRC | pass | pass | met |
| Scan shift through all 16 chains, final netlist | pass | 733 and 734 flops a chain | met |
| BIST against injected faults, RTL and netlists | each macro flagged | 23 of 23 tests | met |
| CI (`make ci`) | about 20 minutes | 10.5 minutes, pass | met |

The worst VDD drop lies at the pattern ID macro, next to the keep-out whose
bump feeds the thermal sensor, and the worst VSS rise at the odd bitmap macro.
The clock tree has about 27 ps of skew and 426 ps of insertion delay at SS.

## Open

- The design rule check samples 120 of the die's 600 windows in each run, as
  the installed deck does, so DRC is a sample and not a full-die result.
- The decoder reads its code-length parity arrays (`pme_inflate`) at index 0,
  which lies outside their declared range, so the RTL holds an unknown there.
  Sign-off's RTL and equivalence checks pass, and the project's own
  equivalence job lets that unknown take synthesis's value, which is a weaker
  claim. The fix is an RTL change after freeze.
- The project's equivalence job answers a single-gate fault deep in the decoder
  with no verdict (which fails) rather than with a counterexample.
- Four control mutants survive, listed in `runs/signoff_full1.rst`.
- The layout stages rerun by file date inside the flow, not by content.
- Scan shift and BIST fault simulations run at zero delay.

## Documents

- `doc/specification.rst`: units, memories, clocks, floorplan, power grid, test
- `doc/interface.rst`: ports, registers, tables, records, resets
- `doc/integration.rst`: notes for chip integration and software
- `doc/handoff.rst`: the hand-off views
- `doc/design_review.rst`: review findings and the runs that cover them
- `tb/README.rst`, `tests/README.rst`, `tests/cases/README.rst`: testbench,
  own checks and test cases
- `runs/README.rst`: layout and sign-off runs
- `tools/README.rst`: the tools that run each step, and their versions

## Building and testing

Every step runs from the repository root through make. It needs the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, the tools listed in
`tools/README.rst`, and the installed `signoff` command, which is the project's
sign-off and judges every result.

| Command | What it does |
|---|---|
| `make lint` | Lints the RTL listed in design.json |
| `make sim` | Runs each testbench run in the simulator |
| `make model` | Runs the reference model's tests |
| `make cases` | Writes tests/cases again (`make cases-check` only compares) |
| `make synth` | Synthesizes the netlist at SS and prints cells per unit |
| `make equiv` | Proves the netlist equal to the RTL |
| `make xcheck` | Four-state check that no control output is unknown after reset |
| `make bist-fault`, `make scan-shift` | Memory test against injected faults, and a shift through every scan chain |
| `make layout` | Floorplan to GDS, and the DEF that sign-off reads |
| `make layout-check` | Holds the layout to the floorplan and scan targets |
| `make early` | Sign-off's early constraint checks |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF and SDC |
| `make ci` | Everything CI runs (the test command) |
| `make signoff` | Builds from the sources to GDS, runs the whole sign-off on that layout, then the own checks on the routed netlist and DEF and the hand-off, and prints a table of the steps (`make final-checks` runs the own checks alone) |
| `make release` | The same with the release bars, for a clean checkout and an empty build folder (`FORCE_RELEASE=1` starts it anyway) |

The test command is `make ci`. CI runs it through `.ci/run`.
