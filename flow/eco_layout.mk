# the ECO's layout steps, each a session of its own that saves its database, on release 1.0's
# final database of each level
.PHONY: eco-edit-bad eco-changes-bad

# a step run again must give the same database, so the thread count is fixed
ECO_THREADS := 4

ECO_SLICE_VIEWS := $(ECO_SLICE)/abstract_final
ECO_SLICE_LEF := $(ECO_SLICE_VIEWS)/sf_slice.lef
ECO_SLICE_LIBS := $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/sf_slice_$(corner).lib)

# files of each level's steps, which take the level's settings
ECO_STEP_FILES := edit.stamp 1_edit.odb place.stamp 2_place.odb chains.stamp 3_chains.odb optimize.stamp 4_optimize.odb \
  route.stamp 5_2_route.odb \
  extract.stamp 5_2_route.spef eco.stamp 6_final.odb 6_final.spef

define eco_slice_env
$(1): export DESIGN := sf_slice
$(1): export LEVEL := slice
$(1): export RESULTS := $(ECO_SLICE)
$(1): export RELEASE_DB := $(SLICE)/6_final.odb
$(1): export ECO_PATCH := $(ECO_SLICE)/diff/patch.json
$(1): export SDC_FILE := $(SLICE_SDC)
$(1): export MACRO_LEFS := $(SRAM_LEF)
$(1): export MACRO_LIB_FILES := $(SRAM_LIB)
$(1): export LIB_FILES := $(SS_LIBS)
$(1): export FAST_LIB_FILES := $(FF_LIBS)
$(1): export PNR_DONT_USE := $(PNR_DONT_USE)
$(1): export THREADS := $(ECO_THREADS)
$(1): export SETUP_MARGIN := $(SETUP_MARGIN)
$(1): export HOLD_MARGIN := $(HOLD_MARGIN)
$(1): export ECO_HOLD_ARGS := $(ECO_HOLD_ARGS)
$(1): export LOAD_TCL := flow/backend/load.tcl
$(1): export ROUTE_TOP_LAYER := M6
endef

# the top reads the ECO slice's abstract, whose pins and size are release 1.0's
define eco_top_env
$(1): export DESIGN := sf_top
$(1): export LEVEL := top
$(1): export RESULTS := $(ECO_TOP)
$(1): export RELEASE_DB := $(TOP)/6_final.odb
$(1): export ECO_PATCH := $(ECO_TOP)/diff/patch.json
$(1): export SDC_FILE := $(TOP_SDC)
$(1): export MACRO_LEFS := $(ECO_SLICE_LEF)
$(1): export MACRO_LIB_FILES := $(ECO_SLICE_VIEWS)/sf_slice_ss.lib
$(1): export FAST_MACRO_LIB_FILES := $(ECO_SLICE_VIEWS)/sf_slice_ff.lib
$(1): export LIB_FILES := $(SS_LIBS)
$(1): export FAST_LIB_FILES := $(FF_LIBS)
$(1): export PNR_DONT_USE := $(PNR_DONT_USE)
$(1): export THREADS := $(ECO_THREADS)
$(1): export SETUP_MARGIN := $(TOP_SETUP_MARGIN)
$(1): export HOLD_MARGIN := $(TOP_HOLD_MARGIN)
$(1): export ECO_HOLD_ARGS := $(TOP_ECO_HOLD_ARGS)
$(1): export LOAD_TCL := flow/top/backend_load.tcl
$(1): export ROUTE_TOP_LAYER := M7
endef

# Steps of one level: eco_steps RESULTS,DESIGN,RELEASE,INPUTS. INPUTS are further files that every
# step's stamp holds, such as the views of a block.
define eco_steps
$(1)/edit.stamp: $(3)/6_final.odb $(1)/diff/patch.json $(4) FORCE
	$$(call stamp,$(3)/6_final.odb $(1)/diff/patch.json flow/eco/edit.tcl flow/eco/patch_tcl.py $$(LOAD_TCL) $(4),$$(VTS) $$(PNR_DONT_USE) $$(ECO_THREADS))

$(1)/1_edit.odb: $(1)/edit.stamp
	$$(call run_pnr,flow/eco/edit.tcl,$(1)/logs/1_edit.log)

$(1)/place.stamp: $(1)/1_edit.odb FORCE
	$$(call stamp,$(1)/1_edit.odb flow/eco/place.tcl $$(LOAD_TCL) $(4),$$(VTS) $$(PNR_DONT_USE) $$(ECO_THREADS))

$(1)/2_place.odb: $(1)/place.stamp
	$$(call run_pnr,flow/eco/place.tcl,$(1)/logs/2_place.log)

$(1)/chains.stamp: $(1)/2_place.odb FORCE
	$$(call stamp,$(1)/2_place.odb flow/eco/chains.tcl flow/$$(LEVEL)/place.tcl $$(LOAD_TCL) $(4),$$(VTS) $$(PNR_DONT_USE) $$(ECO_THREADS))

$(1)/3_chains.odb: $(1)/chains.stamp
	$$(call run_pnr,flow/eco/chains.tcl,$(1)/logs/3_chains.log)

# repair of the new logic before routing, with the release's cells held
$(1)/optimize.stamp: $(1)/3_chains.odb FORCE
	$$(call stamp,$(1)/3_chains.odb $(1)/diff/patch.json $$(SDC_FILE) flow/eco/optimize.tcl flow/eco/patch_tcl.py flow/$$(LEVEL)/place.tcl $$(LOAD_TCL) $(4),$$(VTS) $$(PNR_DONT_USE) $$(ECO_THREADS) $$(SETUP_MARGIN))

$(1)/4_optimize.odb: $(1)/optimize.stamp
	$$(call run_pnr,flow/eco/optimize.tcl,$(1)/logs/4_optimize.log)

# incremental global and detailed route of the changed nets, then fill
$(1)/route.stamp: $(1)/4_optimize.odb FORCE
	$$(call stamp,$(1)/4_optimize.odb $$(SDC_FILE) flow/eco/route.tcl flow/$$(LEVEL)/place.tcl $$(LOAD_TCL) $(4),$$(VTS) $$(PNR_DONT_USE) $$(ECO_THREADS))

$(1)/5_2_route.odb: $(1)/route.stamp
	$$(call run_pnr,flow/eco/route.tcl,$(1)/logs/5_2_route.log)

$(1)/extract.stamp: $(1)/5_2_route.odb FORCE
	$$(call stamp,$(1)/5_2_route.odb $$(SDC_FILE) flow/eco/extract.tcl flow/backend/report.tcl $$(LOAD_TCL) $(4),$$(VTS) $$(PNR_DONT_USE) $$(ECO_THREADS))

$(1)/5_2_route.spef: $(1)/extract.stamp
	$$(call run_pnr,flow/eco/extract.tcl,$(1)/logs/5_3_extract.log)

# release 1.0's repair on the extracted routes, which writes the final database and views
$(1)/eco.stamp: $(1)/5_2_route.odb $(1)/5_2_route.spef FORCE
	$$(call stamp,$(1)/5_2_route.odb $(1)/5_2_route.spef $$(SDC_FILE) flow/backend/eco.tcl flow/backend/report.tcl flow/eco/release_step.tcl $$(LOAD_TCL) $(4),$$(VTS) $$(PNR_DONT_USE) $$(ECO_THREADS) $$(SETUP_MARGIN) $$(HOLD_MARGIN) $$(ECO_HOLD_ARGS))

$(1)/final/$(2).def $(1)/final/$(2).v $(1)/6_final.odb $(1)/6_final.spef &: export RELEASE_STEP := flow/backend/eco.tcl
$(1)/final/$(2).def $(1)/final/$(2).v $(1)/6_final.odb $(1)/6_final.spef &: $(1)/eco.stamp
	$$(call run_pnr,flow/eco/release_step.tcl,$(1)/logs/6_eco.log)
endef

# what changed against release 1.0, and the check that ports, outline and the release's
# placement stayed: eco_changes RESULTS,DESIGN,RELEASE,ARGUMENTS
define eco_changes
$(1)/reports/eco_release_changes.rpt: $(1)/final/$(2).def $(3)/final/$(2).def $(1)/diff/patch.json flow/eco/changes.py
	@mkdir -p $$(@D)
	python3 flow/eco/changes.py --release $(3)/final/$(2).def --eco $(1)/final/$(2).def --patch $(1)/diff/patch.json \
	  --repair $(1)/reports/eco_changes.rpt $(4) --report $$@ > $(1)/logs/9_changes.log 2>&1 || (cat $(1)/logs/9_changes.log; exit 1)
	@cat $(1)/logs/9_changes.log
endef

# sf_slice
ECO_SLICE_TARGETS := $(foreach step,$(ECO_STEP_FILES) final/sf_slice.def final/sf_slice.v $(ECO_SLICE_LIBS:$(ECO_SLICE)/%=%),$(ECO_SLICE)/$(step)) \
  $(ECO_SLICE_LEF)
$(foreach target,$(ECO_SLICE_TARGETS) eco-edit-bad,$(eval $(call eco_slice_env,$(target))))
$(eval $(call eco_steps,$(ECO_SLICE),sf_slice,$(SLICE),))

$(ECO_SLICE)/gds.stamp: $(ECO_SLICE)/final/sf_slice.def FORCE
	$(call stamp,$(ECO_SLICE)/final/sf_slice.def flow/backend/gds.py $(SC_GDS),$(VTS))

$(ECO_SLICE)/final/sf_slice.gds: $(ECO_SLICE)/gds.stamp
	$(PYTHON_EXE) flow/backend/gds.py --def $(ECO_SLICE)/final/sf_slice.def --lef $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF) \
	  --gds $(SC_GDS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --empty 'fakeram_.*' --out $@ \
	  > $(ECO_SLICE)/logs/6_gds.log 2>&1 || (tail -20 $(ECO_SLICE)/logs/6_gds.log; exit 1)

# the slice's views for the top, each corner in a session of its own
$(ECO_SLICE)/abstract_final.stamp: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.spef FORCE
	$(call stamp,$(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.spef $(SLICE_SDC) $(TECH_LEF) flow/backend/abstract.tcl flow/backend/open_pins.tcl flow/common/load.tcl flow/eco/release_step.tcl,$(VTS) $(SLICE_OPEN_ALSO) $(ECO_THREADS))

$(ECO_SLICE_LIBS) $(ECO_SLICE_LEF): export RELEASE_STEP := flow/backend/abstract.tcl

$(ECO_SLICE_VIEWS)/sf_slice_ss.lib $(ECO_SLICE_LEF) &: export CORNER := ss
$(ECO_SLICE_VIEWS)/sf_slice_ss.lib $(ECO_SLICE_LEF) &: export ABSTRACT_OPEN_ALSO := $(SLICE_OPEN_ALSO)
$(ECO_SLICE_VIEWS)/sf_slice_ss.lib $(ECO_SLICE_LEF) &: $(ECO_SLICE)/abstract_final.stamp
	$(call run_pnr,flow/eco/release_step.tcl,$(ECO_SLICE)/logs/7_abstract_ss.log)

$(ECO_SLICE_VIEWS)/sf_slice_tt.lib: export CORNER := tt
$(ECO_SLICE_VIEWS)/sf_slice_tt.lib: export LIB_FILES := $(TT_LIBS)
$(ECO_SLICE_VIEWS)/sf_slice_tt.lib: $(ECO_SLICE)/abstract_final.stamp
	$(call run_pnr,flow/eco/release_step.tcl,$(ECO_SLICE)/logs/7_abstract_tt.log)

$(ECO_SLICE_VIEWS)/sf_slice_ff.lib: export CORNER := ff
$(ECO_SLICE_VIEWS)/sf_slice_ff.lib: export LIB_FILES := $(FF_LIBS)
$(ECO_SLICE_VIEWS)/sf_slice_ff.lib: $(ECO_SLICE)/abstract_final.stamp
	$(call run_pnr,flow/eco/release_step.tcl,$(ECO_SLICE)/logs/7_abstract_ff.log)

$(eval $(call eco_changes,$(ECO_SLICE),sf_slice,$(SLICE),--lef sf_slice $(SLICE)/abstract_final/sf_slice.lef $(ECO_SLICE_LEF)))
$(ECO_SLICE)/reports/eco_release_changes.rpt: $(SLICE)/abstract_final/sf_slice.lef $(ECO_SLICE_LEF)

eco-slice: $(ECO_SLICE)/final/sf_slice.gds $(ECO_SLICE_LIBS) $(ECO_SLICE_LEF) $(ECO_SLICE)/reports/eco_release_changes.rpt

# sf_top, after the slice has passed its own check
ECO_TOP_TARGETS := $(foreach step,$(ECO_STEP_FILES) final/sf_top.def final/sf_top.v,$(ECO_TOP)/$(step))
$(foreach target,$(ECO_TOP_TARGETS),$(eval $(call eco_top_env,$(target))))
$(eval $(call eco_steps,$(ECO_TOP),sf_top,$(TOP),$(ECO_SLICE_LEF) $(ECO_SLICE_VIEWS)/sf_slice_ss.lib $(ECO_SLICE_VIEWS)/sf_slice_ff.lib))
$(ECO_TOP)/edit.stamp: $(ECO_SLICE)/reports/eco_release_changes.rpt

$(ECO_TOP)/gds.stamp: $(ECO_TOP)/final/sf_top.def $(ECO_SLICE)/final/sf_slice.gds FORCE
	$(call stamp,$(ECO_TOP)/final/sf_top.def $(ECO_SLICE)/final/sf_slice.gds flow/top/gds.py $(SC_GDS),$(VTS))

$(ECO_TOP)/final/sf_top.gds: $(ECO_TOP)/gds.stamp
	$(PYTHON_EXE) flow/top/gds.py --def $(ECO_TOP)/final/sf_top.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(ECO_SLICE_LEF) \
	  --gds $(SC_GDS) --block sf_slice=$(ECO_SLICE)/final/sf_slice.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@ \
	  > $(ECO_TOP)/logs/6_gds.log 2>&1 || (tail -20 $(ECO_TOP)/logs/6_gds.log; exit 1)

$(eval $(call eco_changes,$(ECO_TOP),sf_top,$(TOP),))

eco-top: $(ECO_TOP)/final/sf_top.gds $(ECO_TOP)/reports/eco_release_changes.rpt

eco: eco-slice eco-top

# Must fail: the edit on a patch that removes an instance the release lacks.
ECO_EDIT_BAD := $(BUILD)/cases/eco_edit_missing_instance
eco-edit-bad: export RESULTS := $(ECO_EDIT_BAD)
eco-edit-bad: export ECO_PATCH := tests/cases/eco_edit_missing_instance.json
eco-edit-bad: $(SLICE)/6_final.odb
	@rm -rf $(ECO_EDIT_BAD) && mkdir -p $(ECO_EDIT_BAD)
	$(call run_pnr,flow/eco/edit.tcl,$(ECO_EDIT_BAD)/logs/1_edit.log)

# Must fail: the change check on a copy of the ECO slice's final layout with one pin moved.
ECO_CHANGES_BAD := $(BUILD)/cases/eco_move_pin
eco-changes-bad: $(ECO_SLICE)/final/sf_slice.def $(SLICE)/final/sf_slice.def $(ECO_SLICE)/diff/patch.json
	@rm -rf $(ECO_CHANGES_BAD) && mkdir -p $(ECO_CHANGES_BAD)
	python3 tests/cases/eco_move_pin.py $(ECO_SLICE)/final/sf_slice.def $(ECO_CHANGES_BAD)/sf_slice.def
	python3 flow/eco/changes.py --release $(SLICE)/final/sf_slice.def --eco $(ECO_CHANGES_BAD)/sf_slice.def \
	  --patch $(ECO_SLICE)/diff/patch.json --repair $(ECO_SLICE)/reports/eco_changes.rpt --report $(ECO_CHANGES_BAD)/changes.rpt
