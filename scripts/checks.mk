.PHONY: check-clamps check-vt check-util fourstate-rtl bist-stuck
.PHONY: check-clamps-bad check-vt-bad check-util-bad
.PHONY: scan-shift-slice scan-shift-top scan-shift-bad scan-shift-bad-sim

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

include tools/fourstate.mk
include tools/scan.mk

# inputs, overridden on the command line for later netlists and layouts
CLAMP_NETLIST ?= $(BUILD)/sf_top/synth/synth.v
VT_TOP ?= $(BUILD)/sf_top/3_place.def
VT_SLICE ?= $(BUILD)/sf_slice/3_place.def
UTIL_DEF ?= $(BUILD)/sf_slice/3_place.def
UTIL_TOLERANCE ?= 1
KIT_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

check-clamps:
	python3 scripts/check_clamps.py $(CLAMP_NETLIST)

check-vt:
	python3 scripts/check_vt_share.py --top $(VT_TOP) --slice $(VT_SLICE)

check-util:
	python3 scripts/check_utilization.py $(UTIL_DEF) --lef $(KIT_LEFS) $(if $(UTIL_TOLERANCE),--tolerance $(UTIL_TOLERANCE))

# Each must fail: a copy of the input with one clamp's enable tied high, every
# slice cell swapped to SLVT, or the slice's die ten times as wide.
CASES := $(BUILD)/cases

check-clamps-bad:
	@mkdir -p $(CASES)
	sed -f tests/cases/clamp_open_netlist.sed $(CLAMP_NETLIST) > $(CASES)/open_clamp.v
	python3 scripts/check_clamps.py $(CASES)/open_clamp.v

check-vt-bad:
	@mkdir -p $(CASES)
	sed -f tests/cases/vt_all_slvt.sed $(VT_SLICE) > $(CASES)/slice_slvt.def
	python3 scripts/check_vt_share.py --top $(VT_TOP) --slice $(CASES)/slice_slvt.def

check-util-bad:
	@mkdir -p $(CASES)
	sed -f tests/cases/util_wide_die.sed $(UTIL_DEF) > $(CASES)/slice_wide.def
	python3 scripts/check_utilization.py $(CASES)/slice_wide.def --lef $(KIT_LEFS) --tolerance $(UTIL_TOLERANCE)

# no control output of sf_top unknown after reset, on the RTL
FOURSTATE := $(BUILD)/fourstate
FOURSTATE_RTL = rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv)) tb/models/fakeram_256x64.sv

fourstate-rtl:
	@mkdir -p $(FOURSTATE)
	$(call run_fourstate,sf_top_reset_tb,$(FOURSTATE)/rtl.log,$(FOURSTATE_RTL) tests/fourstate/sf_top_reset_tb.sv) \
	  || (tail -20 $(FOURSTATE)/rtl.log; exit 1)
	@grep '^fourstate: ' $(FOURSTATE)/rtl.log
	@grep -q '^fourstate: .*, 0 unknown$$' $(FOURSTATE)/rtl.log

# must fail: the acknowledgement register without its reset
.PHONY: fourstate-rtl-bad
fourstate-rtl-bad:
	@mkdir -p $(FOURSTATE)/ack_no_reset
	sed -f tests/cases/ack_no_reset.sed rtl/sf_pm_if.sv > $(FOURSTATE)/ack_no_reset/sf_pm_if.sv
	@! cmp -s rtl/sf_pm_if.sv $(FOURSTATE)/ack_no_reset/sf_pm_if.sv || (echo "the edit matched nothing"; exit 1)
	$(call run_fourstate,sf_top_reset_tb,$(FOURSTATE)/ack_no_reset/rtl.log,$(filter-out rtl/sf_pm_if.sv,$(FOURSTATE_RTL)) \
	  $(FOURSTATE)/ack_no_reset/sf_pm_if.sv tests/fourstate/sf_top_reset_tb.sv) || true
	@grep '^fourstate: ' $(FOURSTATE)/ack_no_reset/rtl.log
	@grep -q '^fourstate: .*, 0 unknown$$' $(FOURSTATE)/ack_no_reset/rtl.log

# BIST reports exactly the SRAM with a stuck cell (design review, R2)
bist-stuck:
	sh tools/bist_stuck.sh
	STUCK_SLICE=2 STUCK_SRAM=6 sh tools/bist_stuck.sh

# scan shift through every chain of the final netlists
SCAN := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/sf_slice/final/sf_slice.v
SCAN_TOP_NETLIST ?= $(BUILD)/sf_top/final/sf_top.v
SCAN_SRAM_MODEL := tb/models/fakeram_256x64.sv
SCAN_SLICE_OPTIONS := --sdc constraints/modes/sf_slice_shift.sdc --hold rst_n=1

# The top's reset synchronizers use the kit's only flop with an asynchronous
# clear, which has no scan twin, so they stay off the chains.
SCAN_TOP_OPTIONS := --sdc constraints/modes/sf_top_shift.sdc --hold rst_core_n=1 --hold rst_pm_n=1 \
  --unscanned 'DFFASRHQNx1_ASAP7_75t_\w+'

# gate-level cell models
# The kit models only the regular threshold, and the other thresholds are the
# same functions, so a renamed copy of each model is made outside the checkout.
KIT_CELL_MODELS = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
FLAVOUR_MODELS := $(BUILD)/cell_models
NETLIST_CELL_MODELS = $(KIT_CELL_MODELS) \
  $(foreach flavour,L SL,$(patsubst $(CELL_MODELS)/%.v,$(FLAVOUR_MODELS)/%_$(flavour).v,$(KIT_CELL_MODELS)))

$(FLAVOUR_MODELS)/%_L.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(FLAVOUR_MODELS)/%_SL.v: $(CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# scan_trace RUN TOP NETLISTS OPTIONS: chain tables into $(SCAN)/RUN
define scan_trace
	@rm -rf $(SCAN)/$(1) && mkdir -p $(SCAN)/$(1)
	@start=$$(date +%s); \
	python3 scripts/scan_chains.py $(3) --top $(2) --cells $(NETLIST_CELL_MODELS) $(SCAN_SRAM_MODEL) \
	  $(4) --out $(SCAN)/$(1) > $(SCAN)/$(1)/trace.log 2>&1; \
	status=$$?; cat $(SCAN)/$(1)/trace.log; \
	echo "scan: $(1) traced in $$(( $$(date +%s) - start )) s"; exit $$status
endef

# scan_simulate RUN NETLISTS: shift through the chains of $(SCAN)/RUN
define scan_simulate
	@start=$$(date +%s); \
	$(call run_scan_shift,$(SCAN)/$(1),$(SCAN)/$(1)/sim.log,$(2) $(SCAN_SRAM_MODEL) tests/scan/scan_shift_tb.sv,$(NETLIST_CELL_MODELS)); \
	status=$$?; grep -E '^(scan: |ERROR|FAIL|error)' $(SCAN)/$(1)/sim.log | head -60; \
	echo "scan: $(1) simulated in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^scan: [0-9]* chains, [0-9]* flops, 0 mismatches$$' $(SCAN)/$(1)/sim.log
endef

scan-shift-slice: $(NETLIST_CELL_MODELS)
	$(call scan_trace,slice,sf_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_OPTIONS))
	$(call scan_simulate,slice,$(SCAN_SLICE_NETLIST))

# the top's netlist holds the slices as instances, and the slice netlist fills them
scan-shift-top: $(NETLIST_CELL_MODELS)
	$(call scan_trace,top,sf_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_OPTIONS))
	$(call scan_simulate,top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))

# Both must fail: a copy of the slice netlist with one flop skipped in its
# chain, traced, and simulated against the intact netlist's chain table.
SCAN_BROKEN := $(SCAN)/cases/sf_slice_skipped.v

scan-shift-bad: $(NETLIST_CELL_MODELS)
	@mkdir -p $(dir $(SCAN_BROKEN))
	python3 tests/cases/scan_skip_link.py $(SCAN_SLICE_NETLIST) $(SCAN_BROKEN)
	$(call scan_trace,bad,sf_slice,$(SCAN_BROKEN),$(SCAN_SLICE_OPTIONS))

scan-shift-bad-sim: $(NETLIST_CELL_MODELS)
	@mkdir -p $(dir $(SCAN_BROKEN))
	python3 tests/cases/scan_skip_link.py $(SCAN_SLICE_NETLIST) $(SCAN_BROKEN)
	$(call scan_trace,bad_sim,sf_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_OPTIONS))
	$(call scan_simulate,bad_sim,$(SCAN_BROKEN))

# The slice rail switched off and on again: the slice outputs are forced unknown
# while it is off, and the slices' registers and SRAMs come back unknown.
.PHONY: fourstate-power-rtl fourstate-netlist fourstate-open-clamp-rtl fourstate-open-clamp-netlist
POWER_BENCH := tests/fourstate/sf_top_power_tb.sv
FOURSTATE_TOP_NETLIST ?= $(BUILD)/sf_top/final/sf_top.v
FOURSTATE_SLICE_NETLIST ?= $(BUILD)/sf_slice/final/sf_slice.v
FOURSTATE_SRAM_MODEL := tb/models/fakeram_256x64.sv

# power_rtl RUN CLAMP: the bench on the RTL, with the clamp's source given
define power_rtl
	@mkdir -p $(FOURSTATE)/$(1)
	@start=$$(date +%s); \
	$(call run_fourstate,sf_top_power_tb,$(FOURSTATE)/$(1)/sim.log,$(filter-out rtl/sf_clamp.sv,$(FOURSTATE_RTL)) $(2) \
	  tests/fourstate/sf_slice_rail_rtl.sv $(POWER_BENCH) +level=rtl); \
	status=$$?; grep -E '^(cycle [0-9]+: |fourstate: |\w+ unknown in )' $(FOURSTATE)/$(1)/sim.log; grep -m 10 '^ERROR' $(FOURSTATE)/$(1)/sim.log; \
	echo "fourstate: $(1) ran in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^fourstate: rtl, .*, 0 unknown$$' $(FOURSTATE)/$(1)/sim.log
endef

# power_netlist RUN TOP SLICE: the bench on the netlists, with the slice's rail
# model written from its netlist
define power_netlist
	@test -f $(2) && test -f $(3) || (echo "fourstate: netlist missing: $(2) $(3)"; exit 1)
	@rm -rf $(FOURSTATE)/$(1) && mkdir -p $(FOURSTATE)/$(1)
	python3 scripts/slice_rail.py --netlist $(3) --models $(NETLIST_CELL_MODELS) --out $(FOURSTATE)/$(1)/sf_slice_rail.sv
	@start=$$(date +%s); \
	$(call run_fourstate_netlist,sf_top_power_tb,$(FOURSTATE)/$(1)/sim.log,rtl/sf_pkg.sv $(2) $(3) $(FOURSTATE_SRAM_MODEL) \
	  $(FOURSTATE)/$(1)/sf_slice_rail.sv $(POWER_BENCH) +level=netlist,$(NETLIST_CELL_MODELS)); \
	status=$$?; grep -E '^(cycle [0-9]+: |fourstate: |\w+ unknown in )' $(FOURSTATE)/$(1)/sim.log; grep -m 10 '^ERROR' $(FOURSTATE)/$(1)/sim.log; \
	echo "fourstate: $(1) ran in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^fourstate: netlist, .*, 0 unknown$$' $(FOURSTATE)/$(1)/sim.log
endef

fourstate-power-rtl:
	$(call power_rtl,power_rtl,rtl/sf_clamp.sv)

fourstate-netlist: $(NETLIST_CELL_MODELS)
	$(call power_netlist,netlist,$(FOURSTATE_TOP_NETLIST),$(FOURSTATE_SLICE_NETLIST))

# Both must fail: one clamp gate passes the result valid of slice 3 while the
# rail is off, edited into a copy of the clamp source or of the top netlist.
fourstate-open-clamp-rtl:
	@mkdir -p $(FOURSTATE)/open_clamp_rtl
	sed -f tests/cases/clamp_open_rtl.sed rtl/sf_clamp.sv > $(FOURSTATE)/open_clamp_rtl/sf_clamp.sv
	@! cmp -s rtl/sf_clamp.sv $(FOURSTATE)/open_clamp_rtl/sf_clamp.sv || (echo "the clamp edit matched nothing"; exit 1)
	$(call power_rtl,open_clamp_rtl,$(FOURSTATE)/open_clamp_rtl/sf_clamp.sv)

fourstate-open-clamp-netlist: $(NETLIST_CELL_MODELS)
	@mkdir -p $(FOURSTATE)/open_clamp_edit
	sed -f tests/cases/clamp_open_netlist.sed $(FOURSTATE_TOP_NETLIST) > $(FOURSTATE)/open_clamp_edit/sf_top.v
	@test $$(diff $(FOURSTATE_TOP_NETLIST) $(FOURSTATE)/open_clamp_edit/sf_top.v | grep -c '^>') -eq 1 \
	  || (echo "the clamp edit must change exactly one line"; exit 1)
	$(call power_netlist,open_clamp_netlist,$(FOURSTATE)/open_clamp_edit/sf_top.v,$(FOURSTATE_SLICE_NETLIST))

# windows that sign-off's DRC runs drew, and their share of the die's windows
# (make drc-windows DRC_RUNS="run/drc ..." DRC_DIE="width height")
.PHONY: drc-windows
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) --die $(DRC_DIE)

# IR drop in the BIST march and its clear: the slice's and the top's drops on one rail add up to
# at most 3% (the march runs of make signoff); the bad input holds the top's drops of run r21,
# when every SRAM was accessed each cycle
.PHONY: march-ir march-ir-bad
MARCH_RUNS ?= $(BUILD)/signoff
MARCH_SLICE ?= sf_slice_march
MARCH_TOP ?= sf_top_march
march-ir:
	python3 scripts/march_ir.py --slice $(MARCH_RUNS)/$(MARCH_SLICE)/report.json --top $(MARCH_RUNS)/$(MARCH_TOP)/report.json

march-ir-bad:
	python3 scripts/march_ir.py --slice $(MARCH_RUNS)/$(MARCH_SLICE)/report.json --top tests/cases/march_ir_top_before.json
