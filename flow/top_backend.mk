-include tools/top_backend.mk

.PHONY: top-cts top-global-route top-route top-gds top-final

# the routed slice's views and layout
TOP_SLICE_VIEWS ?= $(SLICE)/abstract_final
TOP_SLICE_GDS ?= $(SLICE)/final/sf_slice.gds
TOP_SLICE_LIBS = $(TOP_SLICE_VIEWS)/sf_slice_ss.lib $(TOP_SLICE_VIEWS)/sf_slice_ff.lib

# the slice abstract, open over its pins
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/sf_slice.lef
SLICE_LEF := $(TOP_SLICE_LEF)
TOP_BACKEND_TCL := flow/top/backend_load.tcl flow/top/place.tcl flow/backend/report.tcl

# margins in ps
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 15

TOP_CTS_TARGETS := $(TOP)/4_cts.odb
TOP_GROUTE_TARGETS := $(TOP)/5_1_global_route.odb
TOP_ROUTE_TARGETS := $(TOP)/5_2_route.odb
TOP_ECO_TARGETS := $(TOP)/final/sf_top.def $(TOP)/final/sf_top.v $(TOP)/6_final.odb $(TOP)/6_final.spef
TOP_REPORT_TARGETS := $(TOP)/reports/final_ss_summary.rpt $(TOP)/reports/final_ff_summary.rpt

define top_backend_env
$(1): export MACRO_LEFS = $(TOP_SLICE_LEF)
$(1): export MACRO_LIB_FILES = $(TOP_SLICE_VIEWS)/sf_slice_ss.lib
$(1): export FAST_LIB_FILES = $(FF_LIBS)
$(1): export FAST_MACRO_LIB_FILES = $(TOP_SLICE_VIEWS)/sf_slice_ff.lib
$(1): export SETUP_MARGIN := $(TOP_SETUP_MARGIN)
$(1): export HOLD_MARGIN := $(TOP_HOLD_MARGIN)
$(1): export CTS_ARGS = $(TOP_CTS_ARGS)
endef
$(foreach target,$(TOP_CTS_TARGETS) $(TOP_GROUTE_TARGETS) $(TOP_ROUTE_TARGETS) $(TOP)/5_2_route.spef $(TOP_ECO_TARGETS),$(eval $(call top_backend_env,$(target))))

top-cts: $(TOP)/4_cts.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-route: $(TOP)/final/sf_top.def $(TOP_REPORT_TARGETS)
top-gds: $(TOP)/final/sf_top.gds
top-final: top-route top-gds
	python3 scripts/check_clamps.py $(TOP)/final/sf_top.v

# clock tree
$(TOP)/cts.stamp: $(TOP)/3_place.odb FORCE
	$(call stamp,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_SLICE_LIBS) flow/top/cts.tcl $(TOP_BACKEND_TCL),$(VTS) $(PNR_DONT_USE) $(TOP_CTS_ARGS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN))

$(TOP)/4_cts.odb: export STAGE := cts
$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call run_pnr,flow/top/cts.tcl,$(TOP)/logs/4_cts.log)

# global route and repair, where a run is judged before detailed routing
$(TOP)/global_route.stamp: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(TOP)/4_cts.odb $(TOP_SDC) $(TOP_SLICE_LIBS) flow/top/global_route.tcl $(TOP_BACKEND_TCL),$(VTS) $(PNR_DONT_USE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN))

$(TOP)/5_1_global_route.odb: export STAGE := global_route
$(TOP)/5_1_global_route.odb: $(TOP)/global_route.stamp
	$(call run_pnr,flow/top/global_route.tcl,$(TOP)/logs/5_1_global_route.log)

# detailed route and fill
$(TOP)/route.stamp: $(TOP)/5_1_global_route.odb FORCE
	$(call stamp,$(TOP)/5_1_global_route.odb $(TOP_SDC) $(TOP_SLICE_LIBS) flow/top/route.tcl $(TOP_BACKEND_TCL),$(VTS) $(PNR_DONT_USE))

$(TOP_ROUTE_TARGETS) &: export STAGE := route
$(TOP_ROUTE_TARGETS) &: $(TOP)/route.stamp
	$(call run_pnr,flow/top/route.tcl,$(TOP)/logs/5_2_route.log)

# parasitics, and timing with both corners loaded as the repairs saw them
$(TOP)/5_2_route.spef: export STAGE := route
$(TOP)/5_2_route.spef: $(TOP)/5_2_route.odb flow/top/extract.tcl
	$(call run_pnr,flow/top/extract.tcl,$(TOP)/logs/5_3_extract.log)

# repair on the extracted routes, then incremental routing of what changed, and the final views
$(TOP)/eco.stamp: $(TOP)/5_2_route.odb $(TOP)/5_2_route.spef FORCE
	$(call stamp,$(TOP)/5_2_route.odb $(TOP)/5_2_route.spef $(TOP_SDC) $(TOP_SLICE_LIBS) flow/backend/eco.tcl $(TOP_BACKEND_TCL),$(VTS) $(PNR_DONT_USE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_ECO_HOLD_ARGS))

$(TOP_ECO_TARGETS) &: export LOAD_TCL := flow/top/backend_load.tcl
$(TOP_ECO_TARGETS) &: export ROUTE_TOP_LAYER := M7
$(TOP_ECO_TARGETS) &: export ECO_HOLD_ARGS := $(TOP_ECO_HOLD_ARGS)
$(TOP_ECO_TARGETS) &: $(TOP)/eco.stamp
	$(call run_pnr,flow/backend/eco.tcl,$(TOP)/logs/6_eco.log)

# final timing, one corner a session
$(TOP)/reports/final_ss_summary.rpt: export CORNER := ss
$(TOP)/reports/final_ss_summary.rpt: export MACRO_LIB_FILES = $(TOP_SLICE_VIEWS)/sf_slice_ss.lib
$(TOP)/reports/final_ff_summary.rpt: export CORNER := ff
$(TOP)/reports/final_ff_summary.rpt: export LIB_FILES = $(FF_LIBS)
$(TOP)/reports/final_ff_summary.rpt: export MACRO_LIB_FILES = $(TOP_SLICE_VIEWS)/sf_slice_ff.lib
$(TOP_REPORT_TARGETS): export MACRO_LEFS = $(TOP_SLICE_LEF)
$(TOP)/reports/final_%_summary.rpt: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top/report_corner.tcl
	$(call run_pnr,flow/top/report_corner.tcl,$(TOP)/logs/6_report_$*.log)

# layout: the kit's cells and the routed slice's own layout under the routed DEF
$(TOP)/gds.stamp: $(TOP)/final/sf_top.def FORCE
	$(call stamp,$(TOP)/final/sf_top.def $(TOP_SLICE_GDS) flow/top/gds.py $(SC_GDS),$(VTS))

$(TOP)/final/sf_top.gds: $(TOP)/gds.stamp
	$(PYTHON_EXE) flow/top/gds.py --def $(TOP)/final/sf_top.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(TOP_SLICE_LEF) \
	  --gds $(SC_GDS) --block sf_slice=$(TOP_SLICE_GDS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(TOP)/logs/6_gds.log 2>&1 || (tail -20 $(TOP)/logs/6_gds.log; exit 1)
