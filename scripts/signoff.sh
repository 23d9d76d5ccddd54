#!/bin/bash
# builds both levels, runs the sign-off command at each and the project's own checks on the
# final netlists, keeps going after a failure, and prints one closing line
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
out=build/signoff_run
mkdir -p $out

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -h '^SIGNOFF \|^FIGURE \|^check_\|^scan: \|^fourstate: \|^flat\|^sram\|^power_bound: \|^handoff: .* comparisons\|^access: ' "$log" | sed 's/^/   /' || true
}

# a check's bad input must make it fail
must_fail() {
  ! "$@"
}

jobs=${SIGNOFF_JOBS:-6}
# such as --release, or --record after a change that moves the recorded figures
args=${SIGNOFF_ARGS:-}

step build make handoff
step handoff-check make handoff-check
# The sign-off command's runs call no make, so they go beside the steps that do, and no two
# makes ever run at once. Release 1.0: the sign-off command at each level, then power and IR
# drop in the BIST march and its clear at both levels. The command judges each level's drop
# against its share of the storm's budget; in the march the two levels' drops must add up to
# at most 3%, which make march-ir judges from these runs' reports.
measured() {
  "$@"
  test -s "${@: -1}/report.json"
}
release_signoff() {
  passed=0
  failed=0
  failures=""
  step slice-signoff signoff run signoff/sf_slice.toml -j $jobs $args --out build/signoff/sf_slice
  step top-signoff signoff run signoff/sf_top.toml -j $jobs $args --out build/signoff/sf_top
  step slice-march measured signoff run signoff/sf_slice_march.toml --only power,ir -j 2 --out build/signoff/sf_slice_march
  step top-march-config python3 scripts/march_config.py build/signoff/sf_slice_march/report.json \
    --out build/march/sf_top_march.toml
  step top-march measured signoff run build/march/sf_top_march.toml --only power,ir -j 2 --out build/signoff/sf_top_march
  echo "$passed $failed$failures" > $out/release_signoff.status
}
release_signoff > $out/release_signoff.summary 2>&1 &
release_signoff_job=$!

# Release 1.1: the ECO on release 1.0's routed databases and its own hand-off set, built and
# checked first, then the sign-off command at each ECO configuration and in the march, beside
# the own checks of both releases
eco_run=${ECO_HANDOFF_RUN:-unnamed}
step eco-build make handoff-eco ECO_HANDOFF_RUN="$eco_run"
step eco-handoff-check make handoff-check-eco
step eco-equiv-slice make eco-equiv-slice
step eco-equiv-top make eco-equiv-top
step eco-bench make eco-bench
step eco-bench-release make eco-bench-release
for fault in present age first own; do
  step eco-bench-fault-$fault make eco-bench-fault-$fault
done
eco_signoff() {
  passed=0
  failed=0
  failures=""
  step slice-eco-signoff signoff run signoff/sf_slice_eco.toml -j $jobs $args --out build/signoff/sf_slice_eco
  step top-eco-signoff signoff run signoff/sf_top_eco.toml -j $jobs $args --out build/signoff/sf_top_eco
  step slice-eco-march measured signoff run signoff/sf_slice_eco_march.toml --only power,ir -j 2 --out build/signoff/sf_slice_eco_march
  step top-eco-march-config python3 scripts/march_config.py build/signoff/sf_slice_eco_march/report.json \
    --include signoff/sf_top_eco_march.toml --out build/march/sf_top_eco_march.toml
  step top-eco-march measured signoff run build/march/sf_top_eco_march.toml --only power,ir -j 2 --out build/signoff/sf_top_eco_march
  echo "$passed $failed$failures" > $out/eco_signoff.status
}
eco_signoff > $out/eco_signoff.summary 2>&1 &
eco_signoff_job=$!

step clamps make check-clamps CLAMP_NETLIST=build/sf_top/final/sf_top.v
step vt-share make check-vt VT_TOP=build/sf_top/final/sf_top.def VT_SLICE=build/sf_slice/final/sf_slice.def
step utilization make check-util UTIL_DEF=build/sf_slice/final/sf_slice.def
step fourstate-reset make fourstate-rtl
step fourstate-power-rtl make fourstate-power-rtl
step fourstate-netlist make fourstate-netlist
step scan-slice make scan-shift-slice
step scan-top make scan-shift-top
step flat-timing make flat-timing
step sram-power make sram-power
step power-off-bound make power-off-bound
step bist-stuck make bist-stuck
step mutant-proofs make mutant-proofs
final="CLAMP_NETLIST=build/sf_top/final/sf_top.v VT_TOP=build/sf_top/final/sf_top.def VT_SLICE=build/sf_slice/final/sf_slice.def UTIL_DEF=build/sf_slice/final/sf_slice.def"
for bad in check-clamps-bad check-vt-bad check-util-bad scan-shift-bad scan-shift-bad-sim \
  fourstate-rtl-bad fourstate-open-clamp-rtl power-off-bound-short power-off-bound-tight power-off-bound-monitor \
  top-floorplan-bad-upf handoff-check-bad \
  mutant-proof-reset-bad mutant-proof-mask-bad mutant-proof-branch-bad \
  mutant-proof-grant-bad mutant-proof-stall-bad mutant-proof-start-bad mutant-proof-sequencer-bad \
  mutant-proof-chain-bad mutant-proof-wiring-bad \
  mutant-proof-scan-bad mutant-proof-over-bad mutant-proof-release-bad mutant-proof-stopped-bad \
  mutant-proof-loss-bad mutant-proof-clear-data-bad mutant-proof-idle-bad mutant-proof-clear-steps-bad \
  mutant-proof-quiet-hash-bad mutant-proof-quiet-tag-bad mutant-proof-write-bad mutant-proof-replay-bad \
  mutant-proof-spare-bad mutant-proof-bist-bad mutant-proof-clear-start-bad mutant-proof-quiet-bad \
  mutant-proof-clear-sequencer-bad; do
  step $bad must_fail make $bad $final
done
step flat-timing-bad must_fail make flat-timing FLAT_MODES=func FLAT_EXTRA_SDC=tests/cases/flat_cross_budget.sdc
step sram-power-bad must_fail make sram-power SRAM_NETLIST=tests/cases/sram_power_no_macro.v


# release 1.1: the project's own checks on the ECO's netlists
eco_final="CLAMP_NETLIST=build/eco/sf_top/final/sf_top.v VT_TOP=build/eco/sf_top/final/sf_top.def VT_SLICE=build/eco/sf_slice/final/sf_slice.def UTIL_DEF=build/eco/sf_slice/final/sf_slice.def"
eco_netlists="FOURSTATE_TOP_NETLIST=build/eco/sf_top/final/sf_top.v FOURSTATE_SLICE_NETLIST=build/eco/sf_slice/final/sf_slice.v SCAN_TOP_NETLIST=build/eco/sf_top/final/sf_top.v SCAN_SLICE_NETLIST=build/eco/sf_slice/final/sf_slice.v"
eco_flat="FLAT=build/eco/flat FLAT_TOP_NETLIST=build/eco/sf_top/final/sf_top.v FLAT_SLICE_NETLIST=build/eco/sf_slice/final/sf_slice.v FLAT_TOP_SPEF=build/eco/sf_top/6_final.spef FLAT_SLICE_SPEF=build/eco/sf_slice/6_final.spef"
step eco-clamps make check-clamps $eco_final
step eco-vt-share make check-vt $eco_final
step eco-utilization make check-util $eco_final
# the patched RTL; the clamps are release 1.0's, which the power runs take from rtl/
eco_rtl="build/eco/src/rtl/sf_pkg.sv $(ls build/eco/src/rtl/*.sv | grep -v '/sf_pkg.sv\|/sf_clamp.sv' | tr '\n' ' ') rtl/sf_clamp.sv tb/models/fakeram_256x64.sv"
step eco-fourstate-reset make fourstate-rtl FOURSTATE=build/eco/fourstate FOURSTATE_RTL="$eco_rtl"
step eco-fourstate-power-rtl make fourstate-power-rtl FOURSTATE=build/eco/fourstate FOURSTATE_RTL="$eco_rtl"
step eco-fourstate-netlist make fourstate-netlist FOURSTATE=build/eco/fourstate $eco_netlists
step eco-scan-slice make scan-shift-slice SCAN=build/eco/scan $eco_netlists
step eco-scan-top make scan-shift-top SCAN=build/eco/scan $eco_netlists
step eco-flat-timing make flat-timing $eco_flat
step eco-sram-power make sram-power $eco_flat SRAM_NETLIST=build/eco/sf_slice/final/sf_slice.v SRAM_SPEF=build/eco/sf_slice/6_final.spef
step eco-power-off-bound make power-off-bound BOUND_SOURCE=build/eco/src/ BOUND=build/eco/power_bound
step eco-mutant-proofs make mutant-proofs-eco
for bad in eco-diff-bad eco-edit-bad eco-changes-bad; do
  step $bad must_fail make $bad
done
step eco-mutant-proof-idle-bad must_fail make mutant-proof-idle-bad MUTANT_RTL=build/eco/src/rtl MUTANTS=build/eco/mutants

wait $release_signoff_job
cat $out/release_signoff.summary
if read -r release_passed release_failed release_failures < $out/release_signoff.status; then
  passed=$((passed + release_passed))
  failed=$((failed + release_failed))
  failures="$failures $release_failures"
else
  failed=$((failed + 1))
  failures="$failures release-signoff"
fi

step march-ir make march-ir
step march-ir-bad must_fail make march-ir-bad

wait $eco_signoff_job
cat $out/eco_signoff.summary
if read -r eco_passed eco_failed eco_failures < $out/eco_signoff.status; then
  passed=$((passed + eco_passed))
  failed=$((failed + eco_failed))
  failures="$failures $eco_failures"
else
  failed=$((failed + 1))
  failures="$failures eco-signoff"
fi
step eco-march-ir make march-ir MARCH_SLICE=sf_slice_eco_march MARCH_TOP=sf_top_eco_march

echo "signoff steps failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
