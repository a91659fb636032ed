#!/bin/bash
# Unknown-output check of the whole design
#
# Usage: tools/xcheck.sh [FILE.sv ...]
# A file given here takes the place of the RTL file of the same name.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/xcheck
mkdir -p "$out"
log=$out/xcheck.log

# take the RTL list from the design description
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
  for i in "${!files[@]}"; do
    if [ "$(basename "${files[$i]}")" = "$(basename "$replacement")" ]; then
      files[$i]=$replacement
      echo "xcheck: using $replacement"
    fi
  done
done

echo "xcheck: ${#files[@]} RTL files, log in $log"
status=0
poppy sim --top pme_xcheck_tb --seed 1 --threads 4 -Itb/models \
  "${files[@]}" tb/models/*.sv tests/xcheck/pme_xcheck_tb.sv 2>&1 | tee "$log" || status=$?

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
