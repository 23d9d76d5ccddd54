# Release 1.1: a functional ECO on release 1.0's routed databases.
# The patches in eco/ are applied to copies of rtl/, tb/ and tests/ under build/eco/src; the
# patched RTL is synthesized as release 1.0's was; the routed netlist of each level is compared
# with that synthesis (flow/eco/netlist_diff.py) and the change is made on the routed database,
# step by step (flow/eco_layout.mk). rtl/, tb/, tests/ and release 1.0's stages stay as they are.
.PHONY: eco-src eco-synth eco-slice eco-top eco

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/tests.patch
ECO_SLICE := $(ECO)/sf_slice
ECO_TOP := $(ECO)/sf_top
ECO_SLICE_RTL = $(ECO_SRC)/rtl/sf_pkg.sv $(filter-out $(ECO_SRC)/rtl/sf_pkg.sv,$(patsubst %,$(ECO_SRC)/%,$(wildcard rtl/*.sv)))

eco-src: $(ECO_SRC)/files
eco-synth: $(ECO_SLICE)/synth/synth.v $(ECO_TOP)/synth/synth.v

# copies of the sources with the patches applied; each patch must apply cleanly
$(ECO)/src.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(shell find tb tests -type f | sort) $(ECO_PATCHES),)

$(ECO_SRC)/files: $(ECO)/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(abspath $(ECO_PATCHES)); do \
	  git apply --whitespace=nowarn $$patch || exit 1; \
	done
	@cd $(ECO_SRC) && find rtl tb tests -type f | sort > files

# synthesis of the patched RTL, with release 1.0's script, settings and libraries
define eco_slice_synth_env
$(1): export DESIGN := sf_slice
$(1): export LEVEL := slice
$(1): export RESULTS := $(ECO_SLICE)
$(1): export SDC_FILE := $(SLICE_SDC)
$(1): export MACRO_LEFS := $(SRAM_LEF)
$(1): export MACRO_LIB_FILES := $(SRAM_LIB)
$(1): export LIB_FILES := $(SS_LIBS)
$(1): export THREADS := $(THREADS)
$(1): export PNR_DONT_USE := $(PNR_DONT_USE)
$(1): export EQUIV_RESET := rst_n:0
endef
$(eval $(call eco_slice_synth_env,$(ECO_SLICE)/synth/synth.v))

$(ECO_SLICE)/synth.stamp: $(ECO_SRC)/files FORCE
	$(call stamp,$(ECO_SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(VTS) $(DONT_USE))

$(ECO_SLICE)/synth/synth.v: export SYNTH_DIR := $(ECO_SLICE)/synth
$(ECO_SLICE)/synth/synth.v: export LEF_FILES := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)
$(ECO_SLICE)/synth/synth.v: export DONT_USE := $(DONT_USE)
$(ECO_SLICE)/synth/synth.v: export SDC_READ_DIR := /opt/signoff
$(ECO_SLICE)/synth/synth.v: $(ECO_SLICE)/synth.stamp
	@mkdir -p $(@D) $(ECO_SLICE)/logs
	$(call snapshot_rtl,$(ECO_SLICE_RTL),$(@D)/rtl)
	RTL_FILES="$$(cat $(@D)/rtl/files)" $(call run_synth,$(ECO_SLICE)/logs/1_synth.log)
	@$(call synth_summary,$(ECO_SLICE)/logs/1_synth.log)

# the top's synthesis reads the slice's placed abstract, as release 1.0's did; the ECO keeps
# the slice's ports
ECO_TOP_RTL = $(ECO_SLICE_RTL)
define eco_top_synth_env
$(1): export DESIGN := sf_top
$(1): export LEVEL := top
$(1): export RESULTS := $(ECO_TOP)
$(1): export RTL_FILES = $(ECO_TOP_RTL)
$(1): export SDC_FILE := $(TOP_SDC)
$(1): export BLACKBOXES := sf_slice
$(1): export MACRO_LIB_FILES = $(SLICE)/abstract/sf_slice_ss.lib
$(1): export LIB_FILES = $(SS_LIBS)
$(1): export THREADS := $(TOP_THREADS)
endef
$(eval $(call eco_top_synth_env,$(ECO_TOP)/synth/synth.v))

$(ECO_TOP)/synth.stamp: $(ECO_SRC)/files $(SLICE)/abstract/sf_slice_ss.lib $(SLICE)/abstract/sf_slice.lef FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC) $(SLICE)/abstract/sf_slice_ss.lib $(SYNTH_SCRIPT) tools/tools.mk,$(VTS) $(DONT_USE))

$(ECO_TOP)/synth/synth.v: export SYNTH_DIR := $(ECO_TOP)/synth
$(ECO_TOP)/synth/synth.v: export LEF_FILES = $(TECH_LEF) $(SC_LEFS) $(SLICE)/abstract/sf_slice.lef
$(ECO_TOP)/synth/synth.v: export SDC_READ_DIR := /opt/signoff
$(ECO_TOP)/synth/synth.v: $(ECO_TOP)/synth.stamp
	@mkdir -p $(@D) $(ECO_TOP)/logs
	$(call snapshot_rtl,$(ECO_TOP_RTL),$(@D)/rtl)
	RTL_FILES="$$(cat $(@D)/rtl/files)" DONT_USE='$(filter-out DFFASRHQNx1%,$(DONT_USE))' $(call run_synth,$(ECO_TOP)/logs/1_synth.log)
	@$(call synth_summary,$(ECO_TOP)/logs/1_synth.log)

-include flow/eco_layout.mk

# comparison of release 1.0's routed netlists with the ECO synthesis, and the patch that
# the layout applies; --check applies the patch in memory and simulates it again
.PHONY: eco-diff eco-diff-bad
ECO_DIFF_SCRIPTS := flow/eco/netlist.py flow/eco/netlist_diff.py
ECO_SLICE_DIFF_VIEWS = $(SS_LIBS) $(SRAM_LIB) --lef $(SRAM_LEF)
ECO_TOP_DIFF_VIEWS = $(SS_LIBS) $(SLICE)/abstract_final/sf_slice_ss.lib --lef $(SLICE)/abstract_final/sf_slice.lef
ECO_SLICE_DIFF = python3 flow/eco/netlist_diff.py --level sf_slice --old $(SLICE)/final/sf_slice.def \
  --new $(ECO_SLICE)/synth/synth.v --liberty $(ECO_SLICE_DIFF_VIEWS)
# The top's comparison takes eight times the patterns: with the slice's 4,096, two nets of the
# arbiter that differ only where a dozen inputs take one set of values were paired, and the
# layout failed its equivalence proof (run r54).
ECO_TOP_DIFF = python3 flow/eco/netlist_diff.py --level sf_top --old $(TOP)/final/sf_top.def \
  --new $(ECO_TOP)/synth/synth.v --liberty $(ECO_TOP_DIFF_VIEWS) --chunk $(ECO_TOP_DIFF_CHUNK)
ECO_TOP_DIFF_CHUNK := 2048

eco-diff: $(ECO_SLICE)/diff/patch.json $(ECO_TOP)/diff/patch.json

$(ECO_SLICE)/diff.stamp: $(SLICE)/final/sf_slice.def $(ECO_SLICE)/synth/synth.v FORCE
	$(call stamp,$(SLICE)/final/sf_slice.def $(ECO_SLICE)/synth/synth.v $(SS_LIBS) $(SRAM_LIB) $(SRAM_LEF) $(ECO_DIFF_SCRIPTS),)

$(ECO_SLICE)/diff/patch.json: $(ECO_SLICE)/diff.stamp
	@mkdir -p $(@D)
	$(ECO_SLICE_DIFF) --patch $@ --report $(@D)/report.txt --check

$(ECO_TOP)/diff.stamp: $(TOP)/final/sf_top.def $(ECO_TOP)/synth/synth.v FORCE
	$(call stamp,$(TOP)/final/sf_top.def $(ECO_TOP)/synth/synth.v $(SS_LIBS) $(SLICE)/abstract_final/sf_slice_ss.lib \
	  $(SLICE)/abstract_final/sf_slice.lef $(ECO_DIFF_SCRIPTS),$(ECO_TOP_DIFF_CHUNK))

$(ECO_TOP)/diff/patch.json: $(ECO_TOP)/diff.stamp
	@mkdir -p $(@D)
	$(ECO_TOP_DIFF) --patch $@ --report $(@D)/report.txt --check

# must fail: the slice patch with one input of an added cell moved to another net
ECO_BAD_PATCH := $(BUILD)/cases/eco_patch_moved_pin/patch.json

eco-diff-bad: $(ECO_SLICE)/diff/patch.json
	@mkdir -p $(dir $(ECO_BAD_PATCH))
	python3 tests/cases/eco_patch_moved_pin.py $< $(ECO_BAD_PATCH)
	$(ECO_SLICE_DIFF) --check-patch $(ECO_BAD_PATCH)

# equivalence of each ECO netlist with the patched RTL, through its synthesis
.PHONY: eco-equiv-slice eco-equiv-top
$(eval $(call eco_slice_synth_env,eco-equiv-slice))
eco-equiv-slice: $(ECO_SLICE)/final/sf_slice.v
	$(call run_equiv,$<,$(ECO_SLICE)/equiv_final)

# The reference leaves the slices as blocks, as the top's synthesis did.
$(eval $(call eco_top_synth_env,eco-equiv-top))
eco-equiv-top: export EQUIV_CLOCKS := clk_core clk_pm
eco-equiv-top: export EQUIV_RESET := rst_core_n:0
eco-equiv-top: export EQUIV_RTL_FILES = $(filter-out %/sf_slice.sv,$(shell cat $(ECO_TOP)/synth/rtl/files))
eco-equiv-top: $(ECO_TOP)/final/sf_top.v
	MACRO_LIB_FILES=$$(realpath $(SLICE)/abstract/sf_slice_ss.lib) $(call run_equiv,$<,$(ECO_TOP)/equiv_final)

# hand-off views of release 1.1
include flow/eco_handoff.mk
