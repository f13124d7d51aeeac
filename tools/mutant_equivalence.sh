#!/usr/bin/env bash
# Mutant of the ingress against the ingress with eqcheck, from reset
set -euo pipefail

usage() {
    echo "usage: tools/mutant_equivalence.sh --source DIR --mutants FILE --name NAME --out DIR"
    exit 2
}

source_dir= mutants= name= out=
while [ $# -gt 0 ]; do
    case $1 in
        --source) source_dir=$2 ;;
        --mutants) mutants=$2 ;;
        --name) name=$2 ;;
        --out) out=$2 ;;
        *) usage ;;
    esac
    shift 2 || usage
done
[ -n "$source_dir" ] && [ -n "$mutants" ] && [ -n "$name" ] && [ -n "$out" ] || usage

fail() {
    echo "mutant_equivalence: FAIL $name $*"
    exit 1
}

# Check the inputs
rtl=$source_dir/rtl
for file in cp_pkg.sv cp_clock_gate.sv cp_ingress.sv; do
    [ -f "$rtl/$file" ] || fail "can't run: $rtl/$file is missing"
done
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for kind in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
            SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz; do
    libraries+=("$library_dir/asap7sc7p5t_$kind")
done
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "can't run: $library is missing"
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# the inputs one level down
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/mutant"

# Write the mutated ingress
python3 scripts/hunt_mutants.py apply --source "$source_dir" --mutants "$mutants" --name "$name" \
    --out "$work/mutant" || fail "can't run: the mutant was not applied"

# Reference from the ingress, and a netlist of the mutant
echo "mutant_equivalence: $name, reference from $rtl/cp_ingress.sv"
gatesyn ref --threads 4 --top cp_ingress $(printf -- '--lib %s ' "${libraries[@]}") \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" \
    "$rtl/cp_pkg.sv" "$rtl/cp_clock_gate.sv" "$rtl/cp_ingress.sv" > "$work/reference.log" 2>&1 \
    || fail "can't run: the reference was not written, see $work/reference.log"
if grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/in/findings.txt"; then
    fail "can't run: the reference holds unknowns or latches, see $work/in/findings.txt"
fi
gatesyn --top cp_ingress $(printf -- '--lib %s ' "${libraries[@]}") --threads 4 --same-polarity \
    --dont-use 'DFFHQx4*' --stages "$work/in/stages" -o "$work/in/netlist.v" \
    "$rtl/cp_pkg.sv" "$rtl/cp_clock_gate.sv" "$work/mutant/cp_ingress.sv" > "$work/synth.log" 2>&1 \
    || fail "can't run: the mutant was not synthesized, see $work/synth.log"

# Prove from reset, with registers free, since the mutant keeps other values in its slip registers
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'cp_ingress'
verilog_design2_top: 'cp_ingress'
liberty_files: [${quoted%, }]
registers: free
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 4
budget_wall_s: 600
EOF
echo "mutant_equivalence: proving $name"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -E 'Verdict' "$work/run.log" | tail -1 | sed -e 's/^.*Verdict: //' | cut -c1-160) || true

# Only exit 0 is a proof
if [ "$status" -ne 0 ]; then
    fail "eqcheck exit $status: ${verdict:-no verdict, see $work/run.log}"
fi
echo "mutant_equivalence: PASS $name equals the ingress from reset: $verdict"
