#!/bin/bash
# Netlist against RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(readlink -f "$1")
stages=$(readlink -m "${EQ_HINTS:-$(dirname "$netlist")/stages}")
out=$2
shift 2
rtl=()
for file in "$@"; do
    rtl+=("$(readlink -f "$file")")
done

# eqcheck refuses paths through links, so work in the real folder with the inputs one level down
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/in" "$out/bench"
mkdir -p "$out/in" "$out/bench"

libs=()
for vt in L R SL; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*)")
    done
done
libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib" "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib")

# write the reference without the scan outputs, which the RTL ties low until the chains exist
echo "equivalence: reference from ${#rtl[@]} RTL files"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top pme "${lib_flags[@]}" --remove-port scan_out --findings "$out/in/findings.txt" \
    -o "$out/in/ref.v" "${rtl[@]}" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# list the unknowns and warnings of the reference
grep -E '^(x|z|undriven|full_case|parallel_case|warning) ' "$out/in/findings.txt" \
    | sed 's/^/equivalence: reference finding: /' || true

# copy the netlist without scan
echo "equivalence: netlist $netlist"
python3 "$root/tools/functional_netlist.py" "$netlist" "$out/in/net.v"

# Give cells of the netlist the synthesis's register names, as EQ_RENAME lists
# them (CELL=REGISTER ...), where a spare flop holds a register of the RTL, so
# that the synthesis stages pair it as they pair the others
for pair in ${EQ_RENAME:-}; do
    python3 - "$out/in/net.v" "${pair%%=*}" "${pair#*=}" <<'PY'
import re, sys
path, cell, register = sys.argv[1:]
text = open(path).read()
pattern = re.compile(r"(?<=\s)\\?" + re.escape(cell) + r"(?=\s+\()")
text, count = pattern.subn(lambda m: "\\" + register + " ", text)
if count != 1:
    raise SystemExit(f"equivalence: {cell} found {count} times in the netlist, expected once")
open(path, "w").write(text)
print(f"equivalence: {cell} compared as {register}")
PY
done

# Run two testbench cases on the netlist before the proof. The formats case holds dynamic headers
# with every code length from 1 to 15 and the malformed case every end status, so a fault deep in
# the decoder shows there as a wrong record within seconds, where the proof ends without an answer.
cd "$root"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 tests/scan_shift/cell_models.py "$out/bench/cells.v" > /dev/null

bench_run() {
    local log=$1
    local name=$2
    shift 2
    local status=0
    timeout 600 poppy sim --top "$bench_top" --seed 1 --threads "${TOOL_THREADS:-4}" "$@" \
        "${bench_files[@]}" +test="$name" +period_ns="$period_ns" > "$log" 2> "$log.err" || status=$?
    if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
        return 1
    fi
}

for name in formats malformed; do
    echo "equivalence: testbench case $name on the netlist, log in $out/bench/$name.netlist.log"
    if bench_run "$out/bench/$name.netlist.log" "$name" -nospecify "$out/bench/cells.v" \
            tests/scan_shift/seq_cells.sv "$netlist" tb/models/fakeram*.sv; then
        continue
    fi
    grep -h 'BENCH FAIL' "$out/bench/$name.netlist.log" || tail -n 5 "$out/bench/$name.netlist.log.err"
    echo "equivalence: testbench case $name on the RTL, log in $out/bench/$name.rtl.log"
    if bench_run "$out/bench/$name.rtl.log" "$name" -Itb/models "${rtl[@]}" tb/models/*.sv; then
        echo "equivalence: FAIL (the netlist fails case $name, which the RTL passes)"
    else
        echo "equivalence: FAIL (the netlist and the RTL both fail case $name)"
    fi
    exit 1
done

# take the synthesis stages as hints where they exist, also for a placed netlist
hints="[]"
if [ -d "$stages" ]; then
    cp -r "$stages" "$out/in/stages"
    hints="['in/stages']"
fi

# The gated configuration clock is proved as an enable of clk, and scan is held off.
# An x of the reference stays free, so the netlist has to match every value it can take.
# Search only for registers moved like gates, since synthesis keeps every register by name.
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: pme
verilog_design2_top: pme
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
search: moved
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
hints: $hints
threads: ${TOOL_THREADS:-4}
budget_wall_s: 300
report_json: report.json
log_file: eqcheck.log
EOF

echo "equivalence: proving, log in $out/eqcheck.log"
cd "$out"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -h 'Verdict' run.txt || tail -5 run.txt
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
