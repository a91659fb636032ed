#!/bin/bash
# Simulator run for the test benches
#
# Usage: tools/test_sim.sh LOG TOP FILE... [+PLUSARG...]
# Prints the run as it goes and keeps it in LOG. Cells and models run without
# their specify blocks, so netlists simulate with zero delay.

set -euo pipefail

log=$1
top=$2
shift 2
mkdir -p "$(dirname "$log")"

status=0
poppy sim --top "$top" --seed 1 --threads "${TOOL_THREADS:-4}" -nospecify "$@" \
  2> "$log.err" | tee "$log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "test sim: simulator exit $status, see $log.err"
  tail -n 5 "$log.err"
fi
exit "$status"
