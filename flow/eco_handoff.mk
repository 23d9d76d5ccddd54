# hand-off views of release 1.1, a set of their own beside release 1.0's
.PHONY: handoff-eco eco-top-abstract

ECO_HANDOFF := $(ECO)/handoff
ECO_TOP_ABSTRACT := $(ECO_TOP)/abstract_final
ECO_HANDOFF_RUN ?= unnamed

# the ECO top's own abstract, each corner in a session of its own, with the ECO slice's view of that corner
eco-top-abstract: $(foreach corner,ss tt ff,$(ECO_TOP_ABSTRACT)/sf_top_$(corner).lib) $(ECO_TOP_ABSTRACT)/sf_top.lef

$(ECO_TOP)/abstract_final.stamp: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef FORCE
	$(call stamp,$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef $(TOP_SDC) $(ECO_SLICE_LEF) $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/sf_slice_$(corner).lib) $(TECH_LEF) flow/backend/abstract.tcl flow/backend/open_pins.tcl flow/common/load.tcl,$(VTS) $(TOP_OPEN_ALSO))

define eco_top_abstract_env
$(1): export DESIGN := sf_top
$(1): export RESULTS := $(ECO_TOP)
$(1): export SDC_FILE := $(TOP_SDC)
$(1): export MACRO_LEFS := $(ECO_SLICE_LEF)
$(1): export PNR_DONT_USE := $(PNR_DONT_USE)
$(1): export THREADS := $(TOP_THREADS)
endef
$(foreach corner,ss tt ff,$(eval $(call eco_top_abstract_env,$(ECO_TOP_ABSTRACT)/sf_top_$(corner).lib)))
$(eval $(call eco_top_abstract_env,$(ECO_TOP_ABSTRACT)/sf_top.lef))

$(ECO_TOP_ABSTRACT)/sf_top_ss.lib $(ECO_TOP_ABSTRACT)/sf_top.lef &: export CORNER := ss
$(ECO_TOP_ABSTRACT)/sf_top_ss.lib $(ECO_TOP_ABSTRACT)/sf_top.lef &: export ABSTRACT_OPEN_ALSO := $(TOP_OPEN_ALSO)
$(ECO_TOP_ABSTRACT)/sf_top_ss.lib $(ECO_TOP_ABSTRACT)/sf_top.lef &: export LIB_FILES := $(SS_LIBS)
$(ECO_TOP_ABSTRACT)/sf_top_ss.lib $(ECO_TOP_ABSTRACT)/sf_top.lef &: export MACRO_LIB_FILES := $(ECO_SLICE_VIEWS)/sf_slice_ss.lib
$(ECO_TOP_ABSTRACT)/sf_top_ss.lib $(ECO_TOP_ABSTRACT)/sf_top.lef &: $(ECO_TOP)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(ECO_TOP)/logs/7_abstract_ss.log)

$(ECO_TOP_ABSTRACT)/sf_top_tt.lib: export CORNER := tt
$(ECO_TOP_ABSTRACT)/sf_top_tt.lib: export LIB_FILES := $(TT_LIBS)
$(ECO_TOP_ABSTRACT)/sf_top_tt.lib: export MACRO_LIB_FILES := $(ECO_SLICE_VIEWS)/sf_slice_tt.lib
$(ECO_TOP_ABSTRACT)/sf_top_tt.lib: $(ECO_TOP)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(ECO_TOP)/logs/7_abstract_tt.log)

$(ECO_TOP_ABSTRACT)/sf_top_ff.lib: export CORNER := ff
$(ECO_TOP_ABSTRACT)/sf_top_ff.lib: export LIB_FILES := $(FF_LIBS)
$(ECO_TOP_ABSTRACT)/sf_top_ff.lib: export MACRO_LIB_FILES := $(ECO_SLICE_VIEWS)/sf_slice_ff.lib
$(ECO_TOP_ABSTRACT)/sf_top_ff.lib: $(ECO_TOP)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(ECO_TOP)/logs/7_abstract_ff.log)

# sign-off constraints of each mode, written by the timer on the ECO's routed layouts
define eco_mode_sdc
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export DESIGN := $(1)
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export RESULTS := $(3)
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export LIB_FILES := $(SS_LIBS)
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export MACRO_LEFS := $(4)
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export MACRO_LIB_FILES := $(5)
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export PNR_DONT_USE := $(PNR_DONT_USE)
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export MODE_SDC := constraints/modes/$(1)_$(2).sdc
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: export OUT_SDC := $(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc
$(ECO_HANDOFF)/$(1)/$(1)_$(2).sdc: $(3)/6_final.odb $(3)/6_final.spef constraints/modes/$(1)_$(2).sdc flow/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	$$(call run_pnr,flow/handoff/write_sdc.tcl,$(3)/logs/8_sdc_$(2).log)
endef
$(foreach mode,$(SLICE_MODES),$(eval $(call eco_mode_sdc,sf_slice,$(mode),$(ECO_SLICE),$(SRAM_LEF),$(SRAM_LIB))))
$(foreach mode,$(TOP_MODES),$(eval $(call eco_mode_sdc,sf_top,$(mode),$(ECO_TOP),$(ECO_SLICE_LEF),$(ECO_SLICE_VIEWS)/sf_slice_ss.lib)))

ECO_HANDOFF_SDC := $(foreach mode,$(SLICE_MODES),$(ECO_HANDOFF)/sf_slice/sf_slice_$(mode).sdc) \
  $(foreach mode,$(TOP_MODES),$(ECO_HANDOFF)/sf_top/sf_top_$(mode).sdc)

handoff-eco: eco-slice eco-top eco-top-abstract $(ECO_HANDOFF_SDC)
	@mkdir -p $(ECO_HANDOFF)/sf_slice $(ECO_HANDOFF)/sf_top
	cp $(ECO_SLICE)/final/sf_slice.gds $(ECO_SLICE)/final/sf_slice.v $(ECO_HANDOFF)/sf_slice/
	cp $(ECO_SLICE)/synth/synth.v $(ECO_HANDOFF)/sf_slice/sf_slice_synth.v
	cp $(ECO_SLICE)/6_final.spef $(ECO_HANDOFF)/sf_slice/sf_slice.spef
	cp $(ECO_SLICE_LEF) $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/sf_slice_$(corner).lib) $(ECO_HANDOFF)/sf_slice/
	cp power/sf_slice.upf $(ECO_HANDOFF)/sf_slice/
	cp $(ECO_TOP)/final/sf_top.gds $(ECO_TOP)/final/sf_top.v $(ECO_HANDOFF)/sf_top/
	cp $(ECO_TOP)/synth/synth.v $(ECO_HANDOFF)/sf_top/sf_top_synth.v
	cp $(ECO_TOP)/6_final.spef $(ECO_HANDOFF)/sf_top/sf_top.spef
	cp $(ECO_TOP_ABSTRACT)/sf_top.lef $(foreach corner,ss tt ff,$(ECO_TOP_ABSTRACT)/sf_top_$(corner).lib) $(ECO_HANDOFF)/sf_top/
	cp power/sf_top.upf $(ECO_HANDOFF)/sf_top/
	python3 scripts/handoff_manifest.py $(ECO_HANDOFF) --run '$(ECO_HANDOFF_RUN)'
	@echo "hand-off views of release 1.1 in $(ECO_HANDOFF):" && cd $(ECO_HANDOFF) && ls -l sf_slice sf_top

# the release 1.1 set read back as integration reads it, with the ECO top's routed database
.PHONY: handoff-check-eco
handoff-check-eco:
	$(MAKE) handoff-check HANDOFF_IN=$(ECO_HANDOFF) HANDOFF_CHECK=$(ECO)/handoff_check \
	  HANDOFF_TOP_DB=$(ECO_TOP)/6_final.odb HANDOFF_SLICE_LEF=$(ECO_SLICE_LEF) HANDOFF_TOP_STAMP=$(ECO_TOP)/edit.stamp
