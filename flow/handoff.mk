# hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, SPEF, SDC by mode, UPF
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

handoff: slice-final top-final top-abstract-final $(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)
	@mkdir -p $(HANDOFF)/sf_slice $(HANDOFF)/sf_top
	cp $(SLICE)/final/sf_slice.gds $(SLICE)/final/sf_slice.v $(HANDOFF)/sf_slice/
	cp $(SLICE)/6_final.spef $(HANDOFF)/sf_slice/sf_slice.spef
	cp $(SLICE)/abstract_final/sf_slice.lef $(foreach corner,ss tt ff,$(SLICE)/abstract_final/sf_slice_$(corner).lib) $(HANDOFF)/sf_slice/
	cp power/sf_slice.upf $(HANDOFF)/sf_slice/
	cp $(TOP)/final/sf_top.gds $(TOP)/final/sf_top.v $(HANDOFF)/sf_top/
	cp $(TOP)/6_final.spef $(HANDOFF)/sf_top/sf_top.spef
	cp $(TOP_ABSTRACT)/sf_top.lef $(foreach corner,ss tt ff,$(TOP_ABSTRACT)/sf_top_$(corner).lib) $(HANDOFF)/sf_top/
	cp power/sf_top.upf $(HANDOFF)/sf_top/
	cd $(HANDOFF) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS
	@echo "hand-off views in $(HANDOFF):" && cd $(HANDOFF) && ls -l sf_slice sf_top
