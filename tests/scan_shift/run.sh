#!/bin/bash
# Scan shift check of a stitched netlist
#
# Usage: tests/scan_shift/run.sh NETLIST [OUTPUT_FOLDER]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:?usage: run.sh NETLIST [OUTPUT_FOLDER]}
out=${2:-build/dft/scan_shift}
record=${SCAN_RECORD:-$(dirname "$netlist")/scan_chains.txt}
simulate=${TEST_SIM:-tools/test_sim.sh}
mkdir -p "$out"

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

# Find the netlist and the stitch record written with it
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$record" ] || fail "no stitch record $record (set SCAN_RECORD to name another)"
echo "scan shift: netlist $netlist, stitch record $record"

# Make the cell models
python3 tests/scan_shift/cell_models.py "$out/cells.v" || fail "no cell models"

# Trace every chain in the netlist
python3 tests/scan_shift/chains.py "$netlist" --record "$record" --plusargs "$out/chains.txt" \
  | tee "$out/chains.log" || fail "chain trace, see $out/chains.log"

# Shift the patterns through
echo "scan shift: simulating $netlist"
read -r -a plusargs < "$out/chains.txt"
"$simulate" "$out/sim.log" scan_shift_tb "$out/cells.v" tests/scan_shift/seq_cells.sv \
  tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv "$netlist" \
  tests/scan_shift/scan_shift_tb.sv "${plusargs[@]}" || fail "simulator error"

if [ "$(grep -c '^SCAN SHIFT' "$out/sim.log")" -ne 1 ] || ! grep -q '^SCAN SHIFT PASS$' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "scan shift: PASS"
