.PHONY: check-clamps check-vt check-util fourstate-rtl bist-stuck

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

include tools/fourstate.mk

# inputs, overridden on the command line for later netlists and layouts
CLAMP_NETLIST ?= $(BUILD)/sf_top/synth/synth.v
VT_TOP ?= $(BUILD)/sf_top/3_place.def
VT_SLICE ?= $(BUILD)/sf_slice/3_place.def
UTIL_DEF ?= $(BUILD)/sf_slice/3_place.def
UTIL_TOLERANCE ?=
KIT_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

check-clamps:
	python3 scripts/check_clamps.py $(CLAMP_NETLIST)

check-vt:
	python3 scripts/check_vt_share.py --top $(VT_TOP) --slice $(VT_SLICE)

check-util:
	python3 scripts/check_utilization.py $(UTIL_DEF) --lef $(KIT_LEFS) $(if $(UTIL_TOLERANCE),--tolerance $(UTIL_TOLERANCE))

# no control output of sf_top unknown after reset, on the RTL
FOURSTATE := $(BUILD)/fourstate
FOURSTATE_RTL = rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv)) tb/models/fakeram_256x64.sv

fourstate-rtl:
	@mkdir -p $(FOURSTATE)
	$(call run_fourstate,sf_top_reset_tb,$(FOURSTATE)/rtl.log,$(FOURSTATE_RTL) tests/fourstate/sf_top_reset_tb.sv) \
	  || (tail -20 $(FOURSTATE)/rtl.log; exit 1)
	@grep '^fourstate: ' $(FOURSTATE)/rtl.log
	@grep -q '^fourstate: .*, 0 unknown$$' $(FOURSTATE)/rtl.log

# BIST reports exactly the SRAM with a stuck cell (design review, R2)
bist-stuck:
	sh tools/bist_stuck.sh
