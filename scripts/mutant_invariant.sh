#!/bin/bash
# mutant_invariant.sh FOLDER TOP GOLDEN.f CANDIDATE.f: proves two RTL variants
# of TOP equal by an inductive invariant (Yosys miter, ABC's pdr), for claims
# whose registers differ in reachable states, which the equivalence checker
# leaves undecided. Both designs start with every register at 0, inputs are
# free in every cycle (rst_n among them), and macros and cells that the RTL
# instantiates are cut out: their inputs are compared and their outputs are
# inputs shared by both designs. An x of either design is a free input of its own.
# Needs LIB_FILES and MACRO_LIB_FILES, for the cut-out cells.
set -euo pipefail

mkdir -p "$1"
work=$(realpath "$1")
top=$2
golden=$(tr '\n' ' ' < "$3")
candidate=$(tr '\n' ' ' < "$4")
seconds=${PROOF_BUDGET_S:-600}
cells="$LIB_FILES $MACRO_LIB_FILES"

# one design as read, flattened, with its instances cut out
read_design() {
  cat <<YS
read_liberty -lib $cells
read_slang --top $top --ignore-assertions $1
hierarchy -top $top
proc
flatten
expose -evert $top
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

timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; strash; &get; &scorr; &put; pdr -T $seconds" \
  > "$work/pdr.log" 2>&1 || true
grep -E 'i/o =|Property|asserted|Invariant' "$work/pdr.log" | sed 's/\x1b\[[0-9;]*m//g' | tail -3

# only a proved property passes: a failed output is a difference, anything else no answer
if grep -q '^Property proved' "$work/pdr.log"; then
  exit 0
elif grep -q 'was asserted in frame' "$work/pdr.log"; then
  exit 1
fi
exit 2
