#!/bin/bash
# property_proof.sh [OPTION].. FOLDER TOP FILES.f CHECKER.sv: proves the
# assertions of CHECKER.sv, bound into the RTL of FILES.f below TOP, with ABC's
# pdr through SymbiYosys. Options:
#   --assume FILE  the assertions of this checker hold as assumptions
#                  (lemmas proved on their own)
#   --also FILE    the assertions of this checker are proved as well
#   --keep FILE    only the logic of the RTL files named is kept, and every
#                  other cell of the RTL is cut, so its outputs are free
#   --model FILE   a model read in place of the RTL file of the same name
#                  (a wrapper of a kit cell), and kept
#   --clocks on    every clock is a free signal, for gated clocks
#   --reduce CMDS  ABC commands that reduce the model before pdr
#   --induction N  k-induction of depth N (yices) instead of pdr, for
#                  checkers that state their own inductive lemma
# Registers without an initial value start free, inputs and undriven nets are
# free in every cycle, and the outputs of macros and kit cells are free. The
# RTL's own assertions are dropped. Needs LIB_FILES and MACRO_LIB_FILES.
set -euo pipefail

assumed=()
also=()
kept=()
models=()
clocks=off
engine="abc pdr"
depth=""
while [ $# -gt 4 ]; do
  case $1 in
    --assume) assumed+=("$(realpath "$2")") ;;
    --also) also+=("$(realpath "$2")") ;;
    --keep) kept+=("$2") ;;
    --model) models+=("$(realpath "$2")") ;;
    --clocks) clocks=$2 ;;
    --reduce) engine="abc $2; pdr" ;;
    --induction) engine="smtbmc yices"; depth="depth $2" ;;
    *) echo "property_proof: unknown option $1"; exit 5 ;;
  esac
  shift 2
done

mkdir -p "$1"
work=$(realpath "$1")
top=$2
checker=$(realpath "$4")
files="$(tr '\n' ' ' < "$3")"
for model in "${models[@]}"; do
  name=$(basename "$model")
  case " $files " in
    *"/$name "*) files=$(echo " $files " | sed "s| [^ ]*/$name | $model |") ;;
    *) echo "property_proof: no RTL file $name for its model"; exit 5 ;;
  esac
done
files="$files ${assumed[*]} ${also[*]} $checker"
seconds=${PROOF_BUDGET_S:-600}

# selections by source file, each a union
source_of() {
  local union=""
  for file in "$@"; do
    union="$union a:src=*$(basename "$file"):*"
    if [ "$file" != "$1" ]; then
      union="$union %u"
    fi
  done
  echo "$union"
}

checkers=$(source_of "$checker" "${also[@]}" "${assumed[@]}")
logic=$(source_of "$checker" "${also[@]}" "${assumed[@]}" "${kept[@]}" "${models[@]}")

{
  cat <<SBY
[options]
mode prove
multiclock $clocks
timeout $seconds
$depth

[engines]
$engine

[script]
read_liberty -lib $LIB_FILES $MACRO_LIB_FILES
read_slang --top $top $files
hierarchy -top $top
chformal -remove $checkers %n
select -assert-min 1 t:\$check t:\$assert
SBY
  if [ ${#assumed[@]} -gt 0 ]; then
    echo "chformal -assert2assume $(source_of "${assumed[@]}")"
  fi
  if [ ${#kept[@]} -gt 0 ]; then
    echo "cutpoint c:* a:src %i $logic %d"
  fi
  cat <<SBY
cutpoint -blackbox
prep -top $top
SBY
} > "$work/proof.sby"

# only a proof passes: a failed assertion, a time-out or no answer fails
status=0
sby -f -j 1 -d "$work/sby" "$work/proof.sby" > "$work/sby.log" 2>&1 || status=$?
name=$(basename "$(dirname "$work")")/$(basename "$work")
{
  grep -hE 'Property proved|was asserted|induction successful' "$work"/sby/engine_0/logfile*.txt 2>/dev/null | tail -1 || true
  grep -E 'failed assertion|Elapsed clock|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //; s/^summary: *//; s|[^ ]*/\([^/ ]*\.sv:\)|\1|g' || true
} | sed "s|^|$name: |"
if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$work/sby.log"; then
  exit 0
fi
grep -m 5 -E 'ERROR|Error' "$work/sby.log" || true
exit 1
