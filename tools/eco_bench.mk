# release 1.1 bench: test=stray on the patched sources, and on copies with one fault each
# kit cell models are read from the platform at run time, never copied

.PHONY: eco-bench eco-bench-fault-present eco-bench-fault-age eco-bench-fault-first eco-bench-fault-own

SIM ?= poppy
ECO_SRC ?= $(BUILD)/eco/src
ECO_BENCH := $(BUILD)/eco/bench
ECO_BENCH_THREADS ?= 1
ECO_BENCH_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ECO_BENCH_CELL_FILES = $(foreach group,SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(ECO_BENCH_CELL_MODELS)/asap7sc7p5t_$(group).v)

# sources of a copy, package first: eco_bench_files COPY
eco_bench_files = $(1)/rtl/sf_pkg.sv $(patsubst %,$(1)/%,$(filter-out rtl/sf_pkg.sv,$(wildcard rtl/*.sv))) \
  $(1)/tb/models/fakeram_256x64.sv $(1)/tb/sf_ref_model.sv $(1)/tb/sf_top_tb.sv

# The simulator exits 0 on a bench failure, so its status is appended to the log and the
# bench's own verdict is read from there: run_eco_bench COPY LOG
run_eco_bench = $(SIM) sim --threads $(ECO_BENCH_THREADS) --seed 1 -nospecify --timescale 1ns/1ps --top sf_top_tb \
  $(call eco_bench_files,$(1)) $(foreach model,$(ECO_BENCH_CELL_FILES),-v $(model)) \
  +test=stray +period_ns=1.111 > $(2) 2>&1 || echo "simulator exit status $$?" >> $(2)

eco_bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q -E '^BENCH FAIL|^ERROR|^simulator exit status' $(1)

eco-bench: $(ECO_SRC)/files
	@mkdir -p $(ECO_BENCH)
	$(call run_eco_bench,$(ECO_SRC),$(ECO_BENCH)/stray.log)
	@grep -h '^FIGURE' $(ECO_BENCH)/stray.log
	@$(call eco_bench_passed,$(ECO_BENCH)/stray.log) || (tail -20 $(ECO_BENCH)/stray.log; exit 1)

# Must fail: each copy takes one sed edit of one RTL file, which must change exactly one line,
# and passes only when the bench ran and reported the failure.
eco-bench-fault-present: ECO_FAULT := present
eco-bench-fault-present: ECO_FAULT_MODULE := sf_bisnp_arb
eco-bench-fault-age: ECO_FAULT := age
eco-bench-fault-age: ECO_FAULT_MODULE := sf_tracker
eco-bench-fault-first: ECO_FAULT := first
eco-bench-fault-first: ECO_FAULT_MODULE := sf_bisnp_arb
eco-bench-fault-own: ECO_FAULT := own
eco-bench-fault-own: ECO_FAULT_MODULE := sf_out
ECO_FAULT_COPY = $(ECO_BENCH)/fault_$(ECO_FAULT)

eco-bench-fault-present eco-bench-fault-age eco-bench-fault-first eco-bench-fault-own: $(ECO_SRC)/files
	@rm -rf $(ECO_FAULT_COPY) && mkdir -p $(ECO_FAULT_COPY)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_FAULT_COPY)/
	sed -f tests/cases/eco_fault_$(ECO_FAULT).sed $(ECO_SRC)/rtl/$(ECO_FAULT_MODULE).sv > $(ECO_FAULT_COPY)/rtl/$(ECO_FAULT_MODULE).sv
	@test $$(diff $(ECO_SRC)/rtl/$(ECO_FAULT_MODULE).sv $(ECO_FAULT_COPY)/rtl/$(ECO_FAULT_MODULE).sv | grep -c '^>') -eq 1 \
	  || (echo "the fault must change exactly one line"; exit 1)
	$(call run_eco_bench,$(ECO_FAULT_COPY),$(ECO_FAULT_COPY)/stray.log)
	@grep -h -m 3 '^ERROR' $(ECO_FAULT_COPY)/stray.log || true
	@grep -q '^BENCH FAIL' $(ECO_FAULT_COPY)/stray.log || (echo "the bench passed or never ran with fault $(ECO_FAULT)"; exit 1)

# Must fail: the release 1.1 bench on release 1.0's RTL, whose arbiter holds a BISnp behind
# later results of its slice as well
.PHONY: eco-bench-release
ECO_RELEASE_COPY = $(ECO_BENCH)/release_rtl
eco-bench-release: $(ECO_SRC)/files
	@rm -rf $(ECO_RELEASE_COPY) && mkdir -p $(ECO_RELEASE_COPY)
	cp -r rtl $(ECO_SRC)/tb $(ECO_RELEASE_COPY)/
	$(call run_eco_bench,$(ECO_RELEASE_COPY),$(ECO_RELEASE_COPY)/stray.log)
	@grep -h -m 3 '^ERROR' $(ECO_RELEASE_COPY)/stray.log || true
	@grep -q '^BENCH FAIL' $(ECO_RELEASE_COPY)/stray.log || (echo "the bench passed or never ran on release 1.0's RTL"; exit 1)
