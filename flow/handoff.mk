# hand-off views of both levels: GDS, LEF, Liberty at each corner, routed and synthesized netlists,
# SPEF, SDC by mode, UPF, and a manifest of them
.PHONY: handoff top-abstract-final

HANDOFF := $(BUILD)/handoff
SLICE_MODES := func shift bist
TOP_MODES := func slices_off shift bist

# the top's own abstract, each corner in a session of its own, with the slices' view of that corner
# Its LEF is open over the pins, and on M6 over the M4 pins as well.
TOP_ABSTRACT := $(TOP)/abstract_final
TOP_OPEN_ALSO := M4=M6
top-abstract-final: $(foreach corner,ss tt ff,$(TOP_ABSTRACT)/sf_top_$(corner).lib) $(TOP_ABSTRACT)/sf_top.lef

$(TOP)/abstract_final.stamp: $(TOP)/6_final.odb $(TOP)/6_final.spef FORCE
	$(call stamp,$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_SDC) $(TOP_SLICE_LEF) $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/sf_slice_$(corner).lib) $(TECH_LEF) flow/backend/abstract.tcl flow/backend/open_pins.tcl flow/common/load.tcl,$(VTS) $(TOP_OPEN_ALSO))

define top_abstract_env
$(1): export DESIGN := sf_top
$(1): export RESULTS := $(TOP)
$(1): export SDC_FILE := $(TOP_SDC)
$(1): export MACRO_LEFS := $(TOP_SLICE_LEF)
$(1): export PNR_DONT_USE := $(PNR_DONT_USE)
$(1): export THREADS := $(TOP_THREADS)
endef
$(foreach corner,ss tt ff,$(eval $(call top_abstract_env,$(TOP_ABSTRACT)/sf_top_$(corner).lib)))
$(eval $(call top_abstract_env,$(TOP_ABSTRACT)/sf_top.lef))

$(TOP_ABSTRACT)/sf_top_ss.lib $(TOP_ABSTRACT)/sf_top.lef &: export CORNER := ss
$(TOP_ABSTRACT)/sf_top_ss.lib $(TOP_ABSTRACT)/sf_top.lef &: export ABSTRACT_OPEN_ALSO := $(TOP_OPEN_ALSO)
$(TOP_ABSTRACT)/sf_top_ss.lib $(TOP_ABSTRACT)/sf_top.lef &: export LIB_FILES := $(SS_LIBS)
$(TOP_ABSTRACT)/sf_top_ss.lib $(TOP_ABSTRACT)/sf_top.lef &: export MACRO_LIB_FILES := $(TOP_SLICE_VIEWS)/sf_slice_ss.lib
$(TOP_ABSTRACT)/sf_top_ss.lib $(TOP_ABSTRACT)/sf_top.lef &: $(TOP)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(TOP)/logs/7_abstract_ss.log)

$(TOP_ABSTRACT)/sf_top_tt.lib: export CORNER := tt
$(TOP_ABSTRACT)/sf_top_tt.lib: export LIB_FILES := $(TT_LIBS)
$(TOP_ABSTRACT)/sf_top_tt.lib: export MACRO_LIB_FILES := $(TOP_SLICE_VIEWS)/sf_slice_tt.lib
$(TOP_ABSTRACT)/sf_top_tt.lib: $(TOP)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(TOP)/logs/7_abstract_tt.log)

$(TOP_ABSTRACT)/sf_top_ff.lib: export CORNER := ff
$(TOP_ABSTRACT)/sf_top_ff.lib: export LIB_FILES := $(FF_LIBS)
$(TOP_ABSTRACT)/sf_top_ff.lib: export MACRO_LIB_FILES := $(TOP_SLICE_VIEWS)/sf_slice_ff.lib
$(TOP_ABSTRACT)/sf_top_ff.lib: $(TOP)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(TOP)/logs/7_abstract_ff.log)

# sign-off constraints of each mode, written by the timer on the routed layout
define mode_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export DESIGN := $(1)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export RESULTS := $(3)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export LIB_FILES := $(SS_LIBS)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export MACRO_LEFS := $(4)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export MACRO_LIB_FILES := $(5)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export PNR_DONT_USE := $(PNR_DONT_USE)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export MODE_SDC := constraints/modes/$(1)_$(2).sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export OUT_SDC := $(HANDOFF)/$(1)/$(1)_$(2).sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(3)/6_final.odb $(3)/6_final.spef constraints/modes/$(1)_$(2).sdc flow/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	$$(call run_pnr,flow/handoff/write_sdc.tcl,$(3)/logs/8_sdc_$(2).log)
endef
$(foreach mode,$(SLICE_MODES),$(eval $(call mode_sdc,sf_slice,$(mode),$(SLICE),$(SRAM_LEF),$(SRAM_LIB))))
$(foreach mode,$(TOP_MODES),$(eval $(call mode_sdc,sf_top,$(mode),$(TOP),$(TOP_SLICE_LEF),$(TOP_SLICE_VIEWS)/sf_slice_ss.lib)))

SLICE_HANDOFF_SDC := $(foreach mode,$(SLICE_MODES),$(HANDOFF)/sf_slice/sf_slice_$(mode).sdc)
TOP_HANDOFF_SDC := $(foreach mode,$(TOP_MODES),$(HANDOFF)/sf_top/sf_top_$(mode).sdc)

# a name for the run that the views belong to, such as the sign-off run, kept in the manifest
HANDOFF_RUN ?= unnamed

handoff: slice-final top-final top-abstract-final $(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
	@mkdir -p $(HANDOFF)/sf_slice $(HANDOFF)/sf_top
	cp $(SLICE)/final/sf_slice.gds $(SLICE)/final/sf_slice.v $(HANDOFF)/sf_slice/
	cp $(SLICE)/synth/synth.v $(HANDOFF)/sf_slice/sf_slice_synth.v
	cp $(SLICE)/6_final.spef $(HANDOFF)/sf_slice/sf_slice.spef
	cp $(SLICE)/abstract_final/sf_slice.lef $(foreach corner,ss tt ff,$(SLICE)/abstract_final/sf_slice_$(corner).lib) $(HANDOFF)/sf_slice/
	cp power/sf_slice.upf $(HANDOFF)/sf_slice/
	cp $(TOP)/final/sf_top.gds $(TOP)/final/sf_top.v $(HANDOFF)/sf_top/
	cp $(TOP)/synth/synth.v $(HANDOFF)/sf_top/sf_top_synth.v
	cp $(TOP)/6_final.spef $(HANDOFF)/sf_top/sf_top.spef
	cp $(TOP_ABSTRACT)/sf_top.lef $(foreach corner,ss tt ff,$(TOP_ABSTRACT)/sf_top_$(corner).lib) $(HANDOFF)/sf_top/
	cp power/sf_top.upf $(HANDOFF)/sf_top/
	python3 scripts/handoff_manifest.py $(HANDOFF) --run '$(HANDOFF_RUN)'
	@echo "hand-off views in $(HANDOFF):" && cd $(HANDOFF) && ls -l sf_slice sf_top

# The shipped views read back as integration reads them, each in a session of its own: the LEF
# with only the kit's LEFs, each Liberty alone, the GDS in KLayout. Their pins and ports are
# compared with the netlists, each abstract is routed to alone, and the slice master in the top's
# routed database is compared with the shipped slice LEF.
.PHONY: handoff-check handoff-check-views handoff-check-access handoff-check-gds handoff-check-bad
HANDOFF_IN ?= $(HANDOFF)
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_LEVELS := sf_slice sf_top
HANDOFF_TOP_DB ?= $(TOP)/6_final.odb
HANDOFF_SLICE_LEF ?= $(TOP_SLICE_LEF)
HANDOFF_TOP_STAMP ?= $(TOP)/floorplan.stamp

handoff-check: handoff-check-views handoff-check-access handoff-check-gds

handoff-check-views:
	@rm -rf $(HANDOFF_CHECK)/views && mkdir -p $(HANDOFF_CHECK)/views
	@for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_CHECK)/views/$$level; \
	  export DESIGN=$$level VIEW_LEF=$(HANDOFF_IN)/$$level/$$level.lef OUT=$(HANDOFF_CHECK)/views/$$level/lef.tsv; \
	  $(call run_pnr,flow/handoff/read_lef.tcl,$(HANDOFF_CHECK)/views/$$level/lef.log) || exit 1; \
	  grep '^lef: ' $(HANDOFF_CHECK)/views/$$level/lef.log; \
	  for corner in ss tt ff; do \
	    export VIEW_LIB=$(HANDOFF_IN)/$$level/$${level}_$$corner.lib OUT=$(HANDOFF_CHECK)/views/$$level/lib_$$corner.tsv; \
	    $(call run_pnr,flow/handoff/read_liberty.tcl,$(HANDOFF_CHECK)/views/$$level/lib_$$corner.log) || exit 1; \
	    grep '^liberty: ' $(HANDOFF_CHECK)/views/$$level/lib_$$corner.log; \
	  done; \
	done
	@export DESIGN=sf_slice ROUTED_DB=$(HANDOFF_TOP_DB) OUT=$(HANDOFF_CHECK)/views/routed_sf_slice.tsv; \
	  $(call run_pnr,flow/handoff/routed_master.tcl,$(HANDOFF_CHECK)/views/routed.log) || exit 1; \
	  grep '^routed: ' $(HANDOFF_CHECK)/views/routed.log
	python3 scripts/handoff_views.py --handoff $(HANDOFF_IN) --dumps $(HANDOFF_CHECK)/views \
	  --built-lef $(HANDOFF_SLICE_LEF) --top-stamp $(HANDOFF_TOP_STAMP)

# each abstract alone in a small die, the slice in both of its orientations in the top
HANDOFF_ACCESS := sf_slice:R0 sf_slice:MX sf_top:R0

handoff-check-access:
	@rm -rf $(HANDOFF_CHECK)/access
	@failed=0; for run in $(HANDOFF_ACCESS); do \
	  level=$${run%:*}; orient=$${run#*:}; folder=$(HANDOFF_CHECK)/access/$${level}_$$orient; \
	  mkdir -p $$folder; \
	  export DESIGN=$$level ORIENT=$$orient VIEW_LEF=$(HANDOFF_IN)/$$level/$$level.lef OUT_DIR=$$folder; \
	  $(call run_pnr,flow/handoff/pin_access.tcl,$$folder/access.log) || failed=1; \
	  grep '^access: ' $$folder/access.log; \
	done; exit $$failed

handoff-check-gds: handoff-check-views
	$(PYTHON_EXE) scripts/handoff_gds.py --handoff $(HANDOFF_IN) --dumps $(HANDOFF_CHECK)/views \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt

# Must fail: a copy of the hand-off, as links, whose slice LEF has lost one pin, with its lists
# written anew so that only the pins disagree.
HANDOFF_BAD := $(BUILD)/cases/handoff_drop_pin/handoff

handoff-check-bad:
	@rm -rf $(dir $(HANDOFF_BAD)) && mkdir -p $(HANDOFF_BAD)
	cp -rs $(abspath $(HANDOFF))/sf_slice $(abspath $(HANDOFF))/sf_top $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/sf_slice/sf_slice.lef
	sed -f tests/cases/lef_drop_pin.sed $(HANDOFF)/sf_slice/sf_slice.lef > $(HANDOFF_BAD)/sf_slice/sf_slice.lef
	@test $$(grep -c '^  PIN ' $(HANDOFF_BAD)/sf_slice/sf_slice.lef) -eq $$(( $$(grep -c '^  PIN ' $(HANDOFF)/sf_slice/sf_slice.lef) - 1 )) \
	  || (echo "the edit must take out exactly one pin"; exit 1)
	python3 scripts/handoff_manifest.py $(HANDOFF_BAD) --run '$(HANDOFF_RUN)'
	$(MAKE) --no-print-directory handoff-check-views HANDOFF_IN=$(HANDOFF_BAD) HANDOFF_CHECK=$(dir $(HANDOFF_BAD))check
