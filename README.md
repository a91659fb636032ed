# Corbina-PME

Corbina-PME is the compressed-traffic pattern-match engine of the intrusion
prevention processor. It takes one gzip or raw DEFLATE body at a time on a
64-bit AXI4-Stream, inflates it into a 32 KB history window, scans every
inflated byte with a 512-state automaton over 24 byte classes, skips the bodies
of long LZ77 copies whose source holds no partial match, and returns a record
for each match (pattern ID, byte offset, flow tag) on a second 64-bit
AXI4-Stream. Tables load over AXI4-Lite. The block `pme` is delivered flat in
ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) with ten SRAM macros.

The layout picture is added once the design has been placed on its floorplan.

**Status: not signed off.** The RTL, the testbench and the reference model are
complete. The layout flow is being taken through placement and routing on the
real netlist. What is open is listed in `signoff/pending` and below.

## Targets and results

Figures are from commit `453e690`, sign-off run `--only lock,design,bench`
(`build/signoff/bench1`), and from synthesis of the same RTL.

| Target | Limit | Measured | State |
|---|---|---|---|
| Scan rate on the peak workload (`bench_scan_rate_pct`) | at least 99% | 98.21% | open |
| Longest unmarked copy (`bench_max_unmarked_copy_cycles`) | at most 70 cycles | 45 | met |
| Cells (synthesized netlist) | at most 100,000 (planned 50,000) | 46,454 | met |
| Testbench runs | 12 pass | 12 pass | met |
| Line and branch coverage | 90% | passed | met |
| Mutants | 26 of 30, 14 of 20 | not judged | open |
| Setup at SS, 0.909 ns | no violation | not yet routed | open |
| Hold at FF | no violation | not yet routed | open |
| Static IR drop | 2.4% at the workload's power | not yet run | open |
| SLVT share | at most 32% of cells | 1.0% after synthesis | met at synthesis |
| Utilization | 53% | not yet placed | open |
| DRC, LVS | clean | not yet run | open |

## Documents

- `doc/specification.rst`: units, memories, clocks, floorplan, power grid, test
- `doc/interface.rst`: ports, registers, tables, records, resets
- `doc/integration.rst`: notes for chip integration and software
- `doc/design_review.rst`: review findings and the runs that cover them
- `tb/README.rst`: the testbench runs
- `tests/cases/README.rst`: the generated test cases
- `runs/README.rst`: layout runs
- `tools/README.rst`: the tools that run each step, and their versions

## Building and testing

Every step runs from the repository root through make. It needs the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, the tools listed in
`tools/README.rst`, and the installed `signoff` command, which is the project's
sign-off and judges every result. A stage runs again when the content of its
inputs changes, not their dates.

| Command | What it does |
|---|---|
| `make lint` | Lints the RTL listed in design.json |
| `make sim` | Runs each testbench run in the simulator |
| `make model` | Runs the reference model's tests |
| `make cases` | Writes tests/cases again (`make cases-check` only compares) |
| `make synth` | Synthesizes the netlist at SS and prints cells per unit |
| `make equiv` | Proves the netlist equal to the RTL |
| `make xcheck` | Four-state check that no control output is unknown after reset |
| `make early` | Sign-off's early constraint checks |
| `make ci` | Everything CI runs (the test command) |
| `make signoff` | Rebuilds the layout to GDS and runs the whole sign-off |

The test command is `make ci`. CI runs it through `.ci/run`.
