.PHONY: power-off-bound power-off-bound-short power-off-bound-tight power-off-bound-monitor

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

include tools/bound.mk

BOUND := $(BUILD)/power_bound
# the folder that holds rtl/ and tests/, with its slash: empty for the release, the ECO's copy for release 1.1
BOUND_SOURCE ?=
BOUND_MONITOR := $(BOUND_SOURCE)tests/power_bound/sf_sweep_monitor.sv
BOUND_FILES = $(BOUND_SOURCE)rtl/sf_pkg.sv $(filter-out $(BOUND_SOURCE)rtl/sf_pkg.sv,$(wildcard $(BOUND_SOURCE)rtl/*.sv)) \
  tb/models/fakeram_256x64.sv $(BOUND_MONITOR) $(BOUND_SOURCE)tests/power_bound/sf_power_bound_tb.sv

# power_bound RUN PLUSARGS [MONITOR]: one power-off, measured against both bounds and
# the sweeper's allowances; the run's verdict is left in its folder
define power_bound
	@mkdir -p $(BOUND)/$(1)
	@rm -f $(BOUND)/$(1)/verdict
	@start=$$(date +%s); \
	$(call run_bound,sf_power_bound_tb,$(BOUND)/$(1)/sim.log,$(if $(3),$(subst $(BOUND_MONITOR),$(3),$(BOUND_FILES)),$(BOUND_FILES)),$(2)); \
	status=$$?; grep '^power_bound: ' $(BOUND)/$(1)/sim.log; grep -m 10 -iE '^(error|fatal)|: error' $(BOUND)/$(1)/sim.log; \
	echo "power_bound: $(1) ran in $$(( $$(date +%s) - start )) s"; \
	if test $$status -eq 0 && grep -q '^power_bound: corrected bound [0-9]* cycles, met$$' $(BOUND)/$(1)/sim.log; \
	then echo pass > $(BOUND)/$(1)/verdict; else echo fail > $(BOUND)/$(1)/verdict; fi

endef

# every case runs before the target fails, so that one table holds them all
define bound_verdicts
	@failed=""; for run in $(1); do \
	  grep -qx pass $(BOUND)/$$run/verdict 2>/dev/null || failed="$$failed $$run"; \
	done; \
	if test -n "$$failed"; then echo "power_bound: failed:$$failed"; exit 1; fi; \
	echo "power_bound: every run passed"
endef

# Every way of every slice filled is the worst case for any host delay,
# because it maximizes the BISnps through the one port, the fullest tracker's
# rounds and the sweeper's own cycles together. At the crossover delay the
# BISnp and tracker terms are equal, one full slice puts the sweeper's own
# cycles in front, and one line a set with a fast host puts the port in
# front with few lines.
BOUND_CASES := full_fast:+host_delay=4 full_host:+host_delay=400 full_crossover:+host_delay=607 \
  one_slice_fast:+host_delay=4+slices=1 one_way_fast:+host_delay=4+ways=1

# Lookups run on both ports from the start of the sweep. Aimed lookups go to
# one slice, or to every slice in turn, and find the sweeper's set through
# the testbench's monitors. Slice 3 holds no line with slices=1.
BOUND_CASES += full_fast_random:+host_delay=4+lookups=random full_host_random:+host_delay=400+lookups=random \
  full_fast_aimed:+host_delay=4+lookups=aimed+aim_slice=0 full_host_aimed:+host_delay=400+lookups=aimed \
  one_slice_random:+host_delay=4+slices=1+lookups=random \
  one_slice_aimed_empty:+host_delay=4+slices=1+lookups=aimed+aim_slice=3 \
  one_way_aimed:+host_delay=4+ways=1+lookups=aimed+aim_slice=3

# Order lookups keep result port 0 busy with every slice's results, so that
# each BISnp of the aimed slice waits at the arbiter for that slice's results.
# With a slow host and one full slice the tracker term is the larger.
BOUND_CASES += one_slice_order:+host_delay=4+slices=1+lookups=order+aim_slice=0 \
  one_slice_host_order:+host_delay=400+slices=1+lookups=order+aim_slice=0 \
  full_fast_order:+host_delay=4+lookups=order+aim_slice=0

BOUND_RUNS = $(foreach case,$(BOUND_CASES),$(word 1,$(subst :, ,$(case))))

power-off-bound:
	$(foreach case,$(BOUND_CASES),$(call power_bound,$(word 1,$(subst :, ,$(case))),$(subst +, +,$(word 2,$(subst :, ,$(case))))))
	$(call bound_verdicts,$(BOUND_RUNS))

# must fail: a bound one set visit (12 cycles) under the fast host's measured figure
power-off-bound-short:
	$(call power_bound,short,-f tests/cases/power_bound_short.args)
	$(call bound_verdicts,short)

# must fail: no lost bank cycle and no interlock wait allowed, with aimed lookups
power-off-bound-tight:
	$(call power_bound,tight,-f tests/cases/power_bound_tight_allowances.args)
	$(call bound_verdicts,tight)

# must fail: the monitor's numbers for two sweeper states swapped
power-off-bound-monitor:
	@mkdir -p $(BOUND)/monitor
	sed -f tests/cases/sweep_monitor_state_swap.sed $(BOUND_MONITOR) > $(BOUND)/monitor/sf_sweep_monitor.sv
	$(call power_bound,monitor,+host_delay=4 +ways=1,$(BOUND)/monitor/sf_sweep_monitor.sv)
	$(call bound_verdicts,monitor)
