.PHONY: mutant-proofs mutant-proof-slice95 mutant-proof-top97
.PHONY: mutant-proof-reset-bad mutant-proof-mask-bad mutant-proof-branch-bad
.PHONY: mutant-proof-links mutant-proof-grant-bad mutant-proof-stall-bad mutant-proof-start-bad
.PHONY: mutant-proof-sequencer-bad mutant-proof-chain-bad mutant-proof-wiring-bad

BUILD ?= build

include tools/mutant_proof.mk

# Equivalence proofs of the survivors of the mutants check that no test can
# reach. Each variant is a copy of the RTL that scripts/mutate.py edits where
# the text matches, so the proofs follow the RTL as it changes.
MUTANTS := $(BUILD)/mutants
EDITS := tests/mutants
VARIANT := sh scripts/mutant_variant.sh
INVARIANT := scripts/mutant_invariant.sh
PROPERTY := scripts/property_proof.sh
CHECKS := tests/proofs

# the slice's libraries, read for the kit cells and macros in the RTL
mutant-proof-%: export LIB_FILES := $(SS_LIBS)
mutant-proof-%: export MACRO_LIB_FILES := $(SRAM_LIB)
mutant-proof-%: export DONT_USE := $(DONT_USE)

mutant-proofs: mutant-proof-slice95 mutant-proof-top97 mutant-proof-links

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

# The condition of the tag path's proof, no stall in the cycle after a sweep
# grant, in every slice of the top. Each module's link is a property of its
# own. The slice proof takes them as lemmas, with the rest of the slice cut,
# and the top proof gives each slice's ports the sequencer's rule through the
# top's wiring and clock gates, with every clock free.
LEMMAS := --assume $(CHECKS)/tag_grant_check.sv --assume $(CHECKS)/victim_stall_check.sv \
  --assume $(CHECKS)/sweep_start_check.sv
CHAIN := $(LEMMAS) --keep rtl/sf_slice.sv
WIRING := --clocks on --reduce "dretime; scorr" --keep rtl/sf_top.sv --keep rtl/sf_seq.sv \
  --model $(CHECKS)/models/sf_clock_gate.sv

mutant-proof-links:
	$(VARIANT) $(MUTANTS)/links/plain
	$(PROPERTY) $(MUTANTS)/links/grant sf_tag $(MUTANTS)/links/plain/files.f $(CHECKS)/tag_grant_check.sv
	$(PROPERTY) $(MUTANTS)/links/stall sf_victim $(MUTANTS)/links/plain/files.f $(CHECKS)/victim_stall_check.sv
	$(PROPERTY) $(MUTANTS)/links/start sf_sweep $(MUTANTS)/links/plain/files.f $(CHECKS)/sweep_start_check.sv
	$(PROPERTY) $(MUTANTS)/links/sequencer sf_seq $(MUTANTS)/links/plain/files.f $(CHECKS)/seq_slice_check.sv
	$(PROPERTY) $(CHAIN) $(MUTANTS)/links/chain sf_slice $(MUTANTS)/links/plain/files.f $(CHECKS)/slice_chain_check.sv
	$(PROPERTY) $(WIRING) $(MUTANTS)/links/wiring sf_top $(MUTANTS)/links/plain/files.f $(CHECKS)/top_slice_check.sv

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

# Each must fail: a sweep grant without a request, alloc_enable_q
# loading in reset, the sweeper's state kept through a reset, no slice reset
# after a power-off, victim selection of one slice always allowed to
# allocate, and the slice reset taken from the core reset alone. The bad
# sequencer also has its reset timer cut to 4 cycles, because the 1,024-cycle
# timer puts the counterexample at frame 1064 (over 6 minutes under load).
mutant-proof-grant-bad:
	$(VARIANT) $(MUTANTS)/bad_grant/variant rtl/sf_tag.sv tests/cases/tag_grant_unrequested.args
	$(PROPERTY) $(MUTANTS)/bad_grant/proof sf_tag $(MUTANTS)/bad_grant/variant/files.f $(CHECKS)/tag_grant_check.sv

mutant-proof-stall-bad:
	$(VARIANT) $(MUTANTS)/bad_stall/variant rtl/sf_victim.sv tests/cases/victim_enable_reset_lost.args
	$(PROPERTY) $(MUTANTS)/bad_stall/proof sf_victim $(MUTANTS)/bad_stall/variant/files.f $(CHECKS)/victim_stall_check.sv

mutant-proof-start-bad:
	$(VARIANT) $(MUTANTS)/bad_start/variant rtl/sf_sweep.sv tests/cases/sweep_state_reset_lost.args
	$(PROPERTY) $(MUTANTS)/bad_start/proof sf_sweep $(MUTANTS)/bad_start/variant/files.f $(CHECKS)/sweep_start_check.sv

mutant-proof-sequencer-bad:
	$(VARIANT) $(MUTANTS)/bad_sequencer/variant rtl/sf_seq.sv tests/cases/seq_stop_keeps_reset.args
	$(PROPERTY) $(MUTANTS)/bad_sequencer/proof sf_seq $(MUTANTS)/bad_sequencer/variant/files.f $(CHECKS)/seq_slice_check.sv

mutant-proof-chain-bad:
	$(VARIANT) $(MUTANTS)/bad_chain/variant rtl/sf_slice.sv tests/cases/slice_allocation_always.args
	$(PROPERTY) $(CHAIN) $(MUTANTS)/bad_chain/proof sf_slice $(MUTANTS)/bad_chain/variant/files.f $(CHECKS)/slice_chain_check.sv

mutant-proof-wiring-bad:
	$(VARIANT) $(MUTANTS)/bad_wiring/variant rtl/sf_top.sv tests/cases/top_slice_reset_core_only.args
	$(PROPERTY) $(WIRING) $(MUTANTS)/bad_wiring/proof sf_top $(MUTANTS)/bad_wiring/variant/files.f $(CHECKS)/top_slice_check.sv
