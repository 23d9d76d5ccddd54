BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.DEFAULT_GOAL := ci

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-picture ci-flow equiv-slice FORCE
.DELETE_ON_ERROR:

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# the kit's weak cells, flops without a scan twin and latches stay out;
# synthesis also leaves scan flops and clock gates to the layout
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* ICG*
DONT_USE := $(PNR_DONT_USE) SDF*

# the RTL that a synthesis read is kept beside its netlist, so that the
# equivalence check proves it against that text even if rtl/ moves on
define snapshot_rtl
	@rm -rf $(2) && mkdir -p $(2)
	@cp $(1) $(2)/
	@for file in $(notdir $(1)); do echo $(2)/$$file; done > $(2)/files
endef

# content stamps: a stage reruns when the sums of its inputs and settings change, never on dates
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(strip $(2))'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# sf_slice
SLICE := $(BUILD)/sf_slice
SLICE_RTL ?= rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv))
SLICE_SDC ?= constraints/sf_slice.sdc
COMMON_TCL := $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl))
SLICE_TCL := $(wildcard flow/slice/*.tcl)

define slice_env
$(1): export DESIGN := sf_slice
$(1): export LEVEL := slice
$(1): export RESULTS := $(SLICE)
$(1): export RTL_FILES := $(SLICE_RTL)
$(1): export SDC_FILE := $(SLICE_SDC)
$(1): export MACRO_LEFS := $(SRAM_LEF)
$(1): export MACRO_LIB_FILES := $(SRAM_LIB)
$(1): export LIB_FILES := $(SS_LIBS)
$(1): export THREADS := $(THREADS)
$(1): export PNR_DONT_USE := $(PNR_DONT_USE)
$(1): export EQUIV_RESET := rst_n:0
endef
$(eval $(call slice_env,$(SLICE)/%))
$(eval $(call slice_env,ci-flow equiv-slice))

slice-synth: $(SLICE)/synth/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb $(SLICE)/place.png
slice-abstract: $(SLICE)/abstract/sf_slice.lef $(SLICE)/abstract/sf_slice_ss.lib $(SLICE)/abstract/sf_slice_tt.lib $(SLICE)/abstract/sf_slice_ff.lib
slice-picture: $(SLICE)/place.png

$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(VTS) $(DONT_USE))

$(SLICE)/synth/synth.v: export SYNTH_DIR := $(SLICE)/synth
$(SLICE)/synth/synth.v: export LEF_FILES := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)
$(SLICE)/synth/synth.v: export DONT_USE := $(DONT_USE)
$(SLICE)/synth/synth.v: export SDC_READ_DIR := /opt/signoff
$(SLICE)/synth/synth.v: $(SLICE)/synth.stamp
	@mkdir -p $(@D) $(SLICE)/logs
	$(call snapshot_rtl,$(SLICE_RTL),$(@D)/rtl)
	RTL_FILES="$$(cat $(@D)/rtl/files)" $(call run_synth,$(SLICE)/logs/1_synth.log)
	@$(call synth_summary,$(SLICE)/logs/1_synth.log)

$(SLICE)/floorplan.stamp: $(SLICE)/synth/synth.v FORCE
	$(call stamp,$(SLICE)/synth/synth.v $(SLICE_SDC) $(COMMON_TCL) $(SLICE_TCL),$(VTS) $(PNR_DONT_USE))

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(call run_pnr,flow/common/floorplan.tcl,$(SLICE)/logs/2_floorplan.log)

$(SLICE)/global_place.stamp: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE)/2_floorplan.odb $(SLICE_SDC) $(COMMON_TCL) $(SLICE_TCL),$(VTS) $(PNR_DONT_USE))

$(SLICE)/3_1_global_place.odb: $(SLICE)/global_place.stamp
	$(call run_pnr,flow/common/global_place.tcl,$(SLICE)/logs/3_1_global_place.log)

$(SLICE)/place.stamp: $(SLICE)/3_1_global_place.odb FORCE
	$(call stamp,$(SLICE)/3_1_global_place.odb $(SLICE_SDC) $(COMMON_TCL) $(SLICE_TCL),$(VTS) $(PNR_DONT_USE))

$(SLICE)/3_place.odb: $(SLICE)/place.stamp
	$(call run_pnr,flow/common/place.tcl,$(SLICE)/logs/3_place.log)

$(SLICE)/picture.stamp: $(SLICE)/3_place.odb FORCE
	$(call stamp,$(SLICE)/3_place.def flow/common/picture.tcl,)

$(SLICE)/place.png: $(SLICE)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE)/3_place.def IMAGE=$@ \
	  openroad -threads $(THREADS) -no_init -exit flow/common/picture.tcl > $(SLICE)/logs/picture.log 2>&1

# each corner's view in a session of its own
$(SLICE)/abstract.stamp: $(SLICE)/3_place.odb FORCE
	$(call stamp,$(SLICE)/3_place.odb $(SLICE_SDC) flow/common/abstract.tcl flow/common/load.tcl,$(VTS))

$(SLICE)/abstract/sf_slice_ss.lib $(SLICE)/abstract/sf_slice.lef &: export CORNER := ss
$(SLICE)/abstract/sf_slice_ss.lib $(SLICE)/abstract/sf_slice.lef &: $(SLICE)/abstract.stamp
	$(call run_pnr,flow/common/abstract.tcl,$(SLICE)/logs/4_abstract_ss.log)

$(SLICE)/abstract/sf_slice_tt.lib: export CORNER := tt
$(SLICE)/abstract/sf_slice_tt.lib: export LIB_FILES := $(TT_LIBS)
$(SLICE)/abstract/sf_slice_tt.lib: $(SLICE)/abstract.stamp
	$(call run_pnr,flow/common/abstract.tcl,$(SLICE)/logs/4_abstract_tt.log)

$(SLICE)/abstract/sf_slice_ff.lib: export CORNER := ff
$(SLICE)/abstract/sf_slice_ff.lib: export LIB_FILES := $(FF_LIBS)
$(SLICE)/abstract/sf_slice_ff.lib: $(SLICE)/abstract.stamp
	$(call run_pnr,flow/common/abstract.tcl,$(SLICE)/logs/4_abstract_ff.log)

# CI: the slice through global placement, its checks, equivalence and the floorplan targets
ci-flow: $(SLICE)/3_1_global_place.odb
	$(call check_sdc_log,$(SLICE)/logs/2_floorplan.log)
	$(call check_sdc_log,$(SLICE)/logs/3_1_global_place.log)
	$(call run_pnr,flow/common/ci_checks.tcl,$(SLICE)/logs/ci_checks.log)
	$(call run_equiv,$(SLICE)/3_1_global_place.v,$(SLICE)/equiv)
	python3 flow/check_targets.py --def $(SLICE)/3_1_global_place.def --settings flow/slice --global-placement --pending flow/pending \
	  --lef $(SC_LEFS) $(SRAM_LEF)

equiv-slice: $(SLICE)/3_place.odb
	$(call run_equiv,$(SLICE)/3_place.v,$(SLICE)/equiv_place)

FORCE:

# the other levels and the project's own checks
include flow/top.mk
-include flow/backend.mk
-include flow/top_backend.mk
include flow/handoff.mk
include flow/eco.mk
include tools/eco_bench.mk
include model/model.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/bound.mk
include scripts/mutants.mk

# every level from the checkout to GDS and the hand-off views, then the sign-off command at each
# level and the project's own checks on the final netlists
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# continuous integration: sign-off function checks, the slice flow through
# global placement with equivalence and target checks, and the early checks
.PHONY: ci
ci:
	bash scripts/ci.sh


# small layout pictures for the documents, from the placed databases
.PHONY: pictures
pictures: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(SRAM_LEF)" \
	  DEF_FILE=$(SLICE)/3_place.def IMAGE=doc/images/sf_slice.png RESOLUTION=0.25 \
	  openroad -threads $(THREADS) -no_init -exit flow/common/picture.tcl > $(SLICE)/logs/picture_doc.log 2>&1
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(SLICE_LEF)" \
	  DEF_FILE=$(TOP)/3_place.def IMAGE=doc/images/sf_top.png \
	  openroad -threads $(THREADS) -no_init -exit flow/top/picture.tcl > $(TOP)/logs/picture_doc.log 2>&1

# the routed block for the README, with the signal wires below the power mesh
.PHONY: picture-routed picture-slice-routed
picture-slice-routed: $(SLICE)/final/sf_slice.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(SRAM_LEF)" \
	  DEF_FILE=$(SLICE)/final/sf_slice.def IMAGE=doc/images/sf_slice_routed.png RESOLUTION=0.4 SHOW_WIRES=1 \
	  openroad -threads $(THREADS) -no_init -exit flow/common/picture.tcl > $(SLICE)/logs/picture_routed.log 2>&1

picture-routed: $(TOP)/final/sf_top.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" \
	  DEF_FILE=$(TOP)/final/sf_top.def IMAGE=doc/images/sf_top_routed.png RESOLUTION=0.9 SHOW_WIRES=1 \
	  openroad -threads $(THREADS) -no_init -exit flow/top/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1
