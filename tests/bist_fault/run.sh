#!/bin/bash
# Memory BIST fault check on the RTL or a netlist
#
# Usage: tests/bist_fault/run.sh [--netlist NETLIST] [--out FOLDER] [FILE.sv ...] [+PLUSARG ...]
# A file given here takes the place of the RTL file of the same name.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=
out=
replacements=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) replacements+=("$1"); shift ;;
  esac
done
simulate=${TEST_SIM:-tools/test_sim.sh}
bench=(tests/bist_fault/bist_fault_pkg.sv tests/bist_fault/fault_ram.sv
       tests/bist_fault/fakeram7_256x256.sv tests/bist_fault/fakeram_256x64.sv
       tests/bist_fault/bist_fault_tb.sv)

fail() {
  echo "bist fault: FAIL, $1"
  exit 1
}

if [ -n "$netlist" ]; then
  # Take the netlist with the cell models
  out=${out:-build/dft/bist_fault_netlist}
  mkdir -p "$out"
  [ -f "$netlist" ] || fail "no netlist $netlist"
  [ ${#replacements[@]} -eq 0 ] || fail "${replacements[0]} can replace an RTL file only, not part of a netlist"
  python3 tests/scan_shift/cell_models.py "$out/cells.v" || fail "no cell models"
  design=("$out/cells.v" tests/scan_shift/seq_cells.sv "$netlist")
  echo "bist fault: netlist $netlist"
else
  # Take the RTL from the design description
  out=${out:-build/dft/bist_fault_rtl}
  mkdir -p "$out"
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  for replacement in "${replacements[@]}"; do
    for i in "${!design[@]}"; do
      if [ "$(basename "${design[$i]}")" = "$(basename "$replacement")" ]; then
        design[$i]=$replacement
        echo "bist fault: using $replacement"
      fi
    done
  done
  design+=(tb/models/ICGx1_ASAP7_75t_R.sv)
  echo "bist fault: RTL, ${#design[@]} files"
fi

# Run every fault
"$simulate" "$out/sim.log" bist_fault_tb "${design[@]}" "${bench[@]}" "${plusargs[@]}" \
  || fail "simulator error"
if [ "$(grep -c '^BIST FAULT' "$out/sim.log")" -ne 1 ] || ! grep -q '^BIST FAULT PASS' "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "bist fault: PASS"
