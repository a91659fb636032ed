#!/bin/bash
# Patched netlist against the new synthesis, register by register

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
golden=$(readlink -f "$1")
candidate=$(readlink -f "$2")
out=$3
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

# Take scan out of both, as the functional check does
python3 "$root/tools/functional_netlist.py" "$golden" "$out/in/golden.v"
python3 "$root/tools/functional_netlist.py" "$candidate" "$out/in/candidate.v"

# Give cells of the candidate the golden's register names, as ECO_CHECK_RENAME
# lists them (CELL=REGISTER ...), where a spare flop holds a new register
for pair in ${ECO_CHECK_RENAME:-}; do
    python3 - "$out/in/candidate.v" "${pair%%=*}" "${pair#*=}" <<'PY'
import re, sys
path, cell, register = sys.argv[1:]
text = open(path).read()
pattern = re.compile(r"(?<=\s)\\?" + re.escape(cell) + r"(?=\s+\()")
text, count = pattern.subn(lambda m: "\\" + register + " ", text)
if count != 1:
    raise SystemExit(f"eco check: {cell} found {count} times in the candidate, expected once")
open(path, "w").write(text)
print(f"eco check: {cell} compared as {register}")
PY
done

lib_flags=()
for vt in L R SL; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        lib_flags+=(--lib "$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*)")
    done
done
lib_flags+=(--lib "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
            --lib "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib")

# Registers pair by name, so every point that differs is named
# The control rule is off: this check only finds the points whose cones to copy,
# and the sign-off proof of the final netlist keeps its own rules.
libs=()
for ((i = 1; i < ${#lib_flags[@]}; i += 2)); do
    libs+=("${lib_flags[$i]}")
done
cat > "$out/job.yaml" <<YAML
input_paths:
  - in/golden.v
  - in/candidate.v
verilog_design1_top: pme
verilog_design2_top: pme
liberty_files: [$(IFS=,; echo "${libs[*]}")]
registers: paired
clock: [clk]
constants: {scan_en: 0}
control_rule: off
threads: ${TOOL_THREADS:-4}
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
YAML
echo "eco check: proving, log in $out/eqcheck.log"
cd "$out"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -h '^EQUIVALENT\|^NOT-EQUIVALENT\|^INCONCLUSIVE\|first difference\|hazard' run.txt || tail -5 run.txt

# List the points that differ in the cone script's terms
python3 - "$out/report.json" "$out/points.txt" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
names = []
for item in report.get("diagnosis", {}).get("failing", []):
    point, _, pin = item["candidate"].rpartition(":")
    if not point:
        names.append(f"port/{pin}")
        continue
    names.append(f"{point}/" + {"data": "D", "enable": "ENA"}.get(pin, pin))
open(sys.argv[2], "w").write("".join(n + "\n" for n in names))
print(f"eco check: {len(names)} points differ")
PY
case $status in
    0) echo "eco check: PASS" ;;
    1) echo "eco check: FAIL (points in $out/points.txt)"; exit 1 ;;
    *) echo "eco check: FAIL (exit $status, no answer)"; exit 2 ;;
esac
