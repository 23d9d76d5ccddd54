#!/bin/bash
# equiv.sh NETLIST FOLDER: proves a placed netlist equal to the RTL in two jobs,
# the RTL against the synthesized netlist (guided by the synthesis stages) and
# that netlist against the placed one, register by register.
# Needs DESIGN, LIB_FILES, MACRO_LIB_FILES and RESULTS in the environment,
# EQUIV_CLOCKS where the clock is not clk, and EQUIV_RESET (such as rst_n:0) to
# compare from the end of a reset.
set -euo pipefail

netlist=$(realpath "$1")
synthesized=$(realpath "$RESULTS/synth/synth.v")
# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/rtl" "$work/layout"
mkdir -p "$work/rtl/in" "$work/layout/in"
libs="$LIB_FILES $MACRO_LIB_FILES"
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
libs_yaml=$(printf "'%s', " $libs)
clocks=${EQUIV_CLOCKS:-clk}
clocks_yaml=$(printf "'%s', " $clocks)

# the RTL as synthesis read it, without the scan outputs; EQUIV_RTL_FILES may leave out the
# sources of a block that the netlist holds as a macro
rtl_files=${EQUIV_RTL_FILES:-$(cat "$RESULTS/synth/rtl/files")}
gatesyn ref --top "$DESIGN" $lib_args --remove-port scan_out \
  --findings "$work/rtl/in/ref.found" -o "$work/rtl/in/ref.v" \
  $rtl_files > "$work/rtl/ref.log" 2>&1
cp "$work/rtl/in/ref.v.boxes" "$work/layout/in/ref.v.boxes"
cp -r "$RESULTS/synth/stages" "$work/rtl/in/stages"

# netlist copies without the scan outputs and without taps
strip() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\s*TAPCELL_\w+\s+\S+\s*\(\s*\);', '', text)
text = re.sub(r'\s*TAPCELL_\w+\s+\S+\s*;', '', text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*)\);',
              lambda m: m.group(1) + ','.join(p for p in m.group(2).split(',') if p.strip() != 'scan_out') + ');',
              text, count=1)
text = re.sub(r'\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;', r'wire \1scan_out;', text)
open(sys.argv[2], 'w').write(text)
PY
}
strip "$synthesized" "$work/rtl/in/synth.v"
strip "$synthesized" "$work/layout/in/synth.v"
strip "$netlist" "$work/layout/in/net.v"

# settings of both jobs
common="verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs_yaml%, }]
clock: [${clocks_yaml%, }]
constants: {scan_en: 0}
budget_wall_s: 1200
threads: ${THREADS:-6}
report_json: 'report.json'"
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  # several clocks: glitches and crossings are left to the crossing checks
  common="$common
control_rule: off"
fi

# values that the RTL leaves open (x, reads past an end) may take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/rtl/in/ref.found"; then
  golden_x=dont_care
fi
# the RTL leaves datapath registers without reset, so compare from a reset
from_reset=""
if [ -n "${EQUIV_RESET:-}" ]; then
  from_reset="reset: {${EQUIV_RESET%%:*}: ${EQUIV_RESET##*:}}
reset_cycles: 2
unset_registers: chosen_after_reset"
fi

cat > "$work/rtl/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
mode: replace
golden_x: $golden_x
coarse_cells: true
hints: ['in/stages']
$from_reset
$common
YAML

# layout keeps every register and its name, so registers pair one to one. The
# pulse rule is off here: it flags scan flops, whose data pin also sees the
# chain, although scan_en is held at 0.
cat > "$work/layout/job.yaml" <<YAML
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
$common
YAML
if ! grep -q '^control_rule' "$work/layout/job.yaml"; then
  echo 'control_rule: off' >> "$work/layout/job.yaml"
fi

status=0
for job in rtl layout; do
  (cd "$work/$job" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
  echo "$job: $(grep -h 'Verdict' "$work/$job/eqcheck.log" | tail -1 | sed 's/.*Verdict: //' | cut -c1-160)"
  if [ $status -ne 0 ]; then
    exit $status
  fi
done
