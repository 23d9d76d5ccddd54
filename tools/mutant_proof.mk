# equivalence of two RTL variants: run_mutant_proof FOLDER TOP MODE GOLDEN.f CANDIDATE.f
# MODE is reset (from a reset, registers free) or replace (the synthesis check's claim)

MUTANT_PROOF_THREADS ?= 4

run_mutant_proof = THREADS=$(MUTANT_PROOF_THREADS) tools/mutant_proof.sh $(1) $(2) $(3) $(4) $(5)
