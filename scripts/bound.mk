.PHONY: power-off-bound power-off-bound-short

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

include tools/bound.mk

BOUND := $(BUILD)/power_bound
BOUND_FILES = rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv)) tb/models/fakeram_256x64.sv \
  tests/power_bound/sf_power_bound_tb.sv

# power_bound RUN PLUSARGS: one power-off, measured against both bounds
define power_bound
	@mkdir -p $(BOUND)/$(1)
	@start=$$(date +%s); \
	$(call run_bound,sf_power_bound_tb,$(BOUND)/$(1)/sim.log,$(BOUND_FILES),$(2)); \
	status=$$?; grep '^power_bound: ' $(BOUND)/$(1)/sim.log; grep -m 10 -iE '^(error|fatal)|: error' $(BOUND)/$(1)/sim.log; \
	echo "power_bound: $(1) ran in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^power_bound: corrected bound [0-9]* cycles, met$$' $(BOUND)/$(1)/sim.log

endef

# Every way of every slice filled is the worst case for any host delay,
# because it maximizes the BISnps through the one port, the fullest tracker's
# rounds and the sweeper's own cycles together. At the crossover delay the
# port and the trackers are equally slow, one full slice puts the sweeper's
# own cycles in front, and one line a set with a fast host puts the port in
# front with few lines.
BOUND_CASES := full_fast:+host_delay=4 full_host:+host_delay=400 full_crossover:+host_delay=278 \
  one_slice_fast:+host_delay=4+slices=1 one_way_fast:+host_delay=4+ways=1

power-off-bound:
	$(foreach case,$(BOUND_CASES),$(call power_bound,$(word 1,$(subst :, ,$(case))),$(subst +, +,$(word 2,$(subst :, ,$(case))))))

# must fail: a bound one set visit (12 cycles) under the fast host's measured figure
power-off-bound-short:
	$(call power_bound,short,-f tests/cases/power_bound_short.args)
