.PHONY: mutant-proofs mutant-proof-slice95 mutant-proof-top97
.PHONY: mutant-proof-reset-bad mutant-proof-mask-bad mutant-proof-branch-bad
.PHONY: mutant-proof-links mutant-proof-grant-bad mutant-proof-stall-bad mutant-proof-start-bad
.PHONY: mutant-proof-sequencer-bad mutant-proof-chain-bad mutant-proof-wiring-bad
.PHONY: mutant-proof-top8 mutant-proof-top31 mutant-proof-scan-bad mutant-proof-over-bad
.PHONY: mutant-proof-release-bad mutant-proof-stopped-bad
.PHONY: mutant-proof-top92 mutant-proof-slice30 mutant-proof-slice93 mutant-proof-top93
.PHONY: mutant-proof-loss-bad mutant-proof-clear-data-bad mutant-proof-idle-bad mutant-proof-clear-steps-bad
.PHONY: mutant-proof-clear-order mutant-proof-quiet-hash-bad mutant-proof-quiet-tag-bad mutant-proof-write-bad
.PHONY: mutant-proof-replay-bad mutant-proof-bist-bad mutant-proof-clear-start-bad mutant-proof-quiet-bad
.PHONY: mutant-proof-clear-sequencer-bad mutant-proof-spare-bad

BUILD ?= build

include tools/mutant_proof.mk

# Equivalence proofs of the survivors of the mutants check that no test can
# reach. Each variant is a copy of the RTL that scripts/mutate.py edits where
# the text matches, so the proofs follow the RTL as it changes.
MUTANTS := $(BUILD)/mutants
# the RTL that the variants copy: rtl/, or release 1.1's patched copy (mutant-proofs-eco)
MUTANT_RTL := rtl
export RTL_DIR = $(MUTANT_RTL)
EDITS := tests/mutants
VARIANT := sh scripts/mutant_variant.sh
INVARIANT := scripts/mutant_invariant.sh
PROPERTY := scripts/property_proof.sh
CHECKS := tests/proofs

# the slice's libraries, read for the kit cells and macros in the RTL
mutant-proof-%: export LIB_FILES := $(SS_LIBS)
mutant-proof-%: export MACRO_LIB_FILES := $(SRAM_LIB)
mutant-proof-%: export DONT_USE := $(DONT_USE)

# The same proofs on release 1.1's patched RTL, in a folder of their own, for
# the survivors of its draws that are release 1.0's edits; each edit must still
# find its text in the patched copy.
.PHONY: mutant-proofs-eco
mutant-proofs-eco: $(BUILD)/eco/src/files
	$(MAKE) mutant-proofs MUTANT_RTL=$(BUILD)/eco/src/rtl MUTANTS=$(BUILD)/eco/mutants

mutant-proofs: mutant-proof-slice95 mutant-proof-top97 mutant-proof-links mutant-proof-top8 \
  mutant-proof-top31 mutant-proof-top92 mutant-proof-slice30 mutant-proof-clear-order mutant-proof-slice93 \
  mutant-proof-top93

# Slice survivor 95: the sweeper's set register loses its reset. The sweeper
# is proved equal with sweep_set seen only while sweep_lock is high, and the
# slice is proved to read sweep_set only then, with either sweeper.
mutant-proof-slice95:
	$(VARIANT) $(MUTANTS)/slice95/original
	$(VARIANT) $(MUTANTS)/slice95/mutant $(MUTANT_RTL)/sf_sweep.sv $(EDITS)/slice95_set_reset_lost.args
	$(VARIANT) $(MUTANTS)/slice95/original_locked $(MUTANT_RTL)/sf_sweep.sv $(EDITS)/sweep_set_while_locked.args
	$(VARIANT) $(MUTANTS)/slice95/mutant_locked $(MUTANT_RTL)/sf_sweep.sv \
	  $(EDITS)/slice95_set_reset_lost.args,$(EDITS)/sweep_set_while_locked.args
	$(call run_mutant_proof,$(MUTANTS)/slice95/sweeper,sf_sweep,reset,$(MUTANTS)/slice95/original_locked/files.f,$(MUTANTS)/slice95/mutant_locked/files.f)
	$(call run_mutant_proof,$(MUTANTS)/slice95/slice,sf_slice,replace,$(MUTANTS)/slice95/original/files.f,$(MUTANTS)/slice95/original_locked/files.f)
	$(call run_mutant_proof,$(MUTANTS)/slice95/slice_mutant,sf_slice,replace,$(MUTANTS)/slice95/mutant/files.f,$(MUTANTS)/slice95/mutant_locked/files.f)

# Top survivor 97: port_lookup[0] keeps its value on a sweep grant. The tag
# path is proved equal when no stall follows a sweep grant, by an invariant,
# and the sweeper is proved to request a bank only after a sweep start.
mutant-proof-top97:
	$(VARIANT) $(MUTANTS)/top97/original $(MUTANT_RTL)/sf_tag.sv $(EDITS)/tag_no_stall_after_grant.args
	$(VARIANT) $(MUTANTS)/top97/mutant $(MUTANT_RTL)/sf_tag.sv \
	  $(EDITS)/top97_lookup_kept.args,$(EDITS)/tag_no_stall_after_grant.args
	$(VARIANT) $(MUTANTS)/top97/plain
	$(VARIANT) $(MUTANTS)/top97/started $(MUTANT_RTL)/sf_sweep.sv $(EDITS)/sweep_request_after_start.args
	$(INVARIANT) $(MUTANTS)/top97/tag sf_tag $(MUTANTS)/top97/original/files.f $(MUTANTS)/top97/mutant/files.f
	$(call run_mutant_proof,$(MUTANTS)/top97/sweeper,sf_sweep,reset,$(MUTANTS)/top97/plain/files.f,$(MUTANTS)/top97/started/files.f)

# The condition of the tag path's proof, no stall in the cycle after a sweep
# grant, in every slice of the top. Each module's link is a property of its
# own. The slice proof takes them as lemmas, with the rest of the slice cut,
# and the top proof gives each slice's ports the sequencer's rule through the
# top's wiring and clock gates, with every clock free.
LEMMAS := --assume $(CHECKS)/tag_grant_check.sv --assume $(CHECKS)/victim_stall_check.sv \
  --assume $(CHECKS)/sweep_start_check.sv
CHAIN := $(LEMMAS) --keep $(MUTANT_RTL)/sf_slice.sv
WIRING := --clocks on --reduce "dretime; scorr" --keep $(MUTANT_RTL)/sf_top.sv --keep $(MUTANT_RTL)/sf_seq.sv \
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
	$(VARIANT) $(MUTANTS)/bad_reset/original $(MUTANT_RTL)/sf_sweep.sv $(EDITS)/sweep_set_while_locked.args
	$(VARIANT) $(MUTANTS)/bad_reset/mutant $(MUTANT_RTL)/sf_sweep.sv \
	  tests/cases/sweep_reset_stuck.args,$(EDITS)/sweep_set_while_locked.args
	$(call run_mutant_proof,$(MUTANTS)/bad_reset/sweeper,sf_sweep,reset,$(MUTANTS)/bad_reset/original/files.f,$(MUTANTS)/bad_reset/mutant/files.f)

mutant-proof-mask-bad:
	$(VARIANT) $(MUTANTS)/bad_mask/original
	$(VARIANT) $(MUTANTS)/bad_mask/requesting $(MUTANT_RTL)/sf_sweep.sv tests/cases/sweep_set_while_requesting.args
	$(call run_mutant_proof,$(MUTANTS)/bad_mask/slice,sf_slice,replace,$(MUTANTS)/bad_mask/original/files.f,$(MUTANTS)/bad_mask/requesting/files.f)

mutant-proof-branch-bad:
	$(VARIANT) $(MUTANTS)/bad_branch/original $(MUTANT_RTL)/sf_tag.sv $(EDITS)/tag_no_stall_after_grant.args
	$(VARIANT) $(MUTANTS)/bad_branch/mutant $(MUTANT_RTL)/sf_tag.sv \
	  tests/cases/tag_sweep_branch_off.args,$(EDITS)/tag_no_stall_after_grant.args
	$(INVARIANT) $(MUTANTS)/bad_branch/tag sf_tag $(MUTANTS)/bad_branch/original/files.f $(MUTANTS)/bad_branch/mutant/files.f

# Each must fail: a sweep grant without a request, alloc_enable_q
# loading in reset, the sweeper's state kept through a reset, no slice reset
# after a power-off, victim selection of one slice always allowed to
# allocate, and the slice reset taken from the core reset alone. The bad
# sequencer also has its reset timer cut to 4 cycles, because the 1,024-cycle
# timer puts the counterexample at frame 1064 (over 6 minutes under load).
mutant-proof-grant-bad:
	$(VARIANT) $(MUTANTS)/bad_grant/variant $(MUTANT_RTL)/sf_tag.sv tests/cases/tag_grant_unrequested.args
	$(PROPERTY) $(MUTANTS)/bad_grant/proof sf_tag $(MUTANTS)/bad_grant/variant/files.f $(CHECKS)/tag_grant_check.sv

mutant-proof-stall-bad:
	$(VARIANT) $(MUTANTS)/bad_stall/variant $(MUTANT_RTL)/sf_victim.sv tests/cases/victim_enable_reset_lost.args
	$(PROPERTY) $(MUTANTS)/bad_stall/proof sf_victim $(MUTANTS)/bad_stall/variant/files.f $(CHECKS)/victim_stall_check.sv

mutant-proof-start-bad:
	$(VARIANT) $(MUTANTS)/bad_start/variant $(MUTANT_RTL)/sf_sweep.sv tests/cases/sweep_state_reset_lost.args
	$(PROPERTY) $(MUTANTS)/bad_start/proof sf_sweep $(MUTANTS)/bad_start/variant/files.f $(CHECKS)/sweep_start_check.sv

mutant-proof-sequencer-bad:
	$(VARIANT) $(MUTANTS)/bad_sequencer/variant $(MUTANT_RTL)/sf_seq.sv tests/cases/seq_stop_keeps_reset.args
	$(PROPERTY) $(MUTANTS)/bad_sequencer/proof sf_seq $(MUTANTS)/bad_sequencer/variant/files.f $(CHECKS)/seq_slice_check.sv

mutant-proof-chain-bad:
	$(VARIANT) $(MUTANTS)/bad_chain/variant $(MUTANT_RTL)/sf_slice.sv tests/cases/slice_allocation_always.args
	$(PROPERTY) $(CHAIN) $(MUTANTS)/bad_chain/proof sf_slice $(MUTANTS)/bad_chain/variant/files.f $(CHECKS)/slice_chain_check.sv

mutant-proof-wiring-bad:
	$(VARIANT) $(MUTANTS)/bad_wiring/variant $(MUTANT_RTL)/sf_top.sv tests/cases/top_slice_reset_core_only.args
	$(PROPERTY) $(WIRING) $(MUTANTS)/bad_wiring/proof sf_top $(MUTANTS)/bad_wiring/variant/files.f $(CHECKS)/top_slice_check.sv

# Top survivor 8: the scan output gate of chain 2 in the clamp of slice 5
# takes test_mode inverted. The clamp is proved equal with the slice's scan
# outputs low, and every clamp of the top is proved to see them low.
mutant-proof-top8:
	$(VARIANT) $(MUTANTS)/top8/original $(MUTANT_RTL)/sf_clamp.sv $(EDITS)/clamp_scan_low.args
	$(VARIANT) $(MUTANTS)/top8/mutant $(MUTANT_RTL)/sf_clamp.sv \
	  $(EDITS)/top8_scan_gate_inverted.args,$(EDITS)/clamp_scan_low.args
	$(VARIANT) $(MUTANTS)/top8/plain
	$(call run_mutant_proof,$(MUTANTS)/top8/clamp,sf_clamp,replace,$(MUTANTS)/top8/original/files.f,$(MUTANTS)/top8/mutant/files.f)
	$(PROPERTY) --keep $(MUTANT_RTL)/sf_top.sv --keep $(MUTANT_RTL)/sf_slice.sv $(MUTANTS)/top8/scan sf_top \
	  $(MUTANTS)/top8/plain/files.f $(CHECKS)/clamp_scan_check.sv

# Top survivor 31: a quota step of two from one above the quota leaves the
# LD over its quota for a cycle. Only a sweep release makes such a step, and
# the cycle after it allocates nothing while the sequencer holds allocation
# off. Victim selection is proved equal with a release seen only while
# allocation is off or in reset, and with its write-back words and tracker
# entry seen only while valid. The slice is proved to read those only while
# valid, with either victim selection, and to give a release only while
# allocation is off or in reset. The top gives every slice that rule
# (mutant-proof-links).
RELEASE := --assume $(CHECKS)/sweep_release_check.sv --assume $(CHECKS)/slice_chain_check.sv \
  --keep $(MUTANT_RTL)/sf_slice.sv

mutant-proof-top31:
	$(VARIANT) $(MUTANTS)/top31/original $(MUTANT_RTL)/sf_victim.sv \
	  $(EDITS)/victim_release_while_stopped.args,$(EDITS)/victim_words_when_valid.args
	$(VARIANT) $(MUTANTS)/top31/mutant $(MUTANT_RTL)/sf_victim.sv \
	  $(EDITS)/top31_over_two_steps.args,$(EDITS)/victim_release_while_stopped.args,$(EDITS)/victim_words_when_valid.args
	$(VARIANT) $(MUTANTS)/top31/plain
	$(VARIANT) $(MUTANTS)/top31/plain_words $(MUTANT_RTL)/sf_victim.sv $(EDITS)/victim_words_when_valid.args
	$(VARIANT) $(MUTANTS)/top31/mutant_plain $(MUTANT_RTL)/sf_victim.sv $(EDITS)/top31_over_two_steps.args
	$(VARIANT) $(MUTANTS)/top31/mutant_words $(MUTANT_RTL)/sf_victim.sv \
	  $(EDITS)/top31_over_two_steps.args,$(EDITS)/victim_words_when_valid.args
	$(INVARIANT) --ports $(MUTANTS)/top31/victim sf_victim $(MUTANTS)/top31/original/files.f $(MUTANTS)/top31/mutant/files.f
	$(call run_mutant_proof,$(MUTANTS)/top31/slice,sf_slice,replace,$(MUTANTS)/top31/plain/files.f,$(MUTANTS)/top31/plain_words/files.f)
	$(call run_mutant_proof,$(MUTANTS)/top31/slice_mutant,sf_slice,replace,$(MUTANTS)/top31/mutant_plain/files.f,$(MUTANTS)/top31/mutant_words/files.f)
	$(PROPERTY) $(MUTANTS)/top31/release sf_sweep $(MUTANTS)/top31/plain/files.f $(CHECKS)/sweep_release_check.sv
	$(PROPERTY) $(RELEASE) $(MUTANTS)/top31/stopped sf_slice $(MUTANTS)/top31/plain/files.f $(CHECKS)/victim_release_check.sv

# Each must fail: a slice whose scan outputs follow its scan inputs, a quota
# step of one that leaves the LD over its quota (under the same conditions as
# survivor 31), the sweeper's state kept through a reset, and one slice's
# victim selection always allowed to allocate.
mutant-proof-scan-bad:
	$(VARIANT) $(MUTANTS)/bad_scan/variant $(MUTANT_RTL)/sf_slice.sv tests/cases/slice_scan_through.args
	$(PROPERTY) --keep $(MUTANT_RTL)/sf_top.sv --keep $(MUTANT_RTL)/sf_slice.sv $(MUTANTS)/bad_scan/proof sf_top \
	  $(MUTANTS)/bad_scan/variant/files.f $(CHECKS)/clamp_scan_check.sv

mutant-proof-over-bad:
	$(VARIANT) $(MUTANTS)/bad_over/original $(MUTANT_RTL)/sf_victim.sv \
	  $(EDITS)/victim_release_while_stopped.args,$(EDITS)/victim_words_when_valid.args
	$(VARIANT) $(MUTANTS)/bad_over/mutant $(MUTANT_RTL)/sf_victim.sv \
	  tests/cases/victim_over_one_step.args,$(EDITS)/victim_release_while_stopped.args,$(EDITS)/victim_words_when_valid.args
	$(INVARIANT) --ports $(MUTANTS)/bad_over/victim sf_victim $(MUTANTS)/bad_over/original/files.f $(MUTANTS)/bad_over/mutant/files.f

mutant-proof-release-bad:
	$(VARIANT) $(MUTANTS)/bad_release/variant $(MUTANT_RTL)/sf_sweep.sv tests/cases/sweep_state_reset_lost.args
	$(PROPERTY) $(MUTANTS)/bad_release/proof sf_sweep $(MUTANTS)/bad_release/variant/files.f $(CHECKS)/sweep_release_check.sv

mutant-proof-stopped-bad:
	$(VARIANT) $(MUTANTS)/bad_stopped/variant $(MUTANT_RTL)/sf_slice.sv tests/cases/slice_allocation_always.args
	$(PROPERTY) $(RELEASE) $(MUTANTS)/bad_stopped/proof sf_slice $(MUTANTS)/bad_stopped/variant/files.f $(CHECKS)/victim_release_check.sv

# Top survivor 92: a victim taken from an invalid way also counts a loss for
# LD 11 when the way's LD field is 11. Victim selection is proved equal when
# an invalid victim's LD field is 0, which holds while every invalid entry
# in the SRAMs is all zeros (not proved here).
mutant-proof-top92:
	$(VARIANT) $(MUTANTS)/top92/original $(MUTANT_RTL)/sf_victim.sv $(EDITS)/victim_invalid_ld_zero.args
	$(VARIANT) $(MUTANTS)/top92/mutant $(MUTANT_RTL)/sf_victim.sv \
	  $(EDITS)/top92_loss_any_way.args,$(EDITS)/victim_invalid_ld_zero.args
	$(call run_mutant_proof,$(MUTANTS)/top92/victim,sf_victim,replace,$(MUTANTS)/top92/original/files.f,$(MUTANTS)/top92/mutant/files.f)

# Slice survivor 30: bank 1's write data holds its value through a clear and
# is zeroed in every cycle without a write. The tag path is proved equal with
# each SRAM's write data seen only while it writes, and a clear seen only
# after a cycle without BIST that cleared or gave bank 1 no write-back. That
# order is not proved here (mutant-proof-clear-order states what is).
mutant-proof-slice30:
	$(VARIANT) $(MUTANTS)/slice30/original $(MUTANT_RTL)/sf_tag.sv $(EDITS)/tag_clear_after_quiet.args \
	  $(MUTANT_RTL)/sf_sram.sv $(EDITS)/sram_data_when_written.args
	$(VARIANT) $(MUTANTS)/slice30/mutant $(MUTANT_RTL)/sf_tag.sv \
	  $(EDITS)/slice30_clear_data_kept.args,$(EDITS)/tag_clear_after_quiet.args \
	  $(MUTANT_RTL)/sf_sram.sv $(EDITS)/sram_data_when_written.args
	$(INVARIANT) --ports $(MUTANTS)/slice30/tag sf_tag $(MUTANTS)/slice30/original/files.f $(MUTANTS)/slice30/mutant/files.f

# The condition of survivor 30 in the slice. Each module's link is a property
# of its own, and the slice proof takes them as lemmas, with the rest of the
# slice cut. It assumes the sequencer's order at the slice ports: no request
# from a reset or a BIST start to the end of the next clear, a BIST start
# only in the cycle after idle, without requests in the two cycles before it,
# and a clear start only while closed and after any BIST is done. The
# sequencer is proved to give that order to slice 0, as the top clocks and
# resets it, with idle and done read through the clamp's AND gates. The
# request rule rests on the drain (the count of requests outstanding) and is
# not proved here, nor is the top's wiring of these ports. The tracker's
# replay lemma is false on the tracker alone, whose stage 4 is free there. In
# the slice, with the tracker and hash kept, it is proved by 1-induction
# together with the invariants that make it inductive: a replay in the hash
# or at stage 4 names a valid slot in flight, an offer names a valid ready
# slot, and the hash's spare count equals the free slots less the new
# requests ahead of the hold decision (pdr found no invariant in 1,200 s).
QUIET := --assume $(CHECKS)/hash_quiet_check.sv --assume $(CHECKS)/tag_quiet_check.sv \
  --assume $(CHECKS)/victim_write_check.sv --assume $(CHECKS)/tracker_replay_check.sv \
  --assume $(CHECKS)/bist_active_check.sv --assume $(CHECKS)/sweep_clear_start_check.sv --keep $(MUTANT_RTL)/sf_slice.sv
REPLAY := --keep $(MUTANT_RTL)/sf_slice.sv --keep $(MUTANT_RTL)/sf_tracker.sv --keep $(MUTANT_RTL)/sf_hash.sv \
  --also $(CHECKS)/slice_replay_check.sv

mutant-proof-clear-order:
	$(VARIANT) $(MUTANTS)/clear_order/plain
	$(PROPERTY) $(MUTANTS)/clear_order/hash sf_hash $(MUTANTS)/clear_order/plain/files.f $(CHECKS)/hash_quiet_check.sv
	$(PROPERTY) $(MUTANTS)/clear_order/tag sf_tag $(MUTANTS)/clear_order/plain/files.f $(CHECKS)/tag_quiet_check.sv
	$(PROPERTY) $(MUTANTS)/clear_order/write sf_victim $(MUTANTS)/clear_order/plain/files.f $(CHECKS)/victim_write_check.sv
	$(PROPERTY) $(MUTANTS)/clear_order/bist sf_bist $(MUTANTS)/clear_order/plain/files.f $(CHECKS)/bist_active_check.sv
	$(PROPERTY) $(MUTANTS)/clear_order/start sf_sweep $(MUTANTS)/clear_order/plain/files.f $(CHECKS)/sweep_clear_start_check.sv
	$(PROPERTY) $(QUIET) $(MUTANTS)/clear_order/slice sf_slice $(MUTANTS)/clear_order/plain/files.f \
	  $(CHECKS)/slice_clear_check.sv
	$(PROPERTY) $(MUTANTS)/clear_order/sequencer sf_seq $(MUTANTS)/clear_order/plain/files.f $(CHECKS)/seq_clear_check.sv
	$(PROPERTY) --induction 1 $(REPLAY) $(MUTANTS)/clear_order/replay sf_slice $(MUTANTS)/clear_order/plain/files.f \
	  $(CHECKS)/tracker_replay_check.sv

# Each must fail: hash busy without its replay register, tag path busy
# without its compare stage, a write-back while stalled, one replay slot
# left out of replay_empty, a spare slot given back by a held request,
# BIST's flush state kept through a reset, a clear state entered from a
# sweep, idle without the tag path, and a clear started before BIST is done
# (with the reset timer cut to 4 cycles, as for the bad sequencer above). The
# replay proofs' bad inputs run pdr, which finds a trace from power-up where
# 1-induction would only report a step that it could not prove.
mutant-proof-quiet-hash-bad:
	$(VARIANT) $(MUTANTS)/bad_quiet_hash/variant $(MUTANT_RTL)/sf_hash.sv tests/cases/hash_busy_without_replay.args
	$(PROPERTY) $(MUTANTS)/bad_quiet_hash/proof sf_hash $(MUTANTS)/bad_quiet_hash/variant/files.f $(CHECKS)/hash_quiet_check.sv

mutant-proof-quiet-tag-bad:
	$(VARIANT) $(MUTANTS)/bad_quiet_tag/variant $(MUTANT_RTL)/sf_tag.sv tests/cases/tag_busy_without_compare.args
	$(PROPERTY) $(MUTANTS)/bad_quiet_tag/proof sf_tag $(MUTANTS)/bad_quiet_tag/variant/files.f $(CHECKS)/tag_quiet_check.sv

mutant-proof-write-bad:
	$(VARIANT) $(MUTANTS)/bad_write/variant $(MUTANT_RTL)/sf_victim.sv tests/cases/victim_write_without_compare.args
	$(PROPERTY) $(MUTANTS)/bad_write/proof sf_victim $(MUTANTS)/bad_write/variant/files.f $(CHECKS)/victim_write_check.sv

mutant-proof-replay-bad:
	$(VARIANT) $(MUTANTS)/bad_replay/variant $(MUTANT_RTL)/sf_tracker.sv tests/cases/tracker_empty_one_slot_short.args
	$(PROPERTY) $(REPLAY) $(MUTANTS)/bad_replay/proof sf_slice $(MUTANTS)/bad_replay/variant/files.f \
	  $(CHECKS)/tracker_replay_check.sv

mutant-proof-spare-bad:
	$(VARIANT) $(MUTANTS)/bad_spare/variant $(MUTANT_RTL)/sf_hash.sv tests/cases/hash_spare_back_when_held.args
	$(PROPERTY) $(REPLAY) $(MUTANTS)/bad_spare/proof sf_slice $(MUTANTS)/bad_spare/variant/files.f \
	  $(CHECKS)/tracker_replay_check.sv

mutant-proof-bist-bad:
	$(VARIANT) $(MUTANTS)/bad_bist/variant $(MUTANT_RTL)/sf_bist.sv tests/cases/bist_flushing_reset_lost.args
	$(PROPERTY) $(MUTANTS)/bad_bist/proof sf_bist $(MUTANTS)/bad_bist/variant/files.f $(CHECKS)/bist_active_check.sv

mutant-proof-clear-start-bad:
	$(VARIANT) $(MUTANTS)/bad_clear_start/variant $(MUTANT_RTL)/sf_sweep.sv tests/cases/sweep_clear_from_sweep.args
	$(PROPERTY) $(MUTANTS)/bad_clear_start/proof sf_sweep $(MUTANTS)/bad_clear_start/variant/files.f \
	  $(CHECKS)/sweep_clear_start_check.sv

mutant-proof-quiet-bad:
	$(VARIANT) $(MUTANTS)/bad_quiet/variant $(MUTANT_RTL)/sf_slice.sv tests/cases/slice_idle_without_tag.args
	$(PROPERTY) $(QUIET) $(MUTANTS)/bad_quiet/proof sf_slice $(MUTANTS)/bad_quiet/variant/files.f \
	  $(CHECKS)/slice_clear_check.sv

mutant-proof-clear-sequencer-bad:
	$(VARIANT) $(MUTANTS)/bad_clear_sequencer/variant $(MUTANT_RTL)/sf_seq.sv tests/cases/seq_clear_before_bist_done.args
	$(PROPERTY) $(MUTANTS)/bad_clear_sequencer/proof sf_seq $(MUTANTS)/bad_clear_sequencer/variant/files.f \
	  $(CHECKS)/seq_clear_check.sv

# Slice survivor 93: the output stage reports itself not busy while results
# wait in it. The slice is proved equal, with the rest of the slice cut, when
# idle is seen only if no result waited in the output stage a cycle before.
# That the top reads idle only then is not proved here.
mutant-proof-slice93:
	$(VARIANT) $(MUTANTS)/slice93/original $(MUTANT_RTL)/sf_slice.sv $(EDITS)/slice_idle_without_results.args
	$(VARIANT) $(MUTANTS)/slice93/mutant $(MUTANT_RTL)/sf_slice.sv $(EDITS)/slice_idle_without_results.args \
	  $(MUTANT_RTL)/sf_out.sv $(EDITS)/slice93_busy_without_pending.args
	$(INVARIANT) --ports --keep $(MUTANT_RTL)/sf_out.sv $(MUTANTS)/slice93/slice sf_slice \
	  $(MUTANTS)/slice93/original/files.f $(MUTANTS)/slice93/mutant/files.f

# Top survivor 93 clears the steps in another order. No port shows the order,
# so the clear itself is checked instead: every step (row and SRAM) is written
# at most once in a clear, and exactly once in a clear that runs to its end.
# The claims hold for the design and for the mutant, so they kill nothing.
# Each checker states its design's order as a lemma, under which k-induction
# proves the claims (pdr alone found no invariant in 600 s).
mutant-proof-top93:
	$(VARIANT) $(MUTANTS)/top93/plain
	$(VARIANT) $(MUTANTS)/top93/mutant $(MUTANT_RTL)/sf_sweep.sv $(EDITS)/top93_clear_step_inverted.args
	$(PROPERTY) --induction 12 $(MUTANTS)/top93/clear sf_sweep $(MUTANTS)/top93/plain/files.f \
	  $(CHECKS)/sweep_clear_check.sv
	$(PROPERTY) --induction 12 $(MUTANTS)/top93/clear_mutant sf_sweep $(MUTANTS)/top93/mutant/files.f \
	  $(EDITS)/sweep_clear_mutant_check.sv

# Each must fail: a gain counted for LD 11 when it replaces its own line, the
# clear's data of bank 1 held without the zeroing, the output stage not busy
# while a BISnp waits in its output register, and a clear of one bank only.
mutant-proof-loss-bad:
	$(VARIANT) $(MUTANTS)/bad_loss/original $(MUTANT_RTL)/sf_victim.sv $(EDITS)/victim_invalid_ld_zero.args
	$(VARIANT) $(MUTANTS)/bad_loss/mutant $(MUTANT_RTL)/sf_victim.sv \
	  tests/cases/victim_gain_own.args,$(EDITS)/victim_invalid_ld_zero.args
	$(call run_mutant_proof,$(MUTANTS)/bad_loss/victim,sf_victim,replace,$(MUTANTS)/bad_loss/original/files.f,$(MUTANTS)/bad_loss/mutant/files.f)

mutant-proof-clear-data-bad:
	$(VARIANT) $(MUTANTS)/bad_clear_data/original $(MUTANT_RTL)/sf_tag.sv $(EDITS)/tag_clear_after_quiet.args \
	  $(MUTANT_RTL)/sf_sram.sv $(EDITS)/sram_data_when_written.args
	$(VARIANT) $(MUTANTS)/bad_clear_data/mutant $(MUTANT_RTL)/sf_tag.sv \
	  tests/cases/tag_clear_data_held.args,$(EDITS)/tag_clear_after_quiet.args \
	  $(MUTANT_RTL)/sf_sram.sv $(EDITS)/sram_data_when_written.args
	$(INVARIANT) --ports $(MUTANTS)/bad_clear_data/tag sf_tag \
	  $(MUTANTS)/bad_clear_data/original/files.f $(MUTANTS)/bad_clear_data/mutant/files.f

mutant-proof-idle-bad:
	$(VARIANT) $(MUTANTS)/bad_idle/original $(MUTANT_RTL)/sf_slice.sv $(EDITS)/slice_idle_without_results.args
	$(VARIANT) $(MUTANTS)/bad_idle/mutant $(MUTANT_RTL)/sf_slice.sv $(EDITS)/slice_idle_without_results.args \
	  $(MUTANT_RTL)/sf_out.sv tests/cases/out_busy_without_bisnp.args
	$(INVARIANT) --ports --keep $(MUTANT_RTL)/sf_out.sv $(MUTANTS)/bad_idle/slice sf_slice \
	  $(MUTANTS)/bad_idle/original/files.f $(MUTANTS)/bad_idle/mutant/files.f

mutant-proof-clear-steps-bad:
	$(VARIANT) $(MUTANTS)/bad_clear_steps/variant $(MUTANT_RTL)/sf_sweep.sv tests/cases/sweep_clear_one_bank.args
	$(PROPERTY) --induction 12 $(MUTANTS)/bad_clear_steps/proof sf_sweep \
	  $(MUTANTS)/bad_clear_steps/variant/files.f $(CHECKS)/sweep_clear_check.sv
