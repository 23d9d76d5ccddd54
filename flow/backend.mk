-include tools/backend.mk

.PHONY: slice-cts slice-route slice-gds slice-final slice-abstract-final

PYTHON_EXE ?= python3
SC_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
BACKEND_TCL := flow/backend/load.tcl flow/backend/report.tcl

# placement database that the tree starts from
SLICE_PLACED ?= $(SLICE)/3_place.odb

# margins in ps
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 15

define backend_env
$(1): export FAST_LIB_FILES := $(FF_LIBS)
$(1): export PLACED_DB := $(SLICE_PLACED)
$(1): export SETUP_MARGIN := $(SETUP_MARGIN)
$(1): export HOLD_MARGIN := $(HOLD_MARGIN)
$(1): export CTS_ARGS := $(CTS_ARGS)
endef
$(eval $(call backend_env,$(SLICE)/%))

slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/final/sf_slice.def
slice-gds: $(SLICE)/final/sf_slice.gds
slice-final: slice-route slice-gds slice-abstract-final
slice-abstract-final: $(foreach corner,ss tt ff,$(SLICE)/abstract_final/sf_slice_$(corner).lib) \
  $(SLICE)/abstract_final/sf_slice.lef

# clock tree
$(SLICE)/cts.stamp: $(SLICE_PLACED) FORCE
	$(call stamp,$(SLICE_PLACED) $(SLICE_SDC) flow/backend/cts.tcl flow/backend/grid_edges.tcl $(BACKEND_TCL) $(SLICE_TCL),$(VTS) $(PNR_DONT_USE) $(CTS_ARGS) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(SLICE)/4_cts.odb: export STAGE := cts
$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp
	$(call run_pnr,flow/backend/cts.tcl,$(SLICE)/logs/4_cts.log)

# global and detailed routing, fill
$(SLICE)/route.stamp: $(SLICE)/4_cts.odb FORCE
	$(call stamp,$(SLICE)/4_cts.odb $(SLICE_SDC) flow/backend/route.tcl $(BACKEND_TCL) $(SLICE_TCL),$(VTS) $(PNR_DONT_USE) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(SLICE)/5_2_route.odb $(SLICE)/5_2_route.spef &: export STAGE := route
$(SLICE)/5_2_route.odb $(SLICE)/5_2_route.spef &: $(SLICE)/route.stamp
	$(call run_pnr,flow/backend/route.tcl,$(SLICE)/logs/5_route.log)

# repair on the extracted routes, then incremental routing of what changed
$(SLICE)/eco.stamp: $(SLICE)/5_2_route.odb $(SLICE)/5_2_route.spef FORCE
	$(call stamp,$(SLICE)/5_2_route.odb $(SLICE)/5_2_route.spef $(SLICE_SDC) flow/backend/eco.tcl $(BACKEND_TCL) $(SLICE_TCL),$(VTS) $(PNR_DONT_USE) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ECO_HOLD_ARGS))

SLICE_ECO_TARGETS := $(SLICE)/final/sf_slice.def $(SLICE)/final/sf_slice.v $(SLICE)/6_final.odb $(SLICE)/6_final.spef
$(SLICE_ECO_TARGETS) &: export LOAD_TCL := flow/backend/load.tcl
$(SLICE_ECO_TARGETS) &: export ROUTE_TOP_LAYER := M6
$(SLICE_ECO_TARGETS) &: export ECO_HOLD_ARGS := $(ECO_HOLD_ARGS)
$(SLICE_ECO_TARGETS) &: $(SLICE)/eco.stamp
	$(call run_pnr,flow/backend/eco.tcl,$(SLICE)/logs/6_eco.log)

# layout: the kit's cell layouts merged under the routed DEF; the srams have none and stay black boxes
$(SLICE)/gds.stamp: $(SLICE)/final/sf_slice.def FORCE
	$(call stamp,$(SLICE)/final/sf_slice.def flow/backend/gds.py $(SC_GDS),$(VTS))

$(SLICE)/final/sf_slice.gds: $(SLICE)/gds.stamp
	$(PYTHON_EXE) flow/backend/gds.py --def $(SLICE)/final/sf_slice.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --gds $(SC_GDS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --empty 'fakeram_.*' --out $@ \
	  > $(SLICE)/logs/6_gds.log 2>&1 || (tail -20 $(SLICE)/logs/6_gds.log; exit 1)

# abstract of the routed slice, each corner's view in a session of its own
# Its LEF is open over the pins for the top's router, and on M5 over the M3 pins as well.
SLICE_OPEN_ALSO := M3=M5

$(SLICE)/abstract_final.stamp: $(SLICE)/6_final.odb $(SLICE)/6_final.spef FORCE
	$(call stamp,$(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE_SDC) $(TECH_LEF) flow/backend/abstract.tcl flow/backend/open_pins.tcl flow/common/load.tcl,$(VTS) $(SLICE_OPEN_ALSO))

$(SLICE)/abstract_final/sf_slice_ss.lib $(SLICE)/abstract_final/sf_slice.lef &: export CORNER := ss
$(SLICE)/abstract_final/sf_slice_ss.lib $(SLICE)/abstract_final/sf_slice.lef &: export ABSTRACT_OPEN_ALSO := $(SLICE_OPEN_ALSO)
$(SLICE)/abstract_final/sf_slice_ss.lib $(SLICE)/abstract_final/sf_slice.lef &: $(SLICE)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(SLICE)/logs/7_abstract_ss.log)

$(SLICE)/abstract_final/sf_slice_tt.lib: export CORNER := tt
$(SLICE)/abstract_final/sf_slice_tt.lib: export LIB_FILES := $(TT_LIBS)
$(SLICE)/abstract_final/sf_slice_tt.lib: $(SLICE)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(SLICE)/logs/7_abstract_tt.log)

$(SLICE)/abstract_final/sf_slice_ff.lib: export CORNER := ff
$(SLICE)/abstract_final/sf_slice_ff.lib: export LIB_FILES := $(FF_LIBS)
$(SLICE)/abstract_final/sf_slice_ff.lib: $(SLICE)/abstract_final.stamp
	$(call run_pnr,flow/backend/abstract.tcl,$(SLICE)/logs/7_abstract_ff.log)
