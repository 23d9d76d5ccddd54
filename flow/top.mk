.PHONY: top-synth top-floorplan top-place top-picture top-floorplan-bad-upf

# The main Makefile includes this file before it sets the kit's variables, so those are
# read late: with = in the environments and by second expansion in prerequisites.
.SECONDEXPANSION:

# sf_top, with the slices as hardened blocks read from their abstract
TOP := $(BUILD)/sf_top
TOP_RTL ?= rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC ?= constraints/sf_top.sdc
TOP_UPF ?= power/sf_top.upf
TOP_TCL := flow/common/load.tcl flow/common/report.tcl $(filter-out flow/top/picture.tcl,$(wildcard flow/top/*.tcl))
TOP_THREADS := 6
SLICE_LEF ?= $(SLICE)/abstract/sf_slice.lef
SLICE_LIB ?= $(SLICE)/abstract/sf_slice_ss.lib

define top_env
$(1): export DESIGN := sf_top
$(1): export LEVEL := top
$(1): export RESULTS := $(TOP)
$(1): export RTL_FILES := $(TOP_RTL)
$(1): export SDC_FILE := $(TOP_SDC)
$(1): export BLACKBOXES := sf_slice
$(1): export MACRO_LEFS = $$(SLICE_LEF)
$(1): export MACRO_LIB_FILES = $$(SLICE_LIB)
$(1): export LIB_FILES = $$(SS_LIBS)
$(1): export THREADS := $(TOP_THREADS)
$(1): export PNR_DONT_USE +=
$(1): export UPF_FILE := $(TOP_UPF)
$(1): export UPF_EXPECTED_WARNINGS := $(UPF_EXPECTED_WARNINGS)
endef
$(eval $(call top_env,$(TOP)/%))

top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/place.png
top-picture: $(TOP)/place.png

$(TOP)/synth.stamp: $$(SLICE_LIB) $$(SLICE_LEF) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SLICE_LIB) $(SYNTH_SCRIPT) tools/tools.mk,$(VTS) $(DONT_USE))

$(TOP)/synth/synth.v: export SYNTH_DIR := $(TOP)/synth
$(TOP)/synth/synth.v: export LEF_FILES = $(TECH_LEF) $(SC_LEFS) $(SLICE_LEF)
$(TOP)/synth/synth.v: export SDC_READ_DIR := /opt/signoff
# The reset synchronizers of the top need the kit's only flop with an asynchronous clear.
$(TOP)/synth/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(@D) $(TOP)/logs
	DONT_USE='$(filter-out DFFASRHQNx1%,$(DONT_USE))' $(call run_synth,$(TOP)/logs/1_synth.log)
	@$(call synth_summary,$(TOP)/logs/1_synth.log)

$(TOP)/floorplan.stamp: $(TOP)/synth/synth.v $$(SLICE_LEF) FORCE
	$(call stamp,$(TOP)/synth/synth.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_SDC) $(TOP_UPF) $(TOP_TCL),$(VTS) $(PNR_DONT_USE) $(UPF_EXPECTED_WARNINGS))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_pnr,flow/top/run_floorplan.tcl,$(TOP)/logs/2_floorplan.log)

# Must fail: the floorplan on a copy of the power intent with wrong names, in a folder of its own.
TOP_BAD_UPF := $(BUILD)/cases/upf_wrong_names
$(eval $(call top_env,top-floorplan-bad-upf))
top-floorplan-bad-upf: export RESULTS := $(TOP_BAD_UPF)
top-floorplan-bad-upf: export UPF_FILE := $(TOP_BAD_UPF)/sf_top.upf
top-floorplan-bad-upf: $(TOP)/synth/synth.v $$(SLICE_LEF)
	@mkdir -p $(TOP_BAD_UPF)/synth
	sed -f tests/cases/upf_wrong_names.sed $(TOP_UPF) > $(TOP_BAD_UPF)/sf_top.upf
	@test $$(diff $(TOP_UPF) $(TOP_BAD_UPF)/sf_top.upf | grep -c '^>') -eq 4 \
	  || (echo "the edit must change exactly four lines"; exit 1)
	ln -sf $(abspath $(TOP)/synth/synth.v) $(TOP_BAD_UPF)/synth/synth.v
	$(call run_pnr,flow/top/run_floorplan.tcl,$(TOP_BAD_UPF)/logs/2_floorplan.log)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_TCL),$(VTS) $(PNR_DONT_USE))

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call run_pnr,flow/top/run_place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/place.png: $(TOP)/3_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP)/3_place.def IMAGE=$@ \
	  openroad -threads $(TOP_THREADS) -no_init -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
