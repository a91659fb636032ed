#!/bin/bash
# Netlist against RTL with eqcheck

set -euo pipefail

netlist=$1
out=$2
shift 2
rtl=("$@")

# eqcheck refuses paths through links, so work in the real folder with the inputs one level down
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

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

# copy the netlist without scan
echo "equivalence: netlist $netlist"
python3 "$(dirname "$0")/functional_netlist.py" "$netlist" "$out/in/net.v"

# take the synthesis stages as hints where they exist, also for a placed netlist
hints="[]"
stages=${EQ_HINTS:-$(dirname "$netlist")/stages}
if [ -d "$stages" ]; then
    cp -r "$stages" "$out/in/stages"
    hints="['in/stages']"
fi

# the gated configuration clock is proved as an enable of clk; scan is held off
# Let an x of the reference take any value. The decoder reads its parity flags past the end
# (SV-276 in ref.log), and under golden_x: free that x reaches registers, so no netlist can
# match every value of it and the proof ends without an answer.
# Search only for registers moved like gates, since synthesis keeps every register by name.
# A fault then ends within a minute, with a trace where a port shows it, not at the budget.
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: pme
verilog_design2_top: pme
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
search: moved
golden_x: dont_care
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
