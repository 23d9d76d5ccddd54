.PHONY: mutant-proofs mutant-proof-slice95 mutant-proof-top97
.PHONY: mutant-proof-reset-bad mutant-proof-mask-bad mutant-proof-branch-bad

BUILD ?= build

include tools/mutant_proof.mk

# Equivalence proofs of the survivors of the mutants check that no test can
# reach. Each variant is a copy of the RTL that scripts/mutate.py edits where
# the text matches, so the proofs follow the RTL as it changes.
MUTANTS := $(BUILD)/mutants
EDITS := tests/mutants
VARIANT := sh scripts/mutant_variant.sh
INVARIANT := scripts/mutant_invariant.sh

# the slice's libraries, read for the kit cells and macros in the RTL
mutant-proof-%: export LIB_FILES := $(SS_LIBS)
mutant-proof-%: export MACRO_LIB_FILES := $(SRAM_LIB)
mutant-proof-%: export DONT_USE := $(DONT_USE)

mutant-proofs: mutant-proof-slice95 mutant-proof-top97

# Slice survivor 95: the sweeper's set register loses its reset. The sweeper
# is proved equal with sweep_set seen only while sweep_lock is high, and the
# slice is proved to read sweep_set only then, with either sweeper.
mutant-proof-slice95:
	$(VARIANT) $(MUTANTS)/slice95/original
	$(VARIANT) $(MUTANTS)/slice95/mutant rtl/sf_sweep.sv $(EDITS)/slice95_set_reset_lost.args
	$(VARIANT) $(MUTANTS)/slice95/original_locked rtl/sf_sweep.sv $(EDITS)/sweep_set_while_locked.args
	$(VARIANT) $(MUTANTS)/slice95/mutant_locked rtl/sf_sweep.sv \
	  $(EDITS)/slice95_set_reset_lost.args,$(EDITS)/sweep_set_while_locked.args
	$(call run_mutant_proof,$(MUTANTS)/slice95/sweeper,sf_sweep,reset,$(MUTANTS)/slice95/original_locked/files.f,$(MUTANTS)/slice95/mutant_locked/files.f)
	$(call run_mutant_proof,$(MUTANTS)/slice95/slice,sf_slice,replace,$(MUTANTS)/slice95/original/files.f,$(MUTANTS)/slice95/original_locked/files.f)
	$(call run_mutant_proof,$(MUTANTS)/slice95/slice_mutant,sf_slice,replace,$(MUTANTS)/slice95/mutant/files.f,$(MUTANTS)/slice95/mutant_locked/files.f)

# Top survivor 97: port_lookup[0] keeps its value on a sweep grant. The tag
# path is proved equal when no stall follows a sweep grant, by an invariant,
# and the sweeper is proved to request a bank only after a sweep start.
mutant-proof-top97:
	$(VARIANT) $(MUTANTS)/top97/original rtl/sf_tag.sv $(EDITS)/tag_no_stall_after_grant.args
	$(VARIANT) $(MUTANTS)/top97/mutant rtl/sf_tag.sv \
	  $(EDITS)/top97_lookup_kept.args,$(EDITS)/tag_no_stall_after_grant.args
	$(VARIANT) $(MUTANTS)/top97/plain
	$(VARIANT) $(MUTANTS)/top97/started rtl/sf_sweep.sv $(EDITS)/sweep_request_after_start.args
	$(INVARIANT) $(MUTANTS)/top97/tag sf_tag $(MUTANTS)/top97/original/files.f $(MUTANTS)/top97/mutant/files.f
	$(call run_mutant_proof,$(MUTANTS)/top97/sweeper,sf_sweep,reset,$(MUTANTS)/top97/plain/files.f,$(MUTANTS)/top97/started/files.f)

# Each must fail: the sweeper's whole reset stuck off, sweep_set seen only
# while the sweeper requests a bank (the set interlock also reads it while the
# sweeper holds its lock), and the sweep branch of the tag path's port
# registers stuck off.
mutant-proof-reset-bad:
	$(VARIANT) $(MUTANTS)/bad_reset/original rtl/sf_sweep.sv $(EDITS)/sweep_set_while_locked.args
	$(VARIANT) $(MUTANTS)/bad_reset/mutant rtl/sf_sweep.sv \
	  tests/cases/sweep_reset_stuck.args,$(EDITS)/sweep_set_while_locked.args
	$(call run_mutant_proof,$(MUTANTS)/bad_reset/sweeper,sf_sweep,reset,$(MUTANTS)/bad_reset/original/files.f,$(MUTANTS)/bad_reset/mutant/files.f)

mutant-proof-mask-bad:
	$(VARIANT) $(MUTANTS)/bad_mask/original
	$(VARIANT) $(MUTANTS)/bad_mask/requesting rtl/sf_sweep.sv tests/cases/sweep_set_while_requesting.args
	$(call run_mutant_proof,$(MUTANTS)/bad_mask/slice,sf_slice,replace,$(MUTANTS)/bad_mask/original/files.f,$(MUTANTS)/bad_mask/requesting/files.f)

mutant-proof-branch-bad:
	$(VARIANT) $(MUTANTS)/bad_branch/original rtl/sf_tag.sv $(EDITS)/tag_no_stall_after_grant.args
	$(VARIANT) $(MUTANTS)/bad_branch/mutant rtl/sf_tag.sv \
	  tests/cases/tag_sweep_branch_off.args,$(EDITS)/tag_no_stall_after_grant.args
	$(INVARIANT) $(MUTANTS)/bad_branch/tag sf_tag $(MUTANTS)/bad_branch/original/files.f $(MUTANTS)/bad_branch/mutant/files.f
