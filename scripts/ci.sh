#!/bin/bash
# runs each CI step, keeps going after a failure, and prints one closing line
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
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
  grep -h '^SIGNOFF \|^FIGURE \|^ci-check' "$log" | sed 's/^/   /' || true
}

step lock signoff lock
step slice-function signoff run signoff/sf_slice.toml --only ${CI_SLICE_CHECKS:-lock,design,bench,mutants,coverage} -j 12 --out build/ci/signoff_slice
step top-function signoff run signoff/sf_top.toml --only ${CI_TOP_CHECKS:-lock,design,bench,mutants,coverage} -j 12 --out build/ci/signoff_top
# release 1.1: the ECO's patched RTL and bench, at both of its configurations
step eco-src make eco-src
step slice-eco-function signoff run signoff/sf_slice_eco.toml --only ${CI_ECO_CHECKS:-lock,design,bench} -j 12 --out build/ci/signoff_slice_eco
step top-eco-function signoff run signoff/sf_top_eco.toml --only ${CI_ECO_CHECKS:-lock,design,bench} -j 12 --out build/ci/signoff_top_eco
step slice-flow make ci-flow
step slice-equiv make equiv-slice
step slice-early signoff run signoff/sf_slice.toml --early build/sf_slice/3_1_global_place.def --out build/ci/early_slice
step top-synth make TOP_SLICE_VIEWS=build/sf_slice/abstract slice-abstract top-synth
step top-early signoff run signoff/sf_top.toml -D slice_views=build/sf_slice/abstract -D top_slice_lef=build/sf_slice/abstract/sf_slice.lef --early build/sf_top/synth/synth.v --out build/ci/early_top

echo "ci steps failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
