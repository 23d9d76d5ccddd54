#!/bin/bash
# mutant_invariant.sh [--keep FILE].. [--ports] FOLDER TOP GOLDEN.f CANDIDATE.f: proves
# two RTL variants of TOP equal by an inductive invariant (Yosys miter, ABC's
# pdr), for claims whose registers differ in reachable states, which the
# equivalence checker leaves undecided. Both designs start with every register
# at 0, inputs are free in every cycle (rst_n among them), and macros and cells
# that the RTL instantiates are cut out: their inputs are compared and their
# outputs are inputs shared by both designs. With --keep, only the modules of
# the RTL files named (and TOP's own) are read, and every other module is cut
# out in the same way. Every wire of TOP is compared as well, a stronger claim
# that pdr often proves sooner; with --ports only TOP's ports and the inputs
# of the cut-out instances are compared, for claims whose internal signals
# differ. An x of either design is a free input of its own.
# Needs LIB_FILES and MACRO_LIB_FILES, for the cut-out cells.
set -euo pipefail

kept=()
exposed=all
while [ $# -gt 4 ]; do
  case $1 in
    --keep) kept+=("$(basename "$2")"); shift ;;
    --ports) exposed=ports ;;
    *) echo "mutant_invariant: unknown option $1"; exit 5 ;;
  esac
  shift
done

mkdir -p "$1"
work=$(realpath "$1")
top=$2
if [ "$exposed" = ports ]; then
  exposed="$top/t:* $top/t:\$* %d"
else
  exposed=$top
fi
golden=$(tr '\n' ' ' < "$3")
candidate=$(tr '\n' ' ' < "$4")
seconds=${PROOF_BUDGET_S:-600}
cells="$LIB_FILES $MACRO_LIB_FILES"

# modules outside the kept files and TOP's own, as blackboxes
cut=""
if [ ${#kept[@]} -gt 0 ]; then
  for file in $golden; do
    case " ${kept[*]} $top.sv " in
      *" $(basename "$file") "*) ;;
      *) cut="$cut $(sed -n 's/^module \([A-Za-z_0-9]*\).*/--blackboxed-module \1/p' "$file" | tr '\n' ' ')" ;;
    esac
  done
fi

# one design as read, flattened, with its instances cut out
read_design() {
  cat <<YS
read_liberty -lib $cells
read_slang --top $top --ignore-assertions $cut $1
hierarchy -top $top
proc
flatten
expose -evert $exposed
design -stash $2
YS
}

{
  read_design "$golden" golden
  read_design "$candidate" candidate
  cat <<YS
design -copy-from golden -as gold $top
design -copy-from candidate -as gate $top
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map
opt -fast
setundef -undriven -anyseq
setundef -anyseq
setundef -init -zero
async2sync
dffunmap
techmap
opt -fast
dffunmap
setundef -undriven -anyseq
setundef -anyseq
aigmap
opt_clean
write_aiger -zinit -map $work/miter.map $work/miter.aig
YS
} > "$work/miter.ys"

yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || {
  grep -m 5 'ERROR' "$work/miter.log"
  exit 5
}

timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; pdr -T $seconds" \
  > "$work/pdr.log" 2>&1 || true
sed -i 's/\x1b\[[0-9;]*m//g' "$work/pdr.log"

# Register correspondence can leave no latch and no gate, and pdr then has
# nothing to search. The miter's output must then be shown constant 0.
if grep -q 'lat = *0 *and = *0 ' "$work/pdr.log" && ! grep -q 'was asserted in frame' "$work/pdr.log"; then
  timeout 120 yosys-abc -c "read_aiger $work/miter.aig; strash; &get; &scorr; &put; dprove" \
    > "$work/cec.log" 2>&1 || true
  grep -E 'i/o =' "$work/pdr.log" | head -1
  if grep -q '^UNSATISFIABLE' "$work/cec.log"; then
    echo "Proved by register correspondence: the miter output is constant 0."
    exit 0
  fi
  grep -E 'SATISFIABLE|UNDECIDED|asserted' "$work/cec.log" | tail -1
  exit 2
fi
grep -E 'i/o =|Property|asserted|Invariant' "$work/pdr.log" | tail -3

# only a proved property passes: a failed output is a difference, anything else no answer
if grep -q '^Property proved' "$work/pdr.log"; then
  exit 0
elif grep -q 'was asserted in frame' "$work/pdr.log"; then
  exit 1
fi
exit 2
