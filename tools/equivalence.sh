#!/usr/bin/env bash
# Netlist against RTL with eqcheck
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: tools/equivalence.sh NETLIST STAGES FILE_LIST WAYS OUT"
    exit 2
fi
netlist=$1
stages=$2
file_list=$3
ways=$4
out=$5

fail() {
    echo "equivalence: FAIL $*"
    exit 1
}

# Check the inputs
[ -f "$netlist" ] || fail "can't run: netlist $netlist is missing"
[ -f "$stages/ladder.txt" ] || fail "can't run: synthesis stages $stages are missing"
[ -f "$file_list" ] || fail "can't run: file list $file_list is missing"
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
    for kind in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libraries+=("$library_dir/asap7sc7p5t_$kind")
    done
done
libraries+=("$library_dir/fakeram_256x128.lib" "$library_dir/fakeregfile_128x64.lib")
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "can't run: $library is missing"
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# the inputs one level down
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference from the RTL without the scan outputs, which the RTL ties low
echo "equivalence: reference from $file_list, WAYS=$ways"
gatesyn ref --threads 4 --top coronet_pua -G "WAYS=$ways" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" -f "$file_list" > "$work/reference.log" 2>&1 \
    || fail "can't run: the reference was not written, see $work/reference.log"

# Stop on unknowns in the reference, which golden_x: free would hold the netlist to for every value
if grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/in/findings.txt"; then
    fail "can't run: the reference holds unknowns or latches, see $work/in/findings.txt"
fi

# Take the scan outputs off a copy of the netlist too
python3 scripts/remove_ports.py --netlist "$netlist" --port scan_out --out "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Prove with scan held off, both clocks counted, and the scan outputs gone from both sides
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'coronet_pua'
verilog_design2_top: 'coronet_pua'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_unit']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 4
budget_wall_s: 1800
EOF
echo "equivalence: proving $netlist"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict' "$work/run.log" | tail -1 || true

# Only exit 0 is a proof
if [ ! -s "$work/report.json" ]; then
    fail "can't run: eqcheck exited with $status and wrote no report, see $work/run.log"
fi
summary=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
points = report.get("comparison", {}).get("compare_points_compared", 0)
golden, candidate = counted.get("stores", [0, 0])
outputs = counted.get("outputs_compared", 0)
print(report.get("verdict"), f"{outputs} outputs and {points} points compared, registers {golden} in the RTL and {candidate} in the netlist")
' "$work/report.json")
if [ "$status" -ne 0 ]; then
    fail "eqcheck exit $status: $summary"
fi
echo "equivalence: PASS $summary"
