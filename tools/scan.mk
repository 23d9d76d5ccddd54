# scan shift simulation: run_scan_shift TABLE_DIR LOG FILES CELL_MODELS
# Timing checks and paths are left out, so the netlist shifts in zero delay.

SCAN_SIM ?= poppy
SCAN_THREADS ?= 4

run_scan_shift = $(SCAN_SIM) sim --threads $(SCAN_THREADS) --seed 1 -nospecify --top scan_shift_tb \
  +incdir+$(1) $(3) $(foreach model,$(4),-v $(model)) > $(2) 2>&1
