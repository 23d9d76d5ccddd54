#!/bin/bash
# mutant_proof.sh FOLDER TOP MODE GOLDEN.f CANDIDATE.f: proves two RTL variants
# of TOP equal. eqcheck takes RTL on the golden side only, so the candidate is
# synthesized, proved equal to its own RTL (job synthesis), and then to the
# golden (job claim).
# MODE reset compares both designs from the end of a one-cycle reset on rst_n,
# with any power-up, and the registers free to differ in between. MODE replace
# is the synthesis check's own claim, for variants with the same registers.
# Needs LIB_FILES and MACRO_LIB_FILES, and DONT_USE for synthesis.
set -euo pipefail

mkdir -p "$1"
work=$(realpath "$1")
top=$2
mode=$3
golden_files=$(realpath "$4")
candidate_files=$(realpath "$5")
threads=${THREADS:-4}
libs="$LIB_FILES $MACRO_LIB_FILES"
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
libs_yaml=$(printf "'%s', " $libs)
dont_use=$(for cell in ${DONT_USE:-}; do printf -- "--dont-use %s " "$cell"; done)

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work/synthesis" "$work/claim" "$work/net"
mkdir -p "$work/synthesis/in" "$work/claim/in" "$work/net"

# run_logged LOG COMMAND..: a failed step shows the end of its log
run_logged() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 || {
    tail -20 "$log"
    exit 5
  }
}

# references and the candidate's netlist
run_logged "$work/claim/ref.log" gatesyn ref --top "$top" $lib_args \
  --findings "$work/claim/in/golden.found" -o "$work/claim/in/golden.v" -f "$golden_files"
run_logged "$work/synthesis/ref.log" gatesyn ref --top "$top" $lib_args \
  --findings "$work/synthesis/in/candidate.found" -o "$work/synthesis/in/candidate.v" -f "$candidate_files"
set -f
run_logged "$work/net/synth.log" gatesyn --top "$top" $lib_args $dont_use --same-polarity \
  --registers keep --provable --threads "$threads" --stages "$work/net/stages" \
  -o "$work/net/net.v" -f "$candidate_files"
set +f
grep -h 'FLOW-040' "$work/net/synth.log" | sed 's/^Note: /synthesis: /'
for job in synthesis claim; do
  cp "$work/net/net.v" "$work/$job/in/net.v"
  cp -r "$work/net/stages" "$work/$job/in/stages"
done

# an x that the RTL leaves open (a read past an end) may take any value
golden_x() {
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$1"; then
    echo dont_care
  else
    echo free
  fi
}

common="verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs_yaml%, }]
clock: ['clk']
coarse_cells: true
hints: ['in/stages']
budget_wall_s: ${PROOF_BUDGET_S:-600}
threads: $threads
report_json: 'report.json'
trace_vcd: 'difference.vcd'"

cat > "$work/synthesis/job.yaml" <<YAML
input_paths:
  - ['in/candidate.v', 'in/candidate.v.boxes']
  - ['in/net.v', 'in/candidate.v.boxes']
mode: replace
golden_x: $(golden_x "$work/synthesis/in/candidate.found")
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: chosen_after_reset
$common
YAML

case $mode in
  reset)
    # registers that no reset sets power up apart in each design, and every
    # x of the golden must be matched whatever it holds
    claim="golden_x: free
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: fixed"
    ;;
  replace)
    claim="golden_x: $(golden_x "$work/claim/in/golden.found")
mode: replace
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: chosen_after_reset"
    ;;
  *)
    echo "mutant_proof: unknown mode $mode" >&2
    exit 4
    ;;
esac
cat > "$work/claim/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
$claim
$common
YAML

# only exit 0 passes: 1 is a difference, 2 no answer
status=0
for job in synthesis claim; do
  job_status=0
  (cd "$work/$job" && eqcheck --config job.yaml > eqcheck.log 2>&1) || job_status=$?
  echo "$job: $(grep -h 'Verdict' "$work/$job/eqcheck.log" | tail -1 | sed 's/.*Verdict: //' | cut -c1-200)"
  if [ $job_status -ne 0 ]; then
    grep -h -E 'Found difference for' "$work/$job/eqcheck.log" | head -3 | sed -E 's/^(\[[^]]*\] ){3}//' || true
    if [ -s "$work/$job/report.json" ]; then
      python3 -c 'import json, sys; print("why:", json.load(open(sys.argv[1])).get("why", ""))' "$work/$job/report.json"
    fi
    status=$job_status
    break
  fi
done
if [ $status -eq 0 ] && ! grep -q '^\[.*Verdict: EQUIVALENT (exit 0)' "$work/claim/eqcheck.log"; then
  echo "mutant_proof: no verdict line in $work/claim/eqcheck.log"
  status=5
fi
exit $status
